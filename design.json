{
  "top": "pdec",
  "files": ["rtl/*.sv"],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "hclk", "period_ns": 2.5, "target_ns": 2.5}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "hresetn", "active": "low", "sync": false}],
  "bench": {
    "top": "pdec_tb",
    "files": ["tb/pdec_tb_pkg.sv", "tb/pdec_tb_model.sv", "tb/pdec_tb_streams.sv", "tb/pdec_tb_ahb_master.sv", "tb/pdec_tb_ahb_checker.sv",
              "tb/pdec_tb_axis_checker.sv", "tb/pdec_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 30,
    "plusargs": ["+test=sc_sweep", "+test=list", "+test=workload", "+test=latency", "+test=corner", "+test=malformed",
                 "+test=backpressure", "+test=ahb", "+test=ladder", "+test=reset_decoder", "+test=reset_fabric",
                 "+test=reset_both"],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/pdec_model.py",
  "macros": ["fakeregfile_64x64", "fakeregfile_128x64", "fakeram7_256x32"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/pdec_func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
