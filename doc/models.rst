Protocol models
===============

The entry protocol of a slice was model-checked before its RTL was written,
with two Murphi models. The message model follows one slice and its
environment message by message: mesh beats, read and write requests, read
returns, drained lines and credits, with the scheduler and the drain receiver
doing whatever the interface specification allows. The pipeline model follows
the slice's own tables cycle by cycle, with the stalls, bypasses and port
priorities of the slice pipeline and nothing else. The sources are
``model/wcb_messages.m`` and ``model/wcb_pipeline.m``. ``make model`` generates
a checker for each configuration with rumur, compiles it with
``cc -O2 -mcx16`` and runs it, with its files in ``build/model/``. It runs
outside CI and takes about eleven minutes.

Message model
-------------

The model holds one slice with two entries and two line addresses. Each line
has two halves, and each half is one byte group and one codeword. Whenever the
queue head is empty, the mesh may offer a beat for either line and half, with
all bytes or no byte enabled. A beat that hits an open entry writes it, a beat
that hits a merging entry waits, and a miss takes the lowest free entry. Any
open entry may be chosen for drain while a request credit and a drain credit
are free, which covers every order that the drain ranks can produce. A full or
merged line leaves as a write request and a drained line. A partial line sends
a read request, gives its drain credit back and waits for its two return
beats, which may come in either order, after any delay and between the beats
of other reads.

The request path holds one request and the scheduler holds two. The scheduler
serves its requests in any order, except that a read waits behind every
earlier write of its line or takes that write's data by forwarding, and writes
of one line reach DRAM in the order of their requests. It pairs write requests
with drained lines in the order of arrival. The drain receiver holds two lines
and returns a drain credit when it has written one. One codeword in DRAM may
become uncorrectable during a run, and one core reset may happen. The reset
clears the slice and the request path, and the scheduler and the receiver drop
every request, line, read return and credit that they hold for the block.

Data is tracked by freshness instead of values. Every copy of a byte group (in
an entry, a drained line, a return beat or DRAM) is fresh while it holds the
newest accepted write to that group, stale once a later beat has been
accepted, and garbage when it was read from an uncorrectable codeword. Every
codeword copy also carries a decode-failed flag, which stands for an
uncorrectable or a poisoned codeword. After a core reset the contents of DRAM
become the reference, because the writes still held in the block are lost. A
message that its receiver does not expect, such as a return beat for an entry
that is not waiting for that half or a credit beyond the count that the slice
started with, stops the check as an error.

Pipeline model
--------------

The model holds the slice's tables with two entries and two line addresses:
tag and occupied, lock, merged, waiting and decode-failed flags for each entry,
the valid bank and the data bank (one byte group per half), the queue head,
the write stage, the chosen entry that waits for its read, the four merge
stages, and two request and two drain credits. One rule firing is one clock
cycle. The inputs taken at a clock edge (a new head beat, one return beat, a
request credit and a drain credit) are separate rules that fire between two
cycles, which is equivalent to registering them at the edge. Drain select may
choose any entry that the rules allow, or none.

The specification gives the stages but not the depth of the decoder, so the
model fixes the timing as follows.

=====================================================  ==========================
Event                                                  Cycle
=====================================================  ==========================
Head beat matched, entry hit or allocated              t
Beat written to the valid bank and the data bank       t+1
Entry chosen and locked                                s
Lock-and-read of the chosen entry                      s+2, or later while a merge holds the read port
Entry freed, or read request sent                      cycle of the read
Return beat on the port                                a
Merge reads the valid bank at the return's tag         a+1
Decode and correct                                     a+2 and a+3
Write port reserved, head held                         a+3
Merge write of the bytes that no beat wrote            a+4
Lock released and merged flag set (both halves done)   seen from a+5
=====================================================  ==========================

The lock is therefore released five cycles after the last return beat, against
the bound of eight. A read of a word that is written in the same cycle would
return the old word, but the model reports that case as a fault before the
value is used. The words of a freed entry are unknown until they are written
again.

Sizes and results
-----------------

============================  ========  =======  =====  ===============  =======  =======  ==========================================
Configuration                 Model     Entries  Lines  Groups per half  Request  Drain    Limits
                                                                         credits  credits
