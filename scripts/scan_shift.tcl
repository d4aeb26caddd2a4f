lassign $argv level work
set netlists [lrange $argv 2 end]
set project [file dirname [file dirname [file normalize [info script]]]]
set pattern_bits 256
set failures {}

proc fail {message} {
  puts "FAIL $message"
  puts "FAIL"
  exit 1
}

# netlists
# Each module keeps its ports, the master and pins of each instance, and the loads and drivers of each net.
# An assign counts as a load that passes the net on, and as a driver of its target.
foreach netlist $netlists {
  if {![file readable $netlist]} { fail "netlist $netlist cannot be read" }
  set file [open $netlist]
  set text [read $file]
  close $file
  regsub -all {//[^\n]*} $text {} text
  foreach statement [split $text ";"] {
    set statement [string trim [regsub {^\s*endmodule} $statement {}]]
    if {[regexp {^module\s+(\S+)\s*\(([^)]*)\)} $statement -> module names]} {
      dict set modules $module [regsub -all {\s+} $names { }]
      continue
    }
    if {[regexp {^(input|output)\s+(?:\[(\d+):(\d+)\]\s*)?(\S+)$} $statement -> direction msb lsb port]} {
      dict lappend declarations $module $statement
      if {$msb eq ""} {
        dict set ports $module $port $direction
      } else {
        for {set bit $lsb} {$bit <= $msb} {incr bit} {
          dict set ports $module "$port\[$bit\]" $direction
        }
      }
      continue
    }
    if {[regexp {^assign\s+(\S+)\s*=\s*(\S+)$} $statement -> target source]} {
      dict lappend loads [list $module [string trimleft $source \\]] [list assign [string trimleft $target \\]]
      dict lappend drivers [list $module [string trimleft $target \\]] assign
      continue
    }
    if {![regexp {^(\S+)\s+(\S+)\s*\((.*)\)$} $statement -> master instance connections]} continue
    if {$master in {wire input output module}} continue
    set instance [string trimleft $instance \\]
    dict set masters $module $instance $master
    foreach {-> pin net} [regexp -all -inline {\.(\w+)\s*\(\s*([^(){},\s]+)\s*\)} $connections] {
      set net [string trimleft $net \\]
      dict set pins $module $instance $pin $net
      dict lappend loads [list $module $net] [list $instance $pin]
      if {$pin in {Y QN Q L H GCLK CON SN}} { dict lappend drivers [list $module $net] $instance }
    }
  }
}
if {![dict exists $modules $level]} { fail "no module $level in [join $netlists {, }]" }

# chain tracing
# From a net, through buffers, inverters and assigns, to the next flop's SI, a plain stage flop's D or a
# partition's scan input, or else to a scan output. Exactly one such link must follow, or the chain forks
# or breaks. A flop's output also feeds logic, whose buffers and inverters may reach other ports.
proc next_link {module net} {
  global loads masters pins ports modules
  set queue [list $net 0]
  set seen {}
  set links {}
  set ends {}
  while {[llength $queue]} {
    set queue [lassign $queue net inverted]
    if {[dict exists $seen $net]} continue
    dict set seen $net 1
    if {[dict exists $ports $module $net] && [dict get $ports $module $net] eq "output" && [string match scan_out* $net]} {
      lappend ends [list port $net $inverted]
    }
    if {![dict exists $loads [list $module $net]]} continue
    foreach load [dict get $loads [list $module $net]] {
      lassign $load instance pin
      if {$instance eq "assign"} {
        lappend queue $pin $inverted
        continue
      }
      set master [dict get $masters $module $instance]
      if {[string match SDFH* $master] && $pin eq "SI"} {
        lappend links [list flop $instance $inverted]
      } elseif {[string match DFFHQN* $master] && $pin eq "D"} {
        lappend links [list stage $instance $inverted]
      } elseif {[regexp {^(BUF|HB)} $master] && $pin eq "A"} {
        lappend queue [dict get $pins $module $instance Y] $inverted
      } elseif {[string match INV* $master] && $pin eq "A"} {
        lappend queue [dict get $pins $module $instance Y] [expr {!$inverted}]
      } elseif {[dict exists $modules $master] && $pin eq "scan_in"} {
        lappend links [list block $instance $inverted]
      }
    }
  }
  return [expr {[llength $links] ? $links : $ends}]
}

# A chain returns its flop count, its inversions and the port where it ends.
proc trace_chain {module input} {
  global pins masters partitions drivers
  set net $input
  set flops 0
  set inversions 0
  set visited {}
  while {1} {
    set links [next_link $module $net]
    if {[llength $links] != 1} {
      set kind [expr {[llength $links] ? "forks into [llength $links] links" : "breaks"}]
      return [list error "$module chain from $input $kind after $flops flops at net $net"]
    }
    lassign [lindex $links 0] kind name inverted
    incr inversions $inverted
    if {$kind eq "port"} {
      set key [list $module $name]
      set sources [expr {[dict exists $drivers $key] ? [dict get $drivers $key] : {}}]
      if {[llength $sources] != 1} {
        return [list error "$module chain from $input ends at $name, which has [llength $sources] drivers: [join $sources {, }]"]
      }
      return [list $flops $inversions $name]
    }
    if {[dict exists $visited $name]} {
      return [list error "$module chain from $input loops at $name"]
    }
    dict set visited $name 1
    if {$kind in {flop stage}} {
      incr flops
      incr inversions
      if {$kind eq "stage"} { incr ::stages }
      set net [dict get $pins $module $name QN]
      continue
    }
    set master [dict get $masters $module $name]
    set inner [trace_chain $master scan_in]
    if {[lindex $inner 0] eq "error"} { return $inner }
    lassign $inner inner_flops inner_inversions inner_end
    dict set partitions $master $inner
    if {$inner_end ne "scan_out"} {
      return [list error "$master chain ends at $inner_end, not scan_out"]
    }
    incr flops $inner_flops
    incr inversions $inner_inversions
    set net [dict get $pins $module $name scan_out]
  }
}

