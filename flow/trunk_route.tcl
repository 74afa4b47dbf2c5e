# -----------------------------------------------------------------------------
# trunk_route.tcl : clock trunk routed ahead of the signal nets
# -----------------------------------------------------------------------------

source flow/trunk_guides.tcl

# Segments of trunk wires below the trunk layers that lie farther than
# reach from every pin of their net, as the rule report counts them
proc trunk_low_segments {bottom_layer reach} {
  set block  [ord::get_db_block]
  set bottom [[[ord::get_db] getTech] findLayer $bottom_layer]
  set level  [$bottom getRoutingLevel]
  set path   [odb::dbWirePath]
  set piece  [odb::dbWirePathShape]
  set itr    [odb::dbWirePathItr]
  set count  0
  foreach net [trunk_nets $block] {
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins [$iterm getBBox]
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getBBox]
    }
    $itr begin $wire
    while {[$itr getNextPath $path]} {
      while {[$itr getNextShape $piece]} {
        set shape [odb::dbWirePathShape_shape_get $piece]
        if {[$shape isVia] || [[$shape getTechLayer] getRoutingLevel] >= $level} continue
        set access 0
        foreach pin $pins {
          if {[$shape xMin] >= [$pin xMin] - $reach && [$shape xMax] <= [$pin xMax] + $reach &&
              [$shape yMin] >= [$pin yMin] - $reach && [$shape yMax] <= [$pin yMax] + $reach} {
            set access 1
            break
          }
        }
        if {!$access} {
          incr count
        }
      }
    }
  }
  return $count
}

# Obstructions on the given layers over the whole die but for a window of
# reach around each pin of the given nets and the extra windows in wide
proc pin_window_obstructions {nets layers reach wide} {
  set block [ord::get_db_block]
  set tech  [[ord::get_db] getTech]
  set die   [$block getDieArea]

  set windows $wide
  foreach net $nets {
    set boxes {}
    foreach iterm [$net getITerms] {
      lappend boxes [$iterm getBBox]
    }
    foreach bterm [$net getBTerms] {
      lappend boxes [$bterm getBBox]
    }
    foreach box $boxes {
      lappend windows [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
                            [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
    }
  }

  set made {}
  set counts {}
  foreach name $layers {
    set layer [$tech findLayer $name]
    set rects [uncovered $die $windows]
    foreach rect $rects {
      lappend made [odb::dbObstruction_create $block $layer {*}$rect]
    }
    lappend counts "[llength $rects] on $name"
  }
  puts "trunk route: [llength $windows] pin windows, obstructions [join $counts {, }]"
  return $made
}

# Rectangles that cover the die outside the windows. The die is cut into
# bands at the windows' edges, and each band is covered between the
# windows that span it.
proc uncovered {die windows} {
  set x0 [$die xMin]
  set y0 [$die yMin]
  set x1 [$die xMax]
  set y1 [$die yMax]
  set clipped {}
  set edges [list $y0 $y1]
  foreach window $windows {
    lassign $window a b c d
    set a [expr {max($x0, $a)}]
    set b [expr {max($y0, $b)}]
    set c [expr {min($x1, $c)}]
    set d [expr {min($y1, $d)}]
    if {$a >= $c || $b >= $d} continue
    lappend clipped [list $a $b $c $d]
    lappend edges $b $d
  }
  set edges   [lsort -integer -unique $edges]
  set pending [lsort -integer -index 1 $clipped]
  set next    0
  set active  {}
  set rects   {}
  for {set i 0} {$i < [llength $edges] - 1} {incr i} {
    set low  [lindex $edges $i]
    set high [lindex $edges $i+1]
    while {$next < [llength $pending] && [lindex $pending $next 1] <= $low} {
      lappend active [lindex $pending $next]
      incr next
    }
    set still {}
    set spans {}
    foreach window $active {
      if {[lindex $window 3] <= $low} continue
      lappend still $window
      lappend spans [list [lindex $window 0] [lindex $window 2]]
    }
    set active $still
    set x $x0
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span a c
      if {$a > $x} {
        lappend rects [list $x $low $a $high]
      }
      set x [expr {max($x, $c)}]
    }
    if {$x < $x1} {
      lappend rects [list $x $low $x1 $high]
    }
  }
  return $rects
}

# Unrouted signal nets outside the trunk are set special and lose their
# guides while the trunk routes, as the router routes no special net and
# stops on guides of one. The guides come back afterwards.
proc hold_nets {trunk} {
  set block [ord::get_db_block]
  set keep {}
  foreach net $trunk {
    dict set keep [$net getName] 1
  }
  set held {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
    if {[dict exists $keep [$net getName]] || [$net getWire] ne "NULL"} continue
    set guides {}
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] \
                           [$box xMax] [$box yMax] [$guide isConnectedToTerm]]
      odb::dbGuide_destroy $guide
    }
    $net setSpecial
    lappend held [list $net $guides]
  }
  return $held
}

