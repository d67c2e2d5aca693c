Bagworm-WCB interfaces
======================

Bagworm-WCB takes 32-byte write beats from two mesh request ports, combines them
into 64-byte lines in eight partitions (one for each DDR5 subchannel) and sends
each line to its subchannel with 16 check bytes. A line that is still partial
when it is chosen for drain is read from DRAM first, corrected, and completed
with the old bytes. This page specifies what is seen at the ports and registers
of ``wcb_top`` and of the partition ``wcb_slice``, fully enough to verify from.

All times are in cycles of ``clk`` (1.0 ns) unless an interface names
``axi_clk`` (2.0 ns). The rising edges of ``axi_clk`` coincide with every other
rising edge of ``clk``.

Addresses and line layout
-------------------------

A mesh beat carries physical address bits 39 to 5 in ``mesh{p}_addr[34:0]``.

======================  ==========  ==========================================
Field                   Bits        Meaning
======================  ==========  ==========================================
half                    ``[0]``     half of the 64-byte line (PA bit 5)
slice                   ``[3:1]``   partition and subchannel (PA bits 8 to 6)
tag                     ``[34:4]``  line address (PA bits 39 to 9), 31 bits
======================  ==========  ==========================================

Beat byte ``j`` (``data[8j+7:8j]``, enabled by ``be[j]``) is line byte
``32h + j`` for half ``h``. Line byte ``k`` belongs to device ``k mod 8`` at
byte position ``k div 8``. Devices 8 and 9 hold the check bytes. Codeword
``i`` (0 to 7) is the byte at position ``i`` of each of the ten devices.

A coded beat (read return or drain, 320 bits) carries half ``h``, which is
positions ``4h`` to ``4h+3`` of all ten devices, so four whole codewords. The
byte of device ``d`` at position ``4h+q`` is ``data[32d+8q+7:32d+8q]``.

The code is RS(10,8) over GF(2^8) with field polynomial 0x11D and primitive
element alpha = 0x02. For codeword bytes ``c0`` to ``c9`` the syndromes are
``S0 = c0 + c1 + ... + c9`` and ``S1 = c0 + c1*alpha + ... + c9*alpha^9``
(sums are XOR). The encoder chooses ``c8`` and ``c9`` so that both are zero.

Decoding
~~~~~~~~

Each codeword of a returned half is decoded alone, with the failed-device map
of its slice (two marks, ``MARK0`` and ``MARK1``, 4 bits each).

* A mark of 10 to 15 names no device. Two equal marks count as one mark.
* With no mark or one mark, a codeword with ``S0 = S1 = 0`` is good. A codeword
  with ``S0 != 0`` and ``S1 = S0 * alpha^j`` for a device ``j`` (0 to 9) has
  one wrong byte, on device ``j``, and is corrected by adding ``S0`` to it.
  Any other syndrome makes the codeword uncorrectable.
* With two distinct marks ``a`` and ``b``, the two erased bytes are solved from
  ``e_a + e_b = S0`` and ``e_a*alpha^a + e_b*alpha^b = S1`` and added to them.
  The codeword is never uncorrectable. A device is counted as corrected only
  when its error value is not zero.

With two marks the code has no redundancy left. A poisoned codeword then decodes
as two erasures, and a further error goes unseen. The count of two-mark
decodes (``TWO_MARK_COUNT``) lets software scrub before it writes a second mark.

Merge and poison
~~~~~~~~~~~~~~~~

The merge fills every byte that no beat has written since the entry was
allocated with the decoded old byte. For an uncorrectable codeword the old
bytes are taken as read. When such a line drains, every codeword whose decode
failed during the entry's merge and whose eight data bytes are not all written
by beats is poisoned: both check bytes are inverted (XOR 0xFF), which keeps
``S0`` at zero and makes ``S1`` non-zero. A codeword whose eight data bytes were
all written anew is good and encoded normally, also when a beat completes it
after the merge.

Ports of wcb_top
----------------

Every input is driven by a ``BUFx2_ASAP7_75t_R`` and every output sees 10 fF.
Budgets count from the mean clock arrival at the registers.

