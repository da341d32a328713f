# Port slice settings, read by every stage of the flow

set design port_slice
set clock_period 853
set sdc_func constraints/port_slice.func.sdc

# Kit
set platform $::env(FLOW_HOME)/platforms/asap7
set vt_list {LVT RVT SLVT}
set macro_masters {fakeregfile_128x64}
set macro_lef [list $platform/lef/fakeregfile_128x64.lef]
set macro_lib [list $platform/lib/NLDM/fakeregfile_128x64.lib]

# Synthesis. DFFHQx4 has no scan twin, and scan flops come in only at the swap.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set synth_driver BUFx2_ASAP7_75t_L
set synth_load_ff 3.898
set slvt_limit_pct 32

# Floorplan
set core_utilization 0.54
set die_height 155.52
set die_margin_x 1.08
set die_margin_y 1.08
set die_width_step 0.432

# Macros. Each stream has a low and a high macro, and one more holds the
# descriptors, so the count follows STREAMS in the package.
set package [open rtl/tre_pkg.sv]
set found [regexp {localparam\s+int\s+STREAMS\s*=\s*(\d+)} [read $package] -> streams]
close $package
if {!$found} {
  error "no STREAMS in rtl/tre_pkg.sv"
}
set macro_count [expr {2 * $streams + 1}]
set macro_rows 4
set macro_stream_regex {g_stream\[(?P<stream>\d+)\]\.u_fifo\.u_sram_(?P<half>low|high)\.}
set macro_halves {low high}
set macro_descriptor_regex {u_desc\.u_sram\.}
set macro_halo 1.0
set macro_pair_channel 14.0
set macro_row_gap 4.0
set macro_pair_gap 2.0
# The strip between the last macro column and the MAC edge holds the output
# registers and the read path's gated clock trees. At 6 um (run 29) the
# tree builder's branch buffers for the output registers' gated clock were
# legalized 45 um west into the other pair's channel: 65 and 146 ps on two
# buffers at FF, latencies of 319 to 558 ps at SS behind one gate, and
# -136.7 ps of hold at the MAC data registers (Read path record). At 12 um
# (run 31) that tree stayed in the strip, but the tree above the clock gates
# came out with nets of 150 um between its buffers, and the global route's
# estimate read -240.4 ps of setup at SS before repair; the strip stays at 6
# um and the routed ECO repairs the hold.
set macro_east_margin 6.0
set descriptor_gap 2.0
set logic_west_min 10.0

# Pin zones, south to north, as fractions of the edge. The time base sits at
# mid-height so that both rows see it at the same distance from the spine.
set pin_layer M4
set pin_length 0.240
set pin_track_offset 0.012
set pin_west {
  {0.02 0.42 {in_valid in_ready in_last in_abort in_data*}}
  {0.42 0.58 {tb_ns[0:23] clk rst_n tb_ns[24:47]}}
  {0.60 0.98 {cfg_enable cfg_speed* cfg_start* sts_* scan_en scan_in* scan_out*}}
}
set pin_east {
  {0.04 0.96 {mac_data[0:63] mac_valid mac_ready mac_last mac_keep* mac_data[64:127]}}
}

# Taps and power grid
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25
set row_min_width 2.0
set reserved_layer M6
set reserved_period 0.192
set reserved_offset 0.016
set rail_cut_pitch 0.54
set m5_width 0.12
set m5_pitch 5.4
set m5_offset 0.3
set m6_width 0.032
set m6_pitch 2.88
set m6_cut_pitch 0.058

# Scan
set scan_chains 4
set scan_cell SDFHx1_ASAP7_75t_L
set scan_skip_pattern {*.stage1*}
set scan_strip 5.0

# Placement and repair
set place_density 0.62
set place_pad 1
set port_buffer BUFx4_ASAP7_75t_L

# Clock tree and its repair (ps)
set clock_wire_layer M5
set cts_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set cts_root_buffer BUFx12_ASAP7_75t_L
set cts_cluster_size 20
set cts_cluster_diameter 40
set cts_rebuffer_pattern {*u_read_path* *u_rescale*}
set cts_group_span 20
set cts_group_buffer BUFx4_ASAP7_75t_L
# Tree buffers more than cts_relocate_um from their loads' centre move there,
# and every clock buffer is placed ahead of the logic (flow/clock_place.tcl).
# At global route the output registers' gated tree then spread 47 ps at SS
# instead of 198 (run 39 against run 29, Read path record).
set cts_place_first 1
set cts_relocate_um 20
set macro_clock_gate ICGx5_ASAP7_75t_R
set setup_margin 5
set hold_margin 10
# The ECO's hold repair may also use the kit's delay cells, which the
# platform's *xp* pattern bars everywhere else: with buffers alone the
# routed slice took 3,000 of them, most beside the MAC edge's registers,
# and crowded the east macro pair's channel (run 33)
set eco_hold_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
set slew_margin 20
# In the last ECO round a port register more than port_register_tolerance_ps
# from the clock's mean at SS moves to a leaf of the same gate within
# port_register_reach_um that is nearer the mean. Sign-off allows 42.65 ps.
set eco_port_register_rounds {3}
set port_register_tolerance_ps 35
set port_register_reach_um 40
# Long nets over the slew limit after routing are split into groups of loads
# no wider than split_span (um), or of at most split_fanout loads where all
# lie within that span, each behind a split_buffer. After the first such ECO
# the scan enable's branches were still up to 34 ps over the limit.
set split_fanout 16
set split_span 30
set split_buffer BUFx4_ASAP7_75t_R

# Routing. M1 carries only the cells' pins and rails. M6 is the only
# horizontal layer over the macros, so it must stay open to signals.
set route_signal_layers M2-M6
set route_clock_layers M4-M6
set route_adjustments {M2 0.5 M3 0.4 M4 0.3 M5 0.25 M6 0.25}
set route_iterations 10
# The ECO's router may start again this often after pins lose their access
# points (two scan inputs beside new hold buffers at 8 streams, run 29)
set eco_route_attempts 3
# The ECO routes the whole design again after its edits: at 8 streams its
# 3,000 hold buffers touched 5,133 nets, and the route of those alone was
# still at 3,126 violations after five iterations (Read path record)
set eco_full_route 1
# Congestion rounds of the ECO's global route. With 20, the route of the
# slice after its 3,000 hold buffers left 1,313 gcells over capacity across
# the east macro pair, where only M6 runs horizontally, and the detailed
# router stalled at about 700 violations, most of them M6 shorts and V5
# spacing (run 33)
set eco_congestion_iterations 100

# Fill after routing. Decap cells are left out, since their metal can break
# spacing to wires that are already routed.
set fill_cells {}
foreach flavour {L R SL} {
  lappend fill_cells FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
