Flat timing across both levels, runs flat-1 to flat-3
=====================================================

``make flat-timing`` times the top with all eight partition copies flat in
OpenSTA (``sta``), one session for each mode and corner: func and shift, each
at the slow (SS) and the fast (FF) corner. Every session reads the top's
netlist and SPEF, the partition's netlist and SPEF once for each copy
(``read_spef -path u_sliceN``), the kit's Liberty of its corner with the
register file's view, and ``constraints/wcb_top.sdc`` with its 5% derates. It
reports setup and hold WNS and TNS, the reset paths at SS, and the arrival of
``clk`` at every flop and register-file clock pin, and it fails on any miss
and on any check that could not run. Each level takes its ``final.v`` and
``final.spef`` once the flow has written them, and otherwise a netlist and
parasitics that ``scripts/flat_parasitics.tcl`` estimates from the level's
``grt.odb`` (``FLAT_TOP_SOURCE=cts`` or ``FLAT_SLICE_SOURCE=cts`` estimate from
placement on the tree's database). The flow's databases are only read.

What is judged
--------------

=================================  ==========================================================  ==========
Figure                             Measured                                                    Limit
=================================  ==========================================================  ==========
``partitions``                     instances of ``wcb_slice`` in the top's netlist             8
``unannotated_loaded_drivers``     drivers with loads and no parasitics                        0
``partially_annotated_drivers``    drivers whose network misses some of their loads            0
``setup_wns``, ``hold_wns``        worst slack of every check in the session                   at least 0
``reset_*_slack`` (SS only)        paths from ``rst_n`` and ``axi_rst_n``, through the         at least 0
                                   partitions' ``rst_n`` pins, and from the registers that
                                   take it there
``check_setup_findings``           names that ``check_setup -verbose`` lists, less the reset   0
                                   inputs, the endpoints that their ``set_max_delay``
                                   bounds and, in shift, the scan enables
``sinks_unreached``                flop and register-file clock pins that no clock reaches     0
``clk_insertion_max`` (func)       latest ``clk`` arrival at any sink                          595 ps
``clk_skew`` (func)                latest minus earliest arrival                               100 ps
``clk_macro_pins``                 register-file clock pins found                              at least 1
``scan_enables_held`` (shift)      flops whose ``SE`` is held at 1                             at least 1
=================================  ==========================================================  ==========

A session that stops on an error writes no ``figures`` file, and the summary
then counts it as a failure, as it does an unparsed line or a missing figure.
Each session also lists the files it read, with their dates, in ``inputs``.

The insertion is the late arrival of the rising edge, derates included, from
the ``clk`` port. OpenSTA puts no delay of the SDC's driving cell on a clock
port (``clk_port_arrival`` reads 0.0 ps), so nothing outside the block is
counted. The late derate adds 5% to every arrival, so the limit of 595 ps on
derated figures stands for about 567 ps without it. Skew is the spread of the
same late arrivals. Clock gates are no sinks, but the flops behind them are.
``clock.rpt`` gives the arrivals by partition and ``clock_sinks.txt`` every
sink's.

In shift the SDC holds ``scan_en`` at 1, and OpenSTA then passes no rising edge
through a clock gate, so every gated flop would lose its clock. The session
moves that constant from the port to the ``SE`` pin of every flop, and lets the
scan enables of the clock gates and the port itself pass ``check_setup``
(``check_setup_scan_enable``, 1,033 names).

Fixes to the first version
--------------------------

The first version of the script read every SPEF twice, before and after the
SDC, so that the SDC's ``set_load`` was used. The second read adds to a
partition's inner networks instead of replacing them. With the estimates of
run flat-1, the wire capacitance of ``u_slice0/_05000_`` was 3.095 fF after one
read and 6.190 fF after the sequence top, partition, top, partition. Each SPEF
is now read once, before the SDC. The SDC sets its loads before any timing is
updated, so the networks are reduced with them: on the data of flat-1 the
output buffer of ``mesh0_ready`` drives 10.13 fF, the SDC's 10 fF and its wire. The top must go first: read
after the partition, the top's SPEF replaces the boundary nets' networks, and
the boundary net of ``u_slice0/rst_n`` lost 0.57 fF (38.806 against 39.374 fF).

``report_parasitic_annotation`` lists the unannotated loads of each partly
annotated driver on lines with two spaces, which the first parser took for
errors. They are now counted (``unannotated_loads_of_partial``). The counts in
its headings are compared with the names listed, as are those of
``check_setup``, whose singular headings ("There is 1 ...") are now understood.

The estimate from a database left out every clock net, 10,019 loaded drivers
in the first try of flat-1, because the flow's constraints leave the clocks
ideal until a stage propagates them. ``flat_parasitics.tcl`` now propagates
them first, and no loaded driver is left unannotated.

Results
-------

======  ============================================  ============================================
Run     Top                                           Partition
======  ============================================  ============================================
flat-1  ``cts.odb`` as it stood at 00:49 (rebuilt at  ``cts.odb`` of 00:51, placement estimate
        01:29), placement estimate
flat-2  the same                                      ``grt.odb`` of 01:01, global-route estimate
flat-3  ``cts.odb`` of 01:29, placement estimate      ``grt.odb`` of 01:01, global-route estimate
======  ============================================  ============================================

All three ran on 2026-12-21 with the flow of the build in progress at the
time. The top's tree of 00:49 is that of the RTL of ``a446c11``, and the one of
01:29 is run ``top-cts-5``, on the RTL of ``b9263ab``; the partition's RTL is
the same in both commits, and its global route of 01:01 is run
``slice-grt-7``. The top's databases were placed against the views of the
partition's tree database. Figures in ps:

=========  ==========  =========  ===========  ========  ===========  =========  =========  ======
Run        Session     Setup WNS  Setup TNS    Hold WNS  Hold TNS     clk min    clk max    Skew
=========  ==========  =========  ===========  ========  ===========  =========  =========  ======
flat-1     func SS     -73.5      -3,040.2     -9.3      -135.7       615.7      726.1      110.4
flat-1     func FF     +137.3     0            -23.0     -30,339.8    403.4      484.4      81.0
flat-1     shift SS    +126.8     0            -6.8      -70.7
flat-1     shift FF    +285.4     0            -15.7     -12,686.7
flat-2     func SS     -82.3      -3,971.2     -28.3     -1,107.8     622.0      804.2      182.2
flat-2     func FF     +131.1     0            -34.7     -37,685.1    403.4      546.6      143.1
flat-2     shift SS    +126.8     0            -26.4     -1,001.0
flat-2     shift FF    +285.4     0            -28.9     -22,686.7
flat-3     func SS     +12.3      0            -15.4     -785.8       622.0      803.8      181.8
flat-3     func FF     +193.4     0            -26.5     -19,297.1    412.9      546.2      133.2
flat-3     shift SS    +228.2     0            -15.5     -858.8
flat-3     shift FF    +336.6     0            -21.5     -8,380.4
=========  ==========  =========  ===========  ========  ===========  =========  =========  ======

Run flat-3 is the latest. Its reset paths at SS (func) pass: 228.2 ps from
the reset ports to their synchronizers, 200.3 ps through the partitions'
``rst_n`` pins and 259.8 ps from the eight registers that take it inside. All
eight partitions are driven by one register,
``u_reset_control.east_retime_n_reg``, because synthesis merged the
per-partition retiming registers that the RTL means to keep apart. Every other
item passed in every session of all three runs: annotation (2,482 drivers
without parasitics, none with a load), ``check_setup``, and 79,357 clock sinks
(144 of them register-file pins), all reached.

Insertion fails at SS in every run (726.1, 804.2 and 803.8 ps against 595),
and skew fails at SS in every run and at FF in flat-2 and flat-3. In flat-3 at
SS the partitions' flops arrive between 622 and 804 ps, the top's between 681
and 740 ps, and the register files between 622 and 645 ps. The latest sinks
are the ``entry_id`` flops behind ``u_entries.g_write[46]`` in every copy.
With the partition's placement estimate (flat-1) the same flop of ``u_slice5``
had 712.1 ps, against 804.2 with its global-route estimate (flat-2). Between
1% and 99% of the sinks the spread is 67.2 ps, so a few branches carry the
skew.

Setup passes in flat-3 (+12.3 ps at SS). In flat-1 and flat-2 the enables of
the request queues' clock gates of subchannels 6 and 7 missed it
(``g_request[7].u_queue.g_entry[4].u_gate.u_icg/ENA``, -82.3 ps), on the top's
older tree. Hold fails in every run. In flat-3 the worst endpoints are
``return_index`` flops inside partitions 6 and 7 at FF (-26.5 ps), reached
from the ``ret*_tag`` ports, and flops of the top's request lanes and event
log at SS (-15.4 ps). The ports' minimum input delay counts from the register
nearest the mean arrival over the whole flat design, and the partitions' flops
behind the return ports are clocked later than that.

Each session took 340 to 535 s on one thread, and ``make flat-timing`` 16 to
18 minutes with two sessions at a time and the estimates.

Bad inputs
----------

Each check was seen to fail once, on scratch inputs in ``build/flat/bad/`` and
``build/flat/dev/``. Every failing ``make`` and every stopped session exited
non-zero.

==================================================  ==================================================
Input                                               Result
==================================================  ==================================================
both sources set to ``final`` before the flow       each session stops on a missing input, and the
wrote ``final.v``                                   summary finds four ``figures`` files missing
default sources while the top had no ``grt.odb``    stops before any session on the missing database
the partition's SPEF given as the top's             ``read_spef`` warns (1650 net not found, 1648,
                                                    1647) and the session stops
the top's netlist given as the partition's          ``link_design`` finds no module ``wcb_slice`` and
                                                    the session stops
``cut_clock.tcl`` at func SS: partition SPEF        FAIL of ``partitions`` (8),
without net ``_05000_``, 7 partitions expected,     ``unannotated_loaded_drivers`` (8),
limits of 500 and 50 ps, and the leaf buffer        ``sinks_unreached`` (20),
``clkbuf_leaf_0_u_merge.return_clk`` of             ``check_setup_findings`` (87),
``u_slice3`` disabled after the SDC                 ``clk_insertion_max`` (726.1 ps) and
                                                    ``clk_skew`` (110.4 ps)
``tight_reset.tcl`` at func SS: the reset inputs    ``reset_input_slack`` FAIL (-323.2 ps)
bounded at 50 ps after the SDC
``odd_annotation.tcl``: the annotation report with  the session stops on the unparsed line
an added line, "Found 3 drivers with odd
parasitics."
``odd_check_setup.tcl``: the ``check_setup``        the session stops on the unparsed line
report with one added name
``figures`` with an added line, "func slow          the summary fails on the unparsed line
setup_wns about zero"
``figures`` without its ``clk_skew`` line           the summary fails on the missing figure
both synthesis netlists (the partition's after      FAIL of ``partially_annotated_drivers`` (1),
scan insertion, chains not stitched) and a SPEF     ``setup_wns`` (-42,614 ps), ``hold_wns``
of the ``clk`` net alone, func SS                   (-41,109 ps), ``reset_partition_slack``
                                                    (-14,210 ps), ``reset_fanout_slack``
                                                    (-14,482 ps) and ``check_setup_findings``
                                                    (69,296 scan inputs)
the partition's synthesis netlist without its       FAIL of ``scan_enables_held`` (0) and
nine register files, shift SS                       ``clk_macro_pins`` (0)
==================================================  ==================================================

The sessions were run by hand with the variables that ``flat.mk`` passes, for
example::

    SIGNOFF_MODE=func FLAT_CORNER=slow FLAT_OUT=build/flat/bad/limits \
      FLAT_TOP_NETLIST=build/flat/cts/wcb_top_cts.v FLAT_TOP_SPEF=build/flat/cts/wcb_top_cts.spef \
      FLAT_SLICE_NETLIST=build/flat/cts/wcb_slice_cts.v \
      FLAT_SLICE_SPEF=build/flat/bad/wcb_slice_cts_less.spef FLAT_ASYNC_INPUTS="rst_n axi_rst_n" \
      FLAT_PARTITIONS=7 FLAT_INSERTION_LIMIT_PS=500 FLAT_SKEW_LIMIT_PS=50 FLAT_UNANNOTATED_LIMIT=0 \
      sta -threads 1 -no_init -no_splash -exit build/flat/bad/cut_clock.tcl

Each wrapper redefines one command (``read_sdc``, ``report_parasitic_annotation``
or ``check_setup``) to call the original and add its change, and then sources
``scripts/flat_timing.tcl``. The missing-file cases used ``make flat-timing``
with ``FLAT_DIR`` set to a scratch folder.

Not checked
-----------

Neither level has a routed ``final.spef`` yet, so every figure above rests on
estimated parasitics, and the register files have only a typical view, so
their figures are estimates too. The top's database was built against the
partition's trial views, not the routed partition. Signal integrity and
crosstalk are not analysed. The insertion figures count the late derate; the
clock owner may want them without it. The estimate path reads the top without
the partition's Liberty view when ``build/flow/wcb_slice/views`` is missing,
which leaves only the top's own nets to estimate and is harmless here.

Run flat-4, on both routed levels
---------------------------------

``make flat-timing`` on the final netlists and SPEF of ``slice-final-8`` and
``top-final-6``, one session for each mode and corner, two at a time (7 to 12
minutes a session). Every loaded driver was annotated.

==========  =========  ==========  ========  ==========  =======  =======  =====
Session     setup WNS  setup TNS   hold WNS  hold TNS    clk min  clk max  skew
==========  =========  ==========  ========  ==========  =======  =======  =====
func SS     -207.9     -54,175.1   -40.2     -5,163.7    755.4    953.8    198.5
func FF     +30.5      0           -82.1     -95,549.7   559.7    693.4    133.6
shift SS    +183.8     0           -41.0     -5,221.5
shift FF    +300.6     0           -82.1     -83,156.5
==========  =========  ==========  ========  ==========  =======  =======  =====

All figures are in ps. The reset paths pass at SS: +183.8 ps from the
``rst_n`` pin, +3.4 ps to the partitions' reset registers and +242.3 ps on
their fanout. Against ``flat-3`` (estimates), the insertion grew from 803.8 to
953.8 ps and the skew from 181.8 to 198.5 ps; the 1% to 99% spread of the
sinks is 112.1 ps. The worst setup path runs from the top's ``age_period[8]``
register to ``u_slice0/step_period[8]_reg`` through a buffer chain with 385 ps
of slew, the worst hold path at FF from an ``axi_clk`` register
(``u_axil_channel.write_data[1]_reg``, clock at 440.7 ps) to a ``clk``
register (``map[57]_reg``, clock at 670.0 ps), where the axi_clk delay chain
of the top's tree falls short after routing. Neither level had a repair on
its routed database, and the top was timed on the partition's tree-stage
views in its own flow.

Run flat-5, on the second build
-------------------------------

``make flat-timing`` on the final netlists and SPEF of ``slice-final-9`` and
``top-final-7``, one session for each mode and corner (7.5 to 9.5 minutes a
session). Every loaded driver was annotated. ``FLAT TIMING FAIL: 10
failures``.

==========  =========  ==========  ========  ===========  =======  =======  =====
Session     setup WNS  setup TNS   hold WNS  hold TNS     clk min  clk max  skew
==========  =========  ==========  ========  ===========  =======  =======  =====
func SS     -176.8     -29,765.7   -40.5     -3,056.0     750.9    903.4    152.5
func FF     +120.1     0           -75.0     -105,561.2   537.1    676.8    139.7
shift SS    +135.6     0           -40.5     -2,968.9
shift FF    +277.0     0           -75.0     -79,139.6
==========  =========  ==========  ========  ===========  =======  =======  =====

All figures are in ps. Against ``flat-4`` the insertion fell from 953.8 to
903.4 ps and the skew from 198.5 to 152.5 ps (98.4 ps from 1% to 99% of the
sinks); both still miss 595 and 100 ps. The worst setup path again ends at
``u_slice0/step_period[9]_reg`` from the top's ``age_period`` registers. The
worst hold path at FF runs from ``u_axil_channel.write_data[8]_reg``
(``axi_clk``) to ``age_period[8]_reg`` (``clk``).

The reset paths from the pins pass (+135.6 ps) and so do the partitions'
fanout (+330.1 ps), but the partitions' reset registers now miss by 0.6 ps:
``u_reset_control.east_retime_n_reg`` reaches ``u_slice0/reset_n_reg``
through 320.4 ps of wire and buffer into the partition and four of the
partition's hold buffers. Synthesis merged the eight per-partition retiming
registers into this one (``runs/flat_timing.rst``, flat-4), so one register
drives all eight partitions' reset inputs across the die.

Revised build (flat-6)
----------------------

``make flat-timing`` on the final netlists and SPEF of ``slice-final-15``
and ``top-final-11`` (eight partitions read flat)::

   session      setup WNS  setup TNS   hold WNS   hold TNS  clk min  clk max  clk skew (ps)
   func_slow      -105.8    -4119.2      -28.9     -327.9    574.0    759.7     185.7
   func_fast       204.6        0.0      -45.5    -3707.8    407.9    553.1     145.2
   shift_slow      339.3        0.0      -32.9     -331.9        -        -         -
   shift_fast      392.1        0.0      -45.5    -4859.6        -        -         -
   FLAT TIMING FAIL: 16 failures

The latest sink came down from 903.4 to 759.7 ps at SS (limit 595 ps), while
the skew rose from 152.5 to 185.7 ps (limit 100 ps): the partitions' sinks
start at 574.0 ps, and the top's band registers reach 759.7 ps. Between the
1st and 99th percentile the spread is 101.1 ps. Two sinks are reached by no
clock (``sinks_unreached``): the setup repair of the top's tree stage cloned
the free-leaf buffer ``clk_free_7`` into ``clone_1_clk_free_7`` and left the
clone's input unconnected, in ``top-cts-11`` and every later database; the
scan trace of the top stopped on the same cell (``scan-shift-5``). The tree's
cells are to be kept out of the resizer's moves.
