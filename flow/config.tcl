# COMMON
set design zamora_slm
set platform $::env(FLOW_HOME)/platforms/asap7
set build [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/flow"}]
set sdc_file [expr {[info exists ::env(SDC_FILE)] ? $::env(SDC_FILE) : "constraints/func.sdc"}]
set threads 8

set vt_flavours {R L SL}
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs [lmap vt $vt_flavours { string cat $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }]
set cell_gds [lmap vt $vt_flavours { string cat $platform/gds/asap7sc7p5t_28_${vt}_220121a.gds }]

set re_bank_master fakeram_256x128
set state_bank_master fakeram_256x64
set peer_table_master fakeram7_256x32
set macro_masters [list $re_bank_master $state_bank_master $peer_table_master]
set macro_lefs [lmap name $macro_masters { string cat $platform/lef/$name.lef }]
set macro_libs [lmap name $macro_masters { string cat $platform/lib/NLDM/$name.lib }]

proc corner_libs {corner} {
  set files {}
  foreach vt $::vt_flavours {
    set tag [string map {R RVT L LVT SL SLVT} $vt]
    foreach group {AO INVBUF OA SEQ SIMPLE} {
      set date [dict get {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} $group]
      set name asap7sc7p5t_${group}_${tag}_${corner}_nldm_$date.lib
      lappend files [lindex [glob $::platform/lib/NLDM/$name $::platform/lib/NLDM/$name.gz] 0]
    }
  }
  concat $files $::macro_libs
}
set slow_libs [corner_libs SS]
set fast_libs [corner_libs FF]

# Cells that no step may use. DFFHQx4 and DFFLQx4 have no scan twin,
# and the asynchronous-reset flop has none either.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* SDF* ICG* DHL* DLL*}
set hold_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_*}

# Signals route on M2 to M7, M1 holding only the cells' pins; M8 and M9 carry power alone.
set signal_layers M2-M7
set clock_layers M4-M7
set top_signal_layer M7

# SYNTHESIS
set slvt_share_limit 0.35
set synth_effort medium

# FLOORPLAN
set site asap7sc7p5t
set row_height 0.270
# The outline is fixed at RTL freeze. The frozen netlist's cells (11,750.6 um2)
# and macros (35,463.1 um2) fill 63% of a 3:2 core of 74,957 um2, which the
# site grid rounds to 828 rows of 6,209 sites: 335.286 x 223.560 um, and
# 337.446 x 225.720 um (76,168.3 um2) with the margin.
set core_rows 828
set core_sites 6209
set core_margin 1.08                     ;# die edge to core, 4 rows
# Targets of the floorplan check: the fixed outline, and a starting
# utilization that leaves the netlist room to grow.
set outline_target {
  rows 828 sites 6209 core {335.286 223.560} die {337.446 225.720}
  start_max 0.650
}
set pin_channel 12.0                     ;# between the pin edges of a macro pair
set table_channel 12.0                   ;# east of the peer-ID table, the only pins that face it
set peer_channel 12.0                    ;# west of each peer-state bank, the only pins that face it
set stack_gap 1.08                       ;# between stacked banks, for the router to reach their corner pins
set keepout_size 20.0
set keepout_x_share [expr {1.0 / 3.0}]
set keepout_layers {M1 M2 M3 M4}
set macro_halo 1.0                       ;# row cut around macros
set macros_in_core 0                     ;# north banks left where place_macro puts them
set macro_pin_pitch 0.048                ;# M4 track pitch that the macros' pins keep
set tap_distance 25

set pin_sides {
  west  {clk rst_n s_re_* sci_*}
  north {tmr_* scan_en test_mode scan_in* scan_out*}
  east  {m_rpt_* s_axil_* axil_clk axil_rst_n}
}
set pin_layer_vertical_edge M4
set pin_layer_horizontal_edge M5
set pins_from ""                         ;# DEF whose pins a layout keeps, in place of placing its own

# POWER GRID
set supply_volts 0.63
set macro_power_mw [dict create $re_bank_master 4.0 $state_bank_master 2.0 $peer_table_master 2.0]
set ir_limit_share 0.03
# The chip's grid connects down to the block's M9 straps at feed points: one a
# rail every feed pitch in x and y, the two rails' grids offset by half a pitch
# both ways, each point on the M9 strap of its rail nearest the grid point.
# Sign-off takes the first pitch; the finish stage estimates the drop at each.
set feed_pitches {40.0 20.0}
# M8 and M9 carry the supply alone: straps of the two rails alternate, each
# 1.8 um wide (the rules allow 2.0) at 6 um a pair, 1.2 um apart.
set upper_strap_width 1.8
set upper_strap_pitch 6.0

# PLACEMENT
set place_density 0.62
# Width of a ring of lower cell density around the keep-out in the global
# placements, and that density in percent: none.
set keepout_ring 0.0
set keepout_ring_density 100
set margin_blocked 0                     ;# die margin open to signal wires
set place_seed 1

# SCAN
set scan_chains 16
set scan_pairs {
  DFFHQNx1 SDFHx1
  DFFHQNx2 SDFHx2
  DFFHQNx3 SDFHx3
  DFFLQNx1 SDFLx1
  DFFLQNx2 SDFLx2
  DFFLQNx3 SDFLx3
}

# CLOCK TREE
# SLVT buffers keep the tree's insertion under its target with the SRAMs' leaves added.
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL}
set clock_root_buffer BUFx16f_ASAP7_75t_SL
set clock_wire_layer M5
set clock_skew_target 60                 ;# ps
set clock_latency_target 380
set divided_latency_target 450

# REPAIR
set hold_margin 10                       ;# ps
set setup_margin 5
set port_hold_margin 0                   ;# added for the inputs timed on clk
set port_hold_inputs {s_re_* sci_* tmr_* m_rpt_tready scan_in*}
set hold_pad_inputs {}                   ;# inputs padded for hold on their own branch
set hold_pad_cell HB2xp67_ASAP7_75t_R

# ROUTING
set route_adjustments {M2 0.5 M3 0.4 M4 0.3 M5 0.2 M6 0.2 M7 0.2}

# FINISH
set fill_cells {DECAPx10_ASAP7_75t_* DECAPx6_ASAP7_75t_* DECAPx4_ASAP7_75t_* DECAPx2_ASAP7_75t_* DECAPx1_ASAP7_75t_* FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
set rc_rules $platform/rcx_patterns.rules
set klayout_tech $platform/KLayout/asap7.lyt

# DERIVATIVE
# A derivative layout's own settings follow the shared ones: a file named by
# FLOW_SETTINGS, read last, changes only the stages of the layout built with it.
if {[info exists ::env(FLOW_SETTINGS)] && $::env(FLOW_SETTINGS) ne ""} { source $::env(FLOW_SETTINGS) }
