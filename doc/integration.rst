Kenai-WCU integration notes
===========================

Kenai-WCU is delivered as one flat hard block (``kenai_wcu``) with a 2:1
outline, signal pins on its edges below M8, and supply pins on M9. Its
ports and their behaviour are specified in the interface document, and its
floorplan and budgets in the specification. The views that the chip reads
are built by ``make views`` from the block's final database.

.. list-table:: The block
   :header-rows: 1
   :widths: 28 72

   * - Item
     - Value
   * - Outline
     - 308.88 x 154.71 um (47,787 um2), fixed at RTL freeze. Origin at the
       south-west corner.
   * - Contents
     - 24 SRAM macros (eight each of ``fakeram_256x128``, ``fakeram_32x46``
       and ``fakeregfile_64x64``) and about 90,000 standard cells without
       fill, decap and taps.
   * - Clocks
     - ``clk``, 1.176 ns (850 MHz), and ``ring_clk``, 10 ns, asynchronous
       to each other.
   * - Signal pins
     - 1,497, on M5 at the north and south edges and on M4 and M6 at the
       west and east edges.
   * - Supply pins
     - ``VDD`` and ``VSS``, straps on M9 over the whole height.
   * - Layers above the block free for chip routing
     - None. M8 and M9 carry the block's power grid.
   * - Modes
     - Functional (``func``) and scan shift (``shift``).
   * - Corners of the views
     - SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF (0.77 V, 0 C).

The views and figures of these notes are those of the release 1.5 layout,
the flow of commit db56233 on the RTL of cd5fe9e (``runs/release.rst``,
Release 1.5). The release's whole
sign-off run ends SIGNOFF OPEN: every check passes but the specification's
throughput goal, which is missed and stands in the pending list (README,
Status). The project's own clock skew target of 60 ps is missed too: the
register clock pins of ``clk`` spread 125.9 ps at SS. The port registers stay
within 47.0 ps of the mean at SS, 40.0 ps at TT and 36.6 ps at FF (signoff's
bar 58.8 ps), which is what the port budgets below rest on. Every timing and power figure of the block rests on
the SRAM macros' typical-only views and is an estimate.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 12 60 14 14

   * - Edge
     - Pins
     - Layers
     - Count
   * - North
     - Host port A (``pa_*``) on the west half, host port B (``pb_*``) on
       the east half, ``clk`` and ``rst_n`` at the centre.
     - M5
     - 654
   * - South
     - Flush interface (``fl_*``) west of centre, ``scan_in``,
       ``scan_out``, ``scan_en`` and ``test_mode`` at the centre, register
       ring (``ring_*``, ``ring_clk``, ``ring_rst_n``) east of centre.
     - M5
     - 299
   * - West
     - ``pt_in_data`` and ``pt_in_side``, in the south band, within
       27 um of the south edge.
     - M4, M6
     - 272
   * - East
     - ``pt_out_data`` and ``pt_out_side``, in the south band, within
       27 um of the south edge.
     - M4, M6
     - 272

Every signal pin is a rectangle of the layer's minimum width that reaches
168 nm into the outline from its edge. The order of the pins along each
edge is given in `Pin order`_.

Clocks
------

``clk`` (1.176 ns) and ``ring_clk`` (10 ns) are independent and may come
from unrelated sources. Each drives a propagated tree inside the block, and
the timing models give its insertion delay as the clock pin's
``min_clock_tree_path`` and ``max_clock_tree_path``. The chip's clock tree
should reach the block's clock pins earlier than the neighbouring registers
by the mean insertion delay, so that the block's port registers and their
partners outside are clocked together. In scan shift both clocks run at
10 ns.

.. list-table:: Insertion delay from the clock pin to the registers (estimate)
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Clock
     - Corner
     - Shortest (ps)
     - Longest (ps)
     - Mean (ps)
   * - ``clk``
     - SS
     - 265
     - 438
     - 364
   * - ``clk``
     - TT
     - 205
     - 342
     - 275
   * - ``clk``
     - FF
     - 169
     - 289
     - 227
   * - ``ring_clk``
     - SS
     - 108
     - 125
     - 133
   * - ``ring_clk``
     - TT
     - 80
     - 93
     - 98
   * - ``ring_clk``
     - FF
     - 64
     - 76
     - 79

Shortest and longest are the models' clock-tree paths, the larger of rise
and fall, from the committed views, which ``make views`` built from the
final database of the release 1.5 layout (``runs/release.rst``, Release 1.5)
and its extracted parasitics. The mean is the
mean clock arrival at the register clock pins that ``signoff`` reports for
the same database. At every corner the mean for ``ring_clk`` lies a few
picoseconds above the models' longest path. The cause of that difference
was not traced.

Resets
------

``rst_n`` resets the core domain (``clk``) and ``ring_rst_n`` the register
ring node (``ring_clk``). Both are active low, may be asserted
asynchronously at any time, and are released through a two-flop
synchronizer in their own domain. Every other register that has a reset
takes it synchronously from the synchronizer's output, so both clocks must
run while either reset is low. The testbench holds ``rst_n`` low
for 3 to 100 ``clk`` cycles and ``ring_rst_n`` for 2 or 3 ``ring_clk``
cycles. Shorter pulses are not tested.

Either reset can be used alone, and the two may be released in either
order. Each side of the ring crossing takes both resets, so a reset of either
domain returns the handshakes on both sides to their idle state. The core side
stays in reset until the core reset, synchronized into ``ring_clk``, has come
back through two flops on ``clk``, so a core reset shorter than a ``ring_clk``
period (3 ``clk`` cycles) also resets the ring side.

After ``rst_n`` is released:

1. The synchronizer output rises at the second ``clk`` edge at which
   ``rst_n`` is high.
2. Each bank clears its 32 tag rows. The host ready outputs and
   ``fl_valid`` stay low and ``fl_empty`` is 1.
3. ``pa_req_ready``, ``pb_req_ready`` and the write ready outputs rise
   between 32 and 48 cycles after the first ``clk`` edge at which ``rst_n``
   is high. A request in the first cycle with ready high is handled like
   any other.

After ``ring_rst_n`` is released:

1. The synchronizer output rises at the second ``ring_clk`` edge at which
   ``ring_rst_n`` is high.
2. The ring sends the node nothing in the ring cycle in which
   ``ring_rst_n`` rises and in the three after it. The ring has no
   backpressure, so a message sent in those cycles can be lost.
3. A message in the next ring cycle is handled, and a core register write in
   that cycle is applied.

A core reset discards the cache contents, including dirty lines that have
not been drained, so the back end should see ``fl_empty`` high before the
core is reset on purpose. A ring reset leaves the core running with its
configuration.

Port budgets
------------

Every external delay counts from the clock's mean arrival at the block's
registers, which the constraints name as the reference pin of each delay,
and not from the clock pin. Seen from the clock pin, an input with an
external delay D must arrive within L + D of the clock edge at the pin, and
an output is valid within L + T - 35 ps - D, where L is the insertion delay
above, T the period and 35 ps the setup uncertainty. Every minimum external
delay is 0, so the outside may change a port as early as the clock reaches
the block's registers.

The block's timing assumes every input driven by ``BUFx4_ASAP7_75t_L`` and
every output loaded with 10 fF. The neighbouring blocks must meet these
figures.

.. list-table:: Budgets in functional mode
   :header-rows: 1
   :widths: 34 12 14 14 26

   * - Ports
     - Clock
     - Outside, most (ps)
     - Outside, least (ps)
     - Inside (ps)
   * - Host ports, ``pa_*`` and ``pb_*``, each way
     - ``clk``
     - 530
     - 0
     - 611
   * - Flush interface, ``fl_*``, each way
     - ``clk``
     - 650
     - 0
     - 491
   * - Pass-through bus, ``pt_in_*`` and ``pt_out_*``
     - ``clk``
     - 470
     - 0
     - 671
   * - Register ring, ``ring_in_*`` and ``ring_out_*``
     - ``ring_clk``
     - 4,000
     - 0
     - 5,965
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - ``clk``
     - 588
     - 0
     - 553
   * - ``scan_in[8]``, ``scan_out[8]``
     - ``ring_clk``
     - 4,000
     - 0
     - 5,965

In functional mode ``rst_n`` and ``ring_rst_n`` have no external delay.
Their way from the pin to the synchronizers is bounded to one core period
(1,176 ps) and has no hold check, because the synchronizers meet removal.
In shift mode every port, the two resets included, has 4,000 ps outside and
5,965 ps inside on its own domain's clock, because ``test_mode`` passes the
resets straight to the registers. ``scan_en`` and ``test_mode`` are
constant in each mode (0 in functional mode, 1 in shift) and must not change
while the block is clocked in that mode.

.. timing at the pins, generated by scripts/views_port_timing.tcl (make port-timing) from the timing models

.. list-table:: Timing at the pins in functional mode, from the timing models (estimate)
   :header-rows: 1
   :widths: 28 14 14 22 22

   * - Ports
     - Setup, SS (ps)
     - Hold, FF (ps)
     - Clock to output, SS (ps)
     - Clock to output, FF (ps)
   * - Host ports
     - 185
     - 171
     - 487 to 877
     - 298 to 532
   * - Flush interface
     - 36
     - 157
     - 474 to 731
     - 283 to 414
   * - Pass-through bus
     - 54
     - 174
     - 499 to 648
     - 303 to 393
   * - Register ring
     - 376
     - 41
     - 264 to 431
     - 151 to 219
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - -35
     - 166
     - 604 to 691
     - 369 to 435
   * - ``scan_in[8]``, ``scan_out[8]``
     - 9
     - 31
     - 366
     - 205 to 210

.. end of the timing at the pins

Setup and hold are the largest constraints of each group's inputs against
the rising edge at the clock pin, taken over both data edges and over every
index point of a constraint table. The clock-to-output figures span the
group's outputs, rising and falling, with 10 fF outside the block. Each delay
table is read at 10 fF plus the capacitance of the model's pin, which is the
load that the chip's timing tool looks up. ``make port-timing`` writes the
table with ``scripts/views_port_timing.tcl`` from the committed timing models
in ``views/``.

With L the mean insertion delay, an input meets its budget when its setup
plus L is within the inside budget, and an output when its clock-to-output
less L is. At SS, L is 364 ps for ``clk`` and 133 ps for ``ring_clk``
(signoff's clock arrival figures of the release 1.5 layout,
``runs/release.rst``), and every group meets its budget. The host inputs
have the least room (185 + 364 = 549 ps against 611), and the flush inputs
next (36 + 364 = 400 ps against 491). At FF,
L is 227 ps for ``clk`` and 79 ps for ``ring_clk``, and every hold constraint
is below the L of its clock, so an outside register clocked with the
block's port registers holds its data long enough. Every input and output
that meets logic has a ``BUFx4_ASAP7_75t_L`` port buffer, the driver that
the budgets assume outside.

Test mode and scan chains
-------------------------

In functional mode ``scan_en`` and ``test_mode`` are held at 0. Scan shift
runs both clocks at 10 ns with ``scan_en`` and ``test_mode`` at 1. With
``test_mode`` at 1, ``rst_n`` and ``ring_rst_n`` act on the registers
directly, bypassing the synchronizers, and the testbench holds both resets
low through a shift.

Every flop except the eight reset synchronizer flops is a scan flop
(``SDFHx1_ASAP7_75t_L``) on one of nine chains, stitched by location after
the first global placement. The scan flop has only an inverted output, so
every chain inverts and its contents are checked on the netlist and never
in the RTL. The chain order is that of the delivered netlist. No chain ends
on the first stage of a synchronizer.

.. list-table:: Scan chains of the final database of the release 1.5 layout (runs/release.rst)
   :header-rows: 1
   :widths: 20 30 20 30

   * - Chain
     - Ports
     - Clock
     - Flops
   * - 0 to 7
     - ``scan_in[0]`` to ``scan_in[7]``, ``scan_out[0]`` to
       ``scan_out[7]``
     - ``clk``
     - 2,025 or 2,026
   * - 8
     - ``scan_in[8]``, ``scan_out[8]``
     - ``ring_clk``
     - 126

The two pass-through stations are on the ``clk`` chains, so the bus
carries chain data while ``scan_en`` is high. ``make check-scan-final``
shifts a pattern through every chain of the final netlist.

Pass-through bus
----------------

The 272-bit bus from the flash back end to the host DMA (``pt_in_data``
and ``pt_in_side``, 256 and 16 bits) enters on the west edge and leaves on
the east edge (``pt_out_data``, ``pt_out_side``) exactly two ``clk`` cycles
later. It passes two register stations (``u_passthru``) in the south band,
one per cycle. The way from the west edge to the first station and the way
from the second station to the east edge each have 671 ps inside the block
against 470 ps outside, and the hop between the stations is a full
register-to-register path. The bus has no valid bit of its own and no
reset, is not affected by either reset, and does not depend on the rest of
the block.

The pins lie within 27 um of the south edge on the west and east edges, on
M4 and M6, so the neighbouring blocks should place their ends of the bus at
the same height.

Spare cells and metal-only fixes
--------------------------------

The block carries clusters of spare cells in its base layers, so that a fix
found after the base layers are frozen can be made in metal alone. The
clusters are described in ``flow/spares.txt``: names, mix and the rule that
sets their count and places. The spares stage (``make spares``, after
placement and before the clock tree) places them, fixed, with their inputs
tied low and their outputs open, and marks them dont_touch, so that no
repair, ECO or fill stage touches them. ``make check-spares`` checks on the
final database that every cluster is whole, where the spares stage put it,
fixed and tied, and that every register and every output port's driver lies
within 25 um (along x plus y) of a cluster's centre.

