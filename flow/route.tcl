source [file join [file dirname [info script]] common.tcl]
set ::clock_tree_built 1
load_stage $::env(STAGE_INPUT) {slow fast}
set_propagated_clock [all_clocks]
set_max_transition $data_slew_target [current_design]

# signals on Metal1 to Metal5; clock trunks on Metal4 and Metal5
set_routing_layers -signal $signal_layer_route_bottom-$signal_layer_top -clock $clock_trunk_bottom-$clock_trunk_top
set_global_routing_layer_adjustment $signal_layer_route_bottom-$signal_layer_top $route_adjustment
set_global_routing_layer_adjustment $clock_trunk_bottom-$clock_trunk_top $route_adjustment_upper
run_hook route

# The first Metal5 track outside a long SRAM edge is too close to the macro's blockage for a trunk's
# drop to Metal4 at the trunk spacing, so the router tapers trunks that run along it. Both trunk
# layers are kept out of that strip until routing ends
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set edge_strip [expr {round($trunk_edge_keep_out * [$block getDbUnitsPerMicron])}]
set edge_keep_outs {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set box [$inst getBBox]
  foreach layer [list $clock_trunk_bottom $clock_trunk_top] {
    lappend edge_keep_outs [odb::dbObstruction_create $block [$tech findLayer $layer] \
      [$box xMin] [$box yMax] [$box xMax] [expr {[$box yMax] + $edge_strip}]]
    lappend edge_keep_outs [odb::dbObstruction_create $block [$tech findLayer $layer] \
      [$box xMin] [expr {[$box yMin] - $edge_strip}] [$box xMax] [$box yMin]]
  }
}

# The router marks every gcell over its adjusted capacity in the marker category "Global route", with the
# overflow in tracks, and writes the congestion report from these markers. A route without overflow leaves the
# markers of the route before it in place, so they go, with the report, before every global route
set congestion_file $reports_dir/$::env(STAGE_OUTPUT)_congestion.rpt
proc clear_route_markers {} {
  set markers [[ord::get_db_block] findMarkerCategory "Global route"]
  if {$markers ne "NULL"} {
    odb::dbMarkerCategory_destroy $markers
  }
  file delete $::congestion_file
}

# ROUTE_OVERFLOW_ALLOWED=1 also lets a trial go on from a full route that stays over capacity, so that
# detailed routing can be tried on a congested draw
set congestion_options {}
if {[info exists ::env(ROUTE_OVERFLOW_ALLOWED)] && $::env(ROUTE_OVERFLOW_ALLOWED) eq "1"} {
  lappend congestion_options -allow_congestion
}

# Routes are not weighted by slack: the raster's most critical nets, held to their shortest way, overflowed
# the corner where the south band meets the east band below the array
clear_route_markers
global_route -congestion_report_file $congestion_file -verbose -critical_nets_percentage 0 {*}$congestion_options \
  -guide_file $reports_dir/$::env(STAGE_OUTPUT)_first.guide

# repairs on the global routes' parasitics, with a margin for the detailed routes; cells that move are routed again
estimate_parasitics -global_routing
repair_design -slew_margin $repair_margin -cap_margin $repair_margin
clear_route_markers
global_route -start_incremental
detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin

# then hold in shift at both corners, with the functional scenes still timed for setup
add_shift_mode
estimate_parasitics -global_routing
repair_timing -hold -hold_margin $hold_margin

# hold cells and resized drivers can break the slew and capacitance limits again
estimate_parasitics -global_routing
repair_design -slew_margin $repair_margin -cap_margin $repair_margin
clear_route_markers
global_route -start_incremental
detailed_placement
global_route -end_incremental

