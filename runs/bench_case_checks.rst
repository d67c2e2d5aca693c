Bench case checks on faulty RTL
===============================

The ``ordering`` and ``resets`` runs of the top bench hold the model
counterexamples S1 to S4 (models page, section Counterexamples). Commit
503150f made two of their checks stricter. S1 now names the exact run in which
a return beat of A meets B's read and asks for a slip of one cycle there and
none in the later runs, and it fails if whole lines B or C are ever read from
DRAM. S3 now offers A's stale returns while a partial line C holds entry 0
without waiting for a read. Every S-case check was then run once on a faulty
copy of the RTL to see it fail.

How the faults were run
-----------------------

The RTL was copied to ``build/bench_h/faults/`` and each fault was added behind
a plusarg, off by default. The bench was built with the Verilator command that
``signoff`` writes to ``bench/build.log.cmd`` (same flags, same ``models.sv``),
with the copied RTL in place of ``rtl/`` and the C++ compiled at ``-O0``. The
scheduler fault of S2 sits in a copy of ``tb/wcb_ref_pkg.sv``, because the
order of two writes of one line is kept by the scheduler and not by the block.
None of these copies is committed. With no fault switched on, the copy passes
``+test=ordering +seed=6`` and ``+test=resets +seed=7``.

======  =============================================  =========================  ==========================================
Case    Fault                                          Run                        First lines of the failure
======  =============================================  =========================  ==========================================
S1      The line read ignores the merge's hold on the  ``ordering``, seed 6       ``S1 d=0: whole lines were read from DRAM
        valid bank's read port (``read_line`` without                             (B 1 times, C 0 times)``, then
        ``!merge_read_busy``), so B reads A's valid                               ``S1 d=9: A's return beat met B's read,
        word                                                                      and B drained 16 cycles after its last
                                                                                  beat, expected 15``
S1      The line read also waits in the cycle after    ``ordering``, seed 6       ``S1 d=9: A's return beat met B's read,
        the merge's hold, so B slips two cycles                                   and B drained 16 cycles after its last
                                                                                  beat, expected 15``
S2      The scheduler model serves the later of two    ``ordering``, seed 6       ``S2: DRAM does not hold the second line
        writes of one line first                                                  of A``
S3      An allocated entry counts as waiting for both  ``resets``, seed 7         ``S3: a line drained after the stale
        halves (``waiting`` set to 2'b11 at                                       returns of A``, then ``S3 stale returns
        allocation)                                                               of A: register 058 read 00000000,
                                                                                  expected 00000002``
S4      A core reset leaves the slice's drain credits  ``resets``, seed 7         ``S4 lines drained on the credits of the
        as they were (7 after A's line)                                           reset: slice 0 drained 10 lines,
                                                                                  expected 11``, then ``S4: slice 0
                                                                                  drained 7 lines with no credit returned,
                                                                                  expected 8``
======  =============================================  =========================  ==========================================

Each failing run ended with ``BENCH FAIL``. Further lines follow from the same
fault, such as C's bytes in DRAM under the S3 fault and three lines of slice 0
past the merge-to-drain bound under the S4 fault.

What the stricter checks gain
-----------------------------

The bench of commit 3fa0e84, before the change, was built on the same faulty
copy. It passes ``resets`` with the S3 fault and ``ordering`` with the
two-cycle slip of S1, both ending in ``BENCH PASS``. Under the S3 fault its
stale returns reach entry 0 after B has freed it, where no entry is allocated,
so they are dropped as they should be. Under the S1 slip it only asks that some
run be delayed, which is still true.

Faults in the bench found on the way
------------------------------------

The first run of the S3 fault stopped at the RTL assertion that no bank word is
read and written in one cycle (``wcb_slice.sv:397`` at 156 ns), before any
check of the bench. The stale returns had come 4 cycles after the mesh port took
C's beat, which is before that beat reaches its bank write, so the merge read
the valid word that C's allocation was writing. The case then tested a stale
return against an allocation in flight, not against an entry that C holds. The
bench now waits 30 cycles (commit e703aba).

The same runs showed that the S1 read-port message printed its format string as
a number, because a concatenation of two string literals is a bit vector to
Verilator. The message is now one literal (commit e703aba).

After both fixes, ``signoff run signoff/wcb_top.toml --only lock,design,bench``
on commit e703aba gave bench 16 of 16 items passed and a drain figure of
32 GB/s. In its ``ordering`` run, B's read slips one cycle at d = 9, with a
shortest latency of 14 cycles from B's last beat to the first drain beat seen
at the monitor.

Not covered here
----------------

S5 (a merge that sets valid bits) has no case of its own in the bench. Its
hazard is a valid-bank read and write of one word in one cycle, which the RTL
assertion checks in every run. No fault was planted for it.
