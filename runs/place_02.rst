===============================
place_02: PHASE_ERR_W 18 placed
===============================

The placement after setting PHASE_ERR_W to 18, from ``make place`` with
the RTL of commit d057487 on 8 threads.

.. image:: place_02.png
   :width: 600

Synthesis gave 78,746 cells with 14,743 ABC buffers and 12,311 flops, so
64,003 cells remain once the floorplan stage removes the buffers, against
65,531 at width 24. The core shrinks to 185.76 x 123.12 um at 56%.

The worst clk_core path moved from the frequency-word RAM's data pins to
the cycle-9 record chain of pipeline 1::

  u_pipe1.record[5][115]_reg/D (SDFHx1_ASAP7_75t_L) 1118.48 1126.59   -8.12 (VIOLATED)
  u_regs.counter[95]_reg/D (SDFHx1_ASAP7_75t_L) 1113.18 1111.90    1.28 (MET)
  u_pipe0.elapsed_update_c4[9]_reg/D (SDFHx1_ASAP7_75t_L) 1104.59 1097.05    7.54 (MET)

.. list-table::
   :header-rows: 1

   * - figure
     - place_01 (width 24)
     - place_02 (width 18)
   * - placed instances
     - 69,503
     - 68,082
   * - core
     - 187.92 x 125.28 um
     - 185.76 x 123.12 um
   * - clk_core WNS / TNS
     - -2.2 / -2.2 ps
     - -8.1 / -8.1 ps
   * - clk_ts WNS
     - +170 ps
     - met
   * - global route overflow
     - 0
     - 0 (25.5% usage, 649,613 um)

Both stay inside the trial-netlist targets. The narrower width saves 1,421
instances, about 2%, so the size requirement is still missed by about 42%.
Not checked in this run: clock trees, hold, routing, IR drop.
