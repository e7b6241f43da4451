  // COUNT ROWS UNDER INCREMENTS TO MANY ROUTES
  localparam int SPREAD_ROUTES = 200;
  localparam int FENCE_ROW_LIMIT = 32;      // fence to held request, from the last completion's header

  // Rows read during a burst, untouched ones (0 and above 200) between
  // incremented ones.
  localparam logic [7:0] BURST_ROWS [18] = '{8'd220, 8'd3, 8'd201, 8'd17, 8'd255, 8'd40, 8'd0, 8'd66, 8'd230,
                                             8'd90, 8'd210, 8'd120, 8'd240, 8'd150, 8'd205, 8'd180, 8'd250,
                                             8'd199};

  int burst_most;

  // Node-map entry i names route i for i from 1 to count, so that every
  // request of a round counts against a route of its own.
  task automatic spread_nodes(input int count);
    engine_reset(RESET_MIN_CYCLES);
    settle();
    for (int i = 0; i < 256; i++) begin
      node_map[i] = '0;
    end
    set_own(8'hF0, 8'hA7);
    for (int i = 1; i <= count; i++) begin
      add_node(8'(i), 8'h20 + 8'(i % 64), 2);
      set_node_map(i, map_entry(1, 8'(i), 8'h20 + 8'(i % 64), 29'h0010000, 30'h10000, 32'(i)));
    end
    wait_open();
    resync_shadows();
    burst_most = 0;
  endtask

  // The standard nodes are set up again by the next test.
  function automatic void forget_spread_nodes(int count);
    int kept [$];
    foreach (node_routes[n]) begin
      if (node_routes[n] == 0 || node_routes[n] > count) begin
        kept.push_back(node_routes[n]);
      end
    end
    node_routes = kept;
    for (int route = 1; route <= count; route++) begin
      node_present[route] = 0;
      node_hold[route] = 0;
    end
    for (int i = 0; i < 256; i++) begin
      node_map[i] = '0;
    end
  endfunction

  // Count-row read started on a falling edge, so that its address phase is
  // in the cycle that follows. A bus that never ends the access is hung.
  task automatic count_row_access(input logic [7:0] route, output logic [31:0] data, output int waits,
                                  output bit hung);
    ahb_address(0, TABLE_COUNTS + 16'(4 * route), 3'd2);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    waits = 0;
    while (!ahb_hreadyout && waits < HANG_LIMIT) begin
      waits++;
      @(negedge clk);
    end
    hung = !ahb_hreadyout;
    data = ahb_hrdata;
    if (!hung && ahb_hresp) begin
      fail($sformatf("count row %0d: unexpected ERROR response", route));
    end
  endtask

  // Each route takes one event a round, so a half of a row lies between the
  // bench's count before the access, less the one event that the engine
  // may not have counted yet, and its count after. A row outside the
  // routes of the round reads exactly.
  task automatic burst_row_read(input logic [7:0] route, input string what, output bit hung);
    int          issue_before;
    int          completion_before;
    logic [31:0] data;
    int          waits;
    bit          exact;
    @(negedge clk);
    issue_before = issue_count[route];
    completion_before = completion_count[route];
    count_row_access(route, data, waits, hung);
    exact = route == 0 || route > SPREAD_ROUTES;
    burst_most = waits > burst_most ? waits : burst_most;
    if (hung) begin
      fail($sformatf("%s: read of count row %0d still waiting after %0d wait states, so the bus hangs", what, route,
                     waits));
    end else if (waits > TABLE_WAIT_LIMIT) begin
      fail($sformatf("%s: read of count row %0d took %0d wait states, a table access must end within %0d", what,
                     route, waits, TABLE_WAIT_LIMIT));
    end else if (exact && data != {16'(completion_count[route]), 16'(issue_count[route])}) begin
      fail($sformatf("%s: untouched count row %0d read %08h, expected issue %0d completion %0d", what, route, data,
                     issue_count[route], completion_count[route]));
    end else if (int'(data[15:0]) < issue_before - 1 || int'(data[15:0]) > issue_count[route]
                 || int'(data[31:16]) < completion_before - 1 || int'(data[31:16]) > completion_count[route]) begin
      fail($sformatf("%s: count row %0d read %08h, the bench counted issue %0d to %0d and completion %0d to %0d",
                     what, route, data, issue_before, issue_count[route], completion_before,
                     completion_count[route]));
    end else begin
      pass_check();
    end
  endtask

  // Rows read back to back until the burst has ended, counted in load
  // headers sent or in VC 1 flits ejected since mark.
  function automatic int burst_progress(bit ejection, int mark);
    return ejection ? ejected_flits[1] - mark : short_header_cycle.size() - mark;
  endfunction

  task automatic reads_during(input bit ejection, input int mark, input int total, input string what,
                              output int started);
    bit hung;
    started = 0;
    while (burst_progress(ejection, mark) < total) begin
      burst_row_read(BURST_ROWS[started % $size(BURST_ROWS)], what, hung);
      started++;
      if (hung) begin
        return;
      end
    end
  endtask

  // longest run of events in consecutive cycles
  function automatic int longest_run(ref longint cycles [$], input int first);
    int run;
    int most;
    run = 1;
    most = 0;
    for (int i = first; i < cycles.size(); i++) begin
      run = i > first && cycles[i] == cycles[i - 1] + 1 ? run + 1 : 1;
      most = run > most ? run : most;
    end
    return most;
  endfunction

  // Every row read exactly once the burst is over, the untouched ones too.
  task automatic check_all_rows(input string what);
    logic [31:0] data;
    for (int route = 0; route < 256; route++) begin
      ahb_read(TABLE_COUNTS + 16'(4 * route), data);
      check_count_row(what, 8'(route), data);
    end
  endtask

  // ISSUE SIDE
  // The bridge offers one load to each route in turn, so a new route's
  // issue increment comes in every cycle while rows are read.
  task automatic test_count_issue_burst();
    int     headers;
    int     started;
    int     run;
    longint start;
    string  what;

    spread_nodes(SPREAD_ROUTES);
    for (int round = 0; round < 2; round++) begin
      what = $sformatf("count row read while loads to %0d routes leave one a cycle (round %0d)", SPREAD_ROUTES,
                       round);
      headers = short_header_cycle.size();
      burst_most = 0;
      start = cycle;
      for (int route = 1; route <= SPREAD_ROUTES; route++) begin
        issue(OP_LOAD, node_addr(route, 64 * round + route), 64'd0);
      end
      while (short_header_cycle.size() == headers) begin
        if (cycle - start > 2000) begin
          fail($sformatf("%s: no load left within 2000 cycles", what));
          return;
        end
        @(posedge clk);
      end
      reads_during(0, headers, SPREAD_ROUTES, what, started);
      run = longest_run(short_header_cycle, headers);
      $display("count_issue_burst: round %0d, %0d reads started during the loads, at most %0d wait states, longest run of headers in consecutive cycles %0d",
               round, started, burst_most, run);
      wait_responses(6000, what);
    end
    repeat (20) begin
      @(posedge clk);
    end
    check_all_rows("count_issue_burst");
    finish_test("count_issue_burst");
    forget_spread_nodes(SPREAD_ROUTES);
  endtask

  // COMPLETION SIDE
  // Answers held at their nodes are released together, one route after
  // another. Single-flit acks then arrive in consecutive cycles, and
  // two-flit replies every other cycle.
  task automatic release_spread(input int flits);
    @(negedge clk);
    for (int route = 1; route <= SPREAD_ROUTES; route++) begin
      for (int f = 0; f < flits; f++) begin
        flit_t flit;
        flit = node_queue[route].pop_front();
        flit.ready = 0;
        eject_queue[1].push_back(flit);
      end
    end
  endtask

  task automatic wait_spread_queued(input int flits, input string what);
    longint start;
    int     missing;
    start = cycle;
    missing = 1;
    while (missing > 0) begin
      missing = 0;
      for (int route = 1; route <= SPREAD_ROUTES; route++) begin
        missing += node_queue[route].size() < flits;
      end
      if (cycle - start > 6000) begin
        fail($sformatf("%s: %0d routes had no answer queued after 6000 cycles", what, missing));
        return;
      end
      @(posedge clk);
    end
  endtask

  task automatic completion_round(input bit acks, input int round);
    int     ejected;
    int     first;
    int     started;
    string  kind;
    string  what;

    kind = acks ? "write acks" : "replies";
    burst_most = 0;
    what = $sformatf("count row read while %s from %0d routes arrive back to back", kind, SPREAD_ROUTES);
    for (int route = 1; route <= SPREAD_ROUTES; route++) begin
      node_hold[route] = 1;
    end
    for (int route = 1; route <= SPREAD_ROUTES; route++) begin
      issue(acks ? OP_STORE : OP_LOAD, node_addr(route, 256 * round + 8 * route), random64());
    end
    wait_spread_queued(acks ? 1 : 2, what);
    repeat (20) begin
      @(posedge clk);
    end

    first = ack_eject_cycle.size();
    ejected = ejected_flits[1];
    release_spread(acks ? 1 : 2);
    reads_during(1, ejected, SPREAD_ROUTES * (acks ? 1 : 2), what, started);
    for (int route = 1; route <= SPREAD_ROUTES; route++) begin
      node_hold[route] = 0;
    end
    $display("count_completion_burst: %s, %0d reads started during the arrivals, at most %0d wait states%s", kind,
             started, burst_most,
             acks ? $sformatf(", longest run of acks in consecutive cycles %0d", longest_run(ack_eject_cycle, first))
                  : "");
    wait_responses(6000, what);
  endtask

  task automatic test_count_completion_burst();
    spread_nodes(SPREAD_ROUTES);
    ahb_write(REG_FLUSH_IDLE, 32'd8);
    completion_round(1, 0);
    completion_round(0, 1);
    completion_round(1, 2);
    wait_network(4000, "count_completion_burst");
    repeat (20) begin
      @(posedge clk);
    end
    check_all_rows("count_completion_burst");
    ahb_write(REG_FLUSH_IDLE, 32'd64);
    finish_test("count_completion_burst");
    forget_spread_nodes(SPREAD_ROUTES);
  endtask

  // FENCE BEHIND A DISPLACED COMPLETION
  // A node fence on route 5 waits for one held ack. The ack is released
  // with acks from other routes right behind it, one a cycle, and a read of
  // an untouched count row has its address phase at each offset around the
  // ack's cycle c. A load to route 2 waits behind the fence and nothing else.
  // The bench records a flit it drives in the cycle before the one in which
  // the engine samples it, and a flit it samples in that cycle itself, so c
  // is one after the ack's recorded cycle.
  localparam int FENCE_ROUTE = 5;
  localparam int FENCE_OTHER_FIRST = 10;
  localparam int FENCE_OTHERS = 48;
  localparam int FENCE_READ_ROW = 230;

  int    fence_worst;
  int    fence_worst_offset;
  string fence_figures;

  task automatic fence_meets_read(input int offset, input int round);
    int          load_seq;
    longint      start;
    longint      ack;
    longint      released;
    longint      late;
    logic [31:0] data;
    int          waits;
    bit          hung;
    string       what;

    what = $sformatf("node fence on route %02h, count row %0d read with its address phase in c %s %0d, acks from %0d other routes behind",
                     FENCE_ROUTE, FENCE_READ_ROW, offset < 0 ? "-" : "+", offset < 0 ? -offset : offset,
                     FENCE_OTHERS);
    node_hold[FENCE_ROUTE] = 1;
    for (int i = 0; i < FENCE_OTHERS; i++) begin
      node_hold[FENCE_OTHER_FIRST + i] = 1;
      issue(OP_STORE, node_addr(FENCE_OTHER_FIRST + i, 64 * round + i), random64());
    end
    issue(OP_STORE, node_addr(FENCE_ROUTE, 64 * round), random64());
    start = cycle;
    while (node_queue[FENCE_ROUTE].size() == 0 || node_queue[FENCE_OTHER_FIRST + FENCE_OTHERS - 1].size() == 0) begin
      if (cycle - start > 3000) begin
        fail($sformatf("%s: the held acks never reached their nodes", what));
        return;
      end
      @(posedge clk);
    end
    for (int i = 0; i < FENCE_OTHERS; i++) begin
      if (node_queue[FENCE_OTHER_FIRST + i].size() != 1) begin
        fail($sformatf("%s: route %02h holds %0d flits, one ack expected", what, FENCE_OTHER_FIRST + i,
                       node_queue[FENCE_OTHER_FIRST + i].size()));
        return;
      end
    end

    issue(OP_FENCE_NODE, node_addr(FENCE_ROUTE, 0), 64'd0);
    load_seq = next_seq;
    issue(OP_LOAD, node_addr(2, 64 * round + 5), 64'd0);
    while (!requests.exists(load_seq)) begin
      if (cycle - start > 4000) begin
        fail($sformatf("%s: the load behind the fence was never accepted", what));
        return;
      end
      @(posedge clk);
    end
    repeat (40) begin
      @(posedge clk);
    end
    if (requests[load_seq].inject_cycle >= 0) begin
      fail($sformatf("%s: the load left before the fence's ack was released", what));
      return;
    end

    // release and read at fixed cycles
    @(negedge clk);
    released = cycle + 8;
    fork
      begin
        while (cycle < released) begin
          @(negedge clk);
        end
        eject_queue[1].push_back(node_queue[FENCE_ROUTE].pop_front());
        for (int i = 0; i < FENCE_OTHERS; i++) begin
          eject_queue[1].push_back(node_queue[FENCE_OTHER_FIRST + i].pop_front());
        end
      end
      begin
        while (cycle < released + 1 + offset) begin
          @(negedge clk);
        end
        count_row_access(FENCE_READ_ROW, data, waits, hung);
      end
    join
    node_hold[FENCE_ROUTE] = 0;
    for (int i = 0; i < FENCE_OTHERS; i++) begin
      node_hold[FENCE_OTHER_FIRST + i] = 0;
    end

    if (hung || waits > TABLE_WAIT_LIMIT) begin
      fail($sformatf("%s: the read took %0d wait states, a table access must end within %0d", what, waits,
                     TABLE_WAIT_LIMIT));
    end else if (data != {16'(completion_count[FENCE_READ_ROW]), 16'(issue_count[FENCE_READ_ROW])}) begin
      fail($sformatf("%s: untouched count row %0d read %08h", what, FENCE_READ_ROW, data));
    end else begin
      pass_check();
    end

    start = cycle;
    while (requests[load_seq].inject_cycle < 0) begin
      if (cycle - start > 2000) begin
        fail($sformatf("%s: the load behind the fence never left", what));
        return;
      end
      @(posedge clk);
    end
    ack = last_ack_cycle[FENCE_ROUTE] + 1;
    late = requests[load_seq].inject_cycle - ack;
    fence_figures = {fence_figures, $sformatf(" %0d:%0d", offset, late)};
    if (late > fence_worst) begin
      fence_worst = late;
      fence_worst_offset = offset;
    end
    if (ack != released + 1 || late < 0) begin
      fail($sformatf("%s: the ack of route %02h was on rt_ej_flit in cycle %0d and the load left in cycle %0d", what,
                     FENCE_ROUTE, ack, requests[load_seq].inject_cycle));
    end else if (late > FENCE_ROW_LIMIT) begin
      fail($sformatf("%s: the fence's last ack was on rt_ej_flit in cycle c and the load held behind it left in cycle c + %0d, after c + %0d",
                     what, late, FENCE_ROW_LIMIT));
    end else begin
      pass_check();
    end
    wait_responses(4000, what);
    wait_network(4000, what);
  endtask

  task automatic test_fence_row_read();
    int round;
    spread_nodes(FENCE_OTHER_FIRST + FENCE_OTHERS);
    ahb_write(REG_FLUSH_IDLE, 32'd8);
    fence_worst = -1;
    fence_worst_offset = 0;
    fence_figures = "";
    round = 0;
    for (int offset = -4; offset <= 14; offset++) begin
      fence_meets_read(offset, round);
      round++;
    end
    $display("fence_row_read: the load behind the fence left at most in c + %0d, with the read's address phase in c %s %0d (read offset:load cycle%s)",
             fence_worst, fence_worst_offset < 0 ? "-" : "+", fence_worst_offset < 0 ? -fence_worst_offset
                                                                                      : fence_worst_offset,
             fence_figures);
    ahb_write(REG_FLUSH_IDLE, 32'd64);
    finish_test("fence_row_read");
    forget_spread_nodes(FENCE_OTHER_FIRST + FENCE_OTHERS);
  endtask
