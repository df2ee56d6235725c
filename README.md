# Kenai-WCU

Kenai-WCU is the write cache that the SSD controller's two PCIe host ports
share. It holds 32 KB in eight banks of two-way sets of 64-byte lines, takes
line reads and writes from both ports at one beat per cycle each, merges
writes by byte mask, lets each port read the other's writes from the cycle
after they are answered, and drains dirty lines to the flash back end on idle
bank cycles. It is one flat ASAP7 block with 24 SRAM macros, clocked at
850 MHz, and a 272-bit bus of the die passes through it from west to east.

![Routed layout](runs/final.png)

The picture is the final database of release 1.1 (macros dark, standard
cells light, pins red).

## Release 1.2, in progress

Release 1.2 carries the mends of four defects at the ports, spare cells
with a metal-only ECO stage, and a global route stage that repairs design
rules and setup once more after its hold repair. Its RTL is that of commit
ae40945 (runs/port-defects.rst). Its candidate is `make
build/kenai_wcu/final.gds THREADS=8` in a clean clone with the flow inputs
of 727e1c4 and an empty build folder. It reached the GDS, and its
`make signoff` has not run (Status). The release 1.1 figures below and in
the target table are of the RTL before the mends.

- Port mends: a reserved op answers only after the write ahead of it has
  filled its entry; a drain step that has been pending for 7 cycles goes
  ahead of host lookups, reads and beats, so that an urgent drain depends
  only on the back end; the ring node's core side stays in reset until a
  core reset has come back from the ring side; the write drop rule reads the
  core's idle state through a synchronizer that a ring reset leaves alone.
  Each has a test that fails on the RTL before the mend. The mends add 607
  cells (76,699 after synthesis). In the CI rehearsal on 6adeb92 the bench,
  coverage and mutants checks pass: 30 of 30 drawn mutants and 20 of 20 in
  control logic caught, 3 set aside by the tool's rule and 1 judged
  equivalent.
- Global route: on the mended RTL the hold repair's delay cells and their
  rerouted nets took setup from -5.6 to -92.3 ps at SS and left 13 pins over
  the slew limit. Design and setup repair after it, keeping the hold
  buffers, gave -10.0 ps with hold +10.5 ps at SS and +4.9 ps at FF, and no
  pin over the limit (runs/port-defects.rst).
- Spare cells (`flow/spares.txt`, `make spares` between placement and the
  clock tree): 62 clusters of 12 cells (two inverters, two buffers, two
  NAND2, a NOR2, an AO21, an OA21, an XOR2 and two of the design's scan
  flops, with two tie-low cells), 744 spare cells, 0.88% of the cells. The
  spare flops are sinks of the `clk` tree, each cluster's pair on a buffer
  of its own hung like a clock gate; they stay out of the scan chains. Where
  each cluster lies is tabled in doc/integration.rst (Spare cells and
  metal-only fixes).
- Metal-only ECO stage (`make eco-metal`, `signoff/kenai_wcu_eco.toml`):
  its change and cell-compare steps were tried on a trial's global-route
  database of the RTL before the mends (f83df66), with the change file
  `runs/eco-metal/rehearsal.eco`; not run on a routed database.
- The port slew check reads the sign-off run's netlist and extraction at
  each corner, and `make signoff` runs it after the sign-off run, with the
  other final-database checks beside the sign-off run.
- `make drc-seeds` runs the DRC deck on further draws of the die's windows
  and `scripts/drc_windows` tables their union; not run on a routed layout.

## Release 1.1

Release 1.1 is commit 44502c2, tagged `release-1.1`. `make signoff
THREADS=8` built it in one command in a clean clone placed next to the
working checkout, so that `lock` compared the locked limits, with an empty
build folder: every stage, the ECO included, the views, the pictures, the
whole `signoff run --record` and the own checks, in 215.6 minutes
(runs/release.rst). The commits after 44502c2 add the run's records, the
views that it built, the port slew check, the project's own row in
`signoff/pending` and these documents, write the own checks' self-test
steps once, and change no flow input.