Count and places. The standard-cell area is cut into the south band, the
north band and the eight channels between macro columns. Each gets an even
grid of clusters, the fewest that put every point of it within 24 um of a
cluster's centre: 14 clusters in the south band, 24 in the north band and 3
in each channel, 62 in all. At 12 cells a cluster that is 744 spare cells,
0.9% of the cells after the spares stage, in line with the usual 1%.

Mix of each cluster: two ``INVx2``, a ``BUFx2`` and a ``BUFx4``, two
``NAND2x1``, a ``NOR2x1``, an ``AO21x1``, an ``OA21x2``, an ``XOR2x1`` and
two ``SDFHx1`` scan flops, the design's own flop, all LVT, and two
``TIELOx1`` cells whose nets hold the inputs of their row low.

Spare flop clocks. The spare flops are sinks of the ``clk`` register tree,
placed before the tree is built and balanced with the design's registers.
A metal-only fix then needs no clock wire: the sign-off of an ECO keeps the
clock tree frozen (cells, places and sinks), and a flop hung on a leaf net
by the ECO would add a sink and its load to a leaf that the tree stage
balanced, with an arrival that no tree stage measured. ``make
check-clock-final`` prints the spare flops' arrival against the spread of
all register clock pins. All spare flops are on ``clk``; the ``ring_clk``
domain has none, and a fix there needs its flop from the ``clk`` tree moved
to a ``ring_clk`` leaf, which the frozen clock tree does not allow.

Scan. The spare flops are outside the scan chains, with SE and SI tied low.
A spare flop used by a fix can't be loaded or observed by shift, so its own
stuck-at faults, and those of logic that only it controls or observes, are
lost to scan test. The fix can take it into a chain in the same metal
change, since SI and SE are on tie nets: SI onto the QN net of a chain
neighbour, its QN onto the next flop's SI, and SE onto ``scan_en``.

Sign-off. The spare cells have open outputs and tied inputs.
``signoff`` reads them without an entry (the layout's sign-off, Release 1.5
record in ``runs/release.rst``).

A metal-only fix. Write a change file (one command a line)::

    net NAME              # a new signal net
    connect INST PIN NET  # a spare's pin onto NET; an input leaves its tie net
    move INST PIN NET     # an existing pin from its net onto NET

and run ``make eco-metal ECO_METAL_CHANGE=FILE`` on the signed-off build.
It reads ``build/kenai_wcu/final.odb``, makes the connections, removes the
wires of the nets that it touches, routes them again and writes
``build/kenai_wcu_eco/final.odb`` and ``final.gds``, with every cell, fill
and decap where it was (the stage stops if any cell differs). Sign it off
with ``signoff run signoff/kenai_wcu_eco.toml``: the same limits, and
``[frozen]`` with the base database as start, keeping ``base_layers``,
``ports``, ``pins``, ``pin_order``, ``outline`` and ``clock_tree``. A
functional change also puts its resynthesised netlist under ``[files]
synth``. The rehearsal is in ``runs/eco-metal.rst``.

Where the clusters are (from the spares stage of the release 1.5 build,
``runs/release.rst``; the table is written by ``make spares-table``):

.. spare table: generated by scripts/spares_table from the spares stage's report; do not edit

Every cluster holds 2 INVx2_ASAP7_75t_L, 1 BUFx2_ASAP7_75t_L, 1 BUFx4_ASAP7_75t_L, 2 NAND2x1_ASAP7_75t_L, 1 NOR2x1_ASAP7_75t_L, 1 AO21x1_ASAP7_75t_L, 1 OA21x2_ASAP7_75t_L, 1 XOR2x1_ASAP7_75t_L, 2 SDFHx1_ASAP7_75t_L, and two TIELOx1_ASAP7_75t_L tie cells.
62 clusters, 744 spare cells (124 flops) and 124 tie cells among 84827 cells after the spares stage (0.88% spare cells). Places are the lower-left corner of the cluster's lower row, in um from the die's origin.

.. list-table::
   :header-rows: 1

   * - Cluster
     - Region
     - Grid centre (um)
     - Placed at (um)
     - Cells
   * - ``spare_s01``
     - south band
     - 12.03, 13.68
     - 10.31, 13.23
     - 12
   * - ``spare_s02``
     - south band
     - 33.94, 13.68
     - 32.24, 13.23
     - 12
   * - ``spare_s03``
     - south band
     - 55.85, 13.68
     - 54.16, 13.23
     - 12
   * - ``spare_s04``
     - south band
     - 77.76, 13.68
     - 76.09, 13.23
     - 12
   * - ``spare_s05``
     - south band
     - 99.67, 13.68
     - 97.42, 13.23
     - 12
   * - ``spare_s06``
     - south band
     - 121.58, 13.68
     - 119.88, 13.23
     - 12
   * - ``spare_s07``
     - south band
     - 143.49, 13.68
     - 141.80, 13.23
     - 12
   * - ``spare_s08``
     - south band
     - 165.39, 13.68
     - 163.67, 13.23
     - 12
   * - ``spare_s09``
     - south band
     - 187.30, 13.68
     - 185.60, 13.23
     - 12
   * - ``spare_s10``
     - south band
     - 209.21, 13.68
     - 207.52, 13.23
     - 12
   * - ``spare_s11``
     - south band
     - 231.12, 13.68
     - 229.45, 13.23
     - 12
   * - ``spare_s12``
     - south band
     - 253.03, 13.68
     - 251.32, 13.23
     - 12
   * - ``spare_s13``
     - south band
     - 274.94, 13.68
     - 272.05, 13.23
     - 12
   * - ``spare_s14``
     - south band
     - 296.85, 13.68
     - 295.16, 13.23
     - 12
   * - ``spare_n01``
     - north band
     - 13.86, 122.62
     - 12.15, 122.31
     - 12
   * - ``spare_n02``
     - north band
     - 39.42, 122.62
     - 37.75, 122.31
     - 12
   * - ``spare_n03``
     - north band
     - 64.98, 122.62
     - 63.29, 122.31
     - 12
   * - ``spare_n04``
     - north band
     - 90.54, 122.62
     - 88.83, 122.31
     - 12
   * - ``spare_n05``
     - north band
     - 116.10, 122.62
     - 114.43, 122.31
     - 12
   * - ``spare_n06``
     - north band
     - 141.66, 122.62
     - 139.97, 122.31
     - 12
   * - ``spare_n07``
     - north band
     - 167.22, 122.62
     - 165.51, 122.31
     - 12
   * - ``spare_n08``
     - north band
     - 192.78, 122.62
     - 191.11, 122.31
     - 12
   * - ``spare_n09``
     - north band
     - 218.34, 122.62
     - 216.65, 122.31
     - 12
   * - ``spare_n10``
     - north band
     - 243.90, 122.62
     - 242.19, 122.31
     - 12
   * - ``spare_n11``
     - north band
     - 269.46, 122.62
     - 267.79, 122.31
     - 12
   * - ``spare_n12``
     - north band
     - 295.02, 122.62
     - 293.33, 122.31
     - 12
   * - ``spare_n13``
     - north band
     - 13.86, 143.29
     - 12.15, 142.83
     - 12
   * - ``spare_n14``
     - north band
     - 39.42, 143.29
     - 37.75, 142.83
     - 12
   * - ``spare_n15``
     - north band
     - 64.98, 143.29
     - 63.29, 142.83
     - 12
   * - ``spare_n16``
     - north band
     - 90.54, 143.29
     - 88.83, 142.83
     - 12
   * - ``spare_n17``
     - north band
     - 116.10, 143.29
     - 114.43, 142.83
     - 12
   * - ``spare_n18``
     - north band
     - 141.66, 143.29
     - 139.97, 142.83
     - 12
   * - ``spare_n19``
     - north band
     - 167.22, 143.29
     - 165.51, 142.83
     - 12
   * - ``spare_n20``
     - north band
     - 192.78, 143.29
     - 191.11, 142.83
     - 12
   * - ``spare_n21``
     - north band
     - 218.34, 143.29
     - 216.65, 142.83
     - 12
   * - ``spare_n22``
     - north band
     - 243.90, 143.29
     - 242.19, 142.83
     - 12
   * - ``spare_n23``
     - north band
     - 269.46, 143.29
     - 267.79, 142.83
     - 12
   * - ``spare_n24``
     - north band
     - 295.02, 143.29
     - 293.33, 142.83
     - 12
   * - ``spare_c01``
     - channel
     - 26.53, 41.29
     - 24.84, 40.77
     - 12
   * - ``spare_c02``
     - channel
     - 26.53, 69.29
     - 24.84, 68.85
     - 12
   * - ``spare_c03``
     - channel
     - 26.53, 97.29
     - 24.84, 96.93
     - 12
   * - ``spare_c04``
     - channel
     - 52.33, 41.29
     - 50.65, 40.77
     - 12
   * - ``spare_c05``
     - channel
     - 52.33, 69.29
     - 50.65, 68.85
     - 12
   * - ``spare_c06``
     - channel
     - 52.33, 97.29
     - 50.65, 96.93
     - 12
   * - ``spare_c07``
     - channel
     - 103.21, 41.29
     - 101.52, 40.77
     - 12
   * - ``spare_c08``
     - channel
     - 103.21, 69.29
     - 101.52, 68.85
     - 12
   * - ``spare_c09``
     - channel
     - 103.21, 97.29
     - 101.52, 96.93
     - 12
   * - ``spare_c10``
     - channel
     - 129.01, 41.29
     - 127.33, 40.77
     - 12
   * - ``spare_c11``
     - channel
     - 129.01, 69.29
     - 127.33, 68.85
     - 12
   * - ``spare_c12``
     - channel
     - 129.01, 97.29
     - 127.33, 96.93
     - 12
   * - ``spare_c13``
     - channel
     - 179.89, 41.29
     - 178.20, 40.77
     - 12
   * - ``spare_c14``
     - channel
     - 179.89, 69.29
     - 178.20, 68.85
     - 12
   * - ``spare_c15``
     - channel
     - 179.89, 97.29
     - 178.20, 96.93
     - 12
   * - ``spare_c16``
     - channel
     - 205.69, 41.29
     - 204.01, 40.77
     - 12
   * - ``spare_c17``
     - channel
     - 205.69, 69.29
     - 204.01, 68.85
     - 12
   * - ``spare_c18``
     - channel
     - 205.69, 97.29
     - 204.01, 96.93
     - 12
   * - ``spare_c19``
     - channel
     - 256.57, 41.29
     - 254.88, 40.77
     - 12
   * - ``spare_c20``
     - channel
     - 256.57, 69.29
     - 254.88, 68.85
     - 12
   * - ``spare_c21``
     - channel
     - 256.57, 97.29
     - 254.88, 96.93
     - 12
   * - ``spare_c22``
     - channel
     - 282.37, 41.29
     - 280.69, 40.77
     - 12
   * - ``spare_c23``
     - channel
     - 282.37, 69.29
     - 280.69, 68.85
     - 12
   * - ``spare_c24``
     - channel
     - 282.37, 97.29
     - 280.69, 96.93
     - 12

.. end of spare table

Power
-----

``VDD`` and ``VSS`` are straps on M9, 1.6 um wide and 10.8 um apart on each
rail, running north to south over the core. The ``VSS`` strap lies 3.2 um
west of each ``VDD`` strap. M8 carries straps of the block's own grid, and
the chip connects to the block only through the M9 pins.

The static drop limit is 3% per rail, and drops of the levels add. The
block's drop was analysed with bumps 50 um apart, interleaved between the
two rails, each modelled as the M9 strap segments under a 16 um pad, so the
block takes the whole 3% of each rail and leaves nothing for a chip grid
between the bumps and its M9. The chip's supply to M9 must be at least that
dense over the whole outline.

.. list-table:: Static drop (estimate)
   :header-rows: 1
   :widths: 20 20 20 40

   * - Rail
     - Drop
     - Limit
     - Source
   * - ``VDD``
     - 1.60% (11.2 mV)
     - 3%
     - Whole sign-off run of the release 1.5 layout (``runs/release.rst``),
       on its final database
   * - ``VSS``
     - 1.78% (12.4 mV)
     - 3%
     - As above

Both rails are within the limit, the worst point of each at a tag macro.
The figures rest on the specification's SRAM power (2.0 mW per data macro,
0.6 mW per tag macro, 1.0 mW per mask macro) and typical-only macro views.
The block is flat, so it takes the whole 3% of its supply budget.

Layers and keep-outs
--------------------

Signals of the block route on M1 to M7. M8 and M9 hold its power grid, so no
chip signal can cross the block and the chip has no layer above it. The
abstract obstructs every layer from M1 to M9 over the whole outline,
including the threshold implant layers, and leaves only the pins open to the
chip. The block asks for no keep-out outside its outline, and the chip
places and routes nothing inside it.

Hand-off views
--------------

``make views`` builds the views under ``build/kenai_wcu/views`` from the
final database and the GDS, and then runs ``make check-views``. Each view
is rebuilt only when the content of its inputs changes (the scripts, the
flow settings, the constraints and the database).

