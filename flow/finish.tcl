source flow/common.tcl
open_stage route 1
set block [ord::get_db_block]

# FILL
filler_placement $fill_cells
global_connect
check_placement

# FINAL DATABASE AND NETLIST
save_stage final
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $build/final.v

# PARASITICS AND TIMING
extract_parasitics -ext_model_file $rc_rules
write_spef $build/final.spef
read_spef $build/final.spef
report_stage final
report_clock_groups $build/reports/final_clock.txt

# STATIC IR DROP
# The platform gives M8 and M9 no resistance, so the extraction rules' values are set here.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
foreach inst [get_cells -filter "ref_name =~ fakeram*"] {
  set_pdnsim_inst_power -inst [get_name $inst] -power [expr {[dict get $macro_power_mw [get_property $inst ref_name]] / 1000.0}]
}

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

set core [$block getCoreArea]
set pitch [ord::microns_to_dbu $bump_pitch]
set ir_report [open $build/reports/ir_drop.txt w]
puts $ir_report "bump pitch $bump_pitch um per rail, rails offset by half a pitch"
foreach net {VDD VSS} shift {0 1} {
  set file $build/reports/bumps_$net.csv
  set out [open $file w]
  set last -1e12
  set bumps 0
  foreach x [strap_centres $net M9] {
    if {$x - $last < $pitch - [ord::microns_to_dbu 1.0]} continue
    set last $x
    for {set y [expr {[$core yMin] + $pitch / 4 + $shift * $pitch / 2}]} {$y < [$core yMax]} {incr y $pitch} {
      puts $out [format "%.3f, %.3f, 1.6, %.3f" [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] [expr {$net eq "VDD" ? $supply_volts : 0.0}]]
      incr bumps
    }
  }
  close $out
  analyze_power_grid -net $net -corner slow -vsrc $file -voltage_file $build/reports/ir_$net.csv
  set worst 0.0
  set readings [open $build/reports/ir_$net.csv]
  gets $readings
  while {[gets $readings line] >= 0} {
    set volts [lindex [split $line ,] end]
    set drop [expr {$net eq "VDD" ? $supply_volts - $volts : $volts}]
    if {$drop > $worst} { set worst $drop }
  }
  close $readings
  puts $ir_report [format "%s bumps %d worst drop %.2f mV %.2f%% (limit %.1f%%)" $net $bumps [expr {1000 * $worst}] \
    [expr {100 * $worst / $supply_volts}] [expr {100 * $ir_limit_share}]]
}
close $ir_report

# GDS
set lefs [join [concat [list $tech_lef] $cell_lefs $macro_lefs] ,]
exec $::env(PYTHON_EXE) flow/gds_merge.py $build/final.def $build/final.gds $klayout_tech $lefs [join $cell_gds ,] >@ stdout 2>@ stderr
