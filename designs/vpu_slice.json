{
  "top": "vpu_slice",
  "files": ["rtl/vpu_pkg.sv", "rtl/lib/*.sv", "rtl/fp/*.sv", "rtl/slice/*.sv"],
  "inc": ["rtl"],
  "clocks": [
    {"port": "clk", "period_ns": 1.25, "target_ns": 1.25}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "vpu_tb",
    "files": ["rtl/top/*.sv", "tb/*.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "instance": "dut.u_slice0",
    "seconds": 40,
    "plusargs": ["+test=workload"]
  },
  "spec": "doc/specification.rst",
  "model": "model/vpu_model.py",
  "macros": ["fakeram_256x64", "fakeram7_256x32"],
  "platform": "asap7",
  "flow": {"config": "flow/vpu_slice/setup.tcl", "sdc": ["sdc/vpu_slice_func.sdc", "sdc/vpu_slice_shift.sdc"]},
  "goal": {"figure": "fma_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": ["RVV 1.0 specification", "IEEE 754-2019"]}
}
