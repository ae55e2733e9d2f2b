=========================
dcr_bank back end
=========================

The back end takes the placed database to a routed, filled layout, its GDS
and the hand-off views. It follows the same rules as the front of the flow:
one OpenROAD script a stage, each writing its database, run by ``make``
targets that ``flow/backend.mk`` adds to the ``Makefile``. Its settings are
in that fragment, grouped by stage.

.. list-table::
   :header-rows: 1

   * - target
     - script
     - writes
   * - ``cts``
     - ``flow/cts.tcl``, ``flow/cts_repair.tcl``
     - ``cts_tree.odb``, the clock trees; ``cts.odb``, slew and setup
       repaired
   * - ``route``
     - ``flow/test_hold.tcl``, ``flow/hold.tcl``,
       ``flow/global_route.tcl``, ``flow/global_route_shift.tcl``,
       ``flow/detail_route.tcl``
     - ``test_hold.odb`` and ``hold.odb``, hold repaired in the shift
       and then the functional view; ``global_route.odb`` and
       ``global_route_shift.odb``, repair on routed parasitics in the
       same two views; ``detail_route.odb`` and its extracted
       ``detail_route.spef``
   * - ``eco``
     - ``flow/eco.tcl``, once a view
     - ``eco_func.odb``, then ``eco_shift.odb``: the last setup and hold
       misses mended on the routed database
   * - ``final``
     - ``flow/fill.tcl``, ``flow/final.tcl``
     - ``fill.odb``, ``final.odb``, ``final.def``, ``final.v``,
       ``final.png``
   * - ``gds``
     - ``flow/gds.py``
     - ``final.gds``
   * - ``views``
     - ``flow/views.tcl``
     - ``views/``: abstract LEF, Liberty max and min files for SS, TT
       and FF, netlist, SPEF, one SDC per mode, pin order

The clock tree and routing stages load the SS and FF libraries together,
one scene each, and repair setup and hold against both at once. The RAM
has a typical view only, which serves both scenes with the RAM derate of
the constraints.

One session holds one set of constraints; this OpenROAD's modes
(``define_scene -mode``) found no paths in a trial and then crashed, so
the functional and shift views are repaired in sessions of their own. The
functional view (``sdc/dcr_bank_flow.sdc``) leaves ``test_mode`` and
``scan_en`` free and holds the ``clk_shift`` legs of the switches off. The
shift view (``sdc/dcr_bank_flow_shift.sdc``) holds the switches on their
``clk_shift`` legs, so that every tree runs on ``clk_shift`` as in the
shift mode, and holds the functional inputs at 0 as the tester does.

Hold repair
-----------

Hold is repaired after the tree in the shift view and then in the
functional view, each on placement parasitics, and again in both views on
the global routes. The resizer's hold repair (``repair_timing -hold``)
inserts one cell type per call. It takes the buffer with the most delay
per area among those that it may use, each delay taken at the fast corner
into a copy of the cell, and only in the least leaky Vt that offers one.
It inserts that cell only where the setup slack covers the cell's delay at
SS, and it gives no message for an endpoint that it leaves for this
reason beyond RSZ-0064 at the end of the call. Release 1.1 kept every
``xp`` cell, and so the kit's hold cells, on the don't-use list of every
stage, and its 6,590 hold buffers (signoff_08) were all ``BUFx2`` RVT.
Offered every buffer and hold cell, the resizer takes ``HB4xp67`` RVT
everywhere.

Each call is therefore offered one cell alone. ``repair_hold_with`` in
``flow/common.tcl`` makes every other buffer don't-use for the call and
restores the stage's list after it, so that slew, fanout and setup repair
never take a hold cell. The clock trees use the cells that
``flow/backend.mk`` names, and synthesis keeps every ``xp`` cell out.

