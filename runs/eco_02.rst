=====================================================
eco_02: why the router does not route a patch alone
=====================================================

eco_01 routed a 43-buffer hold patch on a routed block and found that the
router treated it as a new route of the whole block: track assignment over
about 600,000 wires, and a first pass over the whole die that left 5,736
violations. eco_02 finds the cause in the detailed router's source and
tries the one database state that the source offers for an incremental
route, on a one-buffer patch and on two hold patches.

Every trial ran on a copy of signoff_03's routed database, which is
byte-identical to signoff_05's. The first two ran by scratch scripts, and
the last two by the ECO stage itself with the guide clearing added to a
scratch copy of ``flow/eco.tcl`` (not committed). Each inserts the patch as
the ECO stage does (new cells padded by one site, every other cell locked
around legalization, the touched wires taken up, ``global_route
-start_incremental`` and ``-end_incremental``). No trial finished its
route, so the kept wires were never compared after one.

What the router does
====================

We read the detailed router of OpenROAD (``src/drt``) in the public
source of recent versions. It was not compared line by line with the
installed release.

* ``TritonRoute::main`` always runs pin access on every instance, then
  reads the guides, then track assignment and detailed routing. There is
  no region to confine it.
* The guides of every net are read, whether or not the net keeps its
  wire. This database holds 745,744 guides on 75,565 nets, which is why
  track assignment covered the whole block in eco_01.
* When some nets are already routed, the first three passes run in an
  incremental mode: routed nets are loaded as obstacles, only nets without
  a wire are queued, and a net is not ripped up if it is fixed, has no
  guides, or keeps its wire. From the fourth pass on, a kept net that
  still has guides may be ripped up where a violation touches it.
* The first pass tiles the whole die in every mode. A worker skips a tile
  without markers only from the second pass on.
* No option limits this. ``-droute_end_iter`` only ends the route sooner,
  and there is no flag for routing only the changed nets.

Clearing the guides of every net that keeps its wire therefore confines
track assignment to the patch and keeps the kept wires out of every rip-up,
but it leaves pin access and the first pass whole-block.

Trials
======

.. list-table::
   :header-rows: 1

   * - patch
     - guides
     - guides read
     - pin access
     - track assignment
     - first pass
   * - one ``BUFx2`` on a flop's ``D`` net (2 nets to route), 3 threads
     - kept
     - 745,750
     - 17 min, 2.4 GB
     - 42 s, 599,753 wires
     - stopped after 60 s
   * - the same
     - cleared on kept nets
     - 10
     - 16 min, 2.7 GB
     - 9 s, 9 wires
     - 0 violations at 10% after 3 min 10 s; stopped by the 14 GB memory
       limit at 14.7 GB
   * - hold repair to 12 ps (13 buffers, 22 new or resized cells, 947
       nets taken up), 8 threads, scratch script
     - cleared on 74,683 kept nets
     - 27,707
     - 6 min 32 s, 3.7 GB
     - 5 s, 22,118 wires
     - 18 min 22 s, 27.2 GB peak, 5,156 violations; stopped for memory
       after the second pass (197)
   * - the same, by the ECO stage itself (``make eco-trial``) with the
       guides cleared, 12 threads
     - cleared on 74,683 kept nets
     - 27,707
     - 3 min 46 s, 4.3 GB
     - 5 s
     - 13 min 13 s, 28.6 GB peak, 5,156 violations

The stage's run went on as follows, and was stopped in its twelfth pass,
after about 45 minutes of routing:

.. list-table::
   :header-rows: 1

   * - pass
     - time
     - violations after it
     - peak memory
   * - 1 (whole die)
     - 13 min 13 s
     - 5,156
     - 28.6 GB
   * - 2
     - 12 min 30 s
     - 197
     - 29.3 GB
   * - 3
     - 1 min 4 s
     - 101
     - 29.6 GB
   * - 4
     - 47 s
     - 36
     - 29.6 GB
   * - 5 to 11
     - up to 7 min each
     - 32 (11 M1 and 21 M2 metal spacing)
     - 39.5 GB

With the guides cleared, track assignment took only the patch, and the
passes cut the first pass's violations to 32 in four passes. There they
stayed, and we expect that they sit where the patch meets kept metal,
which the router may not rip up without guides. M1 carries no route, so
the 11 M1 markers lie at cell pins. The whole-die cost
stays as well: pin access on every cell, and a first pass that tiles the
die at 28 GB, then 40 GB in the late passes. The run was stopped before
the router wrote its marker report, so the markers were not located, and
the kept wires were not compared after it.

A third, smaller patch was then routed by the stage: hold repair to 11 ps
(``make eco-trial ECO_TRIAL_MARGIN=11``) inserted 9 buffers, and 397 nets
were taken up. It went the same way, and was stopped in its sixth pass:

.. list-table::
   :header-rows: 1

   * - pass
     - time
     - violations after it
   * - 1 (whole die)
     - 15 min 13 s
     - about 1,700 (1,661 at 90%)
   * - 2
     - 12 min 20 s
     - 117
   * - 3
     - 1 min 12 s
     - 56
   * - 4 and 5
     - 29 s and 7 s
     - 36 (11 M1, 21 M2 and 1 M3 metal spacing, 3 M2 end-of-line)

Both patches stall on the same 11 M1 and 21 M2 metal-spacing markers,
and the first pass of eco_01, with every guide kept, also had exactly 11
on M1. Markers that do not change with the patch are most likely in the
router's own reading of the unchanged block, between kept wires and cell
pins, although the full route ended with none and the sign-off DRC
passed. The router mends them in a full route by moving the kept nets,
which an incremental route with the guides cleared forbids, so such a
route cannot finish on this block. The smallest case that would show
this, a detailed route of the routed block with nothing taken up, was not
run, and the markers were not located.

Outcome
=======

* The router cannot route a patch alone on this block. Clearing the kept
  nets' guides confines track assignment to the patch and protects the
  kept wires, but pin access and the first pass stay whole-block (about
  17 minutes and 28 GB at 12 threads), and the route stalls on about 32
  markers that every patch meets.
* ``flow/eco.tcl`` is left as it was, since a stalled incremental route
  would run the router's 64 passes before the stage falls back. The
  stage still tries the patch with the guides kept and falls back to
  routing the whole block again, which moves every net's parasitics.
* A metal-only ECO after release would need those markers located and
  their kept nets taken up with the patch, or a router that can confine
  its passes to a region.

Router lines of the real patch::

  [INFO DRT-0157] Number of guides:     27707
  [INFO DRT-0184] Done with 12389 vertical wires in 7 frboxes and 9729 horizontal wires in 5 frboxes.
  [INFO DRT-0199]   Number of violations = 5156.
  [INFO DRT-0267] cpu time = 02:15:10, elapsed time = 00:18:22, memory = 24576.60 (MB), peak = 27204.36 (MB)

  Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6
  CutSpcTbl            0      0      0      0    178      0     51      0      5      0      1
  EOL                  0    114      0    111      0     45      0      0      0      4      0
  Metal Spacing       11    148      0    144      0     16      0      0      0      4      0
  Recheck              1    343      0    266      0     50      0     10      0      3      0
  Short                0    771     50    971      4    306      0     17      2     26      0
  eolKeepOut           0    837      0    456      0    193      0      6      0     12      0
