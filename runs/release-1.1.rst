Release 1.1
===========

Release 1.1 is commit 453fc40, tagged v1.1. Its release run is a whole sign-off with ``--record`` made
alone on the machine. We made it from a clean checkout of commit d8f33e4, with an empty build folder
under /var/cache and an empty HOME, in one command on 15 cores::

    make signoff SIGNOFF_ARGS=--record

It started at 13:20:04 UTC and ended at 17:11:14 with exit status 0:
3 hours 51 minutes (13,870 s) in all. Nothing else ran on the machine until it ended (section Load
log).

The release commit adds to commit d8f33e4 only the records of this run: runs/signoff.csv as the run
wrote it, this record, the runs table, the README, the integration notes and the design review's
open rows, and it removes the four rows of signoff/pending that the run showed ending. None of these
is read by the flow. Sign-off reads runs/signoff.csv (the record check) and the pending list.

The flow rebuilt the layout of commit ec5a594 (runs/due-order-resends.rst), the layout of the whole
run of commit a797e4a (runs/due-order-signoff.rst): every figure that sign-off printed for
synthesis, placement, routing, timing, power and IR drop equals that run's. The MD5 sums of this build's files, for later
runs to compare:

=========================== ==================================
File                        MD5
=========================== ==================================
build/synth/biobio_sam.v    64c1d59dbdb7d5b6b4bf33115a4d0ab3
build/flow/final.def        a4ad85f45a79890ecef9d626ba7f06c4
build/flow/final.v          5450f44e1f7281e06534d8a92a277294
build/flow/final.gds        aee50685257a5f301a2593fc22738605
=========================== ==================================

Verdict
-------

The run's sign-off line::

    SIGNOFF PASS biobio_sam: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults,
    record

Sign-off's timing audit ended in both modes, and the four checks that read it passed: sdc 23 of 23,
constrained 19 of 19, exceptions 3 of 3 and clocks 16 of 16. Each printed 'nothing fails under the
pending row ... remove the row if its fault is mended', and the release commit removes the four
rows and with them the file signoff/pending. Every own check passed after it. The design is
signed off by this run at commit d8f33e4. The verdict does not cover the latency cases of the design review's rows Q1 to
Q4, which the bench does not time (section What was not done).

Not applicable: frozen and rebuilt (the configuration lists none), antenna (the kit has no antenna
rules), levels (no hardened block inside), faults (none listed) and record (``--record`` wrote the
18 figures of runs/signoff.csv and compared nothing). The audit added four recorded figures to the
14 of the earlier runs: 124,198 timed endpoints, 21 exceptions, 572 excepted endpoints and a longest
set_max_delay of 1 ns.

Time of each part
-----------------

=================================================== ========================= =============
Part                                                Clock time (UTC)          Duration
=================================================== ========================= =============
synthesis, seven-metal platform, flow to GDS        13:20:04 to 13:24:47      4 min 43 s
sign-off up to the start of the timing audit        13:24:47 to 13:47:49      23 min
timing audit, func                                  13:47:49 to 16:59:52      192 min
timing audit, shift                                 13:47:49 to 17:08:57      201 min
rest of sign-off after the audit                    to 17:09:03               under 1 min
own checks and hand-off views                       17:09:03 to 17:11:14      2 min 11 s
whole run                                           13:20:04 to 17:11:14      3 h 51 min
=================================================== ========================= =============

Sign-off ran with -j 15 (SIGNOFF_CORES, commit d8f33e4) and patience 5, which gives its audit a
300-minute time-out. The audit ends are the last writes of timing/MODE/SS/audit.tsv.

Checks
------

Times are seconds from sign-off's start (13:24:47), as sign-off prints them.

=============== ======= ========= ======== ======================================================
Check           Result  Items     Time (s) Figures and notes
=============== ======= ========= ======== ======================================================
lock            PASS    2 of 2    0        the project's copies of the locked limits
size            PASS    2 of 2    35       96,354 cells synthesized, 96,156 logic cells, 23,898 registers
design          PASS    14 of 14  35
structure       PASS    6 of 6    52
bench           PASS    16 of 16  102      12 runs; request latency 9 and re-send latency 7
                                           cycles at worst over the runs; recorded figures below
