source flow/common.tcl
open_stage route 1
set block [ord::get_db_block]

# FILL
filler_placement $fill_cells
global_connect
check_placement

# FINAL DATABASE AND NETLIST
save_stage final
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $build/final.v

# PARASITICS AND TIMING
# The router's own extraction, for this report only. The hand-off SPEF is made from the final DEF afterwards.
extract_parasitics -ext_model_file $rc_rules
write_spef $build/router.spef
read_spef $build/router.spef
report_stage final
report_clock_groups $build/reports/final_clock.txt

# GDS
set lefs [join [concat [list $tech_lef] $cell_lefs $macro_lefs] ,]
exec $::env(PYTHON_EXE) flow/gds_merge.py $build/final.def $build/final.gds $klayout_tech $lefs [join $cell_gds ,] >@ stdout 2>@ stderr
