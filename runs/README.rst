Runs
====

One row for each run that decided something. WNS and TNS are setup at SS for clk_mesh, the binding
clock (clk_agent had over 340 ps of slack in every placed run). Placed runs use ideal clocks and
placement parasitics. Area is the die.

========================= ========= ================ ========= ========= ====== ========= ===== ===================
Run                       Commit    Stage reached    WNS (ps)  TNS (ps)  Hold   Overflow  DRC   Area (um2)
========================= ========= ================ ========= ========= ====== ========= ===== ===================
synthesis, REGIONS 16     dd90d22   synthesis        n/a       n/a       n/a    n/a       n/a   16,756 of cells
synthesis, REGIONS 24     dd90d22   synthesis        n/a       n/a       n/a    n/a       n/a   17,034 of cells
synthesis, REGIONS 32     dd90d22   synthesis        n/a       n/a       n/a    n/a       n/a   17,466 of cells
trial placement, 24       4f615f6   detail placement -31.4     -59.2     n/a    n/a       n/a   298.08 x 149.04
placement, 16             5c1af81   detail placement -82.4     -2,403.7  n/a    n/a       n/a   298.08 x 149.04
placement, 16             e6b1153   detail placement +39.0     0         n/a    n/a       n/a   298.08 x 149.04
CI                        e005e8a   detail placement +49.9     0         n/a    n/a       n/a   298.08 x 149.04
first route and sign-off  ab7b20f   sign-off         +49.3     0         +1.0   38        0 *   298.08 x 149.04
route, ports buffered     2850e33   detailed route   +31.3     0         -3.8   74        0     298.08 x 149.04
density 0.60, GR margins  variant   global route     +23.4     0         +10.0  70        n/a   298.08 x 149.04
density 0.55              variant   global route     +19.8     0         +10.0  12        n/a   298.08 x 149.04
0.55, channel blockages   variant   global route     +16.0     0         +10.0  14        n/a   298.08 x 149.04
0.50, channel blockages   variant   global route     +14.7     0         +10.0  18        n/a   298.08 x 149.04
0.55, M4-M7 margin 0.15   2957026   hold ECO         +36.0     0         +9.3   2         0     298.08 x 149.04
second whole sign-off     2957026   sign-off         +55.2     0         +8.8   2         0     298.08 x 149.04
M6 margin 0.10, layout A  variant   global route     +18.7     0         +10.0  0         n/a   298.08 x 149.04
synthesis, latency change d555abf   synthesis        n/a       n/a       n/a    n/a       n/a   17,625 of cells
placement, latency change d555abf   detail placement +45.7     0         n/a    n/a       n/a   302.40 x 151.20 *
GR incremental after fix  6b14fe8   hold ECO         +30.2     0         +5.4   12        0     302.40 x 151.20 *
GR routed again           1f0d748   hold ECO         +28.5     0         +6.6   0         0     302.40 x 151.20 *
SRAM clock buffers        2cee90f   hold ECO         +27.1     0         +9.9   0         0     302.40 x 151.20 *
placement, frozen outline 03971f3   detail placement +57.0     0         n/a    n/a       n/a   298.08 x 149.04
frozen outline            03971f3   hold ECO         +26.0     0         +5.3   0         0     298.08 x 149.04
sign-off by groups        03971f3   sign-off         +50.0     0         +5.6   0         0     298.08 x 149.04
release run, --record     8ef3a58   sign-off         +50.0     0         +5.6   0         0     298.08 x 149.04
synthesis, due order      ec5a594   synthesis        n/a       n/a       n/a    n/a       n/a   18,236 of cells
placement, due order      ec5a594   detail placement +38.9     0         n/a    n/a       n/a   298.08 x 149.04
due order, frozen outline ec5a594   hold ECO         +35.0     0         +5.9   0         0     298.08 x 149.04
due order, slack only     ec5a594   sign-off slack   +52.0     0         +4.8   0         0     298.08 x 149.04
whole run, due order      a797e4a   sign-off         +52.0     0         +4.8   0         0     298.08 x 149.04
release 1.1 run, alone    d8f33e4   sign-off         +52.0     0         +4.8   0         0     298.08 x 149.04
IR limit 1.5%, alone      f695c11   sign-off         +52.0     0         +4.8   0         0     298.08 x 149.04
========================= ========= ================ ========= ========= ====== ========= ===== ===================

