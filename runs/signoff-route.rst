Whole sign-off on the routed database
=====================================

The flow of commit 80bd1f6 was run from synthesis to the detailed route
(``route.rst``), and ``flow/final.tcl`` and ``flow/gds.py`` of commit 8bb151b
then added fill and decap and streamed the GDS from that routed database,
without the ECO stage. ``signoff run`` made every check on it, in both modes
at the three corners, through a copy of ``signoff/kenai_wcu.toml`` whose
files named that build (``-j 6``, 66 minutes). The flow's final stage now
reads the routed database, so the GDS is the one that ``make gds`` builds
from committed files. ``make gds`` on commit 55d356f, in the build that holds
the routed database, wrote a ``final.def`` whose COMPONENTS and NETS sections
are identical to those of the database that was signed off.

.. code-block:: text

   SIGNOFF FAIL noeco (not signed off): 19 passed; failed: rtl, routing, ir, drc, lvs, slack, clocks,
   electrical, goals, record; not applicable: frozen, antenna, rebuilt, levels, faults

Passed: lock, design, bench, coverage, mutants, gatesim, size, equiv,
structure, crossings, placement, macros, grid, power, corners, parasitics,
sdc, constrained and exceptions. Record failed only because the copy's name
has no row in ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func, SS / TT / FF
     - -122.3 / +97.2 / +186.3 ps
   * - hold slack, func, SS / TT / FF
     - -18.7 / -27.2 / -43.9 ps
   * - removal slack, shift, SS
     - -52.8 ps
   * - clock latency, skew, port skew
     - 412, 175, 45 ps
   * - power
     - 132.7 mW (macros 105.2)
   * - static drop
     - 3.78% (26.5 mV) VDD, 3.09% VSS
   * - placed cells, logic cell area, utilization
     - 94,635, 14,115 um2, 59.7%
   * - wire length, vias
     - 1,321,357 um, 1,383,899
   * - router markers, DRC markers judged
     - 29, 2
   * - die area
     - 47,845 um2

Misses
------

Slack. Setup misses by 122 ps at the slow corner on 655 of 35,784
endpoints, the worst into a clock gate clone's enable
(``u_port_b/wbuf_head_valid`` to ``g_entry[0].g_beat[2].u_gate/u_icg_clone6/ENA``).
Hold misses at every corner, by 43.9 ps on 941 endpoints at the fast one,
the worst into the return stations and the flush buffer. In shift mode
``ring_rst_n`` misses removal at both reset synchronizer flops by 52.8 ps,
since the synchronizer bypass makes the port's way to their reset pins a
timed path there. The flow repairs timing only on placement estimates, so
the extracted wires of the route cost about 80 ps of setup against the
global-route estimate.

Electrical. 1,194 pins break the slew limit at the slow corner, the worst
the test enables (``SE``) of the clock gate clones at 1.108 ns against
0.32. The tree stage copies each gate's enable and test-enable nets onto its
clones, and no repair has run on those nets since. Eight drivers exceed
their capacitance limit (``u_bank0/_2311_/Y`` 70.1 fF against 46.1).

Clocks. 126 register clock pins see over 60 ps of slew at the typical
corner, up to 251.7 ps. The worst leaf net,
``clknet_1_0__leaf_u_flush/buffer[2].slot_clk_clone5``, drives 11 registers
spread from y = 20.9 to 148.6 um. The tree stage clusters a gate's
registers by x columns and then by runs along y, and where a gate's
registers sit in both the north and the south band, a run spans the die.

Static drop. VDD drops 3.78% and VSS 3.09% against 3%, the worst at the
tag macros of every bank (0.6735 V at bank 7's tag macro, against a mean of
0.697 V at the cells). The grid's current file shows about 1.1 mA through
each macro-grid stack near that macro. Since commit 80bd1f6 each stack has
two rows of cuts (``congestion.rst``), so its resistance is roughly ten
times that of the full array it replaced. The stacks trade M6 tracks over the
macros against drop; more cut rows, or more stacks over the small macros,
is the next trial, judged by this check.

Routing, DRC and LVS. The 29 router markers of ``route.rst`` stand, three
of them shorts, which LVS reports too (``VDD`` to ``net19189``,
``u_req_xbar/_0783_`` to ``_1874_``, ``u_port_a/net9668`` to ``net9789``).
The DRC deck, run on 100 of the die's 496 windows, found two M4.S.1 markers
at (179.58, 130.70), where the router left an M4 spacing marker. No marker
came from the decap placed after routing in those windows.

RTL. As on the placed database (``signoff-logic.rst``): 116 registers and 32
macro inputs differ, from flops that synthesis folds into constants or
merges.

Goals. The die is 47,845 um2 against the goal of 47,788. The floorplan
sizes the core from the synthesized area at 52%, and synthesis without the
FSM pass gives a slightly larger netlist (76,631 cells against 76,240), so
the outline grew by 57 um2. The floorplan should take the outline fixed at
RTL freeze.

Own checks
----------

The project's own checks ran on the same final database, by their make
rules' commands with ``BUILD`` set to its build:

.. code-block:: text

   PASS slvt_share: 0.00% of 94635 cells, at most 32.0%
   PASS chain 0 clk: length 2022, 258 bits compared at scan_out[0], 0 wrong
   ...
   PASS chain 8 ring_clk: length 124, 2156 bits compared at scan_out[8], 0 wrong

``make check-xprop`` passed, and ``make check-floorplan`` passed on the
placed database of commit 8bb151b in the CI rehearsal of that commit.

Not run
-------

No check was skipped. DRC ran on a fifth of the die, as ``signoff`` does
for a die of this size. The SRAM macros' timing and power come from
typical-only views, so slack, power and drop are estimates.
