source flow/config.tcl
set_thread_count 4

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}

set corner [setting CLOCK_CORNER slow]
set def_file [setting CLOCK_DEF $build/final.def]
set spef_file [setting CLOCK_SPEF $build/final.spef]

# LIMITS (ps)
set skew_limit [setting CLOCK_SKEW_LIMIT 60]
set insertion_limit [setting CLOCK_INSERTION_LIMIT 380]
set divided_insertion_limit [setting DIVIDED_INSERTION_LIMIT 450]

# DESIGN AT ONE CORNER
switch $corner {
  slow { set libs $slow_libs }
  fast { set libs $fast_libs }
  default { puts "FAIL: corner $corner is neither slow nor fast"; exit 1 }
}
foreach lib $libs { read_liberty $lib }
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_def $def_file

# The SDC propagates its clocks only once it is told that the tree stands. The
# parasitics are read after it, so that the port loads it sets are timed with them.
set ::clock_tree_built 1
read_sdc $sdc_file
read_spef $spef_file

set failures 0
proc fail {message} {
  puts "FAIL: $message"
  incr ::failures
}

# SINK GROUPS
# Latency is the late arrival of the rising edge at the clock pin, derates included,
# so the insertion figure is the worst that the corner gives.
set groups [dict create "flops on clk" {} "flops on clk_div2" {}]
foreach master $macro_masters { dict set groups $master {} }
set unclocked {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set master [get_property [get_cells -of_objects $pin] ref_name]
  set clocks [lmap clock [get_property $pin clocks] { get_name $clock }]
  if {$clocks eq ""} {
    lappend unclocked [get_full_name $pin]
  } elseif {$master in $macro_masters} {
    dict lappend groups $master $pin
  } elseif {"clk_div2" in $clocks} {
    dict lappend groups "flops on clk_div2" $pin
  } elseif {"clk" in $clocks} {
    dict lappend groups "flops on clk" $pin
  } else {
    lappend unclocked [get_full_name $pin]
  }
}
if {[llength $unclocked]} { fail "[llength $unclocked] register clock pins have no clock of the tree, first [lindex $unclocked 0]" }

# Every SRAM must appear in its group, since one missing from the tree would otherwise shrink the skew.
foreach master $macro_masters {
  set placed [llength [get_cells -filter "ref_name == $master"]]
  set found [llength [dict get $groups $master]]
  if {$found != $placed} { fail "$master: $found of $placed clock pins reached by clk" }
}
dict set groups "clk flops and SRAMs" [concat {*}[lmap name [concat [list "flops on clk"] $macro_masters] { dict get $groups $name }]]

# A leaf net that the parasitics miss would be timed without its wire, and its sinks would look early.
set leaf_drivers {}
foreach pin [concat [dict get $groups "clk flops and SRAMs"] [dict get $groups "flops on clk_div2"]] {
  foreach driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
    dict set leaf_drivers [get_full_name $driver] 1
  }
}
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set bare [lmap line [split $annotation \n] { expr {[dict exists $leaf_drivers [string trim $line]] ? [string trim $line] : [continue]} }]
if {[llength $bare]} { fail "[llength $bare] clock leaf nets have no parasitics, first driven by [lindex $bare 0]" }

set figures {}
puts "\nclock latency at the $corner corner (ps)"
puts [format "%-22s %6s %8s %8s %8s %8s" group sinks min mean max skew]
dict for {group pins} $groups {
  if {![llength $pins]} {
    fail "$group: no sinks found"
    puts [format "%-22s %6d %8s %8s %8s %8s" $group 0 - - - -]
    continue
  }
  if {[catch {
    set times [lmap pin $pins { get_property $pin arrival_max_rise }]
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    set mean [expr {[tcl::mathop::+ {*}$times] / double([llength $times])}]
  } message]} {
    fail "$group: latency cannot be computed ($message)"
    continue
  }
  dict set figures $group [dict create max $high skew [expr {$high - $low}]]
  puts [format "%-22s %6d %8.1f %8.1f %8.1f %8.1f" $group [llength $pins] $low $mean $high [expr {$high - $low}]]
}

# HOLD ON MACRO PATHS AND THE HALF-RATE CROSSING
set macros [get_cells -filter "ref_name =~ fakeram*"]
set macro_inputs [get_pins -of_objects $macros -filter "direction == input && name != clk"]
set flop_clocks [concat [dict get $groups "flops on clk"] [dict get $groups "flops on clk_div2"]]
set path_classes [list \
  "flop to SRAM" [list -from $flop_clocks -to $macro_inputs] \
  "SRAM to flop" [list -from $macros] \
  "clk to clk_div2" [list -from [get_clocks clk] -to [get_clocks clk_div2]] \
  "clk_div2 to clk" [list -from [get_clocks clk_div2] -to [get_clocks clk]]]

puts "\nworst hold slack at the $corner corner (ps)"
puts [format "%-16s %8s  %s" paths slack "start -> end"]
foreach {class options} $path_classes {
  set paths {}
  if {[catch { set paths [find_timing_paths -path_delay min {*}$options -group_path_count 1 -sort_by_slack] } message]} {
    fail "$class: hold cannot be computed ($message)"
    continue
  }
  if {![llength $paths]} {
    fail "$class: no timed path found"
    puts [format "%-16s %8s" $class -]
    continue
  }
  set worst [lindex [lsort -real -index 0 [lmap path $paths { list [get_property $path slack] $path }]] 0]
  lassign $worst slack path
  dict set figures $class slack $slack
  puts [format "%-16s %8.1f  %s -> %s" $class $slack \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

# VERDICTS
proc verdict {name figure operator limit} {
  if {![dict exists $::figures {*}$figure]} {
    fail "$name: no figure"
    return
  }
  set value [dict get $::figures {*}$figure]
  if {[expr "\$value $operator \$limit"]} {
    puts [format "PASS: %s %.1f ps (%s %s)" $name $value $operator $limit]
  } else {
    fail [format "%s %.1f ps, target %s %s" $name $value $operator $limit]
  }
}

puts ""
verdict "skew across clk flops and SRAMs" {"clk flops and SRAMs" skew} <= $skew_limit
verdict "skew across clk_div2 flops" {"flops on clk_div2" skew} <= $skew_limit
verdict "insertion on clk" {"clk flops and SRAMs" max} <= $insertion_limit
verdict "insertion on clk_div2" {"flops on clk_div2" max} <= $divided_insertion_limit
foreach {class options} $path_classes {
  verdict "hold $class" [list $class slack] >= 0
}

if {$failures} {
  puts "clock report ($corner): $failures failed"
  exit 1
}
puts "clock report ($corner): all targets met"
