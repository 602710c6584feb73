# The router writes a trunk wire at the default width (taper) where it cannot keep the trunk spacing,
# mostly where a Metal5 run hugs an SRAM edge and drops to Metal4 within the spacing of the macro's
# blockage, or next to the via stacks of the grid. Such a net is routed again with a small keep-out
# over each tapered piece, which moves the jog off that track. The keep-outs stay for later rounds and
# go once the trunks are clean. A net drawn in full into SRAM clock pins or a clock port is drawn again
# instead, every pin in one wire. A run below the trunk layers ends at a via or a new path, as in the
# trunk check
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set access_limit [expr {round($trunk_access_length * $dbu)}]
set keep_out [expr {round($trunk_taper_keep_out * $dbu)}]
set trunk_layers [list $clock_trunk_bottom $clock_trunk_top]

# tapered pieces on the trunk layers and runs longer than a pin access below them, as layer and box
proc trunk_faults {net} {
  global access_limit trunk_layers
  set faults {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $faults
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set rule ""
  set last ""
  set run 0
  set run_box {}
  while {1} {
    set op [$decoder next]
    if {$op == $odb::dbWireDecoder_END_DECODE} {
      break
    }
    if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION || $op == $odb::dbWireDecoder_SHORT} {
      set rule ""
      set last ""
      set run 0
    } elseif {$op == $odb::dbWireDecoder_RULE} {
      set rule [$decoder getRule]
    } elseif {$op == $odb::dbWireDecoder_VIA || $op == $odb::dbWireDecoder_TECH_VIA} {
      set run 0
    } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
      set point [lrange [$decoder getPoint] 0 1]
      set layer [[$decoder getLayer] getName]
      if {$last ne "" && $point ne $last} {
        lassign $last x0 y0
        lassign $point x1 y1
        set box [list [expr {min($x0, $x1)}] [expr {min($y0, $y1)}] [expr {max($x0, $x1)}] [expr {max($y0, $y1)}]]
        if {$layer in $trunk_layers} {
          if {$rule eq ""} {
            lappend faults [list taper $layer {*}$box]
          }
        } else {
          set run_box [expr {$run == 0 ? $box : [list [expr {min([lindex $run_box 0], [lindex $box 0])}] \
            [expr {min([lindex $run_box 1], [lindex $box 1])}] [expr {max([lindex $run_box 2], [lindex $box 2])}] \
            [expr {max([lindex $run_box 3], [lindex $box 3])}]]}]
          set before $run
          incr run [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
          if {$run > $access_limit && $before <= $access_limit} {
            lappend faults [list access $layer {*}$run_box]
          }
        }
      }
      set last $point
    }
  }
  return $faults
}

proc tapered_trunks {} {
  set found {}
  foreach net [$::block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule eq "NULL" || [$rule getName] ne $::clock_trunk_rule} {
      continue
    }
    set faults [trunk_faults $net]
    if {[llength $faults] > 0} {
      lappend found [list $net $faults]
    }
  }
  return $found
}

proc drawn_end {net} {
  if {[llength [$net getBTerms]] > 0} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getType] eq "BLOCK"} {
      return 1
    }
  }
  return 0
}

set keep_outs {}
for {set round 1} {$round <= $trunk_taper_rounds} {incr round} {
  set found [tapered_trunks]
  puts "trunk tapers: round $round, [llength $found] nets"
  if {[llength $found] == 0} {
    break
  }
  foreach entry $found {
    lassign $entry net faults
    foreach fault $faults {
      lassign $fault kind layer x0 y0 x1 y1
      puts "  [$net getName] $kind on $layer at [format {%.2f %.2f} [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}]]"
      # a long access stays free to reach its pin, so it is only routed again, and a net whose ends
      # are drawn again keeps no keep-out, which would bar its own ends from the next drawing
      if {$kind ne "taper" || [drawn_end $net]} {
        continue
      }
      foreach keep_layer $trunk_layers {
        lappend keep_outs [odb::dbObstruction_create $block [$tech findLayer $keep_layer] \
          [expr {$x0 - $keep_out}] [expr {$y0 - $keep_out}] [expr {$x1 + $keep_out}] [expr {$y1 + $keep_out}]]
      }
    }
    odb::dbWire_destroy [$net getWire]
  }
  source $flow_dir/trunk_ends.tcl
  detailed_route -bottom_routing_layer $signal_layer_bottom -top_routing_layer $signal_layer_top \
    -output_drc $reports_dir/$::env(STAGE_OUTPUT)_drc.rpt
}
foreach obstruction $keep_outs {
  odb::dbObstruction_destroy $obstruction
}

set left [tapered_trunks]
if {[llength $left] > 0} {
  fail "[llength $left] trunk nets still tapered: [join [lmap entry $left {[lindex $entry 0] getName}] {, }]"
}
