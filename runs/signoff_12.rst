============================================================
signoff_12: release 1.2's design with the mended clock trees
============================================================

``make signoff THREADS=12 SIGNOFF_ARGS=--record`` from a clean checkout of
commit ``7974774`` in an empty build folder. It carries the mended ts
reset and frequency-word crossing, the hold repair at its cause, and the
clock-tree fixes of run clock_01: the OCC clock inverters move to their
registers, trunk clock nets are sized before a split, and the tree stage
mends its clock nets on a global route. The placed database is
byte-identical to signoff_11's and clock_01's (same inputs, same thread
count).

Stages
======

- Tree stage: six slew rounds on the M5 estimate, then three on a global
  route (22, 6 and 6 nets over 50 ps); the core tree's first net was left
  at 56.2 ps as a ``BUFx24``, since a split there would load the root
  gate's wire. 180 splits and sizings in all.
- Functional hold stage, on its own global route: 4 nets split and one
  trunk buffer sized up; the first core net stayed at 59.3 ps.
- Global route: clk_core setup +0.3 ps at SS, hold +9.0 ps at FF, no
  overflow. Worst clock nets there: ``clknet_3_1_0_core_clk`` 62.3 ps,
  ``clknet_0_core_clk`` 59.3 ps, the root gate's wire 55.0 ps.
- Detailed route (38 min 33 s, 25.3 GB peak): 0 markers. In the flow's
  extraction every clock net came under 57 ps at SS (worst
  ``clknet_5_4_0_core_clk_split`` 56.8 ps, ``clknet_3_1_0_core_clk``
  54.0 ps); clk_core setup +9.8 ps at SS, hold +4.3 ps at FF.
- Functional ECO: the one net over its 56 ps threshold was split (3 of 17
  sinks), which left 2 hold misses, mended with 6 hold buffers; 7 new
  cells, 231 nets to route again. The first try stopped on a pin without
  access after 272 s; the second routed in 1,199 s to 0 markers::

    [INFO DRT-0199]   Number of violations = 1074.
    [INFO DRT-0199]   Number of violations = 77.
    [INFO DRT-0199]   Number of violations = 45.
    [INFO DRT-0195] Start 3rd guides tiles iteration.
    [INFO DRT-0199]   Number of violations = 4.
    [INFO DRT-0195] Start 5th stubborn tiles iteration.
    [INFO DRT-0199]   Number of violations = 0.

  The router switched to its guide-tile and stubborn-tile passes once
  the count fell low. In the stalled routes of signoff_10, signoff_11a
  and signoff_11 it never did, and stayed in optimization passes at 532,
  205 and 238 markers. Why it switched here and not there was not traced.
- Shift ECO: nothing missed, the database passed on. Fill, final, GDS and
  the views followed.

Sign-off verdict
================

``scripts/report_summary.py`` on the sign-off report::

  verdict: PASS
  not run: none
  checks that did not pass:
    none

  SIGNOFF PASS dcr_bank: 28 passed; not applicable: frozen, antenna,
  rebuilt, levels, faults, record

The record check wrote its 14 figures to ``runs/signoff.csv``. Clock-pin
slew at TT 40.4 ps (``u_intake.u_queue1.ring[1782]_reg/CLK``, 0 of 12,315
pins over 60 ps); port register skew at SS 15.9 ps on clk_core and
30.8 ps on clk_ts.

.. list-table::
   :header-rows: 1

   * - figure
     - signoff_11
     - signoff_12
   * - sign-off verdict
     - FAIL (clocks)
     - PASS, 28 checks
   * - clock-pin slew at TT
     - 112.5 ps, 10 pins over 60 ps
     - 40.4 ps, 0 over
   * - setup, worst, SS
     - +3.7 ps
     - +10.1 ps
   * - hold, worst, FF
     - +3.9 ps
     - +6.5 ps
   * - placed instances
     - 60,101
     - 60,317
   * - utilization
     - 59.3%
     - 59.4%
   * - wire
     - 563,003 um
     - 563,077 um
   * - router and DRC violations
     - 0 and 0
     - 0 and 0
   * - power, workload at TT
     - 96.36 mW
     - 96.64 mW
   * - static IR drop
     - 1.62%
     - 2.02%

Own checks
==========

The own-check pass of ``make signoff`` followed the verdict on the same
build, and every check passed:

- scan flush: 16 chains, 12,287 scan flops, 1,361 bits through each.
- capture sequence: 16 captures, two whole pulses at each PLL root and
  at the APB root, none cut.
- four-state reset: no unknown output after reset on ``final.odb`` and
  ``synth.v``.
- clocks, final layout with the flow's extraction, all nine mode and
  corner sessions: core skew 51.6 ps and insertion 329.4 ps (shift, SS),
  ts 42.8 ps and 249.8 ps, APB 12.3 ps and 142.0 ps; worst clock-network
  pin 52.6 / 45.6 / 46.3 ps at SS / TT / FF, 0 of 14,796 over 60 ps.
- clocks, tree stage: pass in all nine sessions (core insertion 332.6 ps,
  skew 43.6 ps, worst pin 58.4 ps at SS on the M5 estimate).
- Liberty: pass at SS, TT and FF. The fabric inputs' setup, 1.5 ps
  optimistic at SS in signoff_11, is now within 0.4 ps; the largest
  optimism left is 0.5 ps (mapper output setup, TT and FF)::

    FIGURE liberty SS fabric setup block 627.0 ps model 628.3 ps optimism 1.5 ps   (signoff_11)
    FIGURE liberty SS fabric setup block 549.4 ps model 549.5 ps optimism 0.4 ps   (signoff_12)

  The inverters that stood 45 um from the clk_core and clk_ts pins had
  put that wire on the port nets, where the block's timing sees a
  distributed load and the model's user a lumped pin. With the wire gone
  the two agree again.
- SDC views: func, shift and capture within 1 ps of the sign-off STA at
  every endpoint and path group.
- pins: 328 LEF pins (360 shapes) within 1 nm of the GDS and the pin
  order view.

With SIGNOFF PASS and every own check passing, the design of release 1.2
is signed off on this build.

.. image:: signoff_12.png
   :width: 640
