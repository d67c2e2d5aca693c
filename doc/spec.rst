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
head                      The queue's head is a register beside the 8 queue slots, so the match starts
                          from a flop. The pop that fills it returns the credit.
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

Each data bank is written once for every beat that the slice takes and once
for every return beat that it merges, the valid bank once for every beat, and
no bank in any other cycle.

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
With the match and selection changes made for timing after this choice, the
partition of the first full build (RTL ``e786c92``) synthesizes to 30,074
cells and 9 macros at 48 entries (``cell-kinds-1``). The top's own logic comes to 24,717 cells
against its estimate of 15,000, most of it the flops of the two spines, the
eight feed registers and the request queues (run ``top-synth-1``), and to
25,000 cells in the first full build (``cell-kinds-1``). The planned size is therefore 30,074
cells for each partition and about 24,717 for the top. Eight partitions and
the top then come to 8 x 30,074 + 24,717 = 265,309 cells, against about
223,000 in the requirements (8 x 26,000 + 15,000). Both levels stay within 1.5
times the planned sizes of the limits (52,000 and 30,000).

Placement, the clock trees and repair add more. The table counts the first
full build's cells by kind with ``make cell-kinds`` (run ``cell-kinds-1``),
from the synthesized netlists and from the final databases of
``slice-final-9`` and ``top-final-7``. Taps, fill and macros are not counted.

==========  ===========  ===============  ===========  ===============
Kind        Partition                     Top's own cells
----------  ----------------------------  ----------------------------
\           synthesized  slice-final-9    synthesized  top-final-7
==========  ===========  ===============  ===========  ===============
logic       21,296       19,413           14,878       12,876
registers   8,662        8,662            10,009       10,009
clock       115          1,339            112          1,442
delay       0            393              0            1,836
hold        0            2,957            0            6,852
repair      0            2,608            0            6,490
port        0            1,111            0            6,301
tie         1            0                1            2
cells       30,074       36,483           25,000       45,808
==========  ===========  ===============  ===========  ===============

Clock cells are the clock gates and the trees' buffers, delay cells the
balancing chains in front of leaf trees, and port cells the buffers at the
pins. Repair cells are the buffers of electrical and setup repair. They
replace the synthesis buffers that the logic row loses, 1,883 in the partition
and 2,002 at the top. The partition grows by 21% and the top by 83%. As
placed, eight partitions and the top come to 8 x 36,483 + 45,808 = 337,672
cells, 51% above the requirements' 223,000. Most of the growth is hold, delay and repair buffers, and the top's
6,301 port buffers stand at nearly every one of its signal pins. The revised
clock plan is expected to remove most of the delay chains and of the hold
buffers behind the ``axi_clk`` crossing. Its counts are to be taken again
with ``make cell-kinds`` on the next full build.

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

The first full build missed both limits. At SS the latest sink saw 903.4 ps
with the 5% late derate, and the skew was 152.5 ps (run ``flat-5``). The trunk
reached the partition pins at 318.7 to 324.6 ps (``top-cts-7``), and the
partition's own tree added 342.9 to 475.6 ps (``slice-final-9``). The trunk
runs about 680 um from the east clock pin, up the east end into the band and
then west, so it has little to give. Most of the partition's latency lay below
the spine's taps, in the clock gates and in gated leaves that spanned up to
182 um, and that is where the budget below takes its cut. All figures of the
budget are at SS without derate.

.. list-table::
   :header-rows: 1
   :widths: 30 36 34

   * - Part
     - Budget
     - First build
   * - top trunk, ``clk`` pin to every partition clock pin
     - 300 to 320 ps, all within 15 ps
     - 318.7 to 324.6 ps (``top-cts-7``)
   * - partition, clock pin to every flop and macro clock pin
     - one window of at most 75 ps that ends by 240 ps (for example 165 to
       240 ps)
     - 342.9 to 475.6 ps (``slice-final-9``)
   * - flat, ``clk`` pin to every sink
     - at most 565 ps, skew at most 95 ps with the derate
     - 750.9 to 903.4 ps and 152.5 ps of skew, derated (``flat-5``)
   * - top's own registers
     - inside the flat window
     - 786.6 to 903.4 ps, derated (``flat-5``)
   * - registers on port paths
     - within 50 ps of the mean arrival
     - no figure taken

