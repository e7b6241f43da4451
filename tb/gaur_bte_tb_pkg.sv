`timescale 1ns/1ps

package gaur_bte_tb_pkg;

  // REQUEST CODES AND MESSAGE TYPES
  localparam logic [2:0] OP_LOAD = 3'd0;
  localparam logic [2:0] OP_STORE = 3'd1;
  localparam logic [2:0] OP_FETCH_ADD = 3'd2;
  localparam logic [2:0] OP_FETCH_AND = 3'd3;
  localparam logic [2:0] OP_FETCH_OR = 3'd4;
  localparam logic [2:0] OP_SWAP = 3'd5;
  localparam logic [2:0] OP_FENCE_NODE = 3'd6;
  localparam logic [2:0] OP_FENCE_GLOBAL = 3'd7;

  localparam logic [2:0] MSG_BLOCK_WRITE = 3'd0;
  localparam logic [2:0] MSG_REPLY = 3'd1;
  localparam logic [2:0] MSG_ACK = 3'd2;
  localparam logic [2:0] MSG_LOAD = 3'd3;

  // REGISTER MAP
  localparam logic [15:0] REG_ID = 16'h0000;
  localparam logic [15:0] REG_NODE = 16'h0004;
  localparam logic [15:0] REG_STATUS = 16'h0008;
  localparam logic [15:0] REG_ERROR = 16'h000C;
  localparam logic [15:0] REG_IRQ_STATUS = 16'h0010;
  localparam logic [15:0] REG_IRQ_ENABLE = 16'h0014;
  localparam logic [15:0] REG_QUIET_LEFT = 16'h0018;
  localparam logic [15:0] REG_FLUSH_IDLE = 16'h001C;
  localparam logic [15:0] REG_TIMEOUT = 16'h0020;
  localparam logic [15:0] REG_TRANSFER = 16'h0024;
  localparam logic [15:0] REG_TRANSFER_DONE = 16'h0028;
  localparam logic [15:0] REG_GLOBAL_COUNTS = 16'h002C;
  localparam logic [15:0] TABLE_NODE_MAP = 16'h1000;
  localparam logic [15:0] TABLE_DESCRIPTOR = 16'h2000;
  localparam logic [15:0] TABLE_COUNTS = 16'h3000;

  // The final revision is built with STRIDE_GATHER_SCATTER defined, and the
  // bench then expects its ID and its strided transfers and block writes.
`ifdef STRIDE_GATHER_SCATTER
  localparam bit STRIDE_REVISION = 1'b1;
  localparam logic [31:0] ENGINE_ID = 32'h4742_0002;
