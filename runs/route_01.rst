=====================================
route_01: first routed pass, width 24
=====================================

The first pass through clock trees, routing, fill and GDS, on the
PHASE_ERR_W 24 placement (place_01), with the back-end scripts while they
were written, on 6 threads. Sign-off ran on a scratch copy of the
configuration whose files pointed at this run's database and GDS. Its RTL
is older than the width change, so the run judges the scripts, not the
frozen design.

.. image:: route_01.png
   :width: 600

.. list-table::
   :header-rows: 1

   * - stage
     - run time
     - setup WNS SS
     - hold WNS SS / FF
     - overflow or DRC
   * - clock trees
     - 4 min
     - +2.1 ps
     - +32.7 / +13.7 ps
     -
   * - global route, before repair
     -
     - -58.4 ps (44 endpoints)
     - 0 / -5.3 ps
     - 0 overflow
   * - global route, after repair
     - 5 min
     - +0.6 ps
     - +37.1 / +14.8 ps
     - 0 overflow
   * - detailed route, extracted
     - 61 min
     - +11.5 ps
     - +30.7 / +0.4 ps
     - 0 router violations (24,773 after the first pass)

Sign-off, in the order it printed (the run stopped before its verdict
line, after drc; equiv, rtl, power, ir, clocks, sdc, constrained,
exceptions and goals did not report)::

  PASS  placement    4 of 4 items passed
  FAIL  structure    5 of 6 items passed      (unread byte-position bits not yet listed)
  FAIL  crossings    2 of 4 items passed      (no crossing listed yet)
  PASS  grid, lvs, coverage, electrical, parasitics, bench, corners, routing, macros, drc
  FAIL  slack        51 of 57 items passed
        fail hold/shift/SS: -0.12092 ns, u_apb.apb_wdata[9]_reg/QN to u_regs.access_wdata[9]_reg/D; 144 of 25436 endpoints miss
        fail output_hold/shift/SS: -0.059118 ns, u_rst_p.reset_stage1_reg/QN to scan_out[15]
  FAIL  gatesim      13 of 24 items passed
        fail final/test=workload: mapper ts count 9561: expected valid 1 flow 86 count 404, got valid 1 flow 86 count 405

.. list-table::
   :header-rows: 1

   * - mode
     - setup WNS SS / TT / FF
     - hold WNS SS / TT / FF
   * - func
     - +11.5 / +297 / +450 ps
     - +30.7 / +13.8 / +3.2 ps
   * - capture
     - +11.5 / +297 / +441 ps
     - +28.5 / +13.8 / +3.2 ps
   * - shift
     - +371 / +430 / +465 ps
     - -120.9 / -97.4 / -84.4 ps

Causes and what followed:

* The tree builder first pulled each root gate to the middle of its sinks,
  and insertion was 480 ps. The controllers are now moved beside their
  clock pins and held there, and the root gates are sized up to ICGx5.
  The core tree still measured 392 ps of insertion and about 110 ps of
  skew at SS, because the RAM clock pins load shared leaves. route_02
  builds the tree from SLVT buffers and gates.
* Shift mode puts every tree on clk_shift, so the APB-to-core data paths,
  bounded as crossings in the functional modes, get a same-clock hold check
  that the flow never repairs. Open.
* Every bench run fails on the final netlist from every start while all
  pass on the synthesized netlist. The cause is not found. Open.
* structure and crossings failed for want of configuration entries, which
  are now in the sign-off configuration (both pass on the placed netlist).
