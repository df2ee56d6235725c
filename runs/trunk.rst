Trunk run
=========

The closure run (``closure.rst``) missed hold by 160 ps, because the clock
tree's root and first split stood in the bank channels inside the macro row,
and the routed trunk net detoured around the middle macro. This run moves
the trunk into the north band and routes the block again from the placed
database of the closure run, whose synthesis, floorplan, grid and placement
stamps are unchanged. Flow files of commit e39c3c5, THREADS=8 for the tree
and the global route, 14 for the detailed route.

Clock tree
----------

The builder roots both of its trees, the one for the clock gates and the
one for the registers, at the centre of their sinks, which lies in the
macro row. Its first split then crosses the middle macro on M6, where the
crossbars leave no room, and the router took 247 um for the 71 um between
the two pins. The tree stage saw a straight wire. Four trees were built on
the same placement and judged on the placement estimate before repair,
together with a count of the clock nets that have pins on both sides of a
macro inside the row, which is the cause of the long routes.

.. list-table::
   :header-rows: 1

   * - tree
     - gate groups and macros at SS (ps from the mean)
     - hold before repair (SS / FF, ps)
     - nets across a macro (HPWL)
   * - closure run
     - -72.6 to +63.1
     - -92.8 / -73.3
     - 55 (4,340 um)
   * - trunk north, gate sinks clustered within 20 um
     - -90.1 to +95.6
     - -194.0 / -123.1
     - 51 (4,934 um)
   * - trunk north, no sink hung on the trunk
     - -64.7 to +66.6
     - -98.7 / -77.9
     - 44 (2,986 um)
   * - as above, gate sinks clustered within 50 um
     - -76.1 to +105.5
     - -170.2 / -115.9
     - 53 (5,516 um)
   * - trunk north, no sink on the trunk, six sinks a tap
     - -54.1 to +47.2
     - -68.0 / -65.5
     - 36 (2,099 um)

The last one is the flow's tree. The root chain and the first split of each
tree are moved to the macro row's upper edge at the same x, where the wires
run straight. The hanging step no longer uses the trunk nets as taps: in the
first trial it hung the macros, which want an early clock, on the root nets
and drew their wires 75 um down into the row. With three gates a tap the
early taps ran out and some gates came 95 ps late. Clustering the gate sinks
more tightly gave the builder's gate tree more levels and worse matches, so
its own clustering stays.

.. code-block:: text

   after setup repair      slow max  wns    40.68
   after hold repair       slow min  wns    10.17   fast min  wns  10.00
   after legalization      slow max  wns     2.67   fast min  wns   4.49
   974 hold buffers, 1330 s

Global route
------------

The stage now holds every cell that drives a clock net in place while it
legalizes after each repair, repairs design rules a second time after the
setup repair with 20% slew and capacitance margins, and repairs hold where
the worst miss is under 50 ps.

.. list-table::
   :header-rows: 1

   * - global route (WNS / TNS, ps)
     - slow setup
     - slow hold
     - fast hold
   * - closure run, after the route
     - -149.2 / -18,855
     - -80.6 / -12,218
     - -91.6 / -96,911
   * - this run, after the route
     - -71.3 / -2,578
     - -20.7 / -464
     - -19.1 / -2,586
   * - after design and setup repair
     - +27.3 / 0
     - -21.3 / -464
     - -19.2 / -2,606
   * - after hold repair (440 buffers)
     - +3.0 / 0
     - +14.7 / 0
     - +9.8 / 0

The route reached no overflow after its congestion iterations. The second
design repair found 324 slew and one capacitance miss inside its margins
and added 414 buffers. Hold repair found 1,399 endpoints under its 10 ps
margin. It rerouted the changed nets after every buffer, as in the closure
run, but took 20 minutes for 440 buffers, so the stage took 3,520 s in all.
41 pins stay over the slew limit on the global-route estimate, the worst
0.512 ns at ``u_rsp_xbar/place11458/A``, on a net that one BUFx2 drives
over 143 um of the return crossbar.

Detailed route
--------------

14 threads, 78 minutes, 20.0 GB. Every net is routed and no marker is left.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 51539.      iteration 0
   [INFO DRT-0199]   Number of violations = 10855.
   [INFO DRT-0199]   Number of violations = 9611.
   [INFO DRT-0199]   Number of violations = 354.
   [INFO DRT-0199]   Number of violations = 22.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 0.      iteration 7
   Total wire length = 1188606 um.
   Total number of vias = 1286493.

ECO
---

