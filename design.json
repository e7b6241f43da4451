{
  "top": "gaur_bte",
  "files": [
    "rtl/gaur_bte_pkg.sv",
    "rtl/sram_1p_256x32.sv",
    "rtl/sram_1p_64x64.sv",
    "rtl/sram_2p_256x32.sv",
    "rtl/sram_2p_256x16.sv",
    "rtl/clock_gate.sv",
    "rtl/reset_sync.sv",
    "rtl/config_regs.sv",
    "rtl/request_mapper.sv",
    "rtl/store_coalescer.sv",
    "rtl/remote_load_path.sv",
    "rtl/count_bank.sv",
    "rtl/count_table.sv",
    "rtl/network_interface.sv",
    "rtl/receive_staging.sv",
    "rtl/target_service.sv",
    "rtl/memory_port.sv",
    "rtl/descriptor_store.sv",
    "rtl/read_address_generator.sv",
    "rtl/send_staging.sv",
    "rtl/block_engine.sv",
    "rtl/gaur_bte.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 7.14, "target_ns": 7.14}],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "bench": {
    "top": "gaur_bte_tb",
    "files": ["tb/gaur_bte_tb_pkg.sv", "tb/tb_memory.sv", "tb/tb_bridge.sv", "tb/tb_network.sv", "tb/gaur_bte_tb.sv"],
    "inc": ["tb"],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=fence,count_stream +seed=2",
      "+test=coalesce +seed=3",
      "+test=target +seed=4",
      "+test=config +seed=5",
      "+test=reset +seed=6 +verilator+rand+reset+2",
      "+test=timeout +seed=7",
      "+test=stress +seed=8",
      "+test=stress +seed=9",
      "+test=reset +seed=10",
      "+test=stress +seed=11 +verilator+rand+reset+2",
      "+test=descriptor_chain,flush_idle,count_read,slot_reuse,count_issue_burst,count_completion_burst,fence_row_read,target +seed=12"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/gaur_bte_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x16_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_block_interval_cycles", "claimed": 9.0},
  "lineage": {"kind": "own", "documents": []}
}
