Whole sign-off at the block's 1.5% IR limit
===========================================

The specification gives the block at most 1.5% of 0.63 V (9.45 mV) per rail, from the feed points to
the worst cell or SRAM pin, and the chip's grid the other 1.5% of its 3% (Biobio-SAM specification,
section IR drop and feed-point pitch). The locked sign-off limits now set ``ir_drop_pct = 1.5``
(3 before). Commit f695c11 copies them unchanged into signoff/biobio_sam.limits.toml and holds the
project's own grid IR check (flow/check_power.py) to the same 1.5%. Nothing else that the flow reads
changed, so the layout is that of release 1.1 (commit 453fc40, signed off at commit d8f33e4).

This record holds the whole sign-off of commit f695c11 under the new limits, made alone on the
machine, and the own check's test against a drop above the limit.

The run
-------

We made it from a clean checkout of commit f695c11, with an empty build folder under /var/cache and
an empty HOME, in one command on 15 cores::

    make signoff

Without ``--record``, so that sign-off's record check compares the run's figures with
runs/signoff.csv, which release 1.1's run wrote. It started at 23:14:14 UTC on 2026-12-22 and
ended at 03:18:41 on 2026-12-23: 4 hours 4 minutes in all. Nothing else ran on the machine until it
ended but a loop that logged the load, a loop that counted the timing audit's rows, and short
commands that edited and checked documents, read the run's files or ran the own check's test below
(section Load log).

The flow rebuilt the layout of release 1.1. The MD5 sums of the synthesized netlist, the routed DEF
and the routed netlist equal those of release 1.1's record:

=========================== ==================================
File                        MD5
=========================== ==================================
build/synth/biobio_sam.v    64c1d59dbdb7d5b6b4bf33115a4d0ab3
build/flow/final.def        a4ad85f45a79890ecef9d626ba7f06c4
build/flow/final.v          5450f44e1f7281e06534d8a92a277294
build/flow/final.gds        0c2beea2d1d059bc47798b9344b4f456
=========================== ==================================

The GDS sum differs from release 1.1's (aee50685257a5f301a2593fc22738605) because the GDS header and
each structure record carry the time at which the file was written (here 2026-12-22 23:18:40), so
builds made at different times differ in it. The GDS was not compared further; the routed DEF that it
is written from is the same.

Verdict
-------

The run's sign-off line::

    SIGNOFF PASS biobio_sam: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every own check passed after it: scan shift (16 chains, 23,892 flops), the four-state reset,
``make check-clocks`` (port registers within 9.9 ps of their clock's mean, clock-pin slew at TT
43.3 ps), the views and their read-back (within 0.69 ps), the SLVT share (12.1%), the power-track
shares and grid IR (section IR drop at the new limit), and the floorplan and scan check (7 of 7).
The design is signed off by this run at commit f695c11.

The record check ran, since the run had no ``--record``, and passed 20 of 20: every one of the 18
figures of runs/signoff.csv was measured again within 2%, and each equals the recorded value. Not
applicable: frozen and rebuilt (the configuration lists none), antenna (the kit has no antenna rules),
levels (no hardened block inside) and faults (none listed). The verdict does not cover the latency
cases of the design review's rows Q1 to Q4, which the bench does not time.

Time of each part
-----------------

=================================================== ========================= =============
Part                                                Clock time (UTC)          Duration
=================================================== ========================= =============
synthesis, seven-metal platform, flow to GDS        23:14:14 to 23:18:42      4 min 28 s
sign-off up to the start of the timing audit        23:19 to 23:43:48         25 min
timing audit, func                                  23:43:48 to 03:03:35      200 min
timing audit, shift                                 23:43:48 to 03:16:28      213 min
own checks and hand-off views                       03:16:29 to 03:18:41      2 min 12 s
whole run                                           23:14:14 to 03:18:41      4 h 4 min
=================================================== ========================= =============

Sign-off ran with -j 15 and patience 5, which gives its audit a 300-minute time-out (here 04:43:48).
The audit ends are the last writes of timing/MODE/SS/audit.tsv.

=============== ======= ========= ======== ======================================================
Check           Result  Items     Time (s) Figures and notes
=============== ======= ========= ======== ======================================================
lock            PASS    2 of 2    0        the project's copies of the locked limits, with
                                           ir_drop_pct = 1.5
