set database $::env(CHECK_DB)
set failures {}

# buses and their cycles (Bus plan, Measured buses)
# A bus is named by pins of its partitions (on the four slices or u_xfer) or by top ports. A bit that
# enters them is traced back to a source in from, and a bit that leaves them forward to a sink in to. A top
# input port is first traced to its capture register, which must be in from, and the bus runs from there to
# a sink in to.
set buses {}
foreach {bus on pins cycles from to} {
  lkp          slices  {lkp_*}  1  {register u_request_steer.station_*}  {register u_request_credit.*}
  wrm          slices  {wrm_*}  1  {register u_write_steer.station_*}    {register u_write_credit.*}
  res          slices  {res_*}  1  {}                                    {register u_rsp_arbiter.* pin u_xfer/res_*}
  msg          slices  {msg_*}  1  {pin u_xfer/msg_credit*}              {pin u_xfer/msg_*}
  trk          slices  {trk_*}  1  {pin u_xfer/trk_*}                    {pin u_xfer/trk_credit*}
  nrq          u_xfer  {nrq_*}  1  {register u_request_steer.decode_*}   {}
  tok          u_xfer  {tok_*}  1  {}                                    {register u_token_fifo.* register u_request_credit.*}
  mesh_dat_in  ports   {mesh_dat_in_addr* mesh_dat_in_flit*}  1  {register u_write_ingress.*}
    {register u_write_queue.* register u_write_steer.* register u_command_queue.* register u_write_credit.*}
  l3_wr        ports   {l3_wr_addr* l3_wr_flit*}  1  {register u_write_queue.*}  {}
  rd           u_xfer  {rd_*}   1  {register u_read_ingress.*}           {}
  lo           u_xfer  {lo_*}   1  {register u_mesh_credit_in.*}         {port mesh_dat_out_*}
  snp          u_xfer  {snp_*}  1  {register u_snp_ingress.*}            {register u_snp_credit.*}
  frs          u_xfer  {frs_*}  1  {register u_frs_ingress.*}            {register u_frs_credit.*}
  mrq          u_xfer  {mrq_*}  1  {register u_mesh_credit_in.*}         {port mesh_req_out_*}
  cmp          u_xfer  {cmp_*}  1  {}                                    {register u_rsp_arbiter.*}
} {
  if {$on eq "slices"} { set on {u_slice0 u_slice1 u_slice2 u_slice3} }
  dict set buses $bus [dict create on $on pins $pins cycles $cycles from $from to $to]
}
set top_layers {M2 M7}

proc fail {message} {
  global failures
  lappend failures $message
}

if {![file readable $database]} {
  puts "FAIL $database cannot be read"
  puts FAIL
  exit 1
}

# libraries
# Setup slack is taken only where the build that holds the partitions' views is given (SLACK_VIEWS), at SS
# with placement parasitics.
set timed [info exists ::env(SLACK_VIEWS)]
if {$timed} {
  set platform [file join $::env(FLOW_HOME) platforms/asap7]
  foreach flavour {LVT RVT SLVT} {
    foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib} {
      read_liberty [file join $platform lib/NLDM asap7sc7p5t_${group}_${flavour}_SS_nldm_$release]
    }
  }
  foreach level {hn_tag_slice hn_xfer} {
    set view [file join $::env(SLACK_VIEWS) $level views ${level}_slow.lib]
    if {![file readable $view]} {
      fail "$view cannot be read, so no slack is taken"
      set timed 0
      continue
    }
    read_liberty $view
  }
}

read_db $database
set block [ord::get_db_block]
set tech [ord::get_db_tech]
puts "FIGURE database $database"

# timing
# The wire estimates are those of the flow's setup for the top. Clocks propagate where a clock tree has
# been built, which leaves the clock port with a few loads instead of every register, and the port budgets
# then follow the mean clock arrival.
if {$timed} {
  source [file join $platform setRC.tcl]
  set_wire_rc -clock -layers {M5 M6}
  set ::clock_tree_built [expr {[llength [[[$block findBTerm clk] getNet] getITerms]] < 64}]
  read_sdc [file join [file dirname [file dirname [file normalize [info script]]]] constraints/libby_hn/func.sdc]
  if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
  }
  estimate_parasitics -placement
}

