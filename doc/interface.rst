====================
Biobio-SAM interface
====================

The top module ``biobio_sam`` accepts 128-bit request flits from the core
cluster on clk_agent and injects one flit per clk_mesh cycle into the mesh
stop. Each request is mapped by its physical address to one of 64 targets
and sent under that target's credits. The mesh answers every send with an
accept or a retry, and returns credits. Configuration packets travel in the
same request stream. A 512-bit fill bus passes through on clk_mesh.

The module has one parameter, REGIONS, the number of address regions
(default 16, legal 16 to 32).

This document holds what a testbench sees at the ports and registers. The
structure behind it and the derived sizes are in the Biobio-SAM
specification.


Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 20 7 7 12 10 44

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Meaning
   * - clk_agent
     - in
     - 1
     -
     - south
     - agent clock, 1.25 ns: any period of 1.25 ns or more, at any phase or
       drift against clk_mesh; either clock may stop between edges outside
       a reset
   * - rst_agent_n
     - in
     - 1
     -
     - south
     - agent reset, active low, asynchronous at the pin
   * - agt_req_valid
     - in
     - 1
     - clk_agent
     - south
     - a flit is offered
   * - agt_req_flit
     - in
     - 128
     - clk_agent
     - south
     - request flit or configuration packet
   * - agt_req_ready
     - out
     - 1
     - clk_agent
     - south
     - the port takes the flit. A transfer happens when valid and ready are
       both 1 at a rising clk_agent edge.
   * - clk_mesh
     - in
     - 1
     -
     - north
     - mesh clock, 1.0 ns
   * - rst_mesh_n
     - in
     - 1
     -
     - north
     - mesh reset, active low, asynchronous at the pin
   * - msh_out_valid
     - out
     - 1
     - clk_mesh
     - north
     - one flit this cycle, with no ready (the mesh stop always takes it)
   * - msh_out_flit
     - out
     - 128
     - clk_mesh
     - north
     - egress flit
   * - msh_out_dest
     - out
     - 8
     - clk_mesh
     - north
     - mesh node ID of the destination
   * - msh_out_tag
     - out
     - 8
     - clk_mesh
     - north
     - retry slot for kinds 0 and 1, zero otherwise
   * - msh_out_kind
     - out
     - 2
     - clk_mesh
     - north
     - 0 first send, 1 re-send, 2 configuration read response, 3 error
       response
   * - msh_crd_valid
     - in
     - 1
     - clk_mesh
     - north
     - one credit returned
   * - msh_crd_target
     - in
     - 6
     - clk_mesh
     - north
     - target index (0 to 63) of the credit
   * - msh_rsp_valid
     - in
     - 1
     - clk_mesh
     - north
     - one response to a send
   * - msh_rsp_retry
     - in
     - 1
     - clk_mesh
     - north
     - 1 retry, 0 accept
   * - msh_rsp_tag
     - in
     - 8
     - clk_mesh
     - north
     - retry slot of the send answered
   * - fill_in_valid
     - in
     - 1
     - clk_mesh
     - east
     - fill bus valid from the east LLC slice
   * - fill_in_data
     - in
     - 512
     - clk_mesh
     - east
     - fill bus data
   * - fill_out_valid
     - out
     - 1
     - clk_mesh
     - west
     - fill_in_valid delayed by exactly two clk_mesh edges
   * - fill_out_data
     - out
     - 512
     - clk_mesh
     - west
     - fill_in_data delayed by exactly two clk_mesh edges
   * - scan_en
     - in
     - 1
     - both
     - south
     - scan shift enable into the clock gates' SE, 0 in functional
       operation
   * - scan_in
     - in
     - 16
     -
     - south
     - scan chain inputs, unused in the RTL (chains are stitched in layout)
   * - scan_out
     - out
     - 16
     -
     - south
     - scan chain outputs, 0 in the RTL (chains are stitched in layout)