size            PASS    2 of 2    37       96,354 cells synthesized
design          PASS    14 of 14  101
structure       PASS    6 of 6    57
bench           PASS    16 of 16  112      12 runs; request latency 9 and re-send latency 7
                                           cycles at worst over the runs
crossings       PASS    9 of 9    198      1,039 crossings
coverage        PASS    3 of 3    218      lines 100%, branches 98.99%
equiv           PASS    6 of 6    223      with scan_en at 0
rtl             PASS    6 of 6    390
lvs             PASS    7 of 7    448
gatesim         PASS    24 of 24  783
drc             PASS    3 of 3    866      0 violations on 90 windows (seed 0)
mutants         PASS    2 of 2    954      28 of 30 over all modules, 19 of 20 in control logic;
                                           survivors 5, 8 and 108
grid            PASS    7 of 7    956
placement       PASS    4 of 4    1,064    110,567 cells placed
macros          PASS    7 of 7    1,166
power           PASS    4 of 4    1,201    77.95 mW at SS on the workload (SRAMs 57.96 mW)
electrical      PASS    13 of 13  1,496
parasitics      PASS    3 of 3    1,496
slack           PASS    42 of 42  1,499    func SS setup +52.0 ps, hold +14.7 ps; FF hold +4.8 ps;
                                           shift SS setup +657.6 ps
corners         PASS    11 of 11  1,499
ir              PASS    2 of 2    1,525    VDD 6.90 mV (1.10%), VSS 6.43 mV (1.02%), at most 1.5
routing         PASS    6 of 6    13,767   0 router violations, 925,769 um of wire
exceptions      PASS    3 of 3    14,218   21 exceptions, 572 excepted endpoints
constrained     PASS    19 of 19  14,218   124,198 timed endpoints
clocks          PASS    16 of 16  14,218   port registers within 9.1 ps of their clock's mean,
                                           clock-pin slew at TT 41.3 ps
sdc             PASS    23 of 23  14,219
goals           PASS    5 of 5             throughput 100% in and out, request and re-send latency
                                           6 and 6, die area 44,426 of 44,426 um2
record          PASS    20 of 20           the 18 figures of runs/signoff.csv, each unchanged
=============== ======= ========= ======== ======================================================

Every figure equals release 1.1's run on the same layout.

IR drop at the new limit
------------------------

Sign-off's ir check on the rebuilt layout, static, with the feed points of
signoff/power_sources.toml (276 per rail) and each instance at its power from the workload run at SS
(77.9 mW in all):

====== ========= ======== ============ ======================================================
Rail   Drop      Share    Limit        Worst node
====== ========= ======== ============ ======================================================
VDD    6.90 mV   1.10%    1.5%         request bank 0's low SRAM
VSS    6.43 mV   1.02%    1.5%         request bank 2's high SRAM
====== ========= ======== ============ ======================================================

The figures equal release 1.1's (sign-off's ir check measured the same 6.90 and 6.43 mV against its
then limit of 3%). The block uses 73% of its limit on VDD and 68% on VSS. These are estimates: the
SRAM has a typical-only model, and sign-off counts 4.83 mW for each SRAM against the specification's
2.0 mW.

The project's own check (flow/check_power.py, run by ``make signoff`` after the sign-off) holds the
grid stage's analysis, in which only the SRAMs draw (2.0 mW each), to the same 1.5%::

    IR drop VDD: 2.89 mV, 0.46% of 0.63 V (limit 1.5%), at u_credit_ctrl.u_request_buffer.u_bank_gen[0].u_low.u_macro, fed at 276 points
    IR drop VSS: 2.60 mV, 0.41% of 0.63 V (limit 1.5%), at u_credit_ctrl.u_request_buffer.u_bank_gen[2].u_high.u_macro, fed at 276 points

The own check on a drop above the limit
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

We ran flow/check_power.py on the run's grid stage DEF and the technology LEF with two copies of the
grid stage's IR report, each with the VDD figure changed:

============================== ============ ====== ================================================
VDD drop in the report         Share        Exit   Output
============================== ============ ====== ================================================
0.002894 V (as analysed)       0.46%        0      no failure
0.010080 V                     1.60%        1      ``FAIL IR drop on VDD is 1.60% of the supply``
0.009400 V                     1.49%        0      no failure
============================== ============ ====== ================================================

At its former limit of 3% the check passed a drop of 1.60%; it now fails it.

