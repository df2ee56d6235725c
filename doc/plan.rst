Kenai-WCU specification
=======================

Kenai-WCU is the write cache that the SSD controller's two PCIe host ports
share. It holds 32 KB as two-way sets of 64-byte lines in eight banks, takes
line reads and writes from both ports at one beat per cycle each, merges
writes by byte mask, lets each port read the other's writes as soon as they
are answered, and drains dirty lines to the flash back end on idle bank
cycles. It is one flat block in ASAP7 with 24 SRAM macros and about 50,000
cells, clocked at 850 MHz. A 272-bit bus of the die passes through it from
west to east.

What the host sees at the pins and registers is specified in the interface
document. This document gives the structure, floorplan, clocking and budgets
behind it.

Organization
------------

The line address has 26 bits. Bits [2:0] select the bank, [7:3] the set, and
[25:8] are the tag (18 bits). Consecutive lines fall in consecutive banks, so
a stream of lines from each port keeps several banks busy at once. The two
ports proceed together whenever they address different banks, as in the
dual-ported cache of "PA-8000 Combines Complexity and Speed" (section Two
Memory Accesses Per Cycle).

Units
~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 14 20 13 13

   * - Unit
     - Module
     - Instances
     - Cells (plan)
     - Cells (synthesis)
   * - Port front end (input and output registers, write entries,
       forwarding compare and merge, response booking)
     - ``wcu_port``
     - ``u_port_a``, ``u_port_b``
     - 2 x 8,000
     - 18,052 and 18,133
   * - Request crossbar, with a command station and 2:1 round-robin arbiter
       per bank and a data station whose select the bank drives
     - ``wcu_req_xbar``
     - ``u_req_xbar``
     - 4,500
     - 6,488
   * - Return crossbar, with a return station per bank, a 4:1 select per
       port and half beside the stations and a 2:1 select per port
     - ``wcu_rsp_xbar``
     - ``u_rsp_xbar``
     - 5,000
     - 5,196
   * - Bank controller (tag pipeline, data-macro reservation, commit and
       read-modify-write, dirty bitmap)
     - ``wcu_bank``
     - ``u_bank0`` to ``u_bank7``
     - 8 x 2,300
     - 2,596 to 2,723
   * - Same-line ownership tracker
     - ``wcu_owner``
     - ``u_owner``
     - 800
     - 1,349
   * - Flush interface
     - ``wcu_flush``
     - ``u_flush``
     - 2,500
     - 3,924
   * - Register-ring node
     - ``wcu_ring``
     - ``u_ring``
     - 1,800
     - 805
   * - Pass-through stations
     - ``wcu_passthru``
     - ``u_passthru``
     - 700
     - 1,088

The plan's estimates add up to about 49,700 cells. The first synthesis of the
full design, at five entries, gave 76,240 cells including the 24 macros and
10,678 um2 of standard cells (placement run 5 in runs/, commit 9842c2b). The
write entries dominate the ports.
An entry holds about 620 bits (line address, tag, beat count, four beats of
data and mask) and costs about 1,000 cells with its share of the forwarding
compare and select.

``INFLIGHT_ENTRIES`` (3 to 6) sets the number of entries per port and moves
the cell count by about 2,000 per step. It is 5, the smallest value at which
the workload run reaches 2.0 beats per cycle (see `Throughput`_).

Memories
~~~~~~~~

Every bank has three ASAP7 platform macros behind their wrappers, 24 macros in
all.

.. list-table::
   :header-rows: 1
   :widths: 12 20 14 36 18

   * - Macro
     - Master, wrapper
     - Size (um)
     - Organization
     - Ports
   * - data
     - ``fakeram_256x128``, ``wcu_data_ram``
     - 16.72 x 84.0
     - Row {set, way, beat}, one beat per row.
     - 1RW, no write mask
   * - tag
     - ``fakeram_32x46``, ``wcu_tag_ram``
     - 6.08 x 11.2
     - Row = set. Way 0 in bits [22:0], way 1 in [45:23].
     - 1RW
   * - mask
     - ``fakeregfile_64x64``, ``wcu_mask_ram``
     - 8.36 x 28.0
     - Row {set, way}. Bit 16k+i is byte i of beat k.
     - 1R1W with bit write mask, both clocks on ``clk``

