============================
dcr_bank clocking and resets
============================

``dcr_bank`` has three clock trees, one for each functional domain: the core
tree on ``clk_core`` (850 MHz), the ts tree on ``clk_ts`` (622.08 MHz) and
the APB tree on ``pclk`` (100 MHz). In scan shift all three run on
``clk_shift`` (100 MHz) from the chip test controller. Each tree starts at a
small root structure inside the clock pins at the south edge, and every sink
of the domain, RAM clock pins included, hangs below it.

.. list-table::
   :header-rows: 1

   * - tree
     - root instance
     - module
     - cells on the clock path
   * - core
     - ``u_occ_core``
     - ``dcr_occ``
     - ``AND2x2``, ``OR2x2``, ``ICGx1``
   * - ts
     - ``u_occ_ts``
     - ``dcr_occ``
     - ``AND2x2``, ``OR2x2``, ``ICGx1``
   * - APB
     - ``u_pclk_mux``
     - ``dcr_pclk_mux``
     - ``AO22x2``, ``ICGx1``

A test sequencer, ``u_test_seq`` (``dcr_test_seq``), runs on ``clk_shift``
outside every tree and tells the three roots which clock to pass and when.
The clock-path cells are LVT kit cells instantiated in the RTL, so that
synthesis keeps them as they are and the constraints can name their pins.

Modes
=====

.. list-table::
   :header-rows: 1

   * - mode
     - ``test_mode``
     - ``scan_en``
     - core and ts trees
     - APB tree
   * - func
     - 0
     - 0
     - ``clk_core``, ``clk_ts``
     - ``pclk``
   * - shift
     - 1
     - 1
     - ``clk_shift``
     - ``clk_shift``
   * - capture
     - 1
     - 0
     - two PLL pulses each, core first
     - two ``clk_shift`` pulses, after the ts pulses

Both PLL clocks and ``clk_shift`` must run throughout test mode. ``pclk``
need not.

Functional mode
===============

With ``test_mode`` at 0 the roots pass the functional clocks by logic alone.
In each controller ``test_mode`` holds the PLL leg of the clock switch on,
the ``clk_shift`` leg off and the pulse gate open. In the APB root it selects
``pclk`` and opens the gate. No flop of the controllers or of the sequencer
takes part, so the trees run from power-up from any start state, whether
``clk_shift`` runs or not.

When ``clk_shift`` does run in this mode, the switches are preset to their
PLL side and the sequencer rests at the end of a capture. Test mode then
starts from a known state, in four-state simulation as well.

Controller
==========

Clock switch
------------

``dcr_clock_mux`` (``u_mux`` in each controller) joins two legs with an OR2
(``u_merge``). Each leg is an AND2 (``u_pll_leg``, ``u_shift_leg``) of its
clock and an enable from a flop on the falling edge of the same clock. A leg
therefore starts and stops only while its clock is low and never passes part
of a pulse.

The ``clk_shift`` side leads, with a four-phase grant (``occ_grant``) to the
PLL side:

* The grant rises when ``select_pll`` is high and the PLL leg is seen off.
  The shift leg (``occ_shift_on``) goes off on the same falling edge.
* The PLL side takes the grant through a two-flop synchronizer
  (``occ_grant_sync``) and sets its leg enable (``occ_pll_on``) on the next
  falling edge of the PLL clock.
* The grant falls when ``select_pll`` is low and the PLL leg is seen on. The
  PLL leg follows in the same way.
* The shift leg comes back when ``select_pll`` and the grant are low and the
  PLL leg is seen off through ``occ_pll_on_sync``.

The grant changes only after the other side has been seen to follow, so the
legs are never on together, even for a select pulse shorter than the
handshake.

Pulse gate
----------

An ICG (``u_pulse_gate``) follows the switch. In test mode its enable is bit
0 of ``occ_pulse_state``, a two-bit count on the falling edge of the PLL
clock that steps through idle (00), first (01), second (11) and done (10)
while the PLL leg is on, and returns to idle when the leg goes off. The Gray
order makes the enable a flop output with no decode glitch. The falling edge
gives the gate half a PLL period of setup and of hold against the switch
output. The gate's test enable takes ``shift_enable`` from the sequencer.

