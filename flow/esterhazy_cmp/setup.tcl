# FLOORPLAN
# Six engines in two rows of three. The south row stands upright and the north
# row mirrored top to bottom, so every engine's port edge faces the spine.
set engine_master lz4_engine
set engine_rows {
  south R0 {u_engine0 u_engine1 u_engine2}
  north MX {u_engine3 u_engine4 u_engine5}
}

# Top logic regions are filled to this share, like a partition's start
set region_utilization 0.58

# Between neighbouring engines: the sideband and register bus (about 70
# wires) come down the north row's channels on M5, with their repeaters.
set engine_channel 5.4

# The spine carries the west-to-east wires on M2, M4 and M6 only. Sized by
# its cells alone (37 um) it overflowed by 3,600 tracks in global routing,
# most in the dispatcher; at 48 um no gcell edge was short of tracks. The
# engines' second output lanes and the sequencer's twelve beat assemblies
# left 2,211 edges short at 49.7 um, and 9 at 64.8 um.
set spine_least_height 64.8

# Each column holds its pins and its register stage (with its logic, taken as
# as large again as its registers); never narrower than the pins' repeaters need.
set column_least_width 8.64

# The derived outline of the plan: west and east columns of 15.984 and 19.872
# um and a spine of 64.8 um, which with the engine's outline make a die of
# 624.672 x 339.12 um, held by the outline goal. Without this line the
# floorplan derives the columns and spine again from the cells.
set region_outline {15.984 19.872 64.8}

# The columns' regions and their pins keep to 60 um of height around the
# spine, where the input pins, the skid buffer and the dispatcher's west end
# meet, and the output slice meets the sequencer. Over the full height
# (313 um) the ingress's 512-bit selects missed by 471 ps at placement; over
# 120 um the output slice's ready, fanning out to 1,100 enables, missed by
# 42 ps, and over 60 um (columns twice as wide) by 23 ps.
set column_span 60.0
set core_margin 1.08
set macro_halo 2.16

# Each module's cells go to its region; the resets and anything else to the
# level controller's part of the spine, in the middle. The registers that
# take the m_axis handshake outside the output slice (the release of a tag
# and the counters' stall and output byte groups) stand beside it. They share
# its valid and ready gates, and from the spine the counters' stall register
# drew those gates 300 um away: m_axis_tready to the output slice missed
# setup by 159 ps at placement.
set west_column_modules {u_ingress}
set east_column_modules {u_output_slice release_valid u_counters.stall u_counters.out_groups}
set spine_modules {u_dispatcher {u_level_ctrl u_counters} u_regs u_cdc u_sequencer}
set default_region spine_u_level_ctrl
set port_regions {s_axis_* west_column m_axis_* east_column}

# PINS
# Rule: port pattern, edge, share of the edge (from the south or west corner),
# or a place: the columns' span or a channel between engines. The scan pins
# stand at the mouths of the south channels, whose wires go straight up into
# the spine: spread along the south edge, two scan wires ran 365 um under the
# engines, where no repeater can stand, and sign-off read their slew at
# 352 ps against 320.
# The register bus, its clock and reset (88 pins) take M5 and M7 above the
# west channel of the north row, with their 1.25 ns; the sideband (400 ps)
# comes down the east one, nearer the level controller: above the west one it
# missed by 14 ps.
set pin_rules {
  {s_axis_*          left   column}
  {clk               left   0.49 0.51}
  {rst_n             left   0.49 0.51}
  {m_axis_*          right  column}
  {dma_*             top    channel2}
  {ahb_*             top    channel1}
  {hclk              top    channel1}
  {hresetn           top    channel1}
  {scan_in*          bottom channel1}
  {scan_en           bottom channel1}
  {scan_out*         bottom channel2}
}
set pin_layer_vertical {M5 M7}
set pin_layer_horizontal {M4 M6}

