RTL freeze
==========

The RTL is frozen at commit ``b9263ab``. The last change before the freeze
took the scheduler's ready out of the request queue entries' clock-gate
enables, on the report line of the top's tree run (``top-cts-5``)::

   g_request[7].u_queue.g_entry[4].u_gate.u_icg/ENA   -74.3 (VIOLATED)

From here on an RTL change needs a reason from a report, a review or a failing
test, named in its commit.

At the freeze the bench passed 16 of 16 items with a drain of 32.0 GB/s
(``signoff run signoff/wcb_top.toml --only lock,design,bench`` on
``b9263ab``), and CI's bench step carries coverage and mutants
(``runs/coverage.rst``).

Outline
-------

The partition's core is sized for 52% utilization at the final database: the
synthesized cell area after scan, times 1.15 for the tree and repair buffers,
plus the nine register files, over 0.52 (``flow/wcb_slice/floorplan.tcl``).
The top's outline follows from eight partitions, seven channels, both ends,
the port strip and the band (``flow/wcb_top/floorplan.tcl``).

=================================  =========================================
Figure                             Value
=================================  =========================================
partition outline                  66.096 x 251.640 um
partition core area                16,344.53 um2
partition utilization              51.47% after the tree (``slice-cts-7``)
top outline (die)                  608.688 x 306.720 um (1.985 to 1)
``die_area_um2``                   186,696.8
channels                           9.94 um at the widest
=================================  =========================================

The utilization is ``make check-targets TARGETS_STAGE=cts`` on the tree
databases of ``slice-cts-7`` and ``top-cts-5`` (run ``target-check-2``). It
is not yet measured on a routed database.

Changes after the freeze
------------------------

Four RTL changes followed the freeze, each on a failing test or check:

==========  ===============================================================
Commit      Change and reason
==========  ===============================================================
``15e4640`` The mesh ports hold ``mesh*_ready`` low from the first reset
            synchronizer stage until the logic has left reset
            (``core_late_released`` of ``wcb_reset_control``). Reason: the
            bench case ``+test=short_reset`` failed on the frozen RTL
            (``mesh0_ready high in a core reset``, beats taken and lost),
            against the interface specification (Resets);
            ``runs/coverage.rst``.
``e786c92`` The assertions of ``wcb_slice`` and ``wcb_entry_table`` hold
            from the first reset on. Reason: the top's gate-level
            simulation failed all 24 runs from the all-ones start, where
            ``wcb_slice.sv`` line 396 fired before reset had acted (pending
            row ``wcb_top:gatesim:*`` of the top's sign-off run on
            ``top-final-6``).
``0ded8af`` The reset synchronizers are plain two-flop chains, and no
            first stage feeds logic. Each mesh ready output is
            ``ready_q & east_rst_n``, each scheduler valid
            ``output_valid & band_rst_n[0]`` and the AXI4-Lite ready
            outputs ``ready_q & axi_logic_rst_n & ~core_down``, so each is
            low in exactly the cycles in which the logic behind it is in
            reset and changes only at a clock edge. The core reset flag is
            set from the east retiming and reset registers, and the
            registers do no access while it, the channel's copy of it or
            the channel's own reset is asserted. The synchronizer of
            ``rst_n`` on ``axi_clk`` is gone. The nine retiming registers
            are marked ``keep``. Reason: the top's sign-off run on
            ``top-final-7`` failed the crossings check for ``rst_n`` and
            ``axi_rst_n`` (reset crossing scheme, pending row
            ``wcb_top:crossings:reset/rst_n``), because the first
            synchronizer stage (``core_first_n``, ``axi_first_n``,
            ``axi_core_first_n``) fed the ready outputs and the reset flags,
            where a metastable first stage can reach that logic. The
            design review's item V3 sets aside an asynchronously asserted
            last stage, which would move ``mesh0_ready`` at any point of
            the cycle, outside its 400 ps budget. Synthesis had also merged
            the retiming registers into ``east_retime_n_reg``, which missed
            its flat reset path to ``u_slice0`` by 0.6 ps (``flat-5``).
``d8f2676`` ``WATERMARK_RESET`` is ``ENTRIES`` - 8 (40, ``CONTROL`` resets to
            0x28), from the new package constant ``ENTRIES`` (48, as
            ``wcb_slice`` sets it); it was 56, set for 64 entries, which a
            48-entry slice never reaches, so with ageing stopped a slice
            full of partial lines sent nothing and held its port.
            ``s_axil_rvalid`` and ``s_axil_bvalid`` are ``valid_q &
            axi_logic_rst_n``, so a response waiting at an AXI reset is lost
            with it, where before it outlived a reset that one edge sampled
            and was taken by the reset master. Reason: the bench cases
            ``case_watermark_at_reset`` (``+test=registers``) and
            ``case_response_across_axi_reset`` (``+test=resets``) failed on
            the RTL before it (port 1 held with 59 of 62 beats taken and no
            read in 3,000 cycles; ``AXI response valid in the channel's
            reset``), against the interface specification (Registers, Drain
            selection, Resets) and AMBA AXI4's reset rule.
==========  ===============================================================

The second change adds no cell: the register that arms the assertions is
read by nothing else, and the partition's synthesized netlist holds no
``assertions_armed``. The first adds one register and one AND input to each
mesh ready output.

The third change takes out the first change's register and the synchronizer
of ``rst_n`` on ``axi_clk``, and the ``axi_rst_n`` flag register with its copy
on ``clk``. The interface specification (Resets) now gives the cycles. With
the ``clk`` edges n to k sampling ``rst_n`` low, the core logic takes its reset
at edges n+4 to k+4, the mesh ports are closed in the cycles that start at
edges n+3 to k+3, and ``mesh{p}_ready`` rises again at edge k+5, where the old
design closed them from edge n on.

The fourth change touches the top's own logic only: the package constant
is read by the register block alone, and the partition synthesized from it
is byte for byte the netlist synthesized before it.

The second build on ``e786c92`` synthesized the partition to 30,083 cells,
which sized its outline at 66.096 x 253.800 um (core area 16,485.43 um2) and
the top's at 608.688 x 308.880 um (1.971 to 1, ``die_area_um2`` 188,011.5),
with the partition at 51.33% after its tree (``slice-cts-9``).
