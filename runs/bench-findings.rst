Testbench and model findings
============================

Each finding below failed a run of the testbench or a protocol model, was fixed in the RTL, and stays
covered by the run named.

Agent reset race
----------------

``test=resets`` on the first full RTL (commit a3ccb8d): rst_agent_n fell in mid-traffic and about ten
mesh cycles later the port sent an all-zero first send that no flit had asked for, dest 11 (target 0),
tag 0. TARGET[0] later read two credits short. The agent half cleared the FIFO words at its first edge
after the pin fell, while the read half, which takes a clk_mesh-registered copy of the reset, could
still read one word at its next edge against the old synchronized write pointer.

The FIFO words now take no reset (commit 4156e0c). They are always qualified by the pointers, and the
one word the read half may still take is the accepted flit. The bench passed all runs after the fix.

Egress below one flit per cycle
-------------------------------

``test=workload`` gave 99.5% egress (five idle cycles in 1,000 while backlogged targets held credits
and waiting requests) at commit a3ccb8d. A direct send could also overtake a re-send of its target in
flight (``test=random +seed=2``). Commit 31330a4 kept first sends behind re-sends in flight and steered
enqueues off the bank of the next read, which gave 100%.

``test=one_target`` (added in bb79c12) drains one target's waiting list with credits in hand. It gave
400 injections in 500 cycles: the enqueue's bank choice avoided the popped list's second entry but not
the entry after it, which the next back-to-back pick reads in the cycle the enqueue writes. Commit
6291815 avoids that bank too, and the run gives 500 in 500.

Request-buffer bank collision
-----------------------------

The pipeline model (model/pipeline.m) found that with the plan's rule an enqueue can find no free entry
outside the bank being read, since every free entry lay in the bank of the head being dequeued. The
RTL resolves it differently from the model: the enqueue always takes a reserved row and the next pick
stays off the enqueue's bank (doc/spec.rst, section on buffer banks). ``test=credits`` fills the buffer
into that state; whether the collision happened is not visible at the ports.

Latency under load
------------------

Until commit d555abf the bench timed only probes on an idle egress, and it
exempted the R7 window. It now times every request that finds a credit and
every re-send in all runs, from the port events alone, and holds each to
its bound whenever the traffic condition holds over its lifetime (section
Test of the Biobio-SAM specification). Cases the port events cannot decide
are counted by reason and printed. The new cases were run on the RTL before
d555abf (frozen at 6291815) and on the RTL of d555abf, each with the bench
of this change.

.. list-table::
   :header-rows: 1
   :widths: 34 14 28 24

   * - Case
     - Run
     - RTL before d555abf
     - RTL of d555abf
   * - R7 window, retry and grant -1 to 6 cycles after e0
     - latency
     - 10 cycles at offsets 0, 1 and 2
     - 6 to 9, pass
   * - requests right behind configuration packets
     - latency
     - 10 cycles
     - pass
   * - a request behind one to four granted re-sends due five apart
     - latency
     - 10 cycles
     - pass
   * - credited requests behind a dequeue round robin over eight lists
     - bounds
     - up to 50 cycles
     - pass
   * - granted re-send beside a draining list while a read reply waits
     - bounds
     - re-send 9 cycles after its grant (offset sweep of 20)
     - 6 at most, pass
   * - 1,200 flits at full rate, re-sends due exactly five apart (331 on
       the old RTL, 343 on the new)
     - bounds
     - requests up to 40 cycles
     - requests 9, re-sends 6 at most, pass
   * - every request and re-send of the existing runs
     - all
     - fails config, credits, resets, retry and every random seed
     - pass with the due cycle of the credit spent (below)

With the interface's earlier definition of the due cycle, which dated a
re-send by its own grant and paired t's grants with t's retries in retry
order, the latency, bounds, workload, config, credits, one_target, resets,
passthrough and random seed 3 runs passed on the RTL of d555abf. Three runs
failed on the re-send bound:

.. list-table::
   :header-rows: 1
   :widths: 22 14 64

   * - Run
     - Failures
     - Worst and cause seen at the ports
   * - +test=retry
     - 11
     - 38 cycles (target 15, limit 1, retry storm with early grants)
   * - +test=random +seed=1
     - 2
     - 9 cycles (target 53)
   * - +test=random +seed=2
     - 17
     - 34 cycles (targets 16 and 47)

Both causes lay in that definition, while the RTL spends credits as the
credit rules say.

- A grant that arrives before its retry raises C[t] while R[t] is still
  empty, and a first send of the target may take it, as the interface's
  case "Two credits and one retry" allows. The retried request then
  waits for a later credit, and the later retries of that target inherit
  the wait (retry run, target 15 of limit 1, up to 38 cycles).