proc pin_slack {name} {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} { return "" }
  set slack [get_property $pin slack_max]
  expr {abs($slack) < 1e9 ? $slack : ""}
}

proc um {value} {
  ord::dbu_to_microns $value
}

# cell kinds
# Clock and scan pins of registers end a trace without counting, so that neither the clock tree nor the
# scan chains are taken for part of a bus.
proc cell_kind {master} {
  global kinds
  set name [$master getName]
  if {[info exists kinds($name)]} { return $kinds($name) }
  if {[$master isBlock]} {
    set kind partition
  } elseif {[regexp {^(BUF|HB[0-9]|INV|CKINV)} $name]} {
    set kind repeater
  } elseif {[regexp {^(DFF|SDF|DHL|DLL|ICG)} $name]} {
    set kind register
  } elseif {[regexp {^TIE} $name]} {
    set kind constant
  } elseif {[regexp {^(A2O1A1|AND|AO|FA|HA|MAJ|NAND|NOR|O2A1O1|OA|OR|XNOR|XOR)} $name]} {
    set kind gate
  } else {
    set kind unknown
  }
  set kinds($name) $kind
  return $kind
}

proc is_signal {iterm} {
  expr {[[$iterm getMTerm] getSigType] ni {POWER GROUND}}
}

proc end_group {ends kind name} {
  foreach {end_kind pattern} $ends {
    if {$end_kind eq $kind && [string match $pattern $name]} { return "$end_kind $pattern" }
  }
  return ""
}

# forward trace
# A register that is no sink and is reached through repeaters alone is a station, and the search goes on
# behind it one cycle later.
proc trace_forward {start sinks depth} {
  set found {}
  set problems {}
  set front [list [list $start {} 0 1]]
  for {set cycle 1} {$cycle <= $depth && [llength $front]} {incr cycle} {
    set stations {}
    set seen {}
    set queue $front
    while {[llength $queue]} {
      set queue [lassign $queue item]
      lassign $item net path repeaters plain
      if {[dict exists $seen $net]} continue
      dict set seen $net 1
      set loads 0
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] ne "OUTPUT"} continue
        incr loads
        set group [end_group $sinks port [$bterm getName]]
        if {$group ne ""} { lappend found [list $group $cycle [linsert $path end [list $net $bterm]] $repeaters {}] }
      }
      foreach iterm [$net getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getIoType] ne "INPUT"} continue
        incr loads
        set inst [$iterm getInst]
        set kind [cell_kind [$inst getMaster]]
        set hops [linsert $path end [list $net $iterm]]
        switch $kind {
          partition {
            set group [end_group $sinks pin [$inst getName]/[$mterm getName]]
            if {$group ne ""} { lappend found [list $group $cycle $hops $repeaters {}] }
          }
          register {
            if {[$mterm getName] ni {D ENA}} continue
            set group [end_group $sinks register [$inst getName]]
            if {$group ne ""} {
              lappend found [list $group $cycle $hops $repeaters $inst]
            } elseif {$plain} {
              lappend stations [list $inst $hops $repeaters]
            }
          }
          repeater - gate {
            foreach output [$inst getITerms] {
              if {[[$output getMTerm] getIoType] ne "OUTPUT" || [$output getNet] eq "NULL"} continue
              lappend queue [list [$output getNet] $hops [expr {$repeaters + ($kind eq "repeater")}] [expr {$plain && $kind eq "repeater"}]]
            }
          }
          default {
            lappend problems "[$inst getName] is an unknown cell ([[$inst getMaster] getName])"
          }
        }
      }
      if {!$loads} { lappend problems "net [$net getName] has no load" }
    }
    set front {}
    foreach station $stations {
      lassign $station inst hops repeaters
      foreach output [$inst getITerms] {
        if {[[$output getMTerm] getName] ni {Q QN} || [$output getNet] eq "NULL"} continue
        lappend front [list [$output getNet] $hops $repeaters 1]
      }
    }
  }
  list $found $problems
}

