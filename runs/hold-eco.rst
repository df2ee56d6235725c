Hold ECO after the slew splits
==============================

The release 1.1 attempt (4281164, runs/release.rst) ended SIGNOFF FAIL on one
hold endpoint at FF, ``u_bank7/u_mask_ram/u_mask/raddr_in[3]`` from
``u_bank7/data_addr[5]``, by 3.6 ps. This record traces the loss and the
stage that repairs it.

Where the hold went
-------------------

The path was timed at FF on the attempt's own databases, each with its own
extraction and the SDC read after the parasitics (the flow's ECO session),
before and after the routing ECO:

.. list-table::
   :header-rows: 1

   * - figure
     - threshold swaps (``eco``)
     - routing ECO (``eco_route``)
   * - ``u_bank7/net12667`` (``place12667``, BUFx2, to ``place12666``), load
     - 17.09 fF
     - 12.83 fF
   * - ``u_bank7/net12666`` (``place12666``, BUFx5, to two macro pins), load
     - 23.06 fF
     - 20.09 fF
   * - slew at ``raddr_in[3]``
     - 54.1 ps
     - 33.0 ps
   * - data arrival at ``raddr_in[3]``
     - 306.2 ps
     - 291.0 ps
   * - capture clock at the macro's ``rclk``
     - 238.0 ps
     - 236.8 ps
   * - hold slack
     - +10.2 ps
     - -3.9 ps

The data path came 15.2 ps earlier, and the clock 1.2 ps. The two buffer
nets kept their pins (the same three and three pins in both databases), so
the routing ECO did not change them: it removed their wires as nets of cells
beside a changed cell (flow/eco_neighbours.tcl), and the router gave them
shorter wires. The routing ECO's hold repair had judged the path on the old
wires at +10.2 ps and left it alone. The guess in the attempt's record, a
clock net routed again, is wrong: of the 2,830 clock nets, 232 changed their
total capacitance by more than 0.3 fF (largest 3.5 fF, from coupling to
rerouted neighbours), and this path's capture clock moved by 1.2 ps.

The stage
---------

``eco_hold`` (flow/eco_route.tcl with ``ECO_HOLD=1``, make target
``eco-hold``) comes after the slew splits and before the final stage. It reads
the slew splits' extraction with the SDC after it, repairs hold at SS and FF
to ``eco_hold_margin`` (10 ps) with delay cells while keeping
``eco_setup_margin`` (12 ps) of setup, legalizes only the new cells, and
routes only the nets that it changed. It clears no neighbours, so a path
that it did not touch keeps its wires; the router clears the neighbours of a
pin that it names with DRT-1231, as in the other ECO routes
(flow/eco_droute.tcl).

Trial t12a
----------

Commit 44502c2's ``eco_hold`` and final stages were run by hand, 8 threads,
on a copy of the release 1.1 attempt's ``eco_slew`` database and extraction,
15:55 to 16:25 on 23 December; then ``signoff run --only
parasitics,slack,clocks,electrical`` on that final database.

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - hold repair
     - 127 delay cells added, 254 nets to route again
   * - before the route (extraction, new nets estimated)
     - setup +13.08 ps at SS; hold +12.15 ps at SS, +10.00 ps at FF
   * - detailed route
     - first attempt, 0 markers, about 23 minutes with the stage
   * - after the route (extraction)
     - setup +12.98 ps at SS; hold +12.33 ps at SS, +9.38 ps at FF;
       no pin over the slew limit
   * - signoff, func and shift
     - slack, electrical, parasitics and clocks pass; setup +13.0 ps at SS;
       hold +12.3 ps at SS, +11.3 ps at TT, +9.4 ps at FF

The flow's figures after the route equal sign-off's. The route of the
changed nets cost 0.6 ps of hold at FF, within the 5 ps that the margin keeps
for it (doc/plan.rst, Sign-off margins). The trial ran outside make, on a
database whose earlier stages came from 4281164; the release run of 44502c2
builds every stage (runs/release.rst).
