# Checks the hand-off LEF abstract against the floorplan settings: the fixed
# outline, every signal pin on the edge and layer that the settings give (clk on
# the east-west midline), and the supply pins on M9 only.
# Usage: tclsh scripts/check_lef.tcl LEF
source flow/config.tcl

set lef_file [lindex $argv 0]
set failures 0
proc fail {message} { puts "FAIL: $message"; incr ::failures }
proc pass {message} { puts "PASS: $message" }

if {$lef_file eq "" || ![file exists $lef_file]} { puts "FAIL: no LEF '$lef_file'"; exit 1 }
set channel [open $lef_file]
set text [read $channel]
close $channel

# OUTLINE
set site_width 0.054
set core_width [expr {$core_sites * $site_width}]
set core_height [expr {$core_rows * $row_height}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
if {![regexp {\n\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;} $text -> width height]} {
  fail "the LEF has no SIZE"
  set width 0
  set height 0
} elseif {abs($width - $die_width) > 0.0005 || abs($height - $die_height) > 0.0005} {
  fail [format "outline %.3f x %.3f um, not the fixed %.3f x %.3f um" $width $height $die_width $die_height]
} else {
  pass [format "outline %.3f x %.3f um (%.1f um2), the fixed one" $width $height [expr {$width * $height}]]
}

# PINS
# One entry a pin: direction, use and its shapes as {layer x0 y0 x1 y1}.
set pins {}
set name ""
set layer ""
foreach line [split $text \n] {
  set line [string trim $line]
  if {[regexp {^PIN\s+(\S+)} $line -> name]} {
    dict set pins $name {use SIGNAL shapes {}}
    set layer ""
    continue
  }
  if {$name eq ""} continue
  if {[regexp {^END\s+(\S+)} $line -> ended] && $ended eq $name} { set name ""; continue }
  if {[regexp {^USE\s+(\w+)} $line -> use]} { dict set pins $name use $use; continue }
  if {[regexp {^LAYER\s+(\S+)} $line -> layer]} continue
  if {[regexp {^RECT\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)} $line -> x0 y0 x1 y1]} {
    if {$layer eq ""} { fail "pin $name has a shape with no layer"; continue }
    dict with pins $name { lappend shapes [list $layer $x0 $y0 $x1 $y1] }
    continue
  }
  if {$line ne "" && ![regexp {^(DIRECTION|PORT|END|SHAPE|ANTENNA)} $line]} { fail "pin $name: unparsed line '$line'" }
}
if {![dict size $pins]} { fail "the LEF has no pins" }

set signal_count 0
set wrong 0
dict for {pin entry} $pins {
  set shapes [dict get $entry shapes]
  if {![llength $shapes]} { fail "pin $pin has no shape"; continue }
  if {[dict get $entry use] in {POWER GROUND}} {
    set layers [lsort -unique [lmap shape $shapes { lindex $shape 0 }]]
    if {$layers ne "M9"} { fail "supply pin $pin has shapes on $layers, not on M9 alone" }
    continue
  }
  incr signal_count
  set side ""
  foreach {edge patterns} $pin_sides {
    foreach pattern $patterns { if {$side eq "" && [string match $pattern $pin]} { set side $edge } }
  }
  if {$side eq ""} { fail "pin $pin has no edge in the settings"; continue }
  set want_layer [expr {$side eq "north" ? $pin_layer_horizontal_edge : $pin_layer_vertical_edge}]
  foreach shape $shapes {
    lassign $shape layer x0 y0 x1 y1
    set on_edge [switch $side {
      west  { expr {$x0 <= 0.0005} }
      east  { expr {$x1 >= $width - 0.0005} }
      north { expr {$y1 >= $height - 0.0005} }
    }]
    if {!$on_edge || $layer ne $want_layer} {
      incr wrong
      fail "pin $pin: shape on $layer at ($x0 $y0 $x1 $y1), not on the $side edge on $want_layer"
      break
    }
  }
  if {$pin eq "clk"} {
    lassign [lindex $shapes 0] layer x0 y0 x1 y1
    if {abs(($y0 + $y1) / 2.0 - $height / 2.0) > 0.5} { fail [format "clk at y %.3f um, not on the midline %.3f um" [expr {($y0 + $y1) / 2.0}] [expr {$height / 2.0}]] }
  }
}
if {!$wrong && $signal_count} { pass "$signal_count signal pins, each on its edge and layer, clk on the midline" }
if {![dict exists $pins VDD] || ![dict exists $pins VSS]} { fail "the LEF lacks VDD or VSS" } else { pass "VDD and VSS on M9 straps" }

if {$failures} {
  puts "check_lef: $lef_file fails $failures checks"
  exit 1
}
puts "check_lef: $lef_file has the fixed outline and every pin on its edge"
