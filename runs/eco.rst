Routing ECO
===========

The trunk run (``trunk.rst``) ended with hold missed by 5.8 ps at FF on 24
endpoints, 65 pins over the slew limit at SS and 64 ports that meet logic
with no buffer, because its ECO could only swap thresholds. This record
covers the ECO that adds cells and routes the changed nets again, built on
the trunk run's routed database in ``build/kenai_wcu``. The stages were run
one at a time on that database: the threshold swap of commit 4b16a05, then
``flow/eco_route.tcl`` and the second threshold swap of commit 2be8e5f. A clean
rebuild from an empty build folder then ran the later forms of the stage and
stopped in it (Clean rebuild, below).

Chain
-----

The ECO now has four stages, each saving a database.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - stage
     - what it does
   * - ``eco``
     - Extracts the routed wires on a copy of the database and swaps LVT
       cells on failing setup paths to their SLVT twins, which have the same
       outline and pins. The swaps go onto a fresh copy of the routed
       database, so the router's patches stay.
   * - ``eco_route``
     - Reads that database and the extraction, buffers every port that meets
       logic, repairs design rules, setup and hold, legalizes the new and
       resized cells with every other cell locked, and routes again the nets
       whose pins changed and the signal nets of the cells beside them.
   * - ``eco_swap``
     - Extracts the new wires and swaps thresholds once more for setup and
       for the last slew misses, leaving alone every cell on a hold path with
       less than 10 ps of slack, since no hold repair follows.
   * - ``eco_slew``
     - Puts a buffer halfway between the driver and the far loads of each
       net still within 10% of the slew limit at SS or FF, legalizes only
       the new buffers and routes again only the split nets
       (``slew-split.rst``).

A design-rule pass between the routing ECO and the last swap (``eco_fix``)
was tried in the release run and made slew worse, so it stays outside the
chain (``release.rst``).

Kept wires and the router's patches
-----------------------------------

The closure run's rerouting ECO had counted 2.4 million markers 30% into
its first iteration. That ECO extracted the database that it then routed,
which drops the router's patches (``trunk.rst``). Here the routed database
is never extracted in the session that routes it, and the first iteration
reached 20% with no marker. The kept wires are therefore not the cause.

The first route stopped 17 minutes in:

.. code-block:: text

   [ERROR DRT-1231] Pin u_port_b/g_entry\[1\].g_beat\[3\].data\[64\]$_DFF_P_/D does not have access point

That pin's net was not changed. The router computes pin access again around
each new or resized cell, and a pin beside one can be left with no access
point for the wire that it kept. The stage now also removes the wires of the
signal nets of every cell within 1.5 um and one row of a changed cell, and
the router takes them from their global-route guides. With that the route
ended with no marker.

Estimates for the new nets
--------------------------

With only the SPEF read, a net that the repairs make has no parasitics
(EST-0027), so the repairs saw its wire as free. In the first complete run
the port buffers (``BUFx2``) looked free, and setup after the route was
-44.1 ps at SS, the worst path from ``pa_req_beats[1]`` through its new
port buffer and an ``INVx1`` that took 134 ps. The stage now makes the
placement estimate first and reads the SPEF over it, which keeps every
extracted net and estimates the changed ones. The SPEF read over the
estimate gave exactly the slack of the SPEF alone (+20.67 ps setup at SS,
-5.80 ps hold at FF). The port buffer is a ``BUFx4``, the driver that the
port budgets assume outside.

Results
-------

Own extraction of the flow (one process corner), after each stage:

.. list-table::
   :header-rows: 1

   * - step
     - setup SS (ps)
     - hold SS (ps)
     - hold FF (ps)
     - slew pins over at SS
   * - routed, after the first threshold swap
     - +20.67
     - +7.19
     - -5.80
     - 65 (sign-off run of the trunk record)
   * - first routing ECO, ``BUFx2`` port buffers, no estimate, routed
     - -44.14
     - +7.89
     - +4.60
     - 14, worst 353 ps
   * - routing ECO as committed, estimate under the extraction
     - +11.43
     - +7.19
     - +5.04
     - (estimate)
   * - after its route
     - +10.83
     - +8.10
     - +4.90
     - 4, worst 341 ps
   * - after the second threshold swap
     - +10.83
     - +8.10
     - +4.90
     - 2, 328 ps