The count is idle when the PLL leg comes on and done when it goes off, so
the gate is closed at both switches and no pulse that a switch could cut
would reach the tree.

Test sequencer
--------------

``dcr_test_seq`` keeps ``test_mode & scan_en`` of the last rising
``clk_shift`` edge in ``occ_phase`` and counts the edges since it last
changed in ``occ_count``, which saturates at 7 and rests there in the
functional mode. Its outputs are decoded from these four flops.

.. list-table::
   :header-rows: 1

   * - output
     - high while
   * - ``core_select``
     - ``occ_phase`` is 0
   * - ``ts_select``
     - ``occ_phase`` is 0 and ``occ_count`` is at least 2
   * - ``pclk_pulse``
     - ``occ_phase`` is 0 and ``occ_count`` is 3 or 4
   * - ``shift_enable``
     - ``test_mode``, ``scan_en`` and ``occ_phase`` are 1 and ``occ_count``
       is at least 5

``shift_enable`` takes ``scan_en`` directly, so that all three gates close
before the first edge that samples ``scan_en`` low. In shift mode
``scan_en`` must therefore reach the gates before the next rising
``clk_shift`` edge, which leaves 6 ns after its 4 ns input delay.

APB test mux
------------

``dcr_pclk_mux`` selects ``pclk`` or ``clk_shift`` with an AO22 (``u_mux``)
driven by ``test_mode`` alone. The select is static within a mode, so no
glitch-free switch is needed and ``pclk`` may stop in test. An ICG
(``u_gate``) follows, opened by the functional mode, by ``pclk_pulse`` in
capture and by ``shift_enable`` in shift.

The gate in test mode is what makes the APB capture exact. Without it the
tree keeps taking ``clk_shift`` edges around each capture, so its flops
capture a number of times that depends on where ``scan_en`` falls against
the PLL phases, and shift resumes on an edge that depends on those phases
too.

Capture sequence
================

C1 is the first rising ``clk_shift`` edge at which ``scan_en`` is low, C2 the
next, and so on. R1 is the first rising edge at which ``scan_en`` is high
again. T is the period of the PLL clock concerned. The last shift edge in
every tree is the one before C1.

.. list-table::
   :header-rows: 1

   * - edge
     - event
   * - C1
     - ``core_select`` rises. At C1 + 5 ns the core switch stops its shift
       leg and raises its grant.
   * - C1 + 5 ns + 1.5 T to 2.5 T
     - The core PLL leg comes on (one T later if the first synchronizer
       stage resolves late).
   * - 1.5 T and 2.5 T after that
     - The two core pulses, one period apart.
   * - C2
     - ``ts_select`` rises, and the ts controller follows the same steps
       from C2 + 5 ns.
   * - C4, C5
     - The APB tree takes these two ``clk_shift`` edges.
   * - R1
     - Both selects fall. The grants fall at R1 + 5 ns.
   * - R4 + 5 ns at the latest
     - Both switches are back on ``clk_shift``.
   * - R6
     - First shift edge in all three trees.

Each capture thus gives every tree exactly two pulses: two ``clk_core``
pulses one period apart, then two ``clk_ts`` pulses one period apart, then
two ``clk_shift`` pulses 10 ns apart, which is the APB domain's own rate.

With the design's clocks the pulses fall in these windows, taken from C1.
The first pulse comes between G + 3 T and G + 5 T and the pair ends by
G + 6.5 T, where G is the controller's grant edge. The bounds allow for one
late synchronizer resolution.

.. list-table::
   :header-rows: 1

   * - tree
     - first pulse
     - second pulse ends
   * - core, T = 1.176 ns
     - 8.5 to 10.9 ns
     - by 12.6 ns
   * - ts, T = 1.608 ns
     - 19.8 to 23.0 ns
     - by 25.5 ns
   * - APB
     - 30 ns
     - 45 ns

The trees pulse in a fixed order with at least 7 ns between the core and ts
pulses and 4.5 ns between the ts and APB pulses. Every capture across a
crossing is therefore deterministic: a domain sees data from an earlier
domain after that domain's last pulse, and data from a later domain before
its first pulse. ATPG can model the capture as these six pulses in order,
without masking synchronizer first stages.

