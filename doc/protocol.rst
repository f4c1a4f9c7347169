.. ===========================================================================
.. protocol.rst : Murphi models of the miss protocol
.. ===========================================================================

=====================================
Sandakan-DFU miss protocol models
=====================================

The miss protocol of the DFU (lookup, miss, merge, fill, replay, request
replacement and configuration drain) is checked in two Murphi models before
dfu_mshr is written. The message model (model/protocol/message.m) sees the
protocol as messages between the lookup, the miss entries, the L1 and the
ring, and any message that arrives in a state that does not expect it is an
error. The pipeline model (model/protocol/pipeline.m) steps the lookup
pipeline one core_clk cycle at a time, with the queue, tag, bank, LRU,
tracker and staging tables, and with only the send-backs and bypasses that
the specification states. ``make model`` builds and runs both and fails if
either fails. ``make model-rules`` turns each protocol rule off in turn and
fails unless every such run gives an error trace.

The models are compiled by rumur (Debian package ``rumur``, version
2025.02.02) to C, which is built with ``-O2 -mcx16`` and run on two threads.
Build output goes to /var/cache/dfu-build/model.

1 Models
========

1.1 Message model
-----------------

A lookup is one atomic step: it stages an out-of-range index as the null
descriptor, stages a hit, merges a miss into the entry that holds its line,
or allocates a free entry and sends the miss request. A full tracker leaves
the slot pending. Replays (waiters returned by a fill) go before every other
pending slot. The L1 takes a miss request, holds it and returns the fill in
any order. A fill writes the LRU victim's tag, stages the allocating waiter
and returns every other waiter to pending as a replay. A request with a new
index clears its slot's waiter bit and, if the slot allocated the entry, the
allocator flag.

The configuration transfer is the four-phase handshake of the interface
specification, section 4.3. The ring writes its snapshot and raises the
request only when idle (request low and its synchronized acknowledge low).
The core samples the request, lowers pref_ready, drains, loads the
snapshot, clears every live bit, raises the acknowledge and walks the tags
if the base changed. A request that falls before the load is abandoned. A
ring reset lowers the request, and a core reset clears the core side and
the misses held by the L1.

The following messages and events are errors in every state:

* a fill for an entry that is not waiting, or whose line differs from the
  entry's;
* a miss request for an ID that the L1 still holds, or an allocation of
  such an ID;
* a fill that finds a waiter that is not waiting;
* a request that rises before the acknowledge has fallen, or an
  acknowledge without a request;
* a snapshot written while the core may still load it.

1.2 Pipeline model
------------------

Each transition is one cycle. In a cycle the environment offers a prefetch
request, a texture issue or neither (never both), and the L1 may return the
fill of any miss it holds. A configuration commit and a BIST start arrive
between cycles. The stages are listed in the table below.

=====  =====================  ===============================================
Cycle  Stage                  Work in the model
=====  =====================  ===============================================
1      request register       held as the interface, section 6.1, requires
2      queue write and pick   coalesce or replace, pick with bypass
3      address                index times stride
4      tag read               base, bounds, tag read
5      compare                tag compare, tracker match or allocate, bank read
6      bank data              bank data, or the allocating waiter's slice
7-9    decoder                three stages of delay
10     staging write          sets the staged bit
=====  =====================  ===============================================

A texture issue is held in the issue register until it reads staging in a
later cycle. A fill is registered and written in the next cycle. Lookups go
back to pending in exactly two cases: a fill write in the cycle of their tag
read or compare, and a full tracker at compare. There is no other stall. A
commit or BIST start lowers pref_ready (and tex_ready for BIST), and is
served once the request register, the pending bits, the pipeline and every
entry are empty. BIST also waits for the issue register. The ready outputs
are taken as high whenever the rules allow, which is the most permissive
choice, so the RTL's registered readies must never accept where the model
would not.

2 Sizes
=======

Each model runs at the smallest size at which requests collide, listed in
the table below.

==========================  ==============  ==============
Item                        Message model   Pipeline model
==========================  ==============  ==============
Wave slots                  2               2
Kinds per slot              1               1
Heap indices                3               3
Configurations              2               2
Sets                        1               1
Ways                        2               2
Miss entries                2 and 3         2
Decoder stages              none            3
==========================  ==============  ==============

Both slots read the same heap, so two slots can wait on one line. Three
indices are needed because two ways evict nothing until a third line is
filled. Configuration 0 has its base at line 0 and three descriptors.
Configuration 1 moves the base up one line and holds two, so index 2 is out
of range and index 0 now lies in the line that index 1 used. A tag holds the
line offset within the heap, as in the RTL, so a stale tag after a base
change is seen as wrong data.

The message model runs twice. At two entries and two ways a replay can
never miss again, because its line is the most recent in the set and only
one other fill can come before it. At three entries the tracker is never
full, since one entry holds one line and there are three lines.

3 Properties
============

Every property below is checked in every reachable state. Each model also
counts a list of covers (merge, merge by another slot, replay, replay that
misses again, tracker full, fill victim equal to a matched way, fills on
consecutive cycles, rule 2 hold, null issue, commit abandoned before load,
and others), and a cover that is never hit fails the run.

