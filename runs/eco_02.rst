=====================================================
eco_02: why the router does not route a patch alone
=====================================================

eco_01 routed a 43-buffer hold patch on a routed block and found that the
router treated it as a new route of the whole block: track assignment over
about 600,000 wires, and a first pass over the whole die that left 5,736
violations. eco_02 finds the cause in the detailed router's source and
tries the one database state that the source offers for an incremental
route, on the smallest patch and on a real one.

Both trials ran by scratch scripts (not committed) on copies of
signoff_03's routed database, which is byte-identical to signoff_05's.
They insert the patch as the ECO stage does (new cells padded by one site,
every other cell locked around legalization, the touched wires taken up,
``global_route -start_incremental`` and ``-end_incremental``), and take a
fingerprint of every net's wire before and after, to tell whether a kept
wire moved.

What the router does
====================

We read the detailed router of OpenROAD (``src/drt``) for the release
installed here.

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
   * - hold repair to 12 ps (13 buffers, 22 new or resized cells, 904
       nets to route), 8 threads
     - cleared on 74,683 kept nets
     - 27,707
     - 6 min 32 s, 3.7 GB
     - 5 s, 22,118 wires
     - 18 min 22 s, 27.2 GB peak, 5,156 violations; the second pass
       left 197 (17 min 23 s), and the run was stopped for memory as the
       third began

With the guides cleared, track assignment took only the patch, and the
second pass cleared 96% of the first pass's violations. By the source, a
kept net without guides cannot be ripped up in any pass; this was not
measured. The whole-die cost stays: pin access on
every cell, and a first pass that tiles the die at 27 GB. The first
attempt of the real patch ran beside the release run and was stopped by
the kernel for memory after its second pass, so the route was not
finished and no after-fingerprint was taken.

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
