==========================
dcr_bank integration notes
==========================

``dcr_bank`` is one flat hard block, and the switch carries one for each
1.6 Tb/s egress half. It takes two timestamped descriptors per core cycle
from the fabric interface on its west edge and gives the egress mapper one
byte count per flow and round on its east edge. APB, clocks, resets,
``ts_sync`` and the test ports come in on the south edge. The north edge has
no pins.

The behaviour at the ports is specified in *dcr_bank ports, registers and
outputs*, the clock controllers and the capture sequence in *dcr_bank
clocking and resets*, and the derivations behind the budgets in *Laonis-DCR
specification*. The figures measured on the layout are kept in the table
under `Measured figures`_, with the run that gave each.

Clocks
======

The four clocks are asynchronous to each other. Each has a tree of its
own in the block, which starts at a root placed beside the clock pins at
the middle of the south edge.

.. list-table::
   :header-rows: 1

   * - clock
     - frequency
     - source on the chip
     - root in the block
     - setup uncertainty
   * - ``clk_core``
     - 850 MHz
     - core PLL
     - clock controller ``u_occ_core``
     - 35 ps
   * - ``clk_ts``
     - 622.08 MHz
     - common reference of the timing synchronizer
     - clock controller ``u_occ_ts``
     - 45 ps
   * - ``pclk``
     - 100 MHz
     - APB clock
     - test mux ``u_pclk_mux``
     - 300 ps
   * - ``clk_shift``
     - 100 MHz
     - chip test controller
     - all three roots in test mode, and the test sequencer ``u_test_seq``
     - 300 ps

Hold uncertainty is 10 ps on all four clocks. Each tree must hold 80 ps
of skew and 350 ps of insertion, counted from its clock pin through its
root, in all three modes.

``clk_ts`` must be the common reference that the ingress cards stamp with,
because the block counts its ticks as common time.

Clock switches
--------------

Each controller contains a clock switch followed by a pulse gate. The
switch joins a PLL leg and a ``clk_shift`` leg with an OR gate. Each leg is
an AND gate whose enable comes from a flop on the falling edge of that
leg's clock, so a leg starts and stops only while its clock is low. The
``clk_shift`` side hands the tree to the PLL side with a four-phase grant,
which crosses to the PLL clock and back through two-flop synchronizers.
The two legs are never on together, and the pulse gate is closed at both
hand-overs, so no cut pulse reaches the tree.

The APB root is simpler. An AO22 selects ``pclk`` or ``clk_shift`` on
``test_mode`` alone, and a clock gate follows.

The chip must keep these rules:

* In the functional mode the roots pass ``clk_core``, ``clk_ts`` and
  ``pclk`` by logic alone, and no controller flop takes part. ``clk_shift``
  may stop.
* In test mode ``clk_core``, ``clk_ts`` and ``clk_shift`` must run
  throughout. A switch hands its tree back to ``clk_shift`` only after the
  PLL side has answered the grant, so a stopped PLL clock leaves its tree
  without a shift clock. ``pclk`` may stop.
* ``test_mode`` may change only while ``clk_shift`` and ``pclk`` are low,
  because it switches the APB mux directly.

Resets
======

Each domain has an active-low reset input, synchronized to the domain's
tree. The domain is held in reset from the second rising edge after the
input falls until the fourth rising edge after it rises. The clock of each
domain that a reset must clear has to run while the reset is low.

.. list-table::
   :header-rows: 1

   * - reset
     - domain
     - minimum length
     - the rest of the block meanwhile
   * - ``core_rst_n``
     - clk_core
     - 16 clk_core cycles and 8 clk_ts cycles
     - The NCO holds every phase and sends nothing. APB accesses to core
       registers end with ``pslverr``.
   * - ``ts_rst_n``
     - clk_ts
     - 8 clk_ts cycles
     - The core discards stamps and pending words, and every flow
       re-acquires.
   * - ``presetn``
     - pclk
     - 4 pclk cycles
     - The core keeps running.

These lengths and the outcome of a reset in each phase of a transfer are
specified in *dcr_bank ports, registers and outputs*, sections *Domains and
resets* and *Reset against a transfer*. A shorter reset is outside that
specification.

The resets can be asserted and released independently. The testbench
resets each domain alone in mid-traffic, and releases all three together
in the order ``ts_rst_n``, ``core_rst_n``, ``presetn``. We recommend that
order at power-up.

