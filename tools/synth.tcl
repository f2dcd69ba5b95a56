source flow/config.tcl

set out_dir $::env(SYNTH_DIR)
file mkdir $out_dir
set_thread_count $threads

# LIBRARIES
foreach lib $slow_libs { read_liberty $lib }
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
set_dont_use $dont_use

# SOURCES
set rtl_options [list -top $design -include rtl -ignore_assertions]
if {[info exists ::env(N_LANES)] && $::env(N_LANES) ne ""} { lappend rtl_options -parameter N_LANES=$::env(N_LANES) }
read_rtl {*}$rtl_options {*}$::env(RTL_FILES)

# RULES
# Registers stay as written so that the register check of sign-off can pair them,
# and no register may hold its complement, which equivalence would not follow.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# A price on the leakiest twin of each cell holds SLVT under its share.
set_layout_estimate -figures [list leak_price $::env(SYNTH_LEAK_PRICE)]

read_sdc -read_dir /opt/signoff $sdc_file
synthesize -effort $synth_effort -stages $out_dir/stages

report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cells.txt
report_checks -path_count 5 > $out_dir/paths.txt

# SLVT SHARE
set cells [llength [get_cells *]]
set slvt [llength [get_cells -filter "ref_name =~ *_ASAP7_75t_SL"]]
set share [expr {double($slvt) / $cells}]
puts [format "synth: %d cells, %.1f%% SLVT" $cells [expr {100 * $share}]]
if {$share > $slvt_share_limit} { error "synth: SLVT makes [format %.1f [expr {100 * $share}]]% of the cells, over [expr {100 * $slvt_share_limit}]%" }
write_netlist $out_dir/$design.v
