# Engine spare cells

# Cells of one cluster, all inputs on one tie cell
set spare_cells {
  DFFHQNx1_ASAP7_75t_L 2
  XOR2x2_ASAP7_75t_R   2
  AOI22x1_ASAP7_75t_R  1
  AO22x1_ASAP7_75t_R   1
  OA21x2_ASAP7_75t_R   1
  AO21x1_ASAP7_75t_R   1
  NAND2x1_ASAP7_75t_R  2
  NOR2x1_ASAP7_75t_R   2
  BUFx2_ASAP7_75t_L    1
  INVx1_ASAP7_75t_R    2
}
set spare_tie TIELOx1_ASAP7_75t_L

# Clusters on a grid over each region: the level's logic, then the units that later changes touch most
# region  columns  rows  instances that find the region
set spare_regions {
  core    4  3  {}
  merge   3  2  {u_merge/*}
  sbuf    1  2  {u_sbuf/state* u_sbuf/*_beat* u_sbuf/*_pointer* u_sbuf/*_buffer* u_sbuf/in_flight*
                 u_sbuf/entry_count* u_sbuf/draining* u_sbuf/*_upper*}
}
