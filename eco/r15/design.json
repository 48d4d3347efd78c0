{
  "top": "imd_top",
  "files": [
    "build/imd_r15/src/rtl/imd_pkg.sv",
    "build/imd_r15/src/rtl/imd_bcast.sv",
    "build/imd_r15/src/rtl/imd_bus.sv",
    "build/imd_r15/src/rtl/imd_cic.sv",
    "build/imd_r15/src/rtl/imd_clock_gate.sv",
    "build/imd_r15/src/rtl/imd_coef_rom.sv",
    "build/imd_r15/src/rtl/imd_det_log2.sv",
    "build/imd_r15/src/rtl/imd_detector.sv",
    "build/imd_r15/src/rtl/imd_fifo.sv",
    "build/imd_r15/src/rtl/imd_lane.sv",
    "build/imd_r15/src/rtl/imd_mac.sv",
    "build/imd_r15/src/rtl/imd_mac_datapath.sv",
    "build/imd_r15/src/rtl/imd_mac_sequencer.sv",
    "build/imd_r15/src/rtl/imd_mixer.sv",
    "build/imd_r15/src/rtl/imd_mult.sv",
    "build/imd_r15/src/rtl/imd_nco.sv",
    "build/imd_r15/src/rtl/imd_nco_rom.sv",
    "build/imd_r15/src/rtl/imd_regfile.sv",
    "build/imd_r15/src/rtl/imd_reset_sync.sv",
    "build/imd_r15/src/rtl/imd_ring_node.sv",
    "build/imd_r15/src/rtl/imd_scan_out.sv",
    "build/imd_r15/src/rtl/imd_seq.sv",
    "build/imd_r15/src/rtl/imd_sram_256x64.sv",
    "build/imd_r15/src/rtl/imd_sync.sv",
    "build/imd_r15/src/rtl/imd_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "bus_clk",
      "period_ns": 1.01725,
      "target_ns": 1.01725
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "imd_tb",
    "files": [
      "build/imd_r15/src/tb/imd_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=registers",
      "+test=burst",
      "+test=swap",
      "+test=lane_enable",
      "+test=resets +seed=1",
      "+test=resets +seed=2",
      "+test=reset_sweep",
      "+test=close_frames",
      "+test=full_bin",
      "+test=overload",
      "+test=access_error"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/imd_model.py",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/imd_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_band_msps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