crossings       PASS    9 of 9    189      1,039 crossings
coverage        PASS    3 of 3    206      lines 100%, branches 98.99%
equiv           PASS    6 of 6    218      with scan_en at 0
rtl             PASS    6 of 6    366
placement       PASS    4 of 4    381      110,567 cells placed, cell area 17,333 um2, 51.3% as sign-off counts it
lvs             PASS    7 of 7    411
gatesim         PASS    24 of 24  725
drc             PASS    3 of 3    790      0 violations on 90 windows (seed 0), 82,102 markers in
                                           stock rules
mutants         PASS    2 of 2    828      28 of 30 (93.3%) over all modules, 19 of 20 (95%) in control
                                           logic; survivors 5, 8 and 108
grid            PASS    7 of 7    1,036
macros          PASS    7 of 7    1,090
power           PASS    4 of 4    1,249    77.95 mW at SS on the workload (SRAMs 57.96 mW), leakage 3.15 mW
electrical      PASS    13 of 13  1,331
parasitics      PASS    3 of 3    1,333
slack           PASS    42 of 42  1,338    section Timing
corners         PASS    11 of 11  1,338
ir              PASS    2 of 2    1,494    VDD 6.90 mV (1.10%), VSS 6.43 mV (1.02%)
routing         PASS    6 of 6    13,280   0 router violations, 925,769 um of wire, 1,187,665 vias
exceptions      PASS    3 of 3    13,456   21 exceptions, each with a reason and a path; 572
                                           excepted endpoints
constrained     PASS    19 of 19  13,457   124,198 timed endpoints, none unconstrained in either
                                           mode; the resets are timed by set_max_delay alone
clocks          PASS    16 of 16  13,457   port registers within 9.1 ps of their clock's mean
                                           (limits 50 and 62.5 ps in func, 500 ps in shift),
                                           clock-pin slew at TT 41.3 ps (limit 60 ps)
sdc             PASS    23 of 23  13,458   both modes hold at three corners; 0 tighter limits
                                           bind nothing
goals           PASS    5 of 5             throughput 100% in and out, request and re-send latency 6
                                           and 6 (recorded figures), die area 44,426 of 44,426 um2
=============== ======= ========= ======== ======================================================

routing waited for the audit before it passed, as in the earlier runs. The bench's recorded figures
(runs/signoff.csv) are those of ``test=workload``: 4,922 cycles, 100% ingress and egress throughput
and a request latency of 6 cycles. The recorded re-send latency of 6 cycles comes from
``test=latency``, the first run that prints one.

Timing
------

Worst slack from sign-off's own extraction and timing, each mode and corner (ps), from its slack
check:

====== ======== ======== ======= ===================================================================
mode   corner   setup    hold    worst hold endpoint
====== ======== ======== ======= ===================================================================
func   SS       +52.0    +14.7   scan_in[0] to the scan input of the agent write pointer
func   TT       +190.7   +10.9   scan_in[0] to the scan input of the agent write pointer
func   FF       +243.0   +4.8    decision flit register to the scan input of dequeue entry 0
shift  SS       +657.6   +14.7   scan_in[0] to the scan input of the agent write pointer
shift  TT       +778.1   +10.9   scan_in[0] to the scan input of the agent write pointer
shift  FF       +842.8   +4.8    decision flit register to the scan input of dequeue entry 0
====== ======== ======== ======= ===================================================================

The worst setup at SS runs from a credit counter into the request buffer's list state. Worst slack
of each interface, functional mode, setup at SS and hold at FF (ps), read by ``flow/port_slack.py``
from the run's timing dumps (timing/func/SS/sta.tsv with ``--side max``, timing/func/FF/sta.tsv with
``--side min``):

=========================== ==================== ==================== ==========
Interface                   Setup (SS)           Hold (FF)            Bits
=========================== ==================== ==================== ==========
agent ingress               +358.9               +8.7                 129
agent ready                 +393.4               +93.0                1
credit and retry return     +193.4               +14.7                17
mesh egress                 +248.5               +56.0                147
fill bus in                 +92.0                +14.7                513
fill bus out                +123.9               +87.8                513
scan_in                     +212.3               +7.2                 16
scan_out                    +272.8               +49.5                16
=========================== ==================== ==================== ==========

