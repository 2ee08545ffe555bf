# Clock tree stage

source flow/lib/common.tcl
source flow/lib/reports.tcl

load_stage placed {SS FF}
source flow/$level/clock.tcl
set_dont_use $dont_use_cells
estimate_parasitics -placement

set block [ord::get_db_block]
set db [ord::get_db]

# Clock input of a macro or hardened block, by the clock port that feeds it
proc macro_clock_pins {} {
  set found {}
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$iterm isInputSignal]} continue
      set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
      if {$pin eq "" || ![get_property $pin is_clock]} continue
      set clocks [get_property $pin clocks]
      if {[llength $clocks] != 1} {
        error "[get_full_name $pin] is clocked by [llength $clocks] clocks"
      }
      lappend found [list $iterm $net [get_name [lindex $clocks 0]]]
    }
  }
  return $found
}

# Take the macros and lanes off their clock nets, so that the tree builder
# balances the registers alone. Each is hung back on its own branch below
# with a lead of its own.
set hung_pins [macro_clock_pins]

# Hold back the port registers too
# Sign-off holds them within 5% of the period of their clock's mean arrival
# (43.5 ps at the fast grade). Left to the tree builder, the pixel port's
# registers took the clock from the line buffer's latest leaves, up to 47.8 ps
# after the mean, so each is joined on that mean like an SRAM on its lead.
set port_registers 0
if {![info exists port_register_ports]} {
  set port_register_ports {}
}
foreach port [get_ports -quiet $port_register_ports] {
  foreach start [get_fanin -to $port -startpoints_only -flat] {
    set cell [get_cells -quiet -of_objects $start]
    if {$cell eq ""} continue
    set inst [sta::sta_to_db_inst $cell]
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "port register [$inst getName] of [get_full_name $port] has no clock pin"
    }
    if {[lsearch -exact [lmap entry $hung_pins {lindex $entry 0}] $iterm] >= 0} continue
    set clocks [get_property [get_pins [get_full_name $cell]/CLK] clocks]
    if {[llength $clocks] != 1} {
      error "[get_full_name $cell] is clocked by [llength $clocks] clocks"
    }
    lappend hung_pins [list $iterm [$iterm getNet] [get_name [lindex $clocks 0]]]
    incr port_registers
  }
}
if {[llength $port_register_ports] > 0 && $port_registers == 0} {
  error "no register drives [join $port_register_ports {, }]"
}

foreach entry $hung_pins {
  [lindex $entry 0] disconnect
}
puts "Clock tree: [llength $hung_pins] clock pins held back, $port_registers of them port registers"

proc iterm_location {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc is_buffer {inst} {
  return [string match BUF* [[$inst getMaster] getName]]
}

# A buffer at a point, driving a new clock net
proc clock_buffer {name master point} {
  set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
  set site [ord::microns_to_dbu 0.054]
  lassign $point x y
  $inst setLocation [expr {($x / $site) * $site}] $y
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $::block ${name}_clk]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  return $inst
}

