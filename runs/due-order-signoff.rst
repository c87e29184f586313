Whole sign-off of the due-order layout
======================================

This is the whole sign-off with ``--record`` on the layout of commit ec5a594 (runs/due-order-resends.rst),
made to see whether the timing audit ends with patience 5. We made it from a clean checkout of commit
a797e4a, with an empty build folder, in one command on 15 cores::

    make signoff SIGNOFF_ARGS=--record

It synthesized the RTL, built the seven-metal platform and ran the flow to GDS in 9.5 minutes. The
flow rebuilt the layout of commit ec5a594 byte for byte (the DEF, netlist and GDS that sign-off read
equal those of the earlier build). Sign-off then ran with -j 8 and patience 5, which gives its timing
audit 300 minutes.

The run took 6 hours 26 minutes. The audit began 62 minutes into the sign-off and its 300-minute
time-out stopped it early in its second pass, in both modes. It searched from one port bit at a time
at about four bits a minute over the inputs, and its first pass alone took about three hours. A whole
audit needs about 7 hours in each mode, so a whole run with a complete audit would take about 8.5
hours. The audit's four checks are open with a 'tool:' reason in signoff/pending, and every other
check passed.

Verdict
-------

The run's last line::

    SIGNOFF OPEN biobio_sam (not signed off): 24 passed; open: clocks, sdc, constrained, exceptions;
    not applicable: frozen, antenna, rebuilt, levels, faults, record

The make command ended with status 0, since every own check passed and OPEN exits 0. The four open
checks each failed on one item, 'openroad had not finished after 300 minutes', and matched the
'tool:' rows of signoff/pending, which still gave release 1.0's figures. The message names patience
3, although the configuration sets 5 and the time-out was 300 minutes. record is N/A because
``--record`` wrote the 14 figures of runs/signoff.csv and compared nothing.

Results
-------

Sign-off's times count from its start, 9.5 minutes into the run.

=============== ======= ========= ======== ======================================================
Check           Result  Items     Time (s) Figures and notes
=============== ======= ========= ======== ======================================================
lock            PASS    2 of 2    0        the project's copies of the locked limits
size            PASS    2 of 2    70       96,354 cells synthesized, 96,156 logic cells, 23,898 registers
design          PASS    14 of 14  70
structure       PASS    6 of 6    86
bench           PASS    16 of 16  208      12 runs; recorded figures below
placement       PASS    4 of 4    256      110,567 cells placed, cell area 17,333 um2, 51.3% as sign-off counts it
crossings       PASS    9 of 9    396      1,039 crossings
equiv           PASS    6 of 6    472      with scan_en at 0
coverage        PASS    3 of 3    474      lines 100%, branches 98.99%
lvs             PASS    7 of 7    906
rtl             PASS    6 of 6    1,170
power           PASS    4 of 4    1,873    77.95 mW at SS on the workload (SRAMs 57.96 mW), leakage 3.15 mW
gatesim         PASS    24 of 24  2,061
grid            PASS    7 of 7    2,207
macros          PASS    7 of 7    2,372
drc             PASS    3 of 3    2,722    0 violations on 90 windows (seed 0), 82,102 markers in
                                           stock rules
ir              PASS    2 of 2    2,825    VDD 6.90 mV (1.10%), VSS 6.43 mV (1.02%)
mutants         PASS    2 of 2    2,991    28 of 30 (93.3%) over all modules, 19 of 20 (95%) in control logic
electrical      PASS    13 of 13  3,688
parasitics      PASS    3 of 3    3,688
slack           PASS    42 of 42  3,697    section Timing
corners         PASS    11 of 11  3,698
clocks          OPEN    0 of 1    21,812   audit stopped by its time-out
sdc             OPEN    0 of 1    21,812   audit stopped by its time-out
constrained     OPEN    0 of 1    21,812   audit stopped by its time-out
exceptions      OPEN    0 of 1    21,812   audit stopped by its time-out
routing         PASS    6 of 6    22,306   0 router violations, 925,769 um of wire, 1,187,665 vias
goals           PASS    5 of 5             throughput 100% in and out, request and re-send latency 6
                                           and 6 (recorded figures), die area 44,426 of 44,426 um2
=============== ======= ========= ======== ======================================================

Not applicable: frozen and rebuilt (the configuration lists none), antenna (the kit has no antenna
rules), levels (no hardened block inside), faults (none listed) and record (written, not compared).

Timing
------

Worst slack from sign-off's own extraction and timing, each mode and corner (ps), read from the run's
timing dumps (timing/MODE/CORNER/sta.tsv):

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

These equal the figures of ``signoff run --only slack,electrical`` on the earlier build of the same
layout (runs/due-order-resends.rst). The worst setup at SS runs from a credit counter into the
request buffer's list state. Worst slack of each interface, functional mode, setup at SS and hold at
FF (ps), read by ``flow/port_slack.py`` from the run's timing dumps (release 1.0's run in brackets):

