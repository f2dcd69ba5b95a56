source flow/config.tcl
set_thread_count $threads

# LAYOUT
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_def $build/final.def

# CUT RESISTANCE
# The technology LEF gives the cuts no resistance, so the platform's via values
# (kilohms) go on the cut layers first.
set cuts 0
set channel [open $platform/setRC.tcl]
foreach line [split [read $channel] \n] {
  if {![regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> via kilohms]} continue
  [[ord::get_db_tech] findLayer $via] setResistance [expr {$kilohms * 1000.0}]
  incr cuts
}
close $channel
if {$cuts < 7} {
  puts "FAIL: $cuts via resistances in $platform/setRC.tcl, where V1 to V7 carry signals"
  exit 1
}

# EXTRACTION
# OpenROAD's extractor on the final DEF, as sign-off extracts. This SPEF serves
# the hand-off, its timing views and the clock report. The router's own
# extraction read the worst setup path 5.2 ps short of sign-off's.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rc_rules
write_spef $build/final.spef
