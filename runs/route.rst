First global and detailed route
===============================

The clock-tree database of ``cts.rst`` (gates cloned) was routed globally
with ``flow/grt.tcl`` and then given to ``flow/droute.tcl`` (THREADS=8 for
the global route, 12 for the detailed route). Commit f699fd5 with the stage
changes below.

Global route
------------

The stage first ran eight congestion iterations and then repair on
global-route parasitics. The route took 17.5 minutes and left 7,342
overflows (6,585 on M6). ``repair_design`` had not finished after 25 minutes:
every buffer it inserted re-routed its nets incrementally, and with that
much overflow each re-route stalled in ``FastRouteCore::getOverflow``. The
run was stopped. The stage now runs five congestion iterations and no
repair, since timing is better repaired on the routed database.

.. code-block:: text

   M2              842879        407806           48.38%             3 /  0 / 155
   M4              903684        439176           48.60%             3 /  0 / 312
   M6              787069        428690           54.47%             6 /  0 / 5768
   Total          5542871       2288602           41.29%            16 / 10 / 6365

.. list-table::
   :header-rows: 1

   * - after global route (WNS / TNS, ps)
     - slow setup
     - slow hold
     - fast hold
   * - five iterations, no repair
     - -114.7 / -4,270
     - -41.7 / -1,270
     - -55.2 / -9,730

The stage took 13 minutes and 3.4 GB. ``check_antennas`` found nothing, as
the kit has no antenna rules.

Detailed route
--------------

Pin access took 6.5 minutes. The first routing iteration had reached 20%
after 5.4 minutes and 15 GB when the router stopped:

.. code-block:: text

   Failed to find a path between pin u_bank7/u_data_ram/u_data/rd_out[96] and source aps:
   [ERROR DRT-0255] Maze Route cannot find path of net bank_rsp_data\[971\] in worker of routeBox ( 287280 87780 ) ( 291270 91770 ).

All 55 failures were on SRAM pins, in banks 2, 3, 6 and 7, and the log also
warned that no routing track passed through the centre of the mask macros'
pins (DRT-0419). The floorplan had placed the macros exactly at the computed
rows with ``place_macro -exact``, and no macro's M4 pins lay on the M4 track
grid: their centres were 6 to 38 nm off the 48 nm pitch. ``place_macro``
without ``-exact`` snaps a macro onto the tracks, but it moved the stacked
tag and mask macros into each other (MPL-0041).

``flow/floorplan.tcl`` now moves each macro up to the nearest position that
puts its signal pins on track, clear of the macro below it in its column:
the data macros by 18 nm, and the column's four macros by 42, 74, 106 and
138 nm from the bottom. After that every macro's pins lie on the M4 grid.
The flow from the floorplan on was started again on that commit; its
detailed route was not reached in this session.

Not done
--------

No routed database exists yet, so there is no fill, no GDS and no whole
``signoff run``. Hold after global route (-55.2 ps fast) and setup
(-114.7 ps slow) are still to be repaired on the routed database.