Recovery at SS is +890.8 ps. These figures equal those of the whole run of commit a797e4a.

The timing audit
----------------

Sign-off's sdc, constrained, exceptions and clocks checks read one audit in each mode at SS, which
starts once every corner is timed. The audit first counts the paths between each two clocks, and then
searches from each port bit alone, once before and once after the exceptions. We counted its rows
(timing/MODE/SS/audit.tsv) every five minutes while it ran:

=========================== ========================= =========================
Audit step                  func                      shift
=========================== ========================= =========================
began                       13:47:49, 23 min into     13:47:49, 23 min into
                            sign-off                  sign-off
clock pairs, first pass     about 13 min              about 10 min
port bits, first pass       1,352, about 14:01 to     1,354, about 13:59 to
                            15:08 (67 min)            15:10 (71 min)
clock pairs, second pass    about 6 min               about 8 min
port bits, second pass      1,354, about 15:15 to     1,356, about 15:19 to
                            16:59 (104 min)           17:08 (110 min)
ended                       16:59:52 (192 min)        17:08:57 (201 min)
=========================== ========================= =========================

The second pass also reaches the two reset inputs, which only set_max_delay times. The port search
took nearly all of the time on the inputs (675 bits in the first pass and 677 in the second in func,
677 and 679 in shift), while the outputs took well under a second each.

Projection
~~~~~~~~~~

At 14:47:00, 45 minutes after the search from input bits began in both modes (14:01:31), we took the
rate from the rows and projected each mode's end:

====================================== ======================= =======================
Step                                   func                    shift
====================================== ======================= =======================
bits searched, 14:01:31 to 14:46:33    494 (2 to 496)          429 (31 to 460)
rate over the inputs                   10.97 bits a minute     9.53 bits a minute
rest of the first pass                 16 min                  23 min
outputs of the first pass (1 s a bit)  11 min                  11 min
second clock-pair census               14 min                  14 min
second pass, inputs and outputs        73 min                  82 min
projected end                          about 16:41             about 16:57
time-out                               18:47:49                18:47:49
====================================== ======================= =======================

Both ends lay about two hours inside the time-out, so the run went on. At 15:32 we checked the
projection again. The second pass ran at about 6.6 bits a minute over the inputs, slower than the
first, which moved the projected ends to about 17:00 and 17:05. The audit ended at 16:59:52 and
17:08:57, 19 and 12 minutes after the first projection and 108 and 99 minutes inside the time-out.

Beside the two earlier runs:

=========================== ============== ================ ============== ====================
Run                         machine        audit began,     first port     outcome
                                           into sign-off    pass
=========================== ============== ================ ============== ====================
release 1.0 (8ef3a58),      shared with    66 min           about 165 min  stopped at 180 min
patience 3                  other work
a797e4a, patience 5         shared for     62 min           177 and        stopped at 300 min,
                            part of the                     185 min        second pass at 142
                            audit                                          and 109 bits
release 1.1 (d8f33e4),      alone          23 min           67 and 71 min  ended at 192 and
patience 5, -j 15                                                          201 min
=========================== ============== ================ ============== ====================

The earlier runs' slow audits came from sharing the machine: the same layout's input bits took 12 to
18 seconds each in the run of commit a797e4a, and 5.5 to 6.3 seconds in the first pass of this run.

Load log
~~~~~~~~

A loop logged the load averages and the memory in use every ten minutes from the run's start into
the run's folder::

    printf '%s %s %s\n' "$(date -u +%FT%TZ)" "$(cut -d' ' -f1-3 /proc/loadavg)" \
      "$(free -m | awk '/^Mem:/{print "used="$3" free="$4" avail="$7}')" >> load.log

