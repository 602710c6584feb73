source [file join [file dirname [info script]] common.tcl]

# one step a session; a timing view has only its own corner loaded, so that no view takes another corner's delays
set step $::env(VIEW_STEP)
if {$step ni {parasitics constraints liberty abstract}} {
  fail "views: unknown step $step"
}
set views_dir $build_dir/views
file mkdir $views_dir
set ::clock_tree_built 1
read_db $build_dir/$::env(STAGE_INPUT).odb

# extraction corner of each timing corner, and its capacitance scale on the kit's nominal rules
set rc_corners {slow {rcmax 1.12} typical {rcnom 1} fast {rcmin 0.88}}

proc read_text {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

proc write_text {path text} {
  set channel [open $path w]
  puts -nonewline $channel $text
  close $channel
}

proc comment_lines {prefix lines} {
  return [join [lmap line $lines {string trimright "$prefix $line"}] "\n"]
}

# parasitics
if {$step eq "parasitics"} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set nominal $build_dir/views_nominal.spef
  write_spef $nominal
  set text [read_text $nominal]
  file delete $nominal

  # the slow and fast files scale the nominal extraction through C_UNIT, the same spread as the sign-off
  # parasitics; resistance stays nominal
  dict for {corner rc} $rc_corners {
    lassign $rc name scale
    set scaled $text
    if {[regsub {\*C_UNIT 1 PF} $scaled "*C_UNIT $scale PF" scaled] != 1} {
      fail "parasitics: no *C_UNIT 1 PF line in the extraction"
    }
    set header [list "extraction corner $name, for timing corner $corner" \
                  "rules [file tail $::env(RCX_RULES)], capacitance x$scale, resistance x1" \
                  "from $::env(STAGE_INPUT).odb"]
    write_text $views_dir/${design}_$name.spef "[comment_lines // $header]\n$scaled"
  }
}

# plain constraints of one mode, budgets resolved against this layout at all three corners
if {$step eq "constraints"} {
  set mode $::env(VIEW_MODE)
  read_libraries {slow typical fast}
  dict for {corner rc} $rc_corners {
    read_spef -corner $corner $views_dir/${design}_[lindex $rc 0].spef
  }
  read_constraints $::env(VIEW_SDC)
  set_propagated_clock [all_clocks]

  set raw $build_dir/views_${mode}_raw.sdc
  write_sdc -digits 4 $raw
  set text [read_text $raw]
  file delete $raw

  # drivers are named by cell alone, so that any corner's library resolves them
  regsub -all -line {^(set_driving_cell) -library \S+} $text {\1} text

  # the constraints' load on every port also reaches the supply ports, which the netlist has not
  foreach term [[ord::get_db_block] getBTerms] {
    if {[$term getSigType] in {POWER GROUND}} {
      set pattern [format {^set_\S+ .*\[get_ports \{%s\}\]\n} [$term getName]]
      regsub -all -line $pattern $text {} text
    }
  }

  set header [list "$design constraints, mode $mode, from [file tail $::env(VIEW_SDC)] on $::env(STAGE_INPUT)" \
                "port budgets count from the mean clock arrival at the registers; the -reference_pin of each" \
                "budget is the register clock pin nearest that mean at the slow, typical and fast corners" \
                "mean register clock arrival, ns:"]
  foreach clock [get_clocks *] {
    set name [get_name $clock]
    set means [lmap corner {slow typical fast} {format "%s %.3f" $corner [mean_clock_arrival $name $corner]}]
    lappend header "  $name [join $means {, }]"
  }
  write_text $views_dir/${design}_$mode.sdc "[comment_lines # $header]\n$text"
}

# timing model of one corner
if {$step eq "liberty"} {
  set corner $::env(VIEW_CORNER)
  set rc [lindex [dict get $rc_corners $corner] 0]
  read_libraries $corner
  read_spef $views_dir/${design}_$rc.spef

  # the model takes no port drivers or loads: a driving cell would count into every arc, and the chip
  # brings its own drivers and loads
  set model_lines {}
  set record_lines {}
  foreach line [split [read_text $views_dir/${design}_func.sdc] "\n"] {
    if {[regexp {^set_(driving_cell|load) } $line]} {
      continue
    }
    if {[regexp {^set_(timing_derate|clock_uncertainty) } $line]} {
      lappend record_lines $line
    }
    lappend model_lines $line
  }
  if {[llength $record_lines] == 0} {
    fail "liberty: no derate or uncertainty in ${design}_func.sdc"
  }
  set model_sdc $build_dir/views_model_$corner.sdc
  write_text $model_sdc [join $model_lines "\n"]
  read_constraints $model_sdc
  set_propagated_clock [all_clocks]

  set raw $build_dir/views_${corner}_raw.lib
  write_timing_model -library_name ${design}_$corner $raw
  set text [read_text $raw]
  file delete $raw

  set libraries $::env(LIB_[string toupper $corner])
  set record [list "$design timing model, corner $corner, from $::env(STAGE_INPUT) with ${design}_$rc.spef" \
                "libraries [join $libraries {, }]" \
                "constraints ${design}_func.sdc without port drivers and loads; derates and uncertainties applied:" \
                {*}[lmap line $record_lines {string cat "  " $line}] \
                "port setup and hold arcs carry no clock uncertainty; minimum_period includes the setup uncertainty" \
                "exceptions with -through or -to are not in the model"]
  set block "/*\n[comment_lines { *} $record]\n */\n"
  set summary "corner $corner, built with the derates and uncertainties listed at the head of this file"
  if {[regsub {\n} $text "\n$block" text] != 1 || [regsub {comment : "";} $text "comment : \"$summary\";" text] != 1} {
    fail "liberty: unexpected head of the written model"
  }
  write_text $views_dir/${design}_$corner.lib $text
}

# netlists and abstract
if {$step eq "abstract"} {
  write_verilog -remove_cells $fill_cells $views_dir/$design.v
  write_verilog -include_pwr_gnd $views_dir/${design}_fill.v
  write_abstract_lef $views_dir/$design.lef
}
