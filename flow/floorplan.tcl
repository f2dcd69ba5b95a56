source flow/common.tcl
source flow/scan.tcl

# NETLIST
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_libraries
read_verilog $::env(NETLIST)
link_design $design
read_constraints 0

# CORE SIZE
# The outline is set in the settings; the utilization that it gives the
# netlist read here is reported.
set block [ord::get_db_block]
proc um {dbu} { ord::dbu_to_microns $dbu }
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} { set macro_area [expr {$macro_area + $area}] } else { set cell_area [expr {$cell_area + $area}] }
}
set rows $core_rows
set sites $core_sites
initialize_floorplan -site $site -rows $rows -sites $sites -core_space $core_margin
source $platform/openRoad/make_tracks.tcl

set core [$block getCoreArea]
set core_x [um [$core xMin]]
set core_y [um [$core yMin]]
set core_top [um [$core yMax]]
set core_right [um [$core xMax]]
set core_width [expr {$core_right - $core_x}]
set core_height [expr {$core_top - $core_y}]
puts "floorplan: cells [format %.0f $cell_area] um2, macros [format %.0f $macro_area] um2, core [format %.2f $core_width] x [format %.2f $core_height] um, utilization [format %.1f [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]%"

# MACROS
# Each row runs west to east: in the north row the peer-ID table, then in both
# rows the RE banks, the channel-state banks two high and a peer-state bank.
# Macros pair up around a pin channel, one of each pair mirrored, and the north
# row is flipped so that clock and control pins face the middle of the die.
proc macros_of {master pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master} continue
    if {![regexp $pattern [string map {\\ ""} [$inst getName]] -> index]} continue
    lappend found [list [expr {$index eq "" ? 0 : $index}] $inst]
  }
  lmap item [lsort -integer -index 0 $found] { lindex $item 1 }
}
set re_banks [macros_of $re_bank_master {g_bank\[(\d+)\]}]
set state_banks [macros_of $state_bank_master {g_cs\[(\d+)\]}]
set peer_banks [macros_of $state_bank_master {g_ps\[(\d+)\]}]
set peer_table [macros_of $peer_table_master {()u_pid_ram}]
foreach {group expected} [list re_banks 16 state_banks 16 peer_banks 2 peer_table 1] {
  if {[llength [set $group]] != $expected} { error "floorplan: found [llength [set $group]] $group, expected $expected" }
}

# Orientation by row and by the side that the pins face.
set orientation {south,east MY south,west R0 north,east R180 north,west MX}

# place_macro lifts a macro until its pins lie on M4 tracks, which can push a
# north bank past the core's top edge or into the gap below the bank above it.
# With macros_in_core set, such a bank moves down by whole track pitches, and
# the next bank of the column starts from the placed edge.
proc place_column {row x facing banks} {
  set y [expr {$row eq "south" ? $::core_y : $::core_top}]
  set limit [ord::microns_to_dbu $::core_top]
  foreach inst $banks {
    set height [um [[$inst getMaster] getHeight]]
    if {$row eq "north"} { set y [expr {$y - $height}] }
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation [dict get $::orientation $row,$facing]
    if {!$::macros_in_core} {
      $inst setPlacementStatus FIRM
      if {$row eq "south"} { set y [expr {$y + $height + $::stack_gap}] } else { set y [expr {$y - $::stack_gap}] }
      continue
    }
    set box [$inst getBBox]
    if {$row eq "south"} {
      $inst setPlacementStatus FIRM
      set y [expr {[um [$box yMax]] + $::stack_gap}]
      continue
    }
    set over [expr {[$box yMax] - $limit}]
    if {$over > 0} {
      set pitch [ord::microns_to_dbu $::macro_pin_pitch]
      lassign [$inst getLocation] location_x location_y
      $inst setPlacementStatus PLACED
      $inst setLocation $location_x [expr {$location_y - (($over + $pitch - 1) / $pitch) * $pitch}]
      set box [$inst getBBox]
    }
    $inst setPlacementStatus FIRM
    set limit [expr {[$box yMin] - [ord::microns_to_dbu $::stack_gap]}]
    set y [um $limit]
  }
  return [expr {$x + [um [[[lindex $banks 0] getMaster] getWidth]]}]
}

set table_width [um [[[lindex $peer_table 0] getMaster] getWidth]]
foreach row {south north} half {0 1} {
  set x $core_x
  if {$row eq "north"} { place_column north $x east $peer_table }
  set x [expr {$x + $table_width + $table_channel}]
  for {set pair 0} {$pair < 4} {incr pair} {
    set first [expr {8 * $half + 2 * $pair}]
    set x [place_column $row $x east [list [lindex $re_banks $first]]]
    set x [expr {$x + $pin_channel}]
    set x [place_column $row $x west [list [lindex $re_banks $first+1]]]
  }
  for {set pair 0} {$pair < 2} {incr pair} {
    set first [expr {8 * $half + 4 * $pair}]
    set x [place_column $row $x east [lrange $state_banks $first $first+1]]
    set x [expr {$x + $pin_channel}]
    set x [place_column $row $x west [lrange $state_banks $first+2 $first+3]]
  }
  set x [expr {$x + $peer_channel}]
  set x [place_column $row $x west [list [lindex $peer_banks $half]]]
  if {$x > $core_right + 0.001} { error "floorplan: the $row row ends at $x um, past the core edge at $core_right um" }
}

