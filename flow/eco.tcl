source flow/common.tcl
read_libraries
read_db $::env(ECO_START)
read_constraints 1
set_wire_values
set block [ord::get_db_block]
set db [ord::get_db]

# QUERIES
# Registers go by their RTL names. Every other cell is found from them through
# its connections, and each find is checked against the function it must have.
set registers {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  regsub {\$_.*$} [string map {\\ {}} [$inst getName]] {} name
  dict set registers $name $inst
}

proc register {name} {
  if {![dict exists $::registers $name]} { error "eco: no register $name" }
  dict get $::registers $name
}

proc net_on {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} { error "eco: [$inst getName]/$pin is not connected" }
  return $net
}

proc driver {net} {
  foreach term [$net getITerms] { if {[$term isOutputSignal]} { return [$term getInst] } }
  error "eco: net [$net getName] has no cell driving it"
}

proc expect {inst function} {
  set master [[$inst getMaster] getName]
  if {![string match ${function}x* $master]} { error "eco: [$inst getName] is $master, where a $function was expected" }
  return $inst
}

# The cell behind a pin, then behind each further pin in turn.
proc behind {inst args} {
  foreach pin $args { set inst [driver [net_on $inst $pin]] }
  return $inst
}

# Net of a port after its input buffer.
proc port_signal {name} {
  set net [[$::block findBTerm $name] getNet]
  set readers [lmap term [$net getITerms] { $term getInst }]
  if {[llength $readers] == 1 && [string match BUF* [[[lindex $readers 0] getMaster] getName]]} {
    return [net_on [lindex $readers 0] Y]
  }
  return $net
}

proc readers_of {net} {
  set found {}
  foreach term [$net getITerms] { if {[$term isInputSignal]} { lappend found [list [$term getInst] [[$term getMTerm] getName]] } }
  return $found
}

# Logic cells within a few stages before a register's D.
proc cone {flop depth} {
  set found {}
  set front [list $flop]
  for {set level 0} {$level < $depth} {incr level} {
    set next {}
    foreach inst $front {
      foreach term [$inst getITerms] {
        if {![$term isInputSignal] || [$term getNet] eq "NULL" || [$term getSigType] ne "SIGNAL"} continue
        if {$inst eq $flop && [[$term getMTerm] getName] ne "D"} continue
        set source [driver [$term getNet]]
        if {$source ni $found && ![string match SDF* [[$source getMaster] getName]]} { lappend found $source; lappend next $source }
      }
    }
    set front $next
  }
  return $found
}

# CHANGE LOG
# Every net that gains or loses a pin is kept, for its wires and its timing.
set touched {}
set added {}
set resized {}

proc touch {net} { dict set ::touched [$net getName] $net }

proc attach {inst pin net} {
  set term [$inst findITerm $pin]
  if {[$term getNet] ne "NULL"} { touch [$term getNet]; $term disconnect }
  $term connect $net
  touch $net
}

# A SPEF names the nodes of a net NAME:N, which a reader takes for a pin when a
# cell has that name too, so new nets and cells never share a name.
proc new_net {name} {
  if {[$::block findInst $name] ne "NULL"} { error "eco: net $name would share a cell's name" }
  set net [odb::dbNet_create $::block $name]
  $net setSigType SIGNAL
  touch $net
  return $net
}

proc new_cell {master name connections} {
  if {[$::block findNet $name] ne "NULL"} { error "eco: cell $name would share a net's name" }
  set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
  if {$inst eq "NULL"} { error "eco: cannot make $name ($master)" }
  dict for {pin net} $connections { attach $inst $pin $net }
  lappend ::added $inst
  return $inst
}

# A cell whose pins change is made anew under its name, at its origin and orientation.
proc remake {inst master connections} {
  set name [$inst getName]
  set old [[$inst getMaster] getName]
  lassign [$inst getLocation] x y
  set orient [$inst getOrient]
  foreach term [$inst getITerms] { if {[$term getNet] ne "NULL" && [$term getSigType] eq "SIGNAL"} { touch [$term getNet] } }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  dict for {pin net} $connections { attach $inst $pin $net }
  lappend ::resized [list $name $old $master]
  return $inst
}

