  // AHB-LITE MASTER
  // The master drives and samples on the falling edge: what it sees there
  // is what the slave sees at the next rising edge.
  int ahb_wait_states;

  task automatic ahb_access(input bit write, input logic [15:0] addr, input logic [31:0] wdata,
                            input logic [2:0] size, output logic [31:0] rdata, output bit error);
    @(negedge clk);
    ahb_address(write, addr, size);
    ahb_data(write, addr, wdata, rdata, error);
  endtask

  // address phase: held until a rising edge with HREADY high takes it
  task automatic ahb_address(input bit write, input logic [15:0] addr, input logic [2:0] size);
    ahb_hsel = 1'b1;
    ahb_haddr = addr;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    ahb_hsize = size;
    while (!ahb_hreadyout) begin
      @(negedge clk);
    end
    @(negedge clk);
  endtask

  // data phase: ends at the rising edge after a cycle with HREADYOUT high
  task automatic ahb_data(input bit write, input logic [15:0] addr, input logic [31:0] wdata,
                          output logic [31:0] rdata, output bit error);
    bit first_error;
    first_error = 0;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = write ? wdata : 32'hDEAD_BEEF;
    while (!ahb_hreadyout) begin
      if (ahb_hresp) begin
        first_error = 1;
      end
      ahb_wait_states++;
      @(negedge clk);
    end
    rdata = ahb_hrdata;
    error = ahb_hresp;
    if (error && !first_error) begin
      fail($sformatf("AHB %s %04h: ERROR response without its first cycle (HRESP high with HREADYOUT low)",
                     write ? "write" : "read", addr));
    end
  endtask

  // two transfers back to back: the second address phase overlaps the first data phase
  task automatic ahb_pair(input bit write1, input logic [15:0] addr1, input logic [31:0] data1,
                          input bit write2, input logic [15:0] addr2, input logic [31:0] data2,
                          output logic [31:0] rdata1, output logic [31:0] rdata2);
    bit error;
    @(negedge clk);
    ahb_address(write1, addr1, 3'd2);
    ahb_hwdata = write1 ? data1 : 32'hDEAD_BEEF;
    ahb_hsel = 1'b1;
    ahb_haddr = addr2;
    ahb_htrans = 2'b10;
    ahb_hwrite = write2;
    ahb_hsize = 3'd2;
    while (!ahb_hreadyout) begin
      @(negedge clk);
    end
    rdata1 = ahb_hrdata;
    if (ahb_hresp) begin
      fail($sformatf("AHB pair: unexpected ERROR response to %04h", addr1));
    end
    @(negedge clk);
    ahb_data(write2, addr2, data2, rdata2, error);
    if (error) begin
      fail($sformatf("AHB pair: unexpected ERROR response to %04h", addr2));
    end
  endtask

  // a refused write with a read behind it that the master does not cancel
  task automatic ahb_error_then_read(input logic [15:0] bad_addr, input logic [2:0] bad_size,
                                     input logic [15:0] read_addr, input logic [31:0] wanted);
    logic [31:0] data;
    bit          first_error;
    bit          error;
    first_error = 0;
    @(negedge clk);
    ahb_address(1, bad_addr, bad_size);
    ahb_hwdata = 32'hFFFF_FFFF;
    ahb_hsel = 1'b1;
    ahb_haddr = read_addr;
    ahb_htrans = 2'b10;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
    while (!ahb_hreadyout) begin
      if (ahb_hresp) begin
        first_error = 1;
      end
      @(negedge clk);
    end
    if (!ahb_hresp || !first_error) begin
      fail($sformatf("AHB write %04h size %0d: expected a two-cycle ERROR response", bad_addr, bad_size));
    end
    @(negedge clk);
    ahb_data(0, read_addr, 32'd0, data, error);
    if (error || data != wanted) begin
      fail($sformatf("AHB read %04h right behind a refused write: error %0b data %08h, expected %08h",
                     read_addr, error, data, wanted));
    end else begin
      pass_check();
    end
  endtask

  task automatic ahb_write(input logic [15:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    bit error;
    ahb_access(1, addr, data, 3'd2, unused, error);
    if (error) begin
      fail($sformatf("AHB write %04h = %08h: unexpected ERROR response", addr, data));
    end
  endtask

  task automatic ahb_read(input logic [15:0] addr, output logic [31:0] data);
    bit error;
    ahb_access(0, addr, 32'd0, 3'd2, data, error);
    if (error) begin
      fail($sformatf("AHB read %04h: unexpected ERROR response", addr));
    end
  endtask

  task automatic ahb_expect(input logic [15:0] addr, input logic [31:0] mask, input logic [31:0] wanted,
                            input string what);
    logic [31:0] data;
    ahb_read(addr, data);
    if ((data & mask) != (wanted & mask)) begin
      fail($sformatf("%s: AHB read %04h gave %08h, expected %08h (mask %08h)", what, addr, data, wanted, mask));
    end else begin
      pass_check();
    end
  endtask

  task automatic ahb_expect_error(input bit write, input logic [15:0] addr, input logic [31:0] data,
                                  input logic [2:0] size, input string what);
    logic [31:0] unused;
    bit error;
    ahb_access(write, addr, data, size, unused, error);
    if (!error) begin
      fail($sformatf("%s: AHB %s %04h size %0d was not answered with ERROR", what, write ? "write" : "read", addr, size));
    end else begin
      pass_check();
    end
  endtask

  // TABLES
  task automatic write_entry(input logic [15:0] table_base, input int index, input logic [127:0] entry);
    for (int w = 0; w < 4; w++) begin
      ahb_write(table_base + 16'(16 * index + 4 * w), entry[32 * w +: 32]);
    end
  endtask

  task automatic read_entry(input logic [15:0] table_base, input int index, output logic [127:0] entry);
    for (int w = 0; w < 4; w++) begin
      logic [31:0] word;
      ahb_read(table_base + 16'(16 * index + 4 * w), word);
      entry[32 * w +: 32] = word;
    end
  endtask

  function automatic logic [127:0] map_entry(bit valid, logic [7:0] route, logic [7:0] key, logic [28:0] base,
                                             logic [29:0] size, logic [31:0] reserved);
    return {reserved, 2'b00, size, 3'b000, base, 8'd0, key, route, 7'd0, valid};
  endfunction

  task automatic set_node_map(input int index, input logic [127:0] entry);
    write_entry(TABLE_NODE_MAP, index, entry);
    node_map[index] = entry;
  endtask

  task automatic add_node(input logic [7:0] route, input logic [7:0] key, input int delay);
    if (!node_present[route]) begin
      node_routes.push_back(route);
    end
    node_present[route] = 1;
    node_key[route] = key;
    node_delay[route] = delay;
  endtask

  task automatic set_own(input logic [7:0] route, input logic [7:0] key);
    own_route = route;
    own_key = key;
    ahb_write(REG_NODE, {16'd0, key, route});
  endtask

  // A standard set of nodes: index i maps to the route in routes[i] with a
  // window of 64k words, index 20 to 23 are windows for block transfers, and
  // index 30 and 31 name the engine's own route.
  task automatic standard_nodes();
    plan_standard_nodes();
    program_standard_nodes();
  endtask

  // RESET
  // rst_n changes on the falling edge. The models act on bench_in_reset,
  // which falls a cycle before rst_n rises, so that they drive their first
  // access into the first cycle after release.
  task automatic engine_reset(input int length);
    @(negedge clk);
    bench_in_reset = 1;
    rst_n = 1'b0;
    generation++;
    clear_scoreboard();
    repeat (length - 1) begin
      @(negedge clk);
    end
    bench_in_reset = 0;
    release_cycle = cycle;
    @(negedge clk);
    rst_n = 1'b1;
  endtask

  function automatic void clear_scoreboard();
    program_queue.delete();
    response_queue.delete();
    short_queue.delete();
    fences.delete();
    snapshots.delete();
    for (int i = 0; i < 256; i++) begin
      peer_expect[i].delete();
      tag_busy[i] = 0;
      issue_count[i] = 0;
      completion_count[i] = 0;
      row_still[i] = 0;
      shorts_pushed[i] = 0;
      replies_ejected[i] = 0;
    end
    bte_expected.delete();
    bte_code.delete();
    bte_alternate.delete();
    bte_alternate_mask.delete();
    global_issue = 0;
    global_completion = 0;
    error_expected = '0;
    error_allowed = '0;
  endfunction

  // After a reset the memories hold whatever the interrupted traffic left.
  function automatic void resync_shadows();
    remote_shadow.delete();
    remote_acked.delete();
    local_shadow.delete();
    foreach (remote_memory[where]) begin
      remote_shadow[where] = remote_memory[where];
      remote_acked[where] = remote_memory[where];
    end
    foreach (local_memory[waddr]) begin
      local_shadow[waddr] = local_memory[waddr];
    end
  endfunction

  task automatic wait_open();
    wait_quiet();
    check_node_map("node map as configured");
  endtask

  task automatic wait_quiet();
    logic [31:0] status;
    while (cycle < release_cycle + QUIET_CYCLES - 40) begin
      @(posedge clk);
    end
    status = 0;
    for (int i = 0; i < 40 && status[1:0] != 2'b11; i++) begin
      ahb_read(REG_STATUS, status);
    end
    if (status[1:0] != 2'b11) begin
      fail($sformatf("STATUS %08h %0d cycles after release: walk or quiet time not done", status, cycle - release_cycle));
    end
  endtask

  // Word 0 of every configured entry must read back as written.
  task automatic check_node_map(input string what);
    for (int i = 0; i < 256; i++) begin
      if (node_map[i][0]) begin
        ahb_expect(TABLE_NODE_MAP + 16'(16 * i), 32'hFFFF_FFFF, node_map[i][31:0], $sformatf("%s, entry %0d", what, i));
      end
    end
  endtask

  // Register accesses right after release are checked by the reset run
  // alone; the other runs leave the synchronizer a few cycles first.
  task automatic settle();
    repeat (4) begin
      @(negedge clk);
    end
  endtask

  // Reset, set up the node and the standard map, and wait until the bridge is open.
  task automatic start_engine(input int length);
    engine_reset(length);
    settle();
    set_own(8'h5C, 8'hA7);
    standard_nodes();
    wait_open();
    resync_shadows();
  endtask

  // PROGRAM
  function automatic void issue(input logic [2:0] op, input logic [39:0] addr, input logic [63:0] data);
    program_queue.push_back(make_request(op, addr, data));
  endfunction

  function automatic logic [39:0] node_addr(int index, int offset);
    return {8'(index), 32'(offset) << 3};
  endfunction

  task automatic wait_responses(input int limit, input string what);
    longint start;
    start = cycle;
    while (program_queue.size() > 0 || response_queue.size() > 0 || pb_req_valid) begin
      if (cycle - start > limit) begin
        fail($sformatf("%s: %0d requests not accepted and %0d responses missing after %0d cycles",
                       what, program_queue.size() + pb_req_valid, response_queue.size(), limit));
        return;
      end
      @(posedge clk);
    end
  endtask

  function automatic bit network_idle();
    if (eject_queue[0].size() > 0 || eject_queue[1].size() > 0) begin
      return 0;
    end
    foreach (node_routes[n]) begin
      if (node_queue[node_routes[n]].size() > 0) begin
        return 0;
      end
    end
    for (int i = 0; i < 256; i++) begin
      if (peer_expect[i].size() > 0) begin
        return 0;
      end
    end
    return 1;
  endfunction

  task automatic wait_network(input int limit, input string what);
    longint start;
    start = cycle;
    while (!network_idle()) begin
      if (cycle - start > limit) begin
        fail($sformatf("%s: network still busy after %0d cycles", what, limit));
        return;
      end
      @(posedge clk);
    end
  endtask

  // A global fence and a load behind it: the load's header checks the fence.
  task automatic drain(input string what);
    issue(OP_FENCE_GLOBAL, 40'd0, 64'd0);
    issue(OP_LOAD, node_addr(1, 3), 64'd0);
    wait_responses(20000, what);
    wait_network(20000, what);
    repeat (20) begin
      @(posedge clk);
    end
  endtask

  // END-OF-TEST CHECKS
  task automatic check_memories(input string what);
    int mismatches;
    mismatches = 0;
    foreach (remote_touched[where]) begin
      if (remote_read(where) != shadow_read(where)) begin
        if (mismatches < 8) begin
          fail($sformatf("%s: route %02h word %07h holds %016h, program order gives %016h", what, where[36:29],
                         where[28:0], remote_read(where), shadow_read(where)));
        end
        mismatches++;
      end
    end
    foreach (local_shadow[waddr]) begin
      if (local_read(waddr) != local_shadow[waddr]) begin
        if (mismatches < 16) begin
          fail($sformatf("%s: local word %07h holds %016h, arrival order gives %016h", what, waddr,
                         local_read(waddr), local_shadow[waddr]));
        end
        mismatches++;
      end
    end
    if (bte_expected.size() > 0) begin
      fail($sformatf("%s: %0d block transfer writes never arrived", what, bte_expected.size()));
    end
    if (mismatches == 0) begin
      pass_check();
    end
  endtask

  task automatic check_counts(input string what);
    logic [31:0] data;
    ahb_read(REG_GLOBAL_COUNTS, data);
    if (data != {16'(global_completion), 16'(global_issue)}) begin
      fail($sformatf("%s: GLOBAL_COUNTS %08h, expected issue %04h completion %04h", what, data, 16'(global_issue),
                     16'(global_completion)));
    end else begin
      pass_check();
    end
    // rows in back-to-back pairs, then one by one
    for (int n = 0; n + 1 < node_routes.size(); n += 2) begin
      logic [31:0] second;
      ahb_pair(0, TABLE_COUNTS + 16'(4 * node_routes[n]), 32'd0, 0, TABLE_COUNTS + 16'(4 * node_routes[n + 1]), 32'd0,
               data, second);
      check_count_row(what, node_routes[n], data);
      check_count_row(what, node_routes[n + 1], second);
    end
    foreach (node_routes[n]) begin
      ahb_read(TABLE_COUNTS + 16'(4 * node_routes[n]), data);
      check_count_row(what, node_routes[n], data);
    end
  endtask

  function automatic void check_count_row(string what, logic [7:0] route, logic [31:0] data);
    if (data != {16'(completion_count[route]), 16'(issue_count[route])}) begin
      fail($sformatf("%s: count table row %02h is %08h, expected issue %04h completion %04h", what, route, data,
                     16'(issue_count[route]), 16'(completion_count[route])));
    end else begin
      pass_check();
    end
  endfunction


  task automatic check_errors(input string what);
    logic [31:0] data;
    ahb_read(REG_ERROR, data);
    if ((data[5:0] & ~error_allowed & ~error_expected) != 0 || (data[5:0] & error_expected) != error_expected
        || data[31:6] != 0) begin
      fail($sformatf("%s: ERROR register %08h, expected bits %02h set and at most %02h more", what, data,
                     error_expected, error_allowed));
    end else begin
      pass_check();
    end
  endtask

  task automatic finish_test(input string what);
    drain(what);
    check_memories(what);
    check_counts(what);
    check_errors(what);
  endtask

  // BLOCK TRANSFERS
  function automatic logic [127:0] descriptor(logic [28:0] local_addr, logic [28:0] remote, int length, int node,
                                              bit irq, bit chain, int next);
    return {32'd0, 6'(next), chain, irq, 8'(node), 16'(length), 3'd0, remote, 3'd0, local_addr};
  endfunction

  function automatic logic [127:0] strided_descriptor(logic [28:0] local_addr, logic [28:0] remote, int length,
                                                      int node, bit irq, bit chain, int next, logic [15:0] stride,
                                                      logic [2:0] code, logic [12:0] reserved);
    return {reserved, code, stride, 6'(next), chain, irq, 8'(node), 16'(length), 3'd0, remote, 3'd0, local_addr};
  endfunction

  // Record what each block of a descriptor must carry when it arrives.
  function automatic void expect_transfer(logic [28:0] local_addr, logic [28:0] remote, int length, int node);
    logic [28:0] reads [$];
    expect_strided(local_addr, remote, length, node, 16'd0, 3'd0, reads);
  endfunction

  // The same for a gather and scatter, with the local reads in their order.
  function automatic void expect_strided(logic [28:0] local_addr, logic [28:0] remote, int length, int node,
                                         logic [15:0] stride, logic [2:0] code, ref logic [28:0] reads [$]);
    logic [127:0] entry;
    logic [25:0]  block;
    logic [511:0] words;
    logic [28:0]  address;
    entry = node_map[node];
    for (int b = 0; b < length; b++) begin
      block = scatter_block(STRIDE_REVISION, entry[60:32], remote, code, b);
      for (int w = 0; w < 8; w++) begin
        address = gather_address(STRIDE_REVISION, local_addr, stride, 8 * b + w);
        reads.push_back(address);
        words[64 * w +: 64] = local_shadow_read(address);
      end
      bte_expected[{entry[15:8], block}] = words;
      bte_code[{entry[15:8], block}] = STRIDE_REVISION ? code : 3'd0;
    end
  endfunction

  task automatic wait_transfer_idle(input int limit, input string what);
    logic [31:0] data;
    longint start;
    start = cycle;
    data = 32'h100;
    while (data[8]) begin
      ahb_read(REG_TRANSFER, data);
      if (cycle - start > limit) begin
        fail($sformatf("%s: transfer still busy after %0d cycles", what, limit));
        return;
      end
      repeat (8) begin
        @(posedge clk);
      end
    end
  endtask

  // INCOMING REQUESTS FROM OTHER NODES
  // The target serves in arrival order, so the expected answer is worked out
  // here, when the packet joins the ejection queue.
  function automatic void send_incoming(logic [2:0] kind, logic [7:0] source, logic [7:0] tag, logic [7:0] key,
                                        logic [28:0] waddr, logic [63:0] operand, logic [7:0] mask,
                                        logic [63:0] data [8], logic [2:0] code = 3'd0);
    flit_t        flit;
    peer_expect_t wanted;
    bit           key_ok;
    key_ok = key == own_key;
    flit.ready = 0;
    flit.effect = -1;
    wanted.kind = kind == MSG_BLOCK_WRITE ? MSG_ACK : MSG_REPLY;
    wanted.tag = tag;
    wanted.error = !key_ok;
    wanted.data = '0;
    if (!key_ok) begin
      error_expected[ERR_TARGET_KEY] = 1;
    end
    if (kind == MSG_BLOCK_WRITE) begin
      flit.flit = block_header(own_route, source, key, waddr[28:3], mask, code);
      flit.tail = 0;
      eject_queue[0].push_back(flit);
      for (int i = 0; i < 8; i++) begin
        flit.flit = data[i];
        flit.tail = i == 7;
        eject_queue[0].push_back(flit);
        if (key_ok && mask[i]) begin
          local_shadow[placement(STRIDE_REVISION, waddr[28:3], code, i)] = data[i];
        end
      end
    end else begin
      flit.flit = short_header(kind, own_route, source, tag, key, waddr);
      flit.tail = kind == MSG_LOAD;
      eject_queue[0].push_back(flit);
      if (kind != MSG_LOAD) begin
        flit.flit = operand;
        flit.tail = 1;
        eject_queue[0].push_back(flit);
      end
      if (key_ok) begin
        wanted.data = local_shadow_read(waddr);
        if (kind != MSG_LOAD) begin
          local_shadow[waddr] = fetch_apply(3'(kind - 2), wanted.data, operand);
        end
      end
    end
    peer_expect[source].push_back(wanted);
  endfunction

  // Random requests from four other nodes into a window of local memory.
  // Block writes carry stride codes up to code_max.
  task automatic incoming_traffic(input int count, input logic [28:0] low, input int words, input int gap_max,
                                  input int wrong_key_percent, input int code_max = 0);
    for (int n = 0; n < count && !stop_traffic; n++) begin
      logic [63:0] data [8];
      logic [2:0]  kind;
      logic [7:0]  key;
      int          choice;
      for (int i = 0; i < 8; i++) begin
        data[i] = random64(STREAM_TRAFFIC);
      end
      choice = random_below(10, STREAM_TRAFFIC);
      kind = choice < 4 ? MSG_LOAD : (choice < 7 ? 3'(4 + random_below(4, STREAM_TRAFFIC)) : MSG_BLOCK_WRITE);
      key = random_percent(wrong_key_percent, STREAM_TRAFFIC) ? own_key ^ 8'h5A : own_key;
      send_incoming(kind, 8'h81 + 8'(random_below(4, STREAM_TRAFFIC)), 8'(random64(STREAM_TRAFFIC)), key,
                    low + 29'(random_below(words, STREAM_TRAFFIC)), random64(STREAM_TRAFFIC),
                    8'(random64(STREAM_TRAFFIC)) | 8'h01, data, 3'(random_below(code_max + 1, STREAM_TRAFFIC)));
      repeat (1 + random_below(gap_max, STREAM_TRAFFIC)) begin
        @(posedge clk);
      end
    end
  endtask

  // REFERENCE VECTORS
  // The bench's own rules are checked against the Python reference model's
  // vectors before every run.
  logic [255:0] vectors [0:1023];

  task automatic check_reference_vectors();
    int count;
    $readmemh("tests/cases/reference_vectors.hex", vectors);
    count = 0;
    for (int i = 0; i < 1024 && vectors[i][255:248] != 8'hFF; i++) begin
      logic [255:0] v;
      bit           ok;
      logic [7:0]   route;
      logic [7:0]   key;
      logic [28:0]  waddr;
      logic [63:0]  flit;
      v = vectors[i];
      case (v[255:248])
        8'd1: begin
          ok = translate(v[247:120], v[119:80], route, key, waddr);
          if (ok != v[72] || route != v[71:64] || key != v[63:56] || (ok && waddr != v[28:0])) begin
            fail($sformatf("reference vector %0d: translation differs from the model", i));
          end
        end
        8'd2: begin
          if (fetch_apply(v[242:240], v[239:176], v[175:112]) != v[63:0]) begin
            fail($sformatf("reference vector %0d: fetch-and-op differs from the model", i));
          end
        end
        8'd3: begin
          case (v[242:240])
            MSG_BLOCK_WRITE: flit = block_header(v[239:232], v[231:224], v[215:208], v[185:160], v[199:192]);
            MSG_REPLY: flit = reply_header(v[239:232], v[231:224], v[223:216], v[200]);
            MSG_ACK: flit = ack_header(v[239:232], v[231:224], v[200]);
            default: flit = short_header(v[242:240], v[239:232], v[231:224], v[223:216], v[215:208], v[188:160]);
          endcase
          if (flit != v[63:0]) begin
            fail($sformatf("reference vector %0d: header %016h differs from the model's %016h", i, flit, v[63:0]));
          end
        end
        8'd4: begin
          if (init_word(v[247:240], v[236:208]) != v[63:0]) begin
            fail($sformatf("reference vector %0d: initial memory word differs from the model", i));
          end
        end
        8'd5: begin
          if (fence_passes(v[247:232], v[231:216]) != v[0]) begin
            fail($sformatf("reference vector %0d: fence comparison differs from the model", i));
          end
        end
        8'd6: begin
          if (gather_address(v[247], v[244:216], v[215:200], int'(v[199:181])) != v[28:0]) begin
            fail($sformatf("reference vector %0d: gather address differs from the model", i));
          end
        end
        8'd7: begin
          flit = block_header(v[167:160], v[159:152], v[151:144],
                              scatter_block(v[247], v[244:216], v[215:187], v[186:184], int'(v[183:168])), 8'hFF,
                              v[247] ? v[186:184] : 3'd0);
          if (flit != v[63:0]) begin
            fail($sformatf("reference vector %0d: scatter header %016h differs from the model's %016h", i, flit,
                           v[63:0]));
          end
        end
        8'd8: begin
          if (placement(v[247], v[243:218], v[217:215], int'(v[214:212])) != v[28:0]) begin
            fail($sformatf("reference vector %0d: block-write placement differs from the model", i));
          end
        end
        8'd9: begin
          if (window_passes(v[247], v[244:216], int'(v[215:200]), v[199:197], v[195:166]) != v[0]) begin
            fail($sformatf("reference vector %0d: window check differs from the model", i));
          end
        end
        default: fail($sformatf("reference vector %0d: unknown kind %0d", i, v[255:248]));
      endcase
      count++;
    end
    if (count < 100) begin
      fail($sformatf("only %0d reference vectors read from tests/cases/reference_vectors.hex", count));
    end else begin
      pass_check();
    end
  endtask
