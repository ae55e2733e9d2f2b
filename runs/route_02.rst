==================================================
route_02: PHASE_ERR_W 18 routed, SLVT clock trees
==================================================

The PHASE_ERR_W 18 placement (place_02) taken through clock trees,
routing, fill and GDS with the back-end scripts of commit 99e09ed, on 4
threads for the trees and global route and 8 for detailed route. The clock
buffers and root gates were SLVT (BUFx12, ICGx5), set on make's command
line for this run and now the default. An earlier copy of ``flow/cts.tcl``
gave the four ts RAM clock buffers the names of their nets, which the
sign-off command's netlist reader refuses, so the four nets were renamed on
the routed database before fill; the committed script names them apart.

.. image:: route_02.png
   :width: 600

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS SS
     - hold WNS SS / FF
     - overflow or DRC
   * - clock trees (placement estimate)
     - +2.1 ps
     - not reported
     -
   * - global route, after repair
     - +1.7 ps
     - +35.4 / +13.3 ps
     - 0 overflow, 26.3% usage
   * - detailed route, extracted by the flow
     - +1.2 ps
     - +21.9 / -4.1 ps
     - 0 router violations after 42 min (25,381 after the first pass)

The SLVT tree cut the core tree's insertion at global route from 389 to
341 ps at SS. The own clock check, on the routed database with estimated
wire parasitics (no SPEF was given to it), puts every tree inside 350 ps
and 80 ps in every mode and corner: core 341.2 ps in func and 349.3 ps in
shift at SS, skew 50.8 ps.

Sign-off on this database, with the groups timing, layout and decks and
the checks size, structure and crossings (function and logic equivalence
were left out for time)::

  PASS  size, structure, placement, crossings, lvs, grid, macros, parasitics,
        electrical, corners, drc, power, ir, routing, constrained, sdc, exceptions
  FAIL  slack        49 of 57 items passed
        fail hold/func/FF: -0.004799 ns, u_fw1.entry_word[1][79]_reg/QN to u_fw1.entry_word[1][161]_reg/SI; 1 of 25375 endpoints miss
        fail hold/shift/SS: -0.08572 ns, u_apb.apb_wdata[9]_reg/QN to u_regs.access_wdata[9]_reg/D; 136 of 25316 endpoints miss
        fail output_hold/shift/SS: -0.029242 ns, u_rst_p.reset_stage1_reg/QN to scan_out[15]
  FAIL  clocks       21 of 27 items passed
        fail tree/func: clk_core, clk_ts: drives 2 registers with no tree between; clk_shift: drives 8 registers with no tree between
        fail slew/func/TT: 129.02 ps (at most 60), u_intake.u_queue0.ring[1][719]_reg/CLK; 483 of 12311 pins over
  SIGNOFF FAIL dcr_bank (not signed off): 17 passed; failed: slack, clocks

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup WNS, every mode, SS / TT / FF
     - +1.2 / +321 / +469 ps (func and capture); shift +440 ps at SS
   * - hold WNS func and capture, SS / TT / FF
     - +21.9 / +5.1 / -4.8 ps
   * - hold WNS shift, SS / TT / FF
     - -85.7 / -75.3 / -69.8 ps
   * - placed cells, utilization
     - 73,869, 59.6%
   * - die, core
     - 194.40 x 131.76 um (25,614 um2), 185.76 x 123.12 um
   * - DRC
     - 0 markers beyond stock blocks' rules (16,433 stock markers)
   * - LVS, routing
     - clean, 0 router violations, 535,307 um of wire
   * - power (workload, TT), static IR drop
     - 101.2 mW (73.5 mW in the RAMs), 2.64% (18.5 mV)
   * - clock-pin slew at TT
     - 129 ps against 60 ps, 483 of 12,311 pins

Open after this run, each in signoff/pending:

* One scan-stitch hold path at FF in func and capture (-4.8 ps), which an
  ECO on the routed database can mend.
* Shift-mode hold on the APB-to-core data paths (route_01 has the cause).
* Clock-pin slew at TT: leaf clusters of up to 50 flops give 129 ps at the
  far pins. Smaller clusters cost insertion, which has 9 ps of room at SS.
* The controllers' own synchronizer flops sit on the raw PLL and clk_shift
  ports ahead of the trees, which the clocks check counts as registers with
  no tree between.

Not run here: bench, gatesim, coverage, mutants, equivalence (logic and
RTL) and the record. The RAM paths rest on the typical-only Liberty and are
estimates.
