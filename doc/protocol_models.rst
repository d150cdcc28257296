Vertex fill protocol models
===========================

The vertex fill and reorder protocol of the front end is model-checked with two Murphi models,
which Rumur translates into C verifiers. ``model/murphi/fill_messages.m`` describes the protocol
as messages between the gather, the vertex tags, the fetch unit, the memory, the reorder buffer
and the vertex reader. ``model/murphi/fill_pipeline.m`` describes the same units cycle by cycle,
with the registered fill event and the bypasses that the specification states. Both are run at
the smallest size at which requests collide: two slots, three vertices, two reorder entries and
two outstanding vertex reads.

Running the models
------------------

You need the Debian package ``rumur`` and a C compiler. From the repository root, run:

.. code-block:: text

   make model

Each model is translated with four threads, compiled with ``cc -O2 -mcx16 -pthread`` and run
under a five-minute limit. The verifiers and their logs go to ``build/model/`` (set
``MODEL_BUILD`` to use another folder). The target fails when Rumur or the compiler is missing,
when a verifier reports an error or a liveness violation, and when a run reaches the time limit.
It runs three checks, because ``fill_pipeline_one_beat`` is ``fill_pipeline.m`` with one-beat
bursts (N = 1), so fill events can fall on consecutive cycles.

Message model
-------------

Each step of ``fill_messages.m`` is one message taken by one unit. A channel holds at most one
message, and a message that its receiver does not expect in its state is an error.

====================== ======================= ===========================================
Message                From, to                Unexpected when
====================== ======================= ===========================================
quad                   walker, gather          never (the gather takes it when idle)
lookup hit or miss     gather, vertex tags     never (a miss waits for a slot that is
                                               neither pinned nor pending)
AR request (ID 0, 1)   fetch unit, memory      a second index read is outstanding
R beat, ID 0           memory, fetch unit      no vertex read is outstanding, the slot at
                                               the head is not pending, or ``rlast`` does
                                               not fall on the last beat of the burst
R beat, ID 1           memory, fetch unit      no index read is outstanding
fill completion        fetch unit, tags        the slot is not pending
wake                   tags, reorder buffer    the slot is pending again
issue                  reorder buffer, reader  the entry has not issued
read                   reader, vertex SRAM     the slot is pending, was never written, or
                                               holds another vertex
unpin                  reader, vertex tags     the slot has no pin
====================== ======================= ===========================================

Memory returns the bursts of ID 0 in request order and may put an ID 1 beat between any two
beats. Any beat may carry an error response. The walker sends quads of one or two distinct
vertices, and any ready entry may issue, so the model allows every issue order.

Pipeline model
--------------

``fill_pipeline.m`` has one rule, a clock cycle. Its inputs are whether memory drives a beat of
the oldest burst, whether that beat is an error, ``axi_arready``, whether the operand store is
full, and the quad that the walker offers to an idle gather. Every register is read as it was
at the start of the cycle and written at its end.

========= =================================================================================
Cycle     Events of one vertex fill
========= =================================================================================
c         the last beat is in the registered R channel, and the fetch unit loads the event
c+1       the fill event is valid: the fill writes the vertex SRAM, the slot leaves pending
          (valid for OKAY, invalid for an error) at the end of the cycle, the slot's bit is
          cleared in every entry, the oldest entry with an empty mask is selected and its
          number written into the issue queue
c+2       the vertex reader can read the entry at the head of the issue queue
========= =================================================================================

The model has these tables: the slot table (tag, valid, pending, pin count and the vertex held
in the SRAM), the gather (quad, position, wait mask), the reorder buffer (phase, quad, mask of
waited slots and an age matrix), the issue queue, the AR queue, the queue of outstanding reads
and the R register with its beat count. The gather looks up one vertex a cycle. A hit on a
pending slot, or a miss, sets the slot's bit in the gather's wait mask, and the reorder entry is
written from that mask in the cycle after the last lookup.

The fill event is seen in three places in its own cycle:

* a lookup that hits the slot does not set its bit, which covers a lookup made in the cycle the
  fill completes;