# KEEP-OUT
# The process monitor takes 20 x 20 um: no cells and no wires on M1 to M4.
set keepout_x [expr {$core_x + $core_width * $keepout_x_share}]
set keepout_y [expr {$core_y + $core_height / 2}]
set radius [expr {$keepout_size / 2}]
set keepout [list [expr {$keepout_x - $radius}] [expr {$keepout_y - $radius}] [expr {$keepout_x + $radius}] [expr {$keepout_y + $radius}]]
create_blockage -region $keepout
foreach layer $keepout_layers { create_obstruction -region $keepout -layer $layer }

# Rows are cut at the keep-out, so that taps and fill stay out of it too.
lassign [lmap value $keepout { ord::microns_to_dbu $value }] keep_lx keep_ly keep_ux keep_uy
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $keep_ly || [$box yMin] >= $keep_uy} continue
  set site_master [$row getSite]
  set step [$site_master getWidth]
  lassign [$row getOrigin] origin_x origin_y
  set left_sites [expr {($keep_lx - $origin_x) / $step}]
  set right_x [expr {$origin_x + (($keep_ux - $origin_x + $step - 1) / $step) * $step}]
  set right_sites [expr {([$box xMax] - $right_x) / $step}]
  set name [$row getName]
  set orient [$row getOrient]
  odb::dbRow_destroy $row
  odb::dbRow_create $block ${name}_west $site_master $origin_x $origin_y $orient HORIZONTAL $left_sites $step
  odb::dbRow_create $block ${name}_east $site_master $right_x $origin_y $orient HORIZONTAL $right_sites $step
}

# TAPS
set tap_master TAPCELL_ASAP7_75t_[lindex $vt_flavours 0]
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# PINS
# Pins stay in the band between the macro rows on the west and east edges; the
# clock enters on the east-west midline.
set die [$block getDieArea]
set band_low [expr {$core_y + [um [[[lindex $re_banks 0] getMaster] getHeight]] + 2.0}]
set band_high [expr {$core_top - [um [[[lindex $re_banks 0] getMaster] getHeight]] - 2.0}]
proc port_names {patterns} {
  set names {}
  foreach pattern $patterns { foreach port [get_ports $pattern] { lappend names [get_name $port] } }
  return $names
}
if {$pins_from eq ""} {
  set west [lsearch -all -inline -not [port_names [dict get $pin_sides west]] clk]
  set_io_pin_constraint -pin_names $west -region left:$band_low-$band_high
  set_io_pin_constraint -pin_names [port_names [dict get $pin_sides east]] -region right:$band_low-$band_high
  set_io_pin_constraint -pin_names [port_names [dict get $pin_sides north]] -region top:*
  place_pin -pin_name clk -layer $pin_layer_vertical_edge -location [list [um [$die xMin]] [expr {($core_y + $core_top) / 2}]] -force_to_die_boundary
  place_pins -hor_layers $pin_layer_vertical_edge -ver_layers $pin_layer_horizontal_edge -corner_avoidance 2
} else {
  # A layout that keeps another's pins takes each from its DEF, on the same layer and with the same shape.
  set def [open $pins_from]
  set text [read $def]
  close $def
  set pattern {- (\S+) \+ NET \S+ \+ DIRECTION \S+ \+ USE SIGNAL\s+\+ PORT\s+\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s+\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) N ;}
  set copied 0
  foreach {- name layer x1 y1 x2 y2 x y} [regexp -all -inline -- $pattern $text] {
    set name [string map {\\ ""} $name]
    place_pin -pin_name $name -layer $layer -location [list [um [expr {$x + ($x1 + $x2) / 2}]] [um [expr {$y + ($y1 + $y2) / 2}]]] \
      -pin_size [list [um [expr {$x2 - $x1}]] [um [expr {$y2 - $y1}]]]
    incr copied
  }
  set ports [llength [lmap port [$block getBTerms] { if {[$port getSigType] in {POWER GROUND}} continue; set port }]]
  if {$copied != $ports} { error "floorplan: $copied pins copied from $pins_from, but the design has $ports signal ports" }
  puts "floorplan: $copied pins copied from $pins_from"
}

# SCAN FLOPS AND POWER GRID
swap_to_scan_flops
source flow/pdn.tcl

# SIZES FOR THE FLOORPLAN CHECK
set report [open $build/reports/floorplan_sizes.txt w]
puts $report "cell_area_um2 [format %.1f $cell_area]"
puts $report "macro_area_um2 [format %.1f $macro_area]"
puts $report "core_um [format %.3f $core_width] [format %.3f $core_height]"
puts $report "keepout_um [lmap value $keepout { format %.3f $value }]"
close $report
save_stage floorplan
