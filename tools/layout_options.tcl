# laypnr's tree builder trades skew for slack unless a limit is given.
dict set tool_options clock_tree_synthesis [list -max_skew $clock_skew_target]
dict set tool_options global_placement [list -random_seed $place_seed]

# Hold repair pads only the ends that miss the margin, to keep hold cells few.
dict set tool_options repair_timing_hold -hold_missed_only

# After detailed routing, laypnr repairs on extracted wires and routes its changes again.
dict set tool_hooks routed {
  unset_dont_use $hold_cells
  repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
    -extract_args [list -ext_model_file $rc_rules] -hold_args -hold_missed_only
  set_dont_use $hold_cells
}
