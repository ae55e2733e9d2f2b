=================================================================
recovery_01: clock-gated held registers, RTL and equivalence
=================================================================

The held registers of release 1.0 load through a 2:1 hold mux, because
ASAP7 has no enable flop. In this run they load through ``dcr_clock_gate``
instances instead, with the test enable on ``scan_en`` (tied low from
``1dbfe93`` on, see Testbench). Function, ports,
pipeline depth and latency are those of release 1.0 (``c6584c4``). Floorplan,
flow, constraints and sign-off files are unchanged, so nothing was placed.

Gates
=====

.. list-table::
   :header-rows: 1

   * - unit
     - gates
     - enable
   * - intake, each queue
     - 32 ring entries of 67 bits, head register
     - entry write enable, ``refill | first_to_head | second_to_head``
   * - frequency-word write side, each
     - 12 words of 41 bits, 12 row and round fields of 8 bits
     - ``load | match & word_valid``, ``load``
   * - reference time, ts side
     - captured epoch, sent epoch word
     - ``sync_seen``, ``send & ~rst``
   * - reference time, core side
     - epoch word
     - ``take | rst``
   * - APB unit
     - request direction, address and write data
     - ``~apb_req``
   * - core registers
     - access registers, reply data and error
     - ``capture``, ``take_local | command_end``

That is 120 new gates beside the existing configuration gate. The epoch
word is the only gated register with a reset in release 1.0, and its reset
still acts because the gate opens during reset. The word gate of a
frequency-word entry opens for every matching word, not only a stored one,
so ``word_wins`` is off its enable. A matching word that wins the port
frees its entry on the same edge, so that extra load is never read. A
concurrent assertion in ``dcr_fw_write`` checks this, and the fw unit bench
reaches the case 9 times per pipeline. The ring and entry arrays are packed,
because Yosys infers a memory from an unpacked array and leaves a memory
with one write clock per entry unmapped.

Trial synthesis
===============

``make synth-units`` maps the design with the flow's libraries, dont-use
list and ABC delay target, with the hierarchy kept, and counts cells and
flops per instance of the top. Logic is not optimized across units, so the
totals are above the flow's flat synthesis (78,438 cells for release 1.0 when
flattened). The filter pipelines are unchanged, and their figures show the
spread between ABC runs.

.. list-table::
   :header-rows: 1

   * - unit
     - cells, 1.0
     - cells, this run
     - flops
   * - intake
     - 23,981
     - 9,999
     - 4,700
   * - frequency-word write side 0 / 1
     - 5,813 / 5,746
     - 3,422 / 3,382
     - 841 / 841
   * - reference time, ts / core
     - 1,051 / 809
     - 744 / 743
     - 199 / 201
   * - APB unit / core registers
     - 411 / 3,199
     - 276 / 3,036
     - 85 / 427
   * - filter pipeline 0 / 1
     - 20,336 / 20,292
     - 20,196 / 20,246
     - 2,468 / 2,468
   * - NCO, controllers, resets
     - 1,082
     - 1,082
     - 158
   * - total
     - 82,720
     - 63,126
     - 12,388

The flow's own flat synthesis (``make synth``) gives the same picture:

.. list-table::
   :header-rows: 1

   * - flat synthesis
     - cells
     - flops
     - buffers
     - logic
     - clock gates
   * - release 1.0
     - 78,746
     - 12,311
     - 14,743
     - 51,692
     - 4
   * - this run
     - 60,458
     - 12,311
     - 7,759
     - 40,388
     - 124

Every gate saves cells. The smallest banks are the 8-bit row and round
fields of the frequency-word entries. With their hold muxes put back, the
write sides grow to 3,682 and 3,728 cells, so their gates stay.

Equivalence with release 1.0
============================

``make equiv-release`` elaborates both releases with Yosys (``read_slang``,
unpacked arrays kept as registers), flattens them and replaces every gate
whose test enable is ``scan_en`` or tied low by an enable: its flops move to the
ungated clock and hold through a mux on the gate's enable. ``scan_en`` is
held low, because in shift every flop takes its chain through the scan flop.
Clock controllers and clock muxes feed clock pins only and are removed, and
the RAM macros are cut out, with their read data shared by both sides and
their other pins compared. Both sides must have the same named registers
with the same widths, and every flop bit must carry a name. Then
``equiv_make`` matches every signal by name, ``equiv_simple`` and
``equiv_induct`` prove the matches, and ``equiv_status -assert`` fails on any
unproven one.

The only expected difference is the frequency-word entry's word, which is
compared only while its entry is valid (``EQUIV_MASKED``). Its valid bits
are compared as usual, so a word that differed in a valid entry would stay
unproven.

.. list-table::
   :header-rows: 1

   * - case
     - named registers
     - proven
     - unproven
     - wall time, one thread
   * - this run against 1.0
     - 572 (12,541 flop bits)
     - 61,911
     - 0, EQUIV PASS
     - 7 min
   * - epoch gate without ``| rst`` (``make equiv-release-fails``)
     - 572 (12,541 flop bits)
     - 61,719
     - 192, ``epoch`` under its four names, 48 bits each
     - 17 min

Lines from the failing case::

  Unproven $equiv ...: \u_time_core.epoch_gold [14] \u_time_core.epoch_gate [14]
  Of those cells 61719 are proven and 192 are unproven.

The proof abstracts the clocks: every flop steps once per step of the
proof, so it shows that each register loads as in release 1.0, not that a
gate sits on the right clock.

Testbench
=========

``make -f tb/bench.mk bench`` passes 10 of its 12 runs. ``reset_all`` (9
errors) and ``reset_all`` with seed 3 (7 errors) fail at the mapper, with
counts off by 1 to 47 bytes, after the RTL shift phase of ``test_scan``. At
RTL the testbench steps its model through every clk_shift cycle while
``scan_en`` is high. The new gates are then open, and every held register
loads. With the new gates' test enables tied low, both runs pass. This is
a conflict between the testbench and a test enable on ``scan_en`` in the
RTL.

``signoff run signoff/dcr_bank.toml --only lock,design,bench`` agrees:
design passes (14 of 14 items) and bench fails on the same two runs (16 of
18 items), with ``bench_stamps_per_kcycle=2000``.

The unit benches for intake, the frequency-word queue, the time crossing and
APB pass, and the fw bench's overflow and slot cases raise their
assertions. The mutant ``kept_entry`` leaves a replaced entry queued after
its word wins the port, and both the bench and the new assertion catch it.

From ``1dbfe93`` the load gates tie their test enable low in the RTL, and
the scan stage connects it to ``scan_en``, as it connects every scan flop's
``SE`` (120 gates, ``reports/scan_gates.rpt``). The RTL and the synthesized
netlist then keep release 1.0's function while ``scan_en`` is high, and the
scan-inserted netlist still shifts every gated flop. On that commit:

* ``signoff run --only lock,design,bench``: design 14 of 14, bench 18 of 18
  items, every run passes.
* ``signoff run --only gatesim`` on the synthesized netlist: its 12 items
  pass (the final netlist did not exist yet and is reported as missing).
* ``make equiv-release``: 61,911 of 61,911 proven, EQUIV PASS (6 min).
* The unit benches pass as before.

Not run here: the flow beyond the scan stage and enable timing at the
gates; both belong to the layout run of release 1.1.