.. list-table::
   :header-rows: 1
   :widths: 18 30 52

   * - View
     - File
     - Contents
   * - GDS
     - ``kenai_wcu.gds``
     - The stream of ``make gds``, copied. The SRAM macro cells are empty,
       because the kit has no layout for them.
   * - Netlist
     - ``kenai_wcu.v``
     - Gate-level Verilog with the scan chains stitched, without fill,
       decap and taps, and without supply ports.
   * - Physical netlist
     - ``kenai_wcu_physical.v``
     - Every placed instance, fill, decap and taps included, with ``VDD``
       and ``VSS`` connected, for LVS at the chip.
   * - LEF
     - ``kenai_wcu.lef``
     - Abstract from ``write_abstract_lef``: the outline, every signal pin
       on its edge and layer, obstructions on M1 to M9 over the outline,
       and ``VDD`` and ``VSS`` on their M9 straps.
   * - Liberty
     - ``kenai_wcu_ss.lib``, ``kenai_wcu_tt.lib``, ``kenai_wcu_ff.lib``
     - Timing models of functional mode from ``write_timing_model``, with
       ``VDD`` and ``VSS`` as supply pins. Estimates, because the SRAM
       macros have a typical view only, which every corner uses.
   * - SPEF
     - ``kenai_wcu_ss.spef``, ``kenai_wcu_tt.spef``, ``kenai_wcu_ff.spef``
     - Parasitics of the final layout from OpenRCX with the platform's
       rules. The rules hold one process corner, so the three names lead to
       one extraction (``kenai_wcu.spef``).
   * - SDC
     - ``kenai_wcu_func.sdc``, ``kenai_wcu_shift.sdc``
     - The constraints of each mode as the timer reads them on the final
       database, written out by ``write_sdc``. The reference pins of the
       port budgets are named directly, so the files read without the
       procedures of the sign-off command that chose them.

Each timing model is written in an OpenROAD session of its own, with one
corner's libraries and the extracted parasitics, because with several
corners loaded ``write_timing_model`` gives the fast model the slow
corner's clock-to-output, which would hide hold misses at the chip. The models are written from the functional constraints
without ``set_driving_cell``, because ``write_timing_model`` counts an
input's driving cell, the clock port's too, into every arc.

.. list-table:: Make targets
   :header-rows: 1
   :widths: 30 70

   * - Target
     - What it does
   * - ``make views``
     - Builds every view and runs ``make check-views``.
   * - ``make check-views``
     - Compares the abstract's pins, each timing model's pins and the
       netlist's ports, with their directions. It also checks that every
       signal pin lies on M1 to M7 and reaches the outline, and that the
       supply pins of the abstract, the physical netlist and the models
       are ``VDD`` and ``VSS`` on M9.
   * - ``make check-views-selftest``
     - Runs that check on an abstract without ``pa_req_valid``, which it
       must fail on that pin alone.
   * - ``make release-views``
     - Copies the abstract and the three timing models into ``views/``.
   * - ``make pin-tables``
     - Writes the tables of `Pin order`_ from the committed pin order.
   * - ``make port-timing``
     - Writes the table of timing at the pins in `Port budgets`_ from the
       committed SS and FF timing models.
   * - ``make port-timing-selftest``
     - Runs that script on an SS model without the arcs of the ``fl_*``
       pins, which it must refuse on one of those pins without changing the
       document.

``views/`` holds committed copies of the abstract and the three timing
models. ``signoff`` rebuilds nothing, but its ``rebuilt`` check holds those
copies equal to the ones that ``make views`` has just built, the Liberty
figures within 1% or 0.5 ps. The committed copies were built from the
final database of the release 1.5 layout (``runs/release.rst``, flow of
commit db56233), whose whole sign-off run ended SIGNOFF OPEN on the
throughput goal alone.
``make signoff`` copies the
views that it builds into ``views/`` before its sign-off run, and a release
commits them with the run's figures.

Pin order
---------

The tables list every signal pin in order along its edge, with the
position of its centre from the outline's south-west corner. The north and
south pins are on M5 and the west and east pins on M4 and M6.

.. pin order tables, generated by scripts/views_pin_tables.tcl (make pin-tables) from flow/pin_order.csv