# Lay out each gated clock's first levels by hand. The port drives a trunk,
# a BUFx12 every step, to the centroid of the clock's sinks. The last trunk
# buffer drives the clock gates and a root buffer for the ungated registers,
# so that every branch starts at the same level and arrival. The tree builder
# then builds each branch below its root, and moves each gate to the root of
# its branch with the wire to it buffered.
set clock_buffers [lmap size $clock_buffer_sizes {format "BUFx%s_ASAP7_75t_%s" $size [lindex $vt_flavors 0]}]
set trunk_master [lindex $clock_buffers end]
set site [ord::microns_to_dbu 0.054]
set tree_roots {}
set branch_roots {}
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  set port [$block findBTerm [get_name [lindex [get_property $clock sources] 0]]]
  if {$port eq "NULL"} continue
  set root [$port getNet]
  set gates {}
  set ungated {}
  foreach iterm [$root getITerms] {
    if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      lappend gates [$iterm getInst]
    } else {
      lappend ungated $iterm
    }
  }
  if {[llength $gates] == 0} {
    lappend tree_roots [$root getName]
    continue
  }

  # Find the centroid of every sink below the port
  set sinks $ungated
  foreach gate $gates {
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
      if {![$iterm isOutputSignal]} {
        lappend sinks $iterm
      }
    }
  }
  set x 0
  set y 0
  foreach iterm $sinks {
    lassign [iterm_location $iterm] sink_x sink_y
    incr x $sink_x
    incr y $sink_y
  }
  set center [list [expr {$x / [llength $sinks] / $site * $site}] [expr {$y / [llength $sinks]}]]

  # Place the gates there, with a root buffer for the ungated registers
  foreach gate $gates {
    $gate setLocation {*}$center
    lappend branch_roots $clock_name [$gate findITerm GCLK]
    lappend tree_roots [[[$gate findITerm GCLK] getNet] getName]
  }
  set ungated_root [clock_buffer ${clock_name}_ungated $trunk_master $center]
  foreach iterm $ungated {
    $iterm disconnect
    $iterm connect [[$ungated_root findITerm Y] getNet]
  }
  lappend branch_roots $clock_name [$ungated_root findITerm Y]
  lappend tree_roots [[[$ungated_root findITerm Y] getNet] getName]

  # Run the trunk from just inside the port to the gates
  set box [$port getBBox]
  set core [$block getCoreArea]
  set margin [ord::microns_to_dbu 2]
  set start [list \
    [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin] + $margin), [$core xMax] - $margin)}] \
    [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin] + $margin), [$core yMax] - $margin)}]]
  set length [expr {abs([lindex $center 0] - [lindex $start 0]) + abs([lindex $center 1] - [lindex $start 1])}]
  set steps [expr {max(1, int(ceil(double($length) / [ord::microns_to_dbu $clock_trunk_step_um])))}]
  set loads [concat [lmap gate $gates {$gate findITerm CLK}] [list [$ungated_root findITerm A]]]
  for {set index $steps} {$index >= 0} {incr index -1} {
    set fraction [expr {double($index) / $steps}]
    set point [list \
      [expr {int([lindex $start 0] + $fraction * ([lindex $center 0] - [lindex $start 0]))}] \
      [expr {int([lindex $start 1] + $fraction * ([lindex $center 1] - [lindex $start 1]))}]]
    set trunk [clock_buffer ${clock_name}_trunk_$index $trunk_master $point]
    foreach load $loads {
      $load disconnect
      $load connect [[$trunk findITerm Y] getNet]
    }
    set loads [list [$trunk findITerm A]]
  }
  [lindex $loads 0] connect $root
  puts [format "Clock tree: %s's %d gates and ungated root at (%.1f, %.1f) um, %d trunk buffers over %.1f um" \
    $clock_name [llength $gates] [ord::dbu_to_microns [lindex $center 0]] [ord::dbu_to_microns [lindex $center 1]] \
    [expr {$steps + 1}] [ord::dbu_to_microns $length]]
}

# Build the trees on the register sinks. The long clock wires are buffered
# inside the tree builder, ahead of any balancing: buffered after it, the
# 110 um root wire of pix_clk took a buffer and 36 fF of wire on the clock
# gates' branch only, which then reached the line buffer's registers about
# 115 ps after the registers that feed them. With a hand-laid trunk, the tree
# builder gets the branch nets alone, or it buffers the trunk again.
set tree_options {}
if {[llength $branch_roots] > 0} {
  lappend tree_options -clk_nets $tree_roots
}
clock_tree_synthesis {*}$tree_options \
  -buf_list $clock_buffers \
  -root_buf [lindex $clock_buffers end] \
  -sink_clustering_enable \
  -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter \
  -apply_ndr none \
  -dont_use_dummy_load \
  -repair_clock_nets

