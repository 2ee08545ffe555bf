# Flat timing of one corner and mode

set level $::env(LEVEL)
set corner $::env(CORNER)
set mode $::env(MODE)
set out_dir [expr {[info exists ::env(FLAT_OUT)] ? $::env(FLAT_OUT) : "build/flat"}]
set level_dirs [dict create \
  lyrebird_dprx [expr {[info exists ::env(FLAT_TOP_DIR)] ? $::env(FLAT_TOP_DIR) : "build/lyrebird_dprx"}] \
  dprx_lane [expr {[info exists ::env(FLAT_LANE_DIR)] ? $::env(FLAT_LANE_DIR) : "build/dprx_lane"}]]
set sdc_file [expr {[info exists ::env(SDC_FILE)] ? $::env(SDC_FILE) : "constraints/$level.$mode.sdc"}]
set session ${level}_${corner}_$mode
set failures {}
set sections {}
set rows {}

proc fail {message} {
  lappend ::failures $message
  puts "  FAIL: $message"
}

proc pass {message} {
  puts "  ok: $message"
}

proc row {args} {
  lappend ::rows $args
}

# Write the rows and the verdict for the summary, then stop
proc finish {} {
  if {"Inputs" in $::sections} {
    foreach section $::required_sections {
      if {$section ni $::sections} {
        fail "no $section report"
      }
    }
  }
  file mkdir $::out_dir
  set channel [open $::out_dir/$::session.rows w]
  foreach entry $::rows {
    puts $channel $entry
  }
  foreach message $::failures {
    puts $channel "fault $message"
  }
  if {[llength $::failures] > 0} {
    puts $channel "verdict FAIL"
    puts "$::session: FAIL, [llength $::failures] faults"
  } else {
    puts $channel "verdict PASS"
    puts "$::session: PASS"
  }
  close $channel
  exit [expr {[llength $::failures] > 0}]
}

