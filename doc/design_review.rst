========================
Biobio-SAM design review
========================

The plan of Biobio-SAM was reviewed before design work, from the
requirements and the plan alone. The review worked concrete cases through
the plan step by step, recomputed its budgets and kept only faults that it
could show with a failing case. The plan was then changed as each row
states, and no requirement was eased. The specification and the interface
document describe the design after these changes.

Severity is high where a case loses, duplicates or corrupts a request,
deadlocks the port or makes a whole class of checks meaningless, medium
where it breaks a limit or needs a rule that the plan lacked, and low where
only latency or the reach of a check is affected.

Bench runs are named by their plusargs (+test=NAME), and +test=random runs
with seeds 1 to 3. The protocol models are model/message and
model/pipeline. The layout checks are the floorplan check script, the
early sign-off run (signoff run --early) in CI and the whole sign-off.

Two later sections keep the faults found after the RTL freeze in the
latency under load, and the review of the changed scheduling. The last two
keep what the protocol models and the testbench found after the review,
and how the design answers it. Section Re-send order and one traffic
condition gives the second change after the freeze, and the last section
the cases still open from the review of that change.


Review findings
===============

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Target 9 has a limit of 1 and sends A. A's retry and a credit for 9
       arrive in one cycle, the credit goes to C because R[9] looks empty,
       and A then waits for a grant the mesh has already given. W[9] fills
       the buffer and ingress stops for every target.
     - high
     - One credit pool per target. Any credit for t serves the oldest
       retried request first, then W[t], then a direct send.
     - model/message (credit and retry in either order and in one step,
       limit 2), +test=retry (retry and grant in either order and in one
       cycle, two credits racing one retry)
   * - R2
     - W[9] holds only A when a credit pops A in the cycle that B for 9 is
       appended. The pop reads a stale next pointer, so B is never sent and
       its slot leaks. The same on R[t] leaks a retry slot.
     - high
     - Stated bypass, so that the appended slot becomes the head, and
       emptiness from a per-list count.
     - model/pipeline, +test=credits (one-entry W[t] and R[t])
   * - R3
     - A register bank behind a clock gate enabled only by its write sees no
       edge at power-up and keeps X, or all ones in gate simulation. A mesh
       reset alone leaves the region map programmed.
     - high
     - The gate's enable is the bank's enable ORed with the domain's
       synchronized reset.
     - four-state reset simulation, gate simulation in the whole sign-off,
       +test=resets (configuration read back after a mesh reset)
   * - R4
     - rst_mesh_n falls at 10.3 ns while the agent streams. The registered
       ready still reads 1 at the 11.25 ns agent edge, and the flit accepted
       there is discarded by the FIFO's reset. A fill on the bus, which has
       no ready, is dropped the same way.
     - high
     - The FIFO belongs to the agent reset. A mesh reset stops reading
       from the second clk_mesh edge after the pin falls and lets the FIFO
       fill. Ready is ANDed with the agent synchronizer's
       output. fill_pipe takes no reset, and neither do the FIFO words
       (row T1).
     - +test=resets (each reset alone in mid-traffic, an access in the
       first cycle after each), +test=passthrough
   * - R5
     - A slice-count write from 48 to 40 commits between the two modulo
       stages. A residue of 383 after the first half becomes 103 after the
       second and indexes past the slice table. Region fields read at e2
       and e3 split the same way.
     - medium
     - At first a configuration packet waited in S1 until S2 to the
       decision stage were empty. Since row L4 it moves down the pipeline,
       and each request carries the slice count that it saw in S2 through
       both modulo stages.
     - +test=config (regions and slice count reprogrammed under traffic)
   * - R6
     - Retry bank 0 is full and bank 1 is read by a re-send two cycles
       later. A dequeue popped now has nowhere to write while a later direct
       send is committed, and with all 256 slots used a send is committed
       without a tag.
     - medium
     - At first the retry slot was allocated at commitment. Since row L3 a
       send takes its slot in the cycle before injection, in the bank that
       no re-send reads, and waits in its queue while that bank is full.
     - +test=retry (retry buffer full, one bank full)
   * - R7
     - Target 9 has a limit of 4. A is retried, then B arrives with C = 3 and
       an idle egress but waits in W behind R for hundreds of cycles, far
       past the 9-cycle limit.
     - medium
     - One pool per target, so a retried request goes out with the next
       credit of its target. A request that finds a credit is never held
       behind W. Within the window where R[t] holds the retried request
       with its credit, rows L2 and V2 keep the request within the limit.
     - +test=latency (with a retried target, every offset of the window)
   * - R8
     - With scan_en free at 1.0 GHz, all 17,600 scan flops and every clock
       gate are registers on a port path, held to 5% of the period around
       the mean clock arrival.
     - high
     - scan_en is 0 by case analysis in func and free in shift, timed on
       both 10 ns clocks with 5.0 ns of the period outside the block, with
       its own buffer tree.
     - signoff run --early (constrained in both modes), whole sign-off
       (slack in func and shift)
   * - R9
     - A 16 um channel less the 2 um row halo on each side leaves 12 um
       rows. Rows under 14 um beside a macro get no taps, so the channel
       cells fail the tap rule.
     - high
     - 20 um channels, which leave 16 um rows.
     - signoff run --early (tap rule), floorplan check script
   * - R10
     - Eight 2.0 mW SRAMs in one 99 x 43 um corner draw 25 mA at 0.63 V,
       and with feed points 50 um apart the drop reaches about 18 mV
       against 18.9 mV before vias.
     - medium
     - Three groups of four SRAMs, a feed-point pitch of at most 25 um as an
       integration requirement, and the grid analysed on the floorplan
       before RTL freeze.
     - whole sign-off (IR drop from the stated feed points), the project's
       IR report per rail
   * - R11
     - The first figures needed 32,956 um2 of core against a 32,768 um2
       die, the flop count was 800 short, and a 128 um edge is neither a
       whole number of 0.27 um rows nor on the M4 pitch, so SRAM pins sat
       off track.
     - medium
     - A 2:1 die on a 2.16 um grid with a one-step core margin, sized from
       the synthesized area at 45%. The trial placement's die is
       298.08 x 149.04 um (specification, section Outline).
     - floorplan check script, whole sign-off (placement figures)


