Design review
=============

The plan was reviewed against the statement of work before design work began.
Each finding below is a failing case worked through the plan, with the fix
that the plan and this specification now carry and the test or run that
covers it. Bench runs are named by their ``+test`` argument. The two Murphi
models run with ``make model`` (``model/wcu_messages.m`` for the messages
between ports, tracker, bank and flush, ``model/wcu_pipeline.m`` for the bank
pipeline), and ``make model-mutants`` shows that each rule they check is
needed.

Findings of the plan's review
-----------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 33 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A waits on a full set, B writes the same line and is ranked newer,
       then A writes the line again and merges into its older entry, so A's
       last answered write is lost.
     - serious
     - A port never merges writes. A second write of one port to a line
       waits until the first entry is released and takes a new entry,
       ranked when it is full.
     - ``sameline``, ``starve``, ``make model`` (messages)
   * - R2
     - Both ports write one line in one cycle, the command lane grants A's
       header while B's beat takes the bank's only data station, and the bank
       stops or overwrites newer data.
     - serious
     - The bank selects the data lane and takes beats only for the header it
       has accepted. A header is offered only when no older full entry of its
       line exists in the other port.
     - ``make model`` (pipeline), ``sameline``
   * - R3
     - Two 4-beat reads to one bank, one lookup slot apart, ask the 1RW data
       macro for two rows at edges 7 and 8.
     - serious
     - Each bank reserves its data macro. A read is granted only if its rows
       are free, and writes, read-modify-writes and drains use unreserved
       edges.
     - ``make model`` (pipeline), ``latency``, ``random``
   * - R4
     - A slow write's late beats land in a line that the flush has drained
       and marked clean meanwhile, so the next allocation discards them.
     - serious
     - The flush never marks or reads the line of a bank's open commit, and
       a commit to a line being drained keeps it dirty.
     - ``make model`` (messages), ``flush``
   * - R5
     - Reads that lose a lookup slot or queue behind another read's beats
       show first beats in cycle 9 or 11, above the 7-cycle goal.
     - moderate
     - The bound is measured on conflict-free reads, the specification states
       the delays, and ``pX_req_ready`` stays low while a new read's
       response cycles are booked.
     - ``latency``
   * - R6
     - One-beat writes need seven entries for one beat per cycle, and two
       entries give only 0.8 beats per cycle even on 4-beat lines.
     - serious
     - None. An entry is held until its line has been written into the
       bank, so the statement of work's target of one beat per cycle on each
       port is met by 4-beat writes and missed by shorter ones. The miss is
       listed in ``signoff/pending`` (goal
       ``bench_one_beat_writes_per_cycle``). ``INFLIGHT_ENTRIES`` is 5, the
       smallest value at which 4-beat writes reach 2.0 beats per cycle.
     - ``workload`` (``beats_per_cycle``, ``one_beat_writes_per_cycle``)
   * - R7
     - A ring reset alone after an odd number of register writes leaves the
       toggles unequal, and the core applies a stale write (and the mirror
       case for a core reset).
     - serious
     - Each side of a crossing is reset by both domains' resets, and the node
       drops core register writes while the core is in reset or init.
     - ``ring_reset``, ``core_reset``, ``ring``
   * - R8
     - A commit waits for its set to drain while the other port keeps the
       bank busy, so the drain never runs and the waiting port stops.
     - serious
     - The drain for a waiting commit goes ahead of host accesses, and no
       other commit enters that bank until the waiting one has its way.
     - ``starve``, ``make model`` (messages)
   * - R9
     - A flipped tag bit in a dirty way makes a commit retry forever or sends
       the data to a wrong flash address.
     - serious
     - Parity is checked at every write-back. A bad way is invalidated,
       never matched or drained, and reported in STATUS with its lost dirty
       data. The access goes on.
     - ``errors``
   * - R10
     - Registered ready and valid outputs fall one edge after the reset, so a
       transfer completes into logic in reset, and the ring node misses two
       messages after its reset.
     - moderate
     - Ready and valid outputs are gated by the synchronized reset, the ring
       stays quiet for three ring cycles after its reset, and a core reset
       abandons a drain.
     - ``core_reset``, ``ring_reset``
   * - R11
     - 30 um channels for eight controllers give a 407 um macro row in a
       275 um outline.
     - moderate
     - Eight channels of (275 - 8 x 16.72 - 4 x 8.36) / 8 = 13.5 um, derived
       from the outline by the floorplan script.
     - ``scripts/check_floorplan.tcl``, placement density
   * - R12
     - An 8:1 return select at each port brings about 1,730 bits through the
       centre against about 1,750 usable tracks.
     - serious
     - Each half preselects its banks' return data for each port and one
       entry beat crosses for forwarding, about 1,000 bits in all.
     - global route congestion and overflow. The first trial route left
       8,392 overflows, almost all on M6 across the macro row at the centre
       (runs, first clock tree and global route). Most of the M6 shortage
       over the macros came from the power grid's via stacks, not from the
       return traffic (runs, congestion across the macro row). With two cut
       rows a stack over the data macros, the closure run's global route
       ends with no overflow after 11 congestion iterations (runs, closure
       run), which settles the case at global route. The trunk run's route
       of the same placement also ends with no overflow, and its detailed
       route with no marker (runs, trunk run).
   * - R13
     - A data macro's current through 42 um of M5 drops 29 mV alone, above
       the 21 mV budget.
     - serious
     - M5 straps over each macro are tied to M8 by via stacks, and each bump
       is modelled as a 16 um pad.
     - ``signoff`` ir: 1.59% on VDD and 1.76% on VSS in the closure run,
       passed again in the trunk run (runs, closure run and trunk run)