.. csv-table:: North edge, west to east (654 pins)
   :header: "x (um)", "Port", "Layer"
   :widths: 20 60 20

   1.311, ``pa_req_addr[22]``, M5
   1.772, ``pa_req_addr[24]``, M5
   2.233, ``pa_req_addr[19]``, M5
   2.694, ``pa_req_addr[20]``, M5
   3.155, ``pa_req_addr[25]``, M5
   3.616, ``pa_req_addr[13]``, M5
   4.077, ``pa_req_addr[1]``, M5
   4.538, ``pa_req_addr[18]``, M5
   4.999, ``pa_req_addr[12]``, M5
   5.460, ``pa_req_addr[15]``, M5
   5.921, ``pa_req_addr[17]``, M5
   6.382, ``pa_req_addr[3]``, M5
   6.843, ``pa_req_addr[2]``, M5
   7.304, ``pa_req_addr[0]``, M5
   7.765, ``pa_req_addr[23]``, M5
   8.226, ``pa_req_addr[8]``, M5
   8.687, ``pa_req_op[1]``, M5
   9.148, ``pa_req_addr[21]``, M5
   9.609, ``pa_req_addr[5]``, M5
   10.070, ``pa_req_beats[1]``, M5
   10.531, ``pa_req_op[0]``, M5
   10.992, ``pa_req_addr[16]``, M5
   11.453, ``pa_req_valid``, M5
   11.914, ``pa_req_ready``, M5
   12.375, ``pa_req_addr[10]``, M5
   12.836, ``pa_req_addr[9]``, M5
   13.297, ``pa_req_beats[0]``, M5
   13.758, ``pa_req_addr[4]``, M5
   14.219, ``pa_req_tag[7]``, M5
   14.680, ``pa_req_addr[7]``, M5
   15.141, ``pa_req_addr[11]``, M5
   15.602, ``pa_req_addr[14]``, M5
   16.063, ``pa_req_addr[6]``, M5
   16.524, ``pa_rsp_data[94]``, M5
   16.985, ``pa_rsp_data[92]``, M5
   17.446, ``pa_rsp_data[95]``, M5
   17.907, ``pa_rsp_data[89]``, M5
   18.368, ``pa_rsp_data[88]``, M5
   18.829, ``pa_rsp_data[93]``, M5
   19.290, ``pa_rsp_data[91]``, M5
   19.751, ``pa_rsp_data[90]``, M5
   20.212, ``pa_rsp_data[34]``, M5
   20.673, ``pa_rsp_data[36]``, M5
   21.134, ``pa_rsp_data[31]``, M5
   21.595, ``pa_rsp_data[33]``, M5
   22.056, ``pa_rsp_data[37]``, M5
   22.517, ``pa_rsp_data[28]``, M5
   22.978, ``pa_rsp_data[29]``, M5
   23.440, ``pa_rsp_data[35]``, M5
   23.901, ``pa_rsp_data[16]``, M5
   24.362, ``pa_rsp_data[25]``, M5
   24.823, ``pa_rsp_data[23]``, M5
   25.284, ``pa_rsp_data[24]``, M5
   25.745, ``pa_rsp_data[32]``, M5
   26.206, ``pa_rsp_data[4]``, M5
   26.667, ``pa_rsp_data[17]``, M5
   27.128, ``pa_rsp_data[30]``, M5
   27.589, ``pa_rsp_data[6]``, M5
   28.050, ``pa_rsp_data[19]``, M5
   28.511, ``pa_rsp_data[18]``, M5
   28.972, ``pa_rsp_data[96]``, M5
   29.433, ``pa_rsp_data[97]``, M5
   29.894, ``pa_rsp_data[0]``, M5
   30.355, ``pa_rsp_data[102]``, M5
   30.816, ``pa_rsp_data[103]``, M5
   31.277, ``pa_rsp_data[27]``, M5
   31.738, ``pa_rsp_data[22]``, M5
   32.199, ``pa_rsp_data[20]``, M5
   32.660, ``pa_rsp_data[26]``, M5
   33.121, ``pa_rsp_data[5]``, M5
   33.582, ``pa_rsp_data[70]``, M5
   34.043, ``pa_rsp_data[100]``, M5
   34.504, ``pa_rsp_data[21]``, M5
   34.965, ``pa_rsp_data[71]``, M5
   35.426, ``pa_rsp_data[3]``, M5
   35.887, ``pa_rsp_data[76]``, M5
   36.348, ``pa_rsp_data[14]``, M5
   36.809, ``pa_rsp_data[75]``, M5
   37.270, ``pa_rsp_data[69]``, M5
   37.731, ``pa_rsp_data[99]``, M5
   38.192, ``pa_rsp_data[98]``, M5
   38.653, ``pa_rsp_data[101]``, M5
   39.114, ``pa_rsp_data[7]``, M5
   39.575, ``pa_rsp_data[13]``, M5
   40.036, ``pa_rsp_data[73]``, M5
   40.497, ``pa_rsp_data[38]``, M5
   40.958, ``pa_rsp_data[39]``, M5
   41.419, ``pa_rsp_data[65]``, M5
   41.880, ``pa_rsp_data[111]``, M5
   42.341, ``pa_rsp_data[66]``, M5
   42.802, ``pa_rsp_data[109]``, M5
   43.263, ``pa_rsp_data[2]``, M5
   43.724, ``pa_rsp_data[15]``, M5
   44.185, ``pa_rsp_data[1]``, M5
   44.646, ``pa_rsp_data[74]``, M5
   45.107, ``pa_rsp_data[72]``, M5
   45.569, ``pa_rsp_data[105]``, M5
   46.030, ``pa_rsp_data[110]``, M5
   46.491, ``pa_rsp_data[124]``, M5
   46.952, ``pa_req_tag[3]``, M5
   47.413, ``pa_req_tag[0]``, M5
   47.874, ``pa_rsp_data[77]``, M5
   48.335, ``pa_req_tag[2]``, M5
   48.796, ``pa_req_tag[1]``, M5
   49.257, ``pa_req_tag[6]``, M5
   49.718, ``pa_rsp_data[68]``, M5
   50.179, ``pa_req_tag[5]``, M5
   50.640, ``pa_req_tag[4]``, M5
   51.101, ``pa_rsp_data[84]``, M5
   51.562, ``pa_rsp_data[45]``, M5
   52.023, ``pa_rsp_data[104]``, M5
   52.484, ``pa_rsp_data[108]``, M5
   52.945, ``pa_rsp_data[107]``, M5
   53.406, ``pa_rsp_data[127]``, M5
   53.867, ``pa_rsp_data[47]``, M5
   54.328, ``pa_rsp_data[121]``, M5
   54.789, ``pa_rsp_data[106]``, M5
   55.250, ``pa_rsp_data[115]``, M5
   55.711, ``pa_rsp_data[123]``, M5
   56.172, ``pa_rsp_data[78]``, M5
   56.633, ``pa_rsp_data[11]``, M5
   57.094, ``pa_rsp_data[79]``, M5
   57.555, ``pa_rsp_data[10]``, M5
   58.016, ``pa_rsp_data[82]``, M5
   58.477, ``pa_rsp_data[126]``, M5
   58.938, ``pa_rsp_data[46]``, M5
   59.399, ``pa_rsp_data[12]``, M5
   59.860, ``pa_rsp_data[8]``, M5
   60.321, ``pa_rsp_data[9]``, M5
   60.782, ``pa_rsp_data[113]``, M5
   61.243, ``pa_rsp_data[41]``, M5
   61.704, ``pa_rsp_data[83]``, M5
   62.165, ``pa_rsp_data[81]``, M5
   62.626, ``pa_rsp_data[119]``, M5
   63.087, ``pa_rsp_data[58]``, M5
   63.548, ``pa_rsp_data[125]``, M5
   64.009, ``pa_rsp_data[44]``, M5
   64.470, ``pa_rsp_data[114]``, M5
   64.931, ``pa_rsp_data[118]``, M5
   65.392, ``pa_rsp_status[0]``, M5
   65.853, ``pa_rsp_data[67]``, M5
   66.314, ``pa_rsp_data[60]``, M5
   66.775, ``pa_rsp_data[116]``, M5
   67.236, ``pa_rsp_data[64]``, M5
   67.698, ``pa_rsp_data[120]``, M5
   68.159, ``pa_rsp_data[112]``, M5
   68.620, ``pa_rsp_data[85]``, M5
   69.081, ``pa_rsp_data[43]``, M5
   69.542, ``pa_rsp_data[62]``, M5
   70.003, ``pa_rsp_data[86]``, M5
   70.464, ``pa_rsp_data[122]``, M5
   70.925, ``pa_rsp_data[117]``, M5
   71.386, ``pa_rsp_data[80]``, M5
   71.847, ``pa_rsp_data[42]``, M5
   72.308, ``pa_rsp_data[87]``, M5
   72.769, ``pa_rsp_data[40]``, M5
   73.230, ``pa_rsp_data[61]``, M5
   73.691, ``pa_rsp_data[63]``, M5
   74.152, ``pa_rsp_data[56]``, M5
   74.613, ``pa_rsp_data[59]``, M5
   75.074, ``pa_rsp_data[57]``, M5
   75.535, ``pa_rsp_data[49]``, M5
   75.996, ``pa_rsp_status[1]``, M5
   76.457, ``pa_rsp_data[51]``, M5
   76.918, ``pa_rsp_data[54]``, M5
   77.379, ``pa_rsp_data[52]``, M5
   77.840, ``pa_rsp_data[50]``, M5
   78.301, ``pa_rsp_data[55]``, M5
   78.762, ``pa_rsp_last``, M5
   79.223, ``pa_rsp_data[53]``, M5
   79.684, ``pa_rsp_data[48]``, M5
   80.145, ``pa_rsp_valid``, M5
   80.606, ``pa_rsp_tag[6]``, M5
   81.067, ``pa_rsp_tag[7]``, M5
   81.528, ``pa_rsp_tag[4]``, M5
   81.989, ``pa_rsp_tag[3]``, M5
   82.450, ``pa_rsp_tag[1]``, M5
   82.911, ``pa_rsp_tag[0]``, M5
   83.372, ``pa_rsp_tag[5]``, M5
   83.833, ``pa_rsp_tag[2]``, M5
   84.294, ``pa_wr_data[4]``, M5
   84.755, ``pa_wr_data[7]``, M5
   85.216, ``pa_wr_valid``, M5
   85.677, ``pa_wr_ready``, M5
   86.138, ``pa_wr_data[8]``, M5
   86.599, ``pa_wr_data[9]``, M5
   87.060, ``pa_wr_data[10]``, M5
   87.521, ``pa_wr_data[5]``, M5
   87.982, ``pa_wr_data[2]``, M5
   88.443, ``pa_wr_data[11]``, M5
   88.904, ``pa_wr_data[6]``, M5
   89.365, ``pa_wr_data[12]``, M5
   89.827, ``pa_wr_data[1]``, M5
   90.288, ``pa_wr_data[3]``, M5
   90.749, ``pa_wr_data[17]``, M5
   91.210, ``pa_wr_data[13]``, M5
   91.671, ``pa_wr_data[14]``, M5
   92.132, ``pa_wr_data[20]``, M5
   92.593, ``pa_wr_data[18]``, M5
   93.054, ``pa_wr_data[102]``, M5
   93.515, ``pa_wr_data[16]``, M5
   93.976, ``pa_wr_data[19]``, M5
   94.437, ``pa_wr_data[105]``, M5
   94.898, ``pa_wr_data[98]``, M5
   95.359, ``pa_wr_data[101]``, M5
   95.820, ``pa_wr_data[15]``, M5
   96.281, ``pa_wr_data[100]``, M5
   96.742, ``pa_wr_data[104]``, M5
   97.203, ``pa_wr_data[99]``, M5
   97.664, ``pa_wr_mask[14]``, M5
   98.125, ``pa_wr_data[21]``, M5
   98.586, ``pa_wr_data[103]``, M5
   99.047, ``pa_wr_data[40]``, M5
   99.508, ``pa_wr_data[97]``, M5
   99.969, ``pa_wr_data[38]``, M5
   100.430, ``pa_wr_data[106]``, M5
   100.891, ``pa_wr_data[37]``, M5
   101.352, ``pa_wr_mask[13]``, M5
   101.813, ``pa_wr_data[41]``, M5
   102.274, ``pa_wr_data[94]``, M5
   102.735, ``pa_wr_data[107]``, M5
   103.196, ``pa_wr_mask[12]``, M5
   103.657, ``pa_wr_data[22]``, M5
   104.118, ``pa_wr_data[23]``, M5
   104.579, ``pa_wr_data[95]``, M5
   105.040, ``pa_wr_data[96]``, M5
   105.501, ``pa_wr_data[93]``, M5
   105.962, ``pa_wr_data[110]``, M5
   106.423, ``pa_wr_data[29]``, M5
   106.884, ``pa_wr_data[113]``, M5
   107.345, ``pa_wr_data[108]``, M5
   107.806, ``pa_wr_data[36]``, M5
   108.267, ``pa_wr_data[35]``, M5
   108.728, ``pa_wr_data[0]``, M5
   109.189, ``pa_wr_data[32]``, M5
   109.650, ``pa_wr_data[112]``, M5
   110.111, ``pa_wr_data[111]``, M5
   110.572, ``pa_wr_data[109]``, M5
   111.033, ``pa_wr_data[91]``, M5
   111.494, ``pa_wr_mask[11]``, M5
   111.956, ``pa_wr_data[30]``, M5
   112.417, ``pa_wr_data[42]``, M5
   112.878, ``pa_wr_data[92]``, M5
   113.339, ``pa_wr_mask[15]``, M5
   113.800, ``pa_wr_data[25]``, M5
   114.261, ``pa_wr_data[88]``, M5
   114.722, ``pa_wr_data[123]``, M5
   115.183, ``pa_wr_mask[3]``, M5
   115.644, ``pa_wr_data[126]``, M5
   116.105, ``pa_wr_data[119]``, M5
   116.566, ``pa_wr_data[127]``, M5
   117.027, ``pa_wr_mask[0]``, M5
   117.488, ``pa_wr_data[117]``, M5
   117.949, ``pa_wr_mask[1]``, M5
   118.410, ``pa_wr_mask[4]``, M5
   118.871, ``pa_wr_data[89]``, M5
   119.332, ``pa_wr_data[90]``, M5
   119.793, ``pa_wr_data[39]``, M5
   120.254, ``pa_wr_data[33]``, M5
   120.715, ``pa_wr_data[120]``, M5
   121.176, ``pa_wr_mask[10]``, M5
   121.637, ``pa_wr_data[34]``, M5
   122.098, ``pa_wr_data[114]``, M5
   122.559, ``pa_wr_data[116]``, M5
   123.020, ``pa_wr_mask[7]``, M5
   123.481, ``pa_wr_data[31]``, M5
   123.942, ``pa_wr_data[24]``, M5
   124.403, ``pa_wr_data[28]``, M5
   124.864, ``pa_wr_data[115]``, M5
   125.325, ``pa_wr_data[118]``, M5
   125.786, ``pa_wr_data[27]``, M5
   126.247, ``pa_wr_data[43]``, M5
   126.708, ``pa_wr_data[26]``, M5
   127.169, ``pa_wr_data[87]``, M5
   127.630, ``pa_wr_mask[2]``, M5
   128.091, ``pa_wr_data[122]``, M5
   128.552, ``pa_wr_data[121]``, M5
   129.013, ``pa_wr_data[124]``, M5
   129.474, ``pa_wr_data[84]``, M5
   129.935, ``pa_wr_data[125]``, M5
   130.396, ``pa_wr_data[85]``, M5
   130.857, ``pa_wr_mask[5]``, M5
   131.318, ``pa_wr_mask[8]``, M5
   131.779, ``pa_wr_mask[9]``, M5
   132.240, ``pa_wr_mask[6]``, M5
   132.701, ``pa_wr_data[80]``, M5
   133.162, ``pa_wr_data[86]``, M5
   133.623, ``pa_wr_data[83]``, M5
   134.085, ``pa_wr_data[46]``, M5
   134.546, ``pa_wr_data[78]``, M5
   135.007, ``pa_wr_data[50]``, M5
   135.468, ``pa_wr_data[82]``, M5
   135.929, ``pa_wr_data[81]``, M5
   136.390, ``pa_wr_data[44]``, M5
   136.851, ``pa_wr_data[49]``, M5
   137.312, ``pa_wr_data[77]``, M5
   137.773, ``pa_wr_data[48]``, M5
   138.234, ``pa_wr_data[79]``, M5
   138.695, ``pa_wr_data[76]``, M5
   139.156, ``pa_wr_data[45]``, M5
   139.617, ``pa_wr_data[75]``, M5
   140.078, ``pa_wr_data[72]``, M5
   140.539, ``pa_wr_data[71]``, M5
   141.000, ``pa_wr_data[47]``, M5
   141.461, ``pa_wr_data[69]``, M5
   141.922, ``pa_wr_data[65]``, M5
   142.383, ``pa_wr_data[60]``, M5
   142.844, ``pa_wr_data[56]``, M5
   143.305, ``pa_wr_data[67]``, M5
   143.766, ``pa_wr_data[70]``, M5
   144.227, ``pa_wr_data[52]``, M5
   144.688, ``pa_wr_data[51]``, M5
   145.149, ``pa_wr_data[74]``, M5
   145.610, ``pa_wr_data[73]``, M5
   146.071, ``pa_wr_data[68]``, M5
   146.532, ``pa_wr_data[63]``, M5
   146.993, ``pa_wr_data[64]``, M5
   147.454, ``pa_wr_data[62]``, M5
   147.915, ``pa_wr_data[53]``, M5
   148.376, ``pa_wr_data[54]``, M5
   148.837, ``pa_wr_data[66]``, M5
   149.298, ``pa_wr_data[61]``, M5
   149.759, ``pa_wr_data[55]``, M5
   150.220, ``pa_wr_data[57]``, M5
   150.681, ``pa_wr_data[58]``, M5
   151.142, ``pa_wr_data[59]``, M5
   152.906, ``rst_n``, M5
   155.974, ``clk``, M5
   157.738, ``pb_wr_data[17]``, M5
   158.199, ``pb_wr_data[15]``, M5
   158.660, ``pb_wr_data[14]``, M5
   159.121, ``pb_wr_data[19]``, M5
   159.582, ``pb_wr_data[22]``, M5
   160.043, ``pb_wr_data[11]``, M5
   160.504, ``pb_wr_data[24]``, M5
   160.965, ``pb_wr_data[9]``, M5
   161.426, ``pb_wr_data[8]``, M5
   161.887, ``pb_wr_data[26]``, M5
   162.348, ``pb_wr_data[29]``, M5
   162.809, ``pb_wr_data[30]``, M5
   163.270, ``pb_wr_data[32]``, M5
   163.731, ``pb_wr_data[33]``, M5
   164.192, ``pb_wr_data[35]``, M5
   164.653, ``pb_wr_data[34]``, M5
   165.114, ``pb_wr_data[5]``, M5
   165.575, ``pb_wr_data[6]``, M5
   166.036, ``pb_wr_data[3]``, M5
   166.497, ``pb_wr_data[40]``, M5
   166.958, ``pb_wr_data[39]``, M5
   167.419, ``pb_wr_data[16]``, M5
   167.880, ``pb_wr_data[1]``, M5
   168.341, ``pb_wr_data[20]``, M5
   168.802, ``pb_wr_data[18]``, M5
   169.263, ``pb_wr_data[13]``, M5
   169.724, ``pb_wr_data[21]``, M5
   170.185, ``pb_wr_data[4]``, M5
   170.646, ``pb_wr_data[10]``, M5
   171.107, ``pb_wr_data[12]``, M5
   171.568, ``pb_wr_data[25]``, M5
   172.029, ``pb_wr_data[23]``, M5
   172.490, ``pb_wr_data[7]``, M5
   172.951, ``pb_wr_data[38]``, M5
   173.412, ``pb_rsp_tag[5]``, M5
   173.873, ``pb_wr_data[27]``, M5
   174.334, ``pb_wr_data[28]``, M5
   174.795, ``pb_wr_data[31]``, M5
   175.257, ``pb_wr_data[41]``, M5
   175.718, ``pb_wr_data[36]``, M5
   176.179, ``pb_wr_data[37]``, M5
   176.640, ``pb_wr_data[2]``, M5
   177.101, ``pb_wr_mask[15]``, M5
   177.562, ``pb_wr_data[127]``, M5
   178.023, ``pb_wr_data[43]``, M5
   178.484, ``pb_wr_data[0]``, M5
   178.945, ``pb_wr_mask[4]``, M5
   179.406, ``pb_wr_mask[5]``, M5
   179.867, ``pb_wr_mask[8]``, M5
   180.328, ``pb_wr_mask[1]``, M5
   180.789, ``pb_wr_data[42]``, M5
   181.250, ``pb_wr_data[44]``, M5
   181.711, ``pb_wr_data[47]``, M5
   182.172, ``pb_wr_data[50]``, M5
   182.633, ``pb_wr_mask[6]``, M5
   183.094, ``pb_wr_data[48]``, M5
   183.555, ``pb_wr_mask[7]``, M5
   184.016, ``pb_rsp_tag[2]``, M5
   184.477, ``pb_wr_data[45]``, M5
   184.938, ``pb_wr_mask[13]``, M5
   185.399, ``pb_wr_data[46]``, M5
   185.860, ``pb_wr_mask[0]``, M5
   186.321, ``pb_rsp_tag[4]``, M5
   186.782, ``pb_wr_data[103]``, M5
   187.243, ``pb_wr_data[107]``, M5
   187.704, ``pb_wr_data[109]``, M5
   188.165, ``pb_wr_data[106]``, M5
   188.626, ``pb_wr_data[100]``, M5
   189.087, ``pb_wr_data[99]``, M5
   189.548, ``pb_wr_data[113]``, M5
   190.009, ``pb_wr_data[49]``, M5
   190.470, ``pb_wr_data[111]``, M5
   190.931, ``pb_wr_data[119]``, M5
   191.392, ``pb_wr_data[124]``, M5
   191.853, ``pb_wr_data[121]``, M5
   192.314, ``pb_wr_data[115]``, M5
   192.775, ``pb_rsp_tag[0]``, M5
   193.236, ``pb_wr_data[51]``, M5
   193.697, ``pb_wr_mask[2]``, M5
   194.158, ``pb_wr_data[96]``, M5
   194.619, ``pb_wr_data[126]``, M5
   195.080, ``pb_wr_data[108]``, M5
   195.541, ``pb_wr_data[93]``, M5
   196.002, ``pb_wr_mask[3]``, M5
   196.463, ``pb_wr_data[92]``, M5
   196.924, ``pb_wr_data[52]``, M5
   197.386, ``pb_wr_data[53]``, M5
   197.847, ``pb_wr_mask[11]``, M5
   198.308, ``pb_wr_mask[10]``, M5
   198.769, ``pb_wr_mask[14]``, M5
   199.230, ``pb_wr_data[91]``, M5
   199.691, ``pb_wr_mask[9]``, M5
   200.152, ``pb_wr_mask[12]``, M5
   200.613, ``pb_wr_data[101]``, M5
   201.074, ``pb_wr_data[55]``, M5
   201.535, ``pb_wr_data[123]``, M5
   201.996, ``pb_wr_data[118]``, M5
   202.457, ``pb_wr_data[125]``, M5
   202.918, ``pb_wr_data[112]``, M5
   203.379, ``pb_wr_data[116]``, M5
   203.840, ``pb_wr_data[105]``, M5
   204.301, ``pb_wr_data[97]``, M5
   204.762, ``pb_wr_data[110]``, M5
   205.223, ``pb_wr_data[98]``, M5
   205.684, ``pb_wr_data[114]``, M5
   206.145, ``pb_wr_data[122]``, M5
   206.606, ``pb_wr_data[102]``, M5
   207.067, ``pb_wr_data[90]``, M5
   207.528, ``pb_wr_data[95]``, M5
   207.989, ``pb_wr_data[104]``, M5
   208.450, ``pb_wr_data[120]``, M5
   208.911, ``pb_wr_data[117]``, M5
   209.372, ``pb_wr_data[94]``, M5
   209.833, ``pb_wr_data[56]``, M5
   210.294, ``pb_wr_data[57]``, M5
   210.755, ``pb_wr_data[59]``, M5
   211.216, ``pb_rsp_tag[1]``, M5
   211.677, ``pb_wr_data[54]``, M5
   212.138, ``pb_wr_data[88]``, M5
   212.599, ``pb_wr_data[64]``, M5
   213.060, ``pb_wr_data[65]``, M5
   213.521, ``pb_wr_data[62]``, M5
   213.982, ``pb_wr_data[58]``, M5
   214.443, ``pb_wr_data[66]``, M5
   214.904, ``pb_wr_data[63]``, M5
   215.365, ``pb_wr_data[60]``, M5
   215.826, ``pb_wr_data[61]``, M5
   216.287, ``pb_rsp_tag[3]``, M5
   216.748, ``pb_wr_data[89]``, M5
   217.209, ``pb_wr_data[67]``, M5
   217.670, ``pb_wr_valid``, M5
   218.131, ``pb_wr_data[87]``, M5
   218.592, ``pb_wr_ready``, M5
   219.053, ``pb_wr_data[69]``, M5
   219.515, ``pb_wr_data[86]``, M5
   219.976, ``pb_wr_data[82]``, M5
   220.437, ``pb_wr_data[70]``, M5
   220.898, ``pb_wr_data[76]``, M5
   221.359, ``pb_wr_data[84]``, M5
   221.820, ``pb_wr_data[83]``, M5
   222.281, ``pb_wr_data[78]``, M5
   222.742, ``pb_wr_data[81]``, M5
   223.203, ``pb_wr_data[85]``, M5
   223.664, ``pb_wr_data[80]``, M5
   224.125, ``pb_wr_data[79]``, M5
   224.586, ``pb_wr_data[68]``, M5
   225.047, ``pb_rsp_tag[6]``, M5
   225.508, ``pb_wr_data[77]``, M5
   225.969, ``pb_wr_data[71]``, M5
   226.430, ``pb_req_tag[3]``, M5
   226.891, ``pb_req_tag[2]``, M5
   227.352, ``pb_req_tag[1]``, M5
   227.813, ``pb_wr_data[75]``, M5
   228.274, ``pb_wr_data[73]``, M5
   228.735, ``pb_wr_data[74]``, M5
   229.196, ``pb_wr_data[72]``, M5
   229.657, ``pb_req_tag[0]``, M5
   230.118, ``pb_rsp_tag[7]``, M5
   230.579, ``pb_req_tag[4]``, M5
   231.040, ``pb_rsp_valid``, M5
   231.501, ``pb_req_tag[5]``, M5
   231.962, ``pb_rsp_last``, M5
   232.423, ``pb_req_tag[6]``, M5
   232.884, ``pb_req_addr[5]``, M5
   233.345, ``pb_req_addr[7]``, M5
   233.806, ``pb_req_addr[10]``, M5
   234.267, ``pb_req_addr[9]``, M5
   234.728, ``pb_req_addr[8]``, M5
   235.189, ``pb_req_addr[6]``, M5
   235.650, ``pb_req_tag[7]``, M5
   236.111, ``pb_req_addr[11]``, M5
   236.572, ``pb_req_addr[23]``, M5
   237.033, ``pb_req_addr[14]``, M5
   237.494, ``pb_req_addr[3]``, M5
   237.955, ``pb_req_addr[4]``, M5
   238.416, ``pb_req_beats[0]``, M5
   238.877, ``pb_req_addr[19]``, M5
   239.338, ``pb_req_addr[25]``, M5
   239.799, ``pb_req_op[0]``, M5
   240.260, ``pb_req_op[1]``, M5
   240.721, ``pb_req_addr[16]``, M5
   241.182, ``pb_req_addr[1]``, M5
   241.644, ``pb_req_ready``, M5
   242.105, ``pb_req_valid``, M5
   242.566, ``pb_req_beats[1]``, M5
   243.027, ``pb_req_addr[18]``, M5
   243.488, ``pb_req_addr[15]``, M5
   243.949, ``pb_req_addr[0]``, M5
   244.410, ``pb_req_addr[2]``, M5
   244.871, ``pb_req_addr[24]``, M5
   245.332, ``pb_req_addr[12]``, M5
   245.793, ``pb_req_addr[22]``, M5
   246.254, ``pb_req_addr[17]``, M5
   246.715, ``pb_req_addr[13]``, M5
   247.176, ``pb_req_addr[21]``, M5
   247.637, ``pb_req_addr[20]``, M5
   248.098, ``pb_rsp_status[1]``, M5
   248.559, ``pb_rsp_status[0]``, M5
   249.020, ``pb_rsp_data[122]``, M5
   249.481, ``pb_rsp_data[123]``, M5
   249.942, ``pb_rsp_data[126]``, M5
   250.403, ``pb_rsp_data[120]``, M5
   250.864, ``pb_rsp_data[121]``, M5
   251.325, ``pb_rsp_data[125]``, M5
   251.786, ``pb_rsp_data[127]``, M5
   252.247, ``pb_rsp_data[119]``, M5
   252.708, ``pb_rsp_data[118]``, M5
   253.169, ``pb_rsp_data[124]``, M5
   253.630, ``pb_rsp_data[112]``, M5
   254.091, ``pb_rsp_data[116]``, M5
   254.552, ``pb_rsp_data[113]``, M5
   255.013, ``pb_rsp_data[38]``, M5
   255.474, ``pb_rsp_data[3]``, M5
   255.935, ``pb_rsp_data[115]``, M5
   256.396, ``pb_rsp_data[114]``, M5
   256.857, ``pb_rsp_data[117]``, M5
   257.318, ``pb_rsp_data[39]``, M5
   257.779, ``pb_rsp_data[7]``, M5
   258.240, ``pb_rsp_data[1]``, M5
   258.701, ``pb_rsp_data[36]``, M5
   259.162, ``pb_rsp_data[6]``, M5
   259.623, ``pb_rsp_data[34]``, M5
   260.084, ``pb_rsp_data[0]``, M5
   260.545, ``pb_rsp_data[37]``, M5
   261.006, ``pb_rsp_data[2]``, M5
   261.467, ``pb_rsp_data[35]``, M5
   261.928, ``pb_rsp_data[40]``, M5
   262.389, ``pb_rsp_data[33]``, M5
   262.850, ``pb_rsp_data[5]``, M5
   263.311, ``pb_rsp_data[109]``, M5
   263.773, ``pb_rsp_data[4]``, M5
   264.234, ``pb_rsp_data[111]``, M5
   264.695, ``pb_rsp_data[32]``, M5
   265.156, ``pb_rsp_data[110]``, M5
   265.617, ``pb_rsp_data[69]``, M5
   266.078, ``pb_rsp_data[108]``, M5
   266.539, ``pb_rsp_data[30]``, M5
   267.000, ``pb_rsp_data[45]``, M5
   267.461, ``pb_rsp_data[46]``, M5
   267.922, ``pb_rsp_data[68]``, M5
   268.383, ``pb_rsp_data[41]``, M5
   268.844, ``pb_rsp_data[43]``, M5
   269.305, ``pb_rsp_data[71]``, M5
   269.766, ``pb_rsp_data[42]``, M5
   270.227, ``pb_rsp_data[70]``, M5
   270.688, ``pb_rsp_data[64]``, M5
   271.149, ``pb_rsp_data[67]``, M5
   271.610, ``pb_rsp_data[44]``, M5
   272.071, ``pb_rsp_data[47]``, M5
   272.532, ``pb_rsp_data[66]``, M5
   272.993, ``pb_rsp_data[31]``, M5
   273.454, ``pb_rsp_data[106]``, M5
   273.915, ``pb_rsp_data[65]``, M5
   274.376, ``pb_rsp_data[105]``, M5
   274.837, ``pb_rsp_data[104]``, M5
   275.298, ``pb_rsp_data[107]``, M5
   275.759, ``pb_rsp_data[59]``, M5
   276.220, ``pb_rsp_data[62]``, M5
   276.681, ``pb_rsp_data[28]``, M5
   277.142, ``pb_rsp_data[61]``, M5
   277.603, ``pb_rsp_data[103]``, M5
   278.064, ``pb_rsp_data[48]``, M5
   278.525, ``pb_rsp_data[60]``, M5
   278.986, ``pb_rsp_data[29]``, M5
   279.447, ``pb_rsp_data[50]``, M5
   279.908, ``pb_rsp_data[51]``, M5
   280.369, ``pb_rsp_data[58]``, M5
   280.830, ``pb_rsp_data[56]``, M5
   281.291, ``pb_rsp_data[63]``, M5
   281.752, ``pb_rsp_data[54]``, M5
   282.213, ``pb_rsp_data[53]``, M5
   282.674, ``pb_rsp_data[102]``, M5
   283.135, ``pb_rsp_data[26]``, M5
   283.596, ``pb_rsp_data[100]``, M5
   284.057, ``pb_rsp_data[52]``, M5
   284.518, ``pb_rsp_data[49]``, M5
   284.979, ``pb_rsp_data[55]``, M5
   285.440, ``pb_rsp_data[57]``, M5
   285.902, ``pb_rsp_data[101]``, M5
   286.363, ``pb_rsp_data[98]``, M5
   286.824, ``pb_rsp_data[99]``, M5
   287.285, ``pb_rsp_data[96]``, M5
   287.746, ``pb_rsp_data[97]``, M5
   288.207, ``pb_rsp_data[75]``, M5
   288.668, ``pb_rsp_data[76]``, M5
   289.129, ``pb_rsp_data[27]``, M5
   289.590, ``pb_rsp_data[24]``, M5
   290.051, ``pb_rsp_data[77]``, M5
   290.512, ``pb_rsp_data[72]``, M5
   290.973, ``pb_rsp_data[25]``, M5
   291.434, ``pb_rsp_data[73]``, M5
   291.895, ``pb_rsp_data[74]``, M5
   292.356, ``pb_rsp_data[78]``, M5
   292.817, ``pb_rsp_data[17]``, M5
   293.278, ``pb_rsp_data[23]``, M5
   293.739, ``pb_rsp_data[22]``, M5
   294.200, ``pb_rsp_data[79]``, M5
   294.661, ``pb_rsp_data[85]``, M5
   295.122, ``pb_rsp_data[19]``, M5
   295.583, ``pb_rsp_data[12]``, M5
   296.044, ``pb_rsp_data[14]``, M5
   296.505, ``pb_rsp_data[18]``, M5
   296.966, ``pb_rsp_data[94]``, M5
   297.427, ``pb_rsp_data[10]``, M5
   297.888, ``pb_rsp_data[8]``, M5
   298.349, ``pb_rsp_data[11]``, M5
   298.810, ``pb_rsp_data[13]``, M5
   299.271, ``pb_rsp_data[21]``, M5
   299.732, ``pb_rsp_data[20]``, M5
   300.193, ``pb_rsp_data[9]``, M5
   300.654, ``pb_rsp_data[16]``, M5
   301.115, ``pb_rsp_data[82]``, M5
   301.576, ``pb_rsp_data[86]``, M5
   302.037, ``pb_rsp_data[89]``, M5
   302.498, ``pb_rsp_data[81]``, M5
   302.959, ``pb_rsp_data[15]``, M5
   303.420, ``pb_rsp_data[93]``, M5
   303.881, ``pb_rsp_data[83]``, M5
   304.342, ``pb_rsp_data[84]``, M5
   304.803, ``pb_rsp_data[92]``, M5
   305.264, ``pb_rsp_data[87]``, M5
   305.725, ``pb_rsp_data[88]``, M5
   306.186, ``pb_rsp_data[80]``, M5
   306.647, ``pb_rsp_data[90]``, M5
   307.108, ``pb_rsp_data[95]``, M5
   307.569, ``pb_rsp_data[91]``, M5