After its reset the core writes zeros to its memories for 128 core cycles
and ignores descriptors until it is ready. Gains, playout delays and the
epoch are lost, so software must set them again and the timing
synchronizer must pulse ``ts_sync`` once the core is ready. A ts reset
restarts the local count, so the core drops its epoch then too, and the
timing synchronizer must pulse ``ts_sync`` again once ``TVC`` is back.
Until then ``EPOCH_OK`` reads 0 and every stamp is counted in
``IDLE_DROP``.

The reset inputs have no effect in test mode. All three domains must be
reset after test mode, because leaving it can cut a pulse in any tree, and
the registers hold shifted data that the captures have also written into
the RAMs.

Ports and budgets
=================

Every port but the resets, ``test_mode`` and ``scan_en`` is registered at
the boundary. The budgets assume a ``BUFx4_ASAP7_75t_R`` driver and a 10 fF
load on each port.

.. list-table::
   :header-rows: 1

   * - interface
     - ports
     - pins
     - clock
     - budget
     - timed in
   * - fabric lane 0
     - ``fab0_valid``, ``fab0_flow[7:0]``, ``fab0_stamp[47:0]``,
       ``fab0_bytepos[31:0]``
     - 89
     - clk_core
     - 530 ps input delay
     - func, capture
   * - fabric lane 1
     - ``fab1_*``, as lane 0
     - 89
     - clk_core
     - 530 ps input delay
     - func, capture
   * - egress mapper
     - ``map_valid``, ``map_flow[7:0]``, ``map_count[15:0]``
     - 25
     - clk_ts
     - 800 ps output delay
     - func, capture
   * - timing synchronizer
     - ``ts_sync``
     - 1
     - clk_ts
     - 800 ps input delay
     - func, capture
   * - APB3 inputs
     - ``psel``, ``penable``, ``pwrite``, ``paddr[11:0]``, ``pwdata[31:0]``
     - 47
     - pclk, clk_shift in capture
     - 4.0 ns input delay
     - func, capture
   * - APB3 outputs
     - ``prdata[31:0]``, ``pready``, ``pslverr``
     - 34
     - pclk, clk_shift in capture
     - 4.5 ns output delay
     - func, capture
   * - scan chains
     - ``scan_in[15:0]``, ``scan_out[15:0]``
     - 32
     - clk_shift
     - 4.0 ns input delay, 4.5 ns output delay
     - shift
   * - scan enable
     - ``scan_en``
     - 1
     - clk_shift
     - static in each mode (see `Test mode`_)
     -
   * - test mode
     - ``test_mode``
     - 1
     - none
     - static, changed with ``clk_shift`` and ``pclk`` low
     -
   * - resets
     - ``core_rst_n``, ``ts_rst_n``, ``presetn``
     - 3
     - asynchronous
     - one period of its domain to its synchronizer
     - all modes
   * - clocks
     - ``clk_core``, ``clk_ts``, ``pclk``, ``clk_shift``
     - 4
     -
     -
     -

The budgets count from the mean arrival of the port's clock at the block's
registers, not from the clock pin. The chip's tree must therefore reach the
neighbour's registers at about the time it reaches the block's registers,
which is the block's insertion after its clock pin. The minimum input and
output delays are 0, so the block accepts inputs that change at that clock
edge, and its outputs change no earlier than the edge.

In shift the tester holds the functional inputs at 0, and the functional
outputs are bounded by one shift period. Outside shift ``scan_in`` is held
at 0 and ``scan_out`` is bounded in the same way.

Bits 31:12 of ``fab0_bytepos`` and ``fab1_bytepos`` and bits 1:0 of
``paddr`` are not read, because the phase error is taken modulo 4 KiB and
APB accesses are whole words. The fabric and mapper interfaces have no
back-pressure. The mapper sees flow f once every 256 clk_ts cycles, three
cycles after its slot, with ``map_valid`` low for inactive flows.

Pin placement
=============

The floorplan stage places the pins by rules on the die's size, and no
later stage moves them. Positions are measured from the die's south-west
corner. West and east pins are on M4 or M6, south pins on M5, at least
0.144 um apart.

.. list-table:: West edge, fabric interface
   :header-rows: 1

   * - ports
     - pins
     - span (y)
   * - ``fab1_*``
     - 89
     - from 8 um above the south edge to 2 um below mid-height
   * - ``fab0_*``
     - 89
     - from 2 um above mid-height to 8 um below the north edge

.. list-table:: East edge, egress mapper
   :header-rows: 1

   * - ports
     - pins
     - span (y)
   * - ``map_*``
     - 25
     - 12 um either side of mid-height

