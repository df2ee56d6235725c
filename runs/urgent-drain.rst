One urgent drain for a waiting commit
=====================================

When a write header found both ways of its set dirty (a waiting commit), the
bank drained one of the two lines for it, and the flush unit then drained the
set's other dirty line as well, ahead of the commit's retry. This happened
with ``fl_req`` low and CONFIG flush_enable 0 too, where the interface
(Meeting cases, Flush interface) allows only the one drain that the waiting
commit needs. The defect was in every RTL release up to 1.3 and in the RTL
of the header priority mend (84683bf). It was mended in commit cd5fe9e.

Defect
------

It was first seen in the trace of the starve test's ``header_yield`` case
(runs/header-priority.rst). The cycle numbers below come from a copy of the
bench with a trace monitor on bank and flush signals, built outside the tree
with the sign-off tool's Verilator command line (one seed, seed 1). That copy
and its extra runs are not committed.

First ``header_yield`` case, header_limit 1, CONFIG 0x811, ``fl_req`` low
throughout, bank 1 set 17 (copy's cycle numbers, 100 cycles later than the
committed bench's):

.. list-table::
   :header-rows: 1

   * - cycle
     - event
   * - 153494
     - port B's header finds both ways dirty and waits
   * - 153499
     - urgent drain's lookup of way 0
   * - 153615 to 153618
     - its four beats taken (the test holds ``fl_ready`` low until then)
   * - 153621
     - its closing lookup, way 0 clean
   * - 153625
     - a second drain's lookup, of way 1
   * - 153627
     - the commit's retry is placed in way 0
   * - 153631 to 153634
     - the second line's four beats taken

A run that fills two ways of a set and writes a third line gave two drains
on the old RTL and one on the mended RTL for each of ``fl_req`` 0 and 1,
flush_enable 0 and 1, and a back end that takes every beat or holds the
first drain 40 cycles. The commit was placed 6 cycles after the closing
lookup with the extra drain and 4 without it.

In the cycle in which the first drain's clean is acknowledged, ``wcu_flush``
picks again while the bank's ``urgent_valid`` is still high, because the
bank clears its waiting state only at the retry's lookup. The line map it
loads then is the dirty map minus the line being cleaned, so the set's other
way still shows dirty, and the urgent pick needed only one dirty way::

    assign urgent_dirty = urgent_way0_dirty | urgent_way1_dirty;

The drain's request then took the lookup slot ahead of the retry, since an
urgent drain goes first in the bank's slot order (doc/plan.rst, Reads).

Cost
----

Each waiting commit sent one line to the flash that nobody asked for, and
the commit was placed one lookup slot (2 cycles) later. In the random test
(seed 1) 29 of 41 waiting commits had two drains of their set, and the run
drained 139 lines against 127 on the mended RTL. Where a host kept rewriting
the set, the extra drain could take a line that was being written, which
then stayed dirty and was drained again. A waiting commit of another bank
queued behind the extra drain was placed 14 cycles later in a run with two
banks waiting. No data was lost, and no run showed more than one extra drain
for a waiting commit.

Mend
----

An urgent pick now drains only while both ways of the set are dirty::

    assign urgent_dirty = urgent_way0_dirty & urgent_way1_dirty;
    assign urgent_index = {urgent_line_set, 1'b0};

The pick in the clean cycle then finds one dirty way and returns to idle,
and the retry takes the next lookup slot. While the bank's waiting flag
stays high for those two or three cycles the flush unit passes between idle
and pick without a drain, and ordinary drains wait. With both ways dirty
whenever the pick drains, it always takes way 0, so the way select became a
constant. doc/plan.rst (Drains) says what the unit does now. Two smaller
changes were tried on the copy and did not remove the second drain: masking
the bank's ``urgent_valid`` with the retry's free way (the flush unit had
already picked), and putting the retry ahead of the urgent drain in the slot
order (the second drain followed the commit).

Tests
-----

The bench counts drains at the pins (commits a6c0082 and 27bc2f5). With
``fl_req`` low every drain belongs to a waiting commit, so a count waits
until the hosts are idle and ``fl_*`` has offered no beat for 60 cycles. The
interface (Flush interface) bounds the last drain's steps to about 46 cycles:
its closing lookup at most 11 cycles after the fourth beat, a lookup step at
most 10 cycles after it is asked for, and the row reads at most 25 cycles
after the lookup.

- Starve, ``header_yield``: each of the 60 cases must drain exactly one line
  for its waiting commit.
- Flush, the urgent drain with ``fl_req`` low: two lines go into an empty
  set, a third line waits for them, and that line is written again. Exactly
  one line must be drained.

Both were run through Verilator builds with the sign-off tool's command line
on the RTL before the mend (3de8bdc) and failed::

    FAIL starve cycle 153639: header_limit 1, 1-beat reads of bank 4 beside a held header to bank 1: 2 lines drained with fl_req low for the waiting commit of line 0003a89 (lines 0003889 and 0003989 drained 1 and 1 times), expected exactly one
    FAIL starve cycle 171441: header yield: 60 of 60 cases failed
    FAIL flush cycle 990: 2 lines drained with fl_req low for a commit waiting on a set of dirty ways, expected one

The other ten runs pass on that RTL, so only these two checks catch the
defect. On the mended RTL ``signoff run --only lock,design,bench`` passed 16
of 16, 6.0 s of simulation against the 40 s allowed, and every bench figure
equals release 1.3's in ``runs/signoff.csv``. Starve grew from 170,430 to
174,001 cycles.

Starve's section in which port B keeps rewriting the dirty ways of set 11
marked line 36 strict, so that the reference model held it resident to the
end (commit aeae37c takes the mark out). Port B's rewrites of lines 34 and 35
reach the bank after line 36's commit and can meet two dirty ways again, line
36 and the older line. The interface lets the bank drain either one, and a
drained line stays only until a later write needs its way. The RTL before the
mend never showed this because it drained both lines and left a clean way.
With the mend line 36 was drained complete and then evicted, and port A's
two-beat rewrite took a fresh way, so the final drain had only beats 0 and 1.
Without the mark the model still checks that every byte drained as valid is
the newest write of it.

Not covered: the 60-cycle wait is a margin, so a drain that started later
than that would not be counted. The flush test's step with a waiting commit
in every bank does not count drains. The model does not check that the
bytes of an evicted line reached the back end before its way was reused; it
judges only the last drain of a line. Mutants and coverage ran only in the
CI rehearsal listed in the README.

Layout
------

The mend changes the RTL, so it needs a new layout. Release 1.4 is the
layout of 84683bf's RTL and still drains the second line. Release 1.5 is
the layout of the mended RTL (runs/release.rst, Release 1.5): its whole
sign-off run, with the bench, gate-level simulation, coverage and mutants
on this RTL, ends SIGNOFF OPEN on the specification's throughput goal
alone. ``make signoff`` at ce4c06b had failed on clock-pin slew first
(runs/clock-slew.rst).