All clk_mesh outputs come straight from flops (the injection register and
fill stage B). agt_req_ready is a registered ready ANDed with the agent
reset synchronizer's output. msh_out_flit, msh_out_dest, msh_out_tag and
msh_out_kind carry meaning only in a cycle with msh_out_valid = 1.

The agent may offer a flit in every cycle. The port accepts one flit per
agent cycle, sustained, and injects one flit per mesh cycle while work is
waiting. The mesh may return one credit and one response in every mesh
cycle.


Formats
=======

Request flit and configuration packet
-------------------------------------

Bit 127 of an accepted flit tells a request from a configuration packet.

.. list-table::
   :header-rows: 1
   :widths: 14 40 46

   * - Bits
     - Request (bit 127 = 0)
     - Configuration packet (bit 127 = 1)
   * - 127
     - 0
     - 1
   * - 126
     - payload
     - 1 write, 0 read
   * - 125:120
     - payload
     - zero, ignored
   * - 119:112
     - source node ID, where an error response goes
     - source node ID, where a read response goes
   * - 111:76
     - payload
     - zero, ignored
   * - 75:64
     - payload
     - register address (12 bits)
   * - 63:52
     - payload
     - write data 63:52, ignored in a read
   * - 51:0
     - physical address
     - write data 51:0, ignored in a read

Payload bits are carried unchanged. The msh_out_flit of a first send or a
re-send is the request flit exactly as accepted.

Egress flits
------------

.. list-table::
   :header-rows: 1
   :widths: 10 22 30 20 18

   * - Kind
     - Meaning
     - msh_out_flit
     - msh_out_dest
     - msh_out_tag
   * - 0
     - first send
     - the request flit
     - NODE[target]
     - retry slot
   * - 1
     - re-send
     - the request flit
     - NODE[target]
     - the same retry slot as its first send
   * - 2
     - configuration read response
     - [127:64] = the packet's bits 127:64, [63:0] = the register value
     - source node of the packet
     - 0
   * - 3
     - error response
     - the request flit unchanged
     - source node of the request
     - 0

NODE[target] is read from the target table when the flit is injected.
Configuration writes produce no response.


Address map and hash
====================

- Region r matches when REGION_CTRL[r].enable is 1 and
  REGION_BASE[r] <= address[51:12] <= REGION_LIMIT[r]. Both bounds are
  inclusive and 40 bits wide. A region with base above limit matches
  nothing.
