========================================================
hold_01: port buffers at their pins, chains by clock net
========================================================

Two flow changes for release 1.1, tried from the scan database of the
build of ``25cff3d`` (signoff_07) up to global routing, at three threads,
beside that build. Commit ``0f4a478`` moves each port buffer back to its
pin before the placement is legalized. The first trial (hold_01a) ran to
global routing with that change alone. The second (hold_01b) started
from hold_01a's tree and regrouped each scan chain by clock net before
timing repair, as the tree stage now does (``flow/cts_repair.tcl``).

The cause that the regrouping answers was read on signoff_06's final
database. Of its 13,086 hold buffers, chains of them ended at 7,801 scan
inputs, 5,362 of them on flops behind a clock gate, against 3,839 scan
inputs in release 1.0.1. Neighbours in a chain stood 3.9 um apart on
average in both releases, so the chains were short, but in 1.1 a chain
passed from one gate clone's flops to another's 8,966 times, and every
such link is a shift path between two clock nets.

.. list-table::
   :header-rows: 1

   * - figure
     - signoff_07 build (``25cff3d``)
     - hold_01a (port buffers)
     - hold_01b (and chains by clock net)
   * - farthest port cell from its pin, global route
     - 56 um (``prdata[27]``)
     - 16 um
     - not read
   * - links between clock nets along the chains
     - 8,966
     - 8,966
     - 2,631
   * - hold buffers, tree stage / shift stage
     - 9,988 / 2,881
     - 9,944 / 2,889
     - 4,519 / 1,927
   * - setup WNS clk_core after the tree / at global route
     - +0.5 / +1.4 ps
     - +3.6 / +0.9 ps
     - +1.2 / +2.2 ps
   * - hold at global route
     - met
     - met
     - met
   * - global route overflow, wire length
     - 0, 642,533 um
     - 0, 643,954 um
     - 0, 683,338 um
   * - placed instances (no taps), utilization at global route
     - 70,400, 63%
     - not read
     - 63,902, 60%

Detailed routing of hold_01b was then started at eight threads, after
signoff_07's routing had ended. It was stopped unfinished, in its fourth
iteration, when this record was written. The router's violation counts
at the end of each iteration compare with signoff_07's as follows:

.. list-table::
   :header-rows: 1

   * - iteration
     - signoff_07
     - hold_01b
   * - 0
     - 17,277
     - 19,260
   * - 1
     - 2,206
     - 3,093
   * - 2
     - 1,650
     - 2,223

The longer scan wires leave the router more to do, and the counts fall at
the same rate, but whether the route ends clean is not known.

The flush check (``make check-scan``) passed on hold_01b's shift-stage
database with the regrouped chain report: 16 chains, 12,283 scan flops,
1,361 bits through each. The chains are 6% longer in wire, since a chain
now crosses each gate clone's cluster once per clock net. Not run in this
trial: a finished detailed route, the ECO rounds, sign-off and the other
own checks. The figures of the signoff_07 build come from its own stage
reports, and the trials ran at three threads, so their placement differs
from a twelve-thread build only where the thread count matters.
