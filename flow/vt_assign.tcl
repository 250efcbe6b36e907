# ----------------------------------------------------------------------------
# vt_assign.tcl
# Threshold assignment of the setup-critical cones: RVT -> LVT -> SLVT
# ----------------------------------------------------------------------------

# With the design loaded, parasitics read or estimated and the SDC at the
# flow's period (clocks propagated):
#
#   source flow/vt_assign.tcl
#   vt_assign::run <slack_target_ps> <slvt_limit_pct>
#
# The step repeatedly takes the setup endpoints of the slow scene whose
# slack is below the target, walks the worst path of each and moves its
# data-path cells to the next faster flavour of the same cell (_R -> _L,
# _L -> _SL). The flavours of one cell have one layout: the same size, pins
# and obstructions, and differ only in the threshold implant layers (RVTN,
# LVTN, SLVTN and the P ones), so a swap keeps placement and wires. Every
# candidate is tried in the timer first; its gain is the change of the
# worst setup slack through its output pin, and the candidates with the
# largest gain are kept, path by path, until each path's deficit is
# covered. A swap is taken back when it leaves a hold slack through the
# cell at the fast scene below the hold margin (or lower than it was).
# The SLVT share is counted as scripts/slvt_share.tcl counts it, SLVT
# instances over all instances but taps, fillers, decaps, endcaps and
# macros, and never passes the limit.
#
# Left alone: dont_touch instances and the spare cells (spare_*), clock
# gates (ICG*), macros, physical-only cells, cells on clock nets, and the
# flip-flops unless vt_assign::allow_flops is set (SDFHx1_ASAP7_75t_SL is in
# the SLVT Liberty and LEF with the same layout; a flop swap changes the
# load on the clock tree, so it is off by default and only measured).
#
# Parasitics: replace_cell keeps the timer consistent and keeps read SPEF
# parasitics. Estimated parasitics of the swapped cell's nets are
# re-estimated by the estimator's callback from placement, not from the
# global routes, so with estimated parasitics the step estimates them
# again from the global routes after every round (vt_assign::estimate).

namespace eval vt_assign {
  # Fast-scene hold slack a swap may not go below, ps
  variable hold_margin_ps 10.0
  # Setup endpoints taken per round, worst first
  variable endpoints_per_round 400
  variable max_rounds 30
  # A candidate gaining less than this on its worst path is not taken, ps
  variable min_gain_ps 0.5
  # Flip-flops: 0 leaves them (only their possible gain is measured)
  variable allow_flops 0
  # Masters left alone besides those above, glob patterns (e.g. HB* to
  # keep the hold buffers at their threshold)
  variable skip_masters {}
  # Command that estimates the parasitics again after a round, when they
  # were estimated; "auto" takes the global routes
  variable estimate auto
  # Scenes: setup at the slow corner, hold at the fast one
  variable setup_scene slow
  variable hold_scene fast

  variable next_flavour {R L L SL}
  variable log {}
}

proc vt_assign::note {line} {
  puts "VT assign: $line"
}

# Name split: footprint and flavour, or "" for a cell with no flavour
proc vt_assign::flavour {master_name} {
  if {[regexp {^(.*)_ASAP7_75t_(R|L|SL)$} $master_name -> footprint flavour]} {
    return [list $footprint $flavour]
  }
  return ""
}

# Cell family for the summary: NAND2x1 -> NAND2, BUFx2 -> BUF, HB4xp67 -> HB4
proc vt_assign::family {master_name} {
  set footprint [lindex [flavour $master_name] 0]
  if {[regexp {^([A-Za-z0-9]+?)x[0-9p]+[a-z]*$} $footprint -> family]} { return $family }
  return $footprint
}

proc vt_assign::is_flop {master_name} {
  return [regexp {^(SDF|DFF|DHL|DLL|ASYNC_DFF)} $master_name]
}

# Instances counted by scripts/slvt_share.tcl, and the SLVT ones
proc vt_assign::count_share {} {
  variable total 0
  variable slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    if {$type eq "BLOCK" || [regexp {^(CORE_SPACER|CORE_WELLTAP|CORE_ANTENNACELL|ENDCAP)} $type]} continue
    incr total
    if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
  }
}

proc vt_assign::share {} {
  variable total
  variable slvt
  return [expr {100.0 * $slvt / $total}]
}

