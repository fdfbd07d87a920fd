{
  "top": "tlsrx_slice",
  "files": [
    "rtl/tlsrx_slice.sv",
    "rtl/tlsrx_ingress.sv",
    "rtl/tlsrx_scheduler.sv",
    "rtl/tlsrx_context.sv",
    "rtl/tlsrx_tracker.sv",
    "rtl/tlsrx_keystream.sv",
    "rtl/tlsrx_datapath.sv",
    "rtl/tlsrx_egress.sv",
    "rtl/tlsrx_fifo.sv",
    "rtl/tlsrx_aes_ctr.sv",
    "rtl/tlsrx_aes_sbox.sv",
    "rtl/tlsrx_ghash.sv",
    "rtl/tlsrx_sram_64x256.sv",
    "rtl/tlsrx_regfile_128x64.sv",
    "rtl/tlsrx_clock_gate.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "tlsrx_slice_tb",
    "files": [
      "tb/tlsrx_slice_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/vectors"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=smoke",
      "+test=workload_aes128",
      "+test=workload_aes256",
      "+test=small_packets",
      "+test=splits",
      "+test=resync +gaps=20 +seed=2",
      "+test=config +gaps=30 +seed=3",
      "+test=bursts +gaps=40 +seed=4",
      "+test=ready_random +gaps=50 +seed=5",
      "+test=reset +gaps=10 +seed=6",
      "+test=jumbo",
      "+test=corners +gaps=60 +grant_gaps=90 +seed=7"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/tlsrx_model.py",
  "macros": [
    "fakeram7_64x256",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/tlsrx_slice.mk",
    "sdc": [
      "constraints/tlsrx_slice_func.sdc"
    ]
  },
  "goal": {
    "figure": "slice_aes128_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