=========================== ==================== ==================== ==========
Interface                   Setup (SS)           Hold (FF)            Bits
=========================== ==================== ==================== ==========
agent ingress               +358.9 (+370.7)      +8.7 (+6.4)          129
agent ready                 +393.4 (+398.6)      +93.0 (+90.4)        1
credit and retry return     +193.4 (+200.7)      +14.7 (+14.5)        17
mesh egress                 +248.5 (+294.8)      +56.0 (+53.0)        147
fill bus in                 +92.0 (+76.7)        +14.7 (+11.5)        513
fill bus out                +123.9 (+105.7)      +87.8 (+55.4)        513
scan_in                     +212.3 (+217.8)      +7.2 (+5.6)          16
scan_out                    +272.8 (+277.1)      +49.5 (+51.1)        16
=========================== ==================== ==================== ==========

In shift mode scan_en has +4.22 ns of setup at SS and +101 ps of hold at FF. Recovery at SS is
+890.8 ps.

The timing audit
----------------

Sign-off's sdc, constrained, exceptions and clocks checks read one audit in each mode at SS, which
starts once every corner is timed. The audit first counts the paths between each two clocks, and then
searches from each port bit alone, once before and once after the exceptions. The rows that it writes
(timing/MODE/SS/audit.tsv) come in blocks of about 33 port bits, and we counted the port bits that
had rows every five minutes:

=========================== ================== ==================
Audit step                  func               shift
=========================== ================== ==================
began                       62 min into        64 min into
                            sign-off           sign-off
clock pairs, first pass     about 40 min       about 40 min
port bits, first pass       1,352 of 1,352,    1,353 of 1,354,
                            about 177 min      about 185 min
clock pairs, second pass    about 30 min       done
port bits, second pass      142 (to            109 (to
                            fill_in_data[10])  agt_req_flit[82])
=========================== ================== ==================


The inputs took nearly all of the time: each search from an input bit took 12 to 18 seconds on this
layout of 110,567 cells, while the outputs took well under a second each. The two passes have the same
work, so a whole audit needs about 7 hours in each mode, against the 300-minute time-out that
patience 5 gives and against the 205 minutes estimated from the earlier repeat of release 1.0's run.
Between 04:36 and 05:30 of the run the two DRC draws, the own checks and, later, the early run shared
the machine, and the rate over that span fell to about three bits a minute from about four. The four
rows stay open as limits of the command, with this run's figures as their reasons.

The stand-in for sdc, constrained and exceptions is the early run on the routed DEF, in which the
audit traces a bus's bits together. On this run's build it passed sdc 23 of 23, constrained 19 of 19
and exceptions 3 of 3, with lock and placement 2 of 2 each, in 1,210 s on two workers (SIGNOFF
PARTIAL, 5 passed)::

    signoff run signoff/biobio_sam.toml -j 2 -D build=build --early build/flow/final.def --out ...

DRC on other draws
------------------

Sign-off's DRC runs the deck on 90 of the die's 450 windows of 9.936 um square, drawn by the seed and
weighted by the wires in each. Besides the run's own draw (seed 0) we ran the check alone on the run's
build for two other seeds, side by side on two threads each, while the audit ran::

    signoff run signoff/biobio_sam.toml -j 2 --only drc --seed 1 --out .../drc_seed1
    signoff run signoff/biobio_sam.toml -j 2 --only drc --seed 2 --out .../drc_seed2

============ ====== ==================== ======================================================
Seed         Result Time                 Items
============ ====== ==================== ======================================================
0 (the run)  PASS   2,722 s in the run   3 of 3, 0 violations, 90 windows
1            PASS   3,897 s              3 of 3, 0 violations, 90 windows
2            PASS   3,959 s              3 of 3, 0 violations, 90 windows
============ ====== ==================== ======================================================

The three draws cover 205 of the 450 windows: 22 windows are common to seeds 0 and 1, 27 to 0 and 2,
21 to 1 and 2, and 5 to all three. The SRAMs are black boxes drawn as their LEF pins. In each run
82,500 to 83,300 markers lie in the 12 rules that stock blocks break too, which sign-off does not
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

The project's own checks
------------------------

``make signoff`` ran them after the sign-off, each counted, and all passed. The same checks had also
been run with their make targets on the build while the audit ran, with the same figures.

=============================== ======= ===================================================================
Check                           Result  Figures
=============================== ======= ===================================================================
scan shift (tools/run_scan.py)  PASS    16 chains, 23,892 flops traced and shifted through the routed
                                        netlist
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

Changes since release 1.0
-------------------------

- RTL: re-sends in due order and the one traffic condition (commit ec5a594, runs/due-order-resends.rst).
  Synthesis gives 96,366 cells and 23,898 registers (release 1.0: 94,032 and 22,472).
- Layout: closed again at the same outline, pins, grid and feed points. The worst hold moved inside
  the block (+4.8 ps at FF against +5.6 ps at scan_in[0]), and the agent ingress and scan_in ports
  gained 2.3 and 1.6 ps of hold.
- Sign-off configuration: patience 3 became 5.

What was not done
-----------------

- The timing audit did not end, so clocks, sdc, constrained and exceptions are not judged by a whole
  run. The design is not signed off.
- The release bars (``signoff run --release``) were not run, since four checks are open.
- The project's routed IR analysis was not repeated on this layout.
