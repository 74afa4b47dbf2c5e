# -----------------------------------------------------------------------------
# vpu_slice.toml : sign-off configuration of the hardened slice
# -----------------------------------------------------------------------------

include = "signoff/vpu_slice.limits.toml"
design  = "designs/vpu_slice.json"
patience = 3

[files]
synth = "build/vpu_slice/1_synth.v"
odb   = "build/vpu_slice/6_final.odb"
gds   = "build/vpu_slice/6_final.gds"

# ----------------------------------------------------------------- modes ----

[[mode]]
name = "func"
sdc  = ["sdc/vpu_slice_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["sdc/vpu_slice_shift.sdc"]

# ---------------------------------------------------------- port budgets ----

# Every slice port meets a register on both sides, so the top's share of each
# boundary path is its register, wire and a gate: 450 ps of the 1250 ps cycle.
[[timing.port]]
name      = ["*"]
modes     = ["func"]
input_ns  = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

# ---------------------------------------------------------------- macros ----

[[macro]]
name  = "fakeram_256x64"
model = ["rtl/lib/macros/fakeram_256x64.v"]

[[macro]]
name  = "fakeram7_256x32"
model = ["rtl/lib/macros/fakeram7_256x32.v"]

# The top's register files, needed only by the bench around the slice
[[macro]]
name  = "fakeregfile_128x64"
model = ["rtl/lib/macros/fakeregfile_128x64.v"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["rtl/lib/macros/fakeregfile_64x64.v"]

# ------------------------------------------------------------------ scan ----

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flops are swapped for scan flops and chained after global placement"

# ----------------------------------------------------------------- power ----

[power]
workload = "test=workload,min_fma_per_cycle=6.0"