# Leaf buffers below a tree net
proc leaves_below {net} {
  set leaves {}
  set queue [list $net]
  while {[llength $queue] > 0} {
    set queue [lassign $queue current]
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal] || ![is_buffer [$iterm getInst]]} continue
      set output [[[$iterm getInst] findITerm Y] getNet]
      if {$output eq "NULL"} continue
      set inner 0
      foreach load [$output getITerms] {
        if {![$load isOutputSignal] && [is_buffer [$load getInst]]} {
          set inner 1
        }
      }
      if {$inner} {
        lappend queue $output
      } else {
        lappend leaves [$iterm getInst]
      }
    }
  }
  return $leaves
}

proc nearest_leaf {leaves iterm} {
  lassign [iterm_location $iterm] x y
  set best ""
  foreach leaf $leaves {
    lassign [$leaf getLocation] leaf_x leaf_y
    set apart [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $apart < $best_apart} {
      set best $leaf
      set best_apart $apart
    }
  }
  return $best
}

# Move registers off the inner nets of the tree. The tree builder can hang a
# lone register on a trunk net (u_line_buffer.bank_we[10] in r09, with a
# slew of 88 ps at the typical corner against 60 ps), where it sees the
# trunk's slew and an early arrival. Each joins the nearest leaf below.
set moved_registers 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set registers {}
  set buffers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[is_buffer $inst]} {
      incr buffers
    } elseif {[[$iterm getMTerm] getName] eq "CLK" && ![string match ICG* [[$inst getMaster] getName]]} {
      lappend registers $iterm
    }
  }
  if {$buffers == 0 || [llength $registers] == 0} continue
  set leaves [leaves_below $net]
  if {[llength $leaves] == 0} continue
  foreach iterm $registers {
    set leaf [nearest_leaf $leaves $iterm]
    $iterm disconnect
    $iterm connect [[$leaf findITerm Y] getNet]
    puts "Clock tree: [[$iterm getInst] getName] moved from [$net getName] to [[[$leaf findITerm Y] getNet] getName]"
    incr moved_registers
  }
}
puts "Clock tree: $moved_registers registers moved off inner tree nets"

