# Metal-only ECO: reconnections

source flow/lib/common.tcl
source $::env(ECO_PLAN)

read_db $::env(ECO_START)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
  return [format %.2f [expr {double($value) / $::dbu}]]
}

proc pin_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Layers and length of a net's present wires
proc wire_layers {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set layers {}
  set iterator [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set shape_path [odb::dbWirePathShape]
  $iterator begin $wire
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $shape_path]} {
      set shape [$shape_path cget -shape]
      if {[$shape isVia]} {
        foreach box [[$shape getTechVia] getBoxes] {
          dict incr layers [[$box getTechLayer] getName] 0
        }
      } else {
        dict incr layers [[$shape getTechLayer] getName] [$shape getLength]
      }
    }
  }
  return $layers
}

# Spare inverters whose input is tied low, so that each gives a constant one
set ones {}
foreach inst [$block getInsts] {
  if {![is_spare $inst] || ![string match INVx* [[$inst getMaster] getName]]} continue
  set output [$inst findITerm Y]
  if {[$output getNet] ne "NULL" && [llength [[$output getNet] getITerms]] > 1} continue
  set input_net [[$inst findITerm A] getNet]
  if {$input_net eq "NULL"} continue
  set tied 0
  foreach iterm [$input_net getITerms] {
    if {[$iterm isOutputSignal] && [string match TIELO* [[[$iterm getInst] getMaster] getName]]} {
      set tied 1
    }
  }
  if {$tied} {
    lappend ones $inst
  }
}
puts "[llength $ones] spare inverters give a constant one"
if {[llength $ones] == 0} {
  error "no spare inverter with a tied input"
}

# Find each planned gate pin and the nearest constant one
set uses {}
foreach reconnect $eco_reconnects {
  lassign $reconnect flag gate pin cut_name constant flag_name unloaded
  set inst [$block findInst $gate]
  if {$inst eq "NULL"} {
    error "$flag: gate $gate not found"
  }
  set iterm [$inst findITerm $pin]
  set cut [$iterm getNet]
  if {$cut eq "NULL" || [$cut getName] ne $cut_name} {
    error "$flag: $gate/$pin is not on $cut_name"
  }
  if {$constant != 1} {
    error "$flag: only a constant one is planned from spares"
  }
  lassign [pin_centre $iterm] x y
  set best ""
  foreach spare $ones {
    lassign [pin_centre [$spare findITerm Y]] spare_x spare_y
    set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $spare
      set best_distance $distance
    }
  }
  puts "$flag: $gate/$pin ([[$inst getMaster] getName]) at ([um $x], [um $y]) takes [$best getName],\
    [um $best_distance] um away"
  dict lappend uses [$best getName] [list $flag $iterm $cut]
}

# Reconnect: one new net from each spare used to its gate pins, and cut the
# old nets off those pins
set routed_nets {}
set cut_nets {}
set report [open $build_dir/eco_changes.txt w]
puts $report "# Written by flow/lib/eco_metal.tcl"
set spares_used [open $build_dir/eco_spares.txt w]
puts $spares_used "# Written by flow/lib/eco_metal.tcl: spare, output pin, net, load pins"
dict for {spare_name loads} $uses {
  set spare [$block findInst $spare_name]
  set net_name eco_one_$spare_name
  set net [odb::dbNet_create $block $net_name]
  $net setSigType SIGNAL
  $spare setDoNotTouch 0
  [$spare findITerm Y] connect $net
  $spare setDoNotTouch 1
  lappend routed_nets $net_name
  foreach load $loads {
    lassign $load flag iterm cut
    set layers [wire_layers $cut]
    if {[$cut getWire] ne "NULL"} {
      odb::dbWire_destroy [$cut getWire]
    }
    $iterm disconnect
    $iterm connect $net
    lappend cut_nets [$cut getName]
    if {[llength [$cut getITerms]] + [llength [$cut getBTerms]] > 1} {
      lappend routed_nets [$cut getName]
    }
    set gate [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    puts $report "reconnect $flag $gate from [$cut getName] to $net_name driven by $spare_name/Y"
    puts $report "cut [$cut getName] layers [lsort [dict keys $layers]] length_um\
      [um [tcl::mathop::+ 0 {*}[dict values $layers]]] loads_left [expr {[llength [$cut getITerms]] - 1}]"
    puts "$flag: $gate now on $net_name; [$cut getName] had wires on [lsort [dict keys $layers]]"
  }
  set load_pins [lmap load $loads {
    set iterm [lindex $load 1]
    format %s/%s [[$iterm getInst] getName] [[$iterm getMTerm] getName]
  }]
  puts $spares_used "$spare_name Y $net_name [lsort $load_pins]"
  puts $report "spare $spare_name [[$spare getMaster] getName] at ([um [[$spare getBBox] xMin]],\
    [um [[$spare getBBox] yMin]]) drives $net_name"
}
close $report
close $spares_used

# Note the nets that the scratch route must wire
set channel [open $build_dir/eco_nets.txt w]
foreach name $routed_nets {
  puts $channel "route $name"
}
foreach name $cut_nets {
  puts $channel "cut $name"
}
close $channel

write_db $build_dir/eco_netlist.odb
puts "Saved $build_dir/eco_netlist.odb"
