# Kenai-WCU

Kenai-WCU is the write cache that the SSD controller's two PCIe host ports
share. It holds 32 KB in eight banks of two-way sets of 64-byte lines, takes
line reads and writes from both ports at one beat per cycle each, merges
writes by byte mask, lets each port read the other's writes from the cycle
after they are answered, and drains dirty lines to the flash back end on idle
bank cycles. It is one flat ASAP7 block with 24 SRAM macros, clocked at
850 MHz, and a 272-bit bus of the die passes through it from west to east.

![Placed layout](runs/place.png)

The picture is the placed database of commit 80bd1f6 (macros dark, standard
cells light, pins red).

## Targets and results

Figures come from the whole `signoff run` on the routed GDS that the flow of
commit 80bd1f6 builds (runs/signoff-route.rst), unless the source names
another. Timing and power rest on the SRAM macros' typical-only views, so
they are estimates.

| target | specification | measured | source |
|---|---|---|---|
| core clock | 850 MHz (1.176 ns) at SS, 0.63 V, 100 C | setup slack -122.3 ps at SS, +97.2 ps at TT, +186.3 ps at FF | runs/signoff-route.rst |
| hold | met at every corner | -18.7 ps at SS, -27.2 ps at TT, -43.9 ps at FF; removal -52.8 ps in shift mode | runs/signoff-route.rst |
| throughput, 4-beat full-mask lines | at least 2.0 beats per cycle | 2.000 | bench, `+test=workload` |
| read-hit latency, every bank | at most 7 cycles | 7 on each of banks 0 to 7 | bench, `+test=latency` |
| read-hit latency, forwarded | at most 7 cycles | 7 | bench, `+test=latency` |
| coverage | 90% of lines and branches | 100% and 100% | `make coverage` |
| cells | about 50,000 (ceiling 100,000) | 76,631 after synthesis, 24 macros included; 101,638 after the tree with taps; 94,635 placed cells without taps, fill and decap | runs/route.rst, runs/signoff-route.rst |
| starting utilization | 52% | 52.0% at the floorplan, 56% placed, 59.7% routed | floorplan report, runs/signoff-route.rst |
| die area | 47,787 um2 at RTL freeze | 47,845 um2 | runs/signoff-route.rst |
| SLVT share | at most 32% of cells | 0% (LVT only so far) | flow settings |
| routing | no overflow, no DRC | 1,122 global-route overflows; 29 router markers, 3 of them shorts; 2 DRC markers | runs/route.rst |
| static IR drop | at most 3% per rail | 3.78% VDD, 3.09% VSS | runs/signoff-route.rst |
| power | | 132.7 mW, 105.2 of it in the macros | runs/signoff-route.rst |
| signoff | SIGNOFF PASS | SIGNOFF FAIL, 19 checks passed, 10 failed | runs/signoff-route.rst |

## Use

The test command, which CI runs from `.ci/run` on a clean clone:

    make test

It runs `signoff lock`, the testbench with mutants
(`signoff run signoff/kenai_wcu.toml --only lock,design,bench,mutants`),
`signoff run --only coverage`, the flow through placement, `signoff run
--early` on the placed database, and the floorplan check with its self-test.
Other targets:

| target | what it does |
|---|---|
| `make synth`, `floorplan`, `pdn`, `place` | one flow stage each, saving its database under `build/kenai_wcu` |
| `make cts`, `grt`, `route`, `final`, `gds` | clock tree with repair, global route, detailed route, fill and decap, and the GDS stream with its checks |
| `make eco` | timing repair on the extracted routed database and a route of the changed nets; not ahead of `final`, since its route crashes |
| `make signoff` | rebuilds everything to the GDS, then runs the whole `signoff run` and the own checks on the final database (outside CI) |
| `make check-floorplan` | holds the placed design and the flow settings to the floorplan and scan rules |
| `make check-scan`, `check-scan-final` | shifts a pattern through every scan chain of the placed or final netlist in Icarus |
| `make check-xprop` | four-state Icarus simulation: no control output unknown after reset |
| `make check-vt`, `check-vt-final` | SLVT share of the placed or final cells against 32% |
| `make check-scan-selftest`, `check-xprop-selftest`, `check-vt-selftest` | each own check on a bad input, which it must fail |
| `make power-sources` | prints the bump feed points of `signoff/kenai_wcu.toml` from the power grid |
| `make model` | runs the two Murphi models with rumur (outside CI) |
| `make coverage` | `signoff run --only coverage` |