# FOUND CELLS
set config_flop [register {u_regs.config_k_ps[2]}]
set next_flop [register {u_regs.config_k_ps[1]}]
set clock_leaf [net_on $config_flop CLK]
set scan_enable [net_on $config_flop SE]
set scan_hop [net_on $config_flop QN]
if {[[$next_flop findITerm SI] getNet] ne $scan_hop} { error "eco: config_k_ps\[1\] no longer follows config_k_ps\[2\] on its chain" }

set config_next [expect [behind $config_flop D] AO32]
set not_reset [net_on $config_next A2]
set hold_byte1 [net_on $config_next B2]
set hold_gate [expect [driver $hold_byte1] AO21]
set not_config_write [net_on $hold_gate A2]
set strobe_gate [expect [behind $hold_gate B A] OR2]
set reset [net_on $strobe_gate A]
set strobe_byte2 [port_signal {s_axil_wstrb[2]}]
set write_bit16 [port_signal {s_axil_wdata[16]}]

set read16_gate [expect [behind [register {u_regs.s_axil_rdata[16]}] D A2] AO221]
set id_high [net_on $read16_gate C]
set id_high_gate [expect [driver $id_high] AND2]
set word_id [net_on $id_high_gate A]
set read_not_reset [net_on $id_high_gate B]

set read0_path [cone [register {u_regs.s_axil_rdata[0]}] 4]
set read0_gate ""
foreach item [readers_of $word_id] {
  lassign $item inst pin
  if {$pin eq "C" && $inst in $read0_path} { set read0_gate [expect $inst AO221] }
}
if {$read0_gate eq ""} { error "eco: the ID word reaches s_axil_rdata\[0\] through no AO221 pin C" }
set word_config [net_on $read0_gate A2]
set decoder_id [driver $word_id]
set decoder_config [driver $word_config]
if {[$decoder_config getMaster] ne [$decoder_id getMaster] || [net_on $decoder_config A] ne [net_on $decoder_id A]} {
  error "eco: [$word_config getName] is no word decode beside [$word_id getName]"
}

set read1_gate [expect [behind [register {u_regs.s_axil_rdata[1]}] D A2] AO221]
set read1_term [net_on $read1_gate C]

set summary_gate [expect [behind [register {u_sched.summary_q[7]}] D] AO32]
set slot_skip [net_on $summary_gate A2]
set skip_gate [expect [driver $slot_skip] AO21]
set skip_readers [readers_of $slot_skip]
set not_skip_gate ""
foreach item [readers_of [net_on $skip_gate A1]] {
  set inst [lindex $item 0]
  if {$inst eq $skip_gate} continue
  if {[lsearch -exact [lmap other [readers_of [net_on $skip_gate B]] { lindex $other 0 }] $inst] >= 0} { set not_skip_gate $inst }
}
if {$not_skip_gate eq ""} { error "eco: no inverted copy of the slot_skip gate" }
expect $not_skip_gate AOI21
set not_skip [net_on $not_skip_gate Y]

puts "eco: CONFIG flop [$config_flop getName], next gate [$config_next getName], hold [$hold_gate getName], strobe [$strobe_gate getName]"
puts "eco: read-back gates [$read16_gate getName] (bit 16), [$read0_gate getName] (bit 0), [$read1_gate getName] (bit 1); ID word [$word_id getName], CONFIG word [$word_config getName]"
puts "eco: slot_skip [$slot_skip getName] from [$skip_gate getName] with [llength $skip_readers] readers, inverted copy [$not_skip_gate getName]"

# The router follows every edit from here on.
global_route -start_incremental

# CONFIG.tx_loopback
set flop_master [[$config_flop getMaster] getName]
set vt [lindex [split $flop_master _] end]
proc cell {function} { return ${function}_ASAP7_75t_$::vt }

set loopback_n [new_net tx_loopback_n]
set loopback_n_far [new_net tx_loopback_n_far]
set loopback [new_net tx_loopback]
set loopback_next [new_net tx_loopback_next]
set strobe2_idle [new_net config_byte2_idle]
set hold_byte2 [new_net config_byte2_hold]
set load_byte2 [new_net config_byte2_load]

