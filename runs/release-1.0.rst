Release 1.0
===========

Release 1.0 is the commit tagged v1.0. Its release run is the first whole sign-off with ``--record``
on the re-closed layout. We made it from a clean checkout of commit 8ef3a58, with an empty build
folder, in one command on 15 cores::

    make signoff SIGNOFF_ARGS=--record

It synthesized the RTL, built the seven-metal platform, ran the flow to GDS, ran the whole sign-off
in both modes with -j 8 and patience 3, and then the project's own checks and the hand-off views.
The run took 4 hours 31 minutes (16,255 s). Synthesis, the platform and the flow to GDS took 11
minutes, the sign-off 4 hours 15 minutes, of which the last three hours were the timing audit up to
its time-out, and the project's own checks and the views 5 minutes.

The release commit adds to commit 8ef3a58 only the records of this run: runs/signoff.csv as the run
wrote it, this record and the other files under runs/, the README, the integration notes, the IR
pictures, two report scripts (flow/drc_windows.py and flow/port_slack.py) and the reasons of the
pending rows. None of these is read by the flow. Sign-off reads runs/signoff.csv (the record check)
and the pending reasons.

The layout is that of commit 03971f3 (runs/latency-under-load.rst). Between that commit and commit
8ef3a58 only the Makefile's sign-off call and documents changed, so the flow read the same inputs,
and its own figures are those recorded for commit 03971f3: placed WNS clk_mesh +57.0 ps and
clk_agent +361.0 ps, final SS setup +26.0 ps, SS hold +15.5 ps and FF hold +5.3 ps, 0 router
violations.

Verdict
-------

The run's last line::

    SIGNOFF OPEN biobio_sam (not signed off): 23 passed; open: clocks, sdc, constrained, exceptions;
    not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The make command ended with status 0, since every own check passed and OPEN exits 0. The four open
checks are the four rows of signoff/pending, each with a reason that starts with 'tool:'. All four
wait on sign-off's timing audit, which its time-out stopped (section The timing audit). The run
matched them against the reasons of commit 8ef3a58, which still gave the earlier layout's audit
figures. The release commit brings the reasons to this run:

- sdc, constrained and exceptions: in a whole run the timing audit searches from each of the 1,357
  port bits alone, once before and once after the exceptions. Its first pass reached every port bit
  in both modes about 165 minutes after it began, and its 180-minute time-out (patience 3) stopped
  it early in the second pass, so a whole audit needs about 5.5 hours in each mode. Stand-in:
  ``signoff run --early`` on the routed DEF.
- clocks: waits on the same audit. Stand-in: ``make check-clocks``, which passed in this run
  (below).

Not applicable: lock (no project folder above the clean checkout), frozen and rebuilt (the
configuration lists none), antenna (the kit has no antenna rules), levels (no hardened block inside),
faults (none listed) and record (``--record`` wrote the 14 figures of runs/signoff.csv and compared
nothing).

Results
-------

=============== ======= ========= ============================================================
Check           Result  Items     Figures and notes
=============== ======= ========= ============================================================
design          PASS    14 of 14
bench           PASS    16 of 16  12 runs; request latency 9 and re-send latency 7 cycles at
                                  worst over the runs; recorded figures below
coverage        PASS    3 of 3    lines 100%, branches 99.3%
mutants         PASS    2 of 2    26 of 30 (86.7%) over all modules, 19 of 20 (95%) in control
                                  logic; survivors 5, 7, 9, 18 and 107
gatesim         PASS    24 of 24
size            PASS    2 of 2    94,032 cells synthesized, 105,893 placed, 22,472 registers
equiv           PASS    6 of 6    with scan_en at 0
rtl             PASS    6 of 6
structure       PASS    6 of 6
crossings       PASS    9 of 9    1,039 crossings counted
placement       PASS    4 of 4    cell area 16,425 um2, utilization 49.2% as sign-off counts it
macros          PASS    7 of 7
grid            PASS    7 of 7
routing         PASS    6 of 6    0 router violations, 887,002 um of wire, 1,139,943 vias
power           PASS    4 of 4    76.2 mW at SS on the workload (macros 58.0 mW), leakage
                                  2.57 mW
ir              PASS    2 of 2    VDD 6.90 mV (1.10%), VSS 6.43 mV (1.02%)
drc             PASS    3 of 3    0 violations on 90 windows, 83,167 markers in stock rules
lvs             PASS    7 of 7
corners         PASS    11 of 11
parasitics      PASS    3 of 3
slack           PASS    42 of 42  section Timing
electrical      PASS    13 of 13
goals           PASS    5 of 5    throughput in and out 100%, request and re-send latency 6 of
                                  9 and 7 (workload figures), die area 44,426 of 44,426 um2
