# -----------------------------------------------------------------------------
# vpu_views.sdc : top-level clocks for its timing views
# -----------------------------------------------------------------------------

# Times in ps, capacitance in fF (the kit's Liberty units)

# ----------------------------------------------------------------- clocks ----

create_clock -name clk     -period 1250  [get_ports clk]
create_clock -name apb_clk -period 10000 [get_ports apb_clk]
set_propagated_clock [all_clocks]

# The clocks and their built trees alone. A driving cell on a clock port
# would be counted into every arc of a view, derates and uncertainty are
# applied by the chip, and scan_en is left free so that each view holds the
# arcs of both modes.
