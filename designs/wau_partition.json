{
  "top": "wau_partition",
  "files": [
    "rtl/wau_pkg.sv",
    "rtl/wau_clock_gate.sv",
    "rtl/wau_normalizer.sv",
    "rtl/wau_partition.sv",
    "rtl/wau_slice.sv",
    "rtl/wau_slice_accumulator.sv",
    "rtl/wau_slice_compressor.sv",
    "rtl/wau_slice_queue.sv",
    "rtl/wau_slice_score.sv",
    "rtl/wau_slice_weight.sv",
    "rtl/wau_sram_256x128.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "wau_tb",
    "files": [
      "rtl/wau_pkg.sv",
      "rtl/wau_bank_arbiter.sv",
      "rtl/wau_bitmap_ram.sv",
      "rtl/wau_config.sv",
      "rtl/wau_crossbar.sv",
      "rtl/wau_dispatcher.sv",
      "rtl/wau_drain.sv",
      "rtl/wau_gate_control.sv",
      "rtl/wau_issuer.sv",
      "rtl/wau_mask_unit.sv",
      "rtl/wau_query_station.sv",
      "rtl/wau_scatter.sv",
      "rtl/wau_sync.sv",
      "rtl/wau_tile_control.sv",
      "rtl/wau_token_station.sv",
      "rtl/wau_top.sv",
      "rtl/wau_window_columns.sv",
      "rtl/wau_window_generator.sv",
      "rtl/wau_window_rows.sv",
      "tb/wau_tb_pkg.sv",
      "tb/wau_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_partition_nw",
    "plusargs": [
      "+test=workload",
      "+test=edges",
      "+test=empty",
      "+test=tiles",
      "+test=backpressure +seed=1",
      "+test=backpressure +seed=2",
      "+test=reset +verilator+rand+reset+2 +verilator+seed+11",
      "+test=idle +verilator+rand+reset+2 +verilator+seed+5",
      "+test=normalizer",
      "+test=scale",
      "+test=registers",
      "+test=queue"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "model/wau_model.py",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/wau_partition/config.mk",
    "sdc": [
      "constraints/wau_partition.func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
