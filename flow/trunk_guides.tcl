# -----------------------------------------------------------------------------
# trunk_guides.tcl : keep the clock trunk's route guides on the trunk layers
# -----------------------------------------------------------------------------
#
# The global router gives clock nets the layers of set_routing_layers -clock,
# yet lays some of a trunk net's runs on lower layers, mostly in its
# overflow iterations: on the slice's global route of R109, 182 M4, 55 M3
# and 38 M2 guides of trunk nets lay outside the gcells of their M1 pin
# guides, and 35, 37 and 35 with those iterations turned off (a scratch run,
# which left overflow). The detailed router follows the guides. This
# procedure rewrites each trunk net's guides before detailed routing:
#   - guides on the trunk layers stay;
#   - guides below them stay in the gcells of the net's pins, and each pin's
#     gcell gets every layer from its lowest guide up to the top trunk layer;
#   - a run below the trunk layers elsewhere moves to the trunk layer of its
#     direction, and its two end gcells get both trunk layers;
#   - a single gcell below the trunk layers elsewhere (a via stack of such a
#     run) gives way to both trunk layers in that gcell.
# Trunk nets are those of scripts/rules.tcl: nets that drive a buffer, an
# inverter, a clock gate's clock pin or a hardened slice, from the clock
# ports down.

proc trunk_nets {block} {
  set roots {}
  foreach name {clk apb_clk} {
    set bterm [$block findBTerm $name]
    if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
      lappend roots [$bterm getNet]
    }
  }
  set trunk {}
  set queue $roots
  while {[llength $queue]} {
    set net   [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $trunk [$net getName]]} continue
    set is_trunk 0
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
      set inst   [$iterm getInst]
      set master [[$inst getMaster] getName]
      set next   ""
      if {[regexp {^ICG} $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        set next [[$inst findITerm GCLK] getNet]
      } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
        set next [[$inst findITerm Y] getNet]
      } elseif {$master eq "vpu_slice"} {
        set is_trunk 1
      }
      if {$next ne "" && $next ne "NULL"} {
        set is_trunk 1
        lappend queue $next
      }
    }
    if {$is_trunk} {
      dict set trunk [$net getName] $net
    }
  }
  return [dict values $trunk]
}

# h_layer and v_layer: the trunk's horizontal and vertical layer names
proc rewrite_trunk_guides {h_layer v_layer} {
  set block [ord::get_db_block]
  set tech  [[ord::get_db] getTech]
  set h [$tech findLayer $h_layer]
  set v [$tech findLayer $v_layer]
  set trunk_bottom [expr {min([$h getRoutingLevel], [$v getRoutingLevel])}]
  set trunk_top    [expr {max([$h getRoutingLevel], [$v getRoutingLevel])}]
  set by_level {}
  foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING"} {
      dict set by_level [$layer getRoutingLevel] $layer
    }
  }
  set moved 0
  set dropped 0
  set nets 0
  foreach net [trunk_nets $block] {
    set guides [$net getGuides]
    if {![llength $guides]} continue
    # The gcell size from the smallest guide side
    set gcell 0
    foreach guide $guides {
      set box [$guide getBox]
      foreach side [list [expr {[$box xMax] - [$box xMin]}] [expr {[$box yMax] - [$box yMin]}]] {
        if {$gcell == 0 || $side < $gcell} { set gcell $side }
      }
    }
    # Pin gcells: boxes of guides connected to a terminal, with their lowest level
    set pins {}
    foreach guide $guides {
      if {[$guide isConnectedToTerm]} {
        set box [$guide getBox]
        set key [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        set level [[$guide getLayer] getRoutingLevel]
        if {![dict exists $pins $key] || [dict get $pins $key] > $level} {
          dict set pins $key $level
        }
      }
    }
    set in_pin {}
    set keep {}
    set changed 0
    foreach guide $guides {
      set box   [$guide getBox]
      set level [[$guide getLayer] getRoutingLevel]
      set rect  [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      if {$level >= $trunk_bottom} {
        dict set keep [list $level {*}$rect] 1
        continue
      }
      set inside 0
      dict for {pin pin_level} $pins {
        lassign $pin px0 py0 px1 py1
        lassign $rect x0 y0 x1 y1
        if {$x0 >= $px0 && $x1 <= $px1 && $y0 >= $py0 && $y1 <= $py1} {
          set inside 1
          break
        }
      }
      if {$inside} {
        dict set keep [list $level {*}$rect] 1
        continue
      }
      set changed 1
      lassign $rect x0 y0 x1 y1
      set width  [expr {$x1 - $x0}]
      set height [expr {$y1 - $y0}]
      if {$width > $gcell || $height > $gcell} {
        set to [expr {$width > $height ? [$h getRoutingLevel] : [$v getRoutingLevel]}]
        dict set keep [list $to {*}$rect] 1
        if {$width > $height} {
          set ends [list [list $x0 $y0 [expr {$x0 + $gcell}] $y1] [list [expr {$x1 - $gcell}] $y0 $x1 $y1]]
        } else {
          set ends [list [list $x0 $y0 $x1 [expr {$y0 + $gcell}]] [list $x0 [expr {$y1 - $gcell}] $x1 $y1]]
        }
        incr moved
      } else {
        set ends [list $rect]
        incr dropped
      }
      foreach end $ends {
        for {set l $trunk_bottom} {$l <= $trunk_top} {incr l} {
          dict set keep [list $l {*}$end] 1
        }
      }
    }
    if {!$changed} continue
    incr nets
    # Every pin gcell is stacked from its lowest guide to the top trunk layer
    dict for {pin pin_level} $pins {
      for {set l $pin_level} {$l <= $trunk_top} {incr l} {
        dict set keep [list $l {*}$pin] 1
      }
    }
    set terms {}
    foreach guide $guides {
      if {[$guide isConnectedToTerm]} {
        set box [$guide getBox]
        dict set terms [list [[$guide getLayer] getRoutingLevel] [$box xMin] [$box yMin] [$box xMax] [$box yMax]] 1
      }
      odb::dbGuide_destroy $guide
    }
    foreach entry [dict keys $keep] {
      lassign $entry level x0 y0 x1 y1
      set layer [dict get $by_level $level]
      set width  [expr {$x1 - $x0}]
      set height [expr {$y1 - $y0}]
      # A single gcell reaches the layer above; a run stays on its layer
      if {$width > $gcell || $height > $gcell || $level == $trunk_top} {
        set via $layer
      } else {
        set via [dict get $by_level [expr {$level + 1}]]
      }
      set guide [odb::dbGuide_create $net $layer $via [odb::new_Rect $x0 $y0 $x1 $y1] 0]
      if {[dict exists $terms $entry]} {
        $guide setIsConnectedToTerm 1
      }
    }
  }
  puts [format "trunk_guides: %d trunk nets rewritten, %d runs moved to %s/%s, %d gcells lifted" \
    $nets $moved $h_layer $v_layer $dropped]
}
