Scan and reset simulation
=========================

Every flip-flop of the strip is a scan flop of the ``SDFHx`` family, which has only a QN output,
so each flop in a chain inverts the data it shifts. Each partition has four chains from
``scan_in[i]`` to ``scan_out[i]``, stitched by location after a first global placement. The top
has eight. Top chain ``k`` and ``k + 4`` (``k`` from 0 to 3) pass partition chain ``k`` of every
other partition from west to east, starting at lane 0 and lane 1 respectively, and then return
through the top's own corridor and region flops to the west pins. The two flops of the reset
synchronizer keep their asynchronous clear and stay off the chains. The flop that registers the
synchronizer's output in release 1.1 (``open_q``) has no clear and is on a top chain like the
others. ``scan_en`` is never registered. It is buffered from its pin to the SE pin of every scan
flop and to the test enable of every clock gate, so shift and capture follow the pin in the same
cycle.

Two simulations check this on the placed netlists and the reset behaviour on the RTL. Both run in
the four-state simulator named in ``tools/``.

=================================  ==========================================================
file                               contents
=================================  ==========================================================
``scripts/scan_sim.py``            chain trace, capture prediction, bench and comparison
``tests/scan/test_scan_sim.py``    tests of the trace and the prediction on a small netlist
``tests/xprop/pbc_reset_x_tb.sv``  four-state reset bench of the strip
``flow/checks.mk``                 make targets of both simulations
=================================  ==========================================================

Make targets
------------

``flow/checks.mk`` is taken in by the Makefile after the top level's rules
(``-include flow/checks.mk``). Results go to ``build/scan/``.

=========================  ==================================================================
target                     runs
=========================  ==================================================================
``scan-sim-pbc_lane``      shift and capture on ``build/pbc_lane/place/place.v``
``scan-sim-pbc_packer``    shift and capture on ``build/pbc_packer/place/place.v``
``scan-sim-pbc``           shift and capture on the top's placed netlist with both
                           partitions' placed netlists under it
``scan-sim``               the three above
``reset-x-sim``            the RTL from an unknown state through reset and traffic
=========================  ==================================================================

Each scan target depends on the placement of its levels. ``SCAN_PLACED_<level>=`` (empty) runs
it on the netlists as they are. ``SCAN_NETLISTS_<level>`` simulates other netlists, and
``SCAN_REFERENCE_<level>`` takes the expectation from other netlists than those simulated.
``XPROP_RTL`` and ``XPROP_CASE`` give the reset bench other sources and another stimulus.

Scan shift and capture
----------------------

The expectation is derived from the netlist. Each chain is traced back from ``scan_out[i]``
over buffers and inverters to a QN pin, and from that flop's SI pin on to the next, until a
port is reached. The trace records every flop and the inversions between them. It fails when:

* a chain ends anywhere but at ``scan_in[i]`` (a cut or a swap),
* a scan flop is on no chain or on two,
* an SE pin of a scan flop or a clock gate is not driven from ``scan_en`` without inversion,
* a chain's length or its first and last flops differ from what the stitch printed in
  ``build/<level>/place/log.txt``,
* at the top, a chain passes the partitions in another order than the top RTL links them.

The bench clocks ``clk`` at the 10 ns shift period. Inputs change at the falling edge and
``scan_out`` is sampled 1 ns before the rising edge. The functional inputs hold one random value
through the run and ``rst_n`` is high. The sequence is:

#. load: as many shift cycles as the longest chain, a random pattern on every ``scan_in``,
#. capture: one cycle with ``scan_en`` low,
#. unload: the longest chain's length plus 64 shift cycles, with a second pattern going in.

Every sampled bit whose value is known is compared with the bench's output. The pattern bits
that reach ``scan_out`` before the capture and after the unload check each chain's length and
inversions, because a chain one flop longer or shorter, or with one inversion more, misplaces or
flips the random pattern. The captured values are predicted by evaluating the netlist's logic in
three values (0, 1, unknown) from the loaded state, with the Liberty functions of the cells and
with every macro output unknown. A flop behind a clock gate captures only if the gate's enable
is 1. A flop whose prediction is unknown is not compared. The prediction and the cell models use
the same operators, so an unknown value arises in both in the same way.

The cell models are written at run time from the SS Liberty files, for the cell types that the
netlists use, because the kit's Verilog models cover the RVT cells only and the netlists mix the
L, R and SL flavours. Flops update with nonblocking assignments, so a zero-delay run has no race
between a flop's output and the next flop's clock. The macros run from ``tb/macros``.

