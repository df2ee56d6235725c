Kenai-WCU interface
===================

Kenai-WCU is the write cache that the controller's two PCIe host ports share.
It holds 32 KB as two-way sets of 64-byte lines in eight banks, accepts line
reads and writes on both host ports, merges writes by byte mask, and drains
dirty lines to the flash back end through the flush interface. A register-ring
node on its own clock gives access to status and configuration, and a 272-bit
bus of the die passes through the block in two core cycles.

This document specifies what is seen at the pins and in the registers. The
top module is ``kenai_wcu`` with one parameter, ``INFLIGHT_ENTRIES`` (write
entries per port, 3 to 6, default 5). Cycle numbers count from the cycle of a
request handshake, cycle 0, whose values are sampled at edge 1.

Ports
-----

Every host and flush input is sampled by a register on the rising edge of
``clk``, and every host and flush output is driven by a register. The ready
and valid outputs (``pX_req_ready``, ``pX_wr_ready``, ``pX_rsp_valid``,
``fl_valid``) are in addition forced low by the synchronized core reset after
their output register. The budget column gives the external delay of the
specification in functional mode. In shift mode every port has 4 ns of 10 ns.

.. list-table:: Clocks and resets
   :header-rows: 1
   :widths: 18 6 6 70

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``
     - in
     - 1
     - Core clock, 1.176 ns (850 MHz).
   * - ``rst_n``
     - in
     - 1
     - Core reset, active low. Asserted asynchronously, released through a
       two-flop synchronizer on ``clk``.
   * - ``ring_clk``
     - in
     - 1
     - Register-ring clock, 10 ns, asynchronous to ``clk``.
   * - ``ring_rst_n``
     - in
     - 1
     - Ring reset, active low. Asserted asynchronously, released through a
       two-flop synchronizer on ``ring_clk``.

Host port X is A (prefix ``pa_``) or B (prefix ``pb_``). Both ports are
identical.

.. list-table:: Host port X, clock ``clk``, 530 ps outside each way
   :header-rows: 1
   :widths: 18 6 6 70

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``pX_req_valid``
     - in
     - 1
     - Request valid.
   * - ``pX_req_ready``
     - out
     - 1
     - Request ready. A request is taken in a cycle where both are high.
   * - ``pX_req_addr``
     - in
     - 26
     - Line address. Bits [2:0] select the bank, [7:3] the set and [25:8]
       are the tag.
   * - ``pX_req_op``
     - in
     - 2
     - 0 read, 1 write, 2 and 3 reserved.
   * - ``pX_req_beats``
     - in
     - 2
     - Beats minus one. A request with value B covers beats 0 to B of its
       line.
   * - ``pX_req_tag``
     - in
     - 8
     - Request tag, returned with every response beat of the request.
   * - ``pX_wr_valid``
     - in
     - 1
     - Write beat valid.
   * - ``pX_wr_ready``
     - out
     - 1
     - Write beat ready. A beat is taken in a cycle where both are high.
   * - ``pX_wr_data``
     - in
     - 128
     - Write beat. Byte i is bits [8i+7:8i].
   * - ``pX_wr_mask``
     - in
     - 16
     - Byte mask of the beat. Bit i set writes byte i.
   * - ``pX_rsp_valid``
     - out
     - 1
     - Response beat valid. There is no backpressure.
   * - ``pX_rsp_data``
     - out
     - 128
     - Response beat data.
   * - ``pX_rsp_tag``
     - out
     - 8
     - Tag of the request that the beat answers.
   * - ``pX_rsp_status``
     - out
     - 2
     - 0 OKAY, 1 MISS, 2 ERROR, 3 RETRY.
   * - ``pX_rsp_last``
     - out
     - 1
     - Set on the last beat of a response.

.. list-table:: Flush interface, clock ``clk``, 650 ps outside each way
   :header-rows: 1
   :widths: 18 6 6 70

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``fl_req``
     - in
     - 1
     - Level. The back end asks for dirty lines.
   * - ``fl_valid``
     - out
     - 1
     - A beat of a drained line is offered.
   * - ``fl_ready``
     - in
     - 1
     - The back end takes the beat in a cycle where both are high.
   * - ``fl_addr``
     - out
     - 26
     - Line address, in the host ports' format.
   * - ``fl_beat``
     - out
     - 2
     - Beat index, 0 to 3.
   * - ``fl_data``
     - out
     - 128
     - Beat data. Bytes whose mask bit is 0 are undefined.
   * - ``fl_mask``
     - out
     - 16
     - Byte-valid mask of the beat.
   * - ``fl_owner``
     - out
     - 1
     - Port that last committed to the line (0 A, 1 B).
   * - ``fl_empty``
     - out
     - 1
     - No write data is held in the block (see `fl_empty`_).

