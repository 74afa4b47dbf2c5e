# -----------------------------------------------------------------------------
# synth.tcl : Yosys synthesis to ASAP7 cells at the slow corner
# -----------------------------------------------------------------------------

yosys -import

set design  $::env(DESIGN)
set netlist $::env(NETLIST)
set kit     build/kit/lib

# -------------------------------------------------------------- libraries ----

# LVT first, so flops and ties are LVT
set liberty {}
foreach vt {LVT RVT SLVT} {
  foreach group {INVBUF SIMPLE AO OA SEQ} {
    lappend liberty {*}[glob $kit/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib]
  }
}
set macros [glob $kit/fake*.lib]

# Flops without a scan twin stay out: DFFHQx4 has no SDFH partner and the
# asynchronous DFFASRHQN has none at all. Clock gates come from the RTL only.
set dont_use {
  *x1p*_ASAP7*
  *xp*_ASAP7*
  SDF*
  ICG*
  DFFHQx4*
  DFFLQx4*
  DFFASRHQN*
  DHL*
  DLL*
}
set dont_use_args {}
foreach pattern $dont_use {
  lappend dont_use_args -dont_use $pattern
}
set liberty_args {}
foreach lib $liberty {
  lappend liberty_args -liberty $lib
}

foreach lib [concat $liberty $macros] {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# ------------------------------------------------------------------- read ----

# Register arrays stay flops: the banks and queues are macros, and an array
# filled by continuous assignment would otherwise become a memory that
# memory_map cannot lower
set slang_args [list --top $design -I rtl --ignore-assertions --no-implicit-memories]
foreach define $::env(DEFINES) {
  lappend slang_args -D $define
}
foreach module $::env(BLACKBOXES) {
  lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$::env(FILES)
setattr -unset init

hierarchy -check -top $design

# Black boxes are instantiated bare, as the hardened block's netlist view has
# no parameters for the timer's Verilog reader
foreach module $::env(BLACKBOXES) {
  set dump [tee -q -s result.string dump t:$module]
  foreach {line name} [regexp -all -inline -line {^\s*parameter \\(\S+)} $dump] {
    setparam -unset $name t:$module
  }
}

# ---------------------------------------------------------------- generic ----

synth -top $design -flatten -noabc -run :fine
synth -top $design -flatten -noabc -run fine:check

# Register names kept
splitnets
yosys rename -wire t:*DFF*
opt -purge

# -------------------------------------------------------------------- map ----

# No adder map: the stock FAx1/HAxp5 mapping is slower than ABC's own logic
# at this clock.
dfflibmap {*}$liberty_args {*}$dont_use_args
opt
setundef -zero

set constraints $::env(BUILD)/abc.constr
set out [open $constraints w]
puts $out "set_driving_cell BUFx2_ASAP7_75t_L"
puts $out "set_load 3.898"
close $out
abc -D $::env(PERIOD) -script $::env(ABC_SCRIPT) {*}$liberty_args {*}$dont_use_args -constr $constraints

splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y

# ------------------------------------------------------------------ write ----

tee -o $::env(BUILD)/synth_check.txt check
check -assert -mapped
set stat_args $liberty_args
foreach lib $macros {
  lappend stat_args -liberty $lib
}
tee -o $::env(BUILD)/synth_stat.txt stat {*}$stat_args
write_verilog -noexpr -noattr -nohex -nodec $netlist

# Vt mix of the mapped cells
set out [open $::env(BUILD)/synth_vt.txt w]
set total 0
foreach vt {L R SL} {
  set cells [string trim [tee -q -s result.string select -list t:*_ASAP7_75t_$vt]]
  set count($vt) [llength [split $cells "\n"]]
  incr total $count($vt)
}
foreach vt {L R SL} {
  puts $out [format "%-4s %7d %5.1f%%" ${vt}VT $count($vt) [expr {100.0 * $count($vt) / $total}]]
}
close $out