.. csv-table:: South edge, west to east (299 pins)
   :header: "x (um)", "Port", "Layer"
   :widths: 20 60 20

   1.479, ``fl_addr[15]``, M5
   2.276, ``fl_owner``, M5
   3.073, ``fl_addr[25]``, M5
   3.870, ``fl_addr[13]``, M5
   4.667, ``fl_addr[12]``, M5
   5.464, ``fl_addr[10]``, M5
   6.261, ``fl_data[84]``, M5
   7.058, ``fl_data[80]``, M5
   7.856, ``fl_data[81]``, M5
   8.653, ``fl_data[75]``, M5
   9.450, ``fl_data[90]``, M5
   10.247, ``fl_data[85]``, M5
   11.044, ``fl_data[89]``, M5
   11.841, ``fl_data[87]``, M5
   12.638, ``fl_data[78]``, M5
   13.435, ``fl_data[83]``, M5
   14.233, ``fl_data[74]``, M5
   15.030, ``fl_data[82]``, M5
   15.827, ``fl_data[88]``, M5
   16.624, ``fl_data[73]``, M5
   17.421, ``fl_data[69]``, M5
   18.218, ``fl_data[76]``, M5
   19.015, ``fl_data[66]``, M5
   19.812, ``fl_data[67]``, M5
   20.610, ``fl_data[77]``, M5
   21.407, ``fl_data[70]``, M5
   22.204, ``fl_data[72]``, M5
   23.001, ``fl_data[79]``, M5
   23.798, ``fl_data[65]``, M5
   24.595, ``fl_data[86]``, M5
   25.392, ``fl_data[91]``, M5
   26.189, ``fl_data[68]``, M5
   26.987, ``fl_data[71]``, M5
   27.784, ``fl_data[92]``, M5
   28.581, ``fl_data[103]``, M5
   29.378, ``fl_data[111]``, M5
   30.175, ``fl_data[98]``, M5
   30.972, ``fl_data[94]``, M5
   31.769, ``fl_data[97]``, M5
   32.566, ``fl_data[108]``, M5
   33.364, ``fl_data[93]``, M5
   34.161, ``fl_data[99]``, M5
   34.958, ``fl_data[109]``, M5
   35.755, ``fl_data[96]``, M5
   36.552, ``fl_data[107]``, M5
   37.349, ``fl_data[64]``, M5
   38.146, ``fl_data[102]``, M5
   38.943, ``fl_data[95]``, M5
   39.741, ``fl_data[110]``, M5
   40.538, ``fl_data[101]``, M5
   41.335, ``fl_data[100]``, M5
   42.132, ``fl_data[105]``, M5
   42.929, ``fl_data[106]``, M5
   43.726, ``fl_data[104]``, M5
   44.523, ``fl_data[113]``, M5
   45.320, ``fl_data[119]``, M5
   46.118, ``fl_data[62]``, M5
   46.915, ``fl_data[4]``, M5
   47.712, ``fl_data[120]``, M5
   48.509, ``fl_data[63]``, M5
   49.306, ``fl_data[16]``, M5
   50.103, ``fl_data[114]``, M5
   50.900, ``fl_data[11]``, M5
   51.697, ``fl_data[13]``, M5
   52.495, ``fl_data[3]``, M5
   53.292, ``fl_mask[15]``, M5
   54.089, ``fl_data[127]``, M5
   54.886, ``fl_data[14]``, M5
   55.683, ``fl_data[57]``, M5
   56.480, ``fl_data[2]``, M5
   57.277, ``fl_data[112]``, M5
   58.074, ``fl_data[5]``, M5
   58.872, ``fl_data[55]``, M5
   59.669, ``fl_data[19]``, M5
   60.466, ``fl_data[56]``, M5
   61.263, ``fl_data[45]``, M5
   62.060, ``fl_data[17]``, M5
   62.857, ``fl_data[12]``, M5
   63.654, ``fl_data[20]``, M5
   64.451, ``fl_data[1]``, M5
   65.249, ``fl_data[117]``, M5
   66.046, ``fl_data[6]``, M5
   66.843, ``fl_data[0]``, M5
   67.640, ``fl_data[7]``, M5
   68.437, ``fl_data[34]``, M5
   69.234, ``fl_data[18]``, M5
   70.031, ``fl_data[52]``, M5
   70.828, ``fl_data[49]``, M5
   71.626, ``fl_data[50]``, M5
   72.423, ``fl_data[33]``, M5
   73.220, ``fl_data[36]``, M5
   74.017, ``fl_data[118]``, M5
   74.814, ``fl_data[31]``, M5
   75.611, ``fl_data[10]``, M5
   76.408, ``fl_mask[14]``, M5
   77.205, ``fl_mask[11]``, M5
   78.003, ``fl_data[60]``, M5
   78.800, ``fl_data[29]``, M5
   79.597, ``fl_data[46]``, M5
   80.394, ``fl_data[8]``, M5
   81.191, ``fl_data[9]``, M5
   81.988, ``fl_data[15]``, M5
   82.785, ``fl_data[40]``, M5
   83.582, ``fl_data[115]``, M5
   84.380, ``fl_data[58]``, M5
   85.177, ``fl_data[25]``, M5
   85.974, ``fl_mask[12]``, M5
   86.771, ``fl_data[59]``, M5
   87.568, ``fl_data[42]``, M5
   88.365, ``fl_data[39]``, M5
   89.162, ``fl_data[47]``, M5
   89.959, ``fl_data[37]``, M5
   90.757, ``fl_data[122]``, M5
   91.554, ``fl_data[53]``, M5
   92.351, ``fl_mask[10]``, M5
   93.148, ``fl_data[48]``, M5
   93.945, ``fl_data[121]``, M5
   94.742, ``fl_data[21]``, M5
   95.539, ``fl_data[116]``, M5
   96.336, ``fl_data[32]``, M5
   97.134, ``fl_data[54]``, M5
   97.931, ``fl_data[61]``, M5
   98.728, ``fl_data[38]``, M5
   99.525, ``fl_data[43]``, M5
   100.322, ``fl_addr[4]``, M5
   101.119, ``fl_data[28]``, M5
   101.916, ``fl_data[44]``, M5
   102.713, ``fl_data[41]``, M5
   103.511, ``fl_mask[13]``, M5
   104.308, ``fl_data[51]``, M5
   105.105, ``fl_data[24]``, M5
   105.902, ``fl_mask[9]``, M5
   106.699, ``fl_data[35]``, M5
   107.496, ``fl_addr[3]``, M5
   108.293, ``fl_ready``, M5
   109.090, ``fl_data[23]``, M5
   109.888, ``fl_beat[1]``, M5
   110.685, ``fl_valid``, M5
   111.482, ``fl_beat[0]``, M5
   112.279, ``fl_mask[8]``, M5
   113.076, ``fl_data[123]``, M5
   113.873, ``fl_data[30]``, M5
   114.670, ``fl_mask[7]``, M5
   115.467, ``fl_mask[6]``, M5
   116.265, ``fl_req``, M5
   117.062, ``fl_data[124]``, M5
   117.859, ``fl_mask[5]``, M5
   118.656, ``fl_empty``, M5
   119.453, ``fl_data[26]``, M5
   120.250, ``fl_data[27]``, M5
   121.047, ``fl_data[126]``, M5
   121.845, ``fl_data[22]``, M5
   122.642, ``fl_data[125]``, M5
   123.439, ``fl_mask[4]``, M5
   124.236, ``fl_mask[2]``, M5
   125.033, ``fl_mask[3]``, M5
   125.830, ``fl_mask[1]``, M5
   126.627, ``fl_mask[0]``, M5
   127.424, ``fl_addr[6]``, M5
   128.222, ``fl_addr[2]``, M5
   129.019, ``fl_addr[7]``, M5
   129.816, ``fl_addr[0]``, M5
   130.613, ``fl_addr[5]``, M5
   131.410, ``fl_addr[1]``, M5
   132.207, ``fl_addr[23]``, M5
   133.004, ``fl_addr[16]``, M5
   133.801, ``fl_addr[17]``, M5
   134.599, ``fl_addr[18]``, M5
   135.396, ``fl_addr[19]``, M5
   136.193, ``fl_addr[22]``, M5
   136.990, ``fl_addr[8]``, M5
   137.787, ``fl_addr[14]``, M5
   138.584, ``fl_addr[11]``, M5
   139.381, ``fl_addr[9]``, M5
   140.178, ``fl_addr[20]``, M5
   140.976, ``fl_addr[24]``, M5
   141.773, ``fl_addr[21]``, M5
   142.785, ``scan_in[7]``, M5
   144.012, ``scan_in[6]``, M5
   145.238, ``scan_out[1]``, M5
   146.465, ``scan_in[5]``, M5
   147.692, ``scan_in[1]``, M5
   148.919, ``scan_out[4]``, M5
   150.146, ``scan_in[2]``, M5
   151.373, ``scan_in[4]``, M5
   152.600, ``scan_in[3]``, M5
   153.827, ``scan_in[0]``, M5
   155.053, ``scan_out[2]``, M5
   156.280, ``scan_in[8]``, M5
   157.507, ``test_mode``, M5
   158.734, ``scan_out[8]``, M5
   159.961, ``scan_en``, M5
   161.188, ``scan_out[0]``, M5
   162.415, ``scan_out[6]``, M5
   163.642, ``scan_out[7]``, M5
   164.868, ``scan_out[5]``, M5
   166.095, ``scan_out[3]``, M5
   167.400, ``ring_in_data[21]``, M5
   168.784, ``ring_in_data[23]``, M5
   170.167, ``ring_in_data[19]``, M5
   171.550, ``ring_in_data[27]``, M5
   172.933, ``ring_in_data[20]``, M5
   174.317, ``ring_in_data[18]``, M5
   175.700, ``ring_out_data[23]``, M5
   177.083, ``ring_out_data[19]``, M5
   178.466, ``ring_out_data[21]``, M5
   179.850, ``ring_out_data[27]``, M5
   181.233, ``ring_in_data[29]``, M5
   182.616, ``ring_in_data[15]``, M5
   183.999, ``ring_out_data[20]``, M5
   185.383, ``ring_in_data[14]``, M5
   186.766, ``ring_out_data[18]``, M5
   188.149, ``ring_out_data[29]``, M5
   189.532, ``ring_out_data[15]``, M5
   190.916, ``ring_out_data[14]``, M5
   192.299, ``ring_in_data[13]``, M5
   193.682, ``ring_in_addr[15]``, M5
   195.065, ``ring_in_addr[13]``, M5
   196.449, ``ring_in_addr[11]``, M5
   197.832, ``ring_in_addr[14]``, M5
   199.215, ``ring_out_addr[15]``, M5
   200.598, ``ring_out_addr[13]``, M5
   201.982, ``ring_in_data[31]``, M5
   203.365, ``ring_out_addr[11]``, M5
   204.748, ``ring_in_addr[12]``, M5
   206.131, ``ring_out_addr[12]``, M5
   207.515, ``ring_out_addr[14]``, M5
   208.898, ``ring_out_data[31]``, M5
   210.281, ``ring_in_addr[10]``, M5
   211.664, ``ring_in_addr[9]``, M5
   213.048, ``ring_in_addr[8]``, M5
   214.431, ``ring_out_data[13]``, M5
   215.814, ``ring_out_addr[10]``, M5
   217.197, ``ring_in_data[25]``, M5
   218.581, ``ring_out_valid``, M5
   219.964, ``ring_in_data[16]``, M5
   221.347, ``ring_out_write``, M5
   222.730, ``ring_out_addr[9]``, M5
   224.114, ``ring_out_addr[8]``, M5
   225.497, ``ring_rst_n``, M5
   226.880, ``ring_out_data[25]``, M5
   228.263, ``ring_in_data[22]``, M5
   229.647, ``ring_in_data[24]``, M5
   231.030, ``ring_in_data[26]``, M5
   232.413, ``ring_out_data[16]``, M5
   233.796, ``ring_out_data[26]``, M5
   235.180, ``ring_in_addr[7]``, M5
   236.563, ``ring_out_data[22]``, M5
   237.946, ``ring_out_data[24]``, M5
   239.329, ``ring_in_addr[6]``, M5
   240.713, ``ring_in_data[30]``, M5
   242.096, ``ring_out_addr[7]``, M5
   243.479, ``ring_in_addr[5]``, M5
   244.862, ``ring_clk``, M5
   246.246, ``ring_out_addr[6]``, M5
   247.629, ``ring_out_addr[5]``, M5
   249.012, ``ring_out_data[30]``, M5
   250.395, ``ring_in_valid``, M5
   251.778, ``ring_in_write``, M5
   253.162, ``ring_in_data[12]``, M5
   254.545, ``ring_in_data[28]``, M5
   255.928, ``ring_in_addr[4]``, M5
   257.311, ``ring_out_addr[4]``, M5
   258.695, ``ring_in_addr[3]``, M5
   260.078, ``ring_in_data[17]``, M5
   261.461, ``ring_out_addr[3]``, M5
   262.844, ``ring_in_addr[2]``, M5
   264.228, ``ring_in_addr[0]``, M5
   265.611, ``ring_in_addr[1]``, M5
   266.994, ``ring_out_data[12]``, M5
   268.377, ``ring_out_data[28]``, M5
   269.761, ``ring_out_addr[0]``, M5
   271.144, ``ring_out_data[17]``, M5
   272.527, ``ring_out_addr[2]``, M5
   273.910, ``ring_in_data[0]``, M5
   275.294, ``ring_out_addr[1]``, M5
   276.677, ``ring_in_data[1]``, M5
   278.060, ``ring_in_data[11]``, M5
   279.443, ``ring_out_data[11]``, M5
   280.827, ``ring_in_data[3]``, M5
   282.210, ``ring_in_data[2]``, M5
   283.593, ``ring_in_data[4]``, M5
   284.976, ``ring_out_data[3]``, M5
   286.360, ``ring_out_data[0]``, M5
   287.743, ``ring_in_data[5]``, M5
   289.126, ``ring_out_data[1]``, M5
   290.509, ``ring_in_data[8]``, M5
   291.893, ``ring_out_data[5]``, M5
   293.276, ``ring_out_data[4]``, M5
   294.659, ``ring_in_data[6]``, M5
   296.042, ``ring_in_data[7]``, M5
   297.426, ``ring_in_data[9]``, M5
   298.809, ``ring_out_data[2]``, M5
   300.192, ``ring_in_data[10]``, M5
   301.575, ``ring_out_data[8]``, M5
   302.959, ``ring_out_data[9]``, M5
   304.342, ``ring_out_data[6]``, M5
   305.725, ``ring_out_data[7]``, M5
   307.108, ``ring_out_data[10]``, M5