# Hang the registers of a cloned branch root back on their own branch. The
# tree builder clones a root whose sinks lie apart and feeds the clone from
# the trunk without a tree (the pixel reset synchronizer came 245 ps ahead
# of its branch so). Each such register joins the nearest leaf of the
# branch, and the clone and any buffer left without a load are removed.
set removed 0
foreach {clock root} $branch_roots {
  set root_name [[$root getInst] getName]
  set leaves [leaves_below [$root getNet]]
  foreach inst [$block getInsts] {
    if {![string match clone_*_$root_name [$inst getName]]} continue
    set output [[$inst findITerm [[$root getMTerm] getName]] getNet]
    foreach iterm [$output getITerms] {
      if {[$iterm isOutputSignal]} continue
      set leaf [nearest_leaf $leaves $iterm]
      $iterm disconnect
      $iterm connect [[$leaf findITerm Y] getNet]
      puts "Clock tree: [[$iterm getInst] getName] moved from [$inst getName] to [[[$leaf findITerm Y] getNet] getName]"
    }
    set input NULL
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
        set input [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    incr removed
    while {$input ne "NULL" && [llength [$input getITerms]] == 1} {
      set driver [[lindex [$input getITerms] 0] getInst]
      if {![is_buffer $driver]} break
      set next [[$driver findITerm A] getNet]
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $input
      incr removed
      set input $next
    }
  }
}
if {[llength $branch_roots] > 0} {
  puts "Clock tree: $removed cloned roots and idle buffers removed"
}

# Give far sinks a leaf buffer of their own. The tree builder can hang
# registers on a leaf over 100 um away (tracker_clk's leaf 23 in r08b
# reached two BIST registers 104 um from its buffer, with a 113 ps slew at
# the typical corner against 60 ps), or across a macro column (pix_clk's
# leaf 53 in r10 stood in the channel east of bank 8 and reached the bank's
# observe registers west of it over 86 um of M5 and M6, at 69.8 ps at the
# typical corner). The far sinks on each side of the buffer get a copy of it
# beside them, fed from the leaf buffer's own input net, and a buffer whose
# sinks all stand on one far side is moved to them instead. The join stage
# legalizes them.
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
proc across_macro {from_x from_y to_x to_y} {
  foreach box $::macro_boxes {
    lassign $box x0 y0 x1 y1
    if {$x0 > min($from_x, $to_x) && $x1 < max($from_x, $to_x)
        && $y1 > min($from_y, $to_y) && $y0 < max($from_y, $to_y)} {
      return 1
    }
  }
  return 0
}
set leaf_reach [ord::microns_to_dbu $clock_leaf_reach_um]
set split_leaves 0
set moved_leaves 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver ""
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } else {
      lappend sinks $iterm
    }
  }
  if {$driver eq ""} continue
  set buffer [$driver getInst]
  set keep_buffer 0
  if {![string match clkbuf_leaf_* [$buffer getName]]} {
    # In the top, a buffer of a small tree's last level also drives
    # registers, and gets the same treatment for those. r16's raster tree
    # hung pix_de, pix_hsync and pix_vsync, beside the pixel pins, on
    # clkbuf_4_5_0_raster_clk 112 um away, at 114.8 ps of clock slew.
    if {[llength $block_masters] == 0 || ![string match clkbuf_* [$buffer getName]]} continue
    set registers {}
    foreach iterm $sinks {
      set master_name [[[$iterm getInst] getMaster] getName]
      if {[string match *DFF* $master_name] || [string match SDF* $master_name]} {
        lappend registers $iterm
      }
    }
    if {[llength $registers] < [llength $sinks]} {
      set sinks $registers
      set keep_buffer 1
    }
  }
  lassign [$buffer getLocation] buffer_x buffer_y
  set sides {}
  foreach iterm $sinks {
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {abs($x - $buffer_x) + abs($y - $buffer_y) > $leaf_reach
        || [across_macro $buffer_x $buffer_y $x $y]} {
      dict lappend sides [expr {$x > $buffer_x ? "east" : "west"}] [list $x $y $iterm]
    }
  }
  dict for {side far} $sides {
    set x 0
    set y 0
    foreach point $far {
      incr x [lindex $point 0]
      incr y [lindex $point 1]
    }
    set site [ord::microns_to_dbu 0.054]
    set center_x [expr {($x / [llength $far] / $site) * $site}]
    set center_y [expr {$y / [llength $far]}]
    if {!$keep_buffer && [dict size $sides] == 1 && [llength $far] == [llength $sinks]} {
      $buffer setLocation $center_x $center_y
      puts "Clock tree: [$buffer getName] moved to its [llength $far] sinks"
      incr moved_leaves
      continue
    }
    set name [$buffer getName]_far_$side
    set copy [odb::dbInst_create $block [$buffer getMaster] $name]
    $copy setLocation $center_x $center_y
    $copy setPlacementStatus PLACED
    set copy_net [odb::dbNet_create $block ${name}_net]
    $copy_net setSigType CLOCK
    [$copy findITerm Y] connect $copy_net
    [$copy findITerm A] connect [[$buffer findITerm A] getNet]
    foreach point $far {
      set iterm [lindex $point 2]
      $iterm disconnect
      $iterm connect $copy_net
    }
    puts "Clock tree: [llength $far] sinks of [$net getName] moved to $name"
    incr split_leaves
  }
}
puts "Clock tree: $split_leaves leaf buffers copied beside their far sinks, $moved_leaves moved to them"

# Register clock pins of a branch, by walking its buffers from the root net
proc branch_registers {net} {
  set registers {}
  set queue [list $net]
  while {[llength $queue] > 0} {
    set queue [lassign $queue current]
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[is_buffer $inst]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend queue $output
        }
      } else {
        lappend registers "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  return $registers
}

