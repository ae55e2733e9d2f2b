=========================
Laonis-DCR specification
=========================

``dcr_bank`` rebuilds the service clocks of 256 ODU flows from the
timestamps that ingress cards put on fabric cells. Two filter pipelines on
clk_core (850 MHz) turn descriptors into 40-bit frequency words, one
pipeline for even and one for odd flows. An NCO bank on clk_ts
(622.08 MHz, the common reference) adds each flow's word to its phase once
per round of 256 ticks and gives the egress mapper the flow's byte count
for that round. An APB3 unit on pclk holds gains, playout delays and
status. The block is flat, in ASAP7, closed at SS 0.63 V 100 C in the
functional, scan shift and at-speed capture modes.

Everything seen at the ports and registers, with the exact arithmetic, is
in *dcr_bank ports, registers and outputs*. Instance names are in *dcr_bank
units and their wiring*, and the clock controllers, reset synchronizers
and capture sequence in *dcr_bank clocking and resets*.

Data flow and pipeline
======================

Each lane's descriptor is registered at the port, steered by ``flow[0]``
and queued in front of its pipeline. A queue takes two descriptors and
gives one per cycle, holds 32 entries and is bypassed when empty. Each
pipeline issues one stamp or APB command per cycle and never stalls.

.. list-table::
   :header-rows: 1

   * - cycle
     - work
   * - 1
     - fabric port register
   * - 2
     - steer, queue or bypass, issue (state and config read addresses into
       the RAMs)
   * - 3
     - RAM data, record forwarding, target time T = stamp + D + E
   * - 4
     - core time ``NOW4``, classification, elapsed time e, position
       products, first stage
   * - 5
     - position products, second stage, phase error ERR and ``EW``
   * - 6
     - Kp and Ki products, partial products, lock test
   * - 7
     - Kp and Ki products, final adds
   * - 8
     - integrator with same-stage bypass
   * - 9
     - frequency word F', effect slot S and round RE, position rebase
   * - 10
     - state write-back, flags, frequency word into the write queue (and
       into its RAM in the same cycle when the queue allows)

A flow can have a stamp in every cycle. A stamp takes each field of its
record from the newest stamp of its flow in flight, at the cycle where
that field is produced, so no update is lost and no round is counted
twice. Only the phase-error prediction uses the older *prediction
record*. A read of a state or config row on the edge that writes it is
dropped by the RAM wrapper and the record comes from forwarding, with a
cycle-11 copy of the write-back for the last case. APB config accesses
take an issue slot.

With an empty queue the word is in its RAM 10 core cycles after the port
register. Queue wait comes on top (see `Intake queue at rated load`_),
and so does the write queue for parked words (see `Frequency-word window
and write queue`_).

Record and memories
===================

The record of a flow is 128 bits over the two state RAMs of its pipeline.
The flags ACQ, ACT, LOCK, AGE and HOLD are flops.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - format
     - RAM
   * - 39:0
     - F, frequency word
     - 16.24 bytes per round
     - ``u_state_lo``
   * - 79:40
     - I, integrator
     - 16.24 bytes per round
     - ``u_state_lo`` (23:0), ``u_state_hi`` (39:24)
   * - 115:80
     - P, modeled NCO position at the start of round R
     - 12.24 bytes, modulo 4 KiB
     - ``u_state_hi``
   * - 125:116
     - R, round base
     - rounds modulo 1024 (421 us)
     - ``u_state_hi``
   * - 127:126
     - LC, lock count
     - 0 to 3
     - ``u_state_hi``

Memories are ten ``fakeregfile_128x64`` macros (8.36 x 33.6 um, two ports
with separate ``wclk`` and ``rclk``, pins on the left edge on M4), 2,809
um2 in all. Each sits behind ``dcr_ram_2p``. Contents are never reset,
and the core writes zeros to every state, config and frequency-word row
after its reset.

.. list-table::
   :header-rows: 1

   * - RAM
     - instances
     - row
     - content
     - write clock
     - read clock
   * - filter state
     - ``u_state_lo``, ``u_state_hi`` in each pipeline
     - flow >> 1
     - record, 128 bits
     - clk_core
     - clk_core
   * - config
     - ``u_config`` in each pipeline
     - flow >> 1
     - Kp (15:0), Ki (31:16), D (63:32)
     - clk_core
     - clk_core
   * - frequency words
     - ``u_ram`` in ``u_fw0`` and ``u_fw1``
     - flow >> 1
     - {ACT, F}, 41 bits
     - clk_core
     - clk_ts
   * - NCO phase
     - ``u_phase0``, ``u_phase1``
     - flow >> 1
     - phase 32.24, 56 bits
     - clk_ts
     - clk_ts

