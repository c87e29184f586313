Global-route overflow at the retry group
========================================

The chosen route (the run record Global-route overflow and routed hold) ended global route with 2
gcell edges one track over capacity. One lay at the pin edge of the retry group's high SRAMs, in the
slot between the group's two rows, and one in the logic below the group. These runs looked for the
cause and judged the fix at global route. Each ran the flow's own stages with the place-and-route tool
on 8 threads, in a build folder of its own, from the same synthesized netlist. The probes marked first
route only ran the router alone on layout A's clock-tree database. No detailed route was run.

What the map showed
-------------------

The router's log and congestion report of the chosen route (horizontal edges, summed over the
layers):

::

   [INFO GRT-9010] 2 gcell edges exceed the adjusted capacity by 2 tracks; all have free tracks.
   comment: capacity:20 usage:21 congestion:1
   bbox = (160.7400, 53.5800) - (161.3100, 54.1500) on Layer -
   comment: capacity:28 usage:29 congestion:1
   bbox = (159.6000, 123.6900) - (160.1700, 124.2600) on Layer -

We counted the global routes that cross each gcell edge, layer by layer, from the route guides.

- The SRAMs block M1 to M4, so across a group M6 over the macros and the 2.16 um slot between the
  two rows are the only ways east or west. A 0.57 um gcell edge holds 9 M6 tracks, and the router
  rounds the adjusted capacity down, so the margin of 0.15 keeps 7 of them (22% held back). Over the
  high retry SRAMs M6 carried mostly 6 to 7 wires in every gcell row that no strap fills.
- In the slot the router filled the two middle gcell rows to capacity from the pin edge (x = 159.84
  um) to the far edge of the macros (x = 176.56 um), with 11 wires on M2, 10 on M4 and 7 on M6 in
  each. The overflowing edge is the slot's entrance.
- 477 nets cross the high retry SRAMs (x = 168 um, y = 101.5 to 146.9 um). 316 join cells in the
  channel to cells east of the group, 89 run from west of the group to east of it and 50 join the
  high SRAMs' own pins to cells east of the group. The largest family in the channel is the retry
  read data, 58 nets from the read multiplexers to resend_flit registers east of the group.
- Below the group (y = 80 to 101.5 um, x = 160 to 170 um) the horizontal layers were lightly used,
  about 3 wires on M2, 3 on M4 and 2 on M6 per gcell row.

At the pin edge itself we found nothing that takes horizontal capacity from the slot.

- The 138 signal pins of fakeram7_128x64 sit on the macro's west edge (east edge for the mirrored low
  half), 0.144 um apart on M4. Every pin is centred on an M4 track, one track in three.
- M5 straps run at x = 159.00 um (VDD, in the halo) and 160.08 um (VSS, over the macro), and an M7
  VDD strap (159.73 to 160.27 um) covers the pin edge. The M6 VSS strap at y = 125.22 to 125.50 um
  lies on the slot's upper edge. These take vertical tracks and the strap rows, not the slot's M2
  and M4.
- A column of AO32 read multiplexers stands at the channel's east edge (x = 157.2 to 157.7 um) next
  to the 2 um halo. No cell stands in the halo or the slot.

The edge in the logic lies in the densest part of the region compare and credit logic. Such edges
moved with the layout (five at x = 165 um on layout B below), and the M6 margin below cleared them
in each layout.

Runs
----

Layout A is the chosen route's placement and clock tree (flow of 2957026). Layout B is the same
placement with the present clock tree stage (e759857, which drives each group's SRAM clock pins from
one BUFx24). Layout C is a new run from the floorplan with the slot widened to two grid steps (4.32
um). Placed WNS is clk_mesh at SS. GR setup is SS and GR hold FF, both after repair at global route.
The dense share is the router's own estimate of the tightest 2.3 um square against what detailed
routing fills with ease, and the share of the die above 100%.

=============================================== ======== ========= ======== ======= ============ ===========
Run                                             Placed   GR setup  GR hold  Edges   Dense        Cell area
                                                WNS (ps) (ps)      (ps)     over    share        (um2)
