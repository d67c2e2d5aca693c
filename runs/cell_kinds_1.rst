Cells by kind, run cell-kinds-1
===============================

The first full build came out well above the planned size: 36,483 cells in
the partition (``slice-final-9``) and 45,808 in the top (``top-final-7``),
against 26,000 and 15,000. To see where the cells come from, ``make
cell-kinds`` counts one level's database by kind with
``scripts/cell_kinds.tcl``. We ran it on the final databases of both runs and,
for reference, on the placed and tree databases and the synthesized netlists
of the same build. The databases were only read, and the tables went to the
build folder::

    make cell-kinds KINDS_BUILD=<build of the first full pass>/flow KINDS_CSV_DIR=build/kinds
    make cell-kinds KINDS_BUILD=... KINDS_CSV_DIR=build/kinds KINDS_STAGE=synth
    make cell-kinds KINDS_BUILD=... KINDS_CSV_DIR=build/kinds KINDS_STAGE=placed
    make cell-kinds KINDS_BUILD=... KINDS_CSV_DIR=build/kinds KINDS_STAGE=cts

How a cell is classed
---------------------

The script classes each instance by its master first and by its name second,
and its comment on the kinds gives the full list. Registers are the
kit's flops and latches. Clock cells are the clock gates, the scripted trees'
buffers (``clk_spine_*``, ``clk_free*``, ``clk_macro*``, ``clk_split_*`` in
the partition, ``clk_trunk_*``, ``clk_partition_*``, ``clk_band_*`` and
``clk_free*`` at the top), and the tree builder's buffers and dummy loads
(``clkbuf_*``, ``clkload*``). Delay cells are the balancing chains
(``clk_balance_*``, ``clk_band_delay_*``, ``clk_axi_delay_*``) and any ``HB``
cell not named otherwise. Hold cells are ``hold*``. Port buffers come from
``buffer_ports`` (``input*``, ``output*``). Repair cells are the buffers and
clones of ``repair_design``, ``repair_timing`` and the timing-driven global
placer (``place*``, ``wire*``, ``load_slew*``, ``rebuffer*``, ``split*``,
``clone*``). Logic is every other kit cell that synthesis named (``_N_``). A
cell that the repair commands resized in place keeps its name and its kind.
Fill, decap, taps and macros are listed but not counted, as in the flow's own
cell count, and the totals below equal the ``cells`` figure of each stage.

As a cross-check, every clock and delay cell except the dummy loads drives a
net of type CLOCK in both final databases, and no cell of another kind does.

Results
-------

==========  ========  ========  ========  ========  ========  ========  ========  ========
Kind        Partition                               Top (own cells)
----------  --------------------------------------  --------------------------------------
\           synth     placed    tree      final     synth     placed    tree      final
==========  ========  ========  ========  ========  ========  ========  ========  ========
logic       21,296    19,413    19,413    19,413    14,878    12,876    12,876    12,876
registers    8,662     8,662     8,662     8,662    10,009    10,009    10,009    10,009
clock          115       115     1,339     1,339       112       112     1,442     1,442
delay            0         0       393       393         0         0     1,836     1,836
hold             0         0     2,486     2,957         0         0     5,455     6,852
repair           0     2,589     2,589     2,608         0     6,129     6,139     6,490
port             0     1,111     1,111     1,111         0     6,301     6,301     6,301
tie              1         0         0         0         1         2         2         2
cells       30,074    31,890    35,993    36,483    25,000    35,429    44,060    45,808
taps             0     4,228     4,228     4,228         0     4,680     4,680     4,680
macros           9         9         9         9         8         8         8         8
==========  ========  ========  ========  ========  ========  ========  ========  ========

The final databases also hold 260,836 fillers in the partition and 898,785 at
the top, and no decap.

From synthesis to the final database the partition grows by 6,409 cells (21%)
and the top by 20,808 (83%). In the partition, hold buffers (2,957), repair
buffers (2,608), port buffers (1,111), the clock tree (1,224 cells) and the
balancing chains (393) make up the growth, less 1,883 synthesis buffers that
the timing-driven placer replaced with its own. At the top the hold buffers
(6,852), repair buffers (6,490) and port buffers (6,301) are about equal
shares, and the balancing chains add 1,836, 1,807 of them behind the band's
leaf trees. The 6,301 port buffers stand at nearly every one of the top's 6,378
signal pins, most of them on the south return and drain buses. Eight partitions and the top come to
8 x 36,483 + 45,808 = 337,672 placed cells, against about 223,000 in the
requirements, and to 8 x 30,074 + 25,000 = 265,592 at synthesis.

The resizer's own lines undercount the hold buffers at the top. The tree
stage of ``top-cts-7`` logged ``[INFO RSZ-0032] Inserted 1460 hold buffers``,
and its database holds 5,455 cells named ``hold*`` (``hold21794`` to
``hold27249``, all ``BUFx2_ASAP7_75t_R``). The global route stage logged
``Inserted 9 hold buffers`` and added 1,397. In the partition the tree stage's
line (2,486) agrees with the database, and the global route stage's (332) is
short of the 471 added. The likeliest reading is that the line counts the
pins repaired, each of which can take a chain of buffers, which the top's
worst hold of -90.7 ps before repair would need. The table of runs quotes the
log's 1,460 for ``top-cts-7``, and the database figure is the one to use.

Seen to fail
------------

The script was also run on three bad inputs from a scratch folder, and each
run ended with exit code 1. The second input is a copy of the partition's
``synth.v`` in which ``sed`` renamed the buffer ``_27441_`` to
``eco_buffer_1``.

========================================  ====================================================
Input                                     Last line
========================================  ====================================================
a database path that does not exist       ``CELL KINDS FAIL: cannot read
                                          build/scratch/kinds_fail/final.odb``
netlist with one renamed buffer           ``CELL KINDS FAIL: 1 cells of no kind, such as
                                          {eco_buffer_1 (BUFx2_ASAP7_75t_SL)}``
the partition's ``pdn.odb``               ``CELL KINDS FAIL: 30073 cells not placed, such as
                                          _27435_ _27436_ _27437_ _27438_ _27439_``
========================================  ====================================================

``make cell-kinds KINDS_BUILD=build/scratch/kinds_fail`` ran both levels,
printed a ``cannot read`` line for each and stopped with an error. The renamed
buffer stands for a cell that an ECO script could add under a name that the
script does not know yet. Such a name must be added to the script before the
cell is counted.

Not done
--------

Cells that the repair commands only resized are counted as logic or
registers, since their names do not change, and the synthesis buffers stay in
logic. The script is not part of CI, and no stage of the flow calls it.
