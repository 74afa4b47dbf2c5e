# -----------------------------------------------------------------------------
# scan_trace.tcl : clock domain and chain order of scan flops
# -----------------------------------------------------------------------------

# Clock port behind a clock pin's net, through clock gates and buffers
proc clock_source {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set net [[$inst findITerm CLK] getNet]
      continue
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs $iterm
      }
    }
    if {[llength $inputs] != 1} {
      return ""
    }
    set net [[lindex $inputs 0] getNet]
  }
  return ""
}

# Nets reached from a net through buffers, which repair may have added
proc buffered_nets {net} {
  set found [list $net]
  for {set i 0} {$i < [llength $found]} {incr i} {
    foreach iterm [[lindex $found $i] getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![string match BUF* [[$inst getMaster] getName]]} continue
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found [$output getNet]
        }
      }
    }
  }
  return $found
}

# Flops of one chain, from scan_in to scan_out, by following SI and QN
proc scan_trace {block chain} {
  set net    [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set target [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set order  {}
  while {$net ne "NULL" && [llength $order] < 100000} {
    set nets [buffered_nets $net]
    if {[llength $order] > 0 && $target in $nets} {
      return $order
    }
    set next ""
    foreach candidate $nets {
      foreach iterm [$candidate getITerms] {
        if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
          set next [$iterm getInst]
        }
      }
    }
    if {$next eq ""} {
      return {}
    }
    lappend order $next
    set net [[$next findITerm QN] getNet]
  }
  return {}
}
