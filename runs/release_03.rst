=====================================================
release_03: release bars on signoff_08's build
=====================================================

``signoff run signoff/dcr_bank.toml --release -D build=build/flow --out
build/signoff/release -j 6`` in the clone of commit ``4edc4f2`` in which
signoff_08 had just run the sign-off command, on its build as it stood,
with the ``runs/signoff.csv`` that signoff_08's ``--record`` had written.
Nothing was rebuilt or edited in between. It ran beside signoff_08's own
checks and took 43 min at six jobs.

This run names no release. Release 1.1 needs every own check to pass in
the same build, and signoff_08's ``check-liberty`` failed at SS, so the
run stands as a record of the build's release bars only.

Verdict
=======

Four of the verdict's lines and its last::

  PASS  lock         3 of 3 items passed, 0 s
  PASS  slack        57 of 57 items passed, 862 s
  PASS  goals        2 of 2 items passed, 0 s
  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF PASS dcr_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every check of signoff_08 passed again with the same figures, the goals
among them (2,000 stamps per 1,000 core cycles, at least 2,000, and a die
of 23,949 um2, at most 25,615), and the record check compared all 16
figures of ``runs/signoff.csv`` within their bands (setup slack
0.003874 ns, hold slack 0.008592 ns, 96.243 mW, 558,778 um of wire). No
fault is listed, and nothing is on the pending list.
