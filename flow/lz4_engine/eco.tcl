# SPARES
# The margin change adds about 20 gates to the match-selection loop, so twice
# that stands beside its registers, and no flops (a spare flop would stop the
# tree builder; new flops join the existing leaves).
set spare_anchor {skip|select|match_sel}
set spare_cells {
  NAND2x1_ASAP7_75t_SL 8
  NOR2x1_ASAP7_75t_SL 8
  AOI22x1_ASAP7_75t_SL 4
  OAI22x1_ASAP7_75t_SL 4
  AO21x1_ASAP7_75t_SL 4
  XNOR2x1_ASAP7_75t_SL 4
  INVx2_ASAP7_75t_SL 6
  BUFx2_ASAP7_75t_SL 2
}
set spare_tie TIELOx1_ASAP7_75t_SL

# A small group of spare gates every 30 um over the core, away from the
# cluster above, for a metal change elsewhere
set spare_grid_pitch 30
set spare_grid_cells {
  NAND2x1_ASAP7_75t_SL 1
  NOR2x1_ASAP7_75t_SL 1
  AOI22x1_ASAP7_75t_SL 1
  INVx2_ASAP7_75t_SL 1
  BUFx2_ASAP7_75t_SL 1
}