================================  =====  ====  ======  ==========================
Port                              Dir    Bits  Edge    Budget
================================  =====  ====  ======  ==========================
``clk``                           in     1     east    core clock, 1.0 ns
``axi_clk``                       in     1     east    register clock, 2.0 ns
``rst_n``                         in     1     east    asynchronous, active low
``axi_rst_n``                     in     1     east    asynchronous, active low
``mesh{p}_valid``                 in     1     north   400 ps in
``mesh{p}_addr``                  in     35    north   400 ps in
``mesh{p}_data``                  in     256   north   400 ps in
``mesh{p}_be``                    in     32    north   400 ps in
``mesh{p}_id``                    in     8     north   400 ps in
``mesh{p}_ready``                 out    1     north   400 ps out
``sched{s}_valid``                out    1     west    400 ps out
``sched{s}_write``                out    1     west    400 ps out
``sched{s}_addr``                 out    31    west    400 ps out
``sched{s}_tag``                  out    6     west    400 ps out
``sched{s}_ready``                in     1     west    400 ps in
``ret{s}_valid``                  in     1     south   450 ps in
``ret{s}_beat``                   in     1     south   450 ps in
``ret{s}_tag``                    in     6     south   450 ps in
``ret{s}_data``                   in     320   south   450 ps in
``drain{s}_valid``                out    1     south   450 ps out
``drain{s}_beat``                 out    1     south   450 ps out
``drain{s}_data``                 out    320   south   450 ps out
``drain{s}_credit``               in     1     south   450 ps in
``s_axil_awvalid``                in     1     east    800 ps in, ``axi_clk``
``s_axil_awready``                out    1     east    800 ps out, ``axi_clk``
``s_axil_awaddr``                 in     12    east    800 ps in, ``axi_clk``
``s_axil_wvalid``                 in     1     east    800 ps in, ``axi_clk``
``s_axil_wready``                 out    1     east    800 ps out, ``axi_clk``
``s_axil_wdata``                  in     32    east    800 ps in, ``axi_clk``
``s_axil_wstrb``                  in     4     east    800 ps in, ``axi_clk``
``s_axil_bvalid``                 out    1     east    800 ps out, ``axi_clk``
``s_axil_bready``                 in     1     east    800 ps in, ``axi_clk``
``s_axil_bresp``                  out    2     east    800 ps out, ``axi_clk``
``s_axil_arvalid``                in     1     east    800 ps in, ``axi_clk``
``s_axil_arready``                out    1     east    800 ps out, ``axi_clk``
``s_axil_araddr``                 in     12    east    800 ps in, ``axi_clk``
``s_axil_rvalid``                 out    1     east    800 ps out, ``axi_clk``
``s_axil_rready``                 in     1     east    800 ps in, ``axi_clk``
``s_axil_rdata``                  out    32    east    800 ps out, ``axi_clk``
``s_axil_rresp``                  out    2     east    800 ps out, ``axi_clk``
``irq``                           out    1     east    800 ps out, ``axi_clk``
``scan_en``                       in     1     east    shift mode
``scan_in``                       in     36    east    shift mode
``scan_out``                      out    36    east    shift mode
================================  =====  ====  ======  ==========================

``p`` is 0 or 1 and ``s`` is 0 to 7. Each port is a separate top-level signal,
for example ``mesh1_data[255:0]`` or ``drain5_credit``.

Mesh request ports
~~~~~~~~~~~~~~~~~~

A beat is transferred in a cycle in which ``mesh{p}_valid`` and
``mesh{p}_ready`` are both high. ``mesh{p}_ready`` comes from registers (see
Resets) and does not depend on ``mesh{p}_valid`` in the same cycle. The sender may raise
valid without waiting for ready and must hold the beat until it is taken.

Beats of one port reach their slice in the order in which they were taken.
A port delivers beats in order, so a beat waiting for a slice that cannot take
it holds back the later beats of that port. The other port is not held.
Both ports can deliver to two different slices in the same cycle.

A beat with no byte enabled is taken like any other and can allocate an entry.

Scheduler ports
~~~~~~~~~~~~~~~

Each slice sends requests to its scheduler on ``sched{s}_*``. A request is
transferred when ``sched{s}_valid`` and ``sched{s}_ready`` are both high, and
is held until then.

