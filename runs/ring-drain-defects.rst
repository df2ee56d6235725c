Ring reset copies and drain guard beats
=======================================

Two defects were found by driving the RTL at its ports with legal input. Both
broke a rule of doc/interface.rst. They were mended together in commit
53e8869, so that the block is laid out once, and the testbench has a test for
each that fails on the RTL before the mend.

Copies loaded with reset values at a ring reset
-----------------------------------------------

CONFIG held 0x00000e21 and the ring wrote 0x00000f91 in ring cycle n. With
``ring_rst_n`` low for two ring cycles from about 20 to 28 ns after the edge at
which the node took the write, reads of STATUS and CONFIG in the first ring
cycle allowed after the reset returned 0x00000001 and 0x00000881. The core
was idle and its CONFIG was correct, and the node showed the right values
again only once the core's next copy arrived, about five ring cycles later.

The core side of ``wcu_ring`` reset its hold registers
(``mirror_hold_status``, ``mirror_hold_config``) whenever ``core_side_n`` was
low, and a ring reset brings that low at once through
``rst_ring_on_core_n``. A copy on its way still had ``mirror_load`` at 1 at the
next ``ring_clk`` edge, since the handshake flops clear synchronously, and
``u_mirror_gate`` was not held off by the ring reset, so the node's copies
took the reset values.

The mend covers every register of the crossing that takes data from the
other side during a reset:

- ``u_mirror_gate`` opens only with the ring side out of reset (or at a core
  reset, which loads the reset values as before).
- ``u_write_capture_gate`` opens only with the core side out of reset, like
  the write's apply flag.
- The hold registers follow the core reset only and load nothing else while
  the core side is in reset, so a ring reset never changes them under a copy
  that the ring side may still take. The core sends its copies again after
  the reset, as before.

The write hold registers on the ring side take only ring input, and the core
side captures nothing from them while it is in reset, so they are unchanged.

Commit beats held behind drain rows
-----------------------------------

With port B streaming 4-beat reads into bank X, an ordinary drain of another
line of X starting beside it, and port A writing one beat into X, the write
was written into the bank up to 8, 17 and 24 cycles later than without the
stream and the drain, at CONFIG beat_limit L = 1, 8 and 15. The interface had
given L + 6 before the drain guard, and the guard's change had raised its
bound to L + 9 while a drain runs. Release 1.1's RTL gave at most 4, 12 and
20 cycles.

The drain guard of the port mends (runs/port-defects.rst) had added
``~(drain_due & drain_active)`` to the bank's ``take``, so once a drain step
was due, the bank took no commit beat until the drain's four row reads were
done, and those waited behind the data-macro cycles of reads already granted.
The term is gone. Commit beats go ahead of drain row reads again, and the
guard still stops new reads while the rows are due. A commit has at most four
beats and the next commit needs a new header, which leaves the data macro free
for the four rows between commits, so every drain step stays bounded. The
interface (Starvation guard, Flush interface) gives the bounds as mended.

Tests
-----

Both tests are in the bench (commit 250c5d5) and were run on the RTL before
the mends (the two files of da796dd) and on the mended RTL, built as the
sign-off tool builds them.

``ring_reset_after_config_write`` (``+test=ring_reset``) writes CONFIG
0x00000f91 over 0x00000e20 and asserts ``ring_rst_n`` for 20 ns at 86 times
from 0.35 to 29.75 ns after the edge at which the node took the write, with
STATUS read in ring cycle r+4 and CONFIG in r+5, and then in the other order.
CONFIG is read in every ring cycle up to r+17 and must reach the core's
value by r+16. Before the mend 26 of the 86 cases failed, all with the reset
20.65 ns or more after the edge::

    FAIL ring_reset cycle 15824: ring reset 20.65 ns after the node took CONFIG 00000f91 over 00000e20, STATUS read first: STATUS reads 00000001 in ring cycle r+4, expected 00000000
    FAIL ring_reset cycle 29242: ring reset 20.65 ns after the node took CONFIG 00000f91 over 00000e20, CONFIG read first: CONFIG reads 00000881 in ring cycle r+4, expected 00000e20 or 00000f91
    FAIL ring_reset cycle 33426: 26 of 86 ring resets after a CONFIG write read a wrong copy, 13 with STATUS read first and 13 with CONFIG first

