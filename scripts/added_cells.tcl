# Cells added by the flow, by group

source flow/lib/common.tcl
source flow/lib/reports.tcl

set stage $::env(ADDED_STAGE)
set out_file $::env(ADDED_OUT)
set failures {}

proc fail {message} {
  lappend ::failures $message
  puts "FAIL: $message"
}

# Load the stage with every sign-off mode at the fast corner
if {![file readable $build_dir/$stage.odb]} {
  puts "FAIL: $build_dir/$stage.odb not found"
  exit 1
}
set ::clock_tree_built 1
load_stage_modes $stage {FF}
source flow/$level/clock.tcl
set routed [expr {$stage in {global_route routed routed_eco final}}]
if {$stage in {routed_eco final} && [file readable $build_dir/$stage.spef]} {
  read_spef $build_dir/$stage.spef
} elseif {$routed} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}
read_mode_constraints
sta::set_cmd_scene [sta::find_scene func_FF]

set block [ord::get_db_block]

# Name the kind of each flow-added cell as the cell count does
proc cell_kind {inst} {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[string match TIE* $master]} {
    return tie
  }
  foreach {kind pattern} {
    hold {^(hold|block_hold_eco_)}
    clock {^(clkbuf|clkload|clone|cts)|^(pix_clk|link_clk|ahb_hclk)_|_(leaf_\d+|driver|channel_\d+)$}
    port {^(input\d|output\d|port)}
    repair {^(place\d|load_slew|wire\d|rebuffer|split\d|max_length|max_cap|delay\d|slew_eco_)}
  } {
    if {[regexp $pattern $name]} {
      return $kind
    }
  }
  return ""
}

proc is_added_buffer {inst} {
  return [expr {[cell_kind $inst] in {hold port repair}
    && [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]}]
}

proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Walk up through added buffers to the net's first driver
proc first_driver {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName]]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return [list none ""]
    }
    set inst [$driver getInst]
    if {![is_added_buffer $inst]} {
      return [list $inst [[$driver getMTerm] getName]]
    }
    set net [input_net $inst]
  }
  return [list none ""]
}

# Walk down through added buffers to the net's last loads
proc last_loads {net} {
  set loads {}
  set queue [list $net]
  while {[llength $queue] > 0} {
    set queue [lassign $queue current]
    foreach bterm [$current getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend loads [list port [$bterm getName]]
      }
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[is_added_buffer $inst]} {
        set next [output_net $inst]
        if {$next ne "NULL"} {
          lappend queue $next
        }
      } else {
        lappend loads [list $inst [[$iterm getMTerm] getName]]
      }
    }
  }
  return $loads
}

proc master_of {inst} {
  if {$inst in {port none}} {
    return $inst
  }
  return [[$inst getMaster] getName]
}

proc is_scan_pin {pin} {
  return [expr {$pin in {SI SE} || [string match scan_* $pin]}]
}

# Group a hold buffer by the path that it delays
proc hold_group {driver loads} {
  lassign $driver source pin
  set kinds {}
  foreach load $loads {
    lassign $load inst name
    lappend kinds [master_of $inst]
    if {[is_scan_pin $name]} {
      return "scan joins"
    }
  }
  if {[is_scan_pin $pin]} {
    return "scan joins"
  }
  set source_master [master_of $source]
  if {$source eq "port"} {
    if {[string match phy_* $pin] && "dprx_lane" in $kinds} {
      return "PHY inputs into the lanes"
    }
    return "other inputs"
  }
  if {$source_master eq "dprx_lane"} {
    return "lane to top"
  }
  if {[string match fakeram* $source_master]} {
    return "SRAM outputs"
  }
  if {"dprx_lane" in $kinds} {
    return "top to lane"
  }
  foreach kind $kinds {
    if {[string match fakeram* $kind]} {
      return "into SRAMs"
    }
  }
  return "inside the top"
}

# Class the net that a repair buffer serves
proc repair_class {driver loads} {
  lassign $driver source pin
  set source_master [master_of $source]
  if {[string match fakeram* $source_master]} {
    return "SRAM read data"
  }
  set sram_pins {}
  set lane 0
  set scan 0
  foreach load $loads {
    lassign $load inst name
    set master [master_of $inst]
    if {[string match fakeram* $master]} {
      lappend sram_pins $name
    } elseif {$master eq "dprx_lane"} {
      set lane 1
    }
    if {[is_scan_pin $name]} {
      incr scan
    }
  }
  if {$scan > 0 && $scan * 2 >= [llength $loads]} {
    return "scan"
  }
  if {[llength $sram_pins] > 0} {
    if {[lsearch -regexp $sram_pins {^(wd_in|w_mask_in)}] >= 0} {
      return "SRAM write data"
    }
    return "SRAM address and controls"
  }
  if {$source_master eq "dprx_lane" || $lane} {
    return "lane ports"
  }
  if {$source eq "port"} {
    return "other ports"
  }
  if {[llength $loads] >= 32} {
    return "high fanout (32 or more loads)"
  }
  return "other logic"
}

# Count every added cell, and group the hold and repair buffers
set kinds {}
set hold_groups {}
set repair_groups {}
set repair_names {}
foreach inst [$block getInsts] {
  set kind [cell_kind $inst]
  if {$kind eq ""} continue
  dict incr kinds $kind
  if {$kind ni {hold repair}} continue
  set driver [first_driver [input_net $inst]]
  set loads [last_loads [output_net $inst]]
  if {[llength $loads] == 0} {
    fail "[$inst getName] drives nothing"
    continue
  }
  if {$kind eq "hold"} {
    dict lappend hold_groups [hold_group $driver $loads] [list $inst $loads]
  } else {
    dict lappend repair_groups [repair_class $driver $loads] $inst
    regexp {^([a-z_]+)} [$inst getName] -> prefix
    dict incr repair_names $prefix
  }
}

