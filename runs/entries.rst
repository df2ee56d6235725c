Choice of INFLIGHT_ENTRIES
==========================

``INFLIGHT_ENTRIES`` sets the write entries of each port. It was chosen
after the first synthesis of the full design, with throughput first and the
cell count as near 50,000 as that allows.

Throughput was measured by the testbench's workload run (``+test=workload``,
4-beat full-mask lines on both ports) on the RTL of commit 9ea229a, with the
parameter's default edited in a scratch copy for 3, 4 and 6. Cells were
counted by ``flow/synth.tcl`` and the floorplan stage's per-unit report on the
same RTL. Counts include the 24 macros.

.. list-table::
   :header-rows: 1

   * - INFLIGHT_ENTRIES
     - beats per cycle
     - one-beat writes per cycle
     - cells
     - standard-cell area (um2)
   * - 3
     - 1.271
     - 0.440
     - 62,203
     - 8,484
   * - 4
     - 1.688
     - 0.613
     - 67,427
     - 9,312
   * - 5
     - 2.000
     - 0.760
     - 72,265
     - 10,138
   * - 6
     - 2.000
     - not run
     - 78,175
     - 11,065

Five is the smallest value that reaches the specification's 2.0 beats per
cycle, so it was chosen. An entry lives about 2b + 11 cycles for a b-beat
write, and four entries can't cover the life of a 4-beat line at one beat a
cycle.

The design is larger than the plan's estimate of about 50,000 cells at any
value. Cells per unit at five entries:

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - plan estimate
   * - ``u_port_a``, ``u_port_b``
     - 16,231 and 16,091
     - 8,000 each
   * - ``u_bank0`` to ``u_bank7`` (3 macros each)
     - 2,596 to 2,681
     - 2,300 each
   * - ``u_req_xbar``
     - 6,488
     - 4,500
   * - ``u_rsp_xbar``
     - 5,196
     - 5,000
   * - ``u_flush``
     - 3,924
     - 2,500
   * - ``u_owner``
     - 1,349
     - 800
   * - ``u_passthru``
     - 1,088
     - 700
   * - ``u_ring``
     - 805
     - 1,800
   * - top and reset synchronizers
     - 87
     -
   * - total
     - 72,265
     - about 50,000

The ports hold most of the excess. Each entry holds four 144-bit beats with a
clock gate each, and the forwarding merge, output booking and answer queue add
about 1,500 cells a port beyond the entries. Synthesis maps for delay
(``abc -D 1176``), which also raises the count. The locked ceiling is 100,000
cells.

Write rate by line length
-------------------------

The statement of work (Function) asks one beat per cycle on each port for
full-mask writes, whatever their length and whatever ``INFLIGHT_ENTRIES``
within 2 to 6. The design misses it for lines shorter than four beats, and
for every length below five entries. ``runs/entries/write_rates ENTRIES
BEATS`` measures the rate: it edits a scratch copy of the committed RTL and
testbench (the default ``INFLIGHT_ENTRIES`` and the beat count of the
workload run's one-beat stream), runs the testbench through ``signoff run
--only design,bench`` and reads the stream's figure
``one_beat_writes_per_cycle``. Both ports stream full-mask writes to
consecutive lines, port B four banks from port A, with no idle cycle. The
figures below came from the RTL of commit 039fdb9.

.. list-table:: Write rate, beats per cycle, both ports together
   :header-rows: 1

   * - ``INFLIGHT_ENTRIES``
     - 1 beat
     - 2 beats
     - 3 beats
     - 4 beats
   * - 5 (default)
     - 0.760
     - 1.333
     - 1.760
     - 2.000
   * - 3
     - 0.440
     - 0.800
     - 1.040
     - 1.253

Reads reach 2.0 beats per cycle at every length. An entry is held from its
request until two cycles after its last beat is written into its bank, about
2b + 11 cycles for b beats, so N entries a port give at most N b / (2b + 11)
beats per cycle a port. Meeting the target for one-beat writes would need an
entry life of N cycles, which the pipeline from request to bank write does
not allow with this entry design. The miss stands in ``signoff/pending``
under the goal ``bench_one_beat_writes_per_cycle`` (locked at 2.0).