============================  ========  =======  =====  ===============  =======  =======  ==========================================
``messages``                  message   2        2      1                1        2        scheduler holds 2, one fault, one reset
``pipeline``                  pipeline  2        2      1                2        2        none
``pipeline_three_entries``    pipeline  3        3      1                2        2        no decode failures, depth of 18 firings
============================  ========  =======  =====  ===============  =======  =======  ==========================================

Both models started with two byte groups per half. The message model had
reached 188 million states after 31 minutes and the pipeline model 178 million
after 15 minutes, both still growing, so each was cut to one group per half.
Three entries are needed for the read-port case S1 below. At that size the
full state space had not finished after 20 minutes (171 million states), so
``pipeline_three_entries`` is explored only to a depth of 18 rule firings
(clock cycles and inputs together), on one thread so that the bound is exact.
With several threads rumur may reach a state first by a longer path and cut
it off. The counterexample of S1 is 15 rule firings deep (eight cycles).

The figures below come from one ``make model`` run on this checkout with rumur
2025.02.02, three threads for ``messages`` and ``pipeline`` and one thread
otherwise.

============================  ==========  ===========  =======  ===============================
Configuration                 States      Rules fired  Seconds  Result
============================  ==========  ===========  =======  ===============================
``messages``                  4,343,556   23,049,630   124      no error, every cover reached
``pipeline``                  4,054,398   15,028,129   106      no error, every cover reached
``pipeline_three_entries``    9,210,227   26,856,977   192      no error to a depth of 18
============================  ==========  ===========  =======  ===============================

The machine was shared with other jobs during the run, and earlier runs of
``messages`` took between 104 and 124 seconds. The seconds count the checker
only. The whole ``make model`` run took 10 minutes 44 seconds, most of it in
these three configurations and in compiling the generated checkers.

Properties
----------

=======================================================  ========  ===========================================================
Property                                                 Model     How it is checked
=======================================================  ========  ===========================================================
One entry per line                                       both      invariant
Credits balance                                          both      invariant over credits held, in flight and in use
A message is expected by its receiver                    message   error on an unexpected return beat, credit or line
Drained line pairs with the write request of its line    message   check at pairing
Writes of one line reach DRAM in order                   message   check when a write reaches DRAM
A merge never takes bytes older than a drained write     message   every byte group filled by a merge must be fresh
DRAM holds every accepted write once the block is idle   message   invariant on the idle state
Uncorrectable bytes never leave without poison           message   check at drain and invariant on DRAM
Every accepted beat drains and every credit returns      both      liveness: the idle state stays reachable from every state
No beat is lost or written to another entry              pipeline  check at the write port and on the drained line
A read never misses an accepted write                    pipeline  valid word and data at lock-and-read match the beats taken
No read and write of one entry in one cycle              pipeline  check on each bank's read and write port in every cycle
The merge never overwrites a byte written by a beat      pipeline  check at the merge write
Drained lines never overlap on the drain port            pipeline  check at lock-and-read of a full line
Lock released within 8 cycles of the last return beat    pipeline  cycle counter from the last return beat
=======================================================  ========  ===========================================================

Cover properties show that the cases behind these checks are reached: a read
waiting behind a write of its line, two writes of one line at the scheduler,
returns out of order, both entries merging, a merged line with an
uncorrectable codeword, a beat landing after its entry was chosen, a
lock-and-read waiting for a merge, the head held by the merge's write
reservation, a choice in the cycle of a read, a beat combining into a merged
entry, and two overlapping merges. rumur also reports a state with no way
forward as a deadlock. Since a core reset empties the block, the liveness
property would hold trivially before the run's one reset. Every state reached
before it is reached again after a reset from the start, where it is checked
properly.

``make model`` also runs 18 configurations with one rule of the design or of
the environment changed, and each must report its expected error (see the
last section). In this way every check was seen to fail once, except the two
credit-balance invariants and the pipeline model's ownership and progress
checks, which no configuration breaks.

What the models leave out
-------------------------

* Byte groups within a half, so a partly written codeword is not modelled. The
  poison rule is checked for halves that are written whole or not at all.
* The decoder's arithmetic. A decode is good or failed, and a corrected
  codeword counts as good. The two-mark limit of poisoning is not modelled.
* The second mesh port (the order between the ports is free at the slice),
  the ingress queue behind its head register and the ingress credits.
* Ages, ranks, the high watermark and flush. Any allowed entry may be chosen.
* The failed-device map, the event log, the counters and the AXI4-Lite port.
* Timing of the reset. The block, the schedulers and the receivers are reset
  together in one step, so a return beat sent before the reset can never
  arrive after the block has left it.
