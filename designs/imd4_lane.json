{
  "top": "imd4_lane",
  "files": [
    "rtl/imd_pkg.sv",
    "rtl/imd_cic.sv",
    "rtl/imd_clock_gate.sv",
    "rtl/imd_coef_rom.sv",
    "rtl/imd_det_log2.sv",
    "build/imd_r15/src/rtl/imd_detector.sv",
    "rtl/imd_fifo.sv",
    "build/imd_r15/src/rtl/imd_lane.sv",
    "rtl/imd_mac.sv",
    "rtl/imd_mac_datapath.sv",
    "rtl/imd_mac_sequencer.sv",
    "rtl/imd_mixer.sv",
    "rtl/imd_mult.sv",
    "rtl/imd_nco.sv",
    "rtl/imd_nco_rom.sv",
    "rtl/imd_sram_256x64.sv",
    "rtl/imd4_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "imd_tb",
    "files": [
      "rtl/imd4_pkg.sv",
      "rtl/imd_bus.sv",
      "rtl/imd_reset_sync.sv",
      "rtl/imd_ring_node.sv",
      "rtl/imd_scan_out.sv",
      "rtl/imd_seq.sv",
      "rtl/imd_sync.sv",
      "rtl/imd4_bcast.sv",
      "rtl/imd4_revision.sv",
      "rtl/imd4_lane_config.sv",
      "rtl/imd4_regfile.sv",
      "rtl/imd4_top.sv",
      "build/imd4/src/tb/imd_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases4"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "instance": "dut.g_lane[0].u_lane",
    "plusargs": [
      "+test=workload",
      "+test=registers",
      "+test=burst",
      "+test=swap",
      "+test=lane_enable",
      "+test=resets +seed=1",
      "+test=resets +seed=2",
      "+test=close_frames",
      "+test=full_bin",
      "+test=overload",
      "+test=access_error",
      "+test=frame_readout"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/imd_model.py",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/imd4_lane/lane.mk",
    "sdc": [
      "constraints/imd4_lane_func.sdc"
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