clocks          OPEN    0 of 1    timing audit stopped by its time-out
sdc             OPEN    0 of 1    timing audit stopped by its time-out
constrained     OPEN    0 of 1    timing audit stopped by its time-out
exceptions      OPEN    0 of 1    timing audit stopped by its time-out
=============== ======= ========= ============================================================

The bench's recorded figures (runs/signoff.csv) are those of ``test=workload``: 4,922 cycles, 100%
ingress and egress throughput and a request latency of 6 cycles. The recorded re-send latency of 6
cycles comes from ``test=latency``, the first run that prints one, since the workload has no
re-sends.

Timing
------

Worst slack from sign-off's own extraction and timing, each mode and corner (ps):

====== ======== =========== =========== ===========================================
mode   corner   setup       hold        worst hold endpoint
====== ======== =========== =========== ===========================================
func   SS       +50.0       +15.0       scan_in[0] to the agent write pointer, SI
func   TT       +184.7      +10.0       scan_in[0] to the agent write pointer, SI
func   FF       +240.1      +5.6        scan_in[0] to the agent write pointer, SI
shift  SS       +689.4      +15.0       scan_in[0] to the agent write pointer, SI
shift  TT       +797.4      +10.0       scan_in[0] to the agent write pointer, SI
shift  FF       +854.7      +5.6        scan_in[0] to the agent write pointer, SI
====== ======== =========== =========== ===========================================

Worst slack of each interface, functional mode, setup at SS and hold at FF (ps), read from the
run's timing dumps by ``flow/port_slack.py build/signoff/biobio_sam/timing/func/SS/sta.tsv --side
max`` and the same at FF with ``--side min``:

=========================== ============ ============ ==========
Interface                   Setup (SS)   Hold (FF)    Bits
=========================== ============ ============ ==========
agent ingress               +370.7       +6.4         129
agent ready                 +398.6       +90.4        1
credit and retry return     +200.7       +14.5        17
mesh egress                 +294.8       +53.0        147
fill bus in                 +76.7        +11.5        513
fill bus out                +105.7       +55.4        513
scan_in                     +217.8       +5.6         16
scan_out                    +277.1       +51.1        16
=========================== ============ ============ ==========

In shift mode scan_en has +4225.4 ps of setup at SS and +94.5 ps of hold at FF. Recovery at SS is
+847.5 ps. The worst hold of the block, +5.6 ps at FF, runs from scan_in[0] into the scan input of
the agent write-pointer flop that starts chain 0.

The timing audit
----------------

Sign-off's sdc, constrained, exceptions and clocks checks read one audit in each mode at SS. It
began 66 minutes into the sign-off, once the corners were timed. In each mode it first counts the
paths between each two clocks, then searches from each port bit alone, and does both once before
and once after the exceptions. Its rows (timing/MODE/SS/audit.tsv) show how far it came:

=========================== ================ ================
Audit step                  func             shift
=========================== ================ ================
clock pairs, first pass     done             done
port bits, first pass       1,352 of 1,352   1,354 of 1,354
clock pairs, second pass    begun            begun
port bits, second pass      none             none
=========================== ================ ================

The ports that are left out have no path in that mode (clocks, resets, and scan_en under case
analysis in func). The first pass took about 165 minutes. The port search ran at about five bits a
minute over the agent ingress and the fill bus's input, and much faster over the rest. The second
pass has the same work, so a whole audit needs about 5.5 hours in each mode, against the 180-minute
time-out that patience 3 gives. The rows stay open as limits of the command.

The stand-in for sdc, constrained and exceptions is the early run on the routed DEF, in which the
audit traces a bus's bits together. On the release run's routed DEF it passed 23, 19 and 3 items
in 10 minutes, with lock 2 of 2 and placement 2 of 2 (SIGNOFF PARTIAL, 5 passed)::

    signoff run signoff/biobio_sam.toml -j 4 -D build=.../release-build --early .../flow/final.def

DRC on other draws
------------------

Sign-off's DRC runs the deck on 90 of the die's 450 windows of 9.936 um square, drawn by the seed
and weighted by the wires in each. Besides the release run's draw (seed 0) we ran the check alone on
the release run's build for two other seeds, side by side, each on two threads::

    signoff run signoff/biobio_sam.toml -j 2 --only drc --seed 1 --out .../drc_seed1
    signoff run signoff/biobio_sam.toml -j 2 --only drc --seed 2 --out .../drc_seed2

