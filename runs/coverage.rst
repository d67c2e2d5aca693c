Coverage and mutants in CI
==========================

CI's bench step (``make ci-bench``) now runs coverage beside the bench and the
mutants::

    signoff run signoff/wcb_top.toml --only lock,design,bench,mutants,coverage

We ran it on four cores (``taskset -c 0-3``), each run into its own folder
under ``build/check/``, on commits 503150f and e703aba, and again on d056cc1
after the bench gained the age-order case. A second draw of mutants
(``--only design,mutants --seed 2``) was run on e703aba to see how much the
pass of the first draw depends on the draw.

Results
-------

======================  ============  ===================  ===================  ===================
Check                   Bar           e703aba              e703aba, seed 2      d056cc1
======================  ============  ===================  ===================  ===================
bench                   every run     16 of 16, 32 GB/s    not run              16 of 16, 32 GB/s
coverage, lines         90%           100% (714 of 714)    not run              100% (714 of 714)
coverage, branches      90%           98.9% (261 of 264)   not run              98.9% (261 of 264)
mutants, all modules    26 of 30      29 of 30             **25 of 30**         29 of 30
mutants, control        14 of 20      20 of 20             19 of 20             19 of 20
======================  ============  ===================  ===================  ===================

No coverage exclusion and no ``[[mutants.keep]]`` entry is used. The run on
503150f gave the same figures as the one on e703aba.

Run time
--------

============  =======  =======  ========  =======  ==============  ==================
Commit        design   bench    coverage  mutants  whole run       cores
============  =======  =======  ========  =======  ==============  ==================
503150f       30 s     383 s    414 s     995 s    16 min 39 s     4, default ``-j``
e703aba       36 s     376 s    407 s     974 s    16 min 18 s     4, default ``-j``
d056cc1       33 s     398 s    431 s     1253 s   20 min 58 s     4, ``-j 4``
============  =======  =======  ========  =======  ==============  ==================

The checks overlap, so their times add up to more than the whole run. Each run
used about 50 minutes of CPU time. Most of it goes to Verilator builds (the
bench, two coverage builds and the mutant build) and to the mutant proofs. The
twelve runs of the bench take about 11 s of simulation together. A bench-only
run (``--only lock,design,bench``) takes 3.5 to 4.3 minutes on the same cores.
On 5179435 it passes with 16 of 16 items and 32 GB/s. Coverage and mutants
were not run again on that commit.
The run on d056cc1 is slower because its ``registers`` run is about twice as
long and because ``-j 4`` was given.

CI aims at 20 minutes for ``make ci``, and the flow through placement takes
about 10 minutes. With coverage and mutants the bench step alone takes 16 to
21 minutes on four cores. Run one after the other, ``make ci`` would come to
about 27 to 31 minutes. Since commit f4085d7, ``make ci`` runs the bench step
beside the flow, which brings it near 21 minutes only where the machine has
cores for both. We have not timed ``make ci`` as a whole. The checks are kept
in the step.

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

Survivors of the first draw
---------------------------

Mutant 4 holds the write enable of data bank 3 of slice 1 at 1 at the macro
pin (``wcb_sram_64x64.sv`` line 13). It survives every run, and no test can
catch it, because it does not change the function. The staging registers of
``wcb_bank_write`` load only in a cycle that writes, so while the port is idle
they still hold the address, data and mask of the last write, and the extra
write stores the same bytes in the same word again. Every later write goes
through the same registers, so the repeated write is always the newest one.
This holds after a core reset as well, where the repeated write lands in an
entry that is free or about to be written. A read of that word in the same
cycle gets the old word from the memory model in ``sim/``, which equals the new
one. ``signoff`` sets aside a mutant that changes only a RAM's pins while the
port is idle, but its analysis for this one (``mutants/proofs/spread4.log`` of
the run) ended with the miter output asserted in frame 0, so the mutant stays a
survivor.

