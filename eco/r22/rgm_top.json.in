{
  "top": "rgm_top",
  "files": [
    "@SRC@/rtl/rgm_clock_gate.sv",
    "@SRC@/rtl/rgm_lane_capture.sv",
    "@SRC@/rtl/rgm_lane_reorder.sv",
    "@SRC@/rtl/rgm_lane_weights.sv",
    "@SRC@/rtl/rgm_lane_ssb_mult.sv",
    "@SRC@/rtl/rgm_lane_merge.sv",
    "@SRC@/rtl/rgm_lane.sv",
    "@SRC@/rtl/rgm_sync.sv",
    "@SRC@/rtl/rgm_reset_bypass.sv",
    "@SRC@/rtl/rgm_reset_sync.sv",
    "@SRC@/rtl/rgm_clock_mux.sv",
    "@SRC@/rtl/rgm_clocks.sv",
    "@SRC@/rtl/rgm_sram_grid.sv",
    "@SRC@/rtl/rgm_sram_desc.sv",
    "@SRC@/rtl/rgm_sram_pbch.sv",
    "@SRC@/rtl/rgm_cplane.sv",
    "@SRC@/rtl/rgm_seq.sv",
    "@SRC@/rtl/rgm_ssb.sv",
    "@SRC@/rtl/rgm_regs.sv",
    "@SRC@/rtl/rgm_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.8138,
      "target_ns": 0.8138
    },
    {
      "port": "clk_fh",
      "period_ns": 2.56,
      "target_ns": 2.56
    },
    {
      "port": "clk_scan",
      "period_ns": null,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_fh_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rgm_tb",
    "files": [
      "@SRC@/tb/rgm_tb_pkg.sv",
      "@SRC@/tb/rgm_tb_axil.sv",
      "@SRC@/tb/rgm_tb_beamformer.sv",
      "@SRC@/tb/rgm_tb_cplane.sv",
      "@SRC@/tb/rgm_tb_checker.sv",
      "@SRC@/tb/rgm_tb_irq.sv",
      "@SRC@/tb/rgm_tb.sv"
    ],
    "inc": [],
    "data": [
      "@SRC@/tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +weight_sets=7 +cases=@SRC@/tests/cases/",
      "+test=resets +weight_sets=7 +cases=@SRC@/tests/cases/",
      "+test=cplane +weight_sets=7 +cases=@SRC@/tests/cases/",
      "+test=irq +weight_sets=7 +cases=@SRC@/tests/cases/",
      "+test=repeat +weight_sets=7 +cases=@SRC@/tests/cases/"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "@SRC@/model/rgm/merger.py",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_128x64",
    "fakeram7_128x64",
    "rgm_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "@SRC@/constraints/rgm_top.func.sdc",
      "@SRC@/constraints/rgm_top.shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_symbol_cycles",
    "claimed": 32768
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "3GPP TS 38.211 (NR physical channels and modulation)",
      "O-RAN control, user and synchronization plane specification"
    ]
  }
}
