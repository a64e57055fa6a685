{
  "top": "rx_module",
  "files": [
    "rtl/common/rxdk_sync.sv",
    "rtl/common/rxdk_reset_sync.sv",
    "rtl/common/rxdk_clock_mux.sv",
    "rtl/common/rxdk_regfile_128x64.sv",
    "rtl/common/rxdk_mbist_engine.sv",
    "rtl/rx_module/rx_frame_control.sv",
    "rtl/rx_module/rx_input_capture.sv",
    "rtl/rx_module/rx_lane_gearbox.sv",
    "rtl/rx_module/rx_valid_detector.sv",
    "rtl/rx_module/rx_write_control.sv",
    "rtl/rx_module/rx_module.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "rx_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rx_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "core_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rxdk_tb",
    "files": [
      "rtl/common/rxdk_ram_64x256.sv",
      "rtl/top/rxdk_align_control.sv",
      "rtl/top/rxdk_capture_control.sv",
      "rtl/top/rxdk_config.sv",
      "rtl/top/rxdk_mbist_control.sv",
      "rtl/top/rxdk_module_sync.sv",
      "rtl/top/rxdk_output_slice.sv",
      "rtl/top/rxdk_read_stage.sv",
      "rtl/top/rxdk_release_control.sv",
      "rtl/top/rxdk_tap.sv",
      "rtl/top/rxdk_top.sv",
      "model/rxdk_model_pkg.sv",
      "tb/rxdk_tb_pkg.sv",
      "tb/rxdk_bench_if.sv",
      "tb/rxdk_cfg_if.sv",
      "tb/rxdk_tap_if.sv",
      "tb/rxdk_agents_pkg.sv",
      "tb/rxdk_bench_pkg.sv",
      "tb/rxdk_tests_pkg.sv",
      "tb/rxdk_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_module_0",
    "plusargs": [
      "+test=workload",
      "+test=bursts",
      "+test=skew",
      "+test=resets",
      "+test=errors",
      "+test=config",
      "+test=mbist",
      "+test=mbist_stuck +stuck_bit=u_module_2.u_ram_5.u_macro:17,u_capture_ram_6.u_macro:200",
      "+test=mbist_traffic",
      "+test=mbist_sweep",
      "+test=tap",
      "+test=realign_race"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "model/rxdk_model_pkg.sv",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "sdc/rx_module/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_flits_per_cycle",
    "claimed": 1.0
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
