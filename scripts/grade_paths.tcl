# Failing endpoints of a routed top at one mode and corner, for a grade's
# constraints: one line per endpoint with its worst path (grade_paths.py
# sorts them into classes), and the SRAM macros' clock lead and their read
# and write slack.
#
# Environment: LEVEL, BUILD_DIR (the folder with final.odb and final.spef),
# GRADE_SDC (the mode's constraints), GRADE_CORNER (default SS), GRADE_OUT
# (the output file), GRADE_SLACK_PS (report endpoints below this slack,
# default 0), NUM_THREADS.

source flow/lib/common.tcl

foreach name {GRADE_SDC GRADE_OUT} {
  if {![info exists ::env($name)]} {
    puts "FAIL: $name not set"
    exit 1
  }
}
set corner [expr {[info exists ::env(GRADE_CORNER)] ? $::env(GRADE_CORNER) : "SS"}]
set limit [expr {[info exists ::env(GRADE_SLACK_PS)] ? $::env(GRADE_SLACK_PS) : 0.0}]
foreach file [list $build_dir/final.odb $build_dir/final.spef $::env(GRADE_SDC)] {
  if {![file readable $file]} {
    puts "FAIL: $file not found"
    exit 1
  }
}

set ::clock_tree_built 1
read_db $build_dir/final.odb
read_timing_views $corner
set roles {SS slow TT typical FF fast}
foreach {name value} [list CORNER $corner ROLE [dict get $roles $corner]] {
  set ::SIGNOFF_$name $value
  set ::env(SIGNOFF_$name) $value
}
read_constraints $::env(GRADE_SDC)
set_parasitic_rules
read_spef $build_dir/final.spef
sta::set_gated_clk_checks_enabled 1
sta::set_recovery_removal_checks_enabled 1

set out [open $::env(GRADE_OUT) w]
puts $out "# grade_paths: $build_dir/final.odb, $::env(GRADE_SDC), corner $corner"
puts $out "# worst setup slack [sta::format_time [sta::worst_slack_cmd max] 1] ps, hold [sta::format_time [sta::worst_slack_cmd min] 1] ps"

# One line per endpoint below the limit: slack, endpoint, startpoint, clocks
set paths [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
  -slack_max [expr {$limit - 1e-6}]]
puts $out "# endpoints below $limit ps: [llength $paths]"
foreach path $paths {
  set end_pin [get_property $path endpoint]
  set start_pin [get_property $path startpoint]
  set end_clock [get_property $path endpoint_clock]
  set start_clock [get_property $path startpoint_clock]
  set end_name [expr {[get_property $end_pin is_port] ? [get_full_name $end_pin] : [get_full_name $end_pin]}]
  puts $out [format "endpoint %.1f %s %s %s %s" [get_property $path slack] $end_name \
    [get_full_name $start_pin] [expr {$start_clock eq "" ? "-" : [get_name $start_clock]}] \
    [expr {$end_clock eq "" ? "-" : [get_name $end_clock]}]]
}

# Each SRAM macro: clock arrival at its pin, the mean arrival of the pixel
# clock's registers, and the worst setup slack into and out of the macro
set pix_pins [all_registers -clock pix_clk -clock_pins]
set total 0.0
set count 0
foreach pin $pix_pins {
  set cell [get_cells -of_objects $pin]
  if {[string match fakeram* [get_property $cell ref_name]]} continue
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival]} continue
  set total [expr {$total + $arrival}]
  incr count
}
if {$count == 0} {
  puts "FAIL: no pixel clock register with an arrival"
  exit 1
}
set mean [expr {$total / $count}]
puts $out [format "pixel registers %d, mean clock arrival %.1f ps" $count $mean]
foreach cell [lsort [get_cells -hierarchical -filter "ref_name =~ fakeram*"]] {
  set name [get_full_name $cell]
  set clock_pin [get_pins $name/clk]
  set arrival [get_property $clock_pin arrival_max_rise]
  set read_slack [get_property [lindex [find_timing_paths -path_delay max -from $clock_pin] 0] slack]
  set write_slack ""
  set worst ""
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {[get_full_name $pin] eq "$name/clk"} continue
    set slack [get_property $pin slack_max]
    if {![string is double -strict $slack]} continue
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
      set write_slack [get_full_name $pin]
    }
  }
  puts $out [format "macro %s lead %.1f read %.1f write %s %s" $name [expr {$mean - $arrival}] \
    $read_slack [expr {$worst eq "" ? "-" : [format %.1f $worst]}] [file tail $write_slack]]
}
# Full reports of the worst path through each named pin or from each named
# startpoint (GRADE_REPORT: a list of "to PIN" or "from PIN" pairs)
if {[info exists ::env(GRADE_REPORT)]} {
  foreach {direction pin} $::env(GRADE_REPORT) {
    set found [get_pins -quiet $pin]
    if {$found eq ""} {
      set found [get_ports -quiet $pin]
    }
    if {$found eq ""} {
      puts "FAIL: $pin not found"
      exit 1
    }
    puts $out "\n# worst path $direction $pin"
    sta::redirect_string_begin
    report_checks -path_delay max -$direction $found -format full_clock_expanded \
      -fields {slew cap fanout} -digits 1 -no_line_splits
    puts $out [sta::redirect_string_end]
  }
}
close $out
puts "PASS: [llength $paths] endpoints below $limit ps written to $::env(GRADE_OUT)"
