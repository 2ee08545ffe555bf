# Abstract views of a hardened block

source flow/lib/common.tcl

set corner $::env(CORNER)
set views_dir $build_dir/views
file mkdir $views_dir

# Read the constraints with the ports undriven and unloaded.
# write_timing_model would count a driving cell into every input arc (25 ps
# on the clock port) and the output load into every output arc, and the
# views below are tables on the pins' slews and loads instead.
set abstract_views 1
set ::clock_tree_built 1

read_db $build_dir/final.odb
read_timing_views $corner
read_constraints $::env(SDC_FILE)
set_parasitic_rules
source flow/$level/clock.tcl
read_spef $build_dir/final.spef
report_parasitic_annotation

# Free the scan controls and the chain ports, so that the views carry the
# shift arcs too and the level above times its chains through the block
unset_case_analysis [get_ports $scan_enable_port]
unset_case_analysis [get_ports scan_in*]
foreach port [get_ports scan_out*] {
  unset_path_exceptions -to $port
}

# Keep the source latency out of the model
set_clock_latency -source 0 [all_clocks]

# Write the outline, pins, obstructions, chains and tree latency once
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views_dir/$design.lef
  file copy -force $build_dir/scan_chains.txt $views_dir/$design.chains
  # file copy keeps the source's date, which would leave the view older
  # than its stamp and make every build write the views again
  file mtime $views_dir/$design.chains [clock seconds]
  set latency [mean_register_latency [get_name [lindex [all_clocks] 0]]]
  set channel [open $views_dir/$design.latency w]
  puts $channel [format %.1f $latency]
  close $channel
  puts [format "Wrote $views_dir/$design.lef, $design.chains and $design.latency (%.1f ps)" $latency]
}

# Write one model at each slew of the clock pin. write_timing_model gives
# scalar checks at the slew set on the port, while the level above reaches
# the pin with up to 170 ps of slew, which lengthens the block's tree by
# about 18 ps at the fast corner (r09's lane 0). The models are merged
# below into tables on the clock pin's transition.
set clock [lindex [all_clocks] 0]
set clock_port [get_ports [lmap source [get_property $clock sources] {get_full_name $source}]]
set clock_slews {5 10 20 40 80 160 320}
set models {}
foreach slew $clock_slews {
  set_input_transition $slew $clock_port
  set file $views_dir/${design}_${corner}_slew$slew.lib
  write_timing_model -library_name ${design}_$corner -cell_name $design $file
  set channel [open $file]
  lappend models [split [read $channel] \n]
  close $channel
  file delete $file
}

# Measure each input's setup and hold on the derated paths, at each slew
# of the clock and data pins. write_timing_model leaves out
# set_timing_derate, so its checks take the block's clock and data at their
# nominal delays (5 ps of hold on r09's lane 0), and the top drives some
# inputs at 55 ps of slew. With no uncertainty, the hold value is the
# input's arrival less the path's slack, and the setup value the period less
# both. The input delays keep their reference pins, because OpenSTA can
# crash once such a delay has been replaced.
set data_slews {5 20 80 320}
set_clock_uncertainty 0 [all_clocks]
set period [get_property $clock period]

# Launch the inputs that the constraints leave free (the scan controls) at
# the clock edge
foreach port [all_inputs -no_clocks] {
  if {[find_timing_paths -from $port] eq ""} {
    set_input_delay -add_delay 0 -clock $clock $port
  }
}
set checks {}
foreach slew $clock_slews {
  set_input_transition $slew $clock_port
  foreach data_slew $data_slews {
    set_input_transition $data_slew [all_inputs -no_clocks]
    foreach port [all_inputs -no_clocks] {
      foreach edge {rise fall} {
        foreach {type delay} {hold_rising min setup_rising max} {
          set path [find_timing_paths -path_delay $delay -${edge}_from $port]
          if {$path eq ""} continue
          set slack [get_property $path slack]
          if {abs($slack) > 1e6} continue
          set arrival [get_property [lindex [get_property $path points] 0] arrival]
          set value [expr {$type eq "hold_rising" ? $arrival - $slack : $period - $slack - $arrival}]
          dict lappend checks "[get_name $port] $type $edge $slew" [format %.5f $value]
        }
      }
    }
  }
}

