# Broken spare cells

read_db $::env(CASE_IN)
set block [ord::get_db_block]

# Move one spare a site to the east
set moved [$block findInst spare_g00_inv1]
$moved setPlacementStatus PLACED
lassign [$moved getLocation] x y
$moved setLocation [expr {$x + [[[lindex [$block getRows] 0] getSite] getWidth]}] $y

# Use one spare as a load of another
set user [$block findInst spare_g00_nand1]
set driver [$block findInst spare_g00_inv2]
$user setDoNotTouch 0
$driver setDoNotTouch 0
[[$user findITerm A] getNet] setDoNotTouch 0
set net [odb::dbNet_create $block spare_case_net]
[$user findITerm A] disconnect
[$user findITerm A] connect $net
[$driver findITerm Y] connect $net

# Remove a spare flop and free a buffer for repair
set flop [$block findInst spare_g01_flop1]
$flop setDoNotTouch 0
[[$flop findITerm D] getNet] setDoNotTouch 0
odb::dbInst_destroy $flop
[$block findInst spare_g02_buf1] setDoNotTouch 0

write_db $::env(CASE_OUT)
puts "Wrote $::env(CASE_OUT) with four broken spares"
