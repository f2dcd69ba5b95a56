source flow/config.tcl

set def_file $::env(FLOORPLAN_DEF)
set record_file [expr {[info exists ::env(FLOORPLAN_RECORD)] ? $::env(FLOORPLAN_RECORD) : "$build/reports/floorplan_sizes.txt"}]
set failures 0

proc fail {message} {
  puts "FAIL: $message"
  incr ::failures
}

proc pass {message} { lappend ::passes $message }

# A check that cannot run counts as failed. A group's PASS lines are held until
# its end and printed only if nothing in the group failed.
proc check {name body} {
  set ::passes {}
  set before $::failures
  if {[catch {uplevel 1 $body} message]} { fail "$name could not run: $message" }
  if {$::failures == $before} { foreach message $::passes { puts "PASS: $message" } }
}

proc um {dbu} { expr {$dbu / 1000.0} }

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_def $def_file
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set core_x [um [$core xMin]]
set core_y [um [$core yMin]]
set core_width [expr {[um [$core xMax]] - $core_x}]
set core_height [expr {[um [$core yMax]] - $core_y}]
set middle_y [expr {$core_y + $core_height / 2}]

# SETTINGS
# The outline targets come with the settings (outline_target): release 1.1's
# fixed outline, or a derivative's rows, sites, aspect, die area and utilization.
set target [dict merge {aspect 0 die_area_max 0 start_min 0 start_max 1} $outline_target]
check settings {
  if {$core_rows != [dict get $target rows] || $core_sites != [dict get $target sites]} {
    fail "core is set to $core_rows rows of $core_sites sites, not the [dict get $target rows] of [dict get $target sites] of the target"
  }
  if {$scan_chains != 16} { fail "$scan_chains scan chains are set, not 16" }
  if {$top_signal_layer ne "M7" || [lindex [split $signal_layers -] end] ne "M7" || [lindex [split $clock_layers -] end] ne "M7"} {
    fail "signal routing is set to end at $top_signal_layer ($signal_layers, clocks $clock_layers), not M7"
  }
  if {$keepout_layers ne {M1 M2 M3 M4} || $keepout_size != 20.0 || abs($keepout_x_share - 1.0 / 3) > 1e-9} { fail "keep-out is set to $keepout_size um on $keepout_layers at $keepout_x_share of the width" }
  pass "settings: core of $core_rows rows by $core_sites sites, 16 chains, signals up to M7, keep-out 20 um on M1 to M4 a third of the way in"
}

# OUTLINE AND UTILIZATION
# The core and die must be the target's. The starting utilization, by the
# synthesized cells and the macros as the floorplan stage reads them, must lie
# within the target's bounds; a target aspect must hold within one site and one
# row of rounding, and a target die area must not be exceeded.
check outline {
  lassign [dict get $target core] want_width want_height
  lassign [dict get $target die] want_die_width want_die_height
  set aspect [expr {$core_width / $core_height}]
  if {abs($core_width - $want_width) > 0.001 || abs($core_height - $want_height) > 0.001} {
    fail "core is [format %.3f $core_width] x [format %.3f $core_height] um, not $want_width x $want_height"
  }
  set die_width [expr {[um [$die xMax]] - [um [$die xMin]]}]
  set die_height [expr {[um [$die yMax]] - [um [$die yMin]]}]
  if {abs($die_width - $want_die_width) > 0.001 || abs($die_height - $want_die_height) > 0.001} {
    fail "die is [format %.3f $die_width] x [format %.3f $die_height] um, not $want_die_width x $want_die_height"
  }
  set die_area [expr {$die_width * $die_height}]
  if {[dict get $target die_area_max] > 0 && $die_area > [dict get $target die_area_max]} {
    fail "die area [format %.1f $die_area] um2 is over [dict get $target die_area_max]"
  }
  if {[dict get $target aspect] > 0} {
    set want [dict get $target aspect]
    set rounding [expr {$want * $row_height / $core_height + 0.054 / $core_height}]
    if {abs($aspect - $want) > $rounding} { fail "core aspect [format %.4f $aspect] is not $want within the grid's rounding of [format %.4f $rounding]" }
  }
  set record [open $record_file]
  set figures [dict create {*}[string map {\n " "} [read $record]]]
  close $record
  set start [expr {([dict get $figures cell_area_um2] + [dict get $figures macro_area_um2]) / ($core_width * $core_height)}]
  if {$start > [dict get $target start_max]} { fail "starting utilization [format %.2f [expr {100 * $start}]]% is over [expr {100 * [dict get $target start_max]}]%" }
  if {$start < [dict get $target start_min]} { fail "starting utilization [format %.2f [expr {100 * $start}]]% is under [expr {100 * [dict get $target start_min]}]%" }
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} continue
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  set placed [expr {$area / ($core_width * $core_height)}]
  pass [format "die %.3f x %.3f um (%.1f um2), core %.3f x %.3f um (aspect %.4f), starting utilization %.2f%%, placed %.1f%%" \
    $die_width $die_height $die_area $core_width $core_height $aspect [expr {100 * $start}] [expr {100 * $placed}]]
}

