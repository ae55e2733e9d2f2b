=========================================
release_04: release bars of release 1.1
=========================================

``signoff run signoff/dcr_bank.toml --release -D build=build/flow --out
build/signoff/release -j 6`` in the clone of commit ``3c99a76`` in which
signoff_09 had just run the sign-off command, on its build as it stood,
with ``runs/signoff.csv`` as signoff_08's ``--record`` wrote it. Nothing
was rebuilt or edited in between. It started right after signoff_09's
verdict, beside its own checks and, after them, beside a detailed-routing
trial at eight threads (run hold_03), and took 53 min at six jobs.

Verdict
=======

Four of the verdict's lines and its last::

  PASS  lock         3 of 3 items passed, 0 s
  PASS  slack        57 of 57 items passed, 1226 s
  PASS  goals        2 of 2 items passed, 0 s
  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF PASS dcr_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every check of signoff_09 passed again with the same figures, the goals
among them (2,000 stamps per 1,000 core cycles, at least 2,000, and a die
of 23,949 um2, at most 25,615), and the record check compared all 16
figures of ``runs/signoff.csv`` within their bands (setup slack
0.003874 ns, hold slack 0.008592 ns, 96.243 mW, 558,778 um of wire). The
report marks the run as a release run. No fault is listed, and nothing is
on the pending list.

With signoff_09's SIGNOFF PASS, every own check passing on the same
build and every stage byte-identical to signoff_08's, this run closes
release 1.1, which is commit ``b840e85``, the commit that adds this
record.
