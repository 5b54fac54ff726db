{
  "top": "cpf",
  "files": [
    "rtl/cpf_cdc.sv",
    "rtl/cpf_cgt.sv",
    "rtl/cpf_clock_gate.sv",
    "rtl/cpf_counters.sv",
    "rtl/cpf_filter.sv",
    "rtl/cpf_itt.sv",
    "rtl/cpf_pick.sv",
    "rtl/cpf_predecode.sv",
    "rtl/cpf_queue.sv",
    "rtl/cpf_record.sv",
    "rtl/cpf_regs.sv",
    "rtl/cpf_rf_128x64.sv",
    "rtl/cpf_scan.sv",
    "rtl/cpf_sram_256x64.sv",
    "rtl/cpf_sram_64x256.sv",
    "rtl/cpf_sync.sv",
    "rtl/cpf_walk.sv",
    "rtl/cpf.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111111,
      "target_ns": 1.111111
    },
    {
      "port": "pclk",
      "period_ns": 10,
      "target_ns": 10
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "cpf_tb",
    "files": [
      "model/cpf_model.sv",
      "tb/cpf_tb_apb.sv",
      "tb/cpf_tb_compare.sv",
      "tb/cpf_tb_ready.sv",
      "tb/cpf_tb_traffic.sv",
      "tb/cpf_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=dense +pclk_phase_ns=0.64",
      "+test=reset_core +pclk_phase_ns=0.52",
      "+test=reset_apb +pclk_phase_ns=0.91",
      "+test=reset_both +pclk_phase_ns=0.33",
      "+test=backpressure +pclk_phase_ns=1.07",
      "+test=meet +pclk_phase_ns=0.41",
      "+test=record +pclk_phase_ns=0.23",
      "+test=apb +pclk_phase_ns=0.77",
      "+test=directed +pclk_phase_ns=1.19",
      "+test=random +seed=1 +pclk_phase_ns=0.52",
      "+test=random +seed=2 +pclk_phase_ns=0.91 +clk_whole_ps=1"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/cpf_model.sv",
  "macros": [
    "fakeram7_64x256",
    "fakeram_256x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_line_rate_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