On d056cc1 the draw of control mutants changed, and control mutant 110
survives: bit 1 of the value after ``entry_age[i] <= 2'd0`` stuck at 0 in one
entry of slice 3 (``wcb_entry_table.sv`` line 156). As we read it, that entry
loses bit 1 of its age in every cycle without an age step, so it never stays
at age 2 and never times out. The age-order case of d056cc1 brings only entries
24 to 47 to age 2, so commit 5179435 adds a third round in which entries 0 to
23 reach age 2. On the mutant build of the d056cc1 draw, rebuilt with that
bench, the ``registers`` run still passes with mutant 110 on. We did not find
out why in the time, and the mutant stays open.

Second draw
-----------

The draw with ``--seed 2`` on e703aba caught only 25 of 30 mutants, one short
of the bar, and 19 of 20 control mutants.

============================================================  ==================================================
Survivor                                                      What was done
============================================================  ==================================================
4: age bit 0 of one entry of slice 4 read as 0 when the       Age-order case added (d056cc1). Caught by the
rank is ordered by age (``wcb_drain_select.sv`` line 83)      ``registers`` run on the mutant build of this draw
97 (control): age bit 1 of one entry of slice 0 taken as 1    Caught by the same case: the entry times out after
in its age step (``wcb_entry_table.sv`` line 158)             one step and is read before the flush
10: the decode-failed flags of half 0 of entry 37 of slice 3  Caught by the ``slices`` run since e40c987, see
taken from the wrong half (``wcb_entry_table.sv`` line 130)   below
18: bit 4 of the AXI read address register inverted           Number 19 on 1a472b6. Caught by the ``registers``
(``wcb_axil_channel.sv`` line 86)                             run since e40c987, see below
23: the round-robin state of the arbiter of slice 0           No test can catch it from the interface, which
inverted (``wcb_slice_arbiter.sv`` line 36)                   leaves the order of two ports' beats to one slice
                                                              free (see the draws on the reset change below)
27: the middle stage of spine 0 keeps its targets in the      Caught by the ``resets`` run since 86dc1c3, see
first cycle of a core reset (``wcb_spine.sv`` line 28)        the draws on the reset change below
============================================================  ==================================================

The first two were checked by hand on the mutant build of this draw, rebuilt
with the bench that has the age-order case. The draw itself was not run again.

Second draw on 1a472b6 and e40c987
----------------------------------

We ran the seed-2 draw again on 1a472b6 and on e40c987, which adds two bench
cases, and the default checks of ``make ci-bench`` on e40c987. Each run had its
own folder under ``build/check/`` and four cores (``taskset -c 11-14``,
``-j 4``). On 1a472b6 the draw already meets the bar, because the age-order
case catches two of the survivors of e703aba. The draw numbers its mutants from
the text, so the read-address mutant that was 18 on e703aba is 19 on both
commits.

======================  ==========  ==================  ==================
Seed-2 draw             Bar         1a472b6             e40c987
======================  ==========  ==================  ==================
mutants, all modules    26 of 30    26 of 30            28 of 30
mutants, control        14 of 20    20 of 20            20 of 20
survivors                           10, 19, 23, 27      23, 27
mutants check                       1019 s              767 s
whole run                           17 min 4 s          12 min 54 s
======================  ==========  ==================  ==================

One control mutant (95, ``read_valid`` stuck at 1) hangs the ``basic`` run on
both commits, which counts as caught. The draw took less time on e40c987, most
likely because a surviving mutant has to go through all twelve runs.

Mutant 10 takes the failed flags of half 0 of entry 37 of slice 3 from the
half being merged, so after both halves the entry holds the flags of half 1
twice. Only poison and the event's UNCORRECTABLE bit read these flags. In the
second fill of the ``slices`` run, every line of every slice now returns with
an uncorrectable codeword in the half that its beat left unwritten and a clean
other half. The codeword carries two equal errors on neighbouring devices, so
its first syndrome is zero and it can never be taken for a single error. Each
of the 48 entries of each slice then drains with its poison in one half only,
and a flag from the wrong half either clears that poison or poisons a codeword
of the other half. With mutant 10 the run stops at::

    slice 3 line 1bbd502ad codeword 0 drained     good, expected poisoned

