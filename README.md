# Kenai-WCU

Kenai-WCU is the write cache that the SSD controller's two PCIe host ports
share. It holds 32 KB in eight banks of two-way sets of 64-byte lines, takes
line reads and writes from both ports at one beat per cycle each, merges
writes by byte mask, lets each port read the other's writes from the cycle
after they are answered, and drains dirty lines to the flash back end on idle
bank cycles. It is one flat ASAP7 block with 24 SRAM macros, clocked at
850 MHz, and a 272-bit bus of the die passes through it from west to east.

![Routed layout](runs/final.png)

The picture is the final database of release 1.5 (macros dark, standard
cells light, spare cell clusters orange, pins red).

## Release 1.5

Release 1.5 is the layout of the RTL of commit cd5fe9e (merged in a50aff0),
which mends a defect that every release up to 1.4 had
(runs/urgent-drain.rst). When a write found both ways of its set dirty, the
bank drained one line for it, and the flush unit then drained the set's
other dirty line too, ahead of the waiting commit, with `fl_req` low and
CONFIG flush_enable 0 as well. The interface (Meeting cases) drains one. An
urgent drain now runs only while both ways of the set are dirty. The starve
and flush tests count the drains and fail on the RTL before the mend. It
costs flash traffic and two cycles of the waiting commit, not data.