After the mend all 86 pass (the core applied the write in 78).

``guard_beside_drain`` (``+test=starve``) runs 852 cases: beat_limit 1, 8
and 15, banks 0 and 7, masks 0xffff and 0x0ff0, and ``fl_req`` rising from 30
cycles before the first write to 40 after it. It fails above L + 6, and when
the drain of the other line or the read stream did not take place around the
write. Before the mend 45 cases failed::

    FAIL starve cycle 26182: bank 0, beat_limit 8, mask ffff, stream 41 cycles ahead, fl_req -29 cycles from the first write: a read stream beside the drain of line 003eba0 delays a one-beat commit by 16 cycles, bound 14
    FAIL starve cycle 63830: bank 0, beat_limit 1, mask ffff, stream 41 cycles ahead, fl_req -6 cycles from the first write: a read stream beside the drain of line 00524b0 delays a one-beat commit by 8 cycles, bound 7
    FAIL starve cycle 105173: bank 0, beat_limit 15, mask 0ff0, stream 40 cycles ahead, fl_req -21 cycles from the first write: a read stream beside the drain of line 0067fb0 delays a one-beat commit by 24 cycles, bound 21

After the mend the worst delays are 5, 14 and 21 cycles, the last two on the
bound. The stream's start decides whether the old RTL fails at beat_limit 1:
only a start 41 cycles ahead of the write shows it, so each bank and mask
runs one fixed start between 40 and 43 cycles.

Not covered: banks 1 to 6 in the guard sweep, a drain in another bank, a back
end that stalls, and resets asserted before the node takes the write. The
ring sweep steps 0.7 ns, so a window narrower than that could be missed, and
60 of its 86 cases pass on the old RTL as well.

Follow-up tests
---------------

The interface's read-latency conditions are now counted at the pins. The
latency test's conflict-free reads wait 191 cycles after the last write
answer and fail when a request came within 190 cycles of it (commit 18eaa9c).
With the old wait of 40 cycles put back in a copy, the check fails::

    FAIL latency cycle 169: hit read of bank 0: a request was taken 41 cycles after the last write answer, within 190

The ring driver now sends nothing before ring cycle r+4 after ``ring_rst_n``
rises, as the interface says, and a check fails any message before it. With
the driver set back to r+3 in a copy::

    FAIL ring_reset cycle 4174: ring message sent in ring cycle r+3 after the rise of ring_rst_n, before r+4

The mutation check of the CI rehearsal on 56d7a9c left one mutant alive,
``mirror_request_synced`` stuck at 0 in ``mirror_load``, which makes the node
load its copies while ``mirror_ack`` is high. It only moves the copies by a
ring cycle. A sweep of 160 CONFIG writes read back every one in the fourth
ring cycle after the write, so the interface now states that cycle and the
bench holds CONFIG copies to it (commit b57a53a). The mutant fails the ring
and errors tests::

    FAIL ring cycle 1776: CONFIG copy after a write: register 5710 shows the new value 5 ring cycles after the change, bound 4

Layout
------

``make build/kenai_wcu/final.gds THREADS=8`` ran on the flow of 05d15d3 from
an empty build folder. The first try at the flow of 53e8869 stopped in the
global route stage, where the incremental route after the first design repair
(234 buffers in 161 nets) ended with GRT-0116, although the full route before
it had ended with no overflow. The incremental routes now allow congestion,
and a full route with congestion iterations after the repairs gives the
guides. It ended with no overflow, but read setup at -81.5 ps at SS (two
endpoints, from ``u_rsp_xbar/station[7].drain`` to ``u_port_b/rsp_status_q``),
and hold at FF stayed at -46.2 ps, since it was -51.2 ps before the hold
repair's floor of -50 ps.

.. list-table::
   :header-rows: 1

   * - stage
     - setup at SS (ps)
     - hold at FF (ps)
     - note
   * - global route, after repair
     - +4.26
     - -51.23
     - hold not repaired (below the floor)
   * - global route, final full route
     - -81.50
     - -46.23
     - overflow 0
   * - detailed route, extracted
     - -115.70
     - -43.97
     - 84 router markers left for the ECO routes
   * - threshold swap
     - +14.57
     - -43.97
     -
   * - routing ECO, routed again
     - +0.33
     - -9.15
     - 18 hold buffers, 0 markers in one attempt
   * - slew splits, routed again
     - +12.13
     - -8.95
     - second attempt after DRT-1231
   * - reroute stage
     - +4.90
     - -12.28
     - 147 nets, no opens
   * - hold ECO, routed again
     - -44.45
     - +8.16
     - 0 markers in one attempt

