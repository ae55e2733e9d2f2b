=====================================================================
signoff_06: release 1.1, clock-gated held registers
=====================================================================

``make signoff THREADS=12 SIGNOFF_ARGS=--record`` in a clean clone of
commit ``ec5adab``, with the lock folder beside it, started once and left
to finish, with no stage kept by ``-o``, no edit while it ran and no stage
run by hand. The commit replaces release 1.0's hold muxes on the held
registers by clock gates (the RTL of ``1dbfe93``, whose equivalence with
release 1.0 is recorded in recovery_01), connects the gates' test enables
in the scan stage, and builds every register gate as a leaf driver of its
tree. The reason for the RTL change is the specification's *Size* section:
about 48,000 placed instances are required, and signoff_05 placed 75,058.
The run took 3 h 47 min to the sign-off command's verdict: synthesis to
global routing 43 min, detailed routing 61 min, the functional and the
shift ECO rounds 45 and 30 min (incremental routes of 32 and 26 min), fill,
final database and GDS 3 min, the views 13 min and the sign-off command 32
min. The own checks followed. The unit benches and CI ran beside the run
at two to three threads, and an ECO trial at eight beside the own checks.

Result
======

**SIGNOFF FAIL**: 27 checks passed and one failed, ``electrical``. The
lock, size, structure, placement, design, grid, bench (18 of 18),
gate-level bench on the synthesized and the final netlist (24 of 24),
equivalence, crossings, coverage, macros, parasitics, slack (57 of 57),
corners, LVS, power, IR drop, constrained, clocks (27 of 27), exceptions,
DRC, SDC, routing, mutants, RTL and goals checks passed. Five had nothing
to judge (frozen, antenna, rebuilt, levels, faults), and the record check
wrote the 14 main figures to ``runs/signoff.csv`` (``--record``), since
they move with this release.

``electrical`` failed the slew limit in every mode at SS and TT::

  fail slew/func/SS: 55 pins over; worst u_intake.u_queue0.g_entry[18].u_gate.u_icg_c5/SE 0.363 ns (at most 0.32)
  fail slew/func/TT: 4 pins over; worst u_intake.u_queue0.g_entry[18].u_gate.u_icg_c5/SE 0.321 ns (at most 0.32)

The same 55 and 4 pins fail in shift and capture. They are the ``SE`` and
``ENA`` pins of the clones of six ring-entry gates of intake queue 0
(entries 4, 18, 19, 23, 24 and 28) and three gates that drive them. A
clone takes its gate's enable and test-enable nets, and with up to 12
clones and slew splits over about 60 um, those nets routed up to 13% slower
than the global-route estimate on which the tree and global-route stages
repair slew, and no stage after routing repaired slew. The ECO rounds
repaired setup and hold only.

Release 1.1 therefore does not close in this run, and release 1.0.1 stays
the signed-off release. Commit ``255da76`` repairs slew with a 20% margin
at the tree and global-route stages and adds a slew round to the ECO on
the routed database. That ECO round was tried on a copy of this run's
routed database (``eco_shift.odb`` and its SPEF): it found the same 55
pins over the limit and repaired them with 66 buffers and 18 resized
cells, and then rerouted 2,174 nets around the 84 changed cells
incrementally. That route had not finished when this record was written, so the trial
shows the repair, not a routed result.

Before and after
================

Release 1.0's figures come from views_03, the rebuild of release 1.0.1,
whose final database is byte-identical to signoff_05's. The tables are
printed by ``scripts/before_after.py`` (``make before-after``) from the
two builds' sign-off reports, final netlists, unit picture logs and own
clock check logs.

.. include:: signoff_06_before_after.rst

The per-unit counts follow the picture's breadth-first assignment, so
hold buffers join the unit that most of their neighbours hold; the write
side of pipeline 1 gained cells that way although its logic shrank in
synthesis (recovery_01). Power falls by 7.0 mW at the workload, 23% of the
power outside the RAMs, mostly in the registers' clock pins (sequential
power 14.2 to 9.0 mW) and the tree (clock power 8.3 to 6.5 mW).

.. image:: signoff_06.png
   :width: 640


Gates and trees
===============

The scan stage connected the test enable of all 120 load gates to
``scan_en`` (``reports/scan_gates.rpt``); the configuration gate kept its
own. The tree stage found 121 register gates by cell type, cut their
registers into gated leaves of up to 25 sinks within 30 um, and added 304
clones, 425 gates in all before the slew rounds (``reports/cts_gates.rpt``).
The ring entries of the intake, whose 67 flops the placer spreads over
about 45 by 60 um of their queue, took 3 to 8 gates each, and the 8-bit
row and round fields of the frequency-word entries one or two. While the
tree was built a plain flop stood in for each gate, and each gate then took
its stand-in's leaf buffer's input net. The slew rounds needed five of
their six rounds (162, 66, 23 and 6 nets over 50 ps, then none), and one
far wire, the root gate's net of the ts tree after the split of its first
buffer, got a repeater.

The own clock check passed at the tree stage (placement estimate) and on
the extracted final layout in all nine mode and corner sessions. Core tree,
func, SS, ungated and gated sinks apart:

