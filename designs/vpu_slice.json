{
  "top": "vpu_slice",
  "files": [
    "rtl/vpu_pkg.sv",
    "rtl/lib/vpu_bank.sv",
    "rtl/lib/vpu_icg.sv",
    "rtl/lib/vpu_sync.sv",
    "rtl/fp/*.sv",
    "rtl/slice/*.sv"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "vpu_tb",
    "files": [
      "rtl/lib/vpu_regfile_128x64.sv",
      "rtl/lib/vpu_regfile_64x64.sv",
      "rtl/top/*.sv",
      "tb/*.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "instance": "dut.u_slice0",
    "seconds": 40,
    "plusargs": [
      "+test=workload +min_fma_per_cycle=6.0",
      "+test=peak +min_lane_use=0.97",
      "+test=latency +max_store_latency=13",
      "+test=mixed +disp_random +load_random +store_random +seed=11",
      "+test=reduction +store_random +seed=12 +writeback_core=1 +max_writeback_lag=300",
      "+test=vledges +load_random +seed=13",
      "+test=loads +load_slow +expect_disp_stall +seed=14",
      "+test=stores +store_stretch +seed=15",
      "+test=enables +load_random +store_random +seed=16",
      "+test=clkreset +seed=17",
      "+test=apbreset +seed=18",
      "+test=apb +seed=19"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/vpu_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/vpu_slice/setup.tcl",
    "sdc": [
      "sdc/vpu_slice_func.sdc"
    ]
  },
  "goal": {
    "figure": "fma_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "RVV 1.0 specification",
      "IEEE 754-2019"
    ]
  }
}
