=====================================================
views_02: functional SDC view with the trees clocked
=====================================================

The functional SDC view of release 1.0 was written as OpenROAD read
``sdc/dcr_bank_func.sdc``, with ``test_mode`` held at 0. OpenSTA then
clocks only the registers fed straight from the clock ports, because it
passes no rising edge through a clock gate whose enable is held at 1, so
``at_mean_arrival`` took the clock switches' grant synchronizers as the
reference of the fabric and mapper budgets, and found no register at all
for pclk. From this commit on ``flow/views.tcl`` writes the view from a
copy of the file in which the clock switches and the APB mux are held on
their functional legs in place of ``test_mode``, as the Liberty sessions
already did. The copy is made by replacing the one line that holds
``test_mode``, and the session stops if that line is not found.

``make views`` target ``dcr_bank_func.sdc`` ran on signoff_05's final
database and SPEF, in a scratch build folder (about 1.5 minutes at three
threads). The reference pins of the budgets, over 570 port delays:

.. list-table::
   :header-rows: 1

   * - budget
     - release 1.0 view
     - this view
   * - fabric and ``ts_sync`` (clk_core), 356
     - ``u_occ_core.u_mux.occ_grant_sync.sync_stage2_reg/CLK``
     - ``u_pipe0.integrator_c9[10]_reg/CLK``
   * - mapper (clk_ts), 52
     - ``u_occ_ts.u_mux.occ_grant_sync.sync_stage2_reg/CLK``
     - ``u_time_ts.epoch_ts[3]_reg/CLK``
   * - APB (pclk), 162
     - none, the ideal edge
     - ``u_apb.apb_wdata[15]_reg/CLK``

Each view was then read alone on the final database and SPEF in
OpenROAD, and the hold path of three ports reported. The release 1.0 view
gives no path at all (``No paths found.`` for ``fab0_stamp[0]``,
``pwdata[0]`` and ``map_flow[0]``), because the registers behind the
gates carry no clock under it. The new view times them:

::

  Startpoint: fab0_stamp[0] (input port clocked by clk_core)
   2.2  250.9 ^ u_pipe0.integrator_c9[10]_reg/CLK (SDFHx1_ASAP7_75t_L)
   0.0  250.9 ^ input external delay
         76.7   slack (MET)
  Startpoint: pwdata[0] (input port clocked by pclk)
   0.0  105.2 v input external delay
         73.2   slack (MET)
  Endpoint: map_flow[0] (output port clocked by clk_ts)
   0.0  199.4   output external delay
         97.4   slack (MET)

In the view ``test_mode`` is free. The paths that it starts (the clock
switches' and pulse gates' enables, the reset synchronizers' clear) are
held in functional mode, so leaving it free can only add checks.
The sign-off command does not read the view, and no sign-off figure
changes. The Liberty models and their check were not rebuilt, since
their sessions already free ``test_mode``.
