# Spare cell plan

# One group: the cells that the synthesized netlists use most for each
# function. AO22 with the group's inverter on its select serves as the
# multiplexer, since the kit has none. Each group has a tie cell of its own.
set spare_mix {
  INVx1_ASAP7_75t_R 2
  NAND2x1_ASAP7_75t_R 2
  NOR2x1_ASAP7_75t_R 2
  AOI21x1_ASAP7_75t_R 1
  XNOR2x2_ASAP7_75t_R 1
  AO22x1_ASAP7_75t_R 1
  BUFx8_ASAP7_75t_L 1
  SDFHx1_ASAP7_75t_L 1
}

# Groups stand this far from a macro or block, whose blockages cover M1 to
# M4, and from each other
set spare_macro_margin_um 2.0

proc spare_setting {name} {
  if {![info exists ::$name]} {
    error "spare setting $name is not set for $::level"
  }
  return [set ::$name]
}

# Short name of a spare's function, from its master
proc spare_kind {master} {
  regexp {^([A-Z]+[0-9]*)x} $master -> kind
  if {![info exists kind]} {
    error "spare master $master has no kind"
  }
  return [dict get {TIELO tie INV inv NAND2 nand NOR2 nor AOI21 aoi XNOR2 xnor AO22 mux BUF buf SDFH flop} $kind]
}

proc center_um {box} {
  return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc nearest_distance {x y points} {
  set nearest Inf
  foreach point $points {
    set nearest [expr {min($nearest, hypot([lindex $point 0] - $x, [lindex $point 1] - $y))}]
  }
  return $nearest
}

proc nearest_index {x y points} {
  set nearest Inf
  set best -1
  set index 0
  foreach point $points {
    set distance [expr {hypot([lindex $point 0] - $x, [lindex $point 1] - $y)}]
    if {$distance < $nearest} {
      set nearest $distance
      set best $index
    }
    incr index
  }
  return $best
}

proc nearest_manhattan {x y points} {
  set nearest Inf
  foreach point $points {
    set nearest [expr {min($nearest, abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y))}]
  }
  return $nearest
}

# Weighted centres of the logic bins nearest to each group, over up to 40
# rounds, with pinned groups held where they are. Returns the centres and
# the weight that each group serves.
proc settle_groups {seeds pinned bins} {
  set groups [llength $seeds]
  for {set round 0} {$round < 40} {incr round} {
    set sums [lrepeat $groups {0.0 0.0 0.0}]
    foreach bin $bins {
      lassign $bin x y weight
      set index [nearest_index $x $y $seeds]
      lassign [lindex $sums $index] sum_x sum_y sum_weight
      lset sums $index [list [expr {$sum_x + $weight * $x}] [expr {$sum_y + $weight * $y}] \
        [expr {$sum_weight + $weight}]]
    }
    set shift 0.0
    set moved {}
    set loads {}
    set index 0
    foreach seed $seeds sum $sums {
      lassign $sum sum_x sum_y sum_weight
      lappend loads $sum_weight
      if {$sum_weight == 0 || $index in $pinned} {
        lappend moved $seed
      } else {
        set next [list [expr {$sum_x / $sum_weight}] [expr {$sum_y / $sum_weight}]]
        set shift [expr {max($shift, hypot([lindex $next 0] - [lindex $seed 0], [lindex $next 1] - [lindex $seed 1]))}]
        lappend moved $next
      }
      incr index
    }
    set seeds $moved
    if {$shift < 0.1} break
  }
  return [list $seeds $loads]
}

# Row and left edge of the free, site-aligned stretch of a row nearest to
# a point (dbu), searched over rows within 60 um
proc free_row_place {x y width obstacles} {
  set reach [ord::microns_to_dbu 60.0]
  set near {}
  foreach obstacle $obstacles {
    lassign $obstacle left bottom right top
    if {$top >= $y - $reach && $bottom <= $y + $reach} {
      lappend near $obstacle
    }
  }
  set best ""
  set best_distance Inf
  foreach row [$::block getRows] {
    set box [$row getBBox]
    set row_bottom [$box yMin]
    set row_top [$box yMax]
    if {abs(($row_bottom + $row_top) / 2 - $y) > $reach} continue
    set site [[$row getSite] getWidth]
    set taken {}
    foreach obstacle $near {
      lassign $obstacle left bottom right top
      if {$top <= $row_bottom || $bottom >= $row_top} continue
      lappend taken [list $left $right]
    }
    set free_left [$box xMin]
    foreach interval [concat [lsort -integer -index 0 $taken] [list [list [$box xMax] [$box xMax]]]] {
      lassign $interval left right
      set free_right [expr {min($left, [$box xMax])}]
      if {$free_right - $free_left >= $width} {
        set start [expr {min(max($x - $width / 2, $free_left), $free_right - $width)}]
        set start [expr {[$box xMin] + (($start - [$box xMin] + $site - 1) / $site) * $site}]
        if {$start + $width <= $free_right} {
          set distance [expr {hypot($start + $width / 2 - $x, ($row_bottom + $row_top) / 2 - $y)}]
          if {$distance < $best_distance} {
            set best_distance $distance
            set best [list $row $start]
          }
        }
      }
      set free_left [expr {max($free_left, $right)}]
    }
  }
  return $best
}
