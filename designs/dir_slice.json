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
  "bench": null,
  "spec": "doc/specification.rst",
  "model": null,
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