A tag way is {parity, pending, owner, dirty, valid, tag[17:0]} from bit 22
down to bit 0. Parity is even over all 23 bits, so an all-zero way is invalid
and good, and a swept tag row needs no parity computation. The owner bit is 0
for port A and 1 for port B.

The three masters have a typical view only. Every timing figure that involves
a macro is an estimate and carries a 10% derate. Their inputs need about 50 ps
of hold at every corner. The kit's model of ``fakeregfile_64x64`` has the
wrong ports, so the project keeps its own simulation model.

Pipeline
--------

Reads
~~~~~

A read that meets no conflict, with cycle 0 as its handshake at the pins:

.. list-table::
   :header-rows: 1
   :widths: 10 50 40

   * - Edge
     - Register
     - Unit
   * - 1
     - Input register. While the read is on the command bus (cycle 1 without
       conflict), its line is compared with every full entry of both ports.
     - Port
   * - 2 (g)
     - Command station after the bank's arbitration. Match vectors of the
       grant cycle's compare.
     - Request crossbar, port
   * - 3
     - Tag macro read.
     - Bank
   * - 4
     - Compare result, tag write-back and bypass register.
     - Bank
   * - 5 + k
     - Data and mask rows of beat k read.
     - Bank
   * - 6 + k
     - Return station.
     - Return crossbar
   * - 7 + k
     - Output register, after the merge with matched entries.
     - Port

Beat k is at the pins in cycle 7 + k. Every bank, and every read forwarded
from an entry, has this depth, so the 7-cycle bound of the statement of work
(Targets) holds by construction for a read that meets no conflict. For a read
granted at edge g, the same offsets apply from g (tag read g+1, data rows
g+3+k, output g+5+k).

The tag pipeline takes two cycles. The macro is read at one edge and written
back at the next with the new state (allocation, dirty, owner, pending,
parity), so a bank takes one lookup every second cycle. The bank's
``lookup_ready`` is its registered ready gated by an empty command station,
one gate after the registers, so a lookup is never granted in the cycle after
a grant and cannot meet the tag write-back edge. The written way pair is also
kept in a bypass register, and a lookup whose set equals the last written set
skips the macro read and compares against the bypass register. The dirty map
that the flush reads follows each tag write-back one cycle later.

Each bank keeps a reservation map of its 1RW data macro. A read of N beats is
granted its lookup only if the rows at g+3 to g+2+N are free. Write beats,
read-modify-writes and drain reads take only unreserved edges, and commit
beats take them ahead of ordinary drain reads until the drain guard below
acts. A partial beat starts only
when both of its edges are unreserved. Reads never reserve the second edge of
a partial beat, because their rows start three edges after the grant.
``read_ok`` is registered from the map after the edge's shift and stays exact
for the same reason. A port offers a read only when the response cycles it
would need are free, and books them at the grant, so an accepted read never
waits for another read's beats.

The lookup slot goes first to an urgent drain, then to a waiting commit's
retry, then to host commands (round robin between the ports per bank), and
last to ordinary drains and cleans. These claim a slot in the cycle after one
in which no port presented a command for the bank. ``read_ok`` and
``header_ok`` rise one cycle after the condition that holds them low has
cleared.

A drain guard bounds each step of a drain in flight (its lookup, its four row
reads and its closing clean lookup). A 3-bit count runs while the bank has a
drain step pending and restarts when none is. Once it reaches 7 the step goes
ahead of host traffic: its lookup claims a slot even though a port presents a
command, and no read is granted until its row reads are done. Commit beats
still go ahead of the row reads, since a commit has at most four beats and the
next one needs a header first. The flush unit has one drain in flight for all banks, so without the
guard a bank kept busy by one port could hold an urgent drain of another bank
for as long as that traffic lasts. The bounds that follow are given in the
interface document (Flush interface).