The same sequence holds for other PLL periods as long as:

* the ts pulses end before C4, which needs T(ts) of at most 2.3 ns,
* the core pulses end before the ts pulses start, which needs
  6.5 T(core) - 3 T(ts) below 10 ns.

After R1 each PLL leg goes off by R1 + 5 ns + 3.5 T, which is 13 ns at the
longest period allowed. The ``clk_shift`` side sees this at R3 at the
latest, so the shift legs are on by R4 + 5 ns. ``shift_enable`` rises after
R5 and opens the three gates for R6, one ``clk_shift`` period after the
latest switch.

The tester keeps to these rules:

* ``scan_en`` changes between rising ``clk_shift`` edges, as a ``clk_shift``
  input.
* ``scan_en`` stays low for at least five ``clk_shift`` cycles, so that C1
  to C5 sample it low. A longer capture adds nothing.
* After ``scan_en`` rises, R1 to R5 reach no tree. Load and unload start at
  R6, so each shift procedure begins with five pad cycles.

Checked on the netlist
----------------------

``make check-capture`` runs 16 captures on the final netlist in Verilator
and watches the three roots and both switch outputs. Its shift blocks are
36 ``clk_shift`` cycles long, so C1 falls on each eighth of both PLL
periods in turn. Every capture must give exactly two pulses at each root,
each a whole cycle (high for half the period) and one period apart,
inside the windows above. At both switch outputs every high time must be
half a PLL or half a ``clk_shift`` period, so that no pulse is cut at a
switch, and shift must resume.

The run is zero-delay. The cell models are built from the Liberty
functions and carry no specify blocks, so an SDF written by OpenSTA finds
no path to annotate (Icarus reported "Unable to match ModPath" for every
cell in a two-cell trial). The timing side of the switches therefore
rests on the sign-off command's clock-gating and pulse-width checks at SS
and FF, quoted with each closure run.

Trees as built
==============

``make check-clocks`` follows each tree on the final layout with the
parasitics extracted from it, one mode and corner a session. Insertion is
the latest rising arrival at a sink from the clock port, through the
controller, with the 5% late derate; skew is the spread of arrivals over
the tree's registers and RAM clock pins, gated and ungated together. In
shift every tree runs on ``clk_shift``, and in capture the APB tree does.
The limits are 80 ps of skew and 350 ps of insertion, and 60 ps of slew at
every clock pin. The figures are those of signoff_12 (release 1.2).

.. list-table::
   :header-rows: 1

   * - domain
     - mode
     - skew SS / TT / FF (ps)
     - insertion SS / TT / FF (ps)
     - worst clock-pin slew SS / TT / FF (ps)
   * - core (clk_core)
     - func
     - 51.6 / 48.9 / 48.7
     - 318.1 / 248.4 / 212.6
     - 52.6 / 45.6 / 46.3
   * - core (clk_core)
     - shift
     - 51.6 / 48.9 / 48.7
     - 329.4 / 255.6 / 217.6
     - 52.6 / 45.6 / 46.3
   * - core (clk_core)
     - capture
     - 51.6 / 48.9 / 48.7
     - 318.1 / 248.4 / 212.6
     - 52.6 / 45.6 / 46.3
   * - ts (clk_ts)
     - func
     - 42.8 / 32.0 / 27.3
     - 240.4 / 182.8 / 153.1
     - 46.6 / 38.4 / 36.7
   * - ts (clk_ts)
     - shift
     - 42.8 / 32.0 / 27.3
     - 249.8 / 188.8 / 157.3
     - 46.6 / 38.4 / 36.7
   * - ts (clk_ts)
     - capture
     - 42.8 / 32.0 / 27.3
     - 240.4 / 182.8 / 153.1
     - 46.6 / 38.4 / 36.7
   * - APB (pclk)
     - func
     - 12.3 / 8.9 / 7.4
     - 123.8 / 92.2 / 74.8
     - 40.7 / 29.9 / 24.8
   * - APB (pclk)
     - shift
     - 12.3 / 8.9 / 7.4
     - 142.0 / 103.1 / 81.4
     - 43.7 / 29.9 / 24.8
   * - APB (pclk)
     - capture
     - 12.3 / 8.9 / 7.4
     - 142.0 / 103.1 / 81.4
     - 43.7 / 29.9 / 24.8