- A re-send whose retry finds a spare credit is picked long before its
  own grant, so it competes for the pick cycles without being due in the
  condition's count. In the retry run at cycles 2505 to 2510 six re-sends
  were picked in six cycles, three of them before their grants. Re-send
  342 (target 52) became due at 2505 and was picked at 2509, 8 cycles
  before injection. Ids 754 and 896 are the same case.

Due cycle of the credit spent
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The interface now dates a re-send by the credit that it spends (section
Latency and throughput figures), and the bench follows it. For each target
it lists the credits in arrival order, with a TARGET write's limit as
credits at the write's decision, and the commitments in cycle order: a
request that found a credit at its decision, a re-send at its pick four
cycles before it leaves, and a send from W at its pick. The k-th
commitment spends the k-th credit, and the re-send is due at the later of
its retry and that credit. The traffic condition counts due re-sends the
same way.

The ports do not show when a send from W is picked, so the bench bounds the
pick by what the specification fixes:

- at least two cycles after its decision and at least four before it
  leaves;
- never in the cycle of a re-send's pick (one pick per cycle) and never
  while R[t] holds a request;
- after the pick of the send from W that left before it, and not before
  the fourth send from W before it has left, since sends from W leave in
  pick order through three pick stages and a 4-entry queue;
- in the order of W[t].

When the window of a send from W still holds a re-send's pick, or a
request of the target was decided in that pick cycle, the re-send's due
cycle is known only as a range. We then time the re-send from both ends.
It passes when the latency from the earliest due cycle is within the
limit, fails when the latency from the latest is over it, and is counted
as undecided by its reason otherwise. The figure takes the latency from the
earliest end. In the condition's count the range counts as uncertain.

We checked the windows against the RTL once, in a build of the bench that
also printed the scheduler's picks (not part of the bench). In ten runs
(all but resets and passthrough) every one of 11,882 windows held the
RTL's dequeue pick of its target in W[t] order (as an ordered subsequence
where undecided requests of the target also went through W). The mean
width was 2 to 28 cycles per run. Every re-send pick the bench infers
(four cycles before injection, 5,660 of them) was a pick of the RTL.

With this bench every run passes on the RTL of d555abf. The sign-off run of
this change (bench, coverage and mutants only) ends in SIGNOFF PARTIAL with
lock, design, bench, coverage and mutants passing, and its bench gives the
figures below. Our own build of the bench gave the same figures run for
run, and the old column comes from that build with the bench of the
grant-dated definition.

.. list-table::
   :header-rows: 1
   :widths: 20 18 18 22 22

   * - Run
     - Requests, worst (timed)
     - Re-sends, worst (timed)
     - Re-sends outside the condition, undecided
     - Grant-dated bench
   * - +test=workload
     - 6 (1,384)
     - none
     - 0, 0
     - pass
   * - +test=latency
     - 9 (340)
     - 6 (214)
     - 0, 0
     - pass
   * - +test=bounds
     - 9 (1,296)
     - 6 (387)
     - 0, 0
     - pass
   * - +test=one_target
     - 6 (945)
     - none
     - 0, 0
     - pass
   * - +test=config
     - 6 (501)
     - none
     - 0, 0
     - pass
   * - +test=credits
     - 6 (435)
     - 5 (18)
     - 0, 0
     - pass
   * - +test=retry
     - 6 (595)
     - 7 (1,422)
     - 1,018, 383
     - 11 failures, worst 38 (2,077 re-sends timed)
   * - +test=resets
     - 7 (83)
     - 6 (115)
     - 0, 0
     - pass, requests 9 (130 timed)
   * - +test=passthrough
     - none
     - none
     - 0, 0
     - pass
   * - +test=random +seed=1
     - 9 (973)
     - 7 (144)
     - 0, 0
     - 2 failures, worst 9
   * - +test=random +seed=2
     - 9 (244)
     - 7 (512)
     - 5, 0
     - 17 failures, worst 34
   * - +test=random +seed=3
     - 6 (6)
     - 7 (1,514)
     - 36, 7
     - pass, re-sends 6 (1,234 timed)

Every re-send whose due cycle was a range was settled by the timing from
both ends, so none is undecided for its own credit. The undecided re-sends
of the retry run have admission that may wait (313) or another re-send's
range in their condition (70), and the 7 of random seed 3 the latter.
Random seeds 1 and 2 leave 2 and 7 requests undecided for the same reason.

- The retry run times fewer re-sends than before. A re-send that spends a
  spare credit is now due at its retry, and this run's retry storms put
  three due in two cycles far more often than the grants did, so 1,018
  fall outside the condition (613 before).
