  // BOUNDED AHB ACCESSES
  // A table access ends within TABLE_WAIT_LIMIT wait states whatever the
  // engine is doing. An access still waiting after HANG_LIMIT cycles is taken
  // as hung.
  localparam int TABLE_WAIT_LIMIT = 24;
  localparam int HANG_LIMIT = 2000;
  localparam int IDLE_APPLY_CYCLES = 8;
  localparam int BLOCK_TAIL_CYCLES = 12;    // a block write is counted once its last flit has left

  // The access gives up after limit wait states, since a slave that never
  // raises HREADYOUT would otherwise hold the run until the watchdog.
  task automatic ahb_timed(input bit write, input logic [15:0] addr, input logic [31:0] wdata, input int limit,
                           output logic [31:0] rdata, output int waits, output bit hung);
    @(negedge clk);
    ahb_address(write, addr, 3'd2);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = write ? wdata : 32'hDEAD_BEEF;
    waits = 0;
    while (!ahb_hreadyout && waits < limit) begin
      waits++;
      @(negedge clk);
    end
    hung = !ahb_hreadyout;
    rdata = ahb_hrdata;
    if (!hung && ahb_hresp) begin
      fail($sformatf("AHB access to %04h: unexpected ERROR response", addr));
    end
  endtask

  task automatic bounded_access(input bit write, input logic [15:0] addr, input logic [31:0] wdata, input int bound,
                                input string what, output logic [31:0] rdata, output bit ended);
    int    waits;
    bit    hung;
    string kind;
    kind = write ? "write" : "read";
    ahb_timed(write, addr, wdata, HANG_LIMIT, rdata, waits, hung);
    ended = !hung;
    if (hung) begin
      fail($sformatf("%s: AHB %s %04h still had HREADYOUT low after %0d wait states, so the bus hangs", what, kind,
                     addr, waits));
    end else if (waits > bound) begin
      fail($sformatf("%s: AHB %s %04h took %0d wait states, the interface's limit is %0d", what, kind, addr, waits,
                     bound));
    end else begin
      pass_check();
    end
  endtask

  task automatic bounded_read_expect(input logic [15:0] addr, input logic [31:0] wanted, input int bound,
                                     input string what, output bit ended);
    logic [31:0] data;
    bounded_access(0, addr, 32'd0, bound, what, data, ended);
    if (ended && data != wanted) begin
      fail($sformatf("%s: AHB read %04h gave %08h, expected %08h", what, addr, data, wanted));
    end
  endtask

  // DESCRIPTOR ACCESSES BESIDE LENGTH-0 DESCRIPTORS
  // Node index 200 is never valid, and a length-0 descriptor is not checked.
  task automatic test_descriptor_chain();
    logic [31:0]  data;
    logic [31:0]  done_before;
    logic [127:0] marker;
    logic [127:0] written;
    logic [127:0] entry;
    logic [127:0] looping;
    logic [127:0] ending;
    bit           ended;
    int           failed_before;

    start_engine(RESET_MIN_CYCLES);
    failed_before = failed;

    // a chain of 60, the last one interrupting
    for (int d = 0; d < 60; d++) begin
      write_entry(TABLE_DESCRIPTOR, d, descriptor(29'(8 * d), 29'd0, 0, 200, d == 59, d != 59, d + 1));
    end
    marker = descriptor(29'h00062A8, 29'h0006210, 0, 62, 0, 0, 0);
    write_entry(TABLE_DESCRIPTOR, 62, marker);
    written = descriptor(29'h00061A8, 29'h0006110, 0, 61, 1, 1, 33);
    ahb_read(REG_TRANSFER_DONE, done_before);
    ahb_write(REG_IRQ_ENABLE, 32'h0000_0001);
    ahb_write(REG_TRANSFER, 32'd0);
    repeat (20) begin
      @(posedge clk);
    end

    // reads and a whole entry write while the chain runs
    for (int w = 0; w < 4; w++) begin
      bounded_read_expect(TABLE_DESCRIPTOR + 16'(16 * 62 + 4 * w), marker[32 * w +: 32], TABLE_WAIT_LIMIT,
                          "descriptor read beside a chain of length-0 descriptors", ended);
    end
    for (int w = 0; w < 4; w++) begin
      bounded_access(1, TABLE_DESCRIPTOR + 16'(16 * 61 + 4 * w), written[32 * w +: 32], TABLE_WAIT_LIMIT,
                     "descriptor write beside a chain of length-0 descriptors", data, ended);
    end
    ahb_read(REG_TRANSFER, data);
    if (!data[8] && failed == failed_before) begin
      fail("the chain of 60 length-0 descriptors ended before the accesses beside it, so they did not meet it");
    end

    // the chain still ends whole, with its interrupt
    wait_transfer_idle(2000, "chain of length-0 descriptors");
    ahb_expect(REG_TRANSFER_DONE, 32'hFFFF_003F, {done_before[31:16] + 16'd60, 16'd59},
               "TRANSFER_DONE after a chain of 60 length-0 descriptors");
    ahb_expect(REG_IRQ_STATUS, 32'hFFFF_FFFF, 32'h0000_0001,
               "IRQ_STATUS after a chain ending in an interrupting length-0 descriptor");
    if (!irq_done) begin
      fail("irq_done low after an interrupting length-0 descriptor ended with IRQ_ENABLE.done set");
    end
    ahb_write(REG_IRQ_STATUS, 32'h0000_0001);
    read_entry(TABLE_DESCRIPTOR, 61, entry);
    if (entry != written) begin
      fail($sformatf("descriptor 61 reads %032h after its write beside the chain, written %032h", entry, written));
    end else begin
      pass_check();
    end

    // a length-0 descriptor chained to itself, read beside
    marker = descriptor(29'h00060A8, 29'h0006010, 0, 6, 0, 0, 0);
    write_entry(TABLE_DESCRIPTOR, 6, marker);
    write_entry(TABLE_DESCRIPTOR, 5, descriptor(29'h0000500, 29'd0, 0, 200, 0, 1, 5));
    ahb_write(REG_TRANSFER, 32'd5);
    repeat (20) begin
      @(posedge clk);
    end
    bounded_read_expect(TABLE_DESCRIPTOR + 16'(16 * 6 + 4), marker[63:32], TABLE_WAIT_LIMIT,
                        "descriptor read beside a length-0 descriptor chained to itself", ended);
    if (!ended) begin
      return;
    end
    looping = descriptor(29'h0000500, 29'd0, 0, 200, 0, 1, 5);
    bounded_read_expect(TABLE_DESCRIPTOR + 16'(16 * 5 + 8), looping[95:64], TABLE_WAIT_LIMIT,
                        "read of the descriptor that is chained to itself", ended);
    if (!ended) begin
      return;
    end
    ahb_expect(REG_TRANSFER, 32'h0000_013F, 32'h0000_0105, "TRANSFER while a length-0 descriptor repeats itself");

    // a commit without the chain bit ends the loop
    ending = descriptor(29'h0000500, 29'd0, 0, 200, 0, 0, 5);
    for (int w = 0; w < 4; w++) begin
      bounded_access(1, TABLE_DESCRIPTOR + 16'(16 * 5 + 4 * w), ending[32 * w +: 32], TABLE_WAIT_LIMIT,
                     "commit of a length-0 descriptor chained to itself", data, ended);
      if (!ended) begin
        return;
      end
    end
    wait_transfer_idle(400, "length-0 descriptor after the commit that clears its chain bit");
    ahb_expect(REG_TRANSFER_DONE, 32'h0000_003F, 32'd5, "TRANSFER_DONE after the loop was ended by a commit");
    ahb_expect(REG_IRQ_STATUS, 32'hFFFF_FFFF, 32'd0, "IRQ_STATUS after length-0 descriptors without an interrupt");
    read_entry(TABLE_DESCRIPTOR, 5, entry);
    if (entry != ending) begin
      fail($sformatf("descriptor 5 reads %032h after its commit, written %032h", entry, ending));
    end
    ahb_write(REG_IRQ_ENABLE, 32'd0);
    finish_test("descriptor_chain");
  endtask

  // IDLE TIME CHANGED UNDER AN OPEN BLOCK
  function automatic int idle_bound(int idle);
    return 5 * ((idle + 3) / 4) + 12;
  endfunction

  task automatic set_flush_idle(input int idle);
    ahb_write(REG_FLUSH_IDLE, 32'(idle));
    repeat (IDLE_APPLY_CYCLES + 2) begin
      @(posedge clk);
    end
  endtask

  // One store to a block with nothing open, accepted in cycle s, and a
  // FLUSH_IDLE write with its address phase in cycle s + offset. The block
  // either leaves under the old setting or stays open for the new one.
  task automatic idle_raised(input int old_idle, input int new_idle, input int offset, input int block);
    int          blocks;
    int          seq;
    longint      store;
    longint      applied;
    longint      waited;
    logic [31:0] unused;
    bit          error;
    string       what;

    what = $sformatf("FLUSH_IDLE %0d rewritten to %0d %0d cycles after a store", old_idle, new_idle, offset);
    set_flush_idle(old_idle);
    blocks = coalescer_blocks;
    seq = next_seq;
    issue(OP_STORE, node_addr(4, 7000 + 8 * block + block % 8), random64());
    while (!requests.exists(seq)) begin
      @(posedge clk);
    end
    store = requests[seq].accept_cycle;
    @(negedge clk);
    if (cycle > store + offset) begin
      fail($sformatf("%s: the bench reached the write only in cycle s + %0d", what, cycle - store));
      return;
    end
    while (cycle < store + offset) begin
      @(negedge clk);
    end
    ahb_address(1, REG_FLUSH_IDLE, 3'd2);
    ahb_data(1, REG_FLUSH_IDLE, 32'(new_idle), unused, error);
    applied = cycle + IDLE_APPLY_CYCLES;

    while (coalescer_blocks == blocks && cycle <= applied + idle_bound(new_idle) + BLOCK_TAIL_CYCLES) begin
      @(posedge clk);
    end
    if (coalescer_blocks == blocks || block_header_cycle[$] > applied + idle_bound(new_idle)) begin
      fail($sformatf("%s: no header within %0d cycles of the new setting applying", what, idle_bound(new_idle)));
      return;
    end
    waited = block_header_cycle[$] - store;
    if (waited < old_idle) begin
      fail($sformatf("%s: the header left in cycle s + %0d, before the old setting", what, waited));
    end else if (waited > idle_bound(old_idle) && waited < new_idle) begin
      fail($sformatf("%s: the header left in cycle s + %0d, after the old setting's %0d and before the new setting's %0d",
                     what, waited, idle_bound(old_idle), new_idle));
    end else begin
      pass_check();
    end
  endtask

  // A store made after a new setting has applied follows that setting.
  task automatic idle_after(input int old_idle, input int new_idle, input int block);
    int     blocks;
    int     seq;
    longint waited;
    string  what;

    what = $sformatf("store after FLUSH_IDLE %0d was rewritten to %0d", old_idle, new_idle);
    set_flush_idle(old_idle);
    blocks = coalescer_blocks;
    ahb_write(REG_FLUSH_IDLE, 32'(new_idle));
    repeat (IDLE_APPLY_CYCLES) begin
      @(negedge clk);
    end
    seq = next_seq;
    issue(OP_STORE, node_addr(4, 7000 + 8 * block + block % 8), random64());
    while (!requests.exists(seq)) begin
      @(posedge clk);
    end
    while (coalescer_blocks == blocks
           && cycle - requests[seq].accept_cycle <= idle_bound(new_idle) + BLOCK_TAIL_CYCLES) begin
      @(posedge clk);
    end
    waited = block_header_cycle[$] - requests[seq].accept_cycle;
    if (coalescer_blocks == blocks || waited > idle_bound(new_idle) || waited < new_idle) begin
      fail($sformatf("%s: the header left %0d cycles after the store, expected %0d to %0d", what,
                     coalescer_blocks == blocks ? -1 : waited, new_idle, idle_bound(new_idle)));
    end else begin
      pass_check();
    end
  endtask

  // A lowered setting also ends a block that has been open longer than it.
  task automatic idle_lowered_open(input int old_idle, input int new_idle, input int after, input int block);
    int     blocks;
    int     seq;
    longint applied;
    string  what;

    what = $sformatf("block open %0d cycles when FLUSH_IDLE %0d was lowered to %0d", after, old_idle, new_idle);
    set_flush_idle(old_idle);
    blocks = coalescer_blocks;
    seq = next_seq;
    issue(OP_STORE, node_addr(4, 7000 + 8 * block + block % 8), random64());
    while (!requests.exists(seq)) begin
      @(posedge clk);
    end
    while (cycle < requests[seq].accept_cycle + after) begin
      @(posedge clk);
    end
    ahb_write(REG_FLUSH_IDLE, 32'(new_idle));
    applied = cycle + IDLE_APPLY_CYCLES;
    while (coalescer_blocks == blocks && cycle <= applied + idle_bound(new_idle) + BLOCK_TAIL_CYCLES) begin
      @(posedge clk);
    end
    if (coalescer_blocks == blocks || block_header_cycle[$] > applied + idle_bound(new_idle)) begin
      fail($sformatf("%s: no header within %0d cycles of the new setting applying", what, idle_bound(new_idle)));
    end else begin
      pass_check();
    end
  endtask

  task automatic test_flush_idle();
    start_engine(RESET_MIN_CYCLES);

    // raised while the old setting still runs, at each write cycle
    for (int offset = 3; offset <= 14; offset++) begin
      idle_raised(8, 100, offset, offset);
    end
    idle_raised(8, 600, 7, 20);
    idle_raised(64, 1000, 50, 21);
    idle_raised(200, 2000, 100, 22);

    // the bound for stores after a change, both ways
    idle_after(600, 8, 30);
    idle_after(2000, 64, 31);
    idle_after(8, 600, 32);
    idle_after(0, 20, 33);
    idle_lowered_open(2000, 16, 60, 34);

    ahb_write(REG_FLUSH_IDLE, 32'd64);
    finish_test("flush_idle");
  endtask

  // COUNT-TABLE READS BEHIND INCREMENTS
  bit stream_on;
  int stream_loads;

  // Loads round robin over routes 1 to 4, offered back to back.
  task automatic load_stream();
    while (stream_on) begin
      while (program_queue.size() < 16) begin
        issue(OP_LOAD, node_addr(1 + stream_loads % 4, stream_loads % 4096), 64'd0);
        stream_loads++;
      end
      @(posedge clk);
    end
  endtask

  // A read of a row under traffic lies between the bench's counts before
  // and after it, within the few cycles that the engine may lag. A row
  // marked still has no event in flight and reads exactly.
  task automatic timed_row_read(input logic [7:0] route, input int bound, input string what, output int waits);
    int          issue_before;
    int          completion_before;
    logic [31:0] data;
    bit          hung;
    issue_before = issue_count[route];
    completion_before = completion_count[route];
    ahb_timed(0, TABLE_COUNTS + 16'(4 * route), 32'd0, HANG_LIMIT, data, waits, hung);
    if (hung || waits > bound) begin
      fail($sformatf("%s: read of count row %0d took %0d wait states, the interface's limit is %0d", what, route,
                     waits, bound));
    end else if (row_still[route] && data != {16'(completion_count[route]), 16'(issue_count[route])}) begin
      fail($sformatf("%s: count row %0d read %08h, expected issue %0d completion %0d", what, route, data,
                     issue_count[route], completion_count[route]));
    end else if (16'(data[15:0] - 16'(issue_before - 2)) > 16'(issue_count[route] - issue_before + 2)
                 || 16'(data[31:16] - 16'(completion_before - 8)) > 16'(completion_count[route] - completion_before + 8)) begin
      fail($sformatf("%s: count row %0d read %08h, the bench counted issue %0d to %0d and completion %0d to %0d", what,
                     route, data, issue_before, issue_count[route], completion_before, completion_count[route]));
    end else begin
      pass_check();
    end
  endtask

  task automatic test_count_read();
    logic [7:0] idle_rows [7];
    int         idle_most;
    int         waits;
    int         most;
    int         slow;

    idle_rows = '{8'd1, 8'd2, 8'd3, 8'd4, 8'd100, 8'd150, 8'd200};

    engine_reset(RESET_MIN_CYCLES);
    settle();
    for (int i = 0; i < 256; i++) begin
      node_map[i] = '0;
    end
    set_own(8'h5C, 8'hA7);
    for (int i = 1; i <= 4; i++) begin
      add_node(8'(i), 8'h40 + 8'(i), 2);
      set_node_map(i, map_entry(1, 8'(i), 8'h40 + 8'(i), 29'h0001000 * 29'(i), 30'h10000, 32'(i)));
    end
    wait_open();
    resync_shadows();

    // reads of an idle table
    for (int i = 0; i < 16; i++) begin
      issue(OP_LOAD, node_addr(1 + i % 4, i), 64'd0);
    end
    wait_responses(2000, "loads before the idle reads");
    repeat (20) begin
      @(posedge clk);
    end
    idle_most = 0;
    foreach (idle_rows[i]) begin
      timed_row_read(idle_rows[i], TABLE_WAIT_LIMIT, "idle count table", waits);
      idle_most = waits > idle_most ? waits : idle_most;
    end

    // Reads behind a stream of issues and completions. Each phase starts the
    // stream afresh, so that the reads meet issues in consecutive cycles
    // before the tags run out, and ends with a global fence.
    most = 0;
    slow = 0;
    stream_loads = 0;
    for (int phase = 0; phase < 3; phase++) begin
      int first_row;
      int last_row;
      first_row = phase == 0 ? 100 : 99 + 34 * phase;
      last_row = 132 + 34 * phase;
      stream_on = 1;
      fork
        load_stream();
      join_none
      repeat (20) begin
        @(posedge clk);
      end
      for (int route = phase == 0 ? 1 : first_row; route <= last_row; route++) begin
        if (route > 4 && route < first_row) begin
          continue;
        end
        timed_row_read(8'(route), TABLE_WAIT_LIMIT, "count row read behind a stream of increments", waits);
        most = waits > most ? waits : most;
        slow += waits > idle_most;
      end

      // node fences in the stream
      if (phase == 2) begin
        for (int round = 0; round < 6; round++) begin
          repeat (40 + random_below(40)) begin
            @(posedge clk);
          end
          issue(OP_FENCE_NODE, node_addr(1 + round % 4, 0), 64'd0);
        end
      end
      stream_on = 0;
      issue(OP_FENCE_GLOBAL, 40'd0, 64'd0);
      wait_responses(8000, "count_read stream");
    end
    $display("count_read: row reads with the table idle took up to %0d wait states; behind %0d loads, %0d of 105 took more, at most %0d",
             idle_most, stream_loads, slow, most);
    finish_test("count_read");
  endtask

  // COUNT ROWS BEHIND INCREMENTS IN EVERY CYCLE
  // Node indexes 1 to 48 carry the streams of acks. Indexes 49 to 64 are
  // fenced and read beside them, and the loads go round robin over indexes 1
  // to 96. Index 97 is fenced into a timeout. Round robin over so many routes
  // means that no displaced increment is paid by a later increment of its
  // own route, so each waits for a cycle that the engine keeps free.
  localparam int FLOW_NODES = 48;
  localparam real STREAM_SHARE = 0.5;              // of the cycles of a stream that carry its events
  localparam int STILL_NODES = 16;
  localparam int LOAD_NODES = 96;
  localparam int LATE_NODE = 97;
  localparam int STREAM_TIMEOUT = 600;

  bit row_reads_on;
  int row_reads;
  int row_wait_most;

  function automatic logic [7:0] flow_route(int index);
    return 8'h5F + 8'(index);
  endfunction

  task automatic global_counts_read(input string what);
    int          issue_before;
    int          completion_before;
    logic [31:0] data;
    issue_before = global_issue;
    completion_before = global_completion;
    ahb_read(REG_GLOBAL_COUNTS, data);
    if (16'(data[15:0] - 16'(issue_before - 2)) > 16'(global_issue - issue_before + 2)
        || 16'(data[31:16] - 16'(completion_before - 8)) > 16'(global_completion - completion_before + 8)) begin
      fail($sformatf("%s: GLOBAL_COUNTS read %08h, the bench counted issue %0d to %0d and completion %0d to %0d", what,
                     data, issue_before, global_issue, completion_before, global_completion));
    end else begin
      pass_check();
    end
  endtask

  // A moving row and a still one in turn, with GLOBAL_COUNTS after every
  // sixteenth row, until row_reads_on falls.
  task automatic row_reader(input string what);
    int n;
    n = 0;
    while (row_reads_on) begin
      int index;
      int waits;
      index = n % 2 == 0 ? 1 + (7 * n / 2) % FLOW_NODES : FLOW_NODES + 1 + (n / 2) % STILL_NODES;
      timed_row_read(flow_route(index), TABLE_WAIT_LIMIT, what, waits);
      row_reads++;
      row_wait_most = waits > row_wait_most ? waits : row_wait_most;
      n++;
      if (n % 16 == 0) begin
        global_counts_read(what);
      end
    end
  endtask

  // Full blocks to every flow node, whose acks wait at their nodes.
  task automatic hold_flow_acks(input int rounds, input int base, input string what);
    for (int i = 1; i <= FLOW_NODES; i++) begin
      node_hold[flow_route(i)] = 1;
    end
    for (int r = 0; r < rounds; r++) begin
      for (int i = 1; i <= FLOW_NODES; i++) begin
        for (int w = 0; w < 8; w++) begin
          issue(OP_STORE, node_addr(i, base + 8 * r + w), random64());
        end
      end
    end
    for (int i = 1; i <= FLOW_NODES; i++) begin
      wait_queued(flow_route(i), rounds, what);
    end
  endtask

  // Every flow node lets its acks go in the same cycle, and the router then
  // ejects them round robin, one a cycle.
  function automatic void release_flow_acks();
    for (int i = 1; i <= FLOW_NODES; i++) begin
      node_hold[flow_route(i)] = 0;
    end
  endfunction

  // The stream is only worth its reads if its events came densely. The
  // engine may put a cycle without an event into it to pay an owed count,
  // so the stream is judged by its share of event cycles, and its longest
  // run of consecutive events is printed.
  task automatic check_stream(input longint cycles [$], input int first, input int least, input string what);
    int     run;
    int     longest;
    longint span;
    real    share;
    run = 1;
    longest = 0;
    for (int i = first + 1; i < cycles.size(); i++) begin
      run = cycles[i] == cycles[i - 1] + 1 ? run + 1 : 1;
      longest = run > longest ? run : longest;
    end
    span = cycles.size() > first ? cycles[cycles.size() - 1] - cycles[first] + 1 : 0;
    share = span > 0 ? real'(cycles.size() - first) / real'(span) : 0.0;
    if (cycles.size() - first < least || share < STREAM_SHARE) begin
      fail($sformatf("%s: %0d events in %0d cycles (%.2f of them), the stream needs %0d at %.2f", what,
                     cycles.size() - first, span, share, least, STREAM_SHARE));
    end else begin
      pass_check();
    end
    $display("count_stream: %s, %0d events in %0d cycles, at most %0d in consecutive cycles", what,
             cycles.size() - first, span, longest);
  endtask

  function automatic void mark_still(bit still);
    for (int i = FLOW_NODES + 1; i <= FLOW_NODES + STILL_NODES; i++) begin
      row_still[flow_route(i)] = still;
    end
  endfunction

  task automatic test_count_stream();
    logic [7:0] late;
    int         seq;
    int         first;

    engine_reset(RESET_MIN_CYCLES);
    settle();
    bridge_gap_percent = 0;
    bridge_fixed_gap = -1;
    response_ready_percent = 100;
    credit_hold_percent = 0;
    starve_percent = 0;
    eject_gap_percent = 0;
    for (int i = 0; i < 256; i++) begin
      node_map[i] = '0;
    end
    set_own(8'h5C, 8'hA7);
    for (int i = 1; i <= LATE_NODE; i++) begin
      add_node(flow_route(i), 8'h40 + 8'(i), 3);
      set_node_map(i, map_entry(1, flow_route(i), 8'h40 + 8'(i), 29'h0001000 * 29'(i), 30'h10000, 32'(i)));
    end
    late = flow_route(LATE_NODE);
    wait_open();
    resync_shadows();
    row_reads = 0;
    row_wait_most = 0;

    // still rows, each with a count of its own
    for (int round = 0; round < 20 + STILL_NODES; round++) begin
      for (int k = 0; k < STILL_NODES; k++) begin
        if (round < 20 + k) begin
          issue(OP_LOAD, node_addr(FLOW_NODES + 1 + k, round), 64'd0);
        end
      end
    end
    wait_responses(4000, "loads to the still rows");
    wait_network(2000, "loads to the still rows");
    mark_still(1);

    // acks in every cycle, with node fences and row reads beside them
    hold_flow_acks(4, 0, "acks held for a stream");
    first = ack_eject_cycle.size();
    row_reads_on = 1;
    fork
      row_reader("count row read behind acks in every cycle");
      begin
        release_flow_acks();
        for (int k = 0; k < STILL_NODES; k++) begin
          issue(OP_FENCE_NODE, node_addr(FLOW_NODES + 1 + k, 0), 64'd0);
        end
        wait_responses(4000, "fences beside a stream of acks");
        wait_network(4000, "stream of acks");
        row_reads_on = 0;
      end
    join
    check_stream(ack_eject_cycle, first, 3 * FLOW_NODES, "acks ejected");
    drain("stream of acks");
    check_counts("after a stream of acks with fences");

    // loads in every cycle, with a node fence after each four rounds
    mark_still(0);
    first = short_header_cycle.size();
    row_reads_on = 1;
    fork
      row_reader("count row read behind loads in every cycle");
      begin
        for (int n = 0; n < 5 * LOAD_NODES; n++) begin
          issue(OP_LOAD, node_addr(1 + n % LOAD_NODES, 100 + n), 64'd0);
          if (n % (4 * LOAD_NODES) == 4 * LOAD_NODES - 1 || n == 5 * LOAD_NODES - 1) begin
            issue(OP_FENCE_NODE, node_addr(1 + n % FLOW_NODES, 0), 64'd0);
          end
        end
        wait_responses(6000, "stream of loads");
        wait_network(4000, "stream of loads");
        row_reads_on = 0;
      end
    join
    check_stream(short_header_cycle, first, 3 * LOAD_NODES, "load headers injected");
    drain("stream of loads");
    check_counts("after a stream of loads with fences");

    // A fence on a held ack times out while the acks of the flow nodes
    // stream, and the fences queued behind it sample in that stream. The
    // correction sets the row's completion count to its issue count, and the
    // held ack then counts on top.
    ahb_write(REG_TIMEOUT, 32'(STREAM_TIMEOUT));
    hold_flow_acks(5, 400, "acks held for a fence timeout");
    node_hold[late] = 1;
    for (int w = 0; w < 8; w++) begin
      issue(OP_STORE, node_addr(LATE_NODE, w), random64());
    end
    wait_queued(late, 1, "ack held for a fence timeout");
    mark_still(1);
    seq = next_seq;
    issue(OP_FENCE_NODE, node_addr(LATE_NODE, 0), 64'd0);
    fences[$].skip = 1;
    for (int k = 0; k < STILL_NODES; k++) begin
      issue(OP_FENCE_NODE, node_addr(FLOW_NODES + 1 + k, 0), 64'd0);
    end
    issue(OP_LOAD, node_addr(1, 900), 64'd0);
    while (!requests.exists(seq)) begin
      @(posedge clk);
    end
    while (cycle < requests[seq].accept_cycle + STREAM_TIMEOUT - 120) begin
      @(posedge clk);
    end
    first = ack_eject_cycle.size();
    row_reads_on = 1;
    fork
      row_reader("count row read behind acks across a fence timeout");
      begin
        release_flow_acks();
        wait_responses(4000, "fences behind a fence timeout");
        row_reads_on = 0;
      end
    join
    check_stream(ack_eject_cycle, first, 4 * FLOW_NODES, "acks ejected across a fence timeout");
    if (ack_eject_cycle[first] > requests[seq].accept_cycle + STREAM_TIMEOUT - 40
        || ack_eject_cycle[$] < requests[seq].accept_cycle + STREAM_TIMEOUT + 40) begin
      fail($sformatf("the acks of the flow nodes ran %0d to %0d cycles after the fence, not across its timeout",
                     ack_eject_cycle[first] - requests[seq].accept_cycle, ack_eject_cycle[$] - requests[seq].accept_cycle));
    end else begin
      pass_check();
    end
    completion_count[late] = issue_count[late];
    error_expected[ERR_FENCE_TIMEOUT] = 1;
    node_hold[late] = 0;
    wait_network(4000, "ack after its fence timed out");
    ahb_write(REG_TIMEOUT, 32'h0001_0000);
    mark_still(0);
    $display("count_stream: %0d row reads behind streams, at most %0d wait states", row_reads, row_wait_most);
    finish_test("count_stream");
  endtask

  // COALESCER SLOTS
  // With FLUSH_IDLE at 0, 30 open blocks leave two slots spare, and each
  // further block that opens flushes the oldest open one.
  task automatic crowding_boundary();
    logic [33:0] opened [$];
    logic [7:0]  masks [$];
    int          first;

    first = block_header_where.size();
    for (int b = 0; b < 32; b++) begin
      issue(OP_STORE, node_addr(2, 20000 + 8 * b + b % 8), random64());
      opened.push_back(block_where(2, 20000 + 8 * b));
      masks.push_back(8'(1) << (b % 8));
      if (b < 29) begin
        continue;
      end
      wait_responses(2000, "crowding boundary");
      wait_blocks_settled("crowding boundary");
      if (block_header_where.size() - first != (b < 30 ? 0 : b - 29)) begin
        fail($sformatf("%0d blocks open with FLUSH_IDLE 0: %0d flushed, expected %0d", b + 1,
                       block_header_where.size() - first, b < 30 ? 0 : b - 29));
      end else if (b >= 30 && block_header_where[$] != opened[b - 30]) begin
        fail($sformatf("block %0d opened and flushed route %02h block %07h, the oldest open block is %07h", b + 1,
                       block_header_where[$][33:26], block_header_where[$][25:0], opened[b - 30][25:0]));
      end else if (b >= 30 && block_header_mask[$] != masks[b - 30]) begin
        fail($sformatf("the oldest open block left with mask %02h, its store wrote %02h", block_header_mask[$],
                       masks[b - 30]));
      end else begin
        pass_check();
      end
    end
  endtask

  // A partial block stays open while 60 full blocks pass it, one at a time.
  task automatic partial_block_kept();
    logic [33:0] partial;
    int          first;
    int          seq;
    int          found;

    partial = block_where(1, 24000);
    first = block_header_where.size();
    issue(OP_STORE, node_addr(1, 24003), random64());
    for (int k = 1; k <= 60; k++) begin
      logic [33:0] full;
      longint      start;
      full = block_where(1, 24000 + 8 * k);
      for (int w = 0; w < 8; w++) begin
        issue(OP_STORE, node_addr(1, 24000 + 8 * k + w), random64());
      end
      start = cycle;
      while (block_header_where[$] != full && cycle - start < 500) begin
        @(posedge clk);
      end
      found = -1;
      for (int i = first; i < block_header_where.size(); i++) begin
        if (block_header_where[i] == partial) begin
          found = i;
        end
      end
      if (found >= 0) begin
        fail($sformatf("a block open with one word left after %0d full blocks had passed it, with at most three slots open or flushing and FLUSH_IDLE 0",
                       found - first));
        break;
      end
      if (block_header_where[$] != full || block_header_mask[$] != 8'hFF) begin
        fail($sformatf("eight stores to route %02h block %07h gave no full block write within 500 cycles",
                       full[33:26], full[25:0]));
        break;
      end
    end

    // a load flushes it, whole
    seq = next_seq;
    issue(OP_LOAD, node_addr(1, 24003), 64'd0);
    wait_responses(2000, "load to the partial block");
    found = -1;
    for (int i = first; i < block_header_where.size(); i++) begin
      if (block_header_where[i] == partial) begin
        found = i;
      end
    end
    if (found < 0 || block_header_mask[found] != 8'h08 || block_header_cycle[found] > requests[seq].inject_cycle) begin
      fail("the load to the partial block did not find it flushed ahead of the load with its one word");
    end else begin
      pass_check();
    end
  endtask

  task automatic test_slot_reuse();
    start_engine(RESET_MIN_CYCLES);
    ahb_write(REG_FLUSH_IDLE, 32'd0);
    drain("slot_reuse");
    crowding_boundary();
    drain("slot_reuse");
    partial_block_kept();
    finish_test("slot_reuse");
  endtask