On a tag miss the bank returns its beats with a zero mask, so the merge takes
no bytes from the bank. Drain beats carry the mask row as read.

Writes
~~~~~~

A write waits in the port's two-deep input stage until it can take an entry.
Only one entry fills at a time, and the next write takes its entry at the
edge where the previous write's last beat is written. Its beats fill the
entry in order, and the entry is full at the edge where its last beat is
written. From the next cycle it is visible to reads of both ports, ranked by
the tracker, and its answer is queued. A full entry never changes until it is
freed.

Write and ERROR answers wait in the port's answer queue and leave in order.
A nearly full queue holds back new write allocations and reserved ops, and an
answer that has waited too long holds back the port's reads. The limits are
given in the interface document (Write data, Read latency).

The header of a full entry is offered from the third cycle after the entry
fills, which is the tracker's latency, and only when the tracker shows no
older entry of its line in the other port. Reads have priority on the command
bus, and a header that has waited CONFIG header_limit cycles goes ahead of
reads. The request crossbar tells the port when a refused header's bank has
``header_ok`` low (``cmd_held``). Only then does the header yield the next
cycle to a read, so a bank that holds headers off does not stop the port's
reads to other banks. A header refused for the lookup slot or the other
port's turn is offered again at once. The bank looks the header up (hit, else an invalid way, else a clean
way, way 0 first) and then accepts the entry. ``header_ok`` is low from the
edge at which a write header enters the command station, through its lookup,
while a commit is open or waiting, and during the initialization sweep.

The port streams the accepted entry's beats on its beat bus, and the bank
takes them one per cycle on free data-macro edges. A full-mask beat is one
macro write. A partial beat is a read, merge and write on two consecutive
edges. When the commit allocated the way, the mask row is cleared one edge
after the tag write-back, from registers, which is safe because the first
beat is written later. The row is then ORed with each beat's mask. The
starvation counter of the beat_limit guard restarts at each written beat.

The bank's done is seen in the cycle after the last beat's macro write w, and
the port frees the entry at w+2. The two edges of retention cover the
forwarding preselect, so that a read never sees neither the entry nor its
bytes in the bank.

Drains
~~~~~~

The flush unit has one drain in flight and one rotating pointer shared by all
banks. An ordinary drain takes the next dirty line at or after the pointer, and
a drain that its bank refuses moves the pointer past that line. An urgent drain
takes way 0 of the waiting commit's set, and only while both ways of the set
are dirty. A pick made while the previous drain of the set is being cleaned
finds one way free and drains nothing, so the waiting commit takes the freed
way in its retry. The unit forces ``fl_empty`` to 1 during the
initialization sweep. The measured drain rate is given in the interface
document (Flush interface).

Entry life
~~~~~~~~~~

An entry of b beats lives about 2b + 11 cycles on a bank with no conflict,
which fits the measured write rates. That is b cycles to fill, about ten from
full to the first macro write (tracker, command register, lookup, accept, beat
bus, data station), b-1 more macro writes and two cycles of retention.

Coherence rules
---------------

- A port never merges writes. A write waits at its port until a free entry
  exists and the port holds no entry of the same line, and later requests of
  the port wait behind it.
- The tracker keeps, for each pair of full entries of the two ports, which one
  became full first (port A first when both did so at one edge) and whether
  they hold the same line. A header is offered only when no older full entry
  of its line exists in the other port. The bank therefore commits the writes
  of one line oldest first, and the newest write wins on every byte that both
  masks cover. Entries of different lines commit in any order.
- Only full entries are ranked and offered, so a host that withholds beats
  holds up no other port.
