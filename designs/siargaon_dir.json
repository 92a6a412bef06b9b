{
  "top": "siargaon_dir",
  "files": [
    "rtl/dir_synchronizer.v",
    "rtl/dir_reset_sync.v",
    "rtl/dir_clock_gate.v",
    "rtl/apb_regs.v",
    "rtl/spine_router.v",
    "rtl/spine_credit_queue.v",
    "rtl/spine_cpl_merge.v",
    "rtl/dir_intake.v",
    "rtl/dir_ack_table.v",
    "rtl/dir_sram.v",
    "rtl/dir_ecc_decode.v",
    "rtl/dir_ecc_encode.v",
    "rtl/dir_lookup.v",
    "rtl/dir_multicast.v",
    "rtl/dir_completion.v",
    "rtl/dir_slice.v",
    "rtl/siargaon_dir.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.851,
      "target_ns": 0.851
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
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
    "top": "siargaon_dir_tb",
    "files": [
      "tb/dir_sram_fault.sv",
      "model/dir_ref_pkg.sv",
      "tb/siargaon_tb_pkg.sv",
      "tb/siargaon_dir_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=sequential",
      "+test=random +seed=11",
      "+test=random +seed=23 +throttle",
      "+test=hazards",
      "+test=credits",
      "+test=ecc",
      "+test=protocol",
      "+test=resets +seed=17 +verilator+rand+reset+2 +verilator+seed+17",
      "+test=reset_min +seed=5 +verilator+rand+reset+2 +verilator+seed+5",
      "+test=config_reset +seed=29 +verilator+rand+reset+2 +verilator+seed+29",
      "+test=config_reset +presetn +seed=31 +verilator+rand+reset+2 +verilator+seed+31"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/dir_ref_pkg.sv",
  "macros": [
    "dir_slice",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/siargaon_dir/func.sdc"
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
