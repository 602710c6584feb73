source [file join [file dirname [info script]] common.tcl]
load_stage $::env(STAGE_INPUT)
global_connect

# core grid: rails, Metal5 straps in the middle of a row, TopMetal1 straps as the block's pins
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer Metal5 -width $strap_m5_width -pitch $strap_m5_pitch \
  -offset [expr {$row_height / 2}] -starts_with POWER
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_tm1_width -pitch $strap_tm1_pitch \
  -offset [expr {$strap_tm1_pitch / 4}] -starts_with POWER
# two cuts a level, as the drop budget of the plan assumes. A stack as wide as the strap took 4 um of
# Metal2 to Metal4 in every row under every TopMetal1 strap, half the vertical tracks of its gcell
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns 2
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# macro grid: Metal5 stripes across the macros' Metal4 supply pins; without a halo,
# so the rails next to a macro keep their vias up to the core straps
define_pdn_grid -name macro -macro -cells $macro_master -voltage_domains CORE -halo 0
add_pdn_stripe -grid macro -layer Metal5 -width $macro_m5_width -pitch $macro_m5_pitch \
  -offset [expr {$macro_m5_pitch / 4}] -starts_with POWER
add_pdn_connect -grid macro -layers {Metal4 Metal5}
add_pdn_connect -grid macro -layers {Metal5 TopMetal1}

pdngen
global_connect

set grid_check_options -floorplanning
source $flow_dir/check_supplies.tcl
save_stage $::env(STAGE_OUTPUT)
