`timescale 1ns/1ps

module gaur_bte_tb;
  import gaur_bte_tb_pkg::*;

  // CLOCK AND RESET
  real    period_ns = 7.14;
  logic   clk = 1'b0;
  logic   rst_n = 1'b1;

  initial begin
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      $display("clock period %.3f ns", period_ns);
    end
    forever begin
      #(period_ns / 2.0) clk = ~clk;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // DUT PORTS
  logic        pb_req_valid;
  logic        pb_req_ready;
  logic [2:0]  pb_req_op;
  logic [39:0] pb_req_addr;
  logic [63:0] pb_req_data;
  logic        pb_rsp_valid;
  logic        pb_rsp_ready;
  logic [63:0] pb_rsp_data;
  logic        pb_rsp_error;
  logic        mc_req_valid;
  logic        mc_req_ready;
  logic        mc_req_write;
  logic [28:0] mc_req_addr;
  logic [63:0] mc_req_wdata;
  logic        mc_rd_valid;
  logic        mc_rd_ready;
  logic [63:0] mc_rd_data;
  logic        rt_inj_valid;
  logic [63:0] rt_inj_flit;
  logic        rt_inj_vc;
  logic        rt_inj_tail;
  logic [1:0]  rt_inj_credit;
  logic        rt_ej_valid;
  logic [63:0] rt_ej_flit;
  logic        rt_ej_vc;
  logic        rt_ej_tail;
  logic [1:0]  rt_ej_credit;
  logic        ahb_hsel = 1'b0;
  logic [15:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans = 2'b00;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = '0;
  logic        ahb_hready;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic [31:0] ahb_hrdata;
  logic        irq_done;
  logic        irq_error;
  logic [7:0]  scan_out;

  assign ahb_hready = ahb_hreadyout;

  gaur_bte dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .pb_req_valid  (pb_req_valid),
    .pb_req_ready  (pb_req_ready),
    .pb_req_op     (pb_req_op),
    .pb_req_addr   (pb_req_addr),
    .pb_req_data   (pb_req_data),
    .pb_rsp_valid  (pb_rsp_valid),
    .pb_rsp_ready  (pb_rsp_ready),
    .pb_rsp_data   (pb_rsp_data),
    .pb_rsp_error  (pb_rsp_error),
    .mc_req_valid  (mc_req_valid),
    .mc_req_ready  (mc_req_ready),
    .mc_req_write  (mc_req_write),
    .mc_req_addr   (mc_req_addr),
    .mc_req_wdata  (mc_req_wdata),
    .mc_rd_valid   (mc_rd_valid),
    .mc_rd_ready   (mc_rd_ready),
    .mc_rd_data    (mc_rd_data),
    .rt_inj_valid  (rt_inj_valid),
    .rt_inj_flit   (rt_inj_flit),
    .rt_inj_vc     (rt_inj_vc),
    .rt_inj_tail   (rt_inj_tail),
    .rt_inj_credit (rt_inj_credit),
    .rt_ej_valid   (rt_ej_valid),
    .rt_ej_flit    (rt_ej_flit),
    .rt_ej_vc      (rt_ej_vc),
    .rt_ej_tail    (rt_ej_tail),
    .rt_ej_credit  (rt_ej_credit),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .irq_done      (irq_done),
    .irq_error     (irq_error),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (8'h00),
    .scan_out      (scan_out)
  );

  // MODELS
  tb_bridge u_bridge (
    .clk          (clk),
    .rst_n        (rst_n),
    .pb_req_valid (pb_req_valid),
    .pb_req_ready (pb_req_ready),
    .pb_req_op    (pb_req_op),
    .pb_req_addr  (pb_req_addr),
    .pb_req_data  (pb_req_data),
    .pb_rsp_valid (pb_rsp_valid),
    .pb_rsp_ready (pb_rsp_ready),
    .pb_rsp_data  (pb_rsp_data),
    .pb_rsp_error (pb_rsp_error)
  );

  tb_memory u_memory (
    .clk          (clk),
    .rst_n        (rst_n),
    .mc_req_valid (mc_req_valid),
    .mc_req_ready (mc_req_ready),
    .mc_req_write (mc_req_write),
    .mc_req_addr  (mc_req_addr),
    .mc_req_wdata (mc_req_wdata),
    .mc_rd_valid  (mc_rd_valid),
    .mc_rd_ready  (mc_rd_ready),
    .mc_rd_data   (mc_rd_data)
  );

  tb_network u_network (
    .clk           (clk),
    .rst_n         (rst_n),
    .rt_inj_valid  (rt_inj_valid),
    .rt_inj_flit   (rt_inj_flit),
    .rt_inj_vc     (rt_inj_vc),
    .rt_inj_tail   (rt_inj_tail),
    .rt_inj_credit (rt_inj_credit),
    .rt_ej_valid   (rt_ej_valid),
    .rt_ej_flit    (rt_ej_flit),
    .rt_ej_vc      (rt_ej_vc),
    .rt_ej_tail    (rt_ej_tail),
    .rt_ej_credit  (rt_ej_credit)
  );

  // PORT RULES
  // The bridge must not be served before the walk and the quiet time have ended.
  always @(posedge clk) begin
    if (!bench_in_reset && rst_n && pb_req_ready && cycle < release_cycle + QUIET_CYCLES) begin
      fail($sformatf("pb_req_ready high %0d cycles after reset release, inside the quiet time", cycle - release_cycle));
    end
    if (!rst_n && cycle > 2 && (pb_req_ready || pb_rsp_valid)) begin
      fail("bridge port active while rst_n is low");
    end
  end

  // RESET END AT THE PORTS
  // The engine's reset ends on the second rising edge after rst_n rises.
  // mc_rd_ready and ahb_hreadyout stay low until then and rise on that edge
  // or the next.
  bit reset_end_seen;

  always @(posedge clk) begin
    if (bench_in_reset || !rst_n) begin
      reset_end_seen <= 1'b0;
    end else if (!reset_end_seen && cycle > release_cycle && cycle <= release_cycle + 4) begin
      if (cycle <= release_cycle + 2 && (mc_rd_ready || ahb_hreadyout)) begin
        fail($sformatf("mc_rd_ready %0b ahb_hreadyout %0b in cycle %0d after rst_n rose, before the engine's reset ended",
                       mc_rd_ready, ahb_hreadyout, cycle - release_cycle - 1));
        reset_end_seen <= 1'b1;
      end else if (mc_rd_ready && ahb_hreadyout) begin
        pass_check();
        reset_end_seen <= 1'b1;
      end else if (cycle == release_cycle + 4) begin
        fail($sformatf("mc_rd_ready %0b ahb_hreadyout %0b two cycles after the engine's reset ended", mc_rd_ready,
                       ahb_hreadyout));
        reset_end_seen <= 1'b1;
      end
    end
  end

  // WATCHDOG
  longint cycle_limit = 400000;

  always @(posedge clk) begin
    if (cycle > cycle_limit) begin
      fail($sformatf("watchdog: the run did not end within %0d cycles", cycle_limit));
      $finish(0);
    end
  end

  `include "gaur_bte_tb_tasks.svh"
  `include "gaur_bte_tb_tests.svh"
  `include "gaur_bte_tb_stride.svh"
  `include "gaur_bte_tb_bounds.svh"
  `include "gaur_bte_tb_counts.svh"

  // RUN
  // Expected results come from the reference rules in gaur_bte_tb_pkg, which
  // every run first checks against the vectors that model/gaur_bte_model.py
  // wrote into tests/cases. The workload run also takes its program, its
  // responses and the final remote memory from the model.
  string test_name;
  string test_names [$];
  int    seed;

  initial begin
    bench_init();
    table_read_done = 0;
    #1 rst_n = 1'b0;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    random_seed(seed);
    $display("test %s seed %0d", test_name, seed);
    check_reference_vectors();

    // A run may name several tests with commas between them. Each starts
    // with a reset of its own.
    test_names.delete();
    begin
      string name;
      name = "";
      for (int i = 0; i < test_name.len(); i++) begin
        if (test_name[i] == ",") begin
          test_names.push_back(name);
          name = "";
        end else begin
          name = {name, test_name[i]};
        end
      end
      test_names.push_back(name);
    end

    // Each test runs in a fork of its own, so that the simulator's C++
    // holds one function a test rather than one function of every test,
    // which took the compiler nine times as long.
    foreach (test_names[t]) begin
      int failed_before;
      failed_before = failed;
      case (test_names[t])
        "workload": fork test_workload(); join
        "fence": fork test_fence(); join
        "coalesce": fork test_coalesce(); join
        "target": fork test_target(); join
        "config": fork test_config(); join
        "reset": fork test_reset(); join
        "timeout": fork test_timeout(); join
        "stress": fork test_stress(); join
        "stride": fork test_stride(); join
        "descriptor_chain": fork test_descriptor_chain(); join
        "flush_idle": fork test_flush_idle(); join
        "count_read": fork test_count_read(); join
        "count_stream": fork test_count_stream(); join
        "slot_reuse": fork test_slot_reuse(); join
        "count_issue_burst": fork test_count_issue_burst(); join
        "count_completion_burst": fork test_count_completion_burst(); join
        "fence_row_read": fork test_fence_row_read(); join
        default: fail($sformatf("unknown test %s", test_names[t]));
      endcase
      if (test_names.size() > 1) begin
        $display("test %s: %0d failures, cycle %0d", test_names[t], failed - failed_before, cycle);
      end
    end

    if (failed) begin
      $display("BENCH FAIL: %s seed %0d ended with failures after %0d checks", test_name, seed, checks);
    end else begin
      $display("%0d checks passed in %0d cycles", checks, cycle);
      $display("BENCH PASS");
    end
    $finish(0);
  end

endmodule