# backward trace
proc trace_backward {start sink sources depth} {
  set found {}
  set problems {}
  set front [list [list $start $sink {} 0 1]]
  for {set cycle 1} {$cycle <= $depth && [llength $front]} {incr cycle} {
    set stations {}
    set seen {}
    set queue $front
    while {[llength $queue]} {
      set queue [lassign $queue item]
      lassign $item net sink path repeaters plain
      if {[dict exists $seen $net]} continue
      dict set seen $net 1
      set hops [linsert $path 0 [list $net $sink]]
      set drivers 0
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] ne "INPUT"} continue
        incr drivers
        set group [end_group $sources port [$bterm getName]]
        if {$group ne ""} { lappend found [list $group $cycle $hops $repeaters] }
      }
      foreach iterm [$net getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getIoType] ne "OUTPUT"} continue
        incr drivers
        set inst [$iterm getInst]
        set kind [cell_kind [$inst getMaster]]
        switch $kind {
          partition {
            set group [end_group $sources pin [$inst getName]/[$mterm getName]]
            if {$group ne ""} { lappend found [list $group $cycle $hops $repeaters] }
          }
          register {
            if {[$mterm getName] ni {Q QN}} {
              lappend problems "net [$net getName] is driven by the clock gate [$inst getName]"
              continue
            }
            set group [end_group $sources register [$inst getName]]
            if {$group ne ""} {
              lappend found [list $group $cycle $hops $repeaters]
            } elseif {$plain} {
              lappend stations [list $inst $hops $repeaters]
            }
          }
          constant {
            if {$plain} { lappend problems "net [$net getName] is tied by [$inst getName]" }
          }
          repeater - gate {
            foreach input [$inst getITerms] {
              if {[[$input getMTerm] getIoType] ne "INPUT" || ![is_signal $input] || [$input getNet] eq "NULL"} continue
              lappend queue [list [$input getNet] $input $hops [expr {$repeaters + ($kind eq "repeater")}] [expr {$plain && $kind eq "repeater"}]]
            }
          }
          default {
            lappend problems "[$inst getName] is an unknown cell ([[$inst getMaster] getName])"
          }
        }
      }
      if {!$drivers} { lappend problems "net [$net getName] has no driver" }
    }
    set front {}
    foreach station $stations {
      lassign $station inst hops repeaters
      set data [$inst findITerm D]
      if {$data ne "NULL" && [$data getNet] ne "NULL"} {
        lappend front [list [$data getNet] $data $hops $repeaters 1]
      }
    }
  }
  list $found $problems
}

# A bit takes the cycles of its slowest sink group, each group counted at its nearest sink.
proc bit_cycles {found} {
  set nearest {}
  foreach item $found {
    lassign $item group cycles
    if {![dict exists $nearest $group] || $cycles < [dict get $nearest $group]} { dict set nearest $group $cycles }
  }
  tcl::mathfunc::max {*}[dict values $nearest]
}

# partition outlines
# A top wire that runs more than 1 um inside a partition's outline crosses it. Shorter ones reach its pins.
set outlines {}
set margin [ord::microns_to_dbu 1.0]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  dict set outlines [$inst getName] [list [expr {[$box xMin] + $margin}] [expr {[$box yMin] + $margin}] \
    [expr {[$box xMax] - $margin}] [expr {[$box yMax] - $margin}]]
}
set lowest [[$tech findLayer [lindex $top_layers 0]] getRoutingLevel]
set highest [[$tech findLayer [lindex $top_layers 1]] getRoutingLevel]

# net wires
set decoder [odb::dbWireDecoder]