Second review
-------------

A second review found five more cases. They are listed below with the fixes
that this specification now carries.

.. list-table::
   :header-rows: 1
   :widths: 5 40 35 20

   * - Case
     - Failing case
     - Fix in the specification
     - Covered by
   * - 1
     - A read matches a write entry that is written into its bank and freed
       before the read merges. The entry is then reused for another line,
       and the read merges that line's bytes.
     - A read's match bit to an entry is cleared when the entry is freed, at
       the free edge in the own port and one edge later in the other. The
       compare and the merge cover the edges around the free (M2 and M3
       below).
     - ``starve`` (entry reuse sweep), ``sameline``, ``random``,
       ``make model`` (pipeline)
   * - 2
     - One port keeps its bank's data macro reserved with back-to-back
       reads, so the other port's commit never finds a free edge and its
       writes stop.
     - When a commit beat has waited CONFIG beat_limit cycles, the bank
       grants no new read until that beat is written.
     - ``starve``
   * - 3
     - A host that withholds its write beats leaves a partly filled entry
       that blocks the other port's writes to the line, so one host stops
       the other.
     - An entry is ranked and offered to its bank only when full, and a port
       never merges writes into an entry.
     - ``sameline``
   * - 4
     - A read of a dirty line whose beat has bytes missing returns MISS, so
       the host reads flash and loses the newer bytes held in the cache.
     - Such a beat returns RETRY while the line is dirty or has a write
       entry.
     - ``partial``
   * - 5
     - ``fl_empty`` is high while answered writes sit in the ports' entries
       or wait for one, so the back end stops too early.
     - ``fl_empty`` also requires that no entry is allocated and no write
       request waits in either port. It falls at most two cycles after a
       write request.
     - ``flush``

Pipeline model findings
-----------------------

The pipeline model found three more cases once the bank and ports were
followed edge by edge. The rules are stated in the specification (Coherence
rules, Pipeline rules).

.. list-table::
   :header-rows: 1
   :widths: 5 40 35 20

   * - Id
     - Failing case
     - Rule
     - Covered by
   * - M1
     - Port B's write header enters the command station while ``header_ok``,
       registered from the cycle before, still shows no open commit. Port A's
       header to another set of the bank is granted in the next lookup slot
       and reaches its compare while B's commit is open.
     - ``header_ok`` is low from the edge a write header enters the command
       station until its commit ends or waits.
     - ``make model`` (pipeline), ``sameline`` (write headers of both ports
       in consecutive lookup slots of one bank)
   * - M2
     - A read's compare runs in the last cycle before the entry is freed, so
       its match bit is registered at the free edge and escapes the clear.
       The entry is reused for another line, and the read merges that line's
       bytes.
     - The compare excludes an entry that is freed at the edge where the
       match vector is registered.
     - ``make model`` (pipeline), ``starve`` (entry reuse sweep)
   * - M3
     - The other port clears its match bit one edge after the free, while its
       forward select is taken from the match bit of the cycle before. The
       preselect loads the first beat of a write that reused the entry.
     - The merge checks the match bit again in the merge cycle and drops
       the preselected beat if the match was cleared.
     - ``make model`` (pipeline, with the early free notice), ``starve``
       (entry reuse sweep)
