{
  "top": "wau_top",
  "files": [
    "rtl/wau_pkg.sv",
    "rtl/wau_bank_arbiter.sv",
    "rtl/wau_bitmap_ram.sv",
    "rtl/wau_clock_gate.sv",
    "rtl/wau_config.sv",
    "rtl/wau_crossbar.sv",
    "rtl/wau_dispatcher.sv",
    "rtl/wau_drain.sv",
    "rtl/wau_gate_control.sv",
    "rtl/wau_issuer.sv",
    "rtl/wau_mask_unit.sv",
    "rtl/wau_normalizer.sv",
    "rtl/wau_partition.sv",
    "rtl/wau_query_station.sv",
    "rtl/wau_scatter.sv",
    "rtl/wau_slice.sv",
    "rtl/wau_slice_accumulator.sv",
    "rtl/wau_slice_compressor.sv",
    "rtl/wau_slice_queue.sv",
    "rtl/wau_slice_score.sv",
    "rtl/wau_slice_weight.sv",
    "rtl/wau_sram_256x128.sv",
    "rtl/wau_sync.sv",
    "rtl/wau_tile_control.sv",
    "rtl/wau_token_station.sv",
    "rtl/wau_top.sv",
    "rtl/wau_window_columns.sv",
    "rtl/wau_window_generator.sv",
    "rtl/wau_window_rows.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "cfg_clk",
      "period_ns": 1.886,
      "target_ns": 1.886
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "wau_tb",
    "files": [
      "tb/wau_tb_pkg.sv",
      "tb/wau_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=edges",
      "+test=empty",
      "+test=tiles",
      "+test=backpressure +seed=1",
      "+test=reset +verilator+rand+reset+2 +verilator+seed+11",
      "+test=idle +verilator+rand+reset+2 +verilator+seed+5",
      "+test=normalizer",
      "+test=scale",
      "+test=registers",
      "+test=queue",
      "+test=gate_rates"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "model/wau_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_64x64",
    "wau_partition"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/wau_top/config.mk",
    "sdc": [
      "constraints/wau_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "sustained_share_of_peak",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
