# Settings of the standard grade, zamora_slm_std (Zamora-SLM plan, Standard
# grade). flow/config.tcl reads this file last when FLOW_SETTINGS names it, so
# that these values change only the standard grade's stages.

# FLOORPLAN
# Release 1.1.1's outline, macros and pins. place_macro stands the north banks
# 24 nm past the core's top edge, so they move down into it.
set pins_from build/flow/final.def
set macros_in_core 1

# REPAIR
# The flow reads the inputs' reference register once for both corners, and
# reads their hold at FF up to 9 ps better than sign-off does.
set port_hold_margin 10

# The timer's data inputs share their capture flops' D mux with tmr_slot,
# whose setup a pad on the D pin would take.
set hold_pad_inputs {tmr_tx_mask*}
