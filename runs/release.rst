Release 1.3
===========

Release 1.3 is the layout of the RTL with the ring-reset and drain-guard
mends (RTL of 53e8869, runs/ring-drain-defects.rst), built by the flow of
commit 7d253d3. Its build folder began as ``make build/kenai_wcu/final.gds
THREADS=8`` in a clean clone at the flow inputs of 05d15d3 with an empty
build folder on 25 December, whose stages up to the hold ECO 7d253d3 leaves
unchanged. Then, on 25 December, ``make build/kenai_wcu/eco_trim.odb`` ran
the new hold cell trim (15:47 to 16:08), a first ``make signoff`` at
879f6a9 failed ``clocks`` on the port registers' clock arrivals (16:08 to
17:37), ``make build/kenai_wcu/eco_clock.odb`` and ``make
build/kenai_wcu/eco_last_swap.odb`` at the flow inputs of 7d253d3 ran the new
clock stage and the last threshold swap (17:49 to 18:06; the clock stage
twice, the first time with an aim of 8 ps inside the bar), and ``make
signoff THREADS=8`` the final stage, the GDS, the views, the pictures, the
whole ``signoff run --record`` and the own checks (18:08 to 19:24). A CI rehearsal of 7d253d3
ran beside it. The stages and both sign-off runs are in
runs/ring-drain-defects.rst (Layout).

Stages after the hold ECO
-------------------------

.. list-table::
   :header-rows: 1

   * - stage
     - setup SS (ps)
     - hold SS / FF (ps)
     - notes
   * - hold ECO
     - -44.45
     - +11.83 / +8.16
     - as built in the candidate
   * - hold cell trim
     - +3.91
     - +11.83 / +8.16
     - one delay cell taken out, one made an HB1xp67, 3 nets routed again, 0 markers, no open
   * - clock stage
     - -18.79
     - +11.83 / +7.46
     - 50 clock cells to SLVT; port registers -37.8 to +51.8 ps from the mean
   * - last threshold swap
     - +14.87
     - +11.83 / +6.13
     - 180 cells to SLVT
   * - final, GDS, views, pictures
     -
     -
     - built; 95,471 cells without fill, decap and taps

``runs/final.png`` is the routed layout of this build (spare clusters in
orange) and ``runs/congestion.png`` its global-route guide density.

Sign-off
--------

The whole sign-off run:

