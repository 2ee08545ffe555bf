# Clock arrival and slew by group

source flow/lib/common.tcl

set stage $::env(CLOCK_STAGE)
set corner [expr {[info exists ::env(CLOCK_CORNER)] ? $::env(CLOCK_CORNER) : "TT"}]
set out_file $::env(CLOCK_OUT)

if {![file readable $build_dir/$stage.odb]} {
  puts "FAIL: $build_dir/$stage.odb not found"
  exit 1
}

# Load the stage in the main mode at one corner
set ::clock_tree_built 1
read_db $build_dir/$stage.odb
read_timing_views $corner
read_constraints $::env(SDC_FILE)
set_parasitic_rules
source flow/$level/clock.tcl
if {$stage eq "final"} {
  if {![file readable $build_dir/final.spef]} {
    puts "FAIL: $build_dir/final.spef not found"
    exit 1
  }
  read_spef $build_dir/final.spef
  set wires "extracted"
} elseif {$stage in {global_route routed}} {
  estimate_parasitics -global_routing
  set wires "global routes"
} else {
  estimate_parasitics -placement
  set wires "placement estimate"
}
sta::worst_slack_cmd max

proc pin_slew {pin} {
  set worst 0.0
  foreach edge {rise fall} {
    set slew [get_property $pin slew_max_$edge]
    if {![string is double -strict $slew]} {
      error "no slew at [get_full_name $pin]"
    }
    if {$slew > $worst} {
      set worst $slew
    }
  }
  return $worst
}

# Name the branch of each clock pin by the gate or root above it
proc branch_of {pin} {
  set net [get_nets -of_objects $pin]
  while {1} {
    set driver [lindex [get_pins -quiet -of_objects $net -filter "direction == output"] 0]
    if {$driver eq ""} {
      return "ungated"
    }
    set cell [get_cells -of_objects $driver]
    set master [get_property $cell ref_name]
    if {[string match ICG* $master]} {
      return [get_full_name $cell]
    }
    if {[string match *_ungated [get_full_name $cell]]} {
      return "ungated"
    }
    set input [lindex [get_pins -quiet -of_objects $cell -filter "direction == input"] 0]
    if {$input eq ""} {
      return "ungated"
    }
    set net [get_nets -of_objects $input]
  }
}

proc summary {values} {
  set sorted [lsort -real $values]
  set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
  return [format "%5d pins, arrival %6.1f to %6.1f ps, mean %6.1f ps" [llength $values] [lindex $sorted 0] \
    [lindex $sorted end] $mean]
}

set lines [list "stage $stage ($wires), corner $corner"]
set failures 0
set worst_slew 0.0
set worst_slew_pin ""
foreach clock {link_clk pix_clk ahb_hclk} {
  set pins [all_registers -clock $clock -clock_pins]
  if {[llength $pins] == 0} {
    lappend lines "fault no register of $clock"
    incr failures
    continue
  }

  # Group the register clock pins
  set groups {}
  set all {}
  set arrivals {}
  foreach pin $pins {
    set arrival [clock_arrival $pin]
    if {$arrival eq ""} continue
    set name [get_full_name $pin]
    dict set arrivals $name $arrival
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match fakeram* $master]} {
      set group "SRAM clock pins"
    } elseif {$master eq "dprx_lane"} {
      set group "lane clock pins"
    } else {
      set group "registers, [branch_of $pin]"
      lappend all $arrival
    }
    dict lappend groups $group $arrival
    set slew [pin_slew $pin]
    if {$slew > $worst_slew} {
      set worst_slew $slew
      set worst_slew_pin $name
    }
  }
  if {[llength $all] == 0} {
    lappend lines "fault no arrival at a register of $clock"
    incr failures
    continue
  }
  set mean [expr {[tcl::mathop::+ {*}$all] / double([llength $all])}]
  lappend lines [format "%-9s registers %s" $clock [summary $all]]
  foreach group [lsort [dict keys $groups]] {
    lappend lines [format "%-9s   %-48s %s" $clock $group [summary [dict get $groups $group]]]
  }

  # Registers at the clock's ports, by their distance from the mean
  set port_pins {}
  foreach port [all_outputs] {
    foreach start [get_fanin -to $port -startpoints_only -flat] {
      set cell [get_cells -quiet -of_objects $start]
      if {$cell eq ""} continue
      set clock_pin [get_pins -quiet [get_full_name $cell]/CLK]
      if {$clock_pin ne "" && [dict exists $arrivals [get_full_name $clock_pin]]} {
        dict set port_pins [get_full_name $clock_pin] 1
      }
    }
  }
  if {[dict size $port_pins] > 0} {
    set apart [lmap name [dict keys $port_pins] {expr {abs([dict get $arrivals $name] - $mean)}}]
    set offsets [lmap name [dict keys $port_pins] {expr {[dict get $arrivals $name] - $mean}}]
    lappend lines [format "%-9s   %-48s %5d pins, %6.1f to %6.1f ps from the mean, at most %.1f ps" $clock \
      "output port registers" [dict size $port_pins] [tcl::mathfunc::min {*}$offsets] \
      [tcl::mathfunc::max {*}$offsets] [tcl::mathfunc::max {*}$apart]]
  }
}
lappend lines [format "worst clock pin slew %.1f ps at %s" $worst_slew $worst_slew_pin]

# List the slowest clock pins with the buffer that drives them
set slews {}
foreach pin [all_registers -clock_pins] {
  lappend slews [list [get_full_name $pin] [pin_slew $pin]]
}
foreach entry [lrange [lsort -real -decreasing -index 1 $slews] 0 9] {
  lassign $entry name slew
  set net [get_nets -of_objects [get_pins $name]]
  set driver [get_full_name [lindex [get_pins -of_objects $net -filter "direction == output"] 0]]
  lappend lines [format "  slew %5.1f ps  %-56s driven by %s" $slew $name $driver]
}

set channel [open $out_file w]
foreach line $lines {
  puts $line
  puts $channel $line
}
puts $channel "verdict [expr {$failures > 0 ? "FAIL" : "PASS"}]"
close $channel
exit [expr {$failures > 0}]
