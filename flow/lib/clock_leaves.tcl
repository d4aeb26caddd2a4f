# leaf nets of the tree brought to their registers
# The tree builder gives each gated net a tree of its own, and it can leave a leaf buffer far from the
# registers it drives. Sign-off of xfer_final_12 read 57 register clock pins over the 60 ps slew
# limit at TT, worst 121.1 ps at u_message.query_block[38]: its leaf buffer stood 46 um from the middle of
# its 13 registers, which themselves spread over 44 um (half the perimeter of their box). On that layout 24
# of the 1,410 register leaf nets had their buffer more than 20 um from their registers' median, and 40
# spread over more than 50 um. Cloning the buffers of the wide nets alone (xfer_final_13) left the worst
# pin where it was, since that net was not wide.
# First every leaf buffer more than 10 um (CLOCK_LEAF_OFFSET) from the centre of its loads' box moves to that centre, so that
# the long wire lies on the net above, which drives only tree buffers. Then a buffer whose loads still
# spread over more than 40 um is cloned: its loads are split in two halves along the longer side of their
# box, the clone takes one half and stands at its centre, and the original moves to the centre of the
# other. Both hang on the original's input net, so the registers keep their number of tree levels. Halves
# that still spread over 40 um are split again, in up to three rounds. The groups are balanced after this
# (clock_groups.tcl), on the moved and cloned buffers.
# Only the tree builder's buffers (clkbuf_*) that drive registers alone, and their clones, move: the top's
# trunk taps and the delay buffers of the balance stay where they were put, and so do buffers that also
# drive clock gates. Moved, the tree builder's leaf buffer of the tracker entries' gates put a 115 um
# net of the tree ahead of those gates, which was 87 ps on the global route against 14 ps on the
# placement's estimate, and their 32 groups came 50 ps after the others' median (run xfer_leaf_1).
# A clone takes the master of its original.

source $::env(FLOW_LIB)/clock_walk.tcl
# A level may set both distances, in um: CLOCK_LEAF_OFFSET (10 unless set) and CLOCK_LEAF_SPREAD (40).
set leaf_offset [expr {round(1000 * (([info exists ::env(CLOCK_LEAF_OFFSET)]) ? $::env(CLOCK_LEAF_OFFSET) : 10))}]
set leaf_limit [expr {round(1000 * (([info exists ::env(CLOCK_LEAF_SPREAD)]) ? $::env(CLOCK_LEAF_SPREAD) : 40))}]

# The loads' centre and the half perimeter of their box, in DBU.
proc leaf_box {loads} {
  set xs {}
  set ys {}
  foreach load $loads {
    set box [$load getBBox]
    lappend xs [$box xCenter]
    lappend ys [$box yCenter]
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set width [expr {[lindex $xs end] - [lindex $xs 0]}]
  set height [expr {[lindex $ys end] - [lindex $ys 0]}]
  list [expr {([lindex $xs end] + [lindex $xs 0]) / 2}] [expr {([lindex $ys end] + [lindex $ys 0]) / 2}] \
    [expr {$width + $height}] [expr {$width >= $height ? 0 : 1}]
}

# Leaf nets of registers alone driven by a buffer of the tree builder: {net driver loads dummies}. The
# tree builder's dummy loads (clkload*) stay with the buffer and are not counted in the box.
proc register_leaves {} {
  set found {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match clkbuf_* [[$driver getInst] getName]]} continue
    set loads {}
    set dummies {}
    set others 0
    foreach iterm [$net getITerms] {
      if {$iterm eq $driver} continue
      set inst [$iterm getInst]
      if {[string match clkload* [$inst getName]]} {
        lappend dummies $inst
      } elseif {[is_register [$inst getMaster]]} {
        lappend loads $iterm
      } else {
        incr others
      }
    }
    if {[llength $loads] && !$others} { lappend found [list $net $driver $loads $dummies] }
  }
  return $found
}

set moved 0
foreach entry [register_leaves] {
  lassign $entry net driver loads dummies
  lassign [leaf_box $loads] x y
  set inst [$driver getInst]
  lassign [$inst getLocation] dx dy
  if {abs($dx - $x) + abs($dy - $y) <= $leaf_offset} continue
  $inst setLocation $x $y
  foreach dummy $dummies { $dummy setLocation $x $y }
  incr moved
}
utl::info FLW 938 "$moved leaf buffers moved to their loads."

set split 0
for {set round 0} {$round < 3} {incr round} {
  set wide {}
  foreach entry [register_leaves] {
    set loads [lindex $entry 2]
    if {[llength $loads] < 2} continue
    if {[lindex [leaf_box $loads] 2] > $leaf_limit} { lappend wide $entry }
  }
  if {![llength $wide]} break
  foreach entry $wide {
    lassign $entry net driver loads dummies
    set axis [lindex [leaf_box $loads] 3]
    set keyed {}
    foreach load $loads {
      set box [$load getBBox]
      lappend keyed [list [expr {$axis == 0 ? [$box xCenter] : [$box yCenter]}] $load]
    }
    set keyed [lsort -integer -index 0 $keyed]
    set half [expr {[llength $keyed] / 2}]
    set near {}
    set far {}
    foreach item [lrange $keyed 0 [expr {$half - 1}]] { lappend near [lindex $item 1] }
    foreach item [lrange $keyed $half end] { lappend far [lindex $item 1] }
    set original [$driver getInst]
    set input [[$original findITerm A] getNet]
    set name [$original getName]_split_$split
    lassign [leaf_box $far] x y
    drive_loads $input $far $name [$original getMaster] $x $y
    lassign [leaf_box $near] x y
    $original setLocation $x $y
    foreach dummy $dummies { $dummy setLocation $x $y }
    incr split
  }
}
utl::info FLW 936 "$split tree buffers cloned on leaf nets wider than [expr {$leaf_limit / 1000}] um."
