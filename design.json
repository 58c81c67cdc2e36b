{
  "top": "kkr",
  "files": [
    "rtl/kkr_pkg.sv",
    "rtl/kkr.sv",
    "rtl/kkr_apb.sv",
    "rtl/kkr_bank.sv",
    "rtl/kkr_cexp.sv",
    "rtl/kkr_cosine_rom.sv",
    "rtl/kkr_exp2_rom.sv",
    "rtl/kkr_fmt.sv",
    "rtl/kkr_icg.sv",
    "rtl/kkr_intake.sv",
    "rtl/kkr_lane.sv",
    "rtl/kkr_pack.sv",
    "rtl/kkr_regs.sv",
    "rtl/kkr_rot.sv",
    "rtl/kkr_rst_sync.sv",
    "rtl/kkr_select.sv",
    "rtl/kkr_seq.sv",
    "rtl/kkr_sine_rom.sv",
    "rtl/kkr_sram.sv",
    "rtl/kkr_sync.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "pclk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "kkr_tb",
    "files": [
      "tb/kkr_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=frame +case=cell +seed=11",
      "+test=frame +case=noise +seed=12",
      "+test=frame +case=extreme +seed=13",
      "+test=frame +case=point +seed=14",
      "+test=workload +case=cell +seed=1",
      "+test=faults +seed=2",
      "+test=reset_core +seed=3",
      "+test=reset_apb +seed=4",
      "+test=reset_sweep +seed=5",
      "+test=reset_sweep +seed=6",
      "+test=reset_random +seed=7",
      "+test=reset_random +seed=8"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/kkr_model.py",
  "macros": [
    "fakeram7_256x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/kkr_func.sdc"
    ]
  },
  "goal": {
    "figure": "frame_latency_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