.. list-table:: South edge, APB, clocks and test
   :header-rows: 1

   * - ports
     - pins
     - span (x), from the middle of the edge
   * - ``psel``, ``penable``, ``pwrite``, ``paddr``, ``pwdata``,
       ``prdata``, ``pready``, ``pslverr``
     - 81
     - 40 um to 2 um west
   * - ``clk_shift``, ``clk_core``, ``clk_ts``, ``pclk``
     - 4
     - 2 um either side, side by side in this order from west to east
   * - ``core_rst_n``, ``ts_rst_n``, ``presetn``, ``ts_sync``
     - 4
     - 2 um to 8 um east
   * - ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - 34
     - 8 um to 30 um east

With the die under `Measured figures`_, mid-height is at 63.72 um and the
middle of the south edge at 93.96 um. The north edge has no pins. The
supply pins are the M7 straps of ``VDD`` and ``VSS`` across the core.

Only the clock pins have a fixed order. Within the other groups the pin
placer chooses the order for wire length, so the neighbours take it from
the pin order view (``dcr_bank_pins.csv``, see `Hand-off views`_). It has
one row per pin with the edge, the order along it, the pin name, its
direction, the layer, and x and y in um.
West and east pins are listed from south to north, south pins from west to
east. The script that writes it stops if a pin lies on the north edge.

Power and IR drop
=================

The block has one supply, ``VDD`` and ``VSS``, and no power gating. The
grid has M1 and M2 rails, M5 and M6 straps, and M7 straps 0.544 um wide at a
pitch of 10.8 um for each net, which are the block's supply pins. The chip
grid must feed each M7 strap. The block uses no layer above M7.

The sign-off measures power on the final netlist with its extracted
parasitics, at TT in the functional mode. The activity comes from the
testbench's sustained workload, in which both fabric lanes carry a
descriptor in each cycle at the signed-off core clock period. Each RAM is
counted at 3 mW, the specification's figure. The static IR drop of each
rail is computed at that power, with the supply fed at all M7 straps,
against a limit of 3%.

The drops of the block's grid and the chip's grid add. The chip must bring
the supply to the straps within what its budget leaves after the block's
drop, which is in the table under `Measured figures`_.

Software bring-up
=================

1. Start the clocks and release ``ts_rst_n``, ``core_rst_n`` and
   ``presetn``, each after at least its minimum length.
2. Read ``ID`` (0x4443_5201), then poll ``STATUS`` until ready (bit 0)
   is 1.
3. Have the timing synchronizer pulse ``ts_sync``, and poll ``STATUS``
   until ``TVC`` (bit 1) and ``EPOCH_OK`` (bit 2) are 1.
4. Write ``LOCK_CFG`` and ``HOLD_CFG``.
5. For each flow write ``GAINS[f]`` and ``DELAY[f]``, then ``NOMINAL_LO``
   and ``NOMINAL_HI`` with the flow's nominal word, then ``FLOW_CMD`` with
   the flow and bit 8 set.
6. Watch ``LOCKED``, ``HOLDOVER`` and the counters.

After a core reset, steps 2 to 5 are repeated, ``ts_sync`` included.
After a ts reset alone, step 3 is repeated: the flows keep their settings
and re-acquire once the new epoch is taken. A ``ts_sync`` pulse at any
other time than the established epoch makes all flows re-acquire, so
``ts_sync`` must not be pulsed periodically. A flow is stopped by
``FLOW_CMD`` with bit 8 clear, and the NCO then sends nothing for it,
whatever the resets do meanwhile.

Recommended settings, for a fabric transit of 2 to 4 us:

.. list-table::
   :header-rows: 1

   * - register
     - value
     - reason
   * - ``DELAY[f]``
     - 8,192 ticks (13.2 us)
     - exceeds the longest transit, and at most 65,535
   * - ``GAINS[f]`` Kp
     - 505
     - natural frequency of 1.9 kHz, damping 0.7
   * - ``GAINS[f]`` Ki
     - 124 x 514.4 / (bytes per round), so 997 for ODU0, 124 for
       10 Gb/s and ODU2, 12 for ODU4
     - same loop at every rate
   * - ``LOCK_CFG``
     - LOCK_N 3, LOCK_TOL 512 (32 bytes)
     - above the stamps' one-tick error of 21 bytes at ODU4
   * - ``HOLD_CFG``
     - HOLD_SHIFT 4 (holdover after 32 to 48 rounds, 13 to 20 us)
     - well above the cell spacing of the slowest flow plus the transit
       spread