It was built by the flow of commit db56233 (runs/release.rst, Release 1.5),
whose clock tree stage moves every register that the tree builder leaves on
a branch net to the nearest leaf net of its clock and gate, since on a
branch net a register's clock pin can exceed sign-off's 60 ps of slew at TT
(runs/clock-slew.rst). In this build it moved one register,
`u_bank3/rsp_beat[1]`, which has 20.2 ps on its leaf net (a probe outside
the tree with the sign-off run's TT extraction). The build folder
began as a rebuild of ce4c06b with `THREADS=8` up to the clock tree stage;
`make signoff THREADS=8` at db56233 went on from the clock tree stage to
the routing ECO, and at a1deaed (the same stage inputs) from there to the
whole sign-off run.

The whole sign-off run ends **SIGNOFF OPEN**: 28 checks pass, `lock`
judged, and the one open item is the specification's throughput goal
`bench_one_beat_writes_per_cycle` (0.76 against 2.0), which stands in
`signoff/pending` (Status). Only SIGNOFF PASS is signed off, so release 1.5
is not signed off, and it has no release tag. Clock-pin slew at TT is 30.0
ps at worst (at most 60), at `u_port_b/g_entry[2].g_beat[0].data[21]`.
Setup slack is +14.7 ps at SS and hold slack at least +8.8 ps at every
corner, above the 10 ps and 5 ps that doc/plan.rst (Sign-off margins) asks.
The own checks pass except the clock skew target (125.9 ps against 60), so
`make signoff` ends with status 2.

## Release 1.4

Release 1.4 is the layout of the RTL of commit 84683bf, which mends the
header priority defect (runs/header-priority.rst): a write header that had
waited CONFIG header_limit cycles did not go ahead of its port's one-beat
and two-beat reads of its own bank, and through the write order of its line
the other port stalled as well. A refused header now yields to a read only
while its bank holds headers off, which the request crossbar reports to the
port (`cmd_held`). Two cases of the bench's starve test cover the mend; the
first fails on the RTL before it, and the second on a copy whose headers
never yield. The interface's Read latency list also gives a condition under
which a read forwarded from a write entry meets cycle 7.

It was built by the flow of commit 73eecf5 (runs/release.rst, Release 1.4):
`make signoff THREADS=8` from an empty build folder at 84683bf, continued
at a3c5f2b and 3de8bdc on the same folder with unchanged stage inputs, and
at 73eecf5 from the clock stage on. The flow changed in three places:

- An ECO route gets three attempts, the last routing every signal net
  (a3c5f2b), since a third clearing attempt never routed in the release 1.2
  candidate.
- The clock stage counts the heads of the scan chains as port registers
  (548cf50). The first sign-off run of this layout failed `clocks` on two of
  them, up to 73.5 ps after the mean clock arrival at SS against 58.8 ps,
  because sign-off times `scan_in` to a chain's first flop in the functional
  mode too.
- The clock stage repairs hold by the capture clock (73eecf5). Its third
  swap took hold at SS to -8.00 ps on scan shift paths out of the swapped
  subtree; after each round it now swaps the lowest LVT clock cell of each
  register that captures below 5 ps of hold, undoes a round whose hold stays
  below that, and judges the port registers against sign-off's bar.

The whole sign-off run ends **SIGNOFF OPEN**: 28 checks pass, `lock`
judged, and the one open item is the specification's throughput goal
`bench_one_beat_writes_per_cycle` (0.76 against 2.0), which stands in
`signoff/pending` (Status). Only SIGNOFF PASS is signed off, so release 1.4
is not signed off, and it has no release tag. Setup slack is +14.0 ps at SS
and hold slack at least +5.3 ps at every corner, above the 10 ps and 5 ps
that doc/plan.rst (Sign-off margins) asks, hold at SS by 0.3 ps. The own
checks pass except the clock skew target (123.3 ps against 60), so `make
signoff` ends with status 2.

## Release 1.3

Release 1.3 is the layout of the RTL of commit 53e8869, which mends two
defects found by driving the block at its ports (runs/ring-drain-defects.rst),
built by the flow of commit 7d253d3. Each mend has a test in the bench that
fails on the RTL before it.

- A ring reset shortly after a CONFIG write could load the reset values into
  the ring node's copies, so reads right after the reset returned STATUS
  0x00000001 and CONFIG 0x00000881. Each side of the ring crossing now takes
  data from the other only while it is out of reset, and the core's hold
  registers follow the core reset only.
- The drain guard of release 1.2 held commit beats behind a due drain's row
  reads, which let a read stream beside a drain delay a one-beat write past
  the starvation bound (L + 6 cycles). Commit beats go ahead of the row reads
  again, and the guard still holds new reads while the rows are due.

The interface's read-latency conditions are now counted at the pins
(interface, Read latency). The flow changed in four places:

- The global route stage routes every net once more after its repairs and
  fails on any overflow left, since an incremental route after the first
  design repair of the mended RTL stopped with GRT-0116.
- A hold cell trim after the hold ECO (`flow/eco_trim.tcl`): the hold ECO
  put a delay cell on input `pa_req_valid` whose routed nets took setup at
  SS to -44.45 ps while its hold paths had 74.9 ps. Each hold cell on a path
  below the setup margin is taken out where hold keeps its margin without
  it, or else given a faster delay cell; only the changed nets are routed
  again.
- A clock stage (`flow/eco_clock.tcl`): the first sign-off run of this
  layout failed `clocks`, with port registers of `clk` up to 76.3 ps after
  the mean clock arrival at SS against 58.8 ps, all in one eighth of the
  register tree. The stage swaps the clock cells on the late port registers'
  paths to SLVT, leaf buffers first, until none is more than 53.8 ps after
  the mean; a swap needs no new wire.
- A last threshold swap after the clock stage (`flow/eco.tcl` once more),
  for the setup that the clock stage costs the input paths into those
  registers.

Its build folder began as `make build/kenai_wcu/final.gds THREADS=8` in a
clean clone with an empty build folder at the flow inputs of 05d15d3, whose
stages up to the hold ECO 7d253d3 leaves unchanged; the new stages and
`make signoff THREADS=8` then ran on that folder at 7d253d3 (runs/release.rst,
Release 1.3).

The whole sign-off run ends **SIGNOFF OPEN**: 28 checks pass, `lock`
judged, and the one open item is the specification's throughput goal
`bench_one_beat_writes_per_cycle` (0.76 against 2.0), which stands in
`signoff/pending` (Status). Only SIGNOFF PASS is signed off, so release 1.3
is not signed off, and it has no release tag. Setup slack is +14.9 ps at SS
and hold slack at least +6.1 ps at every corner, above the 10 ps and 5 ps
that doc/plan.rst (Sign-off margins) asks. The own checks pass except the
clock skew target (126.6 ps against 60), so `make signoff` ends with status
2. The candidate's pictures before the trim stay in
runs/candidate-1.3_final.png and runs/candidate-1.3_congestion.png.

## Release 1.2

Release 1.2 is the layout of the RTL with the four port mends (RTL of commit
ae40945), built by the flow of commit db4f535. Its build folder began as
`make build/kenai_wcu/final.gds THREADS=8` in a clean clone with an empty
build folder at the flow inputs of 727e1c4, whose stages up to the slew
splits db4f535 leaves unchanged; `make build/kenai_wcu/eco_hold.odb` and
`make signoff THREADS=8` at db4f535 then ran the new reroute stage, the hold
ECO, the final stage, the views, the pictures, the whole `signoff run
--record` and the own checks (runs/release.rst, Release 1.2).

The whole sign-off run ends **SIGNOFF OPEN**: 28 checks pass, `lock`
judged, and the one open item is the specification's throughput goal
`bench_one_beat_writes_per_cycle` (0.76 against 2.0), which stands in
`signoff/pending` (Status). Only SIGNOFF PASS is signed off, so release 1.2
is not signed off, and it has no release tag. The goal came into the locked
limits after release 1.1. Setup slack is
+16.9 ps at SS and hold slack at least +8.8 ps at every corner, above the
10 ps and 5 ps that doc/plan.rst (Sign-off margins) asks. The own checks
pass except the clock skew target (149.8 ps against 60), so `make signoff`
ends with status 2.

Changed since release 1.1:

- Port mends (runs/port-defects.rst): a reserved op answers only after the
  write ahead of it has filled its entry; a drain step that has been pending
  for 7 cycles goes ahead of host lookups, reads and beats, so that an
  urgent drain depends only on the back end; the ring node's core side
  stays in reset until a core reset has come back from the ring side; the
  write drop rule reads the core's idle state through a synchronizer that a
  ring reset leaves alone. Each has a test that fails on the RTL before the
  mend.
- Spare cells (`flow/spares.txt`, `make spares` between placement and the
  clock tree): 62 clusters of 12 cells (two inverters, two buffers, two
  NAND2, a NOR2, an AO21, an OA21, an XOR2 and two of the design's scan
  flops, with two tie-low cells), 744 spare cells. The spare flops are sinks
  of the `clk` tree, each cluster's pair on a buffer of its own hung like a
  clock gate; they stay out of the scan chains. Where each cluster lies is
  tabled in doc/integration.rst (Spare cells and metal-only fixes).
- Metal-only ECO stage (`make eco-metal`, `signoff/kenai_wcu_eco.toml`).
- The global route repairs design rules and setup once more after its hold
  repair, keeping the hold buffers.
- A reroute stage after the slew splits routes again every net that
  `scripts/check_opens.py` finds open and every net of the clock rule, at
  the default width; the reroute and hold ECO stages and `make
  check-opens-final` check their databases for opens. The router reports
  design rules, not opens: the candidate of this release had a clock net's
  leaf buffer input open, and the double-width rule on the register tree's
  upper nets broke the deck's M5 rules and the router's spacing
  (runs/port-defects.rst, Sign-off of the candidate).
- `make signoff` runs the port slew check on the sign-off run's netlist and
  extraction; `make drc-seeds` runs the DRC deck on further draws of the
  die's windows (205 of 496 windows read on this layout, 0 markers).

## Release 1.1

Release 1.1 is commit 44502c2, tagged `release-1.1`, the last release whose
whole sign-off run ends **SIGNOFF PASS** (29 checks, `lock` judged; `signoff
run --release` passes too). It has the RTL before the port mends. Its setup
slack was +13.0 ps at SS, hold at least +9.4 ps, and its clock spread 83.2
ps (runs/release.rst, Release 1.1).

## Release 1.0

Release 1.0 is commit 3f77cfa, tagged `release-1.0`, and stays buildable
from its tag. `make signoff THREADS=8` built it in one command in a clean
clone with an empty build folder; its whole sign-off run ended **SIGNOFF
PASS** with 28 checks passed (`lock` not applicable, no locked limits beside
that clone), and `signoff run --release` passed (runs/release.rst). Its
setup slack was +1.7 ps at SS and hold +3.8 ps at FF, and its clock spread
109.5 ps.

## Targets and results

Figures come from the release 1.5 build (runs/release.rst, Release 1.5):
the whole `signoff run --record` of `make signoff THREADS=8` at a1deaed
(`runs/signoff.csv`, excerpt in `runs/release-1.5_signoff.txt`). Timing and
power rest on the SRAM macros' typical-only views, so they are estimates.

| target | specification | measured | source |
|---|---|---|---|
| core clock | 850 MHz (1.176 ns) at SS, 0.63 V, 100 C | setup slack +14.7 ps at SS, +170.8 ps at TT, +247.4 ps at FF | `signoff` slack |
| hold | met at every corner | +10.1 ps at SS, +13.4 ps at TT, +8.8 ps at FF | `signoff` slack |
| throughput, full-mask writes of 1 to 4 beats | one beat per cycle on each port, 2.0 in all, at any `INFLIGHT_ENTRIES` (goal `bench_one_beat_writes_per_cycle`) | **missed**: 0.76 for one beat in the sign-off run; 2.000 for 4-beat lines, 1.760, 1.333 and 0.760 for 3, 2 and 1 beats at 5 entries; 1.253 to 0.440 at 3 entries (RTL of 039fdb9) | `signoff` goals, bench `+test=workload`; runs/entries.rst |
| read-hit latency, every bank | at most 7 cycles | 7 on each of banks 0 to 7, RTL and final netlist | bench, gatesim, runs/latency.rst |
| read-hit latency, forwarded | at most 7 cycles | 7 | bench, gatesim |
| coverage | 90% of lines and branches | 100% of 1,157 lines and 100% of 491 branches | `signoff` coverage |
| mutants | | 30 of 30 caught (1 proved equivalent), 19 of 20 in control logic (2 set aside by the tool's rule; survivor 108, Status) | `signoff` mutants |
| cells | about 50,000 (ceiling 100,000) | 76,482 after synthesis; 94,655 in the final database without fill, decap and taps | `signoff` size, `make check-vt-final` |
| starting utilization | 52% | 52.0% in the frozen outline, 60.8% placed at the end | `make check-floorplan-final` |
| die area | 47,788 um2 at most | 47,787 um2 (308.88 x 154.71 um) | `signoff` goals |
| SLVT share | at most 32% of cells | 0.78% | `make check-vt-final` |
| routing | no overflow, no DRC | no global-route overflow; no router marker, open or rule violation; the deck's 100 windows clean | `signoff` routing and drc |
| LVS | clean | passes | `signoff` lvs |
| static IR drop | at most 3% per rail | 1.60% VDD, 1.78% VSS | `signoff` ir |
| power | | 132.2 mW at TT on the workload test | `signoff` power |
| slew | 320 ps at most | no pin over; worst 283.2 ps at SS, 276.5 at TT, 284.5 at FF; output ports 86.9 ps at most | `signoff` electrical, `make check-port-slew` |
| port buffers | a buffer at each port that switches | every port | `signoff` electrical |
| clock skew | 60 ps target at SS (own) | **missed**: register clock pins spread 125.9 ps at SS (insertion 314.7 to 440.6 ps, spare flops inside it); port registers within 47.0 ps of the mean at SS, 40.0 at TT and 36.6 at FF (at most 58.8) | `make check-clock-final`, `signoff` clocks |
| clock-pin slew | 60 ps at most at TT (sign-off's bar) | 30.0 ps at worst, 0 of 16,463 register clock pins over | `signoff` clocks |
| scan | nine chains shift | all nine chains shift on the final netlist | `make check-scan-final` |
| signoff | SIGNOFF PASS | **SIGNOFF OPEN**: 28 checks passed, `lock` judged, open only on the throughput goal | `signoff run --record` |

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
| `make cts`, `grt`, `route` | clock tree with repair, every register that the tree builder leaves on a branch net moved to the nearest leaf net of its clock and gate, global route with design, setup and hold repair and then design and setup repair again, detailed route |
| `make eco`, `eco-route`, `eco-swap`, `eco-slew`, `eco-reroute`, `eco-hold`, `eco-trim`, `eco-clock`, `eco-last-swap` | the ECO on the routed database: setup repair by threshold swap on the extracted wires, then port buffers, design rules, setup and hold with the changed nets routed again, then threshold swaps once more clear of the hold paths, then a buffer halfway along each net still within 10% of the slew limit, with only the split nets routed again, then every open net and every net of the clock rule routed again at the default width, then hold at both corners on the extracted wires with only the changed nets routed again, then each hold cell on a path below the setup margin taken out where hold keeps its margin without it, or else given a faster delay cell, with only the changed nets routed again, then the clock cells of port registers (the heads of the scan chains included) more than 5% of the period less 5 ps after the mean clock arrival swapped to SLVT, leaf buffers first, with the capture clocks of registers left below 5 ps of hold swapped too, then threshold swaps once more for setup, clear of the hold paths with less than 10 ps |
| `make eco-fix` | a trial stage outside the chain: design rules and hold again on the routing ECO's extracted wires, with the changed nets and their neighbours routed again; it made slew worse (runs/release.rst) |
| `make final`, `gds` | fill and decap, and the GDS stream |
| `make pictures` | the routed layout picture and the global-route guide density picture |
| `make signoff` | every stage to the GDS, the views and pictures, the whole `signoff run` with `--record` and beside it the own checks on the final database, then the port slew check on the sign-off run's extraction |
| `make check-floorplan`, `check-floorplan-final` | holds the global-placement or final database and the flow settings to the floorplan and scan rules |
| `make check-clock-final` | insertion delay and spread of `clk` at the slow corner against the 60 ps skew target |
| `make clock-stages` | the same figures at every stage from the clock tree to the final database, in `reports/clock_stages.txt` |
| `make check-port-slew` | slew at every output port at SS, TT and FF, each in a session of its own on the sign-off run's netlist and extraction (`build/signoff/full`), against 90% of 320 ps; `make signoff` runs it after the sign-off run |
| `make check-opens-final` | every pin of every net of the final database reached by one connected set of its wire shapes (`scripts/check_opens.py`); the reroute and hold ECO stages run the same check on their databases |
| `make check-spares` | every spare cluster whole, in place, fixed, tied and clocked from `clk`, and every register and port driver within 25 um of a cluster |
| `make spares-table` | writes the spare cluster table of doc/integration.rst from the spares stage's report |
| `make eco-metal` | a metal-only change (`ECO_METAL_CHANGE`) on a final database (`ECO_METAL_BASE`), in `build/kenai_wcu_eco`; signed off by `signoff/kenai_wcu_eco.toml` |
| `make drc-seeds`, `drc-windows` | `signoff run --only drc --seed N` for each seed of `DRC_SEEDS`, and the union of the windows that the deck read |
| `scripts/compare_builds FIRST SECOND` | input stamps and database checksums of two build folders stage by stage, and the first differing objects |
| `make check-scan`, `check-scan-final` | shifts a pattern through every scan chain of the placed or final netlist in Icarus |
| `make check-xprop` | four-state Icarus simulation: no control output unknown after reset |
| `make check-vt`, `check-vt-final` | SLVT share of the placed or final cells against 32% |
| `make check-floorplan-selftest`, `check-scan-selftest`, `check-xprop-selftest`, `check-vt-selftest`, `check-clock-selftest`, `check-port-slew-selftest`, `check-spares-selftest`, `check-opens-selftest`, `drc-windows-selftest`, `check-views-selftest`, `port-timing-selftest` | each own check on a bad input, which it must fail |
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

Release 1.5 (layout of the flow of db56233, RTL of cd5fe9e) ends SIGNOFF
OPEN on the specification's throughput goal alone, as releases 1.4 (flow of
73eecf5, RTL of 84683bf), 1.3 (flow of 7d253d3, RTL of 53e8869) and 1.2
(flow of db4f535, RTL of ae40945) did, so none of them is signed off;
release 1.1
(44502c2) is the last release whose sign-off run ends SIGNOFF PASS, as
release 1.0's (3f77cfa) did. RTL freeze was declared at the RTL of
commit 9842c2b. The RTL changes since then are three from the rtl check of
`signoff` (runs/closure.rst, RTL pairing), the four port mends of
ae40945 (runs/port-defects.rst), the two mends of 53e8869
(runs/ring-drain-defects.rst), the header priority mend of 84683bf
(runs/header-priority.rst) and the urgent drain mend of cd5fe9e
(runs/urgent-drain.rst, laid out in release 1.5); the bench and mutants
were run again on each.
The outline is the one fixed at freeze: 308.88 x 154.71 um.

The flow runs on committed files from synthesis to the GDS and the views,
and `make signoff` builds every stage from an empty build folder. Its
global route ends with no overflow. The ECO on the routed database swaps
thresholds, buffers the ports, repairs design rules, setup and hold,
routes the changed nets and their neighbours again, swaps thresholds once
more, puts a buffer halfway along each net still within 10% of the slew
limit, routing only the split nets again, routes every open net and every
net of the clock rule again at the default width, repairs hold at both
corners on the extracted wires, routing only the nets that it changed,
takes out or speeds up the hold cells on paths below the setup margin,
swaps to SLVT the clock cells of port registers late against the mean clock
arrival and the capture clocks of the hold paths that those swaps cost, and
last swaps thresholds once more for setup (runs/eco.rst,
runs/slew-split.rst, runs/port-defects.rst, runs/hold-eco.rst,
runs/ring-drain-defects.rst). When an ECO's detailed route stops on a pin without
access (DRT-1231), the make rule starts it again with that cell's
surroundings cleared, and the third attempt routes every signal net again
(release 1.3 was built with four attempts, the third also a clearing one,
and none of its ECO routes needed a third; in release 1.4 the slew splits,
the reroute stage and the hold ECO each needed the third; in release 1.5
the slew splits needed the second and every other ECO route one).

`signoff/pending` holds two rows, the specification's throughput goal and
the project's own clock skew target.
Open, and weaknesses, with their causes:

- Clock skew (own target): 125.9 ps at SS in release 1.5, 123.3 ps in
  release 1.4, 126.6 ps in release 1.3, 149.8 ps in release 1.2, 83.2 ps in
  release 1.1 and 109.5 ps in release 1.0, against 60 ps (`make
  check-clock-final` fails). In release 1.5 the spread is 100.2 ps at the
  clock tree stage, grows 31 ps at the detailed route and loses 2.4 ps where
  the reroute stage takes the register tree's upper nets off the
  double-width rule; the clock stage swapped nothing (runs/release.rst,
  Release 1.5). Eight attempts at the
  clock tree stage and one after routing are recorded in
  runs/clock-skew.rst. The miss stands in `signoff/pending` under the key
  `flow:check-clock-final`. `signoff` reads a key that is not one of its
  own configurations as the project's and judges nothing under it; a row
  under its `clocks` check would fail, since that check passes.
- Port skew: sign-off's bar for the port registers of `clk` (58.8 ps from
  the mean) is met in release 1.5 with 11.8 ps left at SS (47.0 ps), 18.8 at
  TT and 22.2 at FF, with no clock stage swap. In release 1.4 it was met
  with 5.1 ps left at SS and only through the clock stage, which swaps clock
  buffers on the late registers' paths after routing: there the tree itself
  left two heads of scan chains up to 73.5 ps late at SS (in release 1.3
  one eighth of the register tree up to 76.3 ps). The clock tree stage does
  not aim at the port registers' spread. The clock stage works at SS alone and
  counts 1,973 port registers where sign-off counts 1,875, and the stage
  that missed the chain heads gave release 1.3's run 4.7 ps less than
  sign-off's figure at SS, probably for that reason (not traced).
- Hold is +10.1 ps at SS and +8.8 ps at FF in release 1.5, 3.8 ps above
  the 5 ps of doc/plan.rst at FF. In release 1.4 hold at SS was +5.3 ps,
  0.3 ps above it: the clock stage's capture clock repair stops at 5 ps.
  In release 1.3 hold at FF was +6.1 ps.
- The clock rule (`flow/clock_rule.tcl`) is still assigned at the global
  route and taken off again by the reroute stage, because its wires break
  the deck's M5 rules; dropping it at the global route needs the whole
  route again, which has not run. `flow/eco_route.tcl` and
  `flow/eco_droute.tcl` name the slew splits as the hold ECO's source and
  list the stages that use the detailed route without the reroute stage and
  the trim, and `flow/eco.tcl` says that it runs twice where it now runs
  three times, since editing them would make every ECO stage run again. The
  reroute stage's guide step and the trim's net listing, legalization and
  guide step repeat lines that the routing ECO and the slew splits already
  share in copies, and the clock stage repeats the threshold swap's session
  start and its write onto a fresh copy of the routed database
  (`duplicates`), for the same reason.
- Clock-pin slew at TT (60 ps at most) is judged by sign-off alone, since
  the flow times SS and FF; release 1.5 has 30.0 ps at worst. The clock
  tree stage moves only registers that the builder leaves on branch nets
  (one in this build); a register on a leaf net stays where the builder
  hung it, up to 32.2 um from its buffer in the clock tree database of
  ce4c06b. On the detailed route of that clock tree (THREADS=8), before the
  mend, the next worst clock pin was on a leaf net 21.7 um from its buffer
  and had 53.1 ps, 6.9 ps under the limit (runs/clock-slew.rst).
- The router reports design rules, not opens; `scripts/check_opens.py`
  checks the reroute stage, the hold ECO, the trim and the final database, but not
  the routing ECO, the slew splits or the metal-only ECO, whose opens are
  found only by the reroute stage or by sign-off.
- ECO routes of the header priority mend's layout: the SE pins of two flops
  (`u_port_a/g_entry[3].g_beat[1].data[16]`,
  `u_port_b/g_entry[1].g_beat[2].data[27]`) stopped the slew splits, the
  reroute stage and the hold ECO on DRT-1231, so each needed the full route
  of its third attempt (runs/header-priority.rst). Both are mirrored SDFHx1
  cells whose SE pin is an M2 bar across the cell; why the router finds no
  access point there was not looked into further. The two failed attempts
  cost 10 to 19 minutes in each of those stages.
- ECO routes: in the release 1.2 candidate the routing ECO and the slew
  splits each stopped on a pin without access (DRT-1231) in three attempts,
  each time on another flop, so the fourth attempt routed every signal net
  again (about 35 minutes each); the hold ECO needed a second attempt.
  Clearing only the named cell's surroundings does not reach the next pin.
  In release 1.3 the slew splits needed a second attempt and every other
  ECO route one.
- The flow's own figures after the last threshold swap are 0.2 ps (setup)
  under sign-off's at SS and equal for hold in release 1.5, 0.6 ps (setup)
  above sign-off's and equal for hold in release 1.4, equal to 0.01
  ps in release 1.3; in release 1.2 they were 1.2 ps (setup) and 1.7 ps
  (hold) under sign-off's at SS. The cause was not traced.
- The DRC deck has read 235 of the die's 496 windows of the release 1.5
  layout, with no marker: the sign-off run's default draw and seeds 1 to 3
  (runs/drc-windows.rst, Release 1.5). The other 261 have not been read.
- Spare flops: all 124 are on `clk`; a fix in the `ring_clk` domain has no
  spare flop on its clock. In release 1.5 they arrive 38.9 ps before to
  69.1 ps after the register mean.
- Two builds repeated every stage from synthesis to the slew splits in
  release 1.1 (runs/release.rst). The stages of releases 1.2 to 1.5 were
  built once; release 1.2's reroute stage ran twice at once in the same
  folder by mistake, and the database left passed the open check.
- The cell count is 76,482 in release 1.5 against about 50,000, mostly in the two ports
  (runs/entries.rst).
- Mutants: in the release 1.5 run 1 mutant was proved equivalent and 2 in
  control logic (93, 105) were set aside by the tool's rule without a proof
  (by the tool's note, each changes only a RAM's idle pins, unused reads,
  the order of words or scan mode), and control mutant 108 survived (the
  CI bullet below); in the release 1.4 and 1.3 runs 3 were set aside and
  none survived. The set-aside mutants were not read further.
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
- Read latency (interface, Read latency): the no-conflict condition asks for
  every write to have been answered and for no request in the 190 cycles after
  the last answer. It is counted at the pins but is conservative. It rests on
  a serial bound of 19 cycles a commit for the ten writes that the entries
  hold, not on a proof, and on a trial sweep outside the bench on the RTL of
  53e8869 (about 63,000
  reads at beat_limit and header_limit 1, 8 and 15, of which 109 met the
  condition and none missed cycle 7, the latest late read coming 131 cycles
  after its last answer). No bank-local bound exists: in that sweep reads were
  late with every write to their bank answered up to 877 cycles before.
- Forwarded reads (interface, Read latency): the condition for one write of
  the read's line before the read rests on a trial sweep outside the bench on
  the RTL of 84683bf, not on a proof. It ran 970,752 reads (one write of 1 to
  4 beats from either port, full or partial masks, beats sent at once or held
  8 to 20 cycles, then a read of 1 to 4 beats from either port 0 to 25
  cycles after the answer) at beat_limit 1, 2, 8 and 15, header_limit 1, 8
  and 15, and 5 and 3 entries. From 3 cycles after the answer every read had
  its first beat in cycle 7, and forwarded reads came up to 12 cycles after
  it. At beat_limit 1 after partial writes, reads were late up to 12 cycles
  after the answer, so there the condition holds no forwarded read of such a
  write. Not swept: other traffic, drains, writes that mix full and partial
  beats, an earlier write of the line from the other port, and each bank in
  turn.
- The latency test waits 191 cycles after the last write answer before its
  conflict-free reads and checks the span, with 38 x 5 written into the bench
  for the default of 5 entries, so a build with other entries needs that
  figure changed too.
- The drain row reads' bounds in the interface (Flush interface: 25 cycles
  after the drain's lookup, reads held for at most 18 cycles) are derived
  from the RTL and not measured by a test.
- Tests of the ring and drain guard mends (runs/ring-drain-defects.rst): the
  guard sweep covers banks 0 and 7 only, with one stream start for each bank
  and mask, and the fault at beat_limit 1 shows only at one of those starts;
  the ring sweep steps 0.7 ns, and 60 of its 86 cases pass on the RTL before
  the mend as well. The CONFIG copy bound of the fourth ring cycle is checked
  only where the bench reads CONFIG in every ring cycle, and the exception for
  a STATUS copy just ahead of it (about seven ring cycles, read from the RTL)
  is not tested.
- Tests of the header priority mend (runs/header-priority.rst): the first
  case's bound is about 25 cycles above the measured answers, and at odd
  header_limit with one-beat reads the RTL before the mend answered as the
  mended one does, so those cases cannot catch it. The second case holds the
  bank off only with a commit waiting for a drain, not with an open commit
  or a header in its station, and sends its reads one at a time.
- Tests of the urgent drain mend (runs/urgent-drain.rst): each count waits
  60 quiet cycles on `fl_*`, a margin over the interface's bounds, so a
  drain that started later would not be counted; the flush test's step
  with a waiting commit in every bank does not count drains; and the model
  judges only the last drain of a line, not that an evicted line's bytes
  reached the back end before its way was reused.
- The metal-only ECO's rehearsal change file (`runs/eco-metal/rehearsal.eco`,
  written by `runs/eco-metal/pick.tcl`) names nets of the netlist before the
  port mends and runs on the trial database of commit f83df66 only. It is
  outside the build and CI, and no metal-only change has been picked or
  run on the layout of the mended RTL.