The whole log (load averages over 1, 5 and 15 minutes; memory in MiB)::

    2026-12-22T13:20:04Z  0.00  0.11 0.08 used=360   free=47682 avail=47969
    2026-12-22T13:30:04Z 15.10  8.74 3.93 used=28946 free=14599 avail=19383
    2026-12-22T13:40:04Z  4.25  9.72 7.54 used=24676 free=18986 avail=23653
    2026-12-22T13:50:04Z  2.72  3.79 5.29 used=16982 free=26959 avail=31348
    2026-12-22T14:00:04Z  2.00  2.23 3.70 used=18914 free=25686 avail=29416
    2026-12-22T14:10:04Z  2.04  2.04 2.89 used=18914 free=26218 avail=29415
    2026-12-22T14:20:04Z  2.00  2.00 2.45 used=18898 free=26707 avail=29432
    2026-12-22T14:30:04Z  2.00  2.02 2.23 used=18905 free=26784 avail=29425
    2026-12-22T14:40:05Z  2.00  2.00 2.11 used=18900 free=26987 avail=29429
    2026-12-22T14:50:05Z  2.00  2.00 2.05 used=18904 free=26785 avail=29426
    2026-12-22T15:00:05Z  2.04  2.02 2.01 used=18891 free=26987 avail=29438
    2026-12-22T15:10:05Z  2.00  2.00 2.00 used=18913 free=27152 avail=29416
    2026-12-22T15:20:05Z  2.00  2.00 2.00 used=18981 free=27282 avail=29348
    2026-12-22T15:30:05Z  2.02  2.01 2.00 used=18981 free=27420 avail=29349
    2026-12-22T15:40:05Z  2.00  2.00 2.00 used=18987 free=27507 avail=29342
    2026-12-22T15:50:05Z  2.00  2.01 2.00 used=18990 free=27614 avail=29339
    2026-12-22T16:00:05Z  2.00  2.00 2.00 used=18989 free=27722 avail=29340
    2026-12-22T16:10:05Z  2.00  2.00 2.00 used=18977 free=27808 avail=29352
    2026-12-22T16:20:05Z  2.15  2.03 2.01 used=18983 free=27892 avail=29346
    2026-12-22T16:30:05Z  2.00  2.02 2.00 used=18986 free=27953 avail=29343
    2026-12-22T16:40:05Z  2.00  2.00 2.00 used=18992 free=27991 avail=29337
    2026-12-22T16:50:05Z  2.00  2.00 2.00 used=18983 free=28058 avail=29347
    2026-12-22T17:00:05Z  2.00  2.00 2.00 used=15647 free=31094 avail=32683
    2026-12-22T17:10:05Z  1.33  2.11 2.26 used=1647  free=44071 avail=46682

The load reached 15 while the corners were timed side by side, and stood at 2.0 for the whole audit,
its two single-threaded processes. At most 28,946 MiB of the 47 GiB were in use. Besides the run, only
the logging loop, a second loop that counted the audit's rows every five minutes and short reads of
the run's files ran.

DRC on other draws
------------------

Sign-off's DRC runs the deck on 90 of the die's 450 windows of 9.936 um square, drawn by the seed and
weighted by the wires in each. After the run, with the machine otherwise idle but for the routed IR
analysis, we ran the check on the release build for two other seeds, side by side on four threads
each::

    signoff run signoff/biobio_sam.toml -j 4 --only drc --seed 1 --out .../drc1/out
    signoff run signoff/biobio_sam.toml -j 4 --only drc --seed 2 --out .../drc2/out

============ ====== ==================== ======================================================
Seed         Result Time                 Items
============ ====== ==================== ======================================================
0 (the run)  PASS   790 s in the run     3 of 3, 0 violations, 90 windows
1            PASS   979 s                3 of 3, 0 violations, 90 windows
2            PASS   984 s                3 of 3, 0 violations, 90 windows
============ ====== ==================== ======================================================

The three draws cover 205 of the 450 windows: 22 windows are common to seeds 0 and 1, 27 to 0 and 2,
21 to 1 and 2, and 5 to all three. They are the windows of the run of commit a797e4a, since the
layout and the seeds are the same. The SRAMs are black boxes drawn as their LEF pins. In each run
82,100 to 83,300 markers lie in 12 to 14 rules that stock blocks break too, which sign-off does not
judge. The maps mark the drawn windows, column 0 at the west edge and row 0 at the south, as
``flow/drc_windows.py FOLDER/drc`` reads them from each run's window files.