- A read compares its line with every full entry of both ports while it is on
  the command bus, keeps the result registered at its grant edge, and holds
  the match vectors until its last beat is merged. The own port clears a
  match bit at the edge that frees the entry, and the other port one edge
  later.
- The merge takes the bank's bytes (if the line hits, masked by its mask),
  overlays the older matched entry's masked bytes and then the newer's.
  Entry beats come from preselect registers loaded at the edge before the
  merge, the other port's through its forward preselect register.
- A bank holds one open or waiting commit and accepts no other header
  meanwhile. A commit whose set has two dirty ways waits, keeps its header in
  the bank, and raises an urgent drain for the set. The urgent drain takes
  the bank's lookup and data edges ahead of host accesses and runs whatever
  ``fl_req`` and flush_enable are. Progress then depends only on the back end
  taking flush beats.
- When a commit's next beat has waited CONFIG beat_limit cycles, the bank
  grants no new read until that beat is written, so reads of one port cannot
  hold off the other port's commits.
- The flush marks a dirty line pending, reads its four rows and its mask row
  on unreserved edges, and sends them. It never marks the line of the bank's
  open commit. A commit to a pending line clears pending and sets dirty, and
  the line becomes clean at the end of the drain only if pending is still set.
  A commit that reaches the line while its rows are read can send a torn copy
  to the flash. The line then stays dirty and is drained again, so the back
  end must apply the drains of one line in order.
- A read of a clean line whose way is taken by a write header in the bank's
  next lookup slot sees the cleared mask on its later beats, which answer
  MISS. The line was clean, so the flash copy is current.
- Every lookup write-back checks the parity of both ways. A failing way is
  written back as all zero, its location is latched in STATUS, and lost dirty
  data is flagged. A read that met the error answers ERROR, and a commit goes
  on and allocates.
- A read beat is OKAY when all its bytes are valid in the merged view, RETRY
  when it is not but the line is dirty or the read matched an entry (even
  an entry that does not write that beat), and MISS otherwise. Reads
  allocate nothing.

These rules are checked by two Murphi models at the smallest size at which
requests collide. The message model (``model/wcu_messages.m``) covers the
ports, the tracker, one bank and the flush interface, and the pipeline model
(``model/wcu_pipeline.m``) follows one bank edge by edge with its tables,
stalls and bypasses. Both run with ``make model``, and their sizes and results
are given in the protocol models document.

Pipeline rules
~~~~~~~~~~~~~~

The pipeline model found three timing rules that the bank and ports must
follow. Each was seen to fail in the model without its rule.

- M1. ``header_ok`` covers the command station and the tag stage. Because the
  status is registered, a ``header_ok`` that follows only the open and waiting
  commit lets the other port's header into the next lookup slot, where it
  reaches its compare while the first header's commit is open.
- M2. The compare excludes an entry that is freed at the edge where the match
  vector is registered. The clear at the free edge acts on the old match
  registers only, so without the exclusion a read keeps a match to an entry
  that is then reused for another line.
- M3. The other port must not use a stale match after the free. It clears
  its match bits at free + 1, so the merge checks the match bit again in the
  merge cycle and drops the preselected beat if the match was cleared. The
  model checks this form, with the late clear and the check in the merge
  cycle as two rules that its mutants switch off one at a time.

With beat_limit L and reads of up to four beats, the model's argument bounds
the wait of a commit beat at about L + 6 cycles: L, one more read let in by
the registered ``read_ok``, its four reserved rows, and one edge for a
read-modify-write. The model checked the bound (limit plus four) with a limit
of 3 and two-beat reads only, and the starve run checks only that such writes
complete.

Throughput
----------

Each port takes one beat per cycle while the lines in flight fall in
different banks and the beats carry full masks. Reads use the command bus once
per request and return one beat per cycle. Writes send the header on the
command bus and the beats on the beat bus, so a port streams 4-beat writes at
one beat per cycle. A bank accepts a lookup every second cycle and one macro
access per cycle, which a stream of 4-beat lines spread over eight banks never
reaches.

