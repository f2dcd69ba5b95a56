source flow/config.tcl
set_thread_count $threads
set corner $::env(VIEW_CORNER)
set view_dir $::env(VIEW_DIR)

define_corners $corner
foreach lib [set ${corner}_libs] { read_liberty -corner $corner $lib }
read_db $build/final.odb

# A driving cell on the ports would count into every arc of the view, so the
# view is timed from a copy of the constraints without those lines.
set source [open $sdc_file]
set copy [open $build/views_$corner.sdc w]
set skip 0
foreach line [split [read $source] \n] {
  if {[regexp {^\s*set_driving_cell} $line]} { set skip 1 }
  if {!$skip} { puts $copy $line }
  if {![string match {*\\} $line]} { set skip 0 }
}
close $source
close $copy

set ::clock_tree_built 1
read_sdc $build/views_$corner.sdc
set_propagated_clock [all_clocks]
read_spef $build/final.spef
write_timing_model -library_name ${design}_$corner $view_dir/${design}_$corner.lib
if {$corner eq "slow"} { write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef }
