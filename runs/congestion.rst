Congestion across the macro row
===============================

The first global route (``cts-grt-trial.rst``) left 8,392 overflows, 8,167 of
them on M6 across the macro row. These runs found the cause and moved the
logic that made it. Each was judged by a short global route of the placed or
clock-tree database with two congestion iterations and the stage's layer
adjustment of 0.25, which takes about four minutes.

Pins and channel blockages
--------------------------

The placed picture of the trial showed both ports' pins packed into 30 um at
the middle of the north edge, and the standard cells in one clump across the
middle of the die, bank channels included. ``place_pins`` puts a bus next to
its cells, and after the first placement without pins those cells were in
the middle. ``flow/pins.tcl`` now spreads every group on the north and south
edges evenly over its span, in the order of its cells' mean x. A partial
blockage of 50% was put over each of the eight bank channels for global
placement, to keep them for their banks.

The first attempt also ran the second global placement routability-driven. It
reached a weighted congestion of 1.167 from 1.224 after 19 rounds
("could not reach target") and added about 17 minutes. Detailed placement
then ran for over 30 minutes in ``diamondSearch``: it takes a partial
blockage for a full one and moved every cell out of the channels. The run was
stopped, the blockages are now destroyed after global placement, and the
routability mode was dropped.

With the pins spread and the blockages in global placement only, the placed
worst slack rose from +9.5 to +16.7 ps, but the short global route of the
clock-tree database was worse:

.. code-block:: text

   M4              903684        435508           48.19%             5 /  0 / 856
   M6              787069        465049           59.09%             8 /  0 / 12082
   Total          5543625       2171341           39.17%            18 / 11 / 13406

The overflow lay between y = 30 and 110 um (the macro row) and x = 60 and
240 um. Of the nets named in its congested cells, those of the request
crossbar came first (6,097 mentions), then the return crossbar (2,903),
``bank_rsp_data`` (1,889) and the ports' beat data (1,685). Standard-cell
area by band showed why:

.. list-table::
   :header-rows: 1

   * - unit
     - south band (um2)
     - macro row (um2)
     - north band (um2)
   * - ``u_req_xbar``
     - 191
     - 663
     - 79
   * - ``u_rsp_xbar``
     - 0
     - 352
     - 524
   * - banks 0 to 7
     - 88 to 271 each
     - 57 to 250 each
     - 0 to 8 each
   * - ``u_port_a``, ``u_port_b``
     - 302, 404
     - 237, 145
     - 2,586, 2,595

The bank logic had left the blocked channels for the south band, and the
request crossbar's lanes sat between the ports and the banks, in the macro
row. Each lane fans in both ports' beat data, so the Steiner trunks of those
nets ran east-west at the lanes' height, over the macros, where M2 and M4 are
blocked and M6 is the only horizontal layer.

North-band fence, tried and dropped
-----------------------------------

The plan puts the ports, the ownership tracker, the return selects and the
command and data arbiters in the north band. A trial of ``flow/place.tcl``
fenced ``u_port_a``, ``u_port_b``, ``u_req_xbar``, ``u_rsp_xbar`` and
``u_owner`` (49,218 cells, 9,050 um2, 71% of the band) into the north band as
an exclusive region during both global placements, and removed the region
before repair and detailed placement, since the detailed placer would keep
new buffers out of it. With the channel blockages kept, the second global
placement stopped:

.. code-block:: text

   [INFO GPL-0014] Region name: north_band.
   [INFO GPL-0017] Fixed instances area:         5213.108 um^2
   [ERROR GPL-0301] Utilization 121.104 % exceeds 100%.

The partial blockages lie outside the region, yet their area was counted in
it. Without them the fenced placement finished with a worst slack of
-23.5 ps, and its short global route was twice as bad:

.. code-block:: text

   M2              843344        406428           48.19%             7 /  1 / 4275
   M4              903684        464443           51.39%             5 /  1 / 5341
   M6              787069        416817           52.96%            11 /  1 / 17180
   Total          5543336       2433583           43.90%            26 / 23 / 28686

The overflow was still heaviest over the macro row west of the centre, now
on nets of both ports and both crossbars: packed at 71%, the north band had
no room for its own east-west wiring and the router detoured it over the
macros. The fence was dropped, and the placement with spread pins and channel
blockages is the one routed.

Via stacks over the macros
--------------------------

Every global route so far had its overflow on M6 over the macro row. Over a
macro, M2 and M4 are inside the macro's obstruction, so M6 is the only
horizontal signal layer. The power grid of ``flow/pdn.tcl`` joins each
macro's M5 straps to the M8 straps by via stacks (design review, R13), and
each stack was a full cut array: the intersection of a 0.12 um M5 strap with
a 1.6 um M8 strap. Read from the grid database of commit 08e9c3e's flow, the
stacks left M6 landing pads 1.536 um tall on every M8 strap, one every
2.7 um along it; with the M8 straps 2.7 um apart, 57% of the M6 tracks over
each macro ran into a pad every 2.7 um and could carry no wire across the
macro.

``add_pdn_connect -max_rows 2`` now limits each stack to two rows of cuts.
The pads are 0.132 um tall, two to three M6 tracks each. A stack carries
about 30 uA (a data macro's 2.9 mA over some 90 stacks a net), so the extra
resistance of fewer cuts is small against the drop budget; the drop is
measured by ``signoff``'s ir check on the routed database.

Both grids were placed from the same netlist (synthesis of commit 80bd1f6,
THREADS=4) and given a short global route of the placed database, two
congestion iterations at the stage's layer adjustment of 0.25:

.. code-block:: text

   full stacks
   M6              788715        455864           57.80%             7 /  0 / 11025
   Total          5556638       2134726           38.42%            18 / 11 / 12338

   two cut rows
   M6              814356        463336           56.90%             3 /  0 / 1177
   Total          5582393       2126906           38.10%            13 / 11 / 2448

The M6 capacity the router sees rose by 25,641 track segments, all over the
macros, and the overflow on M6 fell by nine tenths.

Outcome
-------

Until commit 80bd1f6 the outline that 52% utilization gives for 76,240
cells seemed to have too little east-west capacity for the crossbars:
horizontal demand is about half of the horizontal capacity over the whole
die, but the macro row offers M6 alone, and the demand sits in the northern
half. Most of the M6 shortage over the macros came from the power grid's
via stacks, not from the crossbars. With two cut rows a stack, the stage's
global route (five congestion iterations, clock-tree database of commit
80bd1f6) leaves 1,122 overflows, 521 of them on M6, against 6,526 (5,861 on
M6) on commit bc375b1; ``route.rst`` has the run. The crossbar lanes between
the ports and the banks are still the densest wiring; lanes placed above
their banks or fewer port cells would free more.
