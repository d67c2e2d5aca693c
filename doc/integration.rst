Bagworm-WCB integration notes
=============================

Bagworm-WCB is delivered as one hardened block, ``wcb_top``, with the eight
copies of the partition ``wcb_slice`` inside it, one for each DDR5
subchannel. The chip places three blocks, one for each group of four
channels. Each block has its own clock, reset, scan and register ports, and
nothing is shared between the blocks. What is seen at the ports and registers
is specified in :doc:`interface`, and how the block works inside in
:doc:`spec`.

The block comes in two revisions. The base is the block that the flow
builds from the frozen RTL. The ECO revision moves mesh port 1 from the north edge to the north half of the
east edge and gives both mesh ports 500 ps budgets. It is made by
``eco/mesh_port_move.tcl`` on the base's routed database, with the same RTL,
partitions and clock trees, and adds only the buffers that reach the new
pins. Everything on this page holds for both revisions unless a table gives
them separately.

========  ============================  ======================================  ===============================
Revision  Build folder                  Constraints                             Sign-off configuration
========  ============================  ======================================  ===============================
base      ``build/flow/wcb_top/``       ``constraints/wcb_top.sdc``             ``signoff/wcb_top.toml``
ECO       ``build/flow/wcb_top_eco/``   ``build/flow/wcb_top_eco/wcb_top.sdc``  ``signoff/wcb_top_eco.toml``
========  ============================  ======================================  ===============================

The ECO revision's SDC is a copy of the base's with
``eco/mesh_port_move.sdc.patch`` applied, which changes the two mesh ports'
budgets and nothing else. ``make final-top-eco`` builds the revision from the
base's database.

Pins
----

The block has 6,378 signal pins. Every pin sits on a track of its layer, is
as wide as that layer's wire and reaches 0.288 um into the block. The tables
give the order along each edge. The ports of a group follow in the order
listed, and each bus keeps its bits in rising order in the direction given.

.. list-table:: Pins of the base
   :header-rows: 1
   :widths: 10 34 30 12 14

   * - Edge
     - Ports, in order
     - Place
     - Layers
     - Pitch
   * - south
     - ``ret{s}_*``, ``drain{s}_credit`` and ``drain{s}_*`` of subchannel
       ``s`` directly below partition ``s``, slice 0 at the west (651 pins a
       subchannel). Under each partition, west to east: data bits 0 to 159,
       then the control bits, then data bits 160 to 319.
     - each pin straight below the partition pin that it feeds or is fed by,
       over the partition's width less 1 um at each end
     - return side (``ret{s}_*`` and ``drain{s}_credit``) M3, drain side M5
     - about 0.2 um on each layer
   * - north
     - port 0, then port 1, each west to east: ``ready``, ``valid``,
       ``id``, ``addr``, ``be``, ``data`` (333 pins a port)
     - port 1 ends 10 um from the north-east corner and port 0 116 um from
       it, each spanning 95.6 um
     - M5 and M7 alternately, ``ready`` on M5
     - 0.288 um, 0.576 um on each layer
   * - west
     - ``sched0_*`` to ``sched7_*``, south to north, each ``valid``,
       ``write``, ``addr``, ``tag``, ``ready`` (320 pins)
     - beside the band, from 1 um above the partitions to 2 um below the
       north-west corner
     - M4 and M6 alternately, ``sched0_valid`` on M4
     - about 0.15 um
   * - east
     - north to south: ``clk``, ``axi_clk``, ``rst_n``, ``axi_rst_n``, the
       ``s_axil_*`` ports in alphabetical order (``araddr`` first, ``wvalid``
       last), ``irq``, ``scan_en``, ``scan_in[0]`` to ``[35]``,
       ``scan_out[0]`` to ``[35]`` (184 pins)
     - south half, ending 4 um below the middle of the edge and spanning
       79.1 um
     - M6 and M4 alternately, ``clk`` on M6
     - 0.432 um

The south pins follow the partition's own pins. The partition spreads its
return side on M3 and its drain side on M5 over its width, each with its
control bits in the middle.

In the ECO revision only mesh port 1 moves. Its pins leave the north edge and
stand on the east edge beside the band, in the same order, so that the bit
that was nearest the north-east corner stays nearest it.

