source [file join [file dirname [info script]] common.tcl]
load_stage $::env(STAGE_INPUT) {slow fast}

set db [ord::get_db]
set block [ord::get_db_block]

# register and SRAM clock pins end the tree; buffers, inverters and clock gates pass it on
proc clock_sink {iterm} {
  set master [[$iterm getInst] getMaster]
  set pin [[$iterm getMTerm] getName]
  if {[$master getType] eq "BLOCK"} {
    return [expr {$pin in {A_CLK B_CLK}}]
  }
  return [expr {[$master isSequential] && [$master getName] ne $::env(CLOCK_GATE_CELL) && $pin eq "CLK"}]
}

proc cell_pin {inst direction} {
  set found {}
  foreach iterm [$inst getITerms] {
    if {($direction eq "in" && [$iterm isInputSignal]) || ($direction eq "out" && [$iterm isOutputSignal])} {
      lappend found $iterm
    }
  }
  return $found
}

proc passes_clock {iterm} {
  set inst [$iterm getInst]
  if {[[$inst getMaster] getName] eq $::env(CLOCK_GATE_CELL)} {
    return [expr {[[$iterm getMTerm] getName] eq "CLK"}]
  }
  return [expr {[llength [cell_pin $inst in]] == 1 && [llength [cell_pin $inst out]] == 1}]
}

proc tree_nets {root} {
  set pending [list $root]
  set found {}
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    lappend found $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || [clock_sink $iterm] || ![passes_clock $iterm]} {
        continue
      }
      set output [cell_pin [$iterm getInst] out]
      if {[$output getNet] ne "NULL"} {
        lappend pending [$output getNet]
      }
    }
  }
  return $found
}

proc leaf_net {net} {
  foreach iterm [$net getITerms] {
    if {[clock_sink $iterm]} {
      return 1
    }
  }
  return 0
}

# clock port behind a net through buffers and inverters only, with the inversions on the way;
# empty behind any other cell, a clock gate included
proc ungated_root {net} {
  set inversions 0
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list [$bterm getName] $inversions]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return {}
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_inv_* $master]} {
      incr inversions
    } elseif {![string match sg13g2_buf_* $master]} {
      return {}
    }
    set net [[lindex [cell_pin $inst in] 0] getNet]
  }
  return {}
}

proc load_count {net} {
  llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
}

# the SRAM clock pins leave their nets while the register tree is built
set macro_clocks {}
set bist_clocks [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $macro_master} {
    continue
  }
  foreach pin {A_CLK B_CLK} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      fail "[$inst getName]/$pin has no clock"
    }
    set root [ungated_root $net]
    if {$root eq "" || [lindex $root 1] % 2 != 0} {
      fail "[$inst getName]/$pin is not on the true clock of a port"
    }
    lappend macro_clocks [list $iterm [lindex $root 0]]
    $iterm disconnect
  }

  # The BIST clock pins must reach the array with B_CLK's own edge, because the B_CLK arc times the BIST
  # reads. They leave the clock net with it and join its leaf net once that is built
  foreach pin {A_BIST_CLK B_BIST_CLK} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL" || [ungated_root $net] ne $root} {
      fail "[$inst getName]/$pin is not on the clock net of its B_CLK"
    }
    dict lappend bist_clocks [$inst getName] $iterm
    $iterm disconnect
  }
}

# clock pins at 0.23 ns at slow, so that they keep to 150 ps at typical
set_max_transition $clock_slew_target -clock_path [all_clocks]
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter \
  -apply_ndr none

# way lengths around the macros on a coarse grid, from one cell to every cell it reaches
set dbu [$block getDbUnitsPerMicron]
set way_pitch [expr {round($macro_clock_grid * $dbu)}]
set way_columns [expr {[[$block getDieArea] xMax] / $way_pitch + 1}]
set way_rows [expr {[[$block getDieArea] yMax] / $way_pitch + 1}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set box [$inst getBBox]
  for {set column [expr {[$box xMin] / $way_pitch}]} {$column <= [$box xMax] / $way_pitch} {incr column} {
    for {set row [expr {[$box yMin] / $way_pitch}]} {$row <= [$box yMax] / $way_pitch} {incr row} {
      set x [expr {($column + 0.5) * $way_pitch}]
      set y [expr {($row + 0.5) * $way_pitch}]
      if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
        set way_blocked($column,$row) 1
      }
    }
  }
}

