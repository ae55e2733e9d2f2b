=============
Design review
=============

The plan was reviewed twice before its RTL was written, its release 1.1
section once more before the clock gates went in, and its release 1.2
section before the hold repair changed, by reviewers who had only the
requirements and the plan. Each finding below held for the
plan. The table gives the failing case in short, its severity, the fix now
in the specification and the RTL, and the test or run that covers it.
Bench runs are named by their ``+test`` argument.

First review
============

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Two stamps of an ODU4 flow one cycle apart both read base 1000 and
       both add three rounds of F, so the model runs 16,170 bytes ahead for
       good.
     - serious
     - Each field of the current record comes from the newest stamp of the
       flow in flight, at the cycle that produces it.
     - bench ``spacing`` (spacings 1 to 9, both lanes on one flow); filter
       unit bench
   * - R2
     - A stamp issued 8 cycles after another of its flow reads the row on
       the edge of the earlier write-back. An APB config write meets a
       stamp's config read in the same way.
     - serious
     - The wrapper drops a read of the row being written, forwarding
       supplies the record (with a cycle-11 copy), and APB config accesses
       take an issue cycle.
     - RAM model collision assertion in every bench run; bench ``spacing``
       (GAINS, DELAY and FREQ accesses under traffic to the same flow); RAM
       unit bench
   * - R3
     - The position product needs F on the core side, and the 128-bit
       record had no room for it.
     - serious
     - Record of F 40, I 40, P 36, R 10 and LC 2 bits; the position is
       rebased to each word's effect round.
     - model long run (100,000 rounds, flows offset by 20 ppm); bench NCO
       outputs compared bit-exactly
   * - R4
     - Loading the reference counter tears the 48-bit Gray bus and moves
       the NCO's slots.
     - serious
     - A local count that is never loaded, the epoch sent by handshake, and
       a time-valid level that falls before the count is cleared.
     - bench ``epoch`` (``ts_sync`` in traffic, words near the NCO slot),
       bench ``reset_ts``
   * - R5
     - A flow resuming after 100 ms of holdover wraps the elapsed-round
       count and winds up the integrator.
     - serious
     - The first stamp after holdover reseeds the position and keeps the
       integrator; HOLD_SHIFT and the playout delay are ranged to stay
       inside the horizon.
     - bench ``holdover``; horizon derivation in the specification
   * - R6
     - With toggle handshakes a one-sided reset loses or repeats an APB
       access.
     - serious
     - Four-phase handshake, a core-busy level that ends an access with
       ``pslverr``, and no request taken after a reset before it was seen
       low.
     - bench ``reset_apb`` and ``reset_core``; APB unit bench
   * - R7
     - With the core held in reset the NCO reads frequency words that were
       never written.
     - serious
     - A core-ready level, crossed to clk_ts, gates the NCO's reads,
       updates and outputs.
     - bench ``reset_core`` (core reset held long while ts runs); the
       four-state reset simulation (``make check-reset``), which holds the
       core in reset for two NCO rounds against RAMs never written, passed
       on the synthesized netlist in signoff_01 and signoff_02, and on the
       final and the synthesized netlist in signoff_03 and signoff_05
   * - R8
     - A netlist can sample a crossing one tick apart from the RTL, so the
       bench fails on netlists.
     - serious
     - Clock periods whose edges never coincide in the bench, a model that
       computes each synchronized value from the waveforms, zero-delay
       netlist simulation.
     - gate-level runs of the sign-off command (``gatesim``) on the
       synthesized and the final netlist, from three random starts and all
       ones, passed in signoff_01, signoff_02, signoff_03 and signoff_05
   * - R9
     - The 10-cycle latency holds only with an empty queue and no park.
     - serious
     - Steering moved into the issue cycle; a park moves the effect round
       by exactly one, which the core knows. Queue wait is specified.
     - bench ``workload`` (latency histogram, exactly 10 cycles without
       queue wait or park)
   * - R10
     - A 16-entry queue drops stamps at rated load with random parity.
     - minor
     - 32 entries. The drop rate at rated load is 1.98e-6, not zero as the
       plan said.
     - bench ``rated``; queue derivation in the specification