=================  ===========================================================
Field              Meaning
=================  ===========================================================
``write`` = 1      write of one whole line, whose data is the next line on
                   ``drain{s}_*``
``write`` = 0      read of one line, answered by two beats on ``ret{s}_*``
``addr``           line address (tag)
``tag``            entry index; a read's return beats carry it back
=================  ===========================================================

Write requests and drained lines are in the same order, so the scheduler pairs
the k-th write request with the k-th drained line. A line may appear on the
drain port before or after its write request.

The block gets no completion for a write. The scheduler must therefore serve
a read after every earlier write of the same line on the same port, or
forward that write's data to it. It must also write the lines of one address
in the order of their write requests.

Read returns
~~~~~~~~~~~~

Each read is answered by exactly two beats, one with ``ret{s}_beat`` = 0 and
one with ``ret{s}_beat`` = 1, carrying the line as stored (ten devices, coded
beat layout). The beats may come in either order, with any delay, and
interleaved with the beats of other reads. The slice takes one beat in every
cycle in which ``ret{s}_valid`` is high and has no ready.

A return beat whose tag names an entry that is not waiting for that half is
dropped and counted in ``STALE_RETURN_COUNT``.

Drain port
~~~~~~~~~~

A drained line leaves as beat 0 and then beat 1 on consecutive cycles, with
``drain{s}_valid`` high in both and ``drain{s}_beat`` giving the half. The
drain port has no ready. The slice holds 8 drain credits after reset, one for
each line buffer of the receiver, and spends one for each line that it
drains. The receiver pulses ``drain{s}_credit`` high for one cycle for each
line buffer that it frees. It never returns more credits than the lines that
it has received since the reset.

AXI4-Lite register port
~~~~~~~~~~~~~~~~~~~~~~~

The register port runs on ``axi_clk``. The address is a byte address and
bits 1 and 0 are ignored. Every ready output comes from registers (see
Resets). The block
holds at most one write address, one write data and one read address at a
time, and answers each write with one B transfer and each read with one R
transfer. When a read and a write are both waiting, the read is served first.
AXI4-Lite sets no order between reads and writes, so the master must not rely
on this one.

Byte lanes whose ``WSTRB`` bit is low are not written. An action bit (such as
``FLUSH`` or ``LOG_POP``) acts when its byte lane is written.

``BRESP`` and ``RRESP`` are OKAY (0) unless the core logic is in reset, when
they are SLVERR (2) and read data is 0. An address with no register reads as
0, ignores writes and answers OKAY.

``irq`` is high while any bit of ``IRQ_STATUS`` is set together with its bit
in ``IRQ_ENABLE``. It comes from a register on ``axi_clk``.

Registers
---------

The registers live on ``clk`` under ``rst_n``. Only the channel logic of the
AXI4-Lite port lives on ``axi_clk`` under ``axi_rst_n``.

=======  ======================  ======  ==========  ==================================================
Offset   Register                Access  Reset       Fields
=======  ======================  ======  ==========  ==================================================
0x000    ``CONTROL``             RW      0x00000028  ``[6:0]`` HIGH_WATERMARK, ``ENTRIES`` - 8 after reset
0x004    ``AGE_PERIOD``          RW      0x00000400  ``[15:0]`` cycles of ``clk`` per age step, 0 stops ageing
0x008    ``FLUSH``               RW      0x00000000  ``[0]`` write 1 to start a flush; reads 1 while a flush is in progress
0x010    ``MAP0`` to ``MAP7``    RW      0x000000FF  ``[3:0]`` MARK0, ``[7:4]`` MARK1 of slice ``s`` at 0x010 + 4s
0x040    ``LOG_COUNT``           RO      0x00000000  ``[4:0]`` events held, 0 to 16
0x044    ``LOG_INFO``            RO      0x00000000  head event: ``[0]`` VALID, ``[3:1]`` SLICE, ``[11:4]`` ID, ``[21:12]`` DEVICES, ``[22]`` UNCORRECTABLE
0x048    ``LOG_TAG``             RO      0x00000000  head event: ``[30:0]`` TAG
0x04C    ``LOG_POP``             WO      none        a write with any byte lane enabled removes the head event, whatever its data
0x050    ``LOG_OVERFLOW``        RW      0x00000000  events lost; a write clears it
0x054    ``TWO_MARK_COUNT``      RW      0x00000000  return beats decoded with two marks; a write clears it
0x058    ``STALE_RETURN_COUNT``  RW      0x00000000  return beats dropped; a write clears it
0x060    ``IRQ_ENABLE``          RW      0x00000000  ``[0]`` LOG, ``[1]`` OVERFLOW
0x064    ``IRQ_STATUS``          RW      0x00000000  ``[0]`` LOG, high while the log holds an event; ``[1]`` OVERFLOW, set when an event is lost, write 1 to clear
=======  ======================  ======  ==========  ==================================================

