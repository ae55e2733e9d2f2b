=====================================================
clock_01: the OCC clock inverters and the trunk mends
=====================================================

signoff_11 failed sign-off on the clock-pin slew of the OCC controllers'
falling-edge registers (112.5 ps at TT against 60 ps), and its own clock
check also found the core tree's insertion at 362.4 ps at SS against
350 ps. These trials rebuild the tree stage from signoff_11's placed
database (``place.odb`` of that build, whose inputs are unchanged) to
find both causes and try the fixes before a clean build.

Causes
======

Synthesis clocks each falling-edge register through an inverter on the
clock port (``_103998_`` on clk_shift, ``_076249_`` on clk_core,
``_076250_`` on clk_ts, all ``INVx1``). The tree stage moved the
controllers' named instances beside the clock pins but left these
inverters where global placement had put them, about 45 um to the east::

  net _013762_:
     u_occ_core.u_mux.occ_grant_reg  DFFHQNx1  CLK  93.582 4.59
     _103998_                        INVx1     Y   139.05  5.13

The register clock pins read 163 ps at SS in the final extraction, and
the port nets of clk_core and clk_ts carried the same 45 um. At the tree
stage the clk_core port's own arrival was 22.7 ps on the placement
estimate, against 10.1 ps once the inverter stands beside its registers.

The insertion came from the slew rounds after the tree. They split every
net over 50 ps, trunk nets included, and each split hangs one more buffer
on the net above. In signoff_11 the splits climbed the core tree round by
round (level 5 in round 1, level 3 in rounds 2 to 4, level 1 in rounds 4
and 5, the first buffer in round 5), and the copy of the first buffer,
about 40 um from the root gate's wire, then needed a repeater there in
round 6. The worst core sink then had eight cells between the root gate
and its clock pin::

  u_occ_core.u_pulse_gate.u_icg  -> clkbuf_repeat_29008 (+33 ps)
  -> clkbuf_0_core_clk_split (77 um) -> clkbuf_1_0_0_core_clk_split_split
  (67 um) -> clkbuf_3_0_0_core_clk_split -> clkbuf_5_3_0_core_clk_split
  -> ICGx5 -> u_intake.u_queue1.ring[1041]_reg, 362.4 ps at SS

Fixes
=====

- The tree stage moves each clock inverter on a clock port to the centre
  of its registers, after the controllers have moved. The pulse-state
  registers, which are not under a controller's ``u_`` instances, move
  with their controller.
- A slow trunk net (one that drives tree buffers only) has its buffer
  sized up first (``BUFx12`` to ``BUFx16f`` to ``BUFx24``) and is split
  only at the largest size, with the copy halfway between the driver and
  its cluster's centre. Nets over gates, registers or RAM buffers are
  split as before. The same procedure (``mend_clock_net``) serves the
  tree stage, the functional hold stage (which only sizes trunk nets) and
  the ECO.
- The tree stage routes the tree globally after its slew rounds and
  mends the nets over 50 ps on those routes, for three rounds, before its
  timing repair.
- A trunk net whose buffer a gate drives (the first net of each tree) is
  never split, since nothing mends the root gate's wire once a copy loads
  it.
- The functional hold stage splits a trunk net only if it stays over the
  functional ECO's 56 ps threshold at its largest size, which the ECO
  would otherwise split on the routed database.
- The functional ECO takes up the wires of the nets that it split only,
  not of every slow net, and passes the database on unchanged when no
  cell changed.

Trials
======

Tree-stage own clock check (``make check-clocks`` on ``cts.odb``, clock
wires on M5), worst of the nine sessions:

.. list-table::
   :header-rows: 1

   * - tree stage
     - core insertion, shift SS
     - core skew, SS
     - worst clock pin, SS
     - setup after the tree
   * - signoff_11
     - 364.9 ps
     - 50.7 ps
     - 131.4 ps (OCC inverter nets)
     - +5.8 ps
   * - trial a: inverters moved, trunk sized then split at its cluster's
       centre, six rounds
     - 340.9 ps
     - 52.6 ps
     - 72.0 ps (``clknet_0_core_clk``)
     - not read
   * - trial b: as a, split copies of trunk nets halfway, eight rounds
       (settled in six)
     - 331.2 ps
     - 46.3 ps
     - 49.8 ps
     - +2.0 ps
   * - trial c: as b, then two rounds on a global route
     - 330.3 ps
     - 41.2 ps
     - 56.7 ps
     - +0.1 ps
   * - trial d: as c with three rounds on a global route
     - 333.2 ps
     - 40.6 ps
     - 81.7 ps (the core root gate's wire)
     - +1.3 ps
   * - trial e: as d, but a trunk net that a gate drives is never split
     - 332.6 ps
     - 43.6 ps
     - 58.4 ps
     - +0.3 ps

Trial a failed the check on the core tree's first net: the last round
split a level-1 net and hung a ``BUFx24`` copy 84 um from the first
buffer at one far sink's place. Trial b passed in all nine sessions.
Carried on to the functional hold stage, its own global route showed a
trunk net far above the M5 estimate::

  84.0 ps    10 sinks  clknet_3_3_0_core_clk     (47.6 ps on M5 after the tree)
  63.8 ps     7 sinks  clknet_3_6_0_core_clk     (47.9 ps)

On the other trunk nets the global route came within 0 to 21% of the
estimate. That stage sizes trunk nets only, so ``clknet_3_3_0_core_clk``
was left at 81.4 ps as a ``BUFx24``. Trial c therefore mends the tree on
a global route at the tree stage, where a trunk split still comes before
the timing repair. Its first round found 22 nets over 50 ps
(``clknet_3_3_0_core_clk`` 75.3 ps, four frequency-word entry gates at
56.8 to 63.1 ps) and its second 8, among them nets that the first
round's splits had loaded (``clknet_1_0_0_core_clk`` 85.9 ps).

Trial d's third round split the core tree's first net (``clknet_0_core_clk``,
56.2 ps as a ``BUFx24``), and its copy loaded the root gate's wire, which
no mend reaches: the tree-stage check then read 81.7 ps at
``clkbuf_0_core_clk_split/A`` at SS. Trial e leaves that net at its
largest size (56.2 ps on the tree stage's global route), and the check
passes in all nine sessions.

Trial e, carried on to the functional hold stage from its own tree, read
on that stage's global route::

  62.0 ps    20 sinks  clknet_5_4_0_core_clk_split   (split there)
  59.3 ps     4 sinks  clknet_0_core_clk             (left, a BUFx24 under the root gate)
  57.9 ps    13 sinks  clknet_5_22_0_core_clk        (sized to BUFx24, 50.1 ps)
  55.0 ps     1 sinks  core_clk                      (the root gate's wire)

The core tree's first net and the root gate's wire stay near 60 ps at SS
on a global route, with no mend left to them short of a deeper tree.
These trials stopped at the functional hold stage; the clean build of
the fixes is signoff_12.
