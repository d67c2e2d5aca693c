Bagworm-WCB specification
=========================

Bagworm-WCB is the write-combining buffer in front of four DDR5 channels of a
server processor, eight subchannels of ten x4 devices each. Writes arrive
from the mesh as 32-byte beats, combine into 64-byte lines held on chip, and
leave toward the schedulers as whole lines with 16 check bytes. The code is
chipkill: a line forms eight interleaved RS(10,8) codewords, one byte per
device, so a slice corrects any one device, or two devices that the
failed-device map marks as erased. A line that is still partial when it is
chosen for drain is read from DRAM first, corrected, and completed with the
old bytes.

The chip carries three of these blocks. The block is built in ASAP7 at
1.0 GHz and has two levels: the top ``wcb_top`` with the crossbar, the request
path and the register block, and eight copies of the hardened partition
``wcb_slice`` (``u_slice0`` to ``u_slice7``), one for each subchannel. The
ports, registers and everything seen at them are specified in
:doc:`interface`. This page covers how the block works inside, its floorplan,
clocking, power and test, and how its main sizes were derived.

Throughput
----------

A slice takes one 32-byte beat per cycle and drains a line every two cycles.
At 1.0 GHz that is 32 GB/s against the subchannel's 25.6 GB/s
(DDR5-6400 on a 32-bit subchannel: 6.4 GT/s times 4 bytes). Whole lines
therefore never wait on the drain at the full DRAM rate, and the surplus
serves merges.

Slice pipeline
--------------

