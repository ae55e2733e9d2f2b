===================================================
mutants_02: the four survivors of signoff_11
===================================================

The mutant check of signoff_11 caught 26 of 30 mutants over all modules,
the bar, and four survived. We looked for a bench test for each of them
and found that none can fail a run of the top-level bench while every run
passes on the unchanged RTL. Three of them change nothing that any input
sequence allowed by the specification can reach, and the fourth shows only
within a clock period, which a zero-delay simulation cannot see. The bench
is therefore unchanged.

.. list-table::
   :header-rows: 1

   * - mutant
     - place
     - change
     - why no run fails
   * - 3
     - ``u_fw0.window``, ``rtl/dcr_fw_write.sv:91``
     - entry 1 after a step of 1: ``entry_lead >= 7`` held true
     - acts only on an entry that has missed its slot
   * - 20
     - ``u_fw1.window``, ``rtl/dcr_fw_write.sv:91``
     - entry 2 after a step of 2: ``entry_lead >= 8`` held true
     - acts only on an entry that has missed its slot
   * - 31
     - ``u_pipe0.skip``, ``rtl/dcr_filter.sv:546``
     - the reset write of ``skip[7]`` goes to an index that does not exist
     - the stale bit is gone before any write-back can use it
   * - 0
     - ``u_fw1.g_entry[7].u_word_gate``
     - the gate's clock pin takes the inverted core clock
     - the entry's word loads half a period early, in a cycle in which it
       is never written

Write window's lower bound
==========================

An entry is written only while its ``S - n`` lies between 6 and 251 ticks
(*dcr_bank ports, registers and outputs*, section *Frequency-word
crossing*). Outside a held queue the RTL tests this on the lead of the
previous cycle, with the bounds moved by the step of the core time::

  91        window[k][s] = (entry_lead[k] >= 9'(6 + s)) & (entry_lead[k] <= 9'(251 + s));
  95        open[k] = entry_valid[k] & window[k][step[1] ? 2 : step[0]];

Mutant 3 drops the lower bound of entry 1 after a step of 1, and mutant 20
that of entry 2 after a step of 2. Either one changes ``open`` only for a
valid entry of a queue that is not held and whose new lead is below 6, an
entry that has missed its slot. Up to that cycle the mutated design and
the RTL run alike, so in that cycle the RTL's own check fails as well::

  308        assert (!entry_valid[k] || (lead[k] >= 9'd6 && lead[k] <= 9'd267))
  309          else $error("frequency word of row %0d missed its slot", entry_row[k]);

A run that shows either mutant therefore fails on the unchanged RTL too.
The check is off during a reset, but the entries are cleared at the first
reset edge, and an entry with a lead of 6 in the cycle before is the
earliest due and is written in that cycle. The specification shows that
no entry misses its slot (*Laonis-DCR specification*, section
*Frequency-word window and write queue*): an entry due within 11 ticks
waits for at most two others, and a new word is always at least 10 ticks
from its slot. During the initialization sweep, when the port is busy, no
word can arrive, because stamps are not issued and the core takes no APB
access before it is ready.

Mutant 20 needs a step of 2 as well. With the bench's clocks at their
rated periods the core time steps by 0 or 1, and only a pause of the core
clock, as in a capture, can give a step of 2. Even then the entry would
have been the earliest due in the cycle before.

Word gate on an inverted clock
==============================

The gate is latch based. On the inverted clock its latch is open while
the core clock is high and closes at the falling edge, so entry 7's word
loads at the falling edge in the middle of the cycle in which
``word_load[7]`` is high, instead of at the rising edge that ends it. The
data and the enable come from core-clock flops and are stable over the
whole cycle, so the entry holds the same word after every rising edge.

The word is read in one place only, the RAM's write data through
``picked_word`` (line 168), which the macro samples at the rising edge.
It differs only in a cycle in which ``word_load[7]`` is high, and then
entry 7 is never the one written:

* ``load[7]`` loads an empty entry, which cannot be picked;
* in a held queue, a matched entry is not open (line 93);
* outside a held queue, a matched entry has the new word's slot, so the
  new word is ahead of every other open entry and wins the port (line
  135) with its own data, and while the sweep holds the port the queue
  writes nothing.

The RTL comment above the gates says the same, and the assertion at line
322 checks it in every run. The same holds through a capture, where each
early load still comes before the next rising edge. A zero-delay
simulation cannot show the half-period shift, so this mutant needs a
timed netlist simulation, which is outside the bench.

Reset of skip[7]
================

This is mutant 29 of mutants_01 under a new number. Every read of
``skip`` is qualified by ``state_write`` of the same stage, which the
reset clears, and no item can enter the pipeline during the 128 cycles of
the initialization sweep, so the stale bit is gone before it can matter.
The reasoning is given in full in that record.

What was run
============

The 12 bench runs of the unchanged RTL, built as in ``tb/bench.mk``, with
the RTL's assertions on (Verilator's default). All pass, and no RTL
assertion fires, the missed-slot check and the check at line 322
included. On a shared machine the runs took 40.5 s and 42.3 s together,
against 34.4 s of simulation time in signoff_11's own bench check. The
mutant check itself was not run again, and no formal proof was tried.

With these four, the bench stands exactly at the bar of 26 of 30. Any new
survivor in a later draw fails the check unless a test answers it.