proc net_figures {net} {
  global net_cache graph decoder outlines lowest highest
  if {[info exists net_cache($net)]} { return $net_cache($net) }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    set net_cache($net) {wired 0 length 0 layers {} crossings {} stray {}}
    return $net_cache($net)
  }
  set length 0
  set layers {}
  set crossings {}
  set stray {}
  set segments {}
  set vias {}
  $decoder begin $wire
  set layer NULL
  set previous {}
  while {1} {
    set op [$decoder next]
    if {$op == $odb::dbWireDecoder_END_DECODE} break
    if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
      set layer [$decoder getLayer]
      set previous {}
    } elseif {$op in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
      set point [lrange [$decoder getPoint] 0 1]
      if {[llength $previous]} {
        lassign $previous x0 y0
        lassign $point x1 y1
        set segment [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
        set level [$layer getRoutingLevel]
        lappend segments [list $level $x0 $y0 $x1 $y1]
        if {$segment > 0} {
          set name [$layer getName]
          dict incr layers $name $segment
          incr length $segment
          if {$level < $lowest || $level > $highest} { dict set stray $name 1 }
          dict for {partition outline} $outlines {
            lassign $outline px0 py0 px1 py1
            if {min($x0, $x1) < $px1 && max($x0, $x1) > $px0 && min($y0, $y1) < $py1 && max($y0, $y1) > $py0} {
              dict set crossings $partition $name 1
            }
          }
        }
      } else {
        lappend segments [list [$layer getRoutingLevel] {*}$point {*}$point]
      }
      set previous $point
    } elseif {$op in [list $odb::dbWireDecoder_TECH_VIA $odb::dbWireDecoder_VIA]} {
      set via [expr {$op == $odb::dbWireDecoder_TECH_VIA ? [$decoder getTechVia] : [$decoder getVia]}]
      set top [$via getTopLayer]
      if {[$top getRoutingLevel] > $highest} { dict set stray [$top getName] 1 }
      if {[llength $previous]} {
        lappend vias [list {*}$previous [[$via getBottomLayer] getRoutingLevel] [$top getRoutingLevel]]
      }
      set layer [$decoder getLayer]
    } elseif {$op == $odb::dbWireDecoder_RECT} {
      if {[[$decoder getLayer] getRoutingLevel] > $highest} { dict set stray [[$decoder getLayer] getName] 1 }
    }
  }

  # graph: segments split wherever another segment or a via meets them
  set points {}
  foreach segment $segments {
    lassign $segment level x0 y0 x1 y1
    dict set points $level "$x0 $y0" 1
    dict set points $level "$x1 $y1" 1
  }
  foreach via $vias {
    lassign $via x y bottom top
    dict set points $bottom "$x $y" 1
    dict set points $top "$x $y" 1
  }
  set edges {}
  foreach segment $segments {
    lassign $segment level x0 y0 x1 y1
    set on {}
    foreach point [dict keys [dict get $points $level]] {
      lassign $point x y
      if {$x >= min($x0, $x1) && $x <= max($x0, $x1) && $y >= min($y0, $y1) && $y <= max($y0, $y1)} {
        lappend on [list [expr {abs($x - $x0) + abs($y - $y0)}] $x $y]
      }
    }
    set on [lsort -integer -index 0 $on]
    foreach a [lrange $on 0 end-1] b [lrange $on 1 end] {
      set step [expr {[lindex $b 0] - [lindex $a 0]}]
      dict lappend edges "[lrange $a 1 2] $level" [list "[lrange $b 1 2] $level" $step]
      dict lappend edges "[lrange $b 1 2] $level" [list "[lrange $a 1 2] $level" $step]
    }
  }
  foreach via $vias {
    lassign $via x y bottom top
    dict lappend edges "$x $y $bottom" [list "$x $y $top" 0]
    dict lappend edges "$x $y $top" [list "$x $y $bottom" 0]
  }
  set graph($net) $edges
  set net_cache($net) [list wired 1 length $length layers $layers crossings $crossings stray $stray]
  return $net_cache($net)
}

