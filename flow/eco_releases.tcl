# ECO stage settings of each release after 1.0
#
# base         release whose routed database the ECO starts from
# prefix       name prefix of the cells and nets that the ECO adds
# name         the change, for the list of removed cells
# kept_leaves  registers whose clock leaf nets take no new register
# repair_routed_slew  repair slew again on the extracted wires of the first
#                     routing round
# removed_reason      why the removed cells go, for the list of removed cells
# hold_margin         start: hold repair aims at the earlier layout's worst
#                     hold slack, not at the stage margin of 10 ps
# remove_registers    registers of the layout that the patched netlist no
#                     longer has are removed and their scan links bridged
#                     (earlier releases left none)
# setup_margin        the slack that setup repair aims at, in ps, where the
#                     earlier layout's worst slack does not serve
# rounds              repair and routing rounds at most (2 by default); with
#                     it set, a round also follows while setup misses
# anneal_effort       the new cells are annealed among the locked earlier
#                     ones after their first placement, with this effort
# change              cones (the default): the fan-in cones of the changed
#                     registers; swap: cells of the patched netlist take the
#                     place of gates of the layout (flow/eco_swaps.py)
set eco_releases {
  1.1 {
    base 1.0
    prefix eco
    name bus-reset
    kept_leaves {}
    repair_routed_slew 0
    removed_reason {logic and hold buffers of the old fan-in cones, left without loads}
  }
  1.2 {
    base 1.1
    prefix eco12
    name core_clk-stop
    kept_leaves {u_lane?.rise_q* u_lane?.fall_q*}
    repair_routed_slew 1
    removed_reason {logic and hold buffers of the old fan-in cones, left without loads}
  }
  2.1 {
    base 2.0
    prefix eco21
    name lane-reset-mux
    kept_leaves {u_lane?.rise_q* u_lane?.fall_q*}
    repair_routed_slew 1
    removed_reason {reset bypass muxes that synthesis merged with a redundant raw-reset term, each replaced by the kept cell of the patched synchronizer}
    change swap
    hold_margin start
  }
  2.2 {
    base 2.1
    prefix eco22
    name rulings
    kept_leaves {u_lane?.rise_q* u_lane?.fall_q*}
    repair_routed_slew 1
    removed_reason {logic and hold buffers of the old fan-in cones, left without loads, and the registers that the patch removes}
    remove_registers 1
    anneal_effort 4
    setup_margin 10.0
    rounds 5
    hold_margin start
  }
}