The hold ECO estimated +4.90 ps of setup before its route. Routed, every
failing path runs from input ``pa_req_valid`` through the delay cell
``hold27874`` (HB4xp67, 57.8 ps) that it put there, then through an input
buffer and an AND4x1 of 165.8 ps into port A's command registers
(``cmd_beats_q``, ``cmd_addr_q``). A timing session on the final database
with the hold ECO's extraction reads the hold paths through that cell at +74.9
ps at FF (``u_port_a/head_valid``, ``req_ready_q``, ``read_hold``), so taking
the cell out would leave about 17 ps of hold.

Hold cell trim and last threshold swap
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Commit 879f6a9 adds two stages between the hold ECO and the final stage. On
25 December, in the candidate's build folder, ``make
build/kenai_wcu/eco_trim.odb THREADS=8`` ran the trim (15:47 to 16:08) and
``make signoff THREADS=8`` the last threshold swap and everything after it
(from 16:08); the stages before them stayed as built, since their inputs did
not change. Two earlier runs of the trim stage, with the script before its
commit, do not count: the first judged only the cells named ``hold<number>``
at the top level and left setup at -4.67 ps on a module's hold cell, and the
second stopped on EST-0104, since it resized a delay cell before
``remove_buffers``.

``flow/eco_trim.tcl`` judges the 12,570 hold cells. Four lie on paths below
the 12 ps setup margin:

.. list-table::
   :header-rows: 1

   * - cell
     - setup SS (ps)
     - hold at its output (ps)
     - delay (ps)
     - outcome
   * - ``hold27874`` (HB4xp67, input ``pa_req_valid``)
     - -44.45
     - +74.91
     - 57.75
     - taken out: +17.15 ps of hold left
   * - ``u_port_b/hold28567`` (HB4xp67, input ``pb_req_addr[6]``)
     - -4.67
     - +79.90
     - 138.68
     - made an HB1xp67: setup +60.95 ps, hold +47.83 ps
   * - ``u_port_a/hold27780`` (BUFx2)
     - +4.69
     - +22.45
     - 74.41
     - kept: no faster delay cell than a BUFx2
   * - ``u_port_a/hold27897`` (BUFx2)
     - +3.91
     - +52.28
     - 79.80
     - kept

Three nets were routed again, with 0 router markers in one attempt and 0 of
97,182 nets open. The last threshold swap (``flow/eco.tcl`` with
``ECO_LAST``, hold paths under 10 ps kept out) then swapped 94 cells to
SLVT.

.. list-table::
   :header-rows: 1

   * - stage
     - setup at SS (ps)
     - hold at SS / FF (ps)
   * - hold ECO, routed again
     - -44.45
     - +11.83 / +8.16
   * - hold cell trim, routed again
     - +3.91
     - +11.83 / +8.16
   * - last threshold swap
     - +17.97
     - +11.83 / +6.23

First sign-off run
~~~~~~~~~~~~~~~~~~

``make signoff THREADS=8`` on that database (16:08 to 17:37) ended
**SIGNOFF FAIL**: 27 checks passed, the goals open on the throughput goal as
before, and ``clocks`` failed on the port registers' clock arrivals:

.. code-block:: text

   fail port_skew/func/SS/clk: 0.076336 ns (at most 0.0588), u_port_a/wbuf_head_data[79]$_DFFE_PP_/CLK at 0.4292, mean 0.3528; 183 of 1875 port registers over
   fail port_skew/func/TT/clk: 0.067441 ns (at most 0.0588), u_port_b/cmd_entry_low[1]$_SDFF_PN0_/CLK at 0.3359, mean 0.2685; 85 of 1875 port registers over
   fail port_skew/func/FF/clk: 0.06323 ns (at most 0.0588), u_port_b/cmd_entry_low[1]$_SDFF_PN0_/CLK at 0.2853, mean 0.2221; 9 of 1875 port registers over