Clocks, modes and crossings
===========================

The four clocks are asynchronous. Each fast domain has its own clock
controller at the root of its tree, and pclk has a test mux only. The
controllers, the capture sequence and the reset synchronizers are in
*dcr_bank clocking and resets*.

.. list-table::
   :header-rows: 1

   * - mode
     - ``test_mode``, ``scan_en``
     - core and ts trees
     - pclk tree
   * - func
     - 0, 0
     - PLL clocks
     - pclk
   * - shift
     - 1, 1
     - clk_shift
     - clk_shift
   * - capture
     - 1, 0
     - two full-rate pulses from each controller
     - clk_shift

.. list-table::
   :header-rows: 1

   * - crossing
     - scheme
   * - local count, ts to core
     - 48-bit Gray bus, two-flop synchronizers, core time lags by two
       core cycles
   * - time-valid, ts to core
     - two-flop synchronizer, falls before the count is cleared (see
       *dcr_bank ports, registers and outputs*, section *Time-valid*)
   * - epoch, ts to core
     - four-phase handshake with held data
   * - core-ready, core to ts
     - two-flop synchronizer
   * - frequency words, core writes, ts reads
     - write window and write queue (derived below)
   * - APB, pclk to core and back
     - four-phase handshake with held data, core-in-reset level to pclk
   * - resets
     - one synchronizer per domain, asynchronous assertion, synchronous
       release

Crossing data paths are bounded by ``set_max_delay -ignore_clock_latency``
of one destination period with ``set_false_path -hold``. Clock groups are
not used.

Floorplan
=========

The core is a 3:2 rectangle sized for 56% utilization. The first estimate
is 7,500 um2 of cells and 2,809 um2 of macros, which gives a core of about
166 x 111 um. The outline is recomputed from the first placed netlist.

* West edge: fabric lane 0 on the north half and lane 1 on the south half,
  on M4 and M6, with intake against the edge.
* Middle: pipeline 0 in the north half and pipeline 1 in the south half,
  mirrored about the centerline. Each pipeline's three RAMs stand as a
  group near its outer edge with the pins facing the logic, and channels
  leave room for about five hold buffers per RAM input.
* At about two thirds of the width: the two frequency-word RAMs, one per
  half, between the filter write side and the NCO.
* East: NCO bank and both phase RAMs, mapper outputs at mid-height.
* South: APB unit, pclk mux, both controllers next to the clock pins, the
  local count next to the ts controller, and the test ports. The Gray
  synchronizers sit on the centerline.
* North edge: no pins.

Macros stay upright (R0 or MY) on the manufacturing grid, with halos and
soft blockages in the channels. A first estimate of the core tree from
the south centre gives about 340 ps of insertion against the 350 ps
limit, so the trees are planned by type, layer and join point.

Size
====

The plan expected about 42,000 synthesized cells. The measured counts
below are per unit, from a synthesis of the unit alone with the flow's
libraries and cell list (``PHASE_ERR_W`` 24), without the buffers that ABC
inserts and the floorplan stage removes. Each held bit of a queue or a
register costs a flop and a hold mux on ASAP7, which has no enable flop, so
register-heavy units come out larger than planned.

.. list-table::
   :header-rows: 1

   * - unit
     - planned cells
     - measured cells
     - measured flops
   * - intake, two 32-entry queues
     - 11,000
     - 17,657
     - 4,700
   * - filter pipeline, each of two
     - 12,000
     - about 20,200
     - 2,473
   * - frequency-word write side, each of two
     - 600
     - 4,207 to 4,561
     - 841
   * - reference time crossing, both sides
     - 600
     - about 1,590
     - 400
   * - NCO bank
     - 2,000
     - 809
     -
   * - APB unit and core registers
     - 3,000
     - 2,811
     -
   * - total (whole design)
     - about 42,000
     - 65,531
     - 12,365

The whole-design figure is the flow's synthesis (``make synth``) at
commit aace6e5.

``PHASE_ERR_W`` moves the count little, because the position products and
the per-flow state do not depend on it:

.. list-table::
   :header-rows: 1

   * - ``PHASE_ERR_W``
     - logic cells
     - flops
     - cells without ABC buffers
   * - 18
     - 51,852
     - 12,311
     - 64,163
   * - 24
     - 53,166
     - 12,365
     - 65,531
   * - 28
     - 54,152
     - 12,409
     - 66,561

We set ``PHASE_ERR_W`` to 18, the value nearest the required 48,000 placed
instances. The model gives the same lock times and error bounds at 18 and
28 (see *Long run of the reference model*). The first placement, at 24, had 69,503
instances, so the requirement's size is missed by about 45% at any width,
and the planned size is corrected to these counts rather than cut.

Release 1.1 replaces the hold muxes of the held registers by clock gates,
with the function, ports, pipeline depth and latency of release 1.0
(see *Clock gate* in the clocking document). The flow's synthesis falls
from 78,746 to 60,458 cells with the flops unchanged at 12,311 (run
recovery_01), and the intake, the largest unit, from 23,981 to 9,999 cells
when synthesized alone. Its first layout placed 70,381 instances (run
signoff_06) against release 1.0's 75,058, because hold repair added 6,833
buffers more than in release 1.0, and its second 70,404 (run signoff_07).
Most of those buffers sat on scan links between flops of different gate
clones. With the chains regrouped by clock net at the tree stage, the
third layout placed 63,898 instances with 6,590 hold buffers (run
signoff_08), 33% over the requirement's size. Release 1.1 is that layout,
built again byte for byte with corrected views (run signoff_09).

From the loop's side ``PHASE_ERR_W`` can be set anywhere in 18 to 28. The
error word's step is 2^-(W-12) byte, 1/64 byte at 18, while the stamps'
one-tick quantization alone gives 0.06 to 6 bytes rms of error. Runs at 18
and 28 gave the same lock times, bounds and errors to the printed digits
(``model/long_run.py --rounds 20000 --width 18`` and ``--width 28``).

Frequency-word window and write queue
=====================================

The rules are in *dcr_bank ports, registers and outputs*, section
*Frequency-word crossing*. We take the periods Tc = 1.1765 ns (core) and
Tt = 1.6075 ns (ts). A read and a write of one row collide when they fall
within one period of either clock, so every margin below must exceed Tt.

Timing of the two sides:

* A write decided in core cycle j lands at core edge j + 1.
* The core time n of cycle j is the count at edge j - 2, so the ts edge
  that set n lies at most Tt before edge j - 2. The synchronizer can add
  one tick of error either way.
* The NCO reads row f at the ts edge that ends the cycle of slot c, the
  edge that sets the count to c + 1.

Window margins, worst case with the extra tick, exact sampling in
brackets:

.. list-table::
   :header-rows: 1

   * - case
     - read
     - margin
     - slack over Tt
   * - latest write, S - n = 6
     - slot S, the word's first use
     - 5 Tt - 3 Tc = 4.51 ns (6.12 ns)
     - 2.90 ns
   * - earliest write, S - n = 251
     - slot S - 256, the old word's last use
     - 3 Tt + 3 Tc = 8.35 ns (9.96 ns)
     - 6.74 ns

Both margins hold. The simulation below found the earliest-write margin
at exactly 8.35 ns and 9.96 ns. It never saw a write near the late edge,
because the queue writes a word as soon as the window opens.

Parking. A word with d < 12 has S - N9 between 256 and 267, so it can be
written once n reaches S - 251, 4 to 16 ticks (5 to 22 core cycles) after
cycle 10. A word with d from 12 to 251 is in the window in cycle 10. A
word with d from 252 to 255 is not parked but its slot passed 1 to 4 ticks
before, and S - n is then up to 255, so it waits up to 4 ticks. About
1.3% of the words that met an empty queue in the simulation did so. Its
effect round is unchanged.

Entries. The queue only grows in a cycle in which no entry is writable.
Then every entry, the new one included, has S - n from 252 to 267. That
span holds 16 slots, so 8 flows of one parity, and an entry is unique per
flow and slot. The queue therefore holds at most 8 entries at the end of
a cycle and 9 while a new word is being placed, against 12.

Deadlines. Take an entry with slot S at the first cycle in which S - n is
11 or less, where S - n is still at least 10. Every entry due no later
lies in slots n + 6 to n + 11, which are 3 slots of one parity, and a new
word always has S' - n of at least 10. Earliest-deadline order writes the
entry within 3 cycles, over which n rises by at most 4 with the extra
tick, so S - n is still at least 6 when it is written. No entry misses its
slot.

