Power-track share and IR drop per rail
======================================

This is the report of the routed block's power grid: the share of M6 and
M7 tracks that the straps take, and the static IR drop on VDD and VSS,
each against the specification's limit. The figures come from the layout
of release 1.0 (RTL d555abf, flow of commit 03971f3), which the release
run rebuilt from a clean checkout of commit 8ef3a58 (run record Release
1.0), from sign-off's own checks in that run and from the project's
analysis. How the project's analysis came to its present
set-up is in the run record Power grid and IR drop on the floorplan.

Every IR figure is an estimate. The SRAM has a typical-only model, and its
power is the specification's assumption of 2.0 mW a macro, or what
sign-off adds to it (below), not a measured figure.

The grid
--------

.. list-table::
   :header-rows: 1
   :widths: 12 26 48 14

   * - Layer
     - Shape
     - Pitch and place
     - Count
   * - M1, M2
     - 0.018 um follow-pin rails
     - every row, 0.54 um apart
     - one per row
   * - M5
     - 0.12 um straps
     - one VDD and one VSS every 2.16 um, over the cells and across the
       SRAMs' M4 supply pins
     - not limited
   * - M6
     - 0.288 um straps
     - pair pitch 6.40 um, first centre at y = 3.76 um
     - 45
   * - M7
     - 0.544 um straps
     - pair pitch 6.40 um, VSS at x = 3.20 + 6.40 k and VDD at
       x = 6.40 + 6.40 k um (k = 0 to 45)
     - 92

The M7 straps run the core height, y = 2.151 to 146.889 um, and each of
them is a VDD or VSS pin of the block in full. Sign-off's grid check
found both nets connected, with no pin or shape cut off.

Power-track share
-----------------

A track counts as taken when a least-width wire on it would break the
wide-wire spacing to a strap, that is when its centre lies within
w / 2 + 0.072 + 0.016 um of a strap of width w. Each M6 strap takes 8
tracks and each M7 strap 11, on the 0.064 um track pitch of both layers.
We counted the tracks by hand from the routed DEF of the second whole
sign-off's layout, along a cut across the middle of the block, with the
strap widths and the TRACKS statements of the DEF. The straps are the same
in the grid stage's DEF and in the routed one, and the grid depends only
on the frozen outline. In the release run the own power check
(flow/check_power.py, over the die) counted the same 15.5% and 21.7% from
the grid stage's DEF.

====== ========= ============= ================ ================ ============== =======
Layer  Straps    Tracks taken  Over the core    Over the die     Metal alone    Limit
====== ========= ============= ================ ================ ============== =======
M6     45        360           360 of 2,261,    360 of 2,329,    9.0%           20%
                               15.9%            15.5%
M7     92        1,012         1,012 of 4,590,  1,012 of 4,658,  17.0%          30%
                               22.0%            21.7%
====== ========= ============= ================ ================ ============== =======

Two figures of each share are in use, and both are right for what they
count:

- 15.9% and 22.0% are over the core (293.76 x 144.72 um). The grid stage
  (flow/pdn.tcl) counts the tracks between the core edges, and these are
  the figures of the specification's section Power straps and of the
  README's table of targets.
- 15.5% and 21.7% are over the die (298.08 x 149.04 um). flow/check_power.py
  counts every track of the DEF, which adds the 68 tracks of each layer
  that lie in the 2.16 um margins between core and die, where no strap
  runs. These are the figures of the run record Second whole sign-off, on
  the closed route.

We hold the core figures against the limit, because they are the larger.
They leave 4.1 points of margin on M6 and 8.0 points on M7. The metal alone
(strap width over pair pitch) is 9.0% and 17.0%.

Feed points
-----------

The chip grid feeds each rail at points on the M7 straps, and no analysis
here feeds a strap along its length. flow/power_sources.py writes the
points from the grid stage's DEF, and signoff/power_sources.toml holds the
same list for sign-off (``make check-power-sources`` compares them).

- Every M7 strap of a net, 46 per net, at six heights,
  y = 12.42 + 24.84 k um (k = 0 to 5). That is 276 points per rail.
- Points lie 24.84 um apart along a strap, and the end points 10.27 um
  from the strap's ends. The specification's integration rule asks for at
  most 25 um and 12.5 um.
- Each point is a 0.544 um square on M7, one strap width, in both
  analyses.

Method
------

Both analyses run OpenROAD's static solver (analyze_power_grid) on the
grid of the routed layout. Sign-off's ir check judges the worst drop on
any node against the block's limit, 1.5% of 0.63 V or 9.45 mV per rail,
which is the block's share of the specification's 3%. The project's own
check holds the grid stage's analysis to the same 1.5%, and its routed
analysis is a report.