* More than one fault and one core reset per run in the message model.
* In the pipeline model, DRAM and the scheduler, which answer a read request
  with two return beats after any delay of one cycle or more.

Decisions
---------

* Freshness instead of data values, with garbage for bytes from an
  uncorrectable codeword and DRAM as the new reference after a core reset.
* The drained line carries its address in the model only, so that a wrong
  pairing of lines and write requests is seen.
* The scheduler may forward the data of the youngest earlier write of a line
  to a read of that line.
* Inputs of the pipeline model are rules between cycles rather than
  parameters of the cycle rule. The first version with all inputs as
  parameters had 1,836 rules and explored about 2,300 states per second.
* The pipeline model needs two request and two drain credits, because a
  choice in the cycle of a read needs a second credit of each kind.
* Drain select waits while a chosen entry still waits for its read, except in
  the cycle in which that entry is read (S1 below). Waiting until the read is
  over would allow only one line every three cycles. This was seen on review
  of the first fix, not by the checker, and the cover "entry may be chosen in
  the cycle of a read" now shows that the two-cycle rate is kept.

Counterexamples
---------------

Each counterexample below comes from one configuration of ``model/model.mk``.
In the testbench cases, A, B and C are lines of slice 0 (``addr[3:1]`` = 0),
beats come on mesh port 0, "full" means ``be`` all ones and "empty" means
``be`` zero. The testbench's scheduler and drain receiver follow every rule of
the specification, including the fixes proposed for S2 to S4.

======================================  ==========================================  ======================================================
Configuration                           Found                                       Class
======================================  ==========================================  ======================================================
``pipeline_select_ignores_read``        drain beats of two lines overlap            S1, fault of the specification (no rule)
``messages_writes_reordered``           writes of one line reach DRAM out of order  S2, fault of the specification (no rule)
``messages_reset_keeps_reads``          return beat lands in another line's entry   S3, fault of the specification (wording)
``messages_reset_keeps_writes``         drain credit beyond the slice's count       S4, fault of the specification (no rule)
``pipeline_merge_sets_valid``           valid bank read and write in one cycle      S5, fault of the plan, fixed in the specification
``messages_read_first``                 merge takes bytes older than a write        R14 confirmed
``messages_reset_keeps_returns``        return beat lands in another line's entry   R4 confirmed (returns)
``messages_reset_keeps_credits``        drain credit beyond the slice's count       R4 confirmed (credits)
``messages_locked_hit_allocates``       two entries for one line                    rule confirmed: a hit on a locked entry waits
``messages_partial_keeps_credit``       liveness violated                           rule confirmed: a partial line gives its credit back
``messages_no_poison``                  uncorrectable bytes drained without poison  rule confirmed: poison at drain
``pipeline_no_write_reservation``       merge write and beat write in one cycle     rule confirmed: the merge reserves the write port
``pipeline_read_at_t1``                 valid bank read and write in one cycle      rule confirmed: read at s+2
``pipeline_read_at_t1_unchecked``       valid word read misses an accepted beat     same fault with the port check off
``pipeline_unlock_at_last_return``      data bank read and write in one cycle       rule confirmed: unlock after the merge write
``messages_merged_line_lost``           DRAM misses an accepted write               check of the data check (merged line dropped)
``pipeline_merge_mask_inverted``        merge overwrites a byte written by a beat   check of the overwrite check (mask inverted)
``pipeline_unlock_bound_4``             lock held past the bound                    check of the bound check (bound set to 4)
======================================  ==========================================  ======================================================

The first versions of the models had one fault of their own. The
credit-balance invariants assumed that the environment drops everything at a
core reset, so in the reset configurations they fired before the real
consequence showed. They now apply only where the environment rules hold.

S1. Select while a chosen entry waits for the read port
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With three entries, A is partial and merging, B and C are full. B is chosen in
cycle 4, so its read is due in cycle 6. A's first return beat takes the read
port for its valid read in cycle 6, so B is read in cycle 7. C is chosen in
cycle 6 and read in cycle 8. The two lines are read in consecutive cycles and
need four drain beats in three cycles. A design with one register for the
chosen entry would instead overwrite B's choice and leave B locked for ever. The
specification says that the merge goes first on the read port but not what
select does while its choice waits. Proposed rule: drain select does not
choose an entry while an earlier chosen entry still waits for its read,
except in the cycle in which that entry is read. ``pipeline`` and
``pipeline_three_entries`` check the model with this rule.

