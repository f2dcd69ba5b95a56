source flow/config.tcl

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}

set_thread_count [setting TIMING_THREADS 4]
set corner [setting TIMING_CORNER slow]
set netlist [setting TIMING_NETLIST $build/final.v]
set spef [setting TIMING_SPEF $build/final.spef]

# DESIGN AT ONE CORNER
switch $corner {
  slow { set libs $slow_libs; set delay max; set check setup }
  fast { set libs $fast_libs; set delay min; set check hold }
  default { puts "FAIL: corner $corner is neither slow nor fast"; exit 1 }
}
foreach lib $libs { read_liberty $lib }
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_verilog $netlist
link_design $design
set ::clock_tree_built 1
read_sdc $sdc_file
read_spef $spef

# PATHS OF THE ECO
# Registers go by their RTL names, cells and nets by the names that the frozen
# layout and the ECO share. A path that a netlist lacks is reported as such.
set registers {}
foreach cell [get_cells *] {
  set name [get_full_name $cell]
  if {[regexp {^(.*)\$_DFF} $name -> register]} { dict set registers $register $cell }
}
proc register_cell {name} {
  if {[dict exists $::registers $name]} { return [dict get $::registers $name] }
  return {}
}
proc register_pin {name pin} {
  set cell [register_cell $name]
  if {$cell eq ""} { return {} }
  get_pins -of_objects $cell -filter "lib_pin_name == $pin"
}

proc worst {label args} {
  if {[catch {find_timing_paths -path_delay $::delay {*}$args -sort_by_slack} paths] || ![llength $paths]} {
    puts [format "%-58s %9s" $label -]
    return
  }
  set path [lindex $paths 0]
  puts [format "%-58s %9.1f  %s -> %s" $label [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

set flop {u_regs.config_tx_loopback}
set mask [register_cell {u_sched.tx_mask_q[6]}]
set readers [get_pins -quiet {_136867_/A2 _136868_/B _139666_/B remap11665/A2}]

puts "\n$check slack at the $corner corner (ps)"
puts [format "%-58s %9.1f" "worst overall" [worst_slack -$delay]]
worst "mux to start_est (tx_mask_q\[6\] through net14656)" -from $mask -through [get_nets net14656]
worst "mux to the slot_skip readers (tx_mask_q\[6\])" -from $mask -through $readers
worst "mux through remap11665 to tag_count" -from $mask -through [get_pins remap11665/A2]
worst "into summary_q\[7\]" -to [register_pin {u_sched.summary_q[7]} D]
worst "into summary bits 31:24 (through _139666_)" -through [get_pins _139666_/B]
worst "through _136868_ (start and skip)" -through [get_pins _136868_/B]
worst "start_slot to start_est (through remap16240/A)" -through [get_pins remap16240/A]
worst "new flop to the scheduler" -from [register_cell $flop] -through $readers
worst "new flop to start_est" -from [register_cell $flop] -through [get_nets net14656]
worst "new flop, all paths" -from [register_cell $flop]
worst "into s_axil_rdata\[16\]" -to [register_pin {u_regs.s_axil_rdata[16]} D]
worst "into s_axil_rdata\[1\]" -to [register_pin {u_regs.s_axil_rdata[1]} D]
worst "into s_axil_rdata\[0\]" -to [register_pin {u_regs.s_axil_rdata[0]} D]
worst "into the new flop's D" -to [register_pin $flop D]
worst "into config_k_ps\[2\] D" -to [register_pin {u_regs.config_k_ps[2]} D]

# SCAN HOPS
# The functional constraints hold scan_en at 0, so the hops are read with it free.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
set previous [register_cell {u_regs.config_k_ps[2]}]
worst "scan hop config_k_ps\[2\] to config_k_ps\[1\]" -from $previous -to [register_pin {u_regs.config_k_ps[1]} SI]
worst "scan hop config_k_ps\[2\] to the new flop" -from $previous -to [register_pin $flop SI]
worst "scan hop new flop to config_k_ps\[1\]" -from [register_cell $flop] -to [register_pin {u_regs.config_k_ps[1]} SI]
