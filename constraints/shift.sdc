# CLOCKS
create_clock -name clk -period 10000 [get_ports clk]

# In test mode the divider clock gate stays open, so clk_div2 is clk.
create_generated_clock -name clk_div2 -source [get_ports clk] -divide_by 1 [get_pins u_clocks.u_div_gate.u_icg/GCLK]

# axil_clk is clk_div2 forwarded on its port, and the register master is timed against it there.
create_generated_clock -name axil_clk -source [get_pins u_clocks.u_div_gate.u_icg/GCLK] -master_clock clk_div2 -divide_by 1 [get_ports axil_clk]

set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# MODE
# Shift mode holds scan_en high, so every scan flop takes its chain input. The constant is set on the flops' SE pins, not on the port, because a constant on a clock gate's ENA or SE makes OpenSTA drop the gate's unconditional CLK-to-GCLK arc for a conditional one that passes only the falling edge. The gates then pass no clock, and the registers behind them go untimed.
set_case_analysis 1 [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ SDFH*"] -filter "lib_pin_name == SE"]

# test_mode holds the divider gate open in this mode, and gets no constant for the same reason. clk_div2 above is clk through the open gate.

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM macros have a typical view only, so their own delays carry 10% either way.
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeram7_256x32}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells

# PORT ELECTRICAL
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]

# RE stream
set re_inputs [get_ports {s_re_tdata[*] s_re_tvalid s_re_tlast s_re_tuser}]
set_input_delay {*}$core_clock -max 320 $re_inputs
set_input_delay {*}$core_clock -min 0 $re_inputs
set_output_delay {*}$core_clock -max 320 [get_ports s_re_tready]
set_output_delay {*}$core_clock -min 0 [get_ports s_re_tready]

# SCI link
set sci_inputs [get_ports {sci_data[*] sci_valid}]
set_input_delay {*}$core_clock -max 280 $sci_inputs
set_input_delay {*}$core_clock -min 0 $sci_inputs
set_output_delay {*}$core_clock -max 280 [get_ports sci_ready]
set_output_delay {*}$core_clock -min 0 [get_ports sci_ready]

# timer
set timer_inputs [get_ports {tmr_slot tmr_tx_mask[*]}]
set_input_delay {*}$core_clock -max 355 $timer_inputs
set_input_delay {*}$core_clock -min 0 $timer_inputs

# report stream
set report_outputs [get_ports {m_rpt_tdata[*] m_rpt_tvalid m_rpt_tlast}]
set_output_delay {*}$core_clock -max 285 $report_outputs
set_output_delay {*}$core_clock -min 0 $report_outputs
set_input_delay {*}$core_clock -max 285 [get_ports m_rpt_tready]
set_input_delay {*}$core_clock -min 0 [get_ports m_rpt_tready]

# AXI4-Lite, against the forwarded clock at its port
set axil_inputs [get_ports -filter "direction == input" s_axil_*]
set axil_outputs [get_ports -filter "direction == output" s_axil_*]
set_input_delay -clock axil_clk -max 640 $axil_inputs
set_input_delay -clock axil_clk -min 0 $axil_inputs
set_output_delay -clock axil_clk -max 640 $axil_outputs
set_output_delay -clock axil_clk -min 0 $axil_outputs

# test controls, driven by the tester like a scan input. scan_en reaches the lane and engine clock gates, test_mode the divider gate.
set test_inputs [get_ports {scan_en test_mode}]
set_input_delay {*}$core_clock -max 7000 $test_inputs
set_input_delay {*}$core_clock -min 0 $test_inputs

# scan chains, with 7 ns of the cycle for the tester each way
set_input_delay {*}$core_clock -max 7000 [get_ports {scan_in[*]}]
set_input_delay {*}$core_clock -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core_clock -max 7000 [get_ports {scan_out[*]}]
set_output_delay {*}$core_clock -min 0 [get_ports {scan_out[*]}]

# RESETS
# rst_n and axil_rst_n are asynchronous and reach only the first stages of their two-flop synchronizers on clk. The bound is the functional one, so that the same wire serves both modes.
set_max_delay -ignore_clock_latency -from [get_ports {rst_n axil_rst_n}] 709

# The synchronizers need no hold check on the raw resets, which change at any time.
set_false_path -hold -from [get_ports {rst_n axil_rst_n}]
