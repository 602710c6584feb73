source [file join [file dirname [info script]] common.tcl]
source $::env(OUTLINE)

read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
read_libraries
read_verilog $::env(SYNTH_NETLIST)
link_design $design
read_constraints $::env(SDC_FLOW)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
run_hook load

# outline and rows
set core_x0 $core_margin_x
set core_y0 $core_margin_y
set core_x1 [expr {$core_margin_x + $core_width}]
set core_y1 [expr {$core_margin_y + $core_height}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]

# tracks on the cells' grid, 0.48 across and 0.42 along the rows
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# macros, found by their master
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $macro_master} {
    lappend macros [$inst getName]
  }
}
set macros [lsort -dictionary $macros]
set master [[ord::get_db] findMaster $macro_master]

# the edge that holds the signal pins, in R0
set pin_y {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    continue
  }
  set box [$mterm getBBox]
  lappend pin_y [expr {([$box yMin] + [$box yMax]) / 2.0}]
}
set pin_mean [expr {[tcl::mathop::+ {*}$pin_y] / [llength $pin_y]}]
set pin_edge [expr {$pin_mean < [$master getHeight] / 2.0 ? "bottom" : "top"}]

set facts [open $build_dir/macros.facts w]
puts $facts "core $core_x0 $core_y0 $core_x1 $core_y1"
puts $facts "size [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]"
puts $facts "pins $pin_edge"
foreach name $macros {
  puts $facts "instance $name"
}
close $facts
exec $::env(PYTHON) $flow_dir/macros.py $build_dir/macros.facts $build_dir/macros.tcl
source $build_dir/macros.tcl
# FIRM is written as FIXED in DEF
foreach name $macros {
  [$block findInst $name] setPlacementStatus FIRM
}

# rows stop short of the macros and leave the column gap to vertical routes;
# the gap between the banks is kept free of cells
cut_rows -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y -row_min_width $macro_column_gap
set boxes {}
foreach name $macros {
  set box [[$block findInst $name] getBBox]
  lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set boxes [lsort -integer -index 1 $boxes]
set array_x0 [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 0}]]
set array_x1 [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 2}]]
set gap_y0 [lindex $boxes 3 3]
set gap_y1 [lindex $boxes 4 1]
odb::dbBlockage_create $block $array_x0 $gap_y0 $array_x1 $gap_y1

# pins
set ports [open $build_dir/ports.txt w]
foreach bterm [lsort -dictionary [lmap term [$block getBTerms] {$term getName}]] {
  puts $ports $bterm
}
close $ports
exec $::env(PYTHON) $flow_dir/pins.py $build_dir/ports.txt $build_dir/pins.tcl --die $die_width $die_height
source $build_dir/pins.tcl

# tie cells, one for each tied pin first
foreach tie $tie_cells {
  lassign [split $tie /] cell port
  set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
  repair_tie_fanout $library/$cell/$port
}

# Then tied pins share a tie cell: along one SRAM edge within tie_span, or on the bits of one
# register. Placement would buffer a shared tie net, and repair sees no slew on a constant net,
# so those nets are kept from both once the scan chains are stitched.
set tie_groups [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set tie [lsearch -inline $tie_cells $master/*]
  if {$tie eq ""} {
    continue
  }
  set net [[$inst findITerm [lindex [split $tie /] 1]] getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] ne $inst} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1} {
    error "floorplan: tie cell [$inst getName] drives [llength $loads] pins"
  }
  set load [lindex $loads 0]
  set load_inst [$load getInst]
  if {[[$load_inst getMaster] isBlock]} {
    lassign [$load getAvgXY] found x y
    set key [list $master -real [$load_inst getName]]
    set order [expr {$x / double($dbu)}]
  } else {
    regsub -all {\\?\[[0-9]+\\?\]|\$.*$} [$load_inst getName] {} register
    set key [list $master -dictionary $register]
    set order [$load_inst getName]
  }
  dict lappend tie_groups $key [list $order $inst $net $load]
}

set tie_shared 0
foreach key [dict keys $tie_groups] {
  set sort [lindex $key 1]
  set members [lsort $sort -index 0 [dict get $tie_groups $key]]
  set keeper {}
  foreach member $members {
    lassign $member order inst net load
    if {$keeper ne {}} {
      lassign $keeper keeper_order keeper_inst keeper_net
      set near [expr {$sort ne "-real" || $order - $keeper_order <= $tie_span}]
      if {[llength [$keeper_net getITerms]] <= $max_fanout && $near} {
        $load disconnect
        $load connect $keeper_net
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        incr tie_shared
        continue
      }
    }
    set keeper $member
  }
}
puts "floorplan: $tie_shared tie cells shared"

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

source $flow_dir/check_macros.tcl
save_stage $::env(STAGE_OUTPUT)