.. list-table:: Hold cell delays, RVT, 10 ps input slew
   :header-rows: 1

   * - cell
     - area
     - FF, 1.5 fF, rise / fall
     - SS, 1.5 fF, rise / fall
     - FF, into its own input
   * - ``BUFx2``
     - 0.073 um2
     - 14.5 / 15.1 ps
     - 26.5 / 29.5 ps
     - 13.0 ps
   * - ``HB1xp67``
     - 0.058 um2
     - 18.2 / 18.4 ps
     - 36.2 / 36.7 ps
     - 13.0 ps
   * - ``HB2xp67``
     - 0.073 um2
     - 25.5 / 27.7 ps
     - 50.8 / 58.5 ps
     - 20.6 ps
   * - ``HB3xp67``
     - 0.087 um2
     - 33.6 / 38.2 ps
     - 67.4 / 83.1 ps
     - 29.0 ps
   * - ``HB4xp67``
     - 0.102 um2
     - 42.4 / 49.8 ps
     - 85.3 / 109.7 ps
     - 38.3 ps

Every hold cell is RVT. RVT gives the most delay per area, and the
resizer picks it by itself when it is offered all three flavours. An LVT
hold cell gives about 15% less delay at FF for about eight times the
leakage, and an SLVT cell would count against the SLVT share.

The shift view runs first. While the chains shift, every tree runs on
``clk_shift``, so the data paths between the APB, ts and core domains,
which the functional modes bound as crossings, get a same-clock hold
check between trees of different depth. The APB tree ends about 165 ps
ahead of the core tree at SS, and route_02 missed hold on 136 to 169 such
endpoints by up to 85.7 ps. These paths and the scan links have hundreds
of ps of setup room in this view, so it takes ``HB4xp67`` to ``HB1xp67``,
largest first (``repair_shift_hold``). Each call repairs to the margin
less the delay of the next smaller cell into its own input (29, 21 and
13 ps), so that a long miss takes ``HB4xp67`` and what is left of it at
most one smaller cell. The scan links are timed in the functional view
too, and repairing them here first keeps them out of the functional
repair, whose cells are small.

The shift view times the functional paths as well, on the 10 ns shift
period, so a cell that fits there can take setup room from a core path
at 850 MHz. A setup margin on the shift repair does not single these
paths out. Tried on signoff_08's tree at the difference of the two
periods' setup room (8,558 ps), it left the chain ends at the scan ports
unrepaired (26 endpoints, down to -59.9 ps), because the ports' delays
leave them about 5,600 ps of setup room in this view. The shift repair
therefore runs without one, and functional setup is left to the setup
repair at global route. On that tree the functional view stood at
-5.6 ps at SS on four core endpoints after the shift repair, with the
margin or without it, and global route brought it to +1.3 ps, sizing six
hold cells up to ``BUFx2``.

The functional and capture paths have a few ps of setup room at SS. Their
repair offers the cells of ``HOLD_CELLS`` in turn, ``HB1xp67`` first and
then ``BUFx2`` on what ``HB1xp67`` left. ``BUFx2`` costs less setup at SS
for its delay at FF. The ECO offers the same cells (``ECO_HOLD_CELLS``).

Each repair has its own margin, on top of the 10 ps hold uncertainty of
the constraints. A margin is there for what the later stages move, so it
is taken from run hold_02, which timed every endpoint of signoff_08 at FF
where each repair ran and on the extracted final layout, in the repair's
own view. For each endpoint class (scan, data, RAM and synchronizer
inputs, output ports) it took the shift of hold slack of the endpoints
that stood under 40 ps at the repair's stage, and its 99.9% point. The
resizer takes one margin a call, so each repair gets the largest of these,
rounded up to a whole ps, over the classes that hold 300 hold buffers or
more (output ports hold 5). The functional tree-stage repair takes 18 ps
for the scan inputs (data inputs 11, RAM inputs 11), the shift view's
11 ps (scan 11, data 10, RAM 11), and both repairs at global route 13 ps
for the RAM inputs (scan 8, data 9). The ECO keeps 5 ps. Both tree-stage
repairs time the clock wires on the platform's figures, on which the
margins were measured. On the M5 figures that the tree's slew rounds
leave, the shift view's RAM inputs would need 17 ps. Each stage with a hold repair writes a report of what it
left (``test_hold_left.rpt``, ``hold_left.rpt``, and
``<stage>_hold_left.rpt`` after global route and in the ECO). It counts
the hold cells by type and lists every endpoint still under the margin at
either corner with its setup slack. An endpoint whose setup slack is
below the delay of the call's cell was left for want of setup room.

