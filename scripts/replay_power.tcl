# Power of the final netlists on one activity file

set saif_file $::env(POWER_SAIF)
set saif_scope $::env(POWER_SCOPE)
set run_name $::env(POWER_RUN)
set out_file $::env(POWER_OUT)
set top_dir [expr {[info exists ::env(POWER_TOP_DIR)] ? $::env(POWER_TOP_DIR) : "build/lyrebird_dprx"}]
set lane_dir [expr {[info exists ::env(POWER_LANE_DIR)] ? $::env(POWER_LANE_DIR) : "build/dprx_lane"}]
set sdc_file [expr {[info exists ::env(POWER_SDC)] ? $::env(POWER_SDC) : "constraints/lyrebird_dprx.func.sdc"}]
set corner TT
set failures {}

proc fail {message} {
  lappend ::failures $message
  puts "  FAIL: $message"
}

# Write what was measured and the verdict, then stop
proc finish {lines} {
  set channel [open $::out_file w]
  foreach line $lines {
    puts $channel $line
  }
  foreach message $::failures {
    puts $channel "fault $message"
  }
  puts $channel "verdict [expr {[llength $::failures] > 0 ? "FAIL" : "PASS"}]"
  close $channel
  puts "$::run_name: [expr {[llength $::failures] > 0 ? "FAIL" : "PASS"}]"
  exit [expr {[llength $::failures] > 0}]
}

proc mw {watts} {
  return [format %.3f [expr {$watts * 1000.0}]]
}

puts "Power of lyrebird_dprx at $corner on $run_name ($saif_file), constraints $sdc_file"

# Find every input
source flow/lib/libraries.tcl
source flow/lyrebird_dprx/setup.tcl
set liberty_files [cell_liberty $corner]
foreach macro $macro_masters {
  lappend liberty_files [fakeram_liberty $macro $corner]
}
set inputs [concat $liberty_files [list $lane_dir/final.v $top_dir/final.v $lane_dir/final.spef \
  $top_dir/final.spef $sdc_file $saif_file]]
foreach file $inputs {
  if {![file readable $file]} {
    fail "$file not found"
  }
}
if {[llength $failures] > 0} {
  finish {}
}

# Link both levels flat, each lane copy with its own parasitics
suppress_msg 1212
foreach file $liberty_files {
  read_liberty $file
}
read_verilog $lane_dir/final.v
read_verilog $top_dir/final.v
link_design lyrebird_dprx
set lanes {}
foreach cell [get_cells -filter "ref_name == dprx_lane" *] {
  lappend lanes [get_full_name $cell]
}
if {[llength $lanes] != 4} {
  fail "expected 4 lane instances, found [llength $lanes]"
  finish {}
}
read_spef $top_dir/final.spef
foreach lane $lanes {
  read_spef -path $lane $lane_dir/final.spef
}
read_sdc $sdc_file

# Check that the bench ran at the constraints' pixel period
set pix_period [format %.1f [get_property [get_clocks pix_clk] period]]
puts "pixel clock: $pix_period ps"
if {[info exists ::env(POWER_BENCH_PERIOD_NS)]} {
  set bench_period [format %.1f [expr {1000.0 * $::env(POWER_BENCH_PERIOD_NS)}]]
  if {$bench_period != $pix_period} {
    fail "the bench ran the pixel clock at $bench_period ps, $sdc_file sets $pix_period ps"
  }
}

# Annotate the activity and count the pins that it reaches
read_saif -scope $saif_scope $saif_file
with_output_to_variable annotation {
  report_activity_annotation
}
set annotated ""
set unannotated ""
foreach line [split $annotation \n] {
  regexp {^saif\s+(\d+)$} [string trim $line] -> annotated
  regexp {^unannotated\s+(\d+)$} [string trim $line] -> unannotated
}
if {$annotated eq "" || $unannotated eq ""} {
  fail "no activity annotation report"
  finish {}
}
set pins [expr {$annotated + $unannotated}]
set annotated_pct [expr {100.0 * $annotated / $pins}]
puts "activity: $annotated of $pins pins from the SAIF ([format %.1f $annotated_pct] %)"
if {$annotated_pct < 95.0} {
  fail "only [format %.1f $annotated_pct] % of the pins have activity from $saif_file"
}

