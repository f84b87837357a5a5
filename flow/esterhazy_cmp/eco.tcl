# SPARES
# The margin change adds a 2-bit register field in the register slave and
# carries it to the dispatcher; its two new flops join the existing leaves and
# chains, and these gates stand beside the register slave for its decode.
set spare_anchor {^u_regs\.}
set spare_cells {
  NAND2x1_ASAP7_75t_SL 6
  NOR2x1_ASAP7_75t_SL 6
  AOI22x1_ASAP7_75t_SL 4
  OAI22x1_ASAP7_75t_SL 4
  AO21x1_ASAP7_75t_SL 4
  INVx2_ASAP7_75t_SL 4
  BUFx2_ASAP7_75t_SL 4
}
set spare_tie TIELOx1_ASAP7_75t_SL

# A small group of spare gates every 40 um over the core, away from the
# cluster above, for a metal change elsewhere
set spare_grid_pitch 40
set spare_grid_cells {
  NAND2x1_ASAP7_75t_SL 1
  NOR2x1_ASAP7_75t_SL 1
  AOI22x1_ASAP7_75t_SL 1
  INVx2_ASAP7_75t_SL 1
  BUFx2_ASAP7_75t_SL 1
}