=============================================== ======== ========= ======== ======= ============ ===========
A, as committed                                 +54.7    +18.2     +10.0    2       109%, 0.5%   20,209
A, slot closed on M2 and M4 (first route only)  +54.7    n/a       n/a      8       108%, 1.2%   n/a
A, M6 margin 0.10                               +54.7    +18.7     +10.0    0       120%, 1.4%   20,212
B, as committed                                 +54.7    +15.2     +10.0    7       110%, 0.6%   20,212
B, M6 margin 0.10                               +54.7    +14.7     +10.0    0       121%, 1.5%   20,225
C, slot two grid steps                          +46.4    +16.0     +10.2    5       106%, 0.3%   20,294
C, slot two grid steps, M6 margin 0.10          +46.4    +14.6     +10.0    0       120%, 0.9%   20,283
=============================================== ======== ========= ======== ======= ============ ===========

- Closing the slot to M2 and M4 beyond a 1 um pin allowance (a region adjustment of 1.0) only moved
  the crossing wires onto M6. The first route then ended with 8 edges over, 5 of them on M6. We
  dropped it.
- A region adjustment can only take capacity away, and it takes more than a layer adjustment of the
  same share (0.10 on the layer and 0.10 over the whole die left M6 762,805 tracks, against 794,216
  for 0.15 on the layer). A lower M6 margin over the SRAMs alone cannot be built from them.
- Widening the slot to 4.32 um cost 8.3 ps of placed setup and still ended with 5 edges over (4 on
  M6, 1 on M4), two at the east edge of the upper high retry SRAM (x = 175.6 um, y = 135.1 um) and
  three in the logic. It would also move the lower SRAM row, which the floorplan check and the
  integration notes hold at y = 101.52 um. We did not keep it.
- On layout B the committed margins gave 7 edges over, at the slot entrance, on M6 over the lower
  high SRAM at its pin edge, and five in the logic at x = 165 um.

The fix
-------

The cause is the capacity of M6 wherever it is the layer that long horizontal wires depend on. Over
the SRAM groups it is the only one, and the router's rounding held back 2 of its 9 tracks per gcell
edge where 0.15 was meant. flow/routing_layers.tcl now sets the M6 margin to 0.10, which keeps 8
tracks. The other layers keep their margins (M2 and M3 0.25, M4, M5 and M7 0.15). M7 rounds the
same way but is vertical and about 16% used.

Global route ends with no overflow on all three layouts. Setup at global route moves by +0.5,
-0.5 and -1.4 ps, and hold at FF is met with the same 10 ps margin. Placement does not read this
file, so placed timing is unchanged. The hold repair at global route adds about as many buffers as
before (2,333 against 2,337 on layout A).

Open points
-----------

- The router's estimate of the tightest area rose by 10 to 14 points on every layout (table above),
  to 120 or 121% of what detailed routing fills with ease, and the share of the die above 100% rose
  to 0.9 to 1.5%. On layouts A and B the tightest area is at the high retry SRAMs' pin edge (x =
  159.6 to 161.9 um), on layout C over the upper high retry SRAM near its east edge. The first route
  had shown the detailed router clearing one-track overflows on M6 with no violation, but these
  layouts were not routed in detail.
- The crossing stays close to its capacity. On layout A the slot's M2 and M4 carry 72 wires at
  x = 168 um against about 84 tracks, as before. Extra logic in credit_ctrl that crosses the retry
  group will use up the M6 track that the new margin gives, and then needs the egress logic east of
  the group or a wider slot.

The changed RTL
---------------

The RTL of commit d555abf (credited and dequeue queues, 94,044 synthesized cells) was placed and routed
with this margin at commit 6b14fe8. The first route of the global-route stage ended with no overflow,
but the stage then repairs setup and hold (1,947 hold buffers, 15,949 cells resized) and routes the
changed nets incrementally. That incremental route runs no congestion iterations, and its report
listed 12 gcell edges one track over capacity, all horizontal, in the logic between x = 182 and 192 um
and y = 22 and 44 um where the hold buffers went. The previous layouts' "2 edges" had come from the
same report, after the repair, not from the first route.

Since commit 1f0d748 the stage routes the whole design again once the repairs are placed, with the
congestion iterations of a first route. It took seconds.

================================================= ========= ========= ==============
Global-route stage, RTL d555abf                   SS setup  FF hold   Edges over
================================================= ========= ========= ==============
first route, before the repairs                   n/a       n/a       0
incremental route after the repairs (6b14fe8)     +26.1     +10.0     12
whole design routed again (1f0d748)               +24.2     +9.4      0
================================================= ========= ========= ==============

Setup and hold are the stage's own estimate from global-route parasitics. Detailed routing of the
re-routed stage ended with 0 violations, and the tightest area stayed at 119% of what detailed
routing fills with ease. Commit 4c01316 deletes the report before routing, because the router writes
it only when an edge is over capacity.
