source [file join [file dirname [info script]] common.tcl]
load_stage $::env(STAGE_INPUT)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# registers whose names, without bit index and cell suffix, match, with the logic in front of their
# data pins back to other registers
proc register_cone {patterns} {
  set cone {}
  set pending {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isSequential]} {
      continue
    }
    set register [regsub {(\[[0-9]+\])*\$.*$} [string map {\\ {}} [$inst getName]] {}]
    foreach pattern $patterns {
      if {[string match $pattern $register]} {
        dict set cone [$inst getName] $inst
        set data [$inst findITerm D]
        if {$data ne "NULL" && [$data getNet] ne "NULL"} {
          lappend pending [$data getNet]
        }
        break
      }
    }
  }
  set seen {}
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    if {[dict exists $seen [$net getName]] || [$net getSigType] ni {SIGNAL}} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isSequential] || [$master getType] eq "BLOCK" || [dict exists $cone [$inst getName]]} {
        continue
      }
      dict set cone [$inst getName] $inst
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend pending [$input getNet]
        }
      }
    }
  }
  return [dict values $cone]
}

# macro array corners, for the regions below
set array_x0 1e12
set array_y0 1e12
set array_x1 0
set array_y1 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    set box [$inst getBBox]
    set array_x0 [expr {min($array_x0, [$box xMin])}]
    set array_y0 [expr {min($array_y0, [$box yMin])}]
    set array_x1 [expr {max($array_x1, [$box xMax])}]
    set array_y1 [expr {max($array_y1, [$box yMax])}]
  }
}
set core [$block getCoreArea]

# the cells of a cone are placed inside a box only
proc hold_in_box {name cells x0 y0 x1 y1 {rise 0}} {
  set region [odb::dbRegion_create [ord::get_db_block] $name]
  odb::dbBox_create $region $x0 $y0 $x1 $y1
  if {$rise > 0} {
    odb::dbBox_create $region $x0 $y1 $x1 [expr {$y1 + $rise}]
  }
  set group [odb::dbGroup_create $region $name]
  foreach inst $cells {
    $group addInst $inst
  }
}

# The packer's last stage takes the window's bytes from the south band, the MSA fields of the link
# settings from the north and feeds the lane encoders in the east band. Left to itself it straddles
# the corner below the lower east SRAM, and all three buses turned round that corner. With the array
# of release 3.0 reaching 56 um lower, the region also rises along the east band beside the array, so
# the nets to the lane encoders leave it over a wider edge
set keep_off [expr {round($sym_region_keep_off * $dbu)}]
set cone [register_cone $sym_registers]
hold_in_box sym_stage $cone [expr {$array_x1 + $keep_off}] [$core yMin] [$core xMax] [expr {$array_y0 - $keep_off}] \
  [expr {round($sym_region_rise * $dbu)}]
puts "global place: [llength $cone] cells of the packer's last stage held below the east band"

