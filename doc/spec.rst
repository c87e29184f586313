========================
Biobio-SAM specification
========================

Biobio-SAM is the request port of one mesh tile of a 96-core server
processor. It takes 128-bit request flits from the core cluster on
clk_agent, maps each 52-bit physical address to one of 64 targets, and
injects the request into the tile's mesh stop on clk_mesh under
per-target credits and the mesh's retry protocol. It also carries the east
LLC slice's 512-bit fill bus through the tile to the west-side L2. The chip
has 48 tiles and one port in each.

The block is hardened flat as one level, ``biobio_sam``, on ASAP7 with the
metal stack trimmed to seven layers. A build-time script removes M8 and M9
from the kit's technology and routing set-up, and the kit's DRC and LVS
decks apply unchanged. Signals route on M2 to M7, and the power grid shares M6
and M7 with them.

Ports, formats, registers and the outcome of every collision are given in
the Biobio-SAM interface document.


Targets
=======

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Target
   * - Corner
     - SS, 0.63 V, 100 C, 5% OCV, with hold also checked at FF
   * - clk_mesh
     - 1.0 GHz
   * - clk_agent
     - 800 MHz, asynchronous to clk_mesh
   * - Scan shift
     - 100 MHz on both clock ports
   * - Clock uncertainty
     - 30 ps setup, 8 ps hold
   * - Ingress throughput
     - one request per agent cycle, sustained
   * - Egress throughput
     - one flit per mesh cycle while work is waiting
   * - Request latency
     - at most 9 mesh cycles from synchronizer output to injection register,
       for a request that finds a credit
   * - Re-send latency
     - at most 7 mesh cycles from credit grant to injection
   * - Pass-through
     - exactly two clk_mesh register stages
   * - Size
     - about 50,000 cells planned, 12 SRAM macros (section Size gives
       the synthesized count)
   * - Outline
     - rectangle, 2:1, long axis east-west, 45% starting utilization
   * - Metal
     - M1 to M7, signals on M2 to M7
   * - Power straps
     - at most 20% of M6 tracks and 30% of M7 tracks
   * - Threshold voltage
     - SLVT on at most 35% of cells
   * - Static IR drop
     - at most 3% per rail, with 2.0 mW per SRAM macro, of which the block
       holds 1.5% from its feed points (section IR drop and feed-point
       pitch)
   * - Region count
     - 24 planned, 16 to 32 accepted (parameter REGIONS), no effect on
       throughput. The block is built with 16.

Every port is driven by BUFx2_ASAP7_75t_R and loaded with 5 fF. The port
budgets leave the following time inside the block, after the 30 ps setup
uncertainty.

.. list-table::
   :header-rows: 1
   :widths: 28 30 14 14 14

   * - Interface
     - Ports
     - Clock
     - Outside
     - Inside
   * - Agent ingress
     - agt_req_valid, agt_req_flit, agt_req_ready
     - clk_agent
     - 560 ps
     - 660 ps
   * - Mesh egress
     - msh_out_*
     - clk_mesh
     - 400 ps
     - 570 ps
   * - Credit and retry return
     - msh_crd_*, msh_rsp_*
     - clk_mesh
     - 500 ps
     - 470 ps
   * - Pass-through in
     - fill_in_*
     - clk_mesh
     - 550 ps
     - 420 ps
   * - Pass-through out
     - fill_out_*
     - clk_mesh
     - 500 ps
     - 470 ps

Because 470 ps or less remains on the mesh inputs and the fill input, each
of them goes straight into a register. Every clk_mesh output is driven
straight from a flop (the injection register and fill stage B), and
agt_req_ready is a register ANDed with the agent reset synchronizer's
output.


Function
========

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Unit
     - Function
   * - agent_ingress
     - FIFO write side on clk_agent, 8 entries of 128 bits in flops, Gray
       write pointer, registered ready
   * - ingress_fifo_read
     - FIFO read side on clk_mesh, synchronized write pointer, 8:1 word
       select
   * - region_map
     - REGIONS entries of base, limit, hashed flag and target, compared on
       address bits 51:12, where the lowest matching index wins
   * - home_hash
     - mask, XOR fold to 12 bits, modulo the slice count (40, 44 or 48)
       over two stages, two quotient bits per step
   * - target_table
     - 64 entries of mesh node ID (8 bits) and credit limit
   * - credit_ctrl
     - per target the credit count C, waiting list W and retried list R,
       with the send decision, the credited and dequeue queues, the
       due-order queue of re-sends and the dequeue round robin
   * - request_buffer
     - 512 entries, 4 banks of 128 x 128 bits (8 SRAMs), per-target linked
       lists, a free bitmap and one reserved row per bank
   * - retry_buffer
     - 256 entries, 2 banks of 128 x 128 bits (4 SRAMs), slot owners,
       free bitmaps, per-target held counts and retried lists
   * - egress_arbiter
     - one injection per mesh cycle from re-send, credited queue, response
       and dequeue queue
   * - config_regs
     - in-band configuration writes and reads, 8-entry response queue
   * - fill_pipe
     - 512-bit fill bus and valid, exactly two register stages on clk_mesh
   * - wrappers
     - sram_128x64 (fakeram7_128x64), clock_gate (ICGx1), sync_cell,
       reset_sync

credit_ctrl holds the request buffer, the retry buffer, the target table
and the egress arbiter. The front end (ingress, region map, hash,
configuration and the pass-through) feeds it one mapped request per cycle.

Request pipeline
----------------

A request is counted from the clk_mesh edge at which the synchronized write
pointer shows it (e0).

.. list-table::
   :header-rows: 1
   :widths: 10 10 80

   * - Edge
     - Stage
     - Work
   * - e1
     - S1
     - FIFO word select into the S1 flit register
   * - e2
     - S2
     - REGIONS compares into a match vector, masked XOR fold
   * - e3
     - S3
     - priority select of the region, first two steps of the modulo.
       A request that matches no region goes on as a bubble and enters
       the response queue at the decision.
   * - e4
     - S4
     - last two steps of the modulo, target index
   * - e5
     - decision
     - credit decision (64-way select, credit and retried-list test,
       decrement), credited queue or enqueue
   * - e6
     - egress
     - node lookup and arbitration into the injection register

The credit loop (target index, 64-way select of C, zero test, decrement)
closes within one cycle, so of two back-to-back requests to one target the
second sees the first's decrement. The count register itself takes a
cycle's credit and spends one edge late, and the decision works from the
stored count, the pending credit flag and the pending spend flag. List
emptiness is taken the same way from the list counts.