The gains depend on the lead from the stamp's processing to its target
time, which is the playout delay less the transit. A different delay
needs the gains of *Laonis-DCR specification*, section *Loop stability*.

Nominal words are bytes per round in 16.24, a round being 256 ticks of
622.08 MHz:

.. list-table::
   :header-rows: 1

   * - flow
     - bytes per round
     - ``NOMINAL_HI``
     - ``NOMINAL_LO``
   * - ODU0, 1.24416 Gb/s
     - 64.0000
     - 0x00
     - 0x4000_0000
   * - 10 Gb/s
     - 514.4033
     - 0x02
     - 0x0267_3E28
   * - ODU2, 10.0372739 Gb/s
     - 516.3207
     - 0x02
     - 0x0452_17C3
   * - ODU4, 104.7944458 Gb/s
     - 5,390.6608
     - 0x15
     - 0x0EA9_29BA

The loop pulls in without a phase slip from up to 26 bytes per round off
the nominal word, which is far more than any ODU clock tolerance.

Provisioning rule
-----------------

Each pipeline processes one stamp per core cycle, one for even and one for
odd flows, 1.7 G stamps per second in all. At full rate the two lanes must
bring even and odd flows in equal shares over any 32 cycles. Otherwise the
queue of the busier pipeline fills and drops stamps. With random parity at
the rated 1.5625 G cells/s, a stamp waits 2.8 cycles on average and 14
cycles at the 99th percentile, and 2.0e-6 of stamps are dropped and
counted in ``QUEUE_DROP``. A drop delays one update of its flow and does
no other harm.

Test mode
=========

The modes are set by two static ports.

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
     - two full-rate PLL pulses each, core first
     - two ``clk_shift`` pulses, after the ts pulses

All flops are scan flops except the 28 in the controllers, the test
sequencer and the release stages of the reset synchronizers. The 16 chains
are shared out among the domains by flop count, and no chain mixes
domains (*dcr_bank implementation flow*, section *Scan*). Chain n runs from
``scan_in[n]`` to ``scan_out[n]``. The tree stage regroups each chain's
flops by clock net and lists each chain's domain, length and end flops in
its chain report. The RAMs take no writes
while the chains shift.

Shift and capture
-----------------

The chip test controller drives ``scan_en`` as a ``clk_shift`` input. In
test mode it must change after a rising ``clk_shift`` edge and reach the
block within 4 ns of that edge. The entry of step 1 below is the
exception, because it raises ``scan_en`` together with ``test_mode`` while
``clk_shift`` is low. ``scan_en`` closes the three root gates directly,
so that they are shut before the first edge that samples it low. The
sign-off modes hold ``scan_en`` constant, so this budget is timed only by
the flow's constraints, which give it 4.0 ns of input delay against
``clk_shift``.

One pattern runs as follows. C1 is the first rising ``clk_shift`` edge at
which ``scan_en`` is low, and R1 the first at which it is high again.

1. Enter test mode with ``clk_core``, ``clk_ts`` and ``clk_shift``
   running, raising ``test_mode`` and ``scan_en`` together while
   ``clk_shift`` and ``pclk`` are low. This counts as a rise of
   ``scan_en``.
2. Give five pad cycles. R1 to R5 reach no tree, and the first shift edge
   in all three trees is R6, after the entry of step 1 as after step 5.
3. Shift for the length of the longest chain.
4. Drop ``scan_en`` for at least five ``clk_shift`` cycles, so that C1 to
   C5 sample it low. A longer capture adds nothing.
5. Raise ``scan_en`` and go on from step 2 with the next load and unload.
6. Leave test mode with ``clk_shift`` and ``pclk`` low, then reset all
   three domains.

In each capture the controllers give each tree two whole pulses. At C1
the test sequencer asks the core switch for its PLL leg, and at C2 the ts
switch. Each switch turns off its ``clk_shift`` leg and raises its grant,
the PLL side answers through its synchronizer and turns its leg on, and
the pulse gate then passes two pulses one PLL period apart. The APB tree
takes the ``clk_shift`` edges C4 and C5. At R1 both requests fall, and the
switches are back on ``clk_shift`` by R4 + 5 ns.

The trees pulse in a fixed order: two ``clk_core`` pulses, then two
``clk_ts`` pulses, then two ``clk_shift`` pulses. A capture across a
crossing is therefore deterministic, and ATPG can model the capture as
these six pulses in order without masking synchronizer first stages. The pulse
windows, and the PLL periods at which the sequence holds, are given in
*dcr_bank clocking and resets*, section *Capture sequence*.

