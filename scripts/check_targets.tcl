# Cell, threshold-voltage and scan chain targets

set top_build [expr {[info exists ::env(TOP_BUILD)] ? $::env(TOP_BUILD) : "build/lyrebird_dprx"}]
set top_db [expr {[info exists ::env(TOP_DB)] ? $::env(TOP_DB) : "$top_build/final.odb"}]
set lane_db [expr {[info exists ::env(LANE_DB)] ? $::env(LANE_DB) : "build/dprx_lane/final.odb"}]
set chain_file [expr {[info exists ::env(SCAN_CHAINS)] ? $::env(SCAN_CHAINS) : "$top_build/scan_chains.txt"}]
set top_limits signoff/lyrebird_dprx.limits.toml
set lane_limits signoff/dprx_lane.limits.toml
set passed 0
set failed 0

proc item {ok message} {
  if {$ok} {
    puts "  ok: $message"
    incr ::passed
  } else {
    puts "  FAIL: $message"
    incr ::failed
  }
}

proc finish {} {
  puts "$::passed passed, $::failed failed"
  exit [expr {$::failed > 0}]
}

proc percent {part whole} {
  return [expr {$whole > 0 ? 100.0 * $part / $whole : 0.0}]
}

# Check the inputs
puts "Inputs"
foreach file [list $top_db $lane_db $chain_file $top_limits $lane_limits scripts/check_floorplan.tcl] {
  if {![file exists $file]} {
    item 0 "$file not found"
  }
}
if {$failed > 0} {
  finish
}
puts "  $top_db, $lane_db, $chain_file"

# Read the locked cell limits
proc cell_limit {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  if {![regexp -line {^cells\s*=\s*(\d+)\s*$} $text -> limit]} {
    error "$file sets no cell limit"
  }
  return $limit
}
if {[catch {list [cell_limit $top_limits] [cell_limit $lane_limits]} limits]} {
  item 0 $limits
  finish
}
lassign $limits top_limit lane_limit

# Count standard cells by threshold flavour. Taps, fillers and decaps are
# physical only and left out; tie cells count. Macros and partitions are
# counted apart.
proc count_cells {block} {
  set counts [dict create cells 0 SL 0 L 0 R 0 physical 0 blocks {} \
    synthesized 0 hold 0 clock 0 port 0 repair 0 tie 0 spare 0]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      dict lappend counts blocks [$master getName]
      continue
    }
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL} || [string match ENDCAP* [$master getType]]} {
      dict incr counts physical
      continue
    }
    if {![regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> flavor]} {
      error "no threshold flavour in the name of [$master getName]"
    }
    dict incr counts cells
    dict incr counts $flavor
    dict incr counts [cell_origin $inst]
  }
  return $counts
}

# Name what added a cell after synthesis, from the instance names that the
# flow's tools give their cells
proc cell_origin {inst} {
  set name [$inst getName]
  if {[string match spare_g* $name]} {
    return spare
  }
  if {[string match TIE* [[$inst getMaster] getName]]} {
    return tie
  }
  foreach {origin pattern} {
    hold {^(hold|block_hold_eco_)}
    clock {^(clkbuf|clkload|clone|cts)|^(pix_clk|link_clk|ahb_hclk)_|_(leaf_\d+|driver|channel_\d+)$}
    port {^(input\d|output\d|port)}
    repair {^(place\d|load_slew|wire\d|rebuffer|split\d|max_length|max_cap|delay\d|slew_eco_)}
  } {
    if {[regexp $pattern $name]} {
      return $origin
    }
  }
  return synthesized
}

puts "Cells"
read_db $top_db
set top_block [ord::get_db_block]
set lane_database [odb::dbDatabase_create]
odb::read_db $lane_database $lane_db
set lane_block [[$lane_database getChip] getBlock]
if {[catch {list [count_cells $top_block] [count_cells $lane_block]} counts]} {
  item 0 $counts
  finish
}
lassign $counts top lane
set lane_name [$lane_block getName]
set copies [llength [lsearch -all -exact [dict get $top blocks] $lane_name]]
set macros [expr {[llength [dict get $top blocks]] - $copies}]
foreach {name counts} [list [$top_block getName] $top $lane_name $lane] {
  puts [format "  %-14s %6d standard cells (LVT %d, RVT %d, SLVT %d), %d taps, fillers and decaps left out" $name \
    [dict get $counts cells] [dict get $counts L] [dict get $counts R] [dict get $counts SL] [dict get $counts physical]]
}
foreach {name counts} [list [$top_block getName] $top $lane_name $lane] {
  puts [format "  %-14s %6d from synthesis with scan, %d hold buffers, %d clock tree cells, %d port buffers, %d repair buffers, %d ties, %d spare cells with their ties" \
    $name [dict get $counts synthesized] [dict get $counts hold] [dict get $counts clock] [dict get $counts port] \
    [dict get $counts repair] [dict get $counts tie] [dict get $counts spare]]
}
puts "  $lane_name placed $copies times at the top, beside $macros macros"

# Count every lane copy in the whole design
set whole [dict create]
foreach key {cells SL L R} {
  dict set whole $key [expr {[dict get $top $key] + $copies * [dict get $lane $key]}]
}
set total [dict get $whole cells]

