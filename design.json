{
  "top": "rfc_top",
  "files": [
    "rtl/rfc_pkg.sv",
    "rtl/lib/rfc_clock_gate.sv",
    "rtl/lib/rfc_reset_sync.sv",
    "rtl/lib/rfc_sram_128x64.sv",
    "rtl/lib/rfc_sram_256x64.sv",
    "rtl/lib/rfc_sync_2ff.sv",
    "rtl/lane/rfc_candidate.sv",
    "rtl/lane/rfc_candidate_select.sv",
    "rtl/lane/rfc_compressor.sv",
    "rtl/lane/rfc_decompressor.sv",
    "rtl/lane/rfc_lane.sv",
    "rtl/lane/rfc_pattern_match.sv",
    "rtl/lane/rfc_staging.sv",
    "rtl/lane/rfc_tile_buffer.sv",
    "rtl/top/rfc_ahb_regs.sv",
    "rtl/top/rfc_cdc_receiver.sv",
    "rtl/top/rfc_cdc_sender.sv",
    "rtl/top/rfc_core_config.sv",
    "rtl/top/rfc_distributor.sv",
    "rtl/top/rfc_fifo.sv",
    "rtl/top/rfc_lane_slice.sv",
    "rtl/top/rfc_row_address.sv",
    "rtl/top/rfc_skid_buffer.sv",
    "rtl/top/rfc_tile_manager.sv",
    "rtl/top/rfc_top.sv",
    "rtl/top/rfc_write_engine.sv"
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
      "model/rfc_model_pkg.sv",
      "tb/rfc_ahb_master.sv",
      "tb/rfc_axi_memory.sv",
      "tb/rfc_dbk_source.sv",
      "tb/rfc_mc_checker.sv",
      "tb/rfc_write_checker.sv",
      "tb/rfc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=gaps +seed=2",
      "+test=rows +seed=3",
      "+test=tiles +seed=4",
      "+test=errors +seed=5",
      "+test=config +seed=6",
      "+test=rst_core +seed=7",
      "+test=rst_fabric +seed=8",
      "+test=rst_both +seed=9",
      "+test=xfer_sweep +seed=10",
      "+test=gaps +seed=11",
      "+test=tiles +seed=12"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/rfc_model_pkg.sv",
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