{
  "top": "ibist_top",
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
    "rtl/tile/ibist_tile.sv",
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
    "rtl/top/top_regs.sv",
    "rtl/top/tile_relay.sv",
    "rtl/top/ibist_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.714,
      "target_ns": 0.714
    },
    {
      "port": "test_clk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "test_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ibist_tb",
    "files": [
      "tb/ibist_tb_stitch.sv",
      "tb/ibist_tb.sv"
    ],
    "inc": [],
    "data": [
      "tb/vectors"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=classes",
      "+test=freeze",
      "+test=arm_start,abort_rearm +seed=3",
      "+test=fail_log,log_saturation +seed=5",
      "+test=repair_map",
      "+test=bist",
      "+test=packets,bist_fault +seed=7 +map_fault_addr=93 +map_fault_bit=77 +map_fault_value=1 +log_fault_addr=200 +log_fault_bit=40 +log_fault_value=0",
      "+test=reset_start,resets +seed=11 +verilator+rand+reset+2 +verilator+seed+11",
      "+test=shift,shift_phases +seed=13",
      "+test=markers",
      "+test=sweep"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/ibist_model.py",
  "macros": [
    "ibist_tile",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/top_func.sdc"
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