On the flow's own extraction of the routed wires, setup is missed by
55.9 ps (86.5 in the closure run) and hold is met at SS. At FF a few paths
miss hold by up to 5.8 ps. 630 threshold swaps met setup:

.. code-block:: text

   routed, extracted
     slow max  wns   -55.90  tns    -469.79
     slow min  wns    15.28  tns       0.00
     fast min  wns    -5.80  tns     -46.03
   round 1: 630 cells swapped, worst setup 20.67 ps
   after threshold swap
     slow max  wns    20.67  tns       0.00
     slow min  wns     7.19  tns       0.00
     fast min  wns    -5.80  tns     -45.92

The worst hold path at FF ends at ``u_port_a/next_held_mask[10]``, whose
leaf buffer ``clkbuf_leaf_29_clk_regs`` takes 86.9 ps against about 20 ps
for its neighbours. The ECO swaps thresholds only and cannot add the delay
cells. 87 pins are over the slew limit on the extracted wires, among them
the return crossbar nets above and the test-enable pins of the port B gate
clones (0.345 ns).

Stream
------

The GDS stream (commit 9b93d06) writes each routed wire end that carries
its own extension as a path of its own. KLayout's DEF reader applies only a
path's first and last extension and folds a short end segment into the one
before, which dropped the 22 M2 pieces of the closure run. On the closure
run's DEF the joining warnings fell from 23 to 0, and an XOR of every
routing and via layer of the GDS against the database's shapes showed no
difference. On this run's DEF 585 wire ends were split and the reader gave
no joining warning.

The five DRC classes of the closure run are in the routed shapes, not in
the stream. Every V1.M2.EN.2 marker sits on a VIA12 stacked under a VIA23
with no M2 wire, whose M2 is only the via pad (at 157.257, 142.911 um, for
example). The database holds 80,505 such stacks, of which 24,593 were
flagged. M3.S.6 and M2.S.6 are via pads of different nets on adjacent
tracks, offset by 8 nm, 19.7 nm corner to corner (M3 at 154.431, 140.571).
V1.S.3 are V1 cuts on diagonal tracks 25.5 nm apart, and M4.S.2 two M4 line
ends of one net 32 to 38 nm apart where the route dips to M3. The router
reported none of them, so the kit's technology LEF does not give it these
rules in this form. The difference between the flagged and the unflagged
stacks was not found.

Whole sign-off run
------------------

``make -j4 signoff THREADS=14`` at 0fa2d74 built the ECO, fill, GDS, views
and pictures, copied the views into ``views/`` (``make release-views``
equivalent) and ran ``signoff run signoff/kenai_wcu.toml --record``. A
first start was stopped after its ``rebuilt`` check had compared the new
views with the committed ones of the closure run, and the run was started
again once they were copied. It ended in 66 minutes:

