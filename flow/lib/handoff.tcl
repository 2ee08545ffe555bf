# Hand-off views of a final level

source flow/lib/common.tcl

set mode $::env(MODE)
set corner $::env(CORNER)
set sdc_file $::env(SDC_FILE)
set out_dir $::env(HANDOFF_DIR)/$level
set record_file $::env(HANDOFF_DIR)/logs/$level.files

# Fail on a view that is missing, empty or lacks its main statement, and
# note the command that wrote it for the listing
proc check_view {file pattern command} {
  if {![file exists $file] || [file size $file] == 0} {
    error "$file was not written or is empty"
  }
  set channel [open $file]
  set text [read $channel]
  close $channel
  if {![regexp -line -- $pattern $text]} {
    error "$file holds no '$pattern'"
  }
  set channel [open $::record_file a]
  puts $channel "[file tail $file]\topenroad [ord::openroad_version]: $command"
  close $channel
  puts "Wrote $file ([file size $file] bytes)"
}

# Read the level's wires and fail on any net that the SPEF doesn't match
proc read_parasitics {corners} {
  global build_dir
  set spef $build_dir/final.spef
  if {![file exists $spef] || [file size $spef] == 0} {
    error "$spef is missing or empty"
  }
  utl::teeStringBegin
  if {[llength $corners] == 1} {
    read_spef $spef
  } else {
    foreach corner $corners {
      read_spef -corner $corner $spef
    }
  }
  set messages [utl::teeStringEnd]
  set unmatched [regexp -all -line {^\[WARNING STA-\d+\].*not found} $messages]
  if {$unmatched > 0} {
    error "$spef: $unmatched name(s) not found in $::design"
  }
  report_parasitic_annotation
}

set ::clock_tree_built 1
set database $build_dir/final.odb
if {![file exists $database] || [file size $database] == 0} {
  error "$database is missing or empty"
}
read_db $database

# Time a model at one corner, since with several corners loaded the fast
# model gets the slow corner's clock-to-output. The constraints session loads
# every corner, so that each mean-arrival reference pin fits all three.
if {$corner eq ""} {
  set corners {SS TT FF}
} else {
  set corners [list $corner]
}
read_timing_views $corners
read_parasitics $corners

# Leave the clock ports undriven while a model's constraints are read,
# because write_timing_model counts the driver's delay into every arc. The
# top's constraints drive every input, so set_driving_cell is narrowed to
# the data inputs for this session.
if {$corner ne ""} {
  rename ::set_driving_cell ::handoff_set_driving_cell
  proc ::set_driving_cell {args} {
    set data_inputs [dict create]
    foreach port [all_inputs -no_clocks] {
      dict set data_inputs [get_full_name $port] 1
    }
    set ports {}
    foreach port [lindex $args end] {
      if {[dict exists $data_inputs [get_full_name $port]]} {
        lappend ports $port
      }
    }
    if {[llength $ports] > 0} {
      ::handoff_set_driving_cell {*}[lrange $args 0 end-1] $ports
    }
  }
}
read_constraints $sdc_file
set_parasitic_rules
source flow/$level/clock.tcl

# Cut the keep-out out of the abstract's obstructions. The bloated abstract
# obstructs every layer over the whole outline, which would bar the chip's
# PLL and supply filter from the corner that the block leaves free for them.
proc open_keepout {file} {
  set block [ord::get_db_block]
  set blockages [$block getBlockages]
  if {[llength $blockages] == 0} {
    return
  }
  if {[llength $blockages] != 1} {
    error "[llength $blockages] placement blockages, one keep-out expected"
  }
  set die [$block getDieArea]
  set keepout [[lindex $blockages 0] getBBox]
  lassign [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax] \
    [$keepout xMin] [$keepout yMin] [$keepout xMax] [$keepout yMax]] {ord::dbu_to_microns $value}] \
    die_x0 die_y0 die_x1 die_y1 x0 y0 x1 y1
  set pieces {}
  foreach {a b c d} [list $die_x0 $die_y0 $x0 $die_y1  $x1 $die_y0 $die_x1 $die_y1 \
      $x0 $die_y0 $x1 $y0  $x0 $y1 $x1 $die_y1] {
    if {$c > $a && $d > $b} {
      lappend pieces [format "RECT  %.3f %.3f %.3f %.3f ;" $a $b $c $d]
    }
  }

  set channel [open $file]
  set lines [split [read $channel] "\n"]
  close $channel
  set output {}
  set replaced 0
  foreach line $lines {
    if {[regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;\s*$} $line -> a b c d] &&
        abs($a - $die_x0) < 0.001 && abs($b - $die_y0) < 0.001 &&
        abs($c - $die_x1) < 0.001 && abs($d - $die_y1) < 0.001} {
      regexp {^(\s*)} $line -> indent
      foreach piece $pieces {
        lappend output "$indent$piece"
      }
      incr replaced
    } else {
      lappend output $line
    }
  }
  if {$replaced == 0} {
    error "$file: no obstruction over the whole outline to open the keep-out in"
  }
  set channel [open $file w]
  puts -nonewline $channel [join $output "\n"]
  close $channel
  puts [format "Opened the keep-out %.3f %.3f %.3f %.3f in %d obstructions of %s" $x0 $y0 $x1 $y1 $replaced $file]
}

# Write the timing model without source latency, or the mode's constraints
# as the session resolved them
if {$corner ne ""} {
  set_clock_latency -source 0 [all_clocks]
  set library ${design}_${mode}_$corner
  write_timing_model -library_name $library -cell_name $design $out_dir/$library.lib
  check_view $out_dir/$library.lib "^\\s*cell\\s*\\(\"?$design\"?\\)" \
    "write_timing_model -library_name $library -cell_name $design ($sdc_file, $corner alone, final.spef, clock ports undriven, no source latency)"
} else {
  # Name the SDC after its source, which names the grade
  set sdc_view $out_dir/[file tail $sdc_file]
  write_sdc -no_timestamp $sdc_view
  check_view $sdc_view {^create_clock} \
    "write_sdc -no_timestamp after read_sdc $sdc_file (SS, TT and FF, final.spef, clocks propagated)"
}

# Write the abstract and both netlists once, in the standard grade's func session
if {$corner eq "" && [file tail $sdc_file] eq "$design.func.sdc"} {
  write_abstract_lef -bloat_occupied_layers $out_dir/$design.lef
  check_view $out_dir/$design.lef "^MACRO $design\$" "write_abstract_lef -bloat_occupied_layers"
  open_keepout $out_dir/$design.lef

  write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $out_dir/$design.v
  check_view $out_dir/$design.v "^module $design" "write_verilog -remove_cells {TAPCELL* FILLER* DECAP*}"

  # Keep the tap, fill and decap cells, which LVS counts
  write_verilog -include_pwr_gnd $out_dir/${design}_lvs.v
  check_view $out_dir/${design}_lvs.v "^module $design" "write_verilog -include_pwr_gnd (tap, fill and decap cells kept)"
}
