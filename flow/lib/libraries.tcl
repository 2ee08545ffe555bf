# Kit libraries by corner

set kit_dir $::env(FLOW_HOME)/platforms/asap7
set kit_lib_dir $kit_dir/lib/NLDM

# The first flavour gives the flops, tie cells and clock buffers.
set vt_flavors {L R SL}

set tech_lef $kit_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach vt $vt_flavors {
  lappend cell_lefs $kit_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}

# Keep synthesis and repair off the flops without a scan twin (DFFHQx4),
# the scan flops and clock gates (placed by the flow and the RTL only) and
# the kit's slivers, which crowd the M1 pins.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

set tie_high_cell [list TIEHIx1_ASAP7_75t_[lindex $vt_flavors 0] H]
set tie_low_cell [list TIELOx1_ASAP7_75t_[lindex $vt_flavors 0] L]
set buffer_cell BUFx2_ASAP7_75t_[lindex $vt_flavors 0]

# Corner tags as the kit writes them: SS 0.63 V 100 C, TT 0.70 V 25 C, FF 0.77 V 0 C
proc cell_liberty {corner} {
  global kit_lib_dir vt_flavors
  set files {}
  foreach vt $vt_flavors {
    foreach group {AO OA SIMPLE} {
      lappend files $kit_lib_dir/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_211120.lib.gz
    }
    lappend files $kit_lib_dir/asap7sc7p5t_INVBUF_${vt}VT_${corner}_nldm_220122.lib.gz
    lappend files $kit_lib_dir/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib
  }
  return $files
}

proc flop_liberty {corner} {
  global kit_lib_dir vt_flavors
  return $kit_lib_dir/asap7sc7p5t_SEQ_[lindex $vt_flavors 0]VT_${corner}_nldm_220123.lib
}

# The fakeram views are typical only and serve every corner.
proc fakeram_lef {name} {
  global kit_dir
  return $kit_dir/lef/$name.lef
}

proc fakeram_liberty {name corner} {
  global kit_lib_dir
  return $kit_lib_dir/$name.lib
}

# Views of the hardened lane, written by its own flow
proc block_lef {name} {
  return build/$name/views/$name.lef
}

proc block_liberty {name corner} {
  return build/$name/views/${name}_$corner.lib
}

proc block_chains {name} {
  return build/$name/views/$name.chains
}

# Mean clock latency of a hardened block's registers, in ps, at the slow
# corner, which the level above gives its clock pin as a lead
proc block_latency {name} {
  set file build/$name/views/$name.latency
  if {![file exists $file]} {
    error "$file not found"
  }
  set channel [open $file]
  set latency [string trim [read $channel]]
  close $channel
  if {![string is double -strict $latency]} {
    error "$file holds no latency"
  }
  return $latency
}
