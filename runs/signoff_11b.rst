======================================================================
signoff_11b: clock nets split on a global route, stopped at global route
======================================================================

The build of signoff_11a, continued in the same clone at commit
``9b1077d`` from the functional hold stage on: the stages up to and
including the shift hold repair were kept, since none of them reads the
files that changed. (Two starts at ``7fd9680`` and ``c8b20cb`` had split
the clock nets inside the global-route stage; its first repair stopped on
the database edits both times with EST-0104, inconsistent parasitics
state.)

The functional hold stage ended with a global route of its own and split
the 17 clock nets over 50 ps on it, 10 of them trunk nets whose sinks are
leaf buffers (among them ``clknet_3_6_0_core_clk`` at 63.8 ps and
``clknet_0_ts_clk`` at 50.9 ps) and 7 leaves (the two frequency-word
entry gates at 59.5 and 60.0 ps among them).

The global-route stage then missed setup in clk_core at SS on three
endpoints::

    slow  max  clk_core   wns    -34.7 ps  tns      -63.5 ps

all ``u_pipe1.record[5][112..115]``, launched by ``u_pipe1.take_line[9]``
with a clock arrival of 359.0 ps against the capture flop's 308.6 ps, 50 ps
of skew against the pair. Two clock nets stood over 50 ps again
(``clknet_5_22_0_core_clk`` at 58.8 ps, ``clknet_5_1_0_core_clk_split`` at
55.9 ps). The run was stopped in detailed routing.

A trunk split puts a second buffer on the net above, whose own load and
wire then grow, so the sinks under that net arrive later; the flow now
sizes a slow trunk net's buffer up in place and splits only leaves (run
signoff_11).

No picture: the run built no final layout.
