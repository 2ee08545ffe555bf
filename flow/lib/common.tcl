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

# Modes that sign-off times, in the order of the level's sign-off
# configuration (or of the one that the level closes against, closing_config),
# each with the constraint files that it reads
proc signoff_modes {} {
  global level
  set file signoff/$level.toml
  if {[info exists ::closing_config]} {
    set file $::closing_config
  }
  if {![file exists $file]} {
    error "$file not found"
  }
  set channel [open $file]
  set lines [split [read $channel] "\n"]
  close $channel
  set modes {}
  set inside 0
  lappend lines {[end]}
  foreach line $lines {
    if {[regexp {^\s*\[} $line]} {
      if {$inside} {
        if {$name eq "" || [llength $files] == 0} {
          error "$file: a mode without a name or constraints"
        }
        dict set modes $name $files
      }
      set inside [regexp {^\s*\[\[mode\]\]} $line]
      set name ""
      set files {}
      continue
    }
    if {!$inside} continue
    regexp {^\s*name\s*=\s*"([^"]+)"} $line -> name
    if {[regexp {^\s*sdc\s*=\s*\[(.*)\]} $line -> list]} {
      foreach {quoted path} [regexp -all -inline {"([^"]+)"} $list] {
        lappend files $path
      }
    }
    # Sign-off passes these to the constraints, which the flow does not
    if {[regexp {^\s*(vars|corners)\s*=} $line -> key]} {
      error "$file: mode $name sets $key, which the flow does not pass on"
    }
  }
  if {[dict size $modes] == 0} {
    error "$file lists no mode"
  }
  return $modes
}

# Clock source ports of the command scene's mode
proc clock_source_ports {} {
  set ports {}
  foreach clock [all_clocks] {
    lappend ports {*}[get_property $clock sources]
  }
  return $ports
}