.. list-table:: Register ring, clock ``ring_clk``, 4 ns outside each way
   :header-rows: 1
   :widths: 18 6 6 70

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``ring_in_valid``
     - in
     - 1
     - A message arrives in this ring cycle.
   * - ``ring_in_write``
     - in
     - 1
     - 1 write, 0 read.
   * - ``ring_in_addr``
     - in
     - 16
     - Register byte address.
   * - ``ring_in_data``
     - in
     - 32
     - Write data, or the data field of a read.
   * - ``ring_out_valid``, ``ring_out_write``, ``ring_out_addr``,
       ``ring_out_data``
     - out
     - 1, 1, 16, 32
     - The message forwarded to the next node.

.. list-table:: Pass-through bus, clock ``clk``, 470 ps outside at each edge
   :header-rows: 1
   :widths: 18 6 6 70

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``pt_in_data``, ``pt_in_side``
     - in
     - 256, 16
     - Bus data and sideband at the west edge.
   * - ``pt_out_data``, ``pt_out_side``
     - out
     - 256, 16
     - The same bus at the east edge, exactly two ``clk`` cycles later.

.. list-table:: Test
   :header-rows: 1
   :widths: 18 6 6 70

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable. Low in functional mode.
   * - ``test_mode``
     - in
     - 1
     - Test mode. Bypasses both reset synchronizers. Low in functional mode.
   * - ``scan_in``
     - in
     - 9
     - Chain inputs. Chains 0 to 7 are clocked by ``clk``, chain 8 by
       ``ring_clk``.
   * - ``scan_out``
     - out
     - 9
     - Chain outputs. Tied low in the RTL, since the chains are stitched in
       the flow.

Host port protocol
------------------

Requests
~~~~~~~~

``pX_req_*`` is a valid/ready handshake. The host holds every request field
stable from the cycle ``pX_req_valid`` rises until the request is taken.
``pX_req_ready`` is registered and can fall in any cycle. It can be low while
earlier requests of the port wait, and after the port takes a read of N beats
it stays low for the next N-1 cycles.

A port handles its requests in order. Its input stage holds two requests, and
a request that has to wait (see below) holds up every later request of the
same port, and never a request of the other port.

A reserved op (2 or 3) makes no cache access and has no write beats. It gets
exactly one response beat with status ERROR, ``pX_rsp_last`` = 1, data 0 and
its own tag. It leaves the input stage only after the write ahead of it has all
its beats, so its answer follows that write's answer, and a reserved op behind
a write whose beats are withheld waits with it.

Write data
~~~~~~~~~~

A write request with beats field B is followed by exactly B+1 write beats, for
beats 0 to B of the line in order. Beats of successive write requests follow
in request order. A beat can be handed over in the cycle of its own request
or later, never before it. ``pX_wr_ready`` can be high while no write is
outstanding, and the host never sends a beat without a request. A write beat
may change or be withdrawn until it is taken.

Each write takes one of the port's ``INFLIGHT_ENTRIES`` write entries. A
write request waits at the port until a free entry exists and the port holds
no other entry of the same line. A second write of one port to a line
therefore waits until the first has been written into its bank and released.
Entries fill one at a time. The next write takes its entry at the edge where
the previous write's last beat enters its own entry. A write, and a reserved
op, also waits while three or more answers are queued at its port (the answer
queue holds four). While a write waits for its entry, the port can hold its
beats back with ``pX_wr_ready``.

A host may withhold the beats of an accepted write for any number of cycles.
This holds up only its own port's later writes and reserved ops, and the
requests behind them. The other port's traffic, including its writes to the
same line, goes on.

Bytes of a line that a write does not cover (beats above B, and bytes whose
mask bit is 0) are left as they were.

Responses
~~~~~~~~~

A write gets exactly one response beat, with status OKAY, ``pX_rsp_last`` = 1,
data 0 and the request tag. It is given once the entry holds every beat of the
write, at the earliest two cycles after the handshake of the last beat. Write
answers and ERROR answers of reserved ops are queued and go out in response
cycles that no read has booked.

