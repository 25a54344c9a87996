{
  "top": "kootenay_srs",
  "files": [
    "rtl/srs_bank.sv",
    "rtl/srs_bank_array.sv",
    "rtl/srs_butterfly.sv",
    "rtl/srs_carry_save_multiplier.sv",
    "rtl/srs_clock_gate.sv",
    "rtl/srs_cordic.sv",
    "rtl/srs_engine.sv",
    "rtl/srs_engine_address.sv",
    "rtl/srs_estimator.sv",
    "rtl/srs_ingest.sv",
    "rtl/srs_phasor_rom.sv",
    "rtl/srs_read_crossbar.sv",
    "rtl/srs_regs.sv",
    "rtl/srs_report_fifo.sv",
    "rtl/srs_reset_sync.sv",
    "rtl/srs_ring_node.sv",
    "rtl/srs_seq_ram.sv",
    "rtl/srs_sequencer.sv",
    "rtl/srs_sync.sv",
    "rtl/srs_twiddle_rom.sv",
    "rtl/srs_ue_port.sv",
    "rtl/srs_ue_ram.sv",
    "rtl/srs_window.sv",
    "rtl/srs_window_taps.sv",
    "rtl/srs_write_crossbar.sv",
    "rtl/kootenay_srs.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.904,
      "target_ns": 0.904
    },
    {
      "port": "ring_clk",
      "period_ns": 10,
      "target_ns": 10
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "kootenay_srs_tb",
    "files": [
      "tb/kootenay_srs_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 30,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=backpressure",
      "+test=core_reset",
      "+test=core_reset_short",
      "+test=ring_reset",
      "+test=ring_meetings",
      "+test=order_errors",
      "+test=fullscale",
      "+test=zeros",
      "+test=r1_gain",
      "+test=r2_leak",
      "+test=exact"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/srs_model.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