Cases found in the plan
=======================

A second reading of the plan found six more cases. Each is settled either
by a change to the design or by an integration rule in the specification.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Outcome
     - Covered by
   * - S1
     - A reset asserted asynchronously in mid-cycle gates the FIFO read
       enable, which stays live on clk_mesh. The read pointer can capture a
       partial update and skip or repeat an entry.
     - high
     - Fixed. Every clk_mesh register, the FIFO read enable included,
       takes a clk_mesh-registered copy of the synchronized resets, so
       their assertion is synchronous to clk_mesh.
     - By design. RTL simulation cannot show it, and the whole sign-off's
       crossings check covers the reset paths.
   * - S2
     - After a mesh-only reset, responses and credits for sends made before
       the reset still arrive from the running mesh. They land on the new
       requests' slots and credit counts and accept or retry the wrong
       send.
     - high
     - Integration rule. rst_mesh_n is released only after the mesh has
       completed or discarded this port's work. There is no handshake port.
     - +test=resets, with a mesh model that discards the port's work
   * - S3
     - A request that matched no region had no outcome. After a mesh reset
       no region is enabled, so the requests drained from the FIFO could
       hang the port.
     - high
     - Fixed. Such a request gets an error response that needs no credit,
       and the reset configuration matches no region.
     - +test=config, +test=resets
   * - S4
     - The grant for a retried request A arrives before A's retry and is
       spent on a first send B. A target that reserved its entry for A
       retries B and waits for A, which waits for a credit that never
       comes.
     - high
     - Integration rule. Grants are ordinary credits and targets do not
       reserve entries. This stays an open risk for a mesh that reserves.
     - The testbench's mesh model grants ordinary credits (+test=retry). A
       reserving mesh is not covered.
   * - S5
     - A TARGET write of a node or limit under traffic sends requests
       already queued for the target to the new node, and a new limit with
       credits outstanding breaks the credit count.
     - medium
     - Fixed. A TARGET write is refused while the target is busy, and
       STATUS records the refusal.
     - +test=config
   * - S6
     - Under load a committed send writes the bank of a granted re-send in
       every cycle, so the scheduler never picks the re-send and it starves.
     - medium
     - Fixed at first by closing the bank to new sends while a re-send was
       held. Since row L3, a send takes its slot in the bank that no
       re-send reads, so no re-send is held back and the guard is gone.
     - +test=retry (a granted re-send under full send load)


