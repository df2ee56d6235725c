Clock pin slew of a register on a branch net
============================================

``make signoff`` at ce4c06b (the urgent drain mend's RTL, flow of 73eecf5)
from a clean checkout ended SIGNOFF FAIL on two items of ``clocks`` that
``signoff/pending`` does not list::

   kenai_wcu:clocks:slew/func/TT: 98.116 ps (at most 60), u_bank3/rsp_beat[1]$_DFF_P_/CLK; 1 of 16463 pins over
   kenai_wcu:clocks:slew/shift/TT: 98.116 ps (at most 60), u_bank3/rsp_beat[1]$_DFF_P_/CLK; 1 of 16463 pins over

Cause
-----

The clock tree builder hung ``u_bank3/rsp_beat[1]`` on
``clknet_6_8_0_clk_regs``, a level-6 net of the register tree that
otherwise drives eight tree buffers. Its driver ``clkbuf_6_8_0_clk_regs``
(BUFx12f) stands at (110.6, 34.4) um and the register at (121.5, 67.1) um,
43.6 um apart. Of the 16,446 register clock pins (clock gates aside) it is
the only one on a net that drives tree buffers. The next farthest registers
sit on leaf nets, 32.2 and 31.8 um from their buffers.

The figures come from a rebuild at ce4c06b with ``THREADS=8`` up to the
clock tree stage and from two probes outside the tree on its database: one
lists every register clock pin with its net, driver and distance, the other
reads the TT libraries, the placement estimate and the SDC and gives the
slew at each register clock pin.

Mend
----

Right after the tree is built, ``flow/cts.tcl`` moves every register that
it finds on a net driving tree buffers to the nearest leaf net with the same
clock source and the same clock gate (db56233), and fails if no such leaf
exists. On the rebuild it moved one register::

   1 registers moved from branch nets to leaf nets: {u_bank3/rsp_beat\[1\]$_DFF_P_ (clknet_6_8_0_clk_regs to clknet_leaf_692_clk_regs, 21.7 um)}

The new leaf's buffer stands at (121.9, 46.0) um, in the same channel as
the register. The rest of the stage gave the same figures within a few
delay buffers (ungated register mean 323.6 ps at SS in both, 152 delay
buffers against 149).

.. list-table::
   :header-rows: 1

   * - clock tree database (ce4c06b, THREADS=8)
     - slew at TT, ``rsp_beat[1]``
     - worst register clock pin at TT
   * - before the mend, placement estimate
     - 38.0 ps
     - 38.0 ps (``u_bank3/rsp_beat[1]``)
   * - after the mend, placement estimate
     - 19.9 ps
     - 21.9 ps (``u_rsp_xbar/station[5].word[62]``)

What was not run
----------------

The placement estimate is far below sign-off's routed figure (38.0 against
98.1 ps for the same pin), so the table shows the cause and not the margin.