The modulo divides hash[11:2] by the slice count over four (10, 11 or 12),
because every legal slice count is a multiple of four and the two low hash
bits pass through. The quotient is at most 1023 / 10 = 102, below 128, so
seven quotient bits reduce any hash. They are taken two at a time against
one, two and three times the divisor, two steps in S3 and one step of two
bits and one of a single bit in S4.

Sends and the egress
--------------------

Every flit leaves through the injection register, one per mesh cycle. Four
sources feed it.

- Re-sends, from the retry buffer. A pick in cycle c pops R[t] in c+1, the
  SRAM reads at edge c+2, the flit is captured at c+3 and injected at c+4.
  A re-send always takes its injection edge, so nothing ever holds a
  re-send back once it is picked.
- The credited queue, four entries of flit and target in flops, oldest
  first. A request that finds a credit at the decision (cycle d) is
  written into it at d+1 and can be injected at d+2. The queue takes a
  request only while it holds fewer than four at the start of the cycle.
- The response queue of config_regs (configuration read replies and error
  responses).
- The dequeue queue, four entries in flops. A dequeue pick in cycle c pops
  W[t] in c+1, the request buffer reads at edge c+2 and captures the flit
  at c+3. The flit is injected at c+4 if the egress takes it then, and
  otherwise waits in the dequeue queue.

In each cycle the egress takes, for the next edge, the first of these that
can go:

1. the re-send picked four cycles before;
2. the response at the head of the response queue, from cycle h + 13 on,
   where cycle h is the cycle after its decision or the cycle in which the
   response before it shows, whichever is later;
3. the oldest entry of the credited queue that is free to go, that is,
   every response that entered the response queue before it has left;
4. the response at the head of the response queue;
5. the head of the dequeue queue, or the flit just captured when that
   queue is empty.

Read replies and error responses enter the response queue from the
decision stage, as credited requests enter theirs, so the two leave in
stream order, except that a response passes older credited requests from
cycle h + 13 on. A credited request never waits for a re-send of its
own target (section Credits and retries).

A send (kind 0, from the credited or the dequeue queue) takes its retry
slot in the cycle before its injection edge and writes its flit into the
retry buffer at that edge. It can go only if the retry bank that no
re-send reads at that edge has a free row. With no re-send reading, the
send takes the bank other than the last one taken, or the last one when
the other is full. A re-send reuses its slot.

The request buffer keeps each list's second entry in a register next to
its head, so back-to-back pops of one list need only one next-pointer
lookup per cycle. A dequeue is picked only while the picks in its three
pipeline stages and the dequeue queue's entries number fewer than four,
so the queue never overflows and a list still drains at one flit per
cycle.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Send
     - Commitment (credit spent)
     - SRAM access
     - Injection, earliest
   * - credited request (decision in cycle d)
     - d
     - retry buffer write at injection
     - d+2
   * - dequeue from W[t] (pick in cycle c)
     - c
     - request buffer read at c+2, retry buffer write at injection
     - c+4
   * - re-send from R[t] (pick in cycle c)
     - c
     - retry buffer read at c+2
     - exactly c+4
   * - enqueue into W[t] (decision in cycle d)
     - no send
     - request buffer write at d+3
     -

Credits and retries
-------------------

Each target t has one credit pool C[t], a waiting list W[t] in the request
buffer and a retried list R[t] in the retry buffer. A retry keeps the
credit that its first send spent. The target returns it later as a grant
on the ordinary credit return, and any credit for t serves the oldest
retried request of t first. With one pool per target a grant cannot be
stranded, whatever order a credit and a retry arrive in.

- Every credit return for t increments C[t]. The credit is registered at
  the port (g1) and enters the count at g2. A re-send may spend it in the
  cycle that starts at g1, so a re-send whose retry came first is
  injected five cycles after its grant's port cycle. The credit decision
  of a request sees it from g2.
- A target's credits serve its retried requests in list order, so the
  k-th request of R[t] can be re-sent once C[t] is at least k. Each time a
  credit or a retry lets one more request of R[t] go, t is appended to the
  due queue, 256 target indices in flops. A grant appends t in the cycle
  that starts at g1 when R[t] holds more requests than C[t] counts without
  it. A retry appends t in the cycle in which it reaches R[t] when C[t]
  then covers every request of R[t]. For one target only one of the two
  appends in a cycle, but a retry and a grant of two targets can both
  append. The retry's entry then goes first, because it became due
  earlier. The queue holds one entry for each request of the R
  lists that has its credit, so 256 entries never overflow.
- The scheduler makes at most one pick per cycle. It picks the re-send at
  the head of the due queue, or with the queue empty the one appended in
  that cycle, and otherwise a dequeue for a target with W[t] not empty,
  R[t] empty and C[t] > 0, round robin over the targets, if the dequeue
  path has room. Either pick spends one credit. Re-sends are therefore
  picked one per cycle in the order in which they can first be picked.
- A new request for t at the decision goes to the credited queue when
  all of these hold, and otherwise joins the tail of W[t]:

  - W[t] is empty and no request taken from W[t] is still on its way to
    the egress (in the three pick stages or the dequeue queue);
  - R[t] is empty, counting a retry that reaches R[t] in the decision
    cycle, and no re-send of t was picked in the cycle before;
  - C[t] is at least 1;
  - the credited queue holds fewer than four requests.

  Its credit is spent at the decision. A re-send of t is picked only
  while R[t] is not empty, so a request and a pick never spend a credit of
  one target in one cycle, and the count takes at most one spend at an
  edge.
- A re-send of t picked two cycles before the decision is injected at
  d+2, the request's earliest edge, so the request leaves after it, one
  cycle later, and the traffic condition counts that cycle. A re-send
  picked later, or a request still in R[t], would hold the request back
  behind its own target, so the request joins W[t] instead and leaves
  after it.
- An accept frees the slot. A retry appends the slot to R[t].
- A pop and an append on one list in the same cycle are bypassed. When the
  pop takes the last entry, the appended slot becomes the head. Emptiness
  comes from a per-list count that both update, never from a next pointer.

First sends to a target leave in arrival order. The credited queue lies
ahead of the dequeue queue at the egress, and both wait for the same
retry-slot rule, so a request that reached W[t] after a credited request of
t never leaves before it. Re-sends leave in retry order, one per credit,
and so follow the credit-grant order. No first send to t is committed
while R[t] holds a request, so a first send leaves after every re-send of
its target whose retry reached R[t] by its decision. A retry reaches R[t]
two edges after it arrives at the port, so a first send committed before
that still leaves, before or after the re-send: their order is free.
Within the traffic condition a credited first send leaves at most five
cycles after its decision, so at most six cycles after the retry's port
cycle. A send from W has no bound while credited requests and re-sends
fill the egress.

