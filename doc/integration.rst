=============================
Biobio-SAM integration notes
=============================

Biobio-SAM is the request port of one mesh tile, and the chip has one in
each of its 48 tiles. It is hardened flat as ``biobio_sam`` on ASAP7 cut
to seven metals, with two asynchronous clocks (clk_mesh at 1.0 GHz and
clk_agent at 800 MHz), 12 fakeram7_128x64 SRAMs along its north edge and a
512-bit fill bus that passes through it from east to west. These notes
give what the chip needs to place, connect, clock, reset, test and feed
the block. Its function, ports and registers are in the Biobio-SAM
specification and the Biobio-SAM interface document.

The block is signed off at commit f695c11, under the specification's
present limits, which hold its IR drop to 1.5% per rail: a whole sign-off
from a clean checkout of that commit ended in SIGNOFF PASS with 29 checks
passed, the four that read sign-off's timing audit (clocks, sdc,
constrained and exceptions) and the record check among them (run record
Whole sign-off at the block's 1.5% IR limit). Release 1.1, commit 453fc40
tagged v1.1, was signed off at commit d8f33e4 under the earlier IR limit
of 3% (run record Release 1.1).

The layout is that of commit ec5a594 (re-sends in due order, run record
Re-sends in due order and the re-closed layout), closed at release 1.0's
outline, pins, grid and feed points, which both runs rebuilt unchanged. Every figure below comes from that layout and names the run
that made it.

Runs quoted
===========

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Run
     - What it is
   * - whole run
     - release 1.1's run: ``make signoff SIGNOFF_ARGS=--record`` from a
       clean checkout of commit d8f33e4, alone on the machine, which
       rebuilt the layout of commit ec5a594 unchanged and ran the whole
       sign-off in both modes, the timing audit included (run record
       Release 1.1). Timing, port slack, power and IR drop are read from
       its extracted timing at SS, TT and FF. The whole runs of commit
       a797e4a (run record Whole sign-off of the due-order layout) and of
       commit f695c11 (run record Whole sign-off at the block's 1.5% IR
       limit) gave the same figures on the same layout.
   * - routed DEF
     - the DEF of that same layout, from which the pin map, the straps and
       the track counts below are read
   * - flow stage report
     - the clock report of the flow's last stage in that run
   * - own checks
     - the project's own checks that ``make signoff`` ran on the same
       build after the sign-off: scan shift through every chain on the
       routed netlist, the clock-arrival check, the views' read-back, the
       power-track shares and the grid stage's IR analysis
   * - routed IR
     - the project's IR analysis (flow/ir_drop.tcl) run on the routed DEF
       of release 1.1's build, with each SRAM at the specification's
       2.0 mW (run record Release 1.1, section Routed IR analysis)

Outline
=======

- The die is 298.08 x 149.04 um (44,426 um2), 138 x 69 steps of 2.16 um,
  with its origin at the south-west corner. The long axis runs east-west.
- The core is inset one step (2.16 um) on every side, 293.76 x 144.72 um.
- The 12 SRAMs stand flush with the north core edge in three groups of
  four (request banks 0 and 1 at x = 2.16 um, retry banks at x = 123.12 um,
  request banks 2 and 3 at x = 241.92 um), from y = 101.52 um up.
- The block uses every layer from M1 to M7 over its whole area. The chip
  routes no wire across it.
- Every pin is fixed by flow/pins.tcl on a track of its layer, 0.2 um deep
  from the die edge and one least width wide (0.024 um on M4 and M5,
  0.032 um on M6 and M7). Figures are from the routed DEF.

Pin map
=======

Along the north and south edges positions are x, along the east and west
edges y, in um from the origin.

.. list-table::
   :header-rows: 1
   :widths: 20 9 9 18 44

   * - Interface
     - Edge
     - Layer
     - Span
     - Order
   * - mesh port
     - north
     - M5
     - x = 89.340 to 209.244
     - west to east: msh_crd_target[0..5], msh_crd_valid, msh_rsp_retry,
       msh_rsp_tag[0..7], msh_rsp_valid, msh_out_kind[0..1],
       msh_out_valid, msh_out_tag[0..7], msh_out_dest[0..7],
       msh_out_flit[0..127] (from x = 115.836), 0.72 or 0.768 um apart
   * - clk_mesh, rst_mesh_n
     - north
     - M7
     - x = 149.008, 150.032
     - in the middle of the mesh port's flit pins
   * - agent ingress
     - south
     - M5
     - x = 118.092 to 180.012
     - west to east: agt_req_ready, agt_req_valid, agt_req_flit[0..127]
       (from x = 119.052), 0.48 um apart
   * - clk_agent, rst_agent_n, scan_en
     - south
     - M7
     - x = 149.008, 148.048, 150.032
     - among the agent pins, at the middle of the edge
   * - scan chain 0
     - south
     - M7
     - x = 146.064 (in), 152.016 (out)
     - among the agent pins
   * - scan chains 1 to 15
     - south
     - M7
     - x = 7.056 to 291.024
     - chain k: scan_in[k] at 7.056 + 19.584 (k - 1), scan_out[k] at
       16.848 + 19.584 (k - 1)
   * - fill bus in
     - east
     - M4, M6
     - y = 6.012 to 91.692
     - south to north: fill_in_data[0..511], then fill_in_valid. Even
       bits and valid on M4, odd bits on M6, about 0.167 um apart
   * - fill bus out
     - west
     - M4, M6
     - y = 6.012 to 91.692
     - as fill bus in, bit for bit
   * - VDD, VSS
     - area
     - M7
     - y = 2.151 to 146.889
     - the 92 M7 straps, 0.544 um wide (section Power grid)

The fill bus keeps the neighbours' bit order. Bit i of fill_out on the
west edge has the layer and the y of bit i of fill_in on the east edge
(checked for all 513 pins in the routed DEF), so the fill_out pins of one
tile meet the fill_in pins of its west neighbour when the two abut at the
same y in the same orientation. A tile mirrored east to west would put
fill_in on the west edge, so tiles in a row must not be mirrored that way.
Bit 0 is the southmost pin.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 14 14 14 16 14 14 14

   * - Clock
     - Period (func, shift)
     - Sinks
     - Pin
     - Insertion SS
     - Insertion TT
     - Insertion FF
   * - clk_mesh
     - 1.000 ns, 10 ns
     - 22,853 registers and 12 SRAMs
     - north, M7
     - 257.7 ps
     - 191.8 ps
     - 155.5 ps
   * - clk_agent
     - 1.250 ns, 10 ns
     - 1,045 registers
     - south, M7
     - 198.2 ps
     - 145.9 ps
     - 116.8 ps

Insertion delay is the mean clock arrival at the registers from the clock
pin, from the clock-arrival check (``make check-clocks``) of the own
checks, with extracted parasitics, one corner a session. Every port
register lies within 9.9 ps of its clock's mean. The flow's stage report
gives the spread over the scan flops: clk_mesh 249.1 to 267.5 ps at SS,
clk_agent 196.2 to 200.2 ps.

- The clocks are asynchronous to each other. Every crossing between them
  is inside the block (Gray pointers, FIFO words and reset indicators
  through two-flop synchronizers) and needs nothing from the chip.
  clk_agent may have any period of 1.25 ns or more, at any phase or drift
  against clk_mesh; either clock may stop between edges outside a reset.
- Both clocks must run while either reset is asserted, because every
  register takes its reset at a clock edge.
- The SRAM clock pins are clocked about 60 ps ahead of their input
  registers on purpose (Biobio-SAM specification, section Buffer banks).
- The block was signed off with 30 ps of setup and 8 ps of hold
  uncertainty on both clocks. Skew that the chip adds between this
  block's registers and a neighbour's beyond that comes out of the port
  slack in section Port timing.
- The insertion delay of clk_mesh moves by 102 ps between FF and SS. The
  chip's tree that balances the tiles' clk_mesh against each other and
  against the mesh stop must allow for this.

Resets
======

rst_mesh_n and rst_agent_n are active low and asynchronous at the pins.
Each asserts its synchronizers at once and is released through two flops
on its clock, with one more register on clk_mesh. A pulse of any length
is enough while both clocks run. What each reset does at the ports is in
the Biobio-SAM interface document, section Resets.

Power-up:

1. Start both clocks and assert both resets, in either order.
2. Release both, in either order. agt_req_ready rises only after both
   halves of the ingress FIFO have left reset.
3. Program the configuration with configuration packets on the request
   stream: the regions, HASH_MASK, SLICE_COUNT and every TARGET[t] that a
   region can reach, with its node and a credit limit. Until a region is
   enabled, every request gets an error response (kind 3).

A mesh reset alone clears the configuration, every credit count and
limit, the lists, the buffers and the response queue, and keeps the
ingress FIFO, which fills and then holds agt_req_ready low. The first
clk_mesh edge after the pin falls is an ordinary edge: it can show one
more send, which the mesh completes or discards as it does every other
request of this port, and read one flit from the FIFO, which is dropped
with the pipeline. After its
release the configuration must be written again. An agent reset alone
drops the flits still in the FIFO and leaves the mesh side as it was.

The block relies on these rules and checks none of them (Biobio-SAM
interface document, section Rules the mesh and software keep, and
Biobio-SAM specification, section Integration rules):

1. rst_mesh_n alone is released only after the mesh has completed or
   discarded every request, response and credit of this port, including a
   flit shown in the cycle after the pin falls, so that no
   response or credit from before the reset arrives after release. There
   is no handshake port for this, so the chip's reset sequence must
   provide it.
2. A grant for a retried request is an ordinary credit return on msh_crd.
   Targets do not reserve an entry for a particular retried request, and
   any credit for a target may admit any request for it.
3. The mesh returns at most the credits that were spent for a target, and
   exactly one grant for each retry.
4. The mesh answers every send and re-send exactly once, with its tag. An
   answer to a send, and the return of the credit that it spent, come at
   the earliest in the cycle after msh_out_valid shows the send.
5. The mesh stop takes an egress flit in every cycle with
   msh_out_valid = 1. The egress has no ready.
6. Software programs TARGET[t] with a credit limit no larger than the
   entries that target t holds for this port, before any region can reach
   t.
7. Both clocks run while either reset is asserted.
8. scan_en is 0 in functional operation.
9. The chip grid feeds VDD and VSS at the feed points of section Power
   grid.
10. The fill bus keeps the neighbours' bit order (section Pin map).

The latency limits (9 mesh cycles for a request that finds a credit, 7 for
a re-send) hold only while the mesh's retries and grants stay within the
rates of the Biobio-SAM specification, section Latency bounds. Read
replies and error responses meet the request limit under the same
conditions. Outside
them every flit still leaves in order and none is lost, and only the
latency grows.

Port timing
===========

Every input is driven by BUFx2_ASAP7_75t_R and every output loaded with
5 fF. Each input goes through a port buffer straight into a register, and
every clk_mesh output comes from a flop through a port buffer.
agt_req_ready is a register ANDed with the agent reset synchronizer's
output, so it also falls asynchronously with rst_agent_n.

The budgets are counted from the mean clock arrival at the block's
registers (the insertion delays above), not from the clock pin. Outside
is the share of the chip and the neighbour, inside what is left to the
block after the 30 ps of setup uncertainty. The minimum outside delay is
0 on every port. Slack is the worst of the interface in the whole run,
functional mode, setup at SS and hold at FF, each with 5% OCV, as
flow/port_slack.py reads it from sign-off's timing dumps.

.. list-table::
   :header-rows: 1
   :widths: 22 24 11 11 11 11 10

   * - Interface
     - Ports
     - Clock
     - Outside
     - Inside
     - Setup slack
     - Hold slack
   * - agent ingress
     - agt_req_valid, agt_req_flit
     - clk_agent
     - 560 ps
     - 660 ps
     - +358.9 ps
     - +8.7 ps
   * - agent ready
     - agt_req_ready
     - clk_agent
     - 560 ps
     - 660 ps
     - +393.4 ps
     - +93.0 ps
   * - credit and retry return
     - msh_crd_*, msh_rsp_*
     - clk_mesh
     - 500 ps
     - 470 ps
     - +193.4 ps
     - +14.7 ps
   * - mesh egress
     - msh_out_*
     - clk_mesh
     - 400 ps
     - 570 ps
     - +248.5 ps
     - +56.0 ps
   * - fill bus in
     - fill_in_*
     - clk_mesh
     - 550 ps
     - 420 ps
     - +92.0 ps
     - +14.7 ps
   * - fill bus out
     - fill_out_*
     - clk_mesh
     - 500 ps
     - 470 ps
     - +123.9 ps
     - +87.8 ps

- Between two abutted tiles the fill bus runs from one tile's stage B
  flops to its west neighbour's stage A flops, and the 500 ps that fill
  out leaves outside covers the 420 ps inside fill in plus 80 ps of wire.
  From the two worst slacks, the path between the tiles' flops takes
  346.1 + 328.0 = 674.1 ps of the 970 ps that the period leaves after the
  uncertainty. It therefore has about 296 ps of setup margin at SS, and
  about 110 ps of hold margin at FF (the 95.8 ps of the shortest path out,
  the 22.7 ps by which the shortest path in exceeds the flop's hold time,
  less the 8 ps hold uncertainty), for clock skew between two
  neighbouring tiles. Both are lower bounds, because the worst bits
  differ on the two edges.
- The reset pins are bounded to 1.0 ns into their synchronizers, with no
  hold check. Recovery slack at SS was +890.8 ps.
- In shift mode every data port, scan_en included, gets half of the
  10 ns period outside the block.

Scan
====

Every flop but the six reset synchronizer flops is an inverting scan flop
(SDFHx1), in 16 chains stitched by location after the first global
placement. The chain order exists only in the routed netlist, which the
test program must read.

.. list-table::
   :header-rows: 1
   :widths: 16 16 20 48

   * - Chains
     - Clock
     - Flops each
     - scan_out against scan_in
   * - 0
     - clk_agent
     - 1,043
     - inverted
   * - 1 to 3, 5 to 7, 9 to 11, 13 and 14
     - clk_mesh
     - 1,523
     - inverted
   * - 4, 8, 12 and 15
     - clk_mesh
     - 1,524
     - not inverted

Lengths and inversion are from the scan shift run of the own checks on
the routed netlist of the layout of commit ec5a594, which shifted 23,892
flops through all 16 chains.
No chain mixes clocks, so there are no lockup latches, and no chain ends
on a synchronizer's first stage.

- Shift runs at 100 MHz on both clock ports (the shift mode, 10 ns), with
  scan_en at 1. The scan shift run held both resets released.
- scan_en reaches every scan flop and every clock gate's SE pin through
  its own buffer tree from its south pin. In shift mode it is timed as an
  input on both clocks with 5.0 ns of the 10 ns period outside the block,
  and the whole run gave
  +4.22 ns of setup slack at SS and +0.101 ns of hold slack at FF.
- scan_in and scan_out are timed in shift mode against their chain's clock
  with 5.0 ns outside. Worst setup slack at SS was +4.71 ns on scan_in and
  +4.77 ns on scan_out, and worst hold slack at FF +7.2 ps on scan_in
  (whole run).
- In functional mode scan_en is 0 by case analysis, and only the functional
  and shift modes are signed off. A capture at the functional rate is not
  a signed-off mode.

Power grid
==========

The grid is described, and its figures derived, in the run record
Power-track share and IR drop per rail. For the chip:

- VDD and VSS pins are the block's M7 straps, 0.544 um wide, pair pitch
  6.40 um, VSS at x = 3.20 + 6.40 k and VDD at x = 6.40 + 6.40 k um
  (k = 0 to 45), each running y = 2.151 to 146.889 um.
- M6 carries 45 straps of 0.288 um at the same pair pitch, M5 straps of
  0.12 um cross the SRAMs' M4 supply pins, and M1 and M2 carry the
  follow-pin rails.
- The straps take 15.9% of the M6 tracks and 22.0% of the M7 tracks over
  the core (15.5% and 21.7% over the die), against the specification's
  limits of 20% and 30% (routed DEF).

Feed points
-----------

The chip grid must feed each rail on M7, on every M7 strap of that net,
at points at most 25 um apart along the strap, with the first and last at
most 12.5 um from the strap's ends. The block was analysed fed at exactly
these points: 276 per rail, on each of the 46 straps of the net at
y = 12.42 + 24.84 k um (k = 0 to 5), each a 0.544 um square. The list is
signoff/power_sources.toml, generated from the grid stage's DEF. A point
carries about 1.1 mA at the hot-spot density of the specification's
estimate (Biobio-SAM specification, section IR drop and feed-point pitch).

IR budget
---------

The specification's limit is 3% of 0.63 V (18.9 mV) per rail. In the chip
the drop of the chip's grid down to the feed points adds to the block's
drop from the feed points to its cells, so the two share the 3%. The
specification gives the block at most 1.5% (9.45 mV) per rail, and
sign-off's ir check and the project's own check hold the block to it. The
chip's grid has the other 1.5% (9.45 mV) per rail, down to the feed
points.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Analysis
     - Load
     - VDD
     - VSS
   * - whole run
     - 77.9 mW workload power at SS, SRAMs 4.83 mW each
     - 6.90 mV (1.10%)
     - 6.43 mV (1.02%)
   * - own checks, grid stage
     - SRAMs alone, 2.0 mW each
     - 2.89 mV (0.46%)
     - 2.60 mV (0.41%)
   * - routed IR
     - 96.1 mW, SRAMs 2.0 mW each, cells at default activity
     - 4.79 mV (0.76%)
     - 5.04 mV (0.80%)

On the most pessimistic figure this layout's drop is 1.10% on VDD and
1.02% on VSS. The margin below 1.5% is a figure of this layout only, and
the chip's budget stays at its own 1.5%: a later layout of the block may
use the whole of its share. Sign-off's worst nodes are SRAMs on the north edge. In the
routed IR run they are cells in the dense logic south-east of the block's
middle, near (190, 50).

Every figure is an estimate, because the SRAM power is the specification's
assumption of 2.0 mW a macro (more in sign-off's run) on a typical-only
model. Of sign-off's 77.9 mW on the workload run at SS, the cells drew
20.0 mW and the SRAMs 58.0 mW.

Hand-off views
==============

``make views`` builds the views from the routed layout into build/views,
and then reads the timing models back against the block's own timing at
each corner. Nothing under build/ is committed. In the own checks the views
of the layout of commit ec5a594 read back within 0.69 ps of the block's
own timing at SS, TT and FF (tolerance 5.0 ps). How the read-back works
and its limits are in the run record Hand-off views and their read-back.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Contents and use
   * - biobio_sam.gds
     - the flow's merged GDS on the seven layers. fakeram7_128x64 has no
       layout in the kit, so the SRAMs are empty cells.
   * - biobio_sam.lef
     - abstract with the outline, the 1,357 signal pins, VDD and VSS on
       their M7 and M6 straps, and every layer from M1 to M7 closed over
       the die
   * - biobio_sam_SS.lib, _TT.lib, _FF.lib
     - timing models of the functional mode, one for each corner
   * - biobio_sam.v
     - routed netlist, with the scan chains in their stitched order
   * - biobio_sam.spef
     - extraction of the routed layout. The kit has one RC rule set, so
       this file serves all three corners.
   * - biobio_sam_func.sdc, biobio_sam_shift.sdc
     - the block's constraints of each mode, as committed. They source
       sign-off's port-budget helper, which a session that reads them
       needs.
   * - biobio_sam_func_model.sdc
     - biobio_sam_func.sdc without set_driving_cell, from which the models
       are written
   * - corners.txt
     - which file serves each corner

When the chip uses the models:

- Apply the specification's cell derates to the block's instance too.
  The models' checks already hold the derates, but their clock-to-output
  and clock-tree arcs are nominal.
- Bound each reset path at the top to the block's pin, leaving the
  block's own share of the 1.0 ns (89.8 ps for rst_agent_n and 64.3 ps
  for rst_mesh_n at SS, that is 1.0 ns less the block's slack on the bound
  in the read-back of the own checks).
- Time the shift mode from the netlist and SPEF. No model of the shift
  mode is written, and in the functional models scan_en has no arcs.

All views are made on the seven-metal platform that flow/trim_stack.py
builds from the installed kit (document Seven-metal stack).

Open items
==========

- The port budgets assume that the port registers are clocked near their
  clock's mean arrival. Sign-off's clocks check judges this: in the whole
  run every port register lies within 9.1 ps of its clock's mean (9.9 ps
  in ``make check-clocks`` of the own checks).
- The bench does not yet time every case that the specification's latency
  limits cover (Biobio-SAM design review, section Review of the due-order
  change, rows Q1 to Q4). In case Q1 a request that finds a credit is
  shown 10 or 11 cycles after it reaches the port, against the limit of 9.
  A chip that budgets on the limits should allow for this until those rows
  are closed.
- In the whole run the block's worst setup slack is +52.0 ps at SS. Its
  worst hold is +4.8 ps at FF, inside the block on a scan path from the
  decision flit register into the scan input of dequeue entry 0. At the
  ports scan_in has +7.2 ps and the agent ingress +8.7 ps. Flat timing of
  a chip can read hold inside a block a few picoseconds worse than the
  block alone, so the chip should time the block and these ports flat
  before tape-out.
- The specification gives the block 1.5% of the 3% and the chip's grid the
  other 1.5% (section IR drop and feed-point pitch). The chip team must
  confirm that split for its own grid.
- No IR figure rests on a measured SRAM power. Sign-off's whole run
  counts 4.83 mW per SRAM, the project's analysis 2.0 mW.
- No chip has yet placed the abstract, routed to it or timed with the
  models.
