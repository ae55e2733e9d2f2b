=====================================================================
signoff_05: SIGNOFF PASS from a clean checkout
=====================================================================

``make signoff THREADS=12 SIGNOFF_ARGS=--record`` in a clean clone of
commit ``a98e403`` (RTL of ``d057487``), started once and left to finish,
with no stage kept by ``-o``, no edit while it ran and no stage run by
hand. Every stage from synthesis to GDS and views was built in it, and the
own checks ran after the sign-off command. The clone had the lock folder
beside it, so the lock was compared. The run took 2 h 57 min, of which
detailed routing took 52 min (27.2 GB peak) and the sign-off command
23 min. It ran beside the check-faults run faults_01 and,
at three threads in a 14 GB memory group, the router trials of eco_02.

The flow is the one of signoff_03 with the stale pending row removed.
Every stage gave the same result: the global route and tree logs match
line for line, the routed database is byte-identical to signoff_03's, and
the sign-off figures written to ``runs/signoff.csv`` did not change.
``eco_func`` and ``eco_shift`` found no miss and no clock net over 56 ps::

  eco_func before: 0 hold and 0 setup misses over both scenes
  eco_shift before: 0 hold and 0 setup misses over both scenes

so the final layout is the detailed route as the router left it.

.. image:: signoff_05.png
   :width: 600

Verdict
=======

::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  slack        57 of 57 items passed, 652 s
  PASS  clocks       27 of 27 items passed, 1352 s
  SIGNOFF PASS dcr_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The six checks that were not applicable: the configuration freezes nothing
and lists no rebuilt view, the kit has no antenna rules, no macro is a
hardened block, no fault is listed for this run, and the record check
wrote its 14 figures instead of comparing them (``--record``).
``signoff/pending`` is empty.

Slack per mode and corner
=========================

Worst slack; no path misses, so every total negative slack is 0.

.. list-table::
   :header-rows: 1

   * - mode
     - setup SS / TT / FF (ns)
     - hold SS / TT / FF (ns)
     - output hold SS / TT / FF (ns)
   * - func
     - +0.0011 / +0.3231 / +0.4909
     - +0.0357 / +0.0202 / +0.0093
     - +0.0959 / +0.0642 / +0.0460
   * - shift
     - +0.4514 / +0.4828 / +0.5004
     - +0.0203 / +0.0167 / +0.0093
     - +0.1042 / +0.0702 / +0.0421
   * - capture
     - +0.0011 / +0.3231 / +0.4909
     - +0.0357 / +0.0201 / +0.0093
     - +0.0959 / +0.0642 / +0.0460

Recovery is met by 1.145 ns or more, and output setup by 0.611 ns in func
and capture. Pulse width passes everywhere (worst +0.505 ns at SS, func
and capture, and +0.545 ns at SS in shift, at the core controller's
``occ_pulse_state`` flops). The sign-off report has no clock-gating class.

Clocks
======

Clock-pin slew, as the sign-off command reads it at TT, is 38.1 ps at
``u_regs.nominal[35]_reg/CLK`` in every mode, with none of 12,311 pins over
60 ps. The own check reads every pin of the clock networks (13,816 pins,
from the ports through the controllers, buffers and gates to the register
and RAM clock pins) in every mode and corner on the final layout's
extracted parasitics. The worst is 51.3 ps at SS, 38.8 ps at TT and 37.0
ps at FF. Insertion runs from the clock port through the controller to
the latest sink, with the 5% late derate.

.. list-table::
   :header-rows: 1

   * - domain
     - mode
     - skew SS / TT / FF (ps)
     - insertion SS / TT / FF (ps)
     - worst clock-pin slew SS / TT / FF (ps)
   * - core (clk_core)
     - func
     - 30.8 / 26.9 / 25.4
     - 311.4 / 238.3 / 199.0
     - 51.3 / 38.1 / 37.0
   * - core (clk_core)
     - shift
     - 30.8 / 26.9 / 25.4
     - 315.4 / 241.0 / 200.9
     - 51.3 / 38.1 / 37.0
   * - core (clk_core)
     - capture
     - 30.8 / 26.9 / 25.4
     - 311.4 / 238.3 / 199.0
     - 51.3 / 38.1 / 37.0
   * - ts (clk_ts)
     - func
     - 22.8 / 18.5 / 16.0
     - 238.6 / 181.1 / 149.8
     - 46.9 / 38.8 / 36.8
   * - ts (clk_ts)
     - shift
     - 22.8 / 18.5 / 16.0
     - 242.5 / 183.6 / 151.5
     - 46.9 / 38.8 / 36.8
   * - ts (clk_ts)
     - capture
     - 22.8 / 18.5 / 16.0
     - 238.6 / 181.1 / 149.8
     - 46.9 / 38.8 / 36.8
   * - APB (pclk)
     - func
     - 3.0 / 3.0 / 3.2
     - 126.0 / 95.4 / 78.6
     - 24.0 / 19.0 / 17.1
   * - APB (pclk)
     - shift
     - 3.0 / 3.0 / 3.2
     - 136.0 / 101.4 / 82.0
     - 30.1 / 20.0 / 17.1
   * - APB (pclk)
     - capture
     - 3.0 / 3.0 / 3.2
     - 136.0 / 101.4 / 82.0
     - 30.1 / 20.0 / 17.1

Port register skew at SS in func is 4.7 ps for clk_core (limit 58.8 ps),
3.9 ps for clk_ts (limit 80.4 ps) and 1.4 ps for pclk.

