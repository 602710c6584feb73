source [file join [file dirname [info script]] common.tcl]
set ::clock_tree_built 1

# released block, timed at both corners on its own extraction
set base_dir $::env(ECO_BASE)
read_db $base_dir/6_final.odb
read_libraries {slow fast}
read_constraints $::env(SDC_FLOW)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
run_hook load
set_propagated_clock [all_clocks]
set_max_transition $data_slew_target [current_design]

read_spef $base_dir/6_final.spef

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set stage $::env(STAGE_OUTPUT)

proc escaped {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst [escaped $name]]
  if {$inst eq "NULL"} {
    fail "eco: no instance $name"
  }
  return $inst
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    fail "eco: [$inst getName]/$pin has no net"
  }
  return [$iterm getNet]
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] eq "NULL"} {
    set net [new_net "eco_[string map {\\ {} [ _ ] _ . _ $ _} [$inst getName]]_$pin"]
    $iterm connect $net
  }
  return [$iterm getNet]
}

proc loads {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {first second} {
  return [expr {abs([lindex $first 0] - [lindex $second 0]) + abs([lindex $first 1] - [lindex $second 1])}]
}

# a signal taken from a released net comes from the net of its buffer tree nearest to the new load
# that has a load to spare, so that no released net goes over the fanout limit
proc buffer_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc buffer_tree {net} {
  while {[set driver [buffer_driver $net]] ne ""} {
    set net [pin_net $driver A]
  }
  set nets [list $net]
  set queue [list $net]
  while {[llength $queue] > 0} {
    set queue [lassign $queue current]
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        set output [[$inst findITerm X] getNet]
        if {$output ne "NULL"} {
          lappend nets $output
          lappend queue $output
        }
      }
    }
  }
  return $nets
}

proc net_with_room {net spot} {
  set best [nearest_net [buffer_tree $net] $spot]
  if {$best eq ""} {
    fail "eco: every net of the tree of [$net getName] is at the fanout limit"
  }
  return $best
}

# the net with a load to spare whose driver is nearest to the spot; a port's own net only feeds its
# input buffer
proc nearest_net {nets spot} {
  global max_fanout
  set best ""
  set best_distance 0
  foreach net $nets {
    if {[loads $net] >= $max_fanout || [llength [$net getBTerms]] > 0} {
      continue
    }
    set origin $spot
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set origin [center [$iterm getInst]]
      }
    }
    set length [distance $origin $spot]
    if {$best eq "" || $length < $best_distance} {
      set best $net
      set best_distance $length
    }
  }
  return $best
}

# every new cell starts on the spot of a cell that it connects to; legalization moves it to free sites
set new_cells {}
proc new_cell {master name near} {
  global new_cells
  set cell [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  if {$cell eq "NULL"} {
    fail "eco: cannot make $name ($master)"
  }
  $cell setLocation {*}[[find_inst [string map {\\ {}} [$near getName]]] getLocation]
  $cell setPlacementStatus PLACED
  lappend new_cells $cell
  return $cell
}

set new_nets {}
proc new_net {name} {
  global new_nets
  set net [odb::dbNet_create [ord::get_db_block] $name]
  dict set new_nets $name 1
  if {$net eq "NULL"} {
    fail "eco: cannot make net $name"
  }
  return $net
}

# fill aside, and every released cell locked where it stands
remove_fillers
set released_status {}
foreach inst [$block getInsts] {
  dict set released_status [$inst getName] [$inst getPlacementStatus]
  if {![$inst isFixed]} {
    $inst setPlacementStatus LOCKED
  }
}
set released_count [dict size $released_status]

# the flow marks some nets (scan enable, clock trunks) untouchable; the marks are lifted while cells
# join them and put back at the end
set marked_nets {}
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} {
    lappend marked_nets $net
    $net setDoNotTouch 0
  }
}
set marked_insts {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    lappend marked_insts $inst
    $inst setDoNotTouch 0
  }
}
puts "eco: $released_count released cells locked"

