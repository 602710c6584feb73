# The router runs the last two microns before a pin at the default width, which the trunk rule does
# not allow, so every trunk net into an SRAM clock pin or a clock port is drawn here in full and the
# router keeps it: a via stack at each end up to Metal4 (at an SRAM just outside its edge, after a
# short Metal2 stub), joined by Metal4 and a Metal5 jog at the trunk width. Stubs on Metal2 and Metal3
# give each via its minimum area, and every piece keeps clear of the grid and of the other trunk ends
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set via_up [dict create Metal1 Via1_XY Metal2 Via2_YX Metal3 Via3_XY Metal4 Via4_YX]
set trunk_layer [$tech findLayer $clock_trunk_bottom]
set jog_layer [$tech findLayer $clock_trunk_top]
set stub [expr {round(0.6 * $dbu)}]
set track [expr {round(0.84 * $dbu)}]
set bin [expr {10 * $dbu}]

# shapes of the grid by layer, in bins of 10 um along x; a later call starts afresh
array unset blocks
proc add_block {layer x0 y0 x1 y1} {
  for {set column [expr {$x0 / $::bin}]} {$column <= $x1 / $::bin} {incr column} {
    lappend ::blocks($layer,$column) [list $x0 $y0 $x1 $y1]
  }
}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        add_block [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        continue
      }
      set via [$box getBlockVia]
      set via [expr {$via eq "NULL" ? [$box getTechVia] : $via}]
      lassign [$box getViaXY] x y
      foreach shape [$via getBoxes] {
        add_block [[$shape getTechLayer] getName] [expr {$x + [$shape xMin]}] [expr {$y + [$shape yMin]}] \
          [expr {$x + [$shape xMax]}] [expr {$y + [$shape yMax]}]
      }
    }
  }
}

# routing keep-outs, and the macros block Metal2 to Metal4
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  add_block [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    set box [$inst getBBox]
    foreach layer {Metal2 Metal3 Metal4} {
      add_block $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
  }
}

# a rectangle of wire, with its half width, clear of the grid by the trunk spacing
proc piece_clear {layer x0 y0 x1 y1} {
  set half [expr {[$::trunk_layer getWidth] + 2 * [$::trunk_layer getSpacing]}]
  set left [expr {min($x0, $x1) - $half}]
  set right [expr {max($x0, $x1) + $half}]
  set bottom [expr {min($y0, $y1) - $half}]
  set top [expr {max($y0, $y1) + $half}]
  for {set column [expr {$left / $::bin}]} {$column <= $right / $::bin} {incr column} {
    if {![info exists ::blocks($layer,$column)]} {
      continue
    }
    foreach box $::blocks($layer,$column) {
      lassign $box bx0 by0 bx1 by1
      if {$bx1 > $left && $bx0 < $right && $by1 > $bottom && $by0 < $top} {
        return 0
      }
    }
  }
  return 1
}

