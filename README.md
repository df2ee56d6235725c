# Kenai-WCU

Kenai-WCU is the write cache that the SSD controller's two PCIe host ports
share. It holds 32 KB in eight banks of two-way sets of 64-byte lines, takes
line reads and writes from both ports at one beat per cycle each, merges
writes by byte mask, lets each port read the other's writes from the cycle
after they are answered, and drains dirty lines to the flash back end on idle
bank cycles. It is one flat ASAP7 block with 24 SRAM macros, clocked at
850 MHz, and a 272-bit bus of the die passes through it from west to east.

![Placed layout](runs/place.png)

The picture is the placed database of commit bc375b1 (macros dark, standard
cells light, pins red).

## Targets and results

Figures come from commit bc375b1 (RTL of 9842c2b, testbench, flow) unless
the source names another. Timing rests on the SRAM macros' typical-only
views, so it is an estimate.

| target | specification | measured | source |
|---|---|---|---|
| core clock | 850 MHz (1.176 ns) at SS, 0.63 V, 100 C | worst setup slack +4.0 ps at placement with ideal clocks; -40.3 ps after the tree and repair; -83.2 ps after global route, not repaired | runs/route.rst |
| hold | met at every corner | met at the slow corner and -0.6 ps at the fast corner after the tree; -38.8 ps at the fast corner after global route | runs/route.rst |
| throughput, 4-beat full-mask lines | at least 2.0 beats per cycle | 2.000 | bench, `+test=workload` |
| read-hit latency, every bank | at most 7 cycles | 7 on each of banks 0 to 7 | bench, `+test=latency` |
| read-hit latency, forwarded | at most 7 cycles | 7 | bench, `+test=latency` |
| coverage | 90% of lines and branches | 100% and 100% | `make coverage` |
| cells | about 50,000 (ceiling 100,000) | 76,240 after synthesis, 24 macros included; 100,183 after the tree with 6,979 taps | runs/entries.rst, runs/route.rst |
| starting utilization | 52% | 52.0% at the floorplan, 56% placed, 60% after the tree | floorplan and stage reports, runs/route.rst |
| die area | 47,787 um2 at RTL freeze | 308.88 x 154.71 um | floorplan report |
| SLVT share | at most 32% of cells | 0% (LVT only so far) | flow settings |
| routing | no overflow, no DRC | 6,526 global-route overflows; detailed route not run on this commit | runs/route.rst |
| static IR drop | at most 3% per rail | not run (no routed database yet) | |
| signoff | SIGNOFF PASS | not signed off | see Status |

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
| `make cts`, `grt`, `route`, `final`, `gds` | clock tree, global route with repair, detailed route, fill, and the GDS stream with its checks |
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
standard cells take 10,677.62 um2 and the 24 macros 13,653.25 um2, so 52%
utilization at 2:1 gives a core of 306.72 x 152.55 um and, with the 1.08 um
margin, a die of 308.88 x 154.71 um (47,787 um2). The die area is a goal in
`signoff/kenai_wcu.toml`.

The flow runs to a global route on committed files (commit bc375b1). The
clock tree clones every clock gate per cluster of at most 24 registers, so
that most gated registers land within 20 ps of the mean, and hold is
repaired at both corners after the tree (runs/cts.rst). The global route
leaves 6,526 overflows, almost all on M6 across the macro row, where the
request crossbar's lanes fan in both ports' data over the macros
(runs/congestion.rst). The first detailed route stopped with DRT-0255 on SRAM
pins that lay off the M4 tracks; the floorplan now puts every macro's pins on
track, and a trial route with the pins on track routed every net in its
first iteration with 78,865 violations (runs/route.rst). There is no routed
database, GDS or whole `signoff run` yet. On the clock-tree netlist, `signoff`
passes placement, size, structure, grid, macros, crossings, equiv and gatesim,
and fails rtl, where synthesis recoded a bank register
(runs/signoff-logic.rst). The known misses stand in `signoff/pending`.

Open, in the order they will be taken:

- Routing: the detailed route on the new floorplan, fill, the GDS and a whole
  `signoff run` in both modes at the three corners, with every miss in
  `signoff/pending`. `make signoff` runs all of it, and has not yet run to
  the end.
- Synthesis recodes the banks' `lookup_kind`, so `signoff`'s rtl check pairs
  1,156 registers with no RTL partner. Synthesis without the FSM pass is the
  planned fix, with the next whole flow run.
- Congestion: the global route overflows on M6 over the macro row. The
  outline that 52% utilization gives has too little east-west room for the
  crossbars at 76,240 cells. A north-band fence for the ports and crossbars
  doubled the overflow.
- Timing after global route: setup -83.2 ps at the slow corner and hold
  -38.8 ps at the fast corner, not yet repaired on routed parasitics.
- Clock tree: in the tree of runs/cts.rst, 79 of 507 gated register groups
  and the SRAM clock pins of banks 6 and 7 are up to 114 ps late, where a
  sink found no free tree net in reach, and ungated registers spread over
  60 ps. Hold repair added about 12,000 buffers, which brings the design to
  100,183 instances with the 6,979 taps, close to the specification's
  ceiling of 100,000 cells.
- The design has 76,240 cells against the plan's estimate of about 50,000,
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
- The SRAM macros have typical views only, so every timing figure is an
  estimate.
- CI takes about 46 minutes on this machine, against an aim of 20.
  Placement takes about 20 of them and mutants about 10.
- Decap cells are placed after detailed routing (`flow/final.tcl`), which
  the sign-off notes warn can break spacing to wires. It has not been
  checked on a routed database.
- The procedure that traces a clock to its source is repeated in
  `flow/scan.tcl` and `scripts/check_floorplan.tcl`.