# The same layout but for the threshold implant: size, pins and
# obstructions outside the VT layers. Cached by master pair.
proc vt_assign::layout {master} {
  set out [list [$master getWidth] [$master getHeight] [[$master getSite] getName]]
  foreach mterm [$master getMTerms] {
    set shapes {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [$box getTechLayer]
        lappend shapes [list [expr {$layer eq "NULL" ? "via" : [$layer getName]}] \
          [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    lappend out [list [$mterm getName] [$mterm getSigType] [$mterm getIoType] [lsort $shapes]]
  }
  set obstructions {}
  foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    set name [expr {$layer eq "NULL" ? "via" : [$layer getName]}]
    if {[regexp {VT[NP]$} $name]} continue
    lappend obstructions [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  lappend out [lsort $obstructions]
  return $out
}

proc vt_assign::same_layout {from to} {
  variable layout_cache
  set key "$from $to"
  if {![info exists layout_cache($key)]} {
    set db [ord::get_db]
    set a [$db findMaster $from]
    set b [$db findMaster $to]
    set layout_cache($key) [expr {$a ne "NULL" && $b ne "NULL" && [layout $a] eq [layout $b]}]
  }
  return $layout_cache($key)
}

# The faster master of an instance, or "" with the reason in reason_var
proc vt_assign::faster_master {inst reason_var} {
  variable next_flavour
  variable allow_flops
  upvar $reason_var reason
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master getType] ne "CORE"} { set reason physical; return "" }
  if {[string match spare_* [$inst getName]] || [$inst isDoNotTouch]} { set reason dont_touch; return "" }
  if {[string match ICG* $name]} { set reason clock_gate; return "" }
  variable skip_masters
  foreach pattern $skip_masters {
    if {[string match $pattern $name]} { set reason skipped; return "" }
  }
  set split [flavour $name]
  if {$split eq ""} { set reason no_flavour; return "" }
  lassign $split footprint flavour
  if {![dict exists $next_flavour $flavour]} { set reason fastest; return "" }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK" && ![is_flop $name]} { set reason clock_net; return "" }
  }
  set to ${footprint}_ASAP7_75t_[dict get $next_flavour $flavour]
  if {[is_flop $name] && !$allow_flops} { set reason flop; return $to }
  if {![same_layout $name $to]} { set reason layout; return "" }
  if {[get_lib_cells -quiet */$to] eq ""} { set reason no_liberty; return "" }
  set reason ""
  return $to
}

# ----------------------------------------------------------------------------
# Timing figures
# ----------------------------------------------------------------------------

# Worst slack, TNS and failing endpoints of setup at the slow scene
proc vt_assign::setup_figures {} {
  variable setup_scene
  set paths [find_timing_paths -path_delay max -scenes $setup_scene -sort_by_slack \
    -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0]
  set tns 0.0
  foreach path $paths { set tns [expr {$tns + [get_property $path slack]}] }
  set worst [worst_path_slack max $setup_scene]
  return [list $worst $tns [llength $paths]]
}

proc vt_assign::worst_path_slack {delay scene} {
  set path [lindex [find_timing_paths -path_delay $delay -scenes $scene -sort_by_slack -group_path_count 1] 0]
  if {$path eq ""} { return 1e9 }
  return [get_property $path slack]
}

proc vt_assign::figures {} {
  variable hold_scene
  lassign [setup_figures] worst tns failing
  return [dict create worst $worst tns $tns failing $failing \
    hold [worst_path_slack min $hold_scene] share [share]]
}

proc vt_assign::report_figures {title f} {
  note [format "%-7s setup WNS %8.2f ps  TNS %10.2f ps  failing %5d  hold WNS %7.2f ps  SLVT %5.2f%%" \
    $title [dict get $f worst] [dict get $f tns] [dict get $f failing] [dict get $f hold] [dict get $f share]]
}

# ----------------------------------------------------------------------------
# Swaps
# ----------------------------------------------------------------------------

# Worst setup and hold slack through the instance's output pins
proc vt_assign::pin_slacks {inst} {
  set setup 1e9
  set hold 1e9
  foreach pin [get_pins -of_objects [sta_inst $inst]] {
    if {[get_property $pin direction] ne "output"} continue
    set s [get_property $pin slack_max]
    set h [get_property $pin slack_min]
    if {$s ne "" && $s < $setup} { set setup $s }
    if {$h ne "" && $h < $hold} { set hold $h }
  }
  return [list $setup $hold]
}

# The timer's instance, found by its exact name (no pattern)
proc vt_assign::sta_inst {inst} {
  return [sta::find_instance [$inst getName]]
}

proc vt_assign::swap {inst master} {
  replace_cell [sta_inst $inst] $master
}

# Trial of one swap: setup gain and hold slack after, both through the cell.
# With estimated parasitics the baseline is taken after a swap and back,
# so that both readings see the nets estimated the same way.
proc vt_assign::trial {inst to} {
  variable estimated
  set from [[$inst getMaster] getName]
  if {$estimated} {
    swap $inst $to
    swap $inst $from
  }
  lassign [pin_slacks $inst] setup_before hold_before
  swap $inst $to
  lassign [pin_slacks $inst] setup_after hold_after
  swap $inst $from
  return [list [expr {$setup_after - $setup_before}] $hold_before $hold_after]
}

proc vt_assign::hold_ok {before after} {
  variable hold_margin_ps
  return [expr {$after >= $hold_margin_ps || $after >= $before - 0.01}]
}

proc vt_assign::reestimate {} {
  variable estimated
  variable estimate
  if {!$estimated} return
  if {$estimate eq "auto"} {
    estimate_parasitics -global_routing
  } else {
    eval $estimate
  }
}

# ----------------------------------------------------------------------------
# The step
# ----------------------------------------------------------------------------

proc vt_assign::run {{slack_target_ps 0} {slvt_limit_pct 28}} {
  variable endpoints_per_round
  variable max_rounds
  variable min_gain_ps
  variable setup_scene
  variable hold_margin_ps
  variable estimated
  variable slvt
  variable total
  variable allow_flops

  set start [clock milliseconds]
  set estimated [est::have_estimated_parasitics]
  count_share
  set block [ord::get_db_block]
  set before [figures]
  note "target $slack_target_ps ps, SLVT limit $slvt_limit_pct%, hold margin $hold_margin_ps ps,\
    parasitics [expr {$estimated ? {estimated (re-estimated each round)} : {read}}]"
  report_figures before $before
  if {[share] > $slvt_limit_pct} {
    note "the SLVT share is already above the limit; only RVT -> LVT swaps are made"
  }

  set rejected_hold 0
  set rejected_share 0
  set declined {}
  set flop_gain {}
  set done {}
  set last $before
  set stop "rounds"

  for {set round 1} {$round <= $max_rounds} {incr round} {
    set round_start [clock milliseconds]
    set paths [find_timing_paths -path_delay max -scenes $setup_scene -sort_by_slack \
      -group_path_count $endpoints_per_round -endpoint_path_count 1 -slack_max $slack_target_ps]
    if {![llength $paths]} { set stop target; break }

    # Candidates on each path, with the path's deficit
    set work {}
    set candidates {}
    set flops {}
    foreach path $paths {
      set slack [get_property $path slack]
      set cells {}
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "output"} continue
        # By object: names with bus brackets come back escaped
        set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        if {$inst eq "NULL" || $inst eq ""} continue
        set to [faster_master $inst reason]
        if {$reason eq "flop"} {
          dict set flops [$inst getName] [list $inst $to]
          continue
        }
        if {$to eq ""} {
          dict incr declined $reason
          continue
        }
        lappend cells [list $inst $to]
        dict set candidates [$inst getName] [list $inst $to]
      }
      lappend work [list $slack $cells]
    }

    # Trials, only now: a swap leaves the paths found above dangling.
    # Flip-flops that stay are tried for the summary alone.
    dict for {name entry} $flops {
      if {[dict exists $flop_gain $name]} continue
      lassign $entry inst to
      dict set flop_gain $name [lindex [trial $inst $to] 0]
    }
    set flops {}

    # Trials: the gain of each candidate on its worst path
    set gains {}
    dict for {name entry} $candidates {
      lassign $entry inst to
      lassign [trial $inst $to] gain hold_before hold_after
      dict set gains $name [list $gain $hold_before $hold_after]
    }

    # Commits, worst path first, largest gain first, until the deficit is covered
    set committed {}
    foreach item $work {
      lassign $item slack cells
      set need [expr {$slack_target_ps - $slack}]
      set ranked {}
      foreach cell $cells {
        lassign $cell inst to
        set name [$inst getName]
        if {[dict exists $committed $name]} {
          set need [expr {$need - [lindex [dict get $committed $name] 0]}]
          continue
        }
        lappend ranked [list [lindex [dict get $gains $name] 0] $inst $to]
      }
      foreach entry [lsort -real -decreasing -index 0 $ranked] {
        if {$need <= 0} break
        lassign $entry gain inst to
        if {$gain < $min_gain_ps} break
        set name [$inst getName]
        if {[dict exists $committed $name]} continue
        lassign [dict get $gains $name] - hold_before hold_after
        if {![hold_ok $hold_before $hold_after]} { incr rejected_hold; continue }
        set to_sl [string match *_SL $to]
        if {$to_sl && 100.0 * ($slvt + 1) / $total > $slvt_limit_pct} { incr rejected_share; continue }
        set from [[$inst getMaster] getName]
        swap $inst $to
        # The hold through the cell again, with the round's earlier swaps in
        lassign [pin_slacks $inst] - hold_now
        if {![hold_ok $hold_before $hold_now]} {
          swap $inst $from
          incr rejected_hold
          continue
        }
        if {$to_sl} { incr slvt }
        dict set committed $name [list $gain $from]
        # A cell may move twice, R -> L -> SL, in two rounds
        if {[dict exists $done $name]} {
          lassign [dict get $done $name] first - earlier
          dict set done $name [list $first $to [expr {$earlier + $gain}]]
        } else {
          dict set done $name [list $from $to $gain]
        }
        set need [expr {$need - $gain}]
      }
    }

    reestimate
    set now [figures]
    # Swaps that the re-estimated parasitics show below the hold margin go back
    if {[dict get $now hold] < $hold_margin_ps && [dict get $now hold] < [dict get $last hold] - 0.01} {
      set undone 0
      dict for {name entry} $committed {
        lassign $entry gain from
        set inst [$block findInst $name]
        lassign [pin_slacks $inst] - hold_now
        if {$hold_now < $hold_margin_ps} {
          set to [[$inst getMaster] getName]
          swap $inst $from
          if {[string match *_SL $to]} { incr slvt -1 }
          dict unset committed $name
          lassign [dict get $done $name] first - total_gain
          if {$first eq $from} {
            dict unset done $name
          } else {
            dict set done $name [list $first $from [expr {$total_gain - $gain}]]
          }
          incr rejected_hold
          incr undone
        }
      }
      reestimate
      set now [figures]
      note "round $round: $undone swaps taken back for hold"
    }
    note [format "round %2d: %4d endpoints, %4d candidates, %4d swapped, %.1f s" \
      $round [llength $paths] [dict size $candidates] [dict size $committed] \
      [expr {([clock milliseconds] - $round_start) / 1000.0}]]
    report_figures "round $round" $now
    if {![dict size $committed]} { set stop "no candidate gains"; break }
    if {[dict get $now worst] >= $slack_target_ps} { set last $now; set stop target; break }
    if {[dict get $now worst] <= [dict get $last worst] + 0.05 && \
          [dict get $now tns] <= [dict get $last tns] + 0.05} {
      set last $now
      set stop "no gain"
      break
    }
    set last $now
  }

  # ----------------------------------------------------------------------------
  # Summary
  # ----------------------------------------------------------------------------

  set after [figures]
  set by_pair {}
  set by_family {}
  dict for {name entry} $done {
    lassign $entry from to gain
    set pair "[lindex [flavour $from] 1] -> [lindex [flavour $to] 1]"
    dict incr by_pair $pair
    set family [family $from]
    if {![dict exists $by_family $family]} { dict set by_family $family {0 0.0} }
    lassign [dict get $by_family $family] count sum
    dict set by_family $family [list [incr count] [expr {$sum + $gain}]]
  }
  note "stopped: $stop, after [expr {min($round, $max_rounds)}] rounds,\
    [format %.1f [expr {([clock milliseconds] - $start) / 1000.0}]] s"
  note "cells swapped: [dict size $done]"
  dict for {pair count} $by_pair { note [format "  %-9s %6d" $pair $count] }
  note "swaps refused: hold $rejected_hold, SLVT limit $rejected_share"
  note "cells left alone on the critical paths (path visits): $declined"
  set ranked {}
  dict for {family entry} $by_family { lappend ranked [list $family {*}$entry] }
  note "gain by cell family (swaps, sum of trial gains on the worst path through each, ps):"
  foreach entry [lrange [lsort -real -decreasing -index 2 $ranked] 0 11] {
    note [format "  %-10s %5d %9.1f" {*}$entry]
  }
  if {[dict size $flop_gain]} {
    set sum 0.0
    set best 0.0
    dict for {name gain} $flop_gain {
      set sum [expr {$sum + $gain}]
      set best [expr {max($best, $gain)}]
    }
    note [format "flip-flops on the critical paths, left alone: %d; a swap to SLVT would gain %.1f ps on average, %.1f ps at best, through the Q pin" \
      [dict size $flop_gain] [expr {$sum / [dict size $flop_gain]}] $best]
  }
  report_figures before $before
  report_figures after $after
  note [format "SLVT share %.2f%% -> %.2f%% of %d instances (limit %s%%)" \
    [dict get $before share] [dict get $after share] $total $slvt_limit_pct]
  variable result [dict create before $before after $after swaps $done by_pair $by_pair]
  return $result
}
