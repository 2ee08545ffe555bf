# Spare cell check

set level $::env(LEVEL)
set database $::env(CHECK_DB)
set plan_file $::env(SPARE_PLAN)
source flow/lib/libraries.tcl
source flow/$level/setup.tcl
source flow/lib/spare_plan.tcl
set failures {}

proc fail {message} {
  lappend ::failures $message
  puts "  FAIL: $message"
}

proc pass {message} {
  puts "  ok: $message"
}

proc finish {} {
  if {[llength $::failures] > 0} {
    puts "FAIL: [llength $::failures] spare cell faults in $::database"
    exit 1
  }
  if {[dict size $::used] > 0} {
    puts "PASS: $::database holds every planned spare in place, [dict size $::used] used as the ECO lists and every other one tied and unloaded"
  } else {
    puts "PASS: $::database holds every planned spare, tied, unloaded and in place"
  }
  exit 0
}

foreach file [list $database $plan_file] {
  if {![file exists $file]} {
    puts "FAIL: $file not found"
    exit 1
  }
}

# Read the plan
puts "Plan $plan_file"
set plan {}
set channel [open $plan_file]
while {[gets $channel line] >= 0} {
  if {[string match "#*" $line] || [string trim $line] eq ""} continue
  if {[llength $line] != 6 || ![string is integer -strict [lindex $line 3]] ||
      ![string is integer -strict [lindex $line 4]]} {
    puts "FAIL: unreadable plan line '$line'"
    exit 1
  }
  lappend plan $line
}
close $channel
if {[llength $plan] == 0} {
  puts "FAIL: the plan lists no spare"
  exit 1
}

# Read the spares that a metal-only ECO used, each with its output pin,
# net and load pins
set used {}
if {[info exists ::env(SPARES_USED)]} {
  if {![file exists $::env(SPARES_USED)]} {
    puts "FAIL: $::env(SPARES_USED) not found"
    exit 1
  }
  set channel [open $::env(SPARES_USED)]
  while {[gets $channel line] >= 0} {
    if {[string match "#*" $line] || [string trim $line] eq ""} continue
    if {[llength $line] < 4} {
      puts "FAIL: unreadable line '$line' in $::env(SPARES_USED)"
      exit 1
    }
    dict set used [lindex $line 0] [lrange $line 1 end]
  }
  close $channel
  if {[dict size $used] == 0} {
    puts "FAIL: $::env(SPARES_USED) lists no spare"
    exit 1
  }
}

read_db $database
set block [ord::get_db_block]

# Find each planned spare where the plan put it, tied and unloaded
puts "Spares"
set group_kinds {}
set group_boxes {}
set complete_groups {}
set misses {}
foreach entry $plan {
  lassign $entry name master group x y orient
  set inst [$block findInst $name]
  set kind [spare_kind $master]
  if {$inst eq "NULL"} {
    lappend misses "$name is missing"
    continue
  }
  set faults {}
  if {[[$inst getMaster] getName] ne $master} {
    lappend faults "is a [[$inst getMaster] getName], planned $master"
  }
  lassign [$inst getLocation] at_x at_y
  if {$at_x != $x || $at_y != $y || [$inst getOrient] ne $orient} {
    lappend faults "moved to ($at_x, $at_y) [$inst getOrient] from ($x, $y) $orient"
  }
  if {[$inst getPlacementStatus] ni {LOCKED FIRM}} {
    lappend faults "is [$inst getPlacementStatus], not locked"
  }
  if {![$inst isDoNotTouch]} {
    lappend faults "has no dont_touch"
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set pin [[$iterm getMTerm] getName]
    set net [$iterm getNet]
    if {$kind eq "tie"} {
      if {![$iterm isOutputSignal]} continue
      if {$net eq "NULL"} {
        lappend faults "drives no net"
        continue
      }
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && ![string match ${group}_* [[$load getInst] getName]]} {
          lappend faults "also drives [[$load getInst] getName]/[[$load getMTerm] getName]"
        }
      }
      if {[llength [$net getBTerms]] > 0} {
        lappend faults "drives a port"
      }
    } elseif {[$iterm isInputSignal]} {
      set driver ""
      if {$net ne "NULL"} {
        foreach other [$net getITerms] {
          if {[$other isOutputSignal]} {
            set driver [$other getInst]
          }
        }
      }
      if {$driver eq "" || [$driver getName] ne "${group}_tie"} {
        lappend faults "$pin is not tied by ${group}_tie"
      }
    } elseif {[dict exists $used $name] && [lindex [dict get $used $name] 0] eq $pin} {
      lassign [dict get $used $name] used_pin used_net
      set wanted [lsort [lrange [dict get $used $name] 2 end]]
      if {$net eq "NULL" || [$net getName] ne $used_net} {
        lappend faults "$pin is not on $used_net"
        continue
      }
      set found {}
      foreach load [$net getITerms] {
        if {[$load isInputSignal]} {
          lappend found [[$load getInst] getName]/[[$load getMTerm] getName]
        }
      }
      if {[lsort $found] ne $wanted || [llength [$net getBTerms]] > 0} {
        lappend faults "$pin drives [lsort $found], the ECO lists $wanted"
      } else {
        pass "$name used: $pin drives $used_net to [join $wanted {, }]"
      }
    } elseif {[$iterm isOutputSignal] && $net ne "NULL"} {
      set loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
      if {$loads > 0} {
        lappend faults "$pin drives $loads pins"
      }
    }
  }
  if {[llength $faults] > 0} {
    lappend misses "$name [join $faults {, }]"
    continue
  }
  dict lappend group_kinds $group $kind
  set box [$inst getBBox]
  if {[dict exists $group_boxes $group]} {
    lassign [dict get $group_boxes $group] left bottom right top
  } else {
    lassign {Inf Inf -Inf -Inf} left bottom right top
  }
  dict set group_boxes $group [list [expr {min($left, [$box xMin])}] [expr {min($bottom, [$box yMin])}] \
    [expr {max($right, [$box xMax])}] [expr {max($top, [$box yMax])}]]
}
foreach spare [dict keys $used] {
  if {[lsearch -index 0 $plan $spare] < 0} {
    lappend misses "$spare is used by the ECO but not in the plan"
  }
}
foreach miss $misses {
  fail $miss
}