set lines [list "stage $stage" "level $level"]
foreach kind {hold clock port repair tie} {
  set count [expr {[dict exists $kinds $kind] ? [dict get $kinds $kind] : 0}]
  lappend lines [format "added %-8s %6d" $kind $count]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Launching clock of a hold path and its earliest arrival at the launching
# register's clock pin, in ps from the clock edge. The path end's
# source_clk_latency leaves out a propagated tree's delay and reads zero, so
# read the arrival from the clock pin's own paths.
proc launch_clock {path_end} {
  set start [[$path_end path] start_path]
  set start_pin [$start pin]
  if {![regexp {^\S+ (\S+) \S+ (\S+) ([v^]) } [$start tag] -> scene clock mark]} {
    error "launch of [get_full_name [$path_end pin]] has no clock: [$start tag]"
  }
  if {[get_property $start_pin is_port]} {
    return [list $clock port]
  }

  # Find the clock pin that carries the launching edge
  set cell [get_cells -of_objects $start_pin]
  set edge [expr {$mark eq "^" ? "rise" : "fall"}]
  set edge_time [[sta::find_clock $clock] time $edge]
  set earliest ""
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    foreach vertex [$pin vertices] {
      foreach transition {rise fall} {
        set paths [$vertex path_iterator $transition min]
        while {[$paths has_next]} {
          set path [$paths next]
          set tag [$path tag]
          lassign [split $tag] -> tag_scene -> tag_clock tag_mark
          if {$tag_scene ne $scene || $tag_clock ne $clock || $tag_mark ne $mark
              || [string first "(clock prop)" $tag] < 0} continue
          set arrival [sta::time_sta_ui [expr {[$path arrival] - $edge_time}]]
          if {$earliest eq "" || $arrival < $earliest} {
            set earliest $arrival
          }
        }
        $paths finish
      }
    }
  }
  if {$earliest eq ""} {
    error "no $clock arrival at a clock pin of [get_full_name $cell] in $scene"
  }
  return [list $clock $earliest]
}

# Read each hold group's clock skew on its worst hold path at the fast corner
sta::worst_slack_cmd min
dict for {group members} $hold_groups {
  set endpoints {}
  foreach member $members {
    foreach load [lindex $member 1] {
      lassign $load inst pin
      if {$inst eq "port"} {
        set name $pin
      } else {
        set name "[$inst getName]/$pin"
      }
      dict set endpoints $name 1
    }
  }
  puts "Timing hold group \"$group\": [dict size $endpoints] endpoints"
  set skews {}
  set launches {}
  set launch_clocks {}
  set port_launches 0
  set captures {}
  set slacks {}
  foreach name [dict keys $endpoints] {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      set pin [get_ports -quiet $name]
    }
    if {$pin eq ""} {
      fail "endpoint $name not found"
      continue
    }
    set ends [find_timing_paths -path_delay min -to $pin -group_path_count 1]
    if {[llength $ends] == 0} continue
    set path_end [lindex $ends 0]
    if {[$path_end is_unconstrained]} continue
    if {[catch {launch_clock $path_end} launch_result]} {
      fail $launch_result
      continue
    }
    lassign $launch_result clock arrival
    dict set launch_clocks $clock 1
    if {$arrival eq "port"} {
      incr port_launches
    } else {
      lappend launches $arrival
    }
    lappend skews [expr {[$path_end clk_skew] * 1e12}]
    lappend captures [expr {[$path_end target_clk_delay] * 1e12}]
    lappend slacks [expr {[$path_end slack] * 1e12}]
  }
  if {[llength $skews] == 0} {
    lappend lines [format "hold %-28s %5d buffers %5d endpoints, none timed" "\"$group\"" [llength $members] [dict size $endpoints]]
    continue
  }
  set sorted [lsort -real $skews]
  set launch "  none"
  if {[llength $launches] > 0} {
    set launch [format "%6.1f" [mean $launches]]
  }
  set sources [join [lsort [dict keys $launch_clocks]] ","]
  if {$port_launches > 0} {
    append sources " and $port_launches from ports"
  }
  lappend lines [format "hold %-28s %5d buffers %5d endpoints, launch clock %s ps (%s), capture clock %6.1f ps, skew %6.1f ps (%.1f to %.1f), worst hold slack %6.1f ps" \
    "\"$group\"" [llength $members] [dict size $endpoints] $launch $sources [mean $captures] [mean $skews] \
    [lindex $sorted 0] [lindex $sorted end] [lindex [lsort -real $slacks] 0]]
}
dict for {group members} $repair_groups {
  lappend lines [format "repair %-32s %5d buffers" "\"$group\"" [llength $members]]
}
dict for {prefix count} $repair_names {
  lappend lines [format "repair-name %-20s %5d" $prefix $count]
}

set channel [open $out_file w]
foreach line $lines {
  puts $line
  puts $channel $line
}
foreach message $failures {
  puts $channel "fault $message"
}
puts $channel "verdict [expr {[llength $failures] > 0 ? "FAIL" : "PASS"}]"
close $channel
exit [expr {[llength $failures] > 0}]
