# Cardoon-TRE top settings, read by every stage of the flow

set design cardoon_tre
set clock_port clk
set clock_period 853
set sdc_func constraints/cardoon_tre.func.sdc
set sdc_shift constraints/cardoon_tre.shift.sdc

# Kit
set platform $::env(FLOW_HOME)/platforms/asap7
set vt_list {LVT RVT}
set macro_masters {port_slice}
set macro_lef [list $::env(SLICE_LEF)]

# The slice's timing views, once its flow has written them. Until then the
# slices are black boxes to timing, and the clock tree takes the slice's
# insertion delay from the setting below.
set slice_lib_slow {}
set slice_lib_fast {}
foreach {name variable} {SLICE_LIB_SLOW slice_lib_slow SLICE_LIB_FAST slice_lib_fast} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    set $variable [list $::env($name)]
  }
}
set macro_lib {}

# Synthesis
set synth_blackboxes {port_slice}
# The reset tree and the time-base broadcast repeat registers on purpose, one
# per branch or port, so these are kept from merging
set synth_keep_registers {u_reset.* u_time_base.*}
# The slice RTL is parsed, though not built, so its SRAM must be known
set synth_cell_libs [list $platform/lib/NLDM/fakeregfile_128x64.lib]
set synth_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set synth_driver BUFx4_ASAP7_75t_R
set synth_load_ff 5
set slvt_limit_pct 32

# Slice abstract
set abstract_obs_layers {M1 M2 M3 M4 M5}
set abstract_pin_clearance 0.072
set reserved_layer M6
set reserved_period 0.192
set reserved_offset 0.016

# Floorplan
set slices {u_slice0 u_slice1 u_slice2 u_slice3}
set spine_width 60.48
set edge_margin 4.32
set channel_max 12.0
set channel_min 6.0
set slice_halo 1.08
set grid_x 0.432
set core_margin 1.08

# Pins, by die edge and region
set pin_layer_horizontal M4
set pin_layer_vertical M5
set pin_south_width 56.16
set pin_north_width 30.24
set pins_south {clk rst_n s_axis_*}
set pins_north {mgmt_clk mgmt_rst_n reg_* scan_*}

# Taps
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25

# Scan: chains by clock, and no chain ending on a synchronizer's first stage
set scan_plan {clk: 16 17 18; mgmt_clk: 19}
set scan_skip_pattern {*.stage1*}

# Placement region about the channel for the registers of the far-row link
# slices and the time base, matched by name. Held there, the link slices
# draw the far ports' FIFOs and parsers to the south end with the near ones.
# The placers keep every other cell out of the region. At 48 um tall its
# 1,054 registers (384 um2) lined its two edges, its middle stayed empty,
# and the spine's logic piled up along its north edge, where run 38's
# route overflowed; 16 um tall, it is about 40% full.
set region_channel {g_link* u_time_base.* time_ns* tb_ns*}
set region_channel_half 8.0

# Power grid: one V1 cut between a row's M1 and M2 rails every
# rail_cut_pitch, as in the slice
set rail_cut_pitch 0.54
set m5_width 0.12
set m5_spacing 0.072
set m5_pitch 5.4
set m7_width 0.288
set m7_spacing 0.25
set m7_pitch 10.8
set strip_clearance 0.3
# A slice's current reaches the top grid through its 32 nm M6 supply pins
# (about 12 ohm/um), so the M7 straps over the slices are 1.08 um apart,
# and M8 and M9 every 10.8 um carry it on to the sources
set slice_m7_width 0.288
set slice_m7_spacing 0.25
set slice_m7_pitch 1.08
set slice_m7_offset 0.3
set m8_pitch 10.8
set m9_pitch 10.8

# Placement
# The first detailed route left 200 to 400 markers in every 10 um square
# of the spine where placement had reached 60 to 80%, and a tenth of that
# where it was under 50% (Top detailed route, section Markers)
set place_density 0.55
set place_pad 1
set signal_layers M2-M7
set clock_layers M4-M7