proc way_cell {x y} {
  return "[expr {$x / $::way_pitch}],[expr {$y / $::way_pitch}]"
}

proc way_lengths {start} {
  global way_columns way_rows way_blocked way_length
  array unset way_length
  set way_length($start) 0
  set queue [list $start]
  for {set head 0} {$head < [llength $queue]} {incr head} {
    set cell [lindex $queue $head]
    lassign [split $cell ,] column row
    set next [expr {$way_length($cell) + 1}]
    foreach {step_column step_row} {1 0 -1 0 0 1 0 -1} {
      set key "[expr {$column + $step_column}],[expr {$row + $step_row}]"
      lassign [split $key ,] c r
      if {$c < 0 || $r < 0 || $c >= $way_columns || $r >= $way_rows
          || [info exists way_blocked($key)] || [info exists way_length($key)]} {
        continue
      }
      set way_length($key) $next
      lappend queue $key
    }
  }
}

proc free_way_cell {x y} {
  for {set ring 0} {$ring <= 2} {incr ring} {
    foreach {dx dy} {0 0 0 -1 0 1 -1 0 1 0} {
      set key [way_cell [expr {$x + $dx * $ring * $::way_pitch}] [expr {$y + $dy * $ring * $::way_pitch}]]
      if {![info exists ::way_blocked($key)]} {
        return $key
      }
    }
  }
  return ""
}

# an axis-parallel piece of wire that runs over no macro
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    set box [$inst getBBox]
    lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc piece_clear {x0 y0 x1 y1} {
  foreach box $::macro_boxes {
    lassign $box left bottom right top
    if {max($x0, $x1) > $left && min($x0, $x1) < $right && max($y0, $y1) > $bottom && min($y0, $y1) < $top} {
      return 0
    }
  }
  return 1
}

# both L-shaped ways between two points run over a macro
proc across_macros {x0 y0 x1 y1} {
  foreach {bend_x bend_y} [list $x0 $y1 $x1 $y0] {
    if {[piece_clear $x0 $y0 $bend_x $bend_y] && [piece_clear $bend_x $bend_y $x1 $y1]} {
      return 0
    }
  }
  return 1
}

# a clock load whose way to its driver runs round the macros changes over to the driver among others
# that it reaches by the shortest way and that has room, when that saves the detour
proc move_round_macros {load net others} {
  global way_length macro_clock_detour macro_clock_grid max_fanout
  set driver [lindex [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]}}] 0]
  lassign [$driver getLocation] driver_x driver_y
  lassign [[$load getInst] getLocation] load_x load_y
  if {![across_macros $driver_x $driver_y $load_x $load_y]} {
    return 0
  }
  set start [free_way_cell $load_x $load_y]
  if {$start eq ""} {
    return 0
  }
  way_lengths $start
  set here [way_cell $driver_x $driver_y]
  set current [expr {[info exists way_length($here)] ? $way_length($here) : 1e9}]
  set best ""
  set best_length $current
  foreach other $others {
    if {$other eq $net || [load_count $other] >= $max_fanout} {
      continue
    }
    foreach iterm [$other getITerms] {
      if {[$iterm isOutputSignal]} {
        set key [free_way_cell {*}[[$iterm getInst] getLocation]]
        if {$key ne "" && [info exists way_length($key)] && $way_length($key) < $best_length} {
          set best_length $way_length($key)
          set best $other
        }
      }
    }
  }
  if {$best eq "" || $current - $best_length < $macro_clock_detour / $macro_clock_grid} {
    return 0
  }
  $load disconnect
  $load connect $best
  puts [format "clock tree: %s from %s to %s, %.0f um round the macros down to %.0f um" \
    [[$load getInst] getName] [$net getName] [$best getName] \
    [expr {$current * $macro_clock_grid}] [expr {$best_length * $macro_clock_grid}]]
  return 1
}