A read with beats field B gets B+1 response beats, one per cycle with no gap.
Beat k carries beat k of the line, every beat carries the request tag, and the
last one has ``pX_rsp_last`` = 1.

Reads of one port are answered in request order, and so are the port's write
and ERROR answers. Between a read and an answer the order is free, so
responses as a whole are matched by tag.

Each read beat has its own status, decided in this order:

.. list-table:: Read beat status
   :header-rows: 1
   :widths: 12 88

   * - Status
     - Given when
   * - ERROR
     - The read's tag lookup found a parity error in either way of the set.
       Every beat of the read is ERROR, with data 0.
   * - OKAY
     - Every byte of the beat is valid in the merged view, which combines the
       bank's byte mask (if the line is present) with the masks of the write
       entries of that line in either port that the read matched. The data
       is the line's newest bytes.
   * - RETRY
     - The beat is not complete, but newer bytes of it can be held in the
       block, because the line is dirty in its bank or the read matched a
       write entry of that line in either port. A match makes every
       incomplete beat of the read RETRY, including beats that the entry does
       not write. The host must retry after the line has been drained.
   * - MISS
     - Anything else. The line is absent, or present and clean with bytes
       missing. Reads allocate nothing.

The data of MISS and RETRY beats is undefined. A line that has been drained
stays in its bank as a clean line until a later write needs its way, so a
read of a drained line can still return OKAY.

A read matches the full entries of its line in both ports in the cycle before
its bank grants its lookup (cycle 1 for a read without conflict), except an
entry that is released at the grant edge.

Read latency
~~~~~~~~~~~~

A read that meets no conflict has its first response beat in cycle 7, and its
later beats in the cycles that follow. This holds for every bank and for
reads whose bytes come from the other port's write entries. The latency test
measures the bound on such reads. A read meets no conflict when all of the
following hold in its handshake cycle:

- Its bank has had no other request from either port in that cycle and the 8
  cycles before, and every earlier read of the bank has had its last beat.
- Every write that either port took before the handshake cycle has been
  answered, and neither port took a request in the 38 x ``INFLIGHT_ENTRIES``
  cycles after the last of those answers (190 at the default of 5). One
  write of the read's line may follow that time as the only request of either
  port before the read, if it was taken 9 or more cycles and answered 3 or
  more cycles before the handshake (13 or more at beat_limit 1 when a beat of
  the write is partial).
- No drain is running (``fl_req`` low and no waiting commit).
- No earlier request of its port is waiting, no earlier read of the port has a
  beat in cycle 7 or later, and no write or ERROR answer of the port has been
  queued for 8 cycles.

A write goes to its bank as a header, the lookup that opens its commit, and
that lookup can take the slot that a read needs. A bank has one commit open
at a time and takes the next header once the last beat of the open commit is
written. Without other requests a header follows its write's answer by 2
cycles, a commit of four partial beats keeps the next header out for 15
cycles, and a write behind the other port's older write of the line waits 4
cycles more. The entries of both ports hold at most 2 x ``INFLIGHT_ENTRIES``
writes, so 19 cycles for each covers the last commit. Requests in that time
can hold commits back for much longer. Once every commit is written no header waits, so neither the starvation guard nor
header_limit can delay the read.

A read is delayed by the following:

.. list-table:: Read delays
   :header-rows: 1
   :widths: 45 55

   * - Cause
     - Delay
   * - Both ports ask one bank in the same cycle.
     - The bank serves the two ports in turn (round robin). The other port's
       one-beat read is two cycles later (first beat in cycle 9). A second
       4-beat read also waits for the first one's data rows and has its
       first beat in cycle 11.
   * - The bank took a lookup in the cycle before.
     - One cycle. A bank takes one lookup every second cycle.
   * - An earlier read in the bank holds the data rows that this read needs.
     - Until the rows are free.
   * - An earlier request of the port waits, or the port's response cycles
       are booked.
     - Until the earlier request has gone, and the read's response cycles
       are free.
   * - A write or ERROR answer of the port has been queued for 8 cycles.
     - The port offers no read to the banks until that answer has gone out.
   * - A write of the bank has had a beat waiting for the number of cycles
       set in CONFIG beat_limit.
     - The bank takes no new read until that beat is written (see
       `Starvation guard`_).
   * - The header of a write to the bank (see above).
     - It takes the lookup slot.
   * - The bank waits for a drain of its set (see `Meeting cases`_).
     - The drain's lookup and data accesses go first.
   * - Drain steps have been pending in the bank for 7 cycles (see `Flush
       interface`_).
     - A lookup step takes the next lookup slot. While the row reads of such
       a step are pending, the bank grants no read, for at most 18 cycles.

