# Settings of the compact derivative, zamora_slm_compact (Zamora-SLM plan,
# Compact derivative). flow/config.tcl reads this file last when FLOW_SETTINGS
# names it, so that these values change only the compact's stages.

# FLOORPLAN
# Revision 1.1's synthesized cells and the 35 macros fill at least 72.0% of a
# 3:2 core. The site grid rounds it to 774 rows of 5805 sites, 313.470 x
# 208.980 um (65,509.0 um2), and 315.630 x 211.140 um (66,642.1 um2) with the
# margin of four rows.
set core_rows 774
set core_sites 5805

# The macro rows keep release 1.1's order and pairs. Each row is the peer-ID
# table's column, 6 pair channels of 12 um and 13 bank columns: 225.72 um of
# macros and 72 um of pair channels. The 15.75 um left go to the two channels
# that have the pins of one macro edge only, and the peer-state banks stand
# flush with the core's east edge.
set table_channel 7.5
set peer_channel 8.25

# place_macro lifted the first trial's north banks 12 nm past the core's top edge.
set macros_in_core 1

# Targets of the floorplan check.
set outline_target {
  rows 774 sites 5805 core {313.470 208.980} die {315.630 211.140}
  aspect 1.5 die_area_max 66800.0 start_min 0.720
}

# PLACEMENT
# In release 1.1 and in the first compact trial, global routing's last
# overflow lay along the keep-out's edges, where wires on M2 to M4 turn round
# it. Here the band leaves 9.4 um above and below it, against 16.7 um in
# release 1.1. A ring of 6 um around it holds the cells to half density.
set keepout_ring 6.0
set keepout_ring_density 50

# The second trial's router ran 187 nets along the south margin, within 1.1 um
# of the block's edge.
set margin_blocked 1