Results
~~~~~~~

The run times are those of ``make scan-sim-<level>`` on the netlists placed at five lanes, with
the simulator on 4 threads. Lengths are given from chain 0 upward.

================  =======  ==================================  =======  ==============  ========  ======
level             flops    chain lengths                       cycles   captured        changed   time
                                                                        values
                                                                        predicted
================  =======  ==================================  =======  ==============  ========  ======
``pbc_lane``      5,673    1418, 1418, 1418, 1419              2,903    5,561           1,177     8 s
``pbc_packer``    13,486   3371, 3372, 3371, 3372              6,809    13,486          1,515     9 s
``pbc``           70,870   7881, 7882, 7882, 7885,             19,739   70,262          5,952     34 s
                           9834, 9835, 9834, 9837
================  =======  ==================================  =======  ==============  ========  ======

Every compared bit matched, and every chain matched the stitch's report. The flops whose
capture is not predicted take data from a macro's read port. "Changed" counts the predicted
flops whose captured value differs from the value loaded into them.

Failure checks
~~~~~~~~~~~~~~

Two copies of the lane's placed netlist were made under ``build/scan/mutants/``. In the first,
the SI pin of the 60th flop before ``scan_out[0]`` is tied to 0. In the second, the output
buffers of ``scan_out[0]`` and ``scan_out[1]`` are exchanged. Each was run with the expectation
taken from the copy itself and from the placed netlist (``SCAN_REFERENCE_pbc_lane``). A copy of
the top's placed netlist, with the ports ``scan_out[0]`` and ``scan_out[4]`` exchanged, was run
against the expectation of the placed netlists.

=========  ===============  =========================================================
copy       expectation      result
=========  ===============  =========================================================
cut        copy             fails: chain 0 cut before ``beat_data[12]``, 1,358 flops on
                            no chain, 60 flops where the stitch placed 1,418, 1,411
                            mismatches on chain 0
cut        placed netlist   fails: 734 mismatches on chain 0 from cycle 1426, 21 on
                            chain 1 through the capture
swap       copy             fails: chain 0 runs from ``scan_in[1]`` and chain 1 from
                            ``scan_in[0]``, end flops differ from the stitch's
swap       placed netlist   fails: 726 and 693 mismatches on chains 0 and 1
top swap   placed netlist   fails: 6,842 and 4,976 mismatches on chains 0 and 4
=========  ===============  =========================================================

Reset from an unknown state
---------------------------

``reset-x-sim`` runs the strip's RTL with the package, the SRAM wrappers, ``tb/macros`` and
``tb/cells`` in four states, so every register starts unknown. ``rst_n`` is low for two clock
cycles and then high. The tiler beats of ``tests/cases/sequential.stim`` are presented as the
case describes, and the L2 slice is the testbench's model in the ``plenty`` credit mode. From
the third rising edge after ``rst_n`` falls, the bench checks in every cycle that none of these
is unknown or high impedance:

* ``tiler_ready``, ``l2_valid`` and ``l2_ready``,
* ``tri_valid``, ``tri_credit``, ``code_valid`` and ``code_credit`` of every lane,
* ``code_valid``, ``code_credit``, ``wr_valid`` and ``wr_credit`` of the packer.

The third edge is the first at which the reset can have reached a partition port, through the
top's reset register, the partition's registered ``rst_n`` and the port flop. The partition
ports are probed through the hierarchy. The run lasts 600 cycles and fails on any unknown value
or any fault of the L2 model.

=====================  =======  =====  =========  =======  ======  ======
RTL                    cycles   beats  L2 writes  unknown  result  time
                       checked                    values
=====================  =======  =====  =========  =======  ======  ======
committed              597      175    70         0        pass    0.3 s
broken copy            598      25     0          3,259    fail    0.3 s
=====================  =======  =====  =========  =======  ======  ======

The broken copy (under ``build/scan/``) leaves the code credit counter of ``pbc_lane_output``
out of reset. The counter stays unknown, and ``code_valid`` of lane 0 turns unknown at edge 55,
when the first code is due.

Limits
------

Both simulations have zero delay, so they say nothing of hold or skew in shift mode. The scan
run loads one pattern and captures once, with one set of input values, and it cannot predict a
flop fed from a macro. The order of the flops inside a chain is checked against the netlist
itself and the stitch's end flops only. The reset bench checks the control ports alone, not
data, and one stimulus.