# Split the power by the groups that report_power gives
set lines [list "run $run_name" "saif $saif_file" "period pix_clk $pix_period sdc $sdc_file" \
  "pins $pins annotated $annotated"]
set groups {total sequential combinational clock macro pad}
set figures [sta::design_power [sta::cmd_scene]]
if {[llength $figures] != 24} {
  fail "design_power gave [llength $figures] figures, not 24"
  finish $lines
}
foreach group $groups {
  set offset [expr {4 * [lsearch $groups $group]}]
  lassign [lrange $figures $offset [expr {$offset + 3}]] internal switching leakage total
  lappend lines "group $group [mw $total] internal [mw $internal] switching [mw $switching] leakage [mw $leakage]"
  puts "group $group [mw $total] mW"
}

# Add up the power of leaf instances
proc leaf_power {instances} {
  set total 0.0
  foreach instance $instances {
    set total [expr {$total + [lindex [sta::instance_power $instance [sta::cmd_scene]] 3]}]
  }
  return $total
}

# Give each lane copy with its share of the groups above
set lane_cells [dict create]
foreach instance [sta::network_leaf_instances] {
  set name [get_full_name $instance]
  set prefix [lindex [split $name /] 0]
  if {$prefix ne $name && $prefix in $lanes} {
    dict lappend lane_cells $prefix $instance
  }
}
foreach lane $lanes {
  if {![dict exists $lane_cells $lane]} {
    fail "no cells found in $lane"
    continue
  }
  set leaves [dict get $lane_cells $lane]
  lappend lines "lane $lane [mw [leaf_power $leaves]] cells [llength $leaves]"
}

# Give the SRAM macros, which have typical-only views
foreach macro $macro_masters {
  set cells [get_cells -hierarchical -filter "ref_name == $macro" *]
  lappend lines "sram $macro [mw [leaf_power $cells]] count [llength $cells]"
}

# Follow each clock gate's tree to its sinks, through the buffers and inverters
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*" *]
if {[llength $gates] == 0} {
  fail "no clock gate found"
}
foreach gate $gates {
  set tree {}
  set sinks {}
  set frontier [get_nets -of_objects [get_pins [get_full_name $gate]/GCLK]]
  while {[llength $frontier] > 0} {
    set next {}
    foreach net $frontier {
      foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set cell [get_cells -of_objects $pin]
        set master [get_property $cell ref_name]
        if {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
          lappend tree $cell
          foreach output [get_pins -quiet -of_objects $cell -filter "direction == output"] {
            lappend next [get_nets -of_objects $output]
          }
        } else {
          lappend sinks $cell
        }
      }
    }
    set frontier $next
  }
  set flops 0
  set macros 0
  foreach sink $sinks {
    if {[get_property $sink ref_name] in $macro_masters} {
      incr macros
    } else {
      incr flops
    }
  }
  set gated [concat [list $gate] $tree $sinks]
  set clock_density [lindex [get_property [get_pins [get_full_name $gate]/CLK] activity] 0]
  set gated_density [lindex [get_property [get_pins [get_full_name $gate]/GCLK] activity] 0]
  set open [expr {$clock_density > 0 ? $gated_density / $clock_density : 0.0}]
  lappend lines "gate [get_full_name $gate] [mw [leaf_power $gated]] buffers [llength $tree] flops $flops srams $macros\
    open [format %.4f $open]"
}

# Count each clock's registers, against which the gated share is given
foreach clock {link_clk pix_clk ahb_hclk} {
  set registers [all_registers -clock $clock -cells]
  set srams 0
  foreach register $registers {
    if {[get_property $register ref_name] in $macro_masters} {
      incr srams
    }
  }
  lappend lines "clock $clock registers [llength $registers] srams $srams"
}
lappend lines "end"

# Keep the tool's own report beside the figures
with_output_to_variable report {
  report_power -digits 4
}
puts $report
foreach line [split $report \n] {
  lappend lines "report $line"
}
finish $lines
