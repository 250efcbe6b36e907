# ----------------------------------------------------------------------------
# route_sram_pins.tcl
# SRAM track phase and tie cells before routing
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Layer adjustment at the bus pins
# ----------------------------------------------------------------------------

# The 513 bus pins of each edge take every M4 and M6 track of their band,
# and each pin's net leaves east on its own layer. The platform holds back
# 25% of every layer's tracks from global routing, fewer than the pins need
# there, and a second placement ended with overflow in the gcells next to
# the west bus pins on M2, M4 and M7. M4 and M6 are held back by 10%
# instead; across the block they were 38% and 29% used in the first pass.
set_global_routing_layer_adjustment M4 0.10
set_global_routing_layer_adjustment M6 0.10

# ----------------------------------------------------------------------------
# Tie cells
# ----------------------------------------------------------------------------

# The unused data and mask columns of every SRAM are tied, and placement
# gives each tied pin a tie cell of its own, up to 100 at one SRAM edge.
# The pins of one SRAM are moved to the tie cell of their kind nearest the
# middle of its edge, and the other tie cells are removed.
set merged 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set middle [expr {([$box yMin] + [$box yMax]) / 2}]

  set tied {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] != 2} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set tie [$driver getInst]
    set tie_master [[$tie getMaster] getName]
    if {![string match TIE* $tie_master]} continue
    dict lappend tied $tie_master [list $iterm $tie $net]
  }

  dict for {tie_master entries} $tied {
    set kept ""
    set best 0
    foreach entry $entries {
      lassign [[lindex $entry 1] getLocation] x y
      if {$kept eq "" || abs($y - $middle) < $best} {
        set kept $entry
        set best [expr {abs($y - $middle)}]
      }
    }
    set kept_net [lindex $kept 2]
    foreach entry $entries {
      if {$entry eq $kept} continue
      lassign $entry iterm tie net
      $iterm disconnect
      $iterm connect $kept_net
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $net
      incr merged
    }
  }
}
puts "Tie cells removed at the SRAM pins: $merged"

# ----------------------------------------------------------------------------
# Track phase
# ----------------------------------------------------------------------------

# The SRAM pins are small M4 squares in one column, reached only by vias to
# M5. Where an M5 track runs through that column, detailed routing failed
# in every tile along the edge (DRT-0255, link banks). The floorplan puts
# every SRAM on the period of the sites and the M5 tracks counted from the
# core origin, where its pin column lies between two M5 tracks, before the
# power grid is built around it. An SRAM found off that period here stops
# the flow: moving it now would leave the grid's vias at its pin edge.
set tech [[ord::get_db] getTech]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set track_pitch [[$tech findLayer M5] getPitch]
set divisor $site_width
set remainder $track_pitch
while {$remainder} {
  set next [expr {$divisor % $remainder}]
  set divisor $remainder
  set remainder $next
}
set period [expr {$site_width * $track_pitch / $divisor}]
set origin [[$block getCoreArea] xMin]

foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lassign [$inst getLocation] x y
  set offset [expr {($x - $origin) % $period}]
  if {$offset} {
    error [format "route_sram_pins.tcl: %s is %.3f um off the M5 track period" \
      [$inst getName] [expr {double($offset) / $dbu}]]
  }
}
puts "Every SRAM is on the M5 track period"

global_connect