# The tree builder clusters by straight distance, so it can hang a cell on a driver across a macro
# row, from a channel to the band above it for example. Metal4 is blocked over the macros and Metal5
# runs along them, so that wire goes round the row and made a 0.5 ns stage. Such a buffer or clock
# gate takes instead the driver of the same level, on the ungated tree, that it reaches by the
# shortest way and that has room; a driver left without loads is removed
set moved 0
set removed 0
set relocated 0
foreach clock_port $clock_ports {
  set root [[$block findBTerm $clock_port] getNet]
  set levels [dict create $root 0]
  set by_level [dict create 0 [list $root]]
  set order [list $root]
  for {set head 0} {$head < [llength $order]} {incr head} {
    set net [lindex $order $head]
    set level [dict get $levels $net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || [clock_sink $iterm] || ![passes_clock $iterm]
          || [[[$iterm getInst] getMaster] getName] eq $::env(CLOCK_GATE_CELL)} {
        continue
      }
      set output [[cell_pin [$iterm getInst] out] getNet]
      if {$output ne "NULL"} {
        dict set levels $output [expr {$level + 1}]
        dict lappend by_level [expr {$level + 1}] $output
        lappend order $output
      }
    }
  }

  # a tree buffer whose loads all lie across a macro row from it goes over to them, next to the load
  # nearest their middle, so the tree does not dip into a channel and out again
  foreach net [lrange $order 1 end] {
    if {[dict get $levels $net] < 2} {
      continue
    }
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] == 0 || [llength [lmap iterm $loads {expr {[clock_sink $iterm] ? $iterm : [continue]}}]] > 0} {
      continue
    }
    set driver [[lindex [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0] getInst]
    lassign [$driver getLocation] driver_x driver_y
    set across [lmap iterm $loads {expr {[across_macros $driver_x $driver_y {*}[[$iterm getInst] getLocation]] ? $iterm : [continue]}}]
    if {[llength $across] < [llength $loads]} {
      continue
    }
    set middle_x [expr {[tcl::mathop::+ {*}[lmap iterm $loads {lindex [[$iterm getInst] getLocation] 0}]] / [llength $loads]}]
    set middle_y [expr {[tcl::mathop::+ {*}[lmap iterm $loads {lindex [[$iterm getInst] getLocation] 1}]] / [llength $loads]}]
    set nearest ""
    foreach iterm $loads {
      lassign [[$iterm getInst] getLocation] x y
      set distance [expr {abs($x - $middle_x) + abs($y - $middle_y)}]
      if {$nearest eq "" || $distance < [lindex $nearest 0]} {
        set nearest [list $distance $x $y]
      }
    }
    $driver setLocation [lindex $nearest 1] [lindex $nearest 2]
    incr relocated
    puts [format "clock tree: %s moved across the macros to its %d loads" [$driver getName] [llength $loads]]
  }

  foreach net $order {
    if {[info exists gone($net)] || $net eq $root} {
      continue
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    foreach load [$net getITerms] {
      if {![$load isInputSignal] || [clock_sink $load] || ![passes_clock $load]} {
        continue
      }
      set others [lmap other [dict get $by_level [dict get $levels $net]] {expr {[info exists gone($other)] ? [continue] : $other}}]
      incr moved [move_round_macros $load $net $others]
    }
    if {[load_count $net] == 0} {
      set input [cell_pin $driver in]
      $input disconnect
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $net
      set gone($net) 1
      incr removed
    }
  }
}
puts "clock tree: $relocated buffers moved to their loads, $moved cells moved to a driver on their side of the macros,\
  $removed drivers removed"

# The tree builder can also pair a register with a leaf across a macro row, where it was left over
# from the clusters of its own side. Its leaf wire then goes round the row's end at single width. Such
# a register takes instead the leaf of the same clock or clock gate, on its side, that it reaches by
# the shortest way and that has room
proc leaf_source {net} {
  while {[llength [$net getBTerms]] == 0} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
      return $net
    }
    set net [[lindex [cell_pin $driver in] 0] getNet]
  }
  return $net
}