A stage reruns only when the content of its inputs changes. `THREADS`
(default 4) pins the thread count, since runs repeat exactly only at a fixed
count.

## Tools

| tool | use |
|---|---|
| `signoff` 1.6d | the project's sign-off command, configured in `signoff/` |
| Yosys 0.69 (read_slang built in) | synthesis |
| OpenROAD 26Q2 | floorplan, power grid, placement, clock tree, routing, fill |
| Verilator 5.046 | testbench (through `signoff`) |
| Icarus Verilog 13 | four-state simulation |
| KLayout 0.30 (Python module) | GDS stream and layout picture |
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
| `flow/` | the Tcl flow and its make rules |
| `scripts/` | the project's own checks |
| `tests/cases/` | bad inputs that the own checks must reject |
| `signoff/` | signoff configuration, the specification's limits and the pending list |
| `doc/` | specification (`plan.rst`), interface (`interface.rst`), review table, Murphi models, integration notes |
| `runs/` | the table of runs and a record of each run that decided something |

## Status

The design is not signed off. RTL freeze is declared at the RTL of commit
9842c2b, the last change under `rtl/`. From here on an RTL change needs a
reason from a report, a review or a failing test. At freeze the synthesized
standard cells took 10,677.62 um2 and the 24 macros 13,653.25 um2, so 52%
utilization at 2:1 gives a core of 306.72 x 152.55 um and, with the 1.08 um
margin, a die of 308.88 x 154.71 um (47,787 um2). The die area is a goal in
`signoff/kenai_wcu.toml`.

The flow runs on committed files from synthesis to a routed, filled GDS
(commit 80bd1f6 for the stages up to the detailed route). The global route
leaves 1,122 overflows, since the power grid's via stacks over the macros no
longer block most of the M6 tracks there (runs/congestion.rst), and eight
iterations of detailed routing end with 29 markers (runs/route.rst). A whole
`signoff run` has been made on that GDS in both modes at the three corners
(runs/signoff-route.rst). Its misses stand in `signoff/pending`.

Open, in the order they will be taken:

- Timing on the routed database: the ECO stage (`make eco`) repairs design
  rules, setup and hold on extracted parasitics and delays the ring reset
  for shift-mode removal. Its repair reached -70.5 ps of setup and met hold
  on estimates, but the detailed route of the changed nets then stopped with
  a segmentation fault (runs/route.rst), so it is not ahead of fill.
- Clock tree: gate clones whose registers sit in both the north and the
  south band get leaf nets that span the die, with clock slew up to 252 ps.
  The clusters should be cut where the registers' y positions jump.
- Static drop: 3.78% on VDD at the tag macros. The macro grid's via stacks
  have two rows of cuts, to keep M6 open over the macros, and carry about
  1.1 mA each.
- The outline: the floorplan sizes the core from the synthesized area, so
  synthesis without the FSM pass grew the die by 57 um2 past the goal. The
  floorplan should take the outline fixed at RTL freeze.
- Routing: 29 router markers, 3 of them shorts, at the data macro pins of
  banks 2 to 4 and in the ports.
- `signoff`'s rtl check pairs 116 registers and 32 macro inputs with no
  equal partner, from flops that synthesis folds into constants or merges
  (runs/signoff-logic.rst). `zinit -all` in synthesis cleared the macro
  inputs in a separate build; a keep on the merged command flops is the next
  step.
- `runs/signoff.csv` has not been recorded: the whole run went through a
  copy of the configuration.
- The design has 76,631 cells against the plan's estimate of about 50,000,
  mostly in the two ports (runs/entries.rst).
- Three mutants survive. Two change nothing that the specification bounds
  (a mirror update of the ring copies that still lands within its bound, and
  a redundant term in the flush unit's drain capture). The third makes the
  starvation guard fire early, which only delays reads in a bank that a
  commit is streaming into, and the specification gives no bound for that.
- The Murphi pipeline model checks the free-notice rule in its early-notice
  form, while the RTL clears the other port's match one edge later and checks
  it again in the merge cycle. The bench's entry-reuse sweep covers the RTL's
  form; no model covers it.
- Ordinary drains wait for an idle bank cycle, so a bank that is busy every
  cycle drains nothing until traffic pauses (doc/interface.rst, Flush
  interface). Urgent drains are not affected.
- The SRAM macros have typical views only, so every timing and power figure
  is an estimate.
- CI takes about 50 minutes on this machine, against an aim of 20.
  Placement takes about 20 of them and mutants about 12.
- The procedure that traces a clock to its source is repeated in
  `flow/scan.tcl` and `scripts/check_floorplan.tcl`.
