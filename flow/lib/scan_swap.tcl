set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# SCAN_EXCLUDE names the flops that stay plain, such as the stages of a reset synchroniser.
proc scan_excluded {name} {
  if {![info exists ::env(SCAN_EXCLUDE)]} { return 0 }
  foreach pattern $::env(SCAN_EXCLUDE) {
    if {[string match $pattern $name]} { return 1 }
  }
  return 0
}

# flops to scan flops
# SDFH keeps the QN polarity of DFFHQN, so only SE and SI are new. SI is stitched after global placement.
set swapped 0
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQNx([1-3])_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> size vt]} continue
  set name [$inst getName]
  if {[scan_excluded $name]} continue
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set location [$inst getLocation]
  odb::dbInst_destroy $inst

  set scan [odb::dbInst_create $block [$db findMaster SDFHx${size}_ASAP7_75t_$vt] $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} { [$scan findITerm $pin] connect $net }
  }
  [$scan findITerm SE] connect $scan_enable
  $scan setLocation {*}$location
  incr swapped
}
utl::info FLW 901 "Swapped $swapped flops for scan flops."

set plain 0
foreach inst [$block getInsts] {
  if {[string match DFF* [[$inst getMaster] getName]] && ![scan_excluded [$inst getName]]} { incr plain }
}
if {$plain} {
  utl::error FLW 902 "$plain flops have no scan twin."
}
