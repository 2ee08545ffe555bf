# Top level clock settings

# Estimate clock wires on M5, where the tree is routed. The kit's blended
# value (51 ohm/um) is more than twice that.
set_wire_rc -clock -layer M5

# The tree taps the SRAM clocks from an earlier point of the pixel tree than
# the registers around them, which covers the macros' 50 ps hold and gives
# the read select the time. Ahead of the tree, model that as a fixed lead.
set sram_clock_lead_ps 50
if {!([info exists ::clock_tree_built] && $::clock_tree_built)} {
  foreach macro $macro_masters {
    set pins [get_pins -quiet -of_objects [get_cells -quiet -hierarchical -filter "ref_name == $macro"] -filter "name == clk"]
    if {[llength $pins] > 0} {
      set_clock_latency -$sram_clock_lead_ps $pins
    }
  }
}