The committed routing ECO inserted 64 ``BUFx4`` port buffers (61 inputs,
3 outputs), 49 buffers for 74 slew misses, resized 8 cells for 16 setup
endpoints and inserted 112 hold buffers for 176 hold endpoints; 264 cells
were placed, none more than 12 um from where the repair put it. It routed
510 changed nets and 4,709 nets of 2,519 neighbouring cells again. The
detailed route went from 27,877 markers after its first iteration to 0
after the eighth, in 49 minutes on 10 threads, and the whole stage took 78
minutes beside another detailed route. The second swap found no setup path
under its 10 ps margin and swapped 3 drivers for slew.

The two pins left over the limit are the loads of ``net11537``, a 99 um
return crossbar net driven by a ``BUFx3`` of the placement stage, which was
routed again as a neighbour. Commit 5a60695 repairs design rules in the
routing ECO with 20% margins instead of 10%, for such nets. That version
was not run on this database.

Sign-off of this database
-------------------------

``signoff run`` (without ``--record``) on the final database of this chain,
with its views copied into ``views/``:

.. code-block:: text

   OPEN  electrical   11 of 13 items passed, 1274 s
           fail slew/func/SS: 2 pins over; worst u_rsp_xbar/_6575_/C2 0.3278 ns (at most 0.32), u_rsp_xbar/_5646_/A1 0.3278 ns (at most 0.32)
   FAIL  slack        42 of 43 items passed, 1276 s
           fail pending/*: nothing fails under the pending row kenai_wcu:slack: remove the row

   SIGNOFF FAIL kenai_wcu (not signed off): 28 passed; failed: slack; open: electrical; not applicable: frozen, antenna, levels, faults

The slack check failed only on its pending row: setup and hold are met in
every mode and corner (setup +12.6 ps at SS, +167.0 at TT, +240.9 at FF;
hold +8.1 ps at SS, +9.9 at TT, +4.9 at FF). drc, routing, lvs, ir (1.76%)
and clocks pass, the port registers within 40.2 ps of the mean arrival at
SS against 58.8. ``port_buffers`` passes. The slew of the two pins
equals the flow's own extraction to 0.01 ps.

The whole run was then made again with ``--record`` at commit 807d7f4,
whose pending list drops the slack row and gives the two slew pins:

.. code-block:: text

   PASS  slack        42 of 42 items passed, 1220 s
   OPEN  electrical   11 of 13 items passed
   SIGNOFF OPEN kenai_wcu (not signed off): 28 passed; open: electrical; not applicable: frozen, antenna, levels, faults, record

Every figure equals the first run's. ``runs/signoff.csv`` holds them.

Own checks on the same final database, run by hand since the make targets
would have rebuilt the ECO stages of the later flow:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``check-floorplan-final``
     - every rule passes, 59.9% placed
   * - ``check-scan-final``
     - all nine chains shift, 0 wrong bits
   * - ``check-vt-final``
     - 0.81% SLVT of 91,134 cells
   * - ``check-xprop``
     - passes
   * - ``check-clock-final``
     - fails: spread 98.0 ps at SS against 60 (insertion 307.9 to 405.9 ps,
       mean 348.7)

Incremental global route
------------------------

On the clean rebuild, the same stage stopped in its
setup repair:

.. code-block:: text

   [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.

The stage had opened the global router's incremental mode before its
repairs, as the global-route stage does, and the chain above had run the
same code without the error. Why the repair asked the router for a route
there was not traced. Commit 0f57f0e opens no incremental mode and runs one
global route after the repairs and the legalization, which routes only the
nets without a wire (7,699 on the clean rebuild, in 2.6 minutes).

Clean rebuild
-------------

``make route`` was run from an empty build folder on a clean clone of
commit 9fd7e89 (THREADS=8, the detailed route on 14), and ``make signoff``
was then started on the same folder at the later commits named below. The
stages to the clock tree repeated the trunk run exactly: the placed DEF has
the same checksum, and the tree stage's report is identical. The global
route did not repeat. It stopped its congestion iterations one earlier and
ended with 1,368,279 um of guides against 1,371,045, so the detailed route
differed too.

.. list-table::
   :header-rows: 1

   * - stage
     - trunk run
     - clean rebuild
   * - global route, after hold repair (setup SS / hold FF, ps)
     - +3.0 / +9.8
     - -0.2 / +0.4
   * - detailed route, markers after the first and last iteration
     - 51,539 / 0
     - 51,826 / 1
   * - routed and extracted, setup SS / hold FF (ps)
     - -55.9 / -5.8
     - -32.6 / -12.8
   * - after the first threshold swap
     - +20.7 / -5.8 (630 cells)
     - +25.7 / -12.8 (533 cells)

The routing ECO then stopped twice on this database. At commit 531678a its
setup repair stopped with GRT-0703 (section above). At commit 0f57f0e it
repaired 60 ports, design rules, setup and hold (356 cells, setup +1.8 ps
and hold +5.0 ps at FF on the estimate), cleared 657 changed nets and 7,042
nets of 3,720 neighbouring cells, and its detailed route stopped 90% into
the first iteration:

.. code-block:: text

   [ERROR DRT-1231] Pin u_port_b/g_entry\[3\].g_beat\[1\].data\[77\]$_DFF_P_/SE does not have access point

That pin's net (``net1920``, a signal net of 31 pins of the scan-enable
buffer tree) kept its wire, so the flop lay more than 1.5 um or one row from
every changed cell. Clearing a fixed reach around each changed cell is
therefore not enough. Either the stage routes again every net whose pin the
router names and starts over, or it removes every signal wire and routes
the block again from its guides, which took 78 minutes for the trunk run.
Neither was run. The rebuild's one marker after its detailed route would
also fail the routing check unless the ECO's route clears it.

Clean rebuild on a new machine
------------------------------

``make route`` was run from an empty build folder at commit 49e8969
(THREADS=8, the detailed route on 14). This time every stage repeated the
trunk run: the placed DEF, the global route's slack after hold repair
(setup +3.0 ps SS, hold +9.75 ps FF), the detailed route's 51,539 markers
after the first iteration and 0 after the last, and the first threshold
swap's 630 cells (setup -55.9 to +20.7 ps at SS, hold -5.8 ps at FF). The
detailed route took 24 minutes on this machine.

The routing ECO (``flow/eco_route.tcl`` of this commit) buffered the ports
and repaired design rules, setup and hold: 421 cells added or resized, setup
+11.4 ps at SS and hold +5.0 ps at FF on the placement estimate under the
extraction. It cleared 784 changed nets and 8,152 nets of 4,258
neighbouring cells. The detailed route stopped again, 40% into the first
iteration:

.. code-block:: text

   [ERROR DRT-1231] Pin u_bank4/drain_tag\[16\]$_DFF_P_/SI does not have access point

So the stage now ends with its global route (``eco_grt.odb``), and the
detailed route is a step of its own, ``flow/eco_droute.tcl``, that the make
rule runs up to four times. When the router names a pin without access, the
step writes the pin's cell to ``eco_route_retry.txt`` and stops, and the next
attempt starts from the same global route with the signal wires of every
named cell and of the cells within 3 um and one row of it removed as well.
The last attempt removes every signal wire and routes the block from its
guides. The first attempt of this rule did not reach its retry: the step
wrote the cell's name and then stopped on an unset report variable, so make
saw status 1, not 3. That is fixed in the step, and the second attempt was
started by hand on the same global route with the same command.

The second attempt (``eco_droute.tcl`` with the named cell in the retry
file, 14 threads) routed to the end: 50,401 markers after the first
iteration, then 3,696, 1,960, 43, 4, 4 and 0 after the last. On the
stage's own extraction setup was -8.5 ps at SS and hold +0.6 ps at FF, with
27 pins over the slew limit at SS. The second threshold swap
(``eco_swap``) swapped 121 cells to SLVT for setup and slew: setup +10.4 ps
at SS, 17 pins still over the slew limit in its report. Fill, the GDS and
the picture (``rebuild_final.png``) followed with ``make gds pictures``.

Sign-off checks on that final database (``signoff run --only
slack,electrical,routing,clocks``, out ``build/signoff/eco_partial``, flow of
commit c7ee246). The whole recorded sign-off run and the views were not run
on it: the session had no time left for them.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - slack
     - PASS, 42 of 42. Setup +13.4 ps SS, +167.7 TT, +237.8 FF; hold
       +5.1 ps SS, +10.1 TT, +0.6 FF (func; shift hold the same)
   * - electrical
     - OPEN, 7 of 13. Slew: 7 pins over at SS (worst
       ``u_port_a/_17429_/B`` 0.3474 ns), 9 at TT, 10 at FF, in both modes
   * - routing
     - PASS, 5 of 5
   * - clocks
     - PASS, 16 of 16

Own checks on the same database: ``make check-vt-final`` passes (857 SLVT
cells, 0.94% of 91,280) and ``make check-floorplan-final`` passes every
rule (60.0% placed, nine scan chains). check-scan-final, check-xprop and
check-clock-final were not run on it.
