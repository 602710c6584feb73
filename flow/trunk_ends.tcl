# The router runs the last two microns before a pin at the default width, which the trunk rule does
# not allow, so every trunk net into an SRAM clock pin or a clock port is drawn here in full and the
# router keeps it: a via stack at each end up to Metal4 (at an SRAM just outside its edge, after a
# short Metal2 stub), joined by Metal4 and a Metal5 jog at the trunk width. Stubs on Metal2 and Metal3
# give each via its minimum area, and every piece keeps clear of the grid and of the other trunk ends.
# A net into several clock pins of one SRAM is drawn as one wire: the trunk into B_CLK, then each pin
# within a pin access of an end already drawn joined to it on Metal2 and Metal3, and each farther pin
# with a via stack of its own and a Metal4 and Metal5 way to the trunk
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set via_up [dict create Metal1 Via1_XY Metal2 Via2_YX Metal3 Via3_XY Metal4 Via4_YX]
set trunk_layer [$tech findLayer $clock_trunk_bottom]
set jog_layer [$tech findLayer $clock_trunk_top]
set stub [expr {round(0.6 * $dbu)}]
set track [expr {round(0.84 * $dbu)}]
set bin [expr {10 * $dbu}]

# shapes of the grid by layer, in bins of 10 um along x, each with the net that owns it if any; a
# later call starts afresh
array unset blocks
proc add_block {layer x0 y0 x1 y1 {owner ""}} {
  for {set column [expr {$x0 / $::bin}]} {$column <= $x1 / $::bin} {incr column} {
    lappend ::blocks($layer,$column) [list $x0 $y0 $x1 $y1 $owner]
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

# a rectangle of wire, with its half width, clear of the grid by the trunk spacing; shapes of the
# owners in ignore do not count
proc piece_clear {layer x0 y0 x1 y1 {ignore {}}} {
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
      lassign $box bx0 by0 bx1 by1 owner
      if {$owner ne "" && $owner in $ignore} {
        continue
      }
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
proc pieces_clear {pieces {ignore {}}} {
  foreach piece [lrange $pieces 1 end] {
    if {[lindex $piece 0] ne "Metal1" && ![piece_clear {*}$piece $ignore]} {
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

# the shortest Metal4 and Metal5 way between two ends, each from its pin up to Metal4, as its length,
# the two ends and the height of the Metal5 jog (empty for a straight Metal4 run)
proc plan_trunk {from to ignore} {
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
      if {[pieces_clear $pieces $ignore]} {
        lappend found $pieces
      }
    }
    lappend choices $found
  }

  set best ""
  foreach end_a [lindex $choices 0] {
    lassign [lindex $end_a end] layer x0 y0 ax ay
    foreach end_b [lindex $choices 1] {
      lassign [lindex $end_b end] layer x0 y0 bx by
      # two Metal4 runs closer than a track would put their vias too close
      if {$bx != $ax && abs($bx - $ax) < $track} {
        continue
      }
      if {$bx == $ax && abs($by - $ay) >= $track
          && [piece_clear [$::trunk_layer getName] $ax $ay $ax $by $ignore]} {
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
          if {[piece_clear [$::trunk_layer getName] $ax $ay $ax $y $ignore]
              && [piece_clear [$::jog_layer getName] $ax $y $bx $y $ignore]
              && [piece_clear [$::trunk_layer getName] $bx $y $bx $by $ignore]} {
            set best [list $length $end_a $end_b $y]
          }
        }
      }
    }
  }
  return $best
}

# the two ends and the Metal4 and Metal5 between them
proc draw_trunk {encoder rule plan} {
  lassign $plan length end_a end_b jog
  lassign [lindex $end_a end] layer x0 y0 ax ay
  lassign [lindex $end_b end] layer x0 y0 bx by
  draw_end $encoder $end_a 1
  $encoder newPath $::trunk_layer ROUTED [$rule getLayerRule $::trunk_layer]
  $encoder addPoint $ax $ay
  if {$jog eq ""} {
    $encoder addPoint $bx $by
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
  draw_end $encoder $end_b 0
}

# the runs of a trunk on Metal4 and Metal5
proc trunk_runs {plan} {
  lassign $plan length end_a end_b jog
  lassign [lindex $end_a end] layer x0 y0 ax ay
  lassign [lindex $end_b end] layer x0 y0 bx by
  if {$jog eq ""} {
    return [list [list [$::trunk_layer getName] $ax $ay $bx $by]]
  }
  return [list [list [$::trunk_layer getName] $ax $ay $ax $jog] [list [$::jog_layer getName] $ax $jog $bx $jog] \
            [list [$::trunk_layer getName] $bx $jog $bx $by]]
}

# later ends keep clear of the pieces of this one
proc block_trunk {owner plan} {
  lassign $plan length end_a end_b jog
  lassign [lindex $end_a end] layer x0 y0 ax ay
  lassign [lindex $end_b end] layer x0 y0 bx by
  set jog [expr {$jog eq "" ? $by : $jog}]
  set pieces [concat $end_a $end_b]
  lappend pieces [list [$::trunk_layer getName] $ax $ay $ax $jog] [list [$::trunk_layer getName] $bx $by $bx $jog] \
    [list [$::jog_layer getName] $ax $jog $bx $jog]
  block_pieces $owner $pieces
}

# A piece on Metal4 or Metal5 blocks its whole double width, so that the next trunk piece keeps the
# trunk spacing to its edge and not only to its middle
proc block_pieces {owner pieces} {
  set grow [$::trunk_layer getWidth]
  foreach piece $pieces {
    lassign $piece layer x0 y0 x1 y1
    set edge [expr {$layer in [list [$::trunk_layer getName] [$::jog_layer getName]] ? $grow : 0}]
    add_block $layer [expr {min($x0, $x1) - $edge}] [expr {min($y0, $y1) - $edge}] [expr {max($x0, $x1) + $edge}] \
      [expr {max($y0, $y1) + $edge}] $owner
    dict lappend ::trunk_pieces $owner $piece
  }
}

# The way of a far pin of the same net: its own via stack, Metal4 up or down to a Metal5 jog of the
# trunk (carried on along the jog where the stack lies beyond it), or over on Metal5 to a Metal4 run
# of the trunk. Returns the length, the end's pieces, the runs of the way and whether its last run ends
# in a via to the trunk
proc plan_branch {owner pin runs} {
  global stub track
  lassign $pin pin_layer x y stub_y
  set ignore [list "$owner access"]
  set trunk [$::trunk_layer getName]
  set jog [$::jog_layer getName]
  set best ""
  foreach scale {1 2 3 -1 -2 -3} {
    set end [end_pieces $pin_layer $x $y $stub_y [expr {$scale * $stub}] 0]
    if {![pieces_clear $end $ignore]} {
      continue
    }
    lassign [lindex $end end] layer x0 y0 px py
    foreach run $runs {
      lassign $run layer rx0 ry0 rx1 ry1
      if {$layer eq $jog} {
        set left [expr {min($rx0, $rx1)}]
        set right [expr {max($rx0, $rx1)}]
        if {abs($ry0 - $py) < $track || abs($px - $left) < $track || abs($px - $right) < $track} {
          continue
        }
        set way [list [list $trunk $px $py $px $ry0]]
        set length [expr {abs($ry0 - $py)}]
        set land 1
        if {$px < $left || $px > $right} {
          set land 0
          set reach [expr {$px < $left ? $left : $right}]
          lappend way [list $jog $px $ry0 $reach $ry0]
          incr length [expr {abs($reach - $px)}]
          # the jog carried on lies on the trunk's own jog, so only other nets count there
          if {![piece_clear $jog $px $ry0 $reach $ry0 [list $owner "$owner access"]]} {
            continue
          }
        }
        if {($best eq "" || $length < [lindex $best 0]) && [piece_clear $trunk $px $py $px $ry0 $ignore]} {
          set best [list $length $end $way $land]
        }
        continue
      }
      set low [expr {min($ry0, $ry1) + $track}]
      set high [expr {max($ry0, $ry1) - $track}]
      if {abs($px - $rx0) < $track} {
        continue
      }
      for {set step 1} {$step <= 40} {incr step} {
        foreach level [list [expr {$py + $step * $track}] [expr {$py - $step * $track}]] {
          set length [expr {abs($level - $py) + abs($rx0 - $px)}]
          if {$level < $low || $level > $high || ($best ne "" && $length >= [lindex $best 0])} {
            continue
          }
          if {[piece_clear $trunk $px $py $px $level $ignore] && [piece_clear $jog $px $level $rx0 $level $ignore]} {
            set best [list $length $end [list [list $trunk $px $py $px $level] [list $jog $px $level $rx0 $level]] 1]
          }
        }
      }
    }
  }
  return $best
}

# a via between Metal4 and Metal5 after each run of a branch; where the last run carries a jog of the
# trunk on, the trunk's own via is there already
proc draw_branch {encoder rule branch} {
  lassign $branch length end way land
  draw_end $encoder $end 1
  foreach run $way next [lrange $way 1 end] {
    lassign $run layer x0 y0 x1 y1
    set layer [$::tech findLayer $layer]
    $encoder newPath $layer ROUTED [$rule getLayerRule $layer]
    $encoder addPoint $x0 $y0
    $encoder addPoint $x1 $y1
    if {$next ne "" || $land} {
      $encoder addTechVia [$::tech findVia [dict get $::via_up [$::trunk_layer getName]]]
    }
  }
}

# a near pin: its Metal2 stub, then a Metal3 piece along the stub row unless its via lands on the
# Metal3 stub of the end it joins
proc draw_join {encoder join} {
  lassign $join stub piece
  lassign $stub layer x0 y0 x1 y1
  $encoder newPath [$::tech findLayer Metal2] ROUTED
  $encoder addPoint $x0 $y0
  $encoder addPoint $x1 $y1
  $encoder addTechVia [$::tech findVia [dict get $::via_up Metal2]]
  lassign $piece layer x0 y0 x1 y1
  if {$x1 != $x0} {
    $encoder newPath [$::tech findLayer Metal3] ROUTED
    $encoder addPoint $x0 $y0
    $encoder addPoint $x1 $y1
  }
}

# the point of an SRAM clock pin and the row of its via stack, just outside the macro's edge
proc sram_end {iterm} {
  set inst [$iterm getInst]
  set pin [$iterm getBBox]
  set box [$inst getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set down [expr {$y - [$box yMin] < [$box yMax] - $y}]
  return [list Metal2 $x $y [expr {$down ? [$box yMin] - $::approach_stack : [$box yMax] + $::approach_stack}]]
}

# The via of each SRAM clock pin to Metal3 is kept for its own net, so that the end of another net at
# the same edge leaves it room. Ends drawn by an earlier call whose wires are still in place count too
set approach_stack [expr {round($trunk_approach_stack * $dbu)}]
if {![info exists trunk_pieces]} {
  set trunk_pieces [dict create]
}
foreach name [dict keys $trunk_pieces] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getWire] eq "NULL"} {
    dict unset trunk_pieces $name
    continue
  }
  set pieces [dict get $trunk_pieces $name]
  dict unset trunk_pieces $name
  block_pieces $name $pieces
}
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule eq "NULL" || [$rule getName] ne $clock_trunk_rule} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getType] eq "BLOCK"} {
      lassign [sram_end $iterm] layer x y stub_y
      add_block Metal3 $x $stub_y $x $stub_y "[$net getName] access"
    }
  }
}

