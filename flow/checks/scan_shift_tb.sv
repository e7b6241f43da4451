`timescale 1ns/10ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam real PERIOD = 40.0;         // shift clock, 25 MHz

  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        scan_en = 1'b1;
  logic        test_mode = 1'b1;
  logic [7:0]  scan_in = '0;
  wire  [7:0]  scan_out;

  logic        pb_req_valid = 1'b0;
  wire         pb_req_ready;
  logic [2:0]  pb_req_op = '0;
  logic [39:0] pb_req_addr = '0;
  logic [63:0] pb_req_data = '0;
  wire         pb_rsp_valid;
  logic        pb_rsp_ready = 1'b0;
  wire  [63:0] pb_rsp_data;
  wire         pb_rsp_error;
  wire         mc_req_valid;
  logic        mc_req_ready = 1'b0;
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
  logic [2:0]  ahb_hsize = '0;
  logic [31:0] ahb_hwdata = '0;
  logic        ahb_hready = 1'b1;
  wire         ahb_hreadyout;
  wire         ahb_hresp;
  wire  [31:0] ahb_hrdata;
  wire         irq_done;
  wire         irq_error;

  gaur_bte dut (.*);

  always #(PERIOD / 2) clk = !clk;

  // SHIFT
  // Each bit goes in at the falling edge and is shifted on the next rising
  // edge; each output is sampled at the falling edge before the next input.
  int cycles;
  int seed;
  string sent [CHAINS];
  string seen [CHAINS];

  initial begin
    if (!$value$plusargs("cycles=%d", cycles)) begin
      $display("SCAN ERROR no +cycles");
      $finish;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    for (int chain = 0; chain < CHAINS; chain++) begin
      sent[chain] = "";
      seen[chain] = "";
    end

    @(negedge clk);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      scan_in = $urandom;
      for (int chain = 0; chain < CHAINS; chain++) begin
        sent[chain] = {sent[chain], scan_in[chain] ? "1" : "0"};
      end
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        case (scan_out[chain])
          1'b0: seen[chain] = {seen[chain], "0"};
          1'b1: seen[chain] = {seen[chain], "1"};
          1'bz: seen[chain] = {seen[chain], "z"};
          default: seen[chain] = {seen[chain], "x"};
        endcase
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("SCAN chain %0d in %s", chain, sent[chain]);
      $display("SCAN chain %0d out %s", chain, seen[chain]);
    end
    $display("SCAN DONE");
    $finish;
  end

endmodule
