{
  "top": "imd4_lane",
  "files": [
    "rtl/imd_pkg.sv",
    "rtl/imd_cic.sv",
    "rtl/imd_clock_gate.sv",
    "rtl/imd_coef_rom.sv",
    "rtl/imd_det_log2.sv",
    "rtl/imd_detector.sv",
    "rtl/imd_fifo.sv",
    "rtl/imd_lane.sv",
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
  "spec": "doc/spec.rst",
  "model": "model/imd_model.py",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
