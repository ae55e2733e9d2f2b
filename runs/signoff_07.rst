=========================================================
signoff_07: release 1.1, second build with slew repair
=========================================================

``make signoff THREADS=12 SIGNOFF_ARGS=--record`` in a clean clone of
commit ``25cff3d``, with the lock folder beside it, started once and left
to finish, with no stage kept by ``-o``, no edit while it ran and no stage
run by hand. The commit is signoff_06's record on top of ``255da76``,
which repairs slew with a 20% margin at the tree and global-route stages
and adds a slew round to both ECO rounds on the routed database. The RTL,
floorplan and tree are those of signoff_06. The run took 3 h 26 min to
the sign-off command's verdict: synthesis to global routing 38 min,
detailed routing 55 min, the functional and the shift ECO rounds 33 and
32 min, fill, final database and GDS 4 min, the views 13 min and the
sign-off command 31 min. The own checks followed. Trials hold_01a and
hold_01b ran beside it at three threads, up to global routing.

Result
======

**SIGNOFF FAIL**: 27 checks passed, and ``electrical`` failed on one item
alone, the pending row that signoff_06 left for the slew misses::

  fail pending/slew/*: nothing fails under the pending row dcr_bank:electrical:slew/*: remove the row

Every slew and capacitance item passed in every mode and corner. The worst
pin slew was 281.1 ps at SS (``u_intake.u_queue1.g_entry[20].u_gate.u_icg_c4/ENA``,
limit 320 ps), 267.5 ps at TT and 285.3 ps at FF, against 363 ps at SS in
signoff_06. The sign-off command treats a pending row under which nothing
fails as a failure, and this commit still carried the row, so the run
cannot pass. The sign-off command was then run once more on this build
with ``--only electrical`` and its own output folder, from a clone of the
same commit whose pending list was emptied (`Electrical alone`_).

The lock, size, structure, placement, design, grid, bench (18 of 18),
gate-level bench on the synthesized and the final netlist (24 of 24),
equivalence, crossings, coverage, macros, LVS, parasitics, slack (57 of
57), corners, power, DRC, IR drop, clocks (27 of 27), constrained,
exceptions, SDC, mutants (27 of 30, control 20 of 20), routing, RTL and
goals checks passed. Five had nothing to judge (frozen, antenna, rebuilt,
levels, faults), and the record check wrote the 14 main figures to
``runs/signoff.csv`` (``--record``), since the slew repair moved cell
area, slack, power and wire length.

Release 1.1 therefore does not close in this run either, and release 1.0.1
stays the signed-off release. This is the second of the three attempts
that the release allows.

Slew repair
===========

The global-route stage found 16 pins over the limit less its 20% margin
and repaired them with 23 buffers in 14 nets and 2 resized cells. On the
routed database the functional ECO round then read 0 pins over a slew
limit before and after its repair, and so did the shift round. The clock
nets of the tree were split as in signoff_06 (five slew rounds), and the
ECO split three more leaf nets over 60 ps.

.. list-table::
   :header-rows: 1

   * - stage
     - signoff_06
     - signoff_07
   * - ECO, functional round, before repair
     - 25 setup misses, slew not read
     - 19 setup misses, 0 slew misses
   * - ECO repairs (functional / shift)
     - 17 Vt swaps, 14 hold buffers / 2 hold buffers
     - 1 Vt swap, 9 hold buffers / 2 hold buffers
   * - worst pin slew, SS / TT / FF
     - 363 / 321 / 310.1 ps
     - 281.1 / 267.5 / 285.3 ps
   * - setup slack clk_core, SS
     - +2.9 ps
     - +5.2 ps
   * - hold slack, worst, FF
     - +11.2 ps
     - +9.2 ps (capture)
   * - power at the workload
     - 96.29 mW
     - 96.28 mW
   * - placed instances, utilization
     - 70,381, 62.7%
     - 70,404, 62.7%
   * - wire length
     - 515,543 um
     - 516,174 um

Electrical alone
================

The sign-off command alone, ``--only electrical`` with an output folder
of its own, on this run's build, from a clone of ``25cff3d`` whose
``signoff/pending`` was emptied::

  PASS  electrical   19 of 19 items passed, 755 s
          note: neither Liberty nor the SDC limits fanout
  SIGNOFF PARTIAL dcr_bank (not signed off): 1 passed; not run: lock, design, ...

Every slew, capacitance and port-buffer item passes, so the pending row
is the only miss of this run. A partial run signs nothing off, and the
row comes out of ``main`` for the next build.

Before and after
================

Release 1.0's figures come from views_03, the rebuild of release 1.0.1,
whose final database is byte-identical to signoff_05's. The tables are
printed by ``scripts/before_after.py`` (``make before-after``) from the
two builds' sign-off reports, final netlists, unit picture logs and own
clock check logs.

.. include:: signoff_07_before_after.rst

.. image:: signoff_07.png
   :width: 640

Enable paths
============

The detailed-route stage read -19.7 ps at intake queue 1's gate enables
in signoff_06, and the final layout +107.4 ps at the worst gate, a gap
that signoff_06 left untraced. On signoff_06's final database, with the
functional constraints at SS, the worst enable path into the gate of
the detailed-route report (queue 1 entry 18, clone 4) reads +189.6 ps.
The five cells of the shared enable decode on that path (``_059666_``,
``_074689_``, ``_074697_``, ``place6670``, ``_074740_``) are SLVT in the
final netlist and were LVT or RVT at detailed routing, so the gap is the
functional ECO's Vt swaps on a decode that every gate of queue 1 shares.
In this run the detailed-route stage read -10.0 ps before the ECO, the
ECO swapped one cell's Vt, and the final worst enable slack was +26.6 ps
(queue 1 entry 31, clone 4).

Checks
======

Own checks after the sign-off command, on the final layout, netlist and
views:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan flush (``make check-scan``)
     - PASS, 16 chains, 12,283 scan flops, 1,361 bits through each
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
     - **FAIL** at SS, TT and FF: 13, 14 and 15 port checks, all APB
       output setup, optimistic by 1.0 to 2.7 ps against a 1 ps limit.
       ``psel`` is within the limits in this build (APB input setup off by
       at most -2.8 ps), since hold repair put a buffer on its port wire.
   * - ``make report-gates``, final and tree stage
     - written (a report, not a check): worst enable setup +26.6 ps on
       the final layout and +51.0 ps after the tree, at SS in func and
       capture

The floorplan check passed on this run's placed database
(``make check-floorplan``).

The views of commit ``c9695c6``, which put the corrected loads on each
clock-to-output table's load axis, were written again from this run's
final database and SPEF in a folder of their own, and checked:
``make check-liberty`` passed at SS, TT and FF. The APB output setup
optimism fell from 1.9 / 2.4 / 2.7 ps to 0.0 ps at every corner, and the
largest optimism left in any group is 1.0 ps, at fabric input setup
(``fab0_bytepos[8]``) and mapper output hold (``map_count[10]``), at the
limit. This does not make this run's own checks pass, since its views
are those of ``25cff3d``; it shows the fix on the layout that the next
build is expected to give, which differs from this one in the port buffers
and the scan links.


Not done
========

* Release 1.1 is not signed off. The ``--release`` run was not made.
  The pending row for the slew items is now removed from ``main``, since
  nothing fails under it.
* The mutant check's survivors are signoff_06's three, of which the unit
  benches catch the two that are new in release 1.1.
* Hold buffers stayed at 13,097, and the placed count, 70,404, is 47% over
  the required 48,000. Trial hold_01 shows the cause and a fix (scan chains
  regrouped by clock net), which ``main`` now carries.