.. code-block:: text

   SIGNOFF OPEN kenai_wcu (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, levels, faults, record

Everything passes but the specification's throughput goal
``bench_one_beat_writes_per_cycle`` (0.76 against at least 2), which stands
in ``signoff/pending``. ``lock`` compared the locked limits and passed;
``record`` wrote 30 figures into ``runs/signoff.csv``. Timing, functional
mode:

.. list-table::
   :header-rows: 1

   * - corner
     - setup slack
     - hold slack
   * - SS
     - +14.9 ps
     - +11.8 ps
   * - TT
     - +166.4 ps
     - +11.5 ps
   * - FF
     - +233.5 ps
     - +6.1 ps

These meet the 10 ps of setup at SS and 5 ps of hold at every corner that
doc/plan.rst (Sign-off margins) asks, hold at FF by 1.1 ps. LVS,
parasitics, the router's rules (0 violations, 0 opens of 97,338 signal
nets) and the DRC deck (0 markers on its 100 windows) pass. Worst slew
287.9 ps at SS, 283.4 at TT, 282.4 at FF (limit 320); port registers of
``clk`` 56.5 ps from the mean at SS, 52.5 at TT and 54.6 at FF (limit 58.8);
IR drop 1.60% on VDD and 1.77% on VSS; power 132.4 mW at TT on the workload
test; coverage 100% of 1,157 lines and 491 branches; mutants 30 of 30 and
20 of 20 in control logic caught (1 proved equivalent, 3 set aside by the
tool's rule). ``--release`` was not run: its bars allow nothing open.

Own checks beside the run: floorplan (52.0% at the floorplan, 61.0%
placed), scan (nine chains shift on the final netlist), xprop, threshold mix
(1.03% SLVT of 95,471 cells), spares and opens (0 of 97,182 nets) pass, and
the port slew check (85.7 ps at most, ``fl_beat[1]``). ``check-clock-final``
fails at 126.6 ps against the own 60 ps, so ``make signoff`` ended with
status 2. Seeds 1 and 2 of the DRC deck's draws read 105 further windows
with no marker, 205 of 496 in all (runs/drc-windows.rst, Release 1.3).

Clock spread
------------

``make clock-stages`` (``reports/clock_stages.txt``), ``clk`` at SS:

.. code-block:: text

   stage        parasitics            earliest        1%      mean       99%    latest    spread
   cts          placement estimate       287.0     294.9     325.1     365.8     392.6     105.6
   grt          placement estimate       287.0     294.9     325.1     365.8     392.6     105.6
   route        extracted                289.9     298.4     341.7     409.4     416.3     126.4
   eco          extracted                289.9     298.4     341.7     409.4     416.3     126.4
   eco_route    extracted                291.4     300.0     342.7     411.3     417.8     126.4
   eco_swap     extracted                291.4     300.0     342.7     411.3     417.8     126.4
   eco_slew     extracted                291.3     300.0     342.7     410.7     417.1     125.8
   eco_reroute  extracted                299.9     310.7     352.8     426.0     431.1     131.2
   eco_hold     extracted                300.0     310.7     352.8     426.1     431.2     131.2
   eco_trim     extracted                300.0     310.7     352.8     426.1     431.2     131.2
   eco_clock    extracted                300.0     310.7     351.4     408.6     426.5     126.6
   eco_last_swap extracted                300.0     310.7     351.4     408.6     426.5     126.6
   final        extracted                300.0     310.7     351.4     408.6     426.5     126.6

The spare flops arrive from 301.1 to 422.6 ps, inside the spread. The
detailed route adds 21 ps and the reroute stage 5 ps; the clock stage takes
the 99th percentile from 426.1 to 408.6 ps. Release 1.2 read 149.8 ps and
release 1.1 83.2 ps. The miss of the own 60 ps target stays in
``signoff/pending``.

Release 1.2
===========

Release 1.2 is the layout of the mended RTL (runs/port-defects.rst), the
flow of commit db4f535. Its build folder is that of the release 1.2
candidate: ``make build/kenai_wcu/final.gds THREADS=8`` in a clean clone at
the flow inputs of 727e1c4 with an empty build folder, on 24 and 25
December; every stage to the slew splits stayed as built, since db4f535
changes no input of them. On 25 December ``make
build/kenai_wcu/eco_hold.odb THREADS=8`` ran the new reroute stage and the
hold ECO (03:41 to 04:44), and ``make signoff THREADS=8`` the final stage,
the GDS, the views, the pictures, the whole ``signoff run --record`` and the
own checks (04:45 to 06:14). A CI rehearsal of db4f535 ran beside them
from 04:35 to 05:11. The
sign-off run of the candidate before the reroute stage failed on an open
clock net and on the clock rule's wires; that run and the mend are in
runs/port-defects.rst (Sign-off of the candidate).

Stages after the slew splits
----------------------------

.. list-table::
   :header-rows: 1

   * - stage
     - setup SS (ps)
     - hold SS / FF (ps)
     - notes
   * - reroute
     - +15.49
     - +10.79 / -7.54
     - the 151 nets of the clock rule and 1 open net routed again at the default width, 0 markers, no open
   * - hold ECO
     - +15.69
     - +11.33 / +8.79
     - 679 cells added or resized, second route attempt after DRT-1231, 0 markers, no open
   * - final, GDS, views, pictures
     - 
     - 
     - built; 94,837 cells without fill, decap and taps

``runs/final.png`` is the routed layout of this build (spare clusters in
orange) and ``runs/congestion.png`` its global-route guide density; report
excerpts are in ``runs/release-1.2_signoff.txt``.

Sign-off
--------

The whole sign-off run:

.. code-block:: text

   SIGNOFF OPEN kenai_wcu (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, levels, faults, record

Everything passes but one goal, the specification's throughput goal
``bench_one_beat_writes_per_cycle`` (0.76 against at least 2), which stands
in ``signoff/pending`` (README, Status). ``lock`` compared the locked limits
and passed; ``record`` wrote 30 figures into ``runs/signoff.csv``. Timing,
both modes:

.. list-table::
   :header-rows: 1

   * - corner
     - setup slack
     - hold slack
   * - SS
     - +16.9 ps
     - +13.1 ps
   * - TT
     - +160.4 ps
     - +13.4 ps
   * - FF
     - +229.8 ps
     - +8.8 ps

These meet the 10 ps of setup at SS and 5 ps of hold at every corner that
doc/plan.rst (Sign-off margins) asks. The flow's figures after the hold ECO
were +15.69 ps of setup at SS, +11.33 ps of hold at SS and +8.79 ps at FF:
equal at FF, 1.2 and 1.7 ps under sign-off's at SS, where release 1.1's
agreed to 0.01 ps; the cause was not traced. LVS,
parasitics (every net whole at SS, TT and FF), the router's rules (0
violations, 0 opens of 96,704 signal nets) and the DRC deck (0 markers on its
100 windows) pass. Worst slew 290.7 ps at SS, 270.3 at TT, 275.9 at FF
(limit 320); port skew of ``clk`` 57.3 ps at SS (limit 58.8); IR drop 1.60%
on VDD and 1.78% on VSS; power 132.6 mW at TT on the workload test;
coverage 100% of 1,157 lines and 491 branches; mutants 30 of 30 and 20 of 20
in control logic caught (1 proved equivalent, 3 set aside by the tool's
rule). ``--release`` was not run: its bars allow nothing open.

Own checks beside the run: floorplan (52.1% at the floorplan, 60.8% placed),
scan (nine chains shift on the final netlist), xprop, threshold mix (0.87%
SLVT of 94,837 cells), spares and opens (0 of 96,565 nets) pass;
``check-clock-final`` fails at 149.8 ps (below). ``make signoff`` ended with
status 2, from ``check-clock-final`` and from ``check-port-slew``, which
stopped before reading anything: ``link_design`` needs the technology and
cell abstracts, which ``scripts/port_slew.tcl`` did not read. With them read
(the script's only change), the check on the same sign-off output: worst
output port 85.7 ps at SS, 61.2 at TT, 46.8 at FF, all at ``fl_beat[1]``, no
port over 288 ps. Its self-test's bad input became a 50 ps limit, since the
worst port now lies under the old 100 ps.

Clock spread
------------

``make clock-stages`` (``reports/clock_stages.txt``), ``clk`` at SS:

.. code-block:: text

   stage      parasitics            earliest        1%      mean       99%    latest    spread
   cts        placement estimate       323.0     329.4     359.6     397.6     419.5      96.5
   grt        placement estimate       323.0     329.4     359.6     397.6     419.5      96.5
   route      extracted                327.7     336.1     374.3     413.3     467.4     139.7
   eco        extracted                327.7     336.1     374.3     413.3     467.4     139.8
   eco_route  extracted                330.5     338.2     376.5     417.3     470.9     140.5
   eco_swap   extracted                330.5     338.2     376.5     417.3     470.9     140.5
   eco_slew   extracted                329.8     338.3     376.4     416.5     469.5     139.8
   eco_reroute extracted               324.1     338.5     377.7     422.6     473.7     149.6
   eco_hold   extracted                324.2     338.5     378.0     422.7     474.0     149.8
   final      extracted                324.2     338.5     378.0     422.7     474.0     149.8

The latest pins are spare flops (clusters c11 and c08, 474.0 and 452.3 ps);
without the 124 spare flops the registers spread 120.1 ps. The detailed
route adds 43 ps and the reroute stage 10 ps. Release 1.1 read 83.2 ps. The
miss of the own 60 ps target stays in ``signoff/pending``.

Release 1.1
===========

Release 1.1 is commit 44502c2, tagged ``release-1.1``. ``make signoff
THREADS=8`` ran in one command in a clean clone of main at that commit,
placed next to the working checkout so that ``lock`` compared the locked
limits, with an empty build folder, from 16:24 to 20:00 on 23 December (215.6
minutes). It built every stage, the ECO and the new hold ECO included, the
views and the pictures, ran the whole ``signoff run --record`` and the own
checks. Beside it ran a CI rehearsal during the global route, the sign-off
clock check of a trial (runs/hold-eco.rst) and, after it, ``signoff run
--release`` and the port slew check on the same build folder.

Since the release 1.1 attempt (4281164) the flow changed in one place: the
hold ECO stage after the slew splits (runs/hold-eco.rst). The commits after
44502c2 add the run's records, the views that it built, the port slew check,
the project's own row in ``signoff/pending`` and these documents, and change
no flow input.

Stages
------

Every stage up to the slew splits gave the same database as the attempt's
build (below), so its figures are the attempt's (the section "Release 1.1
attempt" below). The hold ECO:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - stage
     - result
   * - hold ECO
     - from setup +13.08 ps at SS and hold +5.05 ps at SS, -3.62 ps at FF;
       127 delay cells added, 254 nets routed again and no neighbour cleared;
       the first attempt of the detailed route ended with 0 markers (4.4
       minutes for the repair and 12.6 for the route on 14 threads); routed,
       setup +12.98 ps at SS, hold +12.33 ps at SS and +9.38 ps at FF
   * - final, GDS, views, pictures
     - built

``runs/final.png`` is the routed layout of this run and
``runs/congestion.png`` its global-route guide density.

Comparable builds
-----------------

Stage checksums (``reports/STAGE.odb.md5``, ``synth.v.md5`` for synthesis)
of the release build, of the release 1.1 attempt's build of 4281164 and of
trial t12a, which ran the hold ECO and final stages of 44502c2 on a copy of
the attempt's slew-split database:

.. list-table::
   :header-rows: 1

   * - stage
     - release build
     - attempt's build
     - trial t12a
   * - synth
     - 6ee7168e...
     - same
     -
   * - floorplan
     - e81bda26...
     - same
     -
   * - pdn
     - 07ef5c21...
     - same
     -
   * - gpl
     - 546fe657...
     - same
     -
   * - place
     - 805292e1...
     - same
     -
   * - cts
     - e640af36...
     - same
     -
   * - grt
     - 7d49c694...
     - same
     -
   * - route
     - aa3fb6fa...
     - same
     -
   * - eco
     - 4d3070c7...
     - same
     -
   * - eco_route
     - 105bb267...
     - same
     -
   * - eco_swap
     - 6dce3f63...
     - same
     -
   * - eco_slew
     - 4f3585b4...
     - same
     - (its source)
   * - eco_hold
     - 8e3bfd66...
     - no such stage
     - same (md5sum of the database)
   * - final
     - b360e810...
     - 7f7c14e2... (from eco_slew)
     - same (md5sum of the database)

Two builds of the same flow now give the same database at every stage: the
detailed route (27.2 minutes on 14 threads) and each ECO route, with its
DRT-1231 retry, repeat exactly. The stamps of the ECO stages differ between
the two builds, since flow/eco_route.tcl gained the hold ECO's mode, but the
routing ECO's path through it is unchanged and its database is equal. The
trial routed the hold ECO on 8 threads and the release build on 14, with
equal results. ``scripts/compare_builds`` was not used here: it needs every
stage in both builds, and the attempt's build has no ``eco_hold``; the
checksums above were compared from the reports.

Clock spread
------------

``make clock-stages`` in the same run (``reports/clock_stages.txt``):

.. code-block:: text

   stage      parasitics            earliest        1%      mean       99%    latest    spread
   cts        placement estimate       289.2     294.6     318.3     343.7     359.5      70.3
   grt        placement estimate       289.2     294.6     318.3     343.7     359.5      70.3
   route      extracted                314.3     319.8     357.4     392.6     401.0      86.7
   eco        extracted                314.3     319.8     357.4     392.6     401.0      86.7
   eco_route  extracted                312.3     318.0     354.1     388.3     395.5      83.2
   eco_swap   extracted                312.3     318.0     354.1     388.3     395.5      83.2
   eco_slew   extracted                312.4     318.0     354.0     388.4     395.6      83.2
   eco_hold   extracted                312.4     318.0     354.0     388.4     395.6      83.2
   final      extracted                312.4     318.0     354.0     388.4     395.6      83.2

The hold ECO leaves the clock alone. ``make check-clock-final`` fails at 83.2
ps against the 60 ps target, so ``make signoff`` ended with status 2, from
that check alone. The miss, its attempts and what limits it are in
runs/clock-skew.rst and in the project's own row of ``signoff/pending``.

Sign-off
--------

The whole sign-off run (excerpt in ``runs/release-1.1_signoff.txt``):

.. code-block:: text

   SIGNOFF PASS kenai_wcu: 29 passed; not applicable: frozen, antenna, levels, faults, record

``lock`` compared the locked limits and passed. ``record`` wrote 30 figures
into ``runs/signoff.csv``. Timing, both modes:

.. list-table::
   :header-rows: 1

   * - corner
     - setup slack
     - hold slack
   * - SS
     - +13.0 ps
     - +12.3 ps
   * - TT
     - +157.2 ps
     - +11.3 ps
   * - FF
     - +232.1 ps
     - +9.4 ps

These meet the 10 ps of setup at SS and 5 ps of hold at every corner that
doc/plan.rst (Sign-off margins) asks. The flow's own figures after the hold
ECO's route equalled sign-off's to 0.01 ps at SS and FF. Worst slew 286.8 ps
at SS, 270.2 at TT, 276.3 at FF (limit 320); port skew of ``clk`` 38.9 ps at
SS (limit 58.8); IR drop 1.59% on VDD and 1.76% on VSS; power 131.7 mW at
TT on the workload test. The own checks: floorplan, scan (nine chains
shift on the final netlist), xprop and threshold mix (0.85% SLVT of 92,097
cells) pass; ``check-clock-final`` fails as above.

``signoff run --release -j 8 --out build/signoff/release`` on the same build
folder, 20:03 to 20:34, whose release bars allow nothing open:

.. code-block:: text

   SIGNOFF PASS kenai_wcu: 30 passed; not applicable: frozen, antenna, levels, faults

Its ``record`` check compared the 32 recorded figures with
``runs/signoff.csv`` and passed, and ``rebuilt`` held the copied views equal
to the built ones. At 44502c2 ``signoff/pending`` was empty; the project's own row for the
clock skew target came after it. With that row, a ``--release`` run on the
release 1.1 attempt's build failed only on its hold slack and on views of
another build (``rebuilt``), and said nothing of the row.

The port slew check (``make check-port-slew``, scripts/port_slew.tcl, added
after 44502c2 and run from the working checkout on this build folder): worst
output port slew 131.7 ps at ``pa_rsp_status[1]``, no output port over 288
ps. On the release 1.0 database the same script reads 387.7 ps at
``scan_out[2]`` and fails on 7 ports.

Release 1.1 attempt
===================

The release 1.1 flow is commit 4281164. ``make signoff THREADS=8`` ran in one
command in a clean clone of main at that commit, placed next to the working
checkout, with an empty build folder, from 12:03 on 23 December. Beside it
ran a second build of the same commit to the global route (``make grt
THREADS=8`` in another clone), a CI rehearsal and an ECO trial on a copy of
the release 1.0 database (runs/margin.rst).

The attempt does not make release 1.1. The routing ECO's detailed route took
hold at FF from +10.0 ps to -3.9 ps, no later stage repairs hold, and the flow
ended at -3.6 ps at FF (below). Release 1.0 stays the signed-off release.

Stages
------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - stage
     - result
   * - placement
     - 775 output drivers moved onto their pins and 15 pin buffers inserted
   * - clock tree
     - two delay buffers on the root chains as in release 1.0, 11 leaves hung
       again, 50 delay buffers ahead of early gates; setup +2.06 ps at SS,
       hold +7.62 ps at FF after legalization (placement estimate)
   * - global route
     - no overflow; setup -37.08 ps at SS and hold +2.99 ps at FF after its
       repairs, against -0.19 and +0.36 ps in release 1.0
   * - detailed route
     - 28.4 minutes on 14 threads, 19.9 GB
   * - first threshold swap
     - 613 cells swapped, setup -55.23 to +14.12 ps at SS, hold -8.17 ps at
       FF (the SDC read after the extraction)
   * - routing ECO
     - 56 port buffers, 1,113 cells added or resized, 2,144 changed nets and
       19,803 nets of 11,817 neighbouring cells routed again (657 and 7,042
       in release 1.0). Before the route setup +12.32 ps, hold +10.00 ps at
       FF on the estimate; the first attempt stopped on DRT-1231, the second
       routed to 0 markers; routed, setup +5.01 ps at SS, hold +4.95 ps at SS
       and -3.88 ps at FF
   * - last threshold swap
     - 19 cells swapped, setup +12.82 ps at SS
   * - slew splits
     - 41 pins over 288 ps at SS or FF, 14 nets split, no port net among
       them; routed in one attempt; setup +13.08 ps at SS, hold +5.05 ps at
       SS and -3.62 ps at FF
   * - final, GDS, views, pictures
     - built

The hold miss is one endpoint, ``u_bank7/u_mask_ram/u_mask/raddr_in[3]``,
from ``u_bank7/data_addr[5]``. Its capture clock reaches the macro through
``clkbuf_1_1_0_clk`` with 52.2 ps and ``sram_clkbuf_22`` with 79.0 ps; in the ECO trial on the
release 1.0 routing the same buffer took 21.9 ps on a fast hold path. The routing
ECO routed about three times as many nets again as in release 1.0, since
the 10 ps hold margin and the output drivers at the pins gave it more cells to
add, and a clock net routed again among them would explain the change. That
was not traced. Keeping the clock nets out of the ECO's route, and a hold
repair after the slew splits, are the next steps.

Traced after the run (runs/hold-eco.rst): the clock is not the cause. The
path's two buffer nets kept their pins, lost their wires as neighbours of
changed cells and came out shorter, so the data arrived 15.2 ps earlier
while its capture clock moved 1.2 ps. Release 1.1 adds the hold repair after
the slew splits.

``runs/attempt-1.1_final.png`` is the routed layout of this run and
``runs/attempt-1.1_congestion.png`` its global-route guide density.

Comparable builds
-----------------

Stage checksums of the release build (``reports/STAGE.odb.md5``), of the
second build, and of the trial that chose the clock tree (runs/clock-skew.rst):

.. list-table::
   :header-rows: 1

   * - stage
     - release build
     - second build
     - trial
   * - synth
     - 6ee7168e...
     - same
     -
   * - floorplan
     - e81bda26...
     - same
     -
   * - pdn
     - 07ef5c21...
     - same
     -
   * - gpl
     - 546fe657...
     - same
     - same
   * - place
     - 805292e1...
     - same
     - same
   * - cts
     - e640af36...
     - same
     - same
   * - grt
     - 7d49c694...
     - same
     -
   * - route
     - aa3fb6fa...
     -
     -
   * - eco
     - 4d3070c7...
     -
     -
   * - eco_route
     - 105bb267...
     -
     -
   * - eco_swap
     - 6dce3f63...
     -
     -
   * - eco_slew
     - 4f3585b4...
     -
     -
   * - final
     - 7f7c14e2...
     -
     -

Synthesis, the floorplan, the power grid and global placement also equal
release 1.0's. Without the mirroring pass at the clock tree stage, three
clock tree runs of one placement and two global routes gave equal databases.
The second build stopped at the global route for time, so the detailed route
and the ECO stages were not compared.

Clock spread
------------

``scripts/check_clock.tcl`` on the final database: earliest 312.4 ps, 1%
318.0, mean 354.0, 99% 388.4, latest 395.6 ps, spread 83.2 ps against 109.5
ps in release 1.0 and the 60 ps target. At the clock tree stage it was 70.3
ps (76.0 in release 1.0).

``make clock-stages`` in the same run (``reports/clock_stages.txt``):

.. code-block:: text

   stage      parasitics            earliest        1%      mean       99%    latest    spread
   cts        placement estimate       289.2     294.6     318.3     343.7     359.5      70.3
   grt        placement estimate       289.2     294.6     318.3     343.7     359.5      70.3
   route      extracted                314.3     319.8     357.4     392.6     401.0      86.7
   eco        extracted                314.3     319.8     357.4     392.6     401.0      86.7
   eco_route  extracted                312.3     318.0     354.1     388.3     395.5      83.2
   eco_swap   extracted                312.3     318.0     354.1     388.3     395.5      83.2
   eco_slew   extracted                312.4     318.0     354.0     388.4     395.6      83.2
   final      extracted                312.4     318.0     354.0     388.4     395.6      83.2

The detailed route added 16.4 ps here against 36.1 ps in release 1.0, since
the leaves that crossed the macro row hang near their registers now, and the
routing ECO took 3.5 ps off again.

Sign-off
--------

The whole sign-off run (excerpt in ``runs/attempt-1.1_signoff.txt``):

.. code-block:: text

   SIGNOFF FAIL kenai_wcu (not signed off): 28 passed; failed: slack; not applicable: frozen, antenna, levels, faults, record

``lock`` compared the locked limits and passed. ``slack`` failed on hold at
FF in both modes on the one endpoint above; setup was +13.1 ps at SS. The own
checks: floorplan, scan (nine chains), xprop and threshold mix (0.85% SLVT) pass, ``check-clock-final``
fails at 83.2 ps. ``signoff run --release`` was not run, since the run had
failed. Power 131.7 mW, IR drop 1.76%, port skew 41.1 ps, worst slew 286.8
ps at SS and 276.1 ps at FF.

Release 1.0
===========

Release 1.0 is commit 3f77cfa. ``make signoff THREADS=8`` ran in one
command in a clean clone of main at that commit, with an empty build
folder, from 01:53 to 04:43 on 23 December (169.9 minutes). It built every
stage, the ECO included, the views and the pictures, ran the whole
``signoff run --record`` and the own checks. Beside it ran, on the same
machine, a CI rehearsal during its clock tree and global route (13 minutes,
three parts of 4 threads) and a two-thread clock analysis of the release
candidate's database. The whole sign-off run ended:

.. code-block:: text

   SIGNOFF PASS kenai_wcu: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record

``lock`` found no locked limits next to the clone and compared nothing;
``make lock`` passes in the working checkout. ``record`` wrote 30 figures
into ``runs/signoff.csv`` and compared none, as a run with ``--record``
does. ``make signoff`` ended with status 2, from ``check-clock-final``
alone (below).

Stages
------

Synthesis, the floorplan, the power grid and placement gave the same
databases as the release candidate's build (same checksums). The clock tree
stage gave the same report, but its database differs, and the global route
did not repeat the candidate's: after its repairs setup was -0.19 ps at SS
and hold +0.36 ps at FF, against +3.02 and +9.75 ps in the candidate's
build, with no overflow in either. Everything after it differs from the
candidate. The cause of the difference in the clock tree database was not
traced.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - stage
     - result
   * - detailed route
     - 51,826 markers after the first iteration, 1 after the last (a
       metal spacing marker on M3 between ``u_owner/_1125_`` and ``VSS``),
       27.3 minutes on 14 threads, 19.9 GB. The ECO's routes clear it: their
       marker reports are empty
   * - first threshold swap
     - 533 cells SLVT, setup -32.56 to +25.65 ps at SS on the flow's
       extraction, hold -12.79 ps at FF
   * - routing ECO
     - 60 port buffers, design rules, setup and hold: 356 cells added or
       resized, 657 changed nets and 7,042 nets of 3,720 neighbouring cells
       cleared. The first route attempt stopped 8 minutes in on DRT-1231 at
       the SE pin of ``u_port_b/g_entry[3].g_beat[1].data[77]``; the second,
       with 50 nets of 19 cells around it cleared, went from 44,285 markers
       to 0 in 18.5 minutes
   * - last threshold swap
     - 32 cells swapped for setup (+15.51 ps at SS), 14 pins over the slew
       limit at SS, 5 drivers swapped, 12 left
   * - slew splits
     - 109 pins over 288 ps at SS or FF; 18 nets split, 36 nets routed
       again; three output port nets not split (``fl_data[89]`` 313.7 ps,
       ``fl_data[78]`` 302.3 ps, ``fl_data[81]`` 299.2 ps at that point).
       One route attempt, 708 markers to 0 in 14.5 minutes. On the stage's
       own extraction setup +15.74 ps at SS, hold +7.49 ps at SS and +3.58
       ps at FF, no pin over the slew, capacitance or fanout limit
   * - fill, GDS, views, pictures
     - 15 s, 30 s, about 7 minutes; ``runs/final.png`` and
       ``runs/congestion.png`` come from this build

Sign-off
--------

``signoff run signoff/kenai_wcu.toml -j 8 --record`` inside ``make
signoff``, 24.5 minutes (excerpt in ``release_signoff.txt``):

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - check
     - result
   * - slack
     - PASS, 42 of 42. Setup +1.7 ps at SS (``pb_req_addr[10]`` to
       ``u_port_b/head_line[3]``), +170.7 at TT, +238.0 at FF; hold +7.5 ps
       at SS, +5.8 at TT, +3.8 at FF; the shift mode the same for hold.
       The flow's own extraction gave +15.7 ps at SS for the same database;
       the cause of the 14 ps between the two was not traced
   * - electrical
     - PASS, 13 of 13. Worst slew 313.7 ps at SS (``u_flush/_6815_/Y``),
       277.6 at TT, 286.2 at FF; worst capacitance 15.5 fF at SS against
       23.0; every port that meets logic has a buffer
   * - clocks
     - PASS, 16 of 16. Port registers within 40.3 ps of the mean (338.7 ps)
       at SS against 58.8; clock-pin slew 31.1 ps at TT against 60
   * - routing, drc, lvs
     - PASS: no open, short or router violation, 258 deck rules clean on
       100 of the die's 496 windows, LVS clean with the macros as their LEF
       pins
   * - ir
     - PASS: 1.59% on VDD, 1.76% on VSS (estimate, typical-only macro
       views)
   * - power
     - PASS: 131.6 mW at TT on the workload test (estimate)
   * - bench, coverage, mutants, gatesim
     - PASS: 16 bench items; 100% of 1,147 lines and 486 branches; mutants
       30 of 30 caught, 20 of 20 in control logic (one and three set aside
       by the tool's rule); the gate-level bench passes every test on the
       synthesized and the final netlist, read-hit latency 7 on every bank
       and forwarded, 11 under conflict (``latency.rst``)
   * - the other checks
     - PASS: design, size, equiv, rtl, structure, crossings, placement,
       macros, grid, corners, parasitics, sdc, constrained, exceptions,
       rebuilt, goals (die 47,787 um2 against 47,788)

Own checks of ``make signoff`` on the final database:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - check
     - result
   * - ``check-floorplan-final``
     - PASS: 60.0% placed, 16,302 scan flops on nine chains, every rule
   * - ``check-scan-final``
     - PASS: every one of the nine chains shifts its pattern, 0 bits wrong
   * - ``check-vt-final``
     - PASS: 0.74% SLVT of 91,360 cells against 32%
   * - ``check-xprop``
     - PASS: every control output known after reset
   * - ``check-clock-final``
     - FAIL: ``clk`` spread 109.5 ps across 16,182 register clock pins
       (insertion 302.6 to 412.1 ps, mean 338.7) against the 60 ps target

Clock skew
----------

The spread of ``clk`` at the register clock pins misses the plan's 60 ps
target (doc/plan.rst, Clocks). Read from the final database with the
sign-off's SS parasitics (an OpenROAD script outside the flow, not
committed), the 16,182 arrivals have a median of 337.9 ps; 1% lie below
309.1 ps and 1% above 376.3 ps. The latest 60 pins, 391 to 412 ps, hang on
eight ungated leaf nets of the register tree at x 88 to 109 um and y 109 to
123 um, 50 to 70 ps above the mean. The earliest, from 302.6 ps, are
leaves of the request crossbar's lane 7 clones near the east edge and of
two ``u_port_b`` entry clones. So the tree's own balance, without those
tails, still spans about 67 ps between the first and the 99th percentile,
and a fix needs both the late branch and the balance of the clone leaves.

The late leaves' path from the clock pin, read buffer by buffer from the
database (same script), explains their delay. Their sinks stand in the
north band, just above the macro row, but their branch runs from the root
buffers at (157, 129) and (171, 113) through (136, 114) and (101, 75) in a
macro channel down to (98, 39) and (94, 14) in the south band, and the leaf
buffers at (88, 113) to (109, 120) hang on ``clkbuf_6_7_0_clk_regs`` at
(94, 11) and ``clkbuf_6_15_0_clk_regs`` at (103, 44). The tree builder
clustered those north-band sinks into a south-band subtree, so their clock
crosses the macro row twice. Hanging those leaves on a branch of their own
band after the tree is built is the next attempt; it needs a new clock
tree and so the whole route.

Two trials of that ran after the release, each a copy of ``flow/cts.tcl``
(not committed) on a copy of the release build's placed database, 8
threads. Before the gates and macros are hung on the tree, each ungated
leaf buffer whose parent stands in another band joins them as a sink, with
its registers' mean delay behind it, and the same procedure hangs it on a
tap near it whose arrival fits. Judged on the clock tree stage's own report
(placement estimate, slow corner, spread of the register groups around the
mean), against the release build's same report:

.. list-table::
   :header-rows: 1
   :widths: 34 14 14 14 24

   * - form
     - leaves hung again
     - earliest (ps)
     - latest (ps)
     - spread (ps)
   * - release 1.0 (no change)
     - 0
     - -28.5
     - +47.2
     - 75.7
   * - every band change, the macro row counted as a band
     - 92
     - -34.8
     - +41.8
     - 76.6
   * - only between the north and the south band
     - 6
     - -28.3
     - +38.0
     - 66.3

The second form takes the late leaves 9 ps nearer the mean and leaves
setup and hold after the stage's repairs as they were (+2.73 ps setup at
SS, +10.00 ps hold at FF). On the routed release database the spread
grew from this stage's 75.7 ps to 109.5, so 66.3 ps here is still short
of the target; the clone leaves 25 to 28 ps early need the same treatment.
Neither trial went through routing.
The release candidate's database showed the same late group (spread 98.9
ps). The clock tree stage is unchanged since the candidate.