From the first route on, WNS and hold are those of the last stage reached: sign-off's extracted timing
for the sign-off runs (hold at FF), the flow's own timing otherwise (hold at FF). Overflow counts global-route gcell
edges over capacity. DRC is the router's count; the marked run failed sign-off's DRC on a misplaced
GDS (first-signoff.rst). The runs with a marked area placed the larger netlist of d555abf in a die
that the floorplan still sized from the netlist, one grid step larger than the frozen outline and
over the locked die-area goal (runs/latency-under-load.rst).

Records:

- synthesis-regions.rst: the first synthesis, the cell count per unit and the choice of REGIONS.
- placement-timing.rst: the region compare and scheduler paths at placement, and their fixes.
- power-grid-ir.rst: the disagreement between two IR analyses of the grid and its cause.
- bench-findings.rst: what the testbench and the protocol models found in the RTL.
- first-signoff.rst: the first routed layout, the first whole sign-off in both modes and its misses.
- second-signoff.rst: the whole sign-off of the closed route in both modes, its timing per corner and
  what it could not judge.
- routing-closure.rst: the placement and routing-margin variants against global-route overflow, and
  the hold ECO on the routed database. The variant rows each change the 2850e33 flow as that record
  says; their WNS and hold are at global route.
- global-route-overflow.rst: the cause of the last edges over capacity (M6 across the SRAM groups and
  the router's rounding of its margin), the M6 margin of 0.10, and the global route redone after the
  stage's repairs. Its layout A row changes the 2957026 flow.
- latency-under-load.rst: the RTL change for the latency limits under load, the bench cases before and
  after, and the layout re-closed at the frozen outline, with the SRAM clock buffers and the
  clock-arrival check.
- views.rst: the hand-off views and their read-back against the block's own timing.
- power-grid.rst: the power-track shares and static IR drop per rail, with the IR maps.
- partial-signoff.rst: the sign-off checks run on the re-closed layout, short of a whole run.
- due-order-resends.rst: the RTL change for the re-send order and the one traffic condition, the
  bench cases on release 1.0 and on the changed RTL, and the layout closed again at the frozen outline
  with its figures before and after.
- release-1.0.rst: the release run, the whole sign-off with ``--record`` from a clean checkout that
  rebuilt the layout of commit 03971f3 unchanged, its verdict, pending rows, timing, the timing
  audit's reach, the DRC of two more seeds and the project's own checks. signoff.csv holds the
  figures that the run recorded (written by ``signoff run --record``).
- due-order-signoff.rst: the whole sign-off with ``--record`` from a clean checkout of commit a797e4a,
  which rebuilt the layout of commit ec5a594 unchanged: its checks, timing, the timing audit's reach
  with patience 5 until it was stopped, the DRC of two more seeds and the project's own checks.
- release-1.1.rst: the release run of 1.1, the whole sign-off with ``--record`` from a clean checkout
  of commit d8f33e4 made alone on the machine, which rebuilt the layout of commit ec5a594 unchanged
  and ended in SIGNOFF PASS: its checks with their times, timing, the timing audit's reach, rate and
  projected end, the load log, the DRC of two more seeds, the routed IR analysis, the project's own
  checks and the changes since release 1.0.
- ir-share-signoff.rst: the whole sign-off from a clean checkout of commit f695c11, alone on the
  machine, under the locked limits that hold the block's IR drop to 1.5% per rail; it rebuilt release
  1.1's layout unchanged and ended in SIGNOFF PASS with the record check passing: its checks with their
  times, the IR drop at the new limit, the own IR check's test on a drop above it, the timing audit's
  reach and the load log.

layout.png, routed.png and congestion.png are generated from the layout of commit ec5a594:
``make place picture`` and ``make routed-picture`` draw build/flow/5_detail_place.png, final.png and
7_global_route_congestion.png, which are reduced to 900 pixels wide and 32 colours for this folder
(ImageMagick's convert -resize 900x -colors 32). ir-vdd.png and ir-vss.png are drawn by
flow/ir_picture.py from release 1.0's IR voltage files (power-grid.rst).
