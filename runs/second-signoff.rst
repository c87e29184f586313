Second whole sign-off, on the closed route
==========================================

We ran the whole sign-off, ``signoff run signoff/biobio_sam.toml -j 8 -D build=...``, in both modes
on the layout of the chosen run in runs/routing-closure.rst: the frozen RTL (6291815), the flow of
commits 2665d10 and 2957026 (density 0.55, router margin 0.15 on M4 to M7, hold ECO), the sign-off
configuration of commit fc159a2 with an empty pending list. A clean ``make place`` of commit 2e74f65
gives the same placement as this layout, bit for bit. The run took 255 minutes on 15 cores.

Layout
------

- Die 298.08 x 149.04 um (44,426 um2), 104,648 cells in the routed netlist with fillers and taps, cell
  area 20,331 um2 (48% of the core), 12 SRAMs.
- Global route: 2 gcell edges one track over capacity (one on M4, one on M6). Detailed route and the
  ECO's route: 0 router violations.
- Clock insertion after the ECO, mean over the scan flops: clk_mesh 265.6 ps at SS (257.9 to 277.6)
  and 156.6 ps at FF; clk_agent 181.7 ps at SS (179.6 to 185.0) and 109.7 ps at FF.

Timing
------

Worst slack from sign-off's timing on its own extraction, each mode and corner (ps), against the
specification's uncertainty and derates:

====== ======== =========== ===========
mode   corner   setup       hold
====== ======== =========== ===========
func   SS       +55.2       +20.4
func   TT       +235.0      +14.5
func   FF       +277.7      +8.8
shift  SS       +660.1      +20.4
shift  TT       +778.6      +14.5
shift  FF       +842.6      +8.8
====== ======== =========== ===========

Setup in func binds at clk_mesh; at TT and FF the output ports give the worst figure. Against the
first whole run, func SS setup rose from +49.3 to +55.2 ps and FF hold from +1.0 to +8.8 ps.

Checks
------

Passed: lock, design, size, structure, bench, coverage, crossings, equiv, placement, rtl, lvs,
gatesim, drc (on the 90 of 450 windows that the deck drew), grid, macros, power (76.4 mW), mutants, ir
(VDD 1.09%, VSS 1.02%; an estimate, since the SRAMs' power is only what their Liberty and the
specification's 2.0 mW a macro give), electrical, parasitics, slack, corners, routing and goals
(ingress and egress 100%, request and re-send latency 6 cycles). Not applicable: antenna (the kit has
no antenna rules), frozen, rebuilt, levels and faults.

Not judged, listed in signoff/pending with a 'tool:' reason:

- sdc, constrained, exceptions and clocks ended in an error: sign-off's timing audit, which all four
  read, had not finished after its 180-minute time-out (patience = 3). In a whole run the audit
  searches from each of the 1,357 port bits alone, in two passes; an early run traces the bits of a
  bus together. Each search times the whole extracted layout on one thread: when it was stopped, the
  func audit had searched from 587 port bits of its first pass, and the shift audit from 555.
- Stand-ins: ``signoff run --early`` on the same routed DEF passed sdc (23 of 23), constrained (19 of
  19) and exceptions (3 of 3) in 9.5 minutes. For clocks, the flow's stage report gives each clock's
  insertion delay and spread (above), and the slack check times the propagated trees. Whether the port
  registers are clocked near the mean arrival is judged by no check.
- A separate ``signoff run --only routing`` on the same layout passed routing (6 of 6) in 24 minutes,
  ahead of the whole run, whose routing check waited on memory behind the audits.

Failed on our side and listed in signoff/pending: record, since runs/signoff.csv does not exist. The
run was started without ``--record``, which writes it.

The run's last lines::

    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for biobio_sam: run once with --record, and commit it
    figures: bench_ingress_pct=100 bench_egress_pct=100 bench_cycles=4913
      bench_request_latency_cycles=6 bench_resend_latency_cycles=6 synth_cells=90510 die_area_um2=44426
      core_area_um2=42513 cell_area_um2=15856 wire_length_um=8.7939e+05 power_mw=76.445
    SIGNOFF FAIL biobio_sam (not signed off): 24 passed; failed: clocks, sdc, constrained, exceptions,
      record; not applicable: frozen, antenna, rebuilt, levels, faults

The run was made with the pending list empty. The rows now in signoff/pending cover these five
failures; no run has been made with them. The design is not signed off.

The project's own checks on the same build (``make scan-shift``, ``reset-x``, ``slvt`` with the routed
netlist, flow/check_power.py and ``make check-floorplan``) all passed: 16 chains and 20,860 flops
shifted, no control output unknown after reset, SLVT 8.6% of 104,648 cells, power tracks 15.5% of M6
and 21.7% of M7 over the die, the grid's own IR estimate 0.46% on VDD and 0.41% on VSS, and the
floorplan, keep-out, pin and scan-chain rules.