Latency bounds
--------------

A request that finds a credit is sent from the credited queue. Its
synchronized pointer shows it at e0, S1 takes it at e1, it is at the
decision in cycle e0+4 and msh_out_valid shows it in cycle e0+6 when
nothing is ahead of it. S1 takes one flit per cycle, so a flit that shows
in the same cycle as the flit before it (a synchronizer that resolves a
cycle late) enters S1 one edge later, and its stages follow one cycle
later. A re-send whose grant comes after its retry is picked in the cycle
that starts at g1 and shown five cycles after the grant's port cycle. One
whose retry comes after its credit is picked two cycles after the retry's
port cycle, when the retry has reached R[t], and shown six cycles after
it. The bounds of 9 and 7 cycles leave three and at least one cycles of
wait.

No scheduler meets both bounds when re-sends and credited requests ask
for more than one flit per mesh cycle, so both bounds hold under one
traffic condition on the egress's load. Each flit has an earliest cycle,
the cycle in which msh_out_valid would show it with nothing ahead of it:

- every flit that the synchronized pointer shows (request or
  configuration packet), five cycles after the edge at which S1 takes it,
  which is e0+6, or one cycle after the flit before it when that is later;
- every re-send, the later of six cycles after its retry's port cycle and
  five cycles after the port cycle of the credit that it spends, with each
  target's credits spent oldest first.

The condition is that any n consecutive cycles hold the earliest cycles
of at most n flits, or of n + 1 flits when n is three or less. A flit of
the request stream that the egress does not take (a request that joins W,
a configuration write) still counts, because it takes its S1 cycle.

- Re-send bound. Re-sends wait only for other re-sends, and the due queue
  picks them in the order in which they can first be picked, which is
  four cycles before their earliest cycle. Let re-send Y be pickable in
  cycle y and picked in y + w, and let s be the last cycle up to y that
  starts with the due queue empty. From s to y + w one re-send is picked
  in every cycle, and each was pickable in s to y, so its earliest cycle
  lies in s+4 to y+4. For a re-send of a grant, those y + w - s + 1
  re-sends fall in a window of y - s + 1 cycles, so w is at most 1 and
  the latency at most 1 + 1 + 4 = 6. For a re-send of a retry, the
  y + w - s re-sends ahead of it were pickable before y, since a grant's
  entry of cycle y goes after it, and fall in a window of y - s cycles, so
  w is at most 1 and the latency at most 2 + 1 + 4 = 7.
- Request bound. A credited request X waits only for the flits ahead of
  it: re-sends, and the earlier credited requests and responses, which
  leave in stream order. It is never held behind its own target. Let X's
  earliest cycle be e0 + 6 + k, where k counts the flits shown with or
  before X that S1 took after e1, and let X be shown w cycles after its
  earliest cycle. Let a be the first cycle of the run of cycles before
  X's in which every shown flit is ahead of X. Every flit shown in the run
  has its earliest cycle in the run, because one that could go before a
  would have been shown in a - 1. If the run starts at least k cycles
  before X's earliest cycle, the run's window holds its flits and X, one
  more than its length of at least k + w cycles. Otherwise the k flits
  before X whose earliest cycles fall before the run were not shown in
  it, and the window of k + w cycles that ends where the run does holds
  them, the run's flits and X, again one more than its length. The
  condition allows one more only in three cycles or less, so k + w is at
  most 3 when X waits. When it does not wait, X is shown at its earliest
  cycle, 6 + k cycles after e0, and k is at most 3 by the condition's
  last part. Either way X is shown at most 9 cycles after e0.
- The same count applies to read replies and error responses, so none
  still heads the response queue in cycle h + 13, and they meet the
  request bound under the same conditions. It also bounds the credited
  queue. If it held three requests in some cycle, the oldest
  would have waited from its earliest cycle while the second's earliest
  cycle had come, and the run's window up to that cycle would hold two
  flits more than its length. The credited queue therefore holds at most
  two requests, and a request never finds it full within the condition.
- The request bound also needs S1 to take the request at most three
  cycles after e0+1, so that k is at most 3. S1 takes one flit per cycle
  and the agent sends at most 0.8 per mesh cycle, so a backlog from a
  late synchronizer drains within a few cycles, and only a wait of
  admission (section Admission of the Biobio-SAM interface) or a mesh
  reset that held the FIFO makes a longer one. The bound further needs a
  free retry row in the bank that the re-send of that edge does not
  read. Both banks have one whenever fewer
  than 128 sends are outstanding, and otherwise whenever each bank's tags
  (tag[7]) are not all outstanding. The re-send bound needs neither,
  because a re-send keeps its slot and its order does not depend on the
  front end.

Without the condition both kinds of send still leave in order and no
flit is lost. Only the latency grows.

Buffer banks
------------

All 12 SRAMs are fakeram7_128x64 (single port, 128 words of 64 bits). An
entry of 128 bits is two macros side by side, low and high half, behind the
sram_128x64 wrapper.

Request buffer (bank = slot[8:7], row = slot[6:0]):

- An enqueue writes its bank three edges after its decision, the same edge
  at which a pick of the next cycle reads. That pick stays off the bank
  that the enqueue writes, and the enqueue never waits. The plan had the
  rule the other way round (the allocator avoids the bank being read), but
  near full the free entries may all lie in that bank, while an enqueue
  can neither wait nor be dropped. With the pick waiting one cycle instead,
  the buffer fills to exactly 512.
- Each bank keeps one free row reserved in a register, taken from its free
  map a cycle ahead, so the enqueue finds its slot without a search. A
  reserved row still counts as free.
- The enqueue prefers a bank that holds none of the entries that the next
  pick may read, then a bank without such heads, then any bank with a
  reserved row. These entries are the heads of credited lists and, for a
  list that keeps a credit after a pick in that cycle, the entry that a
  second pick in a row would take. That is the list's second entry, or
  for the list being popped the entry after its second, which the pop's
  next-pointer lookup gives late in the cycle. A second slot is therefore
  chosen for the case that the first choice's bank holds that entry, and
  the lookup selects between the two. Back-to-back pops of one list are held back only when
  every bank with a reserved row holds one of these entries, or when the
  entry to be read is the one being enqueued, so a single list drains at
  one flit per mesh cycle while its requests keep arriving. The preference
  is for throughput, and no rule depends on it. Among the preferred banks
  the starting bank rotates.
- The dequeued slot is freed in the cycle its SRAM read is issued, and a
  new write to it comes at least three edges later.

