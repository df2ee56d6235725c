Clock tree with cloned clock gates
==================================

Both runs start from the placed database of commit f699fd5 (spread pins,
channel blockages, worst placed slack +16.7 ps) and build the tree with
``flow/cts.tcl``: SRAM clock pins taken off the net, tree built on the
register sinks with the M5 wire values, each SRAM hung back behind its own
BUFx4f, sinks moved to the tree net whose arrival is nearest the ungated
registers' mean (at most three sinks a net, within 25 um), BUFx2 chains ahead
of sinks still more than 14 ps early, then setup and hold repair. The first
run hung the 75 clock gates as they came from synthesis (up to 151 registers
each, THREADS=8). The second cloned each gate for every cluster of at most 24
of its registers first (THREADS=4). The second is the one routed.

.. list-table::
   :header-rows: 1

   * - figure
     - gates as synthesized
     - gates cloned
   * - clock gates
     - 75
     - 510 (435 clones)
   * - delay buffers ahead of sinks
     - 65
     - 208
   * - gated register groups within 20 ps of the mean
     - not kept
     - 428 of 507
   * - latest gated group (ps from the mean)
     - +77
     - +97
   * - SRAM clock pins (ps from the mean)
     - -59 to +90
     - -58 to +114
   * - setup skew at slow (ps)
     - 365
     - 274
   * - slow setup before repair (WNS / TNS, ps)
     - -95.4 / -564
     - -155.7 / -3,475
   * - slow hold before repair (WNS / TNS, ps)
     - -144.0 / -121,819
     - -133.3 / -102,010
   * - after repair and legalization, slow setup
     - -34.1 / -52
     - -15.2 / -41
   * - after repair and legalization, slow hold
     - -86.6 / -21,688
     - +1.9
   * - after repair and legalization, fast hold
     - -72.7 / -26,157
     - -3.4 / -6.9
   * - cells, taps included
     - 97,249
     - 101,000

With the gates as synthesized, hold repair stopped with 87 ps still missing.
The worst hold path ran from a request-crossbar lane register, whose gate had
been hung two levels below the root behind two delay buffers (clock at
179 ps), to a return-station register behind its own gate's three-level
subtree (303 ps), both at the fast corner. Cloning puts every gate at the
leaf level, where its 24 registers are as close to the mean as an ungated
leaf's. Hold then repaired completely, at the cost of 12,900 hold buffers.

The remaining late groups (79 of 507, up to +97 ps) and the late SRAM pins of
banks 6 and 7 are sinks that found no free net within reach, since each net
takes three sinks at most, and were hung on a far one. The ungated registers
spread from -30 to +30 ps at the slow corner. Neither is within the plan's
balanced tree yet. Setup after repair misses by 15.2 ps, on paths whose
capture clock is early.