Release bars
------------

``signoff run signoff/kenai_wcu.toml --release -j 8`` on the same build
folder (its own output folder), 24.9 minutes after ``make signoff``:

.. code-block:: text

   SIGNOFF PASS kenai_wcu: 29 passed; not applicable: lock, frozen, antenna, levels, faults

Its ``record`` check passed 32 of 32 items against the figures that the
run with ``--record`` wrote into ``runs/signoff.csv``. ``lock`` is not
applicable in the clone for the reason above; ``make lock`` passes in the
working checkout.

Release candidate, d62605d
==========================

``make signoff THREADS=8`` was started in a clean clone of main at commit
2ee91eb, with an empty build folder, on one machine with nothing else
running but a CI rehearsal during the global route. That commit put a
design-rule pass (``eco_fix``) into the ECO chain between the routing ECO
and the last threshold swap, and emptied ``signoff/pending``. The pass made
slew and hold worse, so its run was stopped at the start of its sign-off
run. Commit d62605d takes the pass out of the chain again. In the same
clone, updated to d62605d, ``eco_swap.odb``, ``final.odb`` and
``final.gds`` were removed and ``make signoff THREADS=8`` was run once
more: it rebuilt the last threshold swap, fill, the GDS, the views and the
pictures and ran the whole sign-off and the own checks. So every stage was
built by ``make`` from committed files in one build folder that started
empty, but in two commands. No flow input of the stages up to the routing
ECO differs between the two commits. The second command ran beside trials
4 and 5 below, on 6 threads. An earlier start at 0c5d85c, which differs from
2ee91eb only in ``signoff/pending``, was stopped 14 minutes in so
that the pending list could be emptied first.

