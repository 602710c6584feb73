set top $::env(DESIGN_TOP)
set out $::env(SYNTH_DIR)

set_thread_count $::env(THREADS)

read_liberty -dont_use $::env(DONT_USE) {*}$::env(LIB_FILES)
read_lef $::env(TECH_LEF) {*}$::env(CELL_LEFS)

# registers stay as written, so the register-level checks can pair them with the RTL
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set parameters {}
if {$::env(STAGE_BYTES) ne ""} {
  lappend parameters -parameter STAGE_BYTES=$::env(STAGE_BYTES)
}
read_rtl -top $top -include $::env(RTL_DIR) {*}$parameters {*}$::env(RTL_FILES)
# the constraints source the sign-off budget script for port budgets
read_sdc -read_dir $::env(SDC_READ_DIR) $::env(SYNTH_SDC)

# the clock gate wrapper instantiates its cell, so none is inferred here
set_dont_touch [get_cells -hierarchical -filter "ref_name == $::env(CLOCK_GATE_CELL)"]

synthesize -effort max -goal area
report_results > $out/results.rpt
write_netlist $out/synth.v
report_cell_usage -flat > $out/cells.rpt
report_checks -path_count 20 -group_path_count 5 > $out/timing.rpt

# cell table for the outline script: cell, count, area in um2
foreach cell [get_cells *] {
  dict incr count [get_property $cell ref_name]
}
set table [open $out/cells.tsv w]
puts $table "cell\tcount\tarea_um2"
foreach ref [lsort [dict keys $count]] {
  set area [get_property [lindex [get_lib_cells */$ref] 0] area]
  puts $table [format "%s\t%d\t%.3f" $ref [dict get $count $ref] [expr {$area * [dict get $count $ref]}]]
}
close $table
