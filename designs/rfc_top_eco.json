{
  "top": "rfc_top",
  "files": [
    "build/eco/src/rtl/rfc_pkg.sv",
    "build/eco/src/rtl/lib/rfc_clock_gate.sv",
    "build/eco/src/rtl/lib/rfc_reset_sync.sv",
    "build/eco/src/rtl/lib/rfc_sram_128x64.sv",
    "build/eco/src/rtl/lib/rfc_sram_256x64.sv",
    "build/eco/src/rtl/lib/rfc_sync_2ff.sv",
    "build/eco/src/rtl/lane/rfc_candidate.sv",
    "build/eco/src/rtl/lane/rfc_candidate_select.sv",
    "build/eco/src/rtl/lane/rfc_compressor.sv",
    "build/eco/src/rtl/lane/rfc_decompressor.sv",
    "build/eco/src/rtl/lane/rfc_lane.sv",
    "build/eco/src/rtl/lane/rfc_pattern_match.sv",
    "build/eco/src/rtl/lane/rfc_staging.sv",
    "build/eco/src/rtl/lane/rfc_tile_buffer.sv",
    "build/eco/src/rtl/top/rfc_ahb_regs.sv",
    "build/eco/src/rtl/top/rfc_cdc_receiver.sv",
    "build/eco/src/rtl/top/rfc_cdc_sender.sv",
    "build/eco/src/rtl/top/rfc_core_config.sv",
    "build/eco/src/rtl/top/rfc_distributor.sv",
    "build/eco/src/rtl/top/rfc_fifo.sv",
    "build/eco/src/rtl/top/rfc_lane_slice.sv",
    "build/eco/src/rtl/top/rfc_row_address.sv",
    "build/eco/src/rtl/top/rfc_skid_buffer.sv",
    "build/eco/src/rtl/top/rfc_tile_manager.sv",
    "build/eco/src/rtl/top/rfc_top.sv",
    "build/eco/src/rtl/top/rfc_write_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "hclk",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "rfc_tb",
    "files": [
      "build/eco/src/model/rfc_model_pkg.sv",
      "build/eco/src/tb/rfc_ahb_master.sv",
      "build/eco/src/tb/rfc_axi_memory.sv",
      "build/eco/src/tb/rfc_dbk_source.sv",
      "build/eco/src/tb/rfc_mc_checker.sv",
      "build/eco/src/tb/rfc_write_checker.sv",
      "build/eco/src/tb/rfc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1 +midpoint=1",
      "+test=gaps +seed=2 +midpoint=1",
      "+test=rows +seed=3 +midpoint=1",
      "+test=tiles +seed=4 +midpoint=1",
      "+test=errors +seed=5 +midpoint=1",
      "+test=config +seed=6 +midpoint=1",
      "+test=rst_core +seed=7 +midpoint=1",
      "+test=rst_fabric +seed=8 +midpoint=1",
      "+test=rst_both +seed=9 +midpoint=1",
      "+test=xfer_sweep +seed=10 +midpoint=1",
      "+test=midpoint_ends +seed=13",
      "+test=midpoint_switch +seed=14"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/eco/src/model/rfc_model_pkg.sv",
  "macros": [
    "rfc_lane",
    "fakeram_256x64",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/rfc_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_compress_blocks_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