#. Beat (A, half 1, empty). A is chosen and sends a read request with tag 0.
   The scheduler holds the answer.
#. Beats (B, half 0, full) and (B, half 1, full) in consecutive cycles, then
   (C, half 1, full) and (C, half 0, full).
#. One return beat for tag 0 (``ret0_beat`` = 0), sent d cycles after the last
   beat of B is taken, and the other beat 10 cycles later. Run d = 0 to 12.
#. Expect in every run: each drained line has its two beats on consecutive
   cycles, beat 0 first, with at most one beat per cycle. B and C drain intact
   with their write requests in the same order, and A drains with its old
   line.

The ``ordering`` run covers S1 on slice 0 for d = 0 to 12. B is read three
cycles before its first drain beat leaves, and a return beat on the pins in
cycle p holds the read port in p + 1, so the run with d equal to B's shortest
latency less 5 is the read-port case. There B must drain exactly one cycle
later than its shortest latency, and in every later run at its shortest
latency. No run may read B or C from DRAM, since both are whole.

S2. Writes of one line reordered by the scheduler
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A is written whole and drained (write W1), then written whole again and
drained (write W2) while W1 is still queued. A scheduler that serves W2 first
leaves W1's older line in DRAM. The specification orders a read after an
earlier write of its line, but says nothing about two writes. Proposed rule:
the scheduler writes the lines of one address in the order of their write
requests.

#. Hold ``sched0_ready`` low.
#. Beats (A, half 0, full) and (A, half 1, full) with data D1, then the same
   with data D2, after the first write request is presented.
#. Raise ``sched0_ready``.
#. Expect two write requests for A in order, drained lines D1 then D2, and D2
   in the memory model at the end.

The ``ordering`` run covers S2 on slice 0 with a scheduler that serves reads
first and delays each write by 20 cycles. It fails unless both writes of A
wait at the scheduler together.

S3. Core reset with a read request queued at the scheduler
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A (entry 0) sends a read request, and the scheduler takes it but has not
served it when ``rst_n`` falls. After the reset, B takes entry 0 and sends its
own read with tag 0. The scheduler then serves A's old request, and A's line
lands in B's entry. The specification asks the scheduler to drop every
outstanding read return, which a reader may take to mean only returns already
on their way. Proposed wording: during ``rst_n`` the scheduler drops every
request that it has taken from the block and every read return not yet
delivered.

#. Beat (A, half 0, empty). The scheduler takes the read request for A (tag 0)
   and does not answer it.
#. Pulse ``rst_n``. The scheduler drops the request.
#. In the first cycle after the reset ends, beat (B, half 0, empty). Answer
   B's read request (tag 0) with B's line.
#. Expect B to drain with B's line. Then offer both return beats for tag 0
   with A's line while no entry waits. Expect ``STALE_RETURN_COUNT`` to rise
   by two and nothing to drain.

The ``resets`` run covers S3 on slice 0. It checks that A's read is
outstanding at the scheduler when ``rst_n`` falls and that B is taken in the
first cycle in which ``mesh0_ready`` is high again. A's stale returns are then
offered while a partial line C holds entry 0 without waiting for a read, so a
return that is wrongly taken shows in C's line, and C must drain once after
one read of its own.

