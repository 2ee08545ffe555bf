# OpenROAD session

set level $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
source flow/lib/libraries.tcl
source flow/$level/setup.tcl
set_thread_count $::env(NUM_THREADS)

# Silence the kit's Liberty, which times some groups from output pins
suppress_message STA 1212

proc read_physical_views {} {
  global tech_lef cell_lefs macro_masters block_masters
  read_lef $tech_lef
  foreach file $cell_lefs {
    read_lef $file
  }
  foreach macro $macro_masters {
    read_lef [fakeram_lef $macro]
  }
  foreach block $block_masters {
    read_lef [block_lef $block]
  }
}

# Read standard cells ahead of macros so that the session works in ps and fF.
proc read_timing_views {corners} {
  global macro_masters block_masters
  define_corners {*}$corners
  foreach corner $corners {
    foreach file [cell_liberty $corner] {
      read_liberty -corner $corner $file
    }
    foreach macro $macro_masters {
      read_liberty -corner $corner [fakeram_liberty $macro $corner]
    }
    foreach block $block_masters {
      read_liberty -corner $corner [block_liberty $block $corner]
    }
  }
}

# Fail on any constraint that names nothing in the design
proc read_constraints {file} {
  if {![file exists $file]} {
    error "constraints $file not found"
  }
  utl::teeStringBegin
  read_sdc $file
  set messages [utl::teeStringEnd]
  set unmatched [regexp -all -line {^\[WARNING STA-\d+\].*(not found|no valid objects)} $messages]
  if {$unmatched > 0} {
    error "$file: $unmatched constraint(s) match nothing in $::design"
  }
}

proc set_parasitic_rules {} {
  global kit_dir
  source $kit_dir/setRC.tcl

  # The kit gives M8 and M9 no resistance, which stops the grid analysis
  # (PSM-0021). Use the extraction rules' sheet values.
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
}

proc load_stage {stage corners} {
  global build_dir
  read_db $build_dir/$stage.odb
  read_timing_views $corners
  read_constraints $::env(SDC_FILE)
  set_parasitic_rules
}

proc save_stage {stage} {
  global build_dir
  write_db $build_dir/$stage.odb
  puts "Saved $build_dir/$stage.odb"
}