The register clock gates sit one leaf stage above their flops, so the
gated sinks spread wider than the ungated ones. In func at SS the core
tree's 6,094 ungated sinks arrive from 268.2 to 311.4 ps and its 5,800
gated sinks from 266.5 to 318.1 ps. Release 1.0's core tree, with no
gated leaves, had 30.8 ps of skew at SS.

The worst slew over all 14,796 clock-network pins, from the ports to the
register, gate and RAM clock pins, is 52.6 ps at SS, 45.6 ps at TT and
46.3 ps at FF in every mode, at SS at
``u_intake.u_queue1.g_entry[4].u_gate.u_icg/CLK``, the clock pin of an
intake entry's load gate. The sign-off command reads 40.4 ps at TT over
the 12,315 register and RAM clock pins.

Entering and leaving test mode
==============================

* Enter test mode with ``clk_shift``, ``clk_core`` and ``clk_ts`` running.
  Raising ``test_mode`` and ``scan_en`` together counts as a rise of
  ``scan_en``, so the first shift edge is R6 after it. Raising ``test_mode``
  alone starts no capture.
* Change ``test_mode`` while ``clk_shift`` and ``pclk`` are low. It switches
  the APB mux by logic, and a change while either clock is high cuts or adds
  a pulse in the APB tree. At entry the first load overwrites whatever that
  pulse did.
* Leaving test mode hands the trees back to their functional clocks at once,
  which can cut a pulse in any tree. Every domain must be reset after test
  mode.

Resets
======

Each domain has a ``dcr_reset_sync`` clocked by its own tree:
``u_rst_core``, ``u_rst_ts`` and ``u_rst_p``. Two release flops
(``release_sync_stage1``, ``release_sync_stage2``) are cleared
asynchronously by the reset input and released through the synchronizer.
They are the only asynchronous-reset flops of the design. Two plain flops
(``reset_stage1``, ``reset_stage2``) follow, so that the functional reset is
synchronous in both edges.

.. list-table::
   :header-rows: 1

   * - output
     - asserted
     - released
   * - ``early_reset``
     - at once when the reset input falls
     - at the second rising edge after the input rises
   * - ``reset``
     - at the second rising edge after the input falls
     - at the fourth rising edge after the input rises

Edges are those of the domain's own tree, which matches *dcr_bank ports,
registers and outputs*, section *Domains and resets*. Every functional flop
uses ``reset`` as a synchronous reset. ``early_reset`` is for levels that
must fall before the domain's reset takes effect, such as the ts side's
time-valid level. Any low pulse that clears the release flops gives at least
two cycles of ``reset``, and the minimum lengths in that section are set by
the logic that each reset must clear, not by the synchronizer.

In test mode ``test_mode`` blocks the asynchronous clear. The release flops
have no scan twin in ASAP7, so they stay out of the chains, settle released
two edges after test entry and hold ``early_reset`` low. ``reset_stage1``
and ``reset_stage2`` are ordinary scan flops, so ATPG sets ``reset`` for a
capture through the chain. The reset inputs have no effect in test mode.

Flops excluded from scan
========================

The controller and sequencer flops decide which clock edges reach the
trees, so they must not be scan flops. Each has ``occ_`` in its register
or instance name, and the flow leaves out every flop whose name contains
``occ_`` as well as every flop with an asynchronous clear.

