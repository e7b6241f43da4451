// Store coalescing, request dispatch and fence sequencing in cycle 4.
module store_coalescer
  import gaur_bte_pkg::*;
#(
  parameter int OPEN_BLOCKS = 32,
  parameter int COMPARE_COPIES = 4
) (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,
  input  logic [7:0]  cfg_route,
  input  logic [15:0] cfg_flush_idle,

  // MAPPED REQUEST
  input  logic        map_valid,
  output logic        map_ready,
  input  logic [2:0]  map_op,
  input  logic [7:0]  map_route,
  input  logic [7:0]  map_key,
  input  logic [28:0] map_addr,
  input  logic [63:0] map_data,
  input  logic        map_error,
  input  logic        map_short,
  input  logic [COMPARE_COPIES*52-1:0] map_compare,  // {route, key, block, word one-hot, store, short} per group of slots
  output logic        ev_map_error,

  // TAG ALLOCATION
  output logic        tag_request,
  output logic        tag_local_error,
  input  logic        tag_available,

  // SHORT REQUESTS
  output logic        short_soon,
  output logic        short_valid,
  input  logic        short_ready,
  output logic [63:0] short_flit,
  output logic        short_tail,

  // BLOCK WRITES
  output logic        block_valid,
  input  logic        block_ready,    // ready unless a short request takes the boundary
  input  logic        vc0_boundary,   // VC 0 is between packets
  output logic [63:0] block_flit,
  output logic        block_tail,

  // FENCE
  input  logic        vc0_idle,
  output logic        fence_start,
  output logic        fence_global,
  output logic [7:0]  fence_route,
  input  logic        fence_done,
  output logic        fence_global_hold
);

  localparam int SLOTS = OPEN_BLOCKS;
  localparam int QUEUE_DEPTH = 4;

  localparam logic [1:0] FENCE_IDLE = 2'd0;
  localparam logic [1:0] FENCE_DRAIN = 2'd1;
  localparam logic [1:0] FENCE_WAIT = 2'd2;

  if (OPEN_BLOCKS < 20 || OPEN_BLOCKS > 32) begin : g_open_blocks_range
    $error("OPEN_BLOCKS must lie in 20..32");
  end

  // bit i set when any of bits 0 to i is set, in log depth
  function automatic logic [SLOTS-1:0] prefix_or(input logic [SLOTS-1:0] bits);
    prefix_or = bits;
    for (int distance = 1; distance < SLOTS; distance = distance * 2) begin
      prefix_or = prefix_or | (prefix_or << distance);
    end
  endfunction

  // lowest set bit, as one-hot
  function automatic logic [SLOTS-1:0] lowest_one(input logic [SLOTS-1:0] bits);
    lowest_one = bits & ~(prefix_or(bits) << 1);
  endfunction

  // every slot above the lowest set bit
  function automatic logic [SLOTS-1:0] slots_above(input logic [SLOTS-1:0] bits);
    slots_above = prefix_or(bits) << 1;
  endfunction

  // binary index of a one-hot vector
  function automatic logic [4:0] slot_index(input logic [SLOTS-1:0] one_hot);
    slot_index = 5'd0;
    for (int i = 0; i < SLOTS; i++) begin
      if (one_hot[i]) begin
        slot_index = slot_index | 5'(i);
      end
    end
  endfunction

  // SLOT STATE
  logic [SLOTS-1:0] slot_open;
  logic [SLOTS-1:0] slot_flushing;
  logic [SLOTS-1:0] slot_busy;
  logic [SLOTS-1:0] slot_free;
  logic [7:0]       tag_route [SLOTS];
  logic [7:0]       tag_key [SLOTS];
  logic [25:0]      tag_block [SLOTS];
  logic [7:0]       word_valid [SLOTS];
  logic [SLOTS-1:0] next_free;       // one-hot, chosen a cycle ahead
  logic [4:0]       next_free_index;
  logic             next_free_valid;
  logic [SLOTS-1:0] held_free;       // the last target, still free unless just allocated
  logic [4:0]       held_free_index;
  logic             held_free_valid;
  logic [SLOTS-1:0] spare_free;      // another free slot, for after an allocation
  logic [4:0]       spare_free_index;
  logic             spare_free_valid;
  logic             allocated_any;
  logic [SLOTS-1:0] free_choice;

  // COMPARE
  logic [SLOTS-1:0] route_match;
  logic [SLOTS-1:0] match;
  logic [SLOTS-1:0] open_match;
  logic             any_match;
  logic             open_hit;

  // REQUEST DECODE
  logic             is_store;
  logic             is_fence;
  logic             is_short;
  logic             is_load;
  logic             store_request;
  logic             store_error;
  logic             short_request;
  logic             short_error;
  logic             fence_request;
  logic             fence_error;
  logic             fence_finish;

  // STORE MERGE AND ALLOCATION
  logic             allocate_go;
  logic [SLOTS-1:0] allocate;
  logic [SLOTS-1:0] merge;
  logic [SLOTS-1:0] word_write;
  logic [SLOTS-1:0] block_full;
  logic             store_done;
  logic             store_write;     // a store took its slot in cycle 4
  logic [2:0]       store_word;
  logic [63:0]      store_data;
  logic             store_clock;
  logic             data_write;
  logic [7:0]       data_write_row;
  logic [63:0]      data_wdata;
  logic             wdata_clock;

  // SHORT REQUESTS
  logic             operand_phase;   // fetch-and-op header has left
  logic             short_wait;
  logic             short_blocked;   // waited last cycle on a slot or a tag
  logic             short_done;
  (* keep *) logic  short_final;     // the flit that ends the request is offered
  logic             error_taken;
  logic [2:0]       short_type;
  logic [63:0]      short_header;
  logic [7:0]       tag_tail;        // copy of the tag ring's tail

  // FLUSH REASONS
  logic [SLOTS-1:0] flush_mark;
  logic [SLOTS-1:0] full_mark;
  logic [SLOTS-1:0] raw_mark;
  logic [SLOTS-1:0] fence_mark;
  logic [SLOTS-1:0] idle_mark;
  logic [SLOTS-1:0] crowd_mark;
  logic [SLOTS-1:0] release_slot;

  // ALLOCATION ORDER
  logic [SLOTS-1:0] allocated_last;
  logic [SLOTS-1:0] touched_last;
  logic [4:0]       order_next [SLOTS];
  logic [SLOTS-1:0] linked;          // in the allocation-order list
  logic [SLOTS-1:0] head_slot;       // one-hot
  logic [SLOTS-1:0] tail_slot;       // one-hot
  logic [4:0]       head_next;
  logic             order_empty;
  logic             head_open;
  logic             head_is_tail;
  logic             order_pop;
  logic             order_append;    // copy of allocated_any
  logic [4:0]       append_index;    // index of allocated_last
  logic [SLOTS-1:0] freed_slot;      // released last cycle, one-hot
  logic [4:0]       freed_index;
  logic [SLOTS-1:0] freed_before;    // linked to the released slot, one-hot
  logic [4:0]       freed_next;
  logic             freed_head;
  logic             freed_tail;
  logic             unlink_freed;    // the released slot is still linked
  logic             remove_head;
  logic [SLOTS-1:0] remove_slot;
  logic [SLOTS-1:0] tail_after;      // one-hot, zero if the list empties
  logic             empty_after;
  logic             crowded;

  // IDLE TIMER
  logic [15:0]      flush_idle;      // local copy of FLUSH_IDLE
  logic [14:0]      idle_period;     // idle_last as derived from flush_idle
  logic [14:0]      idle_last;       // last count of an idle period
  logic             idle_restart;    // the period has just changed
  logic             idle_off;
  logic [14:0]      idle_count;
  logic             idle_tick;
  logic [2:0]       idle_age [SLOTS];

  // FENCE SEQUENCER
  logic [1:0]       fence_state;
  logic [SLOTS-1:0] fence_scope;
  logic [SLOTS-1:0] fence_held_scope;  // fence_scope, kept while the fence drains
  logic             fence_drained;

  // BLOCK READ-OUT
  logic [SLOTS-1:0] pending;
  logic [SLOTS-1:0] rotate_mask;
  logic [SLOTS-1:0] pending_above;
  logic [SLOTS-1:0] flush_pick;      // one-hot, chosen a cycle ahead
  logic             flush_pick_valid;
  logic             flush_start;
  logic             reading;
  logic [SLOTS-1:0] reading_slot;
  logic [SLOTS-1:0] slot_reading;    // reading_slot while reading
  logic             start_clock;
  logic             header_load;     // the slot of a flush started last cycle
  logic             header_clock;
  logic [4:0]       read_slot;
  logic [2:0]       read_word;
  logic             read_issue;
  logic [2:0]       queue_used;
  (* keep *) logic [2:0] used_kept;  // queue count if no word leaves
  (* keep *) logic [2:0] used_taken; // queue count if a word leaves
  logic             data_ready;      // a queued word waits for the output
  logic [1:0]       queue_write;
  logic [1:0]       queue_read;
  logic [QUEUE_DEPTH-1:0] queue_read_slot;  // queue_read, one-hot
  logic             data_read;
  logic [7:0]       data_read_row;
  logic [1:0]       read_entry;
  logic             capture_valid;
  logic [1:0]       capture_entry;
  logic [63:0]      data_rdata;
  logic [63:0]      queue_data [QUEUE_DEPTH];
  logic [QUEUE_DEPTH-1:0] queue_filled;
  logic [7:0]       pick_route;
  logic [7:0]       pick_key;
  logic [25:0]      pick_block;
  logic [7:0]       pick_mask;
  logic [63:0]      header;
  logic             header_valid;
  logic             streaming;
  logic [2:0]       stream_count;
  logic [7:0]       stream_mask;
  logic             word_kept;       // the next data word was stored
  logic             output_free;
  logic             header_taken;
  logic             data_taken;
  logic             output_clock;

  assign slot_busy = slot_open | slot_flushing;
  assign slot_free = ~slot_busy;

  // REQUEST DECODE
  assign is_store = map_op == OP_STORE;
  assign is_fence = map_op == OP_FENCE_NODE || map_op == OP_FENCE_GLOBAL;
  assign is_load = map_op == OP_LOAD;
  assign is_short = !is_store && !is_fence;
  assign store_request = map_valid && is_store && !map_error;
  assign store_error = map_valid && is_store && map_error;
  assign short_request = map_valid && is_short && !map_error;
  assign short_error = map_valid && is_short && map_error;
  assign fence_request = map_valid && is_fence && !map_error;
  assign fence_error = map_valid && is_fence && map_error;

  // TAG COMPARE
  // Each group of slots compares against its own copy of the request's tag,
  // which keeps the fan-out of the cycle-4 registers low. A flushing slot
  // stays in the compare until it is free again.
  logic [41:0] compare_tag [SLOTS];
  logic [7:0]  compare_word [SLOTS];
  logic [SLOTS-1:0] compare_store;   // store_request, per group of slots
  logic [SLOTS-1:0] compare_short;   // short_request, per group of slots

  for (genvar i = 0; i < SLOTS; i++) begin : g_compare
    assign compare_tag[i] = map_compare[52*(i*COMPARE_COPIES/SLOTS) + 10 +: 42];
    assign compare_word[i] = map_compare[52*(i*COMPARE_COPIES/SLOTS) + 2 +: 8];
    assign compare_store[i] = map_valid && !map_error && map_compare[52*(i*COMPARE_COPIES/SLOTS) + 1];
    assign compare_short[i] = map_valid && !map_error && map_compare[52*(i*COMPARE_COPIES/SLOTS)];
    assign route_match[i] = tag_route[i] == compare_tag[i][41:34];
    assign match[i] = slot_busy[i] && {tag_route[i], tag_key[i], tag_block[i]} == compare_tag[i];
    assign open_match[i] = match[i] && slot_open[i];
    assign block_full[i] = &(word_valid[i] | compare_word[i]);
  end

  assign any_match = |match;
  assign open_hit = |open_match;

  // MERGE OR ALLOCATE
  // The free slot is chosen a cycle ahead, so a miss is the reduce and one AND.
  // next_free is zero exactly when next_free_valid is low, so the slots'
  // enables leave the valid out and wait only for the compare.
  logic store_miss;

  assign store_miss = store_request && !any_match;
  assign allocate_go = store_miss && next_free_valid;
  assign allocate = next_free & {SLOTS{store_miss}};
  assign merge = open_match & compare_store;
  assign word_write = merge | allocate;
  assign store_done = allocate_go || (store_request && open_hit);
  assign full_mark = merge & block_full;

  for (genvar i = 0; i < SLOTS; i++) begin : g_slot
    logic        tag_clock;
    logic        valid_clock;
    logic [7:0]  route;
    logic [7:0]  key;
    logic [25:0] block;
    logic [7:0]  valid;

    clock_gate u_tag_gate (
      .clk     (clk),
      .enable  (allocate[i]),
      .scan_en (scan_en),
      .gclk    (tag_clock)
    );

    always_ff @(posedge tag_clock) begin
      {route, key, block} <= compare_tag[i];
    end

    clock_gate u_valid_gate (
      .clk     (clk),
      .enable  (word_write[i]),
      .scan_en (scan_en),
      .gclk    (valid_clock)
    );

    // a new block starts with the one word, a hit adds its word
    always_ff @(posedge valid_clock or negedge reset_n) begin
      if (!reset_n) begin
        valid <= 8'd0;
      end else begin
        valid <= (valid & {8{match[i]}}) | compare_word[i];
      end
    end

    assign tag_route[i] = route;
    assign tag_key[i] = key;
    assign tag_block[i] = block;
    assign word_valid[i] = valid;
  end

  // NEXT FREE SLOT
  // Two candidates come from registered state: the last target, which is
  // still free unless it was just allocated, and another free slot. The
  // registered allocation picks between them, so this cycle's compare
  // reaches no register of the choice.
  // The following choice is made for both candidates in parallel, so the
  // registered allocation selects it only at the end.
  (* keep *) logic [SLOTS-1:0] choice_after_held;
  (* keep *) logic [SLOTS-1:0] choice_after_spare;

  assign next_free = allocated_any ? spare_free : held_free;
  assign next_free_index = allocated_any ? spare_free_index : held_free_index;
  assign next_free_valid = allocated_any ? spare_free_valid : held_free_valid;
  assign choice_after_held = lowest_one(slot_free & ~held_free);
  assign choice_after_spare = lowest_one(slot_free & ~spare_free);
  assign free_choice = allocated_any ? choice_after_spare : choice_after_held;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      held_free <= '0;
      held_free_index <= 5'd0;
      held_free_valid <= 1'b0;
      spare_free <= '0;
      spare_free_index <= 5'd0;
      spare_free_valid <= 1'b0;
      allocated_any <= 1'b0;
      append_index <= 5'd0;
    end else begin
      held_free <= next_free_valid ? next_free : free_choice;
      held_free_index <= next_free_valid ? next_free_index : slot_index(free_choice);
      held_free_valid <= next_free_valid || |free_choice;
      spare_free <= free_choice;
      spare_free_index <= slot_index(free_choice);
      spare_free_valid <= |free_choice;
      allocated_any <= allocate_go;
      append_index <= next_free_index;
    end
  end

  // SLOT STATE
  assign flush_mark = slot_open & (full_mark | raw_mark | fence_mark | idle_mark | crowd_mark);

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      slot_open <= '0;
      slot_flushing <= '0;
      allocated_last <= '0;
      touched_last <= '0;
    end else begin
      slot_open <= (slot_open & ~flush_mark) | allocate;
      slot_flushing <= (slot_flushing & ~release_slot) | flush_mark;
      allocated_last <= allocate;
      touched_last <= word_write;
    end
  end

  // DATA WRITE
  // The store's slot is taken from touched_last, registered beside the slots,
  // and encoded in the next cycle, so the compare need not reach the macro's
  // address register in its own cycle. Address and data are then registered
  // for the macro, which writes two edges after cycle 4. A flush reads the
  // block at least two edges after that.
  clock_gate u_store_gate (
    .clk     (clk),
    .enable  (map_valid && is_store),
    .scan_en (scan_en),
    .gclk    (store_clock)
  );

  always_ff @(posedge store_clock) begin
    store_data <= map_data;
    store_word <= map_addr[2:0];
  end

  clock_gate u_wdata_gate (
    .clk     (clk),
    .enable  (store_write),
    .scan_en (scan_en),
    .gclk    (wdata_clock)
  );

  always_ff @(posedge wdata_clock) begin
    data_wdata <= store_data;
    data_write_row <= {slot_index(touched_last), store_word};
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      store_write <= 1'b0;
      data_write <= 1'b0;
    end else begin
      store_write <= store_done;
      data_write <= store_write;
    end
  end

  // COALESCER DATA
  // row = slot * 8 + word; the low macro holds bits 31:0
  sram_2p_256x32 u_data_low (
    .clk        (clk),
    .write      (data_write),
    .write_addr (data_write_row),
    .wdata      (data_wdata[31:0]),
    .read       (data_read),
    .read_addr  (data_read_row),
    .rdata      (data_rdata[31:0])
  );

  sram_2p_256x32 u_data_high (
    .clk        (clk),
    .write      (data_write),
    .write_addr (data_write_row),
    .wdata      (data_wdata[63:32]),
    .read       (data_read),
    .read_addr  (data_read_row),
    .rdata      (data_rdata[63:32])
  );

  // SHORT REQUESTS
  // A load or fetch-and-op that matches a slot waits. On an open slot it also
  // flushes it, and it goes once the slot is free, behind the block's header.
  assign raw_mark = open_match & compare_short & {SLOTS{!operand_phase}};
  assign short_wait = !operand_phase && (any_match || !tag_available);
  assign short_valid = short_soon && !short_wait;

  // The network interface keeps the next VC 0 packet boundary for a short
  // request on short_soon, which therefore comes from two flops and one gate.
  // A request that had to wait drops it for the next cycle, so that a block
  // write it waits for can take the boundary.
  assign short_soon = map_short && !short_blocked;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      short_blocked <= 1'b0;
    end else begin
      short_blocked <= short_request && short_wait;
    end
  end

  assign short_tail = is_load || operand_phase;
  assign short_final = short_valid && short_tail;
  assign short_done = short_final && short_ready;

  always_comb begin
    case (map_op)
      OP_FETCH_ADD: short_type = MSG_FETCH_ADD;
      OP_FETCH_AND: short_type = MSG_FETCH_AND;
      OP_FETCH_OR:  short_type = MSG_FETCH_OR;
      OP_SWAP:      short_type = MSG_SWAP;
      default:      short_type = MSG_LOAD;
    endcase
  end

  always_comb begin
    short_header = 64'd0;
    short_header[HDR_TYPE_MSB:HDR_TYPE_LSB] = short_type;
    short_header[HDR_DEST_MSB:HDR_DEST_LSB] = map_route;
    short_header[HDR_SRC_MSB:HDR_SRC_LSB] = cfg_route;
    short_header[HDR_TAG_MSB:HDR_TAG_LSB] = tag_tail;
    short_header[HDR_WKEY_MSB:HDR_WKEY_LSB] = map_key;
    short_header[HDR_WADDR_MSB:HDR_WADDR_LSB] = map_addr;
  end

  assign short_flit = operand_phase ? map_data : short_header;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      operand_phase <= 1'b0;
    end else if (short_done) begin
      operand_phase <= 1'b0;
    end else if (short_valid && short_ready) begin
      operand_phase <= 1'b1;
    end
  end

  // A request that failed the node-map check takes its tag in order and sends nothing.
  assign error_taken = short_error && tag_available;
  assign tag_request = short_done || error_taken;
  assign tag_local_error = short_error;

  // Every tag_request comes from here, so the tail of the tag ring is kept as a
  // local copy and the header's tag comes from a flop beside the header
  // multiplexer rather than from the remote load path. Both copies start at
  // tag 0 on reset and move on the same requests.
  // The request comes late from the injection handshake, so the following
  // tag is formed from the flops and the request only selects it.
  (* keep *) logic [7:0] tag_following;

  assign tag_following = tag_tail + 8'd1;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      tag_tail <= 8'd0;
    end else if (tag_request) begin
      tag_tail <= tag_following;
    end
  end

  // map_ready is written out so that the compare's any_match and open_hit,
  // the latest inputs, enter it in the last two gates, and the terms that do
  // not wait for the compare are kept apart.
  (* keep *) logic ready_early;      // ends without the compare
  (* keep *) logic ready_on_miss;    // ends if no slot matches
  logic            short_go;         // the short flit would leave

  assign short_go = short_soon && short_tail && short_ready;
  assign ready_early = store_error || error_taken || fence_error || fence_finish || (short_go && operand_phase);
  assign ready_on_miss = (store_request && next_free_valid) || (short_go && tag_available);
  assign map_ready = ready_early || (store_request && open_hit) || (ready_on_miss && !any_match);

  // FENCE SEQUENCER
  // The fence flushes its blocks and waits until they are free, the block in the
  // stream has left and every earlier header has been counted, then hands over
  // to the count table.
  for (genvar i = 0; i < SLOTS; i++) begin : g_fence_scope
    assign fence_scope[i] = map_op == OP_FENCE_GLOBAL || route_match[i];
  end

  // The scope is registered as the fence starts to drain, so the drain check
  // reads flops only. No store can join the scope meanwhile, because the fence
  // holds cycle 4.
  assign fence_mark = fence_scope & {SLOTS{fence_request && fence_state == FENCE_IDLE}};
  assign fence_drained = !(|(slot_busy & fence_held_scope)) && !streaming && !block_valid && vc0_idle;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      fence_held_scope <= '0;
    end else if (fence_state == FENCE_IDLE) begin
      fence_held_scope <= fence_scope;
    end
  end
  assign fence_finish = fence_state == FENCE_WAIT && fence_done;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      fence_state <= FENCE_IDLE;
      fence_start <= 1'b0;
      fence_global <= 1'b0;
      fence_route <= 8'd0;
      ev_map_error <= 1'b0;
    end else begin
      fence_start <= 1'b0;
      ev_map_error <= store_error || fence_error;
      case (fence_state)
        FENCE_IDLE: begin
          if (fence_request) begin
            fence_state <= FENCE_DRAIN;
          end
        end
        FENCE_DRAIN: begin
          fence_global <= map_op == OP_FENCE_GLOBAL;
          fence_route <= map_route;
          if (fence_drained) begin
            fence_state <= FENCE_WAIT;
            fence_start <= 1'b1;
          end
        end
        default: begin
          if (fence_done) begin
            fence_state <= FENCE_IDLE;
          end
        end
      endcase
    end
  end

  // A global fence holds the block engine's headers from the edge that brings
  // it to cycle 4 until it ends. The hold thus comes from a flop and is high
  // well before fence_start, so no header accepted on the closing edge of the
  // start cycle escapes the global count.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      fence_global_hold <= 1'b0;
    end else if (fence_state == FENCE_IDLE) begin
      fence_global_hold <= fence_request && map_op == OP_FENCE_GLOBAL;
    end else if (fence_finish) begin
      fence_global_hold <= 1'b0;
    end
  end

  // ALLOCATION ORDER
  // Slots are linked in allocation order, so an open head is the oldest open
  // block. One slot leaves the list per cycle: the slot released in the cycle
  // before, wherever it is linked, or else the head once it is no longer open.
  // A released slot is thus unlinked on the edge before it can be allocated
  // again, which keeps every free slot allocatable and the list acyclic.
  // The list keeps forward links only. The slot ahead of a released slot is
  // the linked slot, other than the tail, whose link names it (the head has
  // none), and it is found from flops.
  for (genvar i = 0; i < SLOTS; i++) begin : g_order
    logic [4:0] next_slot;

    always_ff @(posedge clk or negedge reset_n) begin
      if (!reset_n) begin
        next_slot <= 5'd0;
      end else if (order_append && !empty_after && tail_after[i]) begin
        next_slot <= append_index;
      end else if (unlink_freed && freed_before[i]) begin
        next_slot <= freed_next;
      end
    end

    assign order_next[i] = next_slot;
    assign freed_before[i] = linked[i] && !tail_slot[i] && next_slot == freed_index;
  end

  // Released slot. order_append copies allocated_any, so that the list's
  // load stays off the next-free select.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      freed_slot <= '0;
      freed_index <= 5'd0;
      unlink_freed <= 1'b0;
      order_append <= 1'b0;
    end else begin
      freed_slot <= release_slot;
      freed_index <= read_slot;
      unlink_freed <= |(release_slot & linked & ~remove_slot);
      order_append <= allocate_go;
    end
  end

  // links of the head and of the released slot
  always_comb begin
    head_next = 5'd0;
    freed_next = 5'd0;
    for (int i = 0; i < SLOTS; i++) begin
      head_next = head_next | (order_next[i] & {5{head_slot[i]}});
      freed_next = freed_next | (order_next[i] & {5{freed_slot[i]}});
    end
  end

  // removal
  assign order_empty = !(|linked);
  assign head_open = !order_empty && |(slot_open & head_slot);
  assign head_is_tail = |(head_slot & tail_slot);
  assign order_pop = !order_empty && !head_open;
  assign freed_head = |(freed_slot & head_slot);
  assign freed_tail = |(freed_slot & tail_slot);
  assign remove_head = unlink_freed ? freed_head : order_pop;
  assign remove_slot = unlink_freed ? freed_slot : head_slot & {SLOTS{order_pop}};

  always_comb begin
    tail_after = tail_slot & {SLOTS{!order_empty}};
    empty_after = order_empty;
    if (unlink_freed && freed_tail) begin
      tail_after = freed_before;
      empty_after = freed_head;
    end else if (!unlink_freed && order_pop && head_is_tail) begin
      tail_after = '0;
      empty_after = 1'b1;
    end
  end

  // list update, with head_next also serving a released head
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      linked <= '0;
      head_slot <= SLOTS'(1);
      tail_slot <= SLOTS'(1);
    end else begin
      linked <= (linked & ~remove_slot) | allocated_last;
      tail_slot <= order_append ? allocated_last : tail_after;
      if (order_append && empty_after) begin
        head_slot <= allocated_last;
      end else if (remove_head) begin
        head_slot <= SLOTS'(1) << head_next;
      end
    end
  end

  // Crowding counts flushing slots as spare, so one shortage flushes one block.
  // The shortage is registered and acts a cycle later. By then the head it
  // flushed is no longer open, so it cannot flush a second block.
  assign crowd_mark = head_slot & {SLOTS{crowded && head_open}};

  // Two or more spare slots, counted per group of four so that synthesis
  // keeps a tree rather than a chain.
  logic [SLOTS-1:0]         spare;
  (* keep *) logic [7:0]    group_one;
  (* keep *) logic [7:0]    group_two;
  logic [7:0]               groups_below;  // some group below this one has a spare slot

  assign spare = ~slot_open;
  assign groups_below[0] = 1'b0;

  for (genvar g = 1; g < 8; g++) begin : g_below
    assign groups_below[g] = |group_one[g-1:0];
  end

  for (genvar g = 0; g < 8; g++) begin : g_spare
    logic [3:0] bits;

    assign bits = g * 4 < SLOTS ? 4'(spare >> (g * 4)) : 4'd0;
    assign group_one[g] = |bits;
    assign group_two[g] = (bits[0] && |bits[3:1]) || (bits[1] && |bits[3:2]) || (bits[2] && bits[3]);
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      crowded <= 1'b0;
    end else begin
      crowded <= !(|group_two) && !(|(group_one & groups_below));
    end
  end

  // IDLE FLUSH
  // Ticks come every quarter of FLUSH_IDLE, rounded up, and a block is flushed on
  // the fifth tick without a store, so it stays open at least FLUSH_IDLE cycles.
  // The setting is registered here first, since it comes from across the die,
  // and the last count of a period is registered from that copy. Both only
  // follow software writes.
  // A new period restarts the timer and clears the age of every slot, because
  // ticks counted at the old period say nothing about the new idle time.
  assign idle_period = {1'b0, flush_idle[15:2]} + 15'(|flush_idle[1:0]) - 15'd1;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      flush_idle <= 16'd0;
      idle_last <= 15'h7FFF;
      idle_restart <= 1'b0;
      idle_off <= 1'b1;
    end else begin
      flush_idle <= cfg_flush_idle;
      idle_last <= idle_period;
      idle_restart <= idle_period != idle_last;
      idle_off <= flush_idle == 16'd0;
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      idle_count <= 15'd0;
      idle_tick <= 1'b0;
    end else begin
      idle_tick <= 1'b0;
      if (idle_off || idle_restart) begin
        idle_count <= 15'd0;
      end else if (idle_count >= idle_last) begin
        idle_count <= 15'd0;
        idle_tick <= 1'b1;
      end else begin
        idle_count <= idle_count + 15'd1;
      end
    end
  end

  for (genvar i = 0; i < SLOTS; i++) begin : g_idle
    always_ff @(posedge clk or negedge reset_n) begin
      if (!reset_n) begin
        idle_age[i] <= 3'd0;
      end else if (touched_last[i] || idle_restart) begin
        idle_age[i] <= 3'd0;
      end else if (idle_tick && slot_open[i] && idle_age[i] != 3'd4) begin
        idle_age[i] <= idle_age[i] + 3'd1;
      end
    end

    assign idle_mark[i] = idle_tick && idle_age[i] == 3'd4 && !touched_last[i];
  end

  // FLUSH ORDER
  // Flushing slots are read out in round-robin order of slot number. The
  // next slot to read is picked a cycle ahead and held one-hot, so a flush
  // starts from registers. A picked slot stays flushing until it has been
  // read, and its tag and word-valid bits cannot change meanwhile. The pick
  // made in the cycle of a flush start may name the slot just started, which
  // is harmless because the next start is at least eight cycles away.
  // Both candidates, the first pending slot above the last one read and the
  // first of all, are registered with their flags, and the flags are kept
  // as signals of their own so that the 32-way OR does not join the chain.
  // Each candidate's round-robin mask is registered beside it, so a flush
  // start only selects the mask between registers.
  (* keep *) logic above_any;
  (* keep *) logic pending_any;
  logic [SLOTS-1:0] pick_above;
  logic [SLOTS-1:0] pick_all;
  logic             pick_above_valid;
  logic [SLOTS-1:0] mask_above;
  logic [SLOTS-1:0] mask_all;
  logic [SLOTS-1:0] flush_mask;

  assign flush_start = !reading && !header_valid && flush_pick_valid;
  assign pending = slot_flushing & ~slot_reading;
  assign pending_above = pending & rotate_mask;
  assign above_any = |pending_above;
  assign pending_any = |pending;
  assign flush_pick = pick_above_valid ? pick_above : pick_all;
  assign flush_mask = pick_above_valid ? mask_above : mask_all;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      pick_above <= '0;
      pick_all <= '0;
      pick_above_valid <= 1'b0;
      flush_pick_valid <= 1'b0;
      mask_above <= '0;
      mask_all <= '0;
    end else begin
      pick_above <= lowest_one(pending_above);
      pick_all <= lowest_one(pending);
      pick_above_valid <= above_any;
      flush_pick_valid <= pending_any;
      mask_above <= slots_above(pending_above);
      mask_all <= slots_above(pending);
    end
  end

  always_comb begin
    pick_route = 8'd0;
    pick_key = 8'd0;
    pick_block = 26'd0;
    pick_mask = 8'd0;
    for (int i = 0; i < SLOTS; i++) begin
      pick_route = pick_route | (tag_route[i] & {8{reading_slot[i]}});
      pick_key = pick_key | (tag_key[i] & {8{reading_slot[i]}});
      pick_block = pick_block | (tag_block[i] & {26{reading_slot[i]}});
      pick_mask = pick_mask | (word_valid[i] & {8{reading_slot[i]}});
    end
  end

  // BLOCK READ-OUT
  // Words are read ahead into a four-entry queue against a count of reserved
  // entries. The slot is released on the edge that issues its eighth read: its
  // header has left by then, because at most four of its words can be queued.
  assign read_issue = reading && queue_used != 3'(QUEUE_DEPTH);

  always_comb begin
    release_slot = '0;
    if (read_issue && read_word == 3'd7) begin
      release_slot = reading_slot;
    end
  end

  // The slot and the round-robin mask load only when a flush starts, and the
  // header is selected from the registered slot in the next cycle. The slot
  // is left as it is after its last read, because it counts only while
  // reading is set.
  clock_gate u_start_gate (
    .clk     (clk),
    .enable  (flush_start),
    .scan_en (scan_en),
    .gclk    (start_clock)
  );

  always_ff @(posedge start_clock or negedge reset_n) begin
    if (!reset_n) begin
      reading_slot <= '0;
      read_slot <= 5'd0;
      rotate_mask <= '0;
    end else begin
      reading_slot <= flush_pick;
      read_slot <= slot_index(flush_pick);
      rotate_mask <= flush_mask;
    end
  end

  clock_gate u_header_gate (
    .clk     (clk),
    .enable  (header_load),
    .scan_en (scan_en),
    .gclk    (header_clock)
  );

  always_ff @(posedge header_clock or negedge reset_n) begin
    if (!reset_n) begin
      header <= 64'd0;
    end else begin
      header <= {MSG_BLOCK_WRITE, pick_route, cfg_route, pick_key, pick_block, pick_mask, 3'b000};
    end
  end

  // The slot being read is also kept as a flag per slot, so the pending
  // slots for the next pick come from flops without the reading flag's
  // fan-out in front of the pick.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      slot_reading <= '0;
    end else if (flush_start) begin
      slot_reading <= flush_pick;
    end else if (read_issue && read_word == 3'd7) begin
      slot_reading <= '0;
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      reading <= 1'b0;
      read_word <= 3'd0;
      header_load <= 1'b0;
      header_valid <= 1'b0;
    end else begin
      header_load <= flush_start;
      if (header_load) begin
        header_valid <= 1'b1;
      end
      if (flush_start) begin
        reading <= 1'b1;
        read_word <= 3'd0;
      end else begin
        if (read_issue) begin
          read_word <= read_word + 3'd1;
          if (read_word == 3'd7) begin
            reading <= 1'b0;
          end
        end
        if (header_taken) begin
          header_valid <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      data_read <= 1'b0;
      data_read_row <= 8'd0;
      read_entry <= 2'd0;
      queue_write <= 2'd0;
      capture_valid <= 1'b0;
      capture_entry <= 2'd0;
    end else begin
      data_read <= read_issue;
      if (read_issue) begin
        data_read_row <= {read_slot, read_word};
        read_entry <= queue_write;
        queue_write <= queue_write + 2'd1;
      end
      capture_valid <= data_read;
      capture_entry <= read_entry;
    end
  end

  // READ QUEUE
  // Each entry takes the macro outputs directly on its own gated clock.
  for (genvar k = 0; k < QUEUE_DEPTH; k++) begin : g_queue
    logic        entry_clock;
    logic [63:0] word;

    clock_gate u_entry_gate (
      .clk     (clk),
      .enable  (capture_valid && capture_entry == 2'(k)),
      .scan_en (scan_en),
      .gclk    (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      word <= data_rdata;
    end

    assign queue_data[k] = word;
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      queue_filled <= '0;
      queue_read <= 2'd0;
      queue_read_slot <= QUEUE_DEPTH'(1);
      queue_used <= 3'd0;
    end else begin
      for (int k = 0; k < QUEUE_DEPTH; k++) begin
        if (capture_valid && capture_entry == 2'(k)) begin
          queue_filled[k] <= 1'b1;
        end else if (data_taken && queue_read == 2'(k)) begin
          queue_filled[k] <= 1'b0;
        end
      end
      if (data_taken) begin
        queue_read <= queue_read + 2'd1;
        queue_read_slot <= {queue_read_slot[QUEUE_DEPTH-2:0], queue_read_slot[QUEUE_DEPTH-1]};
      end
      queue_used <= data_taken ? used_taken : used_kept;
    end
  end

  // BLOCK STREAM
  // Header, then words 0 to 7, through an output register, so the network
  // interface sees only flops; a word that was never stored goes out as zero,
  // by a mask bit chosen a flit ahead.
  // block_ready arrives late from the east edge, so the queue count is formed
  // both ways from flops and block_ready only selects. The network interface
  // leaves short_soon out of block_ready and marks the packet boundary
  // instead, so short_soon takes the boundary here without a round trip
  // through the east edge. The filled check reads
  // a one-hot copy of the read pointer, apart from the wide data select.
  assign output_free = !block_valid || (block_ready && !(vc0_boundary && short_soon));
  assign data_ready = streaming && |(queue_filled & queue_read_slot);
  assign header_taken = !streaming && header_valid && output_free;
  assign data_taken = data_ready && output_free;
  assign used_kept = queue_used + 3'(read_issue);
  assign used_taken = used_kept - 3'd1;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      block_valid <= 1'b0;
    end else begin
      block_valid <= header_taken || data_taken || !output_free;
    end
  end

  clock_gate u_output_gate (
    .clk     (clk),
    .enable  (header_taken || data_taken),
    .scan_en (scan_en),
    .gclk    (output_clock)
  );

  always_ff @(posedge output_clock or negedge reset_n) begin
    if (!reset_n) begin
      block_flit <= 64'd0;
      block_tail <= 1'b0;
    end else if (streaming) begin
      block_flit <= queue_data[queue_read] & {64{word_kept}};
      block_tail <= stream_count == 3'd7;
    end else begin
      block_flit <= header;
      block_tail <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      streaming <= 1'b0;
      stream_count <= 3'd0;
      stream_mask <= 8'd0;
      word_kept <= 1'b0;
    end else if (header_taken) begin
      streaming <= 1'b1;
      stream_count <= 3'd0;
      stream_mask <= header[HDR_MASK_MSB:HDR_MASK_LSB];
      word_kept <= header[HDR_MASK_LSB];
    end else if (data_taken) begin
      stream_count <= stream_count + 3'd1;
      word_kept <= stream_mask[stream_count + 3'd1];
      if (stream_count == 3'd7) begin
        streaming <= 1'b0;
      end
    end
  end

endmodule
