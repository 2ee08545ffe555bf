# Metal-only ECO: splice the scratch wiring

source flow/lib/common.tcl

read_db $build_dir/eco_netlist.odb
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# Refuse a scratch route with markers
set markers 0
if {[file exists $build_dir/reports/eco_route_drc.rpt]} {
  set channel [open $build_dir/reports/eco_route_drc.rpt]
  set markers [regexp -all -line {^\s*violation type} [read $channel]]
  close $channel
}
if {$markers > 0} {
  error "the scratch route left $markers violations"
}

# Read the routed nets' statements from the scratch DEF
set route_names {}
set channel [open $build_dir/eco_nets.txt]
while {[gets $channel line] >= 0} {
  if {[lindex $line 0] eq "route"} {
    lappend route_names [lindex $line 1]
  }
}
close $channel

set channel [open $build_dir/eco_scratch.def]
set text [read $channel]
close $channel
if {![regexp {\nNETS \d+ ;(.*?)\nEND NETS} $text -> nets_text]} {
  error "eco_scratch.def has no NETS section"
}
set statements {}
foreach statement [split $nets_text ";"] {
  if {[regexp {^\s*-\s+(\S+)\s} $statement -> name] && $name in $route_names} {
    dict set statements $name $statement
  }
}

# Encode one DEF routing statement into a net's wire, as the DEF reader does
proc encode_routing {net statement} {
  global tech
  set body [string range $statement [string first "+ ROUTED" $statement] end]
  if {[string first "+ ROUTED" $statement] < 0} {
    error "[$net getName] has no routing in the scratch DEF"
  }
  set body [string map {"+ ROUTED" " NEW " "(" " ( " ")" " ) "} $body]
  set tokens [regexp -all -inline {\S+} $body]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  set wire [odb::dbWire_create $net]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  set index 0
  set count [llength $tokens]
  set x ""
  set y ""
  set shapes 0
  while {$index < $count} {
    set token [lindex $tokens $index]
    if {$token eq "NEW"} {
      set layer [$tech findLayer [lindex $tokens [incr index]]]
      if {$layer eq "NULL"} {
        error "unknown layer [lindex $tokens $index] in [$net getName]"
      }
      $encoder newPath $layer ROUTED
      incr index
    } elseif {$token eq "("} {
      set values {}
      incr index
      while {[lindex $tokens $index] ne ")"} {
        lappend values [lindex $tokens $index]
        incr index
      }
      incr index
      if {[llength $values] < 2 || [llength $values] > 3} {
        error "unparsed point '$values' in [$net getName]"
      }
      if {[lindex $values 0] ne "*"} {
        set x [lindex $values 0]
      }
      if {[lindex $values 1] ne "*"} {
        set y [lindex $values 1]
      }
      if {[llength $values] == 3} {
        $encoder addPoint $x $y [lindex $values 2]
      } else {
        $encoder addPoint $x $y
      }
      incr shapes
    } elseif {$token eq "RECT"} {
      set values [lrange $tokens [expr {$index + 2}] [expr {$index + 5}]]
      if {[lindex $tokens [expr {$index + 1}]] ne "(" || [lindex $tokens [expr {$index + 6}]] ne ")"} {
        error "unparsed RECT in [$net getName]"
      }
      $encoder addRect {*}$values
      incr index 7
      incr shapes
    } elseif {[regexp {^[A-Za-z]} $token] && [$tech findVia $token] ne "NULL"} {
      $encoder addTechVia [$tech findVia $token]
      incr index
      incr shapes
    } else {
      error "unparsed token '$token' in the routing of [$net getName]"
    }
  }
  $encoder end
  return $shapes
}

foreach name $route_names {
  if {![dict exists $statements $name]} {
    error "$name is missing from the scratch DEF"
  }
  set net [$block findNet $name]
  set shapes [encode_routing $net [dict get $statements $name]]
  puts "$name: $shapes points, vias and patches copied"
}

save_stage routed
