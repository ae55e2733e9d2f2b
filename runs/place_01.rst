=====================
place_01: first place
=====================

The first placement of the full ``dcr_bank`` at PHASE_ERR_W 24, from
``make place`` at commit aace6e5 on 8 threads.

.. image:: place_01.png
   :width: 600

Synthesis gave 80,271 cells, of which 14,740 are buffers that ABC inserts
and the floorplan stage removes, and 12,365 flops. The core is sized at 56%
from the netlist without those buffers: 187.92 x 125.28 um, against the
plan's first estimate of 166 x 111 um. The difference is the logic count,
about 53,000 logic cells against the plan's 30,000 (see the specification,
Size).

With one ``repair_timing`` on placement estimates, the global route's
parasitics showed clk_core at -91 ps on the integrator add of pipeline 1.
Placement estimates the wires of the integrator's bypass loop short, so we
added a second setup repair on the trial global route's parasitics. It
resized 11 cells and left one endpoint 2 ps short::

  u_fw0.u_ram.u_macro/wdata_in[21] (fakeregfile_128x64) 1091.47 1093.69   -2.22 (VIOLATED)
  u_regs.counter[127]_reg/D (SDFHx1_ASAP7_75t_L) 1112.95 1112.26    0.69 (MET)
  u_pipe1.integrator_c9[12]_reg/D (SDFHx1_ASAP7_75t_L) 1112.93 1104.62    8.31 (MET)

.. list-table::
   :header-rows: 1

   * - figure
     - repair on estimates
     - second repair on global route
   * - clk_core WNS / TNS
     - -91.2 / -3,079 ps
     - -2.2 / -2.2 ps
   * - clk_ts WNS
     - met
     - +170 ps
   * - global route overflow
     - 0
     - 0 (24.9% usage, 654,549 um)
   * - SLVT cells
     - 0
     - 7

Both targets of the trial netlist (WNS no worse than -59 ps on clk_core and
-80 ps on clk_ts, no overflow) are met. Not checked in this run: clock
trees, hold, routing, IR drop. The RAM paths use the macro's typical-only
Liberty with a 10% derate, so they are estimates.
