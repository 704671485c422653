{
  "top": "trb_top",
  "files": [
    "rtl/trb_pkg.sv",
    "rtl/trb_clock_gate.sv",
    "rtl/trb_sram_128x64.sv",
    "rtl/trb_capture.sv",
    "rtl/trb_pilot_buffer.sv",
    "rtl/trb_pilot_gen.sv",
    "rtl/trb_correlator.sv",
    "rtl/trb_peak_fit.sv",
    "rtl/trb_interpolator.sv",
    "rtl/trb_part_config.sv",
    "rtl/trb_part.sv",
    "rtl/trb_sync.sv",
    "rtl/trb_reset.sv",
    "rtl/trb_rf_32x46.sv",
    "rtl/trb_input_stage.sv",
    "rtl/trb_config.sv",
    "rtl/trb_acquisition.sv",
    "rtl/trb_loop.sv",
    "rtl/trb_deskew.sv",
    "rtl/trb_status.sv",
    "rtl/trb_output_stage.sv",
    "rtl/trb_tune.sv",
    "rtl/trb_top.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.9412, "target_ns": 0.9412},
    {"port": "refclk", "period_ns": 6.4, "target_ns": 6.4}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "ref_rst_n", "active": "low", "sync": false}
  ],
  "macros": ["trb_part", "fakeram7_128x64", "fakeregfile_32x46"],
  "bench": {
    "top": "trb_tb",
    "files": ["model/trb_model.sv", "tb/trb_tb_pkg.sv", "tb/trb_tb.sv"],
    "inc": [],
    "timescale": "1ns/1ps",
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=acquire",
      "+test=skews",
      "+test=config",
      "+test=edges",
      "+test=deskew",
      "+test=reset_clk",
      "+test=reset_ref",
      "+test=fit",
      "+test=fit +seed=2",
      "+test=fit +seed=3",
      "+test=fit +seed=4 +lanes=03"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/trb_model.sv",
  "platform": "asap7",
  "flow": null,
  "goal": null,
  "lineage": {"kind": "own", "documents": ["Synchronization Scheme for Low Duty Cycle UWB Impulse Radio Receiver, Section III"]}
}
