=====================================================
signoff_10a: first build of the mended RTL, to the ECO
=====================================================

``make signoff THREADS=12`` from a clean checkout of commit ``7a1cb19``,
the first commit with the mended write queue, time core and lead step,
and the release 1.2 hold flow. It ran to the fill stage and was stopped
there: the commit after it changed the pipeline's rebase assertion, which
changes no logic but renames the synthesized netlist (Yosys numbers its
internal wires afresh), so the layout had to be built again from that
commit (run signoff_10). From the global-route stage on it ran at the
lowest scheduling priority beside signoff_10.

What it showed, from its stage logs and reports:

- Synthesis gave 60,599 cells. Global route met setup (clk_core +1.6 ps at
  SS) and hold, with no overflow.
- After detailed routing nothing missed in either scene::

    eco_func before: 0 hold and 0 setup misses over both scenes, 0 pins over a slew limit

  with clk_core setup +4.7 ps at SS and hold +5.1 ps at FF (clk_ts +10.0,
  pclk +7.1 ps), 0 router markers and 570,044 um of wire. The hold
  margins of the release 1.2 flow thus carried through the route.
- The functional ECO split 8 clock nets over the slew threshold, which
  left 59 hold misses, and inserted 111 hold buffers (125 new or resized
  cells, 2,779 nets routed again incrementally, 0 markers). It then left
  one setup miss::

    eco_func after: 0 hold and 1 setup misses over both scenes, 0 pins over a slew limit
    u_fw0.u_ram.u_macro/wdata_in[26] (fakeregfile_128x64) 1401.81 1408.42   -6.61 (VIOLATED)

  The ECO repairs setup only before its route, on the stage before's
  parasitics, and there nothing missed.
- ``make hold-census`` counts 1,866 hold buffers after the shift repair,
  2,998 after the functional stage, 3,124 at global route and 3,125 after
  detailed routing, against 6,586 at global route in signoff_08. It then
  stops on its own consistency check, because 117 hold-type cells first
  appear in the ECO's database where the ECO's log reports 111 insertions.
  The six others are not yet traced.

Not run: the fill, final, GDS and view stages, the sign-off command and
the own checks.
