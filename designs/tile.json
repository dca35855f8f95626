{
  "top": "ibist_tile",
  "files": [
    "rtl/common/ibist_pkg.sv",
    "rtl/common/clock_buffer.sv",
    "rtl/common/clock_gate.sv",
    "rtl/common/clock_inverter.sv",
    "rtl/common/clock_mux.sv",
    "rtl/common/sync_cell.sv",
    "rtl/tile/compare.sv",
    "rtl/tile/expected_gen.sv",
    "rtl/tile/fail_record.sv",
    "rtl/tile/fail_reduce.sv",
    "rtl/tile/marker_detect.sv",
    "rtl/tile/pattern_gen.sv",
    "rtl/tile/tile_regs.sv",
    "rtl/tile/tile_seq.sv",
    "rtl/tile/ibist_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.714,
      "target_ns": 0.714
    }
  ],
  "reset": {
    "port": "rst",
    "active": "high",
    "sync": true
  },
  "bench": {
    "top": "ibist_tb",
    "files": [
      "tb/models/fakeram7_128x64.v",
      "rtl/top/cfg_link.sv",
      "rtl/top/clock_ctrl.sv",
      "rtl/top/fail_log_writer.sv",
      "rtl/top/freeze_ctrl.sv",
      "rtl/top/freeze_relay.sv",
      "rtl/top/mbist.sv",
      "rtl/top/repair_builder.sv",
      "rtl/top/request_engine.sv",
      "rtl/top/reset_sync.sv",
      "rtl/top/rsp_link.sv",
      "rtl/top/run_sequencer.sv",
      "rtl/top/sram_fail_log.sv",
      "rtl/top/sram_repair_map.sv",
      "rtl/top/tile_bus.sv",
      "rtl/top/tile_if.sv",
      "rtl/top/tile_relay.sv",
      "rtl/top/top_regs.sv",
      "rtl/top/ibist_top.sv",
      "tb/ibist_tb_stitch.sv",
      "tb/ibist_tb.sv"
    ],
    "inc": [],
    "data": [
      "tb/vectors"
    ],
    "seconds": 40,
    "instance": "dut.u_tile_0",
    "plusargs": [
      "+test=workload",
      "+test=classes",
      "+test=freeze",
      "+test=arm_start +seed=3",
      "+test=fail_log +seed=5",
      "+test=repair_map",
      "+test=bist",
      "+test=packets +seed=7",
      "+test=resets +seed=11 +verilator+rand+reset+2 +verilator+seed+11",
      "+test=shift +seed=13",
      "+test=markers",
      "+test=sweep"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/ibist_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/tile_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_tile_compare_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