These 384 merges overfill the log, so the run checks ``LOG_OVERFLOW`` against
the events that were not logged and then clears it.

Mutant 19 inverts bit 4 at the output of the AXI read address register. As we
read the mutant, Yosys keeps the hold of that register as a multiplexer in
front of the flop, so the inverted output is fed back and the bit toggles in
every ``axi_clk`` cycle without a new address. A read then gets the register
0x40 away whenever it reaches the registers an odd number of cycles after its
address was taken. Every read of the bench used to start at once, always at the
same count. The ``registers`` run now starts a write and a read of ``CONTROL``
1 to 4 ``axi_clk`` cycles after it, so that the read waits behind the write.
With mutant 19 it stops at::

    a read issued 2 cycles of axi_clk after a write returned 00000000, expected 00000010

Mutant 27 never resets the targets of the middle stage of spine 0. In the first
cycle of a core reset they keep those of the launch stage, and from the second
cycle on they take the cleared launch stage. The feed registers above the
slices reset in the same cycles, so a beat from before the reset reaches a
slice only when the reset lasts exactly one cycle. The bench has that case
(``+test=short_reset``): four rounds in which both ports feed slice 3 and
``rst_n`` is low for one rising edge of ``clk``. Placed in the ``resets`` run
and built with Verilator under ``build/check/``, it failed with no mutant, and
so did not reach the mutant. Ready was high in 12 checked cycles after the
pulses, and 4 lines kept beats that were taken and never drained::

    [574] MISMATCH mesh0_ready high in a core reset
    MISMATCH line 183d0a077 holds 1 beats that were never drained

The mesh ports closed ready from the first synchronizer stage alone
(``core_first_n``), which is low for only one cycle after such a pulse. Ready
then rose while the logic had still to enter reset two stages later, and the
beats taken then were lost. The interface specification (Resets) requires
ready to stay low until the logic has left reset.

That failure is the reason for the first RTL change after the freeze:
``wcb_reset_control`` now gives ``core_late_released``, a register that is
high once the second synchronizer stage, the east retiming register and the
east logic reset are all released (the AND of the stages ahead of them, one
cycle late, which equals their own AND), and each mesh port closes ready from
``core_first_n`` until that register rises. The ``resets`` run now starts with
the four short-reset rounds. Built with Verilator (``--binary --timing``) on
the changed RTL outside the sign-off command, ``+test=short_reset +seed=13``
passed alone (128 lines, no wrong byte), and so did ``+test=resets`` with the
rounds at its start for seeds 7, 21 and 22, ``basic`` (seed 2) and
``workload`` (seed 1).

The mutant check on the second draw then ran on the changed RTL and bench
(``signoff run signoff/wcb_top.toml --only mutants --seed 2 -j 4``, 1,080 s):
it passes with 28 of 30, and mutant 27 still survives, with survivor 23::

    survivor 23 (all): rtl/top/wcb_slice_arbiter.sv:36: g_arbiter[0].u_arbiter.port1_first inverted
    survivor 27 (all): rtl/top/wcb_spine.sv:28: g_arbiter[0].u_arbiter.rst_n stuck at 1 as the condition
      of 'if (!rst_n) begin', in the logic of g_spine[0].u_spine.middle_target

Mutant 27 shows only when a beat stands in spine 0's launch stage at a
one-cycle reset (see above). Why the short-reset rounds do not put one there
was not traced in a run; it needs a case that holds a beat in spine 0's
launch stage when such a reset comes.

The checks of ``make ci-bench`` on e40c987 all pass, with the default draw:

==================  ==================  ========================================
Check               d056cc1             e40c987
==================  ==================  ========================================
bench               16 of 16, 32 GB/s   16 of 16, 32 GB/s
coverage            100% and 98.9%      pass, the same three branches uncovered
mutants, all        29 of 30            29 of 30 (survivor 4)
mutants, control    19 of 20            19 of 20 (survivor 110)
bench check         398 s               472 s
coverage check      431 s               502 s
mutants check       1253 s              1232 s
whole run           20 min 58 s         20 min 39 s
==================  ==================  ========================================

