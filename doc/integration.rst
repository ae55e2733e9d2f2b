==========================
dcr_bank integration notes
==========================

``dcr_bank`` is one flat hard block per 1.6 Tb/s egress half. It takes two
timestamped descriptors per core cycle from the fabric interface on its
west edge and gives the egress mapper one byte count per flow per round on
its east edge. APB, clocks, resets, ``ts_sync`` and test come in on the
south edge. The behaviour at the ports is specified in *dcr_bank
ports, registers and outputs*, and the derivations behind the figures
below are in *Laonis-DCR specification*.

Ports and pin sides
===================

Every port but the resets, ``test_mode`` and ``scan_en`` is registered at
the boundary. The budgets assume a ``BUFx4_ASAP7_75t_R`` driver and a
10 fF load on every port.

.. list-table::
   :header-rows: 1

   * - interface
     - ports
     - pins
     - side and layers
     - clock
     - budget
   * - fabric lane 0
     - ``fab0_valid``, ``fab0_flow[7:0]``, ``fab0_stamp[47:0]``,
       ``fab0_bytepos[31:0]``
     - 89
     - west, north half, M4 and M6
     - clk_core
     - 530 ps input delay
   * - fabric lane 1
     - ``fab1_*``, as lane 0
     - 89
     - west, south half, M4 and M6
     - clk_core
     - 530 ps input delay
   * - egress mapper
     - ``map_valid``, ``map_flow[7:0]``, ``map_count[15:0]``
     - 25
     - east, mid-height, M4 and M6
     - clk_ts
     - 800 ps output delay
   * - APB3
     - ``psel``, ``penable``, ``pwrite``, ``paddr[11:0]``, ``pwdata[31:0]``
       in, ``prdata[31:0]``, ``pready``, ``pslverr`` out
     - 81
     - south, M5
     - pclk
     - 4.0 ns in, 4.5 ns out
   * - timing synchronizer
     - ``ts_sync``
     - 1
     - south, M5
     - clk_ts
     - 800 ps input delay
   * - clocks
     - ``clk_core``, ``clk_ts``, ``pclk``, ``clk_shift``
     - 4
     - south centre, M5
     -
     -
   * - resets
     - ``core_rst_n``, ``ts_rst_n``, ``presetn``
     - 3
     - south, M5
     - asynchronous
     -
   * - test
     - ``test_mode``, ``scan_en``, ``scan_in[15:0]``, ``scan_out[15:0]``
     - 34
     - south, M5
     - clk_shift in shift
     - 4.0 ns in, 4.5 ns out

The north edge has no pins. The supply pins are the M7 straps. The pin
order of the fabric and mapper edges is handed over with the views, so
that the neighbours can line up their own pins with it.

The fabric and mapper interfaces have no back-pressure. ``map_flow``
follows the local count, so the mapper sees flow f once every 256 clk_ts
cycles, three cycles after its slot, with ``map_valid`` low for inactive
flows.

Clocks and modes
================

.. list-table::
   :header-rows: 1

   * - clock
     - frequency
     - source
     - setup uncertainty
   * - ``clk_core``
     - 850 MHz
     - core PLL
     - 35 ps
   * - ``clk_ts``
     - 622.08 MHz
     - timing synchronizer's common reference
     - 45 ps
   * - ``pclk``
     - 100 MHz
     - APB
     - 300 ps
   * - ``clk_shift``
     - 100 MHz
     - chip test controller
     - 300 ps

The clocks are asynchronous to each other, with 10 ps of hold
uncertainty. ``clk_ts`` must be the common reference that the ingress
cards stamp with, because the block counts its ticks as common time. Each
fast clock has its own controller at the root of its tree inside the
block. Every tree holds 80 ps of skew and 350 ps of insertion from the
port, in every mode.

.. list-table::
   :header-rows: 1

   * - mode
     - ``test_mode``
     - ``scan_en``
     - core and ts trees
     - pclk tree
   * - func
     - 0
     - 0
     - PLL clocks
     - ``pclk``
   * - shift
     - 1
     - 1
     - ``clk_shift``
     - ``clk_shift``
   * - capture
     - 1
     - 0
     - two full-rate pulses from each controller after ``scan_en`` falls
     - ``clk_shift``

``test_mode`` and ``scan_en`` are static within a mode. In the functional
mode both must be 0. The scan chains are 16, each inside one clock domain,
stitched by the flow.

Resets
======

Each domain has its own active-low reset, asserted asynchronously and
released on the domain's own clock. The clock of every domain that a reset
must clear has to run while the reset is low.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - what the rest of the block does meanwhile
   * - ``core_rst_n``
     - 16 clk_core cycles and 8 clk_ts cycles
     - the NCO holds every phase and sends nothing, and APB accesses to
       core registers end with ``pslverr``
   * - ``ts_rst_n``
     - 8 clk_ts cycles
     - the core discards stamps and pending words, and every flow
       re-acquires
   * - ``presetn``
     - 4 pclk cycles
     - the core keeps running

These lengths and the outcome of a reset in each phase of a transfer are
specified in *dcr_bank ports, registers and outputs*, section *Domains and
resets*. After ``core_rst_n`` the core spends 128 core cycles writing its
memories and ignores descriptors until it is ready. Gains, playout
delays and the epoch are lost with a core reset.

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

After a core reset, steps 2 to 5 are repeated, ``ts_sync`` included. A
flow is stopped by ``FLOW_CMD`` with bit 8 clear, and the NCO then sends
nothing for it.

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
=================

Each pipeline processes one stamp per core cycle, one for even and one
for odd flows, 1.7 G stamps per second in all. At full rate the two lanes
must bring even and odd flows in equal shares over any 32 cycles.
Otherwise the queue of the busier pipeline fills and drops stamps. With
random parity at the rated 1.5625 G cells/s, a stamp waits 2.8 cycles on
average and 14 cycles at the 99th percentile, and 2.0e-6 of stamps are
dropped and counted in ``QUEUE_DROP``. A drop delays one update of its
flow and does no other harm.

Hand-off views
==============

The Makefile builds the hand-off views from a clean checkout and the
installed tools:

* GDS, LEF and the routed database,
* Liberty models at each corner,
* the final netlist and its SPEF,
* SDC for each mode (func, shift, capture),
* the pin order of the fabric and mapper edges.

Timing through the RAMs rests on the abstract ``fakeregfile_128x64``
model, so its figures are estimates.