.. list-table:: Pins that the ECO revision changes
   :header-rows: 1
   :widths: 10 34 30 12 14

   * - Edge
     - Ports, in order
     - Place
     - Layers
     - Pitch
   * - north
     - port 0 alone, as in the base
     - ends 116 um from the north-east corner
     - M5 and M7
     - 0.288 um
   * - east, north half
     - port 1, south to north: ``ready``, ``valid``, ``id``, ``addr``,
       ``be``, ``data`` (333 pins), ``mesh1_data[255]`` at the north end
     - beside the band, from 1 um above the partitions to 2 um below the
       north-east corner
     - M4 and M6 alternately, ``mesh1_ready`` on M4
     - about 0.14 um, 0.28 um on each layer
   * - east, south half
     - clocks, resets, register port, interrupt and scan, as in the base
     - as in the base
     - M6 and M4
     - 0.432 um

Each moved input pin drives a new ``BUFx12f`` beside it, and ``mesh1_ready``
is driven by a new ``BUFx12f`` beside its old output buffer. A leg longer than
100 um gets a repeater of the same kind halfway. The revision adds no other
logic, and its sign-off holds it to the base's placement, clock trees and
partitions.

The block routes its signals on M1 to M7 and carries its power mesh on M8
and M9.

Port budgets
------------

Every input is timed as driven by a ``BUFx2_ASAP7_75t_R`` and every output
into 10 fF. Each budget is the part of the cycle that the logic outside the
block takes, counted from the clock edge at the mean arrival of the block's
own registers on that clock. The minimum outside delay is 0 ps, so hold is
checked with no delay outside. The specification holds the registers on
port paths within 50 ps of that mean arrival.

=============================================================  =======  ====================  ====================
Port group                                                     Clock    Base                  ECO revision
=============================================================  =======  ====================  ====================
``mesh{p}_valid``, ``_addr``, ``_data``, ``_be``, ``_id``      clk      400 ps in             500 ps in
``mesh{p}_ready``                                              clk      400 ps out            500 ps out
``sched{s}_valid``, ``_write``, ``_addr``, ``_tag``            clk      400 ps out            400 ps out
``sched{s}_ready``                                             clk      400 ps in             400 ps in
``ret{s}_*``, ``drain{s}_credit``                              clk      450 ps in             450 ps in
``drain{s}_valid``, ``_beat``, ``_data``                       clk      450 ps out            450 ps out
``s_axil_*`` inputs                                            axi_clk  800 ps in             800 ps in
``s_axil_*`` outputs, ``irq``                                  axi_clk  800 ps out            800 ps out
``scan_in``, ``scan_out``                                      clk      400 ps in and out     400 ps in and out
=============================================================  =======  ====================  ====================

The functional budgets hold in the shift mode as well. The scan data ports
have no setup check in the functional mode, because ``scan_en`` is held low
there and no flop takes its scan input. ``scan_en`` itself is static in each
mode (low in functional mode, high in shift). The reset pins are
asynchronous. Each feeds only its synchronizer, and the SDC bounds the wire
from the pin to it at 500 ps with no hold check.

Clocks
------

``clk`` runs at 1.0 GHz and ``axi_clk`` at 500 MHz. Both come from one source
outside the block, and the rising edges of ``axi_clk`` meet every other
rising edge of ``clk``. Paths between the two are timed in one cycle of
``clk`` and have no synchronizer, so the two pins must be driven with their
rising edges together. The SDC puts no latency on either port, and any offset
between the pins adds directly to the setup or hold of every crossing. In
shift mode both clocks run at 10 ns (100 MHz). The clock pins are at the
north end of the east group, ``clk`` first.

The block's own trees are built by script and frozen in the ECO revision.
The specification limits the core clock's insertion delay to 595 ps from the
``clk`` pin to every flop and register file clock pin, with a skew of at most
100 ps, both flat across the two levels at SS with the 5% derate. For the
register block it limits the difference between ``clk`` and ``axi_clk``
arrivals, without derate, to 20 ps at FF and 30 ps at SS.
``make flat-timing`` judges the core limits on a build
(``build/flat/func_slow/figures``).

Clock insertion delay
~~~~~~~~~~~~~~~~~~~~~