.. list-table::
   :header-rows: 1

   * - stage
     - view
     - parasitics
     - cells
     - margin
   * - ``test_hold``
     - shift
     - placement
     - ``HB4xp67`` to ``HB1xp67``
     - ``SHIFT_HOLD_MARGIN``, 11 ps
   * - ``hold``
     - functional
     - placement
     - ``HOLD_CELLS``
     - ``HOLD_MARGIN``, 18 ps
   * - ``global_route``
     - functional
     - global routes
     - ``HOLD_CELLS``
     - ``ROUTE_HOLD_MARGIN``, 13 ps
   * - ``global_route_shift``
     - shift
     - global routes
     - ``HB4xp67`` to ``HB1xp67``
     - ``ROUTE_SHIFT_HOLD_MARGIN``, 13 ps
   * - ``eco_func``
     - functional
     - extracted
     - ``ECO_HOLD_CELLS``
     - ``ECO_FUNC_HOLD_MARGIN``, 5 ps
   * - ``eco_shift``
     - shift
     - extracted
     - ``ECO_HOLD_CELLS``
     - ``ECO_SHIFT_HOLD_MARGIN``, 5 ps

The shift view's repair on the global routes is there because the core
tree grew by about 18 ps between the tree stage and global route in
release 1.1, while the paths between trees were repaired only on
placement parasitics, so that loss fell to the shift ECO. It runs in a
session of its own on the global routes that ``global_route.odb`` keeps,
and the routes are updated around the new cells as in the functional
repair. A 25 ps margin in the shift view, when it was repaired after the
functional view, took up the functional view's repaired 15 ps paths as
well and inserted 10,638 buffers.

ECO on the routed database
--------------------------

``flow/eco.tcl`` reads the routed database and the parasitics that the
stage before extracted, counts the endpoints that miss setup or hold in
either scene, and passes the database on unchanged if none does.
Otherwise it repairs them (hold as in the table above), locks every cell
that it did not add or resize around legalization, takes up the wires of
every net on a new or resized cell, and routes those again incrementally,
then extracts the result for the next stage. It runs for the functional
view and then for the shift view.

Before the timing repair, the functional ECO also mends every clock net
whose worst pin slew at SS exceeds 56 ps in the flow's extraction, in the
same way as the tree stage. Since the trees are built to the slew limit
and split again on the global routes, this is a repair for a residue
only; in signoff_10 and signoff_11a the route after such splits stalled
with markers (532 and 205) and the ECO was not applied. In signoff_01 four nets stood at 84
to 103 ps at SS and broke the 60 ps limit at TT on 124 pins, and in
signoff_02 the whole-block reroute that followed their split pushed
another leaf (``clknet_leaf_165_core_clk``, 62.7 ps at SS before) to
68.7 ps at TT.

Around legalization every cell that the ECO did not add or resize is
locked, and each new cell keeps one site clear of old cells on either side
(``ECO_PADDING_SITES``). The router is given back the nets of the new and
resized cells, of the split clock nets, and the nets of at most 64 pins of
every cell within 2 um in the same or an adjacent row. Taking up the
neighbours' scan-enable and clock nets as well turned a trial patch into a
whole new route.

The patch is routed incrementally first. When the router stops on a pin
without access (DRT-1231), that cell's small nets are taken up too and the
router runs again, at most three times; if that fails, or markers remain,
every signal wire is taken up and the whole block is routed again on the
global routes. A patch that cannot be routed either way is dropped: the
stage then passes its input on unchanged and states the misses that remain
in its log. In signoff_02's first attempt the incremental route stopped on
the ``SE`` and ``SI`` pins of scan flops on nets that the patch had not
touched, and a third try kept 106 markers after 64 passes. That log is
not kept, so the cause is inferred: legalization puts a new buffer in the
sites next to an old flop, the buffer spoils the access points on which
the flop's kept wires land, and the flop's scan-enable net, of 12,283
pins, is never taken up. The padding keeps new cells off those access
points. ``make eco-trial`` repairs hold to 12 ps on the routed database,
where nothing misses, and routes that patch incrementally with no
whole-block fallback, to show the router's behaviour on a small patch
(run eco_01). Taking the guides off the kept nets confines track
assignment to the patch, but then the route stalled on about 32 markers
that every patch met, since the router may not move a kept net without
guides (run eco_02), so the stage keeps every guide.