# a point on a cell pin's largest Metal1 shape
proc pin_point {iterm} {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  lassign [$inst getLocation] x y
  set best ""
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach box [$mpin getGeometry] {
      if {[[$box getTechLayer] getName] ne "Metal1"} {
        continue
      }
      set size [expr {[$box yMax] - [$box yMin]}]
      if {$best eq "" || $size > [lindex $best 0]} {
        set best [list $size [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      }
    }
  }
  lassign $best size px py
  switch [$inst getOrient] {
    MX {set py [expr {[$master getHeight] - $py}]}
    MY {set px [expr {[$master getWidth] - $px}]}
    R180 {set px [expr {[$master getWidth] - $px}]; set py [expr {[$master getHeight] - $py}]}
  }
  return [list [expr {$x + $px}] [expr {$y + $py}]]
}

# the pieces of an end from its pin up to Metal4, each as layer and two points: a Metal2 stub along y
# and a Metal3 stub along x
proc end_pieces {layer x y stub_y step_x step_y} {
  set pieces [list [list $layer $x $y $x $stub_y]]
  set y $stub_y
  while {$layer ne [$::trunk_layer getName]} {
    set layer [[[[$::tech findLayer $layer] getUpperLayer] getUpperLayer] getName]
    set x0 $x
    set y0 $y
    if {$layer eq "Metal2"} {
      set y [expr {$y + $step_y}]
    } elseif {$layer eq "Metal3"} {
      set x [expr {$x + $step_x}]
    }
    lappend pieces [list $layer $x0 $y0 $x $y]
  }
  return $pieces
}

# the first piece starts in the pin itself
proc pieces_clear {pieces} {
  foreach piece [lrange $pieces 1 end] {
    if {[lindex $piece 0] ne "Metal1" && ![piece_clear {*}$piece]} {
      return 0
    }
  }
  return 1
}

# each piece a path of its own that ends in the via to the next, so that every path starts from a whole
# point; a descending end runs its pieces backwards
proc draw_end {encoder pieces up} {
  if {!$up} {
    set pieces [lmap piece [lreverse $pieces] {
      lassign $piece layer x0 y0 x1 y1
      list $layer $x1 $y1 $x0 $y0
    }]
  }
  foreach piece $pieces next [lrange $pieces 1 end] {
    lassign $piece layer x0 y0 x1 y1
    $encoder newPath [$::tech findLayer $layer] ROUTED
    $encoder addPoint $x0 $y0
    if {$x1 != $x0 || $y1 != $y0} {
      $encoder addPoint $x1 $y1
    }
    if {$next ne ""} {
      $encoder addTechVia [$::tech findVia [dict get $::via_up [expr {$up ? $layer : [lindex $next 0]}]]]
    }
  }
}

# the two ends, each from its pin up to Metal4, and the Metal4 and Metal5 between them
proc draw_trunk {net from to} {
  global stub track
  lassign $from from_layer from_x from_y from_stub
  lassign $to to_layer to_x to_y to_stub
  set toward_x [expr {$to_x >= $from_x ? $stub : -$stub}]
  set toward_y [expr {$to_y >= $from_y ? $stub : -$stub}]
  set choices {}
  foreach {layer x y stub_y step_x step_y} [list $from_layer $from_x $from_y $from_stub $toward_x $toward_y \
                                              $to_layer $to_x $to_y $to_stub [expr {-$toward_x}] [expr {-$toward_y}]] {
    set found {}
    foreach scale {1 2 3 -1 -2 -3} {
      set pieces [end_pieces $layer $x $y $stub_y [expr {$scale * $step_x}] $step_y]
      if {[pieces_clear $pieces]} {
        lappend found $pieces
      }
    }
    lappend choices $found
  }

  # the shortest Metal4 and Metal5 way over all clear pairs of ends
  set best ""
  foreach end_a [lindex $choices 0] {
    lassign [lindex $end_a end] layer x0 y0 ax ay
    foreach end_b [lindex $choices 1] {
      lassign [lindex $end_b end] layer x0 y0 bx by
      # two Metal4 runs closer than a track would put their vias too close
      if {$bx != $ax && abs($bx - $ax) < $track} {
        continue
      }
      if {$bx == $ax && abs($by - $ay) >= $track && [piece_clear [$::trunk_layer getName] $ax $ay $ax $by]} {
        set length [expr {abs($by - $ay)}]
        if {$best eq "" || $length < [lindex $best 0]} {
          set best [list $length $end_a $end_b ""]
        }
        continue
      }
      for {set step 1} {$step <= 40} {incr step} {
        foreach y [list [expr {$ay + $step * $track}] [expr {$ay - $step * $track}] \
                     [expr {$by + $step * $track}] [expr {$by - $step * $track}]] {
          set length [expr {abs($y - $ay) + abs($y - $by) + abs($bx - $ax)}]
          if {abs($y - $ay) < $track || abs($y - $by) < $track || ($best ne "" && $length >= [lindex $best 0])} {
            continue
          }
          if {[piece_clear [$::trunk_layer getName] $ax $ay $ax $y] && [piece_clear [$::jog_layer getName] $ax $y $bx $y]
              && [piece_clear [$::trunk_layer getName] $bx $y $bx $by]} {
            set best [list $length $end_a $end_b $y]
          }
        }
      }
    }
  }
  if {$best eq ""} {
    return 0
  }
  lassign $best length end_a end_b jog
  set ends [list $end_a $end_b]
  lassign [lindex $end_a end] layer x0 y0 ax ay
  lassign [lindex $end_b end] layer x0 y0 bx by

  set rule [$net getNonDefaultRule]
  set encoder [odb::new_dbWireEncoder]
  $encoder begin [odb::dbWire_create $net]
  draw_end $encoder [lindex $ends 0] 1
  $encoder newPath $::trunk_layer ROUTED [$rule getLayerRule $::trunk_layer]
  $encoder addPoint $ax $ay
  if {$jog eq ""} {
    $encoder addPoint $bx $by
    set jog $by
  } else {
    $encoder addPoint $ax $jog
    $encoder addTechVia [$::tech findVia [dict get $::via_up [$::trunk_layer getName]]]
    $encoder newPath $::jog_layer ROUTED [$rule getLayerRule $::jog_layer]
    $encoder addPoint $ax $jog
    $encoder addPoint $bx $jog
    $encoder addTechVia [$::tech findVia [dict get $::via_up [$::trunk_layer getName]]]
    $encoder newPath $::trunk_layer ROUTED [$rule getLayerRule $::trunk_layer]
    $encoder addPoint $bx $jog
    $encoder addPoint $bx $by
  }
  draw_end $encoder [lindex $ends 1] 0
  $encoder end

  # later ends keep clear of this one
  foreach piece [concat {*}$ends] {
    lassign $piece layer x0 y0 x1 y1
    add_block $layer [expr {min($x0, $x1)}] [expr {min($y0, $y1)}] [expr {max($x0, $x1)}] [expr {max($y0, $y1)}]
  }
  add_block [$::trunk_layer getName] $ax [expr {min($ay, $jog)}] $ax [expr {max($ay, $jog)}]
  add_block [$::trunk_layer getName] $bx [expr {min($by, $jog)}] $bx [expr {max($by, $jog)}]
  add_block [$::jog_layer getName] [expr {min($ax, $bx)}] $jog [expr {max($ax, $bx)}] $jog
  return 1
}

set approach_stack [expr {round($trunk_approach_stack * $dbu)}]
set drawn 0
set missed {}
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule eq "NULL" || [$rule getName] ne $clock_trunk_rule || [$net getWire] ne "NULL"} {
    continue
  }
  set far ""
  set cells {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getType] eq "BLOCK"} {
      set pin [$iterm getBBox]
      set box [$inst getBBox]
      set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
      set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
      set down [expr {$y - [$box yMin] < [$box yMax] - $y}]
      set far [list Metal2 $x $y [expr {$down ? [$box yMin] - $approach_stack : [$box yMax] + $approach_stack}]]
    } else {
      lappend cells $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    set pin [$bterm getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set far [list [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName] $x $y $y]
  }
  if {$far eq "" || [llength $cells] != 1} {
    continue
  }
  lassign [pin_point [lindex $cells 0]] x y
  if {[draw_trunk $net $far [list Metal1 $x $y $y]]} {
    incr drawn
  } else {
    lappend missed [$net getName]
  }
}
puts "route: $drawn trunk ends drawn in full"
if {[llength $missed] > 0} {
  fail "no room for the trunk ends of [join $missed {, }]"
}
