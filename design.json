{
  "top": "swath_bp",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/synchronizer.sv",
    "rtl/reset_synchronizer.sv",
    "rtl/sram_512x32.sv",
    "rtl/sram_256x32.sv",
    "rtl/clock_reset.sv",
    "rtl/stave_ingest.sv",
    "rtl/filter_lane.sv",
    "rtl/matched_filter.sv",
    "rtl/phase_generator.sv",
    "rtl/beam_lane.sv",
    "rtl/beam_crossbar.sv",
    "rtl/beamformer.sv",
    "rtl/swath_merger.sv",
    "rtl/ping_sequencer.sv",
    "rtl/ahb_regs.sv",
    "rtl/swath_bp.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_bp", "period_ns": 12.121, "target_ns": 12.121},
    {"port": "HCLK", "period_ns": 20.0, "target_ns": 20.0},
    {"port": "scan_clk", "period_ns": null, "target_ns": 40.0}
  ],
  "reset": {"port": "rst_bp_n", "active": "low", "sync": false},
  "more_resets": [{"port": "HRESETn", "active": "low", "sync": false}],
  "bench": {
    "top": "swath_bp_tb",
    "files": ["tb/ahb_lite_monitor.sv", "tb/clock_pulse_monitor.sv", "tb/swath_bp_tb.sv"],
    "inc": ["tb/sample_sent_checks.svh", "tb/output_stall_checks.svh"],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=backpressure +seed=1",
      "+test=backpressure +case=workload +seed=2",
      "+test=core_reset",
      "+test=bus_reset",
      "+test=page_switch",
      "+test=ping_history",
      "+test=lost_stave",
      "+test=coeff_in_reset",
      "+test=clock_pulses +verilator+rand+reset+2 +verilator+seed+7",
      "+test=bus_errors",
      "+test=core_reset +verilator+rand+reset+2 +verilator+seed+3"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/swath_model.py",
  "macros": ["sky130_sram_2kbyte_1rw1r_32x512_8", "sky130_sram_1kbyte_1rw1r_32x256_8"],
  "platform": "sky130hd",
  "flow": {"config": "flow/settings.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_swath_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