- The resets run times 83 requests where it timed 130, because more of
  its re-sends are now due within five cycles of one another.

To see the check fail we kept every re-send out of its grant's first cycle
and out of the two cycles after another re-send's pick, in a copy of the
RTL. +test=retry then failed 112 re-sends (worst 49 cycles, for example
id 47 of target 30, retry 891, credit spent 743, injected at 904) and
+test=random +seed=2 failed 164 (worst 17). +test=latency and
+test=bounds still passed, since their re-sends come five cycles apart.

Other findings of this change:

- The bench's old rule that a first send may follow a retry of its target
  by at most 10 cycles contradicts the interface, which leaves a first
  send committed before the retry reached R[t] free to leave later. It
  failed random seed 3 on the new RTL. The check is now exact: a first
  send decided after the retry reached R[t] must not leave before the
  re-send.
- The loaded re-send of +test=retry ran with one retry bank full, outside
  the traffic condition, and was only printed against 16 cycles. It now
  runs with both banks free and is held to 7.
- An early run of the model put re-sends in the condition while an older
  re-send still waited for its pick, and failed four of them at 8 cycles.
  The lifetime now reaches back over everything still waiting ahead.

Mutants
-------

Before this change sign-off caught 26 of 30 drawn mutants over all modules
and 18 of 20 in control logic (CI run on commit e005e8a). Mutants 101 and
104 of that draw were functional and survived. Both are caught now, shown
with that draw's mutated netlist and the new bench on the RTL before
d555abf.

- 101 (``!pending_append[t]`` inverted in ``count_one`` of
  request_buffer, list 40) leaves a stale second entry when a pop meets an
  append on a list of two settled entries. +test=credits now does that on
  every target, with the head picked in the decision cycle of the third
  request. Target 40 sends a flit twice ("first send duplicated").
- 104 (``ready_bank[t] == enqueue_slot[8:7]`` stuck at 1, list 23) stalls
  a draining list after every enqueue. +test=one_target now drains every
  target alone for 20 cycles. Target 23 gave 4 injections in 20 cycles.

On the RTL of d555abf, with the bench that dates a re-send by the credit
that it spends, every run passes and sign-off runs the mutants on the
project itself. It caught 26 of 30 over all modules and 19 of 20 in control
logic, with lines covered 100% (675 of 675) and branches 99.3% (286 of
288). A copy of the project in which the re-send bound of the three
failing runs only printed gave the same figures before. The uncovered branches are the
credit count's saturation at 15 in credit_ctrl and the response age
holding at 31 in egress_arbiter. 101 has the same text in this draw and
is caught by +test=credits. The earlier mutants stand as follows.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Mutant
     - Outcome on the RTL of d555abf
   * - 6, now 7
     - Survives. The clock of the response-queue entry 3 is inverted, so
       the entry takes its data at the falling edge of the cycle in which
       it is written instead of the next rising edge. Data and enable come
       from registers that change only at rising edges, so the value is
       the same, and the entry is not read in its write cycle (a written
       entry is never the head of a non-empty queue, and an empty queue's
       head is qualified by its count). We found no output that differs.
   * - 9, now 9
     - Survives. With bit 1 of ``response_age + 1`` inverted the age runs
       0, 3, 6, 5, 4, 7, 10, 9, 8, 11, 14 and so reaches 12 or more after
       10 cycles at the head instead of 12. The response then passes a
       credited request two cycles earlier. That happens only outside the
       traffic condition, and the order between responses and sends is
       free at the ports, so no check of the bench can see it. A check of
       the 12-cycle rule itself would need the head's waiting time, which
       the bench does not model.
   * - 21 and 27
     - Gone from the draw. Both were terms of ``settled_one`` in the old
       credit count, which d555abf rewrote. Numbers 21 and 27 are now
       request_buffer mutants, both caught.
   * - 5 (new)
     - Survives. ``mesh_reset`` stuck at 1 in the enable of the S4 clock
       gate only clocks S4 in every cycle. Its data registers are qualified
       by the S4 valid register, which is not gated. We found no output
       that differs.
   * - 18 (new)
     - Caught by +test=latency since the change below. The term of
       ``list_one`` in retry_buffer for an empty list with a pending
       append is stuck at 0 in the list of target 41.
   * - 107 (new)
     - Survives. ``link_valid`` stuck at 1 for the next pointer of retry
       slot 207. No output differs while scan_en is 0 (below).

R7 window on every target
~~~~~~~~~~~~~~~~~~~~~~~~~