# routing state of the released block, so that only changed nets are routed again
set_routing_layers -signal $signal_layer_route_bottom-$signal_layer_top -clock $clock_trunk_bottom-$clock_trunk_top
set_global_routing_layer_adjustment $signal_layer_route_bottom-$signal_layer_top $route_adjustment
run_hook route
global_route -start_incremental
set touched_nets {}
proc touch {net} {
  global touched_nets
  dict set touched_nets [$net getName] $net
}

# clock leaves: the root of a leaf net is the clock gate or port above its buffers
proc clock_source {net} {
  global clock_source_cache
  set key [$net getName]
  if {[info exists clock_source_cache($key)]} {
    return $clock_source_cache($key)
  }
  set source ""
  foreach bterm [$net getBTerms] {
    set source [$bterm getName]
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_buf_* $master]} {
      set source [clock_source [pin_net $inst A]]
    } else {
      set source [$inst getName]
    }
  }
  set clock_source_cache($key) $source
  return $source
}

set leaf_nets {}
foreach net [$block getNets] {
  set sinks 0
  set clock_pins 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr sinks
      if {[[$iterm getMTerm] getName] eq "CLK" && [[[$iterm getInst] getMaster] isSequential]} {
        incr clock_pins
      }
    }
  }
  if {$clock_pins > 0 && $clock_pins == $sinks} {
    lappend leaf_nets $net
  }
}

# buffers between a net and its clock gate or port
proc clock_depth {net} {
  set depth 0
  while {[set driver [buffer_driver $net]] ne ""} {
    incr depth
    set net [pin_net $driver A]
  }
  return $depth
}

# the leaf of the sibling's clock source nearest to the spot with a sink to spare, preferably at the
# depth of the sibling's own leaf, so that the new flop is clocked about when its neighbours are; a
# leaf further away than a cluster of the tree would break the clock slew limit
proc clock_leaf {sibling spot} {
  global leaf_nets clock_cluster_diameter dbu
  set own [pin_net $sibling CLK]
  set source [clock_source $own]
  set depth [clock_depth $own]
  set reach [expr {$clock_cluster_diameter * $dbu}]
  set same_depth {}
  set any_depth {}
  foreach net $leaf_nets {
    if {[clock_source $net] ne $source} {
      continue
    }
    lappend any_depth $net
    if {[clock_depth $net] == $depth} {
      lappend same_depth $net
    }
  }
  foreach candidates [list $same_depth $any_depth] {
    set best [nearest_net $candidates $spot]
    if {$best ne "" && [distance [center [[$best getFirstOutput] getInst]] $spot] <= $reach} {
      return $best
    }
  }
  fail "eco: no leaf of $source with a spare sink within $clock_cluster_diameter um of [$sibling getName]"
}

# the clock port above a net, through buffers and clock gates
proc clock_source_port {net} {
  set source [clock_source $net]
  set inst [[ord::get_db_block] findInst $source]
  if {$inst eq "NULL"} {
    return $source
  }
  return [clock_source_port [pin_net $inst CLK]]
}

# scan enable: the nearest leaf with a spare sink within the flow's leaf span, else a new leaf
# buffer beside the flop, fed from the nearest net of the tree above the leaves that has room
set scan_enable_leaves {}
foreach net [$block getNets] {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SCE"} {
      lappend scan_enable_leaves $net
      break
    }
  }
}
set scan_enable_upper {}
foreach net [buffer_tree [lindex $scan_enable_leaves 0]] {
  if {[lsearch -exact $scan_enable_leaves $net] < 0} {
    lappend scan_enable_upper $net
  }
}
set scan_enable_added 0

