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
