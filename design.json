{
  "top": "dsic",
  "files": [
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_256x32.sv",
    "rtl/sram_256x128.sv",
    "rtl/coef_bank.sv",
    "rtl/reg_bridge.sv",
    "rtl/reg_file.sv",
    "rtl/ref_align.sv",
    "rtl/basis_gen.sv",
    "rtl/tap_line.sv",
    "rtl/mac_lane.sv",
    "rtl/rx_path.sv",
    "rtl/lms_update.sv",
    "rtl/train_capture.sv",
    "rtl/gram_engine.sv",
    "rtl/rsqrt_unit.sv",
    "rtl/chol_solver.sv",
    "rtl/dsic.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 0.833, "target_ns": 0.833},
    {"port": "clk_reg", "period_ns": 4.0, "target_ns": 4.0}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [{"port": "rst_reg_n", "active": "low", "sync": false}],
  "bench": {
    "top": "dsic_tb",
    "files": ["tb/dsic_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": ["+test=workload",
                 "+test=leads",
                 "+test=overrun",
                 "+test=fullscale +verilator+rand+reset+2 +verilator+seed+5",
                 "+test=singular",
                 "+test=capture",
                 "+test=readback",
                 "+test=resets +verilator+rand+reset+2 +verilator+seed+9",
                 "+test=registers",
                 "+test=lostmark",
                 "+test=crossing",
                 "+test=shadow"]
  },
  "spec": "doc/specification.rst",
  "model": "model/dsic_model.py",
  "macros": ["fakeram7_256x32", "fakeregfile_32x46", "fakeram_256x128"],
  "platform": "asap7",
  "flow": {"config": "flow/settings.tcl", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
