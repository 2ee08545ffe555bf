# Globally placed top with a square outline, a turned macro, a macro off
# the M4 tracks and an M2 wire across the keep-out

read_db build/lyrebird_dprx/global_place.odb
set block [ord::get_db_block]

# Square the outline
set die [$block getDieArea]
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [$die xMax] [expr {[$die yMin] + [$die dx]}]]

# Turn the first SRAM by 90 degrees
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    $inst setPlacementStatus PLACED
    $inst setOrient R90
    $inst setPlacementStatus FIRM
    break
  }
}

# Lift the last SRAM by 6 nm, off its M4 tracks
foreach inst [lreverse [$block getInsts]] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    lassign [$inst getOrigin] x y
    $inst setPlacementStatus PLACED
    $inst setOrigin $x [expr {$y + 6}]
    $inst setPlacementStatus FIRM
    break
  }
}

# Draw a 10 um M2 wire through the middle of the hard placement blockage
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} continue
  set box [$blockage getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set net [odb::dbNet_create $block keepout_wire]
  set encoder [odb::dbWireEncoder]
  $encoder begin [odb::dbWire_create $net]
  $encoder newPath [[[ord::get_db] getTech] findLayer M2] ROUTED
  $encoder addPoint [expr {$x - [ord::microns_to_dbu 5]}] $y
  $encoder addPoint [expr {$x + [ord::microns_to_dbu 5]}] $y
  $encoder end
  break
}

write_db build/lyrebird_dprx/wrong_outline.odb
puts "Wrote build/lyrebird_dprx/wrong_outline.odb"
