=========================================
release_05: release bars of release 1.2
=========================================

``signoff run signoff/dcr_bank.toml --release -D build=build/flow --out
build/signoff/release -j 10`` in the clone of commit ``7974774`` in which
signoff_12 had just run the sign-off command, on its build as it stood,
with ``runs/signoff.csv`` as signoff_12's ``--record`` wrote it. Nothing
was rebuilt or edited in between. It started right after signoff_12's
verdict, beside its own checks, and took 26 min at ten jobs.

Verdict
=======

Four of the verdict's lines and its last::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  clocks       27 of 27 items passed, 852 s
  PASS  goals        2 of 2 items passed, 0 s
  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF PASS dcr_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every check of signoff_12 passed again, the goals among them (2,000
stamps per 1,000 core cycles, at least 2,000, and a die of 23,949 um2, at
most 25,615), and the record check compared all 16 figures of
``runs/signoff.csv`` within their bands (setup slack 0.01011 ns, hold
slack 0.006517 ns, 96.642 mW, 563,077 um of wire). The report marks the
run as a release run. No fault is listed, and nothing is on the pending
list.

With signoff_12's SIGNOFF PASS and every own check passing on the same
build, this run closes release 1.2, which is the commit that adds this
record.
