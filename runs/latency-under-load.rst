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

============================ ============= =================
Stage                        frozen RTL    d555abf, flow of
                             (2957026)     commit 2cee90f
============================ ============= =================
synthesized cells            90,522        94,044
registers                    20,866        22,472
placed WNS clk_mesh          +54.7 ps      +45.7 ps
placed WNS clk_agent         +365.3 ps     +346.4 ps
placed utilization           46.0%         46.5%
GR setup / FF hold           +18.2 / +10.0 +14.2 / +9.2
GR edges over capacity       2             0
DR violations                0             0
DR FF hold                   +3.5 ps       +3.1 ps
ECO hold buffers             1,664         1,342
final SS setup               +36.0 ps      +27.1 ps
final SS / FF hold           +21.1 / +9.3  +24.2 / +9.9 ps
routed cells                 104,648       107,278
cell area                    20,331 um2    21,039 um2
SLVT share                   8.6%          5.4%
============================ ============= =================

Clock insertion after the ECO, mean over the scan flops with the spread: clk_mesh 252.4 ps (18.9 ps)
at SS and 156.7 ps at FF, clk_agent 161.1 ps (6.5 ps) at SS and 96.4 ps at FF.

The SRAM clock pins
-------------------

The new clock-arrival check (flow/check_clock_arrival.tcl, ``make check-clocks``) failed on the
frozen layout: each SRAM group's four clock pins (100 fF) hung on one BUFx8, which gave them 104 to
107 ps of slew at TT against 60 ps. A BUFx24 for the group gave 66.8 ps (commit e759857). Since commit
2cee90f each SRAM has its own BUFx12f beside its pin, fed by the group's tap, and the worst clock-pin
slew at TT is 42.4 ps, on a register. On the layout of 2cee90f the check passes in both modes at SS,
TT and FF:

====== ====== =========== ============ ============================ ========
Mode   Corner Clock       Mean (ps)    Worst port register (ps)     Limit
====== ====== =========== ============ ============================ ========
func   SS     clk_mesh    252.4        -6.5                         50
func   TT     clk_mesh    190.6        +4.6                         50
func   FF     clk_mesh    156.7        +5.5                         50
shift  SS     clk_mesh    252.4        -10.1                        500
shift  TT     clk_mesh    190.6        +6.7                         500
shift  FF     clk_mesh    156.7        -6.6                         500
====== ====== =========== ============ ============================ ========

clk_agent's port registers lie within 4.1 ps of its mean at every corner (limit 62.5 ps in func).
The check was seen to fail on a copy of the SDC with 400 ps of latency on one port register's clock
pin (+134.4 ps against 50 ps), on a missing SPEF, on a missing corner library and on an SDC without
clocks.

Not done
--------

- The whole sign-off with ``--record`` has not been run on this layout. What was run on it is in the
  README's table with its run.
- The synthesized size grew by 3,500 cells, most of them the two new queues' 1,072 flit flops and the
  longer response queue.
