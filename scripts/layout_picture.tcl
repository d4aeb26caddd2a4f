read_db $::env(PICTURE_DB)
set definition [file rootname $::env(PICTURE)].def
write_def $definition
set arguments [list $definition $::env(PICTURE)]

# congestion tiles
# One line for each global-route cell and signal layer with its usage against capacity. The router counts the
# tracks over a macro as used on every layer, so cells inside a macro are left out and the macro is drawn.
if {[info exists ::env(PICTURE_CONGESTION)] && $::env(PICTURE_CONGESTION)} {
  set block [ord::get_db_block]
  set grid [$block getGCellGrid]
  if {$grid eq "NULL"} {
    utl::error FLW 960 "[file tail $::env(PICTURE_DB)] holds no global route."
  }
  set tech [ord::get_db_tech]
  set top [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
  set layers {}
  foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] >= 2 && [$layer getRoutingLevel] <= $top} {
      lappend layers $layer
    }
  }
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros [$inst getBBox] }
  }
  set die [$block getDieArea]
  set xs [list {*}[$grid getGridX] [$die xMax]]
  set ys [list {*}[$grid getGridY] [$die yMax]]
  set tiles [file rootname $::env(PICTURE)].tiles
  set stream [open $tiles w]
  for {set i 0} {$i < [llength $xs] - 1} {incr i} {
    lassign [lrange $xs $i [expr {$i + 1}]] x0 x1
    for {set j 0} {$j < [llength $ys] - 1} {incr j} {
      lassign [lrange $ys $j [expr {$j + 1}]] y0 y1
      set covered 0
      foreach box $macros {
        if {$x0 >= [$box xMin] && $x1 <= [$box xMax] && $y0 >= [$box yMin] && $y1 <= [$box yMax]} { set covered 1 }
      }
      if {$covered} continue
      foreach layer $layers {
        set capacity [$grid getCapacity $layer $i $j]
        if {$capacity <= 0} continue
        puts $stream [format "%s %.3f %.3f %.3f %.3f %.3f" [$layer getName] \
          [ord::dbu_to_microns $x0] [ord::dbu_to_microns $y0] [ord::dbu_to_microns $x1] [ord::dbu_to_microns $y1] \
          [expr {double([$grid getUsage $layer $i $j]) / $capacity}]]
      }
    }
  }
  close $stream
  lappend arguments --tiles $tiles
}

set lefs [list $::env(TECH_LEF) $::env(SC_LEF)]
foreach lef $::env(ADDITIONAL_LEFS) { lappend lefs $lef }
exec $::env(PYTHON_EXE) [file dirname [info script]]/layout_picture.py {*}$arguments {*}$lefs
file delete $definition
if {[info exists tiles]} { file delete $tiles }