# Count the spares by kind and group against the mix
set wanted {tie 1}
dict for {master count} $spare_mix {
  dict incr wanted [spare_kind $master] $count
}
set kinds [dict keys $wanted]
puts [format "  %-10s %s" group [join [lmap kind $kinds {format %5s $kind}] ""]]
set totals {}
set groups [lsort -unique [lmap entry $plan {lindex $entry 2}]]
foreach group $groups {
  set counts {}
  foreach kind [expr {[dict exists $group_kinds $group] ? [dict get $group_kinds $group] : {}}] {
    dict incr counts $kind
    dict incr totals $kind
  }
  set row {}
  set complete 1
  foreach kind $kinds {
    set count [expr {[dict exists $counts $kind] ? [dict get $counts $kind] : 0}]
    lappend row [format %5d $count]
    if {$count != [dict get $wanted $kind]} {
      set complete 0
    }
  }
  lassign [dict get $group_boxes $group] left bottom
  puts [format "  %-10s %s  at (%.1f, %.1f)%s" $group [join $row ""] [ord::dbu_to_microns $left] \
    [ord::dbu_to_microns $bottom] [expr {$complete ? "" : "  incomplete"}]]
  if {$complete} {
    lappend complete_groups $group
  } else {
    fail "$group is not complete"
  }
}
puts [format "  %-10s %s" total [join [lmap kind $kinds {format %5d [expr {[dict exists $totals $kind] ? [dict get $totals $kind] : 0}]}] ""]]

# Share of the level's placed standard cells, counted as the target check
# counts them (ties and the spares' ties in, taps, fillers and decaps out),
# within 1 to 2 %
set cells 0
set spares 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL} ||
      [string match ENDCAP* [$master getType]]} continue
  incr cells
  if {[regexp {^spare_g\d+_} [$inst getName]] && ![string match TIE* [$master getName]]} {
    incr spares
  }
}
set share [expr {100.0 * $spares / $cells}]
set line [format "%d spare cells in %d groups, %.2f %% of %d placed standard cells" \
  $spares [llength $complete_groups] $share $cells]
if {$share < 1.0 || $share > 2.0} {
  fail "$line, outside 1 to 2 %"
} else {
  pass $line
}

# Distance from each register to the nearest complete group, centre to
# centre along the axes, against the bar
puts "Distance"
set bar [spare_setting spare_distance_bar_um]
set centres {}
foreach group $complete_groups {
  lassign [dict get $group_boxes $group] left bottom right top
  lappend centres [list $group [ord::dbu_to_microns [expr {($left + $right) / 2}]] \
    [ord::dbu_to_microns [expr {($bottom + $top) / 2}]]]
}
set worst -1.0
set registers 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(SDFH|DFF)} $master] || [string match spare_g* [$inst getName]]} continue
  incr registers
  set box [$inst getBBox]
  set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  set nearest Inf
  set nearest_group ""
  foreach centre $centres {
    lassign $centre group group_x group_y
    set distance [expr {abs($group_x - $x) + abs($group_y - $y)}]
    if {$distance < $nearest} {
      set nearest $distance
      set nearest_group $group
    }
  }
  if {$nearest > $worst} {
    set worst $nearest
    set worst_register [$inst getName]
    set worst_group $nearest_group
  }
}
if {$registers == 0 || [llength $centres] == 0} {
  fail "no register or no complete group to measure"
} else {
  set line [format "largest distance from a register to the nearest complete group %.1f um (%s to %s), bar %.1f um, over %d registers" \
    $worst $worst_register $worst_group $bar $registers]
  if {$worst > $bar} {
    fail $line
  } else {
    pass $line
  }
}
finish
