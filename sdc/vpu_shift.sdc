# -----------------------------------------------------------------------------
# vpu_shift.sdc : top-level constraints, scan shift mode
# -----------------------------------------------------------------------------

# Times in ps, capacitance in fF (the kit's Liberty units)

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------- clocks ----

create_clock -name clk     -period 10000 [get_ports clk]
create_clock -name apb_clk -period 10000 [get_ports apb_clk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ------------------------------------------------------------------- mode ----

# Shift mode: scan enable held high, so every flop takes its scan input and
# every clock gate is open
set_case_analysis 1 [get_ports scan_en]

# ---------------------------------------------------------------- derates ----

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The queue and staging register files have a typical view only, so their
# arcs carry 10%
set regfiles [get_cells -hierarchical -filter "ref_name =~ fakeregfile*"]
set_timing_derate -cell_delay -early 0.90 $regfiles
set_timing_derate -cell_delay -late  1.10 $regfiles

# ------------------------------------------------------ drivers and loads ----

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# ------------------------------------------------------------------ ports ----

# Every port takes 4.0 ns in shift, counted from its own clock
set clk_side [at_mean_arrival clk]
set apb_side [at_mean_arrival apb_clk]

set apb_inputs  [get_ports -filter "direction == input"  {apb_p* apb_rst_n scan_in[19]}]
set apb_outputs [get_ports -filter "direction == output" {apb_p* scan_out[19]}]
set clk_inputs  {}
foreach port [all_inputs -no_clocks] {
  if {[lsearch -exact $apb_inputs $port] < 0} {
    lappend clk_inputs $port
  }
}
set clk_outputs {}
foreach port [all_outputs] {
  if {[lsearch -exact $apb_outputs $port] < 0} {
    lappend clk_outputs $port
  }
}

set_input_delay  {*}$clk_side -max 4000 $clk_inputs
set_input_delay  {*}$clk_side -min 0    $clk_inputs
set_output_delay {*}$clk_side -max 4000 $clk_outputs
set_output_delay {*}$clk_side -min 0    $clk_outputs
set_input_delay  {*}$apb_side -max 4000 $apb_inputs
set_input_delay  {*}$apb_side -min 0    $apb_inputs
set_output_delay {*}$apb_side -max 4000 $apb_outputs
set_output_delay {*}$apb_side -min 0    $apb_outputs

# -------------------------------------------------------------- crossings ----

# clk and apb_clk are asynchronous. Data crosses only into the first stages
# of the two-flop synchronizers and on two held buses: the read select and
# the counter hold register. Each crossing is bounded to one clk period with
# clock latency left out, so that the bits of a bus or toggle arrive within
# a cycle of the faster clock. Its hold check is dropped, because the
# capture edge has no fixed relation to the launch edge.

# Enables, APB reset and read request into clk
set into_clk [get_pins {u_status.g_enable*.u_enable_sync.first*/D
                        u_status.u_apb_reset_sync.first*/D
                        u_status.u_request_sync.first*/D}]
set_max_delay 1250 -ignore_clock_latency -from [get_clocks apb_clk] -to $into_clk
set_false_path -hold -from [get_clocks apb_clk] -to $into_clk

# Read select into the hold register: set with the request toggle and held
# until the acknowledge returns, and sampled no earlier than two clk edges
# after the toggle reaches the request synchronizer
set read_select   [get_cells u_apb.read_select*]
set hold_register [get_cells u_status.read_hold*]
set_max_delay 1250 -ignore_clock_latency -from $read_select -to $hold_register
set_false_path -hold -from $read_select -to $hold_register

# Read acknowledge and clk reset into apb_clk
set into_apb [get_pins {u_apb.u_acknowledge_sync.first*/D
                        u_apb.u_clk_reset_sync.first*/D}]
set_max_delay 1250 -ignore_clock_latency -from [get_clocks clk] -to $into_apb
set_false_path -hold -from [get_clocks clk] -to $into_apb

# Counter hold register into apb_clk: written only while the APB side waits
# for the acknowledge, and read two apb_clk edges after it has settled
set_max_delay 1250 -ignore_clock_latency -from $hold_register -to [get_clocks apb_clk]
set_false_path -hold -from $hold_register -to [get_clocks apb_clk]
