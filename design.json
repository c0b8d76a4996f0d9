{
  "top": "cpa_top",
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
    "rtl/cpa_bank.sv",
    "rtl/cpa_fifo.sv",
    "rtl/cpa_fifo_dual.sv",
    "rtl/cpa_round_robin.sv",
    "rtl/cpa_request_queue.sv",
    "rtl/cpa_reset.sv",
    "rtl/cpa_ingress.sv",
    "rtl/cpa_link_rx.sv",
    "rtl/cpa_link_tx.sv",
    "rtl/cpa_mesh_channel.sv",
    "rtl/cpa_mesh_tx.sv",
    "rtl/cpa_xbar_slice.sv",
    "rtl/cpa_xbar.sv",
    "rtl/cpa_regs.sv",
    "rtl/cpa_top.sv"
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
    "top": "cpa_tb",
    "files": [
      "tb/models/fakeram7_64x256.sv",
      "tb/models/fakeregfile_32x46.sv",
      "tb/models/ICGx1_ASAP7_75t_L.sv",
      "tb/top/cpa_tb_pkg.sv",
      "tb/top/bench_log.sv",
      "tb/top/credit_return.sv",
      "tb/top/tracked_transaction.sv",
      "tb/top/line_lists.sv",
      "tb/top/line_store.sv",
      "tb/top/reference_model.sv",
      "tb/top/caching_agent.sv",
      "tb/top/mesh_stop.sv",
      "tb/top/link_peer.sv",
      "tb/top/home_line.sv",
      "tb/top/remote_home.sv",
      "tb/top/register_master.sv",
      "tb/top/environment.sv",
      "tb/top/cpa_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=chains",
      "+test=reserve",
      "+test=credits",
      "+test=errors",
      "+test=registers",
      "+test=reset",
      "+test=ordering",
      "+test=random +seed=1",
      "+test=model",
      "+test=short_reset",
      "+test=one_dat_credit"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "tb/top/reference_model.sv",
  "macros": [
    "cpa_bank",
    "fakeram7_64x256",
    "fakeregfile_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/cpa_top/settings.tcl",
    "sdc": [
      "constraints/cpa_top.sdc"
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