The run on d056cc1 used cores 0 to 3. The run on e40c987 used cores 11 to 14
while a detailed route ran on the other cores, and we did not repeat it on
1a472b6 under the same load. The whole step took 19 s less, although the bench
and coverage checks each took about 70 s longer. The run printed no coverage
percentages, and ``coverage/uncovered.txt`` lists the three counter branches
below and no line.

The bench's cost is small. In the mutant build with no mutant on, the
``registers`` run went from 7,823 to 7,949 cycles and the ``slices`` run from
10,563 to 11,077. The twelve runs took 21.3 s together on 1a472b6 and 18.1 s
on e40c987, so the machine's load moves the time more than the cases do.

Draws on the reset synchronizer change
--------------------------------------

Commit 0ded8af gates every ready output by the registered reset of the logic
behind it (``runs/reset_synchronizers.rst``), so the ports stay open until
the logic enters reset. Both draws were run on the changed RTL, each with its
own folder under ``build/`` and ``-j 4`` on cores 0 to 3
(``signoff run signoff/wcb_top.toml --only lock,design,mutants``, with
``--seed 2`` for the second draw).

========================  ========  ========  ========  ========  ========  ========  ========
Draw                      Bar       86dc1c3   86dc1c3,  5ef9599   5ef9599,  d0c674f   d0c674f,
                                              seed 2              seed 2              seed 2
========================  ========  ========  ========  ========  ========  ========  ========
mutants, all modules      26 of 30  29 of 30  30 of 30  29 of 30  29 of 30  29 of 30  29 of 30
mutants, control          14 of 20  19 of 20  19 of 20  19 of 20  20 of 20  20 of 20  20 of 20
survivors                           4, 110    100       4, 110    23        4         23
mutants check                       750 s     584 s     768 s     701 s     616 s     600 s
========================  ========  ========  ========  ========  ========  ========  ========

Mutant 27 of the second draw, which leaves spine 0's middle stage out of the
core reset, is now caught by the ``resets`` run. The ports stay open until
the logic enters reset, so beats pass through the spines up to the edge
before the reset edge, and the first four short-reset rounds alone already
catch it. The two rounds added in 86dc1c3 make a beat in spine 0's launch
stage at that edge certain, since port 0 alone feeds slice 3 at one beat per
cycle. The same change, built outside ``signoff`` on a copy of the RTL with
the bench of 86dc1c3, stops the ``short_reset`` run at::

    [382] MISMATCH slice 3 read of line 1d84120ea, which has no beat since its last write

On 86dc1c3 the ``resets`` run also failed with mutant 23 of the second draw
on, but not because of what the mutant changes. The mutant keeps slice 0's
priority with the port that won last, so port 1's later beats left later,
and a partial beat of line 301000003, taken at cycle 3373, reached slice 6
after the entry of its line had been chosen for drain. As the interface
specification (Where requests meet) allows, it waited and then took a new
entry (read at 3600, written at 3695). The bench had taken the write request
at 3498 as the one that carried the beat and judged the block settled at
3609::

    [3498] sched6 write tag 01000003 entry 12
    [3600] sched6  read tag 01000003 entry 0
    [3609] MISMATCH line 301000003 byte 34 is 50 in DRAM, expected a3
    [3695] sched6 write tag 01000003 entry 0

Since 4d9e1ce a settle flushes again until a whole flush drains nothing. An
edit of a copy of the RTL that keeps the priority of slice 0's arbiter with
the last winner and turns it over in idle cycles gives the same failure at
3609 with the bench of 86dc1c3, and passes all twelve runs with that of
4d9e1ce. The mutant itself survives the draw on 5ef9599.
It changes only which port's beat slice 0 takes first when both wait, which
the interface specification (Where requests meet) leaves free. Note that the
interface states no bound on how long one port can wait behind the other at
one slice, so a test of the round robin would first need such a rule.