The timing audit
----------------

We counted the audit's rows (timing/MODE/SS/audit.tsv) every five minutes, as in release 1.1's run.
Rows are written in bursts of about 33, so the times are within five minutes:

=========================== ========================= =========================
Audit step                  func                      shift
=========================== ========================= =========================
began                       23:43:48, 25 min into     23:43:48, 25 min into
                            sign-off                  sign-off
port bits, first pass       1,352, about 23:56 to     1,354, about 23:56 to
                            01:15                     01:20
port bits, second pass      1,354, about 01:22 to     1,356, about 01:27 to
                            03:03                     03:16
ended                       03:03:35 (200 min)        03:16:28 (213 min)
=========================== ========================= =========================

Over the inputs the first pass ran at about 9.2 bits a minute in func (595 bits from 23:59:57 to
01:04:59) against release 1.1's 10.97, and the second at about 6.7 (604 bits from 01:25:00 to
02:55:38) against about 6.6. The audit took 8 and 12 minutes longer than in release 1.1's run and
ended 100 and 87 minutes inside its time-out. No row was written from 02:40:37 to 02:45:38, and the
row counter's five-minute sleep once ended 35 seconds late (at 02:10:36).

At 02:38, with 511 and 445 bits of the second pass searched, we projected the ends from the rate of
the last 35 minutes (6.6 bits a minute in both modes) over the inputs left (166 and 234): about
03:01 and 03:11, against the time-out at 04:43:48, so the run went on. The audit ended 2 and 5
minutes after those projections.

Load log
~~~~~~~~

A loop logged the load averages (1, 5 and 15 minutes) and the memory in use (MiB) every ten
minutes::

    23:14:22  0.97  0.36 0.13 mem_used_MiB=1145
    23:24:22 15.31  8.57 3.85 mem_used_MiB=30008
    23:34:22  7.43 11.90 8.40 mem_used_MiB=20059
    23:44:22  3.17  4.07 5.75 mem_used_MiB=16633
    23:54:22  2.00  2.30 3.98 mem_used_MiB=18955
    00:04:22  2.00  2.03 3.02 mem_used_MiB=18919
    00:14:22  2.00  2.00 2.52 mem_used_MiB=18915
    00:24:22  2.00  2.00 2.26 mem_used_MiB=18929
    00:34:22  2.00  2.00 2.13 mem_used_MiB=18930
    00:44:22  2.00  2.00 2.05 mem_used_MiB=18918
    00:54:22  2.00  2.00 2.00 mem_used_MiB=18933
    01:04:22  2.00  2.00 2.00 mem_used_MiB=18930
    01:14:22  2.04  2.02 2.00 mem_used_MiB=18918
    01:24:22  2.00  2.00 2.00 mem_used_MiB=19012
    01:34:22  2.08  2.02 2.01 mem_used_MiB=19012
    01:44:22  2.00  2.00 2.00 mem_used_MiB=19013
    01:54:22  2.00  2.00 2.00 mem_used_MiB=19011
    02:04:22  2.00  2.00 2.00 mem_used_MiB=19009
    02:14:58  2.00  2.00 2.00 mem_used_MiB=18970
    02:24:58  2.00  2.00 2.00 mem_used_MiB=18979
    02:34:58  2.04  2.02 2.00 mem_used_MiB=18991
    02:44:58  2.00  2.00 2.00 mem_used_MiB=18993
    02:54:58  2.00  2.00 2.00 mem_used_MiB=19006
    03:04:58  3.04  2.35 2.12 mem_used_MiB=17223
    03:14:58  1.00  1.68 2.04 mem_used_MiB=14385
    03:24:58  0.00  0.47 1.29 mem_used_MiB=573

The load reached 15 while the corners were timed side by side and stood at 2.0 through the audit,
its two single-threaded processes. At most 30,008 MiB of the 47 GiB were in use. This loop's sleep
also ended late once, between 02:04:22 and 02:14:58.

What was not done
-----------------

- The release bars (``signoff run --release``) were not run.
- The routed IR analysis of the project (flow/ir_drop.tcl on the routed DEF) was not run again.
  Release 1.1's record gives it on the same layout: VDD 4.79 mV (0.76%), VSS 5.04 mV (0.80%). It is a
  report and judges nothing.
- DRC was drawn with seed 0 only; release 1.1's record gives seeds 1 and 2 on the same layout.