Hand-off views
==============

``make views`` builds all the views below into ``build/flow/views``, from
the final database and its GDS, and makes those first if they are out of
date. They are built from a clean checkout with the installed tools, and
none is committed. Each file can also be made alone by its path. Each
release's views come from one run, and only the latest should be used.

.. list-table::
   :header-rows: 1

   * - release
     - views from run
     - built from commit
     - state of the views
   * - 1.0
     - signoff_05
     - ``a98e403``
     - superseded: its Liberty file was optimistic at hold and its func
       SDC left the port paths untimed
   * - 1.0.1
     - views_03
     - ``c6584c4``
     - superseded by 1.1: the layout and outline of release 1.0
   * - 1.1
     - signoff_09
     - ``3c99a76``
     - superseded by 1.2: the clock trees and timing of release 1.1
   * - 1.2
     - signoff_12
     - ``7974774``
     - current; ``check-liberty``, ``check-sdc-views`` and ``check-pins``
       passed on them


.. list-table::
   :header-rows: 1

   * - view
     - file under ``build/flow/views``
     - make target
     - notes
   * - routed database
     - ``dcr_bank.odb``
     - ``make views``, from ``make final``
     - filled, with the final netlist and clock trees
   * - GDS
     - ``dcr_bank.gds``
     - ``make views``, from ``make gds``
     - the RAM is an empty cell, because the kit has no layout for it
   * - gate netlist
     - ``dcr_bank.v``
     - ``make views``, from ``make final``
     - the final netlist without fill and tap cells
   * - SPEF
     - ``dcr_bank.spef``
     - ``make views``
     - extracted with the platform's rules, which are the only set for
       ASAP7
   * - LEF abstract
     - ``dcr_bank.lef``
     - ``make views``
     - pins, and obstructions on the layers in use
   * - SDC per mode
     - ``dcr_bank_func.sdc``, ``dcr_bank_shift.sdc``,
       ``dcr_bank_capture.sdc``
     - ``make views``
     - each mode's constraints as read on the routed block with its SPEF,
       clocks propagated, with the clock gates that the mode holds open
       declared don't-care
   * - Liberty for setup, per corner
     - ``dcr_bank_SS_max.lib``, ``dcr_bank_TT_max.lib``,
       ``dcr_bank_FF_max.lib``
     - ``make views``
     - late clock-to-output arrivals and the block's setup checks
   * - Liberty for hold, per corner
     - ``dcr_bank_SS_min.lib``, ``dcr_bank_TT_min.lib``,
       ``dcr_bank_FF_min.lib``
     - ``make views``
     - early clock-to-output arrivals and the block's hold checks
   * - pin order
     - ``dcr_bank_pins.csv``
     - ``make views``
     - each signal pin by edge, position and layer (see `Pin
       placement`_)

Timing models
-------------

Each corner has two Liberty files with the same cell ``dcr_bank`` and the
same pins. The max file carries the late clock-to-output arrivals and is
read for setup. The min file carries the early ones and is read for hold.

.. list-table::
   :header-rows: 1

   * - check at the chip
     - Liberty file
   * - setup and output setup, at SS, TT or FF
     - ``dcr_bank_SS_max.lib``, ``dcr_bank_TT_max.lib``,
       ``dcr_bank_FF_max.lib``
   * - hold and output hold, at SS, TT or FF
     - ``dcr_bank_SS_min.lib``, ``dcr_bank_TT_min.lib``,
       ``dcr_bank_FF_min.lib``

In OpenSTA both are read for a corner, for example:

::

  read_liberty -max dcr_bank_SS_max.lib
  read_liberty -min dcr_bank_SS_min.lib

or, with one scene a corner, ``define_scene SS -mode func -liberty_max
{... dcr_bank_SS_max.lib} -liberty_min {... dcr_bank_SS_min.lib}``. Hold
must never be checked on a max file, whose late arrivals pass the mapper
and APB outputs up to 15.7 ps early at SS.

The models are written by ``write_timing_model`` on the routed block with
its SPEF, one corner a session, under the functional constraints. The
clock insertion of the block is folded into their arcs, and they carry no
on-chip variation. They leave out the driver on the input pins, which the
chip's timing puts on the model's pins itself. We then correct four
known errors of the written models:

* Each clock-to-output table is moved onto the block's own arrivals at
  the output pin, at no load and at the budget's 10 fF, on a straight
  line between the two. The written tables add the external load to the
  output cell alone and miss the wire between that cell and the pin, and
  they hold only the late arrival. Both loads are added to the table's
  load axis, because an STA interpolates between axis points and would
  otherwise apply only part of the correction. Without those points the
  APB outputs of run signoff_06 came out up to 1.9 ps early at SS, where
  their port buffers sat 55 um from the pins.
* Those arrivals are taken with the budget's driver on the clock port and
  counted from the clock's arrival at the port's earliest load, because
  the chip's STA starts each arc at the model's clock pin, after its own
  driver. Taken from an ideal ramp at the port instead, the tables held
  the clock port's wire as a delay and a slower edge at its loads, while
  the chip's driver already loads the same wire in the pin's capacitance.
  On the layout of run signoff_08 this made every mapper output's hold
  1.1 ps optimistic at SS (``map_count[15]``: driver 8.5 ps into the
  lumped 4.13 fF pin, table 302.2 ps, against 8.3 ps and 301.3 ps in the
  block).
  Counted from the clock port, the outputs stay within 0.5 ps of the
  block at every corner. What remains comes from the lumped pin, because
  the chip's driver sees the port's net as one capacitance and the min
  file carries the max pin capacitance.
* Each input's setup check is moved onto the capture clock's latency
  counted from the clock port's driver output, taken with the budget's
  drivers in place. The written checks count that latency from an ideal
  ramp at the clock port, so they hold the port's wire as a delay and the
  slower edge that it gives at the first clock gate, while the chip's
  driver already loads the same wire in the pin's capacitance. On the
  layout of run signoff_08 this left ``ts_sync`` setup 1.0 ps optimistic
  at SS (capture latency 174.53 ps from the ideal ramp against 173.88 ps
  from the driver output), and the checks now move by up to 0.65 ps at
  ``clk_ts``, 0.49 ps at ``clk_core`` and 0.19 ps at ``pclk``.
  The data side is left as written. A data port has a single load, often
  at the far end of the port's wire, so no arrival in the block shows its
  driver's output. At ``ts_sync`` the ideal ramp is 0.26 ps slower than
  the block from the pin to the first buffer's output, and the lumped pin
  0.16 ps faster than the routed net. Input setup is now at most 0.4 ps
  optimistic at any corner. Over a long port wire the ideal ramp is
  pessimistic (5.7 ps at ``psel`` in run signoff_06, whose port wire was
  52 um long).
* Each budgeted input's hold checks in the min file are set so that,
  with the budget's ``BUFx4_ASAP7_75t_R`` driver on the pin, the hold
  slack equals the block's own at that corner. The written checks time
  the input from an ideal ramp at the port, which crosses the port's wire
  faster than a driver does, and were up to 3.3 ps optimistic at the APB
  inputs in run views_03 and 6.5 ps at ``psel`` in run signoff_06. With
  a weaker driver or a longer wire at the chip, that error can come back.

``make check-liberty`` reads each corner's two files as above, under the
functional constraints, and holds every budgeted port to the block's own
timing at that corner: no port may be more than 1 ps optimistic or 5 ps
off either way. ``make check-liberty-fails`` shows that it rejects the SS
max file read for hold as well, as release 1.0 delivered it, and the FF
files against the block at SS.

Constraints
-----------

OpenSTA passes no rising edge through a clock gate whose enable is held
at 1, and each mode holds some gates open: the pulse gates and the APB
gate in func, the configuration gate's test enable in shift. Each SDC view
therefore declares those enable pins don't-care (``set_logic_dc``) ahead
of the mode's own constraints, so that the registers behind them are
clocked and the port budgets count from tree registers as in the block's
own timing. The session that writes a view stops if a gate is held open
that is not declared. ``set_logic_dc`` is OpenSTA's command, and another
STA may need its own equivalent.

``make check-sdc-views`` reads each mode's view alone on the final
database and SPEF at SS, and compares every endpoint's setup and hold
slack and every path group's worst with the sign-off command's STA of that
mode, within 1 ps. ``make check-sdc-views-fails`` shows that it rejects a
func view without the setup uncertainty of ``clk_core``. Release 1.0's
func view held ``test_mode`` at 0 and left the port paths untimed, and
the views of the commits up to release 1.0.1 freed ``test_mode`` in func,
which revived the test sequencer's paths, and clocked no configuration
register in shift (run views_03).

Pins
----