Control mutant 100 of the second draw on 86dc1c3 leaves ``start_read`` out of
the SLVERR condition of the channel logic. A read that starts while the
channel sees the core reset then waits until the reset ends and is answered
OKAY. Since 5ef9599 the ``resets`` run presents its read one ``axi_clk``
cycle after the write at the core reset, so the read is taken while the write
waits at the registers and starts only after the write's SLVERR. The draw on
5ef9599 catches it::

    100,control,caught,"test=resets,seed=7",rtl/top/wcb_axil_channel.sv:105: u_axil_channel.start_read stuck at 0 ...

Control mutant 110 of the first draw holds bit 1 of the next age of one
entry of slice 3 at 0, so that entry never gets past age 1 and never times
out. Since d0c674f the ``flush`` run fills every entry of every slice with a
partial line, with the watermark out of reach, no flush and ``AGE_PERIOD``
16, and requires every line to be read and drained on its own. Without a
mutant all 384 lines drain within 300 cycles of the last beat. An edit of a
copy of the RTL that holds that bit at 0 in entry 17 of every slice stops
the run at::

    [7024] MISMATCH 8 lines did not time out and drain within 3000 cycles of the last beat, with AGE_PERIOD 16

and the draw on d0c674f catches the mutant in the ``flush`` run.

Survivor 4 of the first draw is still the write enable of data bank 3 of
slice 1 held at 1 at the macro pin. We looked for a case again and found
none: every write reaches the macro through the staging registers of
``wcb_bank_write``, which load only in a cycle that writes, and the macro has
no other write port, so the repeated write stores bytes that the word already
holds. From a random start the staging registers write random bytes to one
word until the first real write, but a word's bytes are all written, by beats
or by the merge, before its entry drains. No port can see it, so we wrote no
test. ``signoff``'s analysis did not set it aside::

    Output 0 of miter "spread" was asserted in frame 0.  Time =     0.21 sec

The coverage check passes on 5ef9599 and on d0c674f
(``--only lock,design,bench,coverage``, 259 s and 279 s): 718 of 718 lines
and 265 of 268 branches. The three branches not reached are the saturating
arms of the three counters described above, now at ``wcb_registers.sv`` lines
218, 223 and 228.

Bench runs from a random start
------------------------------

The mutant runs start the simulation from random values
(``+verilator+rand+reset+1``), as gate simulation does. With these flags the
``resets`` run of e703aba failed on the mutant build with no mutant on, and with
each of mutants 10, 18, 23 and 27 of the second draw::

    [347] MISMATCH line 03cdac002 codeword 0 is  corrupt in DRAM, expected     good

The DRAM model read its associative array in a conditional expression
(``dram.exists(key) ? dram[key] : ...``). Under Verilator this gave an entry of
all ones for line A of case S3, which no drain had written. The model now reads
through ``dram_get`` (d056cc1), and all twelve runs pass from a random start on
our own build. How ``signoff`` counted the failing ``resets`` runs was not
examined, so the mutants credited to that run before d056cc1 (6 and 90 of the
first draw, 2 and 100 of the second) may not have been caught by a check. In
the run on d056cc1, whose ``resets`` run passes from a random start, mutant 6
is again caught by ``resets``.

Our own build from a random start also stopped at the RTL assertion of
``wcb_slice.sv`` line 396 at 3 ns, before the reset had acted. We ran the check
above with the assertions removed from a copy of the RTL.

Survivor 4 and the bank writes
------------------------------

