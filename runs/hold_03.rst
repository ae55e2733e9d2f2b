=========================================================
hold_03: hold repair at its cause, trials to global route
=========================================================

Release 1.2's flow changes, run from signoff_08's saved tree
(``cts_tree.odb`` of commit ``4edc4f2``) through both repairs at global
route, against signoff_08's own stages. Each trial ran in a folder of its
own, from a frozen copy of the working tree, with ``make THREADS=1`` and
``-o`` on every stage up to the tree, so that nothing upstream was built
again. Detailed routing, the ECO and the final layout were not run.

The flow changes, all in the trials:

* The scan chains are ordered on the tree by falling clock arrival at FF
  within each leaf net, and the nets along a chain by a cost of late
  capture clock plus 0.02 ps per um of wire (``flow/scan_order.tcl``).
* Each hold repair call is offered one cell alone (``repair_hold_with``).
  The shift view is repaired first, with ``HB4xp67`` down to ``HB1xp67``,
  then the functional view in a stage of its own (``hold.odb``) with
  ``HB1xp67`` and then ``BUFx2``. Global route repairs the functional view
  with the same cells, and a new stage (``global_route_shift.odb``) the
  shift view with the hold cells, on the global routes.
* Every repair has its own margin, taken from run hold_02.

Trials
======

Both trials share the tree stage (scan order, slew and setup repair) and
differ in their margins:

.. list-table::
   :header-rows: 1

   * - trial
     - margins, shift tree / functional tree / global route functional /
       global route shift
     - from hold_02
   * - hold_03a
     - 11 / 18 / 13 / 13 ps, every endpoint alike
     - 99.9% shift of the endpoints under 40 ps, largest class
   * - hold_03b
     - 8 / 9 / 9 / 7 ps at the flops, 8 / 13 / 11 / 11 ps at the RAMs
     - 99.9% shift of the endpoints under 25 ps, the flops' classes and
       the RAM inputs apart

In hold_03b the RAM inputs get their larger margin through the RAMs' clock
pins: while a repair runs, their hold uncertainty is raised by the
difference over the constraints' 10 ps, and set back after it.

Two single changes were tried before, from the same tree and at one
thread: the per-call cells and stage order alone, at 15 ps everywhere
and with release 1.1's scan order, and the scan order alone with release
1.1's repair.

Hold buffers
============

.. list-table::
   :header-rows: 1

   * - stage
     - signoff_08
     - cells and order alone, 15 ps
     - scan order alone
     - hold_03a
     - hold_03b
   * - functional, tree stage (``cts``)
     - 4,519
     - \-
     - 4,373
     - \-
     - \-
   * - shift, tree stage (``test_hold``)
     - 1,927
     - 4,017
     - 1,826
     - 2,060
     - 1,617
   * - functional, own stage (``hold``)
     - \-
     - 663
     - \-
     - 5,964
     - 802
   * - functional, global route
     - 140
     - 167
     - 136
     - 10
     - 68
   * - shift, global route
     - \-
     - 7
     - \-
     - 4
     - 3
   * - total at global route
     - 6,586
     - 4,854
     - 6,335
     - 8,038
     - **2,490**

hold_03b by cell type at global route: 1,949 ``HB1xp67``, 174
``HB2xp67``, 94 ``HB3xp67``, 269 ``HB4xp67`` and 4 ``BUFx2``, the last
being hold cells that the setup repair at global route sized up. By the
endpoints that they serve (``make hold-census HOLD_CENSUS_LAST=
global_route_shift``), through buffers and logic:

.. list-table::
   :header-rows: 1

   * - class
     - signoff_08 (final layout)
     - hold_03b (global route)
   * - scan input
     - 3,669
     - 1,055
   * - data input
     - 1,470
     - 812
   * - synchronizer first stage
     - 306
     - 99
   * - RAM input
     - 745
     - 359
   * - output port
     - 5
     - 2
   * - mixed
     - 395
     - 163

Every repair's own report lists no endpoint missing hold after it, in
either trial, so no miss was left for want of setup room. The functional
stage of hold_03b left five ``u_apb.apb_wdata`` inputs between 7.1 and
8.6 ps, under its 9 ps margin, with 5,581 ps of setup room, and global
route took them above 9 ps.

Timing and size
===============

Worst slack per stage, setup at SS and hold at FF, in ps:

.. list-table::
   :header-rows: 1

   * - point
     - signoff_08
     - hold_03a
     - hold_03b
   * - tree stage, functional setup clk_core, after the repairs
     - +1.2
     - -6.3
     - -6.3
   * - tree stage, functional hold clk_core / clk_ts / pclk
     - +13.5 / +14.8 / +15.1
     - +17.6 / +18.0 / +16.2
     - +9.0 / +9.6 / +7.1
   * - tree stage, shift hold clk_shift
     - +14.7
     - +10.9
     - +8.0
   * - global route, functional setup clk_core / clk_ts
     - +2.2 / +330.0
     - +0.5 / +269.4
     - +0.9 / +328.6
   * - global route, functional hold clk_core / clk_ts / pclk
     - +15.0 / +15.1 / +15.7
     - +13.1 / +16.8 / +13.4
     - +9.0 / +11.5 / +9.0
   * - global route, shift hold clk_shift
     - +9.6 (hold_02)
     - +13.1
     - +8.2

.. list-table::
   :header-rows: 1

   * - at global route
     - signoff_08
     - hold_03a
     - hold_03b
   * - placed instances (taps and RAMs aside)
     - 63,892
     - 65,355
     - 59,810
   * - cell area
     - 12,878 um2
     - 12,888 um2
     - 12,553 um2
   * - global route wire length, after repair
     - 683,338 um
     - 682,335 um
     - 673,910 um
   * - overflow
     - 0
     - 0
     - 0

The shift repair times the functional paths on the 10 ns shift period, and
its large cells took the functional view from +1.7 to -6.4 ps of setup at
SS on the core, which the setup repair at global route brought back to
+0.9 ps (hold_03b).

What the trials show
====================

* The cells and the order alone cut the hold buffers by a quarter, the
  scan order alone by 4%. Most scan links that take a hold cell have no
  late capture clock, since a leaf net's arrivals spread by about 1 ps,
  and the margin sets their number.
* hold_03a's functional margin of 18 ps, set by 19 APB registers that
  stood far above any margin at the tree stage (run hold_02), repaired
  nearly every scan link in the functional view and took the count to
  8,038.
* hold_03b keeps 2,490 hold buffers at global route, 38% of signoff_08's,
  for 4,082 fewer placed instances, 325 um2 less cell area and 1.4% less
  wire, with setup met at global route (+0.9 against +2.2 ps) and the
  margins of its own stages held in both views. The flow takes hold_03b's margins.
* Whether the lower margins hold through detailed routing is not shown
  here: the margins cover the 99.9% point of signoff_08's shifts, and the
  ECO repairs what is left with a 5 ps margin.