# KEEP-OUT
check keep-out {
  set centre_x [expr {$core_x + $core_width * $keepout_x_share}]
  set radius [expr {$keepout_size / 2}]
  set box [lmap value [list [expr {$centre_x - $radius}] [expr {$middle_y - $radius}] [expr {$centre_x + $radius}] [expr {$middle_y + $radius}]] { expr {round($value * 1000)} }]
  lassign $box low_x low_y high_x high_y
  proc covers {rect} {
    upvar low_x low_x low_y low_y high_x high_x high_y high_y
    expr {[$rect xMin] <= $low_x + 500 && [$rect yMin] <= $low_y + 500 && [$rect xMax] >= $high_x - 500 && [$rect yMax] >= $high_y - 500}
  }
  set placement 0
  # A blockage of lower density around it does not count.
  foreach blockage [$block getBlockages] {
    if {[covers [$blockage getBBox]] && [$blockage getMaxDensity] == 0 && ![$blockage isSoft]} { set placement 1 }
  }
  if {!$placement} { fail "no placement blockage covers the keep-out at $box" }
  foreach layer $keepout_layers {
    set found 0
    foreach obstruction [$block getObstructions] {
      if {[[[$obstruction getBBox] getTechLayer] getName] eq $layer && [covers [$obstruction getBBox]]} { set found 1 }
    }
    if {!$found} { fail "no $layer routing blockage covers the keep-out" }
  }
  set inside 0
  foreach inst [$block getInsts] {
    set bounds [$inst getBBox]
    if {[$bounds xMax] > $low_x && [$bounds xMin] < $high_x && [$bounds yMax] > $low_y && [$bounds yMin] < $high_y} {
      if {[incr inside] <= 3} { fail "[$inst getName] lies in the keep-out" }
    }
  }
  foreach row [$block getRows] {
    set bounds [$row getBBox]
    if {[$bounds xMax] > $low_x && [$bounds xMin] < $high_x && [$bounds yMax] > $low_y && [$bounds yMin] < $high_y} { fail "row [$row getName] runs through the keep-out" }
  }
  pass "keep-out 20 x 20 um at ([format %.1f $centre_x], [format %.1f $middle_y]) is empty and blocked"
}

# PIN SIDES
check pins {
  set wrong 0
  foreach port [$block getBTerms] {
    set name [$port getName]
    if {[$port getSigType] in {POWER GROUND}} continue
    set side ""
    foreach {edge patterns} $pin_sides {
      foreach pattern $patterns { if {[string match $pattern $name] && $side eq ""} { set side $edge } }
    }
    if {$side eq ""} { fail "port $name has no side in the settings"; continue }
    set shape [lindex [[lindex [$port getBPins] 0] getBoxes] 0]
    set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
    set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
    set found [expr {$x <= [$die xMin] + 200 ? "west" : $x >= [$die xMax] - 200 ? "east" : $y >= [$die yMax] - 200 ? "north" : "south"}]
    if {$found ne $side} { if {[incr wrong] <= 5} { fail "port $name is on the $found edge, not $side" } }
    if {[[$shape getTechLayer] getRoutingLevel] > 7} { fail "port $name is on [[$shape getTechLayer] getName]" }
    if {$name eq "clk" && abs([um $y] - $middle_y) > 1.0} { fail "clk enters at y [um $y], off the midline at $middle_y" }
  }
  pass "every port on its edge, clk on the midline"
}

