=====================================================
hold_02: signoff_08's hold buffers and slack by stage
=====================================================

Release 1.1's layout (signoff_08, commit ``4edc4f2``) holds 6,590 hold
buffers, every one a BUFx2_ASAP7_75t_R named ``hold<N>``. This run counts
them by the endpoints that they serve and by the stage that inserted them,
and measures how far each endpoint's hold slack at FF moves from the stage
of each repair to the extracted final layout. It is the measurement that
release 1.2's hold work starts from. Nothing was built: the three targets
read signoff_08's stage databases, logs and SPEF through a folder of links
(``BUILD``), with one openroad session at a time at one thread.

.. code-block:: sh

   make hold-census BUILD=<links> THREADS=1
   make hold-shift BUILD=<links> THREADS=1
   make hold-census-fails BUILD=<links> THREADS=1

The census takes 17 s. Each of the six slack sessions (tree stage, global
route and final layout, in the functional and the shift view) takes 3 to
4 min.

Method
======

* A buffer belongs to the first stage database that holds its name, and
  must stay in every later one. The buffers that first appear in each
  database match the stage log's inserted count exactly (4,519 at the tree
  stage, 1,927 in the shift view, 140 at global route, 4 in the functional
  ECO, none removed later).
* Each buffer is traced forward through buffers to the pins that it
  reaches. The repair often buffers a gate's input for the register behind
  the gate, so the 1,723 buffers that reach a logic gate are traced on
  through the logic. A buffer whose endpoints fall in more than one class
  is counted as mixed.
* The tree stage is timed as each repair saw it: ``cts.odb`` for the
  functional view, with the clock wires on M5 figures as the tree stage
  left them, and ``test_hold.odb`` for the shift view, both on placement
  parasitics. Global route reads back the stage's own routes from the 64,430
  route guides in ``global_route.odb``. The final layout is ``final.odb``
  with ``final.spef``.
* Each session's worst slack per clock matches the stage's own slack report
  (``test_hold``, ``global_route``, and ``eco_func`` and ``eco_shift`` for
  the final layout) to 0.1 ps. The functional tree stage differs by 1.1 ps
  in clk_ts hold at FF and 3.1 ps in its setup at FF.
* A shift is the final slack less the stage slack, per endpoint, so a
  negative shift is slack lost. The 99% and 99.9% points are the shifts
  that that share of a class's endpoints keeps above, by nearest rank.

Hold buffers by endpoint
========================

Every buffer by the endpoints that it serves, those behind a logic gate
included:

====================================  =====  =========  ============  ========  =====
endpoints served                      tree   shift      global route  ECO func  total
====================================  =====  =========  ============  ========  =====
scan input                            3,059  495        113           2         3,669
data input                            678    773        18            1         1,470
synchronizer first stage              0      306        0             0         306
RAM input                             617    126        2             0         745
output port                           0      5          0             0         5
mixed, with a data input              102    174        7             0         283
mixed, RAM and scan input             63     17         0             1         81
mixed, scan and sync first stage      0      31         0             0         31
total                                 4,519  1,927      140           4         6,590
====================================  =====  =========  ============  ========  =====