# ROUTING
# The top routes up to M7, which is vertical, so it crosses an engine only
# north to south; everything west to east runs in the spine and the columns.
set signal_layers M2-M7
set clock_layers M4-M7
set route_adjustments {M2 0.5 M3 0.3 M4 0.3 M5 0.2 M6 0.2 M7 0.2}

# Hold repair aims this far past zero at global route, and again on the
# extracted wires after detailed routing, which read up to 10 ps worse.
# The edit on the extracted wires also aims 5 ps past zero in setup: flat
# timing across the levels (T21) read -1.0 ps of setup on s_axis_credit[1]
# and -0.9 ps of hold from scan_in[7], where the top alone had +0.1 and +7.3.
set route_hold_margin 5
set routed_hold_margin 4
set routed_setup_margin 5
# Flat timing also reads the inputs' setup later than the top alone: on T37
# s_axis_tdata[339] read -1.2 ps flat and +8.7 ps here. The finish stage moves
# hold buffers on input paths below the target to LVT cells of the same
# footprint (the wires stay), while their hold stays above the floor, which
# is the routed hold margin with the input allowance below.
set input_setup_target 15
set input_hold_floor 16
set input_trim_ports {s_axis_t* m_axis_tready dma_queue_depth*}
# Flat timing references the stream, queue and core scan inputs to the mean
# arrival over the engines' registers as well, which sits later at the fast
# corner than the top's own mean: on T24 flat hold read -6.1 ps from
# s_axis_tdata[24] where the top alone read +3.9. 12 ps more hold there gave
# +0.3 ps flat (T25); 20 ps cost the top 3.3 ps of setup (T26).
set routed_input_hold_allowance 12
set routed_input_hold_ports {s_axis_t* m_axis_tready dma_queue_depth*}
for {set chain 0} {$chain < 16} {incr chain} {
  lappend routed_input_hold_ports "scan_in\\\[$chain\\\]"
}

# At the top the global-route estimate read 70 to 140 ps worse than
# extraction on the same wires; its setup repair then added up to 12,000
# buffers and left worse paths behind. Setup is repaired after extraction
# only, hold at both steps.
set route_repair {-hold}

# TAPS
set tap_distance 25
set tap_cell TAPCELL_ASAP7_75t_R

# PLACEMENT
set place_density 0.65

# SCAN
# The core chains 0 to 15 already pass through one chain of each engine; the
# top's own core flops go in front of the first engine, so that the south scan
# pins meet a top flop and the last top flop meets the engine's pin from the
# spine. With the top's flops behind the last engine, the scan_in pins fed the
# first engine's pins across that engine and missed their 440 ps by 8 to 57 ps.
# The register bus domain has chain 16.
set scan_chain_map {clk {0 15} hclk {16 16}}
set scan_last_forbidden {stage1}
set scan_segment start

# CLOCK
# 650 ps of insertion to every sink: 270 ps for the trunk to the engines'
# clock pins, and the engines' own latency from their views below that.
# The tree must reach 20,000 registers across a 560 um die after the engines'
# 210 ps, so it is built of SLVT buffers: after the tree, with LVT ones the
# engine pins were reached at 262 to 302 ps and the registers at 484 to 506 ps;
# with SLVT at 191 to 224 and 408 to 424 ps, with 14% fewer hold cells.
set clock_insertion_limit 650
set clock_trunk_limit 270
set clock_skew_limit 60
set clock_buffers {BUFx12f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL}

# FINISH
set fill_cells {}
foreach vt {R L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$vt
  }
}

# TARGETS HELD BY THE FLOORPLAN CHECK
set channel_limit 10.0
set macro_orientations {
  {u_engine[012]$} R0
  {u_engine[345]$} MX
}
set pin_sides {
  {s_axis_*  left   0.0 1.0}
  {m_axis_*  right  0.0 1.0}
  {dma_*     top    0.0 1.0}
  {ahb_*     top    0.0 1.0}
  {clk       left   0.4 0.6}
  {rst_n     left   0.4 0.6}
  {hclk      top    0.0 1.0}
  {hresetn   top    0.0 1.0}
  {scan_*    bottom 0.0 1.0}
}