# The band east of the array carries the MSA fields down and the lane feed up on every vertical track.
# A gcell that is still over capacity there has its Metal2 taken by the pins of the cells in it, so those
# cells give way to the neighbouring gcells and the nets they touch are routed again. On a draw far over
# capacity these rounds drive cells out of thousands of gcells, the SRAM leaf buffers to the far side of
# their macros among them, so a trial can set ROUTE_CONGESTION_ROUNDS to fewer rounds
if {[info exists ::env(ROUTE_CONGESTION_ROUNDS)] && $::env(ROUTE_CONGESTION_ROUNDS) ne ""} {
  set congestion_rounds $::env(ROUTE_CONGESTION_ROUNDS)
}
for {set round 1} {$round <= $congestion_rounds} {incr round} {
  set markers [$block findMarkerCategory "Global route"]
  if {$markers eq "NULL" || [$markers getMarkerCount] == 0} {
    break
  }
  set keep_outs {}
  foreach marker [$markers getAllMarkers] {
    set box [$marker getBBox]
    lappend keep_outs [odb::dbBlockage_create $block [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  puts "route: cells leave [llength $keep_outs] gcells over capacity, round $round"

  clear_route_markers
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental
  foreach keep_out $keep_outs {
    odb::dbBlockage_destroy $keep_out
  }
}

# An incremental route reroutes only the nets that changed, so an overflow that it leaves among the
# others takes a full route of every net on the cells' new places. A full route that still leaves a
# gcell over capacity has the cells leave it and the gcells around it before the next one, since
# routes through the gcell need the Metal2 that the pins of its neighbours take as well
for {set round 0} {$round <= $congestion_rounds} {incr round} {
  set markers [$block findMarkerCategory "Global route"]
  if {$markers eq "NULL" || [$markers getMarkerCount] == 0} {
    break
  }
  set keep_outs {}
  if {$round > 0} {
    foreach marker [$markers getAllMarkers] {
      set box [$marker getBBox]
      set dx [expr {[$box xMax] - [$box xMin]}]
      set dy [expr {[$box yMax] - [$box yMin]}]
      lappend keep_outs [odb::dbBlockage_create $block [expr {[$box xMin] - $dx}] [expr {[$box yMin] - $dy}] \
        [expr {[$box xMax] + $dx}] [expr {[$box yMax] + $dy}]]
    }
    detailed_placement
  }
  puts "route: [$markers getMarkerCount] gcells still over capacity, every net routed again"
  clear_route_markers
  global_route -congestion_report_file $congestion_file -verbose -critical_nets_percentage 0 {*}$congestion_options
  foreach keep_out $keep_outs {
    odb::dbBlockage_destroy $keep_out
  }
}

estimate_parasitics -global_routing
source $flow_dir/timing_report.tcl

repair_antennas $antenna_diode -iterations 5
detailed_placement
check_placement -verbose

# fillers without decap, which breaks M1.b next to some cells
filler_placement $fill_cells
global_connect

# The last global route before detailed routing is an incremental session without edits. It reroutes only
# where the routes in memory are over capacity, and its markers give their overflow. ROUTE_OVERFLOW_ALLOWED=1
# lets a trial go on with an overflow, never with markers that can't be read
clear_route_markers
global_route -start_incremental
global_route -end_incremental
write_guides $reports_dir/$::env(STAGE_OUTPUT).guide
set overflow_file $reports_dir/$::env(STAGE_OUTPUT)_overflow.tsv
set markers [$block findMarkerCategory "Global route"]
set channel [open $overflow_file w]
puts $channel "markers\t[expr {$markers eq {NULL} ? {none} : [$markers getMarkerCount]}]"
puts $channel [join {category comment xmin ymin xmax ymax} \t]
if {$markers ne "NULL"} {
  foreach marker [$markers getAllMarkers] {
    set box [$marker getBBox]
    set corners [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] \
      {format %.4f [expr {double($value) / [$block getDbUnitsPerMicron]}]}]
    puts $channel [join [list [[$marker getCategory] getName] [$marker getComment] {*}$corners] \t]
  }
}
close $channel

# the last global route's congestion, kept apart since the routing repairs route again
set congestion_kept $reports_dir/$::env(STAGE_OUTPUT)_congestion_global.rpt
if {[file exists $congestion_file]} {
  file copy -force $congestion_file $congestion_kept
} else {
  close [open $congestion_kept w]
}

# the figure, and a stop unless it is zero
set overflow_check [list $::env(PYTHON) $flow_dir/route_overflow.py $overflow_file]
if {[info exists ::env(ROUTE_OVERFLOW_ALLOWED)] && $::env(ROUTE_OVERFLOW_ALLOWED) eq "1"} {
  lappend overflow_check --allow
}
if {[catch {exec {*}$overflow_check 2>@1} message]} {
  puts $message
  fail "overflow of the last global route is not zero or can't be read, see $overflow_file"
}
puts $message

# a trial stops here, with the congestion and timing of the last global route
if {[info exists ::env(ROUTE_STOP)] && $::env(ROUTE_STOP) eq "global"} {
  save_stage $::env(STAGE_OUTPUT)_global
  exit
}

# every trunk net into an SRAM clock pin or a clock port is drawn in full before the router starts
source $flow_dir/trunk_ends.tcl

detailed_route -bottom_routing_layer $signal_layer_bottom -top_routing_layer $signal_layer_top \
  -output_drc $reports_dir/$::env(STAGE_OUTPUT)_drc.rpt
run_hook routed
source $flow_dir/trunk_tapers.tcl
foreach obstruction $edge_keep_outs {
  odb::dbObstruction_destroy $obstruction
}
check_placement -verbose
global_connect
set antenna_count [check_antennas -report_file $reports_dir/$::env(STAGE_OUTPUT)_antenna.rpt]
puts "route: $antenna_count antenna violations"

set grid_check_options {}
source $flow_dir/check_supplies.tcl
save_stage $::env(STAGE_OUTPUT)
