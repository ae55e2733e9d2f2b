=====================================
dcr_bank ports, registers and outputs
=====================================

This note specifies everything that can be seen at the ports of ``dcr_bank``
and through its APB registers, fully enough to build a bit-exact model. The
derivations behind the numbers (window, park depth, drop rate, loop
stability, register ranges) are in the specification, *Laonis-DCR
specification*. Clocking, the capture sequence and the reset synchronizers
are in *dcr_bank clocking and resets*.

Notation
========

* ``x[a:b]`` is a bit field, ``{a, b}`` a concatenation. Arithmetic is on
  unbounded integers unless a width is given; "mod 2^n" keeps the low n bits.
* ``s(x, n)`` reads an n-bit field as two's complement.
* ``floor`` rounds toward minus infinity. ``>>>`` is an arithmetic shift
  right, which is ``floor`` of a division by a power of two.
* A *tick* is one clk_ts cycle. A *round* is 256 ticks.
* ``e_k`` is the rising clk_core edge that starts core cycle k.
* Fixed-point formats are written ``I.F`` (integer bits, fraction bits).

Ports
=====

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``fab0_valid``, ``fab1_valid``
     - in
     - 1
     - clk_core
     - descriptor present on lane 0 or 1 in this cycle
   * - ``fab0_flow``, ``fab1_flow``
     - in
     - 8
     - clk_core
     - flow ID
   * - ``fab0_stamp``, ``fab1_stamp``
     - in
     - 48
     - clk_core
     - ingress time of the cell in common reference ticks
   * - ``fab0_bytepos``, ``fab1_bytepos``
     - in
     - 32
     - clk_core
     - byte position of the cell in the flow (only bits 11:0 are used)
   * - ``map_valid``
     - out
     - 1
     - clk_ts
     - a byte count for an active flow is present
   * - ``map_flow``
     - out
     - 8
     - clk_ts
     - flow of the count
   * - ``map_count``
     - out
     - 16
     - clk_ts
     - bytes that the flow may send in this round (gapped clock)
   * - ``psel``, ``penable``, ``pwrite``, ``paddr``, ``pwdata``
     - in
     - 1, 1, 1, 12, 32
     - pclk
     - APB3 requester side
   * - ``prdata``, ``pready``, ``pslverr``
     - out
     - 32, 1, 1
     - pclk
     - APB3 completer side
   * - ``ts_sync``
     - in
     - 1
     - clk_ts
     - high for one cycle at the common reference epoch
   * - ``clk_core``, ``clk_ts``, ``pclk``, ``clk_shift``
     - in
     - 1
     -
     - 850 MHz, 622.08 MHz, 100 MHz, 100 MHz, all asynchronous
   * - ``core_rst_n``, ``ts_rst_n``, ``presetn``
     - in
     - 1
     -
     - asynchronous resets, active low
   * - ``test_mode``, ``scan_en``
     - in
     - 1
     -
     - static per mode: func (0, 0), shift (1, 1), capture (1, 0)
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16
     - clk_shift
     - scan chains, stitched by the flow (``scan_out`` is 0 in the RTL)

All ports but the resets, ``test_mode`` and ``scan_en`` are registered at
the boundary. The fabric and mapper interfaces have no back-pressure. In
the functional mode ``test_mode`` and ``scan_en`` must be 0.

Domains and resets
==================

Each domain has its own reset. A reset input is synchronized to its clock,
and the domain's logic is held in reset from the second rising edge after
the input falls until the fourth rising edge after the input rises. Both
edges of the internal reset are therefore synchronous. The *release edge*
of a domain is that fourth edge.

.. list-table::
   :header-rows: 1

   * - reset
     - domain
     - minimum length
     - effect on the other domains
   * - ``core_rst_n``
     - clk_core: intake, pipelines, frequency-word write side, core side of
       the crossings, core registers
     - 16 clk_core cycles and 8 clk_ts cycles
     - The NCO stops reading frequency words, holds every phase and sends
       nothing until the core is ready again. APB accesses end with an
       error until then.
   * - ``ts_rst_n``
     - clk_ts: local count, epoch capture, NCO
     - 8 clk_ts cycles
     - The core sees time-valid fall before the count restarts, drops its
       epoch and discards stamps, and writes out every pending
       frequency word. Every flow re-acquires after the next ``ts_sync``.
   * - ``presetn``
     - pclk: APB unit
     - 4 pclk cycles
     - An access in progress is abandoned. A write that the core has already
       taken is performed; see *Reset against a transfer*.

