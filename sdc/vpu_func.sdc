# -----------------------------------------------------------------------------
# vpu_func.sdc : top-level constraints, functional mode
# -----------------------------------------------------------------------------

# Times in ps, capacitance in fF (the kit's Liberty units)

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------- clocks ----

create_clock -name clk     -period 1250  [get_ports clk]
create_clock -name apb_clk -period 10000 [get_ports apb_clk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ------------------------------------------------------------------- mode ----

# Functional mode: scan enable held low, which also holds the clock gates'
# test enable low
set_case_analysis 0 [get_ports scan_en]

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

# -------------------------------------------------------------- clk ports ----

set clk_side [at_mean_arrival clk]

# Dispatch, north edge
set_input_delay  {*}$clk_side -max 560 [get_ports {disp_valid disp_data*}]
set_input_delay  {*}$clk_side -min 0   [get_ports {disp_valid disp_data*}]
set_output_delay {*}$clk_side -max 560 [get_ports disp_ready]
set_output_delay {*}$clk_side -min 0   [get_ports disp_ready]

# Load data, north edge
set_input_delay  {*}$clk_side -max 500 [get_ports {load_valid load_data* load_tag*}]
set_input_delay  {*}$clk_side -min 0   [get_ports {load_valid load_data* load_tag*}]
set_output_delay {*}$clk_side -max 500 [get_ports load_ready]
set_output_delay {*}$clk_side -min 0   [get_ports load_ready]

# Store data, south edge
set_output_delay {*}$clk_side -max 625 [get_ports {store_valid store_data* store_tag*}]
set_output_delay {*}$clk_side -min 0   [get_ports {store_valid store_data* store_tag*}]
set_input_delay  {*}$clk_side -max 625 [get_ports store_ready]
set_input_delay  {*}$clk_side -min 0   [get_ports store_ready]

# Reduction result, south edge
set_output_delay {*}$clk_side -max 560 [get_ports result_*]
set_output_delay {*}$clk_side -min 0   [get_ports result_*]

# Reset, scan enable and the clk chains (0 to 18), half the period
set clk_scan_in  {}
set clk_scan_out {}
for {set chain 0} {$chain < 19} {incr chain} {
  lappend clk_scan_in  "scan_in\[$chain\]"
  lappend clk_scan_out "scan_out\[$chain\]"
}
set_input_delay  {*}$clk_side -max 625 [get_ports [concat rst_n scan_en $clk_scan_in]]
set_input_delay  {*}$clk_side -min 0   [get_ports [concat rst_n scan_en $clk_scan_in]]
set_output_delay {*}$clk_side -max 625 [get_ports $clk_scan_out]
set_output_delay {*}$clk_side -min 0   [get_ports $clk_scan_out]

# ---------------------------------------------------------- apb_clk ports ----

set apb_side [at_mean_arrival apb_clk]

# APB, west edge
set_input_delay  {*}$apb_side -max 4000 [get_ports -filter "direction == input" apb_p*]
set_input_delay  {*}$apb_side -min 0    [get_ports -filter "direction == input" apb_p*]
set_output_delay {*}$apb_side -max 4000 [get_ports -filter "direction == output" apb_p*]
set_output_delay {*}$apb_side -min 0    [get_ports -filter "direction == output" apb_p*]

# APB reset and the apb_clk chain (19), half the period
set_input_delay  {*}$apb_side -max 5000 [get_ports {apb_rst_n scan_in[19]}]
set_input_delay  {*}$apb_side -min 0    [get_ports {apb_rst_n scan_in[19]}]
set_output_delay {*}$apb_side -max 5000 [get_ports scan_out[19]]
set_output_delay {*}$apb_side -min 0    [get_ports scan_out[19]]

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
