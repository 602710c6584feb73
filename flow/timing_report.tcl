# worst paths of each clock and of the SRAM ports, with the constraints' derates
set timing_file $reports_dir/$::env(STAGE_OUTPUT)_timing.rpt
set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]

proc worst_slack {delay group mode} {
  set path [lindex [find_timing_paths -path_delay $delay -path_group $group -scenes [get_scenes -modes $mode]] 0]
  return [expr {$path eq "" ? "none" : [format %.3f [get_property $path slack]]}]
}

proc report_line {file text} {
  set channel [open $file a]
  puts $channel $text
  close $channel
}

# functional mode, then shift where the stage has loaded it
set summary {}
foreach mode [expr {[info exists ::shift_scenes] ? {func shift} : {func}}] {
  foreach clock $clocks {
    lappend summary [format "%-5s  %-12s  setup WNS %7s ns  hold WNS %7s ns" $mode $clock \
      [worst_slack max $clock $mode] [worst_slack min $clock $mode]]
  }
}
# each corner of the functional mode, worst of all clocks
foreach scene [get_scenes -modes func] {
  set worst {}
  foreach delay {max min} {
    set slacks {}
    foreach clock $clocks {
      set path [lindex [find_timing_paths -path_delay $delay -path_group $clock -scenes $scene] 0]
      if {$path ne ""} {
        lappend slacks [get_property $path slack]
      }
    }
    lappend worst [expr {[llength $slacks] ? [format %.3f [tcl::mathfunc::min {*}$slacks]] : "none"}]
  }
  lappend summary [format "func   %-12s  setup WNS %7s ns  hold WNS %7s ns" [get_name $scene] {*}$worst]
}
close [open $timing_file w]
report_line $timing_file [join $summary \n]
report_tns >> $timing_file
report_wns >> $timing_file
foreach clock $clocks {
  report_line $timing_file "\n# worst setup paths of $clock"
  report_checks -path_delay max -path_group $clock -group_path_count $report_paths -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 3 >> $timing_file
}

set macros [get_cells -filter "ref_name == $macro_master" *]
report_line $timing_file "\n# SRAM read port"
report_checks -path_delay max -through [get_pins -of_objects $macros -filter "direction == output"] \
  -group_path_count $report_paths -endpoint_path_count 1 -fields {slew cap fanout} -digits 3 >> $timing_file
report_line $timing_file "\n# hold into the SRAM inputs"
report_checks -path_delay min -to [get_pins -of_objects $macros -filter "direction == input"] \
  -group_path_count $report_paths -endpoint_path_count 1 -fields {slew cap fanout} -digits 3 >> $timing_file

report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports_dir/$::env(STAGE_OUTPUT)_drv.rpt
puts [join $summary \n]
