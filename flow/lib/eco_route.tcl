# Metal-only ECO: scratch route of the reconnected nets

# The router takes up neighbours and clock trunks on a routed database, and
# neither FIXED wires nor dont_touch stop it. Here the reconnected nets are
# routed in a scratch copy in which every other wire near them is an
# obstruction and every other signal net is gone, so that no held wire can
# move. eco_splice.tcl copies their wiring into the real database.
source flow/lib/common.tcl

read_db $build_dir/eco_netlist.odb
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set bottom_layer $::env(ECO_BOTTOM_LAYER)
set top_layer $::env(ECO_TOP_LAYER)
set window_um 20

# Read the nets to route
set route_names {}
set channel [open $build_dir/eco_nets.txt]
while {[gets $channel line] >= 0} {
  if {[lindex $line 0] eq "route"} {
    lappend route_names [lindex $line 1]
  }
}
close $channel
if {[llength $route_names] == 0} {
  error "eco_nets.txt names no net to route"
}

# Open a window round their pins
lassign {Inf Inf -Inf -Inf} left bottom right top
foreach name $route_names {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "net $name not found"
  }
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    set left [expr {min($left, [$box xMin])}]
    set bottom [expr {min($bottom, [$box yMin])}]
    set right [expr {max($right, [$box xMax])}]
    set top [expr {max($top, [$box yMax])}]
  }
}
set margin [expr {round($window_um * [$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set left [expr {max([$die xMin], $left - $margin)}]
set bottom [expr {max([$die yMin], $bottom - $margin)}]
set right [expr {min([$die xMax], $right + $margin)}]
set top [expr {min([$die yMax], $top + $margin)}]
puts "Window ([ord::dbu_to_microns $left], [ord::dbu_to_microns $bottom]) to\
  ([ord::dbu_to_microns $right], [ord::dbu_to_microns $top]) um"

proc overlaps {x1 y1 x2 y2} {
  global left bottom right top
  return [expr {$x2 >= $left && $x1 <= $right && $y2 >= $bottom && $y1 <= $top}]
}

# Free the scratch copy's protected cells, which is never saved
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}

# Turn every other net's wires in the window into obstructions and drop
# the net, so that the router neither moves nor routes it
set obstructions 0
set dropped 0
set iterator [odb::dbWirePathItr]
set path [odb::dbWirePath]
set shape_path [odb::dbWirePathShape]
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getName] in $route_names} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    $iterator begin $wire
    while {[$iterator getNextPath $path]} {
      while {[$iterator getNextShape $shape_path]} {
        set shape [$shape_path cget -shape]
        if {[$shape isVia]} {
          lassign [$shape getViaXY] via_x via_y
          foreach box [[$shape getTechVia] getBoxes] {
            set x1 [expr {$via_x + [$box xMin]}]
            set y1 [expr {$via_y + [$box yMin]}]
            set x2 [expr {$via_x + [$box xMax]}]
            set y2 [expr {$via_y + [$box yMax]}]
            if {[overlaps $x1 $y1 $x2 $y2]} {
              odb::dbObstruction_create $block [$box getTechLayer] $x1 $y1 $x2 $y2
              incr obstructions
            }
          }
        } else {
          set box [$shape getBox]
          if {[overlaps [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
            odb::dbObstruction_create $block [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
            incr obstructions
          }
        }
      }
    }
  }
  $net setDoNotTouch 0
  odb::dbNet_destroy $net
  incr dropped
}
puts "$obstructions obstructions from the wires of $dropped dropped nets"

# Close every routing layer outside the window
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING"} continue
  foreach {x1 y1 x2 y2} [list [$die xMin] [$die yMin] $left [$die yMax] \
      $right [$die yMin] [$die xMax] [$die yMax] \
      $left [$die yMin] $right $bottom \
      $left $top $right [$die yMax]] {
    if {$x2 > $x1 && $y2 > $y1} {
      odb::dbObstruction_create $block $layer $x1 $y1 $x2 $y2
    }
  }
}

# Route the nets on the fix's layers
set_routing_layers -signal $bottom_layer-$top_layer
global_route -verbose
detailed_route \
  -disable_via_gen \
  -output_drc $build_dir/reports/eco_route_drc.rpt \
  -droute_end_iter 64 \
  -verbose 1
if {![design_is_routed]} {
  error "the reconnected nets are not routed"
}

# Write the scratch layout for the splice
write_def $build_dir/eco_scratch.def
puts "Wrote $build_dir/eco_scratch.def"