# Clock tree
set clock_wire_layer M5
set cts_buffers {BUFx12_ASAP7_75t_L}
set cts_root_buffer BUFx24_ASAP7_75t_L
set cts_cluster_size 20
set cts_cluster_diameter 40
set slice_clock_pin clk
# Mean insertion delay from a slice's clock pin to its registers at SS, from
# the slice's clock tree report, used only while no timing view exists
set slice_insertion_ps 326
set slice_feed_buffer BUFx12_ASAP7_75t_L
set slice_delay_buffer BUFx4_ASAP7_75t_L
# A buffer every slice_feed_step um along a slice's feed. Feeds of 93 and
# 112 um between buffers routed over the clock slew limit (run 26).
set slice_feed_step 60.0
set slice_balance_tolerance_ps 10
set slice_delay_step_ps 24
# Clock nets with loads further than clock_split_min_um from the driver are
# split into groups of clock_split_span with a repeater every
# clock_split_hop (um): at the tree stage those over clock_slew_target_ps
# on the placement estimate, which leaves room for detours in the routed
# wire, and in the ECO those still over the limit once routed
set clock_slew_limit_ps 60
set clock_slew_target_ps 45
# Sign-off's clock slew limit of 60 ps holds at TT, and the ECO reads slew
# at SS. On run 41's final top the worst register clock pin read 50.8 ps
# at SS in the flow and 46.3 ps at TT in sign-off (a ratio of 1.10), so
# the ECO splits clock nets over 64 ps at SS, about 58 ps at TT. At 60 ps
# at SS, run 43's structure pass split net5032 at 61.3 ps: its two group
# buffers and three repeaters then stood ahead of leaf 10, and cfg_start[42]
# below that leaf was clocked 148 ps after the mean.
set clock_split_slew_ps 64
set clock_split_min_um 10
set clock_split_span 25
set clock_split_fanout 16
set clock_split_hop 30
set clock_split_buffer BUFx12_ASAP7_75t_L
# A port register clocked further than this from the mean at SS moves to a
# leaf of the same clock source within reach (sign-off allows 42.65 ps).
# Within 30 um, s_axis_credit[3] at +107 ps found none.
set port_register_tolerance_ps 25
set port_register_reach_um 80
set setup_margin 5
set hold_margin 5
# Margins of the ECO's fix pass, which routes only the nets that it
# touches, so that its repair reads the other wires as they will stay; the
# new cells' own wires are estimates, short beside the cells that they
# mend. The margins are kept small so that the pass takes the misses and
# few paths more: run 41's hold repair over 5 ps put in 939 buffers, whose
# incremental route did not converge.
set fix_setup_margin 2
set fix_hold_margin 2
# Above this many new or changed cells the fix pass routes the whole top
# again. At the top an incremental route of 2,557 nets took over an hour
# for two iterations (run 30); a cell's own nets and its neighbours' come
# to about fifteen.
set fix_incremental_cells 100
# Iterations of the fix pass's incremental route before it routes the whole
# top instead; run 41's trial took about 85 minutes for five
set fix_route_iterations 5
set hold_buffer_percent 50

# Routing. The router stops after route_iterations and reports what is
# left, so that a route that does not converge ends in hours, not days.
# Capacity held back from global routing on each layer. M2 and M3 carry
# the pin access, so they keep more than the rest. The slice's 0.5 and 0.4
# left 7,118 tracks of overflow at the far slices' inner corners, and the
# detailed router put 84% of its markers there; 0.3 and 0.25 routed with
# none (Top detailed route, section Third run: global route).
set route_adjustments {M2 0.3 M3 0.25 M4 0.15 M5 0.15 M6 0.15 M7 0.15}
set route_congestion_iterations 20
# Timing repair on the global route's estimate, off while overflow is left
# (the global-route script gives the reason)
set grt_repair 0
set route_iterations 12
set eco_repair 1
set eco_congestion_iterations 2
# Cells within this distance of a new or changed one have their nets routed
# again in the ECO, and its router may start again this often after a pin
# loses its access point
set eco_neighbour_um 0.5
set eco_route_attempts 3
# Route the whole design again after the ECO's edits instead of only the
# touched nets (the reason stands at reroute_all in the ECO procedures)
set eco_full_route 1
# The ECO stops on a new cell that legal placement moves further than this.
# A split buffer moved 82 um across a slice (run 28); at 8 streams a
# repair buffer in the crowded spine moved 42.8 um, which is harmless
# there, and a slice is 124 um wide.
set eco_max_move_um 50
# ECO port buffers, and nets over the slew limit split into groups as in the
# slice's ECO
set port_buffer BUFx2_ASAP7_75t_R
set split_fanout 16
set split_span 30
set split_buffer BUFx4_ASAP7_75t_R
set split_hop 30
# Fill of every flavour in use, since each implant needs its own: with RVT
# fill alone the fill step stopped (DPL-0050, no fillers for LVTN)
set fill_cells {}
foreach flavour {L R} {
  lappend fill_cells FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
set rcx_rules $platform/rcx_patterns.rules