The pipeline model met this collision as a counterexample. Every free
entry lay in the bank of the head being dequeued while a request was at
the decision, and the enqueue had nowhere to go. The model's fix holds
back the dequeue in that case and keeps the enqueue off the bank being
read. The RTL resolves it differently, by the reversed rule above, and
the pipeline model now follows that rule at the RTL's pick timing (three
entries over two banks). Filling the buffer to exactly 512 entries is
covered by the testbench (+test=credits, and every random run).

Retry buffer (bank = slot[7], row = slot[6:0]):

- A send takes its retry slot in the cycle before its injection edge,
  from the bank that the re-send picked two cycles before does not read
  at that edge. With no re-send reading, the banks alternate. The slot's
  owner target and the target's count of held slots are written one cycle
  later, and no response can name the slot before its send leaves. An
  accept frees the slot at once and lowers the held count one cycle later.
- Writes come only at injection edges and reads only two edges after a
  re-send pick, and the write always takes the other bank, so a re-send is
  never held back. With no free row in that bank, the send waits and the
  egress may take a response instead.

Counts cover their whole range. A W count takes 10 bits (0 to 512), an R
count 9 bits and a held count 9 bits (0 to 256). The next-pointer arrays,
list heads and tails, slot owners, data registers and SRAM contents take
no reset, because none of them is read before it is written.

The SRAM clock pins are clocked about 60 ps ahead of their input registers,
which meets the macros' 50 ps hold without long buffer chains.

Configuration
-------------

Configuration arrives as packets in the request stream (bit 127 set). A
packet moves down S1, S2, S3, S4 and the decision stage one stage per
cycle, as a request does, and never waits. Each write takes effect in the
stage that reads the register, so every request sees exactly the writes
ahead of it in the stream.

- REGION_BASE, REGION_LIMIT, REGION_CTRL, HASH_MASK and SLICE_COUNT are
  written at the edge at which the packet leaves S1, and a read of them
  takes its value at that edge. Base, limit and mask are read by S1 and
  the region control by S2, so a request ahead has used the old values
  and a request behind uses the new ones. S3 and S4 divide by the slice
  count, so each request carries the slice count that it saw in S2 down
  to S4.
- TARGET[t] and STATUS are written and read when the packet reaches the
  decision stage. A refused SLICE_COUNT write sets STATUS[1] there too.
- Every read reply and every error response for a request that matches
  no region enters the response queue from the decision stage, so
  responses keep stream order. A request that matches no region passes
  S4 and the decision stage without spending anything.

Requests already in W keep the target they were given. Writes to a
target's node or limit are refused while that target is busy.

Busy (bit 32 of TARGET[t]) is a register. It rises at the edge after a
request for t reaches the decision, so a write that reaches the decision
behind that request sees it. It falls at the third clk_mesh edge after the
msh_crd_valid cycle of t's last credit, and at the fourth after the
msh_rsp_valid cycle of its last accept.

Pass-through
------------

fill_pipe registers fill_in_valid and fill_in_data in stage A by the east
pins and again in stage B by the west pins. fill_out is fill_in delayed by
exactly two clk_mesh edges. The pipe takes no reset, so no fill is dropped
by a tile reset, and its valid bits are known two edges after fill_in_valid
is known. The wire from stage A to stage B crosses the block on M4 and M6
with repeaters and has a full cycle.


Clocking
========

.. list-table::
   :header-rows: 1
   :widths: 16 22 30 32

   * - Clock
     - Period
     - Sinks (first synthesis)
     - Source pin
   * - clk_mesh
     - 1.000 ns
     - about 19,400 flops, 12 SRAMs
     - north edge, centre
   * - clk_agent
     - 1.250 ns, asynchronous
     - 1,045 flops
     - south edge, centre

- The modes are ``func`` and ``shift``. In ``func``, scan_en is 0 by case
  analysis. In ``shift`` both clock ports run at 10 ns and scan_en is left
  free, so it is timed as an input on both clocks with 5.0 ns of the 10 ns
  period outside the block.
  scan_in and scan_out are timed in ``shift`` against the 10 ns clock of
  their chain, with half the period outside the block.
- Every crossing is of one of three kinds: Gray pointers through two-flop
  synchronizers, FIFO words qualified by the synchronized pointer, and reset
  indicators. Each has set_max_delay of 1.0 ns with -ignore_clock_latency
  and a false path for hold. There are no clock groups.
- Register banks that share an enable get an ICGx1 through clock_gate, with
  SE tied to scan_en. The gate's enable is the bank's enable ORed with its
  domain's synchronized reset, so every gated register that has a reset
  value takes it. The list arrays are gated by groups of entries, which
  keeps the count at a few hundred gates whose branches can be balanced.
- scan_en has its own buffer tree from its south pin.

The SRAM read path of a dequeue or re-send (read at edge c+2, data
captured at c+3) has about 600 ps to spare. The macro's output arrives
218 ps after its clock, which runs 60 ps early, so 158 ps after the capture
clock. With
30 ps of uncertainty and about 210 ps for wire, select and setup, about
600 ps of the 1000 ps cycle remain. The macro figures come from its
typical-only model, so this margin is an estimate.

Resets
------

rst_mesh_n and rst_agent_n are active low and asynchronous at the pins.
Each is synchronized with asynchronous assertion and synchronous release
by two DFFASRHQNx1 flops, which are not scanned. Inside, every register
uses the synchronized reset synchronously, because no ASAP7 scan flop has
an asynchronous one.

- The ingress FIFO (both halves, pointers and synchronized pointers)
  belongs to the agent reset. rst_agent_n is also synchronized into
  clk_mesh and resets the read half. The read half's reset state is
  synchronized back into clk_agent and holds the registered ready low.
  agt_req_ready is that ready ANDed with the agent synchronizer's output,
  so it falls with the pin and rises only after both halves have left
  reset.
- The FIFO words take no reset. The read half can still read one word at
  the first clk_mesh edge after the agent reset asserts, before its own
  registered reset stops it, and that word must be the accepted flit.
