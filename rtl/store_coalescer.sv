// Store coalescing, request dispatch and fence sequencing in cycle 4.
module store_coalescer
  import gaur_bte_pkg::*;
#(
  parameter int OPEN_BLOCKS = 32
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
  output logic        ev_map_error,

  // TAG ALLOCATION
  output logic        tag_request,
  output logic        tag_local_error,
  input  logic        tag_available,
  input  logic [7:0]  tag_next,

  // SHORT REQUESTS
  output logic        short_valid,
  input  logic        short_ready,
  output logic [63:0] short_flit,
  output logic        short_tail,

  // BLOCK WRITES
  output logic        block_valid,
  input  logic        block_ready,
  output logic [63:0] block_flit,
  output logic        block_tail,

  // FENCE
  input  logic        vc0_idle,
  output logic        fence_start,
  output logic        fence_global,
  output logic [7:0]  fence_route,
  input  logic        fence_done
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

  // more than one bit set
  function automatic logic two_or_more(input logic [SLOTS-1:0] bits);
    two_or_more = |(bits & (prefix_or(bits) << 1));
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
  logic [SLOTS-1:0] free_choice;

  // COMPARE
  logic [SLOTS-1:0] route_match;
  logic [SLOTS-1:0] match;
  logic [SLOTS-1:0] open_match;
  logic             any_match;
  logic             open_hit;
  logic [4:0]       match_index;
  logic [7:0]       word_select;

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
  logic [4:0]       write_slot;
  logic             data_write;
  logic [7:0]       data_write_row;
  logic [63:0]      data_wdata;
  logic             wdata_clock;

  // SHORT REQUESTS
  logic             operand_phase;   // fetch-and-op header has left
  logic             short_done;
  logic [2:0]       short_type;
  logic [63:0]      short_header;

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
  logic [SLOTS-1:0] linked;          // still in the allocation-order list
  logic [4:0]       order_head;
  logic [4:0]       order_tail;
  logic [SLOTS-1:0] head_slot;
  logic [4:0]       head_next;
  logic             order_empty;
  logic             head_open;
  logic             order_pop;
  logic             order_append;
  logic [4:0]       append_index;
  logic             empty_after_pop;
  logic [SLOTS-1:0] allocatable;
  logic             crowded;

  // IDLE TIMER
  logic [14:0]      idle_period;
  logic [14:0]      idle_count;
  logic             idle_tick;
  logic [2:0]       idle_age [SLOTS];

  // FENCE SEQUENCER
  logic [1:0]       fence_state;
  logic [SLOTS-1:0] fence_scope;
  logic             fence_drained;

  // BLOCK READ-OUT
  logic [SLOTS-1:0] pending;
  logic [SLOTS-1:0] rotate_mask;
  logic [SLOTS-1:0] pending_above;
  logic [SLOTS-1:0] pick_source;
  logic [SLOTS-1:0] flush_pick;
  logic             flush_start;
  logic             reading;
  logic [SLOTS-1:0] reading_slot;
  logic [4:0]       read_slot;
  logic [2:0]       read_word;
  logic             read_issue;
  logic [2:0]       queue_used;
  logic [1:0]       queue_write;
  logic [1:0]       queue_read;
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
  logic             header_taken;
  logic             data_taken;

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

  always_comb begin
    word_select = 8'd0;
    word_select[map_addr[2:0]] = 1'b1;
  end

  // TAG COMPARE
  // A flushing slot stays in the compare until it is free again.
  for (genvar i = 0; i < SLOTS; i++) begin : g_compare
    assign route_match[i] = tag_route[i] == map_route;
    assign match[i] = slot_busy[i] && route_match[i] && tag_key[i] == map_key && tag_block[i] == map_addr[28:3];
    assign open_match[i] = match[i] && slot_open[i];
    assign block_full[i] = &(word_valid[i] | word_select);
  end

  assign any_match = |match;
  assign open_hit = |open_match;
  assign match_index = slot_index(match);

  // MERGE OR ALLOCATE
  // The free slot is chosen a cycle ahead, so a miss is the reduce and one AND.
  assign allocate_go = store_request && !any_match && next_free_valid;
  assign allocate = next_free & {SLOTS{allocate_go}};
  assign merge = open_match & {SLOTS{store_request}};
  assign word_write = merge | allocate;
  assign store_done = allocate_go || (store_request && open_hit);
  assign full_mark = merge & block_full;
  assign write_slot = any_match ? match_index : next_free_index;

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
      route <= map_route;
      key <= map_key;
      block <= map_addr[28:3];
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
        valid <= (valid & {8{any_match}}) | word_select;
      end
    end

    assign tag_route[i] = route;
    assign tag_key[i] = key;
    assign tag_block[i] = block;
    assign word_valid[i] = valid;
  end

  // NEXT FREE SLOT
  assign free_choice = lowest_one(allocatable & ~next_free);

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      next_free <= '0;
      next_free_index <= 5'd0;
      next_free_valid <= 1'b0;
    end else if (allocate_go || !next_free_valid) begin
      next_free <= free_choice;
      next_free_index <= slot_index(free_choice);
      next_free_valid <= |free_choice;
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
  // Address and data are registered, so the macro write lands on the following edge.
  clock_gate u_wdata_gate (
    .clk     (clk),
    .enable  (map_valid && is_store),
    .scan_en (scan_en),
    .gclk    (wdata_clock)
  );

  always_ff @(posedge wdata_clock) begin
    data_wdata <= map_data;
    data_write_row <= {write_slot, map_addr[2:0]};
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      data_write <= 1'b0;
    end else begin
      data_write <= store_done;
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
  assign raw_mark = open_match & {SLOTS{short_request && !operand_phase}};
  assign short_valid = short_request && (operand_phase || (!any_match && tag_available));
  assign short_tail = is_load || operand_phase;
  assign short_done = short_valid && short_ready && short_tail;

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
    short_header[HDR_TAG_MSB:HDR_TAG_LSB] = tag_next;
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
  assign tag_request = short_done || (short_error && tag_available);
  assign tag_local_error = short_error;

  assign map_ready = store_done || store_error || short_done || (short_error && tag_available) || fence_error || fence_finish;

  // FENCE SEQUENCER
  // The fence flushes its blocks and waits until they are free, the block in the
  // stream has left and every earlier header has been counted, then hands over
  // to the count table.
  for (genvar i = 0; i < SLOTS; i++) begin : g_fence_scope
    assign fence_scope[i] = map_op == OP_FENCE_GLOBAL || route_match[i];
  end

  assign fence_mark = fence_scope & {SLOTS{fence_request && fence_state == FENCE_IDLE}};
  assign fence_drained = !(|(slot_busy & fence_scope)) && !streaming && vc0_idle;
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
          if (fence_drained) begin
            fence_state <= FENCE_WAIT;
            fence_start <= 1'b1;
            fence_global <= map_op == OP_FENCE_GLOBAL;
            fence_route <= map_route;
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

  // ALLOCATION ORDER
  // Slots are linked in allocation order and unlinked at the head once they are
  // no longer open, so an open head is the oldest open block. A free slot is
  // allocated only after it has left the list, which keeps the list acyclic.
  for (genvar i = 0; i < SLOTS; i++) begin : g_order
    logic [4:0] next_slot;

    always_ff @(posedge clk or negedge reset_n) begin
      if (!reset_n) begin
        next_slot <= 5'd0;
      end else if (order_append && order_tail == 5'(i)) begin
        next_slot <= append_index;
      end
    end

    assign order_next[i] = next_slot;
    assign head_slot[i] = order_head == 5'(i);
  end

  assign order_empty = !(|linked);
  assign head_open = !order_empty && |(slot_open & head_slot);
  assign head_next = order_next[order_head];
  assign order_pop = !order_empty && !head_open;
  assign order_append = |allocated_last;
  assign append_index = slot_index(allocated_last);
  assign empty_after_pop = order_empty || (order_pop && order_head == order_tail);

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      linked <= '0;
      order_head <= 5'd0;
      order_tail <= 5'd0;
    end else begin
      linked <= (linked & ~(head_slot & {SLOTS{order_pop}})) | allocated_last;
      if (order_append) begin
        order_tail <= append_index;
      end
      if (order_append && empty_after_pop) begin
        order_head <= append_index;
      end else if (order_pop) begin
        order_head <= head_next;
      end
    end
  end

  // Crowding counts flushing slots as spare, so one shortage flushes one block.
  assign allocatable = slot_free & ~linked;
  assign crowded = !two_or_more(allocatable | slot_flushing);
  assign crowd_mark = head_slot & {SLOTS{crowded && head_open}};

  // IDLE FLUSH
  // Ticks come every quarter of FLUSH_IDLE, rounded up, and a block is flushed on
  // the fifth tick without a store, so it stays open at least FLUSH_IDLE cycles.
  assign idle_period = {1'b0, cfg_flush_idle[15:2]} + 15'(|cfg_flush_idle[1:0]);

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      idle_count <= 15'd0;
      idle_tick <= 1'b0;
    end else begin
      idle_tick <= 1'b0;
      if (cfg_flush_idle == 16'd0) begin
        idle_count <= 15'd0;
      end else if (idle_count + 15'd1 >= idle_period) begin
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
      end else if (touched_last[i]) begin
        idle_age[i] <= 3'd0;
      end else if (idle_tick && slot_open[i] && idle_age[i] != 3'd4) begin
        idle_age[i] <= idle_age[i] + 3'd1;
      end
    end

    assign idle_mark[i] = idle_tick && idle_age[i] == 3'd4 && !touched_last[i];
  end

  // FLUSH ORDER
  // Flushing slots are read out in round-robin order of slot number.
  assign pending = slot_flushing & ~reading_slot;
  assign pending_above = pending & rotate_mask;
  assign pick_source = |pending_above ? pending_above : pending;
  assign flush_pick = lowest_one(pick_source);
  assign flush_start = !reading && !header_valid && |pending;

  always_comb begin
    pick_route = 8'd0;
    pick_key = 8'd0;
    pick_block = 26'd0;
    pick_mask = 8'd0;
    for (int i = 0; i < SLOTS; i++) begin
      pick_route = pick_route | (tag_route[i] & {8{flush_pick[i]}});
      pick_key = pick_key | (tag_key[i] & {8{flush_pick[i]}});
      pick_block = pick_block | (tag_block[i] & {26{flush_pick[i]}});
      pick_mask = pick_mask | (word_valid[i] & {8{flush_pick[i]}});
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

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      reading <= 1'b0;
      reading_slot <= '0;
      read_slot <= 5'd0;
      read_word <= 3'd0;
      rotate_mask <= '0;
      header_valid <= 1'b0;
      header <= 64'd0;
    end else begin
      if (flush_start) begin
        reading <= 1'b1;
        reading_slot <= flush_pick;
        read_slot <= slot_index(flush_pick);
        read_word <= 3'd0;
        rotate_mask <= slots_above(pick_source);
        header_valid <= 1'b1;
        header <= {MSG_BLOCK_WRITE, pick_route, cfg_route, pick_key, pick_block, pick_mask, 3'b000};
      end else begin
        if (read_issue) begin
          read_word <= read_word + 3'd1;
          if (read_word == 3'd7) begin
            reading <= 1'b0;
            reading_slot <= '0;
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
      end
      queue_used <= queue_used + 3'(read_issue) - 3'(data_taken);
    end
  end

  // BLOCK STREAM
  // Header, then words 0 to 7; a word that was never stored goes out as zero.
  assign block_valid = streaming ? queue_filled[queue_read] : header_valid;
  assign block_flit = streaming ? (queue_data[queue_read] & {64{stream_mask[stream_count]}}) : header;
  assign block_tail = streaming && stream_count == 3'd7;
  assign header_taken = !streaming && header_valid && block_ready;
  assign data_taken = streaming && queue_filled[queue_read] && block_ready;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      streaming <= 1'b0;
      stream_count <= 3'd0;
      stream_mask <= 8'd0;
    end else if (header_taken) begin
      streaming <= 1'b1;
      stream_count <= 3'd0;
      stream_mask <= header[HDR_MASK_MSB:HDR_MASK_LSB];
    end else if (data_taken) begin
      stream_count <= stream_count + 3'd1;
      if (stream_count == 3'd7) begin
        streaming <= 1'b0;
      end
    end
  end

endmodule
