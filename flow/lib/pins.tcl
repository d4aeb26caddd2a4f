# The names of the ports that match the patterns, in the patterns' order and each name once, with bus bits
# in index order.
proc matching_ports {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [lsort -dictionary [lmap port [get_ports -quiet $pattern] { get_full_name $port }]] {
      if {$port ni $names} { lappend names $port }
    }
  }
  return $names
}

# Places the ports that match the patterns, in that order, on every other track of the layer along one edge,
# spread evenly between two distances from the edge's west or south end.
proc place_edge_pins {edge layer from to patterns} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  set pitch [ord::dbu_to_microns [$tech_layer getPitch]]
  set width [ord::dbu_to_microns [$tech_layer getWidth]]
  set depth [expr {4 * $pitch}]
  set grid [$block findTrackGrid $tech_layer]
  set tracks [expr {$edge in {north south} ? [$grid getGridX] : [$grid getGridY]}]
  set origin [ord::dbu_to_microns [lindex $tracks 0]]
  set names [matching_ports $patterns]
  if {![llength $names]} { return }

  set slots [expr {int(($to - $from) / (2 * $pitch))}]
  if {[llength $names] > $slots} {
    utl::error FLW 910 "[llength $names] pins do not fit $slots slots on the $edge edge between $from and $to um."
  }
  set step [expr {2 * $pitch * ($slots / [llength $names])}]
  set offset [expr {$from + ($to - $from - $step * ([llength $names] - 1)) / 2}]
  switch $edge {
    north { set fixed [ord::dbu_to_microns [$die yMax]]; set size [list $width $depth] }
    south { set fixed [ord::dbu_to_microns [$die yMin]]; set size [list $width $depth] }
    east  { set fixed [ord::dbu_to_microns [$die xMax]]; set size [list $depth $width] }
    west  { set fixed [ord::dbu_to_microns [$die xMin]]; set size [list $depth $width] }
  }
  foreach name $names {
    set along [expr {$origin + $pitch * round(($offset - $origin) / $pitch)}]
    if {$edge in {north south}} {
      set location [list $along $fixed]
    } else {
      set location [list $fixed $along]
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    set offset [expr {$offset + $step}]
  }
}

# Stops the flow if a port was left for the pin placer, which would put it on any edge.
proc require_placed_pins {} {
  set open {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set pins [$bterm getBPins]
    if {![llength $pins] || [[lindex $pins 0] getPlacementStatus] ni {FIRM LOCKED FIXED COVER}} {
      lappend open [$bterm getName]
    }
  }
  if {[llength $open]} {
    utl::error FLW 911 "[llength $open] ports have no place in the floorplan, among them [lindex $open 0]."
  }
}
