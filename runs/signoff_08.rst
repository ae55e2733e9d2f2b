==========================================================
signoff_08: release 1.1, third build with chains by clock
==========================================================

``make signoff THREADS=12 SIGNOFF_ARGS=--record`` in a clean clone of
commit ``4edc4f2``, with the lock folder beside it, started once and left
to finish, with no stage kept by ``-o``, no edit while it ran and no stage
run by hand. Against signoff_07's ``25cff3d`` the commit adds three flow
changes: the Liberty views put the corrected loads on each clock-to-output
table's load axis (``c9695c6``), global placement moves each port buffer
back to its pin (``0f4a478``), and the tree stage regroups every scan
chain by clock net before timing repair (``7b1a8e3``, ``5997f3f``,
``4e9701c``, trial hold_01). The RTL, floorplan and outline are those of
signoff_07. The run took 3 h 01 min to the sign-off command's verdict:
synthesis to global routing 38 min, detailed routing 72 min with its
extraction, the functional and the shift ECO rounds 29 and 2 min, fill,
final database and GDS 3 min, the views 16 min and the sign-off command
25 min. The own checks followed.

Result
======

**SIGNOFF PASS**: 28 checks passed, and five had nothing to judge
(frozen, antenna, rebuilt, levels, faults). The record check wrote the 14
main figures to ``runs/signoff.csv`` (``--record``), since the regrouped
chains moved cell area, wire length, slack and power.

Of the own checks, ``make check-liberty`` **failed** at SS and passed at
TT and FF. The 25 failing port checks are all mapper output hold
(``map_valid`` and ``map_count``), where the min file is optimistic by
1.0 to 1.1 ps against the 1 ps limit (``map_count[15]``: block 267.2 ps,
model 268.3 ps). signoff_07's build read 1.0 ps at the same group with
the same views script, at the limit. Every other own check passed.

Release 1.1 asks for SIGNOFF PASS and every own check in one clean build,
so it does not close in this run. This was the third of the three
attempts that the release allows, and release 1.0.1 stays the signed-off
release. The ``--release`` run was made on this build as a record
(release_03), and no release was named.

Flow
====

.. list-table::
   :header-rows: 1

   * - stage
     - signoff_07
     - signoff_08
   * - links between clock nets along the chains
     - 8,966
     - 2,631
   * - hold buffers, tree stage / shift stage / global route
     - 9,988 / 2,881 / not read
     - 4,519 / 1,927 / 140
   * - placed instances at global route
     - 70,400
     - 63,892
   * - global route overflow, wire length
     - 0, 642,533 um
     - 0, 683,338 um
   * - router violations after iterations 0, 1, 2, 3 and at the end
     - 25,201 / 2,894 / 2,010 / 48 / 0
     - 27,221 / 3,809 / 2,640 / 83 / 0
   * - detailed routing, router alone
     - 49 min
     - 64 min
   * - setup WNS clk_core at SS, detailed route (TNS)
     - -10.0 ps (-73.0 ps)
     - -6.3 ps (-15.5 ps)
   * - functional ECO round
     - 19 setup misses; 1 Vt swap, 9 hold buffers
     - 5 setup misses; 2 Vt swaps, 4 hold buffers, 2 clock-net splits
   * - shift ECO round
     - 2 hold buffers
     - nothing to repair
   * - worst pin slew, SS / TT / FF (limit 320 ps)
     - 281.1 / 267.5 / 285.3 ps
     - 302.3 / 258.5 / 262.1 ps

The worst slew at SS is at a clock gate's enable
(``u_intake.u_queue0.g_entry[23].u_gate.u_icg_c5/ENA``), 17.7 ps inside
the limit.

Before and after
================

Release 1.0's figures come from views_03, the rebuild of release 1.0.1,
whose final database is byte-identical to signoff_05's. The tables are
printed by ``scripts/before_after.py`` (``make before-after``) from the
two builds' sign-off reports, final netlists, unit picture logs and own
clock check logs.

.. include:: signoff_08_before_after.rst

.. image:: signoff_08.png
   :width: 640

Against signoff_07, the regrouped chains took the hold buffers from
13,097 to 6,590 and the placed count from 70,404 to 63,898, 33% over the
required 48,000 (release 1.0: 56%). Wire length rose by 8% (516,174 to
558,778 um), most of it on M5 and M6, because each chain now visits the
flops of one gate clone after another instead of its nearest neighbours.
Power fell by 0.04 mW. The core tree's skew rose from 51.7 to 63.6 ps at
SS, inside the 80 ps limit; the gated sinks spread over 61.7 ps and the
ungated over 48.7 ps.

Enable paths
============

``make report-gates`` read the worst enable setup at SS in func and
capture: +46.1 ps after the tree (queue 1 entry 22, clone 4) and +27.1 ps
on the final layout (queue 1 entry 31, clone 4), against +51.0 and
+26.6 ps in signoff_07.

Checks
======

Own checks after the sign-off command, on the final layout, netlist and
views:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan flush (``make check-scan``)
     - PASS, 16 chains, 12,283 scan flops, 1,361 bits through each, read
       from the chains as the tree stage left them
   * - capture sequence
     - PASS, 16 captures, two whole pulses at each root, none cut
   * - four-state reset, final and synthesized netlist
     - PASS
   * - clock trees, extracted final layout
     - PASS in every mode and corner
   * - clock trees, tree stage
     - PASS in every mode and corner
   * - SDC views against the sign-off STA
     - PASS in func, shift and capture, within 1 ps
   * - pins (LEF, GDS, pin order)
     - PASS, 328 pins, 360 shapes
   * - Liberty max and min files (``make check-liberty``)
     - **FAIL** at SS, 25 port checks, all mapper output hold, optimistic
       by 1.0 to 1.1 ps against a 1 ps limit. PASS at TT and FF (largest
       optimism 0.7 ps, mapper hold at TT). The other groups at SS: fabric
       setup 0.9 ps, ``ts_sync`` setup 1.0 ps, APB output hold 0.2 ps,
       the rest 0.0 ps. The APB output setup optimism of signoff_07 (up to
       2.7 ps) is gone.
   * - ``make report-gates``, final and tree stage
     - written (a report, not a check), see `Enable paths`_

The floorplan check passed on this run's placed database
(``make check-floorplan``).

Not done
========

* Release 1.1 is not signed off, since ``check-liberty`` failed at SS.
  The cause of the systematic 1 ps at the mapper outputs was traced
  afterwards (run views_04).
* The mutant check's survivors are signoff_06's three, of which the unit
  benches catch the two that are new in release 1.1.
* The placed count, 63,898, is 33% over the required 48,000.