Stages up to the routing ECO
----------------------------

Every stage repeated the clean rebuild on the earlier machine
(``eco.rst``): the global route ended with no overflow, setup +3.02 ps at
SS and hold +9.75 ps at FF after its repairs. The detailed route went from
51,539 markers after its first iteration to 0 after the last (28.5
minutes on 14 threads, 19.9 GB). The first threshold swap made 630 cells
SLVT (setup -55.90 to +20.67 ps at SS, hold -5.80 ps at FF). The routing ECO
buffered the 64 ports that met logic, repaired design rules, setup and hold
(421 cells added or resized) and cleared 784 changed nets and 8,152 nets of
4,258 neighbouring cells.

The make rule's retry ran end to end for the first time. The first attempt
of the ECO's detailed route stopped on the same pin as before:

.. code-block:: text

   [ERROR DRT-1231] Pin u_bank4/drain_tag\[16\]$_DFF_P_/SI does not have access point

The step named the cell and exited with status 3, and the rule started the
second attempt with that cell's surroundings cleared. It went from 50,401
markers after its first iteration to 0 after the last, in 20 minutes. On the
stage's own extraction setup was -8.54 ps at SS and hold +0.61 ps at FF, with
25 pins over the slew limit at SS, worst ``u_port_a/_17429_/B`` at 392 ps.