``make check-pins`` reads the LEF abstract, the GDS and the pin-order
view and requires the same pins on the same layers at the same places,
within 1 nm. The supply straps are compared between the LEF and the GDS.
``make check-pins-fails`` shows that it rejects a pin moved by 2 nm in the
LEF or the GDS, a pin dropped from the pin-order view, and a GDS without
pin shapes. The unread inputs (bits 31:12 of both ``bytepos`` buses and
``paddr[1:0]``) have pin shapes but no metal inside the block.

Changes from release 1.0.1
==========================

Release 1.1 keeps the function, the ports and their names, the pin rules,
edges and layers, the constraints, the clocks and the test sequence of
release 1.0.1. The held registers load through clock gates, which made
the netlist smaller, and the floorplan stage derived a smaller outline from
it. A chip team that integrated release 1.0.1 must take these changes:

* The die is 187.92 x 127.44 um (23,948.5 um2), against 194.40 x 131.76 um
  (25,614.1 um2), and the core 179.28 x 118.80 um, against
  185.76 x 123.12 um. The LEF abstract, GDS, routed database and SPEF
  change with it.
* Every signal pin moved with the edges, as in the table below. No pin
  changed edge or layer. The west and east pins keep their places
  relative to mid-height and the south pins relative to the middle of the
  edge, within 0.1 um, except ``fab0_*`` and ``map_*``, whose pins the pin
  placer ordered afresh. Each pin's position is in the pin order view of
  each release.
* The 18 M7 straps of each supply net keep their x positions and end
  4.32 um lower, at the new core's north edge.
* Every Liberty file and SDC view is new. The clock-to-output tables and
  the input setup checks are counted from the clock port's driver (see
  `Timing models`_), and the core tree's insertion rose by up to 17.2 ps
  (332.6 ps in shift at SS, against 315.4 ps). Budgets that were taken
  from release 1.0.1's files must be taken again.
* Power on the workload fell from 103.2 to 96.2 mW, and the static IR
  drop from 2.64% to 1.73%.
* The 16 scan chains keep their ports, domains and lengths, but the tree
  stage regroups each chain's flops by clock net, so test patterns must
  be generated again from the final netlist. ``scan_en`` also holds the
  121 register clock gates of the RTL and their clones open while the
  chains shift.

The pin moves below are printed by ``make pin-moves`` from the pin order
views of views_03 (release 1.0.1) and signoff_09 (release 1.1). A move is
the new position less the old one; the reference is mid-height on the west
and east edges and the middle of the south edge. Release 1.2 keeps
release 1.1's pins: its floorplan and pin-order scripts and settings are
those of release 1.1's build.

.. list-table::
   :header-rows: 1

   * - ports
     - pins
     - edge, layer
     - moved
     - x move (um)
     - y move (um)
     - from the reference, before (um)
     - from the reference, after (um)
   * - ``fab1_*``
     - 89
     - west M4
     - 89
     - +0.000
     - -2.160
     - -14.748 to -2.076
     - -14.748 to -2.076
   * - ``fab0_*``
     - 89
     - west M4, west M6
     - 89
     - +0.000
     - -4.320 to -2.112
     - +2.104 to +57.828
     - +2.152 to +55.668
   * - ``map_*``
     - 25
     - east M6
     - 25
     - -6.479
     - -5.184 to +2.496
     - -2.312 to +2.296
     - -2.264 to +2.344
   * - APB
     - 81
     - south M5
     - 81
     - -3.312
     - +0.000
     - -39.876 to -2.004
     - -39.948 to -2.076
   * - clocks
     - 4
     - south M5
     - 4
     - -3.312
     - +0.000
     - -0.132 to +0.300
     - -0.204 to +0.228
   * - resets, ``ts_sync``
     - 4
     - south M5
     - 4
     - -3.168
     - +0.000
     - +2.028 to +2.460
     - +2.100 to +2.532
   * - test
     - 34
     - south M5
     - 34
     - -3.312
     - +0.000
     - +8.076 to +12.828
     - +8.004 to +12.756

Measured figures
================

The figures measured on the layout stand in this table with the run that
gave each, and the records of those runs give the details. signoff_12 is
the clean build of release 1.2. Timing is with
extracted parasitics and 5% OCV, the slow corner being SS 0.63 V 100 C.

