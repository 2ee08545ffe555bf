# Repair buffers and their nets

set level $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
set database $build_dir/final.odb
set failures {}

proc fail {message} {
  lappend ::failures $message
  puts "FAIL: $message"
}

# Read the final database
if {![file readable $database]} {
  puts "FAIL: $database not found"
  exit 1
}
puts "Reading $database"
if {[catch {read_db $database} message]} {
  puts "FAIL: $database could not be read: $message"
  exit 1
}
set block [ord::get_db_block]
if {$block eq "NULL" || [$block getName] ne $level} {
  puts "FAIL: $database holds no block $level"
  exit 1
}

# Kinds of flow-added cell and how each is recognised
set repair_kinds {place wire load_slew max_length rebuffer split}
set kind_notes {
  place      "repair of the timing-driven global placement, named place<n>"
  wire       "repair_design for long wires, named wire<n>"
  load_slew  "repair_design for slew and capacitance at the loads, named load_slew<n>"
  max_length "repair_design for the wire length limit, named max_length<n>"
  rebuffer   "repair_timing -setup rebuffering, named rebuffer<n>"
  split      "repair_timing -setup load splitting, named split<n>"
  slew       "the route ECO's own slew repeaters, named slew_chain_* or slew_eco_*"
  hold       "hold buffers, named hold<n> (repair_timing -hold) or hold_eco_* and block_hold_eco_* (route ECO)"
  port       "port buffers, named input<n> and output<n> (buffer_ports) or port_eco_* (route ECO)"
  clock      "clock tree, a buffer or inverter that drives a net of signal type CLOCK or is named clkbuf* or clkload*"
  scan       "scan stitching buffers, named scan_buffer_*"
  tie        "tie cells, any TIEHI or TIELO"
  spare      "spare cells, named spare_g*"
}

proc is_buffer {master} {
  return [regexp {^(BUF|HB|INV)} $master]
}

proc pin_net {inst output} {
  foreach iterm [$inst getITerms] {
    if {$output ? [$iterm isOutputSignal] : [$iterm isInputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Name the kind of a cell, or nothing for a cell of the design
proc cell_kind {inst} {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[string match spare_g* $name]} {
    return spare
  }
  if {[regexp {^TIE(HI|LO)} $master]} {
    return tie
  }
  if {![is_buffer $master]} {
    return ""
  }
  # Test the clock first. The clock net repair of clock_tree_synthesis
  # names its repeaters as repair_design does (wire<n>, max_length<n>).
  set output [pin_net $inst 1]
  if {($output ne "NULL" && [$output getSigType] eq "CLOCK") || [regexp {^clk(buf|load)} $name]} {
    if {[regexp {^(place|wire|load_slew|max_length|rebuffer|split)\d} $name]} {
      lappend ::clock_repairs $name
    }
    return clock
  }
  foreach {kind pattern} {
    hold {^(hold\d|(block_)?hold_eco_)}
    port {^(input\d|output\d|port_eco_)}
    slew {^slew_(chain|eco)_}
    scan {^scan_buffer_}
    place {^place\d}
    wire {^wire\d}
    load_slew {^load_slew\d}
    max_length {^max_length\d}
    rebuffer {^rebuffer\d}
    split {^split\d}
  } {
    if {[regexp $pattern $name]} {
      return $kind
    }
  }
  return ""
}

# Sort every cell into its kind
puts "Sorting [llength [$block getInsts]] cells by kind"
set clock_repairs {}
set kind_of {}
set kind_counts {}
set unknown {}
foreach inst [$block getInsts] {
  set kind [cell_kind $inst]
  if {$kind ne ""} {
    dict set kind_of $inst $kind
    dict incr kind_counts $kind
  } elseif {[$inst getSourceType] eq "TIMING" && [is_buffer [[$inst getMaster] getName]]} {
    lappend unknown "[$inst getName] ([[$inst getMaster] getName])"
  }
}
foreach cell $unknown {
  fail "flow-added buffer of no known kind: $cell"
}

proc count_of {kind} {
  return [expr {[dict exists $::kind_counts $kind] ? [dict get $::kind_counts $kind] : 0}]
}

# Buffers that a net of the design passes through once the flow has split it
proc is_joined {inst} {
  return [expr {[dict exists $::kind_of $inst] &&
    [dict get $::kind_of $inst] in [concat $::repair_kinds {hold port slew}]}]
}

proc driver_of {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list [$iterm getInst] [[$iterm getMTerm] getName]]
    }
  }
  return [list none ""]
}

