# Spare cells

source flow/lib/common.tcl
source flow/lib/reports.tcl
source flow/lib/spare_plan.tcl

load_stage global_place SS
source flow/$level/clock.tcl
set block [ord::get_db_block]
set db [ord::get_db]

# Weigh the logic by 5 um bins of the global placement
set bin_um 5.0
set weights {}
set register_bins {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [string match TAPCELL* [$master getName]]} continue
  lassign [center_um [$inst getBBox]] x y
  set key [list [expr {int($x / $bin_um)}] [expr {int($y / $bin_um)}]]
  dict incr weights $key [$master getWidth]
  if {[regexp {^(SDFH|DFF)} [$master getName]]} {
    dict set register_bins $key [list [expr {([lindex $key 0] + 0.5) * $bin_um}] [expr {([lindex $key 1] + 0.5) * $bin_um}]]
  }
}
set bins {}
dict for {key weight} $weights {
  lassign $key column row
  lappend bins [list [expr {($column + 0.5) * $bin_um}] [expr {($row + 0.5) * $bin_um}] $weight]
}
set bins [lsort -real -decreasing -index 2 [lsort -real -index 0 [lsort -real -index 1 $bins]]]
puts "Logic in [llength $bins] bins of $bin_um um"

# Seed the groups at the heaviest bin, then each at the bin that is heaviest
# for its distance from the seeds so far
set groups [spare_setting spare_groups]
set seeds [list [lrange [lindex $bins 0] 0 1]]
while {[llength $seeds] < $groups} {
  set best ""
  set best_score -1
  foreach bin $bins {
    lassign $bin x y weight
    set nearest [nearest_distance $x $y $seeds]
    set score [expr {$weight * $nearest * $nearest}]
    if {$score > $best_score} {
      set best_score $score
      set best [list $x $y]
    }
  }
  lappend seeds $best
}

# Move each group to the centre of the logic nearest to it, then move the
# lightest group onto the registers farthest from every group while they
# lie beyond the aim, and keep it there. The passes end with every group
# held, and the placement whose farthest register is nearest is kept.
set aim [expr {[spare_setting spare_distance_bar_um] - 10.0}]
set pinned {}
set best_farthest Inf
for {set pass 0} {$pass <= $groups} {incr pass} {
  lassign [settle_groups $seeds $pinned $bins] seeds loads
  set farthest 0.0
  foreach point [dict values $register_bins] {
    lassign $point x y
    set distance [nearest_manhattan $x $y $seeds]
    if {$distance > $farthest} {
      set farthest $distance
      set far_bin [list $x $y]
    }
  }
  puts [format "Pass %d: registers at most %.1f um from a group centre" $pass $farthest]
  if {$farthest < $best_farthest} {
    set best_farthest $farthest
    set best_seeds $seeds
  }
  if {$farthest <= $aim || [llength $pinned] == $groups} break
  set lightest -1
  set index 0
  foreach load $loads {
    if {$index ni $pinned && ($lightest < 0 || $load < [lindex $loads $lightest])} {
      set lightest $index
    }
    incr index
  }
  lset seeds $lightest $far_bin
  lappend pinned $lightest
}
set seeds $best_seeds
puts [format "Kept the placement with registers at most %.1f um from a group centre" $best_farthest]

# Areas a group must keep out of: macros and blocks with their lower-metal
# blockages and a margin, the keep-out and other placement blockages, and
# fixed cells
set margin [ord::microns_to_dbu [spare_setting spare_macro_margin_um]]
set obstacles {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  if {[$master isBlock]} {
    lappend obstacles [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
      [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
  } elseif {[$inst isFixed]} {
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Lay out one group in a row: the tie cell first, then the mix, a site apart
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set group_masters [list [lindex $tie_low_cell 0]]
dict for {master count} [spare_setting spare_mix] {
  for {set copy 0} {$copy < $count} {incr copy} {
    lappend group_masters $master
  }
}
set group_width 0
foreach master $group_masters {
  incr group_width [expr {[[$db findMaster $master] getWidth] + $site_width}]
}
puts "One group: [llength $group_masters] cells over [format %.3f [ord::dbu_to_microns $group_width]] um"

# Place each group at the free stretch of row nearest to its centre
set plan {}
set index 0
foreach seed [lsort -real -index 0 [lsort -real -index 1 $seeds]] {
  lassign $seed x y
  set place [free_row_place [ord::microns_to_dbu $x] [ord::microns_to_dbu $y] $group_width $obstacles]
  if {$place eq ""} {
    error [format "no free row for spare group %d near (%.1f, %.1f)" $index $x $y]
  }
  lassign $place row left
  set name [format spare_g%02d $index]
  set bottom [[$row getBBox] yMin]
  set orient [$row getOrient]
  set tie_net [odb::dbNet_create $block ${name}_tie_lo]
  set cursor $left
  set counts {}
  foreach master_name $group_masters {
    set master [$db findMaster $master_name]
    set kind [spare_kind $master_name]
    if {$kind eq "tie"} {
      set inst_name ${name}_tie
    } else {
      dict incr counts $kind
      set inst_name ${name}_${kind}[dict get $counts $kind]
    }
    set inst [odb::dbInst_create $block $master $inst_name]
    $inst setOrient $orient
    $inst setLocation $cursor $bottom
    $inst setPlacementStatus LOCKED
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type in {POWER GROUND}} continue
      if {$kind eq "tie" && [$iterm isOutputSignal]} {
        $iterm connect $tie_net
      } elseif {$kind ne "tie" && [$iterm isInputSignal]} {
        $iterm connect $tie_net
      }
    }
    lappend plan [list $inst_name $master_name $name $cursor $bottom $orient]
    set cursor [expr {$cursor + [$master getWidth] + $site_width}]
  }
  lappend obstacles [list [expr {$left - $margin}] [expr {$bottom - $margin}] \
    [expr {$cursor + $margin}] [expr {[[$row getBBox] yMax] + $margin}]]
  puts [format "%s at (%.3f, %.3f) for centre (%.1f, %.1f)" $name \
    [ord::dbu_to_microns $left] [ord::dbu_to_microns $bottom] $x $y]
  incr index
}
global_connect

# Keep repair, resizing and buffering off the spares and their ties
foreach entry $plan {
  set inst [$block findInst [lindex $entry 0]]
  $inst setDoNotTouch 1
}
foreach net [$block getNets] {
  if {[string match spare_g*_tie_lo [$net getName]]} {
    $net setDoNotTouch 1
  }
}

# Write the plan for the spare check
set channel [open $build_dir/spares_plan.txt w]
puts $channel "# instance master group x_dbu y_dbu orient"
foreach entry $plan {
  puts $channel $entry
}
close $channel
puts "Placed [llength $plan] cells in $index groups, plan in $build_dir/spares_plan.txt"

check_supply_connections
save_stage spares