Mutant 18 drops the term ``stored_zero && pending_append[t] &&
!pop_target[t]`` of ``list_one`` in the retry list of target 41 alone.
A retry whose port cycle is P is in the answer register and appends in
P+1, and the list shows it as a pending append in P+2, while the stored
count is still 0. That cycle is the request's decision cycle d = e0+4 only
for P = e0+2, so the retry arriving two cycles after e0 is the one case in
which this term is the whole of ``list_one``. Without it R[t] reads as
neither empty nor holding one, and a request B, for which the grant makes
C[t] = 2, joins W[t]. There the bank write of its own enqueue keeps the
list from being picked in d+1, so B is picked in d+2 and injected at d+6,
10 cycles after e0. From the credited queue it leaves right behind A's
re-send (picked in d, injected at d+4), 9 cycles after e0.

Both R7 window cases already had the retry at offset 2 and reached that
cycle, but on one target each (62 in +test=latency, 57 in +test=bounds),
so the mutant's list was never used there. +test=latency now ends with
the window at offset 2 on each of the 64 targets. Every TARGET is written
with limit 2, A is sent, B arrives with C[t] = 1, and A's retry and grant
arrive at e0+2. Target 63, which no region of the standard map reaches,
takes the last direct region for its case, and the region is set back
afterwards. For each target the bench checks that the retry and grant
came at e0+2, that the latency model judges B as finding a credit, and
that B leaves within the specification's limit and after A's re-send. B is
also a latency probe, so the run fails if the model does not time it.

We ran the new case against the draw's mutated RTL as sign-off builds it
(+signoff_mutant=18), and once more with the offset taken from a plusarg
in a scratch copy of the bench (not committed).

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Case
     - RTL
     - Mutant 18
   * - offset 2, targets 0 to 63
     - B 9 cycles after e0 on every target, pass
     - target 41: B 10 cycles after e0, fails (own check and latency
       model)
   * - offset 1, targets 0 to 63 (scratch copy)
     - not run
     - B 8 cycles after e0 on every target, pass

The sign-off run --only design,bench,mutants,coverage with the bench and
RTL of commit 639c9da ends in SIGNOFF PARTIAL with all four passing, and
every bench run passes. Mutant 18 is caught by +test=latency and the other mutants keep
their verdicts. The before column takes its mutants from the same run on
commit 8ef3a58 without coverage, and its coverage from the run recorded
above, on the same RTL and bench.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Before (commit 8ef3a58)
     - After (commit 639c9da)
   * - mutants caught, all modules
     - 26 of 30
     - 27 of 30
   * - mutants caught, control logic
     - 19 of 20 (one replaced as proved)
     - 19 of 20 (one replaced as proved)
   * - lines covered
     - 100% (675 of 675)
     - 100% (675 of 675)
   * - branches covered
     - 99.3% (286 of 288)
     - 99.3% (286 of 288)
   * - +test=latency, requests worst (timed)
     - 9 (340)
     - 9 (468)
   * - +test=latency, re-sends worst (timed)
     - 6 (214)
     - 6 (278)
   * - +test=latency, cycles
     - 7,873
     - 10,576

The worst figures over all runs are request_latency_cycles 9 (latency,
bounds, random seeds 1 and 2) and resend_latency_cycles 7 (retry, random
seeds 1 to 3). The other runs print what the table of the previous section
gives.

The new case also runs at gate level. The sign-off run --only gatesim with
the bench of commit 639c9da, on the synthesized and final netlists of the
release build, passes all 24 items (every run from three random starts and
from all ones), and +test=latency gives 9 cycles on every target there too.

Mutant 107
~~~~~~~~~~

The next pointer of slot 207 sits behind the clock gate of slots 192 to
207, whose enable is ``link_valid && link_slot[7:4] == 12`` or the mesh
reset, with scan_en on its test pin. The mutant drops ``link_valid`` from
the pointer's own write enable only. We went through the cases.

- scan_en 0, mesh reset released. The gate opens only in cycles with
  link_valid at 1, and there the mutated enable equals the original one.
  Every register takes the same value.
- Mesh reset asserted. The gate's enable holds the reset, a clk_mesh
  register, so the gate opens at every edge, and the mutant loads
  link_next into the pointer whenever link_slot names slot 207. The
  pointer has no reset in either design. The same edges clear every list count, and a next pointer is read only for
  the pop of a list that keeps an entry after the pop, through the link
  written by the append of the entry behind it, or from the link register
  itself in the cycle after that append. Both come after the reset has
  ended, so a value loaded during reset is overwritten before any read.
- scan_en 1. Every clock gate opens, and the mutant rewrites the pointer
  from a stale link register. An output shows it when slot 207 then sits
  inside an R[t] of two or more. The interface keeps scan_en at 0 in
  functional operation (section Rules the mesh and software keep), the
  RTL's registers form no scan chain, and the shift mode is simulated on
  the netlist by the scan shift run.

