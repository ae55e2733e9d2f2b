==============================================================
signoff_11a: the mended RTL with two-means splits, to the ECO
==============================================================

``make signoff THREADS=12 SIGNOFF_ARGS=--record`` in a clean clone of
commit ``8975886`` (signoff_10's flow inputs with clock-net splits by
two-means clusters and the ECO's marker log). It was stopped in the
functional ECO, after its incremental route had stalled, and the build
went on as signoff_11 from the global-route stage.

- Synthesis gave 60,333 cells, as in signoff_10.
- The tree stage split 136 clock nets and put in 2 repeaters over its six
  rounds.
- Global route met setup (clk_core +0.6 ps at SS) and hold (+8.4 ps at
  FF), with no overflow.
- After detailed routing (35 min 40 s, 0 markers) clk_core met setup by
  5.5 ps at SS and hold by 1.7 ps at FF, with no miss in either scene and
  no pin over a slew limit. Three clock nets stood over the ECO's 56 ps
  threshold at SS: ``u_fw1.g_entry[11].u_word_gate.gated_clk_c1``
  (61.5 ps), the trunk net ``clknet_3_6_0_core_clk`` (60.4 ps) and
  ``u_fw1.g_entry[0].u_word_gate.gated_clk_c1`` (60.3 ps). The tree stage
  had estimated them at 44.8, 47.9 (on M5) and 43.7 ps, and the global
  routes at 60.0, 63.8 and 59.5 ps.
- The functional ECO split the three, which left 17 hold and 2 setup
  misses, and repaired them: 58 new or resized cells, 791 neighbours,
  1,671 nets to route again. The first two routing tries stopped on pins
  without access (DRT-1231: two ``SE`` pins and then one ``D`` pin of
  intake ring flops that the patch had not touched), after 283 s and
  1,185 s. The third ran its 64 passes in 1,324 s and kept 205 markers
  from the fourth pass on, unchanged::

    Number of violations = 4997 / 457 / 356 / 205 / 205 / ... / 205

  By type and layer: 44 shorts (M2 to M4), 42 metal spacing (8 of them on
  M1), 60 end-of-line keep-outs, 8 end-of-line spacing, 8 cut spacing and
  43 rechecks. 43 of the 205 involve a supply net, many of them a clock
  root net (``clknet_0_core_clk``, ``ts_clk``, ``apb_clk``) against a
  rail on M1 and M2; 92 lie within 5 um of a cell that the ECO changed,
  and the rest spread over the die. The whole-block route that follows
  had begun when the run was stopped.

The global routes had predicted the three nets' routed slew within 3.4 ps,
where the tree stage's wire figures missed the two gates by 37%. Over the
nets above 40 ps the routed slew exceeded the global-route figure by at
most 4.8 ps. signoff_11 therefore splits clock nets over 50 ps on the
global routes, before that stage's repairs, and leaves the ECO no split
to make.

No picture: the run built no final layout.