- rst_mesh_n alone clears the mesh state (configuration, credits, lists,
  the buffers' free state, the response queue and the egress) but not the
  FIFO. The read half stops reading from the second clk_mesh edge after
  the pin falls, the write half fills, and ready falls through the
  ordinary full test. The flit that the first edge can read is dropped
  with S1 to S4, and no other accepted flit is lost. The FIFO drains
  under the reset configuration once the mesh leaves reset.
- Every clk_mesh register takes a clk_mesh-registered copy of the
  synchronized resets, so a reset asserted between edges reaches all of
  them at one edge, the second clk_mesh edge after the pin falls. The
  FIFO read enable, which stays live, is gated by these copies too, and a
  mid-cycle assertion cannot leave the read pointer half updated.
- fill_pipe takes no reset, and neither do the list state and data
  registers named in section Buffer banks.

What each reset does at the ports is listed in the Biobio-SAM interface
document, section Resets.


Floorplan
=========

::

   north: mesh port pins (x 80 to 190 um), clk_mesh, rst_mesh_n
   +---------------------------------------------------------------------+
   | req banks 0,1  |        | retry banks 0,1 |        | req banks 2,3  |
   | [MY | ch | R0] | credit | [MY | ch | R0]  | egress | [MY | ch | R0] |
   | [MY | ch | R0] | ctrl   | [MY | ch | R0]  | arb    | [MY | ch | R0] |
   |                                                                     |
   | fill stage B    region map, hash, target table,       fill stage A |
   | (west pins)     configuration                          (east pins)  |
   |                 FIFO read side, S1                                  |
   |                 agent FIFO write side (clk_agent)                   |
   +---------------------------------------------------------------------+
   south: agent pins (centre), scan pins, clk_agent, rst_agent_n

- The SRAMs stand flush with the north edge in three groups of four. Each
  group is two rows of one facing pair, the left macro mirrored (MY) and
  the right one in R0, so that both pin edges face a 20 um channel for the
  data registers and hold buffers.
- The request buffer is split into two groups (banks 0 and 1 west, banks 2
  and 3 east), which spreads the SRAMs' 24 mW for IR drop. The retry buffer
  sits in the middle next to the egress arbiter and the north pins.
- No macro is rotated, because their M4 supply pins must cross M5 straps.
  Macros sit on the 2.16 um grid.
- The fill bus pins take the part of the east and west edges below the
  macros (y about 6 to 76 um), alternating M4 and M6. Bit i of fill_in_data
  and fill_out_data sits at the same layer and the same y on both edges,
  in the neighbours' bit order.
- The agent ingress pins are at the centre of the south edge, with the
  scan pins beside them.

Power grid
----------

- M1 and M2 carry follow-pin rails.
- M5 straps run over the cells and across the SRAMs' M4 supply pins.
- M6 and M7 straps carry the grid across the block within their track
  shares.
- VDD and VSS pins are on M7, where the chip grid lands at the feed points
  (section Integration rules). The grid check is given exactly these feed
  points as its power sources. Feeding every strap along its whole length
  is not accepted.
- The grid is analysed on the floorplan before RTL freeze.

The trimmed platform (technology LEF, tracks, RC, routing layers and GDS
layer map without M8, M9 and their vias) is built into the build folder by
the stack-trimming script from the installed kit.


Sizes and margins
=================

Ingress FIFO depth
------------------

The FIFO must let the agent write one flit every agent cycle while the
read side keeps up. An entry written at agent edge A0 can be written again
only after its release has travelled back. Each synchronizer costs up to
three periods of its destination clock (up to one to the first capturing
edge, one for the second flop, and one more when the first flop resolves
late). In the worst phase the steps are as follows.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Step
     - Time
     - Worst end
   * - write pointer through the clk_mesh synchronizer (e0)
     - 3 x 1.0 ns
     - 3.0 ns
   * - read into S1 and read pointer update (e1)
     - 1.0 ns
     - 4.0 ns
   * - read pointer through the clk_agent synchronizer
     - 3 x 1.25 ns
     - 7.75 ns, so edge A6 (7.50 ns)
   * - registered ready loaded
     - 1 agent cycle
     - edge A7
   * - entry written again
     - 1 agent cycle
     - edge A8

The writes at A0 to A7 need 8 different entries, so a depth of 8 sustains
one flit per agent cycle in the worst phase. Without metastability the
round trip is 6 agent cycles, which leaves two entries of margin. Eight is
also a power of two, as the Gray pointers need.

The read side runs at 1.0 GHz against 0.8 GHz writes, so it has 0.25 of a
mesh cycle to spare per agent flit. Configuration packets move down the
pipeline like requests and never hold S1, so they cost ingress nothing.

Latency
-------

.. list-table::
   :header-rows: 1
   :widths: 36 18 16 14 16

   * - Path
     - Stages
     - Limit
     - Spare
     - Measured
   * - request that finds a credit, e0 to injection register
     - e1 to e6, 6 cycles
     - 9 cycles
     - 3 cycles
     - 6 cycles
   * - re-send, credit grant to injection register
     - g1 to g5, 5 cycles
     - 7 cycles
     - 2 cycles
     - see below
   * - re-send, retry after its credit, retry to injection register
     - 6 cycles
     - 7 cycles
     - 1 cycle
     - see below

A re-send registers the grant at the port (g1) and may spend it at once.
The scheduler picks the re-send in the cycle that starts at g1, the list is
popped at g2, the retry buffer is read at g3, the flit is captured at g4
and injected at g5. The plan had four cycles (g1 to g4), with the read
issued at g2; the RTL adds one for the pop. A retry reaches R[t] two edges
after its port cycle, so a re-send whose credit came first takes six
cycles. The spare cycles cover the waits that section Latency bounds
derives. The measured figures are request_latency_cycles and
resend_latency_cycles of the bench runs.

Request buffer
--------------

- Per cycle the request buffer sees at most one enqueue write and one
  dequeue read. When they fall on one edge, the pick behind the read
  waits a cycle (section Buffer banks), so the enqueue can take any bank
  that holds a free entry.
- 512 entries of 128 bits are 512 x 128 / (128 x 64) = 8 macros, two per
  bank.
- The agent delivers at most 0.8 flits per mesh cycle, so 512 entries
  absorb 640 mesh cycles of full-rate ingress with no credit anywhere, or
  8 waiting requests per target on average.
- A flit enters S1 only while the free entries exceed the requests in S1
  to S4, so no request is dropped and the buffer fills to exactly 512. The
  free count needs 10 bits (0 to 512), list pointers 9 bits and list counts
  10 bits.

Responses wait in an 8-entry response queue, and a flit enters S1 only
while the queue cannot overflow. Configuration reads and error responses
share it, so they leave in stream order.

Retry buffer
------------

- Per cycle the retry buffer sees at most one write (a send) and one read
  (a re-send), so two banks suffice with the bank rule above.
- A slot is held from its send to its accept, and its index is the 8-bit
  tag, so 256 slots match the tag. At one send per mesh cycle, 256 slots
  sustain full injection while the mesh answers within 256 cycles.
- 256 entries are 4 macros. List pointers take 8 bits, list counts and
  held counts 9 bits (0 to 256).
- The due queue holds the target index of each retried request that has
  its credit and is not yet picked, at most one per retry slot, so 256
  entries of 6 bits. A retry and a grant can append two entries in one
  cycle, so the entries lie in two lanes of 128, and entry i is in lane
  i mod 2. Each lane takes at most one write per cycle.

Credits
-------

- C[t] and the limit are 4 bits (0 to 15). One target alone can have at
  most 15 requests in flight from this port.
- The mesh never returns more credits than were spent, so C[t] never
  exceeds the limit. A credit that would overflow C[t] is dropped, never
  wrapped.
- All targets together may hold up to 64 x 15 = 960 credits, more than the
  256 retry slots, so the retry buffer and not the credits bounds the sends
  in flight.

Size
----

The plan estimated 18,600 flops and 31,000 other cells at 24 regions. The
first full synthesis (the flat netlist at the SS corner, before scan
insertion and repair) gave the following counts.

.. list-table::
   :header-rows: 1
   :widths: 25 25 25

   * - REGIONS
     - Cells
     - Registers
   * - 16
     - 90,006
     - 20,489
   * - 24
     - 90,836
     - 21,201
   * - 32
     - 93,354
     - 21,913

At 16 regions the request and retry buffers take 64,986 cells, or 72% of
the total, and nearly all of it is their list state: next pointers,
per-target heads, tails and counts, slot owners, free maps and the selects
over them. The plan counted these as part of its 31,000 non-register
cells. The region count moves the total by about 1,700 cells per 8
regions, so no legal value brings it near 50,000. We build with 16, the
legal value nearest the planned size, and cut no function to reach a size.
The specification's planned size in the sign-off limits is 100,000
cells, and the sign-off's size check holds the netlist to at most 1.5
times that.

Outline
-------

The 12 macros take 12 x 16.72 x 21.60 = 4,334 um2. Cell area is counted
with every flop at the size of its scan twin, because the scan stage swaps
them in after the floorplan.

- The placement grid is 2.16 um, the least common multiple of the 0.27 um
  row and the 0.048 um M4 pitch, so rows and SRAM pins line up at every
  grid point.
- The die is 2n by n grid steps, with a core margin of one grid step
  (2.16 um) on every side, so the core edges and the macros flush with
  the north core edge stay on the grid.
- Up to the RTL freeze the floorplan took the smallest n for which
  (cells + macros) / core is at most 45%. Since the freeze it keeps n = 69
  (section RTL freeze), whatever the netlist.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Netlist
     - Cells with scan
     - Core needed at 45%
     - Die (n)
     - Utilization
   * - trial placement, 24 regions
     - 14,452 um2
     - 41,745 um2
     - 298.08 x 149.04 um (69)
     - 44.2%
   * - 16 regions, frozen RTL
     - 14,355 um2
     - 41,530 um2
     - 298.08 x 149.04 um (69)
     - 44.0%

The trial placement ran on the netlist at 24 regions, before the region
count was set to 16. Its die is 138 x 69 grid steps, 298.08 x 149.04 um,
with a core of 293.76 x 144.72 um = 42,513 um2. A die of n = 68 would have
given 41,263 um2, too small for either netlist. An earlier netlist at 16
regions fitted n = 68, but the frozen RTL needs n = 69 again, because the
back-end changes that brought egress to one flit per cycle added about 500
cells. The plan's starting outline, from the estimate, was
267.84 x 133.92 um (n = 62).

RTL freeze
----------

The RTL is frozen at commit 6291815, the last change to rtl/. The outline
that 45% utilization gives for the frozen netlist is the die of
298.08 x 149.04 um (138 x 69 grid steps of 2.16 um), a die area of
44,426 um2, with a core of 293.76 x 144.72 um (42,513 um2). The floorplan,
power grid and feed points below are those of this outline. After the
freeze an RTL change needs a reason from a report, a review finding or a
failing test, recorded in the run records.

The latency faults under load (design review, section Latency under load)
were such reasons. The change that answers them (commit d555abf) adds the
credited and dequeue queues and the longer response queue, and synthesis
gives 94,044 cells and 22,472 registers (17,625 um2) against 90,522 and
20,866 for the frozen RTL. The outline stays at 298.08 x 149.04 um, which
the floorplan script now sets instead of sizing the die from the netlist
(the larger netlist would have taken n = 70), and the placed utilization
rises accordingly.

The faults of the re-send order (design review, section Re-send order and
one traffic condition) were the next such reasons. The due-order queue of
commit ec5a594 adds 1,536 flops and 256 clock gates and drops the credited
queue's hold counts, and synthesis gives 96,366 cells and 23,898
registers (18,236 um2). The outline stays the same, and the placed
utilization rises from 47.6% to 49.5%.

SRAM channels
-------------

Each facing pair leaves a 20 um channel between the macros' pin edges.
The 2 um row halo on each side leaves 16 um of rows, above the 14 um under
which rows beside a macro get no tap cells, so the channel cells meet the
tap rule. A 16 um channel would leave 12 um rows without taps. With the
left macro at a grid point, the right one starts 16.72 + 20 = 36.72 um
later, which is 17 grid steps, so both macros of a pair sit on the grid. A
group is 53.44 um wide and 2 x 21.60 = 43.20 um tall (20 grid steps).

Power straps
------------

We count a strap's share as the tracks it covers or blocks, that is every
track on which a minimum-width wire would break the spacing to the strap.
The technology LEF sets a spacing of 0.072 um next to any wire wider than
0.033 um, so a track is lost when its centre lies within
w / 2 + 0.072 + wmin / 2 of the strap's centre, for a strap of width w and
a least width wmin of 0.032 um. On the 0.064 um track pitch of M6 and M7 a
0.288 um strap loses 8 tracks and a 0.544 um strap 11, because the pair
pitches are whole numbers of tracks and every strap sits at the same
offset to them.

.. list-table::
   :header-rows: 1
   :widths: 14 22 22 14 14 14

   * - Layer
     - Strap
     - Pair pitch
     - Blocked tracks
     - Share
     - Limit
   * - M6
     - 0.288 um
     - 6.40 um (100 tracks)
     - 2 x 8
     - 15.9%
     - 20%
   * - M7
     - 0.544 um
     - 6.40 um (100 tracks)
     - 2 x 11
     - 22.0%
     - 30%

The shares are those measured by the power grid stage of the trial
placement, along a cut across the straps in the middle of the core. The
plan's M6 pair pitch of 5.12 um assumed a spacing of 0.040 um. With the
LEF's 0.072 um the straps there would block 16 of every 80 tracks, 20.0%,
which leaves no margin against the specification's limit, so we set the M6
pair pitch to 6.40 um like M7. By metal width alone the shares are 9.0% on
M6 and 17.0% on M7. M5 straps (0.12 um, one pair every 2.16 um) are not
limited. The project's power report measures the shares again on the
routed block.

IR drop and feed-point pitch
----------------------------

The limit is 3% of 0.63 V, or 18.9 mV, on each of VDD and VSS. In the chip
the drops of the levels add, so the 3% is shared between the block and the
chip grid above the feed points. The block holds at most 1.5% (9.45 mV) on
each rail, from the feed points to the worst cell or SRAM pin, and the
chip grid the other 1.5% down to the feed points. Sign-off's ir check and
the project's own check hold the block to its 1.5%.

- The SRAMs draw 12 x 2.0 = 24 mW, 8 mW for each group of four.
- We take 72 mW for the standard cells (90,000 cells at about 0.8 uW
  each). This is an estimate until the workload run gives the activity.
- The cells average 72 mW / 0.63 V over the trial core less the macros
  (38,180 um2), or 3.0 uA/um2. An SRAM group draws 8 mW / 0.63 V over
  53.44 x 43.20 um, or 5.5 uA/um2, before the logic in its channel. We use
  7 uA/um2 everywhere as the hot-spot density.
- With the kit's RC figures, a 0.544 um M7 strap has 0.74 ohm/um, a 0.288 um
  M6 strap 1.32 ohm/um, a 0.12 um M5 strap 3.86 ohm/um and an M2 rail
  46 ohm/um.

A strap fed at points p apart and loaded evenly drops J a r p² / 8 at the
middle, for a current density J, a load stripe of width a and a strap
resistance r per um. Each M7 strap serves a 6.40 um stripe.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Term
     - p = 25 um
     - p = 50 um
     - p = 145 um (ends only)
   * - M7 between feed points
     - 2.6 mV
     - 10.3 mV
     - 86 mV
   * - M6 between M7 straps (6.40 um)
     - 0.3 mV
     - 0.3 mV
     - 0.3 mV
   * - M5 between M6 straps (6.40 um)
     - 0.3 mV
     - 0.3 mV
     - 0.3 mV
   * - M2 between M5 straps (2.16 um)
     - 0.1 mV
     - 0.1 mV
     - 0.1 mV
   * - vias V2 to V6, 1 to 4 cuts
     - 1.3 mV
     - 1.3 mV
     - 1.3 mV
   * - total per rail
     - 4.6 mV (0.7%)
     - 12.3 mV (2.0%)
     - 88 mV (14%)

We therefore state the feed points as an integration requirement. VDD and
VSS are fed on every M7 strap of their net, at points at most 25 um apart
along the strap, the first and last at most 12.5 um from the strap's ends.
Each point then carries about 7 uA/um2 x 6.40 um x 25 um = 1.1 mA at the
hot spot. On the trial die the grid check used six rows of feed points at
y = 12.42 + 24.84 k um (k = 0 to 5) on each of the 46 strap pairs, the
first pair 3.20 um from the west edge.

A 50 um pitch would fail on this estimate: its 12.3 mV is more than the
block's 9.45 mV. At 25 um the estimate uses under half of the block's
share, on figures that rest on an estimated cell power, a typical-only
SRAM model and a correlated RC table, so the current density can be twice
our figure before the limit is reached. The measured drop is in the
power-grid report.


Integration rules
=================

These rules bind the chip and the mesh. The block relies on them and does
not check them.

1. rst_mesh_n alone is released only after the mesh has completed or
   discarded every request, response and credit of this port, including a
   flit shown in the cycle after the pin falls. There is no handshake port
   for this.
2. A grant for a retried request is an ordinary credit return on msh_crd.
   The mesh's targets must not reserve an entry for a particular retried
   request. Any credit for a target may admit any request for it, and the
   port spends it on the oldest retried request first.
3. The mesh never returns more credits for a target than were spent, and
   gives exactly one grant for each retry.
4. The mesh returns exactly one response for each send and re-send, with
   the tag it was given. An answer to a send, and the return of the credit
   that it spent, come at the earliest in the cycle after msh_out_valid
   shows the send.
5. The mesh stop takes an egress flit in every cycle in which
   msh_out_valid is 1. The egress has no ready.
6. TARGET[t] is programmed with a credit limit no larger than the entries
   that target t holds for this port, before any region can send to t.
7. VDD and VSS feed points lie on every M7 strap at most 25 um apart, as
   derived above. The block's 1.5% share of the IR drop is counted from
   these points.
8. The fill bus keeps the neighbours' bit order. Bit i enters on the east
   edge and leaves on the west edge at the same layer and the same y.
9. Both clocks run while their resets are asserted, because every register
   takes its reset synchronously.


Test
====

Every flop except the reset synchronizers' is a scan flop (SDFHx1,
inverting), in 16 chains. Chain 0 holds the 1,043 scanned clk_agent flops
and chains 1 to 15 the clk_mesh flops, about 1,520 each at 16 regions. No
chain mixes clocks, so no lockup latches are needed, and no chain ends on a
synchronizer's first stage. The chains are stitched by location after the
first global placement, so scan_in and scan_out have no function in the
RTL.

