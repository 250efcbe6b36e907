# ----------------------------------------------------------------------------
# slvt_share.tcl
# SLVT share of the instances against a limit
# ----------------------------------------------------------------------------

set limit $::env(SLVT_LIMIT)
if {![string is double -strict $limit] || $limit <= 0} {
  error "slvt_share.tcl: SLVT_LIMIT '$limit' is not a percentage"
}

read_db $::env(CHECK_DATABASE)
set block [ord::get_db_block]
if {$block eq "NULL"} {
  error "slvt_share.tcl: $::env(CHECK_DATABASE) holds no block"
}

# Bad inputs are edits of the database in memory
if {[info exists ::env(CHECK_EDIT)] && $::env(CHECK_EDIT) ne ""} {
  source $::env(CHECK_EDIT)
}

# ----------------------------------------------------------------------------
# Count by threshold
# ----------------------------------------------------------------------------

# Taps, fillers, decaps and endcaps carry no logic and macros have no
# threshold, so all are left out. The share is then the higher of the two
# readings of the rule.
set counts {L 0 R 0 SL 0}
set left_out 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {$type eq "BLOCK" || [regexp {^(CORE_SPACER|CORE_WELLTAP|CORE_ANTENNACELL|ENDCAP)} $type]} {
    incr left_out
    continue
  }
  if {![regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> threshold]} {
    error "slvt_share.tcl: [$inst getName] is a [$master getName], of no known threshold"
  }
  dict incr counts $threshold
}

set total [tcl::mathop::+ {*}[dict values $counts]]
if {$total == 0} {
  error "slvt_share.tcl: no standard-cell instances in $::env(CHECK_DATABASE)"
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

puts "database  $::env(CHECK_DATABASE)"
puts [format "%-9s %9s %7s" threshold instances share]
dict for {threshold count} $counts {
  puts [format "%-9s %9d %6.2f%%" $threshold $count [expr {100.0 * $count / $total}]]
}
puts [format "%-9s %9d" total $total]
puts [format "%-9s %9d" "left out" $left_out]

set share [expr {100.0 * [dict get $counts SL] / $total}]
if {$share > $limit} {
  puts [format "SLVT SHARE FAIL: %.2f%% of %d instances is above the limit of %s%%" $share $total $limit]
  exit 1
}
puts [format "SLVT SHARE PASS: %.2f%% of %d instances, limit %s%%" $share $total $limit]
