# ----------------------------------------------------------------------------
# clock_tree_leaf_weak.tcl
# Bad input for clock-tree: one leaf driver made weak
# ----------------------------------------------------------------------------

# The clock buffer that drives the most register clock pins, first by name
# among equals, becomes an HB1xp67, a delay cell of weak drive. Its pins and
# wires stay, so only the drive changes, and its net's slew goes far over
# the tree limit.
set block [ord::get_db_block]
set weak_master [[ord::get_db] findMaster HB1xp67_ASAP7_75t_L]
if {$weak_master eq "NULL"} {
  error "clock_tree_leaf_weak.tcl: no HB1xp67 master"
}

set leaf ""
set most 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  set inst [$driver getInst]
  if {![string match BUF* [[$inst getMaster] getName]]} continue
  set registers 0
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isSequential]} { incr registers }
  }
  if {$registers > $most || ($registers == $most && $leaf ne ""
      && [string compare [$inst getName] [$leaf getName]] < 0)} {
    set leaf $inst
    set most $registers
  }
}
if {$leaf eq ""} {
  error "clock_tree_leaf_weak.tcl: no clock buffer drives a register"
}

set from [[$leaf getMaster] getName]
$leaf swapMaster $weak_master
puts "clock_tree_leaf_weak.tcl: [string map {\\ {}} [$leaf getName]] $from -> HB1xp67_ASAP7_75t_L,\
      $most register clock pins"
