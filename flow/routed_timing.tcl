# -----------------------------------------------------------------------------
# routed_timing.tcl : extraction and timing summary at every corner
# -----------------------------------------------------------------------------

set rc_rules $::env(PLATFORM_DIR)/rcx_patterns.rules

# Extraction
proc extract_routed {spef} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::rc_rules
  write_spef $spef
  read_routed $spef
}

# The kit has one set of extraction rules, so every corner reads the same
# SPEF. Read once without -corner, it would annotate the first corner only.
proc read_routed {spef} {
  foreach corner $::corners {
    read_spef -corner $corner $spef
  }
}

# Worst slack and total negative slack in ps, setup and hold by corner
proc corner_slacks {} {
  set slacks {}
  foreach corner $::corners {
    foreach {check side} {setup -max hold -min} {
      dict set slacks $corner $check [list \
        [sta::worst_slack $side -scene $corner] \
        [sta::total_negative_slack $side -scene $corner]]
    }
  }
  return $slacks
}

proc slacks_met {slacks} {
  dict for {corner checks} $slacks {
    dict for {check values} $checks {
      if {[lindex $values 0] < 0} {
        return 0
      }
    }
  }
  return 1
}

proc report_corners {file slacks} {
  set out [open $file w]
  puts $out [format "%-6s %-6s %10s %10s" corner check "ws ps" "tns ps"]
  dict for {corner checks} $slacks {
    dict for {check values} $checks {
      lassign $values worst total
      puts $out [format "%-6s %-6s %10.1f %10.1f" $corner $check $worst $total]
    }
  }
  close $out
}

# Worst paths of each corner, setup then hold
proc report_corner_paths {file} {
  set out [open $file w]
  close $out
  foreach corner $::corners {
    report_checks -scenes $corner -path_delay max -group_path_count 3 -endpoint_path_count 1 \
      -fields {slew cap fanout} -digits 1 >> $file
    report_checks -scenes $corner -path_delay min -group_path_count 3 -endpoint_path_count 1 \
      -fields {slew cap fanout} -digits 1 >> $file
  }
}