S4. Core reset with a write held by the scheduler or the receiver
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A is drained and the scheduler holds its write when ``rst_n`` falls. After the
reset the scheduler completes the write and the receiver returns a credit for
it, but the slice started again with its full count. A second run of the same
configuration, by hand with ``--max-errors``, also showed a drained line
paired with the write request of another line (a line whose request was still
in the block's request path at the reset), a drained line with no free line
buffer, and a deadlock. The specification asks the receivers to drop their
outstanding credits but does not say what happens to lines and write requests
they hold. Proposed wording: during ``rst_n`` the scheduler drops every write
request that it holds and the drain receiver frees every line buffer without
returning a credit for it.

#. Beats (A, half 0, full) and (A, half 1, full). Let the write request and
   both drain beats leave, and return no drain credit.
#. Pulse ``rst_n``. The scheduler and the receiver drop A.
#. After the reset, write 8 whole lines B1 to B8 with ``drain0_credit`` held
   low, then line B9.
#. Expect B1 to B8 to drain, B9 to wait until one credit pulse arrives, and
   each write request to pair with its own line.

The ``resets`` run covers S4 on slice 0. It checks that the scheduler holds
A's write and the receiver holds A's line without a credit when ``rst_n``
falls.

S5. Merge setting valid bits
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The plan set a half's valid bits in the same write as its merged data. When
the second return beat comes three cycles after the first, its valid read and
the first half's valid write fall in one cycle on one word. The specification
already leaves the valid bank unchanged during a merge and keeps the
decode-failed flags per entry.

#. Beat (A, half 1, empty). Take the read request.
#. Return beat 0 in cycle a and beat 1 in cycle a+3. Also run a+1, a+2, a+4
   and a+5.
#. Expect A to drain with its old line, its write request, and the first drain
   beat at most 16 cycles after the last return beat. The RTL assertion that
   no bank word is read and written in one cycle must hold.

Rules confirmed
~~~~~~~~~~~~~~~

Each of these configurations removes a rule that the specification already
states, and the checker shows why the rule is needed.

``messages_read_first`` (R14). A is written whole and drained (write W). A
beat for A with no byte enabled then takes a new entry, which is chosen and
reads A. A scheduler that serves the read before W returns the old line.

#. Beats (A, half 0, full) and (A, half 1, full) with data D1, then
   (A, half 0, empty) as soon as the write request appears.
#. The scheduler serves reads first but honours the rule (it waits for W or
   forwards W's data).
#. Expect A's merged line to be D1.

``messages_reset_keeps_returns`` and ``messages_reset_keeps_credits`` (R4). A
return beat sent before the reset lands in the entry of a new line, and a
credit owed before the reset arrives after it. The testbench case is that of
R4 in the design review: a reset in mid-merge, an access in the first cycle
after the reset, and a stale return offered after it, which must be dropped
and counted.

``messages_locked_hit_allocates``. A second beat for A arrives while A
merges. If it took a new entry, the line would have two entries.

#. Beat (A, half 0, empty). Hold the return.
#. Beat (A, half 1, full). It must wait.
#. Answer the read. Expect one read and one write request for A, and A's
   drained line with half 1 from the beat and half 0 from the old line.

``messages_partial_keeps_credit``. With two drain credits, partial lines A and
B are both chosen. If each kept its credit, neither merged line could drain.

#. Drain six whole lines and return no credit, so two credits are left.
#. Beats (A, half 0, empty) and (B, half 0, empty). Answer both reads.
#. Expect both merged lines to drain with no credit returned.

``messages_no_poison``. A's half 0 is uncorrectable in DRAM, and a merge fills
it. Without poison the garbage would leave as a good codeword.

#. Store A in the memory model with two wrong devices in every codeword of
   half 0 and no marks in the map.
#. Beat (A, half 1, full). Answer the read.
#. Expect the codewords of half 0 with both check bytes inverted, half 1
   encoded normally, and an event with UNCORRECTABLE set.

``pipeline_no_write_reservation``. A's first return beat comes in cycle a. A
beat for another line is matched in cycle a+3 and wants the write port in
cycle a+4, where the merge writes.

#. Beat (A, half 1, empty). Take the read request.
#. Send beats for other lines in every cycle while A's two return beats
   arrive, each at any cycle in a window of 10.
#. Expect every beat's bytes in its drained line.

``pipeline_read_at_t1``. A beat for A is matched in the cycle in which A is
chosen. A read one cycle later would meet the beat's write.

#. Send beats for A in every cycle (alternate halves, various byte masks) for
   40 cycles, with drain credits free.
#. Expect every accepted byte in the line drained for A that held it, checked
   against a model of the newest write to each byte.

``pipeline_unlock_at_last_return``. Releasing the lock when the last return
beat is read, before its merge write, lets the entry be chosen and read while
the merge still writes it.

#. Beat (A, half 1, empty). Take the read request.
#. Return beats one cycle apart. Offer beats for A in every cycle from the
   last return beat on.
#. Expect A's drained lines to hold every beat and the old bytes elsewhere,
   the lock released within 8 cycles (RTL assertion), and the first drain
   beat within 16 cycles.

The last three configurations of the table change the model itself and only
show that the data, overwrite and bound checks can fail. The cases above
already cover their behaviour in the testbench.
