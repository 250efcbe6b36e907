# ----------------------------------------------------------------------------
# scan_swap.tcl
# Replace every flip-flop with its scan equivalent
# ----------------------------------------------------------------------------

# The resizer's scan_replace fails on this platform, so each DFFHQN is
# rebuilt by hand as the SDFH of the same drive and threshold, keeping its
# name and nets. SE joins scan_en. SI stays open until the chains are
# stitched after global placement.

set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "scan_swap.tcl: no scan_en net"
}

set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master getType] ne "CORE"} continue
  set name [$inst getName]
  set master_name [$master getName]
  if {[string match ICG* $master_name] || [string match SDFH* $master_name]} continue
  if {![regexp {^DFFHQN(x\d+)_ASAP7_75t_(\w+)$} $master_name -> drive threshold]} {
    error "scan_swap.tcl: $name is a $master_name, which has no scan equivalent here"
  }
  set scan_master [$db findMaster SDFH${drive}_ASAP7_75t_$threshold]
  if {$scan_master eq "NULL"} {
    error "scan_swap.tcl: SDFH${drive}_ASAP7_75t_$threshold is not loaded"
  }

  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  incr swapped
}

# Destroying the flip-flops empties every exception that named them, so the
# constraints are cleared and read again from their source.
sta::clear_sta
read_sdc $::env(FLOW_SDC_FILE)

puts "Scan swap: $swapped flip-flops replaced by SDFH"
