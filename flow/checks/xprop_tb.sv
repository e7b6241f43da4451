`timescale 1ns/10ps

module xprop_tb;

  localparam real PERIOD = 7.14;
  localparam logic [7:0] OWN_ROUTE = 8'd1;
  localparam logic [7:0] PEER_ROUTE = 8'd3;
  localparam logic [7:0] KEY = 8'h5A;
  localparam int CYCLE_LIMIT = 12000;

  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [7:0]  scan_in = '0;
  wire  [7:0]  scan_out;

  logic        pb_req_valid = 1'b0;
  wire         pb_req_ready;
  logic [2:0]  pb_req_op = '0;
  logic [39:0] pb_req_addr = '0;
  logic [63:0] pb_req_data = '0;
  wire         pb_rsp_valid;
  logic        pb_rsp_ready = 1'b1;
  wire  [63:0] pb_rsp_data;
  wire         pb_rsp_error;
  wire         mc_req_valid;
  logic        mc_req_ready = 1'b1;
  wire         mc_req_write;
  wire  [28:0] mc_req_addr;
  wire  [63:0] mc_req_wdata;
  logic        mc_rd_valid = 1'b0;
  wire         mc_rd_ready;
  logic [63:0] mc_rd_data = '0;
  wire         rt_inj_valid;
  wire  [63:0] rt_inj_flit;
  wire         rt_inj_vc;
  wire         rt_inj_tail;
  logic [1:0]  rt_inj_credit = '0;
  logic        rt_ej_valid = 1'b0;
  logic [63:0] rt_ej_flit = '0;
  logic        rt_ej_vc = 1'b0;
  logic        rt_ej_tail = 1'b0;
  wire  [1:0]  rt_ej_credit;
  logic        ahb_hsel = 1'b0;
  logic [15:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans = '0;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = '0;
  wire         ahb_hready;
  wire         ahb_hreadyout;
  wire         ahb_hresp;
  wire  [31:0] ahb_hrdata;
  wire         irq_done;
  wire         irq_error;

  gaur_bte dut (.*);

  // The engine is the only slave on its AHB segment.
  assign ahb_hready = ahb_hreadyout;

  always #(PERIOD / 2) clk = !clk;

  // Inputs change at the falling edge and outputs are read at the rising edge.
  int cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  // PORT RECORD
  // Window 0 is reset, window 1 the run after the reset has ended. A data
  // port also counts the cycles in which its qualifier was high.
  localparam int PORTS = 20;
  string name [PORTS];
  int    unknown [2][PORTS];
  int    qualified_unknown [PORTS];
  int    window = -1;

  function automatic logic known(input logic [63:0] value, input int width);
    for (int bit_index = 0; bit_index < width; bit_index++) begin
      if (value[bit_index] !== 1'b0 && value[bit_index] !== 1'b1) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  logic ahb_read_phase = 1'b0;
  always @(posedge clk) begin
    if (ahb_hready === 1'b1) begin
      ahb_read_phase <= ahb_hsel && ahb_htrans[1] && !ahb_hwrite;
    end
  end

  task automatic note(input int index, input string port, input logic [63:0] value, input int width,
                      input logic qualifier);
    name[index] = port;
    if (window >= 0 && !known(value, width)) begin
      unknown[window][index]++;
      if (qualifier !== 1'b0) begin
        qualified_unknown[index]++;
      end
    end
  endtask

  always @(posedge clk) begin
    note(0, "pb_req_ready", pb_req_ready, 1, 1'b1);
    note(1, "pb_rsp_valid", pb_rsp_valid, 1, 1'b1);
    note(2, "pb_rsp_error", pb_rsp_error, 1, pb_rsp_valid);
    note(3, "pb_rsp_data", pb_rsp_data, 64, pb_rsp_valid);
    note(4, "mc_req_valid", mc_req_valid, 1, 1'b1);
    note(5, "mc_req_write", mc_req_write, 1, mc_req_valid);
    note(6, "mc_req_addr", mc_req_addr, 29, mc_req_valid);
    note(7, "mc_req_wdata", mc_req_wdata, 64, mc_req_valid && mc_req_write);
    note(8, "mc_rd_ready", mc_rd_ready, 1, 1'b1);
    note(9, "rt_inj_valid", rt_inj_valid, 1, 1'b1);
    note(10, "rt_inj_vc", rt_inj_vc, 1, rt_inj_valid);
    note(11, "rt_inj_tail", rt_inj_tail, 1, rt_inj_valid);
    note(12, "rt_inj_flit", rt_inj_flit, 64, rt_inj_valid);
    note(13, "rt_ej_credit", rt_ej_credit, 2, 1'b1);
    note(14, "ahb_hreadyout", ahb_hreadyout, 1, 1'b1);
    note(15, "ahb_hresp", ahb_hresp, 1, 1'b1);
    note(16, "ahb_hrdata", ahb_hrdata, 32, ahb_read_phase && ahb_hreadyout);
    note(17, "irq_done", irq_done, 1, 1'b1);
    note(18, "irq_error", irq_error, 1, 1'b1);
    note(19, "scan_out", scan_out, 8, test_mode);
  end

  // MEMORY CONTROLLER
  // Reads return in order, four cycles after they were taken.
  logic [63:0] read_data [$];
  int          read_due [$];

  always @(posedge clk) begin
    if (mc_req_valid === 1'b1 && mc_req_ready && mc_req_write === 1'b0) begin
      read_data.push_back({3'b101, 6'd0, 26'h2aa_aaaa, mc_req_addr});
      read_due.push_back(cycle + 4);
    end
    if (mc_rd_valid && mc_rd_ready === 1'b1) begin
      void'(read_data.pop_front());
      void'(read_due.pop_front());
    end
  end

  always @(negedge clk) begin
    mc_rd_valid = read_data.size() > 0 && read_due[0] <= cycle;
    mc_rd_data = read_data.size() > 0 ? read_data[0] : '0;
  end

  // ROUTER
  // The router returns 16 credits on each VC after the reset has ended and
  // one for every flit that it takes. It answers loads and fetch-and-ops
  // with a reply and block writes with an ack, and sends on ejection only
  // with the engine's credit.
  int          router_credit_left [2];
  int          eject_credit [2];
  logic [63:0] eject_flit [$];
  logic        eject_vc [$];
  logic        eject_tail [$];
  logic [63:0] packet [$];
  logic [1:0]  taken;
  int          replies = 0;
  int          acks = 0;
  int          responses = 0;
  int          answered = 0;
  int          reads = 0;
  int          writes = 0;

  always @(posedge clk) begin
    if (window == 1) begin
      responses += pb_rsp_valid === 1'b1 && pb_rsp_ready;
      answered += rt_inj_valid === 1'b1 && rt_inj_vc === 1'b1 && rt_inj_tail === 1'b1;
      reads += mc_req_valid === 1'b1 && mc_req_write === 1'b0;
      writes += mc_req_valid === 1'b1 && mc_req_write === 1'b1;
    end
  end

  task automatic eject(input logic vc, input logic [63:0] flit, input logic tail);
    eject_flit.push_back(flit);
    eject_vc.push_back(vc);
    eject_tail.push_back(tail);
  endtask

  task automatic answer(input logic [63:0] header);
    logic [2:0] kind;
    logic [63:0] response;
    kind = header[63:61];
    response = '0;
    response[60:53] = header[52:45];
    response[52:45] = header[60:53];
    if (kind == 3'd0) begin
      response[63:61] = 3'd2;
      eject(1'b1, response, 1'b1);
      acks++;
    end else if (kind >= 3'd3) begin
      response[63:61] = 3'd1;
      response[44:37] = header[44:37];
      eject(1'b1, response, 1'b0);
      eject(1'b1, 64'h0123_4567_89ab_cdef ^ header, 1'b1);
      replies++;
    end
  endtask

  always @(posedge clk) begin
    taken = 2'b00;
    if (window == 1 && rt_inj_valid === 1'b1) begin
      taken[rt_inj_vc] = 1'b1;
      if (rt_inj_vc === 1'b0) begin
        packet.push_back(rt_inj_flit);
        if (rt_inj_tail === 1'b1) begin
          answer(packet[0]);
          packet.delete();
        end
      end
    end
    for (int vc = 0; vc < 2; vc++) begin
      if (rt_ej_credit[vc] === 1'b1) begin
        eject_credit[vc]++;
      end
    end
  end

  always @(negedge clk) begin
    for (int vc = 0; vc < 2; vc++) begin
      rt_inj_credit[vc] = window == 1 && (taken[vc] || router_credit_left[vc] > 0);
      if (window == 1 && !taken[vc] && router_credit_left[vc] > 0) begin
        router_credit_left[vc]--;
      end
    end
    rt_ej_valid = 1'b0;
    if (eject_flit.size() > 0 && eject_credit[eject_vc[0]] > 0) begin
      rt_ej_valid = 1'b1;
      rt_ej_flit = eject_flit.pop_front();
      rt_ej_vc = eject_vc.pop_front();
      rt_ej_tail = eject_tail.pop_front();
      eject_credit[rt_ej_vc]--;
    end
  end

  // AHB AND BRIDGE
  task automatic ahb(input logic write, input logic [15:0] address, input logic [31:0] data);
    @(negedge clk);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    ahb_haddr = address;
    do @(posedge clk); while (ahb_hready !== 1'b1);
    @(negedge clk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = data;
    do @(posedge clk); while (ahb_hready !== 1'b1);
  endtask

  task automatic request(input logic [2:0] op, input logic [7:0] node, input logic [31:0] offset,
                         input logic [63:0] data);
    @(negedge clk);
    pb_req_valid = 1'b1;
    pb_req_op = op;
    pb_req_addr = {node, offset};
    pb_req_data = data;
    do @(posedge clk); while (pb_req_ready !== 1'b1);
    @(negedge clk);
    pb_req_valid = 1'b0;
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  // STIMULUS
  logic [63:0] header;

  initial begin
    #1 rst_n = 1'b0;
    @(posedge clk);
    window = 0;
    repeat (20) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;

    // The reset ends on the second rising edge after the release.
    @(posedge clk);
    @(posedge clk);
    window = 1;
    router_credit_left[0] = 16;
    router_credit_left[1] = 16;

    // idle inputs through the table walk
    idle(400);

    // configuration
    ahb(1'b0, 16'h0000, '0);
    ahb(1'b1, 16'h0004, {16'd0, KEY, OWN_ROUTE});
    ahb(1'b1, 16'h001C, 32'd16);
    ahb(1'b1, 16'h0014, 32'd3);
    ahb(1'b1, 16'h1020, {8'd0, KEY, PEER_ROUTE, 8'd1});
    ahb(1'b1, 16'h1024, 32'h0000_1000);
    ahb(1'b1, 16'h1028, 32'h0001_0000);
    ahb(1'b1, 16'h102C, 32'd0);
    ahb(1'b0, 16'h1020, '0);
    ahb(1'b1, 16'h2000, 32'h0000_0400);
    ahb(1'b1, 16'h2004, 32'h0000_0040);
    ahb(1'b1, 16'h2008, {6'd0, 1'b0, 1'b1, 8'd2, 16'd2});
    ahb(1'b1, 16'h200C, 32'd0);
    ahb(1'b0, 16'h0008, '0);

    // incoming load and block write from the peer
    header = '0;
    header[63:61] = 3'd3;
    header[60:53] = OWN_ROUTE;
    header[52:45] = PEER_ROUTE;
    header[44:37] = 8'd7;
    header[36:29] = KEY;
    header[28:0] = 29'h20;
    eject(1'b0, header, 1'b1);
    header = '0;
    header[60:53] = OWN_ROUTE;
    header[52:45] = PEER_ROUTE;
    header[44:37] = KEY;
    header[36:11] = 26'h10;
    header[10:3] = 8'hFF;
    eject(1'b0, header, 1'b0);
    for (int word = 0; word < 8; word++) begin
      eject(1'b0, 64'h1000 + word, word == 7);
    end
    idle(100);

    // the engine opens after the quiet time
    while (pb_req_ready !== 1'b1 && cycle < CYCLE_LIMIT) begin
      @(posedge clk);
    end

    // bridge requests to node 2, then a descriptor
    request(3'd1, 8'd2, 32'h40, 64'h1111);
    request(3'd1, 8'd2, 32'h48, 64'h2222);
    request(3'd0, 8'd2, 32'h80, '0);
    request(3'd2, 8'd2, 32'h88, 64'd5);
    request(3'd0, 8'd9, 32'h80, '0);
    request(3'd6, 8'd2, 32'h0, '0);
    request(3'd7, 8'd0, 32'h0, '0);
    ahb(1'b1, 16'h0024, 32'd0);
    idle(300);
    ahb(1'b0, 16'h0028, '0);
    ahb(1'b0, 16'h000C, '0);
    ahb(1'b0, 16'h3000 + 4 * PEER_ROUTE, '0);
    idle(50);

    if (cycle >= CYCLE_LIMIT) begin
      $display("XPROP ERROR engine never opened (pb_req_ready), cycle %0d", cycle);
    end
    $display("XPROP traffic replies %0d acks %0d responses %0d answered %0d reads %0d writes %0d cycles %0d",
             replies, acks, responses, answered, reads, writes, cycle);
    for (int index = 0; index < PORTS; index++) begin
      $display("XPROP port %s reset %0d run %0d qualified %0d", name[index], unknown[0][index],
               unknown[1][index], qualified_unknown[index]);
    end
    $display("XPROP DONE");
    $finish;
  end

  // WATCHDOG
  initial begin
    #(PERIOD * (CYCLE_LIMIT + 2000));
    $display("XPROP ERROR watchdog at cycle %0d", cycle);
    $finish;
  end

endmodule
