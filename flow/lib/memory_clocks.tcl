# memory clock pins
# The tree builder gives macros a tree of their own, which clocked SRAMs 150 ps before the registers.
# Their clock pins wait on a net of their own during the build and join the register tree afterwards.

# The clock port that a net hangs from through buffers and inverters, or nothing behind a clock gate.
proc clock_port {net} {
  while {![llength [$net getBTerms]]} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return "" }
    set input [[$driver getInst] findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} { return "" }
    set net [$input getNet]
  }
  return [[lindex [$net getBTerms] 0] getName]
}

set block [ord::get_db_block]
set ::memory_clock_pins {}
set ::memory_clock_ports {}
set waiting [odb::dbNet_create $block memory_clock_waiting]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  lappend ::memory_clock_pins [$inst getName]
  dict set ::memory_clock_ports [$inst getName] [clock_port [$pin getNet]]
  $pin disconnect
  $pin connect $waiting
}
utl::info FLW 920 "[llength $::memory_clock_pins] memory clock pins wait for the register tree."