Latency under load
==================

After the RTL freeze a reading of credit_ctrl, egress_arbiter and the
testbench showed both latency limits missed in ordinary traffic, while the
bench measured them only on an idle egress and skipped the offsets of row
R7 that failed. These rows are the reason for the RTL change after the
freeze. The scheduling was changed as section Sends and the egress of the
specification describes: requests that find a credit wait in a credited
queue ahead of every send from W, re-sends are never held back, a send
takes its retry slot in the bank that no re-send reads, configuration
packets move down the pipeline, and each bound holds under a stated
traffic condition.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - Target 7 has U waiting with C[7] = 0. Its credit enters the count at
       P and U is picked in P+1. Request B for target 9 (C[9] = 3, W[9] and
       R[9] empty) is decided in P+1, finds the egress closed by the pick,
       joins W[9], is picked in P+3 and injected at P+7, 10 cycles after
       e0. With n granted re-sends ahead it takes n+8, and behind the
       dequeue round robin up to about 70 more.
     - medium
     - A request that finds a credit goes to the credited queue whatever
       is picked, and the egress takes that queue ahead of every send from
       W.
     - +test=latency, +test=workload, +test=random (every credited request
       timed)
   * - L2
     - Row R7's window. B finds C[t] = 1 with both lists empty. An older
       request A's retry and grant arrive 0 to 2 cycles after B's e0. A is
       picked first and B goes through W[t]: 10 cycles at each offset.
     - medium
     - A request finds a credit while R[t] holds one request if C[t] is at
       least 2. It waits in the credited queue until that re-send has
       left, at d+5 at the latest.
     - +test=latency (every offset of the window, and offset 2, where A
       enters R[t] in B's decision cycle, on every target)
   * - L3
     - A dequeue picked in G takes a slot in retry bank X, a read reply
       reaches its reservation age in G+1, so no pick is made, and in G+2
       the bank write holds A's re-send. A is injected 8 cycles after its
       grant. Round robin among granted re-sends adds a cycle for each one
       ahead.
     - medium
     - A send takes its retry slot in the cycle before injection, in the
       bank that no re-send reads then, so re-sends are never held back. A
       response's age no longer blocks picks. Re-sends may spend a grant in
       the cycle after the port registers it.
     - +test=retry (the case as given), +test=random
   * - L4
     - A request right behind a configuration packet takes 10 cycles on an
       idle egress, because the packet waits in S1 until S2 to the decision
       stage are empty.
     - medium
     - A configuration packet moves down the pipeline like a request, and
       each write takes effect in the stage that reads the register.
     - +test=latency and +test=config (requests behind writes and reads)
   * - L5
     - No scheduler meets both bounds when granted re-sends and credited
       requests together ask for more than one flit per mesh cycle. An
       idle egress is not a condition under which a bound holds, and
       neither is an exemption of row R7's window.
     - medium
     - The specification states the traffic condition of each bound and
       derives it (section Latency bounds), and the bench asserts both
       bounds on every timed request and re-send within it, with mesh
       returns at the condition's edge.
     - +test=latency, +test=retry, +test=random


Review of the changed scheduling
================================

The changed plan was reviewed from the requirements, the specification
and the interface document alone, with cycle-level cases and a random
search over the stated rules.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - V1
     - A HASH_MASK write behind a request held S1 for three cycles in the
       text of the FIFO-depth section and of the collision table, while
       the configuration sections said a packet never waits. With one
       re-send in the window two requests behind the write took 10 cycles.
     - high
     - Both texts now say that a packet never waits, as the RTL does.
     - +test=latency (requests behind writes)
   * - V2
     - A credited request held behind its own target's re-send blocked
       every request behind it in the queue, so three requests of other
       targets took exactly 9 cycles in steady state, with no margin.
     - low
     - The oldest entry that is free to go leaves, so a held entry delays
       only later entries of its own target. The derivation now counts
       the hold.
     - +test=latency, +test=random
   * - V3
     - The count of ceil(0.8 n) flits in n cycles is false when a
       synchronizer resolves late: five flits can show in five consecutive
       cycles. With the head-of-line hold one request took 10 cycles.
     - medium
     - The derivation uses floor(0.8 n) + 1, which still gives a wait of
       at most 2 for a request that is not held, and held requests no
       longer block others.
     - specification, section Latency bounds (not visible in simulation,
       which has no metastability)
   * - V4
     - With credited requests and re-sends filling the egress, a send
       picked from W waits without bound, so the stated eight cycles after
       a retry for a first send committed before it was false.
     - medium
     - The documents now say that sends from W have no bound under a full
       egress and give six cycles for a credited first send.
     - specification and interface document, section Order
   * - V5
     - The due cycle of a re-send depended on which credit a send spent,
       which the ports do not show, so a bench could report a miss that
       the design does not have.
     - medium
     - A re-send is due at the later of its retry and its grant, where the
       mesh's grants for t belong to t's retries in retry order.
     - +test=retry, +test=random
   * - V6
     - With C[t] = 2 and R[t] = {A}, a re-send of A and request X1 spend in
       one cycle. The text kept one pending spend flag, so a request in the
       next cycle saw one credit too many.
     - medium
     - The pending spend is a count of 0 to 2, as the RTL has it.
     - +test=credits, +test=random
   * - V7
     - The pipeline table still sent a region miss to the response queue
       at S3, ahead of an older credited request, against the stream order
       of responses.
     - low
     - Every response enters the queue at the decision.
     - +test=config


Protocol model findings
=======================

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - model/pipeline, limit 1, four requests for target 0, entries in two
       banks. A dequeue reads bank 0 while request D is at the decision,
       and the only free entry is in bank 0. The enqueue had to avoid the
       bank being read, so D could be neither stored, stalled nor dropped.
       At full size the same happens whenever every free entry lies in the
       bank of the head being dequeued.
     - high
     - The model's fix holds back such a dequeue. The RTL reverses the
       plan's bank rule instead. An enqueue writes three edges after its
       decision, and the pick of the next cycle stays off that bank, so the
       enqueue never waits and the buffer fills to exactly 512. Each bank
       keeps a reserved row, and the enqueue prefers a bank that holds no
       head of a credited list.
     - model/pipeline (its own rule at the plan's timing), +test=credits
       (buffer filled to exactly 512 entries), +test=random. The RTL's rule
       and timing are not model-checked.
   * - M2
     - An invariant that R[t] holds requests only while C[t] = 0 fails in
       three cycles. A's retry and grant arrive in one cycle, so R[0] holds
       A with C[0] = 1 until A is re-sent. A re-send held back by a bank
       write waits the same way, and a request for t that arrives then
       waits in W[t] behind the re-send.
     - low
     - Order and credits stay correct. A request that arrives then finds a
       credit when C[t] is at least 2 and leaves after the re-send within
       the request latency limit (row L2). A re-send is no longer held back
       by a bank write (row L3).
     - model/pipeline (order and credit conservation), +test=latency (with
       a retried target)
   * - M3
     - model/message leaves out banks, slot shortage (it has as many slots
       as requests), timing and configuration traffic.
     - low
     - No change. These parts are covered by the pipeline model and the
       testbench.
     - model/pipeline, +test=retry (retry buffer and one bank full),
       +test=config
   * - M4
     - model/pipeline leaves out the front end (S1 to S4 and admission,
       replaced by offering a request only while an entry is free),
       configuration writes, responses and their age bound, the credit and
       response input registers, the target table and fairness. It follows
       the plan's timing (pick to injection in two cycles) and has no
       liveness property at its checked size. Starvation is not checked,
       and a bank protection left set is not caught.
     - low
     - No change to the models. The RTL's timing, the response age bound
       and starvation are left to the testbench, which bounds how long a
       re-send with a credit may wait.
     - +test=retry (a granted re-send under full send load),
       +test=config, +test=random, +test=workload


Testbench findings
==================

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - rst_agent_n falls in mid-traffic. The FIFO words were cleared at the
       next clk_agent edge, while the read half, stopped only by its
       registered copy of the reset, could still read once at the first
       clk_mesh edge. It read a cleared word, and an all-zero flit was
       sent.
     - high
     - The FIFO words take no reset, so the word read in that cycle is the
       accepted flit.
     - +test=resets (agent reset alone in mid-traffic)


Re-send order and one traffic condition
=======================================

A reading of release 1.0 (credit_ctrl, egress_arbiter, the specification's
section Latency bounds and the bench's latency model) found the re-send
bound missed inside its own condition, one request case at 10 cycles, a
request condition that excluded ordinary traffic and sends left untimed
where the condition held. These rows are the reason for the second RTL
change after the freeze. Re-sends are now picked from a due-order queue,
a request finds a credit only with R[t] empty and no re-send of its
target picked in the cycle before, and both bounds rest on one count of
earliest cycles (the specification, sections Credits and retries and
Latency bounds).

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - Re-sends were picked round robin by target. A retry for target 0 at
       port cycle p with C[0] = 1, then grants for targets 10, 1 and 2 at
       p+1 to p+3, each holding one retried request: target 10 was picked
       last and injected at p+9, 8 cycles after it fell due, and grants to
       targets 3 to 9 one a cycle pushed it past 15.
     - high
     - A due-order queue of target indices, appended when a re-send can
       first go (the retry's entry before the grant's in one cycle), picks
       re-sends in that order. The derivation counts both pick delays.
     - +test=latency and +test=retry (the case and its 3-to-9 variant)
   * - P2
     - A request held behind its own target's re-send, shown together with
       the flit before it by a late synchronizer, was decided at e0+5 and
       injected at e0+10 when the retry entered R[t] in its decision cycle.
       Simulation had no late resolution.
     - medium
     - A request no longer finds a credit while R[t] holds a request or a
       re-send of its target picked in the cycle before is on its way, so
       no credited request waits behind its own target. It joins W[t] and
       leaves after the re-send. The front end's backlog k enters the
       derivation, and the synchronizer has a simulation model that
       resolves a cycle late (+sync_late).
     - +test=latency (R7 window with a late flit), random runs with
       +sync_late
   * - P3
     - The request condition (one re-send due in any five cycles) held
       whatever the agent's load, so three grants in consecutive cycles on
       an idle ingress left the next credited request untimed although it
       left at e0+9. Seed 3 timed 6 requests.
     - medium
     - One condition for both bounds, on the earliest cycles of every
       flit of the request stream and every re-send: at most n in any n
       cycles, or n + 1 in three cycles or less.
     - every bench run
   * - P4
     - Re-sends went untimed for admission and bank states that concern
       requests alone, a request that met a full credited queue was filed
       as finding no credit, and only probes failed when left untimed.
     - medium
     - The bench times every re-send whatever the front end does,
       asserts the credited queue's derived limit of two, times a send
       whose due cycle is a range from both ends, and fails a run that
       leaves a send inside the condition untimed.
     - every bench run
   * - P5
     - Mutant 9 was argued as unseen, but a configuration read behind an
       older free credited request, with re-sends filling the egress for 10
       cycles, left at age 10 instead of 12. The R2 sweep and the
       one-target drain stopped at target 62.
     - medium
     - The bench checks the response's age rule and stream order, and both
       sweeps reach target 63.
     - +test=latency, +test=credits, +test=one_target

The changed specification and RTL were then reviewed from the
requirements, the specification and the interface document before the
RTL, with cycle-level cases and a random search over the stated rules
(about 172,000 traces inside the condition, with the late synchronizer).
The search found no bound, order or credit failure. It left these rows.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - N1
     - Flits accepted while rst_mesh_n is low, or held by an admission
       wait, show in the pointer together and are taken by S1 one per
       cycle after it. The last of them, a request that finds a credit and
       waits for nothing, is shown 6 + k cycles after e0 with k far above
       3, while the count of earliest cycles holds.
     - medium
     - The request condition also asks that S1 takes the request at most
       three cycles after e0+1, and the derivation covers a request that
       does not wait (6 + k).
     - specification, section Latency bounds; the bench's condition
   * - N2
     - The bench and the pipeline model still followed the old credit
       rule and conditions when the RTL changed, so the R7 window at
       offset 2 would have been judged as a credited request.
     - high
     - Both follow the new rules (this section's other rows).
     - +test=latency, model/pipeline
   * - N3
     - A request behind a re-send of its target picked two cycles before
       its decision waits one cycle, not none, since the re-send takes its
       earliest edge.
     - low
     - The specification says so. The count includes that cycle.
     - +test=latency (R7 window at offset 0)
   * - N4
     - The order rule said that no first send is committed while a
       re-send of its target picked in the cycle before is on its way,
       which is false for a send from W.
     - low
     - The rule now concerns requests that find a credit. A send from W
       shows at least four cycles after its pick, so it still follows.
     - +test=retry, +test=random
   * - N5
     - The admission condition allowed eight responses, while admission
       waits at eight.
     - low
     - Fewer than eight.
     - the bench's admission state
   * - N6
     - A request decided in the cycle after an accepted TARGET write's
       decision finds the new limit, one cycle before a credit from the
       port would count. The interface document did not say so.
     - low
     - A row of section Where requests meet, and the credit pairing of
       section Latency and throughput figures.
     - +test=latency (a request right after a TARGET write of its target)

Review of the due-order change
==============================

The due-order change was read against the requirements once it had
landed, from the specification's credit rules and latency bounds, the
interface document's latency figures, credit_ctrl, retry_buffer,
request_buffer, the bench's latency model and the bench findings at
commit a0cdac0. The due order, the late-synchronizer model and the
arguments for survivors 5, 8 and 108 hold. These four rows do not. They
are open: release 1.1 (commit d8f33e4 and its release commit) has them,
and no test covers them yet.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix (open)
     - Covered by
   * - Q1
     - +test=latency's retry window, unpaired, offset 1, target limit 2:
       the retry and grant for A reach the port at e0+1, A reaches R[t]
       at e0+3 and is picked. At B's decision (e0+4) C[t] = 1 and R[t]
       and W[t] are empty, yet B joins W[t] because a re-send of t was
       picked in the cycle before. B is picked at d+2 and shown at e0+10;
       offset 2 also gives e0+10, and the paired case e0+11. Release 1.0
       sent it at e0+8 and e0+9.
     - high
     - Credit such a request and hold it behind the re-send, with the
       hold counted in the derivation; time it against 9 cycles at every
       offset, paired and unpaired, synchronizer on time and late, on
       every target. A case that the stated pipeline cannot bring to 9
       is shown by the pipeline model and stays a listed miss.
     - none yet
   * - Q2
     - The bench judges the traffic condition up to a send's actual
       cycle. Request X to target 5 has a credit and nothing ahead; three
       flits have their earliest cycle at e0+11. A scratch change that
       holds X until e0+14 breaks the one-cycle window at e0+11, X is
       filed outside the condition and the run passes.
     - high
     - Judge a request up to min(sent, e0+9) and a re-send up to
       min(sent, due+7); the held-X change must then fail.
     - none yet
   * - Q3
     - The bench's reference follows the design's picks. Target t, limit
       1: z waits in W[t] from cycle 90 with C[t] = 0; a credit and y's
       retry reach the port at 100, the next credit at 110. With the
       bench's `covered` made strict, y is picked at 111 and shown at
       115, but the model dates y from 110 and passes it at 5 cycles.
     - high
     - Start a W send's window no earlier than the credit it would spend
       plus 2, drop every rule that reads the design's idle or pick
       cycles, and pass from the earliest due end, fail from the latest,
       undecided otherwise; the strict-`covered` change must then fail.
     - none yet
   * - Q4
     - The port cannot tell a grant from another credit. Target limit 1:
       Y's grant reaches the port at 100 and its retry at 103; X decides
       at 102 with C[t] = 1 and R[t] empty and takes the credit; Y waits
       for the next credit (140), leaves at 145 and is timed as 5 cycles.
     - medium
     - Either an integration rule on the order of a grant and its retry,
       kept by the timed runs and broken by one run that reports those
       re-sends as untimed, or a credit reserved for an expected retry.
     - none yet
