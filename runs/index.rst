Runs
====

Every run of the flow that decided something. Timing is at the slow corner
(SS, LVT) with ideal clocks, placement parasitics, 5% derate on cells and
nets, 10% on the macros, and 35 ps setup uncertainty. Cells are counted
after synthesis and include the 24 macros. Hold is judged only
after the clock tree, and overflow and DRC only after routing, so those
columns stay empty until then. Area is the placed standard-cell and macro
area. The routed layout picture of the latest release is ``runs/final.png``
(the release 1.5 layout, spare clusters in orange), and
``runs/congestion.png`` is the global-route guide density of the same build;
``runs/release-1.5_signoff.txt`` holds report excerpts of its stages after
the routing ECO, own checks and sign-off run. Release 1.4's pictures are
``runs/release-1.4_final.png`` and ``runs/release-1.4_congestion.png``, with
its excerpts in ``runs/release-1.4_signoff.txt``. Release 1.3's pictures are
``runs/release-1.3_final.png`` and ``runs/release-1.3_congestion.png``, and
``runs/release-1.3_signoff.txt`` and ``runs/release-1.2_signoff.txt`` hold
the excerpts of releases 1.3 and 1.2. ``runs/trial-1.2_spares.png`` is the release 1.2
trial's placement with its spare clusters in orange (spares stage, inputs of
35f9c64), and ``runs/trial-1.2_excerpts.txt`` holds short report excerpts of
that trial and of the clock tree and global route runs x6.
``runs/candidate-1.2_final.png`` is the final database of the release 1.2
candidate of the mended RTL (r16) before the reroute stage, with its global-route
guide density in ``runs/candidate-1.2_congestion.png`` and short report
excerpts of every stage and of its own checks in
``runs/candidate-1.2_excerpts.txt``. The release 1.1 attempt has its pictures in
``runs/attempt-1.1_final.png`` and ``runs/attempt-1.1_congestion.png``.
The layout run of the header priority mend, which became release 1.4, has
its global-route guide density in ``runs/header-priority_congestion.png``,
its reroute stage's database in ``runs/header-priority_route.png`` and
report lines of each stage up to the reroute stage in
``runs/header-priority_excerpts.txt``.
The layout run of the clock tree mend (db56233), which became release 1.5,
has its detailed route in ``runs/clock-slew_route.png``, its global-route
guide density in ``runs/clock-slew_congestion.png`` (the same picture as
``runs/congestion.png``) and report lines up to the detailed route in
``runs/clock-slew_excerpts.txt``.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold
     - overflow
     - DRC
     - cells (synthesis)
     - area (um2)
     - record
   * - trial 1
     - 2456b1b
     - placement
     - 0 (+7.08)
     - 0
     -
     -
     -
     - 78,998
     - 25,854
     - `trial.rst <trial.rst>`_
   * - trial 2
     - 9ea229a
     - placement
     - -87.4
     - -7,482
     -
     -
     -
     - 72,265
     - 25,442
     - `trial.rst <trial.rst>`_
   * - trial 3
     - dfd8bd8
     - placement
     - -102.1
     - -8,896
     -
     -
     -
     - 71,992
     - 25,444
     - `trial.rst <trial.rst>`_
   * - place 4
     - d6d0de2 with setup repair
     - placement
     - 0 (+0.89)
     - 0
     -
     -
     -
     - 71,992
     - 25,445
     - `placement-repair.rst <placement-repair.rst>`_
   * - place 5
     - 9842c2b
     - placement
     - 0 (+13.89)
     - 0
     -
     -
     -
     - 76,240
     - 26,037
     - `placement-repair.rst <placement-repair.rst>`_
   * - place 6
     - 9c49ecc
     - placement, scan stitched
     - 0 (+9.49)
     - 0
     -
     -
     -
     - 76,240
     - 26,100
     - `scan.rst <scan.rst>`_
   * - cts/grt trial
     - 9842c2b
     - global route
     - -272.4
     - -64,723
     - -30.3 (fast)
     - 8,392
     -
     - 92,090 (after CTS)
     - 27,095
     - `cts-grt-trial.rst <cts-grt-trial.rst>`_
   * - place 7
     - f699fd5
     - placement, spread pins, channel blockages
     - 0 (+16.69)
     - 0
     -
     - 13,406 (two iterations)
     -
     - 76,240
     - 26,227
     - `congestion.rst <congestion.rst>`_
   * - fence trial
     - f699fd5 with the north-band fence
     - placement
     - -23.5
     - -25.6
     -
     - 28,686 (two iterations)
     -
     - 76,240
     - 26,225
     - `congestion.rst <congestion.rst>`_
   * - cts 2
     - f699fd5
     - clock tree, gates cloned
     - -15.2
     - -41
     - +1.9 (slow), -3.4 (fast)
     -
     -
     - 101,000 (after CTS)
     - 27,939
     - `cts.rst <cts.rst>`_
   * - route 1
     - f699fd5 with five congestion iterations and no repair
     - global route; detailed route stopped (DRT-0255)
     - -114.7 (global route)
     - -4,270
     - -55.2 (fast)
     - 6,365
     -
     - 101,000 (after CTS)
     - 27,939
     - `route.rst <route.rst>`_
   * - route 2
     - bc375b1
     - global route
     - -83.2 (global route)
     - -3,535
     - -38.8 (fast)
     - 6,526
     -
     - 100,183 (after CTS)
     - 27,876
     - `route.rst <route.rst>`_
   * - route 3, repair at global route
     - 80bd1f6 with repair after the global route
     - global route; repair stopped after 18 minutes
     - -38.5 (global route)
     - -1,274
     - -31.2 (fast)
     - 1,122
     -
     - 101,638 (after CTS)
     - 27,972
     - `route.rst <route.rst>`_
   * - route 4
     - 80bd1f6, fill and GDS on the routed database without the ECO stage
     - GDS; whole ``signoff run``
     - -122.3 (signoff)
     - -24,600
     - -43.9 (fast)
     - 1,122
     - 29
     - 101,638 (after CTS)
     - 27,972
     - `signoff-route.rst <signoff-route.rst>`_, `route.rst <route.rst>`_
   * - ECO 1
     - c073484 (ECO stage with repair_design and the ring reset delay) on route 4
     - ECO repair; its detailed route stopped with a segmentation fault
     - -70.5 (estimate after repair)
     - -691
     - +5.0 (fast, estimate)
     -
     -
     -
     -
     - `route.rst <route.rst>`_
   * - logic checks
     - bc375b1 (global-route netlist)
     - ``signoff --only`` logic and layout checks; rtl fails
     -
     -
     -
     -
     -
     - 76,240
     -
     - `signoff-logic.rst <signoff-logic.rst>`_
   * - grid stacks
     - 80bd1f6 against the grid of 08e9c3e, same netlist
     - placement, short global route of each grid
     -
     -
     -
     - 2,448 against 12,338
     -
     - 76,631
     - 26,238
     - `congestion.rst <congestion.rst>`_
   * - rtl pairing
     - 80bd1f6 synthesis, with opt -full, zinit -all or keep on flops in separate builds
     - floorplan; ``signoff --only rtl``
     -
     -
     -
     -
     -
     - 76,631
     -
     - `signoff-logic.rst <signoff-logic.rst>`_
   * - ECO trials
     - 4b71aa0 and variants, on the routed database of 80bd1f6
     - design repair (214 cells), detailed route stopped at 2.47 million markers
     -
     -
     -
     -
     -
     - 76,631
     -
     - `closure.rst <closure.rst>`_
   * - tree 1 (closure)
     - 1fb6a38
     - clock tree, taps matched at SS; probe global route
     - +40.6 (after the tree)
     - 0
     - -75.9 (slow), -59.8 (fast)
     - 46
     -
     - 76,116
     - 28,149
     - `closure.rst <closure.rst>`_
   * - tree 2 (closure)
     - 1fb6a38 with taps matched at SS and FF
     - clock tree; hold repair stopped at the buffer limit
     - +40.0
     - 0
     - -46.4 (fast, RSZ-0060)
     -
     -
     - 76,116
     -
     - `closure.rst <closure.rst>`_
   * - tree 3 (closure)
     - 0b3902e
     - clock tree with HB delay cells for hold
     - +3.4
     - 0
     - +9.9 (slow), +4.9 (fast)
     -
     -
     - 76,116
     - 27,881
     - `closure.rst <closure.rst>`_
   * - global route (closure)
     - 7f1e724
     - global route, design and setup repair, no hold repair
     - +33.0 (global-route estimate)
     - 0
     - -172.8 (slow), -171.9 (fast)
     - 0
     -
     - 76,116
     - 27,917
     - `closure.rst <closure.rst>`_
   * - closure route and sign-off
     - 99944ce (fill from 406cdc9)
     - detailed route, threshold-swap ECO, fill, GDS, views, whole ``signoff run``
     - +10.5 (SS, signoff)
     - 0
     - -159.6 (SS), -161.9 (FF)
     - 0
     - 0 router markers; 22 M2 pieces missing from the GDS
     - 76,116
     - 27,917
     - `closure.rst <closure.rst>`_
   * - tree 4 (trunk)
     - e39c3c5
     - clock tree with the trunk in the north band
     - +2.7
     - 0
     - +10.2 (slow), +4.5 (fast)
     -
     -
     - 76,116
     -
     - `trunk.rst <trunk.rst>`_
   * - global route (trunk)
     - e39c3c5
     - global route, design, setup and hold repair
     - +3.0 (global-route estimate)
     - 0
     - +14.7 (slow), +9.8 (fast)
     - 0
     -
     - 76,116
     - 28,011
     - `trunk.rst <trunk.rst>`_
   * - trunk route and sign-off
     - e39c3c5 (GDS 9b93d06, pending 0fa2d74)
     - detailed route, threshold-swap ECO, fill, GDS, views, whole ``signoff run --record``
     - +22.8 (SS, signoff)
     - 0
     - +7.2 (SS), -5.8 (FF)
     - 0
     - 0 router markers; 29,430 deck markers from patches that the ECO dropped
     - 76,116
     - 28,011
     - `trunk.rst <trunk.rst>`_
   * - patches kept
     - 4b16a05
     - ECO, fill and GDS again on the routed database; ``signoff run --only drc`` and ``--only routing``
     - +22.8 (SS, whole run above)
     - 0
     - +7.2 (SS), -5.8 (FF), whole run above
     - 0
     - drc and routing checks pass
     - 76,116
     - 28,011
     - `trunk.rst <trunk.rst>`_
   * - routing ECO, first
     - 4b16a05 with eco_route as in eco.rst
     - ECO with port buffers, design rules and hold, changed nets routed again
     - DRT-1231 in the detailed route, then -44.1 (flow extraction)
     - -614
     - +7.9 (SS), +4.6 (FF)
     - 0
     - 0 router markers
     - 76,116
     - 28,037
     - `eco.rst <eco.rst>`_
   * - routing ECO
     - 2be8e5f (first swap 4b16a05, recorded sign-off 807d7f4)
     - three-stage ECO on the trunk database, fill, GDS, views, ``signoff run --record``: SIGNOFF OPEN
     - +12.6 (SS, signoff)
     - 0
     - +8.1 (SS), +4.9 (FF)
     - 0
     - 0 router markers, drc passes
     - 76,116
     - 28,045
     - `eco.rst <eco.rst>`_
   * - clean rebuild
     - 9fd7e89 to route, then 531678a and 0f57f0e
     - ``make route`` and ``make signoff`` from an empty build folder; the routing ECO stopped (GRT-0703, then DRT-1231)
     - +25.7 after the first threshold swap (flow extraction)
     - 0
     - -12.8 (FF) before the routing ECO
     - 0
     - 1 router marker after the detailed route
     - 76,116
     -
     - `eco.rst <eco.rst>`_
   * - clean rebuild, new machine
     - 49e8969 to the first threshold swap, c7ee246 after
     - ``make route`` from an empty build folder, ``make eco-route`` (DRT-1231, then the second attempt by hand), ``make gds pictures``, ``signoff run --only slack,electrical,routing,clocks``: routing and clocks pass
     - +13.4 (SS, signoff)
     - 0
     - +5.1 (SS), +0.6 (FF)
     - 0
     - 0 router markers after the ECO route
     - 76,116
     -
     - `eco.rst <eco.rst>`_
   * - release run, design-rule pass
     - 2ee91eb
     - ``make signoff`` from an empty build folder in a clean clone, through the trial design-rule pass (``eco_fix``); stopped at the start of its sign-off run
     - +10.4 after the last threshold swap (flow extraction)
     - 0
     - +6.4 (SS), -4.1 (FF), flow extraction
     - 0
     - 0 router markers; 51 slew pins at SS, worst 495 ps
     - 76,092
     -
     - `release.rst <release.rst>`_
   * - release run
     - d62605d (release candidate)
     - ``make signoff`` again in the same clone from the last threshold swap on: views, whole ``signoff run --record`` (SIGNOFF OPEN, 27 passed, electrical open) and the own checks (clock skew fails)
     - +13.4 (SS, signoff)
     - 0
     - +5.1 (SS), +0.6 (FF)
     - 0
     - 0 router markers, drc and lvs pass
     - 76,092
     - 28,071
     - `release.rst <release.rst>`_
   * - design-rule pass without neighbours, 20%
     - d62605d with a trial copy of ``flow/eco_route.tcl``
     - the pass on a copy of the release build's routing ECO, routing only its changed nets, no sign-off run
     - -8.5 before a threshold swap (flow extraction)
     - -12
     - +6.4 (SS), +5.0 (FF), flow extraction
     - 0
     - 0 router markers; 18 slew pins at SS, worst 347 ps
     - 76,092
     -
     - `release.rst <release.rst>`_
   * - design-rule pass without neighbours, 30%
     - d62605d with a trial copy of ``flow/eco_route.tcl``
     - the pass on a copy of the release build's routing ECO, routing only its changed nets; the router crashed (segmentation fault) in the second attempt, twice, on 6 and on 8 threads
     - -8.2 after repair (placement estimate under the extraction)
     -
     - +5.0 (FF), estimate
     -
     - 491 router markers after the second iteration, then the crash
     - 76,092
     -
     - `release.rst <release.rst>`_
   * - slew splits (trial 6)
     - 3f77cfa
     - ``flow/eco_slew.tcl`` and its detailed route on a copy of the release candidate's threshold swap, fill, GDS, ``signoff run --only electrical,slack,clocks,routing,lvs``
     - +13.5 (SS, signoff)
     - 0
     - +5.5 (SS), +0.7 (FF), signoff
     - 0
     - 0 router markers; no slew pin over at any corner (signoff electrical)
     - 76,092
     -
     - `slew-split.rst <slew-split.rst>`_
   * - release 1.0
     - 3f77cfa
     - ``make signoff THREADS=8`` in one command from an empty build folder: every stage with the ECO and the slew splits, views, whole ``signoff run --record`` (SIGNOFF PASS, 28 passed) and the own checks (clock skew fails)
     - +1.7 (SS, signoff)
     - 0
     - +7.5 (SS), +3.8 (FF), signoff
     - 0
     - 0 router markers, drc and lvs pass, no slew pin over
     - 76,092
     - 28,080
     - `release.rst <release.rst>`_
   * - clock leaves hung again in their band (two trials)
     - 35266fe with a trial copy of ``flow/cts.tcl``
     - clock tree stage on a copy of the release build's placed database; spread of the register groups 66.3 ps (six north-south leaves) and 76.6 ps (92 leaves) against 75.7
     - +2.73 after repair (placement estimate)
     - 0
     - +10.00 (FF), estimate
     -
     -
     - 76,092
     -
     - `release.rst <release.rst>`_
   * - sign-off margin correlation
     - 599c50b
     - release 1.0 final database timed in a flow session with the SDC read before and after the extraction, against the ``signoff`` run
     - +15.74 before, +1.40 after, +1.7 signoff (SS)
     - 0
     - +3.58 before, +3.83 after, +3.8 signoff (FF)
     -
     -
     - 76,092
     -
     - `margin.rst <margin.rst>`_
   * - build comparison
     - 599c50b
     - release candidate's and release 1.0 builds compared stage by stage; ``optimize_mirroring`` run again from the same database with several threads and allocator settings
     -
     -
     -
     -
     - first difference at the clock tree stage, one cell's orientation
     - 76,092
     -
     - `builds.rst <builds.rst>`_
   * - clock tree attempts (eight)
     - 4281164 and trial copies of ``flow/cts.tcl``
     - clock tree stage on four placements; spread by ``scripts/check_clock.tcl``, 70.3 ps for the chosen one against 76.0 in release 1.0
     - +2.06 after repair (placement estimate)
     - 0
     - +7.62 (FF), estimate
     -
     -
     - 76,092
     -
     - `clock-skew.rst <clock-skew.rst>`_
   * - clock balance after routing
     - 4281164 with a trial ECO script
     - release 1.0 threshold-swap database, 420 delay buffers and 238 new taps
     - -50.35 (SS, estimate)
     - -407
     - -67.43 (SS), -58.46 (FF), estimate
     -
     -
     - 76,092
     -
     - `clock-skew.rst <clock-skew.rst>`_
   * - release 1.1 attempt
     - 4281164
     - ``make signoff THREADS=8`` in one command from an empty build folder in a clone next to the working checkout (SIGNOFF FAIL, 28 passed, slack failed on one hold endpoint) and a second build to the global route
     - +13.1 (SS, signoff)
     - 0
     - -3.6 (FF), signoff
     - 0
     - routing, drc and lvs pass; worst slew 286.8 ps at SS
     - 76,092
     -
     - `release.rst <release.rst>`_
   * - ECO chain with the SDC after the parasitics
     - 4281164 scripts, margins 12 and 8 ps
     - stages eco to eco_slew run by hand on a copy of the release 1.0 routed database, 6 threads
     - +14.01 (SS, flow, agrees with signoff)
     - 0
     - +7.21 (SS), -1.39 (FF), flow
     -
     - 0 router markers after third attempts in both routes
     - 76,092
     -
     - `margin.rst <margin.rst>`_
   * - hold ECO trial t12a
     - 44502c2 scripts
     - stages eco_hold and final run by hand on a copy of the release 1.1 attempt's slew-split database, 8 threads; signoff parasitics, slack, clocks and electrical
     - +13.0 (SS, signoff)
     - 0
     - +12.3 (SS), +11.3 (TT), +9.4 (FF), signoff
     -
     - 0 router markers in the first attempt
     - 76,092
     -
     - `hold-eco.rst <hold-eco.rst>`_
   * - release 1.1
     - 44502c2
     - ``make signoff THREADS=8`` in one command from an empty build folder in a clone next to the working checkout (SIGNOFF PASS, 29 passed, lock judged), then ``signoff run --release`` and the port slew check on the same build
     - +13.0 (SS, signoff)
     - 0
     - +12.3 (SS), +11.3 (TT), +9.4 (FF), signoff
     - 0
     - routing, drc and lvs pass; worst slew 286.8 ps at SS
     - 76,092
     -
     - `release.rst <release.rst>`_
   * - pending row of the project's own
     - 2b56ba8 with a ``flow:check-clock-final`` row added in a scratch clone
     - ``signoff run --release`` on the release 1.1 attempt's build (SIGNOFF FAIL on its hold slack and on ``rebuilt``, the views being another build's; nothing said of the row)
     - +13.1 (SS, signoff)
     - 0
     - -3.6 (FF), signoff
     -
     -
     - 76,092
     -
     - `release.rst <release.rst>`_
   * - release 1.2 trial, working checkout
     - 35f9c64 to the spares stage, clock tree and global route as committed in 20278e4
     - global route (``make gds THREADS=8``, stopped in the detailed route when the fixed clock layer pair was dropped). Stage checksums equal release 1.1's for global placement and placement
     - +3.4 (SS, global-route estimate)
     - 0
     - +11.4 (SS), +9.7 (FF), estimate
     - 0
     -
     - 76,092
     - 28,162 (60%)
     - `clock-skew.rst <clock-skew.rst>`_
   * - clock tree attempts x1 to x6
     - 20278e4 and variants of its ``flow/cts.tcl``
     - clock tree stage on the trial's spare placement; x6 is the committed stage at 8 threads, whose database equals x4's
     - +0.3 (x4, SS)
     - 0
     - +4.4 (x4, SS)
     -
     -
     - 76,092
     -
     - `clock-skew.rst <clock-skew.rst>`_
   * - global route controls t2 and x6
     - afcbb8e (release 1.1 flow) and 908b361's clock rule, on x4's clock tree database
     - global route: 16 minutes each without the fixed clock layer pair, against 77 with it
     -
     -
     -
     - 0
     -
     - 76,092
     -
     - `clock-skew.rst <clock-skew.rst>`_
   * - DRC window probe
     - 35f9c64
     - ``signoff run --only drc --seed 1`` on the spares stage's database and its GDS (no wires), through a scratch configuration
     -
     -
     -
     -
     - deck: 0 markers on 100 of 496 windows, 13.5 minutes at 4 cores
     - 76,092
     -
     - `drc-windows.rst <drc-windows.rst>`_
   * - release 1.2 candidate
     - 908b361
     - ``make signoff THREADS=8`` in a clean clone next to the working checkout, started 02:56 on 2026-12-24; not ended in this session (a first candidate on 20278e4 was stopped in its global route)
     -
     -
     -
     -
     -
     - 76,092
     -
     - `release.rst <release.rst>`_
   * - write rates by line length
     - 039fdb9 (RTL), scratch copies with the workload's line length and INFLIGHT_ENTRIES changed
     - ``signoff run --only design,bench`` on each copy (``runs/entries/write_rates``)
     -
     -
     -
     -
     -
     -
     -
     - `entries.rst <entries.rst>`_
   * - release 1.2 candidate, mended RTL (r15)
     - 039fdb9
     - ``make build/kenai_wcu/final.gds THREADS=8`` in a clean clone; detailed route at about 63 violations when the machine was shut down, so no routed result
     - -92.3 (global route, after hold repair)
     - -8,894
     - +10.8 (SS), +4.9 (FF)
     - 0
     -
     - 76,699
     -
     - `port-defects.rst <port-defects.rst>`_
   * - release 1.2 candidate, mended RTL (r16)
     - 727e1c4 flow inputs (RTL of ae40945)
     - ``make build/kenai_wcu/final.gds THREADS=8`` in a clean clone, to the GDS in 5 hours 42 minutes; own floorplan, threshold and spare checks on the final database; no sign-off run
     - +13.39 (flow's extraction, after the hold ECO)
     - 0
     - +13.6 (SS), +8.8 (FF)
     - 0
     - 63 after the first detailed route
     - 76,699
     -
     - `port-defects.rst <port-defects.rst>`_
   * - sign-off of the release 1.2 candidate (r16)
     - e858c35 (flow inputs of 727e1c4)
     - ``make signoff THREADS=8`` on the candidate's build; stopped after 84 minutes: lvs, parasitics, routing and drc fail on an open clock net and on the double-width clock rule's wires (1,073 router-rule violations, 24 deck markers)
     - +13.39 (flow)
     - 0
     - +13.6 (SS), +8.8 (FF)
     - 0
     - 1,073 router-rule violations, 24 deck markers
     - 76,699
     -
     - `port-defects.rst <port-defects.rst>`_
   * - release 1.2 layout
     - db4f535
     - the candidate's build with the reroute stage and the hold ECO again, ``make signoff THREADS=8``: SIGNOFF OPEN, 28 checks passed, open only on the throughput goal; own checks pass but ``check-clock-final`` (149.8 ps)
     - +16.9 (sign-off)
     - 0
     - +13.1 (SS), +8.8 (FF)
     - 0
     - 0
     - 76,675
     - 28,454
     - `release.rst <release.rst>`_
   * - DRC draws on the release 1.2 layout
     - ab6c26c
     - ``make drc-seeds`` with seeds 1 and 2: 0 markers; with the sign-off run's draw, 205 of 496 windows read
     -
     -
     -
     -
     - 0
     -
     -
     - `drc-windows.rst <drc-windows.rst>`_
   * - first try of the ring and drain guard mends
     - 53e8869
     - ``make build/kenai_wcu/final.gds THREADS=8`` stopped in the global route stage: GRT-0116 in the incremental route after the first design repair (234 buffers), although the full route before it had no overflow
     - -66.54 (before repair)
     - -3,831.81
     - -51.23 (FF)
     - 0, then congestion
     -
     - 76,660
     -
     - `ring-drain-defects.rst <ring-drain-defects.rst>`_
   * - candidate of the ring and drain guard mends
     - 05d15d3
     - ``make build/kenai_wcu/final.gds THREADS=8`` to the GDS; after the hold ECO's route setup -44.45 ps at SS on one delay cell at input ``pa_req_valid``; own checks pass but ``check-clock-final`` (131.2 ps); no sign-off run
     - -44.45 (flow)
     - -779.95
     - +11.83 (SS), +8.16 (FF)
     - 0
     - 0
     - 76,660
     -
     - `ring-drain-defects.rst <ring-drain-defects.rst>`_
   * - first sign-off of the ring and drain guard mends
     - 879f6a9
     - the candidate's build with the new hold cell trim and last threshold swap, ``make signoff THREADS=8``: SIGNOFF FAIL on ``clocks``, port registers of ``clk`` up to 76.3 ps from the mean at SS against 58.8
     - +17.97 (flow)
     - 0
     - +11.83 (SS), +6.23 (FF)
     - 0
     - 0
     - 76,636
     - 28,545
     - `ring-drain-defects.rst <ring-drain-defects.rst>`_
   * - clock stage with an aim of 8 ps inside the bar
     - 879f6a9 and the clock stage before 7d253d3
     - ``make build/kenai_wcu/eco_clock.odb`` on the trimmed database: four rounds, 63 clock cells to SLVT including ``clkbuf_3_3_0_clk_regs``, port registers -36.8 to +46.7 ps from the mean; setup fell to -26.72 ps, so the aim became 5 ps
     - -26.72 (flow, before the last swap)
     - -209.04
     - +11.95 (SS), +7.46 (FF)
     - 0
     - 0
     - 76,636
     - 28,545
     - `ring-drain-defects.rst <ring-drain-defects.rst>`_
   * - release 1.3 layout
     - 7d253d3
     - the same build with the new clock stage and the last threshold swap again, ``make signoff THREADS=8``: SIGNOFF OPEN, 28 checks passed, open only on the throughput goal; own checks pass but ``check-clock-final`` (126.6 ps)
     - +14.9 (sign-off)
     - 0
     - +11.8 (SS), +6.1 (FF)
     - 0
     - 0
     - 76,636
     - 28,545
     - `release.rst <release.rst>`_
   * - DRC draws on the release 1.3 layout
     - 7d253d3
     - ``signoff run --only drc`` with seeds 1 and 2: 0 markers; with the sign-off run's draw, 205 of 496 windows read
     -
     -
     -
     -
     - 0
     -
     -
     - `drc-windows.rst <drc-windows.rst>`_
   * - layout of the header priority mend
     - 84683bf, restarted at a3c5f2b and at 3de8bdc
     - ``make signoff THREADS=8`` from an empty build folder, restarted after the routing ECO for three ECO route attempts and again at the hold ECO after the run was stopped in it; first sign-off run SIGNOFF FAIL on ``clocks``: the heads of scan chains, outside the clock stage's list, up to 73.5 ps from the mean at SS against 58.8
     - +14.27 (flow)
     - 0
     - +10.69 (SS), +8.11 (FF)
     - 0
     - 0
     - 76,548
     - 28,433
     - `header-priority.rst <header-priority.rst>`_
   * - clock stage counting the chain heads
     - 548cf50
     - ``make build/kenai_wcu/eco_clock.odb`` on the trimmed database: the third round's swap of ``clkbuf_4_4_0_clk_regs`` took hold at SS to -8.00 ps on scan shift paths, and the stage stopped on its hold check
     - +0.30 (flow, before the last swap)
     - 0
     - -8.00 (SS), +5.14 (FF)
     - 0
     - 0
     - 76,548
     - 28,433
     - `header-priority.rst <header-priority.rst>`_
   * - release 1.4 layout
     - 73eecf5
     - the same build with the clock stage repairing hold by the capture clock, ``make signoff THREADS=8``: SIGNOFF OPEN, 28 checks passed, open only on the throughput goal; own checks pass but ``check-clock-final`` (123.3 ps)
     - +14.0 (sign-off)
     - 0
     - +5.3 (SS), +6.8 (FF)
     - 0
     - 0
     - 76,548
     - 28,433
     - `release.rst <release.rst>`_
   * - DRC draws on the release 1.4 layout
     - 73eecf5
     - ``signoff run --only drc`` with seeds 1 to 3: 0 markers; with the sign-off run's draw, 236 of 496 windows read
     -
     -
     -
     -
     - 0
     -
     -
     - `drc-windows.rst <drc-windows.rst>`_
   * - layout of the urgent drain mend
     - a50aff0
     - ``make signoff THREADS=8`` from an empty build folder, started beside the release 1.4 sign-off run; global placement setup -30.35 ps, the clock tree built, stopped in its global route and not continued; its build folder is gone
     - -30.35 (global placement)
     -
     -
     -
     -
     - 76,506
     -
     - `urgent-drain.rst <urgent-drain.rst>`_
   * - make signoff at ce4c06b
     - ce4c06b
     - from a clean checkout, not run here: SIGNOFF FAIL on ``clocks`` slew at TT, 98.1 ps at one register clock pin against 60; rebuilt here with ``THREADS=8`` up to the detailed route to find the cause (probe at TT on it: 101.3 ps at that pin)
     -
     -
     -
     - 0
     - 87 (router)
     - 76,506
     -
     - `clock-slew.rst <clock-slew.rst>`_
   * - layout of the branch-net register mend
     - db56233
     - ``make signoff THREADS=8`` on the build folder of ce4c06b from the clock tree stage on (one register moved to a leaf net); global route without overflow, detailed route with 88 router violations, one threshold swap on the extracted wires; went on to the routing ECO's detailed route; worst register clock pin 30.8 ps at TT on the detailed route (probe)
     - +12.70 (flow)
     - 0
     - -38.88 (SS), -51.62 (FF)
     - 0
     - 88 (router)
     - 76,506
     - 28,246
     - `clock-slew.rst <clock-slew.rst>`_
   * - release 1.5 layout
     - a1deaed
     - the same build from the threshold swap after the routing ECO on, ``make signoff THREADS=8``: SIGNOFF OPEN, 28 checks passed, open only on the throughput goal; clock-pin slew at TT 30.0 ps at worst; own checks pass but ``check-clock-final`` (125.9 ps)
     - +14.7 (sign-off)
     - 0
     - +10.1 (SS), +8.8 (FF)
     - 0
     - 0
     - 76,506
     - 28,470
     - `release.rst <release.rst>`_
   * - DRC draws on the release 1.5 layout
     - a1deaed
     - ``signoff run --only drc`` with seeds 1 to 3 (``make drc-seeds``): 0 markers; with the sign-off run's draw, 235 of 496 windows read
     -
     -
     -
     -
     - 0
     -
     -
     - `drc-windows.rst <drc-windows.rst>`_
