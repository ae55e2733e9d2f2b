==============================
dcr_bank implementation flow
==============================

We build ``dcr_bank`` with our own Yosys and OpenROAD scripts, one a
stage, driven by ``make``. Each stage reads the database of the stage
before it, writes its own under ``build/flow`` and leaves its reports in
``build/flow/reports``. The settings live in ``flow/settings.mk``,
grouped by stage, and every script reads them from the environment.

.. list-table::
   :header-rows: 1

   * - target
     - script
     - writes
     - work
   * - ``synth``
     - ``flow/synth.tcl``
     - ``synth.v``
     - elaboration by ``read_slang``, generic synthesis, flop and logic
       mapping to the SS libraries
   * - ``floorplan``
     - ``flow/floorplan.tcl``
     - ``floorplan.odb``
     - synthesis buffers removed, tie cells split, core sized, RAMs
       placed, rows, taps, hold-buffer strips and pins
   * - ``pdn``
     - ``flow/pdn.tcl``
     - ``pdn.odb``
     - supply grid and its connectivity check
   * - ``scan``
     - ``flow/scan.tcl``
     - ``scan.odb``
     - scan flops, initial placement, chains stitched by location
   * - ``global_place``
     - ``flow/global_place.tcl``
     - ``global_place.odb``
     - port buffers, global placement, legalization, constraint and
       supply checks
   * - ``place``
     - ``flow/place.tcl``
     - ``place.odb``, ``place.png``
     - electrical and setup repair, legalization, trial global route and
       setup repair on its parasitics

Clock trees, hold repair, routing and the hand-off views follow in later
stages and are not part of these notes yet.

Constraints
===========

The constraints are in picoseconds and femtofarads, as the ASAP7 Liberty
files are. Each mode has one file, which sources the shared parts.

.. list-table::
   :header-rows: 1

   * - file
     - contents
     - read by
   * - ``sdc/dcr_bank_common.sdc``
     - the four clocks, uncertainty, 5% OCV on cells and nets, 10% on the
       RAMs, port drivers and loads
     - every mode
   * - ``sdc/dcr_bank_ports.sdc``
     - functional port budgets by interface, counted from the mean clock
       arrival (``at_mean_arrival``)
     - func, capture, flow
   * - ``sdc/dcr_bank_scan.sdc``
     - ``scan_in`` and ``scan_out`` budgets against ``clk_shift``
     - shift, flow
   * - ``sdc/dcr_bank_crossings.sdc``
     - one destination period as ``set_max_delay -ignore_clock_latency``
       and no hold check, for each pair of clocks that has crossings, and
       for each raw reset
     - every mode
   * - ``sdc/dcr_bank_func.sdc``, ``_shift.sdc``, ``_capture.sdc``
     - case analysis on ``test_mode`` and ``scan_en`` and on the clock
       switches' leg enables, and the mode's own bounds
     - sign-off, one each
   * - ``sdc/dcr_bank_flow.sdc``
     - the functional clocks with the test controls left free
     - every flow stage

The three mode files hold what *dcr_bank clocking and resets* says about
each mode. In func, ``test_mode`` at 0 reaches the switch legs and the
gate enables by itself. In shift and capture the legs are held on the
AND2 enable pins ``u_occ_*.u_mux.u_pll_leg/B`` and ``u_shift_leg/B``,
because flops decide them there. Port budgets stand only where the locked
limits give one (functional ports in func and capture, scan ports in
shift). Outputs that no budget covers in a mode (the functional outputs
in shift, ``scan_out`` in func and capture) are bounded by one shift
period instead.

The flow reads its own file for two reasons. First, OpenSTA passes no
rising edge through an ICG whose enable is held at 1, and in func
``test_mode`` at 0 holds the pulse gates and the APB gate open, which
leaves every register of the block untimed. Second, shift paths must be
timed in the flow so that they get hold repair later. So the flow file
leaves ``test_mode`` free, gives ``scan_en`` a ``clk_shift`` budget and
holds the ``clk_shift`` legs off at ``u_shift_leg/B`` and at the APB
mux's ``B2`` pin. Each tree then carries its functional clock, with
``scan_en`` and the scan ports timed into it as crossings.

``check_setup -multiple_clock`` reports every register behind a clock
switch, in every mode, because its trace of the clock network ignores
case analysis. The arrivals at those clock pins carry one clock, so the
flow's constraint check leaves that test out.

