{
  "top": "l2pf",
  "files": [
    "rtl/l2pf_clock_gate.sv",
    "rtl/l2pf_ram_1r1w.sv",
    "rtl/l2pf_ingress.sv",
    "rtl/l2pf_squash.sv",
    "rtl/l2pf_bank.sv",
    "rtl/l2pf_stream.sv",
    "rtl/l2pf_merge.sv",
    "rtl/l2pf_filter.sv",
    "rtl/l2pf_queue.sv",
    "rtl/l2pf_cfg.sv",
    "rtl/l2pf.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 0.952, "target_ns": 0.952}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "l2pf_tb",
    "files": ["model/l2pf_model_pkg.sv", "tb/l2pf_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": ["+test=workload", "+test=squash", "+test=reset", "+test=backpressure", "+test=control",
                 "+test=resync", "+test=filter", "+test=stream", "+test=epochs", "+test=retire",
                 "+test=squash +seed=2", "+test=backpressure +seed=2"]
  },
  "spec": "doc/spec.rst",
  "model": "model/l2pf_model_pkg.sv",
  "macros": ["fakeregfile_128x64", "fakeregfile_32x46", "fakeregfile_64x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_train_pct", "claimed": null},
  "lineage": {"kind": "own", "documents": ["Speculative Prefetching (Jegou and Temam), section 3.1"]}
}
