Re-sends in due order and the re-closed layout
==============================================

A reading of release 1.0 (commit eacaac9) found the re-send bound missed
inside its own condition, a request at 10 cycles behind its own target's
re-send, a request condition that excluded ordinary traffic and sends that
the bench left untimed (design review, section Re-send order and one
traffic condition, rows P1 to P5). The bench cases were written first and
run on release 1.0's RTL. The specification was changed (commits 1b9317c
and 1c38190), the RTL followed (commit ec5a594), a review from the
requirements and the changed specification before the RTL added rows N1
to N6, the pipeline model was brought to the new rules, and the layout was
closed again at the frozen outline.

What changed
------------

- Re-sends are picked from a due-order queue of 256 target indices in two
  lanes. A grant appends its target in the cycle after its port cycle when
  R[t] holds a request that no credit covers, and a retry appends its
  target when it reaches R[t] with its credit already there. Of the two in
  one cycle the retry's entry goes first. The head is picked in every
  cycle, or with the queue empty the entry of that cycle at once. This
  replaces the round robin by target.
- A request finds a credit only with R[t] empty (counting a retry that
  reaches R[t] in its decision cycle) and no re-send of its target picked
  in the cycle before. A request that would have waited behind its own
  target joins W[t] instead, so the credited queue lost its hold counts,
  and only its head can be free.
- Both bounds rest on one condition on earliest cycles: any n consecutive
  cycles hold the earliest cycles of at most n flits, or n + 1 in three
  cycles or less, with S1 taking a request at most three cycles after
  e0+1. The specification derives the re-send bound (6 cycles for a grant,
  7 for a retry), the request bound (9) and the credited queue's limit of
  two requests from it.
- The synchronizer has a simulation model that resolves a cycle late,
  which the bench selects (+sync_late). The synthesized netlist of
  sync_cell is unchanged.

Bench
-----

The cases were written from the specification and run on release 1.0's
RTL and on the RTL of ec5a594, in sign-off's Verilator build
(runs/bench-findings.rst, section Due-order re-sends and one traffic
condition, has every case and count):

=================================================== ==================== ====================
Case                                                release 1.0          ec5a594
=================================================== ==================== ====================
retry of target 0 with its credit, grants for 10,   target 10 last, 8    order 0, 10, 1, 2;
1 and 2 in the three cycles after                   cycles after due     6 cycles
the same with grants for 3 to 9 one a cycle         target 10 at 15      6 cycles
due order of every re-send pair whose credit is     106 pairs out of     none
known (+test=retry)                                 order
due-queue walk, 40 bursts (+test=retry)             280 pairs out of     pass
                                                    order
re-send bound in +test=retry and random seeds 2, 3  up to 23 cycles      7 at worst
R7 window behind a flit shown in the same cycle,    held, 9 and 10       joins W[t], after
offsets 2 and 3                                     cycles               the re-send
credited request behind an S1 backlog, re-sends     9 and 8 cycles       9 and 8 cycles
two or three cycles apart
read reply behind an older credited request while   pass                 pass, and catches
8 to 14 re-sends fill the egress                                         mutant 9
stream order of every response (random seed 3)      8 responses passed   pass
                                                    a held request
retry reaching R[t] 0 to 2 cycles after a re-send   pass (run alone)     pass, and fails on
pick of t, 36 credit and grant cases (+test=retry)                       the append tests
                                                                         without the last
                                                                         pick's spend or pop
=================================================== ==================== ====================

On the RTL of ec5a594 all 12 runs pass, no send is left untimed inside
the condition, and the credited queue never holds more than two requests.
The worst request latency is 9 cycles (+test=latency and random seed 3)
and the worst re-send latency 7 (+test=retry). The figures that sign-off
records stay those of +test=workload (request 6) and +test=latency
(re-send 6). With release 1.0's bench on the same RTL the resets run timed
83 requests and random seed 3 timed 3, and the retry run left 313 re-sends
untimed. The new bench times 194 and 275 requests there and all but two
of the retry run's re-sends, which go untimed only because their earliest
cycle is a range. ``make bench`` passes lock, design, bench, mutants (28
of 30, 19 of 20 in control logic) and coverage (lines 100%, branches
98.99%). The surviving mutants 5, 8 and 108 are argued in the bench
findings.

The last case comes from the pipeline model, which holds the lists and
counts without the RTL's pending flags: the append tests must count R[t]
and C[t] net of a pick in the cycle before. Two scratch copies of the RTL
(outside the repository) that leave out the spend or the pop fail it, and
no mutant of the draw lies in those terms.

