Global-route overflow and routed hold
=====================================

The first routes (runs/first-signoff.rst and the run with buffered ports, 2850e33) left two things
open: global route ended with 38 to 74 gcell edges one track over capacity, against the flow's rule of
no overflow before detailed route, and the routed fast corner missed hold by 3.8 ps on 6 endpoints
(the port registers of the fill bus). These runs judged the fixes at global route. Each started from
the same synthesized netlist, floorplan, grid and scan stage (the frozen RTL, flow of 2850e33), in a
build folder of its own, with the place-and-route tool on 8 threads. Figures are the flow's own
timing: SS setup, FF hold, placement parasitics before the tree and global-route parasitics after it.

What the maps showed
--------------------

In the congestion map of the 2850e33 route, the overflow lay in two places. Most of it was
horizontal, on M6 and M4, in the logic south of the retry group, between x = 120 and 170 um and
y = 20 and 55 um, where the region compare and credit logic packed most tightly. A few edges lay at the
pin edges of the retry group's SRAMs (x = 139.1 and 159.6 um), where their M4 pins meet the channel.
The vertical layers had room: M5 was 14% used and M7 20%, against 44% and 42% on M4 and M6.

Runs
----

=================================================== ============ ============= ========= ========= ==============
Change (each against the 2850e33 flow)              Routing      Placed WNS    GR WNS    GR hold   GR overflow
                                                    estimate     (ps)          (ps)      (ps)      (edges)
=================================================== ============ ============= ========= ========= ==============
none (2850e33)                                      1.031        +49.4         n/a       +6.3      74
placer reads the router's margins, density 0.60     0.987        +38.0         +23.4     +10.0     70
same, density 0.55                                  0.924        +54.7         +19.8     +10.0     12
same, density 0.55, soft blockages in SRAM channels 0.943        +43.2         +16.0     +10.0     14
same, density 0.50, soft blockages in SRAM channels 0.909        +53.8         +14.7     +10.0     18
density 0.55, router margin 0.15 on M4 to M7        0.924        +54.7         +18.2     +10.0     2
same, hold margin 5 ps at global route              0.924        +54.7         +18.2     +6.3      2
=================================================== ============ ============= ========= ========= ==============

The routing estimate is the placer's own, for the top 1% of gcells against its target. Every run
after the first repairs hold at global route with a margin of 10 ps, except the last, which returns
to 5 ps.

- A target density of 0.55 spread the hot logic: overflow fell from 70 to 12 edges and placed setup
  rose by 17 ps. 0.50 spread it further but lost setup at global route and overflowed more.
- The soft blockages kept placed logic out of the 20 um channels between the halves of each SRAM
  group. They did not clear the edges at the SRAM pins and cost setup, so they were dropped.
- Lowering the router's capacity margin from 0.25 to 0.15 on M4 to M7, which carry no cell pins, left
  2 edges one track over: one at the pin edge of the retry group's high SRAMs (x = 159.6 um, between
  the two SRAM rows) and one in the logic at (160.7, 53.6) um. The first route had shown that the
  detailed router clears a one-track overflow on those layers with no violation. Global route still
  does not end at zero, so the rule stays open.
- The hold margin at global route did not change the overflow; 10 ps was kept, with 2,337 hold
  buffers against 1,455 at 5 ps.

Hold after routing
------------------

The detailed route of the chosen run (density 0.55, margin 0.15 on M4 to M7, hold margin 10 ps) ended
with 0 router violations, SS setup +36.0 ps and FF hold +3.5 ps. The new ECO stage (flow/eco.tcl)
repairs hold on the routed database from extracted parasitics, with a margin of 5 ps: the existing
cells stay locked, the new buffers are legalized into the gaps, the wires of the 3,326 nets whose pins
changed are removed, and an incremental global and detailed route joins them again. It added 1,664
buffers and 122 um2 of cell area; traced through the routed netlist, 1,566 of the pins that they
reach are scan inputs (SI) of the next flop in a chain. It ended
with 0 router violations, FF hold +9.3 ps, SS hold +21.1 ps and SS setup unchanged at +36.0 ps.

Clock insertion after the ECO, mean over the scan flops with the range: clk_mesh 265.6 ps (257.9 to
277.6) at SS and 156.6 ps at FF; clk_agent 181.7 ps (179.6 to 185.0) at SS and 109.7 ps at FF. Cell
area 20,331 um2, 48% of the core.

The same ECO on the 2850e33 route took its FF hold from -3.8 to +8.6 ps, with 1,667 buffers and 0
router violations after four passes.

The flow of commits 2665d10 and 2957026 is this chosen run. congestion.png and routed.png are drawn
from it.
