# tied scan outputs
# The RTL ties the top's own scan outputs low until the chains exist. The tie cell and the port buffer
# in front of it are removed here, or the output would keep them as a second driver beside its chain.
set block [ord::get_db_block]
foreach {clock input output} $::env(SCAN_CHAINS) {
  set net [[$block findBTerm $output] getNet]
  while {$net ne "NULL" && [llength [$net getITerms]] == 1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match TIE* $master]} {
      utl::info FLW 932 "Tie cell [$inst getName] removed from $output."
      odb::dbInst_destroy $inst
      if {![llength [$net getBTerms]]} { odb::dbNet_destroy $net }
      break
    }
    if {![string match BUF* $master]} break
    set upstream [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    if {![llength [$net getBTerms]]} { odb::dbNet_destroy $net }
    set net $upstream
  }
}

source $::env(FLOW_LIB)/scan_stitch.tcl

# names without brackets
# The stitch names its port buffers and nets after the ports, and the top's scan ports are bits of a bus.
# Sign-off's parasitics did not reach an instance named scan_out[0]_buffer, which stopped its power and
# IR-drop runs (top13), so the brackets become underscores.
foreach object [concat [$block getInsts] [$block getNets]] {
  set name [$object getName]
  if {[regexp {^scan_(in|out)\[\d+\]_\w+$} $name]} {
    $object rename [string map {[ _ ] {}} $name]
  }
}