set rehung 0
foreach clock_port $clock_ports {
  set leaves [dict create]
  foreach net [tree_nets [[$block findBTerm $clock_port] getNet]] {
    if {[leaf_net $net]} {
      dict lappend leaves [leaf_source $net] $net
    }
  }
  dict for {tree nets} $leaves {
    foreach net $nets {
      foreach sink [$net getITerms] {
        if {[$sink isInputSignal] && [clock_sink $sink]} {
          incr rehung [move_round_macros $sink $net $nets]
        }
      }
    }
  }
}
puts "clock tree: $rehung registers moved to a leaf on their side of the macros"

# a trunk net that drives leaf drivers
proc last_trunk {net} {
  if {[leaf_net $net]} {
    return 0
  }
  foreach load [$net getITerms] {
    if {[$load isInputSignal] && [passes_clock $load]} {
      set output [cell_pin [$load getInst] out]
      if {[$output getNet] ne "NULL" && [leaf_net [$output getNet]]} {
        return 1
      }
    }
  }
  return 0
}

# taps for the SRAM clock pins: the trunk nets one level above the last, as the tree builder left
# them, that lead back to the port through buffers and inverters alone, never through a clock gate.
# A tap's place is that of a last-level trunk buffer on it
set taps {}
foreach port [lsort -unique [lmap entry $macro_clocks {lindex $entry 1}]] {
  dict set taps $port {}
  foreach net [tree_nets [[$block findBTerm $port] getNet]] {
    if {[leaf_net $net] || [ungated_root $net] ne [list $port 0]} {
      continue
    }
    foreach load [$net getITerms] {
      if {![$load isInputSignal] || ![passes_clock $load]} {
        continue
      }
      set output [cell_pin [$load getInst] out]
      if {[$output getNet] ne "NULL" && [last_trunk [$output getNet]]} {
        dict lappend taps $port [list $net {*}[[$load getInst] getLocation] tree]
      }
    }
  }
}

# each SRAM clock pin takes the nearest tap with room, by the way around the macros, through a
# last-level trunk buffer there and a leaf buffer at the pin, so it sits as deep in the tree as
# the registers. The ungated registers of a clock can be far from its SRAMs, so the way between
# the two buffers is a trunk of its own, which later pins of the same clock can share; every pin
# still gets a sharp edge from a leaf buffer of its own
set macro_buffers 0
set trunk_buffers 0
foreach entry $macro_clocks {
  lassign $entry iterm port
  set pin [$iterm getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2}]

  # the pin lies on the macro's edge, so the search starts at the nearest free cell
  set start [free_way_cell $x $y]
  if {$start eq ""} {
    fail "no free way out of [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  way_lengths $start

  set best ""
  set best_length 1e30
  foreach tap [dict get $taps $port] {
    lassign $tap net tap_x tap_y
    set key [way_cell $tap_x $tap_y]
    if {[load_count $net] < $max_fanout && [info exists way_length($key)] && $way_length($key) < $best_length} {
      set best_length $way_length($key)
      set best $tap
    }
  }
  if {$best eq ""} {
    fail "no ungated trunk of $port with room near [[$iterm getInst] getName]"
  }
  lassign $best trunk trunk_x trunk_y kind
  lassign $macro_clock_buffers trunk_master leaf_master

  if {$kind eq "tree"} {
    set trunk_buffer [odb::dbInst_create $block [$db findMaster $trunk_master] "clock_sram_trunk_buffer_$trunk_buffers"]
    set feed [odb::dbNet_create $block "clock_sram_trunk_$trunk_buffers"]
    $feed setSigType CLOCK
    [cell_pin $trunk_buffer in] connect $trunk
    [cell_pin $trunk_buffer out] connect $feed
    $trunk_buffer setLocation $trunk_x $trunk_y
    $trunk_buffer setPlacementStatus PLACED
    set trunk $feed
    incr trunk_buffers
  }
  set buffer [odb::dbInst_create $block [$db findMaster $leaf_master] "clock_sram_buffer_$macro_buffers"]
  set leaf [odb::dbNet_create $block "clock_sram_net_$macro_buffers"]
  $leaf setSigType CLOCK
  [cell_pin $buffer in] connect $trunk
  [cell_pin $buffer out] connect $leaf
  $iterm connect $leaf
  if {[[$iterm getMTerm] getName] eq "B_CLK"} {
    foreach bist [dict get $bist_clocks [[$iterm getInst] getName]] {
      $bist connect $leaf
    }
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  dict lappend taps $port [list $trunk $x $y sram]
  puts [format "clock tree: %s/%s from %s, %.0f um around the macros" [[$iterm getInst] getName] \
    [[$iterm getMTerm] getName] [$trunk getName] [expr {$best_length * $macro_clock_grid}]]
  incr macro_buffers
}
puts "clock tree: $macro_buffers SRAM clock pins on $trunk_buffers trunk buffers"

# a clock gate drives its registers through a buffer, or a few close ones itself
set gate_buffers 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(CLOCK_GATE_CELL)} {
    continue
  }
  set net [[$inst findITerm GCLK] getNet]
  set sinks [lmap iterm [$net getITerms] {expr {[clock_sink $iterm] ? $iterm : [continue]}}]
  if {[llength $sinks] > $clock_gate_sinks} {
    insert_buffer -buffer_cell $clock_gate_buffer -net [$net getName] \
      -buffer_name clock_gate_buffer_$gate_buffers -net_name clock_gate_net_$gate_buffers
    incr gate_buffers
  }
}
puts "clock tree: $gate_buffers clock gate buffers"