Seed 0::

     14 ..##.#...........#............
     13 ......#####.........##........
     12 ......#..#....................
     11 ..............##..............
     10 ..............................
      9 ..#.#....#...#.#........####..
      8 .....##............#.....#...#
      7 ....#......#......#...........
      6 ..#.#.......##......#.........
      5 ........#....##...###..#.#.##.
      4 .#..#...##.....#....##.#.##..#
      3 .........#..#.....#..#.##...##
      2 ##......####.##.#.#.#.....#...
      1 ..##......#..#...###....#..#..
      0 ...#.....#........#...........

Seed 1::

     14 .......#.............#........
     13 ......#..#....#....#..#.......
     12 ..................#..#........
     11 ......##.#..#.#...............
     10 ...#..........#...#....#......
      9 .#....#........#.....#........
      8 ..###..#.#..##.#..............
      7 ..#..###.#..................#.
      6 #.#.#....#..#.#.....#..#..##..
      5 .........#..###...#...##......
      4 #..##.....###..#...#.......#..
      3 ...##..#...#.#.........#......
      2 .....#....#.#..######...#.#...
      1 .#......##..#.......#....#.#..
      0 ....#......#....#.#...........

Seed 2::

     14 ..............................
     13 ...#.....###...#.....##.......
     12 ..........#....#......#.......
     11 .......#..#.......##.#........
     10 ..#.....#..#........##........
      9 ..#..##..#...#................
      8 .#...#.#.......#.....#......##
      7 ...#..##..#......##..#...#...#
      6 ....#......#.##.........####.#
      5 ..##.....#..###....##.#.......
      4 .............##.#...#......##.
      3 .......#.#..#...##.####.....##
      2 .........#.#.#......###....#..
      1 ..##..................#.......
      0 ..........#.....##.......#....

Routed IR analysis
------------------

After the run we ran the project's own IR analysis (flow/ir_drop.tcl) on the routed DEF of the
release build, as release 1.0's record did: the grid stage's feed points, the trimmed platform's SS
libraries, each SRAM at the specification's 2.0 mW and the cells at the solver's default activity,
in OpenROAD on four threads (8 min 41 s, 4.6 GB)::

    TECH_LEF=... SC_LEF=... ADDITIONAL_LEFS=... LIB_FILES=... SDC_FILE=constraints/func.sdc \
    SET_RC_TCL=build/platform/setRC.tcl IR_DEF=build/flow/final.def \
    IR_SOURCES=build/flow/2_pdn_power_sources.toml IR_REPORT=... IR_PREFIX=... \
    openroad -threads 4 -no_splash -exit flow/ir_drop.tcl