proc scan_enable_leaf {spot} {
  global scan_enable_leaves scan_enable_upper scan_enable_leaf_span scan_enable_buffers dbu scan_enable_added
  global marked_nets marked_insts
  set best [nearest_net $scan_enable_leaves $spot]
  if {$best ne "" && [distance [center [[$best getFirstOutput] getInst]] $spot] <= $scan_enable_leaf_span * $dbu} {
    return $best
  }
  set upper [nearest_net $scan_enable_upper $spot]
  if {$upper eq ""} {
    fail "eco: no scan enable net with room for a new leaf"
  }
  set buffer [new_cell [lindex $scan_enable_buffers 0] "eco_scan_enable_[incr scan_enable_added]" \
    [[$upper getFirstOutput] getInst]]
  $buffer setLocation {*}$spot
  [$buffer findITerm A] connect $upper
  touch $upper
  set leaf [new_net "eco_scan_enable_${scan_enable_added}_net"]
  [$buffer findITerm X] connect $leaf
  lappend scan_enable_leaves $leaf
  # the flow keeps its scan enable tree from repair, and the new leaves with it
  lappend marked_nets $leaf
  lappend marked_insts $buffer
  return $leaf
}

# scan chains of the released block
set chains {}
set chain_clock {}
set channel [open $base_dir/scan_chains.tsv]
gets $channel
while {[gets $channel line] >= 0} {
  lassign [split $line \t] chain clock position name
  dict lappend chains $chain $name
  dict set chain_clock $chain $clock
}
close $channel

# a new flop follows the nearest chained flop of its clock that is not the last of its chain
proc join_chain {flop clock} {
  global chains chain_clock
  set spot [center $flop]
  set best ""
  foreach chain [dict keys $chains] {
    if {[dict get $chain_clock $chain] ne $clock} {
      continue
    }
    set members [dict get $chains $chain]
    for {set index 0} {$index < [llength $members] - 1} {incr index} {
      set length [distance [center [find_inst [lindex $members $index]]] $spot]
      if {$best eq "" || $length < $best_distance} {
        set best [list $chain $index]
        set best_distance $length
      }
    }
  }
  if {$best eq ""} {
    fail "eco: no chain of $clock for [$flop getName]"
  }
  lassign $best chain index
  set members [dict get $chains $chain]
  set previous [find_inst [lindex $members $index]]
  set next [find_inst [lindex $members [expr {$index + 1}]]]
  # the link keeps any hold buffers that the released chain has between the two
  set link [pin_net $next SCD]
  [$next findITerm SCD] disconnect
  [$next findITerm SCD] connect [output_net $flop Q]
  [$flop findITerm SCD] connect $link
  touch $link
  dict set chains $chain [linsert $members [expr {$index + 1}] [string map {\\ {}} [$flop getName]]]
  return $chain
}

# added registers, from the two syntheses
set registers {}
set channel [open $::env(ECO_REGISTERS)]
gets $channel
while {[gets $channel line] >= 0} {
  lappend registers [split $line \t]
}
close $channel
puts "eco: [llength $registers] registers to add"

set scan_twin {sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2}
set tie_high sg13g2_tiehi

# new registers: scan twins, started on the spot of a released register of the same clock
set flop_of {}
foreach row $registers {
  lassign $row name master data_register clock_gate sibling reset
  if {![dict exists $scan_twin $master]} {
    fail "eco: $name has no scan twin for $master"
  }
  set flop [new_cell [dict get $scan_twin $master] [escaped $name] [find_inst $sibling]]
  dict set flop_of $name $flop
}

# pipeline stages: data straight from the register before
foreach row $registers {
  lassign $row name master data_register
  if {$data_register eq "-"} {
    if {![string match "u_ring_node.cfg\\\[*" $name] && ![string match "u_lane_enc?.l6_invert*" $name]} {
      fail "eco: $name is not fed by a register, and only the ring and L6 registers are built by hand"
    }
    continue
  }
  if {[dict exists $flop_of $data_register]} {
    set source [dict get $flop_of $data_register]
  } else {
    set source [find_inst $data_register]
  }
  set net [output_net $source Q]
  [[dict get $flop_of $name] findITerm D] connect $net
  touch $net
}