# Liberty's fanout limit binds clock nets too
set crowded {}
foreach clock_port $clock_ports {
  foreach net [tree_nets [[$block findBTerm $clock_port] getNet]] {
    if {[load_count $net] > $max_fanout} {
      lappend crowded "[$net getName] ([load_count $net])"
    }
  }
}
if {[llength $crowded] > 0} {
  fail "[llength $crowded] clock nets over $max_fanout loads: [join $crowded {, }]"
}

# trunks get double width and spacing: every clock net that drives only buffers, inverters and SRAM
# clock pins, so the branch from a leaf buffer to its SRAM is a trunk too
proc trunk_net {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {[$master getType] ne "BLOCK" && ![regexp {^sg13g2_(buf|inv)_\d+$} [$master getName]]} {
      return 0
    }
  }
  return 1
}

create_ndr -name $clock_trunk_rule -width [list $clock_trunk_bottom *2 $clock_trunk_top *2] \
  -spacing [list $clock_trunk_bottom *2 $clock_trunk_top *2]
set trunks 0
foreach clock_port $clock_ports {
  foreach net [tree_nets [[$block findBTerm $clock_port] getNet]] {
    if {[trunk_net $net]} {
      assign_ndr -ndr $clock_trunk_rule -net [$net getName]
      incr trunks
    }
  }
}
puts "clock tree: $trunks trunk nets"

# port budgets now count from the built tree
set ::clock_tree_built 1
read_constraints $::env(SDC_FLOW)
set_propagated_clock [all_clocks]
set_max_transition $clock_slew_target -clock_path [all_clocks]
estimate_parasitics -placement
source $flow_dir/clock_report.tcl

# cells and area of the setup repair, so its margin can be judged by its cost
proc cell_totals {} {
  set count 0
  set area 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE"} {
      incr count
      set area [expr {$area + [$master getWidth] * [$master getHeight]}]
    }
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list $count [expr {$area / double($dbu * $dbu)}]]
}
lassign [cell_totals] count_before area_before
set slack_before [worst_slack -max]
repair_timing -setup -setup_margin $setup_margin
lassign [cell_totals] count_after area_after
puts [format "clock tree: setup repair to %.2f ns from %.3f ns to %.3f ns, %+d cells, %+.1f um2" \
  $setup_margin $slack_before [worst_slack -max] [expr {$count_after - $count_before}] \
  [expr {$area_after - $area_before}]]
repair_timing -hold -hold_margin $hold_margin

# then hold in shift at both corners, with the functional scenes still timed for setup
add_shift_mode
estimate_parasitics -placement
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_connect

set grid_check_options {}
source $flow_dir/check_supplies.tcl
estimate_parasitics -placement
source $flow_dir/clock_report.tcl
source $flow_dir/timing_report.tcl
save_stage $::env(STAGE_OUTPUT)