The minimum lengths cover the synchronizers and the pipelines that each
reset must clear. A shorter reset is outside this specification.

After its release edge the core domain initializes its memories. For 128
core cycles it writes every row of the state, configuration and
frequency-word RAMs with zeros. The core is *ready* from the cycle after
the last of these writes. Until it is ready:

* fabric descriptors are ignored (not queued and not counted); a
  descriptor is accepted when the core is ready in the cycle of its port
  register,
* every APB access to a core register ends with ``pslverr``,
* the core-ready level seen in clk_ts is low.

Memory contents are never reset otherwise. Gains and playout delays are
zero after a core reset, so software must write them again. A core reset
clears the counters and every bit of ``LOCKED``, ``HOLDOVER`` and
``ACTIVE``. A frequency-word write decided in the first cycle of a core
reset is still performed.

Reference time
==============

Local count
-----------

The ts domain holds a 48-bit local count ``CNT`` that is 0 in the cycle
that starts at its release edge and increments by one at every later
clk_ts edge. It is never loaded. ``CNT[7:0]`` is the NCO slot and
``CNT[17:8]`` the round number modulo 1024.

Core time
---------

The core holds its view of the count, ``NOW``. In core cycle j, ``NOW``
equals the value that ``CNT`` held at edge ``e_{j-2}`` (the value set by
the last clk_ts edge before ``e_{j-2}``). The count crosses as a Gray
code through two-flop synchronizers, so this holds exactly whenever no
clk_ts edge lies within the setup and hold window of the sampling edge,
and is one tick early or late otherwise. Where the skew of the Gray bits
exceeds Tt - Tc (431 ps), a tick can also be seen one cycle late, and
``NOW`` then advances by 2 in one cycle. It never advances by more.

Time-valid
----------

The ts domain drives a level ``TV`` that is 1 from the cycle in which
``CNT`` equals 4 and falls at the second clk_ts edge after ``ts_rst_n``
falls. The count keeps adding one during the reset and is cleared only in
its last two cycles, so it never changes other than by one while ``TV`` is
high, and with the minimum reset length ``TV`` is low for at least 8 ticks
before the count is cleared. The core sees ``TV`` in
cycle j as it was at ``e_{j-2}`` (``TVC``). While ``TVC`` is 0:

* stamps reaching cycle 4 of the pipeline are discarded and counted in
  ``IDLE_DROP``,
* the frequency-word queues are held (see *Frequency-word crossing*), and
  no frequency word is lost,
* every flow is marked not acquired (see *Acquisition*).

``EPOCH_OK`` is 0 from the cycle after the first with ``TVC`` 0, because
the count restarts during the reset. ``E`` keeps its value.

Epoch
-----

When ``ts_sync`` is high at the clk_ts edge that sets ``CNT`` to c, the
local count of the common epoch is c. The ts domain keeps the latest such
value, ``E_ts``. Whenever ``E_ts`` differs from the value last sent (or
none was sent since the ts reset), it is sent to the core by a four-phase
handshake with held data. Once the previous handshake has ended, the ts
side raises the request at the second clk_ts edge after the edge that
samples ``ts_sync``. It drops the request at the third clk_ts edge after
the acknowledge rises, or at the fourth where the synchronizer resolves
late. The core takes the value in the first cycle j in which it sees the
request (as it was at ``e_{j-2}``) high while its own acknowledge is low,
``TVC`` is 1 and neither frequency-word queue is held. It then:

* sets ``EPOCH_OK`` in ``STATUS``,
* if the value differs from its current epoch ``E``, or no epoch was held,
  loads ``E`` and marks every flow not acquired, from cycle j + 1.

