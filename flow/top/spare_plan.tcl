# Top spare cells

# Cells of one cluster, all inputs on one tie cell
# The top's logic is control and steering with little XOR, so a cluster trades an XOR for a multiplexer.
set spare_cells {
  DFFHQNx1_ASAP7_75t_L 2
  XOR2x2_ASAP7_75t_R   1
  AOI22x1_ASAP7_75t_R  1
  AO22x1_ASAP7_75t_R   2
  OA21x2_ASAP7_75t_R   1
  AO21x1_ASAP7_75t_R   1
  NAND2x1_ASAP7_75t_R  2
  NOR2x1_ASAP7_75t_R   2
  BUFx2_ASAP7_75t_L    1
  INVx1_ASAP7_75t_R    2
}
set spare_tie TIELOx1_ASAP7_75t_L

# Clusters on a grid over each region: the spine's logic, then the units that later changes touch most
# region    columns  rows  instances that find the region
set spare_regions {
  core      1  5  {}
  intake    1  2  {u_intake.enable_mask* u_intake.beat_index* u_intake.in_locator* u_intake.dropping*
                   u_intake.malformed* u_intake.loc_error* u_intake.write_valid*}
  dispatch  1  2  {u_dispatch.state* u_dispatch.fifo_count* u_dispatch.fifo_write* u_dispatch.fifo_read*
                   u_dispatch.loc_* u_dispatch.data_* u_dispatch.head_arrived* u_dispatch.free_seen*
                   u_dispatch.engine_loc_valid* u_dispatch.engine_din_valid* u_dispatch.sequence_busy*
                   u_dispatch.sector_active* u_dispatch.read_entry* u_dispatch.lookup_sequence*}
  egress    2  1  {u_egress.waiting* u_egress.grant* u_egress.engine_dout_ready* u_egress.active*
                   u_egress.spare_valid* u_egress.dout_valid* u_egress.dout_last*}
}