The latest sink is then at most 320 + 240 = 560 ps, inside the flat budget of
565 ps. The flat figures are measured with the 5% late derate on every
arrival, which turns 565 ps into 593 ps, just under the limit of 595 ps. The
spread is at most 15 ps from the trunk plus 75 ps inside the partition, 90 ps
plain and 94.5 ps derated, which is under 95 ps and leaves 5 ps of the 100 ps
limit. A trial tree on the revised floorplan measures the partition's window
before the split is relied on.

The partition's clock pin stays at the middle of its north edge. A pin at the
middle of a side edge would need a drop of about 139 um from the band down the
channel on M7, about 58 ps at the trunk's 0.46 ps/um, and would shorten the
spine inside by only about 92 um. The spine is already built of SLVT
``BUFx12f`` with a double-width rule. The spine therefore gets more taps, and
the clock gates are cloned by region, so that no gated leaf spans more than
about 40 um. In the first build a leaf whose flops spanned more than 50 um
got a buffer for each 40 um run of them, because such a leaf, routed on the
lower layers, reached 586 ps of slew. Cloning the gates by region keeps such
leaves from forming.

As built, the partition's tree runs from a root buffer beside the pin (the
specification's ``BUFx2`` driver then sees one input) down the spine to a
centre buffer, four quarter buffers and 32 taps. Below each tap stand the
clock gates, every one an ``ICGx2`` in SLVT, cloned so that each drives at
most 32 flops within a 36 um square, and a ``BUFx2`` in SLVT that stands in
for the gate's delay above each group of free flops. Each gate or stand-in
drives one leaf buffer, or two for more than 16 flops, since a leaf of 21
flops over 25 x 24 um reached 61.2 ps of slew at TT on its routed wire
(``slice-final-13``). Delay buffers in front of the early gates bring the
flops to the 90th percentile of their arrivals, and the register files'
feeds 15 ps ahead of it. At the tree stage the sinks lie at 239.9 to
281.2 ps (``slice-cts-14``, ``runs/slice_build_13.rst``), a window of 41 ps
that ends 41 ps after the budget's 240 ps.

The top's own registers take their clock from branches of the trunk whose
trunk and leaf latency falls inside the flat window, with one delay stage at a
branch's root where needed. The first build instead put a chain of ``BUFx2``
delay buffers in front of every early leaf tree of the band, 1,807 of them
(``top-cts-7``). Registers on port paths stay within 50 ps of the mean arrival
that the sign-off clock check uses, because the port budgets count from that
mean.

The AXI4-Lite clock
~~~~~~~~~~~~~~~~~~~

In the first build ``axi_clk`` reached its registers through a chain of 29
buffers at its pin, which moved its mean arrival at SS from 173.0 to 761.6 ps
(``top-cts-7``). The chain matched ``clk`` at SS only, and at FF hold from
``axi_clk`` registers to ``clk`` registers failed by 75.0 ps on 3,277
endpoints (``top-final-7``). The register block's ``clk`` and ``axi_clk``
registers therefore stand together, and both clocks reach them from
neighbouring taps through like leaf trees, built from the same cells on the
same wire layers, so that the two arrivals track across corners. Between any
register of the register block on one clock and any on the other, the
arrivals without derate may differ by at most 20 ps at FF and by at most 30 ps
at SS. The top's tree stage is to report both differences, which the first
build's flow did not do.

The limits come from the crossing's hold margin at FF. A crossing is timed in
one cycle of ``clk``, so hold is checked on the same edge at both ends. In the
worst failing path of ``flat-5`` at FF (``u_axil_channel.write_data[8]_reg``
to ``age_period[8]_reg``) the data reached the capturing register 88.8 ps
after its launching clock, and the capture needed 6.7 ps of hold and 8 ps of
uncertainty. That path holds while ``clk`` arrives at most about 74 ps after
``axi_clk``, and it failed because ``clk`` arrived 149.1 ps later. The
shortest crossing that the register block can have, a register feeding a
register through one gate, takes about 52 ps at FF (31.6 ps from clock to
output in the same path and about 20 ps for the gate, an estimate), which
leaves about 37 ps. A limit of 20 ps keeps about 17 ps of that for the 5%
derate on the leaf trees that the two clocks do not share and for wire, so
that the crossing needs no hold buffers. At SS the clock trees are slower by a
factor of about 1.43 (the top's mean arrival was 828.8 ps at SS and 578.1 ps
at FF in ``flat-5``), so a like difference between like trees reads about
29 ps there, and we allow 30 ps. Setup takes that easily, since the worst
crossing path at SS had 308.6 ps of slack in ``flat-5``.