Until the core holds an epoch (``EPOCH_OK`` 1), stamps reaching cycle 4
are discarded and counted in ``IDLE_DROP``. A core reset clears ``E`` and
``EPOCH_OK``. A request that is still high when the core leaves reset is
taken. Otherwise the ts side sends its value again only if ``ts_sync``
comes again, because the ts side cannot see the core reset. A ts reset
clears ``E_ts`` and drops the core's epoch (see *Time-valid*). The timing
synchronizer must therefore pulse ``ts_sync`` after every core reset and
every ts reset. Every pulse marks the epoch anew: a pulse at any other
time than the established epoch changes E and makes every flow
re-acquire, so ``ts_sync`` must not be pulsed periodically.

A stamp uses the epoch held in its cycle 3. The target time of a stamp in
local ticks is

``T = (stamp + D + E) mod 2^48``

where D is the flow's playout delay. Common time is local time minus E.

Descriptor intake
=================

Each lane's descriptor is registered at the port by the edge that ends
core cycle 1. In cycle 2 it is steered by ``flow[0]``: even flows to pipeline 0, odd flows
to pipeline 1. Each pipeline has a queue of 32 entries.

In each cycle, per pipeline, let L be the queue's contents in order
followed by this cycle's arrivals for that pipeline (lane 0 before lane 1).
If the pipeline issues a stamp in this cycle, it is L[0]. Of the rest, the
first 32 stay in the queue and any beyond are dropped and counted in that
pipeline's ``QUEUE_DROP``. A stamp arriving at an empty queue is therefore
issued in the cycle after its port register (bypass). A pipeline issues a
stamp in every cycle in which L is not empty and the cycle is not taken by
an APB command for that pipeline (see *APB commands*).

The issue cycle is cycle 2 of the stamp. The pipeline takes one stamp or
command per cycle and never stalls.

Provisioning rule: at full rate the two lanes must bring even and odd
flows in equal shares over any 32 cycles; otherwise the queue of the busier
pipeline fills and drops.

Per-flow record
===============

Each flow has a record, kept in the state RAMs and in flops:

.. list-table::
   :header-rows: 1

   * - field
     - bits
     - format
     - meaning
   * - F
     - 40
     - unsigned 16.24
     - frequency word, bytes per round
   * - I
     - 40
     - unsigned 16.24
     - integrator
   * - P
     - 36
     - 12.24, modulo 4096 bytes
     - modeled NCO position at the start of round R
   * - R
     - 10
     - rounds, modulo 1024
     - round base, the round from which the NCO uses F
   * - LC
     - 2
     - count
     - consecutive small errors, saturating at 3
   * - ACQ
     - 1
     - flag (flops)
     - acquired: the position has been seeded
   * - ACT
     - 1
     - flag (flops)
     - active: the flow is enabled and sent to the mapper
   * - LOCK
     - 1
     - flag (flops)
     - locked
   * - AGE
     - 2
     - count (flops)
     - holdover ticks since the last stamp, saturating at 3
   * - HOLD
     - 1
     - flag (flops)
     - in holdover

P tracks the NCO's phase modulo 4096 bytes, up to a constant offset that
is set when the flow is seeded. The NCO phase after its update of the flow
in round r is ``P + (r - R + 1) * F`` (modulo 4096 bytes) while F is in
use. The model position of the flow at local time t is

``X(t) = P + F * (t - 256 * R) / 256``

taken modulo 4096 bytes with the rules below.

Stamp processing
================

Every issued stamp of flow f with target time T and byte position B
(``bytepos[11:0]``) is processed as follows. Its issue cycle is its cycle
2, and ``NOW4`` is the core time in its cycle 4.

Records seen by a stamp
-----------------------

* The *prediction record* of a stamp is the flow's record after every
  command and stamp of that flow issued at least 6 cycles earlier.
* The *current record* is the flow's record after every command and stamp
  of that flow issued earlier.
* The *in-flight set* is the commands and stamps of the flow issued 1 to 5
  cycles earlier.

Discarded stamps change no record and are in no set.

Only the prediction uses the prediction record. F, P and R in it belong to
one record, so the prediction is consistent even when the in-flight set
has changed F.

Classification
--------------

In cycle 4, in this order:

1. If ``TVC`` is 0, no epoch is held, or ACT of the prediction record is 0
   and no activate command is in the in-flight set: *discarded*, counted in
   ``IDLE_DROP``.
2. Let ``DT = s(T - NOW4, 48)``. If ``DT < 0`` (late) or ``DT >= 2^17``
   (beyond the horizon): *discarded*, counted in ``WINDOW_DROP``.