`else
  localparam bit STRIDE_REVISION = 1'b0;
  localparam logic [31:0] ENGINE_ID = 32'h4742_0001;
`endif

  localparam int ERR_MAP = 0;
  localparam int ERR_REMOTE = 1;
  localparam int ERR_LOAD_TIMEOUT = 2;
  localparam int ERR_FENCE_TIMEOUT = 3;
  localparam int ERR_DESCRIPTOR = 4;
  localparam int ERR_TARGET_KEY = 5;

  localparam int EJECT_DEPTH = 8;
  localparam int QUIET_CYCLES = 4096;
  localparam int WALK_CYCLES = 256;
  localparam int RESET_MIN_CYCLES = 16;

  // TYPES
  typedef struct {
    logic [63:0] flit;
    bit          tail;
    longint      ready;         // earliest cycle the packet may leave its node
    int          effect;        // scoreboard action when the last flit is ejected, or -1
  } flit_t;

  // what an ejected reply or ack means to the scoreboard
  typedef struct {
    int          kind;          // 1 reply, 2 ack, 3 stale
    int          generation;
    logic [7:0]  route;
    logic [7:0]  tag;           // of a reply
    logic [25:0] block;
    logic [2:0]  code;
    logic [7:0]  mask;
    logic [63:0] data [8];
  } effect_t;

  // one bridge request as the program issued it
  typedef struct {
    int          seq;
    logic [2:0]  op;
    logic [39:0] addr;
    logic [63:0] data;
    int          epoch;
    bit          map_ok;
    logic [7:0]  route;
    logic [7:0]  key;
    logic [28:0] waddr;
    bit          ambiguous;     // either of two whole entries may apply
    bit          map_ok_b;
    logic [7:0]  route_b;
    logic [7:0]  key_b;
    logic [28:0] waddr_b;
    bit          expect_error;
    logic [63:0] expect_data;
    bit          check_data;
    bit          expect_timeout;
    longint      accept_cycle;
    longint      inject_cycle;
    logic [7:0]  tag;
    int          phase;
    int          generation;
  } request_t;

  // an open fence, checked when the first later message leaves
  typedef struct {
    int          epoch;
    bit          global;
    logic [7:0]  route;
    bit          skip;
    bit          checked;
    longint      accept_cycle;
    int          snapshot_first;
    int          snapshot_count;
    int          shorts_before [256];
  } fence_t;

  typedef struct {
    logic [36:0] where;
    logic [63:0] value;
  } word_t;

  typedef struct {
    logic [2:0]  kind;
    logic [7:0]  tag;
    bit          error;
    logic [63:0] data;
  } peer_expect_t;

  // KNOBS
  int          memory_ready_percent = 100;
  int          memory_latency_min = 2;
  int          memory_latency_max = 6;
  int          memory_long_percent = 0;
  bit          memory_hold_reads = 0;
  int          bridge_gap_percent = 0;
  int          bridge_gap_max = 4;
  int          response_ready_percent = 100;
  int          router_depth = 16;
  int          credit_hold_percent = 0;
  int          starve_percent = 0;
  int          eject_gap_percent = 0;
  int          credit_start_delay = 2;     // the engine's reset ends on the second edge after rst_n rises
  bit          early_credit = 0;           // a pulse per VC sampled on that edge, which the engine must ignore
  int          late_reply_delay = 2000;
  bit          bench_in_reset = 1;
  bit          switched_entry;

  // SHARED STATE
  longint      cycle;
  int          generation;
  int          failed;
  int          checks;

  logic [7:0]  own_route;
  logic [7:0]  own_key;

  // node map as programmed, and the entry a second request may see
  logic [127:0] node_map [256];

  // remote nodes
  bit          node_present [256];
  logic [7:0]  node_key [256];
  int          node_delay [256];
  bit          node_hold [256];
  int          node_drop_replies [256];
  int          node_drop_acks [256];
  int          node_late_replies [256];
  int          node_repeat_replies [256];   // a second reply with other data follows each
  flit_t       node_queue [256][$];
  logic [63:0] remote_memory [logic [36:0]];
  logic [63:0] remote_acked [logic [36:0]];
  logic [63:0] remote_shadow [logic [36:0]];
  bit          remote_touched [logic [36:0]];
  logic [28:0] bte_region_low;
  logic [28:0] bte_region_high;

  // local memory
  logic [63:0] local_memory [logic [28:0]];
  logic [63:0] local_shadow [logic [28:0]];
  bit          local_touched [logic [28:0]];

  // router
  flit_t       eject_queue [2][$];
  peer_expect_t peer_expect [256][$];
  effect_t     effects [int];
  int          next_effect;

  // bridge
  request_t    program_queue [$];
  request_t    requests [int];
  int          next_seq;
  int          response_queue [$];
  int          short_queue [$];
  int          tag_owner [256];
  int          epoch;
  fence_t      fences [$];
  word_t       snapshots [$];
  int          store_epoch [logic [63:0]];

  // counts the engine should hold
  int          issue_count [256];
  int          completion_count [256];
  int          global_issue;
  int          memory_reads;
  int          accepted;
  int          responses;
  longint      last_response_cycle;
  longint      release_cycle;
  int          dropped_replies;
  int          bte_blocks;
  int          coalescer_blocks;
  int          peer_replies;
  logic [511:0] bte_expected [logic [33:0]];
  logic [2:0]  bte_code [logic [33:0]];
  logic [511:0] bte_alternate [logic [33:0]];      // a second value that a word may carry
  logic [7:0]  bte_alternate_mask [logic [33:0]];
  int          alternate_first_seen;
  int          alternate_second_seen;
  logic [575:0] bte_packets [$];
  bit          tag_busy [256];
  longint      node_last_ready [256];
  int          node_routes [$];
  int          memory_writes;
  int          global_completion;
  bit          row_still [256];             // no count event in flight for the row
  int          shorts_pushed [256];
  int          replies_ejected [256];
  logic [5:0]  error_expected;
  logic [5:0]  error_allowed;

  // timing
  longint      last_ack_cycle [256];
  longint      last_block_cycle [256];
  longint      ack_eject_cycle [$];
  int          injected_flits [2];
  logic [7:0]  last_block_mask;
  int          route_blocks [256];
  int          looped_packets;
  int          ejected_flits [2];
  longint      bte_header_cycle [$];
  int          bridge_fixed_gap = -1;
  logic [7:0]  route_block_mask [256];
  bit          stop_traffic;
  longint      header_cycle [$];
  longint      block_header_cycle [$];
  logic [33:0] block_header_where [$];
  logic [7:0]  block_header_mask [$];
  longint      short_header_cycle [$];
  longint      accept_cycle_log [$];
  bit          memory_log;
  longint      memory_log_cycle [$];
  bit          memory_log_write [$];
  logic [28:0] memory_log_addr [$];
  longint      last_port_activity;

  // RANDOM NUMBERS
  // Every process that draws has a stream of its own. Processes woken by the
  // same clock edge run in an order that differs between the RTL and a
  // netlist, so one shared stream would give each model other numbers there.
  localparam int STREAM_TEST = 0;
  localparam int STREAM_TRAFFIC = 1;
  localparam int STREAM_BRIDGE = 2;
  localparam int STREAM_RESPONSE = 3;
  localparam int STREAM_MEMORY = 4;
  localparam int STREAM_INJECT = 5;
  localparam int STREAM_EJECT = 6;
  localparam int STREAMS = 7;

  logic [63:0] random_state [STREAMS] = '{default: 64'h2545_F491_4F6C_DD1D};

  function automatic void random_seed(int seed);
    for (int stream = 0; stream < STREAMS; stream++) begin
      random_state[stream] = 64'h2545_F491_4F6C_DD1D ^ (64'(seed) * 64'h9E37_79B9_7F4A_7C15)
                             ^ (64'(stream + 1) * 64'hBF58_476D_1CE4_E5B9);
      if (random_state[stream] == 0) begin
        random_state[stream] = 1;
      end
      repeat (8) begin
        void'(random64(stream));
      end
    end
  endfunction

  function automatic logic [63:0] random64(int stream = STREAM_TEST);
    logic [63:0] state;
    state = random_state[stream];
    state ^= state << 13;
    state ^= state >> 7;
    state ^= state << 17;
    random_state[stream] = state;
    return state;
  endfunction

  function automatic int random_below(int limit, int stream = STREAM_TEST);
    if (limit <= 1) begin
      return 0;
    end
    return int'(random64(stream) % 64'(limit));
  endfunction

  function automatic bit random_percent(int percent, int stream = STREAM_TEST);
    return random_below(100, stream) < percent;
  endfunction

  // REFERENCE RULES
  function automatic logic [63:0] init_word(logic [7:0] route, logic [28:0] waddr);
    logic [63:0] mixed;
    mixed = {35'd0, waddr} * 64'h9E37_79B9_7F4A_7C15;
    return mixed ^ {route, 27'd0, waddr};
  endfunction

  function automatic logic [63:0] fetch_apply(logic [2:0] op, logic [63:0] old, logic [63:0] operand);
    case (op)
      OP_FETCH_ADD: return old + operand;
      OP_FETCH_AND: return old & operand;
      OP_FETCH_OR: return old | operand;
      default: return operand;
    endcase
  endfunction

  function automatic bit translate(logic [127:0] entry, logic [39:0] addr, output logic [7:0] route,
                                   output logic [7:0] key, output logic [28:0] waddr);
    logic [28:0] offset;
    logic [28:0] base;
    logic [29:0] size;
    offset = addr[31:3];
    base = entry[60:32];
    size = entry[93:64];
    route = entry[15:8];
    key = entry[23:16];
    waddr = base + offset;
    return entry[0] && ({1'b0, offset} < size);
  endfunction

  function automatic logic [63:0] short_header(logic [2:0] kind, logic [7:0] dest, logic [7:0] source,
                                               logic [7:0] tag, logic [7:0] key, logic [28:0] waddr);
    return {kind, dest, source, tag, key, waddr};
  endfunction

  function automatic logic [63:0] block_header(logic [7:0] dest, logic [7:0] source, logic [7:0] key,
                                               logic [25:0] block, logic [7:0] mask, logic [2:0] code = 3'd0);
    return {MSG_BLOCK_WRITE, dest, source, key, block, mask, code};
  endfunction

  // GATHER AND SCATTER
  // The base revision ignores the local stride and the stride code.
  function automatic logic [28:0] gather_address(bit final_revision, logic [28:0] local_addr, logic [15:0] stride,
                                                 int word);
    logic [63:0] offset;
    if (!final_revision || stride == 0) begin
      return {local_addr[28:3], 3'd0} + 29'(word);
    end
    offset = 64'(word) * 64'(stride);
    return local_addr + offset[28:0];
  endfunction

  function automatic logic [25:0] scatter_block(bit final_revision, logic [28:0] base, logic [28:0] remote,
                                                logic [2:0] code, int index);
    logic [63:0] step;
    logic [28:0] address;
    step = 64'(index) << (3 + (final_revision ? code : 3'd0));
    address = base + {remote[28:3], 3'd0} + step[28:0];
    return address[28:3];
  endfunction

  function automatic logic [28:0] placement(bit final_revision, logic [25:0] block, logic [2:0] code, int word);
    return {block, 3'd0} + 29'(word << (final_revision ? code : 3'd0));
  endfunction

  function automatic bit window_passes(bit final_revision, logic [28:0] remote, int length, logic [2:0] code,
                                       logic [29:0] size);
    logic [63:0] last;
    last = 64'({remote[28:3], 3'd0}) + ((64'(8 * length) - 64'd1) << (final_revision ? code : 3'd0));
    return last < 64'(size);
  endfunction

  function automatic logic [63:0] reply_header(logic [7:0] dest, logic [7:0] source, logic [7:0] tag,
                                               bit error);
    return {MSG_REPLY, dest, source, tag, error, 36'd0};
  endfunction

  function automatic logic [63:0] ack_header(logic [7:0] dest, logic [7:0] source, bit error);
    return {MSG_ACK, dest, source, 8'd0, error, 36'd0};
  endfunction

  function automatic bit fence_passes(logic [15:0] completion, logic [15:0] sample);
    logic [15:0] difference;
    difference = completion - sample;
    return !difference[15];
  endfunction

  function automatic int message_flits(logic [2:0] kind);
    case (kind)
      MSG_BLOCK_WRITE: return 9;
      MSG_REPLY: return 2;
      MSG_ACK: return 1;
      MSG_LOAD: return 1;
      default: return 2;
    endcase
  endfunction

  function automatic string op_name(logic [2:0] op);
    case (op)
      OP_LOAD: return "load";
      OP_STORE: return "store";
      OP_FETCH_ADD: return "fetch-add";
      OP_FETCH_AND: return "fetch-and";
      OP_FETCH_OR: return "fetch-or";
      OP_SWAP: return "swap";
      OP_FENCE_NODE: return "fence node";
      default: return "fence global";
    endcase
  endfunction

  function automatic bit in_quiet();
    return cycle < release_cycle + QUIET_CYCLES;
  endfunction

  function automatic bit bte_block(logic [25:0] block);
    return block >= bte_region_low[28:3] && block <= bte_region_high[28:3];
  endfunction

  // Every variable gets its value here, because netlist runs start the
  // bench from random or all-ones state.
  function automatic void bench_init();
    cycle = 0;
    generation = 0;
    failed = 0;
    checks = 0;
    own_route = '0;
    own_key = '0;
    next_effect = 0;
    next_seq = 0;
    epoch = 0;
    global_issue = 0;
    global_completion = 0;
    error_expected = '0;
    error_allowed = '0;
    memory_reads = 0;
    memory_writes = 0;
    accepted = 0;
    responses = 0;
    last_response_cycle = 0;
    release_cycle = 0;
    dropped_replies = 0;
    bte_blocks = 0;
    coalescer_blocks = 0;
    peer_replies = 0;
    switched_entry = 0;
    stop_traffic = 0;
    looped_packets = 0;
    ejected_flits[0] = 0;
    ejected_flits[1] = 0;
    alternate_first_seen = 0;
    alternate_second_seen = 0;
    memory_log = 0;
    last_port_activity = 0;
    bte_region_low = '1;
    bte_region_high = '0;
    for (int i = 0; i < 256; i++) begin
      node_map[i] = '0;
      node_present[i] = 0;
      node_key[i] = '0;
      node_delay[i] = 0;
      node_hold[i] = 0;
      node_drop_replies[i] = 0;
      node_drop_acks[i] = 0;
      node_late_replies[i] = 0;
      node_repeat_replies[i] = 0;
      node_last_ready[i] = 0;
      tag_busy[i] = 0;
      tag_owner[i] = -1;
      issue_count[i] = 0;
      completion_count[i] = 0;
      shorts_pushed[i] = 0;
      replies_ejected[i] = 0;
      row_still[i] = 0;
      last_ack_cycle[i] = 0;
      last_block_cycle[i] = 0;
      route_blocks[i] = 0;
      route_block_mask[i] = '0;
    end
    injected_flits[0] = 0;
    injected_flits[1] = 0;
  endfunction

  // SCOREBOARD HELPERS
  function automatic void fail(string what);
    $display("BENCH FAIL cycle %0d: %s", cycle, what);
    failed++;
    if (failed > 40) begin
      $display("BENCH FAIL: stopped after %0d failures", failed);
      $finish(0);
    end
  endfunction

  function automatic void pass_check();
    checks++;
  endfunction

  function automatic logic [63:0] remote_read(logic [36:0] where);
    if (remote_memory.exists(where)) begin
      return remote_memory[where];
    end
    return init_word(where[36:29], where[28:0]);
  endfunction

  function automatic logic [63:0] acked_read(logic [36:0] where);
    if (remote_acked.exists(where)) begin
      return remote_acked[where];
    end
    return init_word(where[36:29], where[28:0]);
  endfunction

  function automatic logic [63:0] shadow_read(logic [36:0] where);
    if (remote_shadow.exists(where)) begin
      return remote_shadow[where];
    end
    return init_word(where[36:29], where[28:0]);
  endfunction

  function automatic logic [63:0] local_read(logic [28:0] waddr);
    if (local_memory.exists(waddr)) begin
      return local_memory[waddr];
    end
    return init_word(own_route, waddr);
  endfunction

  function automatic logic [63:0] local_shadow_read(logic [28:0] waddr);
    if (local_shadow.exists(waddr)) begin
      return local_shadow[waddr];
    end
    return init_word(own_route, waddr);
  endfunction

  function automatic int new_effect(int kind, logic [7:0] route);
    effect_t entry;
    entry.kind = kind;
    entry.generation = generation;
    entry.route = route;
    entry.tag = '0;
    entry.block = '0;
    entry.code = '0;
    entry.mask = '0;
    for (int i = 0; i < 8; i++) begin
      entry.data[i] = '0;
    end
    effects[next_effect] = entry;
    next_effect++;
    return next_effect - 1;
  endfunction

  // Record what a fence must cover at its place in the program: every word
  // the program wrote to its node (or to all nodes) and every load before it.
  function automatic void open_fence(request_t request);
    fence_t fence;
    fence.epoch = epoch;
    fence.global = request.op == OP_FENCE_GLOBAL;
    fence.route = request.route;
    fence.skip = !fence.global && !request.map_ok;
    fence.checked = 0;
    fence.accept_cycle = -1;
    fence.snapshot_first = snapshots.size();
    foreach (remote_touched[where]) begin
      if (fence.global || where[36:29] == fence.route) begin
        word_t word;
        word.where = where;
        word.value = shadow_read(where);
        snapshots.push_back(word);
      end
    end
    fence.snapshot_count = snapshots.size() - fence.snapshot_first;
    for (int i = 0; i < 256; i++) begin
      fence.shorts_before[i] = shorts_pushed[i];
    end
    fences.push_back(fence);
    epoch++;
  endfunction

  // A message of a later epoch is leaving: every fence before it must have
  // seen its node's words acknowledged and its loads answered.
  function automatic void check_fences(int message_epoch, string what);
    for (int f = 0; f < fences.size(); f++) begin
      if (fences[f].epoch < message_epoch && !fences[f].checked) begin
        fences[f].checked = 1;
        if (!fences[f].skip) begin
          int first;
          first = fences[f].snapshot_first;
          for (int i = first; i < first + fences[f].snapshot_count; i++) begin
            if (acked_read(snapshots[i].where) != snapshots[i].value) begin
              fail($sformatf("%s left before fence %0d (%s route %02h) ended: word %07h at route %02h was %016h when acknowledged, the program wrote %016h",
                             what, fences[f].epoch, fences[f].global ? "global" : "node", fences[f].route,
                             snapshots[i].where[28:0], snapshots[i].where[36:29], acked_read(snapshots[i].where),
                             snapshots[i].value));
              break;
            end
          end
          for (int r = 0; r < 256; r++) begin
            if ((fences[f].global || r == fences[f].route) && replies_ejected[r] < fences[f].shorts_before[r]) begin
              fail($sformatf("%s left before fence %0d (route %02h) ended: %0d replies from route %02h expected before it, %0d seen",
                             what, fences[f].epoch, fences[f].route, fences[f].shorts_before[r], r, replies_ejected[r]));
            end
          end
          pass_check();
        end
      end
    end
  endfunction

  // A request to the engine's own route is served from local memory, which
  // the bench then keeps in program order.
  function automatic void own_request(inout request_t request);
    logic [63:0] old;
    if (request.key != own_key) begin
      request.expect_error = request.op != OP_STORE;
      error_expected[ERR_REMOTE] = 1;
      error_expected[ERR_TARGET_KEY] = 1;
      return;
    end
    old = local_shadow_read(request.waddr);
    request.expect_data = old;
    if (request.op == OP_STORE) begin
      local_shadow[request.waddr] = request.data;
      store_epoch[request.data] = epoch;
    end else if (request.op != OP_LOAD) begin
      local_shadow[request.waddr] = fetch_apply(request.op, old, request.data);
    end
  endfunction

  // Build a bridge request from the program-order view: the node map as
  // programmed, the remote keys and the shadow of every remote word.
  function automatic request_t make_request(logic [2:0] op, logic [39:0] addr, logic [63:0] data);
    request_t request;
    logic [36:0] where;
    logic [63:0] old;
    request.seq = next_seq;
    next_seq++;
    request.op = op;
    request.addr = addr;
    request.data = data;
    request.epoch = 0;
    request.map_ok = translate(node_map[addr[39:32]], addr, request.route, request.key, request.waddr);
    if (op == OP_FENCE_NODE) begin
      request.map_ok = node_map[addr[39:32]][0];
    end
    request.ambiguous = 0;
    request.map_ok_b = 0;
    request.route_b = '0;
    request.key_b = '0;
    request.waddr_b = '0;
    request.expect_error = 0;
    request.expect_data = '0;
    request.check_data = 1;
    request.expect_timeout = 0;
    request.accept_cycle = -1;
    request.inject_cycle = -1;
    request.tag = '0;
    request.phase = 0;
    request.generation = generation;
    where = {request.route, request.waddr};
    if (request.map_ok && request.route == own_route && op < OP_FENCE_NODE) begin
      own_request(request);
      request.epoch = epoch;
      shorts_pushed[request.route] += op != OP_STORE;
      return request;
    end
    if (op == OP_LOAD || (op >= OP_FETCH_ADD && op <= OP_SWAP)) begin
      if (!request.map_ok || !node_present[request.route] || node_key[request.route] != request.key) begin
        request.expect_error = 1;
      end else begin
        old = shadow_read(where);
        request.expect_data = old;
        if (op != OP_LOAD) begin
          remote_shadow[where] = fetch_apply(op, old, data);
          remote_touched[where] = 1;
        end
      end
    end
    if (op == OP_STORE && !request.map_ok) begin
      error_expected[ERR_MAP] = 1;
    end
    if (op == OP_FENCE_NODE && !request.map_ok) begin
      error_expected[ERR_MAP] = 1;
    end
    if (op < OP_FENCE_NODE && request.map_ok && node_present[request.route] && node_key[request.route] != request.key) begin
      error_expected[ERR_REMOTE] = 1;
    end
    if (op == OP_STORE && request.map_ok && node_present[request.route] && node_key[request.route] == request.key) begin
      remote_shadow[where] = data;
      remote_touched[where] = 1;
    end
    request.epoch = epoch;
    if (op == OP_STORE) begin
      store_epoch[data] = epoch;
    end
    if (request.map_ok && (op == OP_LOAD || (op >= OP_FETCH_ADD && op <= OP_SWAP))) begin
      shorts_pushed[request.route]++;
    end
    if (op == OP_FENCE_GLOBAL || op == OP_FENCE_NODE) begin
      open_fence(request);
    end
    return request;
  endfunction

endpackage
