{
  "top": "sf_top",
  "files": [
    "rtl/sf_pkg.sv",
    "rtl/sf_axi_slave.sv",
    "rtl/sf_bank.sv",
    "rtl/sf_bank_bist.sv",
    "rtl/sf_bank_input.sv",
    "rtl/sf_bank_lookup.sv",
    "rtl/sf_bank_plru.sv",
    "rtl/sf_bank_response.sv",
    "rtl/sf_bank_slice.sv",
    "rtl/sf_bank_sweep.sv",
    "rtl/sf_bank_wq.sv",
    "rtl/sf_clock_gate.sv",
    "rtl/sf_crossbar.sv",
    "rtl/sf_entry_ram.sv",
    "rtl/sf_mbist_ctrl.sv",
    "rtl/sf_partition_link.sv",
    "rtl/sf_payload_ecc.sv",
    "rtl/sf_payload_ram.sv",
    "rtl/sf_plru_ram.sv",
    "rtl/sf_regs.sv",
    "rtl/sf_replay_entry.sv",
    "rtl/sf_replay_queue.sv",
    "rtl/sf_req_port.sv",
    "rtl/sf_reset_ctrl.sv",
    "rtl/sf_rsp_arbiter.sv",
    "rtl/sf_rsp_buffer.sv",
    "rtl/sf_scheduler.sv",
    "rtl/sf_secded_correct.sv",
    "rtl/sf_secded_encode.sv",
    "rtl/sf_sync.sv",
    "rtl/sf_tap.sv",
    "rtl/sf_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "axi_clk",
      "period_ns": 2.222,
      "target_ns": 2.222
    },
    {
      "port": "tap_tck",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "s_axi_aresetn",
      "active": "low",
      "sync": false
    },
    {
      "port": "tap_trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "sf_top_tb",
    "files": [
      "tb/sf_ref_pkg.sv",
      "tb/sf_top_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3",
      "+test=hotline-credits +seed=4",
      "+test=collide-streams-errors +seed=5",
      "+test=reset_core +seed=7",
      "+test=axi-reset_axi_tap +seed=11",
      "+test=mbist-mbist_scan_reset-mbist_scan_toggle +seed=9",
      "+test=workload +seed=12",
      "+test=mbist_fault +seed=13 +stuck_entry_bit=77",
      "+test=mbist_fault +seed=14 +stuck_plru_bit=35",
      "+test=mbist_fault +seed=15 +stuck_payload_bit=30"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/sf_reference.py",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_128x64",
    "fakeregfile_32x46",
    "sf_bank"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/sf_top/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lookups_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