Fields not listed read as 0. With the log empty, ``LOG_INFO`` and ``LOG_TAG``
read 0. The three counters are 32 bits wide and stop at their largest value.
A write with any byte lane enabled clears the whole counter. A write that
clears a counter sets it to the number of increments of that same cycle.

A map write takes effect for return beats that arrive 8 or more cycles of
``clk`` after its B transfer. A beat that arrives earlier may be decoded with
the old or the new map.

The log holds up to 16 events. An event is made for each merged line in which
at least one codeword had a non-zero syndrome. DEVICES has a bit for each
device whose byte was changed in any codeword of the line, whether or not a
beat had written that byte. UNCORRECTABLE is
set when any codeword of the line was uncorrectable. ID is that of the last
beat written to the entry before the merge ended. An event is lost when its
slice already holds one event that the log has not taken, or when the log is
full. An event is kept when the held one moves in the same cycle. Every lost event adds one to ``LOG_OVERFLOW``. So the events logged plus
those lost equal the merged lines with a non-zero syndrome.

Operation
---------

Combining
~~~~~~~~~

Each slice holds up to ``ENTRIES`` lines (see the specification for the
value). A beat whose tag matches an unlocked entry writes its enabled bytes
into that entry, and later bytes replace earlier ones. A beat that matches no
entry allocates the lowest free entry. A beat that matches a locked entry,
or finds no free entry, waits at the head of the slice's queue. Two beats to
one line in consecutive cycles combine. A slice takes one beat in every cycle.

Drain selection
~~~~~~~~~~~~~~~

A slice chooses at most one entry every two cycles, and only while it holds
a request credit and a drain credit. Candidates rank as follows, and within a
rank the entry with the highest age and then the lowest index goes first.

#. Entries whose merge has ended.
#. Entries that have timed out, and entries present when a flush was requested.
#. Entries whose two halves were each written whole by one beat.
#. While the slice holds at least HIGH_WATERMARK entries, every other entry.

Each entry has an age of 0 to 3. It is 0 at allocation and rises by one every
``AGE_PERIOD`` cycles on a step counter common to the slice, stopping at 3.
An entry of age 3 has timed out, which happens between 2 and 3 times
``AGE_PERIOD`` cycles after its allocation. After a change of ``AGE_PERIOD``
the next step comes within the new period.

The chosen entry is locked and its line is read once every beat already taken
for it has been written. A line with all 64 bytes written drains and sends a
write request. The entry is then free again. A partial line sends a read
request, gives its drain credit back and stays locked until its merge ends.

Merge
~~~~~

When a return beat arrives, its half is decoded, corrected and written into
the bytes of the entry that no beat has written. After both halves the entry
is unlocked, ranks first for drain, and drains as a whole line, possibly with
poisoned codewords. Beats that arrive after the merge combine as usual. With
a request and a drain credit free and no other merged entry waiting, the first
drain beat of a merged line leaves at most 16 cycles after its last return
beat, plus one cycle for each other return beat that arrives in that time.

Flush
~~~~~

A write of 1 to ``FLUSH`` marks every entry present in every slice. ``FLUSH``
reads 1 until each marked entry has drained. Entries allocated later do not
hold it. A beat still waiting in a slice's queue is in no entry, so the flush
does not cover it, even when the block took it before the write. No register
shows whether the queues are empty.

Where requests meet
~~~~~~~~~~~~~~~~~~~

