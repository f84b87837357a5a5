# FLOORPLAN
# A partition starts at 58% of its core taken by cells (scan flops counted) and macros.
set core_utilization 0.58

# Height over width of the engine tile: three tiles, two channels and two columns
# across the top's 2:1 die, two rows and the spine down it.
set core_aspect [expr {118.0 / 164.0}]

# Four rows between core and die edge, for the pins' wires into the core
set core_margin 1.08

# The derived outline of the plan (core 186.192 x 133.92 um, die 188.352 x
# 136.08 um), which the outline goal holds; 58% of the cells and macros gives
# it, and without this line the floorplan derives it again from the cells
set core_outline {186.192 133.92}

# Register file macros by instance name
set bank_pattern {bank\D*(\d+)}
set way_pattern {way\D*(\d+)}
set history_pattern {hist\D*(\d+)}

# A facing pair shares one channel between its pin edges. Each macro brings
# 207 pins at 0.144 um on M4; the channel takes about 200 of the 414 out on
# M5 tracks, the rest leave over the upright macro on M6, and its rows hold
# the tie and hold cells of the pins. 10.4 um gives a pair of about 27 um.
set pair_channel 10.368

# Core sides and the macro stack step by 0.432 um in x (sites and M5
# tracks) and 2.16 um in y (rows and M4 tracks)
set macro_step_x 0.432
set macro_step_y 2.16

# Rows end this far from a macro: room for the pins' vias and the rails' ends
set macro_halo 2.16

# Banks 0 to 2 up the west side, 3 to 5 along the south, 6 and 7 up the east,
# and the history pairs beside the packer under the output pins (north-east)
set west_banks {0 1 2}
set south_banks {3 4 5}
set east_banks {6 7}
set history_pairs {{0 1} {2 3}}

# PINS
# North edge, on M5, the top's spine side. in_* to the west half and
# out_* and done_* to the east, clk, reset and scan between them.
set pin_layer M5
set pin_groups {
  {in_*     0.04 0.46}
  {clk      0.495 0.505}
  {rst_n    0.48 0.495}
  {scan_*   0.505 0.54}
  {out_*    0.54 0.96}
  {done_*   0.54 0.96}
}

# ROUTING
# The partition routes up to M6 and leaves M7 and above to the top.
set signal_layers M2-M6
set clock_layers M4-M6

# TAPS
# The kit's rule is a tap within 30 um of every cell along both wells.
set tap_distance 25
set tap_cell TAPCELL_ASAP7_75t_R

# PLACEMENT
set place_density 0.62

# CLOCK
# The top's trunk takes 270 ps of the 650 ps insertion limit, which leaves
# 380 ps from the engine's clock pin to any sink.
set clock_insertion_limit 380
set clock_skew_limit 40
set clock_buffers {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4f_ASAP7_75t_L}

# SCAN
set scan_chain_map {clk {0 15}}
set scan_last_forbidden {stage1}
set scan_segment end

# ROUTE
# Global route keeps a share of each layer for the detailed router: more on
# the crowded lower layers, less on M5 and M6 over the macros.
set route_adjustments {M2 0.5 M3 0.3 M4 0.3 M5 0.2 M6 0.2}

# Hold repair aims this far past zero at global route, and again on the
# extracted wires after detailed routing, which read up to 10 ps worse.
set route_hold_margin 5
set routed_hold_margin 2
set route_repair {-setup -hold}

# FINISH
# Fillers of each threshold, so that every gap matches its neighbours' implant
set fill_cells {}
foreach vt {R L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$vt
  }
}

# TARGETS HELD BY THE FLOORPLAN CHECK
set utilization_tolerance 4
set macro_orientations {
  {bank\D*\d+\D+way\D*0} MY
  {bank\D*\d+\D+way\D*1} R0
  {hist\D*[02]\M} MY
  {hist\D*[13]\M} R0
}
set pin_sides {
  {in_*    top 0.0 0.5}
  {out_*   top 0.5 1.0}
  {done_*  top 0.5 1.0}
  {clk     top 0.45 0.55}
  {scan_*  top 0.45 0.55}
}
