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

Sign-off
--------

``make signoff THREADS=8`` at a1deaed, whose stage inputs are those of
db56233, went on in the same build folder from the threshold swap after the
routing ECO to the whole sign-off run; this layout is release 1.5
(runs/release.rst, Release 1.5). The routing ECO's detailed route had
written its database and its extraction before it was stopped in its
closing timing report, so make took that stage as built. The sign-off run
passes ``clocks``, both items that failed at ce4c06b among them::

   slew/func/TT: 29.969 ps (at most 60), u_port_b/g_entry[2].g_beat[0].data[21]$_DFF_P_/CLK; 0 of 16463 pins over
   slew/shift/TT: 29.969 ps (at most 60), u_port_b/g_entry[2].g_beat[0].data[21]$_DFF_P_/CLK; 0 of 16463 pins over

The whole run ends SIGNOFF OPEN on the specification's throughput goal
alone. The probe, run on the final database with the sign-off run's TT
extraction, gives the same worst pin at 30.0 ps and 20.2 ps for
``u_bank3/rsp_beat[1]``, on its leaf net 21.4 um from the leaf buffer.
The worst pins are registers of port B's write entries on a clock gate's
leaf net.

What was not run
----------------

The flow itself does not time clock-pin slew at TT: it times SS and FF, and
only the sign-off run judges this item. The probe is outside the tree and
lists the worst 12 pins and the named register; it was run on the clock
tree database, the detailed routes of both builds and the final database
of the mended one, not on the ECO stages between them. The clock tree stage
moves registers off branch nets only; registers on leaf nets stay where the
builder hung them.
