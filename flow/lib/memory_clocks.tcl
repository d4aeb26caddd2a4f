# memory clock pins
# The tree builder gives macros a tree of their own, which clocked SRAMs 150 ps before the registers.
# Their clock pins wait on a net of their own during the build and join the register tree afterwards.
set block [ord::get_db_block]
set ::memory_clock_pins {}
set waiting [odb::dbNet_create $block memory_clock_waiting]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  lappend ::memory_clock_pins [$inst getName]
  $pin disconnect
  $pin connect $waiting
}
utl::info FLW 920 "[llength $::memory_clock_pins] memory clock pins wait for the register tree."