# Merge the models. Checks get a table on the clock and data pins'
# transitions, the tree's delays one on the clock pin's, and clock-to-output
# arcs one on the clock pin's transition and the output load. Those arcs
# follow the latest path, and a second, earlier arc on the same pins was
# not used in a trial, so the level above reads hold at the block's outputs
# up to 7 ps better than flat timing at the fast corner (14 ps at the slow).
set clock_index "index_1(\"[join $clock_slews {, }]\");"
set data_index "index_2(\"[join $data_slews {, }]\");"
set templates [list \
  "  lu_table_template(clock_data_slew_check) \{" \
  "    variable_1 : related_pin_transition;" \
  "    variable_2 : constrained_pin_transition;" \
  "    $clock_index" \
  "    $data_index" \
  "  \}" \
  "  lu_table_template(clock_slew_delay) \{" \
  "    variable_1 : input_net_transition;" \
  "    $clock_index" \
  "  \}"]
set merged {}
set pin ""
set type ""
set group ""
set scalar 0
set lines [lindex $models 0]
for {set index 0} {$index < [llength $lines]} {incr index} {
  set line [lindex $lines $index]
  regexp {^\s*} $line indent
  set rows [lmap model $models {lindex $model $index}]
  if {![regexp {^\s*values\(} $line] && [llength [lsort -unique $rows]] != 1} {
    error "models at different clock slews differ in line [expr {$index + 1}]: $line"
  }
  if {[regexp {^  (type|cell) \(} $line] && $templates ne ""} {
    lappend merged {*}$templates
    set templates ""
  }
  regexp {^\s*pin\("(.+)"\)} $line -> pin
  regexp {^\s*timing_type : (\w+);} $line -> type
  if {[regexp {^(\s*)(\w+)\(scalar\) \{$} $line -> space group]} {
    set scalar 1
    set table [expr {$type in {hold_rising setup_rising} ? "clock_data_slew_check" : "clock_slew_delay"}]
    lappend merged "$space$group\($table) \{" "$space  $clock_index"
    if {$table eq "clock_data_slew_check"} {
      lappend merged "$space  $data_index"
    }
    continue
  } elseif {[regexp {^\s*(\w+)\(\w+\) \{$} $line -> group]} {
    set scalar 0
  }

  if {$templates ne "" && [string match *total_output_net_capacitance* $line]} {
    lappend merged "${indent}variable_1 : input_net_transition;" "${indent}variable_2 : total_output_net_capacitance;"
  } elseif {[regexp {^\s*index_1\((.*)\);$} $line -> axis]} {
    lappend merged "$indent$clock_index" "${indent}index_2($axis);"
  } elseif {[regexp {^\s*values\(} $line] && $type in {hold_rising setup_rising}} {
    set edge [expr {$group eq "rise_constraint" ? "rise" : "fall"}]
    set table_rows {}
    foreach slew $clock_slews {
      if {![dict exists $checks "$pin $type $edge $slew"]} {
        error "no $type path from $pin ($edge)"
      }
      lappend table_rows "\"[join [dict get $checks "$pin $type $edge $slew"] {, }]\""
    }
    lappend merged "${indent}values([join $table_rows {, }]);"
  } elseif {[regexp {^\s*values\(} $line] && $scalar} {
    set values [lmap row $rows {regsub {^\s*values\("(.*)"\);$} $row {\1}}]
    lappend merged "${indent}values(\"[join $values {, }]\");"
  } elseif {[regexp {^\s*values\(} $line]} {
    set values [lmap row $rows {regsub {^\s*values\((.*)\);$} $row {\1}}]
    lappend merged "${indent}values([join $values {, }]);"
  } else {
    lappend merged $line
  }
}
set channel [open $views_dir/${design}_$corner.lib w]
puts -nonewline $channel [join $merged \n]
close $channel
puts "Wrote $views_dir/${design}_$corner.lib, at clock slews of [join $clock_slews {, }] ps"