# Hold the SLVT share of each level and of the whole design to the
# specification's 35 %, with the LVT and RVT shares beside it. Only
# check-targets-case sets CHECK_SLVT_LIMIT, to see the check fail.
set slvt_limit 35.0
if {[info exists ::env(CHECK_SLVT_LIMIT)]} {
  set slvt_limit $::env(CHECK_SLVT_LIMIT)
  if {![string is double -strict $slvt_limit]} {
    item 0 "CHECK_SLVT_LIMIT '$slvt_limit' is no number"
    finish
  }
}
foreach {name counts} [list [$top_block getName] $top $lane_name $lane "all levels" $whole] {
  set cells [dict get $counts cells]
  set share [percent [dict get $counts SL] $cells]
  item [expr {$cells > 0 && $share <= $slvt_limit}] [format "SLVT share of %s %.1f %% (%d of %d cells, LVT %.1f %%, RVT %.1f %%), at most %g %%" \
    $name $share [dict get $counts SL] $cells [percent [dict get $counts L] $cells] [percent [dict get $counts R] $cells] \
    $slvt_limit]
}

# Cell totals against the locked limits
set lane_cells [dict get $lane cells]
item [expr {$lane_cells <= $lane_limit}] "$lane_name $lane_cells cells, locked limit $lane_limit"
set synthesized [expr {[dict get $top synthesized] + $copies * [dict get $lane synthesized]}]
item [expr {$total <= $top_limit}] [format "all levels %d cells (%d + %d x %d), %d of them from synthesis with scan, locked limit %d" \
  $total [dict get $top cells] $copies $lane_cells $synthesized $top_limit]

# Read the chain list that the stitching wrote
puts "Scan chains"
set chains {}
set channel [open $chain_file]
set line_number 0
while {[gets $channel line] >= 0} {
  incr line_number
  if {[string trim $line] eq "" || [string index [string trim $line] 0] eq "#"} continue
  if {[catch {lassign $line in_pin out_pin length clock_port}] || [llength $line] != 4 ||
      ![regexp {^scan_in\[(\d+)\]$} $in_pin -> index] || $out_pin ne "scan_out\[$index\]" ||
      ![string is integer -strict $length]} {
    item 0 "$chain_file line $line_number not understood: $line"
    continue
  }
  dict set chains $index [list $length $clock_port]
}
close $channel

# Count the chains against the scan ports
set chain_count 16
set ports [llength [lsearch -all -regexp [lmap bterm [$top_block getBTerms] {$bterm getName}] {^scan_in\[\d+\]$}]]
item [expr {[dict size $chains] == $chain_count && $ports == $chain_count}] \
  "[dict size $chains] chains listed for $ports scan inputs, $chain_count wanted"

# Balance the lengths within 10 %
set lengths [lmap {index entry} $chains {lindex $entry 0}]
if {[llength $lengths] == 0} {
  item 0 "no chain length listed in $chain_file"
} else {
  set shortest [tcl::mathfunc::min {*}$lengths]
  set longest [tcl::mathfunc::max {*}$lengths]
  set spread [expr {$shortest > 0 ? 100.0 * $longest / $shortest - 100 : 100.0}]
  item [expr {$spread <= 10.0}] [format "lengths %d to %d flops, longest %.1f %% over shortest, at most 10 %%" \
    $shortest $longest $spread]
}

# Trace the chains in the database with the floorplan check, and compare.
# Only its chain lines are read, since it also judges the floorplan.
puts "  tracing the chains in $top_db with scripts/check_floorplan.tcl"
set ::env(LEVEL) [$top_block getName]
set ::env(CHECK_DB) $top_db
catch {exec openroad -exit -no_init scripts/check_floorplan.tcl 2>@1} trace
set traced {}
foreach {match index length domains} [regexp -all -inline -line {^\s+chain\s+(\d+):\s+(\d+) flops, (.*)$} $trace] {
  dict set traced $index [list $length [split [string map {", " ,} $domains] ,]]
}
if {[dict size $traced] == 0} {
  item 0 "the trace gave no chain; its last lines: [lrange [split [string trim $trace] \n] end-2 end]"
  finish
}
set clock_ports [lmap bterm [$top_block getBTerms] {$bterm getName}]
set mismatches {}
set clock_faults {}
dict for {index entry} $chains {
  lassign $entry length clock_port
  if {$clock_port ni $clock_ports} {
    lappend clock_faults "chain $index names $clock_port, no port"
  }
  if {![dict exists $traced $index]} {
    lappend mismatches "chain $index not traced"
    continue
  }
  lassign [dict get $traced $index] traced_length domains
  if {$traced_length != $length} {
    lappend mismatches "chain $index lists $length, traces $traced_length"
  }
  if {$domains ne [list $clock_port]} {
    lappend clock_faults "chain $index lists $clock_port, traces [join $domains {, }]"
  }
}
dict for {index entry} $traced {
  if {![dict exists $chains $index]} {
    lappend mismatches "chain $index traced but not listed"
  }
}
if {[dict size $chains] == 0} {
  lappend clock_faults "no chain listed"
}
item [expr {[llength $clock_faults] == 0}] [expr {[llength $clock_faults] == 0 ?
  "one clock each: [join [lsort -unique [lmap {index entry} $chains {lindex $entry 1}]] {, }]" :
  "[llength $clock_faults] clock faults, first [lrange $clock_faults 0 3]"}]
item [expr {[llength $mismatches] == 0}] [expr {[llength $mismatches] == 0 ?
  "[dict size $traced] traced lengths equal the list" :
  "[llength $mismatches] differences between list and trace, first [lrange $mismatches 0 3]"}]

finish
