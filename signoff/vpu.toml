# -----------------------------------------------------------------------------
# vpu.toml : sign-off configuration of the pool's top level
# -----------------------------------------------------------------------------

include = "signoff/vpu.limits.toml"
design  = "design.json"
patience = 4

[files]
synth = "build/vpu/1_synth.v"
odb   = "build/vpu/6_final.odb"
gds   = "build/vpu/6_final.gds"

# ----------------------------------------------------------------- modes ----

[[mode]]
name = "func"
sdc  = ["sdc/vpu_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["sdc/vpu_shift.sdc"]

# ---------------------------------------------------------------- macros ----

[[macro]]
name  = "fakeregfile_128x64"
model = ["rtl/lib/macros/fakeregfile_128x64.v"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["rtl/lib/macros/fakeregfile_64x64.v"]

[[macro]]
name  = "fakeram_256x64"
model = ["rtl/lib/macros/fakeram_256x64.v"]

[[macro]]
name  = "fakeram7_256x32"
model = ["rtl/lib/macros/fakeram7_256x32.v"]

[[macro]]
name  = "vpu_slice"
lef   = "build/vpu_slice/views/vpu_slice.lef"
gds   = "build/vpu_slice/6_final.gds"
lib   = { slow = "build/vpu_slice/views/vpu_slice_ss.lib", typical = "build/vpu_slice/views/vpu_slice_tt.lib", fast = "build/vpu_slice/views/vpu_slice_ff.lib" }

# ------------------------------------------------------------------ scan ----

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flops are swapped for scan flops and chained after global placement"

# ----------------------------------------------------------------- power ----

[power]
workload = "test=workload,min_fma_per_cycle=6.0"