Delay of a write. Since RE is fixed in cycle 9, the write queue delays
the RAM write but never the effect round. The bound is the deadline
itself: at most 267 - 6 = 261 ticks (357 core cycles), reached only when
words for nearer slots keep arriving. The simulation gives these figures
(``model/queue_sim.py --only write``, 400,000 core cycles per run, a word
offered every cycle, one tick of count error).

.. list-table::
   :header-rows: 1

   * - traffic
     - most entries (with the new word)
     - write delay, 99th percentile
     - longest delay
     - misses and collisions
   * - random flows
     - 5 (6)
     - 38 cycles
     - 81 cycles
     - 0
   * - flows within 12 ticks of their slot
     - 8 (9)
     - 23 cycles
     - 36 cycles
     - 0
   * - half and half
     - 8 (8)
     - 28 cycles
     - 55 cycles
     - 0

Every NCO read in these runs returned the word of the stamp's effect
round. Widening the window to 255 ticks would put the lone unparked
words back into cycle 10, with an earliest-write margin of 3 Tc - Tt =
1.92 ns, only 0.31 ns above Tt. We keep 251.

Steps of the core time. The crossing constraints bound every Gray bit's
path by one core period and leave their skew free. Two successive Gray
changes lie Tt apart, so where one path is more than Tt - Tc = 431 ps
longer than the next, a core edge can see both changes at once and
``NOW`` advances by 2. Three changes in one cycle would need a skew above
2 Tt - Tc = 2.04 ns, which the bound excludes. Each queued lead steps down
by the change of ``NOW[1:0]``, so it stays ``S - n`` exactly, and the
margins above hold with the one tick of error that they already allow.
The deadline argument holds too: an entry at 6 or 7 ticks is always the
earliest, because all leads of a pipeline have one parity, and an entry
preempted at 8 ticks or more is at 6 or more after a step of 2.

Held queue after a ts reset. ``TV`` falls at the second clk_ts edge
after ``ts_rst_n`` falls, and the NCO's last read is at the next edge, Tt
later. ``TVC`` is 0 at the earliest in the core cycle that starts two
core edges after ``TV`` falls, and that cycle still writes by the slot
rules with the old count. The first write without a slot is decided in
the next cycle and lands 4 Tc after ``TV`` falls at the earliest, which is
4 Tc - Tt = 3.10 ns after the last read, 1.49 ns over Tt. The NCO reads
again at ``CNT`` = 256 after the release, at least 252 ticks after ``TV``
rises.

A held cycle writes one entry unless the new word replaces every entry,
so a held queue never grows and holds at most the 8 entries of a queue
at the end of a cycle, 9 while a word is placed. Stamps in flight when
``TVC`` falls finish within 6 cycles, while ``TV`` is low for at least 12
ticks, and the core takes no epoch while a queue is held, so once ``TVC``
is back only ``FLOW_CMD`` writes add words, one per APB access of at
least two pclk cycles. The queue is then empty after at most 9 cycles,
well before ``CNT`` reaches 256. The RTL asserts that no held entry is
left at ``NOW`` = 200, and the write-queue unit testbench drives words
in held cycles (*Design review*, row T1).

Intake queue at rated load
==========================

At 1.5625 G cells/s each lane brings 0.919 descriptors per core cycle.
With random parity each pipeline sees 0, 1 or 2 arrivals per cycle with
probabilities 0.292, 0.497 and 0.211 and serves one. We take the queue
rule of *dcr_bank ports, registers and outputs*, section *Descriptor
intake*, with no APB commands. The wait is the number of cycles from cycle
2 to issue, which is the descriptor's place in the list L.

The figures come from two methods. The exact one is the Markov chain of
the queue contents. The simulation steps 4,096 independent pipelines for
250,000 cycles each (``model/queue_sim.py --only intake``).

.. list-table::
   :header-rows: 1

   * - entries
     - method
     - descriptors
     - dropped
     - drop rate
     - mean wait
     - 99th percentile
     - 99.99th percentile
   * - 16
     - chain
     -
     -
     - 3.57e-4
     - 2.77
     - 13
     - 16
   * - 16
     - simulation
     - 941,122,659
     - 334,794
     - 3.56e-4
     - 2.77
     - 13
     - 16
   * - 32
     - chain
     -
     -
     - 1.98e-6
     - 2.84
     - 14
     - 27
   * - 32
     - simulation
     - 941,212,828
     - 1,684
     - 1.79e-6
     - 2.84
     - 14
     - 27