# Mean clock arrival at a branch's registers, in ps at the slow corner
proc branch_latency {root} {
  set total 0.0
  set count 0
  foreach name [branch_registers [$root getNet]] {
    set arrival [clock_arrival [sta_pin $name]]
    if {$arrival eq ""} continue
    set total [expr {$total + $arrival}]
    incr count
  }
  return [expr {$total / $count}]
}

proc root_name {root} {
  return "[[$root getInst] getName]/[[$root getMTerm] getName]"
}

# A delay buffer between a branch root and its tree
proc insert_delay {root master name} {
  set branch [$root getNet]
  set delay [clock_buffer $name $master [iterm_location $root]]
  set between [[$delay findITerm Y] getNet]
  [$delay findITerm Y] disconnect
  $root disconnect
  $root connect $between
  [$delay findITerm A] connect $between
  [$delay findITerm Y] connect $branch
}

proc remove_delay {root} {
  set between [$root getNet]
  foreach iterm [$between getITerms] {
    if {![$iterm isOutputSignal]} {
      set delay [$iterm getInst]
    }
  }
  set branch [[$delay findITerm Y] getNet]
  odb::dbInst_destroy $delay
  odb::dbNet_destroy $between
  $root connect $branch
}

# Balance the branches of each gated clock. The slowest branch sets the
# clock's latency, and every other branch gets delay buffers at its root,
# between the gate and its tree. The first count comes from the delay of one
# buffer, and then one buffer is added or taken at a time until the branch
# is within the tolerance, or the nearer of the two counts around the
# target is kept.
if {[llength $branch_roots] > 0} {
  # Give every gate a BUFx12 of its own ahead of its tree, so that a pin
  # that the join stage hangs on the branch's net loads the buffer, not the
  # gate. Then legalize the tree, since the trunk's end can fall on a macro.
  # Legalize again after every change below, because the delay buffers are
  # stacked at their root and the measure must see their wires.
  set delay_buffers 0
  foreach {clock root} $branch_roots {
    if {[string match ICG* [[[$root getInst] getMaster] getName]]} {
      insert_delay $root $trunk_master ${clock}_branch_delay_$delay_buffers
      incr delay_buffers
    }
  }
  detailed_placement
  estimate_parasitics -placement
  set delay_master [lindex $clock_buffers 0]
  set targets {}
  set latencies {}
  set counts {}
  foreach {clock root} $branch_roots {
    dict set latencies $root [branch_latency $root]
    dict set counts $root 0
    if {![dict exists $targets $clock] || [dict get $latencies $root] > [dict get $targets $clock]} {
      dict set targets $clock [dict get $latencies $root]
    }
  }
  set done {}
  set last {}
  set previous {}
  for {set round 1} {$round <= $clock_balance_rounds} {incr round} {
    set changed {}
    foreach {clock root} $branch_roots {
      if {[dict exists $done $root]} continue
      set short [expr {[dict get $targets $clock] - [dict get $latencies $root]}]
      puts [format "Clock balance round %d: %-40s %2d delay buffers, %6.1f ps, %5.1f ps short of %6.1f ps" \
        $round [root_name $root] [dict get $counts $root] [dict get $latencies $root] $short [dict get $targets $clock]]
      if {abs($short) <= $clock_balance_tolerance_ps} {
        dict set done $root 1
        continue
      }
      if {[dict get $counts $root] == 0} {
        set change [expr {max(1, int(round($short / $clock_delay_step_ps)))}]
      } elseif {[dict get $last $root] * $short < 0} {
        dict set done $root 1
        if {abs($short) <= abs([dict get $previous $root])} continue
        set change [expr {$short > 0 ? 1 : -1}]
      } else {
        set change [expr {$short > 0 ? 1 : -1}]
      }
      set change [expr {max($change, -[dict get $counts $root])}]
      for {set index 0} {$index < $change} {incr index} {
        insert_delay $root $delay_master ${clock}_branch_delay_$delay_buffers
        incr delay_buffers
      }
      for {set index 0} {$index < -$change} {incr index} {
        remove_delay $root
      }
      dict incr counts $root $change
      dict set last $root $change
      dict set previous $root $short
      lappend changed $root
    }
    if {[llength $changed] == 0} break
    detailed_placement
    estimate_parasitics -placement
    foreach root $changed {
      dict set latencies $root [branch_latency $root]
    }
  }

  # Trim each branch by the size of the delay buffer next to its root, since
  # a whole buffer is a step of about 25 ps. Every size is tried on all
  # branches at once, and each branch keeps the one nearest its target.
  set trims {}
  foreach {clock root} $branch_roots {
    if {[dict get $counts $root] == 0} continue
    foreach iterm [[$root getNet] getITerms] {
      if {![$iterm isOutputSignal]} {
        dict set trims $root [list [$iterm getInst] [[[$iterm getInst] getMaster] getName] [dict get $latencies $root]]
      }
    }
  }
  foreach size $clock_trim_sizes {
    if {[dict size $trims] == 0} break
    set master [$db findMaster [format "BUFx%s_ASAP7_75t_%s" $size [lindex $vt_flavors 0]]]
    dict for {root entry} $trims {
      [lindex $entry 0] swapMaster $master
    }
    detailed_placement
    estimate_parasitics -placement
    foreach {clock root} $branch_roots {
      if {![dict exists $trims $root]} continue
      set latency [branch_latency $root]
      lassign [dict get $trims $root] inst best best_latency
      if {abs($latency - [dict get $targets $clock]) < abs($best_latency - [dict get $targets $clock])} {
        dict set trims $root [list $inst [$master getName] $latency]
      }
    }
  }
  dict for {root entry} $trims {
    lassign $entry inst best best_latency
    $inst swapMaster [$db findMaster $best]
    dict set latencies $root $best_latency
  }
  detailed_placement
  foreach {clock root} $branch_roots {
    puts [format "Clock balance: %-40s %2d delay buffers, %6.1f ps against %6.1f ps" \
      [root_name $root] [dict get $counts $root] [dict get $latencies $root] [dict get $targets $clock]]
  }
}