Clock trees
===========

Plan
----

Each domain has one tree, built from the output of its root gate. Its
buffers are ``BUFx12``, and the clock wires are estimated with the RC of
M5 while the tree is built. The nets above the leaves route on M4 to M7,
while the router gives the leaf nets the signal layers (see the slew
limit below).

* The switch, gate and flops of each controller are moved beside the
  clock pins at the south centre, and the root gates are held in place
  while the tree is built. The tree builder otherwise moves each root
  gate to the middle of its sinks, and the OR gate of the switch then
  drives 100 um of wire.
* The controllers' falling-edge registers (the switch's grant and
  shift-on flops, and the pulse state) are clocked through an inverter
  on the clock port that synthesis adds. Each such inverter is moved to
  the centre of its registers with them. In signoff_11 three of them
  stayed where global placement had put them, 45 um from their registers
  and from the pins, and the registers' clock pins reached 163 ps at SS.
* The root gates are sized from ``ICGx1`` to ``ICGx5``, so that they
  drive the trunk themselves.
* The RAM clock pins are taken off the tree before it is built, since
  the builder would give them a macro tree of their own. Each RAM then
  gets a buffer of its own beside its pins, driven from the net above the
  nearest leaf, so that it is clocked at the leaves' depth. A RAM clock
  pin loads its net with 25 fF, as much as 50 register pins: on a shared
  leaf (route_02) it raised the clock slew of that leaf's registers to
  129 ps at TT, on 483 pins.
* Register clock gates (the load gates and the configuration gate) are
  leaf drivers. They are found by cell type and sized to ``ICGx5`` SLVT,
  whose delay at leaf loads is within a few ps of ``BUFx12`` SLVT. A
  gate's registers are cut into gated leaves, one gate clone each on the
  same enable and test enable (see the gated leaves below). While the
  tree is built a plain flop stands in for each gate at its place, so the
  builder reaches the gates as it reaches registers. Each gate then takes
  the input net of its stand-in's leaf buffer, so it stands at a leaf
  buffer's depth with no buffer below it. The builder would otherwise
  treat a gate like a macro and clock it on a tree of its own. The stage
  writes the tree (``cts_tree.odb``) once the stand-ins are gone and goes
  on in a new session (``flow/cts_repair.tcl``), since ``repair_design``
  in the same session stopped on a removed stand-in's pin (ORD-2018).
* The controllers' synchronizers and the test sequencer's counter are
  clocked from the raw clock ports, ahead of the switches. Each port gets
  a ``BUFx4`` in front of those registers, so that every register is
  clocked through a tree.
* Leaf clusters hold up to 25 sinks within 20 um, which gives the core
  tree six buffer stages (five with 50 sinks). The sizes are derived
  under the slew limit below.
* Each RAM clock buffer is a ``BUFx16f``, since one ``BUFx12`` on a RAM's
  two clock pins (50 fF) read 57.9 ps at its output at SS.
* After the tree the mode constraints are read again with
  ``clock_tree_built`` set, so that clocks propagate and port budgets
  count from the mean register arrival.

Slew limit
----------

The specification limits the slew at every clock pin to 60 ps at TT. The
constraints hold every clock path to 60 ps at every corner
(``set_max_transition -clock_path``), so that the flow and sign-off judge
the slow corner against the limit itself. On route_03's routed core tree
the worst clock-pin slew read 57.4 ps at SS and 41.4 ps at TT, a ratio of
0.72, so a tree within 60 ps at SS keeps about 17 ps from the limit at TT.