* the gather's wait mask loses the bit, which covers a lookup made while the fill was in flight;
* an entry written in that cycle is written without the bit.

The stalls are the ones the specification states. The gather waits at a miss when no slot is
free and at the entry write when no entry is free. A vertex read waits for ``axi_arready``
and while the limit of outstanding reads is reached. The reader waits while the operand store
is full and in any cycle in which a fill writes the vertex SRAM.

Checks
------

=========== ======================================================= ===========================
Kind        Property                                                Model
=========== ======================================================= ===========================
ownership   the pin count of a slot equals the quads that hold it   both
ownership   a pending slot has exactly one fill in flight           both
ownership   a slot held by a quad keeps that quad's vertex          both
ownership   a vertex is live (valid or pending) in at most one slot both
data        a read finds the slot's fill completed and the slot     both
            holding the quad's vertex
data        no entry issues before all its fills have written       pipeline
data        the reader never reads a slot in the cycle its fill     pipeline
            writes
order       every beat belongs to the slot at the head of the       both
            outstanding reads, so bursts complete in request order
progress    a waited slot is pending (or its wake is in flight)     both
progress    from every state all quads can drain                    both (liveness)
progress    every state can reach another state (Rumur's deadlock   both
            check)
=========== ======================================================= ===========================

Results
-------

These figures come from a run of ``make model`` with the committed models, Rumur 2025.02.02 and
four threads.

====================== ============================= ========= ========== ====== ========
Run                    Size                          States    Rules      Time   Result
====================== ============================= ========= ========== ====== ========
fill_messages          2 slots, 3 vertices, 2        921,660   3,271,663  24 s   no error
                       entries, 2 reads, 2 beats
fill_pipeline          same, 2-beat bursts           253,937   2,647,173  72 s   no error
fill_pipeline_one_beat same, 1-beat bursts           138,319   1,072,491  30 s   no error
====================== ============================= ========= ========== ====== ========

A run of ``fill_messages.m`` with three reorder entries (the constant edited in a copy) explored
3,166,687 states in 121 s without error. With three slots and four vertices it passed 19 million
states in five minutes without finishing, so the committed size stays at two slots.

Neither model found a counterexample against the protocol as the specification states it. Each
model was then mutated in a copy to confirm that its checks fail. A violation of an invariant is
found within a few thousand states, and the exact count varies from run to run because four
threads search in parallel.

=========================================== ==================================================
Mutation                                    Outcome
=========================================== ==================================================
fill_messages: the wake does not clear the  "a waited slot is pending or its wake is in
gather's wait mask                          flight" fails; with that invariant removed, the
                                            liveness property "every quad drains" fails after
                                            all 1,183,696 states are explored
fill_messages: a hit on a pending slot does "read of a slot before its fill completed"
not wait
fill_pipeline: no bypass for an entry       "a waited slot is pending" fails; with that
written in the cycle of the fill event      invariant removed, the deadlock check fails
fill_pipeline: the gather's wait mask does  "a waited slot is pending"
not see the fill event
fill_pipeline: a lookup in the cycle of the "a waited slot is pending"
fill event sets the bit
=========================================== ==================================================

In the pipeline counterexamples, a second quad uses a vertex whose fill is in flight. Without the
entry bypass, its reorder entry is written in the cycle of the fill event and keeps the bit. Without
the wait-mask update, the quad looks the vertex up while the fill is in flight and then waits at
its entry write because both reorder entries are taken, so the fill event passes while the bit
sits in the gather. Without the lookup bypass, the lookup itself falls in the cycle of the fill
event. In each case the entry waits for a fill that has already happened.

Decisions
---------

The documents leave these points open. The models fix them, and the RTL must follow them.

1. A lookup matches only a slot that is valid or pending. A slot left invalid by an error
   response keeps its tag but never matches, so the next lookup of that vertex misses and
   allocates a slot like any other miss.
2. A miss may take any slot with no pin that is not pending, valid or not. The message model
   tries every such slot. The pipeline model takes the lowest-numbered one, like a priority
   encoder.