Worst paths
===========

Setup, func SS, +1.1 ps: ``u_pipe1.activate[2][0]_reg`` to
``u_pipe1.integrator_c9[14]_reg``, a 24-stage path in pipeline 1's
integrator, launched 290.5 ps and captured 252.2 ps late, so the clock
takes 38 ps from it, less 17.4 ps of reconvergence credit.

Hold, func and shift FF, +9.3 ps: ``u_regs.counter[222]_reg`` to
``u_regs.counter[127]_reg``, a register-to-register path in the core
domain. The worst shift hold at SS is +20.3 ps, from ``scan_in[0]`` to
``u_intake.lane1_stamp[6]_reg``, and the worst capture hold at TT is
+20.1 ps, from ``pwdata[27]`` to ``u_apb.apb_wdata[27]_reg``.

Before and after
================

signoff_02 was the last run on the old trees (leaves of up to 52 sinks,
sized on an M5 wire estimate, and a post-route split followed by a
whole-block reroute).

.. list-table::
   :header-rows: 1

   * - figure
     - signoff_02
     - signoff_05
   * - verdict
     - FAIL, clock-pin slew at TT
     - PASS
   * - clock-pin slew at TT (limit 60 ps)
     - 68.7 ps, 11 pins over
     - 38.1 ps, 0 over
   * - setup, worst, SS
     - met
     - +1.1 ps
   * - hold, func, FF
     - +3.7 ps
     - +9.3 ps
   * - hold, shift, FF
     - +0.6 ps
     - +9.3 ps
   * - placed cells, utilization
     - 74,945, 59.9%
     - 75,058, 60.2%
   * - wire length, vias
     - 
     - 528,394 um, 864,218
   * - router violations, DRC, LVS
     - 0, pass, pass
     - 0, pass, pass
   * - power (workload, TT)
     - 101.1 mW
     - 103.2 mW
   * - static IR drop
     - 2.64%
     - 2.64% VSS, 2.34% VDD
   * - coverage, lines and branches
     - 100%, 99.1%
     - 100%, 99.1%
   * - mutants, all and control
     - 27 of 30, 20 of 20
     - 29 of 30, 20 of 20
   * - gate-level runs
     - 24 of 24
     - 24 of 24

Own checks
==========

``make own-checks`` ran after the sign-off command, on the final database
and its extracted SPEF, and every check passed::

  PASS 16 chains, 12283 scan flops, 1361 bits flushed through each
  PASS 16 captures: two whole pulses at each PLL root, two at the APB root, none cut
  PASS no unknown output after reset on final.odb and synth.v
  PASS every tree in every mode and corner within the skew, insertion and clock-pin slew limits
  PASS liberty: every budgeted port of dcr_bank_SS.lib within 5 ps of the block at SS

* The capture sequence put C1 on each eighth of both PLL periods. The
  first core pulse came 8.55 to 9.61 ns after C1 and the first ts pulse
  19.88 to 21.37 ns after it. The run is zero-delay, because the cell
  models carry no specify blocks. The timing side of the switches rests
  on the sign-off command's pulse-width check above.
* The reset bench saw no unknown output in 1,321 ts and 210 pclk samples
  on the final netlist, with ``test_mode`` and ``scan_en`` at 0, and the
  same on the synthesized netlist.

Views
=====

``make views`` built every hand-off view from the final database: the
database, GDS, netlist, SPEF and LEF abstract, the SDC of each mode, the
Liberty model at SS, TT and FF (one session a corner) and the pin order
file. The Liberty check compares the SS model with the block's own port
timing at SS, without derates:

.. code-block:: text

   group    check ports   block ps   model ps  offset ps   optimism    largest  at
   fabric   setup   138      657.2      658.0       25.5        0.0       +0.9  fab1_stamp[11]
   fabric   hold    138     -143.1     -142.9       24.1        0.0       +0.7  fab1_bytepos[8]
   ts_sync  setup     1      772.6      773.4       25.4        0.0       +0.8  ts_sync
   ts_sync  hold      1      -67.6      -67.4       23.9        0.0       +0.2  ts_sync
   apb_in   setup    45     5667.6     5666.4       -2.8        0.0       -2.8  pwdata[27]
   apb_in   hold     45      -54.7      -51.4       -2.8        0.0       +3.3  pwdata[27]
   mapper   setup    25      442.8      443.5       25.4        0.0       +3.2  map_flow[2]
   mapper   hold     25      268.5      283.2       23.9       15.5       -3.0  map_flow[2]
   apb_out  setup    34     4885.7     4887.0       -2.8        0.0       +3.4  prdata[18]
   apb_out  hold     34      217.8      228.9       -2.8       13.4       -3.3  prdata[18]
   PASS liberty: every budgeted port of dcr_bank_SS.lib within 5 ps of the block at SS

The largest difference is 3.4 ps. At output hold the model is optimistic
by 15.5 ps at the mapper and 13.4 ps at the APB outputs, because it keeps
only the late clock-to-output arrival. The negative input hold slacks
come from the reference registers that OpenROAD finds for the port
budgets with ``test_mode`` held (integration notes, *Hand-off views*),
and both sides share them. The check on the FF model
(``make check-liberty-fails``) was not run here.

Not run in this run
===================

* ``make check-faults`` is not part of ``make signoff``. It ran on
  signoff_03's build, whose final database is the same (run faults_01).
* The incremental route of an ECO patch was not exercised, because
  nothing missed and the ECO stage passed the database on unchanged.