Survivor 4 of the first draw holds the write enable of data bank 3 of slice 1
at 1 at the macro pin. We went through the cases that might show it at the
ports once more. The staging registers of ``wcb_bank_write`` have no reset and
load only in a cycle whose next cycle writes, so the held enable repeats the
newest write of the bank, whose bytes the word already holds. A core reset in
mid-traffic leaves them as they were, but every entry is then free, and the
first write after the reset reloads them before any entry holds a beat. A
read of the word in the same cycle gets the old word, which holds the same
bytes, and the merge of a decode-failed line writes through the same
registers. Only ``scan_en`` opens the staging clock gate without a write, and
the interface specification holds it low in functional mode. On a copy of the
RTL whose wrapper holds that one enable at 1, all twelve runs of the bench
passed, from a zero start and from a random one.

The mutant can therefore only be seen by counting the writes at the macros.
The bench may not reach inside ``dut`` (design item ``bench/inside``), but a
memory model may use a package that the bench also reads. The count sits in a
package of its own, ``sim/wcb_macro_writes_pkg.sv``. Each instance of the
memory model takes a number there under its instance name when it starts, and
adds every write to it. At each final check the top bench holds every bank to
the writes due since the core logic last left reset, as the specification
states them (one for every beat and every merged return beat, the valid bank
for beats only). A memory whose name is no bank of a slice fails the check.

The package is listed with the model in both sign-off configurations and in
every other build of the model: the four-state check, the scan simulation and
both smoke benches. Those builds do not read the count, so the model behaves
there as before. Icarus reads the package but takes no call through
``wcb_macro_writes_pkg::`` as a statement, so the model imports it.
``signoff`` compiles the bench's own packages ahead of the models, so
``wcb_ref_pkg`` cannot name the new package. The bench module passes the count
to the check in ``wcb_ref_pkg`` instead.

On a copy of the RTL outside the repository whose wrapper holds that one
enable at 1, the ``basic`` run fails at::

    [1935] MISMATCH slice 1 data 3 bank wrote 1923 times since the last core reset, expected 0 (wcb_top_tb.dut.u_slice1.g_bank[3].u_bank.u_macro)

That bench was our own Verilator build of the copy, in the file order that
``signoff`` uses, at ``-O0`` (2 min 53 s to build, 1.9 s to run). On the
unmodified RTL every run of the sign-off bench passes and prints its count, and
the ``workload`` run counts 97,172 bank writes in 72 memories. The ``signoff``
runs below used four cores (``taskset -c 0-3``, ``-j 4``).

======================  ==========  ===================  ===================
Check                   Bar         ef8db6c              ed45b4a with the
                                                         count
======================  ==========  ===================  ===================
design                  every item  14 of 14             14 of 14
bench                   every run   not run              12 of 12, 32 GB/s
coverage, lines         90%         not run              718 of 718
coverage, branches      90%         not run              265 of 268
mutants, all modules    26 of 30    29 of 30             30 of 30
mutants, control        14 of 20    20 of 20             20 of 20
survivors                           4                    none
bench check                                              406 s
coverage check                                           442 s
mutants check                       785 s                980 s
whole run                                                16 min 23 s
======================  ==========  ===================  ===================

Mutant 4 is now caught by the ``basic`` run, and control mutant 95 is proved
equivalent, as before. The branches not reached are still the three counter
arms described above. The partition's configuration builds the same bench with
the changed model, and ``signoff run signoff/wcb_slice.toml --only
lock,design,bench`` passes with 14 of 14 bench items (eleven runs) in 2 min
55 s.

The second draw (``--only design,mutants --seed 2``, 12 min 13 s) catches 28
of 30 and 20 of 20 control mutants, one fewer than on d0c674f, whose RTL is
the same. Survivor 23 is the arbiter order described above. Mutant 24 holds
``write_last`` at 1 in ``merge_write && write_last`` (``wcb_slice.sv`` line
306). The bench of ed45b4a, which we built around the same mutated RTL, fails
it in the ``random`` run with seed 11, and this bench passes it::

    [3282] MISMATCH slice 0 merged line 00100003c started to drain 17 cycles after its last return, bound 16

