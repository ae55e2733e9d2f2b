=====================================================
release_01: release bars on signoff_05's build
=====================================================

``signoff run signoff/dcr_bank.toml --release -D build=build/flow --out
build/signoff/release -j 6`` in the clone of commit ``a98e403`` in which
signoff_05 had just finished, on its build as it stood. Nothing was
rebuilt or edited in between. The run took 47 min at six jobs, beside a
router trial of eco_02 that the kernel stopped once for memory.

Verdict
=======

::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  slack        57 of 57 items passed, 723 s
  PASS  clocks       27 of 27 items passed, 2484 s
  PASS  goals        2 of 2 items passed, 0 s
  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF PASS dcr_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every check of signoff_05 passed again with the same figures. The release
run adds two:

* ``goals``: 2,000 stamps per 1,000 core cycles (at least 2,000) and a die
  of 25,614 um2 (at most 25,615, the outline declared at RTL freeze).
* ``record``: all 14 figures of ``runs/signoff.csv`` measured again and
  within their bands, among them setup slack 0.00115 ns, hold slack
  0.009275 ns, 103.2 mW and 528,394 um of wire.

The five checks that were not applicable are those of signoff_05 less
the record check. No fault is listed for the release, and nothing is on
the pending list.