.. list-table::
   :header-rows: 1

   * - registers
     - module
     - clock
     - flops
   * - ``occ_phase``, ``occ_count``
     - ``dcr_test_seq``
     - ``clk_shift``, rising
     - 4
   * - ``occ_grant``, ``occ_shift_on``
     - ``dcr_clock_mux``
     - ``clk_shift``, falling
     - 2 per controller
   * - ``occ_pll_on_sync`` (``sync_stage1``, ``sync_stage2``)
     - ``dcr_clock_mux``
     - ``clk_shift``, rising
     - 2 per controller
   * - ``occ_grant_sync`` (``sync_stage1``, ``sync_stage2``)
     - ``dcr_clock_mux``
     - PLL clock, rising
     - 2 per controller
   * - ``occ_pll_on``
     - ``dcr_clock_mux``
     - PLL clock, falling
     - 1 per controller
   * - ``occ_pulse_state``
     - ``dcr_occ``
     - PLL clock, falling
     - 2 per controller
   * - ``release_sync_stage1``, ``release_sync_stage2``
     - ``dcr_reset_sync``
     - domain tree, asynchronous clear
     - 2 per domain

That is 28 flops, 22 of them in the clock controllers. The reset stages and
every other flop are scan flops. Synchronizer first stages are named
``sync_stage1``, and a chain must not end on one.

Constraints
===========

The constraints for each mode rest on these facts:

* In func, ``test_mode`` at 0 makes ``u_pll_leg/B`` 1, ``u_shift_leg/B`` 0
  and both gate enables 1 by constant propagation, so each tree carries its
  functional clock alone.
* In shift the switches rest on ``clk_shift``, with ``u_pll_leg/B`` at 0 and
  ``u_shift_leg/B`` at 1. Flop outputs decide these pins, so the shift SDC
  holds them by case analysis.
* While the capture pulses run, the switches rest on the PLL clocks, with
  ``u_pll_leg/B`` at 1 and ``u_shift_leg/B`` at 0, and the capture SDC holds
  them so. The APB tree carries ``clk_shift``.
* ``occ_pulse_state`` and the leg enables change on the falling edge, so
  their paths to the gate enable and to the AND2 pins are half-period paths
  against the next rising edge.
* Inside each controller ``occ_grant`` crosses to the PLL clock through
  ``occ_grant_sync`` and ``occ_pll_on`` crosses back through
  ``occ_pll_on_sync``. Both are two-flop synchronizers. The selects,
  ``pclk_pulse`` and ``shift_enable`` stay in the ``clk_shift`` domain up to
  the flops and gates that use them.

Wrappers
========

Synchronizer
------------

``dcr_sync2`` is two plain flops, ``sync_stage1`` and ``sync_stage2``,
``WIDTH`` bits wide, with no reset, so that scan and the crossing check see
a clean chain. It carries levels, held data and Gray-coded buses only.

Clock gate
----------

``dcr_clock_gate`` wraps ``ICGx1_ASAP7_75t_L``, whose pins are ``CLK``,
``ENA``, ``SE`` and ``GCLK``. The cell latches ``ENA | SE`` while ``CLK``
is low. The controllers' gates take ``shift_enable`` as their test enable,
and the configuration gate takes ``scan_en``.

For release 1.1 the held registers load through clock gates (load gates)
instead of hold muxes: each intake ring entry and head register, each
frequency-word entry's word and its row and round fields, the epoch words
on both sides, the APB request and the core registers written only by an
access. A load gate ties ``test_enable`` low in the RTL, and the scan
stage connects it to ``scan_en`` as it connects every scan flop's ``SE``.
The RTL and the synthesized netlist therefore keep release 1.0's function
while ``scan_en`` is high, and the scan-inserted netlist shifts every flop
behind a gate. A register with a reset in release 1.0 opens its gate on
``reset | load``, so every stated reset still acts.

The tree stage swaps the three root gates to ``ICGx5_ASAP7_75t_SL``, so
that each drives its trunk without a buffer stage. Every other gate is a
leaf driver: sized to ``ICGx5_ASAP7_75t_SL`` and cloned per cluster of its
flops, as the back-end document describes. The function is the same
cell's.

RAM wrapper and macro model
---------------------------

Every RAM is a ``dcr_ram_2p`` around one ``fakeregfile_128x64`` macro
(``u_macro``). With ``SAME_CLOCK`` at 1 the wrapper does not perform a read
of the row written on the same edge, because the macro would return unknown
data. ``read_dropped`` is then high in the cycle in which that read's data
would have appeared, ``rdata`` holds its previous value, and the user's
forwarding supplies the record. With ``SAME_CLOCK`` at 0 nothing is dropped,
``read_dropped`` is 0, and the user keeps a write and a read of one row more
than one period of either clock apart, as the frequency-word write queue
does.

