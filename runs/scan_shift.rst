Scan shift simulation
=====================

``make test-scan`` checks the scan chains of both levels on their netlists,
``build/flow/wcb_slice/final.v`` and ``build/flow/wcb_top/final.v`` by default
(``SCAN_SLICE_NETLIST`` and ``SCAN_TOP_NETLIST`` point it elsewhere). Every
flop is an SDFH scan flop with only a QN output, so each flop inverts, and the
chains are stitched by location, four in the partition and four of the top's
own. The top's pins carry 36 chains, with chains 0 to 31 running through the
eight partitions.

The check has two parts. ``tests/scan/trace_chains.py`` walks each chain from
``scan_out`` back to ``scan_in`` through buffers, inverters, lockup latches
and, at the top, the partition's chains, and writes the length and the
inversion count of each chain. It fails when a chain cannot be traced, a scan
flop is on no chain or on two, a flop has no scan, the scan enable of a flop,
clock gate or partition does not come from ``scan_en``, or a netlist line
cannot be parsed. Then ``tests/scan/wcb_scan_tb.sv``, built by Verilator with
cell models from the kit's typical Liberty, holds ``scan_en`` high and the
resets asserted, and shifts a 32-bit LFSR sequence into every chain at 100 MHz
for twice the longest chain plus 100 cycles. Every output bit from the
chain's length on must equal the input bit that many cycles earlier, inverted
for an odd inversion count. Each chain prints PASS or FAIL, and the run ends
with ``SCAN PASS`` or ``SCAN FAIL``.

The trace also reports, without failing, the neighbours in a chain that sit on
different clock gates or clock ports with no lockup latch between them, and
whether a chain ends on the first stage of a synchronizer (a flop whose D is
fed from ``rst_n`` or ``axi_rst_n``).

Runs
----

Neither level had reached its final netlist when this record was written, so
the check ran on the netlists that ``make build/scan/wcb_slice_cts.v
build/scan/wcb_top_cts.v`` writes from the clock-tree databases of runs
``slice-cts-7`` and ``top-cts-5`` (RTL ``b9263ab``):

==========  ====================================================  =============
Level       Netlists                                              Chains
==========  ====================================================  =============
wcb_slice   ``build/scan/wcb_slice_cts.v``                        4 of 4 PASS
wcb_top     ``build/scan/wcb_top_cts.v`` and ``wcb_slice_cts.v``  36 of 36 PASS
==========  ====================================================  =============

The command was::

    make test-scan SCAN_SLICE_NETLIST=build/scan/wcb_slice_cts.v \
      SCAN_TOP_NETLIST=build/scan/wcb_top_cts.v

and its last line for each level was ``SCAN PASS``.

It passed in the same way on the earlier trees of that night (the slice's
``cts.odb`` of 23:47 from ``slice_run6`` and the top's of 00:44, RTL
``a446c11`` with the working tree of the time), and on a netlist written by
hand from the top's ``stitch.odb``, with the same chains.

Chains of ``slice-cts-7`` and ``top-cts-5``:

=========================  ==============  ==============================  ==============
Chains                     Flops a chain   Inversions                      Lockup latches
=========================  ==============  ==============================  ==============
slice 0 to 2               2,166           2,166 (even)                    0
slice 3                    2,164           2,164 (even)                    0
top 0 to 31 (partitions)   2,164 to 2,166  as the partition's chain        0
top 32 to 35 (own)         2,502           2,502 (even)                    0
=========================  ==============  ==============================  ==============

The slice holds 8,662 scan flops and the top 10,008 of its own, 79,304 in the
top's 36 chains. Every one of the 8,777 scan enables in the slice (8,662 flops
and 115 clock gates) and of the 10,128 in the top (flops, clock gates and the
eight partitions) comes from ``scan_en``. The trace found the three
synchronizer first stages of the top (``core_first_n_reg``,
``axi_first_n_reg``, ``axi_core_first_n_reg``), and no chain ends on one.

Chain neighbours on different clock gates, with no lockup latch between them:

=============  =====  =====  =====  =====
Chain          0      1      2      3
=============  =====  =====  =====  =====
slice          63     43     159    210
top 32 to 35   45     46     30     13
=============  =====  =====  =====  =====

Top chain 35 also changes once between ``clk`` and ``axi_clk`` with no lockup
latch (twice on the earlier top tree). The flow inserts no lockup latches
(``DLL*`` is among the cells it does not use), so hold on these shift paths
rests on the balanced trees and on hold repair in shift mode, which the
simulation cannot see, because it has no delays.

Run time on 2 threads, with the cell models already written: ``make
test-scan`` took 8 min 40 s. The slice took about 1.5 min (Verilator build about 85 s, trace
3.5 s, shift 0.08 s) and the top about 7 min (build about 6.5 min, trace 6 s,
shift 0.63 s for 5,104 cycles of 36 chains).

Faulty inputs
-------------

``make test-scan-faulty`` and ``make test-scan-faulty-sync`` build faulty
copies with ``tests/scan/break_netlist.py`` and pass only if each is caught.
They ran on the earlier trees named above and took 2 min 11 s, and
they have not been repeated on ``slice-cts-7`` and ``top-cts-5``. The unparsed
line was added by hand, and the missing netlist is the state of
``build/flow`` at the time.

=====================================================  ==========================================
Input                                                  Result
=====================================================  ==========================================
slice, SE of scan flop 1000 (``head_data[117]_reg``)   trace FAIL, shift FAIL on chain 1 (1,132
tied low                                               of 2,266 bits wrong)
slice, SI of the same flop tied low                    trace FAIL, chain 1 broken after 672
                                                       flops, 1,494 flops on no chain
true slice, expected length of chain 0 one short and   shift FAIL on chains 0 and 2 alone
parity of chain 2 flipped
top, ``scan_out[32]`` moved to ``core_first_n_reg``    trace reports the chain end
slice with a ``specparam`` line added                  trace FAIL at that line
``make test-scan`` with no final netlists              FAIL before any build
=====================================================  ==========================================

The lines that reported them, in the same order::

    not from scan_en: head_data[117]_reg.SE from tied to 1'b0
    SCAN TRACE FAIL: 1 scan or test enables not driven by scan_en
        1    2166       2166   even     2266      1132  FAIL: the output matches the input at no offset
        1  cannot be traced: tied to 1'b0 (after 672 flops)
        0    2165       2166   even     2267      1127  FAIL: output follows input after 2166 cycles, true
        2    2166       2167    odd     2266      2266  FAIL: output follows input after 2166 cycles, true
    SYNC END FAIL: chain 32 ends on synchronizer first stage core_first_n_reg
    SCAN TRACE FAIL: build/scan/dev/unparsed.v:112903: cannot parse, expected '(' and found '='
    SCAN FAIL: netlist build/flow/wcb_slice/final.v is missing

Not checked
-----------

The final netlists of both levels have not been through the check yet. At
02:24 the slice was still in detailed route and the top waited for it. When
both exist, ``make test-scan`` runs the check on them, and ``make
test-scan-faulty test-scan-faulty-sync`` repeats the faulty inputs.

The simulation has no delays, so it shows connectivity and order, not shift
timing. Hold across the clock-gate changes above and the clock change of top
chain 35 is left to sign-off's timing in shift mode. Only shift is
simulated: capture through D and the clock gates' functional enables are not.
