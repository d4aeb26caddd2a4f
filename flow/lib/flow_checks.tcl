source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CHECK_ODB)
source $::env(LAYER_PARASITICS_FILE)
set block [ord::get_db_block]
set failures {}

# constraints that match nothing
utl::redirectStringBegin
set read_error [catch { read_sdc $::env(CHECK_SDC) } message]
set text [utl::redirectStringEnd]
if {$read_error} { lappend failures "sdc: $message" }
foreach line [split $text \n] {
  if {[string match {*WARNING STA-*} $line] || [string match {*ERROR*} $line]} { lappend failures "sdc: $line" }
}

# unconstrained endpoints
# OpenSTA passes no clock edge through a clock gate whose SE is held high, so in scan shift the registers
# look unclocked here. That mode is read for names only, and sign-off times it.
if {$::env(CHECK_ENDPOINTS)} {
  utl::redirectStringBegin
  check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
  set text [string trim [utl::redirectStringEnd]]
  if {$text ne ""} {
    lappend failures "check_setup: [lindex [split $text \n] 0]"
  }
}

# macros
set die [$block getDieArea]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  set name [$inst getName]
  set box [$inst getBBox]
  if {![$inst isFixed]} { lappend failures "macro $name is not fixed" }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
  set mirrors [list R0 1 MX [$master getSymmetryX] MY [$master getSymmetryY] \
    R180 [expr {[$master getSymmetryX] && [$master getSymmetryY]}]]
  if {![dict exists $mirrors [$inst getOrient]] || ![dict get $mirrors [$inst getOrient]]} {
    lappend failures "macro $name is [$inst getOrient], which its LEF does not allow"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "macro $name overlaps [$other getName]"
    }
  }
  lappend macros $inst
}

# supplies
foreach inst [$block getInsts] {
  foreach pin [$inst getITerms] {
    set type [[$pin getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$pin getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend failures "supply pin [$inst getName]/[[$pin getMTerm] getName] is not on a $type net"
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  if {[catch { check_power_grid -net [$net getName] } message]} {
    lappend failures "grid [$net getName]: $message"
  }
}

foreach failure $failures {
  puts "FAIL $failure"
}
puts "flow checks of [file tail $::env(CHECK_SDC)] on [file tail $::env(CHECK_ODB)]: [llength $failures] failed"
exit [expr {[llength $failures] > 0}]