# Nets into several pins of one SRAM go first: the A_CLK end of a net drawn before them could take the
# only room for the stack of A_BIST_CLK beside it
set several {}
set single {}
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule eq "NULL" || [$rule getName] ne $clock_trunk_rule || [$net getWire] ne "NULL"} {
    continue
  }
  set count [llength [lmap iterm [$net getITerms] {
    expr {[[[$iterm getInst] getMaster] getType] eq "BLOCK" ? $iterm : [continue]}
  }]]
  if {$count > 1} {
    lappend several $net
  } else {
    lappend single $net
  }
}

set access_limit [expr {round($trunk_access_length * $dbu)}]
set drawn 0
set missed {}
foreach net [concat $several $single] {
  set rule [$net getNonDefaultRule]
  set name [$net getName]
  set far ""
  set srams {}
  set cells {}
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getType] eq "BLOCK"} {
      set far [sram_end $iterm]
      lappend srams [list $iterm $far]
    } else {
      lappend cells $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    set pin [$bterm getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set far [list [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName] $x $y $y]
    set srams {}
  }
  if {$far eq "" || [llength $cells] != 1} {
    continue
  }
  lassign [pin_point [lindex $cells 0]] x y
  set cell [list Metal1 $x $y $y]

  if {[llength $srams] <= 1} {
    set plan [plan_trunk $far $cell [list "$name access"]]
    if {$plan eq ""} {
      lappend missed $name
      continue
    }
    set encoder [odb::new_dbWireEncoder]
    $encoder begin [odb::dbWire_create $net]
    draw_trunk $encoder $rule $plan
    $encoder end
    block_trunk $name $plan
    incr drawn
    continue
  }

  # the trunk into B_CLK, the pin that the net was built for
  set srams [lsort -integer -index 0 [lmap entry $srams {
    list [expr {[[[lindex $entry 0] getMTerm] getName] ne "B_CLK"}] {*}$entry
  }]]
  lassign [lindex $srams 0] distance iterm far
  set plan [plan_trunk $far $cell [list "$name access"]]
  if {$plan eq ""} {
    lappend missed $name
    continue
  }
  block_trunk $name $plan
  set runs [trunk_runs $plan]
  set reached [list [list $far [lindex $plan 1]]]
  set ways [list [list [[$iterm getMTerm] getName] trunk]]

  # then the pin nearest an end already drawn, each in turn
  set waiting [lrange $srams 1 end]
  set joins {}
  set branches {}
  while {[llength $waiting] > 0} {
    set best ""
    foreach entry $waiting {
      lassign $entry distance iterm pin
      lassign $pin layer px py stub_y
      foreach end $reached {
        lassign $end near pieces
        lassign $near layer nx ny near_stub
        set distance [expr {abs($px - $nx) + abs($py - $ny)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
          set best [list $distance $entry $end]
        }
      }
    }
    lassign $best distance entry end
    set waiting [lsearch -all -inline -not -exact $waiting $entry]
    lassign $entry order iterm pin
    lassign $pin layer px py stub_y
    lassign $end near pieces
    set pin_name [[$iterm getMTerm] getName]

    # Near pin: along the stub row to the Metal3 stub of that end, which it may already reach
    if {$distance <= $access_limit && $stub_y == [lindex $near 3]} {
      lassign [lindex $pieces 1] layer x0 y0 x1 y1
      set reach [expr {min(max($px, min($x0, $x1)), max($x0, $x1))}]
      set join [list [list Metal2 $px $py $px $stub_y] [list Metal3 $px $stub_y $reach $stub_y]]
      if {$reach != $px && ![piece_clear Metal3 $px $stub_y $reach $stub_y [list $name "$name access"]]} {
        lappend missed $name
        break
      }
      block_pieces $name $join
      lappend joins $join
      lappend reached [list $pin [lrange $join 0 1]]
      lappend ways [list $pin_name [format "joined, %.2f um on Metal3" [expr {abs($reach - $px) / double($dbu)}]]]
      continue
    }

    set branch [plan_branch $name $pin $runs]
    if {$branch eq ""} {
      lappend missed $name
      break
    }
    lassign $branch length pieces way land
    block_pieces $name [concat $pieces $way]
    lappend branches $branch
    lappend runs {*}$way
    lappend reached [list $pin $pieces]
    lappend ways [list $pin_name [format "own stack, %.1f um on Metal4 and Metal5" [expr {$length / double($dbu)}]]]
  }
  if {[lindex $missed end] eq $name} {
    continue
  }

  # one wire for the whole net
  set encoder [odb::new_dbWireEncoder]
  $encoder begin [odb::dbWire_create $net]
  draw_trunk $encoder $rule $plan
  foreach join $joins {
    draw_join $encoder $join
  }
  foreach branch $branches {
    draw_branch $encoder $rule $branch
  }
  $encoder end
  puts "route: $name to [[[lindex [lindex $srams 0] 1] getInst] getName]: [join [lmap way $ways {join $way { }}] {; }]"
  incr drawn
}
puts "route: $drawn trunk ends drawn in full"
if {[llength $missed] > 0} {
  fail "no room for the trunk ends of [join $missed {, }]"
}
