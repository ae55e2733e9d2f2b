=====================================================================
signoff_11: the mended RTL with the clock mends on the global routes
=====================================================================

The build of signoff_11a and signoff_11b in the same clone, continued from
the functional hold stage at commit ``f1e197f`` and from the functional
ECO at ``a5848e3`` and ``fccc67e`` (the clone was brought to each commit
with ``git pull`` before the first stage that reads a changed file ran;
``make signoff THREADS=12 SIGNOFF_ARGS=--record`` then rebuilt every stage
from there). The stages before the functional hold stage are those of
signoff_11a: none of them reads a file that changed after ``8975886``. A
clean checkout of the final commit builds the same files, since every
stage is deterministic at a fixed thread count, but that has not been run.

Stages
======

- Functional hold stage: on its own global route, 17 clock nets stood
  over 50 ps at SS (``clknet_3_6_0_core_clk`` 63.8 ps, the frequency-word
  entry gates ``u_fw1.g_entry[11]`` and ``[0]`` at 60.0 and 59.5 ps). It
  split the 7 leaves among them and sized the 10 trunk buffers up from
  ``BUFx12`` to ``BUFx16f``.
- Global route: clk_core setup -3.0 ps at SS (TNS -4.4 ps), hold met
  (+9.0 ps at FF), no overflow. Three other clock nets now stood over
  50 ps (``clknet_5_4_0_core_clk_split`` 66.0 ps,
  ``clknet_5_22_0_core_clk`` 58.8 ps, ``u_fw1.g_entry[6]``'s gate 58.4 ps):
  the larger buffers load the nets above them, so one round of mends on
  one global route does not settle the trees.
- Detailed route (42 min 40 s): 0 markers, 563,002 um of wire; clk_core
  setup +3.7 ps at SS, hold +5.2 ps at FF, no miss in either scene.
  Three clock nets over the ECO's 56 ps threshold: 62.2, 57.6 and 56.8 ps.
- Functional ECO: the three trunk buffers sized up to ``BUFx16f``, after
  which the stage's parasitics gave 53.9, 49.9 and 52.0 ps and no timing
  miss; 3 resized cells, 48 neighbours, 111 nets to route again. The first
  routing try stopped on a pin without access
  (``u_intake.u_queue1.ring[485]_reg/SE``) after 407 s; the second kept
  238 markers from its fifth pass to its 64th, 55 of them within 5 um of
  a resized cell and the rest over the whole die (98 shorts on M2 to M6,
  106 end-of-line keep-outs, 18 metal spacing, 12 end-of-line spacing, 4
  cut). The whole-block route followed.

- The whole-block route that followed took 2,424 s and kept the same 238
  markers from its fifth pass on, so the ECO was not applied and the
  three clock nets stand as detailed routing left them. The shift ECO,
  fill, final, GDS and view stages followed.

Sign-off verdict
================

``scripts/report_summary.py`` on the sign-off report::

  SIGNOFF FAIL dcr_bank (not signed off): 27 passed; failed: clocks;
  not applicable: frozen, antenna, rebuilt, levels, faults, record

  clocks: fail
    slew/func/TT: 112.53 ps (at most 60), u_occ_core.u_mux.occ_grant_reg/CLK; 10 of 12315 pins over
    slew/shift/TT and slew/capture/TT: the same

Every other check passed, among them lock, design, bench (18 of 18),
mutants, coverage, equivalence, crossings, slack (57 of 57), electrical
(19 of 19: the three routed trunk nets are inside the constraints'
60 ps clock-path limit in the sign-off extraction at every corner), DRC,
LVS, IR drop, power and gate-level simulation (24 of 24). The record
check had nothing to compare after the failure, so ``runs/signoff.csv``
keeps release 1.1's figures.

Slack, worst per class: setup +3.7 ps (func and capture, SS), hold
+3.9 ps (func, FF) and +5.7 ps (shift, FF). Figures: 60,101 placed
instances, 12,315 registers, die 187.92 x 127.44 um (23,948.5 um2),
59.3% utilization, 563,003 um of wire, 0 router and 0 DRC violations,
96.36 mW, static IR drop 1.62%.

The failing pins are the OCC controllers' clk_shift registers
(``u_occ_core.u_mux.occ_grant_reg``, ``occ_shift_on_reg`` and their
``u_occ_ts`` twins) and the cell that drives them: their clock nets
(``_013760_`` to ``_013762_``, three and four sinks) are driven by logic
cells, not by a tree buffer or gate, and reached 115 to 163 ps at SS in
the flow's extraction, in signoff_11a as here. Release 1.1 met the limit
(41.1 ps at TT); the cause of the change is not yet found.

Own checks
==========

``make own-checks THREADS=3`` ran on the same build beside the sign-off
command (the own-check pass of ``make signoff`` was stopped after the
verdict, since it repeats the same targets):

- pass: scan flush (16 chains, 12,287 scan flops), capture sequence,
  four-state reset, SDC views (func, shift, capture at SS), pins (328 LEF
  pins).
- fail: clocks, on the final layout and at the tree stage, in all nine
  mode and corner sessions. On the final layout at SS: the OCC registers
  above (163.0 ps), the core tree's insertion 362.4 ps against 350 ps,
  and a core clock pin at 62.5 ps, under the trunk nets that the ECO
  did not mend.
- fail: liberty, 163, 138 and 123 port checks at SS, TT and FF optimistic
  by more than 1 ps or off by more than 5 ps, up to 1.5 ps of optimism at
  the fabric inputs' setup at SS.

Release 1.2 therefore does not close in this run.

.. image:: signoff_11.png
   :width: 640