(the first four as the flow's Makefile sets them). Its report::

    IR drop VDD: 4.79 mV, 0.76% of 0.63 V (limit 3%), at _168260_, fed at 276 points
    IR drop VSS: 5.04 mV, 0.80% of 0.63 V (limit 3%), at FILLER_179_3500, fed at 276 points

============================ ========================= ============= ============= ======================
Analysis                     Load                      VDD           VSS           Worst node
============================ ========================= ============= ============= ======================
sign-off's ir check          77.95 mW workload power,  6.90 mV,      6.43 mV,      SRAMs of request banks
                             SRAMs 4.83 mW each        1.10%         1.02%         0 and 2
project, grid stage          SRAMs alone, 2.0 mW each  2.89 mV,      2.60 mV,      the same two SRAMs
                                                       0.46%         0.41%
project, routed DEF          96.1 mW, SRAMs 2.0 mW     4.79 mV,      5.04 mV,      cells at (188.30,
                             each, cells at default    0.76%         0.80%         49.95) and (191.16,
                             activity                                              50.49)
project, routed DEF of       92.0 mW                   4.72 mV,      4.42 mV,      south-east of the
release 1.0                                            0.75%         0.70%         middle
============================ ========================= ============= ============= ======================

The worst nodes of the routed analysis lie in the dense logic south-east of the block's middle, as on
release 1.0's layout. The cells draw 4.1 mW more at default activity than there, and the VSS drop
rose by 0.62 mV.

The project's own checks
------------------------

``make signoff`` ran them after the sign-off, each counted, and all passed:

=============================== ======= ===================================================================
Check                           Result  Figures
=============================== ======= ===================================================================
scan shift (tools/run_scan.py)  PASS    16 chains, 23,892 flops traced and shifted through the routed
                                        netlist, 15 s
four-state reset (reset-x)      PASS    664 mesh and 531 agent cycles from an unknown state
clock arrival and slew          PASS    port registers within 9.9 ps of their clock's mean at SS, TT and
(``make check-clocks``)                 FF in both modes; worst clock-pin slew at TT 43.3 ps
views read back                 PASS    Liberty port timing within 0.69 ps of the block's own at SS, TT
(``make views``)                        and FF, tolerance 5.0 ps
SLVT share                      PASS    12.1% of 110,567 cells
power tracks and grid IR        PASS    M6 15.5%, M7 21.7% of the die's tracks; grid stage IR VDD 0.46%,
(flow/check_power.py)                   VSS 0.41% with the SRAMs alone
floorplan and scan              PASS    7 of 7: outline, 49.5% utilization, macros, keep-outs, 1,359
(flow/check_floorplan.py)               pins, 16 chains, routing layers
=============================== ======= ===================================================================

``make check-clocks`` and sign-off's clocks check measure the same port registers with different
arrival points (9.9 ps and 9.1 ps at worst, 43.3 ps and 41.3 ps of slew). The views were built and
read back in the run, after the sign-off had ended.

Pending rows
------------

None. The four rows of release 1.0 and of the run of commit a797e4a (sdc, constrained, exceptions
and clocks, each with a 'tool:' reason that the audit could not end within its time-out) are removed,
since this run shows the audit ending and the four checks passing. The stand-ins named in those rows
(the early run on the routed DEF, and ``make check-clocks``) are no longer needed to judge them.

Changes since release 1.0
-------------------------

Release 1.0 is commit eacaac9. Since then:

- Bench: the R7 window of ``+test=latency`` runs on every target, which catches mutant 18 (commits
  639c9da to 5d75d54).
- Specification and RTL: re-sends are picked from a due-order queue of 256 target indices, a request
  finds a credit only with R[t] empty and no re-send of its target picked in the cycle before, and
  both latency limits rest on one traffic condition (commit ec5a594, runs/due-order-resends.rst).
  Synthesis gives 96,354 cells and 23,898 registers (release 1.0: 94,032 and 22,472).
- Bench: the late-synchronizer model (+sync_late), the due-order, response-age, S1 backlog and
  retry-after-pick cases and the sweeps over all 64 targets; mutants 28 of 30 and 19 of 20 (release
  1.0: 26 of 30 and 19 of 20).
- Pipeline model: brought to the due-order queue and the new credit rule (``make model``).
- Layout: closed again at the same outline, pins, grid and feed points. The worst hold moved inside
  the block (+4.8 ps at FF against +5.6 ps at scan_in[0]), and the agent ingress and scan_in ports
  gained 2.3 and 1.6 ps of hold. 110,567 cells placed (release 1.0: 105,893).
- Sign-off configuration: patience 3 became 5 (commit 13dee35). The Makefile gives sign-off all 15
  cores (commit d8f33e4).
- Sign-off: the timing audit ends, so clocks, sdc, constrained and exceptions pass, and the verdict
  is SIGNOFF PASS (release 1.0: SIGNOFF OPEN with those four on the pending list).

What was not done
-----------------

- The release bars (``signoff run --release``) were not run.
- No whole sign-off was run on the release commit itself. The run was made on commit d8f33e4, and
  the release commit differs from it only by the files listed above; with the pending rows removed,
  the four audit checks no longer match a row.
- The latency cases of the design review's rows Q1 to Q4 (section Review of the due-order change)
  are open. This release's RTL has them.
