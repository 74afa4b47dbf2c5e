# -----------------------------------------------------------------------------
# vpu.toml : sign-off configuration of the pool's top level
# -----------------------------------------------------------------------------

include = ["signoff/vpu.limits.toml", "signoff/vpu_power_sources.toml"]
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

# ------------------------------------------------------- unread inputs ----

# Inputs that the interface defines as ignored (interface, sections 2 and 6.1)
[[allow]]
what   = "unread_input"
names  = ["apb_paddr[0]", "apb_paddr[1]", "apb_pprot", "apb_pstrb[1]", "apb_pstrb[2]", "apb_pstrb[3]"]
reason = "the byte address bits 1:0 and apb_pprot are ignored, and only apb_pstrb[0] is used (ENABLE)"

[[allow]]
what   = "unread_input"
names  = ["apb_pwdata[8]", "apb_pwdata[9]", "apb_pwdata[10]", "apb_pwdata[11]", "apb_pwdata[12]",
          "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[16]", "apb_pwdata[17]",
          "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]",
          "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]",
          "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "the only writable register, ENABLE, holds bits 7:0"

[[allow]]
what   = "unread_input"
names  = ["load_tag[0]", "load_tag[1]", "load_tag[2]", "load_tag[3]", "load_tag[4]"]
reason = "a load beat is steered by the core bits of load_tag (7:5) alone; its vd bits are not needed"

# ------------------------------------------------------------- crossings ----

# apb_clk and clk are unrelated. Single control bits cross through two-stage
# synchronisers, the resets through reset synchronisers, and the status read
# is a toggle handshake: read_hold is loaded in clk when the synchronised
# request toggles, and apb_prdata in apb_clk when the synchronised
# acknowledge matches the request.
[[crossing]]
scheme = "synchroniser"
from   = ["u_apb.core_enable", "u_apb.read_request", "u_status.read_acknowledge"]
reason = "quasi-static per-core enables and the read handshake's toggles, one synchroniser each"

[[crossing]]
scheme = "reset"
from   = ["reset_n", "u_apb.apb_reset_n"]
reason = "each domain's reset is released through its own synchroniser"

[[crossing]]
scheme = "qualified"
from   = ["u_apb.read_select"]
to     = ["u_status.read_hold"]
reason = "read_select is held from the request's toggle until the acknowledge returns; read_hold loads on the synchronised toggle"

[[crossing]]
scheme = "qualified"
from   = ["u_status.read_hold"]
to     = ["u_apb.apb_prdata"]
reason = "read_hold is held until the next request; apb_prdata loads when the synchronised acknowledge matches the request"

# ----------------------------------------------------------------- power ----

[power]
workload = "test=workload,min_fma_per_cycle=6.0"