Second review
=============

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - No flow is ever given its nominal word, so after a reset F starts
       near 0 and a 10 Gb/s flow (514 bytes per round) wraps its phase
       error every 8 rounds and never pulls in.
     - serious
     - NOMINAL_LO, NOMINAL_HI and FLOW_CMD write the nominal word into F
       and I through an issue cycle before the flow is enabled.
     - bench ``lock`` (from reset through the APB path); model long run
   * - S2
     - A stamp one cycle behind another of its flow takes the new round
       base but the old position, and a false error of -796 bytes enters
       the integrator.
     - serious
     - The prediction takes F, P and R from one record, the flow's record
       after every stamp issued at least 6 cycles earlier.
     - bench ``spacing``; filter unit bench
   * - S3
     - With whole rounds in the position product, an ODU4 flow sweeps 5,390
       bytes against one value per round, beyond the 4 KiB range.
     - serious
     - The prediction multiplies F by the elapsed time in ticks (10.8
       rounds), so the model position is linear in time.
     - model long run (ODU4 flows: stamped positions within 24 bytes of the
       NCO phase); bench ``lock``
   * - S4
     - The ungated pclk tree takes a PLL-phase-dependent number of shifts
       or captures around each at-speed capture.
     - serious
     - The pclk tree is gated in test mode with a counted capture, and all
       three trees restart shifting on one clk_shift edge.
     - clock controller unit bench; the capture-sequence netlist
       simulation (``make check-capture``)
   * - S5
     - The asynchronous assertion of a reset reaches flops with synchronous
       reset untimed, so a config write can land in another flow's row.
     - serious
     - Two plain flops follow each reset synchronizer, so both edges of
       the functional reset are timed; every core RAM, config included, is
       cleared after a core reset.
     - timing of the reset paths in every mode; bench ``reset_all``

Release 1.1 review
==================

The release 1.1 section of the plan, which replaces hold muxes by clock
gates, was reviewed against release 1.0 before the gates went into the RTL.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - G1
     - With leaf buffers below each gate, gated registers sit one stage
       deeper, shift insertion comes near 350 ps, and about 120 gates left
       as ``ICGx1`` break the 60 ps clock-pin slew. One gate at the centroid
       of a bit-sliced ring entry drives about 100 um of wire.
     - serious
     - Every register clock gate is found by cell type at the tree stage,
       sized to ``ICGx5`` SLVT, cloned per placement cluster of its flops
       (25 sinks within 30 um, the gated leaf that the back-end document
       derives) and hung on the nearest net that drives leaf buffers, with
       no buffer below it.
     - ``make check-clocks`` at the tree stage and on the routed layout,
       every mode and corner, gated and ungated sinks reported apart:
       PASS in signoff_09 (release 1.1), core skew 63.6 ps and insertion
       332.6 ps at SS, clock-pin slew 54.6 ps; sign-off ``electrical``
       in signoff_09, worst enable slew 302.3 ps of 320 ps
   * - G2
     - A gate's clock pin arrives one leaf stage before its flops and its
       enable setup exceeds a flop's, so each gated bank loses 35 to 50 ps.
       The frequency-word entry's enable ran through ``word_wins``.
     - serious
     - Each enable is a short decode from flops of its domain. The word
       gate of a frequency-word entry opens on ``load | match & word_valid``,
       and an assertion shows that the extra load is never read.
     - ``make report-gates`` (enable paths to every gate and paths from the
       gated registers at SS in func and capture, hold into them at FF)
       after the tree and on the routed layout, in signoff_09: worst
       enable setup +46.1 ps after the tree and +27.1 ps routed; the
       assertion in the fw unit bench (``make -C tests/units all``); bench
       ``holdover`` and ``spacing`` in signoff_09's ``bench`` and
       ``gatesim`` checks
   * - G3
     - Gated by its take condition alone, the epoch word keeps its old value
       through a core reset, which the interface document says clears it.
     - moderate
     - A gated register that has a reset in release 1.0 takes
       ``reset | load`` as its gate's enable.
     - ``make equiv-release`` against release 1.0, register by register,
       and ``make equiv-release-fails``, which drops the epoch reset (run
       recovery_01); bench ``epoch`` and ``reset_core`` in signoff_09

Release 1.2 review
==================

