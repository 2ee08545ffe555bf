# Power grid

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails on M1 and M2, straps from the level's settings
set pin_layer [lindex $power_straps end 0]
define_pdn_grid -name core -voltage_domains CORE -pins $pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
foreach strap $power_straps {
  lassign $strap layer width spacing pitch offset
  add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
}

# Tie each layer to the next one up. The stacks from M5 and from M8 get a
# wider cut pitch, since pdngen's default arrays break the deck's spacing on
# V6 and V8. The stack from M5 to M8 keeps to eight rows, because its M6
# pads would otherwise span the M8 strap and break M6's 640 nm width limit.
set grid_layers [concat M1 M2 [lmap strap $power_straps {lindex $strap 0}]]
set stack_options {
  M1 {}
  M2 {}
  M5 {-cut_pitch 0.078 -max_rows 8}
  M8 {-cut_pitch 0.114}
}
foreach lower [lrange $grid_layers 0 end-1] upper [lrange $grid_layers 1 end] {
  add_pdn_connect -grid core -layers [list $lower $upper] {*}[dict get $stack_options $lower]
}

# Reach the SRAMs' M4 supply pins from the M5 straps
if {[llength $macro_masters] > 0} {
  define_pdn_grid -name sram -voltage_domains CORE -macro -cells $macro_masters \
    -orient {R0 MY} -halo {1.0 1.0 1.0 1.0}
  add_pdn_connect -grid sram -layers {M4 M5}
}

# Cross each lane's M8 supply pins with the M9 straps
if {[llength $block_masters] > 0} {
  define_pdn_grid -name lane -voltage_domains CORE -macro -cells $block_masters \
    -orient {R0 MY} -halo {0 0 0 0}
  add_pdn_connect -grid lane -layers {M8 M9} -cut_pitch 0.114
}

pdngen
