Build comparison
================

Every stage writes the checksum of its database to ``reports/STAGE.odb.md5``
in the build folder (``synth.v.md5`` for the netlist), and
``scripts/compare_builds FIRST SECOND`` lists the input stamp and database
checksum of each stage for two build folders. At the first stage whose inputs
agree and whose databases differ, it dumps both databases as sorted text
(``scripts/db_dump.tcl``: rows, blockages, ports, every instance with master,
place and orientation, every net with its pins, wire length and guides) and
lists the first differences. A database written twice from the same session,
or read and written again in another process, has the same checksum, so an
equal checksum means an equal database.

Release candidate and release 1.0
---------------------------------

The release candidate's build and the release 1.0 build ran the same flow
inputs at the same thread counts.

.. list-table::
   :header-rows: 1

   * - Stage
     - Inputs
     - Database
   * - synth, floorplan, pdn, gpl, place
     - same
     - same
   * - cts
     - same
     - differs
   * - grt, route, eco, eco_swap
     - same
     - differ
   * - eco_route
     - differ (the candidate had an older ECO script)
     - differs

At the clock tree stage one object differs in 98,000: the hold buffer
``hold21459`` (HB4xp67 at (59.67, 6.75) um) stands R180 in the candidate and MX
in the release. Locations, masters, names and connectivity are equal. The
stage logs agree line by line up to ``optimize_mirroring`` at the end of the
stage, which mirrored 37,930 cells in the candidate and 37,929 in the release.
After the global route the builds differ in 1,189 and 1,316 instances of their
own (856 and 866 hold buffers, 283 and 394 wire buffers) and in 4,085 moved or
resized common ones, and the repair there ended at setup +3.02 and -0.19 ps,
hold +9.75 and +0.36 ps.

Cause
-----

The release's clock tree database was set back to the state before the
mirroring pass (every cell in its row's orientation, which gives the log's
HPWL of 951,026.9 um before the pass), and ``optimize_mirroring`` was run on it
again in separate sessions.

.. list-table::
   :header-rows: 1

   * - Runs
     - Threads
     - Memory allocator
     - Cells mirrored
     - Database equals
   * - 6
     - 4
     - default
     - 37,930
     - candidate
   * - 4
     - 1
     - default
     - 37,930
     - candidate
   * - 3
     - 4
     - other mmap and pad settings
     - 37,930
     - candidate
   * - 3
     - 4 and 1
     - glibc ``tcache_count=0``
     - 37,929
     - release

The thread count does not matter, and the inputs are the same, but a change of
the allocator's heap layout flips the result. The pass's debug output lists the
same 85,986 candidate cells in both runs, 41,969 of them in another order. In
one order ``hold21459`` is flipped before its neighbour
``u_flush/buffer[2].word[97]$_DFF_P_``, in the other after it. The pass orders
its candidates by net length with ties in the order of their addresses in
memory, so the result follows the heap layout of the session, which differed
between the two builds. The cause is in the tool.

The clock tree stage no longer runs ``optimize_mirroring`` (``flow/cts.tcl``).
There it had saved 1.2% of HPWL. The placement stage keeps it: its database
was equal in both builds, and without the pass there the placement changed
enough for the tree builder to put a third delay buffer on the register
tree's root chain, which made every register 21 ps later and the gates hard
to match (runs/clock-skew.rst). The other steps of the clock tree stage
(clock gate clones, re-hanging, ``repair_design``, threaded ``repair_timing``,
``detailed_placement``) gave equal results in both builds. Other commands may
order objects the same way, so the release record compares its build with a
second build of the same commit, stage by stage.