========================================================  =====================================================================
Case                                                      Outcome
========================================================  =====================================================================
Both mesh ports send to one slice in one cycle            Both beats are taken. The order between them is free.
Both ports write the same bytes of one line in one cycle  The value that remains is the one of the beat written last. Which one that is, is free.
Both ports send to different slices in one cycle          Both proceed in the same cycle.
Both ports write the same bytes in different cycles       The order is free, and each beat lands whole. A port's beat can wait
                                                          behind that port's blocked beats while a later beat of the other port goes ahead.
A beat matches a locked entry                             It waits until the merge ends (then it combines) or the line drains (then it allocates).
A beat finds no free entry                                It waits until an entry is freed.
Merge write and a beat want the write port                The merge goes first. The beat waits one cycle.
Merge and a drain want the read port                      The merge goes first.
Return halves out of order or interleaved                 Taken in any order.
Return with a stale tag or a repeated half                Dropped and counted in ``STALE_RETURN_COUNT``.
Map write during a merge                                  Each beat uses the map in force when it arrives (see Registers).
Equal marks, or a mark of 10 to 15                        One mark, or no mark.
Log full, or the slice's event register still full        The event is lost and counted in ``LOG_OVERFLOW``.
A line found full with no drain credit                    It is never chosen without a drain credit, so it waits.
A read and a write of the same line at the scheduler      The scheduler serves the read after the write or forwards its data.
An AXI read and write waiting together                    The read first. The order is free for the master.
========================================================  =====================================================================

Resets
------

``rst_n`` and ``axi_rst_n`` are asynchronous at the pins and are synchronized in
their own domains. Release reaches every register of its domain in one cycle.

===================  ==================================================================================================
Reset                What it clears
===================  ==================================================================================================
``rst_n`` alone      The slices (entries, queues, credits, events), the crossbar, the request path and every register
                     of the register table, the map included. Slices hold their full credits again afterwards.
``axi_rst_n`` alone  The AXI4-Lite channel logic only. The registers, the map and all traffic are unaffected.
===================  ==================================================================================================

No port takes a transfer while the logic behind it is in reset. Each ready
output, and each response valid of the register port, is the AND of its own
register and the registered reset of the logic behind the port, so it
changes only at a clock edge.

Let the ``clk`` edges n to k be those that sample ``rst_n`` low. The core logic
takes its reset at edges n+4 to k+4, so it is in reset in the cycles that start
at edges n+3 to k+3. ``mesh{p}_ready`` and ``sched{s}_valid`` are low in each of
these cycles, and ``mesh{p}_ready`` rises again at edge k+5. A beat
taken at edge n+3 or earlier is lost with the reset. For example, with
``rst_n`` low at edges 10 to 14, a beat taken at edge 13 is lost, the mesh ports
are closed from edge 13, the logic takes its last reset at edge 18, and the
first beat after the reset can be taken at edge 20.

``rst_n`` must stay low for at least five ``clk`` edges (k >= n+4). The block
can still send a request up to edge n+3 and a drain beat up to edge n+4, which
the schedulers and drain receivers, in reset from edge n, drop.

Let the ``axi_clk`` edges a to j be those that sample ``axi_rst_n`` low. The
channel logic takes its reset at the ``axi_clk`` edges a+2 to j+2, counted in
``axi_clk`` cycles, and its ready outputs, ``RVALID`` and ``BVALID`` are low in
the ``axi_clk`` cycles that start at edges a+1 to j+1. The ready outputs rise at
edge j+3 at the earliest. An access
that the channel passed to the registers at edge a or earlier completes there,
and its response is lost with the channel's reset.

A core reset alone leaves the channel logic running. The channel sees the
core reset at the ``axi_clk`` edges from n+4 to k+5 (in ``clk`` edges), takes no
new transfer in the ``axi_clk`` cycles that start at those edges, and answers
with SLVERR every access that the registers have not done. The registers do no
access from edge n+4 until the channel has seen the reset end. So an access
that the port takes at an ``axi_clk`` edge up to n, with the channel idle, is
done before the reset and answered OKAY, and one taken after n and before the
ready outputs fall is answered with SLVERR. A response is given at the
``axi_clk`` edge after which its VALID is first high. Every response given at an
``axi_clk`` edge from n+6 to k+7 is SLVERR with read data 0, and every other
response is OKAY.

