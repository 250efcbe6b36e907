# Bad input for the spare-cell check: the output of one spare NAND2 joins
# the scan link after its cluster's spare flip-flop. The spare is released
# from do-not-touch first, as a metal-only change would do.
set block [ord::get_db_block]
set spare [$block findInst spare_c3_r4_nand2x1_0]
$spare setDoNotTouch 0
set link [[[$block findInst spare_c3_r4_flop] findITerm QN] getNet]
[$spare findITerm Y] connect $link