The testbench runs are these. The random run is repeated with seeds 1 to
3 (+seed=N). With +sync_late=N the testbench is built with the
synchronizer's simulation model (define SYNC_CELL_LATE_MODEL), whose first
flop keeps its old value for one more edge after about N percent of the
pointer changes, chosen from the change time and the seed. The testbench
makes the same choice, so it knows each flit's e0. Synthesis never sets
the define.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Run
     - Purpose
   * - +test=workload
     - sustained traffic from a source that never pauses, printing ingress
       and egress throughput and giving the activity for power
   * - +test=latency +sync_late=20
     - credited requests alone and back to back, granted re-sends, the R7
       window at every offset from -1 to 6 cycles after e0, requests right
       behind configuration writes and reads (one of them decided right
       after a TARGET write of its target), a request behind a run of
       one to four granted re-sends five cycles apart or three in
       consecutive cycles, re-sends of targets 0, 10, 1, 2 (and
       on to 9) that fall due one a cycle and must go in that order, a
       configuration read behind an older credited request while 8 to 14
       re-sends fill the egress, the R7 window and two credited requests
       behind a flit that showed in the same cycle (S1 backlog), and the
       R7 window at offsets 0 and 2 on each of the 64 targets
   * - +test=bounds
     - both bounds at the edge of the traffic condition: credited requests
       behind a dequeue round robin over eight lists, the R7 window behind
       that round robin, a granted re-send beside a list that drains in
       every cycle while a read reply waits, and 1,200 flits from a source
       that never pauses while the mesh places one re-send's earliest
       cycle in every cycle that the stream leaves free
   * - +test=one_target
     - one list drained at one flit per cycle while its own requests keep
       arriving, 500 cycles on target 4 and 20 cycles on each of the other
       63 targets
   * - +test=config
     - register map, refused writes, regions and slice count reprogrammed
       under traffic, region misses
   * - +test=credits
     - credit limits, back-to-back requests to one target, request buffer
       filled to exactly 512 entries, pop and append on a one-entry W[t]
       and R[t], and on a two-entry W[t] of each of the 64 targets
   * - +test=retry
     - retries, re-send order, a retry and a grant for one target in
       either order and in one cycle, two credits racing one retry, retry
       buffer and one bank full, a granted re-send under full send load,
       40 bursts in which a retry and a grant of different targets
       fall due in each of eight cycles, so that the due queue's tail goes
       twice round its 256 entries with a backlog behind it, and on
       targets 0, 33 and 63 a retry that reaches R[t] zero to two cycles
       after a re-send of t was picked, with C[t] covering it, one short,
       or one short with a grant whose port cycle is that cycle or the one
       before
   * - +test=resets
     - each reset alone in mid-traffic, an access in the first cycle after
       each reset, configuration read back after a mesh reset
   * - +test=passthrough
     - fill bus delay of exactly two edges, across resets
   * - +test=random +sync_late=25
     - random traffic, configuration and mesh returns, checked against the
       reference model

