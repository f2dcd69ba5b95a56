# Checks the hand-off LEF abstract against the floorplan settings: the fixed
# outline, every signal pin on the edge and layer that the settings give (clk on
# the east-west midline), and the supply pins on M9 only. With a reference LEF,
# the outline and every signal pin must also be the reference's.
# Usage: tclsh scripts/check_lef.tcl LEF [REFERENCE_LEF]
source flow/config.tcl

set lef_file [lindex $argv 0]
set reference_file [lindex $argv 1]
set failures 0
proc fail {message} { puts "FAIL: $message"; incr ::failures }
proc pass {message} { puts "PASS: $message" }

# READING
# The outline, and one entry a pin: direction, use and its shapes as {layer x0 y0 x1 y1}.
proc read_abstract {file} {
  if {$file eq "" || ![file exists $file]} { puts "FAIL: no LEF '$file'"; exit 1 }
  set channel [open $file]
  set text [read $channel]
  close $channel
  if {![regexp {\n\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;} $text -> width height]} {
    fail "[file tail $file] has no SIZE"
    set width 0
    set height 0
  }
  set pins {}
  set name ""
  set layer ""
  foreach line [split $text \n] {
    set line [string trim $line]
    if {[regexp {^PIN\s+(\S+)} $line -> name]} {
      dict set pins $name {direction - use SIGNAL shapes {}}
      set layer ""
      continue
    }
    if {$name eq ""} continue
    if {[regexp {^END\s+(\S+)} $line -> ended] && $ended eq $name} { set name ""; continue }
    if {[regexp {^USE\s+(\w+)} $line -> use]} { dict set pins $name use $use; continue }
    if {[regexp {^DIRECTION\s+(\w+)} $line -> direction]} { dict set pins $name direction $direction; continue }
    if {[regexp {^LAYER\s+(\S+)} $line -> layer]} continue
    if {[regexp {^RECT\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)} $line -> x0 y0 x1 y1]} {
      if {$layer eq ""} { fail "pin $name has a shape with no layer"; continue }
      dict with pins $name { lappend shapes [list $layer $x0 $y0 $x1 $y1] }
      continue
    }
    if {$line ne "" && ![regexp {^(PORT|END|SHAPE|ANTENNA)} $line]} { fail "pin $name: unparsed line '$line'" }
  }
  if {![dict size $pins]} { fail "[file tail $file] has no pins" }
  return [list $width $height $pins]
}

lassign [read_abstract $lef_file] width height pins

# OUTLINE
set site_width 0.054
set core_width [expr {$core_sites * $site_width}]
set core_height [expr {$core_rows * $row_height}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
if {abs($width - $die_width) > 0.0005 || abs($height - $die_height) > 0.0005} {
  fail [format "outline %.3f x %.3f um, not the fixed %.3f x %.3f um" $width $height $die_width $die_height]
} else {
  pass [format "outline %.3f x %.3f um (%.1f um2), the fixed one" $width $height [expr {$width * $height}]]
}

# PINS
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

# REFERENCE
# Every signal pin where the reference has it: the same direction, and the same
# shapes on the same layers to the database unit. A pin that only one of the
# two has fails too.
if {$reference_file ne ""} {
  lassign [read_abstract $reference_file] reference_width reference_height reference_pins
  if {abs($width - $reference_width) > 0.0005 || abs($height - $reference_height) > 0.0005} {
    fail [format "outline %.3f x %.3f um, not the reference's %.3f x %.3f um" $width $height $reference_width $reference_height]
  }
  set signals [dict filter $pins script {pin entry} { expr {[dict get $entry use] ni {POWER GROUND}} }]
  set reference_signals [dict filter $reference_pins script {pin entry} { expr {[dict get $entry use] ni {POWER GROUND}} }]
  set moved 0
  dict for {pin entry} $reference_signals {
    if {![dict exists $signals $pin]} { fail "pin $pin of the reference is missing"; incr moved; continue }
    set want [lsort [dict get $entry shapes]]
    set have [lsort [dict get $signals $pin shapes]]
    set same [expr {[llength $have] == [llength $want]}]
    foreach shape $have reference $want {
      if {!$same} break
      if {[lindex $shape 0] ne [lindex $reference 0]} { set same 0 }
      foreach value [lrange $shape 1 end] wanted [lrange $reference 1 end] { if {abs($value - $wanted) > 0.0005} { set same 0 } }
    }
    if {!$same} { fail "pin $pin: shapes $have, not the reference's $want"; incr moved; continue }
    if {[dict get $signals $pin direction] ne [dict get $entry direction]} {
      fail "pin $pin: direction [dict get $signals $pin direction], not the reference's [dict get $entry direction]"
      incr moved
    }
  }
  foreach pin [dict keys $signals] {
    if {![dict exists $reference_signals $pin]} { fail "pin $pin is not in the reference"; incr moved }
  }
  if {!$moved} { pass "[dict size $signals] signal pins with the reference's direction, layers and shapes ([file tail $reference_file])" }
}

if {$failures} {
  puts "check_lef: $lef_file fails $failures checks"
  exit 1
}
if {$reference_file ne ""} {
  puts "check_lef: $lef_file has the fixed outline, every pin on its edge and the pins of $reference_file"
} else {
  puts "check_lef: $lef_file has the fixed outline and every pin on its edge"
}