With 32 entries 79% of stamps wait at least one cycle. Drops come in
bursts, so the simulated count of 1,684 has a spread of several percent
and agrees with the chain. The tail falls by a factor of 0.723 per entry,
which is (0.5405 / 0.4595)^-2 from the arrival distribution.

The drop rate at rated load with 32 entries is therefore 2.0e-6 of
stamps, not zero. At 1.5625 G cells/s this is about 3,100 stamps per
second over the bank. A dropped stamp delays one update of its flow by one
cell time, which the loop does not notice.

Wait distribution with 32 entries (share of stamps):

.. list-table::
   :header-rows: 1

   * - wait (cycles)
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 8
     - 10
     - 14
     - 20
   * - share
     - 0.213
     - 0.218
     - 0.158
     - 0.114
     - 0.082
     - 0.060
     - 0.043
     - 0.023
     - 0.012
     - 0.003
     - 0.0005

Provisioning rule: at full rate the two lanes must bring even and odd
flows in equal shares over any 32 cycles. The figures above assume random
parity, which meets it on average.

Register ranges and the round base's horizon
============================================

An update reads the elapsed time ``e = T - 256 R`` as signed within
-1024 to 2^18 - 1025 = 261,119 ticks. We bound both ends.

Lower end. The prediction record was written by an entry issued at least
6 cycles before, whose N9 is at most ``NOW4``. Its base satisfies
256 R <= S <= N9 + 267, and T >= ``NOW4`` because late stamps are
discarded. So e >= -267, or -268 with the extra tick, well inside -1024.
A reseed measures from R4 and has e >= 0.

Upper end. ``e = DT + (NOW4 - 256 R)``.

* DT is below 2^17 (otherwise discarded) and at most D, because the cell
  left ingress before it arrived.
* A flow keeps ACQ while fewer than 3 holdover ticks have passed since its
  last write-back. Ticks come every 2^(8 + HOLD_SHIFT) ticks, so
  ``NOW4`` is at most 3 * 2^(8 + HOLD_SHIFT) after that write-back.
* The base of that write is at most 243 ticks before its N9, and its N9
  is at most one tick before its write-back.

.. list-table::
   :header-rows: 1

   * - HOLD_SHIFT
     - D
     - largest e (ticks)
     - margin to 261,119
   * - 7
     - up to 65,535
     - 164,084
     - 97,035 (379 rounds)
   * - 7
     - any (DT < 2^17)
     - 229,620
     - 31,499
   * - 8 (not settable)
     - up to 65,535
     - 262,388
     - -1,269, fails above D = 64,266

``HOLD_SHIFT`` is a 3-bit field, so the horizon holds for every setting.
The position carry of a record over its gap, ``(RE - Rc) mod 1024``, is at
most 3 * 2^HOLD_SHIFT + 3 = 387 rounds, also inside 1024.

What fails beyond:

* A hold interval of 2^8 rounds would let an update after a gap of nearly
  3 intervals read e as negative. The model shows it: a 10 Gb/s flow with
  D = 65,535 resuming on its own line sees an error of 0.1 byte at
  HOLD_SHIFT 7 and -1,635 bytes at 8 (test ``Horizon`` in
  ``model/test_model.py``).
* D above 65,535 does not break the horizon while HOLD_SHIFT is 7 or
  less. Stamps with DT of 2^17 or more are discarded, so a D above 2^17
  plus the shortest transit discards every stamp of the flow.
* A long D lengthens the loop's lead, which the gains must follow (see
  `Loop stability`_). We keep D at 65,535 or less.

Loop stability
==============

Each stamp predicts the flow's position at its target time T from the
record's line and corrects the word by the error. The NCO phase follows
the record exactly (see `Long run of the reference model`_), so we model
the loop once per update, with times in rounds:

* z, the true byte line less the NCO line at the word's pivot round RE,
* j, the true rate less the integrator, and nu, the true rate less the
  word, both in bytes per round,
* delta = 128 / F, the rounds between updates of a flow,
* A = T - 256 RE, the lead from the pivot to the target,
* m, the number of newer updates not yet in the prediction record.

Update k then works as follows, with kp = Kp / 2^16 and ki = Ki / 2^24:

* ``err_k = z_(k-1-m) + nu_(k-1-m) * (A + (1 + m) delta)``
* ``j_k = j_(k-1) - ki err_k`` and ``nu_k = j_k - kp err_k``
* ``z_k = z_(k-1) + nu_(k-1) delta``

The stamp-to-word latency (10 cycles plus queue wait) enters through m
and through the pivot RE, which is 0 to 2 rounds after the round of
cycle 4. The pivot shortens A, and the record tracks it exactly. The lead
is DT less the ticks from cycle 4 to the pivot.
With D = 8,192 ticks and a fabric transit of 2 to 4 us, A lies between 20
and 29 rounds.

In the limit of small delta the loop is of second order with
``wn^2 = ki / (delta (1 + kp A))`` and
``2 zeta wn = (kp + ki A / delta) / (1 + kp A)``. The lead adds damping,
so integral gain alone is stable (zeta = A wn / 2). Each update also has a
fast mode of ratio ``-(kp + ki)(A + (1 + m) delta)``, which must stay
below 1 in magnitude.

Stable region, from the eigenvalues of the update map over leads of 20 to
29 rounds and m from 0 to 3 (``model/loop_study.py``):

.. list-table::
   :header-rows: 1

   * - class
     - largest stable Kp at Ki 1
     - at Ki 4,096
     - at Ki 65,535
     - fast-mode rule, Kp + Ki / 256 below
   * - 1.25 Gb/s
     - 1,816
     - 1,808
     - 1,655
     - 1,771
   * - 10 Gb/s
     - 2,193
     - 2,185
     - 2,041
     - 2,184
   * - ODU4
     - 2,253
     - 2,245
     - 2,101
     - 2,252

Every Ki from 1 to 65,535 is stable at Kp 505. The lower edge is Kp = 0,
Ki >= 1.

We aim for wn = 0.005 rad per round (a natural frequency of 1.9 kHz) and
zeta = 0.7. Kp is then common to all rates and Ki scales with delta, so
Ki is about 124 x 514.4 / (bytes per round) for any other rate.

.. list-table::
   :header-rows: 1

   * - class
     - bytes per round
     - delta (rounds)
     - Kp
     - Ki
     - zeta
     - wn (rad per round)
     - peak error per byte per round of offset
     - pull-in (bytes per round)
     - pull-in (ppm)
   * - 1.25 Gb/s (ODU0)
     - 64.00
     - 2.000
     - 505
     - 997
     - 0.712
     - 0.00501
     - 78.3
     - 26.2
     - 408,689
   * - 10 Gb/s
     - 514.40
     - 0.249
     - 505
     - 124
     - 0.710
     - 0.00500
     - 78.2
     - 26.2
     - 50,898
   * - ODU4
     - 5,390.64
     - 0.024
     - 505
     - 12
     - 0.706
     - 0.00503
     - 77.9
     - 26.3
     - 4,875

Damping against Kp at these Ki and a lead of 24.5 rounds:

.. list-table::
   :header-rows: 1

   * - Kp
     - 0
     - 200
     - 400
     - 505
     - 815 and above
   * - zeta
     - 0.067
     - 0.335
     - 0.585
     - 0.71
     - 1 (two real poles)

Pull-in. The first stamp reseeds with the nominal word, so the loop starts
at zero error and with the word off by the rate offset. The error then
peaks at about 78 times the offset in bytes per round. The phase detector
works modulo 4 KiB, so the loop pulls in without a slip while that peak is
below 2,048 bytes, which is an offset of 26 bytes per round. A 10 Gb/s
flow started without a nominal word would be 514 bytes per round off,
which is why software writes the nominal word before activation.

The bit-exact model agrees with these peaks
(``model/long_run.py --rounds 20000 --flows 3:10G:20000,0:ODU0:200000,6:ODU4:2000,5:ODU0:-20``).

.. list-table::
   :header-rows: 1

   * - flow
     - offset
     - predicted peak
     - peak in the model
     - locked from round
   * - 10 Gb/s
     - 20,000 ppm
     - 804 bytes
     - 787 bytes
     - 1,215
   * - ODU0
     - 200,000 ppm
     - 1,002 bytes
     - 938 bytes
     - 1,224
   * - ODU4
     - 2,000 ppm
     - 840 bytes
     - 837 bytes
     - 1,372

Beyond the range (``--flows 3:10G:60000,6:ODU4:-6000``) the error reached
2,048 bytes and slipped by 4 KiB, after which both flows still locked, by
rounds 1,828 and 1,899.

