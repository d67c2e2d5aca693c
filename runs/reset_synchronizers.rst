Reset synchronizers after the first full pass
=============================================

The top's sign-off run on ``top-final-7`` failed its crossings check for
both reset pins (pending row ``wcb_top:crossings:reset/rst_n``). The first
stage of each reset synchronizer (``core_first_n``, ``axi_first_n`` and
``axi_core_first_n``) also closed the ready outputs and set the reset flags,
while the reset scheme admits only a plain chain, in which every stage but the
last feeds the next flop and nothing else. On assertion a metastable first
stage could reach that logic. The same build's flat timing (``flat-5``) also
showed that synthesis had merged the eight per-partition retiming registers
into ``u_reset_control.east_retime_n_reg``, which then missed its path to
``u_slice0/reset_n_reg`` by 0.6 ps.

Commit ``0ded8af`` makes both synchronizers plain chains and gates each
ready output by the registered reset of the logic behind it (see
``runs/rtl_freeze.rst`` for the details). The retiming registers are marked
``keep``. Commit ``86dc1c3`` brings the bench to the cycles that the
interface specification (Resets) now gives.

Synthesis
---------

``make synth-top`` on ``0ded8af`` (the top with the partition as a black
box) was compared with the same script on the RTL of ``c68cdb5``, run outside
the build folder. Yosys keeps a cell marked ``keep`` through ``opt_merge``,
``dfflibmap`` and ``abc``, which a small case confirmed first: four flops with
one input, marked on their ``always_ff``, stayed four, and unmarked ones merged
into one. A ``keep`` on the variable alone does not reach the flop.

================================================  ==========  ==========
Flops in ``synth.v`` whose D is ``core_sync_n``   c68cdb5     0ded8af
================================================  ==========  ==========
``slice_rst_n[0]_reg`` to ``slice_rst_n[7]_reg``  0           8
``u_reset_control.east_retime_n_reg``             1           1
flops on the ``rst_n`` pin                        2           1
================================================  ==========  ==========

The first stage of each chain now drives one inverter (the kit's flop has
only an inverted output), and that inverter drives only the second stage::

      INVx1_ASAP7_75t_R _19882_ (
        .A(_02674_),
        .Y(\u_reset_control.u_core_sync.stage1 )
      );
    ...
      DFFHQNx1_ASAP7_75t_L \u_reset_control.core_sync_n_reg  (
        .CLK(clk),
        .D(\u_reset_control.u_core_sync.stage1 ),
        .QN(_12601_)
      );

This is read from the synthesized netlist, not judged by the sign-off
crossings check. The scan test's chain-end case now names the first stage as
``u_reset_control.u_core_sync.stage1_reg``.

Crossings check
---------------

``signoff run signoff/wcb_top.toml --only crossings --out
build/signoff-crossings`` cannot run in this worktree::

    ERROR crossings    0 of 1 items passed, 0 s
            error run: corner SS: there is no file build/flow/wcb_slice/views/wcb_slice_slow.lib

The check searches the final netlist that ``signoff`` writes from the routed
database (``files.odb``), with the partition's views, and ``--early`` does not
include it. Neither the routed top nor the partition's views exist in this
worktree, so the crossings check was not run on the change. The pending row
stays until the next full build's sign-off run judges it.

Bench
-----

``signoff run signoff/wcb_top.toml --only lock,design,bench --out
build/signoff-bench -j 4`` on ``86dc1c3``::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 17 s
    PASS  bench        16 of 16 items passed, 127 s
    figures: bench_drain_gbyte_s=32 bench_cycles=6577 bench_ingress_beats_per_cycle=1

The ``resets`` run starts with six one-cycle core resets in mid-traffic
(``+test=short_reset`` alone), then a core reset in mid-merge with a beat, a
stale return and an AXI4-Lite read in the first cycle after it, a core reset
with the scheduler and the receiver holding a write, core resets with an
AXI4-Lite write and read pending, and an AXI reset alone in mid-traffic with
two marks set and a read in the first cycle after it. Its log::

    [530] S3: read of A outstanding at the scheduler when rst_n fell at cycle 530
    [840] S4: write and line of A held at the scheduler and the receiver when rst_n fell at cycle 840
    [1553] a read was taken at cycle 1526, after rst_n fell, and was answered 2

The bench changed three more times for the mutants (``runs/coverage.rst``).
On ``d0c674f`` the same command again passes 16 of 16 items at 32 GB/s, with
7.9 s of simulation for the twelve runs.

The bench now holds each ready output low in every cycle in which the logic
behind it is in reset, judged from the pins: 4 ``clk`` edges back for
``rst_n`` and 2 ``axi_clk`` edges back for ``axi_rst_n``. It also checks that
``mesh{p}_ready`` rises at edge k+5, that every AXI4-Lite response falls on
the right side of its window, and that the first access after each reset is
taken in the first cycle of ready.

The four-state simulation on Icarus (``make test-xcheck``) passes on
``d0c674f``, with its deliberate case before reset failing as it should
(``XCHECK FAIL in 4 of 200 cycles``). The top smoke bench, whose reset checks
now follow the same cycles, passes its reduced sequence on the partition's RTL
(``tests/top/run_smoke.sh`` built by hand with ``-O0``).

Checks seen to fail
-------------------

Each edit below was made to a copy of the RTL under ``build/faults/`` and
built with Verilator (``--binary --timing``) outside ``signoff``.

=============================================  ===============  ==================================================
Edit                                           Run              First failure
=============================================  ===============  ==================================================
``mesh_ready = ready_q``                       ``resets``       ``[54] MISMATCH mesh0_ready high in a core reset``
AXI4-Lite ready without the channel's reset    ``resets``,      ``AXI ready high in a reset (awready 1 wready 1
                                               ``events``       arready 1)``
AXI4-Lite ready without ``core_down``          ``resets``       ``[56] MISMATCH AXI ready high in a reset``
spine 0's ``middle_target`` not reset          ``short_reset``  ``[382] MISMATCH slice 3 read of line 1d84120ea,
                                                                which has no beat since its last write``
=============================================  ===============  ==================================================

The last edit is survivor 27 of the second draw of mutants
(``runs/coverage.rst``). With the ports now open until the logic enters reset,
the first four short-reset rounds catch it as well (``[274]``, with the two
new rounds left out).

Not run
-------

The crossings check, gate-level simulation, the scan tests and flat timing
of the reset paths were not run on this change. Each mesh ready output now takes
``east_rst_n`` and each scheduler valid ``band_rst_n[0]``, both registers of
high fanout, so the output paths of ``mesh{p}_ready`` (400 ps) and
``sched{s}_valid`` (400 ps) need to be read in the next build's timing.
