# usage: openroad -exit scripts/clock_report.tcl, with DEF_FILE set and optionally SDC_FILE, SPEF_SLOW and SPEF_TYP

set root [file dirname [file dirname [file normalize [info script]]]]
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set macro RM_IHPSG13_2P_256x32_c2_bm_bist
set sdc [expr {[info exists ::env(SDC_FILE)] ? $::env(SDC_FILE) : "$root/constraints/brg_vcore_func.sdc"}]
set insertion_limit 2.7
set insertion_clocks {lclk dsi_byteclk}
set slew_limit_ps 150.0
set bist_spread_limit 0.02

proc fail {message} {
  puts "clock report: FAIL, $message"
  exit 1
}

if {![info exists ::env(DEF_FILE)] || ![file exists $::env(DEF_FILE)]} {
  fail "no DEF_FILE to read"
}

# design at the slow and typical corners
# the layout's technology LEF, which has the via rules of the grid
set tech_lef [expr {[info exists ::env(TECH_LEF)] ? $::env(TECH_LEF) : "$::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef"}]
read_lef $tech_lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_sram/lef/$macro.lef
define_corners slow typ
read_liberty -corner slow $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner slow $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
read_liberty -corner typ $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty -corner typ $kit/sg13g2_sram/lib/${macro}_typ_1p20V_25C.lib
read_def $::env(DEF_FILE)

set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# parasitics: extracted where given, else estimated from the placement
if {[info exists ::env(SPEF_SLOW)] && [info exists ::env(SPEF_TYP)]} {
  read_spef -corner slow $::env(SPEF_SLOW)
  read_spef -corner typ $::env(SPEF_TYP)
  set parasitics extracted
} else {
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

# sinks: flop clock pins and the clock pins of the macros
set macro_pins {}
set macro_names {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_names [$inst getName]
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "is_clock==1"] {
      lappend macro_pins $pin
    }
  }
}

proc late_arrival {pin clock} {
  with_output_to_variable text [list report_arrival -scene slow -digits 4 $pin]
  if {[regexp "\\($clock \\^\\) r \[-0-9.\]+:(\[-0-9.\]+)" $text -> late]} {
    return $late
  }
  return ""
}

proc worst_slew_ps {pin} {
  with_output_to_variable text [list report_slews -scenes typ -digits 4 $pin]
  set worst 0.0
  foreach {-> value} [regexp -all -inline {[-0-9.]+:([-0-9.]+)} $text] {
    set worst [expr {max($worst, $value * 1000.0)}]
  }
  return $worst
}

puts "clock insertion delay at the slow corner with the derates, parasitics $parasitics"
puts [format "%-12s %-6s %6s %8s %8s %8s" clock sinks count min_ns mean_ns max_ns]
set failed {}
set slew_worst 0.0
set slew_pin ""
foreach clock {lclk dsi_byteclk rclk} {
  set flops {}
  foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
    if {[get_full_name [get_cells -of_objects $pin]] ni $macro_names} {
      lappend flops $pin
    }
  }
  set all {}
  foreach {kind pins} [list flops $flops macros $macro_pins] {
    set times {}
    foreach pin $pins {
      set late [late_arrival $pin $clock]
      if {$late eq ""} {
        continue
      }
      lappend times $late
      set slew [worst_slew_ps $pin]
      if {$slew > $slew_worst} {
        set slew_worst $slew
        set slew_pin [get_full_name $pin]
      }
    }
    if {[llength $times] == 0} {
      if {$kind eq "flops"} {
        lappend failed "$clock reaches no flop"
      }
      continue
    }
    set all [concat $all $times]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    puts [format "%-12s %-6s %6d %8.3f %8.3f %8.3f" $clock $kind [llength $times] \
      [tcl::mathfunc::min {*}$times] $mean [tcl::mathfunc::max {*}$times]]
  }
  if {[llength $all] > 0 && $clock in $insertion_clocks && [tcl::mathfunc::max {*}$all] > $insertion_limit} {
    lappend failed [format "%s insertion delay %.3f ns is over %.1f ns" $clock [tcl::mathfunc::max {*}$all] $insertion_limit]
  }
}

# both functional clock pins of every macro, each on its own clock
puts [format "%-28s %-6s %-12s %8s" macro pin clock late_ns]
foreach pin $macro_pins {
  if {[get_property $pin lib_pin_name] ni {A_CLK B_CLK}} {
    continue
  }
  set reached 0
  foreach clock {lclk dsi_byteclk rclk} {
    set late [late_arrival $pin $clock]
    if {$late ne ""} {
      puts [format "%-28s %-6s %-12s %8.3f" [get_full_name [get_cells -of_objects $pin]] \
        [get_property $pin lib_pin_name] $clock $late]
      set reached 1
      break
    }
  }
  if {!$reached} {
    lappend failed "[get_full_name $pin] is reached by no clock"
  }
}

# B_CLK and both BIST clocks of every macro hang on one lclk leaf net, since the B_CLK arc times the
# BIST reads; their arrivals must agree within bist_spread_limit
puts [format "%-28s %9s %11s %11s %9s" macro B_CLK_ns A_BIST_CLK_ns B_BIST_CLK_ns spread_ns]
set bist_pins 0
proc pin_net {pin} {
  set nets [get_nets -of_objects $pin]
  if {[llength $nets] == 0 || $nets eq "NULL"} {
    return "no net"
  }
  return [get_full_name $nets]
}
foreach name $macro_names {
  set leaf [pin_net [get_pins $name/B_CLK]]
  set times {}
  foreach pin {B_CLK A_BIST_CLK B_BIST_CLK} {
    set net [pin_net [get_pins $name/$pin]]
    if {$net ne $leaf} {
      lappend failed "$name/$pin is on $net, not on the leaf net of its B_CLK ($leaf)"
    }
    set late [late_arrival [get_pins $name/$pin] lclk]
    if {$late eq ""} {
      lappend failed "$name/$pin is not reached by lclk"
      continue
    }
    if {$late > $insertion_limit} {
      lappend failed [format "%s/%s arrival %.3f ns is over %.1f ns" $name $pin $late $insertion_limit]
    }
    lappend times $late
    incr bist_pins
  }
  if {[llength $times] == 3} {
    set spread [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]
    puts [format "%-28s %9.3f %11.3f %11.3f %9.3f" $name {*}$times $spread]
    if {$spread > $bist_spread_limit} {
      lappend failed [format "%s clock pins spread %.3f ns, over %.3f ns" $name $spread $bist_spread_limit]
    }
  }
}
if {[llength $macro_names] != 8 || $bist_pins != 24} {
  lappend failed "$bist_pins lclk macro clock pins timed on [llength $macro_names] macros, 24 on 8 expected"
}

puts [format "worst clock-pin slew at the typical corner: %.1f ps at %s" $slew_worst $slew_pin]
if {$slew_worst > $slew_limit_ps} {
  lappend failed [format "clock-pin slew %.1f ps is over %.0f ps" $slew_worst $slew_limit_ps]
}

if {[llength $failed] > 0} {
  fail [join $failed "; "]
}
puts "clock report: PASS"
