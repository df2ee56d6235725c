Header priority over a port's short reads
=========================================

A write header that had waited CONFIG header_limit cycles did not go ahead of
its port's one-beat and two-beat reads of its own bank, whatever header_limit
held. Through the write order of its line the other port stalled as well.
The defect was in every RTL release up to 1.3. It was mended in commit
84683bf, and the bench has a test that fails on the RTL before the mend.

Defect
------

With CONFIG 0x881 and the block idle, port A wrote line P of bank X in cycle
0 and then streamed one-beat reads of other lines of X, each taken in the
first cycle that ``pa_req_ready`` allowed. Port B wrote P in cycles 10 and 11
(masks 0x00ff and 0xff00) and read a line of another bank in cycle 12. Port
B's second write was answered in cycle 1028 and its read had its first beat
in cycle 1033, both after port A's 501 reads had ended. Swept over
header_limit 1 to 15, port B waited for the whole stream at every even
header_limit with one-beat reads and at every header_limit with two-beat
reads.

In ``wcu_port`` a header that was offered and refused gave the next cycle to
a read, whatever the cause of the refusal::

    wire header_first = (header_wait >= header_limit) & ~(~granted & header_command);

A bank takes one lookup every second cycle. After each of the port's reads of
the bank the header met the busy slot, yielded, and the port's next read took
the free slot. Port B's first write of P waits for port A's older full entry
of P, and its second for its first, so port B's whole input stage waited.
Reads of three or four beats keep ``pX_req_ready`` low long enough for the
header to get in.

Mend
----

The yield is there so that a bank that holds headers off for long (an open
commit, a commit waiting for a drain) does not stop the port's reads to other
banks. The request crossbar now tells each port whether its refused header's
bank has ``header_ok`` low (``cmd_held``), and only then does the header
yield::

    wire header_first = (header_wait >= header_limit) & ~(~granted & header_command & cmd_held);

A header refused for the lookup slot or the other port's turn is offered
again in the next cycle. ``header_ok`` depends only on headers and commits,
so the port's own reads never make it low. Bench 16 of 16 passed on 84683bf
before the new tests were added (``signoff run --only design,bench``).

Tests
-----

Both cases are in ``+test=starve`` (commits d778533 and aa73c6d). They were
run on 84683bf through ``signoff run --only design,bench``, and on the RTL of
55a45ec and on a copy of 84683bf whose header never yields
(``header_first = (header_wait >= header_limit)``) through Verilator builds
with the sign-off tool's command line.

``header_priority`` runs the sequence above for header_limit 1 to 15 and
port A reads of 1 to 4 beats, with a stream of 300 cycles. Port B's second
write must be answered by cycle header_limit + 75 (port A's answer in cycle
3, its header 2 cycles later, header_limit cycles of waiting, one lost lookup
slot, two commits of at most 19 cycles each plus beat_limit + 5 for beats
held by reads, and 4 cycles to the answer), and port B's read must have its
first beat at most 7 cycles after that answer. On the old RTL 22 of the 60
cases failed::

    FAIL starve cycle 131024: header_limit 1, 2-beat reads of bank 0: port B's second write of the line answered in cycle 328, bound 76 (stream of reads to cycle 299)
    FAIL starve cycle 132230: header_limit 2, 1-beat reads of bank 1: port B's second write of the line answered in cycle 330, bound 77 (stream of reads to cycle 299)
    FAIL starve cycle 153705: header priority: 22 of 60 cases failed

On 84683bf all 60 pass. Port B's second write is answered in these cycles,
and its read has its first beat 5 cycles later in every case:

.. list-table::
   :header-rows: 1

   * - port A's reads
     - answer cycle
   * - 1 beat
     - 40 + 2 x floor(header_limit / 2), 40 to 54
   * - 2 beats
     - 50 + 2 x ceil(header_limit / 2), 52 to 66
   * - 3 beats
     - 53
   * - 4 beats
     - 51

``header_yield`` holds bank X with a commit that waits for a drain (two dirty
ways in a set and ``fl_ready`` low), gives port A a write header to X that
has waited header_limit cycles, and sends six reads of port A to another
bank, 16 cycles apart. Each read must have its first beat within 9 cycles and
all must be answered while X still holds headers off. All 60 cases
(header_limit 1 to 15, reads of 1 to 4 beats) pass on 84683bf and 55a45ec,
with 7 cycles in every read. On the copy that never yields all 60 fail::

    FAIL starve cycle 153787: header_limit 1, 1-beat reads of bank 4 beside a held header to bank 1: 0 of 6 reads answered while the bank held headers off for 240 cycles, worst latency 257, bound 9
    FAIL starve cycle 180627: header yield: 60 of 60 cases failed

