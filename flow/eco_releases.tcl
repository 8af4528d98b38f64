# ECO stage settings of each release after 1.0
#
# base         release whose routed database the ECO starts from
# prefix       name prefix of the cells and nets that the ECO adds
# name         the change, for the list of removed cells
# kept_leaves  registers whose clock leaf nets take no new register
# repair_routed_slew  repair slew again on the extracted wires of the first
#                     routing round
set eco_releases {
  1.1 {
    base 1.0
    prefix eco
    name bus-reset
    kept_leaves {}
    repair_routed_slew 0
  }
  1.2 {
    base 1.1
    prefix eco12
    name core_clk-stop
    kept_leaves {u_lane?.rise_q* u_lane?.fall_q*}
    repair_routed_slew 1
  }
}
