# both modes hold scan_en by case analysis, so repair leaves its net alone;
# its buffer tree is built here by location and the sinks' slew is checked by scan_enable_report.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm $scan_enable_port] getNet]

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc buffer_pins {inst} {
  set input ""
  set output ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      set input $iterm
    } elseif {[$iterm isOutputSignal]} {
      set output $iterm
    }
  }
  return [list $input $output]
}

# groups of at most size loads, and at most span wide and high together where span is above 0,
# split at the median of the wider side
proc location_groups {loads size span} {
  set count [llength $loads]
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$count <= $size && ($count == 1 || $span <= 0 || $width + $height <= $span)} {
    return [list $loads]
  }
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $loads]
  if {$count > $size} {
    set groups [expr {($count + $size - 1) / $size}]
    set split [expr {(($groups + 1) / 2) * $size}]
  } else {
    set split [expr {($count + 1) / 2}]
  }
  return [concat [location_groups [lrange $sorted 0 [expr {$split - 1}]] $size $span] \
            [location_groups [lrange $sorted $split end] $size $span]]
}

# sinks of the net, with the buffers and inverters that global placement put on it taken out,
# each with the polarity in which it sees scan_en
set sinks {}
set inverted_sinks {}
set pending [list $scan_enable 0]
set removed 0
set old_nets {}
while {[llength $pending] > 0} {
  set pending [lassign $pending net inversions]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
      lassign [buffer_pins $inst] input output
      lappend pending [$output getNet] [expr {$inversions + [string match sg13g2_inv_* $master]}]
      foreach pin [list $input $output] {
        $pin disconnect
      }
      odb::dbInst_destroy $inst
      incr removed
    } elseif {$inversions % 2 != 0} {
      lappend inverted_sinks $iterm
    } else {
      lappend sinks $iterm
    }
  }
  if {$net ne $scan_enable} {
    lappend old_nets $net
  }
}

set loads {}
foreach iterm $sinks {
  $iterm disconnect
  $iterm connect $scan_enable
  lappend loads [list $iterm {*}[inst_center [$iterm getInst]]]
}
set inverted_loads {}
foreach iterm $inverted_sinks {
  $iterm disconnect
  lappend inverted_loads [list $iterm {*}[inst_center [$iterm getInst]]]
}
foreach net $old_nets {
  odb::dbNet_destroy $net
}

# levels of buffers at the centres of their groups, leaves first; the last master and fanout serve
# every higher level
proc place_buffer {block master name x y} {
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
  return $inst
}

proc level_setting {values level} {
  lindex $values [expr {min($level, [llength $values] - 1)}]
}

# the gates that take the complement (the SRAM enables) get leaf inverters of their own, which join
# the other loads of the first level
set inverters 0
set inverter_master [$db findMaster $scan_enable_inverter]
set span [expr {round($scan_enable_leaf_span * [$block getDbUnitsPerMicron])}]
if {[llength $inverted_loads] > 0} {
  foreach group [location_groups $inverted_loads [lindex $scan_enable_fanouts 0] $span] {
    set x [expr {round([tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / double([llength $group]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap load $group {lindex $load 2}]] / double([llength $group]))}]
    set inverter [place_buffer $block $inverter_master scan_enable_inverter_$inverters $x $y]
    set net [odb::dbNet_create $block scan_enable_net_inverted_$inverters]
    lassign [buffer_pins $inverter] input output
    $output connect $net
    foreach load $group {
      [lindex $load 0] connect $net
    }
    $input connect $scan_enable
    lappend loads [list $input $x $y]
    incr inverters
  }
}

set level 0
set buffers 0
while {[llength $loads] > [level_setting $scan_enable_fanouts $level]} {
  set master [$db findMaster [level_setting $scan_enable_buffers $level]]
  set fanout [level_setting $scan_enable_fanouts $level]
  set next {}
  set index 0
  set span [expr {$level == 0 ? round($scan_enable_leaf_span * [$block getDbUnitsPerMicron]) : 0}]
  foreach group [location_groups $loads $fanout $span] {
    set x [expr {round([tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / double([llength $group]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap load $group {lindex $load 2}]] / double([llength $group]))}]
    set buffer [place_buffer $block $master scan_enable_buffer_${level}_$index $x $y]
    set net [odb::dbNet_create $block scan_enable_net_${level}_$index]
    lassign [buffer_pins $buffer] input output
    $output connect $net
    foreach load $group {
      set iterm [lindex $load 0]
      $iterm disconnect
      $iterm connect $net
    }
    $input connect $scan_enable
    lappend next [list $input $x $y]
    incr index
    incr buffers
  }
  set loads $next
  incr level
}

# the root stands at the port, so the port's own driver sees a short wire
set pin [$block findBTerm $scan_enable_port]
set box [$pin getBBox]
set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [[$block getCoreArea] xMin]), [[$block getCoreArea] xMax])}]
set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [[$block getCoreArea] yMin]), [[$block getCoreArea] yMax])}]
set root [place_buffer $block [$db findMaster $scan_enable_root_buffer] scan_enable_root $x $y]
set net [odb::dbNet_create $block scan_enable_net_root]
lassign [buffer_pins $root] input output
$output connect $net
foreach load $loads {
  set iterm [lindex $load 0]
  $iterm disconnect
  $iterm connect $net
}
$input connect $scan_enable
incr buffers

# repair sees no slew on a net under case analysis, so it would size these down; they stay as built
set_dont_touch [get_cells scan_enable_*]
set_dont_touch [get_nets scan_enable_net_*]

puts "scan enable: [llength $sinks] sinks, [llength $inverted_sinks] on $inverters inverters,\
  $removed placement buffers removed, $buffers buffers in [expr {$level + 1}] levels"
