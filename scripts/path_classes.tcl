source flow/common.tcl

# Worst setup paths at the slow corner by unit and by kind, with the endpoints
# near the worst. PATHS_STAGE names the database, whose tree decides whether
# clocks are propagated; PATHS_SPEF may give the slow corner's parasitics.
set stage $::env(PATHS_STAGE)
set tree_built [expr {$stage ni {floorplan place}}]
open_stage $stage $tree_built
if {[info exists ::env(PATHS_SPEF)]} {
  read_spef $::env(PATHS_SPEF)
} elseif {$stage eq "route" || $stage eq "final"} {
  extract_parasitics -ext_model_file $rc_rules
} else {
  estimate_parasitics -placement
}

proc unit_of {name} {
  set name [string map {\\ ""} $name]
  foreach {pattern unit} {
    {^g_lane\[\d+\]\.u_lane\.(u_dmrs|g_product|u_multiply|u_square)} {lane arithmetic}
    {^g_lane} {lane arithmetic}
    {^u_sched} {scheduler}
    {^u_re_read} {RE read}
    {^u_state} {state update}
    {^u_ingest} {ingest}
    {^u_regs} {registers}
    {^u_report} {report}
    {^u_sinr} {SINR}
    {^u_log2} {log2}
    {^u_clocks} {clocks}
  } {
    if {[regexp $pattern $name]} { return $unit }
  }
  return other
}

# From the launch (a clock pin or an input port) to the endpoint, and the cells on the way.
proc path_delay {path} { expr {[get_property $path arrival] - [get_property [lindex [get_property $path points] 0] arrival]} }
proc path_stages {path} { expr {([llength [get_property $path points]] - 1) / 2} }

proc kind_of {start end} {
  if {[get_property $start is_port]} { return "input port" }
  if {[get_property $end is_port]} { return "output port" }
  if {[string match fakeram* [get_property [get_property $start instance] ref_name]]} { return "SRAM clock-to-output" }
  if {[string match fakeram* [get_property [get_property $end instance] ref_name]]} { return "SRAM setup" }
  return "register to register"
}

set paths [find_timing_paths -path_delay max -scene slow -group_path_count 200000 -endpoint_path_count 1 -slack_max 60 -sort_by_slack]
if {![llength $paths]} { error "path_classes: no setup path within 60 ps" }
set worst [get_property [lindex $paths 0] slack]
set classes {}
foreach path $paths {
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  set slack [get_property $path slack]
  set name [get_full_name $end]
  if {[get_property $end is_port]} { set unit port } else { set unit [unit_of [get_full_name [get_property $end instance]]] }
  set key "[kind_of $start $end] / $unit"
  if {![dict exists $classes $key]} {
    dict set classes $key [list $slack [path_delay $path] [path_stages $path] [get_full_name $start] $name 0 0 0]
  }
  lassign [dict get $classes $key] first delay stages start_name end_name total near25 near50
  incr total
  if {$slack < $worst + 25} { incr near25 }
  if {$slack < $worst + 50} { incr near50 }
  dict set classes $key [list $first $delay $stages $start_name $end_name $total $near25 $near50]
}
puts [format "worst setup slack %.1f ps at the slow corner, %d endpoints within 60 ps" $worst [llength $paths]]
puts [format "%-38s %7s %7s %6s %6s %6s %6s  %s" class worst delay stages <60ps <+25 <+50 "worst path"]
dict for {key figures} $classes {
  lassign $figures first delay stages start_name end_name total near25 near50
  puts [format "%-38s %7.1f %7.1f %6d %6d %6d %6d  %s -> %s" $key $first $delay $stages $total $near25 $near50 $start_name $end_name]
}

# SRAM PATHS
set macros [get_cells -filter "ref_name =~ fakeram*"]
foreach {label option pins} [list "SRAM clock-to-output" -through [get_pins -of_objects $macros -filter "direction == output"] \
    "SRAM setup" -to [get_pins -of_objects $macros -filter "direction == input"]] {
  set path [lindex [find_timing_paths -path_delay max -scene slow $option $pins -sort_by_slack] 0]
  puts [format "%-38s %7.1f %7.1f %6d  %s -> %s" "$label, worst" [get_property $path slack] [path_delay $path] [path_stages $path] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