- When several regions match, the lowest index wins.
- If the winning region is not hashed, the target is REGION_CTRL[r].target.
- If it is hashed, the region's target field is ignored. With
  m = address & HASH_MASK, the hash is
  h = m[11:0] ^ m[23:12] ^ m[35:24] ^ m[47:36] ^ {8'b0, m[51:48]}
  and the target is h mod SLICE_COUNT. Targets 0 to SLICE_COUNT - 1 are
  therefore the home-node slices.
- If no region matches, the request is not sent. An error response (kind 3)
  goes out instead, to the request's source node, with the request flit
  unchanged and tag 0. It needs no credit.
- After a mesh reset, alone or with the agent reset, no region is enabled,
  so every request gets an error response until the regions are
  configured. An agent reset alone leaves the configuration as it was.

As an example, address 0xF_EDCB_A987_6543 with the reset HASH_MASK gives
m = 0xF_EDCB_A987_6540 and h = 0x540 ^ 0x876 ^ 0xBA9 ^ 0xEDC ^ 0x00F =
0x84C (2124). The target is 12 for a slice count of 48 or 44, and 4 for 40.


Registers
=========

Registers have a 12-bit address and 64-bit data. Reads of unused addresses
return 0, and writes to them are ignored. Bits that the table does not list
read as 0 and ignore writes.

.. list-table::
   :header-rows: 1
   :widths: 14 20 46 20

   * - Address
     - Name
     - Fields
     - Reset
   * - 0x000 + 4r
     - REGION_BASE[r]
     - [39:0] base, address bits 51:12
     - 0
   * - 0x001 + 4r
     - REGION_LIMIT[r]
     - [39:0] limit, address bits 51:12
     - 0
   * - 0x002 + 4r
     - REGION_CTRL[r]
     - [0] enable, [1] hashed, [13:8] target
     - 0
   * - 0x100
     - HASH_MASK
     - [51:0] mask applied to the address
     - 0x000F_FFFF_FFFF_FFC0 (bits 51:6)
   * - 0x101
     - SLICE_COUNT
     - [5:0] slice count, 40, 44 or 48
     - 48
   * - 0x102
     - STATUS
     - [0] target write refused, [1] slice count write refused. Both are
       sticky. A write of 1 clears a bit and a write of 0 leaves it.
     - 0
   * - 0x200 + t
     - TARGET[t]
     - [7:0] node ID and [19:16] credit limit (0 to 15), with the read-only
       fields [27:24] current credit count C[t] and [32] busy
     - 0

- r runs from 0 to REGIONS - 1. Addresses of regions r >= REGIONS
  (including 0x003 + 4r for every r) are unused.
- t runs from 0 to 63.
- A write of SLICE_COUNT with a value other than 40, 44 or 48 is refused.
  STATUS[1] is set and the register keeps its value.
- A write of TARGET[t] is refused while t is busy. STATUS[0] is set and
  nothing changes. Target t is busy while any of these holds: W[t] is not
  empty, R[t] is not empty, a send to t has not been accepted (a retry slot
  is held for t), or C[t] differs from the limit (credits are outstanding).
- An accepted TARGET[t] write sets the node, the limit, and C[t] to the new
  limit.
- Busy is a register. It rises at the edge after a request for t reaches
  the credit decision, so a write that follows such a request in the
  stream sees it. Busy falls at the third clk_mesh edge after the
  msh_crd_valid cycle of t's last credit, and at the fourth after the
  msh_rsp_valid cycle of its last accept. A testbench that needs a TARGET
  write to be accepted reads TARGET[t] first and writes only after a read
  shows busy = 0 with no traffic to t in between.

Configuration order
-------------------

A flit passes stage S1 (FIFO read), stages S2 to S4 (region compare,
region select and the two halves of the modulo) and the credit decision
before the egress. A configuration packet moves down these stages like a
request, one stage per cycle, and never waits. Each write takes effect in
the stage that reads the register: region, HASH_MASK and SLICE_COUNT
writes as the packet leaves S1, TARGET and STATUS writes at the credit
decision. Every request therefore sees exactly the writes ahead of it in
the stream, and a read returns the value after every earlier write.
Requests that are already waiting keep the target they were given.

Read replies and the error responses of requests that match no region
enter the response queue at the credit decision. Responses leave in stream
order among themselves and with the requests that find a credit.


Credits and retries
===================

Each target t has a credit count C[t], a waiting list W[t] of requests not
yet sent and a retried list R[t] of sends that the mesh retried.

- Every credit return for t (msh_crd_valid with msh_crd_target = t)
  increments C[t]. A credit that would take C[t] above 15 is dropped.
- A request for t finds a credit when, at its credit decision (cycle d),
  W[t] holds no request (a request taken from W[t] counts until its flit
  has left the request buffer's pipeline for the egress), R[t] holds no
  request, no re-send of t was picked in cycle d - 1 (that re-send shows
  at msh_out_valid in cycle d + 3), C[t] is at least 1, and the 4-entry
  credited queue holds fewer than four requests at the start of that
  cycle. It then spends its credit at once and waits for the egress in
  the credited queue. Otherwise it joins the tail of W[t] and is sent from
  there (kind 0).
- Retried requests are re-sent (kind 1) in the order in which they can
  first go. The k-th request of R[t] can go once C[t] is at least k: a
  grant lets it go in the cycle after its msh_crd_valid cycle, and a retry
  that finds its credit already there in the second cycle after its
  msh_rsp_valid cycle. Of two that can first go in one cycle, the retry's
  goes first. One re-send is picked per cycle, four cycles before its
  msh_out_valid cycle.
- A target with R[t] empty, W[t] not empty and C[t] > 0 sends the head of
  W[t] (kind 0), only in a cycle without a re-send pick, and targets take
  turns round robin. Each send spends one credit.
- Every send holds a retry slot, named by msh_out_tag, until the mesh
  answers it. An accept (msh_rsp_valid with msh_rsp_retry = 0) frees the
  slot. A retry (msh_rsp_retry = 1) puts the slot at the tail of R[t].
- A re-send reuses its slot and tag. Its credit is the grant that the mesh
  returns later as an ordinary credit.
- The egress injects, in this order: a re-send, which is never held back
  once picked; an aged response; the oldest request that found a credit
  and is free to go, once the responses that entered the queue before it
  have left; a response; the sends from W, in pick order. A response
  heads the response queue from the cycle after its decision, or from the
  cycle in which the response before it shows, whichever is later (cycle
  h). From cycle h + 13
  on it is aged: it is shown ahead of older credited requests, and only a
  picked re-send still goes first.
- A send takes its retry slot (tag) as it leaves. Slot bank = tag[7]. The
  slot lies in the bank that no re-send reads in that cycle, and the banks
  alternate otherwise. A send waits while that bank has no free slot.

Order
-----

- First sends to one target leave in arrival order.
- Re-sends to one target leave in the order of their retries, one per
  credit.
- No request finds a credit while R[t] holds a request or while a
  re-send of t picked in the cycle before its decision is on its way.
  Such a request waits in W[t], which sends only while R[t] is empty, so
  it leaves after those re-sends. A send from W shows at least four
  cycles after its pick, so it also follows a re-send picked in the cycle
  before. A re-send of t picked two cycles before a decision shows in
  cycle d + 2, before the request can. A retry enters R[t] two
  clk_mesh edges after the cycle in which msh_rsp_valid carries it, and a
  first send already committed then still leaves. A retry can therefore
  be followed by a first send of its target whose msh_out_valid cycle
  comes after the re-send, or up to six cycles after the retry's
  msh_rsp_valid cycle from the credited queue within the traffic
  condition. Every later first send to t leaves after the re-send.
- Order between different targets is free. Responses (kinds 2 and 3)
  leave in stream order among themselves. Between responses and sends the
  order is free, although the egress keeps responses and credited
  requests in stream order except where section Credits and retries lets
  one pass the other.
- The order between a re-send and a first send of its target that was
  committed before the retry reached R[t] is free.
- Sends from W have no latency bound. While credited requests, re-sends
  and responses fill every egress cycle, they wait.

Admission
---------

The front end admits a flit from the FIFO only while the free entries of
the 512-entry request buffer exceed the requests in S1 to S4, and
while the 8-entry response queue cannot overflow. No request is ever
dropped, and the request buffer can fill to exactly 512. When admission
waits, the FIFO fills and agt_req_ready falls.


Resets
======

Each reset is active low and asynchronous at its pin. Its assertion
reaches the reset synchronizers at once, agt_req_ready falls at once, and
the clk_agent registers take their reset values at the next clk_agent
edge. Every clk_mesh register takes a registered copy of the synchronized
reset, so the clk_mesh registers take theirs at the second clk_mesh edge
after the pin falls. The release is synchronized and takes effect a few
edges after the pin rises (two synchronizer flops, and on clk_mesh one
more register). Because registers reset at clock edges, both clocks must
run while a reset is asserted. A pulse of any length is enough.

.. list-table::
   :header-rows: 1
   :widths: 18 41 41

   * - Reset
     - While asserted
     - After release
   * - rst_agent_n alone
     - agt_req_ready falls with the pin, asynchronously. The pointers of
       both FIFO halves are cleared, which empties the FIFO, and the flits
       still in it are dropped. The read half can still read one flit at
       the first clk_mesh edge after the pin falls, and that flit is the
       accepted one. Flits already read out go on normally, so the flits
       handled are an initial part of the accepted stream and every later
       one is dropped.
       The mesh side keeps its configuration, credits, lists, retry slots
       and the requests in S1 to S4.
     - agt_req_ready rises only after both FIFO halves have left reset.
       A flit offered from the first cycle after release is accepted at
       the first edge with ready = 1 and handled normally.
   * - rst_mesh_n alone
     - The first clk_mesh edge after the pin falls is an ordinary edge. It
       can inject one more flit, which msh_out_valid shows until the second
       edge, and it can read one flit from the FIFO, which is dropped with
       S1 to S4. From the second edge, msh_out_valid is 0 and msh_crd and
       msh_rsp are ignored. Configuration returns to its reset values,
       every C[t] and limit to 0, the lists, buffers, retry slots and
       response queue are emptied, and requests in S1 to S4 are dropped.
       The FIFO is kept and not read, and no other accepted flit is lost.
       The agent port keeps accepting until the FIFO holds 8 flits, then
       agt_req_ready falls.
     - The FIFO drains in order. Configuration packets take effect
       normally. Requests meet the reset configuration, in which no region
       is enabled, and get error responses until the regions are
       programmed. A TARGET read shows busy = 0 for every target.
   * - both
     - as above, together
     - as above, together
   * - neither (fill bus)
     - fill_pipe has no reset. fill_out follows fill_in two edges later
       through any reset, as long as clk_mesh runs.
     - fill_out_valid is known two edges after fill_in_valid is known.

No port accepts a transfer while the logic behind it is in reset. A flit
counts as accepted only at a rising clk_agent edge before which
agt_req_ready was 1.


Where requests meet
===================

The table gives the outcome wherever two events meet on one target, list,
bank, slot or register. Where it says the order is free, either outcome is
correct and the testbench must accept both.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Case
     - Outcome
   * - Two requests for one target in consecutive cycles
     - The second sees the first's credit decrement. Both leave in arrival
       order. If the first waits in W[t], the second joins behind it.
   * - A new request for t while t sends from W[t] in the same cycle, or
       while a request taken from W[t] has not yet left for the egress
     - The new request joins the tail of W[t] and leaves after it. Nothing
       else changes.
   * - A new request that finds a credit while other sends are picked or
       waiting for the egress
     - The request goes to the credited queue. The egress takes it ahead of
       every send from W, so only re-sends and earlier credited requests or
       responses go before it.
   * - A retry for t, and a first send to t committed before the retry
       reached R[t]
     - The first send leaves, before or after the re-send (the order is
       free). From the credited queue it leaves at most six cycles after
       the retry's msh_rsp_valid cycle within the traffic condition, and
       from W it has no bound. First sends committed after the retry
       reached R[t] leave after its re-send.
   * - A retry and its grant for t arriving 0 to 2 cycles after a new
       request for t shows in the synchronized pointer, with C[t] = 1 and
       empty lists
     - The retried request finds C[t] = 1, reaches R[t] two edges after
       its msh_rsp_valid cycle and is picked then (due-order queue empty).
       At offset 0 it was picked two cycles before the new request's
       decision, so the request finds the grant's credit and leaves after
       the re-send within the request latency limit. At offsets 1 and 2
       the re-send was picked in the cycle before the decision or the
       retry reaches R[t] in it, so the request joins W[t] and leaves
       after the re-send, with no bound. The offsets assume the decision
       at e0 + 4. When S1 takes the request a cycle late, its decision and
       these outcomes move one cycle later (W[t] at offsets 2 and 3).
   * - A new request for t while R[t] holds a retried request that has no
       credit yet
     - The request joins W[t] and leaves after the re-send. It found no
       credit, because the credit in C[t] belongs to the retried request.
   * - A credit for t and a send for t in the same cycle
     - Both apply, so C[t] ends where it started.
   * - A request for t decided in the cycle after an accepted TARGET[t]
       write's decision
     - The write sets C[t] to the new limit at the edge after its
       decision, so the request finds that count (section Latency and
       throughput figures).
   * - A request for t at the credit decision (cycle d) with C[t] = 0 and
       empty lists, and a credit for t whose msh_crd_valid cycle is d - 2
       or d - 1
     - The request goes out as kind 0, from the credited queue when the
       credit came at d - 2 (it enters the count at d) and from W[t] when
       it came at d - 1. The testbench may accept either. The latency limit
       applies only in the first case, where the request finds the
       credit.
   * - A pop and an append on one list in one cycle, the list holding one
       entry (W[t] or R[t])
     - The popped entry leaves. The appended entry becomes the head and
       leaves next. Nothing is lost or sent twice.
   * - A request-buffer enqueue write and a dequeue read on one bank at
       one edge
     - Never. The pick that would read there waits a cycle, and the enqueue
       never waits. This is not visible at the ports, and the buffer fills
       to exactly 512.
   * - A send's retry-buffer write and a re-send's read on one bank at one
       edge
     - Never. The send takes its slot in the other bank. At the ports this
       shows only in msh_out_tag[7]. A send whose bank has no free slot
       waits in its queue, and a response may leave in its place.
   * - One retry slot
     - A tag belongs to one send from its commitment until its accept. A
       re-send keeps the tag. Two outstanding sends never share a tag. A
       freed tag may go to a later send, at a time that is free.
   * - A credit and a retry for one target in one cycle
     - Both take effect, and their order does not matter. For example,
       with a limit of 1 and A sent (C[t] = 0), A's retry and a credit
       arrive in one cycle. A is re-sent (kind 1) with that credit.
   * - Two credits and one retry for one target, in any order
     - Each credit is spent on the oldest request in R[t] at the time of
       the pick, else on the head of W[t], else on a direct send. A request
       is re-sent once for each retry, never twice.
   * - Re-sends of several targets that can first go in one cycle or in
       consecutive cycles
     - They are picked one per cycle in the order in which they could
       first go, the retry's before the grant's within a cycle, whatever
       their target indices.
   * - A configuration write and requests in flight
     - The packet moves down the pipeline without waiting, and the write
       takes effect in the stage that reads the register. Requests ahead
       of it in the stream use the old values, those behind it the new
       ones. Requests already in W keep their target.
   * - A configuration read and earlier writes
     - The read returns the value after every earlier write. Its response
       may leave after sends of later requests.
   * - A TARGET[t] write while t is busy
     - Refused, STATUS[0] set, TARGET[t] and C[t] unchanged.
   * - A SLICE_COUNT write of a value other than 40, 44 or 48
     - Refused, STATUS[1] set, SLICE_COUNT unchanged.
   * - A request that matches no region
     - Error response (kind 3) to its source node, tag 0, no credit spent.
       Other requests are not affected.
   * - A request that matches several regions
     - The lowest matching index wins.
   * - A request for a target whose limit is 0
     - It waits in W[t] with no credit. The mesh returns none, and a TARGET
       write is refused while W[t] is not empty, so it waits until a mesh
       reset. Software programs the target before any region reaches it.
   * - A credit that would take C[t] above 15
     - Dropped.
   * - A full request buffer or response queue
     - Admission waits, the FIFO fills and agt_req_ready falls. Nothing is
       dropped.
   * - A reset in mid-traffic
     - See section Resets. A mesh reset drops the mesh side's requests and
       the flit read at the first clk_mesh edge after the pin falls, but no
       other accepted flit in the FIFO. An agent reset drops the flits still
       in the FIFO.


Rules the mesh and software keep
================================

The port relies on these rules and does not check them. A testbench's
mesh model keeps them, and outcomes when they are broken are not specified
(except that an overflowing credit is dropped).

1. The mesh stop takes a flit in every cycle with msh_out_valid = 1.
2. The mesh returns at most the credits that were spent for a target, and
   one grant for each retry. A grant is an ordinary credit return, and
   targets do not reserve an entry for a particular retried request.
3. The mesh answers every send and re-send exactly once, with its tag,
   accept or retry. An answer to a send, and the return of the credit that
   it spent, come at the earliest in the cycle after msh_out_valid shows
   the send.
4. rst_mesh_n alone is released only after the mesh has completed or
   discarded every request, response and credit of this port, including a
   flit shown in the cycle after the pin falls. No response or credit from
   before the reset arrives after release.
5. Software programs TARGET[t] with a credit limit no larger than the
   entries that t holds for this port, before any region can reach t.
6. Both clocks run while either reset is asserted.
7. scan_en is 0 in functional operation.


Latency and throughput figures
==============================

The testbench prints these figures. The Gray write pointer is registered
at the clk_agent edge that accepts a flit and passes two flops on
clk_mesh, so at the ports the synchronized pointer shows the flit at the
second rising clk_mesh edge after that agent edge, or at the third when
the first flop resolves late. An agent edge that coincides with a clk_mesh
edge counts as before it. That cycle is e0. S1 takes one flit per cycle,
at e0 + 1 or one edge after the flit before it, whichever is later, and
the credit decision is three cycles after S1 takes the flit (cycle e0 + 4
when it took it at e0 + 1). The request latency counts clk_mesh cycles
from e0 to the cycle in which msh_out_valid shows the flit. A re-send is
due in the later of the msh_rsp_valid cycle of its retry and the
msh_crd_valid cycle of the credit that it spends. The pool C[t] spends its
credits oldest first, in the order of the sends' commitments: a request
that finds a credit commits at its decision, a send from W and a re-send
at their pick, which for a re-send is four cycles before its
msh_out_valid cycle. A TARGET write's limit counts as credits whose
msh_crd_valid cycle is the cycle before the write's decision, so a request
decided in the next cycle sees it. The port cannot tell a grant from any other
credit, so a grant that arrives before its retry can be spent by a first
send, and the retried request then waits for the next credit of its
target. The re-send latency counts from the due cycle to the cycle in
which msh_out_valid shows the re-send.

Both bounds hold under one traffic condition, which the specification
derives in its section Latency bounds. Each flit has an earliest cycle,
in which msh_out_valid would show it with nothing ahead of it. For a flit
of the request stream (request or configuration packet, whether or not
the egress takes it) it is five cycles after S1 takes it. For a re-send
it is the later of six cycles after its retry's msh_rsp_valid cycle and
five cycles after the msh_crd_valid cycle of the credit that it spends.

- Any n consecutive clk_mesh cycles hold the earliest cycles of at most n
  flits, or of n + 1 flits when n is three or less.
- For the request bound, each retry bank has a free slot (a tag with that
  value of bit 7 that is not outstanding), which holds whenever fewer than
  128 sends are outstanding.
- For the request bound, admission does not wait: W holds fewer than 508
  requests over all targets, and fewer than eight responses are queued or
  in S3 and S4, where every flit in S1 and S2 other than a write counts as
  one.
- For the request bound, S1 takes the request at most three cycles after
  e0 + 1. S1 takes one flit per cycle, so this fails only after
  admission waited, after a mesh reset held the FIFO, or behind several
  late resolutions close together.

Read replies and error responses meet the request bound under the same
conditions.

Within the condition the credited queue holds at most two requests, so a
request that meets the other conditions of section Credits and retries
never finds it full.

.. list-table::
   :header-rows: 1
   :widths: 28 56 16

   * - Figure
     - Definition
     - Limit
   * - request_latency_cycles
     - the largest request latency over the run's requests that find a
       credit (section Credits and retries) while the traffic condition
       holds, from e0 to their injection
     - at most 9
   * - resend_latency_cycles
     - the largest re-send latency over the run's re-sends that become due
       while the traffic condition holds
     - at most 7
   * - ingress_pct
     - accepted flits per agent cycle, in percent, over at least 1,000
       cycles with a source that never pauses
     - 100
   * - egress_pct
     - injected flits per mesh cycle while work is waiting, in percent
     - 100
