// Block transfer engine and remote-word path of the router chip.
module gaur_bte #(
  parameter int OPEN_BLOCKS = 32
) (
  input  logic        clk,
  input  logic        rst_n,

  // PROCESSOR BRIDGE
  input  logic        pb_req_valid,
  output logic        pb_req_ready,
  input  logic [2:0]  pb_req_op,
  input  logic [39:0] pb_req_addr,
  input  logic [63:0] pb_req_data,
  output logic        pb_rsp_valid,
  input  logic        pb_rsp_ready,
  output logic [63:0] pb_rsp_data,
  output logic        pb_rsp_error,

  // MEMORY CONTROLLER
  output logic        mc_req_valid,
  input  logic        mc_req_ready,
  output logic        mc_req_write,
  output logic [28:0] mc_req_addr,
  output logic [63:0] mc_req_wdata,
  input  logic        mc_rd_valid,
  output logic        mc_rd_ready,
  input  logic [63:0] mc_rd_data,

  // ROUTER CROSSBAR
  output logic        rt_inj_valid,
  output logic [63:0] rt_inj_flit,
  output logic        rt_inj_vc,
  output logic        rt_inj_tail,
  input  logic [1:0]  rt_inj_credit,
  input  logic        rt_ej_valid,
  input  logic [63:0] rt_ej_flit,
  input  logic        rt_ej_vc,
  input  logic        rt_ej_tail,
  output logic [1:0]  rt_ej_credit,

  // AHB-LITE CONFIGURATION
  input  logic        ahb_hsel,
  input  logic [15:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,
  output logic        irq_done,
  output logic        irq_error,

  // TEST
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // RESET
  logic reset_n;

  reset_sync u_reset_sync (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .reset_n   (reset_n)
  );

  // Chains are stitched after placement; until then the outputs are tied low.
  assign scan_out = 8'h00;

  // CONFIGURATION
  logic [7:0]   cfg_route;
  logic [7:0]   cfg_key;
  logic [15:0]  cfg_flush_idle;
  logic [23:0]  cfg_timeout;
  logic         init_walk;
  logic [7:0]   init_index;
  logic         quiet;
  logic         engine_open;

  // node-map access from AHB
  logic         nm_cfg_valid;
  logic         nm_cfg_write;
  logic [7:0]   nm_cfg_index;
  logic [1:0]   nm_cfg_word;
  logic [127:0] nm_cfg_wdata;
  logic         nm_cfg_done;
  logic [31:0]  nm_cfg_rdata;

  // count-table read from AHB
  logic         ct_cfg_valid;
  logic [7:0]   ct_cfg_index;
  logic         ct_cfg_done;
  logic [31:0]  ct_cfg_rdata;
  logic [15:0]  global_issue;
  logic [15:0]  global_completion;

  // error and status events
  logic         ev_map_error;
  logic         ev_remote_error;
  logic         ev_load_timeout;
  logic         ev_fence_timeout;
  logic         ev_target_key;
  logic         fence_waiting;

  // REQUEST PIPELINE
  logic         map_valid;
  logic         map_ready;
  logic [2:0]   map_op;
  logic [7:0]   map_route;
  logic [7:0]   map_key;
  logic [28:0]  map_addr;
  logic [63:0]  map_data;
  logic         map_error;
  logic         map_short;
  logic [207:0] map_compare;      // four copies of the cycle-4 tag

  // node-map lookup for the block engine
  logic         lookup_valid;
  logic         lookup_ready;
  logic [7:0]   lookup_node;
  logic         lookup_done;
  logic         lookup_entry_valid;
  logic [7:0]   lookup_route;
  logic [7:0]   lookup_key;
  logic [28:0]  lookup_base;
  logic [29:0]  lookup_size;

  // tag allocation
  logic         tag_request;
  logic         tag_local_error;
  logic         tag_available;

  // fence
  logic         fence_start;
  logic         fence_global;
  logic [7:0]   fence_route;
  logic         fence_done;
  logic         fence_global_hold;

  // VC 0 sources
  logic         short_soon;
  logic         short_valid;
  logic         short_ready;
  logic [63:0]  short_flit;
  logic         short_tail;
  logic         block_valid;
  logic         block_ready;
  logic         vc0_boundary;
  logic [63:0]  block_flit;
  logic         block_tail;
  logic         bte_valid;
  logic         bte_ready;
  logic [63:0]  bte_flit;
  logic         bte_tail;

  // VC 1 source
  logic         reply_valid;
  logic         reply_ready;
  logic [63:0]  reply_flit;
  logic         reply_tail;

  // ejected packets
  logic         ej_req_valid;
  logic         ej_req_ready;
  logic [63:0]  ej_req_flit;
  logic         ej_req_tail;
  logic         ej_rsp_valid;
  logic [63:0]  ej_rsp_flit;
  logic         ej_rsp_tail;

  // count events
  logic         issue_valid;
  logic [7:0]   issue_route;
  logic         completion_valid;
  logic [7:0]   completion_route;
  logic         issue_hold;
  logic         completion_hold;
  logic         vc0_idle;

  // memory requesters
  logic         bte_mem_valid;
  logic         bte_mem_ready;
  logic [28:0]  bte_mem_addr;
  logic         bte_mem_rvalid;
  logic [63:0]  bte_mem_rdata;
  logic         tgt_mem_valid;
  logic         tgt_mem_ready;
  logic         tgt_mem_write;
  logic         tgt_mem_lock;
  logic [28:0]  tgt_mem_addr;
  logic [63:0]  tgt_mem_wdata;
  logic         tgt_mem_rvalid;
  logic [63:0]  tgt_mem_rdata;
  logic         tgt_mem_taken;

  // block engine
  logic         bte_busy;
  logic         bte_start;
  logic [5:0]   bte_start_index;
  logic [5:0]   bte_current;
  logic         bte_end;
  logic [5:0]   bte_end_index;
  logic         bte_end_irq;
  logic         bte_error;
  logic         desc_cfg_valid;
  logic         desc_cfg_write;
  logic [5:0]   desc_cfg_index;
  logic [1:0]   desc_cfg_word;
  logic [127:0] desc_cfg_wdata;
  logic         desc_cfg_done;
  logic [31:0]  desc_cfg_rdata;

  config_regs u_config_regs (
    .clk                (clk),
    .reset_n            (reset_n),
    .scan_en            (scan_en),
    .ahb_hsel           (ahb_hsel),
    .ahb_haddr          (ahb_haddr),
    .ahb_htrans         (ahb_htrans),
    .ahb_hwrite         (ahb_hwrite),
    .ahb_hsize          (ahb_hsize),
    .ahb_hwdata         (ahb_hwdata),
    .ahb_hready         (ahb_hready),
    .ahb_hreadyout      (ahb_hreadyout),
    .ahb_hresp          (ahb_hresp),
    .ahb_hrdata         (ahb_hrdata),
    .irq_done           (irq_done),
    .irq_error          (irq_error),
    .cfg_route          (cfg_route),
    .cfg_key            (cfg_key),
    .cfg_flush_idle     (cfg_flush_idle),
    .cfg_timeout        (cfg_timeout),
    .init_walk          (init_walk),
    .init_index         (init_index),
    .quiet              (quiet),
    .engine_open        (engine_open),
    .nm_cfg_valid       (nm_cfg_valid),
    .nm_cfg_write       (nm_cfg_write),
    .nm_cfg_index       (nm_cfg_index),
    .nm_cfg_word        (nm_cfg_word),
    .nm_cfg_wdata       (nm_cfg_wdata),
    .nm_cfg_done        (nm_cfg_done),
    .nm_cfg_rdata       (nm_cfg_rdata),
    .desc_cfg_valid     (desc_cfg_valid),
    .desc_cfg_write     (desc_cfg_write),
    .desc_cfg_index     (desc_cfg_index),
    .desc_cfg_word      (desc_cfg_word),
    .desc_cfg_wdata     (desc_cfg_wdata),
    .desc_cfg_done      (desc_cfg_done),
    .desc_cfg_rdata     (desc_cfg_rdata),
    .ct_cfg_valid       (ct_cfg_valid),
    .ct_cfg_index       (ct_cfg_index),
    .ct_cfg_done        (ct_cfg_done),
    .ct_cfg_rdata       (ct_cfg_rdata),
    .global_issue       (global_issue),
    .global_completion  (global_completion),
    .bte_busy           (bte_busy),
    .bte_current        (bte_current),
    .bte_start          (bte_start),
    .bte_start_index    (bte_start_index),
    .bte_end            (bte_end),
    .bte_end_index      (bte_end_index),
    .bte_end_irq        (bte_end_irq),
    .ev_map_error       (ev_map_error),
    .ev_remote_error    (ev_remote_error),
    .ev_load_timeout    (ev_load_timeout),
    .ev_fence_timeout   (ev_fence_timeout),
    .ev_descriptor      (bte_error),
    .ev_target_key      (ev_target_key),
    .fence_waiting      (fence_waiting)
  );

  request_mapper u_request_mapper (
    .clk                (clk),
    .reset_n            (reset_n),
    .scan_en            (scan_en),
    .engine_open        (engine_open),
    .issue_hold         (issue_hold),
    .init_walk          (init_walk),
    .init_index         (init_index),
    .pb_req_valid       (pb_req_valid),
    .pb_req_ready       (pb_req_ready),
    .pb_req_op          (pb_req_op),
    .pb_req_addr        (pb_req_addr),
    .pb_req_data        (pb_req_data),
    .nm_cfg_valid       (nm_cfg_valid),
    .nm_cfg_write       (nm_cfg_write),
    .nm_cfg_index       (nm_cfg_index),
    .nm_cfg_word        (nm_cfg_word),
    .nm_cfg_wdata       (nm_cfg_wdata),
    .nm_cfg_done        (nm_cfg_done),
    .nm_cfg_rdata       (nm_cfg_rdata),
    .lookup_valid       (lookup_valid),
    .lookup_ready       (lookup_ready),
    .lookup_node        (lookup_node),
    .lookup_done        (lookup_done),
    .lookup_entry_valid (lookup_entry_valid),
    .lookup_route       (lookup_route),
    .lookup_key         (lookup_key),
    .lookup_base        (lookup_base),
    .lookup_size        (lookup_size),
    .map_valid          (map_valid),
    .map_ready          (map_ready),
    .map_op             (map_op),
    .map_route          (map_route),
    .map_key            (map_key),
    .map_addr           (map_addr),
    .map_data           (map_data),
    .map_error          (map_error),
    .map_short          (map_short),
    .map_compare        (map_compare)
  );

  store_coalescer #(
    .OPEN_BLOCKS (OPEN_BLOCKS)
  ) u_store_coalescer (
    .clk                (clk),
    .reset_n            (reset_n),
    .scan_en            (scan_en),
    .cfg_route          (cfg_route),
    .cfg_flush_idle     (cfg_flush_idle),
    .map_valid          (map_valid),
    .map_ready          (map_ready),
    .map_op             (map_op),
    .map_route          (map_route),
    .map_key            (map_key),
    .map_addr           (map_addr),
    .map_data           (map_data),
    .map_error          (map_error),
    .map_short          (map_short),
    .map_compare        (map_compare),
    .ev_map_error       (ev_map_error),
    .tag_request        (tag_request),
    .tag_local_error    (tag_local_error),
    .tag_available      (tag_available),
    .short_soon         (short_soon),
    .short_valid        (short_valid),
    .short_ready        (short_ready),
    .short_flit         (short_flit),
    .short_tail         (short_tail),
    .block_valid        (block_valid),
    .block_ready        (block_ready),
    .vc0_boundary       (vc0_boundary),
    .block_flit         (block_flit),
    .block_tail         (block_tail),
    .vc0_idle           (vc0_idle),
    .fence_start        (fence_start),
    .fence_global       (fence_global),
    .fence_route        (fence_route),
    .fence_done         (fence_done),
    .fence_global_hold  (fence_global_hold)
  );

  remote_load_path u_remote_load_path (
    .clk                (clk),
    .reset_n            (reset_n),
    .scan_en            (scan_en),
    .cfg_timeout        (cfg_timeout),
    .tag_request        (tag_request),
    .tag_local_error    (tag_local_error),
    .tag_available      (tag_available),
    .ej_rsp_valid       (ej_rsp_valid),
    .ej_rsp_flit        (ej_rsp_flit),
    .ej_rsp_tail        (ej_rsp_tail),
    .completion_valid   (completion_valid),
    .completion_route   (completion_route),
    .ev_remote_error    (ev_remote_error),
    .ev_load_timeout    (ev_load_timeout),
    .pb_rsp_valid       (pb_rsp_valid),
    .pb_rsp_ready       (pb_rsp_ready),
    .pb_rsp_data        (pb_rsp_data),
    .pb_rsp_error       (pb_rsp_error)
  );

  count_table u_count_table (
    .clk                (clk),
    .reset_n            (reset_n),
    .scan_en            (scan_en),
    .cfg_timeout        (cfg_timeout),
    .init_walk          (init_walk),
    .init_index         (init_index),
    .issue_valid        (issue_valid),
    .issue_route        (issue_route),
    .completion_valid   (completion_valid),
    .completion_route   (completion_route),
    .issue_hold         (issue_hold),
    .completion_hold    (completion_hold),
    .fence_start        (fence_start),
    .fence_global       (fence_global),
    .fence_route        (fence_route),
    .fence_done         (fence_done),
    .fence_waiting      (fence_waiting),
    .ev_fence_timeout   (ev_fence_timeout),
    .ct_cfg_valid       (ct_cfg_valid),
    .ct_cfg_index       (ct_cfg_index),
    .ct_cfg_done        (ct_cfg_done),
    .ct_cfg_rdata       (ct_cfg_rdata),
    .global_issue       (global_issue),
    .global_completion  (global_completion)
  );

  network_interface u_network_interface (
    .clk                (clk),
    .reset_n            (reset_n),
    .scan_en            (scan_en),
    .init_walk          (init_walk),
    .quiet              (quiet),
    .rt_inj_valid       (rt_inj_valid),
    .rt_inj_flit        (rt_inj_flit),
    .rt_inj_vc          (rt_inj_vc),
    .rt_inj_tail        (rt_inj_tail),
    .rt_inj_credit      (rt_inj_credit),
    .rt_ej_valid        (rt_ej_valid),
    .rt_ej_flit         (rt_ej_flit),
    .rt_ej_vc           (rt_ej_vc),
    .rt_ej_tail         (rt_ej_tail),
    .rt_ej_credit       (rt_ej_credit),
    .short_soon         (short_soon),
    .short_valid        (short_valid),
    .short_ready        (short_ready),
    .short_flit         (short_flit),
    .short_tail         (short_tail),
    .block_valid        (block_valid),
    .block_ready        (block_ready),
    .vc0_boundary       (vc0_boundary),
    .block_flit         (block_flit),
    .block_tail         (block_tail),
    .bte_valid          (bte_valid),
    .bte_ready          (bte_ready),
    .bte_flit           (bte_flit),
    .bte_tail           (bte_tail),
    .reply_valid        (reply_valid),
    .reply_ready        (reply_ready),
    .reply_flit         (reply_flit),
    .reply_tail         (reply_tail),
    .ej_req_valid       (ej_req_valid),
    .ej_req_ready       (ej_req_ready),
    .ej_req_flit        (ej_req_flit),
    .ej_req_tail        (ej_req_tail),
    .ej_rsp_valid       (ej_rsp_valid),
    .ej_rsp_flit        (ej_rsp_flit),
    .ej_rsp_tail        (ej_rsp_tail),
    .issue_valid        (issue_valid),
    .issue_route        (issue_route),
    .vc0_idle           (vc0_idle),
    .completion_hold    (completion_hold)
  );

  target_service u_target_service (
    .clk                (clk),
    .reset_n            (reset_n),
    .scan_en            (scan_en),
    .cfg_key            (cfg_key),
    .ej_req_valid       (ej_req_valid),
    .ej_req_ready       (ej_req_ready),
    .ej_req_flit        (ej_req_flit),
    .ej_req_tail        (ej_req_tail),
    .reply_valid        (reply_valid),
    .reply_ready        (reply_ready),
    .reply_flit         (reply_flit),
    .reply_tail         (reply_tail),
    .ev_target_key      (ev_target_key),
    .tgt_mem_valid      (tgt_mem_valid),
    .tgt_mem_ready      (tgt_mem_ready),
    .tgt_mem_write      (tgt_mem_write),
    .tgt_mem_lock       (tgt_mem_lock),
    .tgt_mem_addr       (tgt_mem_addr),
    .tgt_mem_wdata      (tgt_mem_wdata),
    .tgt_mem_rvalid     (tgt_mem_rvalid),
    .tgt_mem_rdata      (tgt_mem_rdata),
    .tgt_mem_taken      (tgt_mem_taken)
  );

  memory_port u_memory_port (
    .clk                (clk),
    .reset_n            (reset_n),
    .scan_en            (scan_en),
    .mc_req_valid       (mc_req_valid),
    .mc_req_ready       (mc_req_ready),
    .mc_req_write       (mc_req_write),
    .mc_req_addr        (mc_req_addr),
    .mc_req_wdata       (mc_req_wdata),
    .mc_rd_valid        (mc_rd_valid),
    .mc_rd_ready        (mc_rd_ready),
    .mc_rd_data         (mc_rd_data),
    .bte_mem_valid      (bte_mem_valid),
    .bte_mem_ready      (bte_mem_ready),
    .bte_mem_addr       (bte_mem_addr),
    .bte_mem_rvalid     (bte_mem_rvalid),
    .bte_mem_rdata      (bte_mem_rdata),
    .tgt_mem_valid      (tgt_mem_valid),
    .tgt_mem_ready      (tgt_mem_ready),
    .tgt_mem_write      (tgt_mem_write),
    .tgt_mem_lock       (tgt_mem_lock),
    .tgt_mem_addr       (tgt_mem_addr),
    .tgt_mem_wdata      (tgt_mem_wdata),
    .tgt_mem_rvalid     (tgt_mem_rvalid),
    .tgt_mem_rdata      (tgt_mem_rdata),
    .tgt_mem_taken      (tgt_mem_taken)
  );

  block_engine u_block_engine (
    .clk                (clk),
    .reset_n            (reset_n),
    .scan_en            (scan_en),
    .cfg_route          (cfg_route),
    .engine_open        (engine_open),
    .fence_global_hold  (fence_global_hold),
    .desc_cfg_valid     (desc_cfg_valid),
    .desc_cfg_write     (desc_cfg_write),
    .desc_cfg_index     (desc_cfg_index),
    .desc_cfg_word      (desc_cfg_word),
    .desc_cfg_wdata     (desc_cfg_wdata),
    .desc_cfg_done      (desc_cfg_done),
    .desc_cfg_rdata     (desc_cfg_rdata),
    .bte_start          (bte_start),
    .bte_start_index    (bte_start_index),
    .bte_busy           (bte_busy),
    .bte_current        (bte_current),
    .bte_end            (bte_end),
    .bte_end_index      (bte_end_index),
    .bte_end_irq        (bte_end_irq),
    .bte_error          (bte_error),
    .lookup_valid       (lookup_valid),
    .lookup_ready       (lookup_ready),
    .lookup_node        (lookup_node),
    .lookup_done        (lookup_done),
    .lookup_entry_valid (lookup_entry_valid),
    .lookup_route       (lookup_route),
    .lookup_key         (lookup_key),
    .lookup_base        (lookup_base),
    .lookup_size        (lookup_size),
    .bte_mem_valid      (bte_mem_valid),
    .bte_mem_ready      (bte_mem_ready),
    .bte_mem_addr       (bte_mem_addr),
    .bte_mem_rvalid     (bte_mem_rvalid),
    .bte_mem_rdata      (bte_mem_rdata),
    .bte_valid          (bte_valid),
    .bte_ready          (bte_ready),
    .bte_flit           (bte_flit),
    .bte_tail           (bte_tail)
  );

endmodule