The starve run grew from 130,134 to 169,325 cycles.

Not covered: at odd header_limit with one-beat reads the old RTL answered
port B in cycle 39 + header_limit, the same as the mend, so no bound can
catch those cases. The bound of case 1 is loose by about 25 cycles against
the measured answers. Case 2 holds the bank only with a waiting commit, not
with an open commit or a header in its station, and its reads come one at a
time.

In case 2 the bank drained the set's second dirty line as well, once the
waiting commit's drain had ended and before the commit took its way (drains
of lines 0003989 and 0003889 began in cycles 153,555 and 153,572). The
interface (Meeting cases) says that the bank drains one of the two lines.
This was seen in the test's trace and not looked into further.

Layout
------

The mend needs a new layout. ``make signoff THREADS=8`` started in a clean
clone of 84683bf with an empty build folder. Synthesis gave 76,572 cells
(76,636 in release 1.3). The global route ended with no overflow, and its
last full route read setup -3.45 ps at SS and hold -12.03 ps at SS and -7.35
ps at FF before the ECO. The detailed route left 77 router violations for
the ECO stages.

The routing ECO's detailed route stopped on a pin without access (DRT-1231)
in its first attempt and routed in its second. The make run was then
stopped three minutes into the threshold swaps and started again on the same
build folder at a3c5f2b, whose make rule gives the ECO route three attempts,
the last routing every signal net. No stage input changed, so no finished
stage ran again. The slew splits and the reroute stage then stopped on
DRT-1231 in their first two attempts and routed in the third.

.. list-table::
   :header-rows: 1

   * - stage
     - setup SS (ps)
     - hold SS (ps)
     - hold FF (ps)
     - router violations
   * - routing ECO (extracted)
     - -1.95
     - +19.33
     - -15.20
     - 10
   * - threshold swaps
     - +13.52
     - +19.33
     - -15.20
     - 10
   * - slew splits (23 nets)
     - +7.56
     - +12.96
     - -13.05
     - 8
   * - reroute stage (open and clock rule nets)
     - -2.65
     - +1.48
     - -2.50
     - 0

The hold ECO found 237 endpoints below the hold margin and repaired them on
the reroute stage's extraction (hold +11.50 ps at SS and +10.00 ps at FF
before its own route, 472 nets to route). Its detailed route stopped on
DRT-1231 in the first two attempts, and the run was stopped during the
third. ``make signoff THREADS=8`` at 3de8bdc (the same stage inputs) ran the
stage again from its start on the same build folder: the first two attempts
stopped on DRT-1231 again, and the third routed every signal net (27
minutes), with 0 violations and 0 opens of 97,682 nets.

.. list-table::
   :header-rows: 1

   * - stage
     - setup SS (ps)
     - hold SS (ps)
     - hold FF (ps)
     - notes
   * - hold ECO (routed, extracted)
     - +0.30
     - +10.69
     - +8.11
     - 0 router violations
   * - hold cell trim
     - +0.30
     - +10.69
     - +8.11
     - no hold cell on a path below the setup margin of 12 ps
   * - clock stage (3de8bdc)
     - +0.30
     - +10.69
     - +8.11
     - no cell swapped; port registers -27.4 to +53.3 ps from the mean
   * - last threshold swap (3de8bdc)
     - +14.27
     - +10.69
     - +8.11
     - 15 cells to SLVT

Two flops stopped the ECO routes more than once: the SE pin of
``u_port_a/g_entry[3].g_beat[1].data[16]`` in the slew splits, the reroute
stage and the hold ECO, and that of ``u_port_b/g_entry[1].g_beat[2].data[27]``
in the reroute stage and the hold ECO. Clearing the surroundings of one named
cell does not reach the other, so each of those stages needed the full
route. Both are SDFHx1 cells whose SE pin is an M2 bar across the cell
(0.21 to 1.23 um), placed mirrored (MX), and in the hold ECO's database the
first has a hold cell (``u_port_a/hold28701``) abutting it. Why the router
finds no access point there was not looked into further.

The slew splits' database had one open net, the input of leaf buffer
``clkbuf_leaf_265_clk_regs``, which the reroute stage routed again: its
database has no open net of 97,445.