.. code-block:: text

   SIGNOFF FAIL kenai_wcu (not signed off): 24 passed; failed: routing, clocks;
   open: drc, slack, electrical; not applicable: frozen, antenna, levels, faults, record
   OPEN  slack        40 of 42 items passed
           fail hold/func/FF: -0.005803 ns (at least 0), u_port_a/g_entry[2].g_beat[0].mask[10]$_DFF_P_/QN
                to u_port_a/next_held_mask[10]$_DFF_P_/D; 24 of 35840 endpoints miss, by 0.04591 ns in all
   FAIL  clocks       16 of 17 items passed
           fail pending/*: nothing fails under the pending row kenai_wcu:clocks: remove the row
   OPEN  electrical   6 of 13 items passed
           fail slew/func/SS: 65 pins over; worst u_rsp_xbar/place11458/A 0.531 ns (at most 0.32)
           fail port_buffers: 64 ports meet logic with no buffer or pad between: fl_req, fl_valid, ...
   FAIL  routing      4 of 21 items passed
           fail rules/Corner_Spacing/M3: 10394 in .../routing/violations.txt ...
           note: no wire has a patch: extract_parasitics drops them, so write the database and the DEF before it
   PASS  lvs          7 of 7 items passed
   PASS  ir           2 of 2 items passed
   N/A   record       30 figures were written to runs/signoff.csv, not compared

.. list-table::
   :header-rows: 1

   * - figure (signoff)
     - closure run
     - trunk run
   * - setup slack SS / TT / FF (ps)
     - +10.5 / +172.4 / +227.8
     - +22.8 / +169.0 / +238.3
   * - hold slack SS / TT / FF (ps)
     - -159.6 / -161.9 / -161.9
     - +7.2 / +9.0 / -5.8
   * - port skew of ``clk`` at SS (ps, at most 58.8)
     - 91.5
     - 40.6
   * - register clock pin spread at SS (ps, ``check-clock-final``)
     - 262.6
     - 98.7
   * - pins over the slew limit at SS
     - 575
     - 65
   * - static drop VDD / VSS
     - 1.59% / 1.76%
     - 1.59% / 1.76%
   * - GDS wires missing (lvs)
     - 22
     - 0
   * - wire length (um) / vias
     - 1,198,250 / 1,299,397
     - 1,185,043 / 1,286,493

The clocks check passes: its only failing item is the pending row written
before the run, which is now removed. The ``port_buffers`` item of the
electrical check failed in the closure run too, where the run was stopped
before its electrical summary: the flow inserts no buffer between a port
and its logic.

The routing check's note gave the cause of the DRC classes. The ECO runs
``extract_parasitics`` on the database that it then writes, and the
extraction drops the detailed router's patches. ``route.odb`` holds 184,179
patch rectangles, the ECO's output held none, and every GDS since the ECO
stage was added lacked them. The bare VIA12 and VIA23 stacks of V1.M2.EN.2
are stacks whose M2 patch was dropped. Commit 4b16a05 applies the swaps to
a fresh copy of the routed database, whose final DEF then has all 184,179
patches.

Own checks
----------

On the final database of this run: ``check-vt-final`` passes (0.80% SLVT of
90,878 cells), ``check-xprop`` passes, ``check-scan-final`` shifts all nine
chains, and ``check-clock-final`` fails its 60 ps target (insertion 306.9 to
405.7 ps, mean 348.7 ps, spread 98.7 ps at SS). ``check-floorplan-final``
stopped with an odb error in its routing-layer rule (``dbWire`` has no
``getShapes``) on this and on the closure run's database, so no final
check had reached its scan rules before. With the rule reading the wires
through the path iterator and sized or SLVT scan flops taken as scan flops
(2c3a501), every rule passes, and a copy of the database with one M8 wire
added fails ``routing_layers``.

Patches kept
------------

The ECO, fill and GDS of 4b16a05 were built again in a scratch folder from
the same routed database, and ``signoff run --only drc`` ran on that GDS
with a scratch configuration that differs from ``signoff/kenai_wcu.toml``
only in the database and GDS paths (22 minutes, the same 100 windows).
The drc check then passes. Its only failing item is the pending row written
before, which is now removed:

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 1380 s
           fail pending/*: nothing fails under the pending row kenai_wcu:drc: remove the row
           note: 84951 markers lie in 17 rules that stock blocks break too, and are not judged

Counted in the deck's marker files of the 98 windows that both runs had
finished when compared:

.. list-table::
   :header-rows: 1

   * - class
     - without patches
     - with patches
   * - V1.M2.EN.2
     - 31,052
     - 30
   * - M3.S.6
     - 4,492
     - 0
   * - M2.S.6
     - 884
     - 1
   * - V1.S.3
     - 24
     - 0
   * - M4.S.2
     - 136
     - 126
   * - M2.S.2
     - 3
     - 1

``signoff run --only routing`` with the same scratch configuration passes
on that database (5 of 5 items, 1,060 s), where the whole run had failed
it with 49,988 markers (32,300 minimum area, 17,611 corner spacing and 77
end-of-line and spacing markers). ``make signoff`` then ran the own checks
on the rebuilt final database of 4b16a05 (the ECO's stamp had changed):
``check-floorplan-final``, ``check-scan-final`` (nine chains),
``check-vt-final`` (0.80% SLVT) and ``check-xprop`` pass, and
``check-clock-final`` fails at 98.7 ps. ``make views`` rebuilt the views
from that database, and ``views/`` holds them.

Not done
--------

- No whole ``signoff run`` on the database with the patches kept, so
  ``runs/signoff.csv`` and the verdict are those of the run without them.
  Only drc and routing were run on it. Its slack, electrical and IR figures
  are expected to equal the run above, since the cells and wires are the
  same, but that was not measured.
- Hold at FF (24 endpoints, 5.8 ps) needs delay cells, which the ECO does
  not add. Why its leaf buffer ``clkbuf_leaf_29_clk_regs`` takes 87 ps was
  not examined.
- No port buffers: the ``port_buffers`` item needs them at placement.
- The rerouting ECO of the closure run also extracted the database that it
  then routed, so its kept wires had no patches. Whether that explains its
  2.4 million markers was not tested.
- The stages were not run from an empty build folder in one command.