new_cell $flop_master {u_regs.config_tx_loopback$_DFFE_PP_} [dict create D $loopback_next CLK $clock_leaf SE $scan_enable SI $scan_hop QN $loopback_n]
new_cell [cell NOR2x1] tx_loopback_strobe [dict create A $reset B $strobe_byte2 Y $strobe2_idle]
new_cell [cell AO21x1] tx_loopback_hold [dict create A1 $not_reset A2 $not_config_write B $strobe2_idle Y $hold_byte2]
new_cell [cell INVx1] tx_loopback_load [dict create A $hold_byte2 Y $load_byte2]
new_cell [cell AO32x1] tx_loopback_write [dict create A1 $load_byte2 A2 $not_reset A3 $write_bit16 B1 $loopback B2 $hold_byte2 Y $loopback_next]
new_cell [cell INVx1] tx_loopback_invert [dict create A $loopback_n Y $loopback]
set buffer [new_cell [cell BUFx4f] tx_loopback_buffer [dict create A $loopback_n Y $loopback_n_far]]

# SCAN
# The new flop goes on chain 14 between config_k_ps[2] and config_k_ps[1].
# Its QN is inverted like every other hop of the chain.
attach $next_flop SI $loopback_n

# READ-BACK
# CONFIG bit 16 joins the ID term of bit 16. ID bit 1 is set and bit 0 cleared.
set config_read16 [new_net config_read_16]
new_cell [cell AO31x2] config_read_16_gate [dict create A1 $word_config A2 $loopback A3 $read_not_reset B $id_high Y $config_read16]
attach $read16_gate C $config_read16

set id_read1 [new_net id_read_1]
new_cell [cell OR2x2] id_read_1_gate [dict create A $read1_term B $word_id Y $id_read1]
attach $read1_gate C $id_read1

set read0_master [string map {AO221x1 AO22x1} [[$read0_gate getMaster] getName]]
set read0_pins {}
foreach pin {A1 A2 B1 B2 Y} { dict set read0_pins $pin [net_on $read0_gate $pin] }
touch $word_id
remake $read0_gate $read0_master $read0_pins

# SLOT SKIP
# The gated skip takes every reader of the old one. start_est reads its
# inverse from the copy of the last mux stage, remade as a NAND.
set skip_gated [new_net slot_skip_gated]
set skip_and [new_cell [cell AND2x2] slot_skip_gate [dict create A $slot_skip B $loopback_n_far Y $skip_gated]]
foreach item $skip_readers { attach {*}$item $skip_gated }

set not_skip_master [string map {AOI21x1 NAND2x1} [[$not_skip_gate getMaster] getName]]
remake $not_skip_gate $not_skip_master [dict create A $slot_skip B $loopback_n_far Y $not_skip]

puts "eco: [llength $added] cells added, [llength $resized] remade smaller, [dict size $touched] nets touched"

