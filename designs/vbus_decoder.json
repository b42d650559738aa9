{
  "top": "vbus_decoder",
  "files": [
    "rtl/rs_gf_pkg.sv",
    "rtl/clk_gate.sv",
    "rtl/rs_syndrome.sv",
    "rtl/rs_key_equation.sv",
    "rtl/rs_root_search.sv",
    "rtl/rs_magnitude.sv",
    "rtl/rs_correct.sv",
    "rtl/rs_event_queue.sv",
    "rtl/rs_tile.sv",
    "rtl/cdc_sync.sv",
    "rtl/reset_sync.sv",
    "rtl/async_fifo.sv",
    "rtl/cnt_ram.sv",
    "rtl/log_ram.sv",
    "rtl/vbus_feeder.sv",
    "rtl/event_slice.sv",
    "rtl/cnt_update.sv",
    "rtl/log_writer.sv",
    "rtl/cfg_unit.sv",
    "rtl/mgmt_link.sv",
    "rtl/vbus_decoder.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "mgmt_clk", "period_ns": 2.0, "target_ns": 2.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "mgmt_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "vbus_decoder_tb",
    "files": ["macros/fakeregfile_128x64.v", "macros/fakeram_256x64.v", "tb/vbus_decoder_tb.sv"],
    "inc": [],
    "data": ["tests/cases/top"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": ["+test=workload", "+test=clean", "+test=fault_reads", "+test=reset_core", "+test=reset_mgmt", "+test=reset_both", "+test=after_reset", "+test=log", "+test=overflow", "+test=unaligned", "+test=clear", "+test=regs"]
  },
  "spec": "doc/interface.rst",
  "model": "model/vbus_model.py",
  "macros": ["rs_tile", "fakeregfile_128x64", "fakeram_256x64"],
  "platform": "asap7",
  "flow": {"config": "flow/vbus_decoder/config.mk", "sdc": ["constraints/vbus_decoder_func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
