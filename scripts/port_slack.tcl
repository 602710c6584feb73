# usage: sta -no_splash -exit scripts/port_slack.tcl, with VIEWS_DIR, CORNER (slow, typical or fast) and
# CORNER_LIBS, the standard-cell and SRAM Liberty of that corner, set

set design brg_vcore

proc fail {message} {
  puts "port slack: FAIL, $message"
  exit 1
}

foreach variable {VIEWS_DIR CORNER CORNER_LIBS} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    fail "$variable is not set"
  }
}

# one corner a session, because with several corners loaded a fast view can take the slow delays
set corner $::env(CORNER)
set rc_corners {slow rcmax typical rcnom fast rcmin}
if {![dict exists $rc_corners $corner]} {
  fail "unknown corner $corner"
}
set views $::env(VIEWS_DIR)
set libs $::env(CORNER_LIBS)
set spef $views/${design}_[dict get $rc_corners $corner].spef
set netlist $views/$design.v
set sdc $views/${design}_func.sdc
set dphy_lib $views/dphy_rx_$corner.lib
set edp_lib $views/edp_tx_$corner.lib
foreach file [concat $libs $spef $netlist $sdc $dphy_lib $edp_lib] {
  if {![file isfile $file] || [file size $file] == 0} {
    fail "missing or empty $file"
  }
}

proc liberty_text {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  return $text
}

# the PHY views must be those of the corner that the cells are timed at
proc nominal_voltage {file} {
  if {![regexp {nom_voltage\s*:\s*([0-9.]+)} [liberty_text $file] -> voltage]} {
    fail "no nom_voltage in $file"
  }
  return $voltage
}
set cell_voltage [nominal_voltage [lindex $libs 0]]
foreach file [list $dphy_lib $edp_lib] {
  if {abs([nominal_voltage $file] - $cell_voltage) > 1e-6} {
    fail "$file is at [nominal_voltage $file] V, the cells of corner $corner at $cell_voltage V"
  }
}

# worst slack of the paths from or to a port group; every output port must end a path
proc worst_slack {direction ports delay} {
  set count [expr {$direction eq "to" ? [llength $ports] : 1}]
  set selection [expr {$direction eq "all" ? {} : [list -$direction $ports]}]
  set paths [find_timing_paths {*}$selection -path_delay $delay -group_path_count $count -endpoint_path_count 1]
  if {[llength $paths] < $count} {
    fail "$delay paths $direction [llength $ports] ports: [llength $paths] found, $count wanted"
  }
  set worst ""
  foreach path $paths {
    set slack [get_property $path slack]
    if {![string is double -strict $slack]} {
      fail "no slack on a $delay path"
    }
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return [format "%+.3f" $worst]
}

proc print_row {label values} {
  set line [format "%-28s" $label]
  foreach value $values {
    append line [format " %14s" $value]
  }
  puts $line
}

# the block alone, against the port budgets of its constraints
foreach lib $libs {
  read_liberty $lib
}
read_verilog $netlist
link_design $design
read_spef $spef
read_sdc $sdc

set groups {
  ppi_*                     from {ppi_*}
  edp_*                     to   {edp_*}
  ring_in_*                 from {ring_in_*}
  {ring_out_* and sts_*}    to   {ring_out_* sts_*}
}
puts "port slack at the $corner corner against the budgets of [file tail $sdc], ns"
print_row ports [list "setup $corner" "hold $corner"]
foreach {label direction patterns} $groups {
  set ports [get_ports $patterns]
  if {[llength $ports] == 0} {
    fail "no port matches $patterns"
  }
  print_row $label [list [worst_slack $direction $ports max] [worst_slack $direction $ports min]]
}
print_row "every endpoint" [list [worst_slack all {} max] [worst_slack all {} min]]

# the west and east ports against the PHY views of this corner; OpenSTA drops
# their arcs, which start at a clock output, so the figures of each view are
# applied as port delays from its clock pin at the block's port
proc pin_check {file type} {
  set pattern [format {timing_type : %s;\s+rise_constraint \(scalar\) \{\s+values \("([0-9.]+)"} $type]
  set values [regexp -all -inline -- $pattern [liberty_text $file]]
  if {[llength $values] == 0} {
    fail "no $type check in $file"
  }
  set worst 0.0
  foreach {-> value} $values {
    set worst [expr {max($worst, $value)}]
  }
  return $worst
}

# launch delays of the D-PHY at loads up to the chip's straight wire and the block's pin
set load_limit 0.02
proc launch_range {file load_limit} {
  set text [liberty_text $file]
  if {![regexp {lu_table_template \(load_table\) \{[^\}]*index_1 \("([^"]+)"\)} $text -> index]} {
    fail "no load table in $file"
  }
  set loads [split [string map {" " ""} $index] ,]
  set delays {}
  foreach {-> values} [regexp -all -inline {cell_(?:rise|fall) \(load_table\) \{\s+values \("([^"]+)"\)} $text] {
    foreach load $loads delay [split [string map {" " ""} $values] ,] {
      if {$load <= $load_limit} {
        lappend delays $delay
      }
    }
  }
  if {[llength $delays] == 0} {
    fail "no launch delay in $file"
  }
  return [list [tcl::mathfunc::min {*}$delays] [tcl::mathfunc::max {*}$delays]]
}

lassign [launch_range $dphy_lib $load_limit] launch_min launch_max
set setup_check [pin_check $edp_lib setup_rising]
set hold_check [pin_check $edp_lib hold_rising]
set ppi_ports [get_ports ppi_*]
set edp_ports [get_ports edp_*]
unset_input_delay -clock dsi_byteclk $ppi_ports
unset_output_delay -clock lclk $edp_ports
set_input_delay $launch_max -max -clock dsi_byteclk $ppi_ports
set_input_delay $launch_min -min -clock dsi_byteclk $ppi_ports
set_output_delay $setup_check -max -clock lclk $edp_ports
set_output_delay [expr {-$hold_check}] -min -clock lclk $edp_ports

puts ""
puts "port slack at the $corner corner against the PHY views, ns"
puts [format "dphy_rx launch %.3f to %.3f ns at up to %.0f fF, edp_tx setup %.3f ns and hold %.3f ns" \
  $launch_min $launch_max [expr {$load_limit * 1000}] $setup_check $hold_check]
print_row ports [list "setup $corner" "hold $corner"]
print_row "ppi_* from dphy_rx" [list [worst_slack from $ppi_ports max] [worst_slack from $ppi_ports min]]
print_row "edp_* into edp_tx" [list [worst_slack to $edp_ports max] [worst_slack to $edp_ports min]]
puts ""
puts "port slack: done"