Resets
------

Every flop resets synchronously, because the kit's scan flops have no
asynchronous reset. Each reset pin goes through a plain synchronizer of two
flops in its own domain (``wcb_sync``). One synchronizer cannot reach the flops
of all eight partitions in one cycle (about 770 um to the far corner of
slice 0), so the core reset is retimed by one register for each partition at
its north edge, and the top's own flops take a matching stage. Release
therefore lands in the same cycle everywhere. The eight retiming registers
share one input, and synthesis must keep them apart, one for each partition,
since a merged register would again have to reach all eight in one cycle. In
the first build synthesis merged them into one, which missed its path to
``u_slice0`` by 0.6 ps at SS (``flat-5``).

Each ready output is gated by the registered reset that resets the logic
behind it (``ready = ready_q & reset_released``). Ready is therefore low in
exactly the cycles in which that logic is in reset, and it changes only on a
clock edge. The flags that tell other logic that a domain is in reset, such
as the one that makes the channel logic answer SLVERR while the core is in
reset, are set from the same registered reset. For example, when ``rst_n``
falls, ``mesh0_ready`` falls on the edge at which the mesh port's logic enters
reset, so a beat offered in that cycle is not taken, and it can rise again on
the edge at which that logic leaves reset.

Two other schemes were set aside. Forcing ready low from the first
synchronizer stage taps a stage that can be metastable, and the sign-off reset
scheme admits only plain chains. Asserting the reset asynchronously at the
last stage would move the ready outputs at any point in the cycle, outside
their 400 ps budget, toward a mesh stop that is not in reset.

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

Inside a slice the data flows from north to south. The nine macros stand in
two columns against the partition's west and east edges, the west column
mirrored, so that the pins of all nine face one central logic region. With
the outline of 66.10 um (``slice-cts-9``), the core margins of 0.432 um, the
macros' width of 8.36 um and a keep-out of 3 um on each pin side, that region
is 66.10 - 2 x 0.432 - 2 x 8.36 - 2 x 3 = 42.5 um wide. The valid bank heads
the west column, next to the match and drain-select logic. The east column
holds four data banks and starts one slot lower, so the slab beside the valid
bank has macro pins on one side only, and the free slot above the east column
is open floor joined to the upper region and the central one. Ingress pins,
queue, match and drain select sit above the stack. Write staging, the line
read and the merge sit in the central region beside the banks, and the drain
output and return capture sit below the stack against the south pins.

The first build stood the two columns in the middle with all their pins in
one channel of about 13 um. The cells outside the columns reached those pins
only over the macros, and the detailed route stopped at 11,729 markers after
two passes, 72% of them beside the valid bank and in the pocket above the
shorter east column (``slice-route-9``). The keep-out on the pin side starts
at 3 um and is judged at global route, as is every floorplan. Detailed
routing starts only once global route leaves no overflow.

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
over a partition (run ``top-grt-1``). The larger netlist of the first full
build, with the floorplan's allowance for growth in placement, gave a
partition of 66.10 x 253.80 um (``slice-cts-9``) and a top of
608.69 x 308.88 um, 1.971 to 1 (``target-check-4``).

Partition port budgets
~~~~~~~~~~~~~~~~~~~~~~

The partition's ports are timed against the mean clock arrival of its own
registers, as the top's are. Their outside delays follow from the top's
floorplan.

.. list-table::
   :header-rows: 1
   :widths: 34 36 15 15

   * - Partition ports
     - Logic outside
     - Input
     - Output
   * - north edge (feed, requests, credits, map, control, events, reset,
       scan data)
     - a band register above the partition, at most about 83 um away
     - 400 ps
     - 400 ps
   * - south edge (``ret_*``, ``drain_*``, ``drain_credit``)
     - the top's pin straight below, through one port buffer
     - 480 ps
     - 480 ps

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
