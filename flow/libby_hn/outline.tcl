# Read by make with the abstracts of hn_tag_slice and hn_xfer. Prints the die area, the core area, the x of
# each partition in the row from west to east, and the row's y, all in um.
proc abstract_size {path} {
  set file [open $path]
  set text [read $file]
  close $file
  if {![regexp {\n\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)} $text -> width height]} {
    error "$path gives no SIZE"
  }
  list $width $height
}
lassign [abstract_size [lindex $argv 0]] slice_width slice_height
lassign [abstract_size [lindex $argv 1]] xfer_width xfer_height

# row of partitions
# West to east u_slice0, u_slice1, u_xfer, u_slice2, u_slice3, after a strip of 11.016 um for the control
# registers and the reset synchronisers. Each x is rounded up to 0.432 um, a multiple of the site and of
# the M5 pitch, so that every copy's pins stay on the top's tracks. The channels beside u_xfer take its
# side pins on M4, those between two slices only supply and the clock.
set margin 1.08
set grid 0.432
set row 0.27
set widths [list $slice_width $slice_width $xfer_width $slice_width $slice_width]
set channels {4.32 11.2 11.2 4.32}
set x [expr {$margin + 11.016}]
set places {}
foreach width $widths channel [list {*}$channels 0] {
  lappend places [format %.3f $x]
  set east [expr {$x + $width}]
  set x [expr {$grid * ceil(($east + $channel) / $grid - 1e-6)}]
}

# die
# East of the row a strip of at least 2.592 um holds taps and supply. The south band is 24.3 um deep, the
# north band at least 37.53 um, and the die height is a whole number of rows. Bands of 16.2 and 25.11 um
# left the write queue in the channel west of u_xfer, and global route overflowed there and in the north
# band (run top_cts_3). The deeper bands take the queue and bring the die to 1.5 times as wide as tall.
set width [expr {$grid * ceil(($east + 2.592 + $margin) / $grid - 1e-6)}]
set bottom [expr {$margin + 24.3}]
set height [expr {$row * ceil(($bottom + max($slice_height, $xfer_height) + 37.53 + $margin) / $row - 1e-6)}]
puts [format "0 0 %.3f %.3f" $width $height]
puts [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$width - $margin}] [expr {$height - $margin}]]
puts "$places [format %.3f $bottom]"