Design-rule pass (trial, out of the chain)
------------------------------------------

The pass read the routing ECO's database and extraction and repaired only
design rules and hold, with 30% margins (aim 224 ps), leaving setup to the
threshold swaps after it (``flow/eco_route.tcl`` with ``ECO_RULES=1``). It
found 406 slew violations against that aim and inserted 335 buffers in 380
nets and resized 28 cells. The resized drivers took hold at FF to -29.2
ps, and the hold repair inserted 72 buffers for 74 endpoints. In all 435
cells were added or resized, and 776 changed nets and 10,135 nets of 4,958
neighbouring cells were cleared. The first attempt of its detailed route
stopped on ``u_flush/fl_mask[0]`` (DRT-1231, SE pin); the second went from
61,239 markers to 0 in 22.5 minutes.

.. list-table:: Own extraction of the flow, one process corner
   :header-rows: 1

   * - step
     - setup SS (ps)
     - hold SS (ps)
     - hold FF (ps)
     - slew pins over at SS
   * - after the routing ECO's route
     - -8.54
     - +5.07
     - +0.61
     - 25, worst 392 ps
   * - after the design-rule pass's route
     - -3.51
     - +6.37
     - -4.05 (TNS -40.6)
     - 51, worst 495 ps
   * - after the last threshold swap on it
     - +10.38
     - +6.37
     - -4.05
     - 37, worst 479 ps