In signoff_02 the leaves held up to 52 sinks over about 20 um and reached
62.7 ps at SS before the ECO's reroute and 68.7 ps at TT after it. The
tree had been sized on an M5 wire estimate, but the router puts the leaf
nets on M2 and M3, which have about twice the resistance of M5. route_03
measured the layers of the routed clock nets (``make clock-layers``):

.. list-table::
   :header-rows: 1

   * - nets
     - wire
     - layers, share of length
     - mean resistance, capacitance
   * - 504 leaves
     - 13,545 um
     - M2 48.7%, M3 47.2%, M4 2.7%, M6 1.4%
     - 40.4 ohm/um, 0.170 fF/um
   * - 102 trunk nets
     - 4,648 um
     - M4 45.7%, M5 45.7%, M3 4.2%, M6 2.7%, M2 1.7%
     - 20.7 ohm/um, 0.179 fF/um

The M5 estimate (19.3 ohm/um, 0.172 fF/um) fits the trunk, so the tree is
still built on it. The leaves are judged on their own figures, 40.4 ohm/um
and 0.170 fF/um (``CTS_LEAF_WIRE_RES`` and ``CTS_LEAF_WIRE_CAP``).

A leaf of 25 sinks loads its ``BUFx12`` with about 12 fF of clock pins
(0.46 fF a scan flop at SS) and 27 um of wire (route_03's mean, 4.6 fF),
half the load of a 50-sink leaf, and its RC term falls by about four times, since both the wire and
the pin load that it carries are halved. route_03 routed such leaves at
25.4 ps mean and 32.6 ps worst at SS, against the 50 ps that the tree
stage aims at, so the leaf size leaves room for the RAM and trunk nets,
which are the worst pins.

After the tree the stage judges every clock net at SS. A leaf is judged
on the leaf figures and a trunk net on M5, and a net over 50 ps
(``CTS_SLEW_PS``) is mended. A net with gates, registers or RAM buffers
below it is split: its sinks are parted into two clusters by two-means,
and a copy of its driver takes the cluster farther from the driver and
stands at its centre, so both halves keep the tree's depth and each spans
only its own cluster. A trunk net, which drives tree buffers only, has
its buffer sized up first (``BUFx12`` to ``BUFx16f`` to ``BUFx24``) and
is split only at the largest size, with the copy halfway between the
driver and its cluster's centre. Each split loads the net above with one
more buffer, and in signoff_11, where trunk nets were split like leaves,
the splits climbed the core tree round by round to its first buffer,
whose copy then needed a repeater on the root wire. The core tree's
insertion came to 364.9 ps at SS after the tree, against 331.2 ps with
the sizing (run clock_01). A slow net whose sinks all stand farther than
40 um (the root gate's wire to the top of the ts tree) gets a repeater
halfway instead. Up to eight rounds run (``CTS_SLEW_ROUNDS``), since the
gates add loads to the nets above the leaves; clock_01 settled in six.

The M5 estimate came within 0 to 21% of a global route on most trunk
nets, but one trunk net of ten buffers over 40 by 45 um read 47.6 ps on
it and 84.0 ps on the functional hold stage's global route (clock_01).
The stage therefore routes the tree globally after the rounds, mends the
nets over 50 ps on those routes the same way, and repeats this up to
three times (``CTS_ROUTE_SLEW_ROUNDS``), all before its timing repair. route_03, built without this step, routed one ts
trunk net of 11 sinks at 84.1 ps at SS (73.1 ps at TT), and the
configuration clock gate drove its 57 registers with no buffer between.

Gated leaves
------------

The placer lays a queue's ring out bit by bit, so the 67 flops of one
ring entry spread over the whole queue (about 45 by 60 um), and a 20 um
window holds about nine of them. A gated leaf therefore carries fewer
sinks than a tree leaf, and its diameter is set on that basis. The wire of
a leaf grows about as the square root of its sink count times its area,
so 12 sinks over 30 um need about the wire of 25 sinks over 20 um (about
28 um), with half the pin load. Gated leaves are therefore cut to 25 sinks
within 30 um (``CTS_GATE_CLUSTER_DIAMETER``), along the longer side of
their box. The slew rounds below judge a gated leaf like any other leaf,
and a split copies the gate, so the diameter sets the number of clones
rather than the slew.

Result (route_01)
-----------------

The figures of this section come from route_01 (PHASE_ERR_W 24, the RAM
pins on shared leaves). The trees have 281 buffers on the core domain (238 leaves, five stages),
10 on the ts domain and 9 on the APB domain, plus four RAM buffers on the
ts domain. Insertion is the largest clock arrival at a sink of the domain,
at SS with the 5% late derate.

.. list-table::
   :header-rows: 1

   * - domain
     - insertion, SS, tree stage
     - insertion, SS, global route
     - insertion, FF, global route
   * - core
     - 402 ps
     - 424 ps
     - 260 ps
   * - ts
     - 295 ps
     - 302 ps
     - 183 ps
   * - APB
     - 148 ps
     - 152 ps
     - 89 ps

The steps that led to this tree were tried on the placed database and
judged on one core register's arrival at SS:

.. list-table::
   :header-rows: 1

   * - tree
     - core register arrival, SS
   * - root gates where placement left them, 30 sinks a leaf
     - 480 ps
   * - switch and gate moved to the clock pins and held there
     - 424 ps
   * - root gates sized to ``ICGx5``
     - 361 ps

In route_01 the core domain missed the 350 ps insertion limit at SS. Its
latest sinks were the RAM clock pins, because each RAM pin loaded its leaf
with 25 fF on top of up to 50 register pins. The core RAM pins arrived
about 110 ps after the earliest core registers at SS, which also broke the
80 ps skew limit. Every RAM now has its own buffer under the net above the
leaves (see the plan above).

Hold repair uses a 15 ps margin at both corners. The RAM pin keep-outs
take the hold buffers in front of the RAM inputs.

Routing
=======

Signals route on M2 to M7 and clocks on M4 to M7, with a layer adjustment
of 0.25, as in the trial route of the placement stage. M1 carries only
the cell pins, and nothing routes above M7, which holds the supply pins.
Setup and hold are repaired once more on the global-route parasitics,
with the routes kept up to date, before detailed routing, and then hold
in the shift view (see the hold repair above). Before that, the
functional hold stage ends with a global route of its own, and every
clock net whose worst pin slew at SS exceeds 50 ps on it is mended as at
the tree stage, except that a trunk net is split there only if it stays
over the functional ECO's 56 ps at its largest size, which the ECO would
split anyway. Splitting trunk buffers at 50 ps there loaded the nets
above them and moved the core tree's arrivals apart by up to 50 ps
(signoff_11b). The tree stage's wire figures missed a few gated leaves
by up to 37% (signoff_11a), while the global routes fell short of the
routed slew by at most 4.8 ps on the nets over 40 ps, so the split keeps
the routed clock nets 6 ps inside the functional ECO's threshold. The
mend comes last in its session because the resizer's parasitics do not
follow such database edits, and its next repair stops on them
(EST-0104). The ASAP7
technology LEF has no antenna rules and the kit has no diode, so the
antenna check runs and is expected to be empty.

Fill uses ``FILLER`` and ``FILLERxp5``. The GDS is streamed by KLayout
with the platform's layer map. The RAM has no layout in the kit and stays
an empty cell, which sign-off treats as a black box.

Results of route_01
===================

Slack is the worst of all clocks at each scene, with the core clock the
worst everywhere. The tree and global-route figures rest on estimated
parasitics, the detailed-route figures on parasitics extracted with the
platform's rules. Run times are on six threads.

.. list-table::
   :header-rows: 1

   * - stage
     - run time
     - setup WNS, SS
     - hold WNS, SS
     - hold WNS, FF
     - overflow
     - router violations
   * - ``cts``
     - 4 min
     - +2.1 ps
     - +32.7 ps
     - +13.7 ps
     -
     -
   * - ``global_route``, before repair
     - 
     - -58.4 ps (TNS -826 ps)
     - 0 ps
     - -5.3 ps
     - 0
     -
   * - ``global_route``
     - 5 min
     - +0.6 ps
     - +37.1 ps
     - +14.8 ps
     - 0
     -
   * - ``detail_route``
     - 61 min (54 in the router)
     - +11.5 ps
     - +30.7 ps
     - +0.4 ps
     -
     - 0
   * - ``fill``, ``final``, ``gds``
     - 1 min
     -
     -
     -
     -
     -

No negative slack remains in either scene, so every TNS is 0. Hold repair
added 5,137 buffers after the tree and 601 after global routing. Global
routing used 49% of M2, 41% of M3, 27% of M4, 9% of M5, 14% of M6 and
1% of M7. Detailed routing took 537,690 um of wire and 874,824 vias. It
started from 24,773 violations and reached none in its sixth pass.
``check_antennas`` found nothing.

Sign-off of route_01
====================

``signoff run`` read ``final.odb``, ``final.gds`` and the synthesized
netlist, through a copy of ``signoff/dcr_bank.toml`` whose ``[files]``
name the back end's outputs. Setup is met in every mode at every corner
(worst +11.5 ps, func and capture at SS). Hold is met in func and capture
(worst +3.2 ps at FF) and missed in shift.

.. list-table::
   :header-rows: 1

   * - mode
     - setup WNS SS / TT / FF
     - hold WNS SS / TT / FF
   * - func
     - +11.5 / +297 / +450 ps
     - +30.7 / +13.8 / +3.2 ps
   * - capture
     - +11.5 / +297 / +441 ps
     - +28.5 / +13.8 / +3.2 ps
   * - shift
     - +371 / +430 / +465 ps
     - -120.9 / -97.4 / -84.4 ps

In shift every tree runs on ``clk_shift``, so the functional ``D`` paths
between the APB and core domains, which the flow constraints treat as
crossings without a hold check, become same-clock paths between trees of
350 ps and 140 ps insertion. 144 to 165 endpoints miss, by 6.3 to 7.4 ns
in all, and ``scan_out[15]`` misses its output hold by 48 to 59 ps.
Routing (no router marker, open or short), DRC (stock rules aside, on 56
of 280 windows), LVS, grid, placement, macros, parasitics, electrical and
corners pass. The gate-level benches pass on the synthesized netlist and
fail on the final one: mapper counts one too high, one APB read and a
same-edge collision on a frequency-word RAM. The workload is one of them,
so power and IR drop were not measured. The cause is not found yet. The
final netlist differs from the synthesized one by the clock trees, the
repair and hold buffers and the four clock gates sized to ``ICGx5``.

What failed
===========

Later runs and their sign-off are recorded under ``runs/``; the run table
there names the commit of each.

* The first tree, built with the root gates where placement left them,
  had 480 ps of insertion. The tree builder had moved each root gate to
  the middle of its sinks, so the switch's OR gate drove about 100 um of
  wire, and the configuration clock gate split the core domain into a
  register tree and a one-sink macro tree behind an extra buffer. Moving
  and holding the roots, sizing the gates and hanging the configuration
  gate on the tree by hand brought a core register to 361 ps.
* The core domain still misses 350 ps of insertion and 80 ps of skew at
  SS, because of the RAM clock pins on shared leaves (see the tree
  results). The ts and APB domains meet both.
* ``detailed_route -bottom_routing_layer`` is refused by this OpenROAD
  (DRT-0509), so the layers are set by ``set_routing_layers``.
* ``filler_placement`` with LVT fillers alone stops on the RVT rows'
  implant (DPL-0050), so every flavour's fillers are listed.
* The first RAM clock buffers had the same name as their output nets.
  OpenSTA then mislaid part of those nets' parasitics (STA-1652) and Yosys
  refused the final netlist. The nets are now named ``clknet_ram_*``.
  The routed database was corrected by renaming those four nets, which
  gives the names that the script now writes.
* ``write_timing_model`` copies the header of the first library read, so
  the FF and TT Liberty views carried the SS library's nominal process,
  voltage and temperature. Each corner's session now reads its own
  libraries first, and the headers give the corner's own (0.70 V, 25 C at
  TT; 0.77 V, 0 C at FF in views_03).
