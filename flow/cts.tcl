source flow/common.tcl
open_stage place 0
set block [ord::get_db_block]

# MACRO CLOCK PINS
# The tree builder would give the SRAMs a tree of their own, clocked well before
# the flops beside them. Their clock pins are taken off before the tree and hung
# on the flops' tree after it.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set term [$inst findITerm clk]
  dict set macro_clocks [$inst getName] [[$term getNet] getName]
  $term disconnect
}

# TREE
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer {*}[tool_options clock_tree_synthesis]

# A leaf net qualifies if its buffer chain reaches the clock port without a gate.
proc ungated_leaf {net root} {
  while 1 {
    set driver ""
    foreach term [$net getITerms] { if {[$term isOutputSignal]} { set driver [$term getInst] } }
    if {$driver eq ""} { return [expr {[$net getName] eq $root}] }
    if {![string match BUF* [[$driver getMaster] getName]]} { return 0 }
    set net [[$driver findITerm A] getNet]
  }
}

set leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" && ![string match clk* [$net getName]]} continue
  set sinks 0
  set driver ""
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} { set driver [$term getInst] }
    if {[[$term getMTerm] getName] eq "CLK" && [string match SDF* [[[$term getInst] getMaster] getName]]} { incr sinks }
  }
  if {$driver eq "" || !$sinks} continue
  if {![string match BUF* [[$driver getMaster] getName]]} continue
  lappend leaves [list $net $driver]
}

# Each SRAM gets a buffer of its own, a copy of the nearest ungated leaf buffer
# on the same parent net, so that its clock arrives with the flops' around it.
set count 0
foreach {name root} $macro_clocks {
  set inst [$block findInst $name]
  set term [$inst findITerm clk]
  set box [$term getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  set best_distance 1e30
  foreach leaf $leaves {
    lassign $leaf net driver
    lassign [$driver getLocation] driver_x driver_y
    set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    if {$distance < $best_distance && [ungated_leaf $net $root]} {
      set best $driver
      set best_distance $distance
    }
  }
  if {$best eq ""} { error "cts: no ungated leaf of $root for $name" }
  set buffer [odb::dbInst_create $block [$best getMaster] macro_clock_buffer_$count]
  set net [odb::dbNet_create $block macro_clock_$count]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$best findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  $term connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  incr count
}
detailed_placement
puts "cts: $count macro clock pins hung on buffers beside the flops' leaves"

# TIMING BEHIND THE TREE
# The constraints are read again now that the tree stands, so that port delays
# count from the mean arrival at the registers.
read_constraints 1
estimate_parasitics -placement
repair_clock_nets
report_clock_groups $build/reports/cts_clock_before_repair.txt

# HOLD PADS AT INPUTS
# Where an input's data and a late select from another input meet in the
# capture flops' D mux, hold repair pads the D pin and delays the select too.
# The inputs named in hold_pad_inputs get their pad on their own branch first.
foreach port [get_ports -quiet $hold_pad_inputs] {
  set port_buffer [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $port] -filter "direction == input"]]
  set branch [get_nets -of_objects [get_pins -of_objects $port_buffer -filter "direction == output"]]
  set loads [get_pins -of_objects $branch -filter "direction == input"]
  set pad [insert_buffer -buffer_cell $hold_pad_cell -load_pins $loads -buffer_name hold_pad -net_name hold_pad]
  set_dont_touch $pad
}

# REPAIR
repair_timing -setup -setup_margin $setup_margin
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin {*}[tool_options repair_timing_hold]
set_dont_use $hold_cells
detailed_placement
check_placement
estimate_parasitics -placement

report_stage cts
report_clock_groups $build/reports/cts_clock.txt
save_stage cts
