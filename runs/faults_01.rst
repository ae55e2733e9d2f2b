=====================================================
faults_01: every own check on a faulty input
=====================================================

``make -f scripts/checks.mk check-faults`` at commit ``a98e403``, on
signoff_03's build: the final database and its extracted SPEF, the
synthesized netlist, the scan chain report and, for the untreed case, the
placed database. It is the first run of the whole target. The clock check
on a weak leaf had not been run before.

Each case spoils one input, runs the own check on it and expects the
check's verdict line to fail for the stated reason.

.. list-table::
   :header-rows: 1

   * - case
     - fault
     - verdict of the check
   * - ``scan``
     - the last chain's first flop has ``SI`` tied to 0
     - ``FAIL 1 of 16 chains wrong, 12196 of 12283 scan flops chained``
   * - ``capture``
     - the core controller's pulse gate has ``ENA`` tied to 1
     - ``FAIL 28 capture sequence errors``
   * - ``reset_synth``
     - the APB reset synchronizer's first stage has ``D`` tied to 0,
       synthesized netlist
     - ``FAIL on no_reset_synth.v (1 unknown outputs or wrong answers after reset)``
   * - ``reset_layout``
     - the same on the final netlist
     - ``FAIL on no_reset_layout.v (1 unknown outputs or wrong answers after reset)``
   * - ``clocks_weak_leaf``
     - the leaf buffer with the most sinks swapped for ``BUFx2``
     - ``FAIL 6 of 9 mode and corner sessions, 6 of them with clock pins over the slew limit``
   * - ``clocks_untreed``
     - the placed database, before the trees
     - ``FAIL 9 of 9 mode and corner sessions, 9 of them with clock pins over the slew limit``
   * - ``clocks_missing``
     - no database
     - ``FAIL no clock tree database``

The target ended with ``PASS every own check failed on its faulty input``.

Weak leaf
=========

The fault script swapped the driver of ``clknet_leaf_133_core_clk``
(27 pins) to ``BUFx2_ASAP7_75t_SL``, and the clock check read the
extracted parasitics of the final layout with that cell in place. The leaf's
27 pins went over the limit at SS and TT in every mode, and not at FF:

::

  func SS network pins 13816 slew 93.1 ps over 60 ps 27
  func TT network pins 13816 slew 65.2 ps over 60 ps 27
  func FF network pins 13816 slew 51.7 ps over 60 ps 0

The weaker driver also moved the core domain's skew at SS from 30.8 ps to
37.6 ps, which is still under 80 ps, so the case is caught by slew alone.
The spoiled database keeps the leaf's wires, and the parasitics are
those of the unspoiled layout, so the figures are an estimate of the
swap, not a layout of it.
