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