3. If the in-flight set holds a command, or a stamp classified as reseed:
   *skip*.
4. If ACQ of the prediction record is 0: *reseed*.
5. Otherwise: *update*.

A stamp is classified with ACQ as it was before a holdover tick in its
cycle 4. A discarded stamp changes nothing but its counter. Every other
stamp is counted in ``STAMPS`` and writes a record and a frequency word.
The counters count a stamp in its cycle 10. Every command, reads
included, makes the flow's stamps of the next 5 cycles skips.

Elapsed time and products
-------------------------

With ``R4 = NOW4[17:8]`` and the prediction record (F, P, R):

* ``u = (T[17:0] - 256 * R) mod 2^18`` for an update, and
  ``u = (T[17:0] - 256 * R4) mod 2^18`` for a reseed.
* ``e = u - 2^18`` if ``u >= 2^18 - 1024``, else ``e = u``
  (elapsed ticks, signed, -1024 to 2^18 - 1025).
* ``Q = floor(F * e / 256) mod 2^36`` (bytes, 12.24).
* ``g = (R4 - R) mod 1024``, read as ``g - 1024`` if ``g >= 1020``
  (R lies up to two rounds ahead of R4 after a parked word).
* ``G = (F * g) mod 2^36`` (bytes, 12.24).

Phase error
-----------

For an update:

* ``X = (P + Q) mod 2^36``
* ``ERR = s((B * 2^24 - X) mod 2^36, 36)``, in units of 2^-24 byte,
  from -2048 to just under 2048 bytes
* ``EW = ERR >>> (36 - PHASE_ERR_W)``, a PHASE_ERR_W-bit signed number
  with 12 integer bits

For a reseed, ``ERR = 0`` and ``EW = 0``. A skip computes no error.

The phase error is taken modulo 4 KiB, so the true error must stay under
2 KiB in magnitude for the loop to see it. No saturation is needed.

Loop filter
-----------

Kp and Ki are the flow's 16-bit gains from its configuration row, as seen
at the stamp's issue (see *APB commands*). Kp is read as 0.16 and Ki as
0.24 (unsigned), so

* ``KPT = (EW * Kp) >>> (PHASE_ERR_W - 20)`` (a left shift by 20 -
  PHASE_ERR_W when PHASE_ERR_W is under 20), in F's units, and
* ``KIT = (EW * Ki) >>> (PHASE_ERR_W - 12)``.

With I the integrator of the current record:

* ``I' = clamp(I + KIT, 0, 2^40 - 1)``
* ``F' = clamp(I' + KPT, 0, 2^40 - 1)``

A reseed therefore gives ``I' = I`` and ``F' = I``. A skip keeps F and I
of the current record.

Lock
----

With LOCK_N and LOCK_TOL from ``LOCK_CFG`` and LC of the current record:

* update: small means ``-LOCK_TOL * 2^20 <= ERR < LOCK_TOL * 2^20``
  (LOCK_TOL in units of 1/16 byte). ``LC' = min(LC + 1, 3)`` if small,
  else 0.
* reseed: ``LC' = 0``.
* skip: ``LC' = LC``.
* ``LOCK' = (LOCK_N != 0) and (LC' >= LOCK_N)``.

Stamps in flight when ``LOCK_CFG`` is written may use the old or the new
value.

Effect round
------------

Let ``N9`` be the core time in cycle 9 of the stamp and
``d = (f - N9[7:0]) mod 256``. The new word is first used by the NCO in
the slot of flow f at local count ``S = N9 + d + 256 * [d < 12]``. Its
*effect round* is ``RE = S[17:8]``. A word is *parked* when its slot
lies less than 12 ticks ahead (``d < 12``), or passed less than 5 ticks
ago (``d >= 252``). A parked word is written after that slot has passed
and takes effect in the flow's next slot.

Position rebase
---------------

The new record's base is RE. With (Fc, Pc, Rc) of the current record:

* update and skip: ``P' = (Pc + Fc * ((RE - Rc) mod 1024)) mod 2^36``,
  the current line carried to round RE. When the in-flight set holds no
  stamp and no ``FLOW_CMD`` command, the current record is the prediction
  record (GAINS, DELAY and FREQ commands write no record), and this equals
  ``(P + G + F * ((RE - R4) mod 1024)) mod 2^36`` with g read as above.
