Slew splits (trial 6)
=====================

The release candidate (d62605d, ``release.rst``) left 7 pins over the
320 ps slew limit at SS, 9 at TT and 10 at FF. This trial adds a last ECO
stage, ``flow/eco_slew.tcl`` (``make eco-slew``), between the last
threshold swap and fill, and ran it on a copy of the release candidate's
build folder (its ``eco_swap.odb`` and ``eco_swap.spef``), outside make,
with the same scripts and environment as the make rule.

Cause
-----

The pins over the limit in the candidate's sign-off run sit on five nets.
Read with the sign-off's own parasitics and libraries (OpenROAD,
``report_net`` and ``report_dcalc``):

.. list-table::
   :header-rows: 1

   * - net
     - driver
     - loads
     - wire (fF)
     - worst slew (ps)
   * - ``u_port_a/_15539_``
     - ``AND3x1`` (SLVT) at x 205
     - 1, at x 133
     - 27.9
     - 347.4 at SS
   * - ``net10808``
     - ``BUFx2`` (SLVT) at x 201
     - 3, at x 112 to 113
     - 36.1
     - 343.2 at SS
   * - ``u_req_xbar/net11993``
     - ``BUFx6f`` (SLVT) at x 184
     - 4, at x 174, 99, 52, 51
     - 41.8
     - 325.3 at SS
   * - ``net14057``
     - ``BUFx3`` (SLVT) at x 106
     - 1, at x 217
     - 34.8
     - 326.3 at SS
   * - ``net1908``
     - ``BUFx24`` (SLVT) at x 227
     - 35 scan-enable and slew-buffer loads, x 190 to 229
     - 18.2
     - 346.4 at FF

Every driver is already SLVT, which the last threshold swap gave them. The
slew is in the wire. On ``net1908`` the driver's output slew is 15 ps, its
near loads see 16 ps, and the far ones 37 um away see 346 ps: the
reduced model of the net has 2.28 kohm between its near 9 fF and its far
55 fF. A stronger driver does not shorten that wire, so each such net
gets a buffer along it.

The stage
---------

``flow/eco_slew.tcl`` reads the last threshold swap's database and the
extraction that it kept, and lists every pin over the limit less 10%
(288 ps) at SS or FF. For each net of those pins, the loads that are nearer
the centre of its pins over the limit than the driver move behind a new
``BUFx6f`` placed halfway between the driver and their centre. Only the new
buffers are legalized, with every other cell locked, and only the split
nets lose their wires. The global route gives them guides, and the detailed
route of ``flow/eco_droute.tcl`` routes them, with its DRT-1231 retry. A
net with a port is not split and is noted.

Trial
-----

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - step
     - result
   * - pins over 288 ps at SS or FF
     - 76: 19 are output ports, one is on the port net ``fl_data[81]``
       (302.9 ps, not split), the rest on 20 nets
   * - splits
     - 20 buffers, 40 nets to route again; ``net1908``: 28 of 35 loads
       behind ``slew_split2``. Three buffers were legalized 11 to 15 um
       from their aim, beside a macro or in a full row
   * - detailed route, attempt 1
     - stopped on ``u_flush/fl_mask[0]`` (DRT-1231, SE pin), 6 minutes in,
       as in the release run's routing ECO
   * - detailed route, attempt 2
     - the wires of 46 nets of 21 cells around that cell cleared; 1,051
       markers after the first iteration, 0 after the last, 12.7 minutes
       on 14 threads
   * - own extraction of the stage
     - setup +10.36 ps at SS (+10.44 before), hold +5.47 ps at SS and +0.68
       ps at FF (+5.07 and +0.61 before); no pin over the slew,
       capacitance or fanout limit at SS or FF
   * - ``signoff run --only electrical,slack,clocks,routing,lvs`` after
       fill and the GDS (17.8 minutes, 6 jobs)
     - electrical: every slew and capacitance item passes at SS, TT and
       FF in both modes, worst ``u_flush/_6823_/Y`` at 302.9 ps at SS, 264.6
       at TT, 270.7 at FF; its only failure is the pending row, which then
       had nothing left under it. slack: 42 of 42, setup +13.5 ps at SS,
       +167.2 at TT, +237.0 at FF, hold +5.5 ps at SS, +10.1 at TT, +0.7 at
       FF. clocks: 16 of 16, port skew 40.2 ps at SS against 58.8. routing:
       5 of 5. lvs: 7 of 7

The stage's global route and split are the same on 8 and on 14 threads
(the database it writes has the same checksum). The trial went through
neither the views nor a whole sign-off run; the release run on this flow
does both.