# Run one report, so that a report that stops with an error fails the session
proc section {name body} {
  puts $name
  if {[catch {uplevel #0 $body} message]} {
    fail "$name stopped: $message"
  } else {
    lappend ::sections $name
  }
}

proc ps {value} {
  return [format %.1f $value]
}

# The partition copy that holds a pin, or the level itself
proc partition {name} {
  foreach instance $::block_instances {
    if {[string first $instance/ $name] == 0} {
      return $instance
    }
  }
  return $::level
}

set flat [expr {$level eq "lyrebird_dprx"}]
set required_sections {Inputs Link Parasitics Constraints Hold {Worst paths}}
if {$corner eq "SS"} {
  lappend required_sections Setup
}
if {$flat} {
  lappend required_sections {Hold inside the lanes} {Clock arrival at port registers}
}
puts "Flat timing of $level, mode $mode, corner $corner"

# Find every input
section Inputs {
  source flow/lib/libraries.tcl
  source flow/$level/setup.tcl
  set liberty_files [cell_liberty $corner]
  foreach macro $macro_masters {
    lappend liberty_files [fakeram_liberty $macro $corner]
  }
  set netlists {}
  set spefs {}
  foreach name [concat $block_masters $level] {
    set dir [dict get $level_dirs $name]
    lappend netlists $dir/final.v
    # The kit's extraction rules are typical only, so one SPEF may serve every corner.
    if {[file exists $dir/final_$corner.spef] || ![file exists $dir/final.spef]} {
      dict set spefs $name $dir/final_$corner.spef
    } else {
      dict set spefs $name $dir/final.spef
    }
  }
  set missing 0
  foreach file [concat $liberty_files $netlists [dict values $spefs] $sdc_file] {
    if {![file exists $file]} {
      fail "$file not found"
      incr missing
    }
  }
  if {$missing > 0} {
    finish
  }
  pass "[llength $liberty_files] Liberty files, [join $netlists {, }], [join [dict values $spefs] {, }], $sdc_file"
}
if {"Inputs" ni $sections} {
  finish
}

# Read the standard cells first, so that the session works in ps and fF
section Link {
  suppress_msg 1212
  # The clocks are asynchronous, and set_max_delay bounds their crossings.
  suppress_msg 1010
  foreach file $liberty_files {
    set channel [open $file]
    if {[file extension $file] eq ".gz"} {
      zlib push gunzip $channel
    }
    set text [read $channel]
    close $channel
    # A clock gate held open by test_mode would pass no rising edge, because
    # the condition on its falling-only arc disables the default arc. Read a
    # copy without that condition, so that the gated registers stay timed.
    set pattern {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";}
    if {[regsub -all $pattern $text {\1} text] > 0} {
      set file $out_dir/liberty/[file rootname [file tail $file]]
      if {[file extension $file] ne ".lib"} {
        append file .lib
      }
      file mkdir [file dirname $file]
      set channel [open $file.$session w]
      puts -nonewline $channel $text
      close $channel
      file rename -force $file.$session $file
    }
    read_liberty $file
  }
  foreach file $netlists {
    read_verilog $file
  }
  link_design $level
  set leaves 0
  set unresolved {}
  foreach cell [get_cells -hierarchical *] {
    if {[get_property $cell is_hierarchical]} continue
    incr leaves
    if {[get_property $cell liberty_cell] in {"" NULL}} {
      lappend unresolved "[get_full_name $cell] ([get_property $cell ref_name])"
    }
  }
  set block_instances {}
  foreach block $block_masters {
    foreach cell [get_cells -quiet -filter "ref_name == $block" *] {
      lappend block_instances [get_full_name $cell]
    }
  }
  if {[llength $unresolved] > 0} {
    fail "[llength $unresolved] of $leaves leaf cells unresolved, first [lrange $unresolved 0 4]"
  } elseif {[llength $block_masters] > 0 && [llength $block_instances] == 0} {
    fail "no instance of [join $block_masters {, }] in $level"
  } elseif {[llength $block_instances] > 0} {
    pass "$leaves leaf cells, all in Liberty, in $level and its partitions [join $block_instances {, }]"
  } else {
    pass "$leaves leaf cells, all in Liberty"
  }
}

# Annotate each level's wires, each partition copy under its own path
section Parasitics {
  read_spef [dict get $spefs $level]
  foreach instance $block_instances {
    read_spef -path $instance [dict get $spefs [get_property [get_cells $instance] ref_name]]
  }
  with_output_to_variable annotation {
    report_parasitic_annotation -report_unannotated
  }
  set kind ""
  set counts {}
  set drivers {unannotated {} partial {}}
  set partial_loads 0
  foreach line [split $annotation \n] {
    if {[regexp {^Found (\d+) unannotated drivers\.$} $line -> count]} {
      set kind unannotated
      dict set counts $kind $count
    } elseif {[regexp {^Found (\d+) partially unannotated drivers\.$} $line -> count]} {
      set kind partial
      dict set counts $kind $count
    } elseif {[regexp {^ (\S.*)$} $line -> name] && $kind ne ""} {
      dict lappend drivers $kind $name
    } elseif {[regexp {^  \S} $line] && $kind eq "partial"} {
      incr partial_loads
    } elseif {[string trim $line] ne ""} {
      error "unparsed line in report_parasitic_annotation: $line"
    }
  }
  if {[dict size $counts] != 2} {
    error "report_parasitic_annotation gave no driver counts"
  }

  # An input port or output pin whose net reaches no pin has no wire to annotate
  set unloaded {}
  set unjustified {}
  foreach name [dict get $drivers unannotated] {
    set object [get_ports -quiet $name]
    if {$object eq ""} {
      set object [get_pins -quiet $name]
    }
    set loads 0
    if {$object ne ""} {
      foreach pin [get_fanout -from $object -flat -pin_levels 1] {
        if {[get_full_name $pin] ne [get_full_name $object]} {
          incr loads
        }
      }
    }
    if {$object ne "" && $loads == 0} {
      lappend unloaded $name
    } else {
      lappend unjustified $name
    }
  }
  row annotation $mode $corner [dict get $counts unannotated] [llength $unloaded] [dict get $counts partial]
  if {[llength $unloaded] > 0} {
    puts "  note: [llength $unloaded] unannotated drivers reach no pin, first [lrange $unloaded 0 4]"
  }
  if {[llength $unjustified] > 0} {
    fail "[llength $unjustified] drivers without parasitics, first [lrange $unjustified 0 4]"
  }
  if {[dict get $counts partial] > 0} {
    fail "[dict get $counts partial] drivers partly annotated ($partial_loads loads without parasitics), first [lrange [dict get $drivers partial] 0 4]"
  }
  if {[llength $unjustified] == 0 && [dict get $counts partial] == 0} {
    pass "every loaded net annotated"
  }
}

# A spare flop's clock pin, tied low by its group's tie cell
proc tied_spare_clock {pin} {
  if {![regexp {(^|/)spare_g\d+_flop\d+/CLK$} [get_full_name $pin]]} {
    return 0
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} {
    return 0
  }
  foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
    if {[string match TIELO* [get_property [get_cells -of_objects $driver] ref_name]]} {
      return 1
    }
  }
  return 0
}

# Propagate the clocks, as after the tree
section Constraints {
  set ::clock_tree_built 1
  read_sdc $sdc_file
  set ideal {}
  foreach clock [all_clocks] {
    if {![get_property $clock is_propagated]} {
      lappend ideal [get_name $clock]
    }
  }
  set unclocked {}
  set spare_flops 0
  foreach pin [all_registers -clock_pins] {
    if {[llength [get_property $pin clocks]] > 0} continue
    if {[tied_spare_clock $pin]} {
      incr spare_flops
    } else {
      lappend unclocked [get_full_name $pin]
    }
  }
  if {[llength $ideal] > 0} {
    fail "clocks [join $ideal {, }] are ideal"
  } elseif {[llength $unclocked] > 0} {
    fail "[llength $unclocked] registers reached by no clock, first [lrange $unclocked 0 4]"
  } else {
    pass "$sdc_file, clocks [join [lmap clock [all_clocks] {get_name $clock}] {, }] propagated to every register but $spare_flops spare flops, whose clock is tied low"
  }
}

# Worst path to every endpoint, worst first. The path ends are copied out at
# once, because the next search frees them.
proc endpoint_paths {delay} {
  set paths {}
  foreach path_end [find_timing_paths -path_delay $delay -group_path_count 10000000 -endpoint_path_count 1] {
    set start [get_property $path_end startpoint]
    set end [get_property $path_end endpoint]
    set clocks {}
    foreach property {startpoint_clock endpoint_clock} {
      set clock [get_property $path_end $property]
      lappend clocks [expr {$clock in {"" NULL} ? "unclocked" : [get_name $clock]}]
    }
    lappend paths [list [get_property $path_end slack] [get_full_name $start] [get_full_name $end] {*}$clocks \
      [get_property $start is_port] [get_property $end is_port]]
  }
  if {[llength $paths] == 0} {
    error "no timed path"
  }
  return [lsort -real -index 0 $paths]
}

proc report_slacks {check paths} {
  set by_clock {}
  foreach path $paths {
    lassign $path slack start end start_clock end_clock
    if {![dict exists $by_clock $end_clock $end]} {
      dict set by_clock $end_clock $end $slack
    }
  }
  puts [format "  %-10s %10s %12s %10s %10s" clock "WNS (ps)" "TNS (ps)" violating endpoints]
  foreach clock [lsort [dict keys $by_clock]] {
    set slacks [dict values [dict get $by_clock $clock]]
    set worst [tcl::mathfunc::min {*}$slacks]
    set total 0.0
    set violating 0
    foreach slack $slacks {
      if {$slack < 0} {
        set total [expr {$total + $slack}]
        incr violating
      }
    }
    puts [format "  %-10s %10s %12s %10d %10d" $clock [ps $worst] [ps $total] $violating [llength $slacks]]
    row timing $::mode $::corner $check $clock [ps $worst] [ps $total] $violating [llength $slacks]
    set message "$check on $clock: WNS [ps $worst] ps, TNS [ps $total] ps, $violating endpoints"
    if {$violating > 0 && $::flat} {
      fail $message
    } elseif {$violating > 0} {
      # A partition timed alone is only the reference for the flat run.
      puts "  note: $message"
    }
  }
}

set checks {}
if {$corner eq "SS"} {
  section Setup {
    set setup_paths [endpoint_paths max]
    report_slacks setup $setup_paths
    lappend checks setup $setup_paths
  }
}
section Hold {
  set hold_paths [endpoint_paths min]
  report_slacks hold $hold_paths
  lappend checks hold $hold_paths
}

proc path_line {path} {
  lassign $path slack start end start_clock end_clock
  set where [partition $start]
  if {[partition $end] ne $where} {
    append where " to [partition $end]"
  }
  return [format "%9s  %s -> %s (%s to %s, %s)" [ps $slack] $start $end $start_clock $end_clock $where]
}

# List the worst paths, and the worst that cross a partition's edge
section {Worst paths} {
  foreach {check paths} $checks {
    puts "  $check, worst 5"
    foreach path [lrange $paths 0 4] {
      puts "  [path_line $path]"
    }
    if {[llength $block_instances] == 0} continue
    set crossing {}
    foreach path $paths {
      if {[partition [lindex $path 1]] ne [partition [lindex $path 2]]} {
        lappend crossing $path
      }
    }
    puts "  $check, worst 5 of [llength $crossing] crossing a partition edge"
    foreach path [lrange $crossing 0 4] {
      puts "  [path_line $path]"
    }
    if {[llength $crossing] > 0} {
      lassign [lindex $crossing 0] slack start end start_clock end_clock start_is_port end_is_port
      row crossing $mode $corner $check [llength $crossing] [ps $slack]
      # A register path starts at its output pin, which report_checks takes only as a through point.
      if {$start_is_port} {
        set from [list -from [get_ports $start]]
      } else {
        set from [list -through [get_pins $start]]
      }
      report_checks -path_delay [dict get {setup max hold min} $check] {*}$from \
        -to [expr {$end_is_port ? [get_ports $end] : [get_pins $end]}] -fields {slew cap fanout} -digits 1
    }
  }
}

# Worst hold of the register paths inside each partition copy; alone, inside the level
set lane_mode [expr {$mode eq "shift" ? "shift" : "func"}]
if {$flat} {
  section {Hold inside the lanes} {
    set alone_file $out_dir/dprx_lane_${corner}_$lane_mode.rows
    if {![file exists $alone_file]} {
      error "$alone_file not found; time the lane alone first"
    }
    set alone ""
    set channel [open $alone_file]
    foreach line [split [read $channel] \n] {
      if {[lindex $line 0] eq "internal_hold"} {
        set alone [lindex $line 3]
      }
    }
    close $channel
    if {![string is double -strict $alone]} {
      error "$alone_file holds no internal hold slack"
    }
    foreach instance $block_instances {
      set worst($instance) ""
    }
    foreach path $hold_paths {
      set where [partition [lindex $path 1]]
      if {$where eq $level || $where ne [partition [lindex $path 2]]} continue
      if {$worst($where) eq ""} {
        set worst($where) [lindex $path 0]
      }
    }
    puts [format "  %-8s %14s %14s %12s" lane "flat (ps)" "alone (ps)" "flat - alone"]
    foreach instance $block_instances {
      if {$worst($instance) eq ""} {
        error "no hold path inside $instance"
      }
      set difference [expr {$worst($instance) - $alone}]
      puts [format "  %-8s %14s %14s %12s" $instance [ps $worst($instance)] [ps $alone] [ps $difference]]
      row lane_hold $mode $corner $instance [ps $worst($instance)] [ps $alone] [ps $difference]
    }
  }
} else {
  foreach path $hold_paths {
    lassign $path slack start end start_clock end_clock start_is_port end_is_port
    if {!$start_is_port && !$end_is_port} {
      row internal_hold $mode $corner [ps $slack]
      puts "  worst hold from register to register: [path_line $path]"
      break
    }
  }
}

# Clock arrival at the registers that capture from an input or launch to an output
if {$flat} {
  section {Clock arrival at port registers} {
    set port_pins {}
    foreach path_end [find_timing_paths -from [all_inputs -no_clocks] -path_delay max \
        -group_path_count 10000000 -endpoint_path_count 1] {
      set pin [get_property $path_end endpoint_clock_pin]
      if {$pin ni {"" NULL}} {
        dict set port_pins [get_full_name $pin] $pin
      }
    }
    set clock_pins {}
    foreach pin [all_registers -clock_pins] {
      dict set clock_pins [get_full_name $pin] 1
    }
    set outputs [lmap path_end [find_timing_paths -to [all_outputs] -path_delay max \
      -group_path_count 10000000 -endpoint_path_count 1] {get_full_name [get_property $path_end endpoint]}]
    foreach output $outputs {
      foreach pin [get_fanin -to [get_ports $output] -startpoints_only -flat] {
        if {[dict exists $clock_pins [get_full_name $pin]]} {
          dict set port_pins [get_full_name $pin] $pin
        }
      }
    }
    if {[dict size $port_pins] == 0} {
      error "no register on a port path"
    }

    # Take each register's arrival midway between early and late, as the port budgets do
    set arrivals {}
    dict for {name pin} $port_pins {
      set clocks [get_property $pin clocks]
      if {[llength $clocks] != 1} {
        error "$name is clocked by [llength $clocks] clocks"
      }
      set early [get_property $pin arrival_min_rise]
      set late [get_property $pin arrival_max_rise]
      dict lappend arrivals [get_name [lindex $clocks 0]] [list $early $late [expr {($early + $late) / 2}] $name]
    }
    puts [format "  %-10s %9s %9s %9s %9s %9s %11s %11s" clock registers "min (ps)" "max (ps)" "mean (ps)" \
      "skew (ps)" "clock mean" "off mean"]
    foreach clock [lsort [dict keys $arrivals]] {
      set entries [dict get $arrivals $clock]
      set middles [lmap entry $entries {lindex $entry 2}]
      set mean [expr {[tcl::mathop::+ {*}$middles] / [llength $middles]}]
      set clock_mean [mean_clock_arrival $clock]
      set off 0.0
      foreach middle $middles {
        set off [expr {max($off, abs($middle - $clock_mean))}]
      }
      set values [list [llength $entries] \
        [ps [tcl::mathfunc::min {*}[lmap entry $entries {lindex $entry 0}]]] \
        [ps [tcl::mathfunc::max {*}[lmap entry $entries {lindex $entry 1}]]] \
        [ps $mean] [ps [expr {[tcl::mathfunc::max {*}$middles] - [tcl::mathfunc::min {*}$middles]}]] \
        [ps $clock_mean] [ps $off]]
      puts [format "  %-10s %9s %9s %9s %9s %9s %11s %11s" $clock {*}$values]
      row arrival $mode $corner $clock {*}$values
    }
  }
}

finish