Synthesis
=========

Yosys reads the RTL named in ``design.json`` with ``read_slang``, keeps the
RAM as a black box from its Liberty and maps to the ASAP7 SS (0.63 V,
100 C) LVT libraries. Following the kit's notes for designs of this size,
adders get no kit adder map, multipliers are Booth-encoded, carry chains
use the Kogge-Stone map that ships with Yosys, and ABC maps for a delay
target of 1,176 ps. Flops come out as ``DFFHQNx1``, since ``DFFHQx4`` has
no scan twin. Each flop is renamed after its register (``NAME_reg``), so
that equivalence and the crossing checks find the RTL's names. The
synthesized cell counts go to ``reports/synth_stat.txt``, with the
totals of cells, flops, buffers and logic cells in
``reports/synth_cells.rpt``.

.. list-table::
   :header-rows: 1

   * - figure
     - planned
     - synthesized
   * - cells, all
     - about 42,000
     - 80,271
   * - of which ABC buffers
     - 
     - 14,740
   * - flops
     - about 11,400
     - 12,365
   * - cell area, RAMs aside
     - 7,500 um2
     - 10,187 um2

The floorplan stage removes the ABC buffers, which only serve ABC's own
load model, and gives every constant input its own tie cell.

Floorplan
=========

Core size
---------

The core is a 3:2 rectangle at 56% utilization, counting standard cells,
taps and RAMs over the core. The cell area is taken after buffer removal,
with every flop counted at the area of the scan flop that replaces it,
and the taps are estimated at one every tap distance in each row plus
the row ends. Both sides are rounded to 2.16 um, the common step of the
row height (0.27 um) and the M4 pitch (0.048 um), so that the RAM rows
fall on row edges and RAM pins on tracks.

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - standard cells, as scan flops
     - 10,095 um2
   * - RAMs, ten of 8.36 x 33.6 um
     - 2,809 um2
   * - taps (estimate)
     - 126 um2
   * - core
     - 187.92 x 125.28 um (23,543 um2)
   * - die, with a 4.32 um margin for pins
     - 196.56 x 133.92 um

The plan's first estimate was 166 x 111 um. The synthesized logic is a
third larger than planned, so the core grew with it. ``PHASE_ERR_W`` and
the RTL set the size, and the floorplan follows the netlist by itself.

RAM placement
-------------

The RAMs stand upright (R0, pins on the west edge) in two rows, one on
each of the north and south core edges, so that no sliver of rows is
left between a RAM and the edge. The south row mirrors the north row
about the centerline. The script finds each RAM by the name of its
wrapper and places it from fractions of the core width.

.. list-table::
   :header-rows: 1

   * - RAMs
     - row
     - x from the core's west edge
   * - ``u_pipe0`` state lo, state hi, config
     - north
     - from 18% of the width, one every 24.62 um
   * - ``u_pipe1`` state lo, state hi, config
     - south
     - as ``u_pipe0``
   * - ``u_fw0`` / ``u_fw1``
     - north / south
     - 66% of the width
   * - ``u_nco`` phase 0 / phase 1
     - north / south
     - flush with the east edge

* A RAM's bottom edge sits on a 2.16 um step from the core's origin. The
  core height is a multiple of the same step, so the north row ends
  0.96 um below the core's top edge, inside the RAM halo, and no sliver
  row is left.
* RAM rows under 14 um get no tap, so every gap in a RAM row is either
  none or at least 16.2 um: 14 um of rows and a 1.08 um halo on each
  side. The pitch in a pipeline group is 24.62 um, rounded to 0.432 um.
* Each RAM has a soft placement blockage 3 um wide along its pin edge,
  outside its halo. The RAM inputs need about 50 ps of hold at every
  corner, about five buffers each. With 146 inputs and 0.073 um2 a
  ``BUFx2``, that is 53 um2 a RAM, which fills the 100 um2 strip to about
  half.
* The floorplan stage stops on a RAM that is not fixed, upright, inside
  the core, on the manufacturing grid and on a row edge, that overlaps
  another, or that leaves a gap under the channel width.

The pipelines' logic fills the middle between the two RAM rows, the
intake the west side and the NCO the east side, by placement.

Pin plan
--------