* reseed: ``P' = (B * 2^24 - Q + F * ((RE - R4) mod 1024)) mod 2^36``,
  with F of the prediction record. This places the stamp on the line
  through round R4, so its own error is zero, or nearly so where the
  in-flight set changed F.

When the in-flight set holds a stamp or a ``FLOW_CMD`` command,
``(RE - Rc) mod 1024`` and ``(RE - R4) mod 1024`` are at most 2, because
cycle 4 and cycle 9 are 5 core cycles apart, stamps in flight are at most
5 cycles older, and a park adds one round. The hardware relies on this
and asserts it for every item that sees ``TVC`` at 1 from its cycle 4 to
its cycle 9. A ts reset restarts the count while ``TVC`` is 0, when only a
command can be in flight. A stop whose cycles 4 and 9 lie on either side
of the restart writes a position carried by a wrong number of rounds.
That position is never used, because the flow is inactive and its next
activation sets the position to 0.

Record written
--------------

F', I', P', R' = RE, LC' are written to the state RAMs in cycle 10.
The flags change at the same time:

* ACQ is set by an update or reseed, and left by a skip.
* The frequency word carries ACT of the current record.
* LOCK as above. AGE and HOLD are cleared.

The frequency word ``{ACT, F'}`` of the flow is then written to its
frequency-word RAM in time for slot S (see *Frequency-word crossing*).

Note that a stamp issued before an epoch change or a time-valid fall
and completing after it still sets ACQ. To avoid a seed taken against the
old epoch, the clear of ACQ by those events also marks every stamp then in
cycles 3 to 10 so that its write-back leaves ACQ at 0.

Acquisition and holdover
========================

ACQ of every flow is cleared by a core reset, by an epoch change, by
``TVC`` falling, and by HOLD rising. The first stamp after that is a
reseed: it keeps the integrator, sets the position so that its own error
is zero, and counts no lock.

Holdover is timed in core time. A *holdover tick* occurs in each core
cycle in which bit 8 + HOLD_SHIFT of ``NOW`` differs from the same bit of
the previous cycle's ``NOW`` (every 2^HOLD_SHIFT rounds). At each tick,
AGE of every active flow increments, saturating at 3. A flow with AGE
equal to 3 has HOLD set and ACQ cleared. A flow in holdover keeps its last
frequency word in the NCO. Inactive flows keep AGE and HOLD at 0.

A flow therefore enters holdover between 2 and 3 holdover intervals after
its last stamp. With ``HOLD_SHIFT <= 7`` and a playout delay of at most
65,535 ticks, every elapsed time of an update stays inside the round base's
horizon of 1024 rounds; the specification derives this range.

Frequency-word crossing
=======================

The frequency-word RAMs are written on clk_core and read on clk_ts. Each
pipeline has a write queue of 12 entries in front of its RAM. Each entry
holds the flow, the word and its slot S.

* An entry may be written in a core cycle j with core time n only while
  ``(S - n) mod 2^18`` lies between 6 and 251 ticks. Entries that are not
  parked can be written at once; parked entries wait until their old slot
  has passed.
* Of the entries that may be written, the one with the smallest
  ``(S - n) mod 2^18`` is written, one per cycle.
* A new word for a flow that has a queued entry with the same S replaces
  that entry's word.
* With an empty queue and a word that is not parked, the write happens in
  cycle 10 of the stamp. A word with ``d >= 252`` waits at most 4 ticks.
* Each entry's ``S - n`` follows the change of ``NOW`` from one cycle to
  the next, 0, 1 or 2 ticks.

The slots of queued words lose their meaning when the count restarts, so
a queue is *held* from the cycle after the first with ``TVC`` 0 until a
cycle in which it is empty, ``TVC`` is 1 and no word arrives. The NCO
reads nothing from its reset until ``CNT`` reaches 256, so a held queue
ignores slots:

* Its entries are written in the order of their deadlines as they stood
  when it was held, one per cycle, except in the first cycle with ``TVC``
  0, while the NCO may still read.
* A new word replaces the word of every entry of its row, or else joins
  the end of the queue. An entry replaced in a cycle is not written in
  that cycle.

The core takes no epoch while a queue is held, so no stamp adds words,
and every held queue is empty within a few cycles after ``TVC`` returns.
Every word that reaches a queue is therefore written, and the newest word
of each row is the one that stays.

The queue never overflows and no entry misses its slot. Both are derived
in the specification and asserted in the RTL. The NCO reads a row in the
slot's cycle, so a write never meets a read of the same row within one
period of either clock. The observable result is that flow f's word
changes exactly at its effect round.

NCO and mapper output
=====================

The NCO serves flow ``f = CNT[7:0]`` in each clk_ts cycle. For the slot at
local count c it reads the frequency word and phase of flow f, and, if the
core is ready (as seen in clk_ts) and the word's ACT bit is 1:

* ``PH' = (PH + F) mod 2^56`` (phase 32.24),
* ``map_count = (PH'[55:24] - PH[55:24]) mod 2^16``,
* ``map_valid = 1``, ``map_flow = f``,

on the outputs in the cycle in which ``CNT = c + 3``. Otherwise the phase
is kept and ``map_valid`` is 0 in that cycle, with ``map_flow`` and
``map_count`` 0. In the first round after the ts release edge (the
slots from ``CNT = 0`` to 255) every phase is set to 0 and nothing is
sent. While the ts domain is in reset, ``map_valid``, ``map_flow`` and
``map_count`` are 0.

The core-ready level crosses to clk_ts through a two-flop synchronizer. The
NCO samples it in the slot's cycle. A change of core-ready reaches the NCO
at the second clk_ts edge after it, or the third where the synchronizer
resolves late.

APB
===

APB3 with wait states. ``paddr[1:0]`` are ignored. Every register except
``ID`` lives in the core domain. An access to it is carried to the core by
a four-phase handshake with held address and data, and ``pready`` stays
low until the core has answered. An access ends with ``pslverr`` (writes
ignored, ``prdata`` 0) when the address is not mapped, when the access is
a write to a read-only register, or when the core is in reset or not
ready.

An access to ``ID`` is answered with one wait state. An access to a core
register is answered with four at the rated clocks, and one that ends with
``pslverr`` because the core is in reset or not ready is answered with
one. A core access takes one more pclk cycle where a synchronizer resolves
late.

Register map
------------

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - fields
   * - 0x000
     - ID
     - RO
     - 0x4443_5201 (answered in pclk, never an error; writes are
       ignored)
   * - 0x004
     - STATUS
     - RO
     - [0] ready, [1] ``TVC``, [2] EPOCH_OK
   * - 0x008
     - LOCK_CFG
     - RW
     - [1:0] LOCK_N (0 disables lock), [27:16] LOCK_TOL (1/16 byte).
       Reset 0.
   * - 0x00C
     - HOLD_CFG
     - RW
     - [2:0] HOLD_SHIFT. Reset 0.
   * - 0x010, 0x014
     - STAMPS0, STAMPS1
     - RW
     - stamps processed by pipeline 0 or 1 (update, reseed or skip)
   * - 0x018, 0x01C
     - QUEUE_DROP0, QUEUE_DROP1
     - RW
     - descriptors dropped by a full queue
   * - 0x020, 0x024
     - WINDOW_DROP0, WINDOW_DROP1
     - RW
     - stamps discarded as late or beyond the horizon
   * - 0x028, 0x02C
     - IDLE_DROP0, IDLE_DROP1
     - RW
     - stamps discarded without time, epoch or an active flow
   * - 0x040 to 0x05C
     - LOCKED[0..7]
     - RO
     - LOCK of flows 32k to 32k + 31, bit i for flow 32k + i
   * - 0x060 to 0x07C
     - HOLDOVER[0..7]
     - RO
     - HOLD, same layout
   * - 0x080 to 0x09C
     - ACTIVE[0..7]
     - RO
     - ACT, same layout
   * - 0x0A0
     - NOMINAL_LO
     - RW
     - nominal word bits 31:0. Reset 0.
   * - 0x0A4
     - NOMINAL_HI
     - RW
     - [7:0] nominal word bits 39:32. Reset 0.
   * - 0x0A8
     - FLOW_CMD
     - WO
     - [7:0] flow, [8] 1 activate, 0 deactivate (a command, below);
       reads return 0
   * - 0x400 + 8f
     - GAINS[f]
     - RW
     - [15:0] Kp, [31:16] Ki of flow f (config row)
   * - 0x404 + 8f
     - DELAY[f]
     - RW
     - playout delay D of flow f in ticks, 32 bits (config row)
   * - 0xC00 + 4f
     - FREQ[f]
     - RO
     - F[39:8] of flow f's prediction record at the command's issue

The counters are 32 bits, wrap, and are cleared to 0 by any write (the
data is ignored). An event in the cycle of the clear is lost. Offsets that
are not listed are not mapped. Bits not listed read 0, and writes to them
are ignored.

The core registers an access's address and data in the first core cycle
in which it sees the request high (synchronized), its acknowledge low, the
core ready, and the request seen low since the core's reset. The next
cycle is the *take cycle*. Reads of counters and bitmaps return the value
in the take cycle, and a command is issued in the cycle after it.

APB commands
------------

Reads and writes of GAINS and DELAY, FREQ reads and FLOW_CMD writes act on
the flow's pipeline (``f[0]``) and take one of its issue cycles, as a
*command*, ahead of any queued stamp. A FREQ write and a FLOW_CMD read are
not commands and take no issue cycle. A command is issued in the first
cycle after the core takes the access. Stamps issued after the command see
its effect:

* A GAINS or DELAY write changes half of the flow's config row. A stamp
  uses the config row as it is after every command issued before it.
* A FREQ read returns F of the prediction record as defined for a stamp
  issued in the command's cycle.
* An activate command writes the record ``F = I = nominal``, ``P = 0``,
  ``R = RE``, ``LC = 0``, sets ACT, clears ACQ, LOCK, AGE and HOLD, and
  writes ``{1, nominal}`` to the frequency-word RAM through the write
  queue. Its RE and slot follow the rules for a stamp.
* A deactivate command keeps F and I, carries P and R to its own effect
  round as a skip does, clears LC, ACT, ACQ, LOCK, AGE and HOLD, and writes
  ``{0, F}``.

Software enables a flow by writing its GAINS and DELAY, then NOMINAL_LO
and NOMINAL_HI with the flow's nominal word (bytes per round, 16.24), then
FLOW_CMD. The nominal word lets the loop start within its pull-in range
(a 10 Gb/s flow needs 514 bytes per round, far outside the range of any
gain that is stable).

Order of requests that meet
---------------------------

* Stamps of one flow in flight: handled by the record rules above, at any
  spacing including back-to-back and both lanes in one cycle.
* APB command against stamps of the same flow: the command takes an issue
  cycle. Stamps issued before it are processed with the old values, stamps
  after it with the new ones.
* A frequency-word write against the NCO's read of the same row: never
  within one period of either clock (write queue rules); the word takes
  effect at its effect round.
* Two APB accesses never overlap: the next is not taken before the
  handshake of the previous has returned to idle.
* A holdover tick and a stamp of the same flow in the same cycle: the
  stamp's write-back clears AGE after the tick has counted, when both fall
  in one cycle.

Reset against a transfer
------------------------

The APB handshake has four phases: idle, request, acknowledge, release.

.. list-table::
   :header-rows: 1

   * - reset
     - phase
     - outcome
   * - ``presetn``
     - request seen by neither side
     - access lost, no effect in the core
   * - ``presetn``
     - core has taken the request
     - the core performs the access; the reply is lost
   * - ``presetn``
     - acknowledge or release
     - no effect; the APB unit waits for the acknowledge to fall before it
       takes the next access
   * - ``core_rst_n``
     - any
     - a pending access ends with ``pslverr``; the core takes no request
       after its reset until it has seen the request low
   * - ``ts_rst_n``
     - epoch handshake in any phase
     - the ts side waits for the acknowledge to fall before it sends again;
       the core keeps its epoch

The APB requester is expected to be reset with ``presetn``: an access
that it still holds after the reset is served as a new access.

After every reset the first access in the first cycle after the reset
ends is answered normally (``presetn``), or with ``pslverr`` while the
core is not ready (``core_rst_n``).