The two ``random`` runs take other paths with this bench even with no mutant
on (seed 11 ends with 2,533 DRAM writes against 2,519), and the other ten runs
print the same lines as before. In those runs the AXI4-Lite process and the
cycle process of the bench both draw from one PRNG at the edges where
``axi_clk`` and ``clk`` rise together, and Verilator runs the two processes
in the other order in this build. The stimulus of
the ``random`` runs therefore depends on the simulator's process order, and so
did the catch of mutant 24. We left the bench as it is.

The other builds of the model were run on the same tree.

=========================================  ===================  =========
Build                                      Result               Time
=========================================  ===================  =========
``make test-xcheck`` (Icarus)              XCHECK PASS, and     28 s
                                           FAIL before reset
``make test-codec``                        CODEC PASS on both   27 s
                                           simulators
``tests/slice/run_smoke.sh``               BENCH PASS           12 min 21 s
``tests/top/run_smoke.sh``                 BENCH PASS           1 min 52 s
``make test-scan``                         SCAN FAIL, no        3 s
                                           netlist
=========================================  ===================  =========

``make test-scan`` stopped at ``SCAN FAIL: netlist
build/flow/wcb_slice/final.v is missing``, because this tree had no flow
results. The scan bench was only compiled, with its models and flags and the
slice RTL in place of the netlist (20 s), so the scan shift with the changed
model is unchecked. So is gatesim at both levels, where the check also runs and
reads the instance names of the partition's netlist. The partition's draw
(``signoff run signoff/wcb_slice.toml --only design,mutants``, 9 min 45 s)
passes with 27 of 30 and 18 of 20 control mutants. Coverage of the partition's
configuration and ``make ci`` as a whole were not run.

Short-reset rounds checked one by one
-------------------------------------

We ran the seed-2 draw on 9643dd9, then changed the ``short_reset`` case and
ran the draw again on 24840ad, whose RTL and bench are those of 9643dd9. The
checks of ``make ci-bench`` were run on 24840ad with the changed bench and with
its own. Every run used three cores (``taskset -c 12-14``, ``-j 3``) while a
detailed route ran on the other cores, each into its own folder under
``build/check/``::

    signoff run signoff/wcb_top.toml --only lock,design,mutants --seed 2 -j 3
    signoff run signoff/wcb_top.toml --only lock,design,bench,mutants,coverage -j 3

The draw on 9643dd9 catches 28 of 30 and 20 of 20 control mutants, and its
survivors are 23 and 24, as on ed45b4a. Mutant 27, which leaves the targets of
spine 0's middle stage out of the core reset, is caught by the ``resets`` run,
but only through the last of the six short-reset rounds::

    [382] MISMATCH slice 3 read of line 186b5c0ea, which has no beat since its last write

To trace it we built the bench with Verilator (``--timing``, with the flags
that ``signoff`` uses) under ``build/check/`` twice: once on the RTL with a
probe module bound into ``wcb_spine`` that prints the targets in the spine's
reset cycle, and once on the draw's mutated netlist, where
``+signoff_mutant=27`` turns the mutant on. In the reset cycle of the logic,
spine 0's launch stage holds a beat for slice 3 in rounds 0, 2, 4 and 5, and
spine 1's in rounds 1 and 3, because in the first four rounds the arbiter of
slice 3 alternates between the ports. With mutant 27 each of rounds 0, 2, 4 and
5 sends its beat into slice 3 after the reset. No round read or drained
anything, though, so the next round's reset cleared the entry that the stray
beat had taken before any port could show it. Only the beat of the last round
reached the final flush. The catch of mutant 27 therefore rested on round 5
alone, and a like fault in spine 1 would not be seen at all. The probe also
shows that the last of the first four rounds holds port 1's beat, not port
0's, so four rounds alone would not catch mutant 27 on this RTL. We did not run
that case.

Each round of ``short_reset`` now ends with ``flush_and_settle`` and the final
check of the lines and bank writes, so a stray beat is read, drained and found
before the next reset. On the mutated netlist with mutant 27 on, rounds 0, 2,
4 and 5 each fail their own check (``+test=short_reset +seed=13``, round 5 by
its wrong bytes)::

    [124] MISMATCH slice 3 read of line 1d487c010, which has no beat since its last write
    [684] MISMATCH slice 3 read of line 1c4714052, which has no beat since its last write
    [1248] MISMATCH slice 3 read of line 1f2a340a6, which has no beat since its last write
    [1705] final check: 224 lines, 74 DRAM writes (74 merged), 9 wrong bytes or codewords

