Target checks, run target-check-1
=================================

Two scripts hold the built design to the targets that sign-off does not
measure. ``scripts/check_targets.tcl`` reads one level's database and measures
partition utilization, the outline, the channels between partitions and the
SLVT share. ``scripts/check_ir_split.py`` reads the ``ir_drop_pct`` figures
that sign-off wrote for the partition and the top, and holds them to their
shares of the 3% per rail. ``make check-targets`` runs both levels and the split
on ``final.odb`` and the sign-off reports, and fails if any item fails.
``TARGETS_STAGE=cts`` reads the trial-tree databases instead.

How the targets are measured
----------------------------

===================  ===============================================  ===================
Item                 Measured                                         Limit
===================  ===============================================  ===================
``utilization``      partition cells, ties, taps and macros over the  52 +- 1 %
                     core, fill and decap left out
``outline``          die width over die height of the top             1.8 to 2.2
``channels``         gap between the boxes of neighbouring            at most 12 um each
                     partitions
``slvt_share``       SLVT cells over cells of the level               at most 32 %
``slvt_share_chip``  top cells plus eight times the partition's       at most 32 %
``ir_budget``        partition share plus top share, from the         at most 3 %
                     limits files
``ir_partition``     ``ir_drop_pct`` of the partition's report        its share, 1 %
``ir_top``           ``ir_drop_pct`` of the top's report              its share, 2 %
``ir_total``         sum of the two figures                           at most 3 %
===================  ===============================================  ===================

Utilization is counted as the placement check counts ``utilisation_pct``.
Taps count towards the area but are not cells, and fill and decap (LEF class
CORE SPACER) count towards neither. The specification gives one figure without
a band. The floorplan sizes the core for 52% from the scan netlist without taps
and rounds the height up to whole rows. Taps add 0.8 point (4,084 taps in a
61.78 x 239.76 um core), and one row of 2.16 um takes off up to 0.5 point, so a
core sized exactly for 52% reads between about 51.5 and 52.8%. We therefore
hold the partition to 52% within 1 point, on the database that is signed off.

"About 2:1" is read as within 10% of 2, and a ratio of at least 1.8 also makes
the outline wider than tall. Two partitions are neighbours when their boxes face
each other across a common span with no third partition in the gap. Every
partition must have a neighbour and the top must place exactly eight, or the
channel item fails. A cell counts as SLVT when its master ends in
``_ASAP7_75t_SL``, and a cell of no known flavour fails the item. The chip-wide
share reads the partition's database as well, and fails when its outline is
not the size of the ``wcb_slice`` that the top placed.

The IR item reads the top-level ``figures`` of each ``report.json``, which is
the worst supply net of that level. A missing report or figure, or one that is
not a number, fails the item and the sum.

Results on the trial-tree databases
-----------------------------------

We ran ``make check-targets TARGETS_STAGE=cts`` on copies of the partition's
``cts.odb`` of run ``slice-place-3`` and the top's ``cts.odb`` of run
``top-cts-2``::

    FAIL utilization          57.33% of the core, limit 52 +- 1 (51.0 to 53.0)
    PASS slvt_share           6.18% SLVT (2272 of 36784 cells), limit 32%
    PASS outline              581.04 x 295.92 um, ratio 1.964, limit 1.8 to 2.2
    PASS channels             7 channels, widest 9.94 um (u_slice4 to u_slice5), limit 12 um
    PASS slvt_share           5.71% SLVT (2478 of 43381 cells), limit 32%
    PASS slvt_share_chip      6.12% SLVT (20654 of 337653 cells, partition counted 8 times), limit 32%
    FAIL ir_partition   cannot read build/signoff/wcb_slice/report.json (FileNotFoundError: ...)
    FAIL ir_top         build/signoff/wcb_top/report.json has no figure ir_drop_pct
    FAIL ir_total       a level's drop is missing, so the sum cannot be formed

Partition utilization misses the target. The same check gives 53.89% on the
placed partition of ``slice-place-3`` (31,767 cells) and 57.33% after its trial
tree (36,784 cells), so most of the growth comes from the 3,940 hold buffers
and the clock tree. The floorplan sizes for 52% before any of them exist. A
scratch check of a partition after its power grid, from a rebuild that was in
progress at the time, gave 52.48% and passed. Closing the target needs a core
sized for the cells that repair and hold fixing add, or fewer hold buffers.

The IR split could not be measured. Neither level has had a sign-off run with
the ir check, which needs the routed ``final.odb`` and the workload's power.

Bad inputs
----------

Each item was seen to fail once on a scratch copy in ``build/targets/``, and
every failing run exited with code 1.

=====================================================  ==========================================
Input                                                  Result
=====================================================  ==========================================
top, ``u_slice4`` moved east so that its channel to    ``channels`` FAIL, widest 14.00 um
``u_slice3`` is 14 um                                  (u_slice3 to u_slice4)
top, ``u_slice7`` lifted 250 um out of the row         ``channels`` FAIL, 6 channels, without a
                                                       neighbour: u_slice7
top, die height set to 400 um                          ``outline`` FAIL, ratio 1.453
partition with cells swapped to their SLVT twins       ``slvt_share`` FAIL, 40.00%
until 40% are SLVT
top with that partition                                ``slvt_share_chip`` FAIL, 35.59%
top with the top's own database as the partition       ``slvt_share_chip`` FAIL, outline differs
trial-tree partition as it stands                      ``utilization`` FAIL, 57.33%
``final.odb``, not yet built                           ``database`` FAIL, cannot read
``report.json`` pair doctored to 0.62% and 2.45%       ``ir_top`` and ``ir_total`` FAIL (3.070%)
``report.json`` pair doctored to 1.20% and 1.71%       ``ir_partition`` FAIL, ``ir_total`` PASS
                                                       (2.910%)
partition figure doctored to the text ``n/a``          ``ir_partition`` and ``ir_total`` FAIL
partition share raised to 1.5% in a copy of its        ``ir_budget`` FAIL (3.50%)
limits file
=====================================================  ==========================================

The doctored reports are copies of the top's last sign-off report with
``ir_drop_pct`` added under ``figures``. A pair doctored to 0.62% and 1.71%
passed all four IR items (2.330%), which shows the passing path only.
The database changes were made in OpenROAD with ``setLocation``,
``setDieArea`` and ``swapMaster`` and written under new names. The commands
were of this form::

    CHECK_DESIGN=wcb_top CHECK_ODB=build/targets/top_channel14.odb \
      CHECK_PARTITION_ODB=build/targets/snapshot/wcb_slice/cts.odb \
      openroad -no_init -no_splash -threads 1 -exit scripts/check_targets.tcl
    python3 scripts/check_ir_split.py --partition-report build/targets/ir/slice_062.json \
      --top-report build/targets/ir/top_245.json

Not checked
-----------

The IR items take the worst net of each level, so a sum of VDD at one level
and VSS at the other is taken as if it were one rail. That errs on the safe
side. The report's age is not compared with the database's, so a stale
``report.json`` would be read as current. The utilization and outline items
were run only on trial-tree databases, because no routed database exists yet.