No bench run can see 107 within the interface, so it stays a survivor of
the control draw. The sign-off's proof did not decide it within its
minute, so it is not replaced either.

Weaknesses left
~~~~~~~~~~~~~~~

- The R2 sweep of +test=credits and the drain of +test=one_target now run
  over all 64 targets. Target 63, which no direct region of the standard
  map reaches with 16 regions, takes the last direct region for its case,
  and the region is set back afterwards (section Due-order re-sends and one
  traffic condition below).
- The late synchronizer exists only in the bench build. The mutant builds
  and the netlists run with every flit on time, and +test=latency then
  leaves out its S1 backlog cases and says so.
- A re-send's due range drops a credit only by the rule that the due queue
  picks in every cycle in which it holds an entry, so that rule itself is
  checked by the due-order cases and the pairs whose credit is known.

Due-order re-sends and one traffic condition
--------------------------------------------

The specification of commit 1b9317c picks re-sends from a due-order queue
instead of round robin by target, lets a request find a credit only with
R[t] empty and no re-send of its target picked in the cycle before, and
holds both latency bounds under one traffic condition on earliest cycles.
The RTL of commit ec5a594 implements it. We rewrote the latency model of
the bench for it and ran every new case on release 1.0's RTL (commit
eacaac9, exported outside the repository) and on the RTL of ec5a594.

The bench now works as follows.

- S1 takes one flit per cycle, so each flit's S1 cycle is the later of
  e0+1 and the S1 cycle of the flit before it plus one. Its decision is
  three cycles later and its earliest cycle five.
- The condition is judged on every window inside a send's lifetime, with
  the earliest cycles of all flits of the request stream and of every
  re-send. A re-send whose earliest cycle is a range is tried at each
  place in it.
- Every re-send is timed whatever admission and the retry banks do. A due
  range is timed from both ends.
- New checks: the due order of re-sends, the credited queue's limit of two
  inside the condition, the response age and stream order, and no flit
  before its earliest cycle. A send left untimed inside the condition
  fails the run.
- The synchronizer has a simulation model in the bench build. Runs with
  +sync_late=N (latency and the three random seeds) let about N percent of
  the pointer changes resolve a cycle late. The bench first sends one
  error response at a late edge and measures it, so a build without the
  model (a netlist, or the mutant builds, which sign-off makes from the
  RTL as synthesis reads it) runs with every flit on time and says so.

Commit 1c38190 of the specification added two parts to the request
condition, which the bench follows: S1 takes the request at most three
cycles after e0+1, and admission needs fewer than eight responses. It also
dates a TARGET write's credits to the cycle before the write's decision,
and +test=latency now decides a request of the target right after such a
write. The figures below are from the bench with these changes.