# MACROS
check macros {
  set macros {}
  foreach inst [$block getInsts] { if {[[$inst getMaster] isBlock]} { lappend macros $inst } }
  if {[llength $macros] != 35} { fail "[llength $macros] macros, not 35" }
  set pin_side {R0 west MY east MX west R180 east}
  set edges {}
  foreach inst $macros {
    set bounds [$inst getBBox]
    set orient [$inst getOrient]
    set row [expr {([$bounds yMin] + [$bounds yMax]) / 2 < round($middle_y * 1000) ? "south" : "north"}]
    set allowed [expr {$row eq "south" ? {R0 MY} : {MX R180}}]
    if {$orient ni $allowed} { fail "[$inst getName] in the $row row is $orient, which turns its clock pins away from the band" }

    # A macro turned the wrong way keeps its pin edge, and its channel and
    # partner are judged by that edge, so that the one fault is reported once.
    if {![dict exists $pin_side $orient]} continue
    lappend edges [list $inst $row [dict get $pin_side $orient] $bounds]
  }
  set pairs 0
  foreach item $edges {
    lassign $item inst row side bounds
    set edge_x [expr {$side eq "west" ? [$bounds xMin] : [$bounds xMax]}]
    set nearest ""
    set gap 1e12
    foreach other $edges {
      lassign $other other_inst other_row other_side other_bounds
      if {$other_inst eq $inst || $other_row ne $row} continue
      if {[$other_bounds yMax] <= [$bounds yMin] || [$other_bounds yMin] >= [$bounds yMax]} continue
      set distance [expr {$side eq "west" ? $edge_x - [$other_bounds xMax] : [$other_bounds xMin] - $edge_x}]
      if {$distance >= 0 && $distance < $gap} { set gap $distance; set nearest $other }
    }
    if {$nearest eq ""} { fail "[$inst getName] has no macro across its pin channel"; continue }
    # The peer-ID table and the peer-state banks face channels of their own width.
    set master [[$inst getMaster] getName]
    set want [expr {$master eq $peer_table_master ? $table_channel : [string match *g_ps* [$inst getName]] ? $peer_channel : $pin_channel}]
    if {abs([um $gap] - $want) > 0.5} { fail "[$inst getName] has a pin channel of [um $gap] um, not $want"; continue }
    if {[lindex $nearest 2] ne $side} { incr pairs }
  }
  if {$macros_in_core} {
    foreach inst $macros {
      set bounds [$inst getBBox]
      if {[$bounds xMin] < [$core xMin] || [$bounds yMin] < [$core yMin] || [$bounds xMax] > [$core xMax] || [$bounds yMax] > [$core yMax]} {
        fail "[$inst getName] reaches past the core to [um [$bounds yMax]] um"
      }
    }
  }
  set pairs [expr {$pairs / 2}]
  if {$pairs != 16} { fail "$pairs facing macro pairs, not 16" }
  pass "35 macros in two rows, 16 facing pairs, every pin edge on its channel ($pin_channel um between pairs, $table_channel um at the peer-ID table, $peer_channel um at the peer-state banks), clock pins towards the band"
}

# SCAN CHAINS
check chains {
  set flops {}
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[regexp {^SDF[HL]x} $name]} { dict set flops $inst 0 }
    if {[regexp {^(DFF|DHL|DLL)} $name]} { fail "[$inst getName] ($name) is no scan flop" }
  }

  # The next flop of a chain is the SI pin behind the buffers and inverter pairs
  # that repair adds; an odd number of inverters on the way is a fault.
  proc repeaters {net} {
    set found {}
    set seen {}
    set queue [list [list $net 0]]
    for {set depth 0} {$depth < 32 && [llength $queue]} {incr depth} {
      set next {}
      foreach item $queue {
        lassign $item current parity
        if {[dict exists $seen $current]} continue
        dict set seen $current 1
        lappend found $item
        foreach term [$current getITerms] {
          if {![$term isInputSignal]} continue
          set inst [$term getInst]
          set master [[$inst getMaster] getName]
          if {![regexp {^(BUF|HB|INV|CKINV)} $master]} continue
          set output [[$inst findITerm Y] getNet]
          if {$output ne "NULL"} { lappend next [list $output [expr {$parity ^ [regexp {^(CK)?INV} $master]}]] }
        }
      }
      set queue $next
    }
    return $found
  }
  proc next_flop {net} {
    set flops {}
    foreach item [repeaters $net] {
      lassign $item current parity
      foreach term [$current getITerms] {
        if {[$term isInputSignal] && [[$term getMTerm] getName] eq "SI"} {
          if {$parity} { fail "[[$term getInst] getName] takes its scan input inverted" }
          lappend flops [$term getInst]
        }
      }
    }
    return $flops
  }
  proc reaches_port {net port} {
    foreach item [repeaters $net] {
      lassign $item current parity
      if {!$parity && $port in [lmap bterm [$current getBTerms] { $bterm getName }]} { return 1 }
    }
    return 0
  }

  set lengths {}
  for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} { fail "scan_in\[$chain\] is missing or unconnected"; continue }
    set net [$port getNet]
    set length 0
    while 1 {
      set next [next_flop $net]
      if {[llength $next] == 0} break
      if {[llength $next] > 1} { fail "chain $chain forks after $length flops"; break }
      set inst [lindex $next 0]
      if {![dict exists $flops $inst] || [dict get $flops $inst]} { fail "chain $chain meets [$inst getName] twice"; break }
      dict set flops $inst 1
      incr length
      set net [[$inst findITerm QN] getNet]
      if {$net eq "NULL"} break
    }
    if {$net eq "NULL" || ![reaches_port $net "scan_out\[$chain\]"]} { fail "chain $chain does not end on scan_out\[$chain\]" }
    lappend lengths $length
  }
  set left [llength [lsearch -all [dict values $flops] 0]]
  if {$left} { fail "$left scan flops are on no chain" }
  if {[llength $lengths] == $scan_chains} {
    set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
    if {$spread > 1} { fail "chain lengths $lengths are not balanced" }
    pass "$scan_chains chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops, all [dict size $flops] flops stitched"
  }
}