The release 1.2 section of the plan, which repairs hold at its cause, was
reviewed against release 1.1's layout.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - H1
     - Offered every hold cell, the resizer inserts ``HB4xp67`` alone, at
       42 to 50 ps at FF and 85 to 110 ps at SS, and only where setup
       slack covers that delay, so an endpoint a few ps short of hold
       with little setup room would stay failing. The plan quoted cell
       delays at different loads.
     - serious
     - Each repair call is offered one cell. The shift view is repaired
       first with ``HB4xp67`` down to ``HB1xp67``; the functional, capture
       and ECO repairs take ``HB1xp67`` and then ``BUFx2``. Delays are
       quoted at 1.5 fF (the back-end document, *Hold repair*).
     - run hold_03: hold buffers by class, stage and cell type
       (``make hold-census``), and each repair's own report of what it
       left (``*_hold_left.rpt``), no endpoint missing hold after any
       repair
   * - H2
     - In shift the paths between the core, ts and APB trees are real hold
       paths, repaired only on placement parasitics, so the core tree's
       growth to global route lands on the shift ECO. A margin measured
       from global route would miss it.
     - serious
     - Each repair's margin is measured from its own stage to the final
       layout, in its own view, and the shift view is repaired again on
       the global routes (``global_route_shift.odb``).
     - run hold_02 (``make hold-shift``: the slack shift by class, view
       and stage, and the margins); run hold_03 (shift hold at global
       route after its repair); the shift ECO of signoff_12 (release
       1.2), which found no hold miss
   * - H3
     - The floorplan is sized from the synthesized netlist before any hold
       buffer exists, so fewer hold buffers cannot shrink the outline.
     - moderate
     - The outline of release 1.1 stays, and the gain shows as a lower
       routed utilization.
     - ``make check-floorplan``; run hold_03: cell area at global route
       12,553 against 12,878 um2; signoff_12 (release 1.2): 60,317 placed
       instances and 59.4% routed utilization against release 1.1's
       63,898 and 60.5%, in the same outline

Release 1.1 faults
==================

The faults below were found in release 1.1's RTL and constraints after
its sign-off. Each test named here fails on release 1.1's RTL and passes
on the mended one.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - T1
     - A flow stopped shortly before or during a ts reset is never
       stopped. Its word meets TVC at 0 in cycle 10, or waits parked when
       the reset comes, and the queue was emptied, so the row keeps
       {1, F} and no later stamp of the inactive flow writes it again.
     - serious
     - From the cycle after TVC falls until it is empty with TVC back, the
       queue is held: it is written in deadline order without slots while
       the NCO reads nothing, and a new word replaces every entry of its
       row or joins the end. No word is discarded.
     - ``+test=ts_stop`` (twelve stops with the ts reset 0 to 90 ns after
       the write's setup edge; no output for the stopped flow after the
       silent round); fw unit bench, traffic run (every cycle, a row with
       no queued word holds its newest word)
   * - T2
     - After a ts reset alone no flow re-acquires. The core kept E, an
       offset into a count that had restarted, so every stamp fell beyond
       the horizon or was processed against a stale epoch.
     - serious
     - ``EPOCH_OK`` falls with TVC, and the core takes a new epoch only
       with TVC high and both write queues timed again. The interface and
       the integration notes ask for ``ts_sync`` after every ts reset.
     - ``+test=ts_reacquire`` (``EPOCH_OK`` 0 and no stamp processed for
       40 rounds, then 20 of 20 flows lock again after ``ts_sync``);
       ``+test=reset_ts``; time unit bench (``EPOCH_OK`` never outlives a
       cycle with TVC low, a take waits for a held queue)
   * - T3
     - The Gray bus's skew is not bounded. With more than Tt - Tc of skew
       a core edge sees two ticks at once, and the leads, stepped by
       ``NOW[0]``, stay 2 ticks long, which can put a write within a
       period of the NCO's read.
     - moderate
     - Each lead steps by the change of ``NOW[1:0]`` (0, 1 or 2), so it
       follows ``NOW`` under any skew within the one-period bound, and
       the RTL asserts that ``NOW`` never advances by 3.
     - fw unit bench, run with 1 ns of skew on Gray bit 0
       (``+skew_ps=1000``, 1,820 two-tick steps), which fails with the
       old step
   * - T4
     - Found by ``+test=ts_stop``: a stop whose cycles 4 and 9 lie on
       either side of the count's restart fires the pipeline's rebase
       assertion (1,013 rounds). The position written is never used.
     - minor
     - The assertion covers items that see TVC at 1 from cycle 4 to cycle
       9, and the interface's *Position rebase* says why the others are
       harmless. The logic is unchanged.
     - ``+test=ts_stop``

