{
  "top": "rs_tile",
  "files": [
    "rtl/rs_gf_pkg.sv",
    "rtl/clk_gate.sv",
    "rtl/rs_syndrome.sv",
    "rtl/rs_key_equation.sv",
    "rtl/rs_root_search.sv",
    "rtl/rs_magnitude.sv",
    "rtl/rs_correct.sv",
    "rtl/rs_event_queue.sv",
    "rtl/rs_tile.sv"
  ],
  "inc": [],
  "clocks": [{"port": "core_clk", "period_ns": 1.0, "target_ns": 1.0}],
  "reset": {"port": "reset_n", "active": "low", "sync": true},
  "bench": {
    "top": "rs_tile_tb",
    "files": ["tb/rs_tile_tb.sv"],
    "inc": [],
    "data": ["tests/cases/tile"],
    "seconds": 20,
    "timescale": "1ns/1ps",
    "plusargs": ["+test=classes", "+test=backpressure", "+test=reset", "+test=correct_off", "+test=sustained"]
  },
  "spec": "doc/interface.rst",
  "model": "model/rs_code.py",
  "macros": [],
  "platform": "asap7",
  "flow": {"config": "flow/rs_tile/config.mk", "sdc": ["constraints/rs_tile_func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