proc pin_box {object} {
  set box [$object getBBox]
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} { return $iterm }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT" && [llength [$bterm getBPins]]} { return $bterm }
  }
  return ""
}

# the graph node nearest to a pin, and its distance from the pin's shapes
proc nearest_node {edges box} {
  lassign $box bx0 by0 bx1 by1
  set best {}
  set best_distance {}
  foreach node [dict keys $edges] {
    lassign $node x y
    set distance [expr {max($bx0 - $x, 0, $x - $bx1) + max($by0 - $y, 0, $y - $by1)}]
    if {$best_distance eq "" || $distance < $best_distance} {
      set best $node
      set best_distance $distance
    }
  }
  list $best $best_distance
}

# hop length from the driver to one sink, and whether it was routed
proc hop_length {net sink} {
  global hop_cache graph
  if {[info exists hop_cache($net,$sink)]} { return $hop_cache($net,$sink) }
  set driver [net_driver $net]
  set figures [net_figures $net]
  if {$driver eq ""} {
    set hop_cache($net,$sink) {0 0}
    return $hop_cache($net,$sink)
  }
  set from_box [pin_box $driver]
  set to_box [pin_box $sink]
  set result {}
  if {[dict get $figures wired] && [dict size $graph($net)]} {
    set edges $graph($net)
    lassign [nearest_node $edges $from_box] source source_distance
    lassign [nearest_node $edges $to_box] target target_distance
    set distance [dict create $source 0]
    set open [list $source]
    set done {}
    while {[llength $open]} {
      set node [lindex $open 0]
      foreach candidate $open {
        if {[dict get $distance $candidate] < [dict get $distance $node]} { set node $candidate }
      }
      set open [lsearch -all -inline -exact -not $open $node]
      dict set done $node 1
      if {$node eq $target} break
      foreach edge [dict get $edges $node] {
        lassign $edge next step
        if {[dict exists $done $next]} continue
        set through [expr {[dict get $distance $node] + $step}]
        if {![dict exists $distance $next]} {
          dict set distance $next $through
          lappend open $next
        } elseif {$through < [dict get $distance $next]} {
          dict set distance $next $through
        }
      }
    }
    if {[dict exists $done $target]} {
      set result [list [expr {[dict get $distance $target] + $source_distance + $target_distance}] 1]
    }
  }
  if {![llength $result]} {
    lassign $from_box ax0 ay0 ax1 ay1
    lassign $to_box bx0 by0 bx1 by1
    set result [list [expr {abs(($ax0 + $ax1) - ($bx0 + $bx1)) / 2 + abs(($ay0 + $ay1) - ($by0 + $by1)) / 2}] 0]
  }
  set hop_cache($net,$sink) $result
  return $result
}

# The bus wire of a path runs from its launch through repeaters and stations up to the first gate, or
# back from its capture to the last gate, so that logic beside a register is not counted as bus.
proc bus_wire {hops direction} {
  set kinds {}
  foreach hop $hops {
    lassign $hop net sink
    set driver [net_driver $net]
    lappend kinds [list \
      [expr {$driver eq "" || [$driver getObjectType] == $odb::dbBTermObj ? "port" : [cell_kind [[$driver getInst] getMaster]]}] \
      [expr {[$sink getObjectType] == $odb::dbBTermObj ? "port" : [cell_kind [[$sink getInst] getMaster]]}]]
  }
  set first 0
  set last [expr {[llength $hops] - 1}]
  if {$direction eq "forward"} {
    set index [lsearch -index 1 -exact $kinds gate]
    if {$index >= 0} { set last $index }
  } else {
    set index [lindex [lsearch -all -index 0 -exact $kinds gate] end]
    if {$index ne ""} { set first $index }
  }
  set repeaters 0
  foreach kind [lrange $kinds $first $last] {
    if {[lindex $kind [expr {$direction eq "forward" ? 1 : 0}]] eq "repeater"} { incr repeaters }
  }
  list [lrange $hops $first $last] $repeaters
}

