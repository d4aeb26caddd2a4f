# A small assembly that misses every layout target: the slice placed at 60% and the transfer partition at
# 40%, the slice's final cells half SLVT, a top 3 times as wide as tall with a 25 um channel and half its
# cells SLVT, and IR drops of 2.5% at the top and 1.0% in the slice on VDD.
set out $::env(OUT)
lassign [split $::env(DATABASE) /] level stage
set platform [file join $::env(FLOW_HOME) platforms/asap7/lef]

read_lef [file join $platform asap7_tech_1x_201209.lef]
foreach flavour {R L SL} {
  read_lef [file join $platform asap7sc7p5t_28_${flavour}_1x_220121a.lef]
}

# partitions as blocks
set lef [file join $out partitions.lef]
set file [open $lef w]
foreach {name width} {hn_tag_slice 20 hn_xfer 30} {
  puts $file "MACRO $name\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;\n  SIZE $width BY 50 ;\nEND $name\n"
}
puts $file "END LIBRARY"
close $file
read_lef $lef

set def [list "VERSION 5.8 ;" {DIVIDERCHAR "/" ;} {BUSBITCHARS "[]" ;} "DESIGN $level ;" "UNITS DISTANCE MICRONS 1000 ;"]
set components {}

# partition: rows of flops up to the utilization, every other one SLVT in the slice's final database
if {$level ne "libby_hn"} {
  lappend def "DIEAREA ( 0 0 ) ( 20000 20000 ) ;"
  for {set row 0} {$row < 66} {incr row} {
    lappend def "ROW ROW_$row asap7sc7p5t 1080 [expr {1080 + 270 * $row}] [expr {$row % 2 ? "FS" : "N"}] DO 330 BY 1 STEP 54 0 ;"
  }
  set utilization [dict get {hn_tag_slice 0.60 hn_xfer 0.40} $level]
  set flops [expr {int($utilization * 17.82 * 17.82 / (1.08 * 0.27))}]
  for {set index 0} {$index < $flops} {incr index} {
    set flavour [expr {$level eq "hn_tag_slice" && $stage eq "final" && $index % 2 ? "SL" : "R"}]
    set x [expr {1080 + 1080 * ($index % 16)}]
    set y [expr {1080 + 270 * ($index / 16)}]
    lappend components "- flop_$index DFFHQNx1_ASAP7_75t_$flavour + PLACED ( $x $y ) [expr {($index / 16) % 2 ? "FS" : "N"}] ;"
  }
}

# top: five partitions with a wide channel west of hn_xfer, and ten cells of its own
if {$level eq "libby_hn"} {
  lappend def "DIEAREA ( 0 0 ) ( 300000 100000 ) ;"
  foreach {name master x} {u_slice0 hn_tag_slice 10000 u_slice1 hn_tag_slice 35000 u_xfer hn_xfer 80000
                           u_slice2 hn_tag_slice 115000 u_slice3 hn_tag_slice 140000} {
    lappend components "- $name $master + FIXED ( $x 25000 ) N ;"
  }
  for {set index 0} {$index < 10} {incr index} {
    set flavour [expr {$index % 2 ? "SL" : "R"}]
    lappend components "- buffer_$index BUFx2_ASAP7_75t_$flavour + PLACED ( [expr {200000 + 1080 * $index}] 1080 ) N ;"
  }
}

lappend def "COMPONENTS [llength $components] ;" {*}$components "END COMPONENTS" "END DESIGN"
set path [file join $out $level $stage.def]
set file [open $path w]
puts $file [join $def "\n"]
close $file
read_def $path
write_db [file join $out $level $stage.odb]

# sign-off reports with the static drop of each rail
if {$stage eq "final"} {
  set drops [dict get {libby_hn {VDD 2.5 VSS 1.0} hn_tag_slice {VDD 1.0 VSS 0.5} hn_xfer {VDD 0.4 VSS 0.4}} $level]
  set items [lmap {rail drop} $drops {
    format {{"name": "drop/%s", "status": "pass", "text": "%s %% (at most 2), at flop_0"}} $rail $drop
  }]
  file mkdir [file join $out signoff $level]
  set file [open [file join $out signoff $level report.json] w]
  puts $file "{\"checks\": {\"ir\": {\"status\": \"pass\", \"items\": \[[join $items {, }]\]}}}"
  close $file
}
