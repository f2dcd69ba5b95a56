source flow/config.tcl

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}

set def_file [setting SHARES_DEF $build/final.def]

# LIMITS (%)
set hold_area_limit [setting HOLD_AREA_LIMIT 7]
set slvt_cell_limit [setting SLVT_CELL_LIMIT 35]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_def $def_file

set failures 0
proc fail {message} {
  puts "FAIL: $message"
  incr ::failures
}

# COUNT
# A hold buffer is an instance that hold repair named hold<N>, or any instance of
# the flow's hold cells, since those are kept from every other step. Port buffers
# that hold repair resized to a hold cell are caught by the second rule.
set counts [dict create cells 0 hold 0 hold_named 0 hold_master 0 slvt 0]
set areas [dict create cells 0.0 hold 0.0 slvt 0.0]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
  if {[regexp {^(FILLER|DECAP|TAPCELL)} $name]} continue
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  dict incr counts cells
  dict set areas cells [expr {[dict get $areas cells] + $area}]

  set named [regexp {^hold[0-9]+$} [$inst getName]]
  set delay_cell 0
  foreach pattern $hold_cells { if {[string match $pattern $name]} { set delay_cell 1 } }
  if {$named || $delay_cell} {
    dict incr counts hold
    dict set areas hold [expr {[dict get $areas hold] + $area}]
    if {$named} { dict incr counts hold_named }
    if {$delay_cell && !$named} { dict incr counts hold_master }
  }

  if {[string match *_SL $name]} {
    dict incr counts slvt
    dict set areas slvt [expr {[dict get $areas slvt] + $area}]
  }
}

if {[dict get $counts cells] == 0} {
  puts "FAIL: no standard cells found in $def_file"
  exit 1
}

# SHARES
proc share {value total} { expr {100.0 * $value / $total} }
set cells [dict get $counts cells]
set area [dict get $areas cells]
set hold_share [share [dict get $areas hold] $area]
set slvt_share [share [dict get $counts slvt] $cells]

puts "\nstandard cells without fill, tap and decap"
puts [format "%-28s %8s %7s %11s %7s" group cells share "area um2" share]
puts [format "%-28s %8d %6.1f%% %11.1f %6.1f%%" "all" $cells 100.0 $area 100.0]
foreach {label key} {"hold buffers" hold "SLVT (*_SL)" slvt} {
  puts [format "%-28s %8d %6.1f%% %11.1f %6.1f%%" $label [dict get $counts $key] [share [dict get $counts $key] $cells] \
    [dict get $areas $key] [share [dict get $areas $key] $area]]
}
puts [format "hold buffers: %d named hold<N>, %d other instances of hold cells" \
  [dict get $counts hold_named] [dict get $counts hold_master]]
puts ""

# VERDICTS
# A layout with no hold buffer at all is taken as a naming rule that no longer matches the repair.
if {[dict get $counts hold] == 0} { fail "no hold buffers found under the naming rule" }
if {$hold_share < $hold_area_limit} {
  puts [format "PASS: hold buffers %.2f%% of cell area (< %s%%)" $hold_share $hold_area_limit]
} else {
  fail [format "hold buffers %.2f%% of cell area, target < %s%%" $hold_share $hold_area_limit]
}
if {$slvt_share <= $slvt_cell_limit} {
  puts [format "PASS: SLVT %.2f%% of cells (<= %s%%)" $slvt_share $slvt_cell_limit]
} else {
  fail [format "SLVT %.2f%% of cells, target <= %s%%" $slvt_share $slvt_cell_limit]
}

if {$failures} {
  puts "cell shares: $failures failed"
  exit 1
}
puts "cell shares: all targets met"
