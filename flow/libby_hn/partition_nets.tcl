# long nets between partitions
# The slices' message buses leave from their north faces and reach hn_xfer's west and east faces, so a
# net from u_slice0 or u_slice3 runs along the north band and down the channel beside hn_xfer, about
# 190 um. The partitions' timing views give their pins no slew limit, so the flow's repairs never
# buffered these nets: on top16's global route u_slice0/msg_tags[5] drove 85 fF with a slew of 1.68 ns
# at hn_xfer's pin, and missed setup by 117.3 ps. Before the placement's repair, every net that joins
# two partitions is buffered wherever it runs more than 160 um; the other nets are held meanwhile. On
# top16's placement this step alone put 704 buffers on the 611 such nets (1,249 at 100 um), and
# u_xfer/msg_tags[5] then met setup by 671.8 ps on the placement's estimate with ideal clocks.
set block [ord::get_db_block]
set held {}
set joins 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} continue
  set blocks 0
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} { incr blocks }
  }
  if {$blocks >= 2 && ![llength [$net getBTerms]]} {
    incr joins
  } elseif {![$net isDoNotTouch]} {
    lappend held $net
    $net setDoNotTouch 1
  }
}
estimate_parasitics -placement
set before [llength [get_cells -hierarchical *]]
repair_design -max_wire_length 160
utl::info FLW 975 "[expr {[llength [get_cells -hierarchical *]] - $before}] buffers on the $joins nets between partitions."
foreach net $held { $net setDoNotTouch 0 }