============ ====== ==================== ======================================================
Seed         Result Time                 Items
============ ====== ==================== ======================================================
0 (release)  PASS   in the whole run     3 of 3, 0 violations, 90 windows
1            PASS   74 minutes           3 of 3, 0 violations, 90 windows
2            PASS   73 minutes           3 of 3, 0 violations, 90 windows
============ ====== ==================== ======================================================

The three draws cover 208 of the 450 windows: 22 windows are common to seeds 0 and 1, 24 to 0 and
2, 23 to 1 and 2, and 7 to all three. The SRAMs are black boxes drawn as their LEF pins. In each
run 83,000 or so markers lie in rules that stock blocks break too, which sign-off does not judge.
The maps below mark the drawn windows, column 0 at the west edge and row 0 at the south. They were
read from each run's window files by ``flow/drc_windows.py FOLDER/drc``.

Seed 0::

     14 ..#..#...........#............
     13 ......#####.........#.........
     12 ......#..#....................
     11 ..............##..............
     10 ..............................
      9 ..#.#....#...#.#....#...####..
      8 .....##........##..#.....#....
      7 ....#......#......#...........
      6 ..#.#.......##......#.........
      5 ........#.....##..###..#.#.##.
      4 .#..#...##.....#....##.#.##..#
      3 .........#....#...#..#.##...##
      2 ##......####.##.#.#.#.....#...
      1 ..##.#....#......###....#..#..
      0 ...#.....#........#...........

Seed 1::

     14 .......#......................
     13 ......#..#....#....#..........
     12 ..................#..#........
     11 ......##.#..#.#...............
     10 ..............#...#..##.......
      9 ......#........#.....#........
      8 ..###..#.#..##.#..............
      7 ..#..###....................#.
      6 #.###....#..#.#....##..#..##..
      5 .........#...##..###..##......
      4 #..##.....###......#.......#..
      3 ...###.#...#.#.........#......
      2 ..#..#....#.#..######...#.#...
      1 .#......##..#.......#....#.#..
      0 ....#......#....#.#...........

Seed 2::

     14 ..............................
     13 ...#.....###...#..............
     12 ..........#....#..............
     11 .......#..#....#..##.#........
     10 ........##.#........##........
      9 ..#..##.##...#.#....#.........
      8 .#...#.#.......#.....#......##
      7 ...#...#..#...#..##..#...#...#
      6 ....#.#....#..#.........#.##.#
      5 ..##.....#..###..#.##.#.......
      4 .............#..#...#......##.
      3 .....#.#.##.#...##.####......#
      2 .........#.#........###....#..
      1 ..##..................#.......
      0 ..........#.....##.......#....

The project's own checks
------------------------

``make signoff`` runs them after the sign-off, each counted, and all passed:

=============================== ======= ===================================================================
Check                           Result  Figures
=============================== ======= ===================================================================
scan shift (tools/run_scan.py)  PASS    16 chains, 22,466 flops traced and shifted through the routed
                                        netlist
four-state reset (reset-x)      PASS    664 mesh and 531 agent cycles from an unknown state
clock arrival and slew          PASS    port registers within 12.0 ps of their clock's mean at SS, TT and
(``make check-clocks``)                 FF in both modes; worst clock-pin slew at TT 43.9 ps
views read back                 PASS    Liberty port timing within 0.63 ps of the block's own at SS, TT
(``make views``)                        and FF, tolerance 5.0 ps
SLVT share                      PASS    6.2% of 105,893 cells
power tracks and grid IR        PASS    M6 15.5%, M7 21.7% of the die's tracks; grid stage IR VDD 0.46%,
(flow/check_power.py)                   VSS 0.41% with the SRAMs alone
floorplan and scan              PASS    7 of 7: outline, 47.6% utilization, macros, keep-outs, 1,359
(flow/check_floorplan.py)               pins, 16 chains, routing layers
=============================== ======= ===================================================================

What was not run
----------------

- No whole sign-off was run on the release commit itself. The run was made on commit 8ef3a58, and
  the release commit differs from it only by the files listed above.
- lock is N/A in the release run, since the checkout was outside the project's folder. It passed
  2 of 2 in the early run on the routed DEF, made from the project's folder at commit 8ef3a58.
- The project's routed IR analysis was run by hand on the release run's build
  (runs/power-grid.rst). ``make signoff`` runs only the grid stage's analysis.