Targets that no region of the standard map reaches (63 with 16 regions)
are reached by pointing the last direct region at them for their case.

Every run times each request that finds a credit and each re-send. The
bench decides from the port events alone, by the rules of the Biobio-SAM
interface (sections Credits and retries, and Latency and throughput
figures), whether a request finds a credit, when a re-send is due and
whether the traffic condition holds. S1 takes one flit per cycle, so a
flit's decision is three cycles after the later of e0+1 and the S1 cycle
of the flit before it plus one. A decision in cycle d is judged in d+4,
when a re-send picked in d shows at the egress. Each target's credits are
paired with its commitments oldest first. A send from W is picked in a
window that the ports bound (from its decision + 2 to its injection - 4,
never in a cycle with a re-send pick, never while R[t] holds a request,
in W[t] order). Where the pairing depends on where in that window the
pick falls, the re-send's due cycle is a range. A credit that would have
let the re-send go before a cycle without any re-send pick is dropped
from the range, since the due queue picks in every cycle in which it
holds an entry. The re-send is timed from both ends of what is left, and
each must meet the bound.

The bench judges the condition as the interface states it. It gives every
flit of the request stream its earliest cycle five cycles after its S1
cycle, and every re-send the later of its retry + 6 and its credit + 5,
and it checks every window inside a send's lifetime. The lifetime runs
from the send's earliest cycle back over every flit that was still waiting
then (for a re-send only other re-sends, for a request also credited
requests and responses) up to the cycle in which the send shows. A
re-send whose earliest cycle is a range is tried at every place in its
range, up to 256 placements. A request is held to 9 cycles and a re-send
to 7 whenever the condition holds. A request also needs S1 to take it
at most three cycles after e0+1, admission not to wait over the 48 cycles
before its decision (W within four of 508, or eight or more responses
from S1 on, by the upper count) and a free retry row in each bank.
Re-sends are timed whatever admission and the banks do. A TARGET write's
limit counts as credits whose msh_crd_valid cycle is the one before the
write's decision.