The clock owner balances the block against the arrival of each clock at its
sinks. ``scripts/insertion_delay.tcl`` measures it for both clocks, and
``scripts/insertion_table.tcl`` gathers the table. The figures come from the
routed databases. The final stage writes the top's ``final.v`` and
``final.spef`` from ``final.odb``, and the partition's ``final.v`` and
``final.spef`` are read into all eight copies. Each corner is timed in its own
``sta`` session on one thread, two sessions at a time.

==============================  ==============================================  ========================================
Command                         Reads                                           Writes
==============================  ==============================================  ========================================
``make insertion-figures``      ``build/flow/wcb_top/final.{v,spef}`` and       ``build/insertion/base/insertion.csv``
                                ``constraints/wcb_top.sdc``                     and ``insertion.rst``
``make insertion-figures-eco``  ``build/flow/wcb_top_eco/final.{v,spef}`` and   ``build/insertion/eco/insertion.csv``
                                the revision's SDC                              and ``insertion.rst``
==============================  ==============================================  ========================================

Both read ``build/flow/wcb_slice/final.{v,spef}``. ``INSERTION_TOP_NETLIST``,
``INSERTION_TOP_SPEF``, ``INSERTION_ECO_NETLIST``, ``INSERTION_ECO_SPEF``,
``INSERTION_SLICE_NETLIST`` and ``INSERTION_SLICE_SPEF`` point the targets at
other files.

Each arrival is that of the clock's rising edge in the functional mode,
counted from the clock's port, without the derate. The sinks are the clock
pins of every flop and register file of both levels. Clock gates are not
sinks, but the flops behind them are, and the scan lockup latches are left
out. The corners are SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF (0.77 V,
0 C) with the kit's libraries of each corner. The register file has only a
typical view, which serves every corner. For each revision, corner and clock
the table gives the number of sinks and the earliest, mean and latest
arrival in ps, for all sinks and, for ``clk``, also for the top's own flops,
the partitions' sinks and the register file pins alone. Each session's
``clock.rpt`` breaks ``clk`` down by partition, and ``clock_sinks.txt`` lists
every sink's arrival.

A session fails when an input file is missing or empty, a netlist does not
link, a SPEF or the SDC gives a warning, a clock net that drives a load has
no parasitics, a sink is reached by neither clock, or a clock reaches no
sink. The table then fails on the session's missing result.

.. note::

   The table of this section is filled from the run of
   ``make insertion-figures`` and ``make insertion-figures-eco`` on the
   routed databases that are handed off, copied from
   ``build/insertion/base/insertion.rst`` and
   ``build/insertion/eco/insertion.rst``. Neither run has been made on the
   current build, so no figure is given here yet. The script has been run
   only on the databases of an earlier build of the base, whose figures are
   not given.

Resets
------

``rst_n`` resets the core logic on ``clk`` and ``axi_rst_n`` the AXI4-Lite
channel logic on ``axi_clk``. Both are active low, may be asserted at any
time, ``rst_n`` for at least five ``clk`` edges, and are synchronized inside the block by two flops in their own
domain. No port takes a transfer while the logic behind it is in reset, and
every ready output changes only at a clock edge. The exact cycles are in the
Resets section of :doc:`interface`.

===============  ========================================================================
Reset alone      At the ports
===============  ========================================================================
``rst_n``        ``mesh{p}_ready`` and ``sched{s}_valid`` are low while the core is in
                 reset, and every beat that the block holds is lost. The register port
                 keeps running. While it sees the core reset it takes no new transfer,
                 and it answers SLVERR with read data 0 to every access that the
                 registers have not done. Every register, the map included, returns to
                 its reset value, and each slice holds 8 drain credits again.
``axi_rst_n``    The register port's ready outputs and response valids are low while
                 its channel logic is in reset, and a response still owed is lost. The registers, the map
                 and all traffic on the other ports go on unchanged.
===============  ========================================================================

``rst_n`` must be shared with the block's schedulers and drain receivers,
which drop the requests and returns they hold and free their line buffers
without a credit (:doc:`interface`, Resets). ``axi_rst_n`` is shared with the
AXI4-Lite master.

Power
-----

The block has one supply, ``VDD`` and ``VSS``, with no power switch. Its
supply pins are the M9 straps of the top's grid, one ``VDD`` and one ``VSS``
strap in every 21.6 um, under a regular bump pattern of the same pitch.