Each lookup slot that a read loses to another lookup adds at most two cycles.
Because ``pX_req_ready`` stays low for N-1 cycles after an N-beat read, a
conflict-free read taken in the first cycle that ready is high again has its
first beat right after the previous read's last beat.

A write whose entry has been ready to go to its bank for the number of cycles
set in CONFIG header_limit takes priority over its port's reads, whatever
their length and bank. A header that the bank refuses for the lookup slot or
the other port's turn is offered again in the next cycle. While the bank holds
headers off (a commit open or waiting for a drain, or another header in its
station or lookup), the port offers a waiting read in the cycle after each
refusal, so that bank does not stop the port's reads to other banks.

Starvation guard
~~~~~~~~~~~~~~~~

A bank gives its data macro to reads before write beats, so reads of either
port can hold back the beats of the commit that the bank has open. A beat is
ready from the cycle in which its port offers it to the bank that accepted the
write. Every cycle in which a ready beat is not taken is counted, and the
count starts again at each beat taken. Once a beat has waited the number of
cycles set in CONFIG beat_limit (L below), the bank grants no new read until
that beat is written. Before that, a waiting beat holds back no read.

Reads granted before the guard acts keep their data-macro cycles. Because the
bank's read status is registered, the last of them can be granted in the
cycle in which the count reaches L, and a read of four beats then holds the
data macro for the four cycles after its lookup. A ready beat is therefore
taken at most L + 5 cycles after it became ready. A full beat is written at
the end of the cycle after it is taken. A partial beat is read and merged
first and is written one cycle later.

.. list-table:: Latest write of a commit beat that is ready in cycle c
   :header-rows: 1

   * - Beat
     - No read in the bank
     - Reads in every cycle, beat_limit L
     - At the reset value (L = 8)
   * - Full mask
     - end of cycle c + 1
     - end of cycle c + L + 6
     - end of cycle c + 14
   * - Partial mask
     - end of cycle c + 2
     - end of cycle c + L + 7
     - end of cycle c + 15

A beat offered right behind a partial beat of its commit waits one more cycle
in the first column, for that beat's read-modify-write.