With no mutant, all twelve runs pass on that build from a random start, and
so do ``short_reset`` (seed 13) and ``resets`` (seeds 21 and 22).
``short_reset`` and ``resets`` (seeds 13 and 7) also pass from a zero start.
The case grows from 555 to 1,705 cycles, and the ``resets`` run (seed 7) from
8,083 to 9,539.

==========================  ==========  ====================  ====================
Check                       Bar         bench of 24840ad      changed bench
==========================  ==========  ====================  ====================
seed-2 draw, all            26 of 30    28 of 30              28 of 30
seed-2 draw, control        14 of 20    20 of 20              20 of 20
seed-2 survivors                        23, 24                23, 24
mutant 27 first seen                    cycle 382, round 5    cycle 124, round 0
seed-2 mutants check                    757 s                 679 s
seed-2 whole run                        12 min 41 s           11 min 23 s
bench                       every run   16 of 16, 32 GB/s     16 of 16, 32 GB/s
coverage, lines             90%         718 of 718            718 of 718
coverage, branches          90%         265 of 268            265 of 268
default draw, all           26 of 30    30 of 30              30 of 30
default draw, control       14 of 20    20 of 20              20 of 20
simulation of twelve runs               6.3 s                 6.4 s
bench check                             251 s                 250 s
coverage check                          270 s                 265 s
mutants check                           810 s                 802 s
``make ci-bench`` checks                13 min 32 s           13 min 25 s
==========================  ==========  ====================  ====================

The seed-2 draw before the change ran on 9643dd9. The simulation time is the
``rtl_simulation_s`` figure of the report. The two seed-2 draws give every
mutant the same verdict and credit it to the same run.

Survivor 23 inverts the priority bit of slice 0's arbiter where it is read.
That bit is low after a core reset, so the first time both ports offer a beat
for slice 0 after it, the RTL takes port 0's beat first and then alternates
while both wait. With the mutant, the port that won keeps winning while both
wait, so the other port waits until the winner has no beat for slice 0.
Slice 0 still takes one beat in every cycle, and every beat is taken. The
interface specification (Where requests meet) leaves the order of two ports'
beats to one slice free, and where both write the same bytes of one line in
one cycle, it leaves free which value remains. The reference model keeps the
other port's byte as an allowed value in that case (``golden_write``). The
interface states no bound on how long one port can wait behind the other, so
we added no check, and the mutant stays a survivor. All twelve runs pass with
it on, in the draw and on our build.

Survivor 24 is the ``write_last`` mutant described above, and the change does
not touch it. All twelve runs pass with it on, on our build as in the draw. We
did not run a fault in spine 1's middle stage, which is not in either draw.
An Icarus build of the changed bench, gate simulation, the partition's
configuration and ``make ci`` as a whole were not run either.

Open items
----------

* The bench step alone takes 16 to 21 minutes on four cores, against an aim of
  20 minutes for the whole of ``make ci``, which was not timed.
* Survivor 23 of the second draw changes only an order that the interface
  leaves free.
* Survivor 24 of the second draw was caught only in one order of the bench's
  processes, because the ``random`` runs share one PRNG between the AXI4-Lite
  process and the cycle process.
* The scan shift and gatesim have not run with the memory model that counts
  writes.
* The interface states no bound on how long one port can wait behind the
  other at one slice, so the round robin of the slice arbiters is not tested.
* No fault in spine 1's middle stage has been run against the short-reset
  rounds, although rounds 1 and 3 put a beat in its launch stage.
* The counters' saturation is not reached by any run.
* The RTL assertions of ``wcb_slice.sv`` fire from a random start before the
  reset acts.