The worst nets after the pass kept their driver and loads; only their wires
changed, since they belong to neighbouring cells. Their total capacitance in
the two extractions:

.. list-table:: Nets routed again as neighbours (SPEF total capacitance, fF)
   :header-rows: 1

   * - net
     - driver
     - after the routing ECO
     - after the design-rule pass
   * - ``net11033`` (loads ``u_rsp_xbar/_6752_``, ``_4906_``)
     - ``BUFx3``
     - 25.9
     - 44.6
   * - ``u_rsp_xbar/net10882``
     - ``BUFx3``
     - 25.8
     - 38.4
   * - ``net11481``
     - ``BUFx2``
     - 28.3
     - 39.1
   * - ``u_port_a/net8403``
     - ``BUFx10`` (SLVT)
     - 37.6
     - 45.2

So the cause is the clearing of neighbour nets: a long return crossbar net
whose wire is removed is routed again around the wires that stay, and came
out 20% to 72% heavier. The same happens in the routing ECO, on fewer nets.
The pass was taken out of the chain (d62605d); ``make eco-fix`` still builds
it, outside the chain.

Release chain
-------------

After d62605d the last threshold swap reads the routing ECO's database
again, as in the clean rebuild. It repeated that rebuild: 111 cells swapped
for setup (+10.44 ps at SS on its own extraction), then 15 pins over the
slew limit at SS, 10 drivers swapped to SLVT, 7 pins left, worst
``u_port_a/_17429_/B`` at 347.4 ps. Fill, the GDS, the views and the
pictures followed (``runs/final.png``; ``runs/congestion.png`` is the
global route of the same build).