.. csv-table:: West edge, south to north (272 pins)
   :header: "y (um)", "Port", "Layer"
   :widths: 20 60 20

   6.924, ``pt_in_data[230]``, M4
   7.020, ``pt_in_data[49]``, M4
   7.116, ``pt_in_data[218]``, M4
   7.212, ``pt_in_data[189]``, M4
   7.308, ``pt_in_data[135]``, M4
   7.404, ``pt_in_data[168]``, M4
   7.500, ``pt_in_data[245]``, M4
   7.596, ``pt_in_data[122]``, M4
   7.692, ``pt_in_data[159]``, M4
   7.788, ``pt_in_data[242]``, M4
   7.884, ``pt_in_data[250]``, M4
   7.980, ``pt_in_data[114]``, M4
   8.076, ``pt_in_data[29]``, M4
   8.172, ``pt_in_data[132]``, M4
   8.268, ``pt_in_data[180]``, M4
   8.364, ``pt_in_data[158]``, M4
   8.460, ``pt_in_data[30]``, M4
   8.556, ``pt_in_data[223]``, M4
   8.652, ``pt_in_data[136]``, M4
   8.748, ``pt_in_data[231]``, M4
   8.844, ``pt_in_data[160]``, M4
   8.940, ``pt_in_data[116]``, M4
   9.036, ``pt_in_data[31]``, M4
   9.132, ``pt_in_data[183]``, M4
   9.228, ``pt_in_data[253]``, M4
   9.324, ``pt_in_data[11]``, M4
   9.420, ``pt_in_data[145]``, M4
   9.516, ``pt_in_data[3]``, M4
   9.612, ``pt_in_data[23]``, M4
   9.708, ``pt_in_data[224]``, M4
   9.804, ``pt_in_data[48]``, M4
   9.900, ``pt_in_data[197]``, M4
   9.996, ``pt_in_data[243]``, M4
   10.092, ``pt_in_data[120]``, M4
   10.188, ``pt_in_data[156]``, M4
   10.284, ``pt_in_data[206]``, M4
   10.380, ``pt_in_data[123]``, M4
   10.476, ``pt_in_data[27]``, M4
   10.572, ``pt_in_data[119]``, M4
   10.668, ``pt_in_data[126]``, M4
   10.764, ``pt_in_data[165]``, M4
   10.860, ``pt_in_data[166]``, M4
   10.956, ``pt_in_data[134]``, M4
   11.052, ``pt_in_data[1]``, M4
   11.148, ``pt_in_data[36]``, M4
   11.244, ``pt_in_data[203]``, M4
   11.340, ``pt_in_data[254]``, M4
   11.436, ``pt_in_data[19]``, M4
   11.532, ``pt_in_data[171]``, M4
   11.628, ``pt_in_data[170]``, M4
   11.724, ``pt_in_data[147]``, M4
   11.820, ``pt_in_data[28]``, M4
   11.916, ``pt_in_data[107]``, M4
   12.012, ``pt_in_data[112]``, M4
   12.108, ``pt_in_data[129]``, M4
   12.204, ``pt_in_data[244]``, M4
   12.300, ``pt_in_data[199]``, M4
   12.396, ``pt_in_data[225]``, M4
   12.492, ``pt_in_data[185]``, M4
   12.588, ``pt_in_data[239]``, M4
   12.684, ``pt_in_data[121]``, M4
   12.780, ``pt_in_data[222]``, M4
   12.876, ``pt_in_data[138]``, M4
   12.972, ``pt_in_data[21]``, M4
   13.068, ``pt_in_data[236]``, M4
   13.164, ``pt_in_data[187]``, M4
   13.260, ``pt_in_data[221]``, M4
   13.356, ``pt_in_data[15]``, M4
   13.452, ``pt_in_data[196]``, M4
   13.548, ``pt_in_data[124]``, M4
   13.644, ``pt_in_data[137]``, M4
   13.740, ``pt_in_data[217]``, M4
   13.836, ``pt_in_data[195]``, M4
   13.932, ``pt_in_data[42]``, M4
   14.028, ``pt_in_data[118]``, M4
   14.124, ``pt_in_data[227]``, M4
   14.220, ``pt_in_data[174]``, M4
   14.316, ``pt_in_data[25]``, M4
   14.412, ``pt_in_data[188]``, M4
   14.508, ``pt_in_data[146]``, M4
   14.604, ``pt_in_data[101]``, M4
   14.700, ``pt_in_data[133]``, M4
   14.796, ``pt_in_data[191]``, M4
   14.892, ``pt_in_data[193]``, M4
   14.988, ``pt_in_data[47]``, M4
   15.084, ``pt_in_data[102]``, M4
   15.180, ``pt_in_data[176]``, M4
   15.276, ``pt_in_data[109]``, M4
   15.372, ``pt_in_data[22]``, M4
   15.468, ``pt_in_data[139]``, M4
   15.564, ``pt_in_data[169]``, M4
   15.660, ``pt_in_data[175]``, M4
   15.756, ``pt_in_data[144]``, M4
   15.852, ``pt_in_data[33]``, M4
   15.948, ``pt_in_data[38]``, M4
   16.044, ``pt_in_data[41]``, M4
   16.140, ``pt_in_data[140]``, M4
   16.236, ``pt_in_data[0]``, M4
   16.332, ``pt_in_data[240]``, M4
   16.428, ``pt_in_data[153]``, M4
   16.524, ``pt_in_data[108]``, M4
   16.620, ``pt_in_data[10]``, M4
   16.716, ``pt_in_data[228]``, M4
   16.812, ``pt_in_data[141]``, M4
   16.908, ``pt_in_data[149]``, M4
   16.912, ``pt_in_data[4]``, M6
   17.004, ``pt_in_data[208]``, M4
   17.040, ``pt_in_side[9]``, M6
   17.100, ``pt_in_data[106]``, M4
   17.168, ``pt_in_side[5]``, M6
   17.196, ``pt_in_data[173]``, M4
   17.292, ``pt_in_data[46]``, M4
   17.296, ``pt_in_data[82]``, M6
   17.388, ``pt_in_data[178]``, M4
   17.424, ``pt_in_data[69]``, M6
   17.484, ``pt_in_data[181]``, M4
   17.552, ``pt_in_data[50]``, M6
   17.580, ``pt_in_data[113]``, M4
   17.676, ``pt_in_data[103]``, M4
   17.680, ``pt_in_side[0]``, M6
   17.772, ``pt_in_data[16]``, M4
   17.808, ``pt_in_data[80]``, M6
   17.868, ``pt_in_data[246]``, M4
   17.936, ``pt_in_data[73]``, M6
   17.964, ``pt_in_data[130]``, M4
   18.060, ``pt_in_data[26]``, M4
   18.064, ``pt_in_data[64]``, M6
   18.156, ``pt_in_data[202]``, M4
   18.192, ``pt_in_data[65]``, M6
   18.252, ``pt_in_data[194]``, M4
   18.320, ``pt_in_data[60]``, M6
   18.348, ``pt_in_data[216]``, M4
   18.444, ``pt_in_data[155]``, M4
   18.448, ``pt_in_data[57]``, M6
   18.540, ``pt_in_data[234]``, M4
   18.576, ``pt_in_data[53]``, M6
   18.636, ``pt_in_data[43]``, M4
   18.704, ``pt_in_side[10]``, M6
   18.732, ``pt_in_data[163]``, M4
   18.828, ``pt_in_data[164]``, M4
   18.832, ``pt_in_data[98]``, M6
   18.924, ``pt_in_data[154]``, M4
   18.960, ``pt_in_side[1]``, M6
   19.020, ``pt_in_data[219]``, M4
   19.088, ``pt_in_side[12]``, M6
   19.116, ``pt_in_data[18]``, M4
   19.212, ``pt_in_data[205]``, M4
   19.216, ``pt_in_data[9]``, M6
   19.308, ``pt_in_data[12]``, M4
   19.344, ``pt_in_data[96]``, M6
   19.404, ``pt_in_data[201]``, M4
   19.472, ``pt_in_data[92]``, M6
   19.500, ``pt_in_data[229]``, M4
   19.596, ``pt_in_data[44]``, M4
   19.600, ``pt_in_data[8]``, M6
   19.692, ``pt_in_data[179]``, M4
   19.728, ``pt_in_data[87]``, M6
   19.788, ``pt_in_data[45]``, M4
   19.856, ``pt_in_data[84]``, M6
   19.884, ``pt_in_data[204]``, M4
   19.980, ``pt_in_data[2]``, M4
   19.984, ``pt_in_data[81]``, M6
   20.076, ``pt_in_data[226]``, M4
   20.112, ``pt_in_data[79]``, M6
   20.172, ``pt_in_data[184]``, M4
   20.240, ``pt_in_data[76]``, M6
   20.268, ``pt_in_data[238]``, M4
   20.364, ``pt_in_data[161]``, M4
   20.368, ``pt_in_data[51]``, M6
   20.460, ``pt_in_data[209]``, M4
   20.496, ``pt_in_data[70]``, M6
   20.556, ``pt_in_data[39]``, M4
   20.624, ``pt_in_data[68]``, M6
   20.652, ``pt_in_data[14]``, M4
   20.748, ``pt_in_data[34]``, M4
   20.752, ``pt_in_side[15]``, M6
   20.844, ``pt_in_data[127]``, M4
   20.880, ``pt_in_data[62]``, M6
   20.940, ``pt_in_data[241]``, M4
   21.008, ``pt_in_data[5]``, M6
   21.036, ``pt_in_data[17]``, M4
   21.132, ``pt_in_data[186]``, M4
   21.136, ``pt_in_data[97]``, M6
   21.228, ``pt_in_data[157]``, M4
   21.264, ``pt_in_data[54]``, M6
   21.324, ``pt_in_data[115]``, M4
   21.392, ``pt_in_side[14]``, M6
   21.420, ``pt_in_data[105]``, M4
   21.516, ``pt_in_data[200]``, M4
   21.520, ``pt_in_data[88]``, M6
   21.612, ``pt_in_data[251]``, M4
   21.648, ``pt_in_side[7]``, M6
   21.708, ``pt_in_data[100]``, M4
   21.776, ``pt_in_data[66]``, M6
   21.804, ``pt_in_data[20]``, M4
   21.900, ``pt_in_data[190]``, M4
   21.904, ``pt_in_side[3]``, M6
   21.996, ``pt_in_data[143]``, M4
   22.032, ``pt_in_data[77]``, M6
   22.092, ``pt_in_data[125]``, M4
   22.160, ``pt_in_data[58]``, M6
   22.188, ``pt_in_data[213]``, M4
   22.284, ``pt_in_data[247]``, M4
   22.288, ``pt_in_data[71]``, M6
   22.380, ``pt_in_data[220]``, M4
   22.416, ``pt_in_data[93]``, M6
   22.476, ``pt_in_data[117]``, M4
   22.544, ``pt_in_data[52]``, M6
   22.572, ``pt_in_data[235]``, M4
   22.668, ``pt_in_data[128]``, M4
   22.672, ``pt_in_data[91]``, M6
   22.764, ``pt_in_data[162]``, M4
   22.800, ``pt_in_data[78]``, M6
   22.860, ``pt_in_data[142]``, M4
   22.928, ``pt_in_data[94]``, M6
   22.956, ``pt_in_data[249]``, M4
   23.052, ``pt_in_data[198]``, M4
   23.056, ``pt_in_data[55]``, M6
   23.148, ``pt_in_data[152]``, M4
   23.184, ``pt_in_data[90]``, M6
   23.244, ``pt_in_data[233]``, M4
   23.312, ``pt_in_data[89]``, M6
   23.340, ``pt_in_data[148]``, M4
   23.436, ``pt_in_data[192]``, M4
   23.440, ``pt_in_side[6]``, M6
   23.532, ``pt_in_data[24]``, M4
   23.568, ``pt_in_data[85]``, M6
   23.628, ``pt_in_data[237]``, M4
   23.696, ``pt_in_data[83]``, M6
   23.724, ``pt_in_data[150]``, M4
   23.820, ``pt_in_data[131]``, M4
   23.824, ``pt_in_side[11]``, M6
   23.916, ``pt_in_data[111]``, M4
   23.952, ``pt_in_data[7]``, M6
   24.012, ``pt_in_data[182]``, M4
   24.080, ``pt_in_data[59]``, M6
   24.108, ``pt_in_data[215]``, M4
   24.204, ``pt_in_data[207]``, M4
   24.208, ``pt_in_data[61]``, M6
   24.300, ``pt_in_data[252]``, M4
   24.336, ``pt_in_data[74]``, M6
   24.396, ``pt_in_data[37]``, M4
   24.464, ``pt_in_data[72]``, M6
   24.492, ``pt_in_data[255]``, M4
   24.588, ``pt_in_data[211]``, M4
   24.592, ``pt_in_data[63]``, M6
   24.684, ``pt_in_data[210]``, M4
   24.720, ``pt_in_side[8]``, M6
   24.780, ``pt_in_data[167]``, M4
   24.848, ``pt_in_data[67]``, M6
   24.876, ``pt_in_data[32]``, M4
   24.972, ``pt_in_data[151]``, M4
   24.976, ``pt_in_data[75]``, M6
   25.068, ``pt_in_data[13]``, M4
   25.104, ``pt_in_side[13]``, M6
   25.164, ``pt_in_data[110]``, M4
   25.232, ``pt_in_side[4]``, M6
   25.260, ``pt_in_data[248]``, M4
   25.356, ``pt_in_data[104]``, M4
   25.360, ``pt_in_side[2]``, M6
   25.452, ``pt_in_data[232]``, M4
   25.488, ``pt_in_data[95]``, M6
   25.548, ``pt_in_data[177]``, M4
   25.616, ``pt_in_data[56]``, M6
   25.644, ``pt_in_data[35]``, M4
   25.740, ``pt_in_data[214]``, M4
   25.744, ``pt_in_data[86]``, M6
   25.836, ``pt_in_data[212]``, M4
   25.872, ``pt_in_data[6]``, M6
   25.932, ``pt_in_data[172]``, M4
   26.000, ``pt_in_data[99]``, M6
   26.028, ``pt_in_data[40]``, M4

