{
  "top": "dir_slice",
  "files": [
    "rtl/dir_clock_gate.v",
    "rtl/dir_intake.v",
    "rtl/dir_ack_table.v",
    "rtl/dir_sram.v",
    "rtl/dir_ecc_decode.v",
    "rtl/dir_ecc_encode.v",
    "rtl/dir_lookup.v",
    "rtl/dir_multicast.v",
    "rtl/dir_completion.v",
    "rtl/dir_slice.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.851,
      "target_ns": 0.851
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "dir_slice_tb",
    "files": [
      "tb/dir_sram_fault.sv",
      "model/dir_ref_pkg.sv",
      "tb/dir_slice_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=same_line +seed=1",
      "+test=same_set +seed=2",
      "+test=table_full +seed=3",
      "+test=credits +seed=4",
      "+test=ecc +seed=5",
      "+test=protocol +seed=6",
      "+test=overflow +seed=7",
      "+test=latency +seed=8",
      "+test=reset +seed=9 +verilator+rand+reset+2 +verilator+seed+9",
      "+test=random +seed=10",
      "+test=workload +seed=12",
      "+test=wait_order +seed=13"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/dir_ref_pkg.sv",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/dir_slice/func.sdc"
    ]
  },
  "goal": {
    "figure": "setup_slack_ns",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