Through buffers alone, 3,669 reach scan inputs, 838 data inputs, 150
synchronizer first stages, 205 RAM inputs and 5 output ports, and 1,723 reach
a logic gate (the gates' pins are listed in the report). No buffer reaches a
scan enable, reset or clock-gate enable alone.

=========================  =========  ===================  ==================
class                      endpoints  with a hold buffer   with one, behind
                                                           logic included
=========================  =========  ===================  ==================
scan input                 12,283     3,268                3,268
data input                 12,249     304                  1,131
synchronizer first stage   62         51                   51
RAM input                  1,440      206                  605
output port                75         1                    1
scan enable                12,903     0                    0
clock-gate enable          620        0                    2
=========================  =========  ===================  ==================

Hold slack shift
================

Shift in ps at FF, over every timed endpoint of a class and over those
whose stage slack was under 40 ps. A class missing from the under-40 rows
had none there.

Functional view:

======================  ==========  ======  ======  ======  ======  ======  ======  ======  ======  ======
class                   endpoints   from the tree stage                     from global route
----------------------  ----------  --------------------------------------  ------------------------------
\                       \           count   median  99%     99.9%   worst   count   median  99.9%   worst
======================  ==========  ======  ======  ======  ======  ======  ======  ======  ======  ======
scan input              all         12,268  -0.6    -5.6    -17.1   -24.6   12,268  -1.2    -8.2    -17.5
scan input              < 40 ps     12,073  -0.6    -5.5    -17.1   -24.6   11,962  -1.2    -7.4    -12.8
data input              all         12,185  -0.5    -8.8    -15.4   -26.7   12,185  -2.7    -14.7   -16.6
data input              < 40 ps     3,016   -1.2    -7.2    -10.6   -17.2   2,736   -2.2    -8.9    -12.9
RAM input               all         866     -0.4    -22.1   -32.5   -32.5   866     -3.2    -18.6   -18.6
RAM input               < 40 ps     495     2.3     -13.4   -16.1   -16.1   447     -2.8    -12.4   -12.4
output port             all         60      -0.8    -11.4   -11.4   -11.4   60      -2.9    -20.2   -20.2
scan enable             all         90      -4.0    -18.7   -18.7   -18.7   90      -11.2   -29.4   -29.4
clock-gate enable       all         619     3.5     -19.2   -24.5   -24.5   619     -0.2    -16.8   -16.8
======================  ==========  ======  ======  ======  ======  ======  ======  ======  ======  ======

Shift view:

======================  ==========  ======  ======  ======  ======  ======  ======  ======  ======  ======
class                   endpoints   from the tree stage                     from global route
----------------------  ----------  --------------------------------------  ------------------------------
\                       \           count   median  99%     99.9%   worst   count   median  99.9%   worst
======================  ==========  ======  ======  ======  ======  ======  ======  ======  ======  ======
scan input              all         12,283  -0.5    -5.3    -11.1   -30.1   12,283  -1.2    -8.4    -17.5
scan input              < 40 ps     12,081  -0.5    -5.0    -10.4   -21.2   11,974  -1.2    -7.4    -12.8
data input              all         12,065  1.0     -8.9    -16.0   -36.1   12,065  -2.7    -14.7   -20.7
data input              < 40 ps     3,106   -0.8    -7.2    -10.0   -12.4   2,589   -2.3    -8.4    -12.9
sync first stage        all         55      19.3    -39.0   -39.0   -39.0   55      5.7     -22.5   -22.5
sync first stage        < 40 ps     51      20.1    12.4    12.4    12.4    38      5.7     1.6     1.6
RAM input               all         866     3.2     -14.2   -20.6   -20.6   866     -3.2    -18.6   -18.6
RAM input               < 40 ps     525     3.9     -7.8    -10.7   -10.7   447     -2.8    -12.4   -12.4
output port             all         16      -7.4    -15.6   -15.6   -15.6   16      -5.3    -14.6   -14.6
output port             < 40 ps     2       19.4    9.0     9.0     9.0     1       -1.9    -1.9    -1.9
scan enable             all         12,902  10.0    -33.4   -59.0   -63.6   12,902  -21.1   -58.5   -61.4
clock-gate enable       all         617     4.8     -19.2   -24.3   -24.3   617     -0.1    -16.8   -16.8
======================  ==========  ======  ======  ======  ======  ======  ======  ======  ======  ======

The 99% points from global route, left out above, are -4.8 (scan input),
-6.3 (data input) and -11.4 ps (RAM input) under 40 ps in both views. The
functional view also has two clock-gating checks at the tree stage (worst
shift -2.1 ps). Scan enables, clock-gate enables and output ports end with
at least 42, 56 and 30 ps of hold slack.

Setup at SS on the final layout, in ps (the 1% point is the slack that 99%
of the class keeps above):

======================  ========  ===========  ========  ===========
class                   functional view        shift view
----------------------  ---------------------  ---------------------
\                       worst     1% point     worst     1% point
======================  ========  ===========  ========  ===========
scan input              882.0     938.3        5,302.5   9,494.3
data input              3.9       44.7         458.3     8,592.5
sync first stage        742.0     742.0        1,053.7   1,053.7
RAM input               20.3      27.5         5,287.9   5,399.4
output port             588.7     588.7        4,874.9   4,874.9
clock-gate enable       27.1      53.0         8,585.6   8,611.5
======================  ========  ===========  ========  ===========

Margins
=======

The hold margin that covers the 99.9% shift of each class's endpoints at
the stage of the repair, rounded up to the next whole ps, over two
populations. The repairs of release 1.1 all use 15 ps. A dash marks a
class with no endpoint in that population.

Endpoints under 25 ps at the stage, which a repair lifts to its margin or
leaves near it:

======================  =================  =============  ==================  =============
class                   tree, functional   tree, shift    global route,       global route,
                                                          functional          shift
======================  =================  =============  ==================  =============
scan input              9                  8              7                   7
data input              8                  8              9                   7
sync first stage        \-                 0              \-                  \-
RAM input               13                 8              11                  11
======================  =================  =============  ==================  =============

Endpoints under 40 ps at the stage:

======================  =================  =============  ==================  =============
class                   tree, functional   tree, shift    global route,       global route,
                                                          functional          shift
======================  =================  =============  ==================  =============
scan input              18                 11             8                   8
data input              11                 10             9                   9
sync first stage        \-                 0              \-                  0
RAM input               17                 11             13                  13
output port             \-                 0              \-                  2
clock-gating check      3                  \-             \-                  \-
======================  =================  =============  ==================  =============

The two populations part only at the tree stage's functional repair. The
19 scan inputs that lost the most there (15 to 25 ps) are all APB request
registers (``u_apb.apb_wdata``, ``u_apb.apb_addr``), which stood at 27 to
39 ps at the tree stage, far above any margin, lost nearly all of it by
global route (``apb_wdata[5]``: 38.6, 16.0 and 14.0 ps at the tree
stage, global route and the final layout), and ended at 13.7 ps or more.
Their loss falls before the global-route repair, which sees it. A margin
set by them would repair the whole class for 19 endpoints that need none.

Clock wire figures at the tree stage
====================================

The tree stage's functional repair ran in the session of the slew rounds,
which leave the clock wires on M5 figures, while the shift view's repair
read the platform's. Each tree-stage session was timed once more on the
other figures (``make hold-shift HOLD_CLOCK_WIRE=M5`` or ``platform``,
with the other five slack files kept):

.. list-table::
   :header-rows: 1

   * - tree-stage repair
     - clock wire figures
     - worst hold at FF, per clock (ps)
     - margin, under 40 ps: scan / data / RAM
   * - functional
     - M5, as in release 1.1
     - clk_core +13.5, clk_ts +13.7
     - 18 / 11 / 17
   * - functional
     - platform
     - clk_core -2.0, clk_ts +2.8
     - 18 / 11 / 11
   * - shift
     - platform, as in release 1.1
     - clk_shift +14.7
     - 11 / 10 / 11
   * - shift
     - M5
     - clk_shift +14.8
     - 9 / 11 / 17

The platform's figures predict the RAM inputs' final slack better in both
views, and no worse for the other classes. From release 1.2 both
tree-stage repairs run in sessions of their own on the platform's figures.

What the tables show
====================

* Scan inputs take 3,669 buffers (56%), data inputs 1,470, RAM inputs 745,
  synchronizer first stages 306 and output ports 5, and 395 serve more than
  one class. Output ports are the only class under 300 buffers. The
  synchronizer first stages reach 306 only with the 156 buffers that stand
  ahead of a logic gate, all from the shift view's repair.
* Release 1.2's plan puts most buffers on scan links. That holds for the
  tree stage's functional repair (3,059 of 4,519), but not for the shift
  view's. Of its 1,927 buffers, 773 serve data inputs, 306 synchronizer first
  stages and 495 scan inputs. The plan's classes also leave out the 1,723
  buffers (26%) that stand ahead of a logic gate, mostly for data and RAM
  inputs.
* One margin of 15 ps for every repair does not fit the shifts. Over the
  endpoints under 25 ps, the flops' inputs need 7 to 9 ps at every repair
  and the RAM inputs 8 to 13 ps. Over those under 40 ps the tree stage's
  functional repair would need 18 ps on scan inputs, set by 19 APB
  registers far above any margin (see `Margins`_).
* The review of release 1.2's plan (finding H2) expects the shift view to
  lose about 18 ps between the tree stage and global route. In the shift
  view the endpoints under 40 ps lose at most 10.7 ps at the 99.9% point
  from the tree stage to the final layout, and 21.2 ps at worst (a scan
  input). The worst hold
  slack at FF in that view, in the clk_shift group, falls from 14.7 ps at
  the tree stage to 9.6 ps at global route and 8.0 ps on the final layout.
* Setup room in the shift view is at least 458 ps on every class, so any
  hold cell fits there. In the functional view data inputs keep 3.9 ps at
  worst and 44.7 ps at the 1% point, RAM inputs 20.3 ps and clock-gate
  enables 27.1 ps, which is the case that the plan gives to HB1xp67 or
  BUFx2.

Notes
=====

* The tree stage's functional repair saw the clock wires on M5 figures,
  left by its slew rounds, and the shift view's repair on the platform's
  figures. Timed on the platform's figures, ``cts.odb`` misses functional
  hold at FF by at least 2.0 ps (``u_intake.u_queue1.ring[612]_reg/SI``)
  where the M5 figures give +13.5 ps at worst, so the two repairs of the
  tree stage judge the same tree differently.
* A new global route in the session, with the stage's layers, came out
  12.7 ps worse in clk_core setup at SS and 3.0 ps worse in its hold at FF
  than the stage's own report, and would have set the global route margins
  at 10 (scan input), 13 (data input) and 17 ps (RAM input). The two
  global route sessions were then run again on the stored guides, which
  give the stage's report back, with the other four slack files kept by
  ``-o``, and the tables use those.
* Not measured: each endpoint's slack before repair, the capture view, for
  which the flow has no constraints of its own, and the slow corner's hold.
* ``make hold-census-fails`` gives the census a build whose shift-view
  database is the global route one (2,067 buffers first appear there
  against 1,927 in its log) and then one without ``eco_func.odb``, and
  passes only if both stop with those messages.
