Coverage and mutants in CI
==========================

CI's bench step (``make ci-bench``) now runs coverage beside the bench and the
mutants::

    signoff run signoff/wcb_top.toml --only lock,design,bench,mutants,coverage

We ran it on commits 503150f and e703aba on four cores (``taskset -c 0-3``),
each into its own folder under ``build/check/``. Both runs gave the same
figures. Those below are from the run on e703aba.

Results
-------

============================  ====================  ==========================================
Check                         Bar                   Result
============================  ====================  ==========================================
bench                         every run passes      16 of 16 items, 12 runs, drain 32 GB/s
coverage, lines               90%                   100% (714 of 714)
coverage, branches            90%                   98.9% (261 of 264)
mutants, all modules          26 of 30              29 of 30 (96.7%)
mutants, control logic        14 of 20              20 of 20 (one more proved equivalent)
============================  ====================  ==========================================

No coverage exclusion and no ``[[mutants.keep]]`` entry is used.

Run time
--------

============  ===========  ===========  ===========  ===========  ==============
Commit        design       bench        coverage     mutants      whole run
============  ===========  ===========  ===========  ===========  ==============
503150f       30 s         383 s        414 s        995 s        16 min 39 s
e703aba       36 s         376 s        407 s        974 s        16 min 18 s
============  ===========  ===========  ===========  ===========  ==============

The checks overlap, so their times add up to more than the whole run. The run
used 49 minutes of CPU time. Most of it goes to Verilator builds (the bench,
two coverage builds and the mutant build) and to the mutant proofs. The twelve
runs of the bench take 10.7 s of simulation together. A bench-only run
(``--only lock,design,bench``) takes about 3.5 minutes on the same four cores.

CI aims at 20 minutes for ``make ci``, and the flow through placement takes
about 10 more. With coverage and mutants, the bench step alone takes
16 minutes on four cores, so ``make ci`` would come to about 27 minutes. The
aim is therefore not met on four cores. The checks are kept in the step. The
time would come down with more cores for the step, or with the mutants run as
a CI job of its own beside the flow.

Uncovered branches
------------------

The three branches not reached are the saturating arms of the 32-bit counters
``LOG_OVERFLOW``, ``TWO_MARK_COUNT`` and ``STALE_RETURN_COUNT``
(``wcb_registers.sv`` lines 221, 226 and 231). A counter takes at most eight
increments a cycle, one from each slice, so it saturates after at least
2^29 cycles, about 0.54 s of simulated time. No register write can preset it.
This is far beyond a bench that must finish all its runs in 40 s, so we wrote
no case for it. We did not exclude the three arms either, because the bar is
met with them counted and they stay listed in ``coverage/uncovered.txt``. The
saturation is therefore untested by simulation.

Surviving mutant
----------------

Mutant 4 holds the write enable of data bank 3 of slice 1 at 1 at the macro
pin (``wcb_sram_64x64.sv`` line 13). It survived every run. No test can catch
it, because it does not change the function. The staging registers of
``wcb_bank_write`` load only in a cycle that writes, so while the port is idle
they still hold the address, data and mask of the last write, and the extra
write stores the same bytes in the same word again. Every later write goes
through the same registers, so the repeated write is always the newest one. This
holds after a core reset as well, where the repeated write lands in an entry
that is free or about to be written. A read of that word in the same cycle gets
the old word from the memory model in ``sim/``, which equals the new one.

``signoff`` sets aside a mutant that changes only a RAM's pins while the port is
idle, but its analysis for this one (``mutants/proofs/spread4.log`` of the
run) ended with the miter output asserted in frame 0, so the mutant stays a
survivor. The bar of 26 of 30 allows it.

Control mutant 96 (``select`` stuck at 1 as the load enable of ``wait_index``)
was proved equivalent and replaced by the tool.

Open items
----------

* ``make ci`` takes about 27 minutes on four cores against an aim of 20.
* The counters' saturation is not reached by any run.