.. list-table::
   :header-rows: 1

   * - ports
     - edge
     - where
     - layers
   * - ``fab0_*``
     - west
     - north half
     - M4, M6
   * - ``fab1_*``
     - west
     - south half
     - M4, M6
   * - ``map_*``
     - east
     - 12 um either side of mid-height
     - M4, M6
   * - ``clk_shift``, ``clk_core``, ``clk_ts``, ``pclk``
     - south
     - 2 um either side of the centre, in that order
     - M5
   * - resets, ``ts_sync``
     - south
     - just east of the clocks
     - M5
   * - APB
     - south
     - 40 um west of the centre
     - M5
   * - ``scan_in``, ``scan_out``, ``test_mode``, ``scan_en``
     - south
     - 8 to 30 um east of the centre
     - M5

The north edge has no pins. The clock controllers, the test sequencer and
the tick counter are pulled next to the clock pins by their connections.

Power grid
==========

The grid has M1 and M2 rails on every row, vertical M5 straps, horizontal
M6 straps and vertical M7 straps that are the block's supply pins. The
RAMs' supply pins are M4 bars across their whole width, which a macro
grid of M5 straps at a 2.16 um pitch ties to the M6 straps above. M6 to
M7 vias use a 0.078 um cut pitch, because the default arrays break the
V6 spacing rule.

.. list-table::
   :header-rows: 1

   * - layer
     - width
     - pitch of each net
   * - M1, M2 rails
     - 0.018 um
     - 0.54 um
   * - M5 straps
     - 0.12 um
     - 10.8 um (2.16 um over RAMs)
   * - M6 straps
     - 0.288 um
     - 10.8 um
   * - M7 straps and pins
     - 0.544 um
     - 10.8 um

We sized the pitches against 3% static drop on each rail at the typical
corner (21 mV at 0.7 V), with the supply fed at every M7 strap.

* The RAMs take 3 mW each, 30 mW together, over 281 um2 each, which is
  15 uA/um2.
* ``make power-estimate`` gives 8.5 mW for the standard cells at TT after
  global placement, with the inputs toggling in a fifth of the cycles and
  no clock trees yet. We size for 40 mW, which leaves room for the trees
  and the workload's activity. Over the 20,700 um2 of core outside the
  RAMs that is about 2.7 uA/um2, and we allow twice that for hot spots.
* Sheet resistances from the platform's RC table: M1 1.27, M2 0.83, M5
  0.46, M6 0.38, M7 0.40 ohm per square. Vias 17 ohm a cut (V1 to V3)
  and 12 ohm (V4, V5), 8 ohm (V6).

.. list-table::
   :header-rows: 1

   * - part of the path
     - cells (5.5 uA/um2)
     - RAMs (15 uA/um2)
   * - M1 and M2 rails between M5 straps
     - 1.2 mV
     - none
   * - M4 pin bars between macro-grid straps
     - none
     - under 0.1 mV
   * - M5 straps between M6 straps
     - 3.4 mV
     - 1.8 mV
   * - M2 to M5 via stacks
     - 1.5 mV
     - none
   * - M5 to M6 vias
     - 3.8 mV
     - 2.0 mV
   * - M6 straps between M7 straps
     - 1.1 mV
     - 3.1 mV
   * - M6 to M7 vias
     - 1.3 mV
     - 3.5 mV
   * - total
     - 12.3 mV (1.8%)
     - 10.5 mV (1.5%)

Each strap's drop is the one of a line fed at both ends and loaded
evenly, i r L^2 / 8. The estimate leaves about 40% of the 3% for what
the hand estimate misses. Sign-off measures the drop on the routed
layout, and the M6 and M7 pitches are the first to halve if it reads
high. The straps take about 4% of the M5 tracks, 7% of M6 and 12% of M7.

Scan
====

The scan stage replaces every ``DFFHQNx1`` outside the clock controllers
by ``SDFHx1_ASAP7_75t_L``. Controller and test-sequencer flops carry
``occ_`` in their names and stay out, and the reset synchronizers'
release flops have an asynchronous clear and no scan twin. odb cannot
swap masters with different pin counts, so each flop is made anew under
its name with its clock, data and output nets.

The 16 chains are shared out by each domain's flop count. A flop's domain
is found by tracing its clock net back through clock gates and buffers to
``u_occ_core``, ``u_occ_ts`` or ``u_pclk_mux``.

