source flow/config.tcl

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}

set_thread_count [setting PORT_THREADS 2]

set corner [setting PORT_CORNER slow]
set sdc [setting PORT_SDC constraints/func.sdc]
set netlist [setting PORT_NETLIST $build/final.v]
set spef [setting PORT_SPEF $build/final.spef]
set slack_file [setting PORT_SLACKS ""]
set resolved_file [setting PORT_RESOLVED ""]

# DESIGN AT ONE CORNER
switch $corner {
  slow { set libs $slow_libs }
  fast { set libs $fast_libs }
  default { puts "FAIL: corner $corner is neither slow nor fast"; exit 1 }
}
foreach lib $libs { read_liberty $lib }
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_verilog $netlist
link_design $design
read_spef $spef

# CONSTRAINTS
# The sign-off SDC propagates its clocks once it is told that the tree stands.
# The parasitics are read again after it, because a port load set after them is
# not timed until they are.
set ::clock_tree_built 1
read_sdc $sdc
read_spef $spef

# RESOLVED CLOCK REFERENCES
# Each mean-arrival reference that the SDC asked the helper for, with the
# reference pin's late and early arrival of the rising edge at this corner.
if {$resolved_file ne ""} {
  set out [open $resolved_file w]
  set source [open $sdc]
  foreach line [split [read $source] \n] {
    if {![regexp {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]} $line -> variable clock]} continue
    set value [set ::$variable]
    set options [dict create]
    foreach {option argument} $value { dict set options $option $argument }
    if {[dict get $options -clock] ne $clock || ![dict exists $options -reference_pin]} {
      puts "FAIL: $variable resolves to '$value', with no reference pin on $clock"
      exit 1
    }
    set pin [dict get $options -reference_pin]
    puts $out [list $variable $clock [get_full_name $pin] \
      [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise] [mean_clock_arrival $clock]]
  }
  close $source
  close $out
}

# PORT SLACKS
# Worst setup and hold slack of each port group and direction. A group that
# has ports but no timed path is reported as such, so that a constraint lost
# in the hand-off shows.
set groups {
  "RE stream"      {s_re_*}
  "SCI"            {sci_*}
  "timer"          {tmr_*}
  "reports"        {m_rpt_*}
  "AXI4-Lite"      {s_axil_*}
  "scan"           {scan_in* scan_out*}
  "forwarded clock" {axil_clk}
  "resets"         {rst_n axil_rst_n}
}

proc worst_slack_of {delay direction ports} {
  set side [expr {$direction eq "in" ? "-from" : "-to"}]
  set worst ""
  foreach path [find_timing_paths -path_delay $delay $side $ports -group_path_count 1 -sort_by_slack] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} { set worst $slack }
  }
  if {$worst eq ""} { return "-" }
  return [format %.2f $worst]
}

set lines {}
foreach {group patterns} $groups {
  set ports [get_ports $patterns]
  foreach direction {in out} {
    set matching [get_ports -quiet $patterns -filter "direction == [expr {$direction eq "in" ? "input" : "output"}]"]
    if {![llength $matching]} continue
    lappend lines [list $group $direction [llength $matching] \
      [worst_slack_of max $direction $matching] [worst_slack_of min $direction $matching]]
  }
}

puts "\nport slacks at the $corner corner under $sdc (ps)"
puts [format "%-16s %-3s %5s %9s %9s" group dir ports setup hold]
foreach line $lines { puts [format "%-16s %-3s %5d %9s %9s" {*}$line] }
if {$slack_file ne ""} {
  set out [open $slack_file w]
  foreach line $lines { puts $out $line }
  close $out
}

# ENDPOINTS
# OpenSTA's own list of unconstrained endpoints, sorted into the forwarded
# clock's port, endpoints whose only paths are bound by a path delay, and the
# rest. Then the worst setup and hold slack at every endpoint other than an
# output port (the set that sign-off's setup and hold figures cover), and the
# worst from a register or macro clock pin to a register or macro input.
set summary_file [setting PORT_SUMMARY ""]
if {$summary_file eq ""} return

proc exact_pin {name} {
  return [get_pins -quiet [string map {\[ \\\[ \] \\\]} $name]]
}

sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set listing [sta::redirect_string_end]

set clock_sources {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] { lappend clock_sources [get_full_name $source] }
}
set port_names {}
foreach port [get_ports *] { dict set port_names [get_full_name $port] 1 }

set counts [dict create listed 0 clock_port 0 path_delay 0 untimed 0]
set untimed {}
set declared ""
foreach line [split [string trim $listing] \n] {
  if {[string trim $line] eq ""} continue
  if {[regexp {^Warning: There (?:is|are) (\d+) unconstrained endpoints?\.$} $line -> declared]} continue
  if {![regexp {^\s+(\S+)$} $line -> name]} {
    puts "FAIL: unparsed line of check_setup: $line"
    exit 1
  }
  dict incr counts listed
  if {[dict exists $port_names $name]} {
    if {$name in $clock_sources} { dict incr counts clock_port } else { dict incr counts untimed; lappend untimed $name }
    continue
  }
  set pin [exact_pin $name]
  if {![llength $pin]} {
    puts "FAIL: check_setup listed $name, which is neither a port nor a pin"
    exit 1
  }
  set paths [find_timing_paths -path_delay max -to $pin]
  if {[llength $paths] && [get_property [lindex $paths 0] slack] < 1e20} {
    dict incr counts path_delay
  } else {
    dict incr counts untimed
    lappend untimed $name
  }
}
if {$declared eq "" && [dict get $counts listed] != 0 || $declared ne "" && $declared != [dict get $counts listed]} {
  puts "FAIL: check_setup declared '$declared' unconstrained endpoints and listed [dict get $counts listed]"
  exit 1
}

proc is_port {pin} { return [$pin is_top_level_port] }

proc worst_path {delay want_register_start} {
  foreach path [find_timing_paths -path_delay $delay -group_path_count 2000 -endpoint_path_count 1 -sort_by_slack] {
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    if {[is_port $end]} continue
    if {$want_register_start && [is_port $start]} continue
    return [list [format %.2f [get_property $path slack]] [get_full_name $start] [get_full_name $end]]
  }
  return [list - - -]
}

set out [open $summary_file w]
dict for {key value} $counts { puts $out [list $key $value] }
puts $out [list untimed_names $untimed]
puts $out [list setup {*}[worst_path max 0]]
puts $out [list hold {*}[worst_path min 0]]
puts $out [list register_setup {*}[worst_path max 1]]
puts $out [list register_hold {*}[worst_path min 1]]
close $out

puts "\nendpoints at the $corner corner under $sdc"
dict for {key value} $counts { puts "  $key $value" }
puts "  untimed: $untimed"