# Routed length of a net on each layer, in database units, from the
# centre lines of its wire's paths. A branch starts at a junction, whose
# point is looked up among the points decoded before it.
proc layer_lengths {wire} {
  set lengths {}
  set points {}
  set previous ""
  set layer ""
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {1} {
    set opcode [$decoder next]
    switch -- $opcode {
      12 {
        break
      }
      0 - 2 - 3 {
        set layer [[$decoder getLayer] getName]
        set previous ""
      }
      1 {
        set layer [[$decoder getLayer] getName]
        set junction [$decoder getJunctionValue]
        set previous [expr {[dict exists $points $junction] ? [dict get $points $junction] : ""}]
      }
      4 - 5 {
        lassign [$decoder getPoint] x y
        if {$previous ne ""} {
          lassign $previous px py
          dict incr lengths $layer [expr {abs($x - $px) + abs($y - $py)}]
        }
        set previous [list $x $y]
        dict set points [$decoder getJunctionId] $previous
      }
      6 - 7 {
        set layer [[$decoder getLayer] getName]
        dict set points [$decoder getJunctionId] $previous
      }
    }
  }
  return $lengths
}

# Trace each repair buffer's net of the design: up through the joined
# buffers to the first driver, then down to the last loads
set repair_buffers {}
dict for {inst kind} $kind_of {
  if {$kind in $repair_kinds} {
    lappend repair_buffers $inst
  }
}
if {[llength $repair_buffers] == 0} {
  puts "FAIL: no repair buffer in $database"
  exit 1
}
puts "Tracing the nets of [llength $repair_buffers] repair buffers"
set net_of {}
set traces {}
foreach buffer $repair_buffers {
  if {[dict exists $net_of $buffer]} continue
  set root [pin_net $buffer 0]
  while {$root ne "NULL"} {
    lassign [driver_of $root] driver pin
    if {$driver in {port none} || ![is_joined $driver]} break
    set root [pin_net $driver 0]
  }
  if {$root eq "NULL"} {
    fail "[$buffer getName] has no input net"
    continue
  }
  set nets {}
  set buffers {}
  set fanout 0
  set queue [list $root]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    if {$net in $nets} continue
    lappend nets $net
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        incr fanout
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[is_joined $inst]} {
        lappend buffers $inst
        set next [pin_net $inst 1]
        if {$next ne "NULL"} {
          lappend queue $next
        }
      } else {
        incr fanout
      }
    }
  }
  set name [$root getName]
  foreach inst $buffers {
    dict set net_of $inst $name
  }
  dict set traces $name [dict create root $root driver [driver_of $root] nets $nets buffers $buffers fanout $fanout]
}

# Measure the routed wire of every traced net
set net_count [tcl::mathop::+ 0 {*}[lmap {name trace} $traces {llength [dict get $trace nets]}]]
puts "Measuring the routed wire of [dict size $traces] nets of the design ($net_count nets after repair)"
set tech [ord::get_db_tech]
set routing_layers {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    lappend routing_layers [$layer getName]
  }
}
set unrouted 0
set layer_totals {}
dict for {name trace} $traces {
  set lengths {}
  foreach net [dict get $trace nets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      incr unrouted
      if {$unrouted <= 20} {
        fail "[$net getName], on the net $name, has no routed wire"
      }
      continue
    }
    dict for {layer length} [layer_lengths $wire] {
      dict incr lengths $layer $length
    }
  }
  set total 0
  set main_layer ""
  dict for {layer length} $lengths {
    set total [expr {$total + $length}]
    dict incr layer_totals $layer $length
    if {$main_layer eq "" || $length > [dict get $lengths $main_layer]} {
      set main_layer $layer
    }
  }
  dict set traces $name lengths $lengths
  dict set traces $name length [ord::dbu_to_microns $total]
  dict set traces $name layer $main_layer
}
if {$unrouted > 20} {
  fail "[expr {$unrouted - 20}] more nets have no routed wire"
}

proc repair_count {trace kind} {
  set count 0
  foreach inst [dict get $trace buffers] {
    if {[dict get $::kind_of $inst] eq $kind} {
      incr count
    }
  }
  return $count
}

proc median {values} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

# Report the kinds
set repair_total [tcl::mathop::+ 0 {*}[lmap kind $repair_kinds {count_of $kind}]]
puts ""
puts "Repair buffers of $level by kind ($database)"
puts [format "  %-10s %8s %8s %10s %10s  %s" kind buffers nets "median um" "longest um" "recognised by"]
foreach kind $repair_kinds {
  set lengths {}
  set names {}
  dict for {name trace} $traces {
    if {[repair_count $trace $kind] > 0} {
      lappend lengths [dict get $trace length]
      lappend names $name
    }
  }
  if {[llength $lengths] == 0} {
    puts [format "  %-10s %8d %8d %10s %10s  %s" $kind 0 0 - - [dict get $kind_notes $kind]]
    continue
  }
  puts [format "  %-10s %8d %8d %10.1f %10.1f  %s" $kind [count_of $kind] [llength $names] [median $lengths] \
    [tcl::mathfunc::max {*}$lengths] [dict get $kind_notes $kind]]
}
puts [format "  %-10s %8d %8d" total $repair_total [dict size $traces]]
puts "Counted apart"
foreach kind {slew hold port clock scan tie spare} {
  puts [format "  %-10s %8d  %s" $kind [count_of $kind] [dict get $kind_notes $kind]]
}
if {[llength $clock_repairs] > 0} {
  puts "The clock tree holds [llength $clock_repairs] buffers with repair_design names, from the repair of the clock nets: [join $clock_repairs {, }]"
}
puts "A repair buffer's net is the net of the design that it splits, that is every net joined through the repair,"
puts "hold, port and route ECO slew buffers on it from the first driver to the last loads. Its length is the routed"
puts "wire of all those nets, which for a lone buffer are the net that drives it and the net that it drives."