Setup read +17.97 ps at SS in that run's ``slack``, which passed. The own
checks passed but ``check-clock-final`` (131.2 ps). A listing of the
register clock arrivals from that run's SS timing session showed all 183
late port registers below ``clkbuf_3_3_0_clk_regs`` (174 of them below
``clkbuf_4_7_0_clk_regs``), one eighth of the register tree, which arrives
at 326.7 to 431.2 ps against the mean of 352.8 ps; the clock-stage table
above shows its late end growing by 15 ps in the reroute stage. In a timing
session on that final database with sign-off's extraction, swapping the
clock buffers below level 4 on those registers' paths to SLVT moved the late
end by 17 ps, and ``clkbuf_4_6_0_clk_regs`` and ``clkbuf_4_7_0_clk_regs`` as
well by 27 ps, at a cost of 7.7 ps of setup on the input paths into port A's
command registers.

Clock stage
~~~~~~~~~~~

Commit 7d253d3 adds ``flow/eco_clock.tcl`` between the trim and the last
threshold swap. With an aim of 8 ps inside the bar its fourth round swapped
``clkbuf_3_3_0_clk_regs`` too and left setup at -26.72 ps before the last
swap; the aim is now 5 ps inside the bar (53.8 ps), and that run stopped
after three rounds:

.. code-block:: text

   1966 registers on port paths
   before: mean 352.8 ps, port registers -39.2 to +76.3 ps from it, 220 later than 53.8 ps (bar 58.8 ps)
   round 1, 43 clock cells swapped: mean 352.7 ps, port registers -39.1 to +69.2 ps from it, 179 later than 53.8 ps (bar 58.8 ps)
   round 2, 4 clock cells swapped: mean 352.3 ps, port registers -38.7 to +61.0 ps from it, 86 later than 53.8 ps (bar 58.8 ps)
   round 3, 3 clock cells swapped: mean 351.4 ps, port registers -37.8 to +51.8 ps from it, 0 later than 53.8 ps (bar 58.8 ps)

The stage counts 1,966 registers on port paths, of which 1,868 are on
``clk``; sign-off counts 1,875. Its first figure, 76.3 ps, equals sign-off's
at SS. The last threshold swap then read the clock stage's database.

.. list-table::
   :header-rows: 1

   * - stage
     - setup at SS (ps)
     - hold at SS / FF (ps)
   * - clock stage
     - -18.79
     - +11.83 / +7.46
   * - last threshold swap (180 cells)
     - +14.87
     - +11.83 / +6.13

Own checks on the final database pass: floorplan, threshold (0.79% SLVT of
95,472 cells), spares, opens (0 of 97,183 nets), scan (nine chains) and the
four-state simulation. ``check-clock-final`` reads 131.2 ps of spread
(300.0 to 431.2 ps) against the own 60 ps target: 105.6 ps at the clock tree
stage, 126.4 ps after the detailed route and 131.2 ps from the reroute stage
on (``make clock-stages``).

Sign-off
~~~~~~~~

After ``make build/kenai_wcu/eco_last_swap.odb``, ``make signoff THREADS=8``
at the flow inputs of 7d253d3 (18:08 to 19:24) ran the final stage, the GDS,
the views, the pictures, the whole ``signoff run --record`` and the own
checks on the candidate's build folder. This is release 1.3 (runs/release.rst, Release
1.3):

.. code-block:: text

   SIGNOFF OPEN kenai_wcu (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, levels, faults, record

.. list-table::
   :header-rows: 1

   * - corner
     - setup (ps)
     - hold (ps)
     - port registers from the mean, ``clk`` (ps)
   * - SS
     - +14.9
     - +11.8
     - 56.5
   * - TT
     - +166.4
     - +11.5
     - 52.5
   * - FF
     - +233.5
     - +6.1
     - 54.6

Sign-off's setup and hold equal the last threshold swap's figures to 0.01
ps. ``make signoff`` ends with status 2, from ``check-clock-final`` alone:
the register clock pins of ``clk`` spread 126.6 ps at SS (300.0 to 426.5
ps); the clock stage took the late end from 431.2 to 426.5 ps. Report
excerpts are in ``runs/release-1.3_signoff.txt``.