Writes are limited by the entries, at N x b / L(b) beats per cycle per port
with N = ``INFLIGHT_ENTRIES`` and L(b) the entry life. With L(4) of about 19
cycles, one beat per cycle on 4-beat lines needs N x 4 of at least 19, so at
least five entries. The workload run on the RTL bears this out (rates in the
interface document, Throughput), and five entries are used.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 14 72

   * - Clock
     - Period
     - Drives
   * - ``clk``
     - 1.176 ns
     - Every register and macro except the ring node's side of the crossing.
   * - ``ring_clk``
     - 10 ns
     - The ring node, asynchronous to ``clk``.

The ring node reaches the core registers through toggle handshakes with
two-flop synchronizers (``wcu_sync``) and data held stable on the sending side.
Each crossing is bounded by ``set_max_delay -ignore_clock_latency`` of one
core period (1.176 ns), with ``set_false_path -hold``, because the held data is
stable for at least two cycles of the receiving clock before it is used.

Clock gates (``wcu_clock_gate`` on ``ICGx1_ASAP7_75t_L``, enable overridden by
``scan_en``) are instantiated in the RTL for each entry's beat registers, the
crossbar stations, the flush buffer and the ring node's register file. Before
the tree is built, the flow clones each gate for every cluster of at most 24
of its registers, so that every gate is a leaf of the tree. A cluster is cut
first wherever its registers leave a gap of more than 8 um, so that no clone
drives registers in both bands or on both sides of a macro.

The tree builder can leave a register on a branch net, which otherwise
drives tree buffers and may pass far from it. Sign-off holds every register
clock pin to 60 ps of slew at TT, so the flow moves each such register to
the nearest leaf net of its own clock and gate right after the tree is
built.