# the placer looks at global routes and swells cells where their demand passes 0.9 of the tracks,
# which leaves the router room at the channel mouths
# Each read data capture flop stands in the channel row nearest its SRAM's pin edge, centred on its
# B_DOUT pin, and the placer works round it. Left to the routability-driven placement, the flop of
# u_bank1_m2 B_DOUT[15] went to the south band and became the worst path
set captures {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $macro_master} {
    continue
  }
  set box [$inst getBBox]
  set pins_down [expr {[$inst getOrient] eq "R0"}]
  set row_box ""
  foreach row [$block getRows] {
    set candidate [$row getBBox]
    if {[$candidate xMax] <= [$box xMin] || [$candidate xMin] >= [$box xMax]} {
      continue
    }
    if {$pins_down && [$candidate yMax] <= [$box yMin]} {
      set distance [expr {[$box yMin] - [$candidate yMax]}]
    } elseif {!$pins_down && [$candidate yMin] >= [$box yMax]} {
      set distance [expr {[$candidate yMin] - [$box yMax]}]
    } else {
      continue
    }
    if {$row_box eq "" || $distance < [lindex $row_box 0]} {
      set row_box [list $distance $row]
    }
  }
  if {$row_box eq ""} {
    fail "no row beside the pin edge of [$inst getName]"
  }
  set row [lindex $row_box 1]
  set row_x0 [[$row getBBox] xMin]
  set row_x1 [[$row getBBox] xMax]
  set site [[$row getSite] getWidth]
  foreach iterm [$inst getITerms] {
    if {![string match B_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set flops [lmap load [[$iterm getNet] getITerms] {
      expr {[$load isInputSignal] && [[[$load getInst] getMaster] isSequential] ? [$load getInst] : [continue]}
    }]
    if {[llength $flops] != 1} {
      fail "[$inst getName]/[[$iterm getMTerm] getName] drives [llength $flops] flops, expected its capture flop"
    }
    set flop [lindex $flops 0]
    set pin [$iterm getBBox]
    set width [[$flop getMaster] getWidth]
    set x [expr {([$pin xMin] + [$pin xMax] - $width) / 2}]
    set x [expr {$row_x0 + (($x - $row_x0) / $site) * $site}]
    set x [expr {min(max($x, $row_x0), $row_x1 - $width)}]
    $flop setOrient [$row getOrient]
    $flop setLocation $x [[$row getBBox] yMin]
    $flop setPlacementStatus FIRM
    lappend captures $flop
  }
}
puts "global place: [llength $captures] read capture flops placed at their SRAM pins"

# The tie cells of the SRAM pins stand in the next row out, at the middle of their pins, and keep
# their places through every later legalization. Crowded out of the first row by the capture flops,
# the placer took one 67 um from its pins, past tie_reach, and with 43.4 um halos the legalizer
# moved them up to 18 um along the row
set sram_ties {}
foreach inst [$block getInsts] {
  if {[lsearch $tie_cells [[$inst getMaster] getName]/*] < 0} {
    continue
  }
  set output [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
  if {$output eq "" || [$output getNet] eq "NULL"} {
    continue
  }
  set loads [lmap load [[$output getNet] getITerms] {expr {[$load isInputSignal] ? $load : [continue]}}]
  set macros [lsort -unique [lmap load $loads {[$load getInst] getName}]]
  if {[llength $macros] != 1 || [[[[lindex $loads 0] getInst] getMaster] getName] ne $macro_master} {
    continue
  }
  set macro [[lindex $loads 0] getInst]
  set box [$macro getBBox]
  set pins_down [expr {[$macro getOrient] eq "R0"}]
  set distances {}
  foreach row [$block getRows] {
    set candidate [$row getBBox]
    if {[$candidate xMax] <= [$box xMin] || [$candidate xMin] >= [$box xMax]} {
      continue
    }
    if {$pins_down && [$candidate yMax] <= [$box yMin]} {
      lappend distances [list [expr {[$box yMin] - [$candidate yMax]}] $row]
    } elseif {!$pins_down && [$candidate yMin] >= [$box yMax]} {
      lappend distances [list [expr {[$candidate yMin] - [$box yMax]}] $row]
    }
  }
  set levels [lsort -integer -unique [lmap entry $distances {lindex $entry 0}]]
  if {[llength $levels] < 2} {
    fail "no second row beside the pin edge of [$macro getName]"
  }
  set x_sum 0
  foreach load $loads {
    set pin [$load getBBox]
    incr x_sum [expr {([$pin xMin] + [$pin xMax]) / 2}]
  }
  set width [[$inst getMaster] getWidth]
  set x [expr {$x_sum / [llength $loads] - $width / 2}]
  set row ""
  foreach entry $distances {
    lassign $entry distance candidate
    set row_box [$candidate getBBox]
    if {$distance == [lindex $levels 1] && $x >= [$row_box xMin] && $x + $width <= [$row_box xMax]} {
      set row $candidate
    }
  }
  if {$row eq ""} {
    fail "no second row under the pins of tie cell [$inst getName]"
  }
  set row_x0 [[$row getBBox] xMin]
  set site [[$row getSite] getWidth]
  set x [expr {$row_x0 + (($x - $row_x0) / $site) * $site}]
  set row_y [[$row getBBox] yMin]
  if {![info exists tie_taken($row_y)]} {
    set tie_taken($row_y) {}
  }
  set moved 1
  while {$moved} {
    set moved 0
    foreach taken $tie_taken($row_y) {
      lassign $taken x0 x1
      if {$x < $x1 && $x + $width > $x0} {
        set x $x1
        set moved 1
      }
    }
  }
  lappend tie_taken($row_y) [list $x [expr {$x + $width}]]
  $inst setOrient [$row getOrient]
  $inst setLocation $x $row_y
  $inst setPlacementStatus FIRM
  lappend sram_ties $inst
}
puts "global place: [llength $sram_ties] SRAM tie cells placed by their pins"

# PLACE_SEED gives another placement draw; empty keeps the placer's own
set seed_options {}
if {[info exists ::env(PLACE_SEED)] && $::env(PLACE_SEED) ne ""} {
  set seed_options [list -random_seed $::env(PLACE_SEED)]
}
global_placement -timing_driven -routability_driven -routability_target_rc_metric 0.9 -density $place_density \
  {*}$seed_options

foreach inst $captures {
  $inst setPlacementStatus PLACED
}

# the regions have done their work; later stages legalize every cell alike, and the DEFs carry none
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}
source $flow_dir/scan_stitch.tcl
global_connect

# Tied pins of cells shared a tie cell by register at the floorplan, where the cells had no place.
# They are grouped again by place: the pins in one square of tie_reach / 1.5 share a tie cell at their
# centre, up to the fanout limit. SRAM pins keep their groups along the edge.
set tie_bin [expr {round($tie_reach / 1.5 * $dbu)}]
set tie_count 0
foreach tie $tie_cells {
  lassign [split $tie /] cell port
  set master [[ord::get_db] findMaster $cell]
  set bins [dict create]
  foreach inst [$block getInsts] {
    if {[$inst getMaster] ne $master} {
      continue
    }
    set net [[$inst findITerm $port] getNet]
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm getInst] ne $inst} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] == 0} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      continue
    }
    if {[[[[lindex $loads 0] getInst] getMaster] isBlock]} {
      continue
    }
    foreach iterm $loads {
      lassign [[$iterm getInst] getLocation] x y
      $iterm disconnect
      dict lappend bins [list [expr {$x / $tie_bin}] [expr {$y / $tie_bin}]] [list $x $y $iterm]
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
  foreach bin [dict keys $bins] {
    set members [lsort -integer -index 0 [dict get $bins $bin]]
    for {set first 0} {$first < [llength $members]} {incr first $max_fanout} {
      set group [lrange $members $first [expr {$first + $max_fanout - 1}]]
      set name tie_[string tolower [string range $port 2 end]]_[incr tie_count]
      set inst [odb::dbInst_create $block $master $name]
      set net [odb::dbNet_create $block ${name}_net]
      [$inst findITerm $port] connect $net
      set sum_x 0
      set sum_y 0
      foreach member $group {
        lassign $member x y iterm
        $iterm connect $net
        incr sum_x $x
        incr sum_y $y
      }
      $inst setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
      $inst setPlacementStatus PLACED
    }
  }
}
global_connect
puts "global place: $tie_count tie cells for the tied pins of cells"

# shared tie nets, kept from buffering and repair
set tie_nets 0
foreach inst [$block getInsts] {
  set tie [lsearch -inline $tie_cells [[$inst getMaster] getName]/*]
  if {$tie ne ""} {
    [[$inst findITerm [lindex [split $tie /] 1]] getNet] setDoNotTouch 1
    incr tie_nets
  }
}
puts "global place: $tie_nets tie nets kept"

source $flow_dir/check_macros.tcl
set grid_check_options -floorplanning
source $flow_dir/check_supplies.tcl

# every endpoint must be timed
estimate_parasitics -placement
check_setup -verbose -unconstrained_endpoints > $reports_dir/unconstrained.rpt
set report [open $reports_dir/unconstrained.rpt r]
set unconstrained [string trim [read $report]]
close $report
if {$unconstrained ne ""} {
  puts $unconstrained
  fail "unconstrained endpoints, see $reports_dir/unconstrained.rpt"
}

save_stage $::env(STAGE_OUTPUT)
write_verilog $build_dir/$::env(STAGE_OUTPUT).v
