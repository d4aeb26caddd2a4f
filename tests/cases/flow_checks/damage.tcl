read_db $::env(DAMAGE_IN)
set block [ord::get_db_block]

# one SRAM onto another
set memories [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]
set target [[lindex $memories 1] getBBox]
[lindex $memories 0] setPlacementStatus PLACED
[lindex $memories 0] setLocation [$target xMin] [$target yMin]
[lindex $memories 0] setPlacementStatus FIRM

# one cell off its ground
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set ground [$inst findITerm VSS]
  if {$ground ne "NULL"} {
    $ground disconnect
    break
  }
}

write_db $::env(DAMAGE_OUT)