.. list-table::
   :header-rows: 1

   * - stage
     - ungated sinks: earliest to latest
     - gated sinks: earliest to latest
     - skew, all sinks
   * - tree (estimate)
     - 6,090: 277.4 to 323.0 ps
     - 5,800: 281.8 to 325.1 ps
     - 47.7 ps
   * - final (extracted)
     - 6,090: 266.4 to 308.8 ps
     - 5,800: 265.7 to 319.6 ps
     - 53.8 ps

Gated and ungated sinks stand within 5 ps of each other at the tree stage,
as planned, and within 11 ps on the routed layout, where the gated leaves'
wires add more than the tree's. Worst over every mode and corner on the
routed layout: core insertion 324.3 ps (shift, SS), skew 53.8 ps (SS); ts
241.2 ps and 40.8 ps; APB 140.2 ps and 10.1 ps; clock-pin slew 55.8 / 49.1
/ 47.7 ps at SS / TT / FF over 14,616 clock-network pins, none over 60 ps.
Release 1.0 had 30.8 ps of core skew and 51.3 ps of slew at SS.

Hold and enable timing
======================

Hold repair inserted 9,988 buffers after the tree (7,899 endpoints), 2,870
in the shift-mode step (1,872 endpoints) and 260 after global routing,
13,118 in all, against 4,495, 1,569 and 237 (6,301) in signoff_05. Before
repair the tree stage read -31.1 ps and -8,982 ps of total negative slack on clk_core at FF
(signoff_05: -26.0 ps and -3,826 ps). The tree's spread grew from
29.6 ps (signoff_05, func SS, placement estimate) to 47.7 ps: the gated
leaves carry 1 to 25 sinks, and the gates load the nets above the leaves,
so their arrivals vary more than those of even 25-sink leaves. More short
paths then miss hold, above all the scan links between neighbouring flops
and the ring entries' data from the lane registers, which lost the hold
mux that stood in their way. Hold buffers therefore take back about 6,800
of the cells that the gates save.

``make report-gates`` read the enable paths to all 616 register gates
(clones and slew splits included) and the paths from and into the 5,939
gated registers, with the mode's constraints, one corner a session:

* After the tree (placement estimate), the worst enable setup slack was
  +38.9 ps at SS in func and in capture, at a clone of intake queue 1's
  entry 24.
* On the final layout (extracted), it was +107.4 ps at a clone of fw0's
  entry 11 word gate, on a path from ``u_pipe0.slot_c10`` through the
  store-match decode. The worst core path from a gated register had
  +110.1 ps at SS (to ``u_pipe1.acq_c4``), and the worst hold path into a
  gated register +11.5 ps at FF (a scan link into an intake ring entry).
* The detailed-route stage's own report, with both corners in one session,
  read -19.7 ps at intake queue 1's enables before the ECO, which swapped
  17 cells to SLVT. The gap between that figure and the final one is larger
  than those swaps explain and was not traced.

The enable of every frequency-word entry's word gate is ``load | match &
word_valid`` (the shorter enable of the plan), and the fw unit bench's
assertion shows that the extra load is never read.

Checks
======

Own checks after the sign-off command, on the final layout, netlist and
views:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan flush (``make check-scan``)
     - PASS, 16 chains, 12,283 scan flops, gated flops included
   * - capture sequence
     - PASS, 16 captures, two whole pulses at each root, none cut
   * - four-state reset, final and synthesized netlist
     - PASS
   * - clock trees, extracted final layout
     - PASS in every mode and corner
   * - clock trees, tree stage
     - PASS in every mode and corner
   * - SDC views against the sign-off STA
     - PASS in func, shift and capture
   * - pins (LEF, GDS, pin order)
     - PASS, 328 pins, 360 shapes
   * - Liberty max and min files (``make check-liberty``)
     - **FAIL** at SS, TT and FF: 13, 12 and 14 port checks. APB output
       setup is optimistic by 1.0 to 1.9 ps against a 1 ps limit
       (``prdata``), and ``psel`` setup is off by -5.7 ps against 5 ps.
       Not worked on in this run.
   * - ``make report-gates``, final and tree stage
     - written (a report, not a check)

The floorplan check passed on the placed database: 56.8% utilization of
the 179.28 x 118.80 um core, SLVT 11 of 56,121 cells.

Not done
========

* Release 1.1 is not signed off: ``electrical`` fails (above). The
  ``--release`` run was not made, and ``signoff/pending`` lists the slew
  items with this run's figures.
* The mutant check passed its bars with 27 of 30 mutants caught (release
  1.0: 29 of 30) and 20 of 20 in control logic. Two survivors are new: ring
  entry 8's bit 49 stuck at 0 in intake queue 1, which the locked bench
  does not reach, and fw1 entry 7's word gate on an inverted clock, which
  in zero-delay simulation loads the same word half a cycle early. The
  locked bench cannot change, so the unit benches now catch both: the
  intake bench through its data check, and the intake and fw benches
  through a new check that a gated register changes only while its clock
  is high (``make -C tests/units mutants``, edits ``ring_bit_stuck`` and
  ``word_clock_inverted``). The third survivor is release 1.0's, the reset
  write of one skip bit.
* Hold buffers rose from 6,301 to 13,134 and take back most of the cells
  that the gates save (see Hold and enable timing). The tree's spread, not
  the gates, is the lever, and it was not worked on in this run.
* The placed count, 70,381, is still 47% over the required 48,000.