===========  ================================================================
Class        Property
===========  ================================================================
Ownership    At most one entry per line and one tag per line in the set. No
             tag exists for a line that has an entry. Each busy entry has
             exactly one message (request, held miss or fill). A slot is in
             one place (pending, one stage, or one waiter mask). The
             allocator flag stands only with its waiter bit.
Data         Every staging write and every staged descriptor is that of the
             last request of its slot to pass the request register, taken
             from the configuration in force when it was accepted. Every
             texture issue returns the descriptor of the last request of its
             slot accepted before the issue, or null if none.
Order        A fill's line equals its entry's line. A miss ID is not reused
             before its fill returns. An older lookup is never staged after
             a newer request of its slot.
Deadlock     Message model: from every state, all requests can be staged
             and the handshake can return to idle (rumur liveness). Pipeline
             model: after traffic stops, with the L1 answering at once, a
             state that a cycle leaves unchanged before the unit is idle is
             reported (stuttering detection).
===========  ================================================================

4 Results
=========

The runs of ``make model`` gave the figures below, on two threads of the
project machine. The state counts are after symmetry reduction, since slots
and ways are scalarsets in the pipeline model.

=========================  ==========  =============  ======  =========
Run                        States      Rules fired    Time    Result
=========================  ==========  =============  ======  =========
message, 2 entries         1,354,840   11,434,192     34 s    no error
message, 3 entries         3,358,024   30,193,312     125 s   no error
pipeline                   4,785,408   25,447,168     169 s   no error
=========================  ==========  =============  ======  =========

Every cover was hit, and ``make model`` took about six minutes. The first
pipeline model, without symmetry and with a separate miss-send step and one
decoder stage, reached 12.8 million states in about ten minutes, and its
liveness proof then ran at about 2,800 states a second and was stopped. Allocating and sending a miss in one cycle and
making slots and ways symmetric brought the full three-stage decoder within
the five-minute limit, with deadlock checked by stuttering instead.

``make model-rules`` runs each model with one rule switched off. Every run
gave an error trace, as listed below.

=========  ==================  ===========================================  =====  =========
Model      Switch off          First failure                                Steps  States
=========  ==================  ===========================================  =====  =========
message    DROP_ON_REPLACE     a waiting slot has exactly one entry         4      62
message    CLEAR_OWNER         allocator is a waiter                        4      62
message    DRAIN_BEFORE_LOAD   staged descriptor is not that of the last    7      4,347
                               request
message    L1_RESET_WITH_CORE  fill for an entry that is not waiting        7      979
message    RESET_COVERS_CORE   snapshot written while the core may load it  8      467
pipeline   DROP_ON_REPLACE     a slot is in one place                       4      80
pipeline   CLEAR_STAGED        staged descriptor is that of the last        13     615,476
                               request
pipeline   HOLD_FOR_ISSUE      issue returned another descriptor            16     4,705,205
pipeline   FILL_SENDS_BACK     a live slot is pending, in flight, waiting   26     23,873
                               or staged
pipeline   FILL_SLICE_DELAY    two results enter the decoder in one cycle   11     348,286
pipeline   DRAIN_BEFORE_LOAD   read of an undefined bank row, whose tag     12     111,217
                               the walk cleared
pipeline   TAG_WALK            staged descriptor is not that of the last    25     2,351,941
                               request
=========  ==================  ===========================================  =====  =========

5 Decisions for the specification
=================================

Writing the pipeline model cycle by cycle forced the decisions below. Each
is a rule of the specification from now on.

1. The allocating waiter's slice is registered in the fill-write cycle and
   enters the decoder one cycle later, in the bank-data slot of that cycle.
   No lookup can read the banks while the fill writes them, so that slot is
   always free. Taken straight from the fill register into the decoder, the
   slice collides with a hit whose bank read fell in the cycle in which the
   fill was registered (FILL_SLICE_DELAY off). This costs one 256-bit
   register in dfu_data and one cycle of fill latency.
2. The fill send-back applies to every lookup in the tag-read or compare
   stage during a fill write: hits, misses and out-of-range lookups alike.
   A miss at compare in that cycle would merge into the entry being freed
   and never be served. An out-of-range lookup at compare would move into
   the bank-data slot that decision 1 gives to the allocator.
3. A replacing request drops its slot from the next value of every stage,
   so a lookup that moves between stages in that cycle, and the allocator's
   slice entering from the fill register, are dropped too.
4. The lookup pipeline never stalls. A staging write takes the staging port
   ahead of a waiting texture issue, which waits a cycle.
5. A request held for a texture issue is released in the cycle in which
   that issue reads staging. It is written to the queue in that cycle, so an
   issue accepted in the same cycle already sees it. tex_ready is low while
   a request is held, because the issue register is full.
6. A texture issue decides between null and waiting in its staging-read
   cycle. A request accepted before the issue has always reached the queue
   by then.
7. The ring's snapshot registers are not reset by ring_rst_n and are written
   only while the handshake is idle. The minimum ring reset (40 ns) must
   outlast the core's sight of the request falling and the fall of its
   acknowledge. A shorter reset lets the ring write a new snapshot while the
   core may still load the old one (RESET_COVERS_CORE off).