# PLACEMENT
# Each new cell starts at the centre of the pins that it joins, cells placed
# before it included, and is legalized with every other cell locked. Clock,
# scan enable and reset nets span too far to count. The buffer and the gated
# skip start beside their drivers instead, so that each drives the long wire
# to the far loads itself.
proc pin_centre {inst} {
  set xs {}
  set ys {}
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [$term getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 10} continue
    foreach other [$net getITerms] {
      set peer [$other getInst]
      if {$peer eq $inst || [$peer getPlacementStatus] eq "NONE"} continue
      set box [$peer getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
  }
  list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
}

set beside [dict create $buffer [lindex $added 0] $skip_and $skip_gate]
foreach inst $added {
  if {[dict exists $beside $inst]} {
    set box [[dict get $beside $inst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  } else {
    lassign [pin_centre $inst] x y
  }
  $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$y - [[$inst getMaster] getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

# Fill goes only where a new cell lands: within 2 um and one row of it.
proc is_fill {inst} {
  foreach pattern $::fill_cells { if {[string match $pattern [[$inst getMaster] getName]]} { return 1 } }
  return 0
}
set reach [$block micronsToDbu 2.0]
set rows [$block micronsToDbu $row_height]
set fill [lmap inst [$block getInsts] { expr {[is_fill $inst] ? $inst : [continue]} }]
set removed_fill {}
foreach inst $added {
  set box [$inst getBBox]
  set low_x [expr {[$box xMin] - $reach}]
  set high_x [expr {[$box xMax] + $reach}]
  set low_y [expr {[$box yMin] - $rows}]
  set high_y [expr {[$box yMax] + $rows}]
  foreach other $fill {
    set shape [$other getBBox]
    if {[$shape xMax] <= $low_x || [$shape xMin] >= $high_x || [$shape yMax] <= $low_y || [$shape yMin] >= $high_y} continue
    if {[$other getName] ni $removed_fill} { lappend removed_fill [$other getName] }
  }
}
set removed_masters {}
foreach name $removed_fill {
  set inst [$block findInst $name]
  dict incr removed_masters [[$inst getMaster] getName]
  odb::dbInst_destroy $inst
}
puts "eco: [llength $removed_fill] fill cells taken out: $removed_masters"

set locked {}
foreach inst [$block getInsts] {
  if {$inst in $added} continue
  set status [$inst getPlacementStatus]
  if {$status in {PLACED FIRM}} {
    lappend locked $inst $status
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
dict for {inst status} $locked { $inst setPlacementStatus $status }
check_placement

foreach inst $added {
  lassign [$inst getLocation] x y
  puts [format "eco: placed %s (%s) at %.3f %.3f %s" [$inst getName] [[$inst getMaster] getName] \
    [$block dbuToMicrons $x] [$block dbuToMicrons $y] [$inst getOrient]]
}

# FILL AND SUPPLY
set fill_before [llength [lsearch -all [lmap inst [$block getInsts] { is_fill $inst }] 1]]
filler_placement -prefix ECO_FILL_ $fill_cells
global_connect
set fill_after [llength [lsearch -all [lmap inst [$block getInsts] { is_fill $inst }] 1]]
puts "eco: [expr {$fill_after - $fill_before}] fill cells put back"
check_placement
write_db $build/edit.odb

# ROUTING
# Only the touched nets lose their wires. The router loads every other wire
# and may move a few to make way.
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental
estimate_parasitics -global_routing

lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc $build/reports/eco_drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1
set violations [detailed_route_num_drvs]
puts "eco: $violations router violations left"

# TOUCHED PATHS
# Worst setup at the slow corner and hold at the fast corner through each
# touched net, on extracted wires.
extract_parasitics -ext_model_file $rc_rules -for_timing
proc worst_through {net side scene} {
  if {[$net getSigType] eq "CLOCK"} { return "" }
  set pins [get_pins -quiet -of_objects [get_nets [$net getName]]]
  if {![llength $pins]} { return "" }
  set paths [find_timing_paths -path_delay $side -through $pins -scenes $scene -sort_by_slack]
  if {![llength $paths]} { return "" }
  get_property [lindex $paths 0] slack
}
set out [open $build/reports/eco_paths.txt w]
puts $out [format "%-32s %10s %10s" net "setup ps" "hold ps"]
set worst_setup 1e9
set worst_hold 1e9
dict for {name net} $touched {
  set setup [worst_through $net max slow]
  set hold [worst_through $net min fast]
  puts $out [format "%-32s %10s %10s" $name [expr {$setup eq "" ? "-" : [format %.1f $setup]}] [expr {$hold eq "" ? "-" : [format %.1f $hold]}]]
  if {$setup ne "" && $setup < $worst_setup} { set worst_setup $setup }
  if {$hold ne "" && $hold < $worst_hold} { set worst_hold $hold }
}
close $out
puts [format "eco: touched paths, worst setup %.1f ps (slow), worst hold %.1f ps (fast)" $worst_setup $worst_hold]
if {$worst_setup < 0 || $worst_hold < 0} { error "eco: a touched path misses timing, see $build/reports/eco_paths.txt" }

# FINAL DATABASE AND NETLIST
save_stage final
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $build/final.v
report_stage final
set out [open $build/reports/final.txt a]
puts $out "router_violations $violations"
close $out

# GDS
set lefs [join [concat [list $tech_lef] $cell_lefs $macro_lefs] ,]
exec $::env(PYTHON_EXE) flow/gds_merge.py $build/final.def $build/final.gds $klayout_tech $lefs [join $cell_gds ,] >@ stdout 2>@ stderr