The pipeline model (model/pipeline) follows the due queue and the new
credit rule and checks both bounds, the credited queue's limit and the
due queue's count under the condition: 512,931 states, no error, every
cover hit, at two threads in under three minutes.

Layout
------

The same outline (298.08 x 149.04 um), floorplan, grid and flow settings
as release 1.0. Only the RTL changed. Flow figures are the flow's own
(placement parasitics before the tree, extracted after routing), and the
sign-off rows come from ``signoff run --only slack,electrical`` on the
routed layout (extraction and timing by sign-off, one session each mode
and corner).

=================================== ================ ================
Figure                              release 1.0      commit ec5a594
=================================== ================ ================
cells, synthesis                    94,044           96,366
registers, synthesis                22,472           23,898
cell area, synthesis                17,625 um2       18,236 um2
placed utilization (own check)      47.6%            49.5%
placed WNS clk_mesh                 +57.0 ps         +38.9 ps
placed WNS clk_agent                +361.0 ps        +368.9 ps
global route, edges over capacity   0                0
global route SS setup               +15.9 ps         +19.2 ps
router violations                   0                0
final SS setup (flow)               +26.0 ps         +35.0 ps
final FF hold (flow)                +5.3 ps          +5.9 ps
scan flops, 16 chains               22,466           23,892
=================================== ================ ================

Sign-off's extraction and timing, worst slack in ps:

====== ======== ================== ==================
mode   corner   setup, 1.0 / now   hold, 1.0 / now
====== ======== ================== ==================
func   SS       +50.0 / +52.0      +15.0 / +14.7
func   TT       +184.7 / +190.7    +10.0 / +10.9
func   FF       +240.1 / +243.0    +5.6 / +4.8
shift  SS       +689.4 / +657.6    +15.0 / +14.7
shift  TT       +797.4 / +778.1    +10.0 / +10.9
shift  FF       +854.7 / +842.8    +5.6 / +4.8
====== ======== ================== ==================

The slack check passed 42 of 42 items and electrical 13 of 13. The worst
setup path runs from a credit count into the request buffer's
second-entry register, as before. The worst hold at FF is now inside the
block, +4.8 ps on a scan path from the decision flit register into the
first dequeue-queue entry. At the ports it improved: scan_in +7.2 ps
(from +5.6) and the agent ingress +8.7 ps (from +6.4), by
``flow/port_slack.py`` on the FF dump.

``make check-clocks`` passed in all six sessions: every port register
lies within 9.9 ps of its clock's mean (limit 50 ps on clk_mesh, 62.5 ps
on clk_agent) and the worst clock-pin slew at TT is 43.3 ps. The scan
shift run on the routed netlist shifted 23,892 flops through all 16
chains (chain 0 1,043 flops, the others 1,523 or 1,524). ``make views``
wrote the hand-off views, and their read-back agreed with the block's own
timing within 0.69 ps. ``signoff run --only gatesim`` passed 24 of 24 items:
the 12 bench runs, each from four start states, on the synthesized and on
the routed netlist. The bench sees no late synchronizer in a netlist and
runs every flit on time there. The own SLVT check counts 12.1% of the 110,567 routed cells
(6.2% in release 1.0). The flow rebuilt from commit ed4586b, whose
sync_cell carries the bench's define, gave byte-identical synthesized
netlist, placed DEF, routed DEF and routed netlist.

The due queue's write data fans out to 128 rows a lane, and synthesis
leaves its buffers to layout. Placement lost 18 ps against release 1.0 at
clk_mesh and the routed layout gained it back, so no setting of the flow
changed.

Sign-off's other checks were then run on the same build with ``signoff
run --only`` and 18 checks (77 minutes at -j 8). design, size (96,156
cells without buffers and ties), equiv (the routed netlist against the
synthesized one, 23,898 registers), rtl, structure, crossings, placement,
macros, grid, routing (0 violations, 0 opens, 0 shorts), power (77.95 mW
on the workload at SS), ir (VDD 1.10%, VSS 1.02%), drc (seed 0), lvs,
corners, parasitics and electrical passed. goals failed only on the four
bench figures, which that run did not measure, and passed the die area
(44,426 um2).

Not run on this layout: one whole sign-off with the timing audit and the
record check, and DRC on further draws of windows. The next release run
covers them.