The whole sign-off run ends **SIGNOFF PASS**, with 29 checks passed, `lock`
judged, and none open: the block is signed off by the project's sign-off
command. `signoff run --release` on the same build folder, whose release
bars allow nothing open, passes too (30 checks, record 32 of 32).
Setup slack is +13.0 ps at SS and hold slack at least +9.4 ps at every
corner, above the 10 ps and 5 ps that doc/plan.rst (Sign-off margins) asks.
The own checks pass except the clock skew target, which the plan sets
(doc/plan.rst, Clocks) and the specification's limits do not hold: the
register clock pins of `clk` spread 83.2 ps at SS against 60 ps, so `make
signoff` ends with status 2, from `check-clock-final` alone. That miss
stands in `signoff/pending` as the project's own row and under Status.

Changed since release 1.0 (3f77cfa):

- Every ECO stage reads the SDC after the extracted parasitics, as sign-off
  does. Read before them, it chose another reference register for the port
  budgets and read setup 14 ps better than sign-off (runs/margin.rst). The
  flow's last figures now equal sign-off's to 0.01 ps.
- The ECO margins are derived in doc/plan.rst (Sign-off margins): 12 ps of
  setup and 10 ps of hold.
- A hold ECO after the slew splits repairs hold at SS and FF on the
  extracted wires and routes only the nets that it changes. The routing ECO
  before it clears the wires of neighbouring cells, and in the release 1.1
  attempt (4281164) two nets routed so came out shorter and took one hold
  path to -3.6 ps at FF (runs/hold-eco.rst).
- Each output driver stands at its pin (775 moved, 15 pin buffers), so no
  cell pin comes within 10% of the slew limit (worst 286.8 ps at SS, against
  313.7 in release 1.0), and the output ports' own slew is 131.7 ps at most
  (`make check-port-slew`; 387.7 ps in release 1.0).
- Clock leaves that crossed the macro row hang on a nearby tap, and the
  mirroring pass at the clock tree stage, whose result followed the
  process's heap layout, is gone (runs/builds.rst). The clock spread fell
  from 109.5 to 83.2 ps (runs/clock-skew.rst).
- Each stage writes its database checksum to the build's reports; two
  builds gave equal databases at every stage from synthesis to the slew
  splits, and a trial and the release build equal ones for the hold ECO and
  the final stage (runs/release.rst). `make clock-stages` tables the clock
  spread at every stage, and `scripts/compare_builds` compares two builds.
- The clock source trace and the ECO session set-up are written once
  (flow/clock_source.tcl, flow/eco_session.tcl).

## Release 1.0

Release 1.0 is commit 3f77cfa, tagged `release-1.0`, and stays buildable
from its tag. `make signoff THREADS=8` built it in one command in a clean
clone with an empty build folder; its whole sign-off run ended **SIGNOFF
PASS** with 28 checks passed (`lock` not applicable, no locked limits beside
that clone), and `signoff run --release` passed (runs/release.rst). Its
setup slack was +1.7 ps at SS and hold +3.8 ps at FF, and its clock spread
109.5 ps. Release 1.1 replaces it.

## Targets and results

Figures come from the release 1.1 run (runs/release.rst): `make signoff
THREADS=8` in one command from an empty build folder at 44502c2, with the
whole `signoff run --record` (`runs/signoff.csv`, excerpt in
`runs/release-1.1_signoff.txt`). Timing and power rest on the SRAM macros'
typical-only views, so they are estimates.