# ring node: a write of 0x21 loads the polarity bits from the write data; with address bits
# a7..a0 the write strobe is valid, position 3, hit and write, and the read select position 2 and not write
set ring_anchor [find_inst {u_ring_node.ring_out_data[0]$_DFF_PP0_}]
proc ring_q {name} {
  foreach kind {_DFF_PP0_ _DFFE_PP0P_} {
    set inst [[ord::get_db_block] findInst [escaped "u_ring_node.$name\$$kind"]]
    if {$inst ne "NULL"} {
      global ring_anchor
      set net [net_with_room [pin_net $inst Q] [center $ring_anchor]]
      touch $net
      return $net
    }
  }
  fail "eco: no ring register $name"
}
proc ring_gate {master name inputs output} {
  global ring_anchor
  set cell [new_cell $master eco_ring_$name $ring_anchor]
  foreach {pin net} $inputs {
    [$cell findITerm $pin] connect $net
  }
  set net [new_net eco_ring_${name}_net]
  [$cell findITerm $output] connect $net
  return $net
}
set valid [net_with_room [[$block findBTerm ring_in_valid] getNet] [center $ring_anchor]]
touch $valid
set address {}
for {set bit 0} {$bit < 8} {incr bit} {
  lappend address [ring_q "address\[$bit\]"]
}
set position0 [ring_q {position[0]}]
set position1 [ring_q {position[1]}]
set hit [ring_q hit]
set write [ring_q write]

set address_high_zero [ring_gate sg13g2_nor4_1 address_high [list A [lindex $address 7] B [lindex $address 6] \
  C [lindex $address 4] D [lindex $address 3]] Y]
set address_low_zero [ring_gate sg13g2_nor2_1 address_low [list A [lindex $address 2] B [lindex $address 1]] Y]
set address_0x01_0x21 [ring_gate sg13g2_and3_1 address_pair [list A $address_high_zero B $address_low_zero \
  C [lindex $address 0]] X]
set address_0x21 [ring_gate sg13g2_and2_1 address_21 [list A $address_0x01_0x21 B [lindex $address 5]] X]
set address_0x01 [ring_gate sg13g2_nor2b_1 address_01 [list A [lindex $address 5] B_N $address_0x01_0x21] Y]
set frame_hit [ring_gate sg13g2_and3_1 frame_hit [list A $valid B $position1 C $hit] X]
set write_strobe [ring_gate sg13g2_and3_1 write_strobe [list A $frame_hit B $position0 C $write] X]
set write_0x21 [ring_gate sg13g2_and2_1 write_21 [list A $write_strobe B $address_0x21] X]
set position_or_write [ring_gate sg13g2_or2_1 position_or_write [list A $position0 B $write] X]
set read_select [ring_gate sg13g2_nor2b_1 read_select [list A $position_or_write B_N $frame_hit] Y]
set read_0x21 [ring_gate sg13g2_and2_1 read_21 [list A $read_select B $address_0x21] X]
set read_0x01 [ring_gate sg13g2_and2_1 read_01 [list A $read_select B $address_0x01] X]

set polarity {}
for {set bit 0} {$bit < 4} {incr bit} {
  set found ""
  foreach row $registers {
    lassign $row name master data_register
    if {[string match "u_ring_node.cfg\\\[*" $name] && $data_register eq "-"} {
      lappend found $name
    }
  }
  set found [lsort -dictionary $found]
  if {[llength $found] != 4} {
    fail "eco: [llength $found] ring registers without a data register, 4 expected"
  }
  set register [dict get $flop_of [lindex $found $bit]]
  set keep [output_net $register Q]
  set data [ring_q "ring_out_data\[$bit\]"]
  set load [ring_gate sg13g2_mux2_1 load_$bit [list A0 $keep A1 $data S $write_0x21] X]
  [$register findITerm D] connect $load
  lappend polarity $keep
}

