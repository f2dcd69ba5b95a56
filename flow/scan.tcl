proc port_net {name} {
  set block [ord::get_db_block]
  set port [$block findBTerm $name]
  if {$port eq "NULL"} { error "scan: no port $name" }
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $port connect $net
  }
  return $net
}

proc output_net {inst pin} {
  set term [$inst findITerm $pin]
  set net [$term getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $term connect $net
  }
  return $net
}

# Removes the tie cells and buffers that drove a net which nothing reads any more.
proc prune_driver {net} {
  foreach term [$net getITerms] { if {[$term isInputSignal]} return }
  if {[llength [$net getBTerms]]} return
  set drivers [lmap term [$net getITerms] { $term getInst }]
  odb::dbNet_destroy $net
  foreach inst $drivers {
    set inputs {}
    set used 0
    foreach term [$inst getITerms] {
      set other [$term getNet]
      if {$other eq "NULL" || [$term getSigType] in {POWER GROUND}} continue
      if {[$term isOutputSignal]} { set used 1 } else { lappend inputs $other }
    }
    if {$used} continue
    odb::dbInst_destroy $inst
    foreach other $inputs { prune_driver $other }
  }
}

# SCAN FLOPS
# Each flop gets the scan twin of its drive and threshold. The instance is made
# anew under the same name, since the twin has two pins more.
proc swap_to_scan_flops {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set enable [port_net scan_en]
  set swapped 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^(\w+)_ASAP7_75t_(\w+)$} [$master getName] -> base vt]} continue
    if {![dict exists $::scan_pairs $base]} {
      if {[regexp {^(DFF|DHL|DLL)} $base]} {
        error "scan: [$inst getName] ([$master getName]) has no scan twin"
      }
      continue
    }
    set twin [$db findMaster [dict get $::scan_pairs $base]_ASAP7_75t_$vt]
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} { dict set nets $pin [[$inst findITerm $pin] getNet] }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets { if {$net ne "NULL"} { [$inst findITerm $pin] connect $net } }
    [$inst findITerm SE] connect $enable
    incr swapped
  }

  # Clock gates keep a test enable that the RTL gave them (scan_en, or test_mode
  # for the divider); one left tied gets scan_en.
  set gates 0
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set term [$inst findITerm SE]
    set net [$term getNet]
    set driven_by_port [expr {$net ne "NULL" && [llength [$net getBTerms]] > 0}]
    if {!$driven_by_port} {
      if {$net ne "NULL"} { $term disconnect; prune_driver $net }
      $term connect $enable
      incr gates
    }
  }
  puts "scan: $swapped flops swapped to scan flops, $gates clock gates moved onto scan_en"
}

# CHAINS
# The flops are dealt west to east into stripes of equal count, one chain each.
# A chain runs south down the west half of its stripe and back north up the east
# half, so that both its ports lie on the north edge above it.
proc stitch_scan_chains {} {
  set block [ord::get_db_block]
  set flops {}
  foreach inst [$block getInsts] {
    if {![regexp {^SDF[HL]x} [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    lappend flops [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $inst]
  }
  set flops [lsort -integer -index 0 $flops]
  set total [llength $flops]
  set count $::scan_chains
  if {$total < $count} { error "scan: $total scan flops for $count chains" }

  set die [$block getDieArea]
  set top [$block dbuToMicrons [$die yMax]]
  set first 0
  for {set chain 0} {$chain < $count} {incr chain} {
    set size [expr {$total / $count + ($chain < $total % $count ? 1 : 0)}]
    set stripe [lrange $flops $first [expr {$first + $size - 1}]]
    incr first $size
    set west [lindex $stripe 0 0]
    set east [lindex $stripe end 0]
    set middle [expr {($west + $east) / 2}]
    set down {}
    set up {}
    foreach flop $stripe { if {[lindex $flop 0] < $middle} { lappend down $flop } else { lappend up $flop } }
    set order [concat [lsort -integer -decreasing -index 1 $down] [lsort -integer -index 1 $up]]
    set order [lmap flop $order { lindex $flop 2 }]

    # A synchronizer's first stage, whose D comes straight from a port, must not end a chain.
    set last [lindex $order end]
    set data [[$last findITerm D] getNet]
    if {$data ne "NULL" && [llength [$data getBTerms]]} {
      set order [lreplace $order end-1 end [lindex $order end] [lindex $order end-1]]
    }

    set previous [port_net "scan_in\[$chain\]"]
    foreach inst $order {
      set term [$inst findITerm SI]
      if {[$term getNet] ne "NULL"} { $term disconnect }
      $term connect $previous
      set previous [output_net $inst QN]
    }
    set out [$block findBTerm "scan_out\[$chain\]"]
    set old [$out getNet]
    if {$old ne "NULL"} { $out disconnect; prune_driver $old }
    $out connect $previous

    # A layout that keeps another's pins keeps the chain ports where they are.
    if {$::pins_from eq ""} {
      set west_um [$block dbuToMicrons $west]
      set east_um [$block dbuToMicrons $east]
      place_pin -pin_name "scan_in\[$chain\]" -layer $::pin_layer_horizontal_edge \
        -location [list [expr {$west_um + ($east_um - $west_um) / 4}] $top] -force_to_die_boundary
      place_pin -pin_name "scan_out\[$chain\]" -layer $::pin_layer_horizontal_edge \
        -location [list [expr {$east_um - ($east_um - $west_um) / 4}] $top] -force_to_die_boundary
    }
    puts "scan: chain $chain has [llength $order] flops"
  }
}
