# Static drop estimate of the routed block at each feed pitch of the chip's grid.
# It writes the feed points that sign-off takes (reports/feed_<pitch>_<net>.csv)
# and the flow's own drop figures (reports/ir_drop.txt). Power is the flow's
# vectorless estimate at the slow corner, so the figures rank grids and pitches;
# the signed-off drop is sign-off's, on the simulated workload.
source flow/common.tcl
read_libraries
read_db $build/final.odb
read_constraints 1
read_spef $build/final.spef
set block [ord::get_db_block]

# The platform gives M8 and M9 no resistance, so the extraction rules' values are set here.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
foreach inst [get_cells -filter "ref_name =~ fakeram*"] {
  set_pdnsim_inst_power -inst [get_name $inst] -power [expr {[dict get $macro_power_mw [get_property $inst ref_name]] / 1000.0}]
}

# Centres of a net's straps on one layer, in database units.
proc strap_centres {net_name layer} {
  set centres {}
  foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne $layer} continue
      lappend centres [expr {([$wire xMin] + [$wire xMax]) / 2}]
    }
  }
  lsort -integer -unique $centres
}

proc nearest {value candidates} {
  set best [lindex $candidates 0]
  foreach candidate $candidates { if {abs($candidate - $value) < abs($best - $value)} { set best $candidate } }
  return $best
}

# FEED POINTS
# One point a rail every pitch in x and y; the ground grid is offset by half a
# pitch both ways. Each point moves sideways onto the nearest M9 strap of its rail.
set core [$block getCoreArea]
set report [open $build/reports/ir_drop.txt w]
foreach feed_pitch $feed_pitches {
  set pitch [ord::microns_to_dbu $feed_pitch]
  set tag [format %gum $feed_pitch]
  foreach net {VDD VSS} shift {0 1} {
    set straps [strap_centres $net M9]
    if {$straps eq ""} { error "no M9 straps on $net" }
    set file $build/reports/feed_${tag}_$net.csv
    set out [open $file w]
    set points 0
    for {set gx [expr {[$core xMin] + $pitch / 4 + $shift * $pitch / 2}]} {$gx < [$core xMax]} {incr gx $pitch} {
      set x [nearest $gx $straps]
      for {set y [expr {[$core yMin] + $pitch / 4 + $shift * $pitch / 2}]} {$y < [$core yMax]} {incr y $pitch} {
        puts $out [format "%.3f, %.3f, %.3f, %.3f" [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] $upper_strap_width \
          [expr {$net eq "VDD" ? $supply_volts : 0.0}]]
        incr points
      }
    }
    close $out
    analyze_power_grid -net $net -corner slow -vsrc $file -voltage_file $build/reports/ir_${tag}_$net.csv
    set worst 0.0
    set readings [open $build/reports/ir_${tag}_$net.csv]
    gets $readings
    while {[gets $readings line] >= 0} {
      set volts [lindex [split $line ,] end]
      set drop [expr {$net eq "VDD" ? $supply_volts - $volts : $volts}]
      if {$drop > $worst} { set worst $drop }
    }
    close $readings
    puts $report [format "feed pitch %s %s points %d worst drop %.2f mV %.2f%% (limit %.1f%%)" $tag $net $points \
      [expr {1000 * $worst}] [expr {100 * $worst / $supply_volts}] [expr {100 * $ir_limit_share}]]
    flush $report
  }
}
close $report