=========  ====================================  ==================================  ===================
Layer      Top                                   Partition                           Width
=========  ====================================  ==================================  ===================
M1, M2     rails along the rows                  rails along the rows                0.018 um
M5         straps, pitch 4.32 um                 straps, pitch 4.32 um, crossing     0.12 um
                                                 the register files' M4 bars
M6         straps, pitch 4.32 um                 straps, pitch 4.32 um, the          0.288 um
                                                 partition's supply pins
M7         straps, pitch 8.64 um, down to the    none                                0.544 um
           partitions' M6
M8         mesh, pitch 21.6 um                   none                                1.6 um
M9         mesh, pitch 21.6 um, supply pins      none                                1.6 um
=========  ====================================  ==================================  ===================

The static drop limit of 3% per rail is shared between the levels, with 1%
inside a partition and 2% at the top. Sign-off measures it from the M9 pins down,
with each register file counted at 2 mW, so the chip's own grid and bumps
come on top of it. The supply is 0.70 V nominal. Setup is signed off at SS
(0.63 V, 100 C), and hold also at FF (0.77 V, 0 C).

Scan
----

Every flop is a scan flop. The block has 36 chains, selected by ``scan_en``
and shifted on both clocks at 100 MHz.

==============  ====================================================
Chains          Flops
==============  ====================================================
``4s`` to       partition ``u_slice{s}``, four chains each (0 to 31)
``4s+3``
32 to 35        the top's own flops, with the ``axi_clk`` flops at
                the end of chain 35
==============  ====================================================

To shift, ``scan_en`` is held high and both clock pins are driven by the
same 100 MHz clock. The resets can stay asserted, since every flop resets
synchronously through its functional input, which the scan input replaces.
``scan_in`` is changed and ``scan_out`` sampled away from the rising edge
(the project's bench does both at the falling edge). A bit entered on a chain
appears on its ``scan_out`` after as many cycles as the chain has flops.

The kit's scan flop has only an inverted output, so each flop inverts. The
flops are dealt out to the chains in pairs, so every chain of a level but at
most one has an even length and passes its data unchanged. Where chain 35
passes from ``clk`` flops to ``axi_clk`` flops, a lockup latch on the
launching clock holds the bit for half a cycle, so the shift does not rest
on the skew between the two trees. ``make test-scan`` traces every chain on
the final netlists, writes each chain's length and inversion count to
``build/scan/wcb_top/chains.txt`` and shifts a pseudo-random sequence through
all 36 (``tests/scan/wcb_scan_tb.sv``). The ECO revision adds only buffers on
port 1's nets, so its chains are those of the base.

Hand-off views
--------------

``make handoff`` writes the views of both revisions into
``build/handoff/base/`` and ``build/handoff/eco/``. Nothing under ``build/``
is committed.

====================  =======================================================================
View                  Contents of each revision's folder
====================  =======================================================================
GDS                   the block with the eight partitions merged in
LEF                   the block's abstract, with its pins and obstructions
Liberty               timing models at SS, TT and FF
netlist               the routed Verilog netlist
SPEF                  the extracted parasitics, one file for each corner
SDC                   one file for each mode, functional and shift
====================  =======================================================================

The kit has one extraction rule set, so the parasitics are the same at every
corner, and only the cells' views differ. The project keeps one SDC for
both modes, which reads ``SIGNOFF_MODE`` (``func`` or ``shift``, ``func`` when
unset) from the environment. The ECO revision's script and SDC patch stand in
``eco/``, and the insertion-delay tables come from the targets above.

What is estimated
-----------------

The kit's register file ``fakeregfile_64x64`` has a typical view only, and
no layout. Every figure that rests on it is therefore an estimate:

* the timing of every path into or out of a register file, at every corner,
  which sign-off takes with a 10% derate on the macro in place of the 5% of
  other cells
* the block's Liberty models at every corner, whose arcs through the
  register files carry the typical view
* the clock arrival at the register files' clock pins, which loads the trees
  with the typical pin capacitance
* power and static drop, which count each register file at 2 mW
* the GDS, in which each register file is an empty cell, so the layout
  checks cannot look inside it