First sign-off run
------------------

The first whole sign-off run (flow of 3de8bdc) ended **SIGNOFF FAIL** on
``clocks``, besides the open throughput goal::

    fail port_skew/func/SS/clk: 0.07351 ns (at most 0.0588), u_port_a/beat_data_q[24]$_DFFE_PP_/CLK at 0.4642, mean 0.3907; 2 of 1875 port registers over
    fail port_skew/func/TT/clk: 0.06569 ns (at most 0.0588), u_port_a/beat_data_q[24]$_DFFE_PP_/CLK at 0.3593, mean 0.2936; 2 of 1875 port registers over
    fail port_skew/func/FF/clk: 0.062718 ns (at most 0.0588), u_port_a/beat_data_q[24]$_DFFE_PP_/CLK at 0.3021, mean 0.2394; 1 of 1875 port registers over

``u_port_a/beat_data_q[24]`` is the first flop of scan chain 3: its SI pin
is driven from ``scan_in[3]`` through a hold cell and a buffer. Sign-off
times that path in the functional mode too and counts the flop as a port
register. The clock stage built its list from D pins alone and left it out,
so it read the late registers as within the bar (+53.3 ps). The second late
register, ``u_port_a/own_pre_data[24]`` (+68.3 ps), was missing for the same
reason. Every other check passed: setup +14.3 ps at SS, hold +10.7 ps at SS
and +8.1 ps at FF.

The clock stage now counts a flop reached from an input at its SI pin as a
port register (548cf50). Run again, its rounds brought both registers
inside the aim, but the third round swapped ``clkbuf_4_4_0_clk_regs``, whose
subtree launches scan shift paths into the gated clocks of port A's
entries, and hold at SS fell to -8.00 ps
(``next_held_data[41]`` to ``g_entry[3].g_beat[2].data[20]/SI``). The stage
stopped on its hold check. After each round it now swaps, for every register
that captures below 5 ps of hold, the lowest LVT cell on its clock path, so
the capture clock comes earlier too, and a round whose hold stays below 5 ps
is undone; the port registers are then judged against sign-off's bar rather
than the aim (73eecf5). A trial on the trimmed database showed one leaf of a
gated clock taking the worst path from +1.4 to +6.0 ps.

.. code-block:: text

   before: mean 390.7 ps, port registers -27.4 to +73.5 ps from it, 2 later than 53.8 ps (bar 58.8 ps)
   round 1, 2 clock cells swapped: mean 390.7 ps, port registers -27.4 to +65.8 ps from it, 2 later than 53.8 ps (bar 58.8 ps)
   round 2, 2 clock cells swapped: mean 390.6 ps, port registers -27.3 to +57.5 ps from it, 1 later than 53.8 ps (bar 58.8 ps)
   hold round 1: 1 capture clock cells swapped, worst hold 6.03 ps
   round 3, 1 clock cells swapped: mean 390.2 ps, port registers -26.9 to +54.0 ps from it, 9 later than 53.8 ps (bar 58.8 ps)
   hold round 1: 8 capture clock cells swapped, worst hold 1.44 ps
   hold round 2: 2 capture clock cells swapped, worst hold 5.33 ps
   round 4, 2 clock cells swapped: mean 390.1 ps, port registers -26.9 to +53.7 ps from it, 0 later than 53.8 ps (bar 58.8 ps)

18 clock cells went to SLVT. The last threshold swap then took 50 cells to
SLVT for setup: +14.62 ps at SS, hold +5.33 ps at SS and +6.83 ps at FF.

The second whole sign-off run (73eecf5) ended **SIGNOFF OPEN**, open only on
the specification's throughput goal, as release 1.3 did: setup +14.0 ps at
SS, hold +5.3 ps at SS, +7.2 ps at TT and +6.8 ps at FF, port registers of
``clk`` 53.7 ps from the mean at SS (bar 58.8). This layout is release 1.4
(runs/release.rst, Release 1.4). The hold at SS keeps 0.3 ps of the 5 ps
that doc/plan.rst (Sign-off margins) asks; the worst paths are scan shift
paths into the entry registers whose capture clocks the stage swapped.

Report lines of each stage are in runs/header-priority_excerpts.txt and
runs/release-1.4_signoff.txt, the global-route guide density in
runs/header-priority_congestion.png (the same as runs/congestion.png) and
the reroute stage's database in runs/header-priority_route.png (drawn by
flow/congestion_image.py and flow/layout_image.py).
