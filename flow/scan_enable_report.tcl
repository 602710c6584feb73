# scan_en's tree as sign-off sees it, with the case analysis lifted; the stage's database is saved by now
set block [ord::get_db_block]
set scan_enable_nets {}
set pending [list [[$block findBTerm $scan_enable_port] getNet]]
while {[llength $pending] > 0} {
  set pending [lassign $pending net]
  lappend scan_enable_nets $net
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || ![regexp {^sg13g2_(buf|inv)_} [[[$iterm getInst] getMaster] getName]]} {
      continue
    }
    foreach output [[$iterm getInst] getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend pending [$output getNet]
      }
    }
  }
}

unset_case_analysis [get_ports $scan_enable_port]
set worst_slew 0.0
set worst_pin ""
set widest 0
foreach net $scan_enable_nets {
  set loads 0
  foreach pin [get_pins -of_objects [get_nets [$net getName]]] {
    if {[get_property $pin direction] eq "input"} {
      incr loads
    }
    set slew [get_property $pin slew_max]
    if {$slew > $worst_slew} {
      set worst_slew $slew
      set worst_pin [get_full_name $pin]
    }
  }
  set widest [expr {max($widest, $loads)}]
}

set scan_enable_file $reports_dir/$::env(STAGE_OUTPUT)_scan_enable.rpt
set summary [format "scan enable: %d nets, fanout at most %d, worst slew %.3f ns at %s" \
  [llength $scan_enable_nets] $widest $worst_slew $worst_pin]
set channel [open $scan_enable_file w]
puts $channel $summary
close $channel
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $scan_enable_file
puts $summary