The skew target for ``clk`` is 60 ps at the slow corner, about 5% of the
period, which ``make check-clock-final`` measures on the routed database
together with the insertion delay. The port registers are hung near the
mean arrival, since the port budgets count from it. Where the routed tree
still leaves a port register more than 53.8 ps after the mean at SS (5 ps
inside sign-off's bar of 5% of the period), the ECO's clock stage swaps the
clock cells on its path to SLVT, leaf buffers first, and the last threshold
swap then repairs the setup that this costs the input paths into those
registers (``flow/eco_clock.tcl``).

The tree's root buffers and its first split stand in the north band, on the
macro row's upper edge, below the clock pin. Rooted at the centre of its
sinks, inside the macro row, the first split crossed the middle macro on M6,
which the crossbars fill, and the routed net was three times its length.
No gate or macro is hung on those trunk nets.

A clone's enable is checked at the clone's clock pin, which the tree reaches
earlier than the registers behind it by the clone's own delay and its short
subtree, about 40 ps at SS. A path into a clone enable therefore has about
1,141 - 40 = 1,100 ps, and the enable logic of the entries and stations is
budgeted against that figure.

The macro clock pins may be taken from the register tree up to about 40 ps
early. This covers most of the 50 ps of hold that their inputs need without
hold buffers.

Resets and test
---------------

``rst_n`` and ``ring_rst_n`` are asserted asynchronously and released through
``wcu_reset_sync`` in their own domain. Every other register resets
synchronously from that output, since ASAP7 scan flops have no asynchronous
reset, and data registers may go without reset. Each side of a crossing also
takes the other domain's reset, synchronized by a ``wcu_reset_sync`` of its
own, so that a reset of either domain returns both sides of every handshake
to the same state. A core reset can be shorter than a ``ring_clk`` period,
so the core side of the node's handshakes also stays in reset until the core
reset, seen on the ring side, has come back through two flops on ``clk``. The
node takes the core's idle state, which decides whether a core register write
is dropped, through a synchronizer of its own that only a core reset clears.
The node's copies of STATUS and CONFIG are the exception.
They follow the core reset only, so a ring reset alone keeps them until the
core sends them again. The core's hold registers behind them also follow the
core reset only and otherwise stand still while the core side is held in
reset, and
each side takes data from the other only while it is out of reset itself, so
a copy or a write in flight at a reset is dropped and never replaced by reset
values. SCRATCH and STATUS bit 12 are held on the ring side
and follow the ring reset only. ``test_mode`` bypasses the synchronizers.

The host ready and valid outputs and ``fl_valid`` are gated by the
synchronized core reset after their output registers, so no transfer
completes at the edge that resets the logic behind it. After release each bank
sweeps its 32 tag rows to zero while the ports stay not ready. The pass-through
stations have no reset.

Every flop except the reset synchronizers is swapped to ``SDFHx1`` after
floorplan and stitched by location after global placement into nine chains:
eight on ``clk`` (``scan_in[7:0]``) and one on ``ring_clk`` (``scan_in[8]``).
The chains invert, because the scan flop has only a QN output. No chain ends
on the first stage of a synchronizer. Shift mode runs both clocks at 10 ns
with ``scan_en`` and ``test_mode`` at 1.

Floorplan
---------

Outline
~~~~~~~

The outline is a 2:1 rectangle. Its core area is

   (standard-cell area + 13,653 um2 of macros) / 0.52,

where 0.52 is the starting utilization of the statement of work (Targets) and
13,653 um2 is the area of the 24 macros (8 x 1,404.5 + 8 x 68.1 + 8 x 234.1).
The plan's 6,000 um2 of cells gave 37,800 um2, about 275 x 138 um. At RTL
freeze the synthesis gave 10,677.62 um2 of cells, so the core is 46,790 um2.
At 2:1 and rounded to whole rows and sites this is a core of 306.72 x
152.55 um (565 rows), and with 1.08 um margins a die of 308.88 x 154.71 um
(47,787 um2). These figures are fixed. The floorplan script takes them from
the flow settings and reports the starting utilization that the current
netlist gives in them, which moves slightly with each synthesis.

Bands
~~~~~

From south to north:

.. list-table::
   :header-rows: 1
   :widths: 16 12 72

   * - Band
     - Height
     - Contents
   * - South
     - about 26 um
     - Pass-through stations, flush interface (west of centre) and ring node
       (east of centre). No macros.
   * - Macro row
     - 84 um
     - Four bank pairs.
   * - North
     - about 28 um
     - Port A front end (west half), port B front end (east half), the
       tracker between them, the return selects and the command and data
       arbiters.

Each bank pair is placed from west to east as data macro 2k (pins east),
controller 2k, a column of tag and mask macros, controller 2k+1, data macro
2k+1 (pins west). The column stacks the mask and tag macros of bank 2k (pins
west) and of bank 2k+1 (pins east), 78.4 um of the 84 um row. Data macros are
oriented so that ``rd_out``, which lies in the lowest 37 um of the master, is
at the north end next to the return station (R180 for pins east, MX for pins
west). The data macros of neighbouring pairs abut back to back, and banks 0
and 7 are flush with the west and east edges.

The controller channels take the width that the macros leave:

   (275 - 8 x 16.72 - 4 x 8.36) / 8 = 13.5 um,

about 1,130 um2 each over the 84 um row. A controller, its two stations and
the hold buffers on its 333 macro inputs need about 500 um2 of that. The
floorplan script derives the channel width from the outline, so the same rule
holds at the final size. With the 306.7 um core of the first full synthesis
the channels are 17.4 um wide (placement run 5 in runs/).

The return stations sit at the north end of each channel. Each half (banks 0
to 3, 4 to 7) preselects its banks' return data for each port beside the
stations, and each port sends one preselected entry beat to the other for
forwarding. The centre of the north band then carries about 2 x 140 (return)
+ 2 x 182 (command and data lanes) + 2 x 144 (forwarding) + 52 (compare
addresses), about 1,000 bits, on M6 over the macros and M4 and M6 in the band.

Pins
~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - Edge
     - Pins
     - Placement
   * - North
     - ``pa_*``, ``pb_*``, ``clk``, ``rst_n``
     - Port A on the west half, port B on the east half, ``clk`` and
       ``rst_n`` at the centre. 654 pins.
   * - South
     - ``fl_*``, ``ring_*``, ``scan_*``, ``test_mode``
     - Flush west of centre, ring (with ``ring_clk`` and ``ring_rst_n``)
       east of centre.
   * - West
     - ``pt_in_*``
     - Within the south band, on M4 and M6.
   * - East
     - ``pt_out_*``
     - Within the south band, on M4 and M6.

Signals route on M1 to M7. M8 and M9 carry power only.

Power grid
----------

The grid has M1 and M2 rails along the cell rows, and M5 and M6 straps over
the standard cells. Over every macro, M5 straps land on the macro's M4 supply
pins and are joined to M8 by via stacks, so that no macro current runs
through tens of microns of M5 to the bands. Sparse M7 straps join M6 to M8,
and M8 and M9 straps cover the whole block. The supply pins ``VDD`` and
``VSS`` are on M9. The M6 and M7 landing pads of the stacks are counted
against the routing tracks above the macros.

The static drop budget is 3% per rail (the statement of work, Targets), 21 mV
at 0.7 V. SRAM power is 8 x 2.0 + 8 x 0.6 + 8 x 1.0 = 28.8 mW. With about 35
mW of logic the block draws about 90 mA, which allows about 0.23 ohm from bump
to cell on each rail. A data macro alone draws 2.9 mA, which through 42 um of
M5 of stock width would drop 29 mV. The via stacks over the macros remove
that path. For analysis each rail is fed by bumps 50 um apart, interleaved
with the other rail's, each modelled as the M9 strap segments under a 16 um
pad. The block is flat, so its own grid takes the whole budget.

The 21 mV are split between three levels: about 7 mV from the bumps through
M9 and M8 to the top of a via stack, about 7 mV through the stacks, and
about 7 mV in M5 and the macro's M4 pins or the cell rails below them. A
stack of two cut rows measures about 14 ohm through V5 to V7 with the
sign-off command's cut resistances (11.8, 8.2 and 8.2 ohm a cut), so it may
carry about 0.5 mA. The stacks of a macro share its current with the
standard cells that the same M8 straps feed, which measured 1.1 mA a stack
at a tag macro with two stacks a net. The grid therefore gives each macro
kind the stack count below.

.. list-table::
   :header-rows: 1

   * - Macro
     - Power
     - M5 strap pitch
     - Cut rows
     - Stacks a net
   * - ``fakeram_256x128``
     - 2.0 mW
     - 2.7 um
     - 2
     - 90 to 96
   * - ``fakeram_32x46``
     - 0.6 mW
     - 1.08 um
     - 4
     - 12
   * - ``fakeregfile_64x64``
     - 1.0 mW
     - 1.08 um
     - 4
     - 40

The data macros keep two cut rows, because M6 is the only horizontal signal
layer over them and each further row takes about one M6 track in every
2.7 um. The tag and mask macros sit in a column 8.4 um wide, where denser
straps cost M5 tracks only and the stacks' pads fall on rows that the M8
straps already take.

Timing budgets
--------------

A register-to-register path at SS has 1,176 - 35 = 1,141 ps, with a 5% derate
on cells and nets and 10% on macros. Port budgets count from the mean clock
arrival at the registers, and the port registers must lie within 59 ps of it.

.. list-table::
   :header-rows: 1
   :widths: 26 24 50

   * - Path
     - Outside
     - Inside
   * - Host port, in or out
     - 530 ps
     - 1,176 - 35 - 530 = 611 ps from pin to register or register to pin.
   * - Flush interface
     - 650 ps
     - 1,176 - 35 - 650 = 491 ps. The flush unit sits next to its pins in
       the south band.
   * - Pass-through edge hop
     - 470 ps
     - 1,176 - 35 - 470 = 671 ps for about 90 um of wire between the edge and
       its station. The middle hop is a full register-to-register path.
   * - Register ring
     - 4 ns
     - 10 - 4 = 6 ns, less uncertainty.
   * - Shift mode, every port
     - 4 ns
     - 6 ns of 10 ns, less uncertainty.

The internal loops that set the cycle:

.. list-table::
   :header-rows: 1
   :widths: 22 58 20

   * - Path
     - Parts
     - Estimate
   * - Tag loop
     - Macro clock to output (about 240 ps with derate), parity check,
       compare, new state and parity, bypass select, 55 ps macro setup.
     - 650 ps
   * - Return
     - Return station, up to 250 um of wire, 4:1 and 2:1 select, byte merge
       with the entry beats, output register.
     - 550 ps
   * - Forwarding compare
     - Input register of one port, 140 um to the other port's entries, 26-bit
       compare against each full entry, match register.
     - 400 ps

These three leave at least 490 ps of the 1,141 ps. The tag loop and return
figures rest on typical-only macro models and are estimates. Hold is met at FF
with 8 ps uncertainty. Cells are LVT, with SLVT on critical paths only and at
most 32% of cells.

Sign-off margins
~~~~~~~~~~~~~~~~

The release must keep at least 10 ps of setup slack at SS and 5 ps of hold
slack at every corner in the whole sign-off run. Two builds of the same inputs
can differ, since some tool commands order equal objects by their address in
memory (runs/builds.rst), and release 1.0's candidate and release builds
ended their global-route repair 3.2 ps of setup and 9.4 ps of hold apart. The
ECO closes again after routing, so the final spread is smaller than that, and
the two figures above keep a PASS when one build lands a few ps off another.

The ECO stages time the routed layout as sign-off does, with the SDC read after
the extracted parasitics. On the release 1.0 database this agreed with
sign-off within 0.3 ps (runs/margin.rst). Their targets therefore add only
what the stages after each repair lose:

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - Setting
     - Value
     - Derivation
   * - ``eco_setup_margin``
     - 12 ps
     - 10 ps at sign-off, and 2 ps for the slew splits and the hold ECO,
       which follow the last threshold swaps and route their nets again. In
       release 1.0 the slew splits moved setup at SS by +0.2 ps; on the
       release 1.1 attempt's routing the hold ECO moved it by -0.1 ps (trial
       t12a, runs/hold-eco.rst), and by as much in the release 1.1 run.
       The hold ECO's buffers keep this margin on their estimates; the hold
       cell trim after it takes out or speeds up each hold cell whose routed
       path is below it, since on the release 1.3 layout one delay cell's
       routed nets took setup from +4.90 to -44.45 ps
       (runs/ring-drain-defects.rst).
   * - ``eco_hold_margin``
     - 10 ps
     - 5 ps at sign-off, and 5 ps for the detailed route of the hold ECO's
       changed nets, the last routing. On the release 1.1 attempt's routing
       that route cost 0.6 ps at FF (trial t12a, and the release 1.1
       run). The routing ECO before it
       repairs to the same margin but routes the nets of neighbouring cells
       again too, which cost 13.9 ps at FF in the release 1.1 attempt and
       3.8 ps in a trial on the release 1.0 routing; the slew splits cost
       5.7 ps in that trial (runs/margin.rst). The hold ECO repairs what
       they lose. The hold cell trim keeps this margin for every path of a
       cell that it takes out or speeds up. The clock stage and the last
       threshold swap after it route nothing but can still take hold below
       the margin: on the release 1.3 layout they took hold at FF from
       +8.16 to +6.13 ps. The typical corner is not timed in the flow, and its
       hold was 2 ps above the fast corner's at sign-off.