8. A commit whose base equals the copy's skips the tag walk but still clears
   every live bit.
9. The allocator flag is gated by the waiter bit in both models. There, a
   stale flag never gave wrong data, because its slot can only rejoin the
   entry with an index in the same line. In the RTL the flag also selects
   the slice position stored with it, which belongs to the old index, so the
   flag must still be cleared on replacement.

6 Counterexamples
=================

Each trace below is a testbench case. Most come from ``make model-rules``.
The runs marked as one-off changed the model by hand in the build folder,
some with structural invariants removed so that the data fault shows.

* Stale result after replacement (pipeline, drop off, one-off run with one
  decoder stage and structural invariants removed, 11 steps; with three
  stages it found no trace within five minutes). Slot 0 misses on index 1 and slot 1 on index 0. The fill of
  line 1 passes slot 0's slice to the decoder, and slot 0 then requests
  index 0. Without the drop, line 1 is staged for slot 0.
* Waiter lost in a freeing entry (pipeline, fill send-back off, 26 steps).
  Under configuration 1, slots 1 and 0 both request index 0 (line 1). Slot
  1 misses and allocates. Slot 0 misses at compare in the cycle in which
  line 1's fill is written, merges into the entry that the fill frees, and
  is never served. A one-off run that did not send misses back gave the same
  fault in 8 steps.
* Hit in the fill window (pipeline, fill send-back off, one-off run with
  structural invariants removed, 22 steps). A hit at compare in the cycle
  of a fill write moves into the bank-data stage together with the
  allocator's slice.
* Decoder collision (pipeline, fill slice straight into the decoder, 11
  steps). Slot 0 hits line 1 and reads the banks in the cycle in which the
  fill of slot 1's line 2 is registered. In the next cycle the fill is
  written and both slices enter the decoder.
* Out-of-range lookup in the fill window (pipeline, one-off run that
  exempted out-of-range lookups from the send-back, 26 steps). Under configuration 1, slot 0 requests
  index 2 and reaches compare in the cycle of a fill write for slot 1, so
  its null result and the allocator's slice meet in the bank-data stage.
* Issue answered with the newer descriptor (pipeline, hold off, 16 steps).
  Slot 1 requests index 0, a texture issue for slot 1 is accepted, and
  slot 1 then requests index 2. The new request hits line 2, which slot 0's
  miss has just filled, and is staged, so the issue returns line 2 instead
  of line 0.
* Stale staged descriptor (pipeline, staged-bit clear off, 13 steps). Slot 0
  misses on index 2 and requests index 0 as the fill's result is written to
  staging. Line 2 stays staged while the last request names line 0.
* Stale tag after a base change (pipeline, tag walk off, 25 steps). Slot 0
  fetches index 1 (line 1) under configuration 0. After the load of
  configuration 1, slot 1 requests index 1, hits the tag of line offset 1
  and stages line 1 instead of line 2.
* Lookup across a load (pipeline, drain off, 12 steps). A lookup hits at tag
  read, the configuration is loaded and the tags walked, and the lookup
  then reads the bank row of the cleared tag.
* Load before drain (message, drain off, 7 steps). Slot 0 requests index 2
  under configuration 0, a commit of configuration 1 is loaded at once, and
  the lookup stages null (index 2 is out of range there) instead of line 2.
* Replacement without waiter clear (message, drop off, 4 steps). Slot 0
  misses on index 0, then requests index 1 and is left in the old entry's
  waiter mask while pending again.
* Stale fill after core reset (message, L1 kept over core reset, 7 steps).
  Slot 1 misses on index 2 and the L1 returns the fill, then the core is
  reset. The fill arrives for an entry that is free.
* Short ring reset (message, 8 steps). A commit is seen by the core, the
  ring is reset and leaves reset before the core has seen the request fall,
  and the next commit writes the snapshot that the draining core may still
  load.

7 What the models leave out
===========================

The models leave out the items below, which the testbench covers.

* One kind per slot, so a drop that compared the slot alone would pass.
* One descriptor per line, so the slice position within a line is not
  modeled (see decision 9).
* One set, so every fill falls in every lookup's window, and the set
  compare of the fill send-back is not exercised.
* The 2 GB bounds limit, the error counters, stray fill IDs (the models
  send fills only for held misses), the uniform register port, BIST's
  March test and its length, scan and clock gating.
* In the message model, lookups are atomic, commits start only while the
  ring is idle (a commit written during a transfer is not queued), and a
  core reset loads the snapshot in one step instead of asking the ring.
* In the pipeline model, the ring side (a commit is one event), the miss
  output register and miss_ready (a miss is taken by the L1 in the cycle it
  is allocated, and its fill may return from the next cycle), a commit
  that keeps the base, and a commit and BIST start pending together.
* Progress under continuing traffic in the pipeline model. Fills of other
  slots' misses can keep sending a lookup back, and the model does not
  bound how often. Deadlock is checked only after traffic stops, and a loop
  longer than one cycle before idle is not detected there. Its liveness
  proof did not finish in the time limit.
