==================================================================
signoff_10: the mended RTL, cut off in the sign-off command
==================================================================

``make signoff THREADS=12 SIGNOFF_ARGS=--record`` in a clean clone of
commit ``4e3ef5b`` (the mended RTL, bench and documents, and the release
1.2 hold flow). The machine was shut down while the sign-off command ran,
after its placement and design checks had passed, so there is no verdict,
and the build, its logs and reports went with the machine. The figures
below were read from the stage logs while the run went on.

- Synthesis gave 60,333 cells; the core is 179.28 x 118.80 um, the outline
  of release 1.1.
- Global route met setup (clk_core +1.7 ps at SS) with no overflow.
- After detailed routing: clk_core setup +4.8 ps at SS, hold +0.2 ps at FF
  (a scan input, read in the functional view), 0 router markers and
  569,040 um of wire.
- ``make hold-census``: 3,024 hold buffers (1,846 from the shift repair,
  1,056 from the functional repair, 117 and 5 from the two repairs on the
  global routes), against 6,590 in release 1.1.
- The functional ECO found two clock nets over its 56 ps threshold at SS
  (57.0 and 67.5 ps, the second ``u_fw1.g_entry[2]``'s gated clock net,
  split once already at the tree stage) and split them. The incremental
  route left 532 router markers (shorts and end-of-line keep-outs between
  signal nets), and the whole-block route that follows left 532 as well,
  so the ECO passed the routed database on unchanged: **ECO NOT APPLIED**.
  The shift ECO had nothing to repair; the fill, final, GDS and view
  stages were built.

With the ECO not applied, the 67.5 ps clock net stands over the
constraints' 60 ps clock-path limit at SS, which the sign-off command's
``electrical`` check reads at every corner. The split by distance from
the driver had given that half sinks on both far sides of its gate; run
signoff_11 builds with splits by two-means clusters, and with the ECO's
log naming the type, layer and place of any markers left.

.. image:: signoff_10.png
   :width: 640

The picture is the final layout of this run as built, with the ECO not
applied.
