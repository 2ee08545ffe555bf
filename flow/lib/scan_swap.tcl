# Scan flop swap

set scan_enable [[$block findBTerm $scan_enable_port] getNet]
set swapped 0
set kept 0
set db [ord::get_db]

# Replace each DFFHQN by the SDFH of the same drive and flavour, keeping its
# name and nets. SI stays open until the chains are stitched.
foreach inst [$block getInsts] {
  set twin [scan_twin [[$inst getMaster] getName]]
  if {$twin eq ""} continue
  if {[is_synchronizer $inst]} {
    incr kept
    continue
  }
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block [$db findMaster $twin] $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}
global_connect
puts "Scan swap: $swapped flops swapped, $kept synchronizer stages kept"