# read data: 0x21 returns the polarity bits where a free address returned 0, and
# VERSION turns from 0x01 to 0x02 by inverting its two low bits
for {set bit 0} {$bit < 4} {incr bit} {
  set register [find_inst "u_ring_node.ring_out_data\[$bit\]\$_DFF_PP0_"]
  set old_data [pin_net $register D]
  [$register findITerm D] disconnect
  touch $old_data
  if {$bit < 2} {
    set flip [ring_gate sg13g2_a21o_1 flip_$bit [list A1 $read_0x21 A2 [lindex $polarity $bit] B1 $read_0x01] X]
  } else {
    set flip [ring_gate sg13g2_and2_1 flip_$bit [list A $read_0x21 B [lindex $polarity $bit]] X]
  }
  set new_data [ring_gate sg13g2_xor2_1 read_$bit [list A $old_data B $flip] X]
  [$register findITerm D] connect $new_data
}

# lanes: each edp_sym register takes its encoded bit XOR the lane's inversion bit
set xor_count 0
for {set lane 0} {$lane < 4} {incr lane} {
  set found {}
  foreach row $registers {
    if {[string match "u_lane_enc$lane.l6_invert*" [lindex $row 0]]} {
      lappend found [lindex $row 0]
    }
  }
  if {[llength $found] != 1} {
    fail "eco: lane $lane has [llength $found] inversion registers"
  }
  set invert_flop [dict get $flop_of [lindex $found 0]]
  set invert [output_net $invert_flop Q]

  # the L6 bit holds while the lane is out of use, so the last word keeps its polarity
  set lane_enable [net_with_room [pin_net [find_inst "u_tu_pack.lane_en\[$lane\]\$_DFF_PP0_"] Q] \
    [center $invert_flop]]
  set staged [output_net [dict get $flop_of "u_tu_pack.sym_invert\[$lane\]\$_DFF_PP0_"] Q]
  touch $lane_enable
  set hold_mux [new_cell sg13g2_mux2_1 "eco_invert_hold_$lane" $invert_flop]
  [$hold_mux findITerm A0] connect $invert
  [$hold_mux findITerm A1] connect $staged
  [$hold_mux findITerm S] connect $lane_enable
  set net [new_net "eco_invert_hold_${lane}_net"]
  [$hold_mux findITerm X] connect $net
  [$invert_flop findITerm D] connect $net
  foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {![string match "u_lane_enc$lane.edp_sym\\\[*" $name]} {
      continue
    }
    set old_data [pin_net $inst D]
    [$inst findITerm D] disconnect
    touch $old_data
    set gate [new_cell sg13g2_xor2_1 "eco_invert_${lane}_[incr xor_count]" $inst]
    [$gate findITerm A] connect $old_data
    [$gate findITerm B] connect $invert
    set net [new_net "eco_invert_${lane}_${xor_count}_net"]
    [$gate findITerm X] connect $net
    [$inst findITerm D] connect $net
  }
}
puts "eco: $xor_count inverting gates"

# new cells into free sites near their spots; the released cells stay locked
global_connect
detailed_placement
check_placement -verbose
puts "eco: [llength $new_cells] cells placed"

# each new flop, where it now stands: the nearest leaf of its sibling's clock source with a sink
# to spare, the sibling's reset (a tie cell of its own for a register without one), the nearest
# scan enable leaf with room, and the nearest chain of its clock port
set ties {}
foreach row $registers {
  lassign $row name master data_register clock_gate sibling reset
  set flop [dict get $flop_of $name]
  set sibling_inst [find_inst $sibling]
  set leaf [clock_leaf $sibling_inst [center $flop]]
  [$flop findITerm CLK] connect $leaf
  touch $leaf
  if {$reset eq "yes"} {
    set reset_net [net_with_room [pin_net $sibling_inst RESET_B] [center $flop]]
    touch $reset_net
  } else {
    set tie [new_cell $tie_high "eco_tie_[llength $ties]" $flop]
    lappend ties $tie
    set reset_net [new_net "eco_tie_[llength $ties]_net"]
    [$tie findITerm L_HI] connect $reset_net
  }
  [$flop findITerm RESET_B] connect $reset_net
  set enable [scan_enable_leaf [center $flop]]
  [$flop findITerm SCE] connect $enable
  touch $enable
  join_chain $flop [clock_source_port $leaf]
}
puts "eco: $scan_enable_added scan enable leaf buffers added"
global_connect
detailed_placement
check_placement -verbose

