  // RANDOM PROGRAMS
  // Mixed bridge traffic over node indexes 1 to 7, with read-after-write
  // reuse of recent addresses, fetch-and-ops, fences and some map errors.
  task automatic random_program(input int count, input int fence_percent, input int error_percent);
    logic [39:0] recent [$];
    for (int n = 0; n < count; n++) begin
      logic [39:0] addr;
      int          choice;
      addr = node_addr(random_percent(10) ? 30 : 1 + random_below(7), random_below(512));
      if (recent.size() > 0 && random_percent(40)) begin
        addr = recent[random_below(recent.size())];
      end
      if (random_percent(error_percent)) begin
        addr = random_percent(50) ? node_addr(8 + random_below(8), random_below(64)) : node_addr(1, 32'h10000 + random_below(64));
      end
      choice = random_below(100);
      if (choice < 35) begin
        issue(OP_STORE, addr, random64());
        recent.push_back(addr);
      end else if (choice < 70) begin
        issue(OP_LOAD, addr, 64'd0);
      end else if (choice < 90) begin
        issue(3'(OP_FETCH_ADD + random_below(4)), addr, random64());
        recent.push_back(addr);
      end else if (choice < 90 + fence_percent) begin
        issue(random_percent(70) ? OP_FENCE_NODE : OP_FENCE_GLOBAL, addr, 64'd0);
      end else begin
        issue(OP_LOAD, addr, 64'd0);
      end
      if (recent.size() > 24) begin
        void'(recent.pop_front());
      end
    end
  endtask

  task automatic start_transfer(input int index, input logic [28:0] local_addr, input logic [28:0] remote,
                                input int length, input int node, input bit irq);
    write_entry(TABLE_DESCRIPTOR, index, descriptor(local_addr, remote, length, node, irq, 0, 0));
    expect_transfer(local_addr, remote, length, node);
    ahb_write(REG_TRANSFER, 32'(index));
    if (length >= 8) begin
      ahb_expect(REG_TRANSFER, 32'h0000_013F, 32'h0000_0100 | 32'(index), "TRANSFER while a transfer runs");
      ahb_expect(REG_STATUS, 32'h0000_0004, 32'h0000_0004, "STATUS.transfer busy while a transfer runs");
    end
  endtask


  // WORKLOAD
  task automatic test_workload();
    logic [159:0] config_words [0:63];
    logic [127:0] program_words [0:2047];
    logic [71:0]  response_words [0:1023];
    logic [103:0] memory_words [0:1023];
    int           index;
    int           response;
    int           first_seq;
    int           block_first;
    real          request_interval;
    real          block_interval;
    longint       latency;
    longint       burst_latency;

    $readmemh("tests/cases/workload_config.hex", config_words);
    $readmemh("tests/cases/workload_program.hex", program_words);
    $readmemh("tests/cases/workload_responses.hex", response_words);
    $readmemh("tests/cases/workload_memory.hex", memory_words);

    engine_reset(32);
    settle();
    for (int i = 0; i < 64 && config_words[i][159:152] != 8'hFF; i++) begin
      case (config_words[i][159:152])
        8'd1: set_node_map(config_words[i][151:144], config_words[i][135:8]);
        8'd2: add_node(config_words[i][151:144], config_words[i][143:136], int'(config_words[i][135:104]));
        8'd3: set_own(config_words[i][151:144], config_words[i][143:136]);
        default: fail("workload_config.hex: unknown record");
      endcase
    end
    set_node_map(20, map_entry(1, 8'h07, node_key[8'h07], 29'h0800000, 30'h10000, 32'd20));
    set_node_map(21, map_entry(1, 8'h09, node_key[8'h09], 29'h0840000, 30'h10000, 32'd21));
    bte_region_low = 29'h0800000;
    bte_region_high = 29'h0FFFFFF;
    wait_open();
    resync_shadows();

    index = 0;
    response = 0;

    // one load on an idle engine
    first_seq = next_seq;
    push_phase(0, program_words, response_words, index, response);
    wait_responses(2000, "workload load latency");
    latency = requests[first_seq].inject_cycle - requests[first_seq].accept_cycle;

    // back-to-back loads to four nodes
    first_seq = next_seq;
    push_phase(1, program_words, response_words, index, response);
    wait_responses(20000, "workload load burst");
    request_interval = real'(requests[first_seq + 255].accept_cycle - requests[first_seq].accept_cycle) / 255.0;
    burst_latency = 0;
    for (int s = first_seq; s < first_seq + 256; s++) begin
      if (requests[s].inject_cycle - requests[s].accept_cycle > burst_latency) begin
        burst_latency = requests[s].inject_cycle - requests[s].accept_cycle;
      end
    end

    // full-block stores with VC 1 idle
    block_first = block_header_cycle.size();
    push_phase(2, program_words, response_words, index, response);
    wait_responses(20000, "workload block stores");
    for (int i = 0; i < 5000 && block_header_cycle.size() - block_first < 48; i++) begin
      @(posedge clk);
    end
    if (block_header_cycle.size() - block_first != 48) begin
      fail($sformatf("workload: 384 stores to 48 blocks gave %0d block writes", block_header_cycle.size() - block_first));
      block_interval = 0.0;
    end else begin
      block_interval = real'(block_header_cycle[block_first + 47] - block_header_cycle[block_first + 8]) / 39.0;
    end

    // mixed traffic with incoming requests and block transfers beside it
    bridge_gap_percent = 30;
    bridge_gap_max = 5;
    response_ready_percent = 70;
    memory_ready_percent = 75;
    memory_latency_max = 12;
    credit_hold_percent = 10;
    eject_gap_percent = 10;
    push_phase(3, program_words, response_words, index, response);
    fork
      incoming_traffic(120, 29'h0004000, 128, 12, 4);
      begin
        start_transfer(1, 29'h0010000, 29'h0000000, 24, 20, 0);
        wait_transfer_idle(20000, "workload transfer 1");
        start_transfer(2, 29'h0010400, 29'h0000100, 24, 21, 1);
        wait_transfer_idle(20000, "workload transfer 2");
      end
    join
    wait_responses(40000, "workload mixed traffic");
    if (program_words[index][127:120] != 8'hFF || response_words[response][71:64] != 8'hFF) begin
      fail($sformatf("workload: program or responses not used up (request %0d, response %0d)", index, response));
    end
    finish_test("workload");

    // final memory against the reference model
    for (int i = 0; i < 1024 && memory_words[i][103:96] != 8'hFF; i++) begin
      logic [36:0] where;
      where = {memory_words[i][103:96], memory_words[i][92:64]};
      if (shadow_read(where) != memory_words[i][63:0] || remote_read(where) != memory_words[i][63:0]) begin
        fail($sformatf("workload: route %02h word %07h holds %016h (bench reference %016h), the model gives %016h",
                       where[36:29], where[28:0], remote_read(where), shadow_read(where), memory_words[i][63:0]));
      end
    end

    $display("FIGURE load_latency_cycles %0d", latency);
    $display("FIGURE load_latency_burst_max_cycles %0d", burst_latency);
    $display("FIGURE request_interval_cycles %.2f", request_interval);
    $display("FIGURE block_interval_cycles %.2f", block_interval);
    $display("FIGURE workload_requests %0d", accepted);
    if (latency > 5 || latency < 1) begin
      fail($sformatf("load latency %0d cycles from acceptance to the injection port, the specification's limit is 5", latency));
    end
    if (burst_latency > 5) begin
      fail($sformatf("a load of the burst took %0d cycles to the injection port, the specification's limit is 5", burst_latency));
    end
    if (request_interval > 1.0) begin
      fail($sformatf("request interval %.2f cycles in a back-to-back load burst, the specification's figure is 1.0", request_interval));
    end
    if (block_interval > 9.0) begin
      fail($sformatf("block interval %.2f cycles in a full-block store stream, the specification's figure is 9.0", block_interval));
    end
  endtask

  // Queue one phase of the model's program; every expectation the bench
  // works out must equal the model's.
  task automatic push_phase(input int phase, input logic [127:0] program_words [0:2047],
                            input logic [71:0] response_words [0:1023], inout int index, inout int response);
    while (program_words[index][127:120] == 8'(phase)) begin
      request_t    request;
      logic [127:0] word;
      word = program_words[index];
      request = make_request(word[114:112], word[111:72], word[63:0]);
      request.phase = phase;
      if (word[64]) begin
        logic [71:0] wanted;
        wanted = response_words[response];
        response++;
        if (wanted[64] != request.expect_error || (!wanted[64] && wanted[63:0] != request.expect_data)) begin
          fail($sformatf("workload request %0d: the bench expects error %0b data %016h, the model error %0b data %016h",
                         index, request.expect_error, request.expect_data, wanted[64], wanted[63:0]));
        end
      end
      program_queue.push_back(request);
      index++;
    end
  endtask

  // FENCES AND COUNTS
  task automatic test_fence();
    start_engine(20);
    ahb_write(REG_FLUSH_IDLE, 32'd8);

    // stores to a slow node, a fence, then a flag store to another node
    node_delay[8'h35] = 400;
    for (int i = 0; i < 3; i++) begin
      issue(OP_STORE, node_addr(5, 40 + i), random64());
    end
    issue(OP_FENCE_NODE, node_addr(5, 0), 64'd0);
    issue(OP_STORE, node_addr(6, 7), random64());
    wait_responses(4000, "R1 fence");
    wait_block(8'h6C, 4000, "R1 flag store");
    if (last_block_cycle[8'h6C] <= last_ack_cycle[8'h35]) begin
      fail($sformatf("R1: flag block write left at cycle %0d, before the slow node's ack at cycle %0d",
                     last_block_cycle[8'h6C], last_ack_cycle[8'h35]));
    end else begin
      $display("R1: ack from the slow node at cycle %0d, flag block write at cycle %0d", last_ack_cycle[8'h35],
               last_block_cycle[8'h6C]);
      pass_check();
    end

    // a load waiting for a VC 0 credit must not escape the fence
    credit_hold_percent = 100;
    issue(OP_STORE, node_addr(5, 60), random64());
    issue(OP_LOAD, node_addr(5, 61), 64'd0);
    issue(OP_FENCE_NODE, node_addr(5, 0), 64'd0);
    issue(OP_STORE, node_addr(6, 9), random64());
    issue(OP_LOAD, node_addr(6, 9), 64'd0);
    repeat (200) begin
      @(posedge clk);
    end
    credit_hold_percent = 0;
    wait_responses(4000, "R1 fence behind a credit stall");
    node_delay[8'h35] = 12;

    // issue headers to routes 7, 9, 9, 7 in consecutive cycles
    for (int r = 0; r < 3; r++) begin
      issue(OP_LOAD, node_addr(1, 100 + r), 64'd0);
      issue(OP_LOAD, node_addr(2, 100 + r), 64'd0);
      issue(OP_LOAD, node_addr(2, 110 + r), 64'd0);
      issue(OP_LOAD, node_addr(1, 110 + r), 64'd0);
    end
    wait_responses(4000, "R2 issue pattern");
    check_consecutive("R2 issue pattern");

    // replies and then acks from routes 7, 9, 9, 7 in consecutive cycles
    node_hold[8'h07] = 1;
    node_hold[8'h09] = 1;
    issue(OP_LOAD, node_addr(1, 200), 64'd0);
    issue(OP_LOAD, node_addr(2, 200), 64'd0);
    issue(OP_LOAD, node_addr(2, 201), 64'd0);
    issue(OP_LOAD, node_addr(1, 201), 64'd0);
    wait_held(2, 2, "R2 replies");
    release_held('{8'h07, 8'h09, 8'h09, 8'h07}, 2);
    wait_responses(4000, "R2 completion pattern, replies");
    issue(OP_STORE, node_addr(1, 300), random64());
    issue(OP_STORE, node_addr(2, 300), random64());
    issue(OP_STORE, node_addr(2, 308), random64());
    issue(OP_STORE, node_addr(1, 308), random64());
    wait_held(2, 1, "R2 acks");
    release_held('{8'h07, 8'h09, 8'h09, 8'h07}, 1);
    node_hold[8'h07] = 0;
    node_hold[8'h09] = 0;
    repeat (20) begin
      @(posedge clk);
    end
    for (int i = ack_eject_cycle.size() - 3; i < ack_eject_cycle.size(); i++) begin
      if (ack_eject_cycle[i] != ack_eject_cycle[i - 1] + 1) begin
        fail($sformatf("R2: acks ejected at cycles %0d and %0d, not consecutive, the pattern was not exercised",
                       ack_eject_cycle[i - 1], ack_eject_cycle[i]));
      end
    end
    issue(OP_FENCE_NODE, node_addr(1, 0), 64'd0);
    issue(OP_FENCE_NODE, node_addr(2, 0), 64'd0);
    issue(OP_LOAD, node_addr(1, 5), 64'd0);
    wait_responses(3000, "R2 fences on routes 7 and 9 after the count pattern");
    check_counts("R2 counts");

    // global fence while a transfer to a fast node runs and acks from a slow node are out
    node_delay[8'h35] = 600;
    node_delay[8'h07] = 2;
    start_transfer(4, 29'h0020000, 29'h0000000, 150, 20, 0);
    repeat (40) begin
      @(posedge clk);
    end
    for (int i = 0; i < 4; i++) begin
      issue(OP_STORE, node_addr(5, 80 + 8 * i), random64());
    end
    issue(OP_FENCE_GLOBAL, 40'd0, 64'd0);
    issue(OP_LOAD, node_addr(3, 4), 64'd0);
    wait_responses(8000, "global fence beside a transfer");
    wait_transfer_idle(8000, "global fence beside a transfer");
    node_delay[8'h35] = 12;

    // a swap right behind a fence, and a load right behind a global fence
    node_delay[8'h11] = 300;
    for (int r = 0; r < 3; r++) begin
      logic [63:0] value;
      value = random64();
      issue(OP_STORE, node_addr(3, 20 + r), value);
      issue(OP_FENCE_NODE, node_addr(3, 0), 64'd0);
      issue(OP_SWAP, node_addr(3, 20 + r), random64());
      issue(OP_STORE, node_addr(4, 20 + r), random64());
      issue(OP_FENCE_GLOBAL, 40'd0, 64'd0);
      issue(OP_LOAD, node_addr(4, 20 + r), 64'd0);
    end
    wait_responses(8000, "swap behind a fence");
    node_delay[8'h11] = 10;

    // a transfer started while a global fence waits on a slow node, to a
    // fast node and to the engine's own route
    for (int round = 0; round < 2; round++) begin
      longint waiting_seen;
      int     headers;
      logic [31:0] status;
      node_delay[8'h35] = 500;
      issue(OP_STORE, node_addr(5, 200 + round), random64());
      issue(OP_FENCE_GLOBAL, 40'd0, 64'd0);
      issue(OP_LOAD, node_addr(5, 200 + round), 64'd0);
      status = '0;
      for (int i = 0; i < 100 && !status[3]; i++) begin
        ahb_read(REG_STATUS, status);
      end
      if (!status[3]) begin
        fail("STATUS.fence waiting never rose behind a global fence on a slow node");
      end
      waiting_seen = cycle;
      headers = bte_header_cycle.size();
      start_transfer(12 + round, 29'h0070000 + 29'(64 * round), 29'h0000200, 1, round == 0 ? 20 : 31, 0);
      wait_responses(4000, "transfer during a global fence");
      wait_transfer_idle(2000, "transfer during a global fence");
      if (bte_header_cycle.size() != headers + 1) begin
        fail($sformatf("a one-block transfer sent %0d block headers", bte_header_cycle.size() - headers));
      end else if (bte_header_cycle[headers] < last_ack_cycle[8'h35] || last_ack_cycle[8'h35] < waiting_seen) begin
        fail($sformatf("block header at cycle %0d, the fence waited from cycle %0d for the slow node's ack at cycle %0d",
                       bte_header_cycle[headers], waiting_seen, last_ack_cycle[8'h35]));
      end else begin
        pass_check();
      end
      node_delay[8'h35] = 12;
    end

    // increments of one row at every spacing from one to four cycles
    ahb_write(REG_FLUSH_IDLE, 32'd4);
    for (int spacing = 1; spacing <= 4; spacing++) begin
      bridge_fixed_gap = spacing - 1;
      for (int i = 0; i < 4; i++) begin
        issue(OP_LOAD, node_addr(1, 400 + i), 64'd0);
      end
      wait_responses(2000, "issue spacing");
      bridge_fixed_gap = 0;
      node_hold[8'h07] = 1;
      for (int i = 0; i < 4; i++) begin
        issue(OP_STORE, node_addr(1, 500 + 8 * i + spacing), random64());
      end
      wait_queued(8'h07, 4, "acks to space");
      release_spaced(8'h07, 4, spacing);
      node_hold[8'h07] = 0;
      bridge_fixed_gap = -1;
    end

    // Count rows read while acks arrive on every cycle. The completion half
    // then waits behind the deferred increments and the issue half does not,
    // and the row must still be returned whole and current.
    node_hold[8'h07] = 1;
    for (int i = 0; i < 40; i++) begin
      issue(OP_STORE, node_addr(1, 600 + 8 * i), random64());
    end
    wait_queued(8'h07, 40, "acks for a run");
    fork
      release_spaced(8'h07, 40, 1);
      for (int i = 0; i < 4; i++) begin
        logic [7:0]  quiet_routes [4];
        logic [7:0]  route;
        logic [31:0] data;
        quiet_routes = '{8'h09, 8'h11, 8'h2A, 8'h35};
        route = quiet_routes[i];
        ahb_read(TABLE_COUNTS + 16'(4 * route), data);
        if (data != {16'(completion_count[route]), 16'(issue_count[route])}) begin
          fail($sformatf("count row %02h read %08h during a run of acks from route 07, expected %04h%04h", route,
                         data, 16'(completion_count[route]), 16'(issue_count[route])));
        end else begin
          pass_check();
        end
      end
    join
    node_hold[8'h07] = 0;
    ahb_write(REG_FLUSH_IDLE, 32'd8);
    check_counts("increments at every spacing");

    // random fences under stalls, with the counts read while they move
    bridge_gap_percent = 20;
    response_ready_percent = 60;
    credit_hold_percent = 20;
    random_program(300, 8, 0);
    while (program_queue.size() > 0) begin
      check_counts_live(node_routes[random_below(node_routes.size())]);
    end
    wait_responses(20000, "random fences");
    finish_test("fence");
  endtask

  // A count read under traffic lies between the bench's counts before and
  // after the read, within the few cycles the engine may lead or lag.
  task automatic check_counts_live(input logic [7:0] route);
    int          issue_before;
    int          completion_before;
    logic [31:0] data;
    logic [15:0] issue_low;
    logic [15:0] completion_low;
    issue_before = issue_count[route];
    completion_before = completion_count[route];
    ahb_read(TABLE_COUNTS + 16'(4 * route), data);
    issue_low = 16'(issue_before - 2);
    completion_low = 16'(completion_before - 2);
    if (16'(data[15:0] - issue_low) > 16'(issue_count[route] - issue_before + 4)
        || 16'(data[31:16] - completion_low) > 16'(completion_count[route] - completion_before + 4)) begin
      fail($sformatf("count row %02h read %08h under traffic, the bench counted issue %0d to %0d and completion %0d to %0d",
                     route, data, issue_before, issue_count[route], completion_before, completion_count[route]));
    end else begin
      pass_check();
    end
  endtask

  task automatic wait_block(input logic [7:0] route, input int limit, input string what);
    longint start;
    start = cycle;
    while (last_block_cycle[route] < start) begin
      if (cycle - start > limit) begin
        fail($sformatf("%s: no block write to route %02h within %0d cycles", what, route, limit));
        return;
      end
      @(posedge clk);
    end
  endtask

  task automatic wait_queued(input logic [7:0] route, input int count, input string what);
    longint start;
    start = cycle;
    while (node_queue[route].size() < count) begin
      if (cycle - start > 3000) begin
        fail($sformatf("%s: only %0d answers reached route %02h", what, node_queue[route].size(), route));
        return;
      end
      @(posedge clk);
    end
  endtask

  // Release one-flit answers of a node one every so many cycles.
  task automatic release_spaced(input logic [7:0] route, input int count, input int spacing);
    for (int i = 0; i < count; i++) begin
      flit_t flit;
      flit = node_queue[route].pop_front();
      flit.ready = 0;
      eject_queue[1].push_back(flit);
      repeat (spacing) begin
        @(posedge clk);
      end
    end
    repeat (20) begin
      @(posedge clk);
    end
  endtask

  task automatic wait_held(input int count, input int flits, input string what);
    longint start;
    start = cycle;
    while (node_queue[8'h07].size() < count * flits || node_queue[8'h09].size() < count * flits) begin
      if (cycle - start > 3000) begin
        fail($sformatf("%s: answers never reached the held nodes", what));
        return;
      end
      @(posedge clk);
    end
  endtask

  // Move held answers to the ejection queue in the given order of routes.
  task automatic release_held(input logic [7:0] order [4], input int flits);
    @(posedge clk);
    for (int i = 0; i < 4; i++) begin
      for (int f = 0; f < flits; f++) begin
        flit_t flit;
        flit = node_queue[order[i]].pop_front();
        flit.ready = 0;
        eject_queue[1].push_back(flit);
      end
    end
  endtask

  // The last twelve short headers must have left in consecutive cycles.
  task automatic check_consecutive(input string what);
    int last;
    last = short_header_cycle.size() - 1;
    for (int i = last - 10; i <= last; i++) begin
      if (short_header_cycle[i] != short_header_cycle[i - 1] + 1) begin
        fail($sformatf("%s: headers at cycles %0d and %0d are not consecutive, the pattern was not exercised",
                       what, short_header_cycle[i - 1], short_header_cycle[i]));
        return;
      end
    end
    pass_check();
  endtask

  // COALESCER
  function automatic logic [33:0] block_where(int index, int offset);
    logic [28:0] address;
    address = node_map[index][60:32] + 29'(offset);
    return {node_map[index][15:8], address[28:3]};
  endfunction

  // no block write and an empty network for 100 cycles
  task automatic wait_blocks_settled(input string what);
    int     count;
    longint start;
    longint quiet_since;
    count = block_header_where.size();
    start = cycle;
    quiet_since = cycle;
    while (cycle - quiet_since < 100) begin
      if (cycle - start > 4000) begin
        fail($sformatf("%s: block writes still leaving after %0d cycles", what, cycle - start));
        return;
      end
      if (block_header_where.size() != count || !network_idle()) begin
        count = block_header_where.size();
        quiet_since = cycle;
      end
      @(posedge clk);
    end
  endtask

  // a flushed block's mask is the words its stores wrote
  function automatic void check_block_mask(int round, int header, logic [7:0] mask);
    if (block_header_mask[header] != mask) begin
      fail($sformatf("round %0d: route %02h block %07h left with mask %02h, its stores wrote %02h", round,
                     block_header_where[header][33:26], block_header_where[header][25:0], block_header_mask[header], mask));
    end
  endfunction

  // Crowding must flush the oldest open block. Loads to blocks in the middle
  // of the allocation order flush those alone and free their slots out of
  // order, so every round links the slots in another order.
  task automatic crowding_order(input int rounds);
    logic [33:0] open_blocks [$];
    logic [39:0] open_addresses [$];
    logic [7:0]  open_masks [$];
    int          next_block;
    next_block = 0;
    ahb_write(REG_FLUSH_IDLE, 32'd0);
    drain("crowding order");

    for (int round = 0; round < rounds; round++) begin
      int first;
      int opened;
      int stores;
      int sent;
      int loads;

      // open more blocks than the slots hold
      first = block_header_where.size();
      opened = open_blocks.size();
      stores = round == 0 ? 64 : 4 + random_below(12);
      for (int i = 0; i < stores; i++) begin
        int index;
        int word;
        int offset;
        logic [7:0] mask;
        index = 1 + random_below(7);
        word = random_below(8);
        offset = 20000 + 8 * next_block + word;
        mask = 8'(1) << word;
        next_block++;
        issue(OP_STORE, node_addr(index, offset), random64());
        if (random_percent(50)) begin
          word = (word + 1 + random_below(7)) % 8;
          mask |= 8'(1) << word;
          issue(OP_STORE, node_addr(index, offset - offset % 8 + word), random64());
        end
        open_blocks.push_back(block_where(index, offset));
        open_addresses.push_back(node_addr(index, offset));
        open_masks.push_back(mask);
      end
      wait_responses(4000, "crowding order");
      wait_blocks_settled("crowding order");

      // the flushed blocks are the oldest ones
      sent = block_header_where.size() - first;
      if (sent < opened + stores - 32) begin
        fail($sformatf("round %0d: %0d blocks opened beside %0d open ones but only %0d flushed for crowding",
                       round, stores, opened, sent));
      end
      for (int i = 0; i < sent; i++) begin
        bit oldest;
        oldest = 0;
        for (int j = 0; j < sent && j < open_blocks.size(); j++) begin
          if (block_header_where[first + i] == open_blocks[j]) begin
            oldest = 1;
            check_block_mask(round, first + i, open_masks[j]);
          end
        end
        if (!oldest) begin
          fail($sformatf("round %0d: crowding flushed route %02h block %07h, not one of the %0d oldest open blocks (oldest route %02h block %07h)",
                         round, block_header_where[first + i][33:26], block_header_where[first + i][25:0], sent,
                         open_blocks[0][33:26], open_blocks[0][25:0]));
          break;
        end
      end
      pass_check();
      for (int i = 0; i < sent && open_blocks.size() > 0; i++) begin
        void'(open_blocks.pop_front());
        void'(open_addresses.pop_front());
        void'(open_masks.pop_front());
      end

      // loads take blocks out of the middle of the order
      first = block_header_where.size();
      loads = 1 + random_below(8);
      if (loads > open_blocks.size()) begin
        loads = open_blocks.size();
      end
      begin
        logic [33:0] taken [$];
        logic [7:0]  taken_masks [$];
        for (int i = 0; i < loads; i++) begin
          int pick;
          pick = random_below(open_blocks.size());
          taken.push_back(open_blocks[pick]);
          taken_masks.push_back(open_masks[pick]);
          issue(OP_LOAD, open_addresses[pick], 64'd0);
          open_blocks.delete(pick);
          open_addresses.delete(pick);
          open_masks.delete(pick);
        end
        wait_responses(4000, "crowding order loads");
        wait_blocks_settled("crowding order loads");
        sent = block_header_where.size() - first;
        if (sent != loads) begin
          fail($sformatf("round %0d: %0d loads to open blocks flushed %0d blocks", round, loads, sent));
        end
        for (int i = 0; i < sent; i++) begin
          bit loaded;
          loaded = 0;
          foreach (taken[j]) begin
            if (block_header_where[first + i] == taken[j]) begin
              loaded = 1;
              check_block_mask(round, first + i, taken_masks[j]);
            end
          end
          if (!loaded) begin
            fail($sformatf("round %0d: loads to open blocks flushed route %02h block %07h, which no load read",
                           round, block_header_where[first + i][33:26], block_header_where[first + i][25:0]));
            break;
          end
        end
        pass_check();
      end
    end
    drain("crowding order");
  endtask

  task automatic test_coalesce();
    logic [63:0] first_value;
    start_engine(24);

    // oldest open block first under crowding
    crowding_order(24);

    // a scatter over more than 32 blocks, under injection stalls
    credit_hold_percent = 40;
    starve_percent = 2;
    for (int round = 0; round < 3; round++) begin
      first_value = random64();
      issue(OP_STORE, node_addr(1, 1000 + 64 * round), first_value);
      for (int b = 1; b < 40; b++) begin
        issue(OP_STORE, node_addr(1 + b % 4, 1000 + 64 * round + 8 * b + random_below(8)), random64());
      end
      issue(OP_STORE, node_addr(1, 1000 + 64 * round + 1), random64());
      issue(OP_LOAD, node_addr(1, 1000 + 64 * round), 64'd0);
      issue(OP_LOAD, node_addr(1, 1000 + 64 * round + 1), 64'd0);
      for (int b = 0; b < 36; b++) begin
        for (int w = 0; w < 1 + random_below(8); w++) begin
          issue(OP_STORE, node_addr(1 + random_below(7), 3000 + 8 * b + w), random64());
        end
      end
      for (int b = 0; b < 36; b += 5) begin
        issue(OP_LOAD, node_addr(1 + random_below(7), 3000 + 8 * b), 64'd0);
      end
    end
    wait_responses(20000, "R3 scatter");
    credit_hold_percent = 0;
    starve_percent = 0;

    // two entries to one node with different keys
    set_node_map(10, map_entry(1, 8'h11, node_key[8'h11], 29'h0003000, 30'h10000, 32'd10));
    set_node_map(11, map_entry(1, 8'h11, node_key[8'h11] ^ 8'h66, 29'h0003000, 30'h10000, 32'd11));
    for (int r = 0; r < 4; r++) begin
      for (int w = 0; w < 8; w++) begin
        issue(OP_STORE, node_addr(w % 2 ? 11 : 10, 400 + 8 * r + w), random64());
        issue(OP_STORE, node_addr(w % 2 ? 10 : 11, 400 + 8 * r + w), random64());
      end
      issue(OP_LOAD, node_addr(10, 400 + 8 * r), 64'd0);
      issue(OP_LOAD, node_addr(11, 400 + 8 * r + 1), 64'd0);
      issue(OP_FETCH_ADD, node_addr(11, 400 + 8 * r + 2), 64'd1);
    end
    wait_responses(8000, "R4 keys");
    error_expected[ERR_REMOTE] = 1;

    // read after write, merging and overwriting in one block
    for (int n = 0; n < 60; n++) begin
      logic [39:0] addr;
      addr = node_addr(1 + random_below(7), 5000 + random_below(32));
      issue(OP_STORE, addr, random64());
      if (random_percent(50)) begin
        issue(OP_STORE, addr, random64());
      end
      issue(random_percent(70) ? OP_LOAD : OP_FETCH_OR, addr, random64());
    end
    wait_responses(8000, "read after write");

    // map errors, and the last word of a window
    issue(OP_LOAD, node_addr(3, 32'hFFFF), 64'd0);
    issue(OP_LOAD, node_addr(3, 32'h10000), 64'd0);
    issue(OP_STORE, node_addr(4, 32'hFFFF), random64());
    issue(OP_LOAD, node_addr(4, 32'hFFFF), 64'd0);
    issue(OP_FETCH_ADD, node_addr(4, 32'h1FFFFFFF), 64'd3);
    issue(OP_STORE, node_addr(0, 1), random64());
    issue(OP_LOAD, node_addr(9, 1), 64'd0);
    issue(OP_SWAP, node_addr(1, 32'h10000), random64());
    issue(OP_FENCE_NODE, node_addr(12, 0), 64'd0);
    issue(OP_LOAD, node_addr(2, 1), 64'd0);
    wait_responses(4000, "map errors");
    error_expected[ERR_MAP] = 1;

    // read after write through a block that would stay open
    ahb_write(REG_FLUSH_IDLE, 32'd0);
    for (int round = 0; round < 4; round++) begin
      int seq;
      issue(OP_STORE, node_addr(1, 7200 + 8 * round + round), random64());
      seq = next_seq;
      issue(round % 2 ? OP_FETCH_ADD : OP_LOAD, node_addr(1, 7200 + 8 * round + round), 64'd7);
      wait_responses(2000, "read after write through an open block");
      if (last_block_cycle[8'h07] > requests[seq].inject_cycle) begin
        fail($sformatf("the %s left at cycle %0d, before the block write holding its word (cycle %0d)",
                       op_name(requests[seq].op), requests[seq].inject_cycle, last_block_cycle[8'h07]));
      end else begin
        pass_check();
      end
    end

    // a store to a block that is waiting for credit to leave
    for (int round = 0; round < 3; round++) begin
      int blocks;
      blocks = route_blocks[8'h09];
      credit_hold_percent = 100;
      for (int i = 0; i < 20; i++) begin
        issue(OP_LOAD, node_addr(4, 7400 + i), 64'd0);
      end
      issue(OP_STORE, node_addr(2, 7600 + 8 * round + 3), 64'(1000 + 2 * round));
      issue(OP_LOAD, node_addr(2, 7600 + 8 * round + 5), 64'd0);
      issue(OP_STORE, node_addr(2, 7600 + 8 * round + 3), 64'(1001 + 2 * round));
      repeat (150 + 40 * round) begin
        @(posedge clk);
      end
      credit_hold_percent = 0;
      issue(OP_LOAD, node_addr(2, 7600 + 8 * round + 3), 64'd0);
      wait_responses(4000, "store to a flushing block");
      if (route_blocks[8'h09] != blocks + 2) begin
        fail($sformatf("a store behind a flushing block: %0d block writes, expected 2", route_blocks[8'h09] - blocks));
      end else begin
        pass_check();
      end
    end

    // The eight words of a block in any order merge into one full block
    // write. Every round leaves one more block open beside it, so that the
    // merging block moves through the coalescer's slots. A global fence
    // first flushes the blocks left open above, which crowding would
    // otherwise flush to the same route during the rounds.
    issue(OP_FENCE_GLOBAL, 40'd0, 64'd0);
    issue(OP_LOAD, node_addr(5, 11992), 64'd0);
    wait_responses(4000, "fence before the permuted blocks");
    ahb_write(REG_FLUSH_IDLE, 32'd0);
    for (int round = 0; round < 32; round++) begin
      int words [8];
      int blocks;
      issue(OP_STORE, node_addr(5, 12000 + 8 * round), random64());
      blocks = route_blocks[8'h09];
      for (int w = 0; w < 8; w++) begin
        words[w] = w;
      end
      words.shuffle();
      for (int w = 0; w < 7; w++) begin
        if (words[w] == round % 8) begin
          words[w] = words[7];
          words[7] = round % 8;
        end
      end
      for (int w = 0; w < 8; w++) begin
        if (w > 0 && random_percent(30)) begin
          issue(OP_STORE, node_addr(2, 6000 + 8 * round + words[random_below(w)]), random64());
        end
        issue(OP_STORE, node_addr(2, 6000 + 8 * round + words[w]), random64());
      end
      wait_responses(1000, "permuted block");
      for (int i = 0; i < 200 && route_blocks[8'h09] == blocks; i++) begin
        @(posedge clk);
      end
      repeat (20) begin
        @(posedge clk);
      end
      if (route_blocks[8'h09] != blocks + 1 || route_block_mask[8'h09] != 8'hFF) begin
        fail($sformatf("eight back-to-back stores covering one block gave %0d block writes, the last with mask %02h",
                       route_blocks[8'h09] - blocks, route_block_mask[8'h09]));
      end else begin
        pass_check();
      end
    end
    issue(OP_FENCE_GLOBAL, 40'd0, 64'd0);
    issue(OP_LOAD, node_addr(5, 12000), 64'd0);
    wait_responses(4000, "fence after the permuted blocks");

    // more open blocks than slots: the oldest open block leaves first
    begin
      int first;
      int evicted;
      first = block_header_where.size();
      for (int b = 0; b < 64; b++) begin
        issue(OP_STORE, node_addr(3, 8000 + 8 * b + random_below(8)), random64());
      end
      wait_responses(4000, "eviction order");
      evicted = block_header_where.size() - first;
      if (evicted < 8) begin
        fail($sformatf("64 blocks opened against the coalescer's slots, but only %0d left before the last store was taken", evicted));
      end
      for (int i = 0; i < evicted; i++) begin
        logic [28:0] address;
        address = node_map[3][60:32] + 29'(8000 + 8 * i);
        if (block_header_where[first + i] != {8'h11, address[28:3]}) begin
          fail($sformatf("eviction %0d sent block %07h, the oldest open block was %07h", i,
                         block_header_where[first + i][25:0], address[28:3]));
          break;
        end
      end
      pass_check();
      issue(OP_FENCE_GLOBAL, 40'd0, 64'd0);
      issue(OP_LOAD, node_addr(3, 8000), 64'd0);
      wait_responses(4000, "eviction order");
    end

    // idle flush: never when FLUSH_IDLE is 0, after the set count otherwise
    ahb_write(REG_FLUSH_IDLE, 32'd0);
    check_idle_flush(0);
    issue(OP_FENCE_GLOBAL, 40'd0, 64'd0);
    issue(OP_LOAD, node_addr(4, 7000), 64'd0);
    wait_responses(2000, "fence after an idle block");
    for (int idle = 1; idle <= 33; idle += 8) begin
      ahb_write(REG_FLUSH_IDLE, 32'(idle));
      check_idle_flush(idle);
    end
    ahb_write(REG_FLUSH_IDLE, 32'd20);
    check_idle_flush(20);

    // every one of many open blocks leaves once idle
    begin
      int blocks;
      blocks = coalescer_blocks;
      for (int b = 0; b < 32; b++) begin
        issue(OP_STORE, node_addr(5, 9000 + 8 * b + random_below(8)), random64());
      end
      wait_responses(2000, "idle flush of many blocks");
      for (int i = 0; i < 1500 && coalescer_blocks < blocks + 32; i++) begin
        @(posedge clk);
      end
      if (coalescer_blocks != blocks + 32) begin
        fail($sformatf("FLUSH_IDLE 20: %0d of 32 open blocks left within 1500 idle cycles", coalescer_blocks - blocks));
      end else begin
        pass_check();
      end
    end
    ahb_write(REG_FLUSH_IDLE, 32'd64);
    finish_test("coalesce");
  endtask

  // The flush starts between FLUSH_IDLE and 5 ceil(FLUSH_IDLE / 4) cycles
  // after the store; the bench allows twelve more for the request pipeline
  // and the block write's way to the port.
  task automatic check_idle_flush(input int idle);
    int     blocks;
    int     seq;
    longint waited;
    blocks = coalescer_blocks;
    seq = next_seq;
    issue(OP_STORE, node_addr(4, 7000 + 16 * idle), random64());
    wait_responses(1000, "idle flush");
    while (coalescer_blocks == blocks && cycle - requests[seq].accept_cycle < 400) begin
      @(posedge clk);
    end
    waited = block_header_cycle[$] - requests[seq].accept_cycle;
    if (idle == 0 && coalescer_blocks != blocks) begin
      fail("FLUSH_IDLE 0: an open block was flushed while idle");
    end else if (idle != 0 && (coalescer_blocks == blocks || waited > 5 * ((idle + 3) / 4) + 12 || waited < idle)) begin
      fail($sformatf("FLUSH_IDLE %0d: the open block's header left %0d cycles after its store was taken", idle, waited));
    end else begin
      pass_check();
    end
  endtask

  // TARGET SERVICE
  task automatic test_target();
    logic [63:0] data [8];
    start_engine(16);
    memory_ready_percent = 60;
    memory_latency_max = 10;

    // a fetch-and-op and a block write to one word, reads stalled long
    for (int r = 0; r < 12; r++) begin
      logic [28:0] word;
      word = 29'h0006000 + 29'(8 * r + random_below(8));
      for (int i = 0; i < 8; i++) begin
        data[i] = 64'd1;
      end
      send_incoming(MSG_BLOCK_WRITE, 8'h81, 8'd0, own_key, word, 64'd0, 8'hFF, data);
      wait_network(2000, "R5 lock set");
      memory_hold_reads = 1;
      for (int i = 0; i < 8; i++) begin
        data[i] = 64'd0;
      end
      if (r % 2 == 0) begin
        send_incoming(r % 4 == 0 ? MSG_LOAD + 4 : MSG_LOAD + 1, 8'h82, 8'(r), own_key, word, 64'd1, 8'h00, data);
        repeat (random_below(3)) begin
          @(posedge clk);
        end
        send_incoming(MSG_BLOCK_WRITE, 8'h83, 8'd0, own_key, word, 64'd0, 8'(1 << word[2:0]), data);
      end else begin
        send_incoming(MSG_BLOCK_WRITE, 8'h83, 8'd0, own_key, word, 64'd0, 8'(1 << word[2:0]), data);
        send_incoming(MSG_LOAD + 4, 8'h82, 8'(r), own_key, word, 64'd1, 8'h00, data);
      end
      repeat (60 + random_below(40)) begin
        @(posedge clk);
      end
      memory_hold_reads = 0;
      wait_network(3000, "R5 fetch-and-op against a block write");
    end

    // A block write with stride code 5: the final revision places its words
    // 32 apart, and the base writes it contiguously. Both acknowledge it.
    begin
      logic [28:0] wanted [$];
      logic [28:0] seen [$];
      int          differs;
      for (int i = 0; i < 8; i++) begin
        data[i] = 64'h5C0D_E000_0000_0000 | 64'(i);
        if (i != 1 && i != 6) begin
          wanted.push_back(placement(STRIDE_REVISION, 26'h0000C80, 3'd5, i));
        end
      end
      memory_log_addr.delete();
      memory_log_write.delete();
      memory_log_cycle.delete();
      memory_log = 1;
      send_incoming(MSG_BLOCK_WRITE, 8'h84, 8'd0, own_key, 29'h0006400, 64'd0, 8'hBD, data, 3'd5);
      wait_network(3000, "block write with stride code 5");
      memory_log = 0;
      foreach (memory_log_addr[i]) begin
        if (memory_log_write[i] && memory_log_addr[i] >= 29'h0006400 && memory_log_addr[i] < 29'h0006500) begin
          seen.push_back(memory_log_addr[i]);
        end
      end
      differs = seen.size() == wanted.size() ? -1 : 0;
      foreach (seen[i]) begin
        if (differs < 0 && seen[i] != wanted[i]) begin
          differs = i;
        end
      end
      if (differs >= 0) begin
        fail($sformatf("block write with stride code 5: %0d writes, write %0d to %07h, expected %0d writes, write %0d to %07h",
                       seen.size(), differs, differs < seen.size() ? seen[differs] : 29'd0, wanted.size(), differs,
                       wanted[differs]));
      end else begin
        pass_check();
      end
    end

    // Responses are always sunk: with the bridge taking no response for a
    // long time, VC 1 flits keep leaving the router while requests to other
    // nodes and to the engine itself fill every tag.
    response_ready_percent = 0;
    for (int i = 0; i < 400; i++) begin
      int index;
      index = i % 3 == 0 ? 30 : 1 + random_below(4);
      issue(i % 5 == 0 ? OP_STORE : (i % 7 == 0 ? OP_FETCH_OR : OP_LOAD), node_addr(index, 64 + random_below(256)),
            random64());
    end
    begin
      int last_count;
      int stuck;
      last_count = ejected_flits[1];
      stuck = 0;
      repeat (1000) begin
        @(posedge clk);
        if (eject_queue[1].size() > 0 && ejected_flits[1] == last_count) begin
          stuck++;
        end else begin
          stuck = 0;
        end
        last_count = ejected_flits[1];
        if (stuck == 100) begin
          fail("VC 1 flits waited 100 cycles at the ejection port while the bridge took no response");
        end
      end
    end
    response_ready_percent = 100;
    wait_responses(6000, "responses always sunk");
    if (looped_packets == 0) begin
      fail("no request to the engine's own route came back through the router");
    end

    // reply and ack packets arriving on VC 0 are discarded whole
    for (int round = 0; round < 4; round++) begin
      flit_t flit;
      flit.ready = 0;
      flit.effect = -1;
      flit.flit = round % 2 ? ack_header(own_route, 8'h84, 0) : reply_header(own_route, 8'h84, 8'(round), 0);
      flit.tail = round % 2 == 1;
      eject_queue[0].push_back(flit);
      if (round % 2 == 0) begin
        flit.flit = random64();
        flit.tail = 1;
        eject_queue[0].push_back(flit);
      end
      send_incoming(MSG_LOAD, 8'h84, 8'(round), own_key, 29'h0006200 + 29'(round), 64'd0, 8'h00, data);
    end
    // Compare the counts only after a global fence, since the interface gives
    // no latency from an ejected ack to GLOBAL_COUNTS. Acks of looped-back
    // stores can still be on their way when the network model is empty.
    drain("response packets on VC 0");
    ahb_expect(REG_GLOBAL_COUNTS, 32'hFFFF_FFFF, {16'(global_completion), 16'(global_issue)},
               "GLOBAL_COUNTS after response packets on VC 0");

    // incoming traffic on a small window, with wrong keys and long reads
    memory_long_percent = 10;
    fork
      incoming_traffic(250, 29'h0006100, 48, 4, 8);
      begin
        bridge_gap_percent = 40;
        response_ready_percent = 60;
        random_program(300, 4, 2);
      end
    join
    wait_responses(20000, "target traffic");
    wait_network(20000, "target traffic");
    memory_long_percent = 0;
    finish_test("target");
  endtask

  // CONFIGURATION
  task automatic test_config();
    logic [31:0]  data;
    logic [31:0]  quiet_first;
    logic [31:0]  second;
    logic [127:0] entry;
    logic [127:0] written;

    engine_reset(16);
    settle();

    // registers during the walk and the quiet time
    ahb_expect(REG_ID, 32'hFFFF_FFFF, ENGINE_ID, "ID");
    ahb_read(REG_QUIET_LEFT, quiet_first);
    ahb_expect(REG_NODE, 32'hFFFF_FFFF, 32'd0, "NODE reset value");
    ahb_expect(REG_ERROR, 32'hFFFF_FFFF, 32'd0, "ERROR reset value");
    ahb_expect(REG_IRQ_STATUS, 32'hFFFF_FFFF, 32'd0, "IRQ_STATUS reset value");
    ahb_expect(REG_IRQ_ENABLE, 32'hFFFF_FFFF, 32'd0, "IRQ_ENABLE reset value");
    ahb_expect(REG_FLUSH_IDLE, 32'hFFFF_FFFF, 32'd64, "FLUSH_IDLE reset value");
    ahb_expect(REG_TIMEOUT, 32'hFFFF_FFFF, 32'h0001_0000, "TIMEOUT reset value");
    ahb_expect(REG_TRANSFER, 32'hFFFF_FFFF, 32'd0, "TRANSFER reset value");
    ahb_expect(REG_TRANSFER_DONE, 32'hFFFF_FFFF, 32'd0, "TRANSFER_DONE reset value");
    ahb_expect(REG_GLOBAL_COUNTS, 32'hFFFF_FFFF, 32'd0, "GLOBAL_COUNTS reset value");
    ahb_read(REG_QUIET_LEFT, data);
    if (quiet_first > QUIET_CYCLES || quiet_first < QUIET_CYCLES - 60 || data >= quiet_first
        || quiet_first - data > cycle - release_cycle) begin
      fail($sformatf("QUIET_LEFT read %0d then %0d, %0d cycles after release", quiet_first, data, cycle - release_cycle));
    end else begin
      pass_check();
    end

    // the walk: a table read waits for it and finds every entry invalid
    ahb_read(TABLE_NODE_MAP + 16'(16 * 255), data);
    if (cycle - release_cycle < WALK_CYCLES) begin
      fail($sformatf("node-map read answered %0d cycles after release, before the walk ended", cycle - release_cycle));
    end
    if (data[0]) begin
      fail("node-map entry 255 valid after the walk");
    end
    ahb_expect(REG_STATUS, 32'h0000_0003, 32'h0000_0001, "STATUS after the walk, inside the quiet time");
    for (int i = 0; i < 256; i++) begin
      ahb_expect(TABLE_COUNTS + 16'(4 * i), 32'hFFFF_FFFF, 32'd0, $sformatf("count table row %0d after the walk", i));
      if (i % 37 == 0) begin
        ahb_expect(TABLE_NODE_MAP + 16'(16 * i), 32'h0000_0001, 32'd0, $sformatf("node-map entry %0d valid bit", i));
      end
    end

    // read-write registers, with unused bits reading zero
    ahb_write(REG_NODE, 32'hFFFF_FFFF);
    ahb_expect(REG_NODE, 32'hFFFF_FFFF, 32'h0000_FFFF, "NODE fields");
    ahb_write(REG_FLUSH_IDLE, 32'hFFFF_FFFF);
    ahb_expect(REG_FLUSH_IDLE, 32'hFFFF_FFFF, 32'h0000_FFFF, "FLUSH_IDLE field");
    ahb_write(REG_TIMEOUT, 32'hFFFF_FFFF);
    ahb_expect(REG_TIMEOUT, 32'hFFFF_FFFF, 32'h00FF_FFFF, "TIMEOUT field");
    ahb_write(REG_IRQ_ENABLE, 32'hFFFF_FFFF);
    ahb_expect(REG_IRQ_ENABLE, 32'hFFFF_FFFF, 32'h0000_0003, "IRQ_ENABLE fields");
    ahb_write(REG_IRQ_ENABLE, 32'd0);
    ahb_write(REG_TIMEOUT, 32'h0001_0000);
    ahb_write(REG_FLUSH_IDLE, 32'd64);

    // ERROR responses, and nothing changes
    ahb_expect_error(0, REG_ID, 32'd0, 3'd0, "byte read");
    ahb_expect_error(1, REG_NODE, 32'h0000_1234, 3'd1, "halfword write");
    ahb_expect_error(1, REG_NODE + 16'd2, 32'h0000_1234, 3'd2, "unaligned write");
    ahb_expect_error(0, 16'h0006, 32'd0, 3'd2, "unaligned read");
    ahb_expect_error(0, 16'h0030, 32'd0, 3'd2, "unmapped register");
    ahb_expect_error(0, 16'h0FFC, 32'd0, 3'd2, "unmapped register");
    ahb_expect_error(1, 16'h0040, 32'd1, 3'd2, "unmapped register write");
    ahb_expect_error(0, 16'h3400, 32'd0, 3'd2, "past the count table");
    ahb_expect_error(0, 16'h4000, 32'd0, 3'd2, "unmapped table space");
    ahb_expect_error(1, 16'hFFFC, 32'd1, 3'd2, "unmapped table space");
    ahb_expect_error(1, REG_ID, 32'd0, 3'd2, "write to ID");
    ahb_expect_error(1, REG_STATUS, 32'hFFFF_FFFF, 3'd2, "write to STATUS");
    ahb_expect_error(1, REG_QUIET_LEFT, 32'd0, 3'd2, "write to QUIET_LEFT");
    ahb_expect_error(1, REG_TRANSFER_DONE, 32'hFFFF_FFFF, 3'd2, "write to TRANSFER_DONE");
    ahb_expect_error(1, REG_GLOBAL_COUNTS, 32'hFFFF_FFFF, 3'd2, "write to GLOBAL_COUNTS");
    ahb_expect_error(1, TABLE_COUNTS + 16'd28, 32'hFFFF_FFFF, 3'd2, "write to the count table");
    ahb_expect_error(1, TABLE_NODE_MAP + 16'd2, 32'hFFFF_FFFF, 3'd2, "unaligned node-map write");
    ahb_expect(REG_ID, 32'hFFFF_FFFF, ENGINE_ID, "ID after a refused write");

    // refused writes into the tables commit nothing
    write_entry(TABLE_DESCRIPTOR, 33, {32'h1111_2222, 32'h0000_3333, 32'h0000_4444, 32'h0000_5555});
    for (int w = 0; w < 3; w++) begin
      ahb_write(TABLE_DESCRIPTOR + 16'(16 * 33 + 4 * w), 32'hABCD_0000 + 32'(w));
    end
    ahb_expect_error(1, TABLE_DESCRIPTOR + 16'(16 * 33 + 12), 32'hFFFF_FFFF, 3'd0, "byte write to descriptor word 3");
    ahb_expect_error(1, TABLE_DESCRIPTOR + 16'(16 * 33 + 14), 32'hFFFF_FFFF, 3'd1, "halfword write to descriptor word 3");
    ahb_expect_error(1, TABLE_DESCRIPTOR + 16'(16 * 33 + 13), 32'hFFFF_FFFF, 3'd2, "unaligned write to descriptor word 3");
    ahb_expect_error(1, TABLE_NODE_MAP + 16'(16 * 33 + 12), 32'hFFFF_FFFF, 3'd0, "byte write to node-map word 3");
    ahb_expect_error(0, TABLE_NODE_MAP + 16'(16 * 33 + 12), 32'h0, 3'd1, "halfword read of node-map word 3");
    ahb_error_then_read(TABLE_DESCRIPTOR + 16'(16 * 33 + 12), 3'd0, TABLE_DESCRIPTOR + 16'(16 * 33 + 4), 32'h0000_4444);
    ahb_error_then_read(REG_ID, 3'd2, TABLE_DESCRIPTOR + 16'(16 * 33), 32'h0000_5555);
    ahb_error_then_read(TABLE_COUNTS + 16'd8, 3'd2, TABLE_DESCRIPTOR + 16'(16 * 33 + 8), 32'h0000_3333);
    ahb_error_then_read(TABLE_NODE_MAP + 16'(16 * 33 + 1), 3'd2, REG_ID, ENGINE_ID);
    read_entry(TABLE_DESCRIPTOR, 33, entry);
    if (entry != {32'h1111_2222, 32'h0000_3333, 32'h0000_4444, 32'h0000_5555}) begin
      fail($sformatf("descriptor 33 reads %032h after refused writes to its word 3", entry));
    end else begin
      pass_check();
    end
    ahb_expect(REG_NODE, 32'hFFFF_FFFF, 32'h0000_FFFF, "NODE after refused writes");
    ahb_expect(TABLE_COUNTS + 16'd28, 32'hFFFF_FFFF, 32'd0, "count table after a refused write");
    ahb_expect(REG_ERROR, 32'hFFFF_FFFF, 32'd0, "ERROR after refused accesses");

    // back-to-back transfers
    ahb_pair(1, REG_FLUSH_IDLE, 32'd33, 0, REG_FLUSH_IDLE, 32'd0, data, second);
    if (second != 32'd33) begin
      fail($sformatf("AHB read right behind a write of FLUSH_IDLE gave %08h, expected 00000021", second));
    end
    ahb_pair(0, REG_ID, 32'd0, 0, REG_TIMEOUT, 32'd0, data, second);
    if (data != ENGINE_ID || second != 32'h0001_0000) begin
      fail($sformatf("AHB reads back to back gave %08h and %08h", data, second));
    end
    ahb_pair(1, REG_FLUSH_IDLE, 32'd64, 1, REG_IRQ_ENABLE, 32'd0, data, second);
    ahb_expect(REG_FLUSH_IDLE, 32'hFFFF_FFFF, 32'd64, "FLUSH_IDLE after back-to-back writes");
    pass_check();

    set_own(8'h5C, 8'hA7);
    standard_nodes();

    // whole entries: first, last and random ones, and a commit only on word 3
    for (int n = 0; n < 6; n++) begin
      int index;
      index = n == 0 ? 255 : (n == 1 ? 0 : 30 + random_below(200));
      if (index >= 1 && index < 24) begin
        index = 250;
      end
      written = map_entry(n != 1 && random_percent(50), 8'(random64()), 8'(random64()), 29'(random64()), 30'(random64()),
                          32'(random64()));
      set_node_map(index, written);
      read_entry(TABLE_NODE_MAP, index, entry);
      if (entry != written) begin
        fail($sformatf("node-map entry %0d read %032h, written %032h", index, entry, written));
      end
    end
    written = map_entry(1, 8'h77, 8'h66, 29'h1234, 30'h55, 32'hCAFE);
    read_entry(TABLE_NODE_MAP, 40, node_map[40]);
    for (int w = 0; w < 3; w++) begin
      ahb_write(TABLE_NODE_MAP + 16'(16 * 40 + 4 * w), written[32 * w +: 32]);
    end
    read_entry(TABLE_NODE_MAP, 40, entry);
    if (entry != node_map[40]) begin
      fail($sformatf("node-map entry 40 changed to %032h before word 3 was written", entry));
    end
    ahb_write(TABLE_NODE_MAP + 16'(16 * 40 + 12), written[127:96]);
    node_map[40] = written;
    read_entry(TABLE_NODE_MAP, 40, entry);
    if (entry != written) begin
      fail($sformatf("node-map entry 40 read %032h after its commit, written %032h", entry, written));
    end
    for (int n = 0; n < 4; n++) begin
      int index;
      index = n == 0 ? 63 : (n == 1 ? 0 : 10 + random_below(50));
      written = {32'(random64()), 32'(random64()), 3'd0, 29'(random64()), 3'd0, 29'(random64())};
      write_entry(TABLE_DESCRIPTOR, index, written);
      read_entry(TABLE_DESCRIPTOR, index, entry);
      if (entry != written) begin
        fail($sformatf("descriptor %0d read %032h, written %032h", index, entry, written));
      end
    end
    pass_check();
    wait_open();
    resync_shadows();
    ahb_expect(REG_STATUS, 32'h0000_000F, 32'h0000_0003, "STATUS with the engine open and idle");
    ahb_expect(REG_QUIET_LEFT, 32'hFFFF_FFFF, 32'd0, "QUIET_LEFT after the quiet time");

    // error bits, write-one-to-clear and the error interrupt
    issue(OP_STORE, node_addr(0, 5), random64());
    wait_responses(1000, "map error");
    repeat (20) begin
      @(posedge clk);
    end
    ahb_expect(REG_ERROR, 32'hFFFF_FFFF, 32'h0000_0001, "ERROR.map after a store to an invalid entry");
    if (irq_error) begin
      fail("irq_error high with IRQ_ENABLE.error clear");
    end
    ahb_write(REG_IRQ_ENABLE, 32'h0000_0002);
    repeat (3) begin
      @(posedge clk);
    end
    if (!irq_error) begin
      fail("irq_error low with ERROR.map set and IRQ_ENABLE.error set");
    end
    ahb_write(REG_ERROR, 32'h0000_0002);
    ahb_expect(REG_ERROR, 32'hFFFF_FFFF, 32'h0000_0001, "ERROR after writing one to another bit");
    ahb_write(REG_ERROR, 32'h0000_0001);
    error_expected = '0;
    ahb_expect(REG_ERROR, 32'hFFFF_FFFF, 32'h0000_0000, "ERROR after writing one to it");
    repeat (3) begin
      @(posedge clk);
    end
    if (irq_error) begin
      fail("irq_error high after ERROR was cleared");
    end
    pass_check();

    // transfers: a chain with a zero-length link and an interrupt at its end
    write_entry(TABLE_DESCRIPTOR, 5, descriptor(29'h0030000, 29'h0000000, 3, 20, 0, 1, 6));
    write_entry(TABLE_DESCRIPTOR, 6, descriptor(29'h0030100, 29'h0000100, 0, 21, 0, 1, 7));
    write_entry(TABLE_DESCRIPTOR, 7, descriptor(29'h0030200, 29'h0000200, 2, 22, 1, 0, 0));
    expect_transfer(29'h0030000, 29'h0000000, 3, 20);
    expect_transfer(29'h0030200, 29'h0000200, 2, 22);
    ahb_write(REG_IRQ_ENABLE, 32'h0000_0001);
    ahb_write(REG_TRANSFER, 32'd5);
    ahb_write(REG_TRANSFER, 32'd9);
    wait_transfer_idle(4000, "chained transfer");
    wait_network(2000, "chained transfer");
    ahb_expect(REG_TRANSFER_DONE, 32'hFFFF_003F, 32'h0003_0007, "TRANSFER_DONE after a chain of three");
    ahb_expect(REG_IRQ_STATUS, 32'hFFFF_FFFF, 32'h0000_0001, "IRQ_STATUS after an interrupting descriptor");
    if (!irq_done) begin
      fail("irq_done low with IRQ_STATUS.done and IRQ_ENABLE.done set");
    end
    ahb_write(REG_IRQ_STATUS, 32'h0000_0001);
    ahb_expect(REG_IRQ_STATUS, 32'hFFFF_FFFF, 32'h0000_0000, "IRQ_STATUS after writing one to it");
    repeat (3) begin
      @(posedge clk);
    end
    if (irq_done) begin
      fail("irq_done high after IRQ_STATUS was cleared");
    end
    ahb_write(REG_IRQ_ENABLE, 32'd0);

    // a transfer that runs past its window, and one to an invalid entry,
    // both chained to a valid descriptor that must not start
    write_entry(TABLE_DESCRIPTOR, 8, descriptor(29'h0030000, 29'h000FFF8, 2, 20, 0, 1, 7));
    ahb_write(REG_TRANSFER, 32'd8);
    wait_transfer_idle(2000, "transfer past its window");
    write_entry(TABLE_DESCRIPTOR, 9, descriptor(29'h0030000, 29'h0000000, 1, 60, 0, 1, 7));
    ahb_write(REG_TRANSFER, 32'd9);
    wait_transfer_idle(2000, "transfer to an invalid entry");
    repeat (100) begin
      @(posedge clk);
    end
    ahb_expect(REG_ERROR, 32'hFFFF_FFFF, 32'h0000_0010, "ERROR.descriptor after failing descriptors");
    ahb_expect(REG_TRANSFER_DONE, 32'hFFFF_003F, 32'h0003_0007, "TRANSFER_DONE after failing descriptors");
    ahb_expect(REG_IRQ_STATUS, 32'hFFFF_FFFF, 32'h0000_0000, "IRQ_STATUS after failing descriptors");
    ahb_write(REG_ERROR, 32'h0000_0010);

    // an entry rewritten under a stream of loads
    bridge_gap_percent = 30;
    bridge_gap_max = 3;
    rewrite_under_traffic();
    finish_test("config");
  endtask

  task automatic rewrite_under_traffic();
    logic [127:0] old_entry;
    logic [127:0] new_entry;
    old_entry = node_map[2];
    new_entry = map_entry(1, 8'h2A, node_key[8'h2A], 29'h0005000, 30'h08000, 32'hBEEF);
    switched_entry = 0;
    for (int n = 0; n < 40; n++) begin
      issue(OP_LOAD, node_addr(2, random_below(256)), 64'd0);
    end

    // words 0 to 2 only: every request still sees the old entry
    for (int w = 0; w < 3; w++) begin
      ahb_write(TABLE_NODE_MAP + 16'(16 * 2 + 4 * w), new_entry[32 * w +: 32]);
    end
    for (int n = 0; n < 40; n++) begin
      issue(OP_LOAD, node_addr(2, random_below(256)), 64'd0);
    end
    wait_responses(4000, "R9 before the commit");

    // the commit: requests around it may see either whole entry
    fork
      begin
        repeat (30) begin
          queue_either(node_addr(2, random_below(256)), old_entry, new_entry);
          repeat (random_below(3)) begin
            @(posedge clk);
          end
        end
      end
      begin
        repeat (20) begin
          @(posedge clk);
        end
        ahb_write(TABLE_NODE_MAP + 16'(16 * 2 + 12), new_entry[127:96]);
      end
    join
    wait_responses(4000, "R9 around the commit");
    node_map[2] = new_entry;
    for (int n = 0; n < 30; n++) begin
      issue(OP_LOAD, node_addr(2, random_below(256)), 64'd0);
    end
    wait_responses(4000, "R9 after the commit");
    if (!switched_entry) begin
      fail("R9: no request around the commit met the new entry");
    end
  endtask

  function automatic void queue_either(logic [39:0] addr, logic [127:0] old_entry, logic [127:0] new_entry);
    request_t request;
    node_map[addr[39:32]] = old_entry;
    request = make_request(OP_LOAD, addr, 64'd0);
    request.ambiguous = 1;
    request.map_ok_b = translate(new_entry, addr, request.route_b, request.key_b, request.waddr_b);
    program_queue.push_back(request);
  endfunction

  // RESETS
  bit table_read_done;

  task automatic test_reset();
    logic [31:0]  data;
    logic [127:0] entry;
    logic [63:0] data_words [8];

    // from the random start state, at the minimum length, with accesses
    // on every port in the first cycle after release
    plan_first_cycle();
    fork
      begin
        while (cycle < release_cycle + 40 || bench_in_reset) begin
          @(posedge clk);
        end
        credit_hold_percent = 100;
      end
    join_none
    early_credit = 1;
    engine_reset_with_access(RESET_MIN_CYCLES);
    first_cycle_checks();
    early_credit = 0;
    wait_quiet();

    // The router returned its 16 credits per VC from the first cycle after
    // the engine's reset ended and then held every further credit: the
    // engine must use all 16. A pulse sampled on the edge that ends the
    // reset is ignored, so a 17th flit would find no room in the router.
    repeat (300) begin
      @(posedge clk);
    end
    if (injected_flits[0] != router_depth) begin
      fail($sformatf("with %0d VC 0 credits returned from the first cycle after the reset ended and none since, the engine injected %0d flits",
                     router_depth, injected_flits[0]));
    end else begin
      pass_check();
    end

    // a table read while the request pipeline waits for credit
    table_read_done = 0;
    fork
      begin
        ahb_read(TABLE_NODE_MAP + 16'd16, data);
        table_read_done = 1;
      end
    join_none
    repeat (200) begin
      @(posedge clk);
    end
    if (!table_read_done) begin
      fail("an AHB node-map read waited over 200 cycles while requests waited for VC 0 credit");
    end
    credit_hold_percent = 0;
    while (!table_read_done) begin
      @(posedge clk);
    end
    check_node_map("node map after the first reset");
    wait_responses(2000, "requests offered from the first cycle");
    wait_network(2000, "incoming requests sent from the first cycle");

    for (int round = 0; round < 3; round++) begin
      int length;
      length = round == 0 ? RESET_MIN_CYCLES : RESET_MIN_CYCLES + random_below(50);

      // traffic of every kind, then a reset in the middle of it
      bridge_gap_percent = 20;
      response_ready_percent = 70;
      memory_long_percent = 5;
      node_delay[8'h35] = 1500;
      random_program(400, 3, 2);
      start_transfer(3, 29'h0040000, 29'h0000000, 40, 21, 0);
      stop_traffic = 0;
      fork
        incoming_traffic(40, 29'h0007000, 64, 6, 5);
      join_none
      repeat (300 + random_below(400)) begin
        @(posedge clk);
      end
      stop_traffic = 1;
      $display("reset %0d of %0d cycles in traffic at cycle %0d", round + 1, length, cycle);
      engine_reset(length);
      settle();
      repeat (WALK_CYCLES) begin
        @(posedge clk);
      end
      read_entry(TABLE_DESCRIPTOR, 3, entry);
      if (entry != descriptor(29'h0040000, 29'h0000000, 40, 21, 0, 0, 0)) begin
        fail($sformatf("descriptor 3 reads %032h after a reset, descriptors are not cleared by reset", entry));
      end else begin
        pass_check();
      end
      memory_long_percent = 0;
      node_delay[8'h35] = 12;

      // stale replies to tags that may never be outstanding again
      repeat (300) begin
        @(posedge clk);
      end
      inject_stale_replies(6);
      set_own(8'h5C, 8'hA7);
      standard_nodes();
      wait_open();
      resync_shadows();
      inject_stale_replies(4);
      repeat (200) begin
        @(posedge clk);
      end
      ahb_expect(REG_GLOBAL_COUNTS, 32'hFFFF_FFFF, 32'd0, "GLOBAL_COUNTS after stale replies");

      bridge_gap_percent = 0;
      random_program(100, 2, 0);
      wait_responses(10000, "traffic after a reset");
        finish_test($sformatf("reset %0d", round + 1));
    end
  endtask

  // Replies from routes the engine never asked, with tags that are not
  // outstanding; the engine must drop every one.
  function automatic void inject_stale_replies(int count);
    for (int i = 0; i < count; i++) begin
      flit_t flit;
      int    effect;
      effect = new_effect(3, 8'h07);
      flit.ready = 0;
      flit.effect = -1;
      flit.flit = reply_header(own_route, 8'h07, 8'(200 + i), 0);
      flit.tail = 0;
      eject_queue[1].push_back(flit);
      flit.flit = random64();
      flit.tail = 1;
      flit.effect = effect;
      eject_queue[1].push_back(flit);
    end
  endfunction

  // Queue work that the models offer from the first cycle after release.
  task automatic plan_first_cycle();
    logic [63:0] data [8];
    own_route = 8'h5C;
    own_key = 8'hA7;
    for (int i = 0; i < 256; i++) begin
      node_map[i] = '0;
    end
    plan_standard_nodes();
    clear_scoreboard();
    for (int i = 0; i < 8; i++) begin
      data[i] = random64();
    end
    issue(OP_LOAD, node_addr(1, 9), 64'd0);
    issue(OP_FETCH_ADD, node_addr(3, 9), 64'd5);
    for (int i = 0; i < 13; i++) begin
      issue(OP_LOAD, node_addr(1 + random_below(7), 10 + i), 64'd0);
    end
    issue(OP_STORE, node_addr(2, 9), random64());
    send_incoming(MSG_LOAD, 8'h81, 8'd1, own_key, 29'h0007100, 64'd0, 8'h00, data);
    send_incoming(MSG_BLOCK_WRITE, 8'h82, 8'd0, own_key, 29'h0007108, 64'd0, 8'hFF, data);
    send_incoming(MSG_LOAD, 8'h81, 8'd2, own_key, 29'h0007109, 64'd0, 8'h00, data);
  endtask

  // The first reset: rst_n at its minimum length, then an AHB read of ID
  // whose address phase is in the first cycle after release.
  task automatic engine_reset_with_access(input int length);
    logic [31:0] data;
    bit          error;
    flit_t       saved_flits [$];
    saved_flits = eject_queue[0];
    @(negedge clk);
    bench_in_reset = 1;
    rst_n = 1'b0;
    repeat (length - 1) begin
      @(negedge clk);
    end
    eject_queue[0] = saved_flits;
    bench_in_reset = 0;
    release_cycle = cycle;
    injected_flits[0] = 0;
    injected_flits[1] = 0;
    @(negedge clk);
    rst_n = 1'b1;
    ahb_address(0, REG_ID, 3'd2);
    ahb_data(0, REG_ID, 32'd0, data, error);
    if (error || data != ENGINE_ID) begin
      fail($sformatf("AHB read of ID from the first cycle after release: error %0b data %08h", error, data));
    end else begin
      pass_check();
    end
  endtask

  task automatic first_cycle_checks();
    logic [31:0] data;
    set_own(8'h5C, 8'hA7);
    program_standard_nodes();
    while (cycle < release_cycle + WALK_CYCLES + 40) begin
      @(posedge clk);
    end
    for (int i = 24; i < 256; i += 23) begin
      ahb_expect(TABLE_NODE_MAP + 16'(16 * i), 32'h0000_0001, 32'd0, $sformatf("node-map entry %0d after the walk", i));
      ahb_expect(TABLE_COUNTS + 16'(4 * i), 32'hFFFF_FFFF, 32'd0, $sformatf("count table row %0d after the walk", i));
    end
    if (u_network.credits_returned[0] < EJECT_DEPTH || u_network.credits_returned[1] < EJECT_DEPTH) begin
      fail($sformatf("after the walk the engine returned %0d and %0d ejection credits, expected %0d on each VC",
                     u_network.credits_returned[0], u_network.credits_returned[1], EJECT_DEPTH));
    end else begin
      pass_check();
    end
  endtask

  // the standard set of nodes split into the bench's view and the table writes
  function automatic void plan_standard_nodes();
    logic [7:0] routes [8];
    routes = '{8'h00, 8'h07, 8'h09, 8'h11, 8'h2A, 8'h35, 8'h6C, 8'h4E};
    for (int i = 1; i < 8; i++) begin
      if (!node_present[routes[i]]) begin
        node_routes.push_back(routes[i]);
      end
      node_present[routes[i]] = 1;
      node_key[routes[i]] = 8'h30 + 8'(i);
      node_delay[routes[i]] = 4 + random_below(20);
      node_map[i] = map_entry(1, routes[i], 8'h30 + 8'(i), 29'h0001000 * 29'(i), 30'h10000, 32'(i));
    end
    for (int i = 20; i < 24; i++) begin
      node_map[i] = map_entry(1, routes[i - 19], 8'h30 + 8'(i - 19), 29'h0800000 + 29'h0040000 * 29'(i - 20),
                              30'h10000, 32'(i));
    end
    node_map[30] = map_entry(1, own_route, own_key, 29'h000A000, 30'h2000, 32'd30);
    node_map[31] = map_entry(1, own_route, own_key, 29'h0880000, 30'h1000, 32'd31);
    bte_region_low = 29'h0800000;
    bte_region_high = 29'h0FFFFFF;
  endfunction

  task automatic program_standard_nodes();
    for (int i = 1; i < 32; i++) begin
      if (i < 8 || i >= 20) begin
        write_entry(TABLE_NODE_MAP, i, node_map[i]);
      end
    end
  endtask

  // TIMEOUTS AND THE QUIET TIME
  task automatic test_timeout();
    logic [31:0] data;
    int          seq;
    engine_reset(16);
    settle();
    set_own(8'h5C, 8'hA7);
    standard_nodes();

    // a transfer started inside the quiet time is ignored
    write_entry(TABLE_DESCRIPTOR, 3, descriptor(29'h0050000, 29'h0000000, 2, 20, 0, 0, 0));
    ahb_write(REG_TRANSFER, 32'd3);
    ahb_expect(REG_TRANSFER, 32'h0000_0100, 32'd0, "TRANSFER busy after a start inside the quiet time");
    wait_open();
    resync_shadows();
    repeat (200) begin
      @(posedge clk);
    end
    ahb_expect(REG_TRANSFER_DONE, 32'hFFFF_0000, 32'd0, "TRANSFER_DONE after a start inside the quiet time");
    if (bte_blocks != 0) begin
      fail("a transfer started inside the quiet time sent blocks");
    end
    expect_transfer(29'h0050000, 29'h0000000, 2, 20);
    ahb_write(REG_TRANSFER, 32'd3);
    wait_transfer_idle(2000, "transfer after the quiet time");

    // TIMEOUT 0 never fires; a lost reply then waits until TIMEOUT is set
    ahb_write(REG_TIMEOUT, 32'd0);
    node_drop_replies[8'h09] = 1;
    issue(OP_LOAD, node_addr(2, 16), 64'd0);
    program_queue[$].expect_timeout = 1;
    repeat (1500) begin
      @(posedge clk);
    end
    if (response_queue.size() != 1) begin
      fail("TIMEOUT 0: a load with a lost reply was answered within 1500 cycles");
    end
    ahb_write(REG_TIMEOUT, 32'd300);
    wait_responses(500, "lost reply after TIMEOUT is set again");
    shorts_pushed[8'h09]--;

    // lost replies at the head while other replies keep arriving
    ahb_write(REG_TIMEOUT, 32'd400);
    for (int round = 0; round < 4; round++) begin
      node_drop_replies[8'h11] = 1;
      issue(OP_LOAD, node_addr(3, 40 + round), 64'd0);
      program_queue[$].expect_timeout = 1;
      repeat (round) begin
        issue(OP_LOAD, node_addr(1, 60), 64'd0);
      end
      for (int i = 0; i < 200; i++) begin
        issue(i % 3 == 0 ? OP_FETCH_ADD : OP_LOAD, node_addr(1 + 3 * (i % 2), 100 + i), 64'(i));
      end
      wait_responses(3000, "lost replies under traffic");
      shorts_pushed[8'h11]--;
    end
    error_expected[ERR_LOAD_TIMEOUT] = 1;

    ahb_write(REG_TIMEOUT, 32'd800);

    // a lost reply: the load is answered with an error after TIMEOUT cycles
    node_drop_replies[8'h11] = 1;
    seq = next_seq;
    issue(OP_LOAD, node_addr(3, 17), 64'd0);
    program_queue[$].expect_timeout = 1;
    issue(OP_LOAD, node_addr(1, 17), 64'd0);
    wait_responses(3000, "lost reply");
    if (last_response_cycle - requests[seq].accept_cycle < 800
        || last_response_cycle - requests[seq].accept_cycle > 900) begin
      fail($sformatf("lost reply answered %0d cycles after acceptance, TIMEOUT is 800",
                     last_response_cycle - requests[seq].accept_cycle));
    end else begin
      pass_check();
    end
    error_expected[ERR_LOAD_TIMEOUT] = 1;
    shorts_pushed[8'h11]--;

    // a reply after the timeout finds its tag retired and is dropped
    node_late_replies[8'h2A] = 1;
    late_reply_delay = 1200;
    issue(OP_LOAD, node_addr(4, 18), 64'd0);
    program_queue[$].expect_timeout = 1;
    wait_responses(3000, "late reply");
    shorts_pushed[8'h2A]--;
    repeat (600) begin
      @(posedge clk);
    end

    // A second reply to a tag whose reply has arrived is dropped. The bridge
    // takes no response meanwhile, so every tag but the first few stays
    // outstanding while its second reply arrives. Two rounds of 250 place
    // every tag in that state at least once.
    for (int round = 0; round < 2; round++) begin
      response_ready_percent = 0;
      node_repeat_replies[8'h07] = 250;
      for (int i = 0; i < 250; i++) begin
        issue(i % 8 == 0 ? OP_FETCH_ADD : OP_LOAD, node_addr(1, 120 + i), 64'(i + 1));
      end
      for (int i = 0; i < 4000 && node_repeat_replies[8'h07] > 0; i++) begin
        @(posedge clk);
      end
      if (node_repeat_replies[8'h07] != 0) begin
        fail($sformatf("%0d second replies were not sent", node_repeat_replies[8'h07]));
        node_repeat_replies[8'h07] = 0;
      end
      wait_network(2000, "second replies while the bridge takes no response");
      response_ready_percent = 100;
      wait_responses(3000, "second replies");
    end

    // a lost ack: the fence ends after TIMEOUT cycles
    node_drop_acks[8'h35] = 1;
    issue(OP_STORE, node_addr(5, 30), random64());
    issue(OP_FENCE_NODE, node_addr(5, 0), 64'd0);
    fences[$].skip = 1;
    seq = next_seq;
    issue(OP_LOAD, node_addr(6, 30), 64'd0);
    repeat (400) begin
      @(posedge clk);
    end
    ahb_expect(REG_STATUS, 32'h0000_0008, 32'h0000_0008, "STATUS.fence waiting during a fence on a lost ack");
    wait_responses(3000, "lost ack");
    if (requests[seq].inject_cycle - requests[seq - 1].accept_cycle < 800) begin
      fail($sformatf("request behind the fence on a lost ack left %0d cycles after the fence, TIMEOUT is 800",
                     requests[seq].inject_cycle - requests[seq - 1].accept_cycle));
    end else begin
      pass_check();
    end
    error_expected[ERR_FENCE_TIMEOUT] = 1;
    completion_count[8'h35] = issue_count[8'h35];
    remote_acked[{8'h35, 29'h0005000 + 29'd30}] = remote_memory[{8'h35, 29'h0005000 + 29'd30}];

    // the node's counts agree again, so the next fence ends normally
    issue(OP_STORE, node_addr(5, 31), random64());
    issue(OP_FENCE_NODE, node_addr(5, 0), 64'd0);
    issue(OP_LOAD, node_addr(5, 31), 64'd0);
    wait_responses(600, "fence after a fence timeout");

    // The lost reply and the lost ack leave the global counts apart, so a
    // global fence ends on its timeout and sets them equal.
    issue(OP_FENCE_GLOBAL, 40'd0, 64'd0);
    fences[$].skip = 1;
    issue(OP_LOAD, node_addr(2, 30), 64'd0);
    wait_responses(3000, "global fence after lost messages");
    global_completion = global_issue;
    finish_test("timeout");
  endtask

  // STRESS
  task automatic test_stress();
    start_engine(RESET_MIN_CYCLES + random_below(40));
    bridge_gap_percent = random_below(50);
    bridge_gap_max = 1 + random_below(8);
    response_ready_percent = 30 + random_below(70);
    memory_ready_percent = 30 + random_below(70);
    memory_latency_min = 1 + random_below(4);
    memory_latency_max = memory_latency_min + random_below(20);
    memory_long_percent = random_below(10);
    credit_hold_percent = random_below(50);
    starve_percent = random_below(2);
    eject_gap_percent = random_below(40);
    ahb_write(REG_FLUSH_IDLE, 32'(4 + random_below(60)));
    $display("stress: bridge gaps %0d%%, response ready %0d%%, memory ready %0d%% latency %0d-%0d, credit hold %0d%%, ejection gaps %0d%%",
             bridge_gap_percent, response_ready_percent, memory_ready_percent, memory_latency_min, memory_latency_max,
             credit_hold_percent, eject_gap_percent);
    random_program(1200, 5, 2);
    fork
      incoming_traffic(200, 29'h0008000, 96, 10, 5);
      begin
        start_transfer(10, 29'h0060000, 29'h0000000, 20, 20, 0);
        wait_transfer_idle(30000, "stress transfer 1");
        start_transfer(11, 29'h0060400, 29'h0000400, 12, 23, 1);
        wait_transfer_idle(30000, "stress transfer 2");
        while (program_queue.size() > 0) begin
          check_counts_live(node_routes[random_below(node_routes.size())]);
        end
      end
    join
    wait_responses(60000, "stress");
    error_allowed[ERR_TARGET_KEY] = 1;
    finish_test("stress");
  endtask