The macro model ``models/fakeregfile_128x64.v`` has the pins of the kit's
LEF and Liberty views. A write sets each bit whose ``wmask_in`` bit is 1. A
read is synchronous, and ``rdata_out`` holds when ``ren_in`` is low. A read
and a write of one row collide when they fall on the same edge, or closer
than the longer of the two clock periods, each measured from its own clock's
edges. A collision gives an ``$error`` naming the instance and the row, and
random data for that read. Where the write comes second, it replaces the
data already on ``rdata_out``. An unknown enable or address gives unknown
data, and for a write the whole array becomes unknown. The model serves the
RTL bench and gate-level simulation alike. It uses system tasks, so it is a
macro model, not part of the RTL.

Ports
=====

.. list-table:: ``dcr_occ``
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``clk_pll``
     - in
     - 1
     - ``clk_core`` or ``clk_ts``
   * - ``clk_shift``
     - in
     - 1
     - scan clock
   * - ``test_mode``
     - in
     - 1
     - test mode
   * - ``select_pll``
     - in
     - 1
     - ``core_select`` or ``ts_select`` from the sequencer
   * - ``shift_enable``
     - in
     - 1
     - from the sequencer
   * - ``clk_root``
     - out
     - 1
     - root of the tree

.. list-table:: ``dcr_test_seq``
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``clk_shift``
     - in
     - 1
     - scan clock, not through any tree
   * - ``test_mode``, ``scan_en``
     - in
     - 1
     - test ports
   * - ``core_select``, ``ts_select``
     - out
     - 1
     - to ``select_pll`` of the core and ts controllers
   * - ``pclk_pulse``
     - out
     - 1
     - to ``capture_pulse`` of the APB test mux
   * - ``shift_enable``
     - out
     - 1
     - to all three roots

.. list-table:: ``dcr_pclk_mux``
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``pclk``, ``clk_shift``
     - in
     - 1
     - clocks
   * - ``test_mode``
     - in
     - 1
     - selects ``clk_shift``
   * - ``capture_pulse``, ``shift_enable``
     - in
     - 1
     - from the sequencer
   * - ``clk_root``
     - out
     - 1
     - root of the APB tree

.. list-table:: ``dcr_clock_mux``
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``clk_pll``, ``clk_shift``
     - in
     - 1
     - the two clocks
   * - ``test_mode``
     - in
     - 1
     - 0 forces the PLL leg
   * - ``select_pll``
     - in
     - 1
     - ``clk_shift`` domain
   * - ``pll_selected``
     - out
     - 1
     - PLL leg on, PLL domain, falling edge
   * - ``clk_out``
     - out
     - 1
     - switched clock

.. list-table:: ``dcr_reset_sync``
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``clk``
     - in
     - 1
     - the domain's tree
   * - ``rst_n``
     - in
     - 1
     - reset input, asynchronous, active low
   * - ``test_mode``
     - in
     - 1
     - blocks the asynchronous clear
   * - ``early_reset``
     - out
     - 1
     - active high, asserted at once
   * - ``reset``
     - out
     - 1
     - active high, synchronous

.. list-table:: ``dcr_sync2``, parameter ``WIDTH`` (1)
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``clk``
     - in
     - 1
     - destination clock
   * - ``d``
     - in
     - ``WIDTH``
     - source level
   * - ``q``
     - out
     - ``WIDTH``
     - synchronized level

.. list-table:: ``dcr_clock_gate``
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``clk``
     - in
     - 1
     - clock
   * - ``enable``
     - in
     - 1
     - functional enable
   * - ``test_enable``
     - in
     - 1
     - ``scan_en`` on functional gates
   * - ``gated_clk``
     - out
     - 1
     - gated clock

.. list-table:: ``dcr_ram_2p``, parameter ``SAME_CLOCK`` (1)
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``wclk``, ``wen``
     - in
     - 1
     - write clock and enable
   * - ``waddr``
     - in
     - 7
     - write row
   * - ``wdata``, ``wmask``
     - in
     - 64
     - write data and bit mask
   * - ``rclk``, ``ren``
     - in
     - 1
     - read clock and enable
   * - ``raddr``
     - in
     - 7
     - read row
   * - ``rdata``
     - out
     - 64
     - read data, one cycle after the read
   * - ``read_dropped``
     - out
     - 1
     - with ``rdata``, the read was not performed