# bits
proc anchors {on patterns} {
  global block
  set bits {}
  if {$on eq "ports"} {
    foreach bterm [$block getBTerms] {
      foreach pattern $patterns {
        if {[string match $pattern [$bterm getName]]} {
          lappend bits [list [$bterm getName] [expr {[$bterm getIoType] eq "INPUT" ? "port_in" : "port_out"}] [$bterm getNet] $bterm]
          break
        }
      }
    }
    return $bits
  }
  set inst [$block findInst $on]
  if {$inst eq "NULL"} { return {} }
  foreach iterm [$inst getITerms] {
    set name [[$iterm getMTerm] getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend bits [list $name [expr {[[$iterm getMTerm] getIoType] eq "INPUT" ? "in" : "out"}] [$iterm getNet] $iterm]
        break
      }
    }
  }
  return $bits
}

set covered {}
dict for {bus plan} $buses {
  set cycles_planned [dict get $plan cycles]
  set depth [expr {$cycles_planned + 1}]
  foreach on [dict get $plan on] {
    set label [expr {$on eq "ports" ? $bus : "$bus $on"}]
    set bits [anchors $on [dict get $plan pins]]
    if {![llength $bits]} {
      fail "bus $label has no bits"
      continue
    }
    set width {in 0 out 0}
    set lengths {}
    set repeater_counts {}
    set cycle_counts {}
    set layers {}
    set crossed {}
    set unwired 0
    set hops_measured 0
    set wrong {}
    set slacks {}
    foreach bit $bits {
      lassign $bit name direction net pin
      if {$on ne "ports"} { dict set covered "$on $name" 1 }
      dict incr width [expr {$direction in {in port_out} ? "in" : "out"}]
      if {$net eq "NULL"} {
        fail "bus $label: $name is not connected"
        continue
      }
      switch $direction {
        out {
          lassign [trace_forward $net [dict get $plan to] $depth] found problems
          set missing "none of [dict get $plan to]"
        }
        in - port_out {
          lassign [trace_backward $net $pin [dict get $plan from] $depth] found problems
          set missing "none of [dict get $plan from]"
        }
        port_in {
          lassign [trace_forward $net [dict get $plan from] 1] captures problems
          set found {}
          set missing "none of [dict get $plan to]"
          if {![llength $captures]} { set missing "no capture register in [dict get $plan from]" }
          set launched [lsort -unique [lmap capture $captures { lindex $capture 4 }]]
          foreach inst $launched {
            foreach output [$inst getITerms] {
              if {[[$output getMTerm] getName] ni {Q QN} || [$output getNet] eq "NULL"} continue
              lassign [trace_forward [$output getNet] [dict get $plan to] $depth] more more_problems
              lappend found {*}$more
              lappend problems {*}$more_problems
            }
          }
        }
      }
      if {$timed} {
        if {$direction eq "port_in"} {
          set points [lmap inst $launched { string cat [$inst getName]/QN }]
        } elseif {$on eq "ports"} {
          set points [list $name]
        } else {
          set points [list $on/$name]
        }
        foreach point $points {
          set slack [pin_slack $point]
          if {$slack ne ""} { lappend slacks $slack }
        }
      }
      foreach problem [lsort -unique $problems] {
        fail "bus $label: $name: $problem"
      }
      if {![llength $found]} {
        fail "bus $label: $name reaches $missing within $depth cycles"
        continue
      }
      set cycles [bit_cycles $found]
      lappend cycle_counts $cycles
      if {$cycles != $cycles_planned} { lappend wrong "$name $cycles" }
      set bit_length 0
      set bit_nets {}
      foreach item $found {
        lassign $item group item_cycles hops
        lassign [bus_wire $hops [expr {$direction in {in port_out} ? "backward" : "forward"}]] hops repeaters
        lappend repeater_counts $repeaters
        set length 0
        foreach hop $hops {
          lassign $hop hop_net sink
          lassign [hop_length $hop_net $sink] hop routed
          incr length $hop
          incr hops_measured
          if {!$routed} { incr unwired }
          dict set bit_nets $hop_net 1
        }
        set bit_length [expr {max($bit_length, $length)}]
      }
      lappend lengths [um $bit_length]
      foreach path_net [dict keys $bit_nets] {
        set figures [net_figures $path_net]
        dict for {layer amount} [dict get $figures layers] { dict incr layers $layer $amount }
        dict for {partition names} [dict get $figures crossings] {
          dict set crossed $partition bits $name 1
          foreach layer [dict keys $names] { dict set crossed $partition layers $layer 1 }
        }
        foreach layer [dict keys [dict get $figures stray]] {
          fail "bus $label: $name runs on $layer, outside [join $top_layers { to }], on net [$path_net getName]"
        }
      }
    }
    if {[llength $wrong]} {
      fail "bus $label: [llength $wrong] of [llength $bits] bits take a number of cycles other than the plan's $cycles_planned: [join [lrange $wrong 0 4] {, }]"
    }
    if {![llength $lengths]} continue

    set mean [expr {[tcl::mathop::+ {*}$lengths] / [llength $lengths]}]
    set max [tcl::mathfunc::max {*}$lengths]
    if {$unwired == 0} {
      set source "routed"
    } elseif {$unwired == $hops_measured} {
      set source "pin to pin Manhattan, no wires"
    } else {
      set source "$unwired of $hops_measured hops pin to pin Manhattan, no wires"
    }
    set total [tcl::mathop::+ 0 {*}[dict values $layers]]
    set layer_text [expr {$total ? [join [lmap layer [lsort [dict keys $layers]] {
      format "%s %.0f%%" $layer [expr {100.0 * [dict get $layers $layer] / $total}]
    }] {, }] : "none"}]
    set crossing_text [expr {[dict size $crossed] ? [join [lmap partition [dict keys $crossed] {
      format "%d bits over %s on %s" [dict size [dict get $crossed $partition bits]] $partition [join [lsort [dict keys [dict get $crossed $partition layers]]] /]
    }] {, }] : ($unwired == $hops_measured ? "not measured without wires" : "none")}]
    set slack_text ""
    if {$timed} {
      set slack_text [expr {[llength $slacks] ? [format ", worst setup slack %d ps at SS with placement parasitics" [expr {round([tcl::mathfunc::min {*}$slacks])}]] : ", no constrained path"}]
    }
    set width_text [expr {$on eq "ports" ? "[llength $bits] bits" : "bits out [dict get $width out], in [dict get $width in]"}]
    set cycle_text [join [lsort -unique -integer $cycle_counts] { and }]
    puts [format "FIGURE bus %s: %s, cycles %s, length mean %.1f max %.1f um (%s), layers %s, repeaters %d to %d, feedthroughs %s%s" \
      $label $width_text $cycle_text $mean $max $source $layer_text \
      [tcl::mathfunc::min {*}$repeater_counts] [tcl::mathfunc::max {*}$repeater_counts] $crossing_text $slack_text]
  }
}

# partition pins that no bus of the plan names
set ends {}
dict for {bus plan} $buses {
  foreach {kind pattern} [concat [dict get $plan from] [dict get $plan to]] {
    if {$kind eq "pin"} { lappend ends $pattern }
  }
}
set other {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set name [[$iterm getMTerm] getName]
    if {![is_signal $iterm] || [dict exists $covered "[$inst getName] $name"]} continue
    set named 0
    foreach pattern $ends {
      if {[string match $pattern [$inst getName]/$name]} { set named 1 }
    }
    if {!$named} { dict set other [$inst getName] [regsub {\[.*} $name {}] 1 }
  }
}
dict for {inst names} $other {
  puts "FIGURE pins of $inst in no bus: [join [lsort [dict keys $names]] { }]"
}

foreach failure $failures {
  puts "FAIL $failure"
}
puts [expr {[llength $failures] ? "FAIL" : "PASS"}]
exit [expr {[llength $failures] > 0}]
