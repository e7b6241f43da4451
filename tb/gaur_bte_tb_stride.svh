  // GATHER AND SCATTER
  // Built without STRIDE_GATHER_SCATTER, the same run expects the base
  // revision, which ignores S and k and writes every block contiguously.
  logic [28:0] stride_reads [$];

  task automatic test_stride();
    start_engine(RESET_MIN_CYCLES);
    stride_nodes();
    memory_ready_percent = 100;
    memory_latency_min = 3;
    memory_latency_max = 3;

    stride_unit();
    stride_largest();
    stride_wrap();
    stride_error();
    stride_fetch_sweep();
    stride_read_twice();
    stride_in_flight();
    for (int round = 0; round < 2; round++) begin
      stride_reset_transfer(round);
    end
    stride_reset_target();

    finish_test("stride");
    check_stray_writes("stride");
  endtask

  // Windows of their own for the largest stride, the error descriptor and
  // the window sum past 2^29.
  task automatic stride_nodes();
    set_node_map(24, map_entry(1, 8'h11, node_key[8'h11], 29'h0900000, 30'h0010001, 32'd24));
    set_node_map(25, map_entry(1, 8'h2A, node_key[8'h2A], 29'h0A00000, 30'h0000178, 32'd25));
    set_node_map(26, map_entry(1, 8'h35, node_key[8'h35], 29'h0B00000, 30'h2000_0010, 32'd26));
  endtask

  // LOGS
  function automatic void clear_logs();
    memory_log_cycle.delete();
    memory_log_write.delete();
    memory_log_addr.delete();
    bte_packets.delete();
    bte_header_cycle.delete();
  endfunction

  typedef logic [28:0] address_list_t [$];

  function automatic address_list_t log_addresses(bit write, logic [28:0] low, logic [28:0] high);
    address_list_t seen;
    foreach (memory_log_addr[i]) begin
      if (memory_log_write[i] == write && memory_log_addr[i] >= low && memory_log_addr[i] <= high) begin
        seen.push_back(memory_log_addr[i]);
      end
    end
    return seen;
  endfunction

  function automatic void compare_addresses(logic [28:0] seen [$], logic [28:0] wanted [$], string what);
    if (seen.size() != wanted.size()) begin
      fail($sformatf("%s: %0d memory requests, expected %0d", what, seen.size(), wanted.size()));
      return;
    end
    foreach (wanted[i]) begin
      if (seen[i] != wanted[i]) begin
        fail($sformatf("%s: request %0d went to %07h, expected %07h", what, i, seen[i], wanted[i]));
        return;
      end
    end
    pass_check();
  endfunction

  function automatic int logged_writes();
    int count;
    count = 0;
    foreach (memory_log_write[i]) begin
      count += memory_log_write[i];
    end
    return count;
  endfunction

  function automatic void check_reads(logic [28:0] wanted [$], logic [28:0] low, logic [28:0] high, string what);
    logic [28:0] seen [$];
    seen = log_addresses(1'b0, low, high);
    compare_addresses(seen, wanted, $sformatf("%s, reads", what));
  endfunction

  function automatic void check_writes(logic [28:0] wanted [$], logic [28:0] low, logic [28:0] high, string what);
    logic [28:0] seen [$];
    seen = log_addresses(1'b1, low, high);
    compare_addresses(seen, wanted, $sformatf("%s, writes", what));
  endfunction

  // Every word that the memory controller wrote must be one that some
  // request placed there.
  function automatic void check_stray_writes(string what);
    int strays;
    strays = 0;
    foreach (local_memory[waddr]) begin
      if (!local_shadow.exists(waddr)) begin
        if (strays < 8) begin
          fail($sformatf("%s: local word %07h was written with %016h, which no request placed there", what, waddr,
                         local_memory[waddr]));
        end
        strays++;
      end
    end
    if (strays == 0) begin
      pass_check();
    end
  endfunction

  // DESCRIPTORS
  // Write a descriptor, read it back whole and record what it must send.
  task automatic prepare_strided(input int index, input logic [28:0] local_addr, input logic [28:0] remote,
                                 input int length, input int node, input bit irq, input bit chain, input int next,
                                 input logic [15:0] stride, input logic [2:0] code, input logic [12:0] reserved);
    logic [127:0] written;
    logic [127:0] entry;
    written = strided_descriptor(local_addr, remote, length, node, irq, chain, next, stride, code, reserved);
    write_entry(TABLE_DESCRIPTOR, index, written);
    read_entry(TABLE_DESCRIPTOR, index, entry);
    if (entry != written) begin
      fail($sformatf("descriptor %0d reads %032h, written %032h", index, entry, written));
    end else begin
      pass_check();
    end
    if (length > 0 && window_passes(STRIDE_REVISION, remote, length, code, node_map[node][93:64])) begin
      expect_strided(local_addr, remote, length, node, stride, code, stride_reads);
    end
  endtask

  // Start a descriptor with the memory requests and block writes logged from
  // its start, and wait until it has ended and its acks are back.
  task automatic run_logged(input int index, input string what, output longint start);
    clear_logs();
    memory_log = 1;
    ahb_write(REG_TRANSFER, 32'(index));
    start = cycle;
    wait_transfer_idle(6000, what);
    wait_network(4000, what);
    memory_log = 0;
    if (bte_expected.size() != 0) begin
      fail($sformatf("%s: %0d blocks never arrived", what, bte_expected.size()));
      bte_expected.delete();
    end else begin
      pass_check();
    end
  endtask

  function automatic logic [25:0] packet_block(int index);
    return bte_packets[index][36:11];
  endfunction

  // UNIT STRIDE AGAINST A PLAIN TRANSFER
  task automatic stride_unit();
    longint       start;
    longint       read_cycles [2][$];
    longint       header_cycles [2][$];
    logic [575:0] packets [2][$];
    logic [28:0]  reads [2][$];
    logic [28:0]  consecutive [$];
    longint       span [2];
    bit           same_packets;
    bit           same_cycles;

    // S = 0 and S = 1 from a block-aligned local address
    for (int run = 0; run < 2; run++) begin
      stride_reads.delete();
      prepare_strided(1, 29'h0100000, 29'h0000000, 4, 20, 0, 0, 0, 16'(run), 3'd0, 13'd0);
      run_logged(1, $sformatf("unit stride, S = %0d", run), start);
      check_reads(stride_reads, '0, '1, $sformatf("unit stride, S = %0d", run));
      reads[run] = log_addresses(1'b0, '0, '1);
      foreach (memory_log_cycle[i]) begin
        read_cycles[run].push_back(memory_log_cycle[i] - start);
      end
      foreach (bte_header_cycle[i]) begin
        header_cycles[run].push_back(bte_header_cycle[i] - start);
      end
      packets[run] = bte_packets;
      repeat (50) begin
        @(posedge clk);
      end
    end
    for (int j = 0; j < 32; j++) begin
      consecutive.push_back(29'h0100000 + 29'(j));
    end
    compare_addresses(reads[0], consecutive, "plain transfer from a block-aligned address");
    compare_addresses(reads[1], reads[0], "S = 1 against S = 0, reads");
    same_packets = packets[0].size() == 4 && packets[1].size() == 4;
    foreach (packets[0][i]) begin
      same_packets &= i < packets[1].size() && packets[0][i] == packets[1][i];
    end
    if (!same_packets) begin
      fail($sformatf("S = 1 against S = 0: %0d and %0d block writes, not the same", packets[0].size(),
                     packets[1].size()));
    end else begin
      pass_check();
    end
    same_cycles = read_cycles[0].size() == read_cycles[1].size() && header_cycles[0].size() == header_cycles[1].size();
    foreach (read_cycles[0][i]) begin
      same_cycles &= i < read_cycles[1].size() && read_cycles[0][i] == read_cycles[1][i];
    end
    foreach (header_cycles[0][i]) begin
      same_cycles &= i < header_cycles[1].size() && header_cycles[0][i] == header_cycles[1][i];
    end
    if (!same_cycles) begin
      fail($sformatf("S = 1 against S = 0: first read after %0d and %0d cycles, last header after %0d and %0d",
                     read_cycles[0].size() ? read_cycles[0][0] : -1, read_cycles[1].size() ? read_cycles[1][0] : -1,
                     header_cycles[0].size() ? header_cycles[0][$] : -1,
                     header_cycles[1].size() ? header_cycles[1][$] : -1));
    end else begin
      pass_check();
    end

    // S = 1 and S = 0 with local bits [2:0] at 5
    for (int run = 0; run < 2; run++) begin
      stride_reads.delete();
      prepare_strided(2, 29'h0100105, 29'h0000100, 2, 20, 0, 0, 0, 16'(1 - run), 3'd0, 13'd0);
      run_logged(2, $sformatf("local bits [2:0] at 5, S = %0d", 1 - run), start);
      check_reads(stride_reads, '0, '1, $sformatf("local bits [2:0] at 5, S = %0d", 1 - run));
      reads[run] = log_addresses(1'b0, '0, '1);
    end
    if (reads[0].size() == 16 && reads[1].size() == 16
        && (reads[0][0] != (STRIDE_REVISION ? 29'h0100105 : 29'h0100100) || reads[1][0] != 29'h0100100)) begin
      fail($sformatf("local bits [2:0] at 5: S = 1 read first from %07h and S = 0 from %07h", reads[0][0],
                     reads[1][0]));
    end else begin
      pass_check();
    end

    // a chain of a plain, a strided and a plain descriptor, the last in the
    // base format with the reserved bits of word 3 set
    stride_reads.delete();
    prepare_strided(3, 29'h0101000, 29'h0000100, 2, 20, 0, 1, 4, 16'd0, 3'd0, 13'd0);
    prepare_strided(4, 29'h0102003, 29'h0000200, 3, 21, 0, 1, 5, 16'd3, 3'd2, 13'd0);
    prepare_strided(5, 29'h0103000, 29'h0000300, 2, 22, 0, 0, 0, 16'd0, 3'd0, 13'h1FFF);
    run_logged(3, "chain of plain, strided and plain", start);
    check_reads(stride_reads, '0, '1, "chain of plain, strided and plain");
    ahb_expect(REG_TRANSFER_DONE, 32'h0000_003F, 32'd5, "TRANSFER_DONE after the chain");

    // A gather and scatter sends its blocks at the plain transfer's rate
    // when the memory controller takes a read every cycle.
    for (int run = 0; run < 2; run++) begin
      stride_reads.delete();
      prepare_strided(6, 29'h0104000, 29'h0000400, 8, 21, 0, 0, 0, run ? 16'd3 : 16'd0, run ? 3'd2 : 3'd0, 13'd0);
      run_logged(6, run ? "rate of a gather and scatter" : "rate of a plain transfer", start);
      span[run] = bte_header_cycle.size() == 8 ? bte_header_cycle[7] - bte_header_cycle[0] : -1;
    end
    if (span[0] < 0 || span[1] < 0 || span[1] > span[0]) begin
      fail($sformatf("8 blocks: first to last header %0d cycles strided, %0d cycles plain", span[1], span[0]));
    end else begin
      $display("stride: 8 blocks, first to last header %0d cycles strided and %0d plain", span[1], span[0]);
      pass_check();
    end
  endtask

  // LARGEST STRIDE
  // The last word of the scatter is the last word of the window.
  task automatic stride_largest();
    longint start;
    stride_reads.delete();
    prepare_strided(7, 29'h0110000, 29'h000F880, 2, 24, 0, 0, 0, 16'hFFFF, 3'd7, 13'd0);
    run_logged(7, "largest stride", start);
    check_reads(stride_reads, '0, '1, "largest stride");
    if (bte_packets.size() != 2) begin
      fail($sformatf("largest stride: %0d block writes, expected 2", bte_packets.size()));
    end else if (packet_block(1) - packet_block(0) != (STRIDE_REVISION ? 26'd128 : 26'd1)
                 || bte_packets[0][2:0] != (STRIDE_REVISION ? 3'd7 : 3'd0)) begin
      fail($sformatf("largest stride: headers %016h and %016h", bte_packets[0][63:0], bte_packets[1][63:0]));
    end else begin
      pass_check();
    end
  endtask

  // STRIDE ACROSS THE WRAP
  task automatic stride_wrap();
    longint      start;
    logic [28:0] wanted [$];
    logic [63:0] data [8];

    // a gather from the top of local memory
    stride_reads.delete();
    prepare_strided(8, 29'h1FFFFFF0, 29'h0000500, 1, 20, 0, 0, 0, 16'd5, 3'd0, 13'd0);
    run_logged(8, "gather across the wrap", start);
    if (STRIDE_REVISION) begin
      wanted = '{29'h1FFFFFF0, 29'h1FFFFFF5, 29'h1FFFFFFA, 29'h1FFFFFFF, 29'h4, 29'h9, 29'hE, 29'h13};
    end else begin
      for (int j = 0; j < 8; j++) begin
        wanted.push_back(29'h1FFFFFF0 + 29'(j));
      end
    end
    compare_addresses(stride_reads, wanted, "gather across the wrap, the bench's addresses");
    check_reads(wanted, '0, '1, "gather across the wrap");

    // a block write with code 2 at the top of local memory
    for (int i = 0; i < 8; i++) begin
      data[i] = random64();
    end
    clear_logs();
    memory_log = 1;
    send_incoming(MSG_BLOCK_WRITE, 8'h81, 8'd0, own_key, 29'h1FFFFFF8, 64'd0, 8'hFF, data, 3'd2);
    wait_network(3000, "block write across the wrap");
    memory_log = 0;
    wanted.delete();
    if (STRIDE_REVISION) begin
      wanted = '{29'h1FFFFFF8, 29'h1FFFFFFC, 29'h0, 29'h4, 29'h8, 29'hC, 29'h10, 29'h14};
    end else begin
      for (int w = 0; w < 8; w++) begin
        wanted.push_back(29'h1FFFFFF8 + 29'(w));
      end
    end
    check_writes(wanted, '0, '1, "block write with code 2 across the wrap");
  endtask

  // ERROR DESCRIPTOR
  // With k = 3, remote + (8 * length - 1) * 8 equals the window size, so the
  // final revision refuses the descriptor and the base runs it plainly.
  task automatic stride_error();
    longint      start;
    logic [31:0] done_before;
    int          reads_before;
    int          flits_before;
    bit          passes;

    ahb_write(REG_IRQ_ENABLE, 32'h0000_0003);
    for (int round = 0; round < 3; round++) begin
      logic [2:0]  code;
      logic [29:0] size;
      string       what;
      code = round == 2 ? 3'd0 : 3'd3;
      size = round == 1 ? 30'h0000179 : 30'h0000178;
      what = $sformatf("descriptor with k = %0d against a window of %0h words", code, size);
      set_node_map(25, map_entry(1, 8'h2A, node_key[8'h2A], 29'h0A00000, size, 32'd25));
      passes = window_passes(STRIDE_REVISION, 29'h0000100, 2, code, size);
      stride_reads.delete();
      prepare_strided(10, 29'h0120000, 29'h0000100, 2, 25, 1, 1, 11, 16'd0, code, 13'd0);
      if (passes) begin
        prepare_strided(11, 29'h0121000, 29'h0000500, 1, 20, 1, 0, 0, 16'd0, 3'd0, 13'd0);
      end else begin
        write_entry(TABLE_DESCRIPTOR, 11, strided_descriptor(29'h0121000, 29'h0000500, 1, 20, 1, 0, 0, 16'd0, 3'd0,
                                                             13'd0));
      end
      ahb_read(REG_TRANSFER_DONE, done_before);
      reads_before = memory_reads;
      flits_before = injected_flits[0];
      run_logged(10, what, start);
      repeat (20) begin
        @(posedge clk);
      end
      if (passes) begin
        ahb_expect(REG_ERROR, 32'hFFFF_FFFF, 32'd0, $sformatf("%s, ERROR", what));
        ahb_expect(REG_TRANSFER_DONE, 32'hFFFF_FFFF, {done_before[31:16] + 16'd2, 16'd11},
                   $sformatf("%s, TRANSFER_DONE", what));
        ahb_expect(REG_IRQ_STATUS, 32'hFFFF_FFFF, 32'd1, $sformatf("%s, IRQ_STATUS", what));
        if (!irq_done || irq_error) begin
          fail($sformatf("%s: irq_done %0b irq_error %0b, expected 1 and 0", what, irq_done, irq_error));
        end
        check_reads(stride_reads, '0, '1, what);
        ahb_write(REG_IRQ_STATUS, 32'd1);
      end else begin
        ahb_expect(REG_ERROR, 32'hFFFF_FFFF, 32'h0000_0010, $sformatf("%s, ERROR", what));
        ahb_expect(REG_TRANSFER_DONE, 32'hFFFF_FFFF, done_before, $sformatf("%s, TRANSFER_DONE", what));
        ahb_expect(REG_IRQ_STATUS, 32'hFFFF_FFFF, 32'd0, $sformatf("%s, IRQ_STATUS", what));
        if (!irq_error || irq_done) begin
          fail($sformatf("%s: irq_error %0b irq_done %0b, expected 1 and 0", what, irq_error, irq_done));
        end
        if (memory_reads != reads_before || injected_flits[0] != flits_before) begin
          fail($sformatf("%s: %0d memory reads and %0d VC 0 flits after the descriptor failed", what,
                         memory_reads - reads_before, injected_flits[0] - flits_before));
        end else begin
          pass_check();
        end
        ahb_write(REG_ERROR, 32'h0000_0010);
        repeat (3) begin
          @(posedge clk);
        end
        if (irq_error) begin
          fail($sformatf("%s: irq_error high after ERROR.descriptor was cleared", what));
        end
      end
    end

    // The window sum is taken without wrap: the end word lies past 2^29
    // and beyond a window of 0x20000010 words, though its low 29 bits do not.
    passes = window_passes(STRIDE_REVISION, 29'h1FFFFFF8, 2, 3'd7, 30'h2000_0010);
    stride_reads.delete();
    prepare_strided(12, 29'h0122000, 29'h1FFFFFF8, 2, 26, 0, 0, 0, 16'd0, 3'd7, 13'd0);
    run_logged(12, "window sum past 2^29", start);
    ahb_expect(REG_ERROR, 32'hFFFF_FFFF, passes ? 32'd0 : 32'h0000_0010, "window sum past 2^29, ERROR");
    check_reads(stride_reads, '0, '1, "window sum past 2^29");
    ahb_write(REG_ERROR, 32'h0000_0010);
    ahb_write(REG_IRQ_ENABLE, 32'd0);
    set_node_map(25, map_entry(1, 8'h2A, node_key[8'h2A], 29'h0A00000, 30'h0000178, 32'd25));
  endtask

  // STRIDED READ AND A FETCH-AND-OP ON ONE WORD
  // The fetch-add reaches the target at every offset from 16 cycles before
  // the transfer's start to 30 after it. The gathered word is the old value
  // or the new one, and the sweep must see both.
  task automatic stride_fetch_sweep();
    int first_before;
    int second_before;
    first_before = alternate_first_seen;
    second_before = alternate_second_seen;
    for (int offset = -16; offset <= 30; offset += 2) begin
      logic [28:0]  local_addr;
      logic [28:0]  word;
      logic [63:0]  operand;
      logic [63:0]  old;
      logic [33:0]  where;
      logic [511:0] alternate;
      logic [63:0]  unused [8];
      longint       start;
      local_addr = 29'h0130000 + 29'(64 * (offset + 16));
      word = gather_address(STRIDE_REVISION, local_addr, 16'd9, 4);
      operand = random64();
      stride_reads.delete();
      prepare_strided(13, local_addr, 29'h0000600, 1, 21, 0, 0, 0, 16'd9, 3'd0, 13'd0);
      old = local_shadow_read(word);
      where = {node_map[21][15:8], scatter_block(STRIDE_REVISION, node_map[21][60:32], 29'h0000600, 3'd0, 0)};
      alternate = '0;
      alternate[64 * 4 +: 64] = fetch_apply(OP_FETCH_ADD, old, operand);
      bte_alternate[where] = alternate;
      bte_alternate_mask[where] = 8'h10;
      clear_logs();
      memory_log = 1;
      if (offset < 0) begin
        send_incoming(MSG_LOAD + 1, 8'h82, 8'(offset + 16), own_key, word, operand, 8'h00, unused);
        repeat (-offset) begin
          @(posedge clk);
        end
        ahb_write(REG_TRANSFER, 32'd13);
      end else begin
        fork
          ahb_write(REG_TRANSFER, 32'd13);
          begin
            repeat (offset) begin
              @(posedge clk);
            end
            send_incoming(MSG_LOAD + 1, 8'h82, 8'(offset + 16), own_key, word, operand, 8'h00, unused);
          end
        join
      end
      wait_transfer_idle(4000, "gather beside a fetch-add");
      wait_network(4000, "gather beside a fetch-add");
      memory_log = 0;

      // the fetch-add's own read of the word is left out of the order
      begin
        logic [28:0] seen [$];
        logic [28:0] wanted [$];
        seen = log_addresses(1'b0, 29'h0130000, 29'h0133FFF);
        seen = seen.find(address) with (address != word);
        wanted = stride_reads.find(address) with (address != word);
        compare_addresses(seen, wanted, "gather beside a fetch-add, reads other than the word");
      end
    end
    if (alternate_first_seen == first_before || alternate_second_seen == second_before) begin
      fail($sformatf("gather beside a fetch-add: old value %0d times and new value %0d times, the sweep must see both",
                     alternate_first_seen - first_before, alternate_second_seen - second_before));
    end else begin
      $display("stride: the gathered word was the old value %0d times and the new value %0d times",
               alternate_first_seen - first_before, alternate_second_seen - second_before);
      pass_check();
    end
  endtask

  // TWO READS OF ONE GATHER AT ONE WORD
  // At S = 0x8000 the local address comes back to the first word at word
  // 16384 of the transfer, in block 2048. A fetch-add to that word lands
  // between the two reads, about 16,000 cycles apart, so the first read
  // returns the old value and the second the new one.
  task automatic stride_read_twice();
    logic [28:0] word;
    logic [33:0] where;
    logic [63:0] operand;
    logic [63:0] unused [8];
    longint      start;
    word = 29'h0190000;
    operand = random64();
    stride_reads.delete();
    prepare_strided(14, word, 29'h0000000, 2049, 21, 0, 0, 0, 16'h8000, 3'd0, 13'd0);
    clear_logs();
    memory_log = 1;
    ahb_write(REG_TRANSFER, 32'd14);
    start = cycle;
    repeat (2000) begin
      @(posedge clk);
    end
    send_incoming(MSG_LOAD + 1, 8'h82, 8'hEE, own_key, word, operand, 8'h00, unused);
    if (STRIDE_REVISION) begin
      logic [511:0] words;
      where = {node_map[21][15:8], scatter_block(1'b1, node_map[21][60:32], 29'h0000000, 3'd0, 2048)};
      words = bte_expected[where];
      words[63:0] = local_shadow_read(word);
      bte_expected[where] = words;
    end
    wait_transfer_idle(30000, "one word read twice by a gather");
    wait_network(4000, "one word read twice by a gather");
    memory_log = 0;
    if (bte_expected.size() != 0) begin
      fail($sformatf("one word read twice by a gather: %0d blocks never arrived", bte_expected.size()));
      bte_expected.delete();
    end


    // the fetch-add adds one read of the word to the gather's own
    begin
      logic [28:0] seen [$];
      int          seen_word;
      int          wanted_word;
      seen = log_addresses(1'b0, '0, '1);
      seen_word = 0;
      wanted_word = 0;
      foreach (seen[i]) begin
        seen_word += int'(seen[i] == word);
      end
      foreach (stride_reads[i]) begin
        wanted_word += int'(stride_reads[i] == word);
      end
      compare_addresses(seen.find(address) with (address != word), stride_reads.find(address) with (address != word),
                        "one word read twice by a gather, reads of other words");
      if (seen_word != wanted_word + 1 || wanted_word != (STRIDE_REVISION ? 2 : 1)) begin
        fail($sformatf("one word read twice by a gather: %0d reads of word %07h, the gather makes %0d and the fetch-add one",
                       seen_word, word, wanted_word));
      end else begin
        pass_check();
      end
    end
    $display("stride: 2049 blocks at S = %0d in %0d cycles", STRIDE_REVISION ? 32'h8000 : 32'd0, cycle - start);
  endtask

  // SCATTER AND GATHER IN FLIGHT TOGETHER
  // A chain of two gathers and scatters, the second to the engine's own
  // route, while other nodes send block writes with every stride code and
  // the memory controller stalls at random.
  task automatic stride_in_flight();
    logic [28:0] own_writes [$];
    logic [28:0] gathered [$];
    stride_reads.delete();
    prepare_strided(40, 29'h0140003, 29'h0000000, 16, 21, 0, 1, 41, 16'd3, 3'd2, 13'd0);
    prepare_strided(41, 29'h0141001, 29'h0000100, 4, 31, 0, 0, 0, 16'd3, 3'd2, 13'd0);
    gathered = stride_reads;
    for (int j = 0; j < 32; j++) begin
      own_writes.push_back(placement(STRIDE_REVISION, scatter_block(STRIDE_REVISION, node_map[31][60:32], 29'h0000100,
                                                                    3'd2, j / 8), 3'd2, j % 8));
    end
    memory_ready_percent = 50;
    memory_latency_min = 2;
    memory_latency_max = 10;
    memory_long_percent = 5;
    credit_hold_percent = 10;
    eject_gap_percent = 10;
    clear_logs();
    memory_log = 1;
    fork
      incoming_traffic(80, 29'h0150000, 64, 6, 5, 7);
      begin
        ahb_write(REG_TRANSFER, 32'd40);
        wait_transfer_idle(20000, "scatter and gather in flight");
      end
    join
    wait_network(20000, "scatter and gather in flight");
    drain("scatter and gather in flight");
    memory_log = 0;
    if (bte_expected.size() != 0) begin
      fail($sformatf("scatter and gather in flight: %0d blocks never arrived", bte_expected.size()));
    end
    check_reads(gathered, 29'h0140000, 29'h0141FFF, "scatter and gather in flight, gather");
    check_writes(own_writes, 29'h0880000, 29'h0880FFF, "scatter and gather in flight, scatter to the own route");
    check_memories("scatter and gather in flight");
    check_stray_writes("scatter and gather in flight");
    memory_ready_percent = 100;
    memory_latency_min = 3;
    memory_latency_max = 3;
    memory_long_percent = 0;
    credit_hold_percent = 0;
    eject_gap_percent = 0;
  endtask

  // RESETS
  // rst_n at its minimum length, and a write to TRANSFER whose address phase
  // waits from the first cycle after release. The quiet time has not ended,
  // so the write must be ignored.
  task automatic reset_with_transfer(input int index);
    logic [31:0] unused;
    bit          error;
    @(negedge clk);
    bench_in_reset = 1;
    rst_n = 1'b0;
    generation++;
    clear_scoreboard();
    repeat (RESET_MIN_CYCLES - 1) begin
      @(negedge clk);
    end
    bench_in_reset = 0;
    release_cycle = cycle;
    @(negedge clk);
    rst_n = 1'b1;
    ahb_address(1'b1, REG_TRANSFER, 3'd2);
    ahb_data(1'b1, REG_TRANSFER, 32'(index), unused, error);
    if (error) begin
      fail("write to TRANSFER in the first cycle after a reset: ERROR response");
    end
    ahb_expect(REG_TRANSFER, 32'h0000_0100, 32'd0, "TRANSFER busy after a start in the first cycle after a reset");
  endtask

  // After the quiet time: nothing has left since the release, and a plain
  // descriptor, written again, reads consecutive words.
  task automatic plain_after_reset(input string what);
    longint start;
    set_own(8'h5C, 8'hA7);
    standard_nodes();
    stride_nodes();
    wait_open();
    resync_shadows();
    repeat (100) begin
      @(posedge clk);
    end
    if (last_port_activity >= release_cycle) begin
      fail($sformatf("%s: a memory request or a flit left %0d cycles after the release, before any new work",
                     what, last_port_activity - release_cycle));
    end else begin
      pass_check();
    end
    stride_reads.delete();
    prepare_strided(50, 29'h0160000, 29'h0000600, 3, 22, 0, 0, 0, 16'd0, 3'd0, 13'd0);
    run_logged(50, $sformatf("%s, plain transfer", what), start);
    check_reads(stride_reads, '0, '1, $sformatf("%s, plain transfer", what));
    foreach (bte_packets[i]) begin
      if (bte_packets[i][2:0] != 0 || packet_block(i) != packet_block(0) + 26'(i)) begin
        fail($sformatf("%s: plain transfer sent header %016h", what, bte_packets[i][63:0]));
      end
    end
  endtask

  // a reset in a random cycle of a gather and scatter
  task automatic stride_reset_transfer(input int round);
    int delay;
    clear_logs();
    stride_reads.delete();
    prepare_strided(50, 29'h0160000, 29'h0000600, 3, 22, 0, 0, 0, 16'd0, 3'd0, 13'd0);
    bte_expected.delete();
    bte_code.delete();
    prepare_strided(51, 29'h0170000 + 29'(round * 29'h1000), 29'h0001000, 12, 21, 0, 0, 0, 16'd7, 3'd3, 13'd0);
    memory_ready_percent = 70;
    ahb_write(REG_TRANSFER, 32'd51);
    delay = random_below(120);
    repeat (delay) begin
      @(posedge clk);
    end
    $display("stride: reset %0d cycles into a gather and scatter, %0d blocks sent", delay, bte_packets.size());
    reset_with_transfer(50);
    memory_ready_percent = 100;
    plain_after_reset($sformatf("reset in a gather and scatter, round %0d", round + 1));
  endtask

  // a reset while the target writes a block with code 4
  task automatic stride_reset_target();
    logic [63:0] data [8];
    logic [63:0] old [8];
    logic [28:0] wanted [8];
    logic [28:0] seen [$];
    int          writes;
    longint      start;
    for (int w = 0; w < 8; w++) begin
      data[w] = random64();
      wanted[w] = placement(STRIDE_REVISION, 26'h0030000, 3'd4, w);
      old[w] = local_shadow_read(wanted[w]);
    end
    writes = 1 + random_below(6);
    memory_ready_percent = 25;
    clear_logs();
    memory_log = 1;
    send_incoming(MSG_BLOCK_WRITE, 8'h83, 8'd0, own_key, 29'h0180000, 64'd0, 8'hFF, data, 3'd4);
    start = cycle;
    while (logged_writes() < writes && cycle - start < 2000) begin
      @(posedge clk);
    end
    reset_with_transfer(50);
    memory_log = 0;
    seen = log_addresses(1'b1, '0, '1);
    $display("stride: reset after %0d of the target's 8 writes were taken", seen.size());
    if (seen.size() < writes || seen.size() >= 8) begin
      fail($sformatf("reset in a block write with code 4: %0d writes were taken before it, expected %0d to 7",
                     seen.size(), writes));
    end
    foreach (seen[i]) begin
      if (seen[i] != wanted[i]) begin
        fail($sformatf("reset in a block write with code 4: write %0d went to %07h, expected %07h", i, seen[i],
                       wanted[i]));
      end
    end
    for (int w = 0; w < 8; w++) begin
      if (local_read(wanted[w]) != old[w] && local_read(wanted[w]) != data[w]) begin
        fail($sformatf("reset in a block write with code 4: word %07h holds %016h, neither old %016h nor new %016h",
                       wanted[w], local_read(wanted[w]), old[w], data[w]));
      end
    end
    pass_check();
    memory_ready_percent = 100;
    plain_after_reset("reset in a block write with code 4");
  endtask