3. The gather pins a slot at its lookup, so a quad keeps its pins while it waits for a slot or a
   reorder entry. This cannot deadlock because the 64 slots exceed the 12 distinct vertices of
   one quad and the pins held by reorder entries are released by the reader without any help
   from the gather. The models check this with two slots and quads of up to two vertices.
4. The gather keeps a wait mask for its quad and writes the reorder entry from it, with the
   three bypasses above. The fill event selects among the entries as they were at the start of
   the cycle, so an entry written in a cycle can issue from the next cycle.
5. The final SRAM write of a fill happens no later than the cycle of its fill event. The reader
   reads at least one cycle after the issue, and a fill write always wins the SRAM, so the read
   can never meet the write of the same slot.
6. An error response completes the fill like OKAY: the data is written, the entries are woken
   and the slot is left invalid. Errors of all beats of a burst are collected.
7. Beats with ID 1 never advance the vertex beat count.
8. The reader unpins the slots of an entry and frees it in the cycle of its last read. The slot
   can be allocated again in the next cycle, which is safe because its read data is registered
   in that cycle and a new fill needs several cycles to arrive.
9. The issue queue is as deep as the reorder buffer, so the select never waits for it. The
   oldest ready entry is found with an age matrix.

What the models leave out
-------------------------

* Sizes: 2 of the 64 slots, 2 of the 16 reorder entries, 2 of the 16 outstanding reads, and
  quads of one or two vertices instead of up to twelve. The pipeline model checks bursts of one
  and two beats. Bursts of three and four beats, which write the two vertex SRAMs in different
  cycles, are not modelled.
* Data: a vertex's identity stands for its 64 bytes. Beat assembly into 256-bit words is not
  modelled.
* The tile store, walker and index cache. Index reads appear only in the message model, as ID 1
  traffic that shares the AR channel and interleaves with vertex beats.
* The reader reads each vertex of an entry once. The RTL reads the three vertices of each group,
  so a shared vertex is read more than once.
* The back end, except as the input that holds the reader.
* Resets, configuration changes and cache invalidation.
* Progress is checked as "can drain": from every state, a path exists on which memory answers
  and the walker stops. Fairness of memory is not modelled.

Bench tests from the models
---------------------------

Each mutation above is a fault that the testbench must be able to find. The internal latency
from a rasterizer transfer to its lookup is not fixed by the documents, so the tests sweep the
memory latency over every cycle in which the collision can occur.

======================== ===========================================================================
Test                     Scenario at the ports
======================== ===========================================================================
fill in the entry write  Case ``fills`` (N = 1) and ``rewrite_a`` (N = 5, two-beat bursts). Return
cycle                    every vertex burst a fixed L cycles after its AR handshake, beats on
                         consecutive cycles, with a separate run for each L from 0 to 40. Quads 1
                         to 15 of ``fills`` look up vertices A and B while their fills are in
                         flight, so for some L the fill event meets each lookup and each entry write.
                         Every pixel of ``expected.hex`` must leave, and the run must end.
fill while the reorder   Case ``small``. Answer index reads (ID 1) at once, but hold every ID 0
buffer is full           beat until 16 vertex reads are outstanding and no AR handshake has taken
                         place for 50 cycles, then return the bursts in order, one beat a cycle.
                         Because neighbouring quads share vertices, the gather then waits at an
                         entry write holding lookups of pending slots. Every pixel must leave.
error on a waited fill   Case ``fills``. Answer the first burst of vertex A with SLVERR on its only
                         beat. All 64 pixels must leave (values of quads that used A are not
                         predictable), ``VERTEX_ERROR`` must read 1, and a quad that looks A up after
                         the error must read it again, so a second AR with A's address appears.
index beat inside a      Case ``attr12`` (four-beat bursts). Put the ID 1 beat of an index read
vertex burst             between beats 1 and 2 of a vertex burst. Every pixel must match.
back-to-back fills       Case ``fills``. Return the bursts of A and B at once, hold the 16 bursts of
                         C_0 to C_15 until all are outstanding, then return them on 16 consecutive
                         cycles. Every pixel must leave, and the 16 quads must issue on consecutive
                         cycles.
======================== ===========================================================================