.. list-table::
   :header-rows: 1

   * - domain
     - scan flops
     - chains
     - length
   * - core
     - 11,874
     - 14
     - 848 or 849
   * - ts
     - 322
     - 1
     - 322
   * - pclk
     - 87
     - 1
     - 87

A quick initial placement gives each flop a location. A domain's flops
are cut into vertical slabs of equal count, one a chain, and each chain
runs up the west half of its slab and down the east half, so that both
ends return to the scan ports on the south edge. A chain never ends on a
``sync_stage1`` flop. Every scan flop's ``SE`` pin takes ``scan_en``.
``reports/scan_chains.rpt`` lists each chain's ends. Global placement
starts from the initial placement, with the chains in.

Once the clock trees are built, each chain is regrouped by clock net. It
keeps its flops and its ports, and its flops are taken one clock net at a
time, in the order in which the nets first appear along the chain. Two
neighbours on different gate clones need hold buffers on the shift path
between them, so this cut the tree stage's hold buffers from 9,944 to
4,519 and the shift hold buffers from 2,889 to 1,927 (run hold_01).
From release 1.2 the regrouping follows the clock (``flow/scan_order.tcl``).
The flops of one leaf net are taken latest clock at FF first. The nets
start in the order in which their first flop appears along the chain, and
each net but the first and the last may then move by up to 16 places,
wherever that lowers the cost of its links most. A link costs the time by
which its capture clock follows its launch clock, plus 0.02 ps per um of
wire, so a net moves only where it saves at least 1 ps of late clock for
each 50 um of scan wire that it adds. A free sort of the nets by arrival
would nearly double the scan wire (178,088 against 93,775 um on
signoff_08's tree). The arrivals are read in the functional view on the
placement estimate, with the clock wires on M5 as the slew rounds leave
them. On the same estimate the shift view's arrivals differ only by a
constant per tree, so the order serves both views. On signoff_08's tree,
before any repair, the links whose capture clock arrives late fell from
6,002 (4,947 ps in all) to 1,694 (1,992 ps), the scan inputs that miss
hold from 157 to 54 in the functional view and from 319 to 213 in the
shift view, and the scan wire from 93,775 to 89,455 um. Most links that
take a hold cell have no late capture clock at all, since a leaf net's
arrivals spread by about 1 ps, and the repair's margin sets their number.

``reports/scan_chains_tree.rpt`` lists the chains as built, and the own
scan checks read it.

While the chains shift, each RAM's write enable and address come from
scan flops that hold shifted data, so a RAM would take random writes, and
a write and a read of one row on one edge, which the RAM model rejects.
The scan stage therefore gates every RAM's ``wen_in`` with the inverted
``scan_en`` (one ``INVx2`` and an ``AND2x2`` a RAM). With ``scan_en`` at 0,
as in the functional and capture modes, the gate passes the enable
unchanged, so the equivalence check, which holds ``scan_en`` at 0, sees the
RTL's function. The RAMs keep their contents through shift, and a capture
writes them from whatever the chains loaded; every core RAM is cleared by
the core reset that follows test mode.

Placement
=========

Global placement is timing driven and routability driven at a target
density of 0.62, after ``buffer_ports`` has put a ``BUFx4`` at every port,
and is legalized at once so that the checks can judge keep-outs and taps.
Before legalization each port buffer is moved back to its pin. The placer
had pulled the APB buffers 50 um inside the edge, and the hand-off timing
models, which time a port from an ideal ramp at the pin, then missed that
wire by up to 6 ps (run signoff_06). Electrical repair and setup repair
follow on placement parasitics, then legalization and a trial global route
on M2 to M7 (clock nets M4 to M7). Setup is repaired once more on the
global-route parasitics, since the placement estimate missed long nets by
up to 90 ps, and the routes are updated incrementally. The libraries are
SS, LVT with SLVT and RVT allowed, and repair may swap Vt. The SLVT share
is written to ``reports/place_vt.rpt``. Slack per clock, at SS with OCV
and uncertainty and ideal clocks, goes to ``reports/place_slack.rpt``.

Clock tree plan
===============

The trees are built in a later stage. The plan for it:

* Each tree starts at its root gate (``u_occ_core.u_pulse_gate``,
  ``u_occ_ts.u_pulse_gate``, ``u_pclk_mux.u_gate``), which placement
  puts beside the clock pins at the south centre.
* Buffers are ``BUFx12`` LVT, with the clock wire RC set to M5's
  (``set_wire_rc -clock -layer M5``) instead of the platform's 51 ohm/um.
  Clock nets route on M4 to M7 with double spacing on the trunks.
* The RAM clock pins are taken off their nets before the tree is built
  and hung on the register tree after it, so that the builder does not
  give them a macro tree of their own.
* The farthest core sink is the NE phase RAM, about 90 um east and
  125 um north of the root. The estimate at SS is about 65 ps through the
  switch and root gate, 125 ps of trunk in five buffer stages, 35 ps in
  a functional clock gate and 50 ps in two leaf stages, so about 300 ps
  of insertion against the 350 ps limit.
* After the tree the constraints are read again with
  ``clock_tree_built`` set, so that port budgets count from the mean
  register arrival, and the generated clocks the switches need, if any,
  are made only then.

Checks
======

``make flow-ci`` runs in CI. It builds the flow through global placement
in ``build/flow/ci`` without timing-driven weighting, which would take
most of CI's time, then runs ``signoff run --early`` on the placed
database and ``scripts/check_floorplan.tcl``. Each step fails the target
when it fails.

.. list-table::
   :header-rows: 1

   * - failure
     - where
   * - a constraint name that matches nothing
     - every stage, where reading the constraints stops on any warning
   * - an illegal RAM
     - floorplan stage
   * - an unconnected supply pin, or a grid with a disconnected part
     - power grid stage
   * - an unconstrained endpoint, an unclocked register, a loop
     - global placement stage (``check_setup``)
   * - constraints, exceptions and taps against the locked limits
     - ``signoff run --early``
   * - utilization, SLVT share, keep-outs, pin sides, RAM orientation,
       chains and routing layers against this plan
     - ``scripts/check_floorplan.tcl``

Two targets show that these checks fail on bad input. ``make
check-floorplan-fails`` turns a RAM, moves a fabric pin to the north edge
and breaks a chain in a copy of the placed database, and passes only when
the floorplan check rejects it. ``make flow-checks-fail`` reads a
constraint file with a port name that does not exist and one that leaves
the outputs without budgets (both in ``tests/cases``), takes a port
buffer's supply pin off its net, and runs the floorplan with the
frequency-word RAMs pushed against the phase RAMs. It passes only when
each of the four checks stops.

Results
=======

The figures below come from the first placement, run place_01 at commit
aace6e5, with ``PHASE_ERR_W`` at 24 on 8 threads. The design is built with
``PHASE_ERR_W`` at 18 (run place_02).
Timing is at SS with OCV derates and setup uncertainty, with ideal
clocks and global-route parasitics. The RAM timing rests on its
typical-only Liberty with a 10% derate, so it is an estimate.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - instances after placement
     - 69,503 (4,130 taps, 583 ties, 10 RAMs, 3,406 repair buffers)
   * - cell area with RAMs
     - 13,347 um2
   * - utilization
     - 56.7%
   * - clk_core WNS / TNS
     - -2.2 ps / -2.2 ps (one endpoint)
   * - clk_ts WNS / TNS
     - +170 ps / 0
   * - pclk, clk_shift
     - met
   * - trial global route
     - no overflow, 24.9% of the derated resources, 654,549 um
   * - SLVT cells
     - 7
   * - ``signoff run --early``
     - PARTIAL: lock, placement, constrained, exceptions and sdc pass

The one clk_core miss is ``u_fw0.u_ram.u_macro/wdata_in[21]``. The
longest register paths are the integrator adds of the filter pipelines
(``u_pipe1.activate`` to ``integrator_c9``, 8 ps of slack) and the
128-bit counter in ``u_regs`` (0.7 ps). Before the second setup repair,
on placement parasitics only, the integrator path read -91 ps at global
route.

.. list-table::
   :header-rows: 1

   * - stage
     - time
   * - synthesis
     - 1.3 min
   * - floorplan, power grid, scan
     - 1.5 min
   * - global placement, timing driven, and legalization
     - 11 min
   * - repair, trial route, second repair
     - 12 min
   * - ``make flow-ci`` from a clean folder
     - 6.7 min

The instance count is 45% over the 48,000 that the plan expects, because
the synthesized logic is larger than planned (53,000 logic cells against
about 30,000). ``PHASE_ERR_W`` and the RTL decide that, and the
floorplan follows.
