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

Flow on the new floorplan
-------------------------

The whole flow was run again on commit bc375b1 (THREADS=8). Its global-route
database is the newest; its detailed route was not started in this session.

.. list-table::
   :header-rows: 1

   * - stage (commit bc375b1)
     - slow setup WNS / TNS (ps)
     - slow hold
     - fast hold
     - other
   * - placement, ideal clocks
     - +3.99 / 0
     -
     -
     - 84,646 cells with taps, 26,227 um2
   * - clock tree, after repair
     - -40.3 / -275
     - +3.1
     - -0.6 / -0.8
     - 100,183 cells with taps, 27,876 um2
   * - global route, five iterations
     - -83.2 / -3,535
     - -28.8 / -194
     - -38.8 / -11,075
     - 6,526 overflows, 5,861 on M6

Stage times: placement 24.9 minutes, clock tree 16.3, global route 14.3.

Detailed route on pins on track
-------------------------------

To learn what the router does once the pins are on track, the global-route
database of the first route was given the same macro moves, its power grid
was removed and built again by the grid definitions of ``flow/pdn.tcl``
(``check_power_grid`` found both nets connected), and it was routed by
``flow/droute.tcl`` with THREADS=11 and the iteration bound set to 1. That
database is not one the committed flow makes, so the run only measures the
router.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 78865.
   [INFO DRT-0267] cpu time = 05:35:35, elapsed time = 00:33:58, memory = 17870.62 (MB), peak = 18736.17 (MB)
   [INFO DRT-0195] Start 1st optimization iteration.

Pin access took 8 minutes and gave no DRT-0419 warning, and the first
iteration routed every net with no DRT-0255 in 34 minutes. With a bound of 1
the router still started a second iteration, so ``-droute_end_iter N`` runs
iterations 0 to N. The run was stopped there, before anything was written, to
land the session. 78,865 violations after the first iteration is roughly
what the 6,365 global-route overflows predict.

Flow of commit 80bd1f6
----------------------

The macro grid's via stacks were cut to two rows of cuts
(``congestion.rst``) and synthesis runs without the FSM pass. The whole flow
was run again from synthesis (THREADS=4 to placement, 8 for the clock tree
and global route, 12 for the detailed route).

.. list-table::
   :header-rows: 1

   * - stage (commit 80bd1f6)
     - slow setup WNS / TNS (ps)
     - slow hold
     - fast hold
     - other
   * - placement, ideal clocks
     - +1.88 / 0
     -
     -
     - 26,238 um2, 56%
   * - clock tree, after repair
     - -40.3 / -197
     - -5.6 / -22
     - -8.5 / -75
     - 101,638 cells with taps, 27,972 um2, 60%
   * - global route, five iterations
     - -38.5 / -1,274
     - -24.0 / -146
     - -31.2 / -3,142
     - 1,122 overflows, 521 on M6

The worst setup paths after the tree run from ``pb_req_addr`` into the
address compare of port B (``head_line``), and the worst hold paths after
global route are scan shift paths into the return stations, where a gated
branch's last net carries 47 ps at the fast corner.

Repair after the global route was tried with ``global_route
-start_incremental`` around ``repair_design`` and ``repair_timing``, as the
stock flow does. After 18 minutes ``repair_design`` was still inside
``FastRouteCore::mazeRouteMSMD``, called from ``updateDirtyRoutes`` for each
buffer it placed, and the run was stopped. The global-route stage stays
without repair, and timing is repaired on the routed database by the ECO
stage (``flow/eco.tcl``).

The detailed route of eight iterations took 108 minutes and 20.6 GB:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 67632.
   [INFO DRT-0199]   Number of violations = 15816.
   [INFO DRT-0199]   Number of violations = 13711.
   [INFO DRT-0199]   Number of violations = 1008.
   [INFO DRT-0199]   Number of violations = 187.
   [INFO DRT-0199]   Number of violations = 63.
   [INFO DRT-0199]   Number of violations = 37.
   [INFO DRT-0199]   Number of violations = 29.
   [INFO DRT-0199]   Number of violations = 29.
   Total wire length = 1321357 um.
   Total number of vias = 1383899.

Every net is routed. Of the 29 markers left, 13 are metal spacing, 9 end-of-line
keep-outs, 4 end-of-line spacing and 3 shorts, in the ports' logic and at
bank 4's data macro pins.

Fill, GDS and sign-off
----------------------

``flow/final.tcl`` placed 80,812 decap cells (15,848 um2) and 60,178 fillers
on the routed database and found every supply pin connected, and
``flow/gds.py`` streamed 242,628 instances in 44 s. The whole ``signoff
run`` on that GDS is in ``signoff-route.rst``.

Not done
--------

The ECO stage (``flow/eco.tcl``) is not in the chain ahead of fill. On this
routed database it extracted the wires with the platform's rules, then
repaired design rules, setup and hold on those parasitics, with estimates
for the nets it changed, and put six buffers ahead of the ring reset
synchronizers (THREADS=10):

.. code-block:: text

   routed, extracted
     slow max  wns  -122.26  tns  -24405.79
     fast min  wns   -43.89  tns   -5343.19
   after design repair
     slow max  wns  -108.27  tns  -22479.87
   after setup repair
     slow max  wns   -70.47  tns    -691.06
   after hold repair
     slow min  wns     5.77  tns       0.00
     fast min  wns     5.00  tns       0.00
   3183 cells added or resized
   6067 nets to route again, 2979 of them with wires left by the repair

The detailed route of the changed nets then stopped with a segmentation
fault (make: Error 139) after pin access, about 45 minutes into the stage,
and no database was written. The log ends in the router's guide setup, since
the crash cut its buffer. A first trial, before ``repair_design`` was added,
found no wire on any changed net and was stopped in its detailed route to
make room for the second. A rerun under gdb (THREADS=12) repeated the repair exactly and reached the
first routing iteration, which then counted far more markers than the whole
first route did:

.. code-block:: text

   [INFO DRT-0195] Start 0th optimization iteration.
       Completing 20% with 0 violations.
       Completing 30% with 2412667 violations.
       Completing 50% with 2412667 violations.
   Warning: marker bloat 4x width but could not find two grids to add marker cost
     marker -- src: drain_ret_mask\[0\]
       bbox = ( 144.36, 145.656 ) - ( 144.378, 145.692 ) on Layer M2

It was stopped there to land the session, before the crash recurred. Over
two million markers from 6,067 rerouted nets point at the repaired placement
or the kept wires rather than at the new nets. The next trial routes the ECO
with every signal wire destroyed and the guides kept, which the sign-off notes
report routed clean on another block, and checks the ECO's legalization for
moved cells that were meant to stay locked.
