source flow/config.tcl

# Combinational cells take their function from the slow Liberty files. The flops
# and the clock gate have hand-written models, and the macros behavioural ones.
foreach lib $slow_libs {
  if {[string match *_SEQ_* $lib] || $lib in $macro_libs} continue
  yosys read_liberty -ignore_miss_func $lib
}
yosys write_verilog -noattr $::env(CELL_MODELS)