# Drive the leaves with sinks over 40 um away from the largest tree buffer.
# In r12 two BUFx8 leaves of the top with sinks 58 um away gave the worst
# clock slew, 58.4 ps at the typical corner against 60 ps. Each keeps its
# place and its sinks, so that the balanced tree and its routes stay as
# they are. The lane's tree is left alone, so that its views stay the ones
# that the top is placed against.
if {[llength $block_masters] > 0} {
  set upsize_reach [ord::microns_to_dbu 40]
  set largest [$db findMaster [lindex $clock_buffers end]]
  set upsized 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver ""
    set far 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match clkbuf_leaf_* [$driver getName]]} continue
    if {[$driver getMaster] eq $largest} continue
    lassign [$driver getLocation] buffer_x buffer_y
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      lassign [iterm_location $iterm] x y
      set far [expr {max($far, abs($x - $buffer_x) + abs($y - $buffer_y))}]
    }
    if {$far > $upsize_reach} {
      puts [format "Clock tree: %s from %s to %s, sinks %.1f um away" [$driver getName] \
        [[$driver getMaster] getName] [$largest getName] [ord::dbu_to_microns $far]]
      $driver swapMaster $largest
      incr upsized
    }
  }
  puts "Clock tree: $upsized leaf buffers upsized"
  detailed_placement
}

# Keep the tree and the list of held-back pins for the join stage
set channel [open $build_dir/clock_joins.txt w]
foreach entry $hung_pins {
  lassign $entry iterm net clock
  puts $channel [list [[$iterm getInst] getName] [[$iterm getMTerm] getName] [$net getName] $clock]
}
close $channel
save_stage cts_tree
