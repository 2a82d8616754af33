{
  "top": "sru",
  "files": [
    "build/frame_count/src/rtl/sru_sync.sv",
    "build/frame_count/src/rtl/sru_rst_sync.sv",
    "build/frame_count/src/rtl/sru_cg.sv",
    "build/frame_count/src/rtl/sru_sram_256x32.sv",
    "build/frame_count/src/rtl/sru_sram_256x64.sv",
    "build/frame_count/src/rtl/sru_sram_256x128.sv",
    "build/frame_count/src/rtl/sru_linebuf.sv",
    "build/frame_count/src/rtl/sru_window.sv",
    "build/frame_count/src/rtl/sru_mac.sv",
    "build/frame_count/src/rtl/sru_act.sv",
    "build/frame_count/src/rtl/sru_layer.sv",
    "build/frame_count/src/rtl/sru_dec_station.sv",
    "build/frame_count/src/rtl/sru_axis_in.sv",
    "build/frame_count/src/rtl/sru_axis_out.sv",
    "build/frame_count/src/rtl/sru_coef.sv",
    "build/frame_count/src/rtl/sru_ctrl.sv",
    "build/frame_count/src/rtl/sru_cdc_req.sv",
    "build/frame_count/src/rtl/sru_apb.sv",
    "build/frame_count/src/rtl/sru.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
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
    "top": "sru_tb",
    "files": [
      "build/frame_count/src/tb/sru_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=stalls +seed=1",
      "+test=wide",
      "+test=borders",
      "+test=framing",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=apb_core_reset",
      "+test=coef_busy",
      "+test=regs",
      "+test=core_pulse",
      "+test=apb_hold"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/frame_count/src/model/sru_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc",
      "constraints/shift.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}