# the new nets get buffers where they need them (a lane's inversion bit drives 40 gates). Released
# nets and cells are untouchable, so a released reset net that took a new flop is not split, which
# delayed a released flop's reset by 0.23 ns
foreach inst [$block getInsts] {
  if {[dict exists $released_status [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if {![dict exists $new_nets [$net getName]] && ![$net isSpecial]} {
    $net setDoNotTouch 1
  }
}
estimate_parasitics -placement
repair_design -slew_margin $repair_margin -cap_margin $repair_margin
detailed_placement

# hold of the new paths in both modes, where a changed released net (a chain link that now feeds a
# new flop) may take a hold buffer in front of the new pin. The constraints are read again so that
# their exceptions cover the new registers; released nets keep their extracted parasitics and
# changed ones are estimated
foreach name [dict keys $touched_nets] {
  set net [$block findNet $name]
  if {$net ne "NULL" && ![$net isSpecial]} {
    $net setDoNotTouch 0
  }
}
read_constraints $::env(SDC_FLOW)
add_shift_mode
set_propagated_clock [all_clocks]
read_spef $base_dir/6_final.spef
repair_timing -hold -hold_margin $hold_margin -skip_last_gasp
detailed_placement

check_placement -verbose

# wires of the changed released nets go, so that the router draws them again with the new ones
set rerouted 0
foreach name [dict keys $touched_nets] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
global_route -end_incremental -congestion_report_file $reports_dir/${stage}_congestion.rpt
detailed_route -bottom_routing_layer $signal_layer_bottom -top_routing_layer $signal_layer_top \
  -output_drc $reports_dir/${stage}_drc.rpt

# every net with two pins or more must have wires now
proc unrouted_nets {} {
  set found {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getWire] ne "NULL"} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
      lappend found $net
    }
  }
  return $found
}
foreach net [unrouted_nets] {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  puts "eco: no wire on [$net getName]: [lrange $pins 0 5]"
}

# rerouted nets can break the antenna rule again
for {set round 0} {$round < 3} {incr round} {
  set antenna_count [check_antennas -report_file $reports_dir/${stage}_antenna.rpt]
  if {$antenna_count == 0} {
    break
  }
  repair_antennas $antenna_diode -iterations 5
  detailed_placement
  detailed_route -bottom_routing_layer $signal_layer_bottom -top_routing_layer $signal_layer_top \
    -output_drc $reports_dir/${stage}_drc.rpt
}
puts "eco: $antenna_count antenna violations"

# fill, supplies and the released cells' own placement status and marks
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}
filler_placement $fill_cells
global_connect
dict for {name status} $released_status {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    $inst setPlacementStatus $status
  }
}
foreach net $marked_nets {
  $net setDoNotTouch 1
}
foreach inst $marked_insts {
  $inst setDoNotTouch 1
}
check_placement -verbose

# chain file with the new flops in their places
set channel [open $build_dir/scan_chains.tsv w]
puts $channel "chain\tclock\tposition\tinstance"
foreach chain [lsort -integer [dict keys $chains]] {
  set position 0
  foreach name [dict get $chains $chain] {
    puts $channel "$chain\t[dict get $chain_clock $chain]\t$position\t$name"
    incr position
  }
}
close $channel

set added 0
foreach inst [$block getInsts] {
  if {![dict exists $released_status [$inst getName]] && [lsearch -exact $fill_cells [[$inst getMaster] getName]] < 0} {
    incr added
  }
}
puts "eco: $added cells added besides fill, $rerouted released nets routed again"

set grid_check_options {}
source $flow_dir/check_supplies.tcl
save_stage $stage

# no net may go over the fanout limit
set crowded 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getSigType] ne "CLOCK" && [loads $net] > $max_fanout} {
    puts "eco: [$net getName] has [loads $net] loads"
    incr crowded
  }
}
if {$crowded > 0} {
  fail "eco: $crowded nets over the fanout limit of $max_fanout"
}
