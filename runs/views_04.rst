==========================================================
views_04: clock-to-output tables counted from the clock pin
==========================================================

The own ``check-liberty`` of signoff_08 failed at SS on every mapper
output's hold, with the min file 1.0 to 1.1 ps optimistic against the
1 ps limit. This run traced one of those ports on both sides and wrote
the Liberty views again, with the corrected ``flow/views.tcl`` of the
commit that adds this record, from signoff_08's final database and SPEF
in a folder of its own at three threads. No stage up to the final
database was run, and the block's own timing tables were reused from
signoff_08's check, since they do not depend on the views.

Cause
=====

``map_count[15]``, hold at SS, clock rise. The check compares the port
arrivals of the block and of the model read as a chip reads it:

.. list-table::
   :header-rows: 1

   * - term
     - model
     - block
     - difference
   * - budget driver (``BUFx4_ASAP7_75t_R``) to the clock pin
     - 8.502 ps into the lumped 4.130 fF pin
     - 8.334 ps into the routed net (3.737 fF at min)
     - +0.168 ps
   * - clock pin to ``map_count[15]``
     - 302.170 ps (table at 10.4745 fF)
     - 301.275 ps
     - +0.895 ps
   * - port arrival
     - 310.671 ps
     - 309.609 ps
     - +1.06 ps

The tables were moved onto arrivals that the views session took with the
drivers removed and the driver's slew at the port. Those arrivals hold
the clock port's wire (0.625 ps) and the slower edge that it gives at
the first clock gate (26.22 against 24.36 ps, 0.25 ps later), while the
chip's driver already loads that wire in the pin's capacitance. The
wire was counted twice. The smaller term is the lumped pin, 0.65 ps
faster than the routed net, less the min file's use of the max pin
capacitance (about 0.8 ps).

Fix
===

The views session now takes the no-load and 10 fF output arrivals with
the constraints' drivers still on the inputs, and counts each from the
related clock port's arrival at its earliest load, which is the driver's
output (``clk_ts`` 8.09 / 8.93 ps min / max at SS). The related pin and
clock edge are read from each arc, and the session stops if an arc's
clock port has no arrival. The drivers are then removed for
``write_timing_model`` as before.

Result
======

``make check-liberty`` on the new views, at SS, TT and FF: **PASS**.
``make check-liberty-fails`` still rejects the SS max file read for hold
(59 port checks, mapper hold 14.2 ps and APB output hold 13.6 ps
optimistic) and the FF files against the SS block (449 port checks).

Largest difference per group, model against block, positive when
optimistic (ps):

.. list-table::
   :header-rows: 1

   * - corner
     - mapper setup
     - mapper hold
     - APB output setup
     - APB output hold
   * - SS
     - -0.3 to +0.4
     - **+1.1** to +0.4
     - 0.0 to +0.2
     - +0.2 to 0.0
   * - TT
     - -0.3 to +0.5
     - +0.7 to +0.1
     - 0.0 to +0.2
     - +0.1 to -0.1
   * - FF
     - -0.2 to +0.5
     - +0.5 to -0.1
     - 0.0 to +0.2
     - +0.1 to -0.1

The input groups are unchanged: fabric setup +0.9 ps and ``ts_sync``
setup +1.0 ps at SS, the latter at the limit.

Weaknesses
==========

* Output setup is now optimistic by up to 0.5 ps where it was
  pessimistic by 0.3 ps. That is the lumped pin's own error at the budget
  driver, which the double count hid, and a weaker driver or a longer
  port wire at the chip makes it larger.
* The min file carries the max pin capacitance. OpenSTA reads a plain
  ``capacitance`` from the last file read for both analyses, so a min
  value there moved the setup paths too, and capacitance ranges were not
  tried.
* ``ts_sync`` input setup stays at 1.0 ps of optimism at SS. Run
  views_05 traces it to the same double count on the capture clock.
* These views come from a layout that is not released. No clean build
  has carried them yet.
