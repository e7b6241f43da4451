// Bridge requests through the node map to the store coalescer.
module request_mapper
  import gaur_bte_pkg::*;
#(
  parameter int COMPARE_COPIES = 4
) (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,
  input  logic         engine_open,
  input  logic         issue_hold,     // the issue table owes an increment
  input  logic         init_walk,
  input  logic [7:0]   init_index,

  // PROCESSOR BRIDGE
  input  logic         pb_req_valid,
  output logic         pb_req_ready,
  input  logic [2:0]   pb_req_op,
  input  logic [39:0]  pb_req_addr,
  input  logic [63:0]  pb_req_data,

  // NODE-MAP WINDOW
  input  logic         nm_cfg_valid,
  input  logic         nm_cfg_write,
  input  logic [7:0]   nm_cfg_index,
  input  logic [1:0]   nm_cfg_word,
  input  logic [127:0] nm_cfg_wdata,
  output logic         nm_cfg_done,
  output logic [31:0]  nm_cfg_rdata,

  // BLOCK ENGINE LOOKUP
  input  logic         lookup_valid,
  output logic         lookup_ready,
  input  logic [7:0]   lookup_node,
  output logic         lookup_done,
  output logic         lookup_entry_valid,
  output logic [7:0]   lookup_route,
  output logic [7:0]   lookup_key,
  output logic [28:0]  lookup_base,
  output logic [29:0]  lookup_size,

  // MAPPED REQUEST
  output logic         map_valid,
  input  logic         map_ready,
  output logic [2:0]   map_op,
  output logic [7:0]   map_route,
  output logic [7:0]   map_key,
  output logic [28:0]  map_addr,
  output logic [63:0]  map_data,
  output logic         map_error,
  output logic         map_short,    // map_valid for a load or fetch-and-op that passed the check
  output logic [COMPARE_COPIES*52-1:0] map_compare  // copies of {map_route, map_key, map_addr[28:3]}, word one-hot, store, short
);

  // INPUT REGISTER AND SKID BUFFER
  logic        input_valid;
  logic [2:0]  input_op;
  logic [7:0]  input_node;
  logic [28:0] input_offset;
  logic [63:0] input_data;
  logic        skid_valid;
  logic [2:0]  skid_op;
  logic [7:0]  skid_node;
  logic [28:0] skid_offset;
  logic [63:0] skid_data;
  logic        input_moves;
  logic        input_free;
  logic        take_skid;
  (* keep *) logic port_direct;       // an offered request goes straight to the input register
  (* keep *) logic port_to_skid;      // an offered request goes to the skid buffer
  (* keep *) logic held_valid;        // input register valid after the edge without the port
  (* keep *) logic skid_stays;
  (* keep *) logic ready_stays;
  logic        next_input_valid;
  logic [7:0]  held_node;
  logic        next_skid_valid;
  logic        input_clock;
  logic        skid_clock;

  // NODE-MAP PORT
  logic         node_read;
  logic [3:0]   node_write;
  logic [7:0]   node_addr;
  logic [127:0] node_wdata;
  logic [127:0] node_rdata;
  logic         bridge_read;     // owners of the read sampled at the next edge
  logic         config_read;
  logic         lookup_read;
  logic         config_capture;  // macro output holds their data
  logic         lookup_capture;
  logic         reread;          // restore the entry of the stalled request
  logic         wdata_load;
  logic         wdata_clock;

  // PORT REQUESTERS
  logic         config_issued;
  logic         config_pending;
  logic         config_write_now;
  logic         config_read_now;
  logic [1:0]   config_word;
  logic         lookup_held;
  logic         lookup_issued;
  logic         lookup_pending;
  logic [7:0]   lookup_node_held;
  logic         lookup_now;
  logic         bridge_turn;     // the bridge has the port at the next edge
  (* keep *) logic port_read;      // and its request may come straight from the pins
  (* keep *) logic port_address;   // the node-map address is taken from the pins
  (* keep *) logic other_read;     // a read without the pins
  (* keep *) logic bridge_held;    // a bridge read of a held request
  logic         port_free;
  logic         fetch_after;
  logic         need_reread;
  logic [127:0] side_entry;
  logic         side_clock;
  logic         lookup_clock;

  // CYCLE 2
  logic         flow;            // cycles 1 to 3 move at the next edge
  logic         flow_next;
  logic         fetch_valid;
  logic [7:0]   fetch_node;
  logic [2:0]   fetch_op;
  logic [28:0]  fetch_offset;
  logic [63:0]  fetch_data;
  logic         fetch_clock;

  // CYCLE 3
  logic         check_valid;
  logic [2:0]   check_op;
  logic [28:0]  check_offset;
  logic [63:0]  check_data;
  logic         check_load;
  logic         check_clock;
  logic         entry_valid;
  logic [7:0]   entry_route;
  logic [7:0]   entry_key;
  logic [28:0]  entry_base;
  logic [29:0]  entry_size;
  logic         offset_inside;
  logic [28:0]  result_addr;
  logic         result_error;
  logic         result_valid;

  // OUTPUT REGISTER AND HOLD REGISTERS
  localparam int RESULT_BITS = 3 + 8 + 8 + 29 + 64 + 1;

  logic                   map_take;
  logic [RESULT_BITS-1:0] result_word;
  logic [RESULT_BITS-1:0] map_word;
  logic [RESULT_BITS-1:0] map_next;
  logic                   first_valid;
  logic                   first_select;   // copy of first_valid for the output select
  logic                   data_select;    // copy of first_valid for the data and error select
  logic                   second_valid;
  logic [RESULT_BITS-1:0] first_word;
  logic [RESULT_BITS-1:0] second_word;
  logic                   map_load;
  logic                   first_load;
  logic                   second_load;
  logic                   map_clock;
  logic                   first_clock;
  logic                   second_clock;

  // address bits below the word are ignored
  logic [2:0]   unused_byte_bits;

  assign unused_byte_bits = pb_req_addr[2:0];

  // TABLE WALK
  // The walk flags come from across the die and reach most of the port
  // logic, so they are registered here first. The walk then ends a cycle
  // later, before any request can arrive.
  logic       walk;
  logic [7:0] walk_index;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      walk <= 1'b1;
      walk_index <= 8'd0;
    end else begin
      walk <= init_walk;
      walk_index <= init_index;
    end
  end

  // INPUT STEERING
  // The request in the input register leaves on the edge that samples its
  // node-map read. Every select below comes from flops, so each bridge input
  // reaches its flop through one multiplexer. The selects are kept as signals
  // of their own, so that logic optimization cannot move the inputs deeper.
  assign input_moves = bridge_read;
  assign input_free = !input_valid || input_moves;
  assign take_skid = input_free && skid_valid;
  assign port_direct = input_free && !skid_valid && pb_req_ready;
  assign port_to_skid = !input_free && !skid_valid && pb_req_ready;
  assign held_valid = take_skid || (!input_free && input_valid);
  assign held_node = take_skid ? skid_node : input_node;
  assign next_input_valid = port_direct ? pb_req_valid : held_valid;
  assign skid_stays = skid_valid && !input_free;
  assign ready_stays = engine_open && !skid_stays;
  assign next_skid_valid = port_to_skid ? pb_req_valid : skid_stays;

  // OUTPUT HOLD AND FLOW
  // Results queue behind the output register in two hold registers. Cycles 1 to
  // 3 move only while at most one hold register can be in use after the edge,
  // counted as if map_ready stayed low, so map_ready reaches the output
  // registers alone and none of the node-map port flops.
  assign map_take = !map_valid || map_ready;
  assign result_valid = flow && check_valid;
  assign flow_next = !reread && !(first_valid && second_valid) && !((first_valid || second_valid) && result_valid);

  // PORT ARBITRATION
  // The walk comes first, then a re-read, the AHB window, the block engine and
  // the bridge. A bridge read is issued only when the pipeline moves on the
  // following edge, so the macro output stays put until cycle 3 has captured it.
  assign port_free = !walk && !reread;
  assign config_pending = nm_cfg_valid && !config_issued && !walk;
  assign lookup_pending = lookup_held && !lookup_issued && !walk;
  assign config_write_now = port_free && config_pending && nm_cfg_write;
  assign config_read_now = port_free && config_pending && !nm_cfg_write;
  assign lookup_now = port_free && !config_pending && lookup_pending;
  assign bridge_turn = port_free && !config_pending && !lookup_pending && flow_next;
  assign port_read = bridge_turn && port_direct;
  assign port_address = !walk && !reread && !config_pending && !lookup_pending && input_free && !skid_valid;
  assign bridge_held = bridge_turn && held_valid;
  assign other_read = reread || config_read_now || lookup_now || bridge_held;

  // An AHB read or lookup does not wait for a stalled pipeline. When it would
  // overwrite the entry of a request that stays in cycle 2, the pipeline is held
  // one more cycle and that entry is read again before the request moves on.
  assign fetch_after = flow ? bridge_read : fetch_valid;
  assign need_reread = (config_read_now || lookup_now) && !flow_next && fetch_after;

  // NODE-MAP PORT REGISTERS
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      node_read <= 1'b0;
      node_write <= 4'b0000;
      node_addr <= 8'd0;
      bridge_read <= 1'b0;
      config_read <= 1'b0;
      lookup_read <= 1'b0;
      config_capture <= 1'b0;
      lookup_capture <= 1'b0;
      reread <= 1'b0;
    end else begin
      node_read <= port_read ? pb_req_valid : other_read;
      bridge_read <= port_read ? pb_req_valid : bridge_held;
      config_read <= config_read_now;
      lookup_read <= lookup_now;
      config_capture <= config_read;
      lookup_capture <= lookup_read;
      reread <= need_reread;
      if (port_address) begin
        node_write <= 4'b0000;
        node_addr <= pb_req_addr[39:32];
      end else if (walk) begin
        node_write <= 4'b0001;
        node_addr <= walk_index;
      end else if (reread) begin
        node_write <= 4'b0000;
        node_addr <= fetch_node;
      end else if (config_pending) begin
        node_write <= {4{config_write_now}};
        node_addr <= nm_cfg_index;
      end else if (lookup_pending) begin
        node_write <= 4'b0000;
        node_addr <= lookup_node_held;
      end else begin
        node_write <= 4'b0000;
        node_addr <= held_node;
      end
    end
  end

  // The walk writes a zero word 0, which clears the valid bit.
  assign wdata_load = walk || config_write_now;

  clock_gate u_wdata_gate (
    .clk     (clk),
    .enable  (wdata_load),
    .scan_en (scan_en),
    .gclk    (wdata_clock)
  );

  always_ff @(posedge wdata_clock) begin
    node_wdata[127:32] <= nm_cfg_wdata[127:32];
    node_wdata[31:0] <= walk ? 32'd0 : nm_cfg_wdata[31:0];
  end

  // NODE MAP
  // entry word w lives in macro w
  for (genvar w = 0; w < 4; w++) begin : g_node_map
    sram_1p_256x32 u_node_map (
      .clk   (clk),
      .read  (node_read),
      .write (node_write[w]),
      .addr  (node_addr),
      .wdata (node_wdata[32*w +: 32]),
      .rdata (node_rdata[32*w +: 32])
    );
  end

  // INPUT REGISTERS
  clock_gate u_input_gate (
    .clk     (clk),
    .enable  (input_free),
    .scan_en (scan_en),
    .gclk    (input_clock)
  );

  always_ff @(posedge input_clock) begin
    if (skid_valid) begin
      input_op <= skid_op;
      input_offset <= skid_offset;
      input_data <= skid_data;
    end else begin
      input_op <= pb_req_op;
      input_offset <= pb_req_addr[31:3];
      input_data <= pb_req_data;
    end
  end

  clock_gate u_skid_gate (
    .clk     (clk),
    .enable  (!skid_valid && !input_free),
    .scan_en (scan_en),
    .gclk    (skid_clock)
  );

  always_ff @(posedge skid_clock) begin
    skid_op <= pb_req_op;
    skid_node <= pb_req_addr[39:32];
    skid_offset <= pb_req_addr[31:3];
    skid_data <= pb_req_data;
  end

  // No request is taken while the issue table owes an increment. The gap
  // reaches the injection port behind the requests already taken, and the
  // table pays the increment in the cycle without an issue event.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      input_valid <= 1'b0;
      input_node <= 8'd0;
      skid_valid <= 1'b0;
      pb_req_ready <= 1'b0;
    end else begin
      input_valid <= next_input_valid;
      input_node <= (input_free && !skid_valid) ? pb_req_addr[39:32] : held_node;
      skid_valid <= next_skid_valid;
      pb_req_ready <= ready_stays && !issue_hold && !(port_to_skid && pb_req_valid);
    end
  end

  // AHB AND LOOKUP REQUESTERS
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      config_issued <= 1'b0;
      config_word <= 2'd0;
      lookup_held <= 1'b0;
      lookup_issued <= 1'b0;
      lookup_node_held <= 8'd0;
    end else begin
      if (nm_cfg_done) begin
        config_issued <= 1'b0;
      end else if (config_write_now || config_read_now) begin
        config_issued <= 1'b1;
        config_word <= nm_cfg_word;
      end
      if (lookup_valid && !lookup_held) begin
        lookup_held <= 1'b1;
        lookup_node_held <= lookup_node;
      end else if (lookup_done) begin
        lookup_held <= 1'b0;
      end
      if (lookup_now) begin
        lookup_issued <= 1'b1;
      end else if (lookup_done) begin
        lookup_issued <= 1'b0;
      end
    end
  end

  assign lookup_ready = !lookup_held;

  // CYCLE 2 REGISTERS
  clock_gate u_fetch_gate (
    .clk     (clk),
    .enable  (flow),
    .scan_en (scan_en),
    .gclk    (fetch_clock)
  );

  always_ff @(posedge fetch_clock) begin
    fetch_node <= input_node;
    fetch_op <= input_op;
    fetch_offset <= input_offset;
    fetch_data <= input_data;
  end

  // CYCLE 3 REGISTERS
  // The entry fields take the macro outputs directly.
  assign check_load = flow && fetch_valid;

  clock_gate u_check_gate (
    .clk     (clk),
    .enable  (check_load),
    .scan_en (scan_en),
    .gclk    (check_clock)
  );

  always_ff @(posedge check_clock) begin
    check_op <= fetch_op;
    check_offset <= fetch_offset;
    check_data <= fetch_data;
    entry_valid <= node_rdata[0];
    entry_route <= node_rdata[15:8];
    entry_key <= node_rdata[23:16];
    entry_base <= node_rdata[60:32];
    entry_size <= node_rdata[93:64];
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      flow <= 1'b1;
      fetch_valid <= 1'b0;
      check_valid <= 1'b0;
    end else begin
      flow <= flow_next;
      if (flow) begin
        fetch_valid <= bridge_read;
        check_valid <= fetch_valid;
      end
    end
  end

  // WINDOW CHECK
  // Compared in three segments, kept through synthesis for the same reason
  // as the add below.
  logic [29:0]          offset_wide;
  (* keep *) logic [2:0] segment_below;
  (* keep *) logic [2:1] segment_equal;

  assign offset_wide = {1'b0, check_offset};

  for (genvar k = 0; k < 3; k++) begin : g_window_below
    assign segment_below[k] = offset_wide[10*k +: 10] < entry_size[10*k +: 10];
  end

  for (genvar k = 1; k < 3; k++) begin : g_window_equal
    assign segment_equal[k] = offset_wide[10*k +: 10] == entry_size[10*k +: 10];
  end

  assign offset_inside = segment_below[2] || (segment_equal[2] && (segment_below[1] || (segment_equal[1] && segment_below[0])));

  // REMOTE ADDRESS
  // The add is a carry lookahead over groups of four bits: group generate and
  // propagate, a three-level prefix over the eight groups, then a short ripple
  // inside each group. The group terms and carries are kept through logic
  // optimization, because area recovery otherwise turns the add into a ripple
  // chain that misses cycle 3.
  logic [31:0]           add_base;
  logic [31:0]           add_offset;
  logic [31:0]           bit_generate;
  logic [31:0]           bit_propagate;
  (* keep *) logic [7:0] group_generate;
  (* keep *) logic [7:0] group_propagate;
  logic [7:0]            pair_generate;     // groups k-1 and k
  logic [7:0]            pair_propagate;
  (* keep *) logic [7:0] group_carry;       // carry into group k
  logic [31:0]           bit_carry;
  // the top group's span and the bits above 28 are not needed
  /* verilator lint_off UNUSEDSIGNAL */
  logic [7:0]            quad_generate;     // groups k-3 to k
  logic [7:0]            quad_propagate;
  logic [31:0]           sum;
  /* verilator lint_on UNUSEDSIGNAL */

  assign add_base = {3'd0, entry_base};
  assign add_offset = {3'd0, check_offset};
  assign bit_generate = add_base & add_offset;
  assign bit_propagate = add_base ^ add_offset;

  for (genvar k = 0; k < 8; k++) begin : g_address_group
    logic [3:0] g;
    logic [3:0] p;

    assign g = bit_generate[4*k +: 4];
    assign p = bit_propagate[4*k +: 4];
    assign group_generate[k] = g[3] || (p[3] && g[2]) || (p[3] && p[2] && g[1]) || (p[3] && p[2] && p[1] && g[0]);
    assign group_propagate[k] = &p;

    if (k >= 1) begin : g_pair
      assign pair_generate[k] = group_generate[k] || (group_propagate[k] && group_generate[k-1]);
      assign pair_propagate[k] = group_propagate[k] && group_propagate[k-1];
    end else begin : g_pair_first
      assign pair_generate[k] = group_generate[k];
      assign pair_propagate[k] = group_propagate[k];
    end

    if (k >= 2) begin : g_quad
      assign quad_generate[k] = pair_generate[k] || (pair_propagate[k] && pair_generate[k-2]);
      assign quad_propagate[k] = pair_propagate[k] && pair_propagate[k-2];
    end else begin : g_quad_first
      assign quad_generate[k] = pair_generate[k];
      assign quad_propagate[k] = pair_propagate[k];
    end

    if (k == 0) begin : g_carry_first
      assign group_carry[k] = 1'b0;
    end else if (k >= 5) begin : g_carry_far
      assign group_carry[k] = quad_generate[k-1] || (quad_propagate[k-1] && quad_generate[k-5]);
    end else begin : g_carry_near
      assign group_carry[k] = quad_generate[k-1];
    end

    assign bit_carry[4*k] = group_carry[k];
    for (genvar j = 0; j < 3; j++) begin : g_ripple
      assign bit_carry[4*k+j+1] = g[j] || (p[j] && bit_carry[4*k+j]);
    end
  end

  assign sum = bit_propagate ^ bit_carry;
  assign result_addr = sum[28:0];

  // A global fence does not depend on the entry of its address.
  always_comb begin
    case (check_op)
      OP_FENCE_GLOBAL: result_error = 1'b0;
      OP_FENCE_NODE:   result_error = !entry_valid;
      default:         result_error = !entry_valid || !offset_inside;
    endcase
  end

  // OUTPUT REGISTERS
  assign result_word = {check_op, entry_route, entry_key, result_addr, check_data, result_error};
  assign map_load = map_take && (first_valid || result_valid);
  assign first_load = map_take ? (second_valid || (first_valid && result_valid)) : (!first_valid && result_valid);
  assign second_load = !map_take && first_valid && !second_valid && result_valid;
  assign map_next[RESULT_BITS-1:65] = first_select ? first_word[RESULT_BITS-1:65] : result_word[RESULT_BITS-1:65];
  assign map_next[64:0] = data_select ? first_word[64:0] : result_word[64:0];

  clock_gate u_map_gate (
    .clk     (clk),
    .enable  (map_load),
    .scan_en (scan_en),
    .gclk    (map_clock)
  );

  // reset, so that no control output is unknown before the first request
  always_ff @(posedge map_clock or negedge reset_n) begin
    if (!reset_n) begin
      map_word <= '0;
    end else begin
      map_word <= map_next;
    end
  end

  // COMPARE COPIES
  // The coalescer compares the tag against its 32 slots. Each copy feeds one
  // group of slots and has its own clock gate, which also keeps synthesis
  // from merging the copies back into one register.
  for (genvar c = 0; c < COMPARE_COPIES; c++) begin : g_compare_copy
    logic        copy_clock;
    logic [51:0] copy;
    logic [7:0]  word;
    logic [2:0]  op;
    logic        store_kind;
    logic        short_kind;

    clock_gate u_copy_gate (
      .clk     (clk),
      .enable  (map_load),
      .scan_en (scan_en),
      .gclk    (copy_clock)
    );

    always_ff @(posedge copy_clock or negedge reset_n) begin
      if (!reset_n) begin
        copy <= 52'd0;
      end else begin
        copy <= {map_next[RESULT_BITS-4 -: 16], map_next[RESULT_BITS-20 -: 26], word, store_kind, short_kind};
      end
    end

    // Request kind from the operation alone. The coalescer masks node-map
    // failures with map_error, so the window check does not reach the copies.
    // The operation is selected by first_valid, which carries a far smaller
    // load than first_select.
    assign op = first_valid ? first_word[RESULT_BITS-1 -: 3] : check_op;
    assign store_kind = op == OP_STORE;
    assign short_kind = op != OP_STORE && op != OP_FENCE_NODE && op != OP_FENCE_GLOBAL;
    assign word = 8'd1 << map_next[RESULT_BITS-46 -: 3];
    assign map_compare[52*c +: 52] = copy;
  end

  clock_gate u_first_gate (
    .clk     (clk),
    .enable  (first_load),
    .scan_en (scan_en),
    .gclk    (first_clock)
  );

  always_ff @(posedge first_clock) begin
    first_word <= second_valid ? second_word : result_word;
  end

  clock_gate u_second_gate (
    .clk     (clk),
    .enable  (second_load),
    .scan_en (scan_en),
    .gclk    (second_clock)
  );

  always_ff @(posedge second_clock) begin
    second_word <= result_word;
  end

  // The coalescer announces a short request to the network interface from
  // map_short alone, so it is decoded here into a flop of its own. Both
  // candidates are decoded before the select, which is first_valid rather
  // than the widely loaded first_select.
  logic [2:0] first_op;
  logic       first_short;
  logic       result_short;
  logic       next_short;

  assign first_op = first_word[RESULT_BITS-1 -: 3];
  assign first_short = first_op != OP_STORE && first_op != OP_FENCE_NODE && first_op != OP_FENCE_GLOBAL && !first_word[0];
  assign result_short = check_op != OP_STORE && check_op != OP_FENCE_NODE && check_op != OP_FENCE_GLOBAL && !result_error;
  assign next_short = first_valid ? first_short : result_short;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      map_valid <= 1'b0;
      map_short <= 1'b0;
      first_valid <= 1'b0;
      second_valid <= 1'b0;
    end else if (map_take) begin
      map_valid <= first_valid || result_valid;
      map_short <= (first_valid || result_valid) && next_short;
      first_valid <= second_valid || (first_valid && result_valid);
      second_valid <= 1'b0;
    end else begin
      first_valid <= first_valid || result_valid;
      second_valid <= second_valid || (first_valid && result_valid);
    end
  end

  // first_valid selects every bit of the output registers and the compare
  // copies, so that select has a flop of its own. The copy has no reset, which
  // also keeps synthesis from merging it with first_valid. It is cleared by
  // the first clock edge in reset, when every hold register is empty.
  always_ff @(posedge clk) begin
    if (map_take) begin
      first_select <= second_valid || (first_valid && result_valid);
    end else begin
      first_select <= first_valid || result_valid;
    end
  end

  // The store data and the error, which the compare copies do not take, have
  // a select flop of their own. It follows first_select rather than
  // first_valid, which keeps synthesis from merging it with either.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      data_select <= 1'b0;
    end else if (map_take) begin
      data_select <= second_valid || (first_select && result_valid);
    end else begin
      data_select <= first_select || result_valid;
    end
  end

  assign map_op = map_word[RESULT_BITS-1 -: 3];
  assign map_route = map_word[RESULT_BITS-4 -: 8];
  assign map_key = map_word[RESULT_BITS-12 -: 8];
  assign map_addr = map_word[RESULT_BITS-20 -: 29];
  assign map_data = map_word[64:1];
  assign map_error = map_word[0];

  // WINDOW AND LOOKUP RESULTS
  // Both take the macro outputs directly, on the edge after their read.
  clock_gate u_side_gate (
    .clk     (clk),
    .enable  (config_capture),
    .scan_en (scan_en),
    .gclk    (side_clock)
  );

  always_ff @(posedge side_clock) begin
    side_entry <= node_rdata;
  end

  assign nm_cfg_rdata = side_entry[32*config_word +: 32];

  clock_gate u_lookup_gate (
    .clk     (clk),
    .enable  (lookup_capture),
    .scan_en (scan_en),
    .gclk    (lookup_clock)
  );

  always_ff @(posedge lookup_clock or negedge reset_n) begin
    if (!reset_n) begin
      lookup_entry_valid <= 1'b0;
      lookup_route <= 8'd0;
      lookup_key <= 8'd0;
      lookup_base <= 29'd0;
      lookup_size <= 30'd0;
    end else begin
      lookup_entry_valid <= node_rdata[0];
      lookup_route <= node_rdata[15:8];
      lookup_key <= node_rdata[23:16];
      lookup_base <= node_rdata[60:32];
      lookup_size <= node_rdata[93:64];
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      nm_cfg_done <= 1'b0;
      lookup_done <= 1'b0;
    end else begin
      nm_cfg_done <= config_write_now || config_capture;
      lookup_done <= lookup_capture;
    end
  end

endmodule
