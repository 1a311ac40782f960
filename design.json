{
  "top": "pucch_rx",
  "files": [
    "rtl/pucch_rx_pkg.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_256x64.sv",
    "rtl/base_seq_rom.sv",
    "rtl/phasor_gen.sv",
    "rtl/lane.sv",
    "rtl/gather.sv",
    "rtl/estimator.sv",
    "rtl/ingest.sv",
    "rtl/snd_ingest.sv",
    "rtl/detector.sv",
    "rtl/rpt_fifo.sv",
    "rtl/sequencer.sv",
    "rtl/ue_list.sv",
    "rtl/ring.sv",
    "rtl/pucch_rx.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 0.941, "target_ns": 0.941},
    {"port": "clk_ring", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [{"port": "rst_ring_n", "active": "low", "sync": false}],
  "bench": {
    "top": "pucch_rx_tb",
    "files": ["tb/pucch_rx_port_check.sv", "tb/pucch_rx_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=directed",
      "+test=backpressure",
      "+test=backpressure +seed=2",
      "+test=full_list",
      "+test=decisions",
      "+test=shared_shift",
      "+test=srs_timing",
      "+test=ring_update",
      "+test=reset_core",
      "+test=reset_ring",
      "+test=reset_both",
      "+test=workload"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/pucch_model.py",
  "macros": ["fakeram_256x64"],
  "platform": "asap7",
  "flow": {"config": "flow/settings.tcl", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "ue_symbol_cycles", "claimed": 24},
  "lineage": {"kind": "own", "documents": []}
}
