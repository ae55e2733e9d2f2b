=====================================================
release_02: release bars on views_03's build
=====================================================

``signoff run signoff/dcr_bank.toml --release -D build=build/flow --out
build/signoff/release -j 6`` in the clone of commit ``c6584c4`` in which
views_03 had just run the sign-off command, on its build as it stood.
Nothing was rebuilt or edited in between. It ran beside views_03's own
checks and took 46 min at six jobs.

Verdict
=======

::

  PASS  lock         3 of 3 items passed, 0 s
  PASS  slack        57 of 57 items passed, 1388 s
  PASS  clocks       27 of 27 items passed, 2676 s
  PASS  goals        2 of 2 items passed, 0 s
  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF PASS dcr_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every check of views_03 passed again with the same figures, the goals
among them (2,000 stamps per 1,000 core cycles, at least 2,000, and a die
of 25,614 um2, at most 25,615), and the record check compared all 16
figures of ``runs/signoff.csv`` within their bands (setup slack
0.00115 ns, hold slack 0.009275 ns, 103.25 mW, 528,390 um of wire). No fault is listed for
the release, and nothing is on the pending list.