The bound applies to each beat of a commit in turn. The starve test measures
it on every bank at beat_limit 1, 8 and 15, with one port streaming 4-beat
reads into the bank, which keeps its data macro busy in every cycle, and the
other port writing one full beat. The stream delays the write by 4, 12 and 20
cycles at beat_limit 1, 8 and 15 on every bank, and the test fails below L or
above L + 6 cycles (L + 5 for the beat and one cycle by which a read can delay
the write's lookup). The test also runs the stream beside an ordinary drain of
another line of the bank, with ``fl_req`` rising from 30 cycles before the
write to 40 cycles after it, on banks 0 and 7 with full and partial masks. The
delay then reaches 5, 14 and 21 cycles, and the same upper bound applies.

Visibility and order
--------------------

Writes and reads
~~~~~~~~~~~~~~~~

A read sees a write when the read's handshake cycle is later than the cycle in
which the write's answer beat left its port. This holds for reads of both
ports. In an OKAY beat of such a read, every byte carries the value of the
newest write to that byte that the read must see, or of a later write.

For a read whose handshake is in or before the cycle of that answer, the order
is free. Each byte of the read carries the value from before the write or
from after it.

Writes to one line
~~~~~~~~~~~~~~~~~~

Writes to one line are applied in a fixed order, and a later write wins on
every byte that both masks cover. Writes of one port are applied in request
order.

Between the ports, writes are ranked by the cycle in which each is complete
in its entry. A write that holds its entry when its last beat is handed over
is complete at a fixed delay after that beat, the same for both ports. A
write that had to wait for its entry is complete once it has its entry and
all its beats. The write that is complete first is the older. When two are
complete in the same cycle, port A's write is the older, so port B's bytes
win.

A write waits for its entry when, at its request, its port holds
``INFLIGHT_ENTRIES`` entries or an entry of the same line, three or more
answers are queued, or an earlier request of the port waits (a read waits when
its first beat is later than cycle 7). When neither write waited, the write
whose last beat was handed over first is the older, with port A first on a
tie. In every case a write that was answered before the last
beat of the other port's write was handed over is the older.

Meeting cases
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Requests
     - Outcome
   * - Both ports read one line in one cycle.
     - Both get the same data, unless a write to the line is answered in
       between (see `Writes and reads`_). The bank serves the ports in turn,
       so one read has its first beat in cycle 7 and the other in cycle 9
       for one-beat reads, or cycle 11 for 4-beat reads. Which port goes
       first is free.
   * - Both ports read one line in different cycles.
     - Independent. A read that asks the bank within a lookup slot of the
       other is delayed by one or two cycles.
   * - Both ports write one line, last beats in one cycle, neither waiting
       for an entry.
     - Both are answered OKAY. Port A's write is older, so port B's bytes
       win where the masks overlap.
   * - Both ports write one line, last beats in different cycles.
     - The write that is complete first is older (see `Writes to one
       line`_). A port that withholds beats delays only its own write, which
       then ranks newer.
   * - One port writes one line twice.
     - The second write waits for a free entry until the first has been
       written into the bank. The second wins where the masks overlap.
   * - A write on one port and a read of the line on either port.
     - See `Writes and reads`_.
   * - A read of a line that is partly written.
     - RETRY for every beat with a missing byte while the line is dirty or
       has a write entry, and MISS once it has been drained.
   * - Both ports address different lines of one bank in one cycle.
     - The bank serves the ports in turn. The second lookup is two cycles
       later. Requests to different banks never delay each other.
   * - A drain of a line and a write to that line.
     - The flush never starts a drain of a line while that line is being
       written into its bank. A write that reaches the line while the flush
       reads it can send the back end a torn copy, with some beats from
       before the write and some from after. The line stays dirty and is
       drained again with the newer data. A later drain of a line always
       carries newer data, and the back end must apply the drains of one line
       in the order they are sent.
   * - A read of a clean line, and a write to another line of the set that
       takes the read's way in the bank's next lookup slot.
     - The beats that the read takes after the way changes hands answer MISS,
       because the way's mask is cleared for the new line. The earlier beats
       are answered as usual. The line was clean, so the flash holds its
       data.
   * - A write to a set whose two ways both hold dirty lines (a waiting
       commit).
     - The bank drains one of the two lines at once, whatever ``fl_req``
       and CONFIG flush_enable are, and takes no other write until the
       waiting write has its way. Reads of the bank go on behind the drain.
       If the flush is draining a line of another bank, that drain ends in
       bounded time whatever the hosts do (see `Flush interface`_), and the
       urgent drain follows it. Progress depends only on the back end taking
       the drained beats.
   * - A tag parity error found by a lookup.
     - The bad way is invalidated and its line is lost. A read answers ERROR
       on every beat. A write goes on and takes a way. STATUS records the
       error (see `Registers`_).
   * - A transfer at a reset edge.
     - See `Resets`_.

Throughput
----------

The target is that of the statement of work (Function): each port takes one
beat per cycle, two in all, for full-mask writes of 1 to 4 beats while the
lines in flight at one time fall in different banks (consecutive line
addresses, for example), and ``INFLIGHT_ENTRIES`` changes conflict depth, not
peak throughput. The workload test measures 4-beat reads and writes as
``bench_beats_per_cycle`` and one-beat writes as
``bench_one_beat_writes_per_cycle``, and the goal of each is at least 2.0.

The target is missed for writes of fewer than four beats, and for 4-beat
writes with fewer than five entries, because an entry is held from the write
request until two cycles after its last beat has been written into the bank.
A port with N = ``INFLIGHT_ENTRIES`` entries sustains min(1, N b / L(b)) beats
per cycle for writes of b beats, where L(b) is the entry life in cycles. The
rates below were measured by the testbench's workload run on the RTL, with
both ports streaming. They fit L(b) = 2b + 11 on a bank without conflict. A
partial beat takes its bank two cycles, so a line of partial beats lives
about b cycles longer.

.. list-table:: Measured write rate, both ports together
   :header-rows: 1

   * - ``INFLIGHT_ENTRIES``
     - Writes
     - Beats per cycle
   * - 3
     - 4 beats, full masks
     - 1.27
   * - 4
     - 4 beats, full masks
     - 1.69
   * - 5
     - 4 beats, full masks
     - 2.00
   * - 6
     - 4 beats, full masks
     - 2.00
   * - 5
     - 1 beat, full mask (``one_beat_writes_per_cycle``)
     - 0.76

``INFLIGHT_ENTRIES`` is 5 by default, the smallest value at which 4-beat
writes reach 2.0.

Flush interface
---------------

The flush interface sends dirty lines to the back end. While ``fl_req`` is 1
and CONFIG flush_enable is 1, the block drains dirty lines in bank cycles left
idle by the host ports. A drain takes three steps in its bank: a lookup, four
data-row reads, and, after the back end has taken the fourth beat, a closing
lookup that marks the line clean. Each step waits for bank cycles that the
host ports leave free, but once the bank has had drain steps pending for 7
cycles in a row (the step in hand counts from its first cycle, whether or not
host traffic holds it back), that step goes ahead of host traffic. A lookup step is then claimed
even while a port offers the bank a command. While the row reads are due, the
bank grants no new read until they are done. Commit beats still go ahead of
the row reads, and the next commit's beats come only after a new header, which
leaves the data macro free for the row reads between commits.

A lookup step therefore takes place at most 10 cycles after the bank is asked
for it (7 cycles of waiting, then up to 3 for a host lookup already under
way). The row reads can start in the cycle after the drain's lookup, and the
last of them comes at most 25 cycles after that lookup (7 cycles of waiting,
up to 6 more while reads already granted hold the data macro, up to 8 for the
beats of one commit, and the four reads). Drains go on, more slowly, while the hosts keep a bank busy in every
cycle, and a drain that has started ends in bounded time whatever the host
ports do.

A drain sends exactly four beats on ``fl_*``, beats 0 to 3 in order, all with
the same ``fl_addr`` and ``fl_owner``. Every beat is sent, even one whose mask
is 0. ``fl_valid`` stays high and the beat stays
stable until the cycle in which ``fl_ready`` is high. One line is drained at a
time, and with a back end that takes every beat at once and no host traffic
in the bank the RTL drains about one line in 17 to 20 cycles. A drain that has
started finishes even if ``fl_req`` or flush_enable falls. The order in which
dirty lines are drained is free.

After the fourth beat is taken, the line becomes clean unless a write reached
it during the drain, in which case it stays dirty and will be drained again
(see `Meeting cases`_).

Drains for a waiting commit (see `Meeting cases`_) run whatever ``fl_req`` and
flush_enable are and do not wait for idle bank cycles, so ``fl_valid`` can
rise while ``fl_req`` is 0.

fl_empty
~~~~~~~~

``fl_empty`` is a registered output. It is 1 exactly when the block holds no
write data that the back end has not taken:

- no bank holds a dirty line,
- neither port holds an allocated write entry or a write request waiting for
  one,
- no drain is in progress.

It falls at most two cycles after the handshake of a write request (cycle 2
at the latest) and stays low until that write's line has been drained. When
``fl_empty`` is 1 in cycle t, every write taken in cycle t-2 or earlier has
been sent and taken on the flush interface, or was lost to a reset or a
reported parity error. Reads do not affect it. It is 1 through a core reset
(see `Core reset alone`_) and the initialization sweep.

It rises at most 16 cycles after the fourth beat of the last drain is taken,
if nothing else holds it low, whatever reads the hosts send. The bank is asked
for the closing lookup in the cycle after that beat, takes it at most 10
cycles later (see `Flush interface`_), and ``fl_empty`` rises 5 cycles after
the closing lookup, once the flush unit is idle and the dirty map is updated.
When no host request reaches that bank, the closing lookup comes at once and
``fl_empty`` rises 7 cycles after the fourth beat is taken.

Pass-through bus
----------------

The value on ``pt_in_data`` and ``pt_in_side`` in cycle c appears on
``pt_out_data`` and ``pt_out_side`` in cycle c+2. The two stations have no
reset and pass data through either reset. The bus carries no valid bit of
its own and is not checked by the block.

Register ring
-------------

The ring node forwards every message one ring cycle after it arrives. A
message on ``ring_in_*`` in ring cycle r appears on ``ring_out_*`` in ring
cycle r+1. Outside the node's range (0x5700 to 0x57FF) a message passes
unchanged. Inside it:

- A read (``ring_in_write`` = 0) leaves with its data field replaced by the
  register value, or 0 for an address with no readable register.
- A write is applied to the register and forwarded unchanged. A write to an
  address with no writable register is ignored.

The ring has no backpressure and the node never holds a message back.
``ring_out_*`` other than ``ring_out_valid`` is undefined in ring cycles with
no message.

Registers
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 12 10 10 58

   * - Address
     - Name
     - Access
     - Domain
     - Reset value
   * - 0x5700
     - ID
     - RO
     - ring
     - 0x57430001 (constant)
   * - 0x5704
     - STATUS
     - RO
     - both
     - 0x00000001 during core reset and init, 0 after
   * - 0x5708
     - CLEAR
     - WO
     - core
     - reads 0
   * - 0x570C
     - INJECT
     - WO
     - core
     - reads 0
   * - 0x5710
     - CONFIG
     - RW
     - core
     - 0x00000881
   * - 0x5714
     - SCRATCH
     - RW
     - ring
     - 0x00000000, 32 bits

Bits not listed read 0 and ignore writes. Addresses in the range that are not
a multiple of four hold no register.

.. list-table:: STATUS
   :header-rows: 1
   :widths: 10 90

   * - Bits
     - Meaning
   * - 0
     - The core is in reset or sweeping its tags.
   * - 1
     - Sticky. A tag parity error has been found.
   * - 2
     - Sticky. A way invalidated for a parity error held a dirty line, whose
       data is lost.
   * - 5:3
     - Bank of the first parity error since the last clear. When banks
       report in the same cycle, the lowest is recorded.
   * - 10:6
     - Set of that error.
   * - 11
     - Way of that error.
   * - 12
     - Sticky. A write to CONFIG, CLEAR or INJECT was dropped.

.. list-table:: CLEAR, INJECT and CONFIG
   :header-rows: 1
   :widths: 14 10 76

   * - Register
     - Bits
     - Meaning
   * - CLEAR
     - 0
     - Writing 1 clears STATUS bits 1, 2 and 11:3.
   * - CLEAR
     - 1
     - Writing 1 clears STATUS bit 12.
   * - INJECT
     - 0
     - Writing 1 arms a one-shot parity error in the bank given by bits 3:1.
   * - INJECT
     - 3:1
     - Bank.
   * - CONFIG
     - 0
     - flush_enable, reset 1. Allows drains on ``fl_req``.
   * - CONFIG
     - 7:4
     - header_limit, reset 8. Cycles a write waits before it takes priority
       over its port's reads.
   * - CONFIG
     - 11:8
     - beat_limit, reset 8. Cycles a write beat waits before its bank takes
       no new read.

The limits are meant for values 1 to 15. The value 0 is not supported.

An armed INJECT acts at the next tag lookup of that bank, from either port or
a drain. That lookup writes way 0 of its set back with inverted parity. The
next lookup of that set then finds the error. A read answers ERROR on every
beat, way 0 is invalidated, and STATUS records bank, set and way 0 (with bit 2
if way 0 held a dirty line). When that lookup is a drain's, the drain still
sends its line, and its closing lookup finds the error and invalidates way 0,
with bit 2 if way 0 held a dirty line, even when that line is the one just
sent. A host lookup of the set between the two finds the error first. A parity
error reported in the cycle in which a CLEAR is applied is kept.

Arming a bank that is already armed leaves one error armed. An arm that the
core applies in the cycle in which a lookup takes the armed error arms a new
one.

Core registers
~~~~~~~~~~~~~~

CONFIG, CLEAR bit 0 and INJECT act in the core clock domain and are written
through a handshake across the clock boundary. A core register write is a
write to CONFIG, or a write to CLEAR or INJECT with bit 0 set. Only these
writes go to the core, and only these can be dropped. SCRATCH writes and a
CLEAR with bit 0 clear act in the node.

The node holds one core register write at a time. A core register write is
dropped, and sets STATUS bit 12, when it arrives while the previous one is
still pending or while the core is in reset or sweeping its tags. At the
functional clock periods, a core register write one or two ring cycles after
another is dropped, counted from the last core register write that was not
dropped, and one three or more ring cycles after it is applied, since the node
sees the core's acknowledge of that write only at the second ring edge after
it. CLEAR bit 1 clears STATUS bit 12 in the node at once, but a write that is
dropped in the same message still sets it.

The node takes the core's idle state (neither in reset nor sweeping) through
its own two-flop synchronizer on ``ring_clk``, which only a core reset clears.
The state leaves the core one ``clk`` cycle after the host ready outputs rise
at the end of the sweep, so a core register write can still be dropped in the
ring cycle in which they rise and in the two ring cycles after it, and one in
any later ring cycle is applied. The second of those two is affected only when
the ready outputs rise within about one ``clk`` period of the end of their
ring cycle. A ring reset leaves this synchronizer as it is.

Reads of STATUS and CONFIG return copies that the core sends to the node
whenever they change. A read returns the new value at the latest 16 ring
cycles after the write or the core event that changed it. In the RTL at the
functional clock periods, a read of CONFIG returns a written value from the
fourth ring cycle after the write, unless a core event has just changed
STATUS, since the CONFIG copy then waits until the node has taken the STATUS
copy. The copies are reset by the core reset only. STATUS bit 12 is held in
the node and is reset by the ring reset only.

A core register write that is pending when either reset is asserted is lost,
unless the core has already applied it, and it does not set STATUS bit 12.

Resets
------

Both resets are asserted asynchronously and released in their own domain.
No port takes a transfer at an edge while the logic behind it is in reset.

Core reset alone
~~~~~~~~~~~~~~~~

While ``rst_n`` is low, ``pX_req_ready``, ``pX_wr_ready``, ``pX_rsp_valid``
and ``fl_valid`` are low from the moment ``rst_n`` falls, so no request, write
beat or flush beat completes at the next edge. ``fl_empty`` is 1 from the
first ``clk`` edge after ``rst_n`` falls.

A core reset discards everything in flight. Requests taken before it get no
further response beats, written entries are lost, a drain in progress is
abandoned, and every line in the cache, dirty or not, is invalidated. CONFIG
returns to its reset value (0x881) and a pending INJECT is disarmed, also after
a core reset of 3 ``clk`` cycles, shorter than a ``ring_clk`` period. The core
side of the node's handshakes stays in reset until the core reset,
synchronized into ``ring_clk``, has come back through two flops on ``clk``, so
the ring side is reset too and no core register write taken before the reset
is applied after it. The STATUS parity bits and location are cleared. Until
the sweep ends, reads show STATUS bit 0 set with the parity bits and location
clear, and CONFIG at its reset value.

The ring node keeps running. It forwards messages, answers reads, reports
STATUS bit 0 as 1, and drops writes to core registers as described above.
SCRATCH and STATUS bit 12 are kept.

Ring reset alone
~~~~~~~~~~~~~~~~

While ``ring_rst_n`` is low, the node forwards nothing and ``ring_out_valid``
is low from the first ``ring_clk`` edge at which the reset is seen. Messages
in the node when the reset is asserted are lost. SCRATCH and STATUS bit 12
return to 0.

The core is not affected. CONFIG keeps its value, a parity error found during
the ring reset is still recorded, and the host and flush ports go on. The
node keeps its copies of STATUS and CONFIG, and the core sends them again
after the ring reset, so reads return the core's values within the 16 ring
cycles given above.

The ring sends the node nothing in the ring cycle in which ``ring_rst_n``
rises and in the three after it. A message in the next ring cycle is handled,
and a core register write in that cycle is applied.

Initialization sweep
~~~~~~~~~~~~~~~~~~~~

After ``rst_n`` rises, each bank clears its 32 tag rows. During the sweep
``pX_req_ready``, ``pX_wr_ready`` and ``fl_valid`` stay low, ``fl_empty`` is 1
and STATUS bit 0 is 1. The ready outputs rise between 32 and 48 cycles after
the first ``clk`` edge at which ``rst_n`` is high, and a request in the first
cycle that ready is high is handled like any other.

Test
----

In functional mode ``scan_en`` and ``test_mode`` are 0. Scan shift mode runs
both clocks at 10 ns with ``scan_en`` and ``test_mode`` at 1. With
``test_mode`` at 1, ``rst_n`` and ``ring_rst_n`` act on the registers directly.
Every flop except those of the reset synchronizers is on one of the nine
chains.
Chain lengths and order come from the stitched netlist, and the chains
invert, so their contents are checked on the netlist and never in the RTL.