The synthesized netlist of the RTL with the model's define in sync_cell is
byte for byte the same as that of commit ec5a594 (both synthesized with
the flow's script, 13,732,762 bytes).

New cases
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 34 12 27 27

   * - Case
     - Run
     - Release 1.0 (eacaac9)
     - Due-order RTL (ec5a594)
   * - retry of target 0 with its credit in p, grants for 10, 1, 2 in
       p+1 to p+3, every re-send a probe
     - latency
     - order 0, 1, 2, 10; target 10 shown 8 cycles after its grant, fails
       the bound and the due order
     - order 0, 10, 1, 2; 6 cycles, pass
   * - the same with grants for 3 to 9 following one a cycle (outside the
       condition)
     - latency
     - target 10 last, 15 cycles after its grant, fails the due order
     - 6 cycles, pass
   * - three grants in consecutive cycles on an idle ingress, request
       moved over 13 offsets (probes)
     - latency
     - timed, pass
     - timed, pass
   * - R7 window behind a flit that showed in the same cycle (decision at
       e0+5), offsets 2 and 3
     - latency
     - credited and held, shown 9 and 10 cycles after e0; under the new
       rules the request joins W[t], so only its order is checked, pass
     - joins W[t], shown 11 cycles after e0 and after the re-send, pass
   * - the same at offsets -1, 0, 1 and 4 (probes)
     - latency
     - 7, 8, 8 and 7 cycles, pass
     - 7, 8, 8 and 7 cycles, pass
   * - credited request behind a flit that showed in the same cycle, with
       re-sends due two or three cycles apart (condition's edge)
     - latency
     - 9 and 8 cycles, pass
     - 9 and 8 cycles, pass
   * - configuration read behind an older credited request while 8 to 14
       re-sends fill the egress
     - latency
     - request first up to 12 re-sends; the read passes after 12 cycles
       at the head at 13 and 14, pass
     - the same, pass; mutant 9 lets the read pass after 11 cycles and
       fails
   * - R2 sweep and one-target drain on target 63
     - credits, one_target
     - pass
     - pass
   * - due queue walk, 40 bursts of a retry and a grant due in each of
       eight cycles
     - retry
     - 280 pairs out of due order
     - pass; catches mutants 29, 99 and 102
   * - 1,200 flits from a source that never pauses, one re-send's
       earliest cycle in each cycle that the stream leaves free
     - bounds
     - pass
     - pass
   * - retry reaching R[t] zero to two cycles after a re-send pick of
       t, C[t] covering it, one short, or one short with a grant, on
       targets 0, 33 and 63 (probes)
     - retry
     - 36 combinations pass (the case alone, as below)
     - 36 combinations pass, 5 to 7 cycles

On release 1.0 the due order, the re-send bound and the stream order are
what fail (all errors printed with +shown_errors=1000):

- latency: the two due-order cases, two more pairs out of due order and
  one re-send 8 cycles after it was due;
- retry: 386 pairs out of due order (280 of them in the due queue walk
  below) and 9 re-sends 8 cycles after they were due;
- random seed 1: 2 pairs out of due order;
- random seed 2: 11 re-sends 8 to 19 cycles after the early end of their
  due range;
- random seed 3: 22 pairs out of due order, 58 re-sends 8 to 23 cycles
  after they were due, and 8 responses that left ahead of an older
  credited request held behind a re-send of its target, 0 to 7 cycles
  after reaching the head of the response queue.

The cases of the late synchronizer pass on release 1.0. There the R7
window at offsets 2 and 3 found a credit under the old rule and was held
behind the re-send to 9 and 10 cycles after e0. By the new rule that
request joins W[t], whose sends have no bound, and the ports do not show
where a request waited, so the new bench cannot fail it.

Runs on the due-order RTL
~~~~~~~~~~~~~~~~~~~~~~~~~

These are the figures of the sign-off's build (make bench, in Verilator).
Requests count those that found a credit, re-sends those shown. Timed
re-sends include those timed from both ends of a due range (in
parentheses). "Outside" means the traffic condition was broken over the
lifetime. The simulator orders some same-time events differently, so its
figures differ a little, most in the random seeds, and all its runs pass
too.

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 8 14 12 8 8 6 6

   * - Run
     - Requests
     - Timed
     - Outside
     - Untimed
     - Re-sends timed
     - Outside
     - Untimed
     - Worst request
     - Worst re-send
   * - +test=workload
     - 1,384
     - 1,384
     - 0
     - 0
     - 0 (0)
     - 0
     - 0
     - 6
     - none
   * - +test=latency +sync_late=20
     - 708
     - 701
     - 7
     - 0
     - 475 (0)
     - 8
     - 0
     - 9
     - 6
   * - +test=bounds
     - 1,311
     - 1,311
     - 0
     - 0
     - 388 (0)
     - 0
     - 0
     - 7
     - 6
   * - +test=one_target
     - 960
     - 960
     - 0
     - 0
     - 0 (0)
     - 0
     - 0
     - 6
     - none
   * - +test=config
     - 501
     - 501
     - 0
     - 0
     - 0 (0)
     - 0
     - 0
     - 6
     - none
   * - +test=credits
     - 436
     - 436
     - 0
     - 48 admission
     - 18 (0)
     - 0
     - 0
     - 6
     - 5
   * - +test=retry
     - 1,599
     - 1,411
     - 172
     - 156 admission or bank
     - 2,699 (25)
     - 922
     - 2 ranged
     - 8
     - 7
   * - +test=resets
     - 329
     - 194
     - 135
     - 0 (225 sends at a reset)
     - 104 (0)
     - 0
     - 0
     - 8
     - 6
   * - +test=passthrough
     - 0
     - 0
     - 0
     - 0
     - 0 (0)
     - 0
     - 0
     - none
     - none
   * - +test=random +seed=1 +sync_late=25
     - 870
     - 838
     - 32
     - 0
     - 148 (0)
     - 2
     - 0
     - 8
     - 6
   * - +test=random +seed=2 +sync_late=25
     - 480
     - 428
     - 52
     - 155 admission
     - 555 (2)
     - 8
     - 1 ranged
     - 8
     - 6
   * - +test=random +seed=3 +sync_late=25
     - 529
     - 275
     - 253
     - 1 ranged
     - 1,414 (228)
     - 57
     - 5 ranged
     - 9
     - 6

Requests go untimed when their admission may have waited (48 in credits,
140 in retry, 155 in random seed 2) or their retry bank may have been
full (16 in retry), and sends go untimed when their condition depends on
where a ranged earliest cycle falls (at most 6 in a run). No run left a
send untimed inside the condition, which would fail it. With the bench of
release 1.0 (on the same RTL) the resets run timed 83 requests, random
seed 3 timed 3, and the retry run left 313 re-sends untimed as "admission
may wait". They now time 194 and 275 requests and all but 2 of the retry
run's re-sends. The worst figures are request_latency_cycles 9 (latency,
random seed 3) and resend_latency_cycles 7 (retry).

Both ends of a due range
~~~~~~~~~~~~~~~~~~~~~~~~

Timing a ranged due cycle from both ends failed random seed 3 in the
sign-off's build on the due-order RTL: a re-send of target 4 with its
retry in 2837 and a grant in 2840 was shown in 2845, 8 cycles after the
early end and 5 after the late end. The early end pairs it with an older
credit, which a send from W of the same target may have taken. With that
credit the re-send could have gone in 2839, and the due queue picks a
re-send in every cycle in which it holds one, but no re-send was picked
in 2839 or 2840. The bench now drops such a credit from the range, which
leaves 2840, and the case passes. Release 1.0 still fails the ranges of
seeds 2 and 3 after this, because its round robin left re-sends waiting.

Retry right after a re-send pick
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

R[t] and C[t] are registered counts with pending flags, so the due
queue's append tests must count them net of a re-send of t picked in the
cycle before. The pipeline model keeps both as plain counts and does not
cover this. +test=retry now ends with a directed case on targets 0, 33
and 63:

- A's retry reaches R[t] with its credit in cycle a, behind a grant of
  target 51 in the due queue, so A is picked from the head in a+1.
- B's retry reaches R[t] in a+1, a+2 or a+3, that is zero to two cycles
  after A's pick.
- After A's pick C[t] covers B (limit 4), or is one short (limit 3) and B
  waits for a grant eight cycles later, or is one short with a grant of t
  whose port cycle is the one before B reaches R[t] or that cycle itself.

The re-sends of targets 50 and 51, A and B are probes in all 36
combinations. The case requires the four to show once, in due order, in
the cycle that the due queue gives each, and a B that waits for its grant
to show five cycles after it. On the due-order RTL every combination
passes, in Verilator and in the simulator. B shows 5 to 7 cycles after it was due and A 7 cycles after its
retry, which is the specification's limit. Release 1.0, which picks
re-sends round robin by target without a due queue, passes the case too
when it is run alone as below.

We made the case fail on two scratch copies of the RTL outside the
repository. On both the full +test=retry already fails in its retry
storm, so the case was also run alone, on a scratch copy of the bench in
which +test=retry goes straight to it after the standard map.

- credit_ctrl with ``covered`` taken from ``stored + pending_credit``,
  without the previous cycle's spend. The first failure is target 0 at
  delay 0 with the grant's port cycle in the cycle B reaches R[t]. With a
  = 1256, A is picked from the head in 1257 while B reaches R[0] with C[0]
  one short, and the grant is registered in 1258. There the count net of
  A's spend is 0, so the grant must append target 0 and B must show in
  1262. The copy still counts A's credit, takes B as covered and appends
  nothing, so B is left in R[0] without a due-queue entry (``did not
  reach state 1 within 30 cycles``, ``id 22 has waited 200 cycles for its
  re-send with 4 credits``, then the drain timeout and the watchdog). An
  earlier draft of the case, without that grant timing, failed the same
  copy where C[t] was one short and B reached R[t] in the cycle after A's
  pick: B was appended and re-sent without a credit, 8 cycles before its
  grant (``credit overrun: target 0 has 4 sends without credit, limit
  3``, and ``re-send 3 is id 26 of target 0 in cycle 1357, expected ...
  in cycle 1365``), and the same on targets 33 and 63. Its failures at
  delay 2 follow from the first, which left C[t] saturated at 15 (TARGET
  then reads a count of 15 and busy).
- retry_buffer with ``list_count`` taken from ``count_value +
  pending_append``, without the previous cycle's pop, run with the
  earlier draft. With a = 1256, A is picked in 1257 and B reaches R[0] in
  1258 with C[0] covering it. The copy still counts A in R[0], takes B as
  not covered and appends nothing, so B, due to show in 1262, was never
  re-sent (``did not reach state 1 within 30 cycles``, ``id 22 has waited
  200 cycles for its re-send with 5 credits``, then the drain timeout and
  the watchdog).

Checks seen to fail
~~~~~~~~~~~~~~~~~~~

The due-order checks and the response order failed on release 1.0, and
the response age on mutant 9. The others were made to fail once on scratch
copies of the bench (not committed), each in +test=latency +sync_late=20
on the due-order RTL:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Scratch change
     - Failure
   * - derived queue limit 1 instead of 2
     - credited queue holds 2 requests at the decision of id 421 inside
       the traffic condition
   * - credited queue of 1 entry instead of 4
     - id 421 found the credited queue full at its decision inside the
       traffic condition
   * - requests to target 61 judged undecided
     - id 36 left untimed inside the traffic condition
   * - e0 taken one cycle late for one accept edge in 97
     - id 49 shown in cycle 1949, before its earliest cycle 1950
   * - the model check expecting a shift of two cycles more
     - synchronizer model check: error response shown 9 cycles after its
       accept edge

Mutants and coverage
~~~~~~~~~~~~~~~~~~~~

The draw on the due-order RTL differs from that of release 1.0 where
credit_ctrl changed. The first sign-off run with this bench (commit
916ce45) caught 27 of 30 over all modules and 17 of 20 in control logic
(mutant 90 set aside by rule and redrawn). Five of the six survivors were
in the due queue's row clock gates and in the old places:

- 29 (all): the clock gate of row 105 of lane 1 stuck open;
- 99 (control): the same row of lane 1, row 107, loaded on every write to
  its lane;
- 102 (control): the clock gate of row 51 of lane 0 stuck open;
- 5, 8 and 108, below.

A gate stuck open makes its row load the lane's write data in every cycle,
so an entry stored there is overwritten before its pick whenever the queue
holds a backlog behind it. The tail moves only on appends, which happen
only with a backlog, so the existing runs never brought the tail to
entries 102, 211 or 215 with entries waiting. The due queue walk of
+test=retry does, with a different target in each write of a lane. On
scratch copies of the RTL with each of the three changes the retry run
then fails (a re-send on a retry slot that holds no retried request, then
the watchdog), and it passes on the due-order RTL.

The sign-off run --only lock,design,bench,mutants,coverage (make bench)
with the bench and RTL of commit 186814e ends in SIGNOFF PARTIAL with all
five passing and every bench run passing. So does the same run with the
retry-after-pick case (commit 387c09e), whose twelve runs take 32.6 s of
the 40 s allowed. Its survivors are again 5, 8 and 108, with 90 set aside,
and the draw holds no mutant in ``covered``, ``list_count`` or the append
tests, so these figures do not show the new case.

.. list-table::
   :header-rows: 1
   :widths: 31 23 23 23

   * - Figure
     - Bench of commit 916ce45
     - Bench of commit 186814e
     - Bench of commit 387c09e
   * - mutants caught, all modules
     - 27 of 30
     - 28 of 30
     - 28 of 30
   * - mutants caught, control logic
     - 17 of 20 (one set aside and redrawn)
     - 19 of 20 (one set aside and redrawn)
     - 19 of 20 (one set aside and redrawn)
   * - lines covered
     - 100% (679 of 679)
     - 100% (679 of 679)
     - 100% (679 of 679)
   * - branches covered
     - 98.99% (294 of 297)
     - 98.99% (294 of 297)
     - 98.99% (294 of 297)
   * - +test=retry, cycles
     - 9,759
     - 14,393
     - 17,972

The uncovered
branches are the credit count's saturation at 15 in credit_ctrl, the
response age holding at 31 in egress_arbiter, and the retry list count's
saturation at 16 in retry_buffer, which would need 16 retried requests of
one target.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Mutant
     - Outcome on the due-order RTL
   * - 5
     - Survives. ``mesh_reset`` stuck at 1 in the enable of the S4 clock
       gate only clocks S4 in every cycle. Its data registers are qualified
       by the S4 valid register, which is not gated. biobio_sam did not
       change, and we found no output that differs.
   * - 8 (7 before)
     - Survives. The clock of response-queue entry 3 in config_regs is
       inverted, so the entry takes its data at the falling edge of its
       write cycle instead of the next rising edge. Data and enable come
       from registers that change only at rising edges, and a written entry
       is never read in its write cycle. config_regs did not change, and no
       output differs.
   * - 9
     - Caught by +test=latency. The response-age case lets the read pass
       the older credited request after 11 cycles at the head, and the
       latency model fails it.
   * - 108 (107 before)
     - Survives. ``link_valid`` stuck at 1 in the write enable of the next
       pointer of retry slot 207. The next pointers of retry_buffer did not
       change, and the argument of section Mutant 107 holds: the group's
       clock gate opens only with link_valid while scan_en is 0 and the
       mesh reset is released, a value loaded during the mesh reset is
       overwritten before any read, and with scan_en at 1 the interface is
       outside functional operation.