# Report the buffers by the length of their net
set bins {{0 50 "under 50 um"} {50 100 "50 to 100 um"} {100 200 "100 to 200 um"} {200 400 "200 to 400 um"} {400 1e9 "400 um and over"}}
puts ""
puts "Repair buffers by the length of their net"
puts [format "  %-16s %6s %8s %7s  %s" length nets buffers share [join [lmap kind $repair_kinds {format %10s $kind}] " "]]
foreach bin $bins {
  lassign $bin low high label
  set nets 0
  set buffers 0
  set by_kind [concat {*}[lmap kind $repair_kinds {list $kind 0}]]
  dict for {name trace} $traces {
    set length [dict get $trace length]
    if {$length < $low || $length >= $high} continue
    incr nets
    foreach kind $repair_kinds {
      set count [repair_count $trace $kind]
      dict incr by_kind $kind $count
      incr buffers $count
    }
  }
  puts [format "  %-16s %6d %8d %6.1f%%  %s" $label $nets $buffers [expr {100.0 * $buffers / max(1, $repair_total)}] \
    [join [lmap kind $repair_kinds {format %10d [dict get $by_kind $kind]}] " "]]
}

# Report the buffers by the layer that carries most of their net
set all_wire [tcl::mathop::+ 0 {*}[dict values $layer_totals]]
puts ""
puts "Repair buffers by the layer that carries most of their net, and the wire of all their nets on each layer"
puts [format "  %-6s %6s %8s %7s %10s %10s %7s" layer nets buffers share "median um" "wire um" share]
foreach layer $routing_layers {
  set nets 0
  set buffers 0
  set lengths {}
  dict for {name trace} $traces {
    if {[dict get $trace layer] ne $layer} continue
    incr nets
    lappend lengths [dict get $trace length]
    foreach kind $repair_kinds {
      incr buffers [repair_count $trace $kind]
    }
  }
  set wire [expr {[dict exists $layer_totals $layer] ? [dict get $layer_totals $layer] : 0}]
  if {$nets == 0 && $wire == 0} continue
  set middle [expr {$nets > 0 ? [format %.1f [median $lengths]] : "-"}]
  puts [format "  %-6s %6d %8d %6.1f%% %10s %10.1f %6.1f%%" $layer $nets $buffers \
    [expr {100.0 * $buffers / max(1, $repair_total)}] $middle [ord::dbu_to_microns $wire] \
    [expr {100.0 * $wire / max(1, $all_wire)}]]
}
puts [format "  %-6s %6d %8d %7s %10s %10.1f" total [dict size $traces] $repair_total "" "" [ord::dbu_to_microns $all_wire]]

# List the longest nets
set ranked [lsort -real -decreasing -index 1 [lmap {name trace} $traces {list $name [dict get $trace length]}]]
puts ""
puts "The 20 longest nets with repair buffers"
puts [format "  %-4s %8s %7s %6s  %-56s %-40s %s" rank "length" buffers fanout driver net "layers (um)"]
set rank 0
foreach entry [lrange $ranked 0 19] {
  set name [lindex $entry 0]
  set trace [dict get $traces $name]
  lassign [dict get $trace driver] driver pin
  if {$driver eq "port"} {
    set source "port $pin"
  } elseif {$driver eq "none"} {
    set source "no driver"
  } else {
    set source "[$driver getName]/$pin ([[$driver getMaster] getName])"
  }
  set repairs 0
  foreach kind $repair_kinds {
    incr repairs [repair_count $trace $kind]
  }
  set layers {}
  foreach layer $routing_layers {
    if {[dict exists $trace lengths $layer] && [dict get $trace lengths $layer] > 0} {
      lappend layers [format "%s %.1f" $layer [ord::dbu_to_microns [dict get $trace lengths $layer]]]
    }
  }
  puts [format "  %-4d %8.1f %7d %6d  %-56s %-40s %s" [incr rank] [dict get $trace length] $repairs \
    [dict get $trace fanout] $source $name [join $layers ", "]]
}

# Give the verdict
puts ""
if {[llength $failures] > 0} {
  puts "FAIL: [llength $failures] faults in $database"
  exit 1
}
puts [format "PASS: %d repair buffers on %d nets of the design with %.1f um of routed wire in %s (counted apart: %s)" \
  $repair_total [dict size $traces] [ord::dbu_to_microns $all_wire] $database \
  [join [lmap kind {slew hold port clock scan tie spare} {format "%s %d" $kind [count_of $kind]}] ", "]]
exit 0