# ROUTING LAYERS
check layers {
  set source [open $def_file]
  set in_nets 0
  set high {}
  while {[gets $source line] >= 0} {
    if {[regexp {^NETS } $line]} { set in_nets 1 }
    if {[regexp {^END NETS} $line]} break
    if {$in_nets && [regexp {^\s*- (\S+)} $line -> name]} { set current $name }
    if {$in_nets && [regexp {(ROUTED|NEW) (M8|M9) } $line]} { dict set high $current 1 }
  }
  close $source
  if {[dict size $high]} { fail "[dict size $high] signal nets have wire on M8 or M9, such as [lindex [dict keys $high] 0]" }

  # A closed die margin holds no signal wire longer than a pin's reach, but in
  # the windows of 1 um around the pins that the flow leaves open.
  if {$margin_blocked} {
    lassign [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] core_x0 core_y0 core_x1 core_y1
    set windows {north {} west {} east {}}
    foreach port [$block getBTerms] {
      foreach pin [$port getBPins] {
        foreach box [$pin getBoxes] {
          set x [expr {([$box xMin] + [$box xMax]) / 2}]
          set y [expr {([$box yMin] + [$box yMax]) / 2}]
          if {$y > $core_y1} { dict lappend windows north [expr {$x - 1000}] [expr {$x + 1000}] }
          if {$x < $core_x0} { dict lappend windows west [expr {$y - 1000}] [expr {$y + 1000}] }
          if {$x > $core_x1} { dict lappend windows east [expr {$y - 1000}] [expr {$y + 1000}] }
        }
      }
    }
    # Windows that overlap are merged into spans.
    dict for {edge list} $windows {
      set spans {}
      foreach {start end} [lsort -integer -stride 2 -index 0 $list] {
        if {[llength $spans] && $start <= [lindex $spans end]} { lset spans end [expr {max([lindex $spans end], $end)}] } else { lappend spans $start $end }
      }
      dict set windows $edge $spans
    }
    proc in_window {spans low high} {
      foreach {start end} $spans { if {$low >= $start && $high <= $end} { return 1 } }
      return 0
    }
    set source [open $def_file]
    set in_nets 0
    set along 0
    while {[gets $source line] >= 0} {
      if {[regexp {^NETS } $line]} { set in_nets 1 }
      if {[regexp {^END NETS} $line]} break
      if {!$in_nets} continue
      if {[regexp {^\s*- (\S+)} $line -> name]} { set current $name }
      if {![regexp {(?:ROUTED|NEW) M\d \( (\d+) (\d+) [^)]*\) \( (\S+) (\S+)} $line -> x0 y0 x1 y1]} continue
      if {$x1 eq "*"} { set x1 $x0 }
      if {$y1 eq "*"} { set y1 $y0 }
      set x1 [string trimright $x1 )]
      set y1 [string trimright $y1 )]
      set low_x [expr {min($x0, $x1)}]
      set high_x [expr {max($x0, $x1)}]
      set low_y [expr {min($y0, $y1)}]
      set high_y [expr {max($y0, $y1)}]
      set outside [expr {$high_y <= $core_y0 || $low_y >= $core_y1 ? $high_x - $low_x : $high_x <= $core_x0 || $low_x >= $core_x1 ? $high_y - $low_y : 0}]
      if {$low_y >= $core_y1 && [in_window [dict get $windows north] $low_x $high_x]} continue
      if {$high_x <= $core_x0 && [in_window [dict get $windows west] $low_y $high_y]} continue
      if {$low_x >= $core_x1 && [in_window [dict get $windows east] $low_y $high_y]} continue
      if {$outside > 1500} { if {[incr along] <= 3} { fail "net $current runs [um $outside] um along the die margin" } }
    }
    close $source
    pass "no signal wire runs along the die margin outside the pins' windows"
  }
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [llength [$net getSWires]]} { fail "signal net [$net getName] has special wiring" }
  }
  pass "no signal wire above M7; M8 and M9 carry only VDD and VSS"
}

if {$failures} {
  puts "check_floorplan: $failures failures in $def_file"
  exit 1
}
puts "check_floorplan: $def_file meets the floorplan and scan targets"
exit 0
