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

# STA pin of a flat instance pin name as the database writes it, with its
# literal brackets escaped
proc sta_pin {name} {
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1} {
    error "pin $name not found"
  }
  return $pin
}

# Latest arrival of the clock's rising edge at a register's clock pin, in
# ps from the edge at the source, over every corner
proc clock_arrival {pin} {
  # Bring the arrivals up to date ahead of reading them
  sta::worst_slack_cmd max
  set vertex [lindex [$pin vertices] 0]
  set latest ""
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock prop} [$path tag] -> clock mark]} continue
    set edge [expr {$mark eq "^" ? "rise" : "fall"}]
    set time [sta::time_sta_ui [expr {[$path arrival] - [[sta::find_clock $clock] time $edge]}]]
    if {$latest eq "" || $time > $latest} {
      set latest $time
    }
  }
  $paths finish
  return $latest
}

# Mean of the latest clock arrivals at a clock's registers, in ps
proc mean_register_latency {clock} {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock $clock -clock_pins] {
    set arrival [clock_arrival $pin]
    if {$arrival eq ""} continue
    set total [expr {$total + $arrival}]
    incr count
  }
  if {$count == 0} {
    error "no register of $clock has a propagated clock arrival"
  }
  return [expr {$total / $count}]
}

# Time the shift paths as well, at the functional clocks, so that hold
# repair covers the chains. Each scan input arrives on its chain's clock at
# the registers' mean arrival, as in the shift mode. The sign-off modes hold
# scan_en by case analysis.
proc time_shift_paths {} {
  unset_case_analysis [get_ports $::scan_enable_port]
  foreach port [get_ports -quiet scan_in*] {
    unset_case_analysis $port
    set clock ""
    foreach pin [get_fanout -from $port -endpoints_only -flat] {
      foreach clock_pin [get_pins -of_objects [get_cells -of_objects $pin]] {
        if {![get_property $clock_pin is_clock]} continue
        foreach found [get_property $clock_pin clocks] {
          set clock [get_name $found]
        }
      }
    }
    if {$clock eq ""} continue
    set_input_delay {*}[at_mean_arrival $clock] -min 0 $port
    set_input_delay {*}[at_mean_arrival $clock] -max 0 $port
  }
}
