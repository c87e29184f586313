Latency bounds under load and the re-closed layout
==================================================

A reading of the frozen RTL (6291815) found both latency limits missed in ordinary traffic, while the
bench measured them only on an idle egress and skipped the offsets of the R7 window that failed
(design review, section Latency under load, rows L1 to L5). The bench was extended first and failed
on the frozen RTL in every new case. The scheduling was then changed (commit d555abf), reviewed from
the requirements and the changed specification alone (rows V1 to V7), model-checked (model/pipeline)
and placed and routed again at the frozen outline.

What changed
------------

- A request that finds a credit is spent at its decision and waits in a 4-entry credited queue, which
  the egress serves ahead of every send from W. A request whose target has one retried request and
  two credits also finds a credit, and waits until that re-send has left.
- A send takes its retry slot in the cycle before its injection, in the bank that no re-send reads at
  that edge, so a re-send is never held back, and a re-send may spend its grant in the cycle after the
  port registers it. The starvation guard is gone.
- Sends from W go through a 4-entry dequeue queue behind the credited queue and the responses.
- Configuration packets move down the pipeline like requests. Each write takes effect in the stage
  that reads the register, and each request carries the slice count it saw in S2 to S4. The response
  queue holds 8 entries, and every response enters it at the decision.
- The specification states the traffic condition of each bound and derives it (section Latency
  bounds).

Bench
-----

Cases written from the specification before the RTL change, on the frozen RTL and on d555abf (runs of
the bench's own author, Verilator as sign-off builds it; runs/bench-findings.rst has the detail):

========================================================= ==================== ====================
Case                                                      frozen RTL           d555abf
========================================================= ==================== ====================
R7 window, retry and grant 0 to 2 cycles after e0         10 cycles            7 to 9
request right behind configuration packets                10 cycles            within 9
request behind a run of n granted re-sends                10 cycles            within 9
request behind the dequeue round robin                    up to 50 cycles      within 9
dequeue, aging read reply, then a granted re-send         re-send 9 cycles     6
full-rate source, re-sends due exactly 5 cycles apart     up to 40 cycles      9 and 6
========================================================= ==================== ====================

Layout
------

The same outline (298.08 x 149.04 um), floorplan, grid and flow settings, with the changes of this
work: the M6 margin of 0.10 (runs/global-route-overflow.rst), the global route redone after the
stage's repairs, and one clock buffer for each SRAM. Flow figures are the flow's own (SS setup, FF
hold), placement parasitics before the tree and extracted parasitics after routing.

The first routes of d555abf (commits 6b14fe8 to 2cee90f) were made in a die one grid step larger,
302.40 x 151.20 um, because the floorplan script still sized the die from the netlist at 45%. That
broke the locked die-area goal of 44,426 um2. Commit 03971f3 fixes the outline at the frozen 69
steps and makes the floorplan check fail any other outline; it failed on the larger die. All figures
below, and every later one, are from the frozen outline.

============================ ============= =================
Stage                        frozen RTL    d555abf, flow of
                             (2957026)     commit 03971f3
============================ ============= =================
synthesized cells            90,522        94,044
registers                    20,866        22,472
placed WNS clk_mesh          +54.7 ps      +57.0 ps
placed WNS clk_agent         +365.3 ps     +361.0 ps
placed utilization           46.0%         47.6%
GR setup / FF hold           +18.2 / +10.0 +15.9 / +8.7
GR edges over capacity       2             0
DR violations                0             0
DR FF hold                   +3.5 ps       +5.3 ps
ECO hold buffers             1,664         0 (hold above the 5 ps margin)
final SS setup               +36.0 ps      +26.0 ps
final SS / FF hold           +21.1 / +9.3  +15.5 / +5.3 ps
routed cells                 104,648       105,893
cell area                    20,331 um2    20,900 um2
SLVT share                   8.6%          6.2%
============================ ============= =================

Clock insertion, mean over the scan flops with the spread: clk_mesh 281.1 ps (19.4 ps) at SS and
166.4 ps at FF, clk_agent 203.6 ps (7.4 ps) at SS and 119.7 ps at FF. Global route's tightest area
is at the high retry SRAMs' pin edge, 123% of what detailed routing fills with ease.

The SRAM clock pins
-------------------

The new clock-arrival check (flow/check_clock_arrival.tcl, ``make check-clocks``) failed on the
frozen layout: each SRAM group's four clock pins (100 fF) hung on one BUFx8, which gave them 104 to
107 ps of slew at TT against 60 ps. A BUFx24 for the group gave 66.8 ps (commit e759857, on the larger
die). Since commit 2cee90f each SRAM has its own BUFx12f beside its pin, fed by the group's tap. On
the layout of commit 03971f3 the worst clock-pin slew at TT is 43.9 ps, on a register, and the check
passes in both modes at SS, TT and FF:

====== ====== =========== ============ ============================ ========
Mode   Corner Clock       Mean (ps)    Worst port register (ps)     Limit
====== ====== =========== ============ ============================ ========
func   SS     clk_mesh    281.1        +8.4                         50
func   TT     clk_mesh    207.5        +6.6                         50
func   FF     clk_mesh    166.4        -5.9                         50
func   SS     clk_agent   203.6        -5.1                         62.5
func   TT     clk_agent   149.8        -4.9                         62.5
func   FF     clk_agent   119.7        -5.4                         62.5
shift  SS     clk_mesh    281.1        +12.0                        500
shift  TT     clk_mesh    207.5        +7.6                         500
shift  FF     clk_mesh    166.4        +7.0                         500
====== ====== =========== ============ ============================ ========

In shift mode clk_agent's port registers lie within 5.5 ps of its mean. The check was seen to fail on
a copy of the SDC with 400 ps of latency on one port register's clock pin (+134.4 ps against 50 ps),
on a missing SPEF, on a missing corner library and on an SDC without clocks.

Not done
--------

- The whole sign-off with ``--record`` was not run on this layout while this record was written. It
  was run later as the release run, from a clean checkout that rebuilt this layout unchanged
  (release-1.0.rst).
- The synthesized size grew by 3,500 cells, most of them the two new queues' 1,072 flit flops and the
  longer response queue.
