# Synthesis

yosys -import

set level $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
source flow/lib/libraries.tcl
source flow/$level/setup.tcl
file mkdir $build_dir/reports

# Read cells and macros as black boxes
set liberty_files [cell_liberty SS]
foreach macro $macro_masters {
  lappend liberty_files [fakeram_liberty $macro SS]
}
set liberty_args {}
foreach file $liberty_files {
  read_liberty -lib $file
  lappend liberty_args -liberty $file
}
set dont_use_args {}
foreach pattern $dont_use_cells {
  lappend dont_use_args -dont_use $pattern
}

# Elaborate the RTL with its hierarchy
set slang_args [list --top $design --keep-hierarchy --ignore-assertions -D SYNTHESIS]
foreach module $synth_blackboxes {
  lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $design

# Map to generic gates, adders as Kogge-Stone carry trees
synth -top $design -noabc -extra-map +/choices/kogge-stone.v
opt -purge

# Name every register after the signal it holds
yosys rename -wire

# Map flops to DFFHQN, which has a scan twin
dfflibmap -liberty [flop_liberty SS] {*}$dont_use_args
opt

# Map logic for the fastest clock
set constraint_file $build_dir/abc.constr
set channel [open $constraint_file w]
puts $channel "set_driving_cell $buffer_cell"
puts $channel "set_load 3.9"
close $channel
setundef -zero
abc -D $synth_period_ps -constr $constraint_file {*}$liberty_args {*}$dont_use_args
opt_clean -purge

# Count cells per unit before flattening. The front end names each module
# TYPE$TOP.INSTANCE after the first instance that uses it.
set report_file $build_dir/reports/synth_hierarchy.txt
tee -q -o $report_file stat -hierarchy {*}$liberty_args -top $design
set channel [open $report_file]
set text [read $channel]
close $channel
set channel [open $build_dir/reports/synth_units.txt w]
puts $channel [format "%-20s %-28s %8s %10s %7s %7s" unit module cells "area um2" flops macros]
set unit_pattern [format {^([^$]+)\$%s\.([^.]+)$} $design]
foreach section [lrange [split [string map [list "\n=== " \x01] $text] \x01] 1 end] {
  set header [lindex [split $section " "] 0]
  set is_top [expr {$header eq $design}]
  if {!$is_top && ![regexp $unit_pattern $header -> module]} continue
  set column [expr {$is_top ? 2 : 0}]
  set cells 0
  set area 0.0
  set flops 0
  set macros 0
  foreach line [split $section "\n"] {
    set fields [regexp -all -inline {\S+} $line]
    if {[llength $fields] != 5} continue
    set count [lindex $fields $column]
    set cell_area [lindex $fields [expr {$column + 1}]]
    set type [lindex $fields 4]
    if {![string is integer -strict $count]} continue
    if {[string match *_ASAP7_75t_* $type]} {
      incr cells $count
      set area [expr {$area + $cell_area}]
      if {[string match DFF* $type]} {
        incr flops $count
      }
    } elseif {$type in $macro_masters} {
      incr macros $count
    }
  }
  if {$is_top} {
    puts $channel [format "%-20s %-28s %8d %10.1f %7d %7d" "(top level)" $design $cells $area $flops $macros]
    continue
  }

  # Units of one type and parameters share a module.
  foreach path [split [string trim [tee -q -s result.string select -list $design/t:$header]] "\n"] {
    set unit [lindex [split $path /] end]
    puts $channel [format "%-20s %-28s %8d %10.1f %7d %7d" $unit $module $cells $area $flops $macros]
  }
}
close $channel
puts [exec cat $build_dir/reports/synth_units.txt]

# Flatten and tie constants
flatten
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high_cell -locell {*}$tie_low_cell
insbuf -buf $buffer_cell A Y
opt_clean -purge

# Drop the parameters that the front end writes on each black box, since
# the timing tools' netlist reader takes none. Blocks keep their defaults.
foreach module $synth_blackboxes {
  set dump [tee -q -s result.string dump $design/t:$module]
  foreach {match name} [regexp -all -inline {parameter \\(\S+)} $dump] {
    setparam -unset $name $design/t:$module
  }
}

tee -o $build_dir/reports/synth_stat.txt stat {*}$liberty_args
check -assert -mapped
write_verilog -noattr -noexpr -nohex -nodec $build_dir/synth.v
