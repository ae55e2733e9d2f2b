====
Runs
====

One row per run that decided something. Timing is at SS (0.63 V, 100 C)
with scan flops, OCV derates and the locked uncertainties; before the clock
tree the clocks are ideal. RAM timing rests on a typical-only model and is
an estimate.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS clk_core / clk_ts (ps)
     - TNS clk_core (ps)
     - hold
     - overflow
     - DRC
     - instances, utilization
   * - place_01a
     - not committed (place.tcl without the second repair)
     - placement, one repair on placement estimates
     - -91.2 / met
     - -3,079
     - not built
     - 0
     - not routed
     - 69,500, 56.7%
   * - place_01
     - aace6e5
     - placement, second repair on global-route parasitics
     - -2.2 / +170
     - -2.2
     - not built
     - 0
     - not routed
     - 69,503, 56.7%
   * - place_02
     - d057487
     - placement at PHASE_ERR_W 18
     - -8.1 / met
     - -8.1
     - not built
     - 0
     - not routed
     - 68,082, 56%
   * - route_01
     - scripts while written, RTL at PHASE_ERR_W 24
     - detailed route, fill, GDS, sign-off
     - +11.5 (SS) / met
     - 0 setup; shift hold -7.4 ns
     - func +0.4 ps FF, shift -120.9 ps SS
     - 0
     - 0 router, DRC pass
     - 69,500 placed before the tree, 59%
   * - route_02
     - 99e09ed (RTL d057487)
     - detailed route, fill, GDS, sign-off without function and logic
     - +1.2 (SS) / met
     - 0 setup; shift hold -5.0 ns
     - func -4.8 ps FF, shift -85.7 ps SS
     - 0
     - 0 router, DRC pass
     - 73,869, 59.6%
   * - signoff_01
     - ``b77af33`` (RTL ``d057487``); stages to detailed route with
       ``67d7778``, which differs only outside them
     - ``make signoff`` from a clean checkout, every check
     - +12.2 (SS) / met
     - 0 in every mode and corner
     - met everywhere; shift +0.07 ps at FF
     - 0
     - 0 router, DRC pass; sign-off FAIL on clock-pin slew only
     - 74,922, 59.9%
   * - signoff_02
     - ``0b50802`` (RTL ``d057487``), signoff_01's build from the ECO on
     - clock split ECO, full reroute, every check
     - +9.0 (SS) / met
     - 0 in every mode and corner
     - met everywhere; shift +0.6 ps at FF
     - 0
     - 0 router, DRC pass; sign-off FAIL on clock-pin slew only (11 pins)
     - 74,945, 59.9%
   * - route_03
     - ``182086b`` with the tree stage before ``2a36041`` (not committed)
     - detailed route, trial of leaves of 25 sinks
     - +4.3 (SS, flow's extraction) / met
     - 0
     - met; +10.1 ps at FF (flow)
     - 0
     - 0 router
     - 13,779 um2 of cells, 60%
   * - eco_01
     - ``a8ff7dd``, on route_03's routed database
     - 43 hold buffers routed incrementally, stopped after the first pass
     - not extracted
     - 
     - 
     - 
     - 5,736 router violations after the first pass
     - 
   * - signoff_03
     - ``a8ff7dd`` (RTL ``d057487``)
     - ``make signoff`` from a clean checkout, every check
     - +1.1 (SS) / met
     - 0 in every mode and corner
     - met everywhere; +9.3 ps at FF
     - 0
     - 0 router, DRC pass; sign-off FAIL only on the stale pending row
     - 75,058, 60.2%
   * - signoff_04
     - ``b6685ad`` (RTL ``d057487``), pending list emptied
     - ``make signoff`` from a clean checkout, stopped in detailed routing
       when the working session ended; no figures
     - 
     - 
     - 
     - 
     - 
     - 
   * - signoff_05
     - ``a98e403`` (RTL ``d057487``), pending list empty
     - ``make signoff`` from a clean checkout, every check, lock compared
     - +1.1 (SS) / met
     - 0 in every mode and corner
     - met everywhere; +9.3 ps at FF
     - 0
     - 0 router, DRC pass; **SIGNOFF PASS**
     - 75,058, 60.2%
   * - release_01
     - ``a98e403``, signoff_05's build
     - ``signoff run --release``: goals and recorded figures compared
     - +1.1 (SS) / met
     - 0
     - met everywhere; +9.3 ps at FF
     - 0
     - **SIGNOFF PASS**, 29 checks
     - 75,058, 60.2%
   * - eco_02
     - ``a98e403``, on signoff_03's routed database (scratch copies of
       the ECO stage)
     - 9- and 13-buffer hold patches routed with the kept nets' guides
       cleared, stopped
     - not extracted
     - 
     - 
     - 
     - stalled at 32 and 36 router markers after four passes
     - 
   * - views_02
     - after ``v1.0``, on signoff_05's final database
     - functional SDC view written with the clock switches held in place
       of ``test_mode``
     - 
     - 
     - fabric input hold +76.7 ps at SS under the view (OpenROAD); none
       timed under release 1.0's view
     - 
     - 
     - 
   * - views_03
     - ``c6584c4`` (RTL ``d057487``)
     - ``make signoff`` from a clean checkout, every check and view, lock
       and record compared; final database byte-identical to signoff_05's
     - +1.1 (SS) / met
     - 0 in every mode and corner
     - met everywhere; +9.3 ps at FF
     - 0
     - 0 router, DRC pass; **SIGNOFF PASS**, 29 checks
     - 75,058, 60.2%
   * - release_02
     - ``c6584c4``, views_03's build
     - ``signoff run --release``: goals and recorded figures compared
     - +1.1 (SS) / met
     - 0
     - met everywhere; +9.3 ps at FF
     - 0
     - **SIGNOFF PASS**, 29 checks
     - 75,058, 60.2%
   * - recovery_01
     - ``6bb329d``, clock-gated held registers
     - synthesis, flat and by unit, and equivalence with
       release 1.0 proven
     - not timed
     - 
     - 
     - 
     - 
     - 60,458 cells from make synth against 78,746 for release 1.0
   * - signoff_06
     - ``ec5adab`` (RTL ``1dbfe93``)
     - ``make signoff`` from a clean checkout, release 1.1's first build,
       figures recorded
     - +2.9 (SS) / met
     - 0 in every mode and corner
     - met everywhere; +11.2 ps at FF
     - 0
     - 0 router, DRC pass; **SIGNOFF FAIL**, 27 checks passed,
       ``electrical`` failed (55 gate pins over the slew limit at SS)
     - 70,381, 62.7%
   * - signoff_07
     - ``25cff3d``
     - ``make signoff`` from a clean checkout, release 1.1's second build,
       figures recorded
     - +5.2 (SS) / met
     - 0 in every mode and corner
     - met everywhere; +9.2 ps at FF
     - 0
     - 0 router, DRC pass; **SIGNOFF FAIL**, 27 checks passed,
       ``electrical`` failed on its stale pending row alone (every slew
       met, worst 281.1 ps at SS)
     - 70,404, 62.7%
   * - hold_01
     - ``0f4a478`` and the chain regrouping of the next commit
     - trials to global routing from the scan database of ``25cff3d``:
       port buffers at their pins, then scan chains regrouped by clock
       net at the tree stage
     - +2.2 / +330
     - 0
     - met; tree and shift hold buffers 6,446 against 12,833 (hold_01a)
     - 0
     - not routed
     - 63,902, 60% at global route
   * - signoff_08
     - ``4edc4f2``
     - ``make signoff`` from a clean checkout, release 1.1's third build,
       figures recorded
     - +3.9 (SS) / met
     - 0 in every mode and corner
     - met everywhere; +8.6 ps at FF
     - 0
     - 0 router, DRC pass; **SIGNOFF PASS**, 28 checks passed; own
       ``check-liberty`` failed at SS (mapper output hold 1.1 ps
       optimistic against 1 ps), every other own check passed
     - 63,898, 60.5%
   * - release_03
     - ``4edc4f2``
     - ``signoff run --release`` on signoff_08's build, names no release
     - as signoff_08
     - as signoff_08
     - as signoff_08
     - as signoff_08
     - **SIGNOFF PASS**, 29 checks passed, the record among them
     - as signoff_08
   * - views_04
     - the commit that adds its record
     - Liberty views written again on signoff_08's final database, with
       the clock-to-output tables counted from the clock port's driver
     - as signoff_08
     - as signoff_08
     - as signoff_08
     - as signoff_08
     - ``check-liberty`` PASS at SS, TT and FF (mapper hold 1.1 to
       0.4 ps at SS)
     - as signoff_08
   * - views_05
     - the commit that adds its record
     - Liberty views written again on signoff_08's final database, with
       the input setup checks counted from the clock port's driver
     - as signoff_08
     - as signoff_08
     - as signoff_08
     - as signoff_08
     - ``check-liberty`` PASS at SS, TT and FF (``ts_sync`` setup 1.0 to
       0.3 ps at SS)
     - as signoff_08
   * - signoff_09
     - ``3c99a76``
     - release 1.1: signoff_08's layout again with the corrected views,
       every stage byte-identical
     - +3.9 (SS) / met
     - 0 in every mode and corner
     - met everywhere; +8.6 ps at FF
     - 0
     - 0 router, DRC pass; **SIGNOFF PASS**, 29 checks passed, the record
       among them; every own check passed, ``check-liberty`` at 0.5 ps
       of optimism at most; every stage byte-identical to signoff_08
     - 63,898, 60.5%
   * - release_04
     - ``3c99a76``
     - ``signoff run --release`` on signoff_09's build, release 1.1
     - as signoff_09
     - as signoff_09
     - as signoff_09
     - as signoff_09
     - **SIGNOFF PASS**, 29 checks passed, the record among them;
       closes release 1.1
     - as signoff_09
   * - hold_02
     - the commit that adds its record
     - signoff_08's hold buffers counted by endpoint class, stage and cell
       type, and each endpoint's hold slack at FF from each repair's stage
       to the final layout, in both views; no stage run
     - as signoff_08
     - as signoff_08
     - as signoff_08
     - as signoff_08
     - 6,590 hold buffers: scan inputs 3,669, data 1,470, RAM 745,
       synchronizer 306, output ports 5, mixed 395
     - as signoff_08
   * - hold_03a
     - the commit that adds its record
     - from signoff_08's tree to global route: scan order by clock, one
       hold cell a repair call, shift view first, margins 11 / 18 / 13 /
       13 ps from the endpoints under 40 ps
     - +0.5 / met (global route)
     - not extracted
     - met at each stage's margin
     - 0
     - not routed; 8,038 hold buffers at global route
     - 65,355 at global route
   * - hold_03b
     - the commit that adds its record
     - as hold_03a, with margins from the endpoints under 25 ps: 8 / 9 / 9
       / 7 ps at the flops, 8 / 13 / 11 / 11 ps at the RAMs
     - +0.9 / met (global route)
     - not extracted
     - met at each stage's margin
     - 0
     - not routed; 2,490 hold buffers at global route (signoff_08:
       6,586), global route wire 673,910 um
     - 59,810 at global route
   * - signoff_10a
     - ``7a1cb19``
     - the mended RTL with the release 1.2 hold flow, stopped at the fill
       stage (the next commit renames the netlist)
     - +4.7 (SS) / met after detailed routing; -6.6 after the functional
       ECO (a RAM's write data)
     - -6.6 after the ECO
     - met after detailed routing (+5.1 ps at FF); 0 misses after the ECO
     - 0
     - 0 router markers after detailed routing and after the ECO; 3,125
       hold buffers after detailed routing
     - not finished
   * - signoff_10
     - ``4e3ef5b``
     - the mended RTL, whole flow; cut off by a machine shutdown in the
       sign-off command
     - +4.8 (SS) after detailed routing
     - not kept
     - +0.2 ps at FF after detailed routing
     - 0
     - 0 router markers after detailed routing; functional ECO not
       applied (532 markers); 3,024 hold buffers
     - not kept
   * - signoff_11a
     - ``8975886``
     - the mended RTL with two-means clock splits, stopped in the
       functional ECO
     - +5.5 (SS) after detailed routing
     - 0 after detailed routing
     - +1.7 ps at FF after detailed routing
     - 0
     - 0 router markers after detailed routing; three clock nets over
       56 ps, split by the ECO, whose route stalled at 205 markers
     - not built
   * - signoff_11b
     - ``9b1077d``
     - clock nets over 50 ps split on a global route at the end of the
       functional hold stage; stopped in detailed routing
     - -34.7 (SS) at global route
     - -63.5 at global route
     - met at global route (+8.0 ps at FF)
     - 0
     - not routed
     - not built
   * - signoff_11
     - ``fccc67e``
     - the mended RTL, whole flow with the clock mends on a global route;
       sign-off FAIL (clocks: OCC clock pins at 112.5 ps at TT)
     - +3.7 (SS)
     - 0
     - +3.9 ps at FF (func), +5.7 ps (shift)
     - 0
     - 0 router and DRC violations; functional ECO not applied (238
       markers)
     - 60,101, 59.3%
   * - clock_01
     - ``0e6b7cc`` to ``7974774``
     - tree and functional hold stages from signoff_11's placement: the OCC
       clock inverters moved, trunk nets sized before a split, global-route
       rounds at the tree stage; tree-stage clock check PASS (core
       insertion 332.6 ps at SS)
     - +0.3 after the tree (trial e)
     - 0
     - not repaired at the tree stage
     - not routed
     - not routed
     - not counted
   * - signoff_12
     - ``7974774``
     - clean build of the clock-tree fixes to sign-off; SIGNOFF PASS
       (28 checks), every own check passing
     - +10.1 (SS)
     - 0
     - +6.5 ps at FF (func and shift)
     - 0
     - 0 router and DRC violations; functional ECO applied (one leaf
       split, 6 hold buffers, 0 markers)
     - 60,317, 59.4%
   * - release_05
     - ``7974774``
     - ``signoff run --release`` on signoff_12's build, release 1.2
     - as signoff_12
     - as signoff_12
     - as signoff_12
     - as signoff_12
     - **SIGNOFF PASS**, 29 checks passed, the record among them;
       closes release 1.2
     - as signoff_12

Releases
========

Each release is the commit on ``main`` that records its runs. Its layout
is built by ``make signoff THREADS=12`` from a clean checkout of the commit
in the second column, which the release commit follows with run records
and documents only.

.. list-table::
   :header-rows: 1

   * - release
     - commit
     - built from
     - sign-off run
     - ``--release`` run
     - what changed
   * - 1.0
     - ``ed98bcf``
     - ``a98e403``
     - signoff_05
     - release_01
     - first release
   * - 1.0.1
     - ``95a220e``
     - ``c6584c4``
     - views_03
     - release_02
     - Liberty max and min files per corner, SDC views with the held
       clock gates declared don't-care, checks of the Liberty files at
       every corner, of the SDC views and of the pins, layout picture by
       unit; layout byte-identical to 1.0
   * - 1.1
     - ``b840e85``
     - ``3c99a76``
     - signoff_09
     - release_04
     - the held registers load through clock gates, the outline derived
       again (187.92 x 127.44 um), the scan chains regrouped by clock net
       on the tree, and the Liberty views counted from the clock port's
       driver
   * - 1.2
     - ``4b0e745``
     - ``7974774``
     - signoff_12
     - release_05
     - the ts reset and frequency-word crossing mended, hold repaired at
       its cause, and the clock trees mended on global routes (the OCC
       clock inverters moved to their registers, trunk nets sized before
       a split)