The bench also checks these rules in every run:

- Re-sends are picked in the order in which they can first be picked
  (the later of the retry + 2 and the credit + 1), the retry's before the
  grant's within a cycle, for every pair whose credit is known.
- Within the condition the credited queue holds at most two requests, and
  a request that meets the other rules never finds it full.
- A response passes an older credited request only from cycle h + 13 on,
  where cycle h, from which it heads the response queue, is the cycle
  after its decision or the cycle in which the response before it showed,
  whichever is later, and a credited request never passes an older
  response.
- No flit shows before its earliest cycle.

What stays untimed is counted by reason and printed: a lifetime that
touches a reset, a request whose admission may have waited (its decision
cycle is then not known), a request that may have met a full retry bank,
and a send whose condition depends on where a ranged earliest cycle falls
among more placements than are tried or that some placements break. A
request or re-send that stays untimed although the condition holds over
its lifetime fails the run, and so does a probe (a request or re-send that
a test means to be timed) that goes untimed for any reason.

The credit and retry protocol is model-checked in Murphi before its RTL.
model/message holds the port, the mesh, two targets and two requests, and
delivers a credit and a retry for one target in either order and in the
same step, with a credit limit of 2. It has no timing, so re-sends of
different targets go in every order. model/pipeline follows credit_ctrl
cycle by cycle at the timing of sections Sends and the egress and Credits
and retries, with two targets, three requests, a credit limit of 2, three
request-buffer entries and three retry slots over two banks. It holds the
lists with their same-cycle pop and append, the due queue with the grant's
append at g1 and the retry's where it reaches R[t], the retry's entry
first, the credit decision with R[t] counted with the entering retry and
the re-send picked in the cycle before, the dequeue path with its queue,
the egress order, sends taking their slot in the bank that no re-send
reads, and the pick kept off the bank of the last enqueue. Both models
check no loss, no duplicate, per-target order and no deadlock, under the
mesh's promise of one grant per retry. The pipeline model also checks
credit conservation, both bank rules, that a first send leaves after every
re-send of its target whose retry reached R[t] by the send's commitment,
that no count is spent twice in one cycle, and that the due queue holds
exactly one entry for each request of R[t] that has its credit, fits its
capacity and can always pick its head. While the traffic condition of
section Latency bounds holds, it checks both latency bounds (a request
that left S1 a cycle late included) and a credited queue of at most two
requests. At its size the due queue holds at most two entries. It leaves
out the front end (a configuration write appears only as the flit before a
request), responses and the response queue, the reserved rows and the
enqueue's bank preference, the RTL's pop one cycle after the pick, full
queues (they take four requests) and starvation. The testbench alone
covers these, stream order with responses, and the bounds with more flits
in flight than three requests can give.


Estimates
=========

The following figures rest on estimates and are replaced by measured ones
as the runs produce them.

- The cell and flop counts, which come from synthesis before scan
  insertion and repair, and the outline, which comes from a trial
  placement.
- The SRAM timing figures (218 ps clock to output, 50 ps setup and hold)
  and the read-path margin, which come from the macro's typical-only model.
- The SRAM power of 2.0 mW per macro and all IR-drop figures, which rest on
  that figure, on the typical-only model and on the estimated cell power.