Each slice holds ``ENTRIES`` lines. Address match and lock state live in
flops. Line data sits in eight 64x64 masked 1R1W macros (bank ``d`` holds
device ``d``'s eight bytes of each line) and the byte-valid bits in a ninth.

========================  ===============================================================================
Stage                     Work
========================  ===============================================================================
ingress queue             Beats from the top enter a queue whose depth covers the counted credit round
                          trip to the crossbar arbiter plus one. Each pop returns one credit.
head                      The queue's head is a register of its own, so the match starts from a flop.
match                     The head beat is compared with every valid entry's tag. A hit on an unlocked
                          entry writes. A hit on a locked entry, a miss with no free entry, or a write port
                          taken by the merge holds the head. A miss allocates the lowest free entry. Tag,
                          state and ID flops update at the end of the cycle, so the next beat to the same
                          line hits.
write                     Registered data, byte masks and entry index drive the write ports of the eight
                          data banks and the valid bank. An allocating write clears the valid word and sets
                          the beat's bits. A hit sets bits only.
drain select              One entry every two cycles, only with a request credit and a drain credit free,
                          by the ranks of the interface page.
lock and read             The chosen entry is locked. Its valid word and line are read once every write
                          already taken for it has landed (select at t, write at t+1, read at t+2).
drain                     A full line is encoded and sent as two 320-bit beats on consecutive cycles, and
                          its write request goes to the request path in the same order. The entry is freed
                          in the cycle after the read, when its valid word shows the line full (t+3). Beat 0
                          leaves at t+5 and beat 1 at t+6.
merge                     A partial line sends a read request tagged with its entry index and gives its
                          drain credit back. Each registered return beat reads the valid bank again at its
                          tag, is decoded and corrected, and is written with the mask of invalid bytes.
                          The valid bank is not changed. After both halves the entry is unlocked and
                          ranks first for drain.
========================  ===============================================================================

The merge has priority over lock-and-read on the read port and over ingress
on the write port. A chosen entry can therefore wait for its read. Drain
select does not choose another entry while an earlier chosen entry still
waits, except in the cycle in which that entry is read, so no choice is lost
and two lines can still be read in consecutive cycles. A read and a write of one entry in the same cycle never
happen, because a locked entry takes no writes and a line is read only after
its last accepted write has landed. An assertion in the RTL checks both this
and the bound of 8 cycles from the last return beat to the unlock.

A return beat on the pins in cycle p is taken at p+1, its corrected half is
written and the line's event formed at p+3, and the entry is unlocked with the
bank write at p+4. That is 5 cycles of the 8 that the merge may take. A merged
line's first drain beat leaves about 12 cycles after its last return beat when
nothing else holds the read port.

Each entry keeps a merged flag and eight decode-failed flags, one for each
codeword. The drain poisons a codeword whose flag is set and whose eight
valid bits are not all set. We keep these flags in flops rather than setting
valid bits at the merge, because the valid bits must keep saying which bytes
were written anew. Otherwise a codeword completed by later beats could not be
told from one still holding failed old bytes.

Sizes
-----

``ENTRIES`` was set from the first synthesis of the partition at the slow
corner (run ``slice-synth-e48`` and its neighbours in ``runs/``). The plan asks
for the value in 48 to 64 that comes nearest 26,000 cells per slice.

=========  =============  =====================================
ENTRIES    Cells          Note
=========  =============  =====================================
64         32,615         first synthesis
56         30,655
48         28,532         chosen
=========  =============  =====================================

No value in the range reaches 26,000, so ``ENTRIES`` is 48. Each entry costs
about 260 cells (tag, state and ID flops, match, allocation and selection).
The match and selection changes made for timing after this choice brought the
partition to 30,221 cells at 48 entries. The top's own logic comes to 24,717
cells against its estimate of 15,000, most of it the flops of the two spines,
the eight feed registers and the request queues (run ``top-synth-1``). Both
stay within 1.5 times the planned sizes of the limits (52,000 and 30,000).

Memories
--------

Each slice has nine ``fakeregfile_64x64`` macros behind the wrapper
``wcb_sram_64x64``, 72 in all. Both macro clocks are ``clk``. The kit's
Liberty for this macro is typical only, and its Verilog model has other ports
than its LEF, so the project has its own model in ``sim/``. Every timing
figure that rests on the macro's view is an estimate, and sign-off applies a
10% derate to it.

Top level
---------

==================  ==================================================================================
Unit                Work
==================  ==================================================================================
mesh port (2)       Input registers at the pins and a two-entry skid buffer, so ``mesh{p}_ready``
                    comes from a flop. No logic lies in front of the first register.
crossbar            A round-robin arbiter for each slice between the two port heads, gated by the
                    slice's ingress credit counter. Each port drives one spine west along the north
                    band with one pipeline stage near the middle, and a feed register above each slice
                    picks the granted spine.
request path        Requests of each slice are pipelined west along the band into a queue of 8 at the
                    west edge and presented on ``sched{s}_*``. The queue returns a request credit to
                    its slice for each request that it sends.
register block      The AXI4-Lite channel logic runs on ``axi_clk``, and the registers behind it on
                    ``clk`` under ``rst_n``. The two sides exchange requests and responses by toggles
                    whose payload is held until the next toggle.
event path          A one-entry buffer for each slice feeds the 16-entry log in round-robin order.
resets              Two synchronizer flops for each reset in its own domain, then one retiming register
                    for each partition, and a matching stage for the top's own flops.
==================  ==================================================================================

Clocks
------

``clk`` runs at 1.0 GHz. ``axi_clk`` runs at 500 MHz, divided from the same
source outside the block, and its rising edges meet every other rising edge
of ``clk``. Paths between the two are timed in one cycle of ``clk`` and need
no synchronizer. In shift mode both clocks run at 10 ns.

The core clock must reach every flop and macro within 595 ps of the ``clk``
pin, with a skew of at most 100 ps measured flat across both levels, so that
the block balances with the scheduler and PHY-interface blocks. A tool-built
tree along the 500 um band costs 1 ps/um or more at SS, which alone would
spend the budget. The trunks are therefore built by script.

=====================================  ==========  ==============================================
Part                                   Budget      How
=====================================  ==========  ==============================================
top trunk, east pin to farthest slice  200 ps      SLVT ``BUFx12f`` along the band on M7 with a
                                                   non-default rule, about 0.4 ps/um
partition, clock pin to leaf           330 ps      spine from the middle of the north edge, a leaf
                                                   buffer after every clock gate
margin                                 65 ps       11% of the limit
=====================================  ==========  ==============================================

The top's own flops are balanced to the same total.

Inside each level the tree builder balances every tree under a clock gate or
a free leaf buffer on its own, so trees of different depth end at different
times. After the tree, each such tree whose flops arrive on average more than
10 ps early gets a chain of ``BUFx2`` delay buffers in front of its root. In
the partition the target is the 90th percentile of all its flops' arrivals,
so a few late trees do not raise the whole partition's insertion delay, and
at the top it is the mean arrival at the partition pins plus the partition's
own mean insertion. A gated leaf in the partition whose flops span more than
50 um gets a buffer for each 40 um run of them, since such a leaf, routed on
the lower layers, reached 586 ps of slew. ``axi_clk`` has a short tree at the
east end, so a chain of ``BUFx4`` buffers at its pin brings its flops to the
core clock's target, and paths between the two clocks keep their one-cycle
timing without thousands of hold buffers.

Resets
------

Every flop resets synchronously, because the kit's scan flops have no
asynchronous reset. Each reset pin goes through two synchronizer flops in its
own domain. One synchronizer cannot reach the flops of all eight partitions in
one cycle (about 770 um to the far corner of slice 0), so the core reset is
retimed by one register for each partition at its north edge, and the top's
own flops take a matching stage. Release therefore lands in the same cycle
everywhere.

Ready outputs are forced low from the first synchronizer stage. So no port
takes a transfer in the cycle before its logic enters reset, and ready rises
only after the logic has left it.

Test
----

Every flop is a scan flop. Each slice has four chains and the top four more,
36 at the top's pins. The kit's scan flop has only an inverted output, so a
chain inverts at every flop. Clock gates (``wcb_clock_gate``, an ``ICGx1``)
sit on the queue, tag, ID and pipeline registers, with their test enable from
``scan_en``.

Floorplan
---------

The eight partitions stand in one row along the south edge, slice 0 at the
west, with channels between them. A north band holds the top's logic. The
mesh ports sit on the north edge in the eastern part, port 1 nearest the
north-east corner, with the arbiters just below them. The spines and the
request path run west along the band, and the register block sits at its east
end beside the AXI pins. The return and drain buses of each slice leave on the
south edge directly below it, in subchannel order.

Inside a slice the data flows from north to south. Ingress pins, queue, match
logic and drain select sit in the upper part. The nine macros stand in two
columns in the middle with their pins facing a shared central channel, which
carries write data, masks and read data. The valid bank is at the top next to
the match logic. The merge decoder and the drain encoder sit in the lower part
against the south pins.

Partitions route up to M6 and the top up to M7, so the top crosses a partition
only on M7. M8 and M9 carry power.

Outline
~~~~~~~

The partition's core is sized for 52% utilization with its scan flops in
place, and its width is chosen so that the top comes out twice as wide as it
is tall. With eight partitions of width w in a row, channels of 9.936 um and
5.184 um at each end, the top is 8w + 80 um wide, and with the 4.32 um port
strip and the 50 um band it is h + 56 um tall. For a partition core area A this
gives 8w^2 - 32w - 2A = 0. At 48 entries the floorplan of run
``slice-place-3`` counts 5,555 um2 of cells with scan flops and 2,107 um2 of
macros, so A is about 14,700 um2 and the partition is 62.64 x 240.84 um. The
top is then 581.04 x 295.92 um (1.96 to 1), with a band of 50.76 um. Steps of
0.432 um in x and 4.32 um in y keep every partition pin on a track of the top.
Top cells stand only in the band and in the port strip: the channels and the
ends beside the partitions carry wires, since the top has no horizontal layer
over a partition (run ``top-grt-1``).

Partition port budgets
~~~~~~~~~~~~~~~~~~~~~~

The partition's ports are timed against the mean clock arrival of its own
registers, as the top's are. Their outside delays follow from the top's
floorplan.

=================================  ==================================  ======  =======
Partition ports                    Logic outside                       Input   Output
=================================  ==================================  ======  =======
north edge (feed, requests,        a band register above the           400 ps  400 ps
credits, map, control, events,     partition, at most about 83 um
reset, scan data)                  away
south edge (``ret_*``,             the top's pin straight below,       480 ps  480 ps
``drain_*``, ``drain_credit``)     through one port buffer
=================================  ==================================  ======  =======

The band's registers that face a partition (feed, request, map, control and
event registers and the reset retiming register) stand in the band straight
above it. A path between one of them and a partition pin is at most the band's
height plus half a partition's width long, 51 + 32 = 83 um. We estimate such a
path at about 150 ps at the slow corner (clock-to-output, one buffer and the
wire), so a budget of 400 ps leaves the top about 250 ps for it and for the
skew between the levels, which is at most 100 ps. The partition registers
every north input at its pin and drives every north output from a register,
and the 570 ps that remain of the cycle after the budget and 30 ps of
uncertainty are ample for that.

The south ports are the top's return and drain ports, with budgets of 450 ps,
and they reach the partition through the 4.32 um port strip and one buffer.
We keep 30 ps for that buffer and its wire, so the partition's budget is
480 ps and it has 490 ps between its pin and its register. The estimates
above are to be replaced by the top's placed timing.

Power
-----

The static drop limit of 3% per rail is shared between the levels, since
their drops add: 1% inside a partition and 2% at the top. Partitions use M1
rails with M5 and M6 straps, and M5 crosses the macros' M4 supply bars. The
top adds an M8 and M9 mesh fed from a regular bump pattern, and reaches the
partitions' M6 through M7. Each macro counts as 2 mW.

Known limits
------------

With two devices marked, RS(10,8) has no redundancy left. A poisoned codeword
then decodes as two erasures and is logged as corrected, and any further
error goes unseen. ``TWO_MARK_COUNT`` lets software scrub the subchannel
before it writes a second mark.
