{
  "top": "wcb_bank",
  "files": [
    "rtl/wcb_clock_gate.sv",
    "rtl/wcb_ram_row.sv",
    "rtl/wcb_bank_age.sv",
    "rtl/wcb_bank_entry.sv",
    "rtl/wcb_bank_tags.sv",
    "rtl/wcb_bank_queue.sv",
    "rtl/wcb_bank_store.sv",
    "rtl/wcb_bank_merge.sv",
    "rtl/wcb_bank_snoop.sv",
    "build/wcb_bank_eco/src/rtl/wcb_bank_drain.sv",
    "rtl/wcb_bank_report.sv",
    "rtl/wcb_bank.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_sync_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "wcb_tb",
    "instance": "dut.u_bank0",
    "files": [
      "rtl/wcb_sync.sv",
      "rtl/wcb_ram_log.sv",
      "rtl/wcb_out_queue.sv",
      "rtl/wcb_store_port.sv",
      "rtl/wcb_crossbar.sv",
      "rtl/wcb_epoch_seq.sv",
      "rtl/wcb_snoop_fe.sv",
      "rtl/wcb_inv_log.sv",
      "build/wcb_top_metal/src/rtl/wcb_l2_arbiter.sv",
      "build/wcb_top_metal/src/rtl/wcb_regs.sv",
      "rtl/wcb_cfg_front.sv",
      "rtl/wcb_cfg_core.sv",
      "rtl/wcb_top.sv",
      "models/ICGx1_ASAP7_75t_R.sv",
      "models/fakeregfile_64x64.sv",
      "models/fakeram_256x64.sv",
      "build/wcb_bank_eco/src/tb/wcb_model.sv",
      "build/wcb_bank_eco/src/tb/wcb_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=epochs",
      "+test=conflicts",
      "+test=snoops",
      "+test=entries",
      "+test=regs",
      "+test=core_reset",
      "+test=cfg_reset",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random_resets +seed=3"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/wcb_bank_eco/src/tb/wcb_model.sv",
  "macros": [
    {
      "name": "fakeregfile_64x64",
      "model": [
        "models/fakeregfile_64x64.sv"
      ]
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": null
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
