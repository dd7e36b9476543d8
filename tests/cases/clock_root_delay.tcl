read_db $::env(ROUTED_DB)
set block [ord::get_db_block]

# a delay cell between the s_axil_aclk pin and its tree
set root [[$block findBTerm s_axil_aclk] getNet]
set delay [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_dlygate4sd3_1] clock_root_delay]
set tree [odb::dbNet_create $block clock_root_delayed]
foreach iterm [$root getITerms] {
    $iterm disconnect
    $iterm connect $tree
}
[$delay findITerm A] connect $root
[$delay findITerm X] connect $tree
lassign [[$block findBTerm s_axil_aclk] getFirstPinLocation] found x y
$delay setLocation $x $y
$delay setPlacementStatus PLACED

puts "clock_root_delay: [llength [$tree getITerms]] pins moved behind a delay cell on s_axil_aclk"
write_db $::env(DAMAGED_DB)
