source flow/config.tcl
set_thread_count $threads
file mkdir $build $build/reports

# Options and steps that only the installed layout tool knows come from its own file.
set tool_options {}
set tool_hooks {}
if {[info exists ::env(LAYOUT_OPTIONS)] && $::env(LAYOUT_OPTIONS) ne ""} { source $::env(LAYOUT_OPTIONS) }
proc tool_options {command} {
  if {[dict exists $::tool_options $command]} { return [dict get $::tool_options $command] }
  return {}
}
proc run_hook {name} {
  if {[dict exists $::tool_hooks $name]} { uplevel #0 [dict get $::tool_hooks $name] }
}

proc read_libraries {} {
  define_corners slow fast
  foreach lib $::slow_libs { read_liberty -corner slow $lib }
  foreach lib $::fast_libs { read_liberty -corner fast $lib }
  set_dont_use $::dont_use
}

proc read_constraints {tree_built} {
  set ::clock_tree_built $tree_built
  read_sdc $::sdc_file
  if {$tree_built} { set_propagated_clock [all_clocks] }

  # The functional constraints hold scan_en and test_mode at 0, which would hide
  # the chains from hold repair. The flow frees both, so that shift paths are
  # repaired too; sign-off times each mode under its own constraints.
  foreach port {scan_en test_mode} { catch {unset_case_analysis [get_ports $port]} }

  # Sign-off takes the inputs' reference register by the mean clock arrival
  # at each corner, where this session takes one for both. A layout may ask
  # the inputs timed on clk to hold port_hold_margin longer than the SDC asks.
  if {$::port_hold_margin > 0} {
    set inputs [get_ports -filter "direction == input" $::port_hold_inputs]
    set_input_delay -min -add_delay [expr {-$::port_hold_margin}] {*}[at_mean_arrival clk] $inputs
  }
}

proc set_wire_values {} {
  source $::platform/setRC.tcl
  set_wire_rc -clock -layer $::clock_wire_layer
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
}

proc open_stage {stage tree_built} {
  read_libraries
  read_db $::build/$stage.odb
  read_constraints $tree_built
  set_wire_values
}

proc save_stage {stage} {
  write_db $::build/$stage.odb
  write_def $::build/$stage.def
}

proc report_stage {stage} {
  set file $::build/reports/$stage.txt
  set out [open $file w]
  foreach corner {slow fast} {
    foreach side {max min} check {setup hold} {
      puts $out [format "%s %s wns %.1f tns %.1f" $corner $check \
        [worst_slack -$side -scene $corner] [total_negative_slack -$side -scene $corner]]
    }
  }

  # Cells by threshold flavour, without taps, fill and macros
  set counts {R 0 L 0 SL 0}
  set cells 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> vt]} { dict incr counts $vt }
    incr cells
  }
  puts $out "cells $cells"
  dict for {vt count} $counts { puts $out [format "cells_%s %d %.1f%%" $vt $count [expr {100.0 * $count / max($cells, 1)}]] }
  close $out

  report_design_area >> $file
  report_checks -path_delay max -scenes slow -group_path_count 5 -format end >> $file
  report_checks -path_delay max -scenes slow -digits 1 -fields {fanout cap slew} >> $file
  report_checks -path_delay min -scenes fast -digits 1 >> $file
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
}

# Insertion delay and skew by group of sinks: the late arrival at the slow corner
# and the early one at the fast corner, then hold on the paths into and out of the SRAMs.
proc report_clock_groups {file} {
  set groups {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    if {[get_property [get_property $pin instance] ref_name] in $::macro_masters} continue
    set clocks [lmap clock [get_property $pin clocks] { get_name $clock }]
    dict lappend groups [expr {"clk_div2" in $clocks ? "flops on clk_div2" : "flops on clk"}] $pin
  }
  set macros [get_cells -filter "ref_name =~ fakeram*"]
  foreach pin [get_pins -of_objects $macros -filter "name == clk"] {
    dict lappend groups [get_property [get_property $pin instance] ref_name] $pin
  }
  set out [open $file w]
  puts $out "targets: skew $::clock_skew_target ps, insertion $::clock_latency_target ps on clk and $::divided_latency_target ps on clk_div2"
  puts $out [format "%-22s %6s  %-27s  %-27s" group sinks "slow late min/mean/max ps" "fast early min/mean/max ps"]
  dict for {group pins} $groups {
    set line [format "%-22s %6d" $group [llength $pins]]
    foreach property {arrival_max_rise arrival_min_rise} {
      set times [lmap pin $pins { get_property $pin $property }]
      set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
      append line [format "  %7.1f %7.1f %7.1f skew %5.1f" [tcl::mathfunc::min {*}$times] $mean \
        [tcl::mathfunc::max {*}$times] [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]]
    }
    puts $out $line
  }
  set inputs [get_pins -of_objects $macros -filter "direction == input"]
  set outputs [get_pins -of_objects $macros -filter "direction == output"]
  puts $out [format "hold into SRAMs, fast   %.1f ps" [get_property [lindex [find_timing_paths -path_delay min -to $inputs -sort_by_slack] 0] slack]]
  puts $out [format "hold out of SRAMs, fast %.1f ps" [get_property [lindex [find_timing_paths -path_delay min -through $outputs -sort_by_slack] 0] slack]]
  puts $out [format "setup into SRAMs, slow  %.1f ps" [get_property [lindex [find_timing_paths -path_delay max -to $inputs -sort_by_slack] 0] slack]]
  puts $out [format "setup out of SRAMs, slow %.1f ps" [get_property [lindex [find_timing_paths -path_delay max -through $outputs -sort_by_slack] 0] slack]]
  close $out
  report_clock_skew -scenes slow -digits 1 >> $file
  report_clock_skew -scenes fast -digits 1 >> $file
  report_clock_latency -scenes slow -digits 1 >> $file
}