# Copy of a flop Liberty file without the condition on the clock gates'
# open clock-to-output arc. OpenSTA passes no clock edge through an ICG
# whose enable or test enable is held at 1, which leaves every register
# behind a gate untimed in the shift mode (test_mode 1). Sign-off times them.
proc clock_gate_liberty {file} {
  global build_dir
  file mkdir $build_dir/liberty
  set copy $build_dir/liberty/[file tail $file]
  set channel [open $file]
  set lines [split [read $channel] "\n"]
  close $channel
  set output {}
  set gate 0
  set arc 0
  set dropped 0
  foreach line $lines {
    if {[regexp {^\s*cell\s*\(\s*"?(\w+)} $line -> cell]} {
      set gate [string match ICG* $cell]
    }
    if {[regexp {^\s*timing\s*\(} $line]} {
      set arc 0
    }
    if {[regexp {^\s*timing_type\s*:\s*combinational} $line]} {
      set arc 1
    }
    if {$gate && $arc && [regexp {^\s*when\s*:\s*"\(ENA\)\s*\+\s*\(!ENA\s*\*\s*SE\)"} $line]} {
      incr dropped
      continue
    }
    lappend output $line
  }
  if {$dropped == 0} {
    error "$file: no condition on a clock gate's arc"
  }
  set channel [open $copy w]
  puts -nonewline $channel [join $output "\n"]
  close $channel
  return $copy
}

# Give every sign-off mode a scene of its own at each corner (MODE_CORNER).
# Each corner's parasitics carry the corner's name: with one set shared,
# the scenes of the second corner were timed with wire models reduced for
# the first (lane, fast corner: 11.9 ps of hold where sign-off reads 12.8).
proc read_timing_modes {corners {spef ""}} {
  global macro_masters block_masters
  set read {}
  set libraries {}
  foreach corner $corners {
    set files [cell_liberty $corner]
    foreach macro $macro_masters {
      lappend files [fakeram_liberty $macro $corner]
    }
    foreach block $block_masters {
      lappend files [block_liberty $block $corner]
    }
    set names {}
    foreach file $files {
      if {![dict exists $read $file]} {
        set before [get_libs -quiet *]
        if {[string match *_SEQ_* [file tail $file]]} {
          read_liberty [clock_gate_liberty $file]
        } else {
          read_liberty $file
        }
        set added {}
        foreach library [get_libs -quiet *] {
          if {$library ni $before} {
            lappend added [get_name $library]
          }
        }
        dict set read $file $added
      }
      lappend names {*}[dict get $read $file]
    }
    dict set libraries $corner $names
    if {$spef ne ""} {
      read_spef -name $corner $spef
    }
  }

  set scenes {}
  foreach mode [dict keys [signoff_modes]] {
    foreach corner $corners {
      set scene ${mode}_$corner
      set_mode $scene
      if {$spef ne ""} {
        define_scene $scene -mode $scene -liberty [dict get $libraries $corner] -spef $corner
      } else {
        define_scene $scene -mode $scene -liberty [dict get $libraries $corner]
      }
      lappend scenes $scene
    }
  }
  set ::timing_scenes $scenes
  return $scenes
}

# Read each scene's constraints as sign-off does, with that mode at that
# corner alone. The constraints place port delays on the register nearest
# the mean clock arrival (at_mean_arrival), which counts every scene whose
# clocks reach the registers, so the clocks of the scenes read earlier are
# held at a constant while a scene is read and freed after.
proc read_mode_constraints {{spef ""}} {
  set modes [signoff_modes]
  set done {}
  set corners {}
  foreach scene $::timing_scenes {
    regexp {^(.+)_([^_]+)$} $scene -> mode corner
    foreach other $done {
      sta::set_cmd_scene [sta::find_scene $other]
      set_case_analysis 0 [clock_source_ports]
    }

    # The helper refuses a second reference-pin delay on a port across the
    # whole session. Each mode sets its own delays, so start it afresh.
    if {[namespace exists ::clock_arrival]} {
      set ::clock_arrival::referenced {}
    }
    sta::set_cmd_scene [sta::find_scene $scene]
    set roles {SS slow TT typical FF fast}
    foreach {name value} [list MODE $mode CORNER $corner ROLE [dict get $roles $corner]] {
      set ::SIGNOFF_$name $value
      set ::env(SIGNOFF_$name) $value
    }
    foreach file [dict get $modes $mode] {
      read_constraints $file
    }
    puts "Constraints: $scene from [join [dict get $modes $mode] {, }]"

    foreach other $done {
      sta::set_cmd_scene [sta::find_scene $other]
      unset_case_analysis [clock_source_ports]
    }
    lappend done $scene
    dict set corners $corner 1
  }
  sta::set_cmd_scene [sta::find_scene [lindex $done 0]]

  # Time clock gates and asynchronous pins as sign-off does
  sta::set_gated_clk_checks_enabled 1
  sta::set_recovery_removal_checks_enabled 1

  # Read the wires again: once a constraint has asked for an arrival, the
  # timer keeps each net's reduced model, which a later set_load misses.
  if {$spef ne ""} {
    foreach corner [dict keys $corners] {
      read_spef -name $corner $spef
    }
  }
}

# Free test controls from their case analysis in the scenes of the main
# mode. Each mode holds them at a constant, which leaves their nets out of
# slew repair, and sign-off measures their slew. The main mode then also
# times the paths that they select, such as the chains at its own clocks.
proc free_test_controls {names} {
  set main [lindex [dict keys [signoff_modes]] 0]
  foreach scene $::timing_scenes {
    if {![string match ${main}_* $scene]} continue
    sta::set_cmd_scene [sta::find_scene $scene]
    foreach port [get_ports -quiet $names] {
      unset_case_analysis $port
    }
  }
  sta::set_cmd_scene [sta::find_scene [lindex $::timing_scenes 0]]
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

# Load a stage for timing in every sign-off mode. The stage reads the
# constraints (read_mode_constraints) once its wires are estimated.
proc load_stage_modes {stage corners} {
  global build_dir
  read_db $build_dir/$stage.odb
  read_timing_modes $corners
  set_parasitic_rules
}

# Spare cells and their ties, which stay off the chains, the tree and repair
proc is_spare {inst} {
  return [string match spare_g* [$inst getName]]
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