proc release_nets {held} {
  foreach entry $held {
    lassign $entry net guides
    $net clearSpecial
    foreach guide $guides {
      lassign $guide layer via x0 y0 x1 y1 term
      set made [odb::dbGuide_create $net $layer $via [odb::new_Rect $x0 $y0 $x1 $y1] 0]
      if {$term} {
        $made setIsConnectedToTerm 1
      }
    }
  }
}

# The trunk's unrouted nets alone, with their guides on the trunk layers.
# The layers from the bottom routing layer up to the trunk are blocked
# outside a window of reach around each trunk pin, so that trunk wires go
# down only at their pins. Where a pin's via stack cannot reach the trunk
# inside its window, the router stops with DRT-0255 and names the net and
# its route box; the pins of that net in that box then get a window of
# wide_reach and the route starts again, at most three times. Every wire
# under an obstruction would be a short, so the database may hold no other
# signal wires.
proc route_trunk {h_layer v_layer bottom_layer iterations report reach wide_reach} {
  set block [ord::get_db_block]
  set tech  [[ord::get_db] getTech]
  set dbu   [$block getDbUnitsPerMicron]
  set trunk {}
  foreach net [trunk_nets $block] {
    if {[$net getWire] eq "NULL"} {
      lappend trunk $net
    }
  }
  if {![llength $trunk]} {
    puts "trunk route: no unrouted trunk net"
    return
  }
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      error "trunk route: net [$net getName] is routed already"
    }
  }
  rewrite_trunk_guides $h_layer $v_layer

  set trunk_level [expr {min([[$tech findLayer $h_layer] getRoutingLevel], [[$tech findLayer $v_layer] getRoutingLevel])}]
  set layers {}
  for {set level [[$tech findLayer $bottom_layer] getRoutingLevel]} {$level < $trunk_level} {incr level} {
    lappend layers [[$tech findRoutingLayer $level] getName]
  }

  set held [hold_nets $trunk]
  puts "trunk route: [llength $trunk] trunk nets, [llength $held] signal nets held back"

  set wide  {}
  set start [clock seconds]
  for {set attempt 1} {1} {incr attempt} {
    set obstructions [pin_window_obstructions $trunk $layers [expr {round($reach * $dbu)}] $wide]
    utl::teeStringBegin
    set failed [catch {
      detailed_route \
        -droute_end_iter $iterations \
        -output_drc      $report \
        -verbose 1
    } message]
    set route_log [utl::teeStringEnd]
    foreach obstruction $obstructions {
      odb::dbObstruction_destroy $obstruction
    }
    if {!$failed} break

    set stuck [regexp -all -inline {cannot find path of net (\S+) in worker of routeBox \( (\d+) (\d+) \) \( (\d+) (\d+) \)} $route_log]
    if {![llength $stuck] || $attempt == 3} {
      release_nets $held
      error "trunk route: attempt $attempt stopped: $message"
    }
    set added 0
    foreach {match name bx0 by0 bx1 by1} $stuck {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        set net [$block findNet [string map {\\ {}} $name]]
      }
      if {$net eq "NULL"} {
        release_nets $held
        error "trunk route: the router names net $name, which the database lacks"
      }
      set boxes {}
      foreach iterm [$net getITerms] {
        lappend boxes [$iterm getBBox]
      }
      foreach bterm [$net getBTerms] {
        lappend boxes [$bterm getBBox]
      }
      set margin [expr {round($wide_reach * $dbu)}]
      foreach box $boxes {
        if {[$box xMax] < $bx0 || [$box xMin] > $bx1 || [$box yMax] < $by0 || [$box yMin] > $by1} continue
        lappend wide [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
                           [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
        incr added
      }
    }
    puts "trunk route: attempt $attempt stopped on [expr {[llength $stuck] / 6}] route boxes, $added pin windows widened to $wide_reach um"
  }
  puts "trunk route: [expr {[clock seconds] - $start}] s in $attempt attempts"
  release_nets $held
}