- The SRAM macros have typical views only, so every timing and power figure
  is an estimate.
- CI took 41.0 minutes in a rehearsal on a clean clone of f6a38da with an
  empty HOME, beside the DRC draws of release 1.5, and 54.3 minutes on
  db56233 (the clock tree stage's mend) beside two layout runs; each time
  bench 16 of 16, coverage, mutants 30 of 30 caught with 1 equivalent, and
  19 of 20 in control logic with 2 set aside, survivor 108 as below. The
  commits after f6a38da change README.md, doc/ and runs/ only.
- CI took 35.2 minutes in a rehearsal on a clean clone of 225d001 with an
  empty HOME, beside the urgent drain mend's layout run, with the same
  results as on a50aff0. It took 36.1 minutes on a50aff0 (the urgent drain
  mend and its checks), beside the release 1.4 sign-off run: bench 16 of 16, coverage, mutants 30 of 30 caught with
  1 equivalent, and 19 of 20 in control logic with 2 set aside by the
  tool's rule. The survivor, 108, holds the load enable of bank 0's
  `lookup_set` at 1 (`rtl/wcu_bank.v`, line 415). By reading the RTL it is
  equivalent: the register is loaded in every cycle that starts a lookup,
  so it holds the same value in every cycle with `lookup_valid` high, and
  each of its readers (the tag address, `open_line`, the registers of the
  commit, read, drain, parity, mask clear and dirty map) acts only in such a
  cycle or on a flag registered from one. The tool did not prove it, no
  test was written for it, and the draw of control mutants changed with the
  mend's RTL.
- CI took 39.5 minutes in a rehearsal on a clean clone of a3c5f2b with an
  empty HOME, beside the header priority mend's layout run, and 38.5
  minutes on 46a275e (each time bench 16 of 16, mutants 30 of 30 caught with
  1 equivalent, 20 of 20 in control logic with 3 set aside).
- CI took 32.0 minutes in a rehearsal on a clean clone of 7d253d3 with an
  empty HOME, beside the release 1.3 sign-off run, and 33.2 minutes on
  3248ba2 beside the DRC draws (each time mutants 30 of 30 caught, 20 of 20
  in control logic), and 17.3 minutes on f49c759 alone on the machine.
