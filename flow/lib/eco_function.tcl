# Functional ECO on the released top

source flow/lib/common.tcl

set ::clock_tree_built 1
read_db $::env(ECO_START)
source $::env(ECO_PLAN)
set block [ord::get_db_block]
set db [ord::get_db]
file mkdir $build_dir/reports

# Find a database instance by its netlist name, whose brackets the
# database escapes
proc find_instance {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$::block findInst [string map {[ \\[ ] \\]} $name]]
  }
  return $inst
}

proc instance_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {from to} {
  return [expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}]
}

# Record every start cell with its place, to lock them and count moves
set start_cells {}
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment

# Take out the fill, which the final stage puts back around the new cells
set fill_removed 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match FILLER* $master] || [string match DECAP* $master]} {
    odb::dbInst_destroy $inst
    incr fill_removed
  }
}
puts "ECO: $fill_removed fill cells removed"
global_route -start_incremental

# Create the new registers as scan flops
set new_insts {}
set new_flops {}
foreach entry $eco_new_flops {
  lassign $entry name master clock_port
  if {[find_instance $name] ne "NULL"} {
    error "register $name is already in the released database"
  }
  set master_object [$db findMaster $master]
  if {$master_object eq "NULL"} {
    error "no master $master"
  }
  # Escape the brackets as the released netlist's names are
  set inst [odb::dbInst_create $block $master_object [string map {[ \\[ ] \\]} $name]]
  lappend new_insts $inst
  lappend new_flops [list $inst $clock_port]
}

# Map each leaf of the cones to its net in the database. An input port
# that drives only its port buffer is taken after the buffer.
set net_map {}
set touched_nets {}
foreach entry $eco_leaves {
  lassign $entry eco_net kind name pin
  if {$kind eq "port"} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      error "no port $name"
    }
    set net [$bterm getNet]
    set loads [$net getITerms]
    if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
      set net [[[lindex $loads 0] getInst] findITerm Y]
      set net [$net getNet]
    }
  } else {
    set inst [find_instance $name]
    if {$inst eq "NULL"} {
      error "no instance $name for leaf $eco_net"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "no pin $pin on $name"
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block $eco_net]
      $iterm connect $net
    }
  }
  dict set net_map $eco_net $net
  dict set touched_nets [$net getName] $net
}

proc eco_net {name} {
  global net_map block touched_nets
  if {![dict exists $net_map $name]} {
    set net [odb::dbNet_create $block $name]
    if {$net eq "NULL"} {
      error "net $name already exists"
    }
    dict set net_map $name $net
    dict set touched_nets $name $net
  }
  return [dict get $net_map $name]
}

# Tie a constant input with a cell of its own
set tie_count 0
proc tie_net {value} {
  global db block tie_high_cell tie_low_cell tie_count new_insts
  lassign [expr {$value eq "const_1" ? $tie_high_cell : $tie_low_cell}] master pin
  set inst [odb::dbInst_create $block [$db findMaster $master] eco_tie_[incr tie_count]]
  lappend new_insts $inst
  set net [odb::dbNet_create $block eco_tie_net_$tie_count]
  [$inst findITerm $pin] connect $net
  return $net
}

# Create the gates of the cones
foreach entry $eco_cells {
  lassign $entry name master pins source
  set master_object [$db findMaster $master]
  if {$master_object eq "NULL"} {
    error "no master $master"
  }
  set inst [odb::dbInst_create $block $master_object $name]
  if {$inst eq "NULL"} {
    error "instance $name already exists"
  }
  lappend new_insts $inst
  foreach {pin net_name} $pins {
    if {[string match const_* $net_name]} {
      set net [tie_net $net_name]
    } else {
      set net [eco_net $net_name]
    }
    [$inst findITerm $pin] connect $net
  }
}

# Join the cones to the register pins, keeping the nets that the changed
# registers leave to the sweep
set cut_nets {}
set changed_registers 0
foreach entry $eco_endpoints {
  lassign $entry name pin net_name
  set inst [find_instance $name]
  if {$inst eq "NULL"} {
    error "no register $name"
  }
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $iterm disconnect
    lappend cut_nets $old
    incr changed_registers
  }
  if {[string match const_* $net_name]} {
    set net [tie_net $net_name]
  } else {
    set net [eco_net $net_name]
  }
  $iterm connect $net
}
puts "ECO: [llength $eco_new_flops] new registers, $changed_registers changed registers, [llength $eco_cells] gates taken"

