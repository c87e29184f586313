Sign-off checks on the re-closed layout
=======================================

The layout of commit 03971f3 (RTL d555abf at the frozen outline, runs/latency-under-load.rst) has not
had a whole sign-off run. A whole run takes about four hours, most of it the timing audit up to its
time-out, so its checks were run by group instead, each with its own output folder, on the same build
(``make route gds`` of commit 03971f3):

- ``signoff run signoff/biobio_sam.toml -j 10 -D build=... --only lock,design,bench,coverage,mutants,
  gatesim,size,equiv,rtl,structure,crossings,placement,macros,grid,routing,antenna,power,ir,drc,lvs,
  corners,parasitics,slack,electrical,goals``, from a checkout of commit 03971f3, in 75 minutes on
  15 cores shared with the runs below. It ended SIGNOFF PARTIAL with 23 passed.
- ``signoff run signoff/biobio_sam.toml -j 2 --early build/flow/final.def`` on the routed DEF, as the
  stand-in for sdc, constrained and exceptions (24 minutes).
- The project's own checks, each as ``make signoff`` runs it.
- lock, design, bench, coverage and mutants were also run from the project's folder at commit d6ede38
  (``--only lock,design,bench,coverage,mutants``), with the same bench figures.

A first set of these runs was made on the layout of commit 2cee90f, before we saw that its die was one
grid step larger than the frozen outline. That layout is set aside, and no figure here comes from it.

Results
-------

============ ====== =====================================================================================
Check        Result Items and figures
============ ====== =====================================================================================
lock         PASS   2 of 2 in the run of the bench group from the project's own folder; N/A in this
                    run, made from a second checkout of the same commit outside the project's folder
design       PASS   14 of 14
bench        PASS   16 of 16, every run passing; request and re-send latency 6 and 6 in test=workload,
                    worst over the runs 9 and 7
coverage     PASS   100% of lines (675 of 675), 99.3% of branches (286 of 288)
mutants      PASS   26 of 30, 19 of 20 in control logic
gatesim      PASS   24 of 24 (every run on the synthesized and the routed netlist)
size         PASS   2 of 2
structure    PASS   6 of 6
placement    PASS   4 of 4
crossings    PASS   9 of 9
equiv        PASS   6 of 6 (scan_en = 0)
rtl          PASS   6 of 6
grid         PASS   7 of 7
lvs          PASS   7 of 7
power        PASS   4 of 4, 76.2 mW at SS with the workload run's activity
drc          PASS   3 of 3, on the windows that the deck drew
macros       PASS   7 of 7
ir           PASS   VDD 6.90 mV (1.10%), VSS 6.43 mV (1.02%), an estimate
electrical   PASS   13 of 13
parasitics   PASS   3 of 3
slack        PASS   42 of 42
corners      PASS   11 of 11
routing      PASS   6 of 6
goals        PASS   5 of 5, die area 44,425.8 um2 against the locked 44,426
antenna      N/A    the kit has no antenna rules
sdc (early)  PASS   23 of 23, on the routed DEF
constrained  PASS   19 of 19, on the routed DEF (early)
exceptions   PASS   3 of 3, on the routed DEF (early)
============ ====== =====================================================================================

Not run on this layout: the timing audit of a whole run (sdc, constrained, exceptions and clocks) and
record. The audit could not end within its time-out in the last whole run (signoff/pending), and
``make check-clocks`` stands in for clocks (runs/latency-under-load.rst).

The project's own checks on the same build all passed: scan shift through the 16 chains (22,466
flops), the four-state reset run, the SLVT share (6.2% of 105,893 cells), the floorplan and scan check
(7 of 7, the frozen outline included), the power-track shares and the grid stage's IR report (M6 15.5%
and M7 21.7% over the die, VDD 0.46% and VSS 0.41% with the SRAMs alone), the clock-arrival check (6
of 6 sessions) and the read-back of the views (worst -0.63 ps against 5 ps).

Timing
------

Worst slack from the slack check's own extraction and timing, each mode and corner (ps), read from the
timing dumps of the run:

====== ======== =========== =========== ===========================================
mode   corner   setup       hold        worst setup endpoint
====== ======== =========== =========== ===========================================
func   SS       +50.0       +15.0       request buffer list, second entry
func   TT       +184.7      +10.0       fill pass-through stage A
func   FF       +240.1      +5.6        fill pass-through stage A
shift  SS       +689.4      +15.0       S1 flit register
shift  TT       +797.4      +10.0       S1 flit register
shift  FF       +854.7      +5.6        S1 flit register
====== ======== =========== =========== ===========================================

The worst hold at every corner is the scan input of a clk_agent write-pointer flop. The output ports
give +105.7 ps of setup at SS (fill_out_data) and +51.1 ps of hold at FF (scan_out). Against the second
whole sign-off on the previous layout, func SS setup fell from +55.2 to +50.0 ps, with 3,500 more cells
in the credit control, and FF hold from +8.8 to +5.6 ps.

IR drop is about what it was (1.09% and 1.02% before), within the block's 1.5% share of the
specification's 3% (specification, section IR drop and feed-point pitch). The figures rest on the
SRAMs' Liberty and the specification's 2.0 mW a macro, so they are estimates.