- Sign-off's ir check loads each instance with its power from the
  workload run (``test=workload``, mode func, SS corner, 76.2 mW in all
  in the release run) and uses its own layer resistances. Of the 76.2 mW
  the cells drew 18.2 mW and the SRAMs 58.0 mW, or 4.83 mW each against
  the specification's 2.0 mW. Sign-off's
  power check notes that the SRAM's power is only what its Liberty and the
  configured 2.0 mW state, and 4.83 mW is close to the 2.0 mW plus the
  2.8 mW of Liberty found in the run record Power grid and IR drop on the
  floorplan. The sign-off figure therefore counts more than twice the
  assumed SRAM current.
- The project's analysis (flow/ir_drop.tcl, unchanged since commit
  e1ddc4b) reads no SRAM Liberty and sets each SRAM to exactly 2.0 mW. It
  takes layer and via resistance from the trimmed platform's RC file. Once
  cells are placed, they draw their Liberty power at the solver's default
  activity, at SS. The flow runs it at the grid stage, where only the
  SRAMs draw (24 mW). We also ran it on the routed DEF of the release
  run's build, as the second session that the script starts for itself
  (IR_DEF set to the routed DEF, IR_SOURCES to the grid stage's feed
  points, the trimmed platform's SS libraries), in OpenROAD on four
  threads in 19 minutes.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 22 22 12 12 32

   * - Analysis
     - Load
     - VDD
     - VSS
     - Worst node
   * - sign-off's ir check, release run
     - 76.2 mW workload power, SRAMs 4.83 mW each
     - 6.90 mV, 1.10%
     - 6.43 mV, 1.02%
     - VDD at request bank 0's low SRAM (10.52, 136.08), VSS at request
       bank 2's high SRAM (287.00, 135.70)
   * - project, grid stage of the release run's build (``make signoff``)
     - SRAMs alone, 2.0 mW each (24 mW)
     - 2.89 mV, 0.46%
     - 2.60 mV, 0.41%
     - the same two SRAMs
   * - project, routed DEF of the release run's build
     - 92.0 mW, SRAMs 2.0 mW each and cells 68.0 mW at default activity
     - 4.72 mV, 0.75%
     - 4.42 mV, 0.70%
     - cells at (196.51, 51.03) and (197.37, 50.76), south-east of the
       block's middle. The SRAMs' nodes reach 2.91 mV and 2.61 mV.

The block's limit is 9.45 mV (1.5%) per rail.

- With the SRAMs at 4.83 mW the worst drop is at the SRAMs along the
  north edge. The solver gives each SRAM one node at its supply pins,
  which carries the macro's whole current.
- With the SRAMs at 2.0 mW and the cells at the solver's default activity,
  which puts 3.5 times the workload's cell power into the logic, the worst
  drop moves into the densest logic south of the retry group.
- Among the cells, sign-off's worst node is about 3.4 mV on VDD (a
  clk_mesh leaf buffer at (167.24, 99.09) um, under the retry group) and
  3.0 mV on VSS (a filler at (276.05, 123.12) um, under the east request
  group), and the mean over all cell nodes is 0.43 mV and 0.37 mV.
- The specification's estimate for a 25 um feed pitch was 4.6 mV (0.7%)
  per rail at a hot-spot density of 7 uA/um2. Sign-off's figure lies above
  it mainly because each SRAM draws 2.4 times the assumed power there.

The block thus uses at most 1.10% on VDD and 1.02% on VSS, on the most
pessimistic of these analyses, within its limit of 1.5%. In the chip the
drop of the chip's own grid down to the feed points adds to this, and the
chip's grid has the other 1.5% of the specification's 3%. The layout of
the second whole sign-off (frozen RTL) gave 1.09% and 1.02% in sign-off
and 0.81% and 0.77% in the project's routed analysis.

Pictures
--------

.. image:: ir-vdd.png
   :width: 592
   :alt: Static IR drop on VDD, release run

.. image:: ir-vss.png
   :width: 592
   :alt: Static IR drop on VSS, release run

The maps show the worst drop in each 1 um square of the block, north up,
from sign-off's voltage files of the release run
(build/signoff/biobio_sam/ir/VDD.voltage.csv and VSS.voltage.csv).
Blue is no drop, green 2.7 mV, yellow 5.3 mV and red 8 mV, with a tick
every mV on the bar below each map. Dark grey squares have no node (the
SRAMs and their halos), and each SRAM's own node is the white-edged
square. They were drawn by::

    python3 flow/ir_picture.py build/signoff/biobio_sam/ir/VDD.voltage.csv runs/ir-vdd.png --full-mv 8
    python3 flow/ir_picture.py build/signoff/biobio_sam/ir/VSS.voltage.csv runs/ir-vss.png --full-mv 8

What was not run
----------------

- No analysis with a measured SRAM power. Every figure above rests on the
  2.0 mW assumption, or on 4.83 mW in sign-off's case.
- No dynamic (vectorless or vector-based) drop analysis, and no analysis
  of the chip grid above the feed points.
- The project's routed analysis was run by hand on the release build, not
  by ``make signoff``, which runs only the grid stage's analysis.