| target | specification | measured | source |
|---|---|---|---|
| core clock | 850 MHz (1.176 ns) at SS, 0.63 V, 100 C | setup slack +13.0 ps at SS, +157.2 ps at TT, +232.1 ps at FF | `signoff` slack |
| hold | met at every corner | +12.3 ps at SS, +11.3 ps at TT, +9.4 ps at FF | `signoff` slack |
| throughput, full-mask writes of 1 to 4 beats | one beat per cycle on each port, 2.0 in all, at any `INFLIGHT_ENTRIES` (goal `bench_one_beat_writes_per_cycle`) | **missed**: 2.000 for 4-beat lines, 1.760, 1.333 and 0.760 for 3, 2 and 1 beats at 5 entries; 1.253 to 0.440 at 3 entries (RTL of 039fdb9) | bench, `+test=workload`; runs/entries.rst |
| read-hit latency, every bank | at most 7 cycles | 7 on each of banks 0 to 7, RTL and final netlist | bench, gatesim, runs/latency.rst |
| read-hit latency, forwarded | at most 7 cycles | 7 | bench, gatesim |
| coverage | 90% of lines and branches | 100% of 1,147 lines and 100% of 486 branches | `signoff` coverage |
| mutants | | 30 of 30 caught, 20 of 20 in control logic (1 and 3 set aside by the tool's rule) | `signoff` mutants |
| cells | about 50,000 (ceiling 100,000) | 76,092 after synthesis, 24 macros included; 92,097 in the final database without fill, decap and taps | `signoff` size, `make check-vt-final` |
| starting utilization | 52% | 51.9% in the frozen outline, 60.2% placed at the end | `make check-floorplan-final` |
| die area | 47,788 um2 at most | 47,787 um2 (308.88 x 154.71 um) | `signoff` goals |
| SLVT share | at most 32% of cells | 0.85% | `make check-vt-final` |
| routing | no overflow, no DRC | no global-route overflow, no router marker, deck and router checks clean | `signoff` routing and drc |
| LVS | clean | passes | `signoff` lvs |
| static IR drop | at most 3% per rail | 1.59% VDD, 1.76% VSS | `signoff` ir |
| power | | 131.7 mW at TT on the workload test | `signoff` power |
| slew | 320 ps at most | no pin over; worst 286.8 ps at SS, 270.2 at TT, 276.3 at FF; output ports 131.7 ps at most | `signoff` electrical, `make check-port-slew` |
| port buffers | a buffer at each port that switches | every port | `signoff` electrical |
| clock skew | 60 ps target at SS (own) | register clock pins spread 83.2 ps at SS (insertion 312.4 to 395.6 ps); port registers within 38.9 ps of the mean (at most 58.8) | `make check-clock-final`, `signoff` clocks |
| scan | nine chains shift | all nine chains shift on the final netlist | `make check-scan-final` |
| signoff | SIGNOFF PASS | SIGNOFF PASS: 29 checks passed, `lock` judged, none open; `--release` passes, 30 checks | `signoff run --record`, `signoff run --release` |

## Hand-off views

`make views` builds them from the final database into `build/kenai_wcu/views/`,
and `make signoff` builds them too. The integration notes
(`doc/integration.rst`) describe each one.

| view | file | make target |
|---|---|---|
| layout | `kenai_wcu.gds` | `make gds`, copied by `make views` |
| netlist, logic cells | `kenai_wcu.v` | `make views` |
| netlist, every cell with supplies | `kenai_wcu_physical.v` | `make views` |
| abstract | `kenai_wcu.lef` (committed in `views/`) | `make views` |
| timing models of `func` at SS, TT, FF | `kenai_wcu_ss.lib`, `_tt.lib`, `_ff.lib` (committed in `views/`) | `make views`, one corner a session |
| parasitics at SS, TT, FF | `kenai_wcu_ss.spef`, `_tt.spef`, `_ff.spef` | `make views` |
| constraints for integration | `kenai_wcu_func.sdc`, `kenai_wcu_shift.sdc` | `make views` |
| pin order | `flow/pin_order.csv`, tables in `doc/integration.rst` | `make pin-order`, `make pin-tables` |
| timing at the pins | table in `doc/integration.rst`, from the committed timing models | `make port-timing` |

`make check-views` compares the pins of the abstract, the timing models and
the netlists, and `make check-views-selftest` shows it failing on an abstract
without one pin. `make release-views` copies the abstract and the timing
models into `views/`, where `signoff`'s rebuilt check holds them equal to the
built ones. `make signoff` runs it before its sign-off run, since the global
route does not repeat exactly, and a release commits the copied views. The timing models rest on the SRAM macros' typical-only views
and are estimates.

## Use

The test command, which CI runs from `.ci/run` on a clean clone:

    make -j3 test THREADS=4

It runs `signoff lock`, the testbench with mutants
(`signoff run signoff/kenai_wcu.toml --only lock,design,bench,mutants`) and
`signoff run --only coverage` beside the flow through global placement,
then `signoff run --early` on the global-placement database and the
floorplan check with its self-test. Each part runs on 4 threads, so that the
three fit the machine side by side.

| target | what it does |
|---|---|
| `make synth`, `floorplan`, `pdn`, `gpl`, `place` | one flow stage each, saving its database under `build/kenai_wcu` |
| `make spares` | the spare cell clusters of `flow/spares.txt`, fixed, after placement and before the clock tree |
| `make cts`, `grt`, `route` | clock tree with repair, global route with design, setup and hold repair and then design and setup repair again, detailed route |
| `make eco`, `eco-route`, `eco-swap`, `eco-slew`, `eco-hold` | the ECO on the routed database: setup repair by threshold swap on the extracted wires, then port buffers, design rules, setup and hold with the changed nets routed again, then threshold swaps once more clear of the hold paths, then a buffer halfway along each net still within 10% of the slew limit, with only the split nets routed again, then hold at both corners on the extracted wires with only the changed nets routed again |
| `make eco-fix` | a trial stage outside the chain: design rules and hold again on the routing ECO's extracted wires, with the changed nets and their neighbours routed again; it made slew worse (runs/release.rst) |
| `make final`, `gds` | fill and decap, and the GDS stream |
| `make pictures` | the routed layout picture and the global-route guide density picture |
| `make signoff` | every stage to the GDS, the views and pictures, the whole `signoff run` with `--record` and beside it the own checks on the final database, then the port slew check on the sign-off run's extraction |
| `make check-floorplan`, `check-floorplan-final` | holds the global-placement or final database and the flow settings to the floorplan and scan rules |
| `make check-clock-final` | insertion delay and spread of `clk` at the slow corner against the 60 ps skew target |
| `make clock-stages` | the same figures at every stage from the clock tree to the final database, in `reports/clock_stages.txt` |
| `make check-port-slew` | slew at every output port at SS, TT and FF, each in a session of its own on the sign-off run's netlist and extraction (`build/signoff/full`), against 90% of 320 ps; `make signoff` runs it after the sign-off run |
| `make check-spares` | every spare cluster whole, in place, fixed, tied and clocked from `clk`, and every register and port driver within 25 um of a cluster |
| `make spares-table` | writes the spare cluster table of doc/integration.rst from the spares stage's report |
| `make eco-metal` | a metal-only change (`ECO_METAL_CHANGE`) on a final database (`ECO_METAL_BASE`), in `build/kenai_wcu_eco`; signed off by `signoff/kenai_wcu_eco.toml` |
| `make drc-seeds`, `drc-windows` | `signoff run --only drc --seed N` for each seed of `DRC_SEEDS`, and the union of the windows that the deck read |
| `scripts/compare_builds FIRST SECOND` | input stamps and database checksums of two build folders stage by stage, and the first differing objects |
| `make check-scan`, `check-scan-final` | shifts a pattern through every scan chain of the placed or final netlist in Icarus |
| `make check-xprop` | four-state Icarus simulation: no control output unknown after reset |
| `make check-vt`, `check-vt-final` | SLVT share of the placed or final cells against 32% |
| `make check-floorplan-selftest`, `check-scan-selftest`, `check-xprop-selftest`, `check-vt-selftest`, `check-clock-selftest`, `check-port-slew-selftest`, `check-spares-selftest`, `drc-windows-selftest`, `check-views-selftest`, `port-timing-selftest` | each own check on a bad input, which it must fail |
| `make power-sources` | prints the bump feed points of `signoff/kenai_wcu.toml` from the power grid |
| `make model`, `model-mutants` | the two Murphi models with rumur, and each checked rule switched off (outside CI) |
| `make coverage` | `signoff run --only coverage` |

A stage reruns only when the content of its inputs changes. Runs repeat
exactly only at a fixed thread count, so the counts are pinned: `THREADS`
(default 8) for every stage but the detailed route and the ECO, which take
`ROUTE_THREADS` (default 14), and the routing ECO, which takes
`ECO_ROUTE_THREADS` (default 14).

## Tools

| tool | use |
|---|---|
| `signoff` 1.6d | the project's sign-off command, configured in `signoff/` |
| Yosys 0.69 (read_slang built in) | synthesis |
| OpenROAD 26Q2 | floorplan, power grid, placement, clock tree, routing, fill, views |
| Verilator 5.046 | testbench (through `signoff`) |
| Icarus Verilog 13 | four-state simulation and scan shift |
| KLayout 0.30 (Python module) | GDS stream and pictures |
| rumur (Debian package) | Murphi models, `make model` only |
| GNU make, Tcl 8.6, Python 3 | driving the flow |

The ASAP7 platform of OpenROAD-flow-scripts is used where it is installed
(`$FLOW_HOME`); none of its files are copied here.

## Layout of the repository

| path | contents |
|---|---|
| `rtl/` | the RTL, one module per file |
| `sim/` | the simulation model of `fakeregfile_64x64` (the kit's has other pin names) |
| `tb/` | the testbench and its reference model |
| `model/` | Murphi models of the message protocol and the bank pipeline |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | the Tcl flow, its make rules and the pin order |
| `scripts/` | the project's own checks and generators |
| `tests/cases/` | bad inputs that the own checks must reject |
| `signoff/` | signoff configurations (the layout's, and the metal-only ECO's, sharing `kenai_wcu.common.toml`), the specification's limits and the pending list |
| `views/` | the released abstract and timing models |
| `doc/` | specification (`plan.rst`), interface (`interface.rst`), review table, Murphi models, integration notes |
| `runs/` | the table of runs and a record of each run that decided something |

## Status

Release 1.1 (44502c2) is signed off: its whole sign-off run ends SIGNOFF
PASS, as release 1.0's (3f77cfa) did. RTL freeze was declared at the RTL of commit 9842c2b. Three RTL
changes since then each come from the rtl check of `signoff`
(runs/closure.rst, RTL pairing), and the bench and mutants were run again
on them. The outline is the one fixed at freeze: 308.88 x 154.71 um.

The flow runs on committed files from synthesis to the GDS and the views,
and `make signoff` builds every stage from an empty build folder. Its
global route ends with no overflow. The ECO on the routed database swaps
thresholds, buffers the ports, repairs design rules, setup and hold,
routes the changed nets and their neighbours again, swaps thresholds once
more, puts a buffer halfway along each net still within 10% of the slew
limit, routing only the split nets again, and last repairs hold at both
corners on the extracted wires, routing only the nets that it changed
(runs/eco.rst, runs/slew-split.rst, runs/hold-eco.rst). When an ECO's
detailed route stops on a pin without access (DRT-1231), the make rule
starts it again with that cell's surroundings cleared; in the release 1.1
run the routing ECO's second attempt routed to 0 markers, and the slew
splits and the hold ECO routed in one.

`signoff/pending` holds two rows, the project's own clock skew target and
the specification's throughput goal.
Open, and weaknesses, with their causes:

- Release 1.2 is not signed off. Its candidate on the flow inputs of
  727e1c4 (RTL of ae40945) ran to the GDS: setup +13.4 ps at SS, hold
  +13.6 ps at SS and +8.8 ps at FF on the flow's own extraction after the
  hold ECO, 0 router markers, 61% utilization (runs/port-defects.rst,
  picture `runs/candidate-1.2_final.png`, excerpts
  `runs/candidate-1.2_excerpts.txt`). The floorplan, threshold and
  spare checks pass on its final database. No sign-off run of it was made,
  so the mended RTL has no signed-off layout, and the port slew check, the
  clock spread, and the scan and four-state checks on its final netlist have
  not run. The DRC deck has read only the default 100 of the die's 496
  windows (runs/drc-windows.rst).
- ECO routes of the candidate: in the routing ECO and in the slew splits the
  detailed route stopped on a pin without access (DRT-1231) in each of the
  first three attempts, each time on another flop of the port entry arrays or
  the flush unit, so the fourth attempt routed every signal net again (about
  35 minutes each). Clearing only the named cell's surroundings does not
  reach the next pin.
- Spare flops: all 124 are on `clk`; a fix in the `ring_clk` domain has
  no spare flop on its clock. At the clock tree stage of the trial the spare
  flops of four channel clusters came 52 to 56 ps after the register mean,
  the latest pins of the tree (runs/clock-skew.rst).
- Clock tree with the spare cells: 87.6 ps at the tree stage on the trial
  (83.2 without the spare flops), against 70.3 in release 1.1; the routed
  figure is not measured yet. Fixing the upper clock nets' layers was
  dropped for its runtime.

- Clock skew (own target): 109.5 ps at SS in release 1.0 and 83.2 ps in
  release 1.1, against 60 ps (`make check-clock-final` fails). The spread
  grows 16.4 ps at the detailed route (36.1 in release 1.0), where the trunk nets of the
  register tree's two halves gained unequal delay and the leaves that
  crossed the macro row gained the most. Eight attempts at the clock tree
  stage and one after routing are recorded in runs/clock-skew.rst; the best
  at that stage gave 68.7 ps and the one taken 70.3 ps. The tree builder's
  delay buffers on its root chains change with small placement changes and
  then spoil the gate hanging. The miss stands in `signoff/pending` under
  the key `flow:check-clock-final`. `signoff` reads a key that is not one of
  its own configurations as the project's and judges nothing under it; a
  row under its `clocks` check would fail, since that check passes (port
  skew 38.9 ps).
- The port slew check reads the flow's own extraction of the hold ECO's
  wires, not sign-off's SPEF, whose names the script could not match; the
  flow's extraction gave the same timing as sign-off's in this run. It is
  not part of `make signoff`, which the release ran at 44502c2, before the
  check existed; it was run by hand on the release build.
- Two builds repeat every stage from synthesis to the slew splits, the
  detailed route and the ECO routes included (runs/release.rst). The hold
  ECO and the final stage were compared between a trial and the release
  build only.
- The cell count is 76,092 against about 50,000, mostly in the two ports
  (runs/entries.rst).
- The mutant `state == REQUEST` stuck at 1 in the flush unit's line
  capture is set aside by the tool's rule in the release 1.0 run, without a
  proof; the release 1.1 run set aside as many (1, and 3 in control logic),
  and which ones was not read. A bank raises `drain_ack` for one cycle only, the cycle after its
  drain lookup, which it starts only while the flush unit holds
  `drain_req`; the unit raises `drain_req` as it enters REQUEST and leaves
  REQUEST at the edge where it sees the acknowledge. So the acknowledge is
  never high outside REQUEST, the term always equals the acknowledge, and no
  test at the ports can see the mutant.
- Throughput (specification's target, missed): one-beat full-mask writes
  reach 0.760 beats per cycle on both ports together against 2.0, and only
  4-beat lines at five or more entries reach 2.0 (runs/entries.rst). An
  entry is held from its request until two cycles after its last beat is
  written into its bank, about 2b + 11 cycles for b beats, so five entries a
  port can't carry short writes at one beat a cycle. The miss stands in
  `signoff/pending` under the goal `bench_one_beat_writes_per_cycle`.
- Tests of the port mends (runs/port-defects.rst): `reserved_after_write`
  also fails when write beats are taken over more than 4 cycles, which the
  interface allows, and that set-up check alone catches the mutant
  `loaded_sel` stuck at 1 in port B, which only costs time (a full beat goes
  through a read-modify-write); no test from the interface catches it. The
  urgent-drain test's bound of 64 cycles is not derived from the interface
  (the RTL takes 31). `fl_empty` rises exactly at the interface's bound of 16
  cycles under a read stream, with no margin. The interface does not say when,
  after `fl_req` rises, a bank is asked for a drain, so the test of the drain
  guard sweeps the read's offset instead.
- Read latency (interface, Read latency): the definition of no conflict asks
  that the bank has taken the header of every earlier write, which is not seen
  at the pins, and the 22 cycles after a write's answer are a bound that the
  design meets in the cases tested, not one proved to be the least.
- The metal-only ECO's rehearsal change file (`runs/eco-metal/rehearsal.eco`,
  written by `runs/eco-metal/pick.tcl`) names nets of the netlist before the
  port mends and runs on the trial database of commit f83df66 only. It is
  outside the build and CI, and no metal-only change has been picked or
  run on the layout of the mended RTL.
- The SRAM macros have typical views only, so every timing and power figure
  is an estimate.
- CI took 17.3 minutes in a rehearsal on a clean clone of f49c759 with an
  empty HOME, alone on the machine, 14.1 minutes on d76521a beside the
  release 1.1 run's global route, and 38.6 minutes on 6adeb92 beside the
  release 1.2 candidate's ECO detailed route on 14 threads.