# Remove the cells that no load needs any more, back from the cut nets
proc net_has_loads {net} {
  if {[llength [$net getBTerms]] > 0} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return 1
    }
  }
  return 0
}

set removed_cells {}
set queue $cut_nets
while {[llength $queue] > 0} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  if {[net_has_loads $net]} continue
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    }
  }
  foreach inst $drivers {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match SDF* [$master getName]] ||
        [string match DFF* [$master getName]] || [string match ICG* [$master getName]]} {
      error "the sweep reached register or macro [$inst getName]"
    }
    set used 0
    set inputs {}
    foreach iterm [$inst getITerms] {
      set other [$iterm getNet]
      if {$other eq "NULL" || [$other getSigType] in {POWER GROUND}} continue
      if {[$iterm isOutputSignal] && [net_has_loads $other]} {
        set used 1
      }
      if {[$iterm isInputSignal]} {
        lappend inputs $other
      }
    }
    if {$used} continue
    lappend removed_cells [list [$inst getName] [[$inst getMaster] getName]]
    foreach iterm [$inst getITerms] {
      set other [$iterm getNet]
      if {$other ne "NULL" && [$other getSigType] ni {POWER GROUND}} {
        dict set touched_nets [$other getName] $other
      }
    }
    odb::dbInst_destroy $inst
    lappend queue {*}$inputs
  }
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    dict unset touched_nets [$net getName]
    odb::dbNet_destroy $net
  }
}
foreach entry [lsort -unique $removed_cells] {
  puts "ECO: removed [lindex $entry 0] ([lindex $entry 1])"
}
puts "ECO: [llength $removed_cells] cells left without a load removed"

# Place each new cell at the mean of the placed pins that it meets, in
# rounds, since a gate may meet only other new gates
set unplaced $new_insts
for {set round 1} {[llength $unplaced] > 0 && $round <= 50} {incr round} {
  set left {}
  foreach inst $unplaced {
    set points {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
      foreach other [$net getITerms] {
        set peer [$other getInst]
        if {$peer eq $inst || [$peer getPlacementStatus] eq "NONE" || [$peer getPlacementStatus] eq "UNPLACED"} continue
        lappend points [instance_center $peer]
      }
      foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      }
    }
    if {[llength $points] == 0} {
      lappend left $inst
      continue
    }
    set x 0
    set y 0
    foreach point $points {
      incr x [lindex $point 0]
      incr y [lindex $point 1]
    }
    $inst setLocation [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]
    $inst setPlacementStatus PLACED
  }
  set unplaced $left
}
if {[llength $unplaced] > 0} {
  error "[llength $unplaced] new cells meet no placed pin"
}

# Legalize the new cells with every start cell locked
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
set moved 0
foreach inst $locked {
  if {[$inst getLocation] ne [lindex [dict get $start_cells [$inst getName]] 1]} {
    incr moved
  }
}
if {$moved > 0} {
  error "legalization moved $moved start cells"
}

# List the leaf nets of each clock tree, each with its driver's place
proc tree_leaves {port_name} {
  set bterm [$::block findBTerm $port_name]
  if {$bterm eq "NULL"} {
    error "no clock port $port_name"
  }
  set leaves {}
  set queue [list [$bterm getNet]]
  set seen {}
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    set flops 0
    set driver ""
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[$iterm isOutputSignal]} {
        set driver $inst
        continue
      }
      if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        incr flops
      } elseif {[string match BUF* $master] || [string match CLKBUF* $master] || [string match INV* $master]} {
        set out [[$inst findITerm Y] getNet]
        if {$out ne "NULL"} {
          lappend queue $out
        }
      }
    }
    if {$flops > 0 && $driver ne ""} {
      lappend leaves [list $net [instance_center $driver] $flops]
    }
  }
  return $leaves
}

# Clock each new register from the nearest leaf buffer of its tree
set clock_leaves {}
foreach entry $new_flops {
  lassign $entry inst clock_port
  if {![dict exists $clock_leaves $clock_port]} {
    dict set clock_leaves $clock_port [tree_leaves $clock_port]
  }
  set here [instance_center $inst]
  set best ""
  foreach leaf [dict get $clock_leaves $clock_port] {
    set span [distance $here [lindex $leaf 1]]
    if {$best eq "" || $span < [lindex $best 1]} {
      set best [list [lindex $leaf 0] $span]
    }
  }
  if {$best eq ""} {
    error "no leaf of the $clock_port tree"
  }
  lassign $best net span
  [$inst findITerm CLK] connect $net
  dict set touched_nets [$net getName] $net
  puts [format "ECO: %s clocked from %s, %.1f um from its buffer" [$inst getName] [$net getName] \
    [ord::dbu_to_microns $span]]
}

