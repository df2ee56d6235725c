Read-hit latency
================

The specification bounds the read-hit latency at 7 cycles for every bank,
forwarded reads included (statement of work, Targets). The testbench's
latency run (``+test=latency``) measures it as the number of cycles from the
request handshake (cycle 0) to the first response beat, on reads that meet no
conflict in the sense of the interface document (Read latency). Every bank
holds a line written by both ports, and each port reads it with one beat and
with four, one read at a time. A forwarded read is a 4-beat read of a line
whose newest write is still in the other port's entry, because that entry's
commit waits on a set of two dirty ways while the back end stalls. Each figure
is the largest latency seen.

.. list-table:: Latency in cycles against the bound of 7
   :header-rows: 1

   * - Read
     - Bound
     - RTL
     - Synthesized netlist
     - Final netlist, release 1.0 run
   * - Bank 0
     - 7
     - 7
     - 7
     - 7
   * - Bank 1
     - 7
     - 7
     - 7
     - 7
   * - Bank 2
     - 7
     - 7
     - 7
     - 7
   * - Bank 3
     - 7
     - 7
     - 7
     - 7
   * - Bank 4
     - 7
     - 7
     - 7
     - 7
   * - Bank 5
     - 7
     - 7
     - 7
     - 7
   * - Bank 6
     - 7
     - 7
     - 7
     - 7
   * - Bank 7
     - 7
     - 7
     - 7
     - 7
   * - Forwarded, every bank
     - 7
     - 7
     - 7
     - 7
   * - Under bank conflict (information)
     - none
     - 11
     - 11
     - 11

Every bank meets the bound on the RTL and on both netlists.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 18 40 42

   * - Column
     - Design
     - Run
   * - RTL
     - RTL of commit a0e2076 (last RTL change in 1fb6a38), with the
       testbench that adds the conflict measurement
     - ``signoff run signoff/kenai_wcu.toml --only lock,design,bench,mutants
       -j 2``, check bench, run ``test=latency`` (Verilator)
   * - Synthesized netlist
     - ``build/kenai_wcu/synth.v``, synthesized from the sources of commit
       a0e2076, with the testbench of the RTL column
     - ``signoff run signoff/kenai_wcu.toml --only gatesim -j 4``, items
       ``synth/test=latency`` from three random starts and from all ones,
       each with the figures of the RTL column
   * - Final netlist
     - The final database of the release 1.0 run (``release.rst``: ``make
       signoff`` in one command from an empty build folder at commit
       3f77cfa), RTL of 1fb6a38, with the testbench of the RTL column
     - The gatesim check of the whole sign-off run in ``release.rst``,
       items ``final/test=latency`` from three random starts and from all
       ones, each with the figures of the RTL column, the conflict figure
       (11) included

The RTL changes between 9842c2b and 1fb6a38 add resets and remove registers
that held constants or copies of other registers. They change no cycle that
the latency run counts.

The synthesized netlist and the final netlist of the release 1.0 run give
the same figures under conflict as the RTL, from all four starts.

Latency under bank conflict
---------------------------

For information, the latency run also reads each bank from both ports at
once. The second port's request is taken 0 to 3 cycles after the first's, on
the same line or on another line of the bank, with one beat or four on both
reads. The worst latency of either read, over all banks, is:

.. list-table:: Worst latency in cycles, RTL, synthesized netlist and final netlist of the release 1.0 run
   :header-rows: 1

   * - Second request
     - One beat each
     - Four beats each
   * - same cycle
     - 9
     - 11
   * - 1 cycle later
     - 8
     - 10
   * - 2 cycles later
     - 7
     - 9
   * - 3 cycles later
     - 7
     - 8

Two one-beat reads in one cycle give 7 and 9, as the interface document
states for both ports asking one bank in one cycle. With four beats each, the
second read also waits for the first read's four data-macro rows, so its
first beat comes in cycle 11. The later requests lose a lookup slot or the
rows in the same way.