.. list-table::
   :header-rows: 1
   :widths: 26 16 30 10 18

   * - figure
     - limit
     - measured
     - run
     - basis
   * - die, core
     - 3:2 at 56% utilization
     - die 187.92 x 127.44 um, core 179.28 x 118.80 um
     - signoff_12
     -
   * - placed cells, utilization
     -
     - 60,317, 59.4%
     - signoff_12
     -
   * - setup slack, func and capture, SS / TT / FF
     - 0
     - +10.1 / +296.9 / +431.9 ps
     - signoff_12
     - estimate at RAM paths
   * - setup slack, shift, SS / TT / FF
     - 0
     - +317.6 / +391.0 / +431.9 ps
     - signoff_12
     - estimate at RAM paths
   * - hold slack, func and capture, SS / TT / FF
     - 0
     - +28.4 / +14.9 / +6.5 ps
     - signoff_12
     - estimate at RAM paths
   * - hold slack, shift, SS / TT / FF
     - 0
     - +28.4 / +14.9 / +6.5 ps
     - signoff_12
     - estimate at RAM paths
   * - output hold slack, func and capture, SS / TT / FF
     - 0
     - +101.3 / +68.1 / +49.1 ps
     - signoff_12
     -
   * - output hold slack, shift, SS / TT / FF
     - 0
     - +103.3 / +59.1 / +31.5 ps
     - signoff_12
     -
   * - core tree, worst insertion and skew over modes and corners
     - 350 ps, 80 ps
     - 329.4 ps (shift, SS), 51.6 ps (SS)
     - signoff_12
     - extracted final layout
   * - ts tree, worst insertion and skew
     - 350 ps, 80 ps
     - 249.8 ps (shift, SS), 42.8 ps (SS)
     - signoff_12
     - extracted final layout
   * - APB tree, worst insertion and skew
     - 350 ps, 80 ps
     - 142.0 ps (shift and capture, SS), 12.3 ps (SS)
     - signoff_12
     - extracted final layout
   * - clock-pin slew, every clock-network pin, SS / TT / FF
     - 60 ps
     - 52.6 / 45.6 / 46.3 ps, none over
     - signoff_12
     - extracted final layout
   * - skew of the port registers, func SS
     - 5% of the period
     - 15.9 ps clk_core, 30.8 ps clk_ts, 6.6 ps pclk
     - signoff_12
     -
   * - power on the workload, TT
     -
     - 96.6 mW, about 138 mA a rail at 0.7 V
     - signoff_12
     - estimate, RAMs at 3 mW each
   * - static IR drop
     - 3% a rail
     - 1.75% VSS (12.3 mV), 2.02% VDD (14.2 mV)
     - signoff_12
     - estimate, RAMs at 3 mW each
   * - scan chains, flush through the final netlist
     - 16 chains
     - pass, 16 chains, 12,287 scan flops
     - signoff_12
     -
   * - capture sequence, final netlist
     - two whole pulses for each root
     - pass, 16 captures at 8 phases of each fast clock, none cut
     - signoff_12
     - zero delay
   * - four-state reset, final and synthesized netlist
     - no unknown control output
     - pass
     - signoff_12
     -
   * - Liberty max and min files against the block's port timing, SS,
       TT and FF
     - 1 ps optimistic, 5 ps either way
     - pass; largest optimism 0.5 ps (mapper output setup at TT and
       FF), largest difference +0.5 ps (the same)
     - signoff_12
     - input hold set at the budget's driver
   * - SDC views against the sign-off STA, SS
     - 1 ps
     - pass in func, shift and capture, every endpoint within 1 ps
     - signoff_12
     -
   * - routing, DRC, LVS
     - clean
     - 0 router violations, DRC and LVS pass (LVS traces metal only)
     - signoff_12
     - RAM as a black box
   * - sign-off verdict
     - ``SIGNOFF PASS``
     - ``SIGNOFF PASS``, 28 checks passed, nothing pending; the
       ``--release`` run (release_05) passed with 29
     - signoff_12
     -

The per-mode clock figures are in *dcr_bank clocking and resets*, section
*Trees as built*.

Estimates
---------

The RAM, ``fakeregfile_128x64``, has a typical Liberty view and no layout
in the kit. The figures that rest on it are estimates:

* Setup and hold at SS and FF on paths that start or end at a RAM. The
  typical view serves all corners, with a 10% derate in place of 5%. The
  worst functional setup path (signoff_05) runs from register to register
  and does not touch a RAM.
* Power and IR drop, in which each RAM is counted at its fixed 3 mW.
* The RAM arcs inside the Liberty views at SS and FF.
* DRC and LVS see the RAM as a black box, and the GDS holds it as an empty
  cell, into which the chip must merge a RAM layout.

The clock tree figures are taken on the flow's extraction of the final
layout, with the platform's extraction rules. The RAM clock pins' load
comes from the typical-only view.