``rst_n`` is shared with the schedulers and the drain receivers of the block's
subchannels. During it the schedulers drop every request that they have taken
from the block and every read return not yet delivered, and the drain
receivers free every line buffer without returning a credit for it. A return
or a write issued before the reset could otherwise land in an entry allocated
after it, or a credit arrive on top of the 8 that the slice holds again. ``axi_rst_n`` is shared with the AXI4-Lite master.

Test ports
----------

In shift mode both clocks run at 10 ns and ``scan_en`` is high. Chains
``4s`` to ``4s+3`` of ``scan_in`` and ``scan_out`` run through slice ``s`` and
chains 32 to 35 through the top. The kit's scan flop has only an inverted
output, so a chain inverts its data at each flop. In functional mode
``scan_en`` is low.

Ports of wcb_slice
------------------

The partition serves one subchannel. Its ``ret_*``, ``drain_*`` and
``drain_credit`` ports are those of its subchannel at the top and keep their
budgets. The other ports face the top's band at the north edge and are
driven and taken by registers on both sides.

=======================  =====  ====  ======================================================
Port                     Dir    Bits  Meaning
=======================  =====  ====  ======================================================
``clk``                  in     1     core clock
``rst_n``                in     1     synchronous reset, active low, from the top's retiming stage
``scan_en``              in     1     shift enable and clock-gate test enable
``scan_in``              in     4     chain inputs
``scan_out``             out    4     chain outputs (low in the RTL, stitched in the layout)
``feed_valid``           in     1     one beat in this cycle
``feed_addr``            in     32    ``{tag[30:0], half}``
``feed_data``            in     256   beat data
``feed_be``              in     32    byte enables
``feed_id``              in     8     beat ID
``feed_credit``          out    1     one queue slot freed; the top starts with 8
``req_valid``            out    1     one request in this cycle
``req_write``            out    1     write (1) or read (0)
``req_addr``             out    31    line tag
``req_tag``              out    6     entry index
``req_credit``           in     1     one request slot freed at the west queue; the slice starts with 8
``ret_valid``            in     1     as ``ret{s}_valid``
``ret_beat``             in     1     as ``ret{s}_beat``
``ret_tag``              in     6     as ``ret{s}_tag``
``ret_data``             in     320   as ``ret{s}_data``
``drain_valid``          out    1     as ``drain{s}_valid``
``drain_beat``           out    1     as ``drain{s}_beat``
``drain_data``           out    320   as ``drain{s}_data``
``drain_credit``         in     1     as ``drain{s}_credit``
``map_mark0``            in     4     MARK0 of this slice
``map_mark1``            in     4     MARK1 of this slice
``high_watermark``       in     7     HIGH_WATERMARK
``age_period``           in     16    AGE_PERIOD
``flush_request``        in     1     one-cycle pulse: mark every entry present
``flush_busy``           out    1     a marked entry has not drained yet
``event_valid``          out    1     the event register holds an event
``event_ready``          in     1     the top can take an event in this cycle
``event_tag``            out    31    line tag
``event_id``             out    8     ID of the last beat written
``event_devices``        out    10    devices corrected
``event_uncorrectable``  out    1     a codeword of the line was uncorrectable
``event_dropped``        out    1     one-cycle pulse: an event was lost here, only when ``event_valid`` is high and ``event_ready`` low in the cycle in which it is formed
``two_mark_decode``      out    1     one-cycle pulse: a return beat was decoded with two marks
``stale_return``         out    1     one-cycle pulse: a return beat was dropped
=======================  =====  ====  ======================================================

``feed_valid`` carries one beat in each cycle in which it is high and has no
ready: the top sends a beat only while it holds an ingress credit. Each credit
pulse returns one. Requests work the same way with ``req_credit``. A return
beat is decoded with the marks that ``map_mark0`` and ``map_mark1`` held in the
cycle before it. An event
moves in a cycle in which ``event_valid`` and ``event_ready`` are both high.
Every output and every input of the north edge is a register output on the
driving side.