Unit tests
==========

``make -C tests/units`` runs two benches in Icarus and Verilator.
``make -C tests/units mutants`` breaks one behaviour at a time in a copy of
the sources and checks that a bench fails.

``occ_tb`` drives both controllers, the sequencer, the APB test mux and the
core reset synchronizer with ``clk_core`` at 1.176 ns, ``clk_ts`` at
1.608 ns with a 1 ps offset, and ``clk_shift`` and ``pclk`` at 10 ns. It
runs the functional mode, a reset, test entry, 150 captures with five to
seven low cycles of ``scan_en`` and shift phases of 6 to 16 cycles, test
exit and a second reset. Every edge of each tree and of each switch output
is matched to its source clock. The bench checks whole high and low phases,
exactly two pulses one period apart per fast tree and capture, the APB
pulses at C4 and C5, the order of the trees, and the first shift edge at R6.
Icarus runs it with the kit's cell models and Verilator with behavioural
models of the same four cells (``tests/units/cell_models.v``). A second
Icarus run sets ``clk_ts`` to 2.296 ns, near the longest period that the
sequence allows.

``ram_tb`` runs the macro model alone on one clock and the wrapper with
``SAME_CLOCK`` at 1 and at 0, once for each case below.

.. list-table::
   :header-rows: 1

   * - run
     - collisions expected
     - Icarus
     - Verilator
   * - ``occ_tb``, 150 captures
     - none
     - pass
     - pass
   * - ``occ_tb``, ``clk_ts`` at 2.296 ns
     - none
     - pass
     - not run
   * - ``ram_tb`` clean (masks, other rows on one edge, next-edge read,
       dropped read, cross-clock accesses just beyond the window and to
       other rows inside it)
     - 0
     - pass
     - pass
   * - ``ram_tb`` same edge, one clock
     - 1
     - pass
     - pass
   * - ``ram_tb`` read 1.009 ns after a write of its row
     - 1
     - pass
     - pass
   * - ``ram_tb`` write 1.031 ns after a read of its row
     - 1
     - pass
     - pass

The grant edges of the 150 captures fell at 95 of the 147 core phases and
111 of the 201 ts phases in steps of 8 ps.

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - first failure seen
   * - ``single_pulse``
     - gate enable from the wrong count bit
     - core PLL edges in shift after test entry
   * - ``func_gated``
     - no functional override of the pulse gate
     - no core edges in func
   * - ``early_grant``
     - PLL side synchronizes the select, not the grant
     - core switch output low for 0.492 ns
   * - ``no_handshake``
     - shift leg ignores the PLL leg
     - ts switch output low for 1.111 ns (slow ts run)
   * - ``early_restart``
     - shift restart after two edges
     - core tree shift edges before R6
   * - ``no_stagger``
     - ts select with the core select
     - core and ts pulses overlap
   * - ``open_pclk``
     - APB gate always open
     - APB tree takes ``clk_shift`` edges before R6
   * - ``late_stop``
     - ``shift_enable`` without ``scan_en``
     - ts tree takes C1
   * - ``reset_in_test``
     - clear not blocked in test mode
     - reset follows ``core_rst_n`` in test mode
   * - ``short_reset``
     - one reset stage fewer
     - reset asserted at the first edge
   * - ``mask_ignored``
     - model writes whole words
     - masked row reads wrong
   * - ``no_window``
     - model checks the same edge only
     - a clean read inside the window
   * - ``no_drop``
     - wrapper never drops
     - collision on the same-clock wrapper
   * - ``no_flag``
     - ``read_dropped`` stuck at 0
     - dropped read not flagged

All 14 mutants fail a bench.

These runs are zero-delay RTL simulations. They do not show metastability,
so the late-resolution allowance in the bounds above rests on the analysis
alone, and the switches see no cell delay. The capture sequence on the
synthesized and final netlists belongs to the top-level runs.