proc scan_flops {module} {
  global masters modules
  set count 0
  dict for {instance master} [dict get $masters $module] {
    if {[string match SDFH* $master]} {
      incr count
    } elseif {[dict exists $modules $master]} {
      incr count [scan_flops $master]
    }
  }
  return $count
}

# chains of the level
set inputs [lsort -dictionary [lmap port [dict keys [dict get $ports $level]] {
  expr {[regexp {^scan_in(\[\d+\])?$} $port] ? $port : [continue]}
}]]
if {![llength $inputs]} { fail "$level has no scan input" }
set plusargs {}
set partitions {}
set chained 0
set stages 0
set longest 0
foreach input $inputs {
  set output [string map {scan_in scan_out} $input]
  set result [trace_chain $level $input]
  if {[lindex $result 0] eq "error"} {
    lappend failures [lindex $result 1]
    continue
  }
  lassign $result flops inversions end
  puts "chain $input to $end: $flops flops, $inversions inversions"
  if {$end ne $output} { lappend failures "chain $input ends at $end, not $output" }
  if {$flops == 0} { lappend failures "chain $input has no flops" }
  set index [expr {[regexp {\[(\d+)\]} $input -> bit] ? $bit : 0}]
  lappend plusargs +length$index=$flops +invert$index=[expr {$inversions % 2}]
  incr chained $flops
  set longest [expr {max($longest, $flops)}]
}
set total [scan_flops $level]
puts "scan flops on chains: [expr {$chained - $stages}] of $total, and $stages plain stages"
if {$chained - $stages != $total} { lappend failures "[expr {$chained - $stages}] of $total scan flops are on a chain" }
if {[llength $failures]} {
  foreach failure $failures { puts "FAIL $failure" }
  puts "FAIL"
  exit 1
}

# cell models
# The kit's models are for RVT only, so each flavour gets a renamed copy. They also switch a flop's output
# in zero time, which lets a flop behind a deeper clock branch take its neighbour's new value. Each flop
# output is therefore given 10 ps.
set models [file join $work cells.v]
set delayed 0
set out [open $models w]
set cells [glob [file join $::env(FLOW_HOME) platforms/asap7/verilog/stdcell/asap7sc7p5t_*.v]]
lappend cells [file join $::env(FLOW_HOME) platforms/asap7/verilog/stdcell/empty.v]
foreach flavour {R L SL} {
  foreach cell $cells {
    set file [open $cell]
    set text [read $file]
    close $file
    incr delayed [regsub -all {buf \((QN?), int_fwire_(IQN?)\);} $text {buf #0.01 (\1, int_fwire_\2);} text]
    if {$flavour ne "R"} {
      regsub -all {_ASAP7_75t_R\M} $text "_ASAP7_75t_$flavour" text
    }
    puts $out $text
  }
}
close $out
if {!$delayed} { fail "no flop output found in the kit's models" }

# partitions
# A partition's chain is flushed in its own run. At the top it is modelled by a shift register of its traced
# length and polarity, because Icarus takes about 60 ms a cycle for one slice alone, and the assembly shifts
# for over 12,000 cycles.
set stubs [file join $work partitions.v]
set out [open $stubs w]
dict for {module chain} $partitions {
  lassign $chain flops inversions
  puts $out "module $module ([dict get $modules $module]);"
  foreach declaration [dict get $declarations $module] { puts $out "  $declaration;" }
  puts $out "  logic \[$flops:1\] chain;"
  puts $out "  always @(posedge clk) chain <= #0.01 {chain\[[expr {$flops - 1}]:1\], scan_in};"
  puts $out "  assign scan_out = chain\[$flops\] ^ 1'b[expr {$inversions % 2}];"
  puts $out "endmodule"
  puts "partition $module: chain of $flops flops modelled"
}
close $out

# simulation
set defines [list -DSCAN_DUT=$level]
if {[dict exists $ports $level aclk]} { lappend defines -DSCAN_ACLK }
set memories [glob [file join $project sim/fakeram*.sv]]
set binary [file join $work scan_shift.vvp]
set chains [llength $inputs]
if {[catch {
  exec iverilog -g2012 -o $binary {*}$defines -Pscan_shift_bench.CHAINS=$chains -Pscan_shift_bench.PATTERN=$pattern_bits \
    -s scan_shift_bench $models {*}$memories [lindex $netlists 0] $stubs [file join $project scripts/scan_shift_bench.sv] 2>@1
} message]} {
  set errors [lsearch -all -inline -not -regexp [split $message "\n"] {sorry|warning|^\s*$}]
  if {[llength $errors] || ![file exists $binary]} {
    puts [join [lrange $errors 0 19] "\n"]
    fail "the bench does not compile"
  }
}
set cycles [expr {$longest + $pattern_bits}]
if {[info exists ::env(ENABLE_LEAD)]} { lappend plusargs +enable_lead=$::env(ENABLE_LEAD) }
puts "shifting $chains chains for $cycles cycles"
set status [catch {exec vvp -n $binary {*}$plusargs +cycles=$cycles 2>@1} result]
puts $result
if {$status || ![regexp {(?n)^PASS$} $result]} {
  puts "FAIL"
  exit 1
}
