{
  "top": "cpa_bank",
  "files": [
    "rtl/cpa_pkg.sv",
    "rtl/cpa_clock_gate.sv",
    "rtl/cpa_sram_state.sv",
    "rtl/cpa_sram_line.sv",
    "rtl/cpa_bank_fifo.sv",
    "rtl/cpa_bank_queue.sv",
    "rtl/cpa_bank_entry.sv",
    "rtl/cpa_bank_line_data.sv",
    "rtl/cpa_bank_pipeline.sv",
    "rtl/cpa_bank.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "cpa_bank_tb",
    "files": [
      "tb/models/fakeram7_64x256.sv",
      "tb/models/fakeregfile_32x46.sv",
      "tb/models/ICGx1_ASAP7_75t_L.sv",
      "tb/bank/bank_report.sv",
      "tb/bank/bank_random.sv",
      "tb/bank/bank_txn.sv",
      "tb/bank/bank_item.sv",
      "tb/bank/bank_ports.sv",
      "tb/bank/bank_checker.sv",
      "tb/bank/bank_traffic.sv",
      "tb/bank/bank_env.sv",
      "tb/bank/cpa_bank_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 20,
    "plusargs": [
      "+test=pipeline",
      "+test=reserve",
      "+test=snoops",
      "+test=errors",
      "+test=reset +seed=4",
      "+test=credits +seed=5",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3",
      "+test=random +seed=4",
      "+test=random +seed=5",
      "+test=random +seed=6"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "tb/bank/bank_checker.sv",
  "macros": [
    "fakeram7_64x256",
    "fakeregfile_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/cpa_bank/settings.tcl",
    "sdc": [
      "constraints/cpa_bank.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Intel's Quick Path Evolved, section Coherency Protocol"
    ]
  }
}