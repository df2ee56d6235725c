# Kenai-WCU

Kenai-WCU is the write cache that the SSD controller's two PCIe host ports
share. It holds 32 KB in eight banks of two-way sets of 64-byte lines, takes
line reads and writes from both ports at one beat per cycle each, merges
writes by byte mask, lets each port read the other's writes from the cycle
after they are answered, and drains dirty lines to the flash back end on idle
bank cycles. It is one flat ASAP7 block with 24 SRAM macros, clocked at
850 MHz, and a 272-bit bus of the die passes through it from west to east.

![Routed layout](runs/final.png)

The picture is the final database of the release run (macros dark,
standard cells light, pins red).

## Release candidate

Release 1.0 has not been made. Its candidate is commit d62605d. `make
signoff` built it in a clean clone that started with an empty build folder
and ran the whole sign-off and the own checks on it (runs/release.rst), but
in two commands: the first, at 2ee91eb, ran every stage through a trial
ECO stage and was stopped at the start of its sign-off run; the second, at
d62605d, ran from the last threshold swap on. No flow input of the stages
before that swap differs between the two commits. Release 1.0 is named once
one `make signoff` in one command has built the release commit from an
empty build folder. The commits after d62605d add the run's records, the
views that it built and these documents, and change no flow input.

The flow after d62605d adds a last ECO stage, the slew splits (`make
eco-slew`, `flow/eco_slew.tcl`). On a copy of the release candidate's
build it split 20 nets and routed them again, and `signoff run --only
electrical,slack,clocks,routing,lvs` on the result passed every slew and
capacitance item, 42 of 42 slack items and the other three checks
(runs/slew-split.rst). The release run on that
flow has not been made yet; the figures below are still the candidate's.

The block is **not signed off**. The whole sign-off run ends SIGNOFF OPEN,
with 27 checks passed and electrical open on seven slew pins, and
`signoff run --release` fails, since an item is open. The own clock skew
target is missed. Both are listed under Status with their causes.

## Targets and results

Figures come from the release run (runs/release.rst): `make signoff
THREADS=8` from an empty build folder, in two commands on one clone (the
first at 2ee91eb, stopped after a trial stage; the second at d62605d from
the last threshold swap on), with the whole `signoff run --record`
(`runs/signoff.csv`, excerpt in `runs/release_signoff.txt`). Timing and
power rest on the SRAM macros' typical-only views, so they are estimates.

| target | specification | measured | source |
|---|---|---|---|
| core clock | 850 MHz (1.176 ns) at SS, 0.63 V, 100 C | setup slack +13.4 ps at SS, +167.7 ps at TT, +237.8 ps at FF | `signoff` slack |
| hold | met at every corner | +5.1 ps at SS, +10.1 ps at TT, +0.6 ps at FF | `signoff` slack |
| throughput, 4-beat full-mask lines | at least 2.0 beats per cycle | 2.000 | bench, `+test=workload` |
| read-hit latency, every bank | at most 7 cycles | 7 on each of banks 0 to 7, RTL and final netlist | bench, gatesim, runs/latency.rst |
| read-hit latency, forwarded | at most 7 cycles | 7 | bench, gatesim |
| coverage | 90% of lines and branches | 100% of 1,147 lines and 100% of 486 branches | `signoff` coverage |
| mutants | | 30 of 30 caught, 20 of 20 in control logic (1 and 3 set aside by the tool's rule) | `signoff` mutants |
| cells | about 50,000 (ceiling 100,000) | 76,092 after synthesis, 24 macros included; 91,280 in the final database without fill, decap and taps | `signoff` size, `make check-vt-final` |
| starting utilization | 52% | 51.9% in the frozen outline, 60.0% at the end | `make check-floorplan-final` |
| die area | 47,788 um2 at most | 47,787 um2 (308.88 x 154.71 um) | `signoff` goals |
| SLVT share | at most 32% of cells | 0.94% | `make check-vt-final` |
| routing | no overflow, no DRC | no global-route overflow, no router marker, deck and router checks clean | `signoff` routing and drc |
| LVS | clean | passes | `signoff` lvs |
| static IR drop | at most 3% per rail | 1.59% VDD, 1.76% VSS | `signoff` ir |
| power | | 131.6 mW at TT on the workload test, 105.2 mW of it in the macros | `signoff` power |
| slew | 320 ps at most | 7 pins over at SS, worst 347.4 ps; 9 at TT, 10 at FF | `signoff` electrical |
| port buffers | a buffer at each port that switches | every port | `signoff` electrical |
| clock skew | 60 ps target at SS | register clock pins spread 98.9 ps at SS (insertion 305.3 to 404.1 ps); port registers within 40.3 ps of the mean (at most 58.8) | `make check-clock-final`, `signoff` clocks |
| scan | nine chains shift | all nine chains shift on the final netlist | `make check-scan-final` |
| signoff | SIGNOFF PASS | SIGNOFF OPEN: 27 checks passed, electrical open; `--release` fails | `signoff run --record`, `signoff run --release` |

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
| `make cts`, `grt`, `route` | clock tree with repair, global route with design, setup and hold repair, detailed route |
| `make eco`, `eco-route`, `eco-swap`, `eco-slew` | the ECO on the routed database: setup repair by threshold swap on the extracted wires, then port buffers, design rules, setup and hold with the changed nets routed again, then threshold swaps once more clear of the hold paths, then a buffer halfway along each net still within 10% of the slew limit, with only the split nets routed again |
| `make eco-fix` | a trial stage outside the chain: design rules and hold again on the routing ECO's extracted wires, with the changed nets and their neighbours routed again; it made slew worse (runs/release.rst) |
| `make final`, `gds` | fill and decap, and the GDS stream |
| `make pictures` | the routed layout picture and the global-route guide density picture |
| `make signoff` | every stage to the GDS, the views and pictures, the whole `signoff run` with `--record`, and the own checks on the final database |
| `make check-floorplan`, `check-floorplan-final` | holds the global-placement or final database and the flow settings to the floorplan and scan rules |
| `make check-clock-final` | insertion delay and spread of `clk` at the slow corner against the 60 ps skew target |
| `make check-scan`, `check-scan-final` | shifts a pattern through every scan chain of the placed or final netlist in Icarus |
| `make check-xprop` | four-state Icarus simulation: no control output unknown after reset |
| `make check-vt`, `check-vt-final` | SLVT share of the placed or final cells against 32% |
| `make check-floorplan-selftest`, `check-scan-selftest`, `check-xprop-selftest`, `check-vt-selftest`, `check-clock-selftest`, `check-views-selftest`, `port-timing-selftest` | each own check on a bad input, which it must fail |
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
| `signoff/` | signoff configuration, the specification's limits and the pending list |
| `views/` | the released abstract and timing models |
| `doc/` | specification (`plan.rst`), interface (`interface.rst`), review table, Murphi models, integration notes |
| `runs/` | the table of runs and a record of each run that decided something |

## Status

The design is not signed off, and release 1.0 has not been made; its
candidate, d62605d, has electrical open and misses the clock skew target. RTL freeze was declared
at the RTL of commit 9842c2b. Three RTL changes since then each come from
the rtl check of `signoff` (runs/closure.rst, RTL pairing), and the bench
and mutants were run again on them. The outline is the one fixed at
freeze: 308.88 x 154.71 um.

The flow runs on committed files from synthesis to the GDS and the views,
and `make signoff` builds every stage from an empty build folder. Its
global route ends with no overflow and its detailed route with no marker.
The ECO on the routed database swaps thresholds, buffers the ports, repairs
design rules, setup and hold, routes the changed nets and their neighbours
again, and swaps thresholds once more (runs/eco.rst). When the ECO's
detailed route stops on a pin without access (DRT-1231), the make rule
starts it again with that cell's surroundings cleared; in the release run
the second attempt routed to 0 markers. Slack, routing, DRC, LVS, IR drop,
clocks and every check but electrical pass in the whole sign-off run.

Open, with their causes (`signoff/pending` has the row):

- Electrical: 7 pins over the 320 ps slew limit at SS (worst 347.4 ps),
  9 at TT and 10 at FF. They are scan-enable loads of `u_port_b` behind
  one slew buffer, two slew buffers' inputs and return crossbar loads, on
  nets that the routing ECO routed again after its repairs, which judge new
  nets from the placement estimate. Five attempts are recorded in
  runs/release.rst. A design-rule pass on the routing ECO's own extracted
  wires made slew worse (51 pins, 495 ps) because it routed 10,135
  neighbour nets again and long crossbar nets came out 20% to 72% heavier;
  it is the trial stage `make eco-fix`, outside the chain. The same pass
  clearing only its changed nets (a trial, not committed) left no kept net
  heavier but 18 pins over with 20% margins, mostly one scan-enable net
  that the repair left alone; with 30% margins the router crashed in the
  same place on two runs.
- Clock skew: register clock pins spread 98.9 ps at SS against the 60 ps
  target (`make check-clock-final` fails, so `make signoff` ends with
  status 2). Port skew is met.
- The cell count is 76,092 against about 50,000, mostly in the two ports
  (runs/entries.rst).
- The mutant `state == REQUEST` stuck at 1 in the flush unit's line
  capture is set aside by the tool's rule in the release run, without a
  proof. A bank raises `drain_ack` for one cycle only, the cycle after its
  drain lookup, which it starts only while the flush unit holds
  `drain_req`; the unit raises `drain_req` as it enters REQUEST and leaves
  REQUEST at the edge where it sees the acknowledge. So the acknowledge is
  never high outside REQUEST, the term always equals the acknowledge, and no
  test at the ports can see the mutant.
- Ordinary drains wait for an idle bank cycle, so a bank that is busy every
  cycle drains nothing until traffic pauses (doc/interface.rst, Flush
  interface). Urgent drains are not affected.
- The SRAM macros have typical views only, so every timing and power figure
  is an estimate.
- CI took 12.8 minutes in a rehearsal on a clean clone of 2ee91eb with an
  empty HOME, beside the release run's global route, which used one core.
- The procedure that traces a clock to its source is repeated in
  `flow/scan.tcl` and `scripts/check_floorplan.tcl`.
