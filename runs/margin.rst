Sign-off margin correlation
===========================

On the release 1.0 database the ECO stages read setup 14 ps better at SS than
the ``signoff`` run did on the same layout: +15.74 ps in the slew-split stage
against +1.7 ps at sign-off. The two timers run the same OpenSTA, the same
SDC and the same extraction, so the paths were compared net by net and arc by
arc on the worst endpoint.

Parasitics
----------

The flow's extraction and the sign-off extraction (``parasitics/SS.spef`` of the
release run) were compared line by line. Apart from the date, the hierarchy
divider (``/`` against ``|``) and the escaping of names that follows from it,
the two files are equal: every net has the same total capacitance, the same
resistors and the same coupling capacitors. Sign-off sets the via resistances
of the cut layers before it extracts, and a flow extraction with the same
figures set on the technology gave a byte-equal SPEF to one without them, so
the rules file does not read them. The corner's RC, the derates (5% on cells
and nets, 10% on the macros) and the SRAM arcs are therefore the same on both
sides.

Worst path
----------

Both timers report the same worst endpoint, ``pb_req_addr[10]`` to
``u_port_b/head_line[3]$_SDFF_PN0_/D``, with the same cells and arc delays from
the input port to the register. The difference is entirely in the launch
reference of the input delay.

.. list-table::
   :header-rows: 1

   * - Point
     - Flow (ECO session)
     - Sign-off
   * - Input delay counts from
     - ``u_rsp_xbar/station[4].word[18]$_DFF_P_/CLK``
     - ``u_port_b/g_entry[1].g_beat[1].mask[2]$_DFF_P_/CLK``
   * - Clock arrival at that pin
     - 351.0 ps
     - 365.1 ps
   * - Data arrival at the endpoint
     - 1,420.8 ps
     - 1,434.9 ps
   * - Slack
     - +15.74 ps
     - +1.7 ps

The SDC's ``at_mean_arrival`` gives every port budget a ``-reference_pin``, a
register whose clock arrival is nearest the mean. That register is chosen when
the SDC is read. Sign-off reads the SPEF first and the SDC after it. The ECO
stages read the SDC first, before their parasitics, so the register was chosen
on a clock without wires and lay 14 ps before sign-off's once the extraction
was loaded.

Fix
---

``flow/eco_session.tcl`` now reads the parasitics first and the SDC after them
in every ECO stage, and ``flow/eco_droute.tcl`` does the same for its report.
On the release 1.0 database that order gives:

.. list-table::
   :header-rows: 1

   * - Session
     - Setup SS (ps)
     - Hold SS (ps)
     - Hold FF (ps)
   * - SDC before SPEF (release 1.0 flow)
     - +15.74
     - +7.49
     - +3.58
   * - SDC after SPEF
     - +1.40
     - +7.49
     - +3.83
   * - ``signoff`` run
     - +1.7
     - +7.5
     - +3.8

The remaining 0.3 ps of setup is within the rounding of the sign-off report
and the RVT views that sign-off loads besides the LVT and SLVT ones. It was not
traced further. The ECO margins are derived from this agreement in
doc/plan.rst (Timing budgets).

ECO chain with the fix
----------------------

The ECO stages of this flow (SDC after the parasitics, ``eco_setup_margin``
12 ps, ``eco_hold_margin`` 8 ps at the time) ran on a copy of the release 1.0
routed database, stage scripts run by hand on 6 threads. Figures are the
stages' own reports, which now agree with sign-off's timing.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup SS (ps)
     - Hold SS (ps)
     - Hold FF (ps)
     - Notes
   * - routed, extracted
     - -32.56
     - +9.34
     - -12.78
     -
   * - threshold swaps
     - +16.40
     - +9.34
     - -12.79
     - 570 cells swapped in one round
   * - routing ECO, before its route
     - +1.79
     - +11.72
     - +8.02
     - 60 port buffers, 457 cells added or resized
   * - routing ECO, routed
     - -25.71
     - +7.15
     - +4.27
     - two DRT-1231 stops, third attempt routed
   * - last threshold swaps
     - +14.30
     - +7.15
     - +4.27
     - 99 cells swapped
   * - slew splits, routed
     - +14.01
     - +7.21
     - -1.39
     - 17 nets split, two DRT-1231 stops, third attempt routed

The detailed route of the changed nets cost 3.8 ps of hold at FF, against
1.3 ps in release 1.0, where the first retry sufficed. The slew splits' route
cost another 5.7 ps on a shift path (``u_rsp_xbar/station[6].word[46]`` QN to
``station[7].word[42]`` SI). Which of the nets routed again moved it was not
traced. No hold repair follows the slew splits, so
the hold margin was raised to 10 ps; the loss of a route with retries is not
bounded by it, and it stays a listed weakness.
