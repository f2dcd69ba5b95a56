# Settings of the 1.50 GHz grade, zamora_slm_fast (Zamora-SLM plan, 1.50 GHz
# grade). flow/config.tcl reads this file last when FLOW_SETTINGS names it, so
# that these values change only the grade's stages.

# SYNTHESIS
# At high effort the lanes' sums and products are built anew: 1.2% fewer
# cells, and the same worst lane path after layout.
set synth_effort high

# FLOORPLAN
# Release 1.1.1's outline, macros and pins. place_macro stands the north banks
# 24 nm past the core's top edge, so they move down into it.
set pins_from build/flow/final.def
set macros_in_core 1

# POWER GRID
# The limits' macro power at 1.50 GHz, for the flow's own drop estimate.
set macro_power_mw [dict create $re_bank_master 4.3 $state_bank_master 2.2 $peer_table_master 2.2]

# REPAIR
# The lanes' multiply and accumulate paths hold most endpoints near the worst;
# repair keeps 15 ps in hand on them, so that sizing and SLVT reach them all.
set setup_margin 15

# The flow reads the inputs' reference register once for both corners, and
# read their hold at FF up to 9 ps better than sign-off did in the trial.
set port_hold_margin 10

# The timer's data inputs share their capture flops' D mux with tmr_slot,
# whose setup a pad on the D pin would take.
set hold_pad_inputs {tmr_tx_mask*}
