=======================================================
views_05: input setup checks counted from the clock pin
=======================================================

After views_04, the input setup checks of the Liberty views stood at the
limit of ``check-liberty``: ``ts_sync`` 1.0 ps and the fabric inputs
0.9 ps optimistic at SS. This run traced ``ts_sync`` on both sides and
wrote the views again, with the corrected ``flow/views.tcl`` of the
commit that adds this record, from signoff_08's final database and SPEF
in a folder of its own, one corner a session at one thread each. No stage
up to the final database was run, and the block's own timing tables were
reused from views_04.

Cause
=====

``ts_sync`` fall, setup at SS, with the model's slack moved onto the
block's reference:

.. list-table::
   :header-rows: 1

   * - term
     - model
     - block
     - model against block
   * - data driver
     - 2.846 ps into the lumped 1.476 fF pin
     - 3.003 ps into the routed net
     - 0.157 ps early (optimistic)
   * - port to the flop's D pin
     - 86.613 ps from an ideal ramp
     - 86.350 ps
     - 0.263 ps late (pessimistic)
   * - capture clock
     - 8.502 ps driver into the lumped 4.13 fF pin, 174.533 ps latency
       from an ideal ramp
     - 8.334 ps driver, 173.638 ps latency
     - 1.063 ps late (optimistic)
   * - setup time
     - 11.843 ps
     - 11.843 ps
     - 0
   * - slack
     - 810.344 ps
     - 809.389 ps
     - +0.955 ps (optimistic)

The clock side is the same double count that the clock-to-output tables
had (run views_04): the latency from an ideal ramp holds the clock port's
wire (0.625 ps) and the slower edge that it gives at the first gate
(0.27 ps), while the chip's driver already loads that wire in the pin's
capacitance. The rest (0.17 ps) is the lumped driver.

Fix
===

The views session takes the capture latency of each input's worst setup
path, for each edge, with the constraints' drivers in place and counted
from the clock port's driver output, and again from the ideal ramp. Each
setup check in the max and min files is moved by the difference: 368
checks a file, by up to 0.65 ps at ``clk_ts``, 0.49 ps at ``clk_core``
and 0.19 ps at ``pclk``. The session stops if a check that it timed is
missing from the written model, or was timed with the drivers in place
only.

A correction of the data side, counted from the data port's load, was
tried and rejected. A data port has a single load, often at the far end
of its wire, so the arrival there no longer shows the driver's output,
and fabric setup went to 1.2 ps optimistic at SS (``fab1_stamp[11]``).

Result
======

``make check-liberty`` at SS, TT and FF: **PASS**.
``make check-liberty-fails`` still rejects the SS max file read for hold
(59 port checks, mapper hold 14.2 ps optimistic) and the FF files
against the SS block (454 port checks).

Largest difference, model against block, positive when optimistic (ps):

.. list-table::
   :header-rows: 1

   * - corner
     - fabric setup
     - ``ts_sync`` setup
     - APB input setup
   * - SS
     - +0.9 to +0.4
     - +1.0 to +0.3
     - -0.3 to -0.5
   * - TT
     - +0.6 to -0.3
     - +0.6 to 0.0
     - -0.4 to -0.5
   * - FF
     - +0.4 to -0.4
     - +0.4 to -0.2
     - -0.3 to -0.5

The input hold checks (0.0 ps in every group), mapper setup (+0.4 /
+0.5 / +0.5 ps), mapper hold (+0.4 / +0.1 / -0.1 ps) and the APB outputs
(+0.2 ps setup, at most 0.0 ps hold) are those of views_04.

Weaknesses
==========

* What remains at input setup, up to 0.4 ps at SS, is the lumped pin,
  and the min file carries the max pin capacitance.
* The move uses the block's worst setup path of each port and edge, while
  ``write_timing_model`` takes the largest check over every endpoint. The
  clock term varies little between endpoints, since the slews converge
  after the first gate, but it is not taken per endpoint.
* These views come from a layout that is not released. No clean build
  has carried them yet.