A playout delay near 65,535 ticks gives a lead of about 256 rounds. Kp
must then stay below about 250, the lead alone damps the loop (zeta 0.64
at Kp 0 and Ki 104 for 10 Gb/s), and the pull-in range falls to 7.8 bytes
per round (``model/loop_study.py --lead 250 262``).

Long run of the reference model
===============================

``model/dcr_model.py`` implements the stamp processing and the NCO of
*dcr_bank ports, registers and outputs* bit for bit, with ``PHASE_ERR_W``
as a parameter. Its system simulation stamps cells of flows with a true
byte rate in common time, carries them through the fabric, queues them
behind background traffic with the exact intake rule, processes them in
issue order with the record rules, and plays the words out in the NCO from
their effect rounds.

The following is idealized in it:

* The core samples the local count exactly, with no tick of synchronizer
  error. Core and ts edges keep their true ratio.
* Every word reaches the NCO exactly at its effect round. The write queue
  is checked separately (see `Frequency-word window and write queue`_).
* Background descriptors belong to inactive flows, so they only take issue
  slots, and the lanes carry 0.919 descriptors per cycle in all.
* No APB command is issued after the flows are activated.
* Stamps are the true ingress time rounded down to a whole tick. The
  transit is uniform over 2 to 4 us and drawn per cell, so cells of a flow
  arrive out of order.

The run (``model/long_run.py``, 100,000 rounds, PHASE_ERR_W 24, D = 8,192
ticks, LOCK_N 3, LOCK_TOL 32 bytes, HOLD_SHIFT 7, about two minutes on one core) gave:

.. list-table::
   :header-rows: 1

   * - flow
     - class
     - offset (ppm)
     - stamps
     - LOCK after (rounds)
     - error rms (bytes)
     - largest error (bytes)
     - mean F against true rate (ppb)
     - bound (bytes)
     - running-sum bound (bytes)
   * - 0
     - ODU0
     - +20
     - 49,997
     - 18
     - 0.062
     - 0.18
     - -11
     - 0.26
     - 64
   * - 5
     - ODU0
     - -20
     - 49,995
     - 19
     - 0.062
     - 0.18
     - -26
     - 0.26
     - 64
   * - 3
     - 10G
     - -15
     - 401,846
     - 12
     - 0.596
     - 1.26
     - 18
     - 2.22
     - 515
   * - 8
     - 10G
     - +7
     - 401,855
     - 12
     - 0.596
     - 1.30
     - 18
     - 2.25
     - 514
   * - 6
     - ODU4
     - +10
     - 4,211,224
     - 11
     - 6.20
     - 13.8
     - 14
     - 23.97
     - 5,393
   * - 11
     - ODU4
     - -20
     - 4,211,098
     - 10
     - 6.20
     - 13.9
     - -3
     - 23.76
     - 5,392

The columns are measured as follows:

* LOCK after is counted from the flow's activation to the first LOCK.
  Every flow stayed locked from then to the end of the run.
* Errors and bounds leave out the first 2,000 rounds.
* The bound is the peak-to-peak difference between each stamped byte
  position and the NCO phase interpolated to the stamp's target time.
* The running-sum bound compares the same positions with the running sum
  of ``map_count`` at the flow's last slot before the target time. It adds
  one round's word, because the count moves once a round.

The bound is set by the one-tick quantization of the stamps (0.25, 2.0
and 21 bytes per tick at these rates), with a fraction of a byte of loop
wander on top. For every one of the 9.3 million records we checked that
P, carried to each round, equals the NCO's phase modulo 4 KiB up to the
constant set by the reseed. 44% of the stamps found another stamp of
their flow in flight, so the forwarding rules were exercised throughout.
A flow offset by up to 20 ppm starts inside its lock tolerance, so LOCK
comes after 3 updates. Pull-in from larger offsets is shown under `Loop
stability`_.

Model checks
============

``python3 model/test_model.py`` checks the arithmetic against real
numbers at widths 18, 24 and 28, the park and horizon rules, the record
rules for back-to-back stamps, commands and holdover, the queue
computations against each other and the write queue against the NCO
reads, and a short system run in which the record follows the NCO. Each
check was seen to fail on a model with the matching rule broken.
``model/long_run.py``, ``model/queue_sim.py`` and ``model/loop_study.py``
exit with an error when a bound, rule or stability condition fails.
