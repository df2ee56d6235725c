Logic checks on the clock-tree netlist
======================================

With no routed database, the checks of ``signoff`` that read only the
netlist and the placement were run on the global-route database of commit
bc375b1 (``build/kenai_wcu/grt.odb``: scan stitched, gates cloned, clock tree
and hold buffers in), through a copy of ``signoff/kenai_wcu.toml`` whose
``odb`` named that database. Command:
``signoff run ... --only size,gatesim,equiv,rtl,structure,crossings,placement,macros,grid -j 12``.

.. list-table::
   :header-rows: 1

   * - check
     - result
     - time
   * - placement
     - PASS, 4 of 4
     - 49 s
   * - size
     - PASS, 2 of 2
     - 57 s
   * - structure
     - PASS, 6 of 6
     - 65 s
   * - grid
     - PASS, 7 of 7
     - 106 s
   * - macros
     - PASS, 15 of 15
     - 138 s
   * - crossings
     - PASS, 5 of 5
     - 211 s
   * - equiv
     - PASS, 6 of 6
     - 231 s
   * - gatesim
     - PASS, 24 of 24
     - 577 s
   * - rtl
     - FAIL, 4 of 6
     - 986 s

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 231 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 4 more

The clock gate clones, the scan flops with their stitched chains (held off by
the ``[[inserted]]`` entry), the hold buffers and the reset synchronizers
keep the netlist equal to synthesis.

``rtl`` proved every output, clock and reset equal to the RTL, but not every
register:

.. code-block:: text

   fail registers | 1156 of 16483 registers' next states differ from the RTL: u_bank0.bypass_data[19], ...
   fail macros | 368 of 2696 macro inputs differ from the RTL: u_bank7.u_tag_ram.u_tag/wd_in[19], ...
   18 registers of the RTL have no partner: u_bank7.lookup_fresh[19], u_bank7.lookup_fresh[18], ...
   72 registers of the final netlist have no partner: u_bank0.lookup_kind[2], u_bank0.lookup_kind[3], ...

``lookup_kind`` is two bits in ``wcu_bank.v``, and the netlist has bits 2 and
3 of it. That points to Yosys's FSM pass, which the ``synth`` command of
``flow/synth.tcl`` runs, recoding it, so that the registers that read it (the
tag bypass and the tag write data) no longer pair with the RTL's. Of the 1,634 points, 434 differ,
722 are unmatched and 20 are undecided. Synthesizing with ``-nofsm`` should
keep the RTL's encoding; that changes the netlist, so it waits for the next
run of the whole flow. The equivalence of the final netlist with the
synthesized one is not affected. The gate-level bench ran
all twelve runs from three random starts and from all ones, the scan shift
of the core-reset run included. Shift mode was not searched for crossings.
These results stand for the netlist before detailed routing and fill; the
whole run on the final database is still to be made.

Synthesis without the FSM pass
------------------------------

Commit 80bd1f6 synthesizes with ``synth -nofsm``. The rtl check, run on its
placed database through a copy of the configuration, then left far fewer
points:

.. code-block:: text

   FAIL  rtl          4 of 6 items passed, 656 s
           fail registers: 116 of 16499 registers' next states differ from the RTL: u_port_a.cmd_addr_q[0], ...
           fail macros: 32 of 2696 macro inputs differ from the RTL: u_bank7.u_tag_ram.u_tag/wd_in[18], ...
           note: 18 registers of the RTL have no partner: u_bank7.lookup_fresh[19], u_bank7.lookup_fresh[18], ...
           note: 56 registers of the final netlist have no partner: u_port_a.beat_index_q[0], ...

Adding ``opt -full`` after ``synth`` changed nothing (116 and 32 on the
floorplan database). Experiments in a separate build, not in the flow, found
two causes:

- ``opt_dff`` turns flops without a reset that only ever load a one into
  constants, since their start value is undefined (``lookup_fresh[19:18]`` in
  every bank, ``slot_beat[15:13]`` in both ports). The check starts every such
  flop at zero, so the registers and macro inputs that read them differ.
  ``zinit -all`` after ``proc`` in ``flow/synth.tcl`` keeps them as flops
  (12 more). With it, 64 registers still differed and no macro input did.
- ``opt_merge`` merges flops with the same next state after the flops are
  split into bits, for example ``cmd_entry_onehot[4]`` of each port into
  ``cmd_entry_q[2]``. The check pairs most merged flops again, but not that
  one, and the 64 points are that port's command register and entry header.
  A ``keep`` on every flop passed the check, but with 236 more flops the die
  grows to 309.744 x 154.71 um, past the die-area goal.

The 56 netlist registers without a partner are the ports' beat index and the
crossbar lanes' beat fields, which the banks never read. The flattened RTL
read drops them and the hierarchical synthesis keeps them. They reach no
output and the check counts none of them as failing.

Neither change is in the flow yet, since each reruns the whole flow. A
``keep`` on the two merged command flops alone is the next step to try.