.. csv-table:: East edge, south to north (272 pins)
   :header: "y (um)", "Port", "Layer"
   :widths: 20 60 20

   2.192, ``pt_out_data[157]``, M6
   2.320, ``pt_out_data[250]``, M6
   2.448, ``pt_out_data[33]``, M6
   2.576, ``pt_out_data[15]``, M6
   2.704, ``pt_out_data[234]``, M6
   2.832, ``pt_out_data[52]``, M6
   2.960, ``pt_out_data[79]``, M6
   3.088, ``pt_out_data[229]``, M6
   3.216, ``pt_out_data[206]``, M6
   3.344, ``pt_out_data[175]``, M6
   3.472, ``pt_out_data[191]``, M6
   3.600, ``pt_out_data[26]``, M6
   3.728, ``pt_out_data[223]``, M6
   3.856, ``pt_out_data[36]``, M6
   3.984, ``pt_out_data[243]``, M6
   4.112, ``pt_out_data[176]``, M6
   4.240, ``pt_out_data[240]``, M6
   4.368, ``pt_out_data[195]``, M6
   4.496, ``pt_out_data[41]``, M6
   4.624, ``pt_out_data[244]``, M6
   4.752, ``pt_out_data[14]``, M6
   4.880, ``pt_out_data[1]``, M6
   5.008, ``pt_out_data[255]``, M6
   5.136, ``pt_out_data[227]``, M6
   5.264, ``pt_out_data[181]``, M6
   5.392, ``pt_out_data[65]``, M6
   5.520, ``pt_out_data[231]``, M6
   5.648, ``pt_out_data[4]``, M6
   5.776, ``pt_out_data[197]``, M6
   5.904, ``pt_out_data[179]``, M6
   6.032, ``pt_out_data[155]``, M6
   6.160, ``pt_out_data[251]``, M6
   6.288, ``pt_out_data[221]``, M6
   6.416, ``pt_out_data[233]``, M6
   6.544, ``pt_out_data[73]``, M6
   6.672, ``pt_out_data[203]``, M6
   6.800, ``pt_out_data[53]``, M6
   6.928, ``pt_out_data[145]``, M6
   7.056, ``pt_out_data[31]``, M6
   7.184, ``pt_out_data[215]``, M6
   7.312, ``pt_out_data[186]``, M6
   7.440, ``pt_out_data[54]``, M6
   7.568, ``pt_out_data[187]``, M6
   7.696, ``pt_out_data[80]``, M6
   7.824, ``pt_out_data[152]``, M6
   7.952, ``pt_out_data[218]``, M6
   8.080, ``pt_out_data[5]``, M6
   8.208, ``pt_out_data[69]``, M6
   8.336, ``pt_out_data[172]``, M6
   8.464, ``pt_out_data[210]``, M6
   8.592, ``pt_out_data[232]``, M6
   8.720, ``pt_out_data[246]``, M6
   8.848, ``pt_out_data[165]``, M6
   8.976, ``pt_out_data[37]``, M6
   9.104, ``pt_out_data[211]``, M6
   9.232, ``pt_out_data[68]``, M6
   9.360, ``pt_out_data[66]``, M6
   9.488, ``pt_out_data[242]``, M6
   9.616, ``pt_out_data[188]``, M6
   9.744, ``pt_out_data[18]``, M6
   9.872, ``pt_out_data[20]``, M6
   10.000, ``pt_out_data[161]``, M6
   10.128, ``pt_out_data[59]``, M6
   10.256, ``pt_out_data[212]``, M6
   10.384, ``pt_out_data[76]``, M6
   10.512, ``pt_out_data[184]``, M6
   10.640, ``pt_out_data[202]``, M6
   10.768, ``pt_out_data[178]``, M6
   10.896, ``pt_out_data[238]``, M6
   11.024, ``pt_out_data[159]``, M6
   11.152, ``pt_out_data[183]``, M6
   11.280, ``pt_out_data[249]``, M6
   11.408, ``pt_out_data[190]``, M6
   11.536, ``pt_out_data[222]``, M6
   11.664, ``pt_out_data[241]``, M6
   11.792, ``pt_out_data[47]``, M6
   11.920, ``pt_out_data[185]``, M6
   12.048, ``pt_out_data[6]``, M6
   12.176, ``pt_out_data[217]``, M6
   12.304, ``pt_out_data[235]``, M6
   12.432, ``pt_out_data[58]``, M6
   12.560, ``pt_out_data[38]``, M6
   12.688, ``pt_out_data[77]``, M6
   12.816, ``pt_out_data[74]``, M6
   12.944, ``pt_out_data[23]``, M6
   13.072, ``pt_out_data[28]``, M6
   13.200, ``pt_out_data[228]``, M6
   13.328, ``pt_out_data[71]``, M6
   13.456, ``pt_out_data[169]``, M6
   13.584, ``pt_out_data[40]``, M6
   13.712, ``pt_out_data[7]``, M6
   13.840, ``pt_out_data[29]``, M6
   13.968, ``pt_out_data[60]``, M6
   14.096, ``pt_out_data[226]``, M6
   14.224, ``pt_out_data[214]``, M6
   14.352, ``pt_out_data[160]``, M6
   14.480, ``pt_out_data[3]``, M6
   14.608, ``pt_out_data[22]``, M6
   14.736, ``pt_out_data[180]``, M6
   14.864, ``pt_out_data[189]``, M6
   14.992, ``pt_out_data[236]``, M6
   15.120, ``pt_out_data[150]``, M6
   15.248, ``pt_out_data[252]``, M6
   15.376, ``pt_out_data[147]``, M6
   15.504, ``pt_out_data[164]``, M6
   15.632, ``pt_out_data[21]``, M6
   15.760, ``pt_out_data[194]``, M6
   15.888, ``pt_out_data[213]``, M6
   16.016, ``pt_out_data[70]``, M6
   16.144, ``pt_out_data[151]``, M6
   16.272, ``pt_out_data[19]``, M6
   16.400, ``pt_out_data[46]``, M6
   16.528, ``pt_out_data[51]``, M6
   16.656, ``pt_out_data[248]``, M6
   16.784, ``pt_out_data[72]``, M6
   16.912, ``pt_out_data[30]``, M6
   17.040, ``pt_out_data[39]``, M6
   17.168, ``pt_out_data[204]``, M6
   17.296, ``pt_out_data[166]``, M6
   17.424, ``pt_out_data[45]``, M6
   17.552, ``pt_out_data[27]``, M6
   17.680, ``pt_out_data[201]``, M6
   17.808, ``pt_out_data[219]``, M6
   17.936, ``pt_out_data[254]``, M6
   17.964, ``pt_out_data[83]``, M4
   18.060, ``pt_out_side[9]``, M4
   18.064, ``pt_out_data[247]``, M6
   18.156, ``pt_out_side[8]``, M4
   18.192, ``pt_out_data[49]``, M6
   18.252, ``pt_out_side[7]``, M4
   18.320, ``pt_out_data[209]``, M6
   18.348, ``pt_out_side[6]``, M4
   18.444, ``pt_out_side[5]``, M4
   18.448, ``pt_out_data[162]``, M6
   18.540, ``pt_out_side[4]``, M4
   18.576, ``pt_out_data[34]``, M6
   18.636, ``pt_out_side[3]``, M4
   18.704, ``pt_out_data[149]``, M6
   18.732, ``pt_out_side[2]``, M4
   18.828, ``pt_out_side[1]``, M4
   18.832, ``pt_out_data[43]``, M6
   18.924, ``pt_out_side[15]``, M4
   18.960, ``pt_out_data[24]``, M6
   19.020, ``pt_out_side[14]``, M4
   19.088, ``pt_out_data[63]``, M6
   19.116, ``pt_out_side[13]``, M4
   19.212, ``pt_out_side[12]``, M4
   19.216, ``pt_out_data[67]``, M6
   19.308, ``pt_out_side[11]``, M4
   19.344, ``pt_out_data[224]``, M6
   19.404, ``pt_out_side[10]``, M4
   19.472, ``pt_out_data[50]``, M6
   19.500, ``pt_out_side[0]``, M4
   19.596, ``pt_out_data[9]``, M4
   19.600, ``pt_out_data[153]``, M6
   19.692, ``pt_out_data[99]``, M4
   19.728, ``pt_out_data[146]``, M6
   19.788, ``pt_out_data[98]``, M4
   19.856, ``pt_out_data[154]``, M6
   19.884, ``pt_out_data[97]``, M4
   19.980, ``pt_out_data[96]``, M4
   19.984, ``pt_out_data[199]``, M6
   20.076, ``pt_out_data[95]``, M4
   20.112, ``pt_out_data[177]``, M6
   20.172, ``pt_out_data[94]``, M4
   20.240, ``pt_out_data[148]``, M6
   20.268, ``pt_out_data[93]``, M4
   20.364, ``pt_out_data[92]``, M4
   20.368, ``pt_out_data[163]``, M6
   20.460, ``pt_out_data[91]``, M4
   20.496, ``pt_out_data[56]``, M6
   20.556, ``pt_out_data[90]``, M4
   20.624, ``pt_out_data[245]``, M6
   20.652, ``pt_out_data[8]``, M4
   20.748, ``pt_out_data[89]``, M4
   20.752, ``pt_out_data[42]``, M6
   20.844, ``pt_out_data[88]``, M4
   20.880, ``pt_out_data[173]``, M6
   20.940, ``pt_out_data[87]``, M4
   21.008, ``pt_out_data[193]``, M6
   21.036, ``pt_out_data[86]``, M4
   21.132, ``pt_out_data[85]``, M4
   21.136, ``pt_out_data[48]``, M6
   21.228, ``pt_out_data[84]``, M4
   21.264, ``pt_out_data[75]``, M6
   21.324, ``pt_out_data[115]``, M4
   21.392, ``pt_out_data[216]``, M6
   21.420, ``pt_out_data[11]``, M4
   21.516, ``pt_out_data[137]``, M4
   21.520, ``pt_out_data[81]``, M6
   21.612, ``pt_out_data[10]``, M4
   21.648, ``pt_out_data[78]``, M6
   21.708, ``pt_out_data[138]``, M4
   21.776, ``pt_out_data[167]``, M6
   21.804, ``pt_out_data[120]``, M4
   21.900, ``pt_out_data[127]``, M4
   21.904, ``pt_out_data[253]``, M6
   21.996, ``pt_out_data[121]``, M4
   22.032, ``pt_out_data[2]``, M6
   22.092, ``pt_out_data[126]``, M4
   22.160, ``pt_out_data[192]``, M6
   22.188, ``pt_out_data[130]``, M4
   22.284, ``pt_out_data[12]``, M4
   22.288, ``pt_out_data[17]``, M6
   22.380, ``pt_out_data[111]``, M4
   22.416, ``pt_out_data[207]``, M6
   22.476, ``pt_out_data[104]``, M4
   22.544, ``pt_out_data[156]``, M6
   22.572, ``pt_out_data[0]``, M4
   22.668, ``pt_out_data[102]``, M4
   22.672, ``pt_out_data[230]``, M6
   22.764, ``pt_out_data[128]``, M4
   22.800, ``pt_out_data[171]``, M6
   22.860, ``pt_out_data[125]``, M4
   22.928, ``pt_out_data[225]``, M6
   22.956, ``pt_out_data[124]``, M4
   23.052, ``pt_out_data[119]``, M4
   23.056, ``pt_out_data[55]``, M6
   23.148, ``pt_out_data[136]``, M4
   23.184, ``pt_out_data[220]``, M6
   23.244, ``pt_out_data[133]``, M4
   23.312, ``pt_out_data[57]``, M6
   23.340, ``pt_out_data[108]``, M4
   23.436, ``pt_out_data[114]``, M4
   23.440, ``pt_out_data[174]``, M6
   23.532, ``pt_out_data[100]``, M4
   23.568, ``pt_out_data[82]``, M6
   23.628, ``pt_out_data[109]``, M4
   23.696, ``pt_out_data[168]``, M6
   23.724, ``pt_out_data[117]``, M4
   23.820, ``pt_out_data[116]``, M4
   23.824, ``pt_out_data[200]``, M6
   23.916, ``pt_out_data[141]``, M4
   23.952, ``pt_out_data[62]``, M6
   24.012, ``pt_out_data[13]``, M4
   24.080, ``pt_out_data[237]``, M6
   24.108, ``pt_out_data[131]``, M4
   24.204, ``pt_out_data[112]``, M4
   24.208, ``pt_out_data[16]``, M6
   24.300, ``pt_out_data[142]``, M4
   24.336, ``pt_out_data[64]``, M6
   24.396, ``pt_out_data[143]``, M4
   24.464, ``pt_out_data[25]``, M6
   24.492, ``pt_out_data[105]``, M4
   24.588, ``pt_out_data[140]``, M4
   24.592, ``pt_out_data[158]``, M6
   24.684, ``pt_out_data[110]``, M4
   24.720, ``pt_out_data[170]``, M6
   24.780, ``pt_out_data[106]``, M4
   24.848, ``pt_out_data[35]``, M6
   24.876, ``pt_out_data[103]``, M4
   24.972, ``pt_out_data[123]``, M4
   24.976, ``pt_out_data[44]``, M6
   25.068, ``pt_out_data[134]``, M4
   25.104, ``pt_out_data[198]``, M6
   25.164, ``pt_out_data[113]``, M4
   25.232, ``pt_out_data[205]``, M6
   25.260, ``pt_out_data[132]``, M4
   25.356, ``pt_out_data[135]``, M4
   25.360, ``pt_out_data[61]``, M6
   25.452, ``pt_out_data[129]``, M4
   25.488, ``pt_out_data[208]``, M6
   25.548, ``pt_out_data[118]``, M4
   25.616, ``pt_out_data[182]``, M6
   25.644, ``pt_out_data[139]``, M4
   25.740, ``pt_out_data[107]``, M4
   25.744, ``pt_out_data[32]``, M6
   25.836, ``pt_out_data[122]``, M4
   25.872, ``pt_out_data[239]``, M6
   25.932, ``pt_out_data[101]``, M4
   26.000, ``pt_out_data[196]``, M6
   26.028, ``pt_out_data[144]``, M4

.. end of the pin order tables