# Stitch each new register into the scan chain of its clock, ahead of the
# nearest flop of that chain, and give it that flop's scan enable
proc domain_flops {leaves} {
  set flops {}
  foreach leaf $leaves {
    foreach iterm [[lindex $leaf 0] getITerms] {
      set inst [$iterm getInst]
      if {[string match SDFH* [[$inst getMaster] getName]] && [[$inst findITerm SI] getNet] ne "NULL"} {
        lappend flops $inst
      }
    }
  }
  return $flops
}

set chain_added {}
foreach entry $new_flops {
  lassign $entry inst clock_port
  set here [instance_center $inst]
  set best ""
  foreach flop [domain_flops [dict get $clock_leaves $clock_port]] {
    if {$flop eq $inst} continue
    set span [distance $here [instance_center $flop]]
    if {$best eq "" || $span < [lindex $best 1]} {
      set best [list $flop $span]
    }
  }
  if {$best eq ""} {
    error "no scan flop on the $clock_port tree"
  }
  set next [lindex $best 0]
  set scan_in [[$next findITerm SI] getNet]
  [$next findITerm SI] disconnect
  [$inst findITerm SI] connect $scan_in
  set scan_out [[$inst findITerm QN] getNet]
  if {$scan_out eq "NULL"} {
    set scan_out [odb::dbNet_create $block eco_scan_[$inst getId]]
    [$inst findITerm QN] connect $scan_out
  }
  [$next findITerm SI] connect $scan_out
  set enable [[$next findITerm SE] getNet]
  [$inst findITerm SE] connect $enable
  foreach net [list $scan_in $scan_out $enable] {
    dict set touched_nets [$net getName] $net
  }
  dict incr chain_added $clock_port
  puts "ECO: [$inst getName] stitched ahead of [$next getName]"
}

# Record the chains with their new lengths
set channel [open $::env(ECO_CHAINS_IN)]
set chains [split [string trim [read $channel]] "\n"]
close $channel
set channel [open $build_dir/scan_chains.txt w]
dict for {clock_port count} $chain_added {
  set found 0
  foreach line $chains {
    if {[lindex $line 3] eq $clock_port} {
      incr found
    }
  }
  if {$found != 1} {
    error "$found chains of $clock_port in $::env(ECO_CHAINS_IN), expected one"
  }
}
foreach line $chains {
  lassign $line scan_in scan_out length clock_port
  if {[dict exists $chain_added $clock_port]} {
    incr length [dict get $chain_added $clock_port]
  }
  puts $channel [list $scan_in $scan_out $length $clock_port]
}
close $channel
global_connect

# Route the touched nets again, and only those
foreach net [dict values $touched_nets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -allow_congestion \
  -congestion_report_file $build_dir/reports/congestion_eco_function.rpt
check_placement -verbose
set channel [open $build_dir/reports/eco_function.txt w]
puts $channel "new_cells [llength $new_insts]"
puts $channel "removed_cells [llength $removed_cells]"
puts $channel "fill_removed $fill_removed"
puts $channel "nets_routed [dict size $touched_nets]"
close $channel
puts "ECO: [llength $new_insts] cells added, [llength $removed_cells] removed, [dict size $touched_nets] nets to route"

for {set attempt 1} {1} {incr attempt} {
  set command [list detailed_route \
    -output_drc $build_dir/reports/eco_function_drc.rpt \
    -droute_end_iter $route_iterations \
    -verbose 1]
  set failed [catch {tee -variable route_log $command} message]
  if {!$failed} {
    break
  }
  set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $route_log]
  if {[llength $pins] == 0 || $attempt == 3} {
    error $message
  }
  foreach {line pin_name} $pins {
    set split [string last / $pin_name]
    set inst [$block findInst [string range $pin_name 0 [expr {$split - 1}]]]
    set net [[$inst findITerm [string range $pin_name [expr {$split + 1}] end]] getNet]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    puts "ECO: $pin_name has no access point, [$net getName] routed again"
  }
}
check_antennas -report_file $build_dir/reports/eco_function_antennas.rpt
if {![design_is_routed]} {
  save_stage routed-failed
  error "unrouted nets remain after the ECO"
}
save_stage routed
