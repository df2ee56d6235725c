Clock pin slew of a register on a branch net
============================================

``make signoff`` at ce4c06b (the urgent drain mend's RTL, flow of 73eecf5)
from a clean checkout ended SIGNOFF FAIL on two items of ``clocks`` that
``signoff/pending`` does not list::

   kenai_wcu:clocks:slew/func/TT: 98.116 ps (at most 60), u_bank3/rsp_beat[1]$_DFF_P_/CLK; 1 of 16463 pins over
   kenai_wcu:clocks:slew/shift/TT: 98.116 ps (at most 60), u_bank3/rsp_beat[1]$_DFF_P_/CLK; 1 of 16463 pins over

Cause
-----

The clock tree builder hung ``u_bank3/rsp_beat[1]`` on
``clknet_6_8_0_clk_regs``, a level-6 net of the register tree that
otherwise drives eight tree buffers. Its driver ``clkbuf_6_8_0_clk_regs``
(BUFx12f) stands at (110.6, 34.4) um and the register at (121.5, 67.1) um,
43.6 um apart. Of the 16,446 register clock pins (clock gates aside) it is
the only one on a net that drives tree buffers. The next farthest registers
sit on leaf nets, 32.2 and 31.8 um from their buffers.

The figures come from a rebuild at ce4c06b with ``THREADS=8`` up to the
clock tree stage and from two probes outside the tree on its database: one
lists every register clock pin with its net, driver and distance, the other
reads the TT libraries, the placement estimate and the SDC and gives the
slew at each register clock pin.

Mend
----

Right after the tree is built, ``flow/cts.tcl`` moves every register that
it finds on a net driving tree buffers to the nearest leaf net with the same
clock source and the same clock gate (db56233), and fails if no such leaf
exists. On the rebuild it moved one register::

   1 registers moved from branch nets to leaf nets: {u_bank3/rsp_beat\[1\]$_DFF_P_ (clknet_6_8_0_clk_regs to clknet_leaf_692_clk_regs, 21.7 um)}

The new leaf's buffer stands at (121.9, 46.0) um, in the same channel as
the register. The rest of the stage gave the same figures within a few
delay buffers (ungated register mean 323.6 ps at SS in both, 152 delay
buffers against 149).

.. list-table::
   :header-rows: 1

   * - clock tree database (ce4c06b, THREADS=8)
     - slew at TT, ``rsp_beat[1]``
     - worst register clock pin at TT
   * - before the mend, placement estimate
     - 38.0 ps
     - 38.0 ps (``u_bank3/rsp_beat[1]``)
   * - after the mend, placement estimate
     - 19.9 ps
     - 21.9 ps (``u_rsp_xbar/station[5].word[62]``)

Layout
------

``make signoff THREADS=8`` went on at db56233 in the same build folder, so
the stages from the clock tree on ran again. The global route ended with no
overflow. After it the flow's own figures were setup +5.06 ps at SS and
hold -70.67 ps at SS and -80.36 ps at FF (release 1.3's candidate: -46.23 ps
at FF after the same step), on scan shift paths into the request
crossbar's lane 7, whose clock reaches them through an 80 um branch to
``clkbuf_leaf_107_clk``; the hold ECO repairs such paths later. The
detailed route left 88 router violations for the ECO routes to clear. On
the routed and extracted database setup was -26.02 ps at SS before the
first threshold swap and +12.70 ps after it, and hold -51.62 ps at FF.

The probe of clock-pin slew at TT was run on the detailed route's database
with its own extraction (the flow's extraction rules, written to a SPEF and
read back). The clock tree database before the mend was routed too, by the
same make rules at ``THREADS=8`` beside the mended layout's ECO stages, so
that the probe could be set against sign-off's 98.1 ps on the same pin:

.. list-table::
   :header-rows: 1

   * - detailed route, extracted, TT
     - ``u_bank3/rsp_beat[1]``
     - worst register clock pin
     - next worst
   * - ce4c06b, before the mend
     - 101.3 ps
     - 101.3 ps (``u_bank3/rsp_beat[1]``)
     - 53.1 ps (``u_port_a/beat_data_q[121]``)
   * - db56233, after the mend
     - 22.2 ps
     - 30.8 ps (``u_port_b/g_entry[2].g_beat[0].data[21]``)
     - 30.6 ps

Before the mend the probe finds the one pin over 60 ps that sign-off found
on the final database, 3.2 ps above sign-off's figure.

``runs/clock-slew_route.png`` is the mended layout's detailed route
(db56233), ``runs/clock-slew_congestion.png`` its global-route guide
density, and ``runs/clock-slew_excerpts.txt`` holds the report lines of the
clock tree stage, the global and detailed routes and the first threshold
swap of both builds, and the probe's lines.

The global route's own estimate is no guide here: read with the global
route's guides it gave 9.6 ps for the pin before the mend.

What was not run
----------------

The layout of db56233 has not reached sign-off. Its ECO stages were running
when this was written, so the figure that sign-off gives for clock-pin slew
at TT on it is not known, and neither are the other checks on the new
layout. The ECO routes take the wires of changed nets and of their
neighbours up again, so a leaf net's wire can still change after the
detailed route.
