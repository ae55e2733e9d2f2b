==================================================
signoff_09: release 1.1, signoff_08's layout again
==================================================

``make signoff THREADS=12`` in a clean clone of commit ``3c99a76``, with
the lock folder beside it, started once and left to finish, with no stage
kept by ``-o``, no edit while it ran, no stage run by hand and no
``--record``: the record check compared the build with the figures that
signoff_08 wrote to ``runs/signoff.csv``. Against signoff_08's ``4edc4f2``
the commit changes, among the flow's inputs, only the views script
(``flow/views.tcl``: the clock-to-output tables and the input setup checks
counted from the clock port's driver, runs views_04 and views_05); the
rest are run records and documents. Beside the build only single-threaded
STA and repair sessions ran (runs hold_02 and hold_03), at most three at a
time.

The run took 3 h 19 min to the sign-off command's verdict: synthesis to
global routing 41 min, detailed routing 63 min with its extraction, the
functional and the shift ECO rounds 35 and 2 min, fill, final database and
GDS 2 min, the views 21 min and the sign-off command 35 min. The
own checks followed.

Stage databases
===============

``make stage-md5 STAGE_REFERENCE=runs/signoff_08.md5`` sums every stage's
output and compares it with signoff_08's sums, which the same script
wrote from signoff_08's build (``runs/signoff_08.md5``). A SPEF file is
summed without its ``*DATE`` line. Every one of the 21 matches, from the
synthesized netlist to the final database, SPEF, netlist and DEF:

.. list-table::
   :header-rows: 1

   * - stage output
     - MD5
     - against signoff_08
   * - ``synth.v``
     - ``cce32d7d52a05d02abeabdd667bfb33f``
     - match
   * - ``floorplan.odb``
     - ``90d0cc6ff7040ceb476b57b2a276edef``
     - match
   * - ``pdn.odb``
     - ``a55b922268c2b272a9200e6d21779d14``
     - match
   * - ``scan.odb``
     - ``e640a7ccae3a0846245fb5f2df1adffd``
     - match
   * - ``global_place.odb``
     - ``567b8620a1c7e862bf93490651c86808``
     - match
   * - ``place.odb``
     - ``a6bc5a1d6c8e3a4c321d44e72fdfc765``
     - match
   * - ``cts_tree.odb``
     - ``979ace6e05a089e719fcfbd99756e409``
     - match
   * - ``cts.odb``
     - ``0f2122e6cb4bb1d4ad143aacb9e95967``
     - match
   * - ``test_hold.odb``
     - ``9f6d45b26b1a424a23d4dc9b43e16282``
     - match
   * - ``global_route.odb``
     - ``7a78e5b62b61804aa06ad96467b2182e``
     - match
   * - ``detail_route.odb``
     - ``441bf5fe62c3e898a05909fae2432767``
     - match
   * - ``detail_route.spef``
     - ``48182a30fc515ea47d99e80f7ed30c48``
     - match
   * - ``eco_func.odb``
     - ``72c676c1f2349ab0ef4687e084946401``
     - match
   * - ``eco_func.spef``
     - ``c47b3b03650a503b3d82b039867c879d``
     - match
   * - ``eco_shift.odb``
     - ``72c676c1f2349ab0ef4687e084946401``
     - match
   * - ``eco_shift.spef``
     - ``c47b3b03650a503b3d82b039867c879d``
     - match
   * - ``fill.odb``
     - ``48c285c65d5d32696e1af4bd3664a009``
     - match
   * - ``final.odb``
     - ``48c285c65d5d32696e1af4bd3664a009``
     - match
   * - ``final.spef``
     - ``f975b589dbbebab70c17f33bf51e87ac``
     - match
   * - ``final.v``
     - ``0544ec92bf8aa026ff0f338b398fe050``
     - match
   * - ``final.def``
     - ``83a249d8088f608d99cfad4a4a58da08``
     - match

The shift ECO found nothing to repair and passed its input on, and fill
changed nothing that the database records, as in signoff_08, so those
pairs share a sum. Of the views, the LEF abstract, the pin order, the
netlist and the three SDC views are byte-identical to signoff_08's, and
the six Liberty files to those of run views_05, written from signoff_08's
final database with the same views script. The layout picture is
byte-identical to signoff_08's. ``make stage-md5-fails`` spoils one sum of
the reference and fails, as it must.

Result
======

**SIGNOFF PASS**: 29 checks passed, and five had nothing to judge
(frozen, antenna, rebuilt, levels, faults). signoff_08 passed the other
28, and its record check had nothing to judge, since ``--record`` wrote
the figures there. Here the record check compared all 16 figures of
``runs/signoff.csv`` within their bands (setup slack 0.003874 ns, hold
slack 0.008592 ns, 96.243 mW, 558,778 um of wire, 60,470 synthesized
cells). Four of the verdict's lines and its last::

  PASS  lock         3 of 3 items passed, 0 s
  PASS  slack        57 of 57 items passed, 576 s
  PASS  goals        2 of 2 items passed, 0 s
  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF PASS dcr_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The mutant check names the same three survivors as signoff_08, of which
the unit benches catch the two that are new in release 1.1. The rtl check
took 33 min (signoff_08: 25 min), beside the single-threaded trials.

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
   * - capture sequence (``make check-capture``)
     - PASS, 16 captures, two whole pulses at each root, none cut
   * - four-state reset, final and synthesized netlist
       (``make check-reset``)
     - PASS
   * - clock trees, extracted final layout (``make check-clocks``)
     - PASS in every mode and corner; core skew 63.6 / 51.5 / 45.8 ps and
       insertion 332.6 ps (shift, SS), clock-pin slew 54.6 ps at SS
   * - clock trees, tree stage
     - PASS in every mode and corner
   * - Liberty max and min files (``make check-liberty``)
     - PASS at SS, TT and FF, table below
   * - SDC views against the sign-off STA (``make check-sdc-views``)
     - PASS in func, shift and capture, each endpoint and path group
       within 1 ps
   * - pins (``make check-pins``)
     - PASS, 328 LEF pins, 360 shapes, within 1 nm of the GDS and the pin
       order view
   * - floorplan (``make check-floorplan``, on this run's placed
       database)
     - PASS
   * - ``make report-gates``, final and tree stage
     - written (a report, not a check): worst enable setup at SS in func
       and capture +27.1 ps on the final layout and +46.1 ps after the
       tree, as in signoff_08

The scan, capture, reset and clock reports are byte-identical to
signoff_08's.

``make check-liberty``, worst optimism (the model's slack above the
block's) and largest difference either way, in ps, over each group's
ports:

.. list-table::
   :header-rows: 1

   * - group
     - check
     - SS
     - TT
     - FF
   * - fabric inputs (138)
     - setup
     - 0.4 / +0.4
     - 0.1 / -0.3
     - 0.0 / -0.4
   * - fabric inputs
     - hold
     - 0.0 / -0.0
     - 0.0 / +0.0
     - 0.0 / +0.0
   * - ``ts_sync``
     - setup
     - 0.3 / +0.3
     - 0.0 / -0.0
     - 0.0 / -0.2
   * - ``ts_sync``
     - hold
     - 0.0 / -0.0
     - 0.0 / -0.0
     - 0.0 / +0.0
   * - APB inputs (45)
     - setup
     - 0.0 / -0.5
     - 0.0 / -0.5
     - 0.0 / -0.5
   * - APB inputs
     - hold
     - 0.0 / -0.0
     - 0.0 / +0.0
     - 0.0 / -0.0
   * - mapper outputs (25)
     - setup
     - 0.4 / +0.4
     - 0.5 / +0.5
     - 0.5 / +0.5
   * - mapper outputs
     - hold
     - 0.4 / +0.4
     - 0.1 / +0.1
     - 0.0 / -0.1
   * - APB outputs (34)
     - setup
     - 0.2 / +0.2
     - 0.2 / +0.2
     - 0.2 / +0.2
   * - APB outputs
     - hold
     - 0.0 / -0.0
     - 0.0 / -0.1
     - 0.0 / -0.1

The limits are 1 ps of optimism and 5 ps either way. The largest optimism
is 0.5 ps (mapper output setup at TT and FF), where signoff_08's views
read 1.1 ps (mapper output hold at SS). ``make check-liberty-fails``, which the
own checks do not run, was run on this build's views after the
``--release`` run: it rejects the SS max file read for hold (59 port
checks fail) and the FF files against the block at SS (454 fail), as it
must.

Own checks in the make run
--------------------------

``make check-pins`` runs in a sub-make that keeps ``final.odb`` by
``-o`` but not the other outputs of the same grouped rule, so make built
the final stage and the GDS again from ``fill.odb`` before reading the
pins, here as in signoff_08. The final database, SPEF (without its date),
netlist and DEF written again have the sums of the table above.

Figures
=======

Every figure of the sign-off report is that of signoff_08: setup slack
+3.9 / +290.5 / +445.9 ps at SS / TT / FF, hold slack +8.6 ps at FF,
96.24 mW on the workload at TT, 63,898 placed instances, 60.5% routed
utilization in a die of 187.92 x 127.44 um, 558,778 um of wire, 0 router
and DRC violations, 1.73% static IR drop. The before-and-after table
against release 1.0 (views_03), printed by ``make before-after`` from the
two builds, is in ``signoff_09_before_after.rst``.

.. include:: signoff_09_before_after.rst

.. image:: signoff_09.png
   :width: 640
