{
  "top": "tlsrx_engine",
  "files": [
    "rtl/*.sv"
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
    "sync": false
  },
  "bench": {
    "top": "tlsrx_engine_tb",
    "files": [
      "tb/tlsrx_engine_tb.sv"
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
      "+test=splits +gaps=20 +seed=2",
      "+test=resync",
      "+test=config +gaps=30 +ready=70 +seed=3",
      "+test=bursts +ready=60 +seed=4",
      "+test=ready_random +ready=50 +seed=5",
      "+test=reset +gaps=10 +ready=80 +seed=6",
      "+test=jumbo +ready=90 +seed=7",
      "+test=corners +ready=10 +gaps=40 +seed=8"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/tlsrx_model.py",
  "macros": [
    "tlsrx_slice",
    "fakeram7_64x256",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/tlsrx_engine.mk",
    "sdc": [
      "constraints/tlsrx_engine_func.sdc"
    ]
  },
  "goal": {
    "figure": "aes128_gbps_per_slice",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