Stage times on this machine: synthesis 53 s, power grid 62 s, global
placement 7.6 min, detailed placement 46 s, clock tree 6.9 min, global route
25 min (beside a CI rehearsal), detailed route 28.5 min on 14 threads, first
threshold swap 3.1 min, routing ECO 6.0 min, its detailed route 15.3 min to
the stop and 20.0 min for the second attempt, last threshold swap 2.9 min,
views 6.5 min. The trial pass took 5.9 min, 8.1 min to its stop and 22.6
min.

Sign-off
--------

``signoff run signoff/kenai_wcu.toml -j 8 --record`` inside ``make
signoff`` (excerpt in ``release_signoff.txt``):

.. code-block:: text

   SIGNOFF OPEN kenai_wcu (not signed off): 27 passed; open: electrical; not applicable: lock, frozen, antenna, levels, faults, record

The lock check found no locked limits next to the clone and compared
nothing; ``make lock`` passes in the working checkout.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - check
     - result
   * - slack
     - PASS, 42 of 42. Setup +13.4 ps at SS (``pb_req_addr[21]`` to
       ``u_port_b/head_line[2]``), +167.7 at TT, +237.8 at FF; hold +5.1 ps
       at SS, +10.1 at TT, +0.6 at FF; the shift mode the same for hold
   * - electrical
     - OPEN, 7 of 13. Slew: 7 pins over at SS (worst ``u_port_a/_17429_/B``
       347.4 ps), 9 at TT and 10 at FF (worst ``load_slew1907/A`` 327.1 and
       346.4 ps), both modes. Capacitance and port buffers pass
   * - clocks
     - PASS, 16 of 16. Port registers within 40.3 ps of the mean (348.1 ps)
       at SS against 58.8; clock-pin slew 25.9 ps at TT
   * - routing, drc, lvs
     - PASS: no open, short or router violation, 258 deck rules clean,
       LVS clean with the macros as their LEF pins
   * - ir
     - PASS: 1.59% on VDD, 1.76% on VSS (estimate, typical-only macro
       views)
   * - power
     - PASS: 131.6 mW at TT on the workload test, 105.2 mW of it in the
       macros (estimate)
   * - bench, coverage, mutants, gatesim
     - PASS: 16 bench items; coverage passes; mutants 30 of 30 caught, 20
       of 20 in control logic (the flush capture mutant and three control
       mutants set aside by the tool's rule); the gate-level bench passes
       every test on the synthesized and the final netlist, with read-hit
       latency 7 on every bank and forwarded, 11 under conflict
   * - the other checks
     - PASS: design, size, equiv, rtl, structure, crossings, placement,
       macros, grid, corners, parasitics, sdc, constrained, exceptions,
       rebuilt, goals (die 47,787 um2 against 47,788)

Own checks of ``make signoff`` on the final database:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - check
     - result
   * - ``check-floorplan-final``
     - PASS: 60.0% placed, 16,302 scan flops on nine chains, every rule
   * - ``check-scan-final``
     - PASS: every one of the nine chains shifts its pattern, 0 bits wrong
   * - ``check-vt-final``
     - PASS: 0.94% SLVT of 91,280 cells against 32%
   * - ``check-xprop``
     - PASS: every control output known after reset
   * - ``check-clock-final``
     - FAIL: ``clk`` spread 98.9 ps across 16,182 register clock pins
       (insertion 305.3 to 404.1 ps, mean 348.1) against the 60 ps target

``make signoff`` therefore ended with status 2, from ``check-clock-final``.

``signoff run signoff/kenai_wcu.toml --release -j 8`` on the same build
folder (its own output folder) fails, as it must while an item is open,
since the release bars take no pending row:

.. code-block:: text

   SIGNOFF FAIL kenai_wcu (not signed off): 28 passed; failed: electrical; not applicable: lock, frozen, antenna, levels, faults

Its ``record`` check passed 32 of 32 items against the figures that the
run with ``--record`` wrote into ``runs/signoff.csv``.

Attempts at the slew misses
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 8 42 50

   * - #
     - change
     - result on the routed database
   * - 1
     - Routing ECO repairs design rules with 20% margins instead of 10%
       (5a60695)
     - Clean rebuild and this run: 7 pins at SS, 347.4 ps (``eco.rst``)
   * - 2
     - The last threshold swap makes the drivers of the pins over the limit
       SLVT (2be8e5f)
     - Takes the own extraction's 15 pins at SS to 7 here, with 10 drivers
       swapped
   * - 3
     - Design-rule pass on the routing ECO's extraction, 30% margins, with
       neighbour nets cleared (2ee91eb)
     - Worse: 51 pins at SS, 495 ps, hold -4.1 ps at FF (own extraction);
       out of the chain
   * - 4
     - The same pass with 20% margins, clearing only its changed nets (trial,
       below)
     - 18 pins at SS, 347.3 ps, hold +5.0 ps at FF before a threshold swap
       (own extraction)
   * - 5
     - The same pass with 30% margins, clearing only its changed nets
       (trial, below)
     - The router crashed (segmentation fault) in the second attempt, twice at the same point; no result
   * - 6
     - A last ECO stage after the threshold swap: a buffer halfway to the far
       loads of each net within 10% of the limit, only the split nets
       routed again (3f77cfa, trial on a copy of this build,
       ``slew-split.rst``)
     - 20 nets split; every slew and capacitance item passes at SS, TT and
       FF, slack 42 of 42 (``signoff run --only``)

Trials 4 and 5 ran after the release run from copies of its build folder,
on a copy of ``flow/eco_route.tcl`` whose design-rule pass clears no
neighbour net (in place of ``eco_neighbours`` with 1.5 um), driven by a
script that runs the pass and the detailed-route attempts as the make rule
does, on 6 threads. Neither form is committed, and neither went through
fill, the views or a sign-off run.

Trial 4 (20%) found 77 slew violations against 256 ps, inserted 27 buffers
in 74 nets, resized 3 cells and inserted 66 hold buffers (96 cells, 185
nets cleared, no neighbour). Its first route attempt stopped on the same
``u_flush/fl_mask[0]`` SE pin; the second went from 1,357 markers to 0.
No kept net grew, and the 392 ps pin went, but 18 pins stayed over at SS,
most on ``net1908``: a ``BUFx24`` slew buffer that drives 35 scan-enable
loads of ``u_port_b``, at 347 ps before and after the pass. The repair left
that net alone; that its buffering judges the wire from the placement
estimate, under which the net meets 256 ps, is the likely cause and was not
checked.

Trial 5 (30%) repeated the committed pass's repairs exactly (406 slew
violations, 335 buffers in 380 nets, 28 resized, 72 hold buffers, 435
cells; hold +5.04 ps at FF on the estimate) and cleared its 776 changed
nets and no neighbour. Its first route attempt stopped on the same
``u_flush/fl_mask[0]`` SE pin. The second, on 6 threads beside a CI
rehearsal, went from 10,374 markers after its first iteration to 491 after
its second and then crashed 10% into the third:

.. code-block:: text

   ./run_trial.sh: line 8: 23920 Segmentation fault      ECO_TARGET=eco_fix ECO_LAST_ATTEMPT=$last THREADS=6 ...

The same attempt was run again from the same global route on 8 threads with
nothing beside it. It repeated the 10,374 and 491 markers and crashed at
the same point, 16 minutes in, so the crash repeats and does not depend on
the thread count. The trial has no routed result. Its cause was not traced;
its 380 buffered nets, which the 20% trial did not have, are the difference
between the two trials.
