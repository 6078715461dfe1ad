Balalaika-PBC verification
==========================

The strip is verified at its ports by one self-checking testbench, ``pbc_tb``. It drives the
tiler stream from a case's stimulus, plays the L2 slice, and compares every L2 write with the
words that the reference model expects for that case. It never looks inside ``dut``, so every
check below rests on what the ports show. The exceptions, the lane index checker, the macro
activity counters and gate checks, the register gate checks and the lane rate bench's probes,
are bound into the design only in simulation steps of their own (see below). The case files come from the reference model (the generator under
``tests/``), and the bench reads them at run time.

================================  ==================================================================
file                              contents
================================  ==================================================================
``tb/pbc_tb.sv``                  top: clock, reset, stimulus, write scoreboard, reset checks,
                                  figures
``tb/pbc_tb_l2.sv``               model of the L2 slice: credit grants and returns, credit checks
``tb/pbc_tb_pkg.sv``              credit modes and their figures
``tb/pbc_tb_index.sv``            lane index assertion and its binds into the packer, for
                                  ``make index-sim``
``tb/pbc_tb_activity.sv``         macro port activity counters and their binds into the lane and
                                  packer, for ``make activity``
``tb/pbc_tb_gates.sv``            macro clock gate checks and their binds, for ``make gate-sim``
``tb/pbc_tb_register_gates.sv``   register clock gate checks and their binds, for
                                  ``make register-gate-sim``
``tb/pbc_tb_rate.sv``             bench of its own for one lane's rate on separate quads, for
                                  ``make rate-sim``
================================  ==================================================================


Runs
----

Each run reads ``tests/cases/<name>.stim`` and ``tests/cases/<name>.exp``, where the name is the
value of ``+test`` followed by ``_<seed>`` when ``+seed`` is given. ``+case_dir=DIR`` reads the
cases from another folder. ``+period_ns`` sets the clock period (0.833 ns by default).

==========================  ================================================================
run                         covers
==========================  ================================================================
``+test=workload``          four blocks open, as many as two triangles a beat keep busy at
                            one triangle every two cycles each, runs of at most 16 triangles
                            of one block, no idle beats, mesh blocks of about 250 triangles
                            (R6, R8), and the throughput figures
``+test=sequential``        blocks sent one after another, one open at a time (R6)
``+test=limits``            triangle limit and continuation, code streams cut at the region
                            end, wraps and refused regions, region sums at the top of the
                            address space, a full slot table, an index with its hash alias
                            (R1), a vertex that leaves its set and returns
``+test=errors``            eviction beyond ``LANES`` open blocks (R6) and the dropped
                            triangles of the evicted tag, restarts, triangles for a closed
                            tag, reserved slots, rejected configuration writes, the
                            saturating error count
``+test=config``            seed, limit, base, end and size changes while a block is open, a
                            wrap after an end change, a configuration slot and a start in one
                            beat
``+test=lanes``             with ``+case_dir=tests/extended``, back-to-back blocks on one
                            lane sharing vertices and a continuation on the same lane (R2),
                            back-to-back full blocks and a literal-heavy block of quads (R7),
                            slots 128 to 255 in both ways of every set, and the top slot bit
                            of every set and way read right after triangles on the other side
                            of slot 128, then repeated blocks on lane 0, configuration
                            writes of unchanged values and the vertex table's top bits and
                            valid bits in chosen sets (see Extended cases)
``+test=credits_scarce``    interleaved traffic with one L2 credit, one-triangle blocks that
                            fill the packer trackers, short blocks that fill the staging
                            slots, and literal blocks that fill each lane's record queue
``+test=credits_bursty``    interleaved traffic with credits returned in bursts, and a mode
                            switch in mid-traffic
``+test=reset_mid``         resets in mid-traffic with blocks open and writes in flight (R3),
                            one-cycle resets, a beat and a credit pulse in the first cycle
                            after each reset
``+test=random +seed=1``    random mix of blocks, configuration, errors, credit modes and
                            resets
``+test=random +seed=2``    the same with another seed
==========================  ================================================================

The rows R1 to R8 are those of the Balalaika-PBC design review.

The run named ``credits_scarce`` starts in the scarce credit mode and ``credits_bursty`` in the
bursty mode. Every other run starts with plenty of credits. A ``C`` record switches the mode
wherever it stands in the stimulus.


Case files
----------

Both files are text with one record a line, and ``#`` starts a comment.

===========================================  ===================================================
record                                       meaning
===========================================  ===================================================
``B <idle> <data>``                          one tiler beat (64 hex digits) after ``idle``
                                             cycles with ``tiler_valid`` low, held until taken
``R <cycles>``                               ``rst_n`` low for that many cycles
``D``                                        wait until every closed block has been written
``C <mode>``                                 L2 credit mode: ``plenty``, ``scarce`` or ``bursty``
``W <epoch> <block> <kind> <addr> <data>``   an expected write, kind ``H`` (header), ``L``
                                             (vertex list) or ``C`` (code)
``X <epoch> <block> <base> <size>``          the region of a block that a reset cut short
===========================================  ===================================================

An epoch counts the resets of the stimulus from 0, and blocks are numbered from 0 in each epoch.


Stimulus
--------

Inputs are driven on the falling edge and outputs are sampled on the rising edge. A beat is
taken at a rising edge with ``tiler_valid`` and ``tiler_ready`` both high, and the next beat
follows in the next cycle when its idle count is 0. ``scan_en`` and ``scan_in`` are held at 0.

A beat that is not taken has no effect, so the bench uses the cycles in which a beat waits. In
every other cycle with ``tiler_ready`` low it presents a decoy instead, a beat of two triangles
with every bit but the slot kinds inverted, and idle cycles carry the decoy with ``tiler_valid``
low. Because ``tiler_ready`` is registered, the level seen on the falling edge is the one that
the next rising edge samples, so a decoy never meets ``tiler_ready`` high. A strip that took a
decoy would write words of triangles that the case never sent.

The run begins with ``rst_n`` low for 16 cycles. It falls 1 ps after time 0, before the first
clock edge, so that the synchronizer sees a real assertion. The first beat after every reset is
presented in the first cycle after ``rst_n`` rises, whatever its idle count, while
``tiler_ready`` is still low, and is held without decoys until it is taken. During an ``R``
record and a ``D`` record ``tiler_valid`` is low.


L2 slice model
--------------

The model counts the credits that the strip holds exactly as the strip must count them. A pulse
sampled at a rising edge is counted when ``l2_ready`` is high at that edge, and a write at the
same edge uses only credits counted at earlier edges.

======  =======  ===========================================================
mode    credits  return of the credit of a write
======  =======  ===========================================================
plenty  32       2 to 24 cycles after the write, pseudo-random per run
scarce  1        16 cycles after the write
bursty  8        at the next multiple of 16 cycles, back to back
======  =======  ===========================================================

At most one pulse is sent a cycle, so returns that fall in one cycle are sent one after
another. Every return still arrives within 24 cycles of its write, inside the 32 cycles that the
specification allows. After ``l2_ready`` rises the model sends one credit in the first cycle and
the rest of the mode's count only after the strip's first write. A strip that loses the pulse of
the first cycle therefore holds no credit and stops, and the run fails on its missing writes.
While ``l2_ready`` is low the model sends a pulse in every cycle, which the strip must ignore,
and it forgets every credit that was out. A mode switch to a larger count grants the
difference at once. A switch to a smaller count keeps back returned credits until no more than
the new count is out.


Checks
------

A fault prints a line that starts with ``BENCH FAIL`` and the cycle number. The run stops after
10 faults, and a failed run ends with ``$error``. A run that passes prints ``BENCH PASS`` last.

==================  ===========================================================================
check               rule
==================  ===========================================================================
case                Both files are read in full before the clock starts, and a line that
                    cannot be read fails. The bench follows the opening and closing of blocks
                    through the stimulus by the distributor rules of the specification. Every
                    block closed there must be listed with ``W`` lines, and every block still
                    open at a reset or at the end must have an ``X`` line.
write               Each write matches one expected write of its epoch that has not been seen,
                    by address and data, or lies in a cut region (``X``) of its epoch.
repeat              A write that matches an expected write already seen fails.
after reset         A write that repeats a word of an earlier epoch, or lies in a region that an
                    earlier reset cut, fails.
header last         A header is written only after every other listed word of its block.
drain               At a ``D`` record every block closed so far in the epoch must be written
                    completely. The bench waits for it until 256 cycles pass without a write.
end                 After the last record every closed block of the last epoch must be written
                    completely, and 64 further cycles must pass without an unexpected write.
credit              A write needs a credit held by the strip.
first credit        The pulse in the first cycle with ``l2_ready`` high is counted, shown by
                    the grant rule of the L2 slice model.
L2 ready            ``l2_valid`` is never high while ``l2_ready`` is low.
unknown             ``tiler_ready``, ``l2_ready`` and ``l2_valid`` are never X or Z once the
                    first reset has acted, nor ``l2_addr`` and ``l2_data`` during a write.
reset levels        ``tiler_ready`` and ``l2_ready`` are low from the second rising edge with
                    ``rst_n`` low and at each of the first 34 rising edges after it rises (2 for
                    the synchronizer and 32 for the stretch). Both have risen by the 40th.
watchdog            A beat that waits 4,096 cycles with no write in that time fails the run.
lane index          In ``make index-sim`` only, every 3-bit lane index of the packer that
                    selects an entry of a ``LANES``-entry array is below ``LANES`` in each cycle
                    that uses it, once the packer's local reset has been low (see below).
lane rate           In the workload and sequential runs, the triangles taken in the window
                    per 1000 cycles and open block are at least 500.
==================  ===========================================================================

The lane index check covers the header buffer's write lane (used while a row is written) and
read lane (used while a header is read), and the write port's lane (used while a word is sent),
each of which picks a row of a 5-entry array with a 3-bit index. It is an assertion bound into
``pbc_packer_header`` and ``pbc_packer_output``. Sign-off forbids a bench that reaches inside the
design and fails its design check on the binds, so ``tb/pbc_tb_index.sv`` is not in the bench's
file list in ``design.json`` and must stay out of it. Listed after ``tb/pbc_tb_pkg.sv``, it acts
wherever the packer is simulated from its RTL. A netlist build has no such modules, so the bind
places nothing there, as in the packer's gate-level runs. At the end of the first reset the bench
prints the number of places checked, or ``note: lane index checks inactive`` when none is bound.

The check runs in ``make index-sim``, which is a step of CI and of ``make signoff``. The step
runs every case in ``tests/cases`` on the top's RTL in the four-state simulator, with the
macro and cell models, the bench files that ``design.json`` lists and ``tb/pbc_tb_index.sv``.
A case named ``<test>_<seed>`` runs with ``+test`` and ``+seed``, and every other case with
``+test`` alone. Each case has a folder of its own, ``build/index_sim/<case>/``, holding its file
list, ``log.txt`` and ``exit.txt``. The cases run one after another, because the simulator
already takes the step's four threads. The eleven cases take about 31 s in all, and the scarce
credit run is the longest at about 9 s. The step fails when any of the following holds for a
case:

- the simulator exits with an error, or the log holds ``BENCH FAIL`` or lacks ``BENCH PASS``
- the log is missing or empty
- the log says that the index checks are inactive, or gives fewer than 3 places

It also fails when ``tests/cases`` holds no case or ``design.json`` lists no bench. Each case
prints one line, ``index-sim <case>: pass, index checks at 3 places`` or the reason it failed.

Note that the assertion's message prints the index as it stands after the clock edge, while the
assertion tests the value sampled before it. The first message of a failed case can therefore
name an index below 5, as in the run below.

The step was seen to fail on these inputs, each outside the repository:

==========================================================  ==================================
input                                                       result
==========================================================  ==================================
a copy of the RTL whose write port lane search gives 5      10 of 11 cases failed on the
for lane 4 (``INDEX_SIM_RTL`` set to the copy)              assertion in ``u_lane_index``,
                                                            and ``sequential`` passed
no checker (``INDEX_SIM_CHECKER`` set empty)                every case, at 0 places
a copy of the checker without the bind into                 every case, at 2 places
``pbc_packer_output``
a simulator command that writes nothing                     every case, no log
(``SIMULATOR=true``)
an empty case folder (``INDEX_SIM_CASE_DIR``)               no cases
no bench files (``INDEX_SIM_BENCH`` set empty)              no bench
==========================================================  ==================================

The first row was run as follows, where ``BAD`` is a scratch copy of ``rtl`` with the change in
``pbc_packer_output``:

.. code-block:: sh

   make index-sim BAD=/scratch/rtl 'INDEX_SIM_RTL=$(subst rtl/,$(BAD)/,$(RTL_pbc))'

Writes of a block that was closed but not drained before a reset are optional, because the
reset may have come before they reached the L2 port. They are matched when they appear and are
not missed when they do not. The order of words other than the header is free, within a block
and across blocks, so it is not checked.

Blocks are numbered in the order in which they open, so the bench needs no lane number to name
them. The triangle limit, continuation, eviction, restart and the region fit test all move the
block numbers, and the bench follows each of them. A disagreement between that count and the
expected writes is reported as a fault of the case, before the clock starts.


Reset
-----

Each reset is checked in mid-traffic by ``reset_mid`` and the random runs. Because a reset loses
every block, the words written after it must all belong to the new epoch, and a stale write
fails the ``after reset`` check even when it carries the right address. The first beat after a
reset waits at the tiler port for the whole stretch. A strip that took it while ``tiler_ready``
was low would compress the triangle twice or out of order, and the comparison would fail. The
credit pulse sent in the first cycle with ``l2_ready`` high is checked by the grant rule of the
L2 slice model above.


Release 1.1
-----------

Release 1.1 changed the reset edges of the top, and its bench changed with it. Both changes were
made as patches to a copy of the frozen sources; they are now part of the RTL, the bench and the
cases, and the locked bench holds the bench's part.

===========================  ====================================================================
check or run                 release 1.1
===========================  ====================================================================
reset levels                 ``tiler_ready``, ``l2_ready`` and ``l2_valid`` are low from the
                             second rising edge after ``rst_n`` falls until the release, and
                             the rise is as in release 1.0. The levels are sampled 1 ps after
                             each edge.
outputs at edges only        A change of any of the three outputs at a time other than a rising
                             edge of ``clk`` fails the run.
first beat after a short     A beat taken at or before the second edge after ``rst_n`` fell is
reset                        lost with the reset. The bench presents it again after the release
                             and prints a line for it (twice in ``reset_mid``).
``+test=reset_edge``         seven resets in mid-traffic, each with a beat and an L2 write in
                             flight, with ``rst_n`` falling 1, 3, 200, 400 and 600 ps after a
                             rising edge and 3 and 1 ps before one. No beat or write may be
                             taken from the edge at which the ports fall until the release,
                             and at least one reset must show all three outputs still high
                             after the first edge.
===========================  ====================================================================

The ``R`` record takes two more fields, ``R <cycles> <offset> <window>``: the bench drops
``rst_n`` ``offset`` ps after a rising edge (before the next one when negative) in the first
cycle with a beat and a write in flight, once at most ``window`` beats remain before the record.
The beats left are lost with the reset. The model ignores the two fields.

The four-state reset simulation holds ``rst_n`` low for three edges and judges values from the
fourth edge, since the reset reaches a partition's ports one edge later than in release 1.0.

Zero-delay simulation always gives the second edge, so the third edge of a fall inside the setup
window of ``open_q``, and metastability itself, are not shown by any run. The settling time is
taken from timing instead (``runs/eco_1.rst``). The netlist runs use the kit's functional cell
models from an unknown state, without timing.

The bench runs every case, ``reset_edge`` included, on the RTL, and ``make reset-edge-netlist``
runs ``reset_edge`` on the routed top with the partitions' netlists. The reset stage check (``make check-reset-stage``) lists every flip-flop whose data
input reaches the synchronizer's output through logic alone, and fails if one of them reaches a
port or a partition's ``rst_n`` with no register between. It was seen to fail on release 1.0's
synthesized and routed netlists, on its three port registers and six partition leaves.

The bench changes were seen to fail on these inputs:

=============================================================  ===================================
input                                                          result
=============================================================  ===================================
release 1.0's RTL, ``reset_edge``                              ``l2_ready`` fell at edge 1 (7
                                                               times), and the coverage check
release 1.0's RTL, ``reset_mid``, ``random_1`` and             the reset level check
``random_2``
``l2_ready`` gated by the synchronizer's output                an output changed 1, 3, 200 and
                                                               400 ps after an edge; the level
                                                               check; ``l2_valid`` while
                                                               ``l2_ready`` is low
one more flip-flop ahead of the port registers (ports fall     the level check; a tiler beat
at the third edge)                                             taken at edge 3
``l2_ready`` and ``l2_valid`` ignoring ``port_open``           an L2 write taken at edge 3
release 1.0's routed netlist, ``reset_edge``                   ``l2_ready`` fell at edge 1
=============================================================  ===================================


Macro port activity and clock gates
-----------------------------------

Each of the 46 macros has its clock pins (``rclk`` and ``wclk`` of a register file, ``clk`` of a
single-port RAM) behind a clock gate of its own, 81 pins in all. The gate of a write pin is open
in the cycles that write the port, and the gate of a read pin only in the cycles whose read data
is used, so a read that the design would discard is not made. Two hand-run simulations measure
and check this, with bench files that are bound into the RTL like the lane index checker and
therefore stay out of the bench list in ``design.json``.

The activity count (``tb/pbc_tb_activity.sv``) keeps, for every macro clock pin, the edges at
which its port is read and written and the reads whose data the consumer takes. A read is judged
when its consumer acts, up to two edges later, and the judgment is taken back to the edge of the
read. The consumers and their rules are:

==============================  ============================================================
port                            read data used when
==============================  ============================================================
vertex table, copies 0 and 1    stage 2 holds a triangle (``s2_tri``) that does not start a
                                block (``s2_start``) and the table is not flushed in that
                                cycle (``flush``, the start two triangles ahead). Copy 0 is
                                read at issue for position 0 and in stage 1 for position 2,
                                copy 1 at issue for position 1.
edge table, each bank and copy  the same, with the edge table's own ``flush``, for the bank
                                of the edge that each read serves (edge 0 and 2 on copy 0,
                                edge 1 on copy 1)
history ring                    ``checking`` in the next cycle
vertex list                     ``read_pending`` in the next cycle, which loads the beat
                                buffer
packer staging buffer           row 0 always; rows 1 and 2 when ``last_row`` reaches them, the
                                next cycle; row 3 when ``top_row_valid`` is set at the first
                                cycle of ``FULL``
packer header buffer            a lane's reader is in ``HEADER_LOAD`` in the next cycle
==============================  ============================================================

A write is always counted as used. For each lane the count also keeps the cycles in which it
holds no open block, from the issue of the start record to the issue of the triangle with
``end`` set or of the close record, and the count of blocks opened. At the end of the run each
pin, each lane and the run length print one line that starts with ``activity``.

``make activity`` runs ``workload``, ``reset_mid``, ``credits_scarce`` and ``credits_bursty`` on
the top's RTL with the counters bound, one after another, and writes
``build/activity/<case>/counts.tsv``, with the workload's copied to
``build/activity/counts.tsv``. ``ACTIVITY_COMMIT=<commit>`` counts the RTL of another commit,
unpacked into ``build/activity_rtl``. A case fails when the bench fails, when the run length is
missing, when fewer or more than 81 pins or 5 lanes are counted, or when a pin uses more reads
than it makes.

==================  ==================================================================
column              contents
==================  ==================================================================
``item``            ``run``, ``lane`` or ``pin``
``instance``        path below the bench top (``dut.g_lane[0].u_lane.u_list.u_list``)
``pin``             ``rclk``, ``wclk`` or ``clk``
``macro``           the macro's cell
``read_accessed``   cycles with the read enable high, or ``ce_in`` without ``we_in``
``write_accessed``  cycles with the write enable high, or ``ce_in`` with ``we_in``
``read_used``       reads whose data is used
``cycles``          rising edges of the run, or of a lane without an open block
``blocks``          blocks opened on the lane
==================  ==================================================================

``make power-estimate`` runs ``make activity`` and ``scripts/power_estimate.py``, which prices
each pin's cycles with the TT Liberty of the macros and of the gate cell, writes
``build/activity/estimate.rst`` and regenerates ``tests/power/gate_counts.tsv``. That file holds
the open cycles of every gate on the workload (writes plus used reads) and is committed, since
the gate checks compare with it. Because the used reads do not depend on the gating, it must come
out the same on release 1.1's RTL and on the gated RTL.

The gate checks (``tb/pbc_tb_gates.sv``) observe each gate's output, ``gated_clk`` of
``u_read_gate``, ``u_write_gate`` or ``u_gate``, and compare it with the activity count's judgment
of its port, never with the gate's own enable. After the level's reset has been low once, and
at every edge whose judgment window (the edge and the edges up to its consumer) lies wholly
outside reset and shift, the gate must be open if the port is written or its read is used and
closed otherwise. A fault prints ``GATE FAIL`` with the pin, the edge, and whether the gate was
open or closed, up to five times a pin. At the end each check prints one ``gate check`` line, and
with ``+gate_counts=FILE`` it also compares its open cycles over the whole run with the file and
fails on a difference or a missing row.

``make gate-sim`` runs every case in ``tests/cases`` on the top's RTL with both files bound, the
workload with the count comparison, and fails when any of the following holds for a case:

- the log is missing or holds fewer than 81 ``gate check`` lines
- the log holds a ``GATE FAIL`` line
- the workload does not confirm all 81 open counts
- the simulator exits with an error, or the log holds ``BENCH FAIL`` or lacks ``BENCH PASS``

``GATE_SIM_RTL`` names other RTL, and ``GATE_SIM_STOP=1`` ends the step at the first failed
case. The twelve cases take about 11 s on four threads. ``make gate-sim-bad`` runs the workload
twice with ``tests/power/gate_force.sv``, which holds lane 3's vertex list gate open
(``+gate_force=open``) and the write gate of the packer's lane 1 staging buffer shut
(``+gate_force=shut``), and passes only when each run fails on a ``GATE FAIL`` line of the held
gate. The gate held open leaves the bench passing, so only the gate check sees it.

``make gate-mutants`` copies ``rtl`` into ``build/gate_mutants/<mutant>`` for each mutant of
``scripts/gate_mutants.py``, runs ``make gate-sim`` on the copy, and passes only when every mutant
fails it with a ``GATE FAIL`` line. A mutant whose text does not occur exactly once in its file
fails the step.

=============================  ============================================================
mutant                         first fault (case ``config``)
=============================  ============================================================
register file read gates       a staging read gate open at an idle edge
enabled in every cycle
register file write gates      an edge table write gate closed at a write
enabled never
single-port gates on writes    the history ring's gate closed at a used read
alone
table read qualification       vertex copy 0's read gate open at a block start
removed
reads behind a start no        vertex copy 0's read gate open behind a start
longer skipped
staging row qualification      a staging read gate open for a row past the last one
removed
gate test enable tied high     a staging write gate open at an idle edge
=============================  ============================================================

The checks were seen to fail on these inputs as well:

=============================================================  ================================
input                                                          result
=============================================================  ================================
the gated RTL before its reads were qualified (``b7d0d1f``)    35 read ports open at edges
                                                               whose data is dropped, and
                                                               their open counts too high
the first rule for the tables, which called the reads of the   the qualified read gates closed
triangle behind a start used                                   at those reads (every lane)
no gate checks (``GATE_SIM_CHECKS`` without the gates file)    every case, 0 gates checked
an inert mutant (whitespace only)                              ``make gate-mutants``: survived
=============================================================  ================================

The bench holds ``scan_en`` low, so the gates are never seen open in shift here. The rules above
are those of the pipeline's control. A read can still carry a word that the lookup ignores,
because both ways of its set are invalid or are written by a pending insert, and such reads are
counted as used.


Register clock gates
--------------------

Register groups that hold their value in idle cycles are clocked through ``pbc_clock_gate``. The
gate's enable must cover every condition that loads a register behind it, the synchronous reset
included, or the register misses that load while the gate is shut. The register gate checks
(``tb/pbc_tb_register_gates.sv``) hold each such register to this rule in simulation.

Each check is given the register and the value that the register's own load conditions give at
the coming edge, as if its clock were not gated. These are written from the register's
``always_ff`` block, or for the block fields of the packer from the beat that carries them, and
never from the gate's enable. From the first edge at which the register's level is in reset,
every edge is judged. Where the value before the edge differs from the predicted one, the
register loads, and the gate's ``enable`` or ``scan_en`` must be high before the edge. An
unknown enable counts as shut. After every edge the register must hold the predicted value,
which also tests the prediction at each open edge. A fault prints ``REGISTER GATE FAIL`` with
the register, the edge and the values, up to five times a register, and each check prints one
``register gate check`` line at the end with its judged edges, loads and shut edges.

The checks cover these registers, all of which hold their value unless loaded:

======  =======================  ==============================  ===============================  ======
level   module                   registers                       load conditions                  checks
======  =======================  ==============================  ===============================  ======
lane    ``pbc_lane_vertex``      ``g_state[g].group_valid``,     reset, resolved triangle          160
                                 ``g_state[g].group_ptr``, 16    (``s4_tri``) with a new vertex
                                 groups of 8 sets, each behind   in the group, block start flush
                                 its ``u_gate``
lane    ``pbc_lane_edge``        ``g_valid_bank[b].g_valid[g]``  reset, resolved triangle with     40
                                 ``.group_valid``, 8 groups of   an edge written into the group,
                                 16 sets, each behind its        block start
                                 ``u_gate``
lane    ``pbc_lane_output``      ``g_context[c].held``, the      start record issued for context   10
                                 start record with the region    ``c``
                                 size
lane    ``pbc_lane_output``      ``pack_data``                   reset, code joined to the pack,   5
                                 (``u_pack_gate``)               pack sent
packer  ``pbc_packer_trackers``  ``free``, ``written``           reset, tracker taken, header      10
                                 (``u_flag_gate``)               sent, header row stored, header
                                                                 picked
packer  ``pbc_packer_trackers``  ``g_tracker[t].stored_base``    tracker ``t`` taken by a start    80
packer  ``pbc_packer_context``   ``g_ctx[c]`` start fields:      start beat of context ``c``       70
                                 ``tracker``, ``size``,
                                 ``errors``, ``continued``,
                                 ``wrapped``, ``cap_large``,
                                 ``cap``
packer  ``pbc_packer_context``   ``g_ctx[c]`` end fields:        end beat of context ``c``         30
                                 ``triangles``,
                                 ``list_length``,
                                 ``end_flags``
======  =======================  ==============================  ===============================  ======

That is 215 checks in the five lanes, 190 in the packer's five lanes and 405 in all. No counter
is behind a register gate. Queue pointers and counts, the credit counters, the packer's stream
positions (``ctx_bits``, ``ctx_list``), its live word counts and ``free_count``, and the
configuration registers of the distributor and the lane (``region_size``, the hash seeds) all
run on the ungated clock. The registers left out are those whose only load condition is the
gate's enable, since a check would compare that enable with itself:

======  ====================================================================================
level   registers behind a register gate and not checked
======  ====================================================================================
lane    pipeline stages 1 to 4 (``u_s1_gate`` to ``u_s4_gate``), input queue entries
        (``pbc_lane_intake``), code beat queue entries (``pbc_lane_output``), the last
        vertex writes (``g_recent``), and the vertex table's ``g_state[g].group_top`` bits,
        which have no reset and are read only under their valid bit
packer  partial rows and the staging write row (``pbc_packer_bits``), the operation register
        (``u_op_gate``), the reader's rows, ``region_base``, ``low_sum`` and ``word_addr``,
        the header queue entries, and the write port's ``wr_addr`` and ``wr_data``
top     tiler input queue entries, the distributor's slot bodies, the L2 port's queue entries
        and output registers, and the record queue entries
======  ====================================================================================

``make register-gate-sim`` runs every case in ``tests/cases`` on the top's RTL with the file
bound, and fails when any of the following holds for a case:

- the log is missing or holds other than 405 ``register gate check`` lines
- a check judged no edge
- the log holds a ``REGISTER GATE FAIL`` line
- the simulator exits with an error, or the log holds ``BENCH FAIL`` or lacks ``BENCH PASS``

``REGISTER_GATE_SIM_RTL`` names other RTL. The twelve cases take about 11 s on four threads, and
every case passes. Trackers 13 to 15 of the packer's lanes are taken in no case, so their 15
base checks judge held edges only.

``make register-gate-sim-bad`` runs ``scripts/register_gate_bad.py``, which copies ``rtl`` into
``build/register_gate_bad`` with the reset term taken out of the vertex table's state group
gates (``.enable(s4_tri && (flush || hit))``), runs ``make register-gate-sim`` on the copy, and
passes only when that fails and every case has a ``REGISTER GATE FAIL`` line on a
``u_vertex.g_state[g].group_valid``. On the copy every case fails on the 160 group checks of the
five lanes' vertex state, while the bench itself passes every case. At the first reset edge the
enables are still unknown:

.. code-block:: text

   REGISTER GATE FAIL: dut.g_lane[0].u_lane.u_vertex.g_state[0].group_valid loads at edge 4
   with its gate unknown: xxxx before the edge, 0000 by its load conditions

The bench holds ``scan_en`` low, so the gates are never seen open in shift here.


Throughput
----------

The workload run measures triangles taken at the tiler port over a steady window. The window
opens at the first beat taken 400 cycles or more after the first beat of the run, and closes at
the beat that leaves 64 beats of the stimulus still to send, so the tiler always has input
inside it. Every triangle slot of a beat taken in the window counts, and a rate is rounded
down to one decimal.

Only a lane that holds a block has input, and every open block holds one lane. The lane figure is
therefore the strip figure divided by the mean number of open blocks over the cycles of the
window, where the count after each beat taken comes from the bench's follower of the stimulus.

======================================  ======================================================
figure                                  meaning
======================================  ======================================================
``triangles_per_kcycle``                triangles per 1000 cycles in the window (workload)
``open_blocks``                         mean number of open blocks in the window, rounded
                                        down to two decimals (workload)
``lane_triangles_per_kcycle``           ``triangles_per_kcycle`` divided by the exact mean
                                        of open blocks (workload), 500 by the specification
``window_start_ns``, ``window_end_ns``  the window, for the power activity (workload)
``sequential_triangles_per_kcycle``     the strip figure in the sequential run
``cycles``                              rising edges in the run, printed by every run
======================================  ======================================================

Every block of both runs is a mesh block, which averages well under two code and list beats a
triangle, so each lane that holds a block must keep one triangle every two cycles. A lane rate
below 500 fails the run. In the workload run the tiler port allows no more than 2000 triangles per
1000 cycles, and with four blocks open the margin is only what the gaps between a block and its
successor leave (about 0.1%), so a lost cycle in a few hundred at the port fails it.


Lane rate on separate quads
---------------------------

Mesh blocks never load a lane's code bus, so the runs above cannot show a lane that falls short
on blocks of more than 128 bits of code and list a triangle. ``make rate-sim`` runs a bench of
its own for that, ``pbc_tb_rate``, on cases that ``tests/gen_rate_cases.py`` writes with the
reference model into ``build/rate_sim/cases``. In every case four beats first open a block of
one triangle on each of tags 1 to 4. These blocks stay open, so every block on tag 0 goes to
lane 4. From then on ``tiler_valid`` stays high, and each beat carries two triangles of tag 0,
a block starting in the slot after the last one ends. The bench's own L2 slice grants 128
credits and returns each one 1 to 8 cycles after its write.

==============  ==========  ================================================================
case            triangles   triangles of a block (random indices, fixed seed)
                a block
==============  ==========  ================================================================
``quads``       128         64 separate quads, each (a, b, c) and (a, c, d) of four new
                            indices
``literals_2``  127         two new indices and the second vertex of the triangle before
``literals_3``  85          three new indices
==============  ==========  ================================================================

The window covers cycles 1,000 to 16,000 after the first beat of tag 0 is taken. The bench counts
the triangles taken at the tiler port in it and, through the code ports of the lanes
(``dut.g_lane[l].u_lane``), the cycles with ``code_valid`` high and the code and list beats of the
busiest lane. It prints them as ``rate_triangles_per_cycle``, ``rate_lane``,
``rate_code_valid_share``, ``rate_code_beats_per_triangle`` and ``rate_list_beats_per_triangle``.

==============  ===========================================================================
check           rule
==============  ===========================================================================
rate            At least ``RATE_SIM_MIN`` (0.45, ``+min_rate``) triangles a cycle on
                ``quads``. The literal cases give figures only.
one lane        No lane but the busiest sends a beat in the window, and the busiest sends one.
credit          An L2 write needs a credit held by the strip, and ``l2_valid`` is never X.
stimulus        The case lasts to the end of the window, and no 4,096 cycles pass without a
                beat taken.
written words   Each case also runs in ``pbc_tb`` (``+test=<case>``, ``+case_dir``), which
                compares every write with the model. The case closes the four held blocks
                at its end for this run.
==============  ===========================================================================

The specification gives about 0.47 triangles a cycle for separate quads, from 147 code bits and
four list entries every two triangles at 64 bits a beat. A block also spends a start beat and an
end beat, and about one quad in four loses its edge reuse (52 code bits instead of 47) because
the three edges of its first triangle fall in one bank of the edge table. On ``quads`` a lane
that sends a full beat in every cycle reaches 0.459 triangles a cycle, and 0.45 leaves about
2% for block changes. The same bound is 0.450 on ``literals_2`` (140 bits a triangle) and 0.323
on ``literals_3`` (196 bits).

The bench reaches inside ``dut``, so it stays out of the bench list of ``design.json``. It also
builds and runs in Verilator. Each case prints a line of figures and a line for its written
words, and the step fails when a rate run or a words run fails or a log holds no rate. The step
was seen to fail on these inputs:

===============================================  ==================================================
input                                            result
===============================================  ==================================================
the lane RTL of commit ``7f8d1b7``               0.3344 triangles a cycle on ``quads``, below 0.45
a missing stimulus file                          cannot read
``quads`` cut to 1,500 lines                     the stimulus ran out
``quads`` without the four held blocks           lane 1 sent beats besides lane 0
a bench copy that counts no returned credit      L2 write without a credit
a bench copy whose L2 slice grants nothing       no beat taken for 4,096 cycles
a bench copy that drives ``l2_valid`` X for one  ``l2_valid`` is x
cycle
a bench copy with the lane probes tied to 0      no lane sent a beat in the window
RTL that does not compile (``RATE_SIM_RTL``)     no rate in the log, words failed
a bench list without the L2 model                words failed
(``RATE_SIM_BENCH``)
===============================================  ==================================================


Extra benches for coverage and mutants
--------------------------------------

No committed case keeps a lane's list beats waiting, so the released bench rarely reaches the
states in which a lane holds code bits for packing. Sign-off runs two extra benches for its
coverage and mutant checks. They do not count at a release, where only ``pbc_tb`` binds.

========================  ========  ======================================================
bench                     level     runs
========================  ========  ======================================================
``pbc_tb``                pbc       ``quads_lanes``: blocks of 64 separate quads on tags 0 to
                                    4 in turn, so that each lane in turn runs at the rate of
                                    its code bus. Every write is compared with the model.
``pbc_tb_lane_replay``    pbc_lane  a lane's inputs as recorded at its ports in top-level runs
                                    of ``quads_lanes`` (lane 0), ``mixed_gaps`` (lane 4) and
                                    ``workload`` (lane 0). Every output is compared with the
                                    recording in every cycle after reset.
========================  ========  ======================================================

``tests/gen_rate_cases.py`` writes both new cases into ``tests/rate``. ``mixed_gaps`` holds
lanes 0 to 3 with open blocks, as ``quads`` does, and sends lane 4 triangles of three new
indices and repeats of the triangle before (codes of 100 and 23 bits), with pauses of two to four
cycles after some repeats, so that a short code waits in the pack until its deadline.
``make lane-trace`` records the traces (``tests/rate/<case>_lane<N>.trace``) with
``tb/pbc_tb_lane_record.sv`` bound into the lane, in runs whose words ``pbc_tb`` checks against
the model. The replay compares cycle for cycle, so a change of the lane's timing fails it until
the traces are recorded again.

The replay was seen to fail on a trace with one ``code_valid`` inverted, and on two mutants of
``pbc_lane_output`` made by hand: a join that holds its bits while the bus is idle (``!may_hold``
left out of ``join_send``, caught on the ``workload`` trace), and a pushed record's age of 0
(caught on the ``mixed_gaps`` trace). Neither mutant changes a written word or the latency, so
``pbc_tb`` passes both.


Extended cases
--------------

Sign-off allows a bench twelve runs, and ``pbc_tb`` has twelve, so new traffic for the released
bench extends a released case instead of taking a run of its own. ``tests/gen_extended_cases.py``
writes ``tests/extended/<name>.stim`` and ``.exp``: the released case of that name, a drain, and
then records of its own. The generator stops when the records or the model's writes of the
released part differ from ``tests/cases``. The run keeps the case's name, so the L2 slice model
returns credits exactly as in the released run, and the released part runs cycle for cycle as
before. CI's step ``extended-cases-current`` fails when the committed folder differs from what
the generator writes.

=========  =================================================================================
case       records after the released ``lanes``
=========  =================================================================================
``lanes``  the region size and the edge seed written again with the values in force, then six
           blocks of two triangles on tag 0, each followed by a drain and opened again with
           the same first triangle and a new third vertex, with 1, 2 or 3 idle cycles between
           the two triangles of the repeat; then, with the other lanes parked, two blocks on
           lane 4 in which a vertex first in its triangle is the second insert into set 87
           since the start (way 1), at slot 128 and then at slot 3, and is hit again four
           triangles later; then two blocks on lane 0: the first leaves a vertex in each way
           of set 125, and the second inserts a vertex into way 1 of set 93, first in a
           triangle whose second vertex is new in set 120, and then looks both vertices of
           set 125 up again
=========  =================================================================================

After a drain every lane is free, so each block opens on lane 0, the lane that the lane level's
mutants are placed in. The three edges of the first triangle hash to one bank, so the triangle
writes only its first two edges, and the second triangle writes the third one. In the repeat
the second triangle looks that edge up in the cycle after the start's resolve, two idle cycles
after the first triangle, when the edge table still holds the entry of the earlier block. Only
the valid bits that the start has cleared make the lookup miss, as in the model. With bits
cleared one cycle late it matches, the history ring still holds the earlier block's second
triangle, and the lane codes an edge reuse of the triangle itself. The gaps of 1 and 3 cycles
keep the case useful if the lane's timing moves by a cycle. The rewrites of unchanged values
reach the distributor's branches that leave the lanes' configuration current.

The blocks on lane 4 write way 1 of set 87's top slot bit from the first vertex of a triangle,
once with 1 and once with 0, and read it back once the insert has left the queue, so a write
term of that vertex that fails for that set and way shows as a slot off by 128 in one of the two
blocks. The blocks on lane 0 test that a vertex table set takes valid bits only from inserts
into its own number: set 93 differs from set 125 in bit 5 alone, and the insert beside a vertex
of set 120 opens the clock of the group of sets 120 to 127. Both vertices of set 125 must miss
after the start, since their macro words still hold the earlier block's tags.


Mutants
-------

Sign-off draws mutants from the RTL of each level and runs the twelve runs against each. One
check serves mainly to catch them: the lane rate, which fails logic that stalls a lane or the
tiler port. A survivor that changes nothing the ports can show, or only what the specification
leaves free, is kept:

==============================================  =================================================
mutant                                          reason it stays
==============================================  =================================================
packer staging write enable stuck at 1          the register file rewrites its last row with the
                                                same data, which no port can show
packer slot round robin (``after_pick``)        changes only the order of a lane's words, which
                                                is free apart from the header
packer output priority (``turn``, and the       changes only which lane's word or header goes
header preference of one lane)                  first, which is free
lane issue sum bit 3 stuck at 0                 the sum matters only with no record at stage 1,
                                                so at most two records are in stages 2 to 5,
                                                and the backlog is at most 4. The sum never
                                                exceeds 6, so bit 3 is never set.
lane vertex table: test pin of the write clock  the write clock of table copy 0 then runs in
gate inverted (``scan_en`` at ``SE`` of         every cycle, and the macro writes only with its
``u_vertex.g_copy[0].u_ram.u_write_gate``)      write enable, so no word changes
lane vertex table: tag bit 17 of the second     insert queue entries 2 to 4 are never the first
vertex taken as 1 in its compare with insert    source of a lookup. The insert admission at a
queue entry 2, way 0 (``s2_index[56]`` stuck    load of four leaves at most two entries older
at 1)                                           than the last triangle's inserts when the next
                                                triangle looks up, and the last triangle's
                                                inserts are sources ahead of the queue. A
                                                scratch checker bound into the vertex stage
                                                found no entry 2 to 4 first in about 232,000
                                                way lookups of the twelve runs and the top's
                                                extra run.
lane output: the pack's count of first codes    the count only times the pack, through its due
set to 2 instead of 0 after a full joined beat  rule and its age at a held join. A higher count
(bit 1 of the constant, lane 3 at the top)      sends the rest of a full beat earlier as a short
                                                code beat, which changes the timing of the
                                                lane's code beats but no bit of a block's code
                                                stream, so no written word. Made by hand in all
                                                five lanes, it left every run passing with the
                                                same cycle counts (``reset_mid`` one cycle
                                                shorter) and the workload's lane rate at 500.5.
==============================================  =================================================

Two survivors of the top's last sign-off cannot change a written word under any input that the
interface allows, and are kept for that reason:

==============================================  =================================================
mutant                                          reason it stays
==============================================  =================================================
lane list: the second closed-block entry is     entry 1 is read only while two closed blocks
written at every block end                      wait, and the end that makes the second one
(``close_first`` stuck at 0 in its enable)      writes it again, so the extra writes at the first
                                                block end are never read
packer header queue: entry 0 of a lane loaded   entry 0 is overwritten while waiting only with
whenever the write pointer is 0 (``push``       six rows queued. A code credit goes back only
stuck at 1 in its clock gate enable)            while the queue is empty, and the 16 beats that
                                                can follow complete at most five blocks, so the
                                                queue never holds more than five rows. No run
                                                has held more than two, nor have nine scratch
                                                cases of 600 blocks of one or two triangles
                                                under plenty, scarce and bursty L2 credits.
==============================================  =================================================

Three more were caught by new traffic:

==============================================  =================================================
mutant                                          case that catches it
==============================================  =================================================
lane vertex table: the top slot bit of one set  ``lanes``: every set holds two vertices in
and way takes the slot bit of one vertex of     slots 0 to 127 or two in 128 to 255, one in
every triangle (lane 2, set 42, way 1, first    each way, and every vertex is hit again right
vertex)                                         after two triangles whose vertices all lie on
                                                the other side of 128, with no edge reused, in
                                                three blocks on each of five streams
distributor record queue: the rise-by-one term  ``credits_scarce``: six literal blocks in a row,
of the occupancy change stuck at 1              mostly two triangles a beat and now and then
                                                one, so that each lane's record queue fills to
                                                its last record in steps of one and two. After
                                                two records and no pop, the room flags counted
                                                one record too many near the top.
lane edge table: valid clock gate enable        ``lanes`` in ``tests/extended``: a block
inverted, so that the valid bits take each      repeated on lane 0, whose second triangle looks
update one cycle late and none at a reset       up the edge that the first could not write in
                                                the cycle after the start's resolve, when only
                                                the cleared valid bits keep it from the earlier
                                                block's entry (see Extended cases)
==============================================  =================================================

The vertex table's state in groups (release 2.1) changed the mutants that sign-off draws. Two
survivors of the new draw got the blocks on lanes 4 and 0 in ``tests/extended`` (see Extended
cases): at the top, the insert term of vertex 0 inverted for the top slot bit of way 1 of set 87
in lane 4, and at the lane, bit 5 of vertex 0's set stuck at 1 in the valid bit term of set 125.
Each was run by hand on sign-off's mutant bench of the build of ``17dd0c0`` with the new case
(``+signoff_mutant=92`` at the top, ``29`` at the lane) and fails there, while the unmutated bench
passes. In run record ``signoff_11`` the top's mutant run catches 28 of the 30 mutants drawn
over all modules and 18 of the 20 in control logic, the released bench alone the same; the
lane's catches 27 of 30 and 19 of 20, the released bench alone 27 and 18, where only the lane
replay catches the issue stage's ``ending`` inverted; and the packer's 26 and 19.

One survivor of the new draw stays, with the lane's macro gate ``scan_en`` inversion, its age
constant and its tag compare bit below:

==============================================  =================================================
mutant                                          reason it stays
==============================================  =================================================
lane edge table: the clock gate enable of the   the group's next state is a function of the last
valid bits of bank 0, sets 32 to 47, stuck at   triangle's places and start flag, which change
1                                               at the edge that ends its resolve, the edge
                                                before its ``s4_tri`` edge, so a gate open at
                                                every edge loads the same bits again. After a reset the
                                                first triangle is a block start, whose flush
                                                clears the bits before any lookup that could
                                                match. The mutant changes the power only.
                                                Sign-off proved three like mutants of the
                                                groups' hit terms equivalent in the same run.
==============================================  =================================================

Two survivors are new with the lane's code packing:

==============================================  =================================================
mutant                                          reason it stays
==============================================  =================================================
lane output: bit 0 of a constant written to     the reset value of every entry's age is
the record queue's ages inverted (named by      overwritten at its push before any read, and
sign-off only as a constant of the age array,   every age reaches 3 within three cycles of the
in its netlist the reset value of record 3)     reset's release. The pushed age of 1, the
                                                array's other constant, was caught by the lane
                                                replay when made by hand.
lane list read-ahead buffer: one entry written  an entry at or above the fill point is not yet
at every read (``fill == i`` stuck at 1, lane   valid, so a write there is overwritten before it
2 at the top)                                   is used. Sign-off does not name the entry, and
                                                which one it is was not examined.
==============================================  =================================================

The other survivors need traffic that the cases do not yet hold: short blocks under one L2
credit that take every staging slot, region sizes above 1023 words, code streams that end on a
row boundary inside a word, and continuations behind another tag's block. No case takes every
packer tracker of a lane, because the code credit reserve leaves the last one unused.

A lane's code credit goes back only while at least ``TRACKER_RESERVE`` (6) of its 16 block
trackers are free, so at most 10 are in use when the last credit returns. At most 16 beats can
follow, and by the rules of the code beats a block takes at least four (start, code, end and
list), while a start must wait for the block two before it to finish. These beats hold at most
five starts, so at most 15 trackers are in use at once, and tracker 15, the last one taken, is
never used. Across the committed runs no lane used more than 13 at once. One-triangle blocks on
a single index with bursty credits reached 14, which takes tracker 13, and no run has reached 15.


Coverage
--------

The twelve runs reach every line and branch of the RTL except three branches, one of them also a
line, that no input can reach. The two in the lane's output stage are left out of the count by
exclusions in the sign-off configurations of the lane and the top, with the reasons below. An
exclusion takes every point of its line, so the covered arms on those two lines are left out
too (five points in all). The lane then stands at 100% of its lines and branches, and the top at
2,031 of 2,032 lines and 99.9% of its branches. Counted in full, the lane's branches are 377 of
379 (99.5%).

==============================================  =================================================
branch                                          reason it is not reached
==============================================  =================================================
``pbc_lane_output``, the pack's age at a held   a join is held only while the packed bits are
join taken from the pack                        not due, and bits that hold a first code are due
(``pack_firsts != 0``), excluded                from an age of 2. A held join of an arriving
                                                record leaves the age at 1, and the lane issues
                                                at most one record every two cycles, so the next
                                                record finds the pack due. A stored record has
                                                an age of at least 1 and leaves the pack's age
                                                at 2.
``pbc_lane_output``, the pack data's clock      the clock gate opens only in reset or for a held
with no load (the ``else`` of ``hold_join``),   join, a sent pack or a sent join, and each of
excluded                                        them takes an earlier branch. It opens without a
                                                load only in scan shift, and the bench holds
                                                ``scan_en`` at 0.
``pbc_distributor``, the ``default`` of the     a configuration slot is written only when its
configuration field, counted                    field is accepted, and every accepted field has
                                                its own item
==============================================  =================================================


Checks seen to fail
-------------------

Each check was seen to fail once against a stand-in strip that replays the expected writes of a
case with one fault injected, and the decoy beats against the strip's own RTL behind a wrapper
that masks its ``tiler_ready``. Both are scratch work and are not kept in the repository.

==================  ===========================================================  ===============
check               fault injected                                               run
==================  ===========================================================  ===============
case                a block open at a reset listed with ``W`` lines               hand-made case
write               one bit of one word inverted                                  ``reset_mid``
repeat              one word written twice                                        ``reset_mid``
after reset         a word of epoch 0 written again after the reset               ``reset_mid``
after reset         a word of a cut region written after the reset                ``reset_mid``
header last         a header written before the other words of its block          hand-made case
drain               one word never written                                        ``reset_mid``
credit              writes made with no credit held                               ``credits_scarce``
credit              pulses counted while ``l2_ready`` is low                      ``credits_scarce``
first credit        the pulse of the first cycle with ``l2_ready`` high ignored   ``reset_mid``
L2 ready            ``l2_valid`` high during the reset stretch                    ``reset_mid``
unknown             ``l2_valid`` driven X for one cycle (four-state simulator)    ``reset_mid``
reset levels        readies raised two cycles early, ten cycles late, and         ``reset_mid``
                    ``tiler_ready`` held high through a reset
watchdog            ``tiler_ready`` stuck low after five beats                    ``reset_mid``
lane rate           a tiler input queue of three beats instead of four            ``workload``
lane index          the write port's lane search giving 5 for lane 4, in a        ``make index-sim``
                    scratch copy of ``pbc_packer_output``
beat taken          a strip that shows ``tiler_ready`` low one cycle in eight     ``sequential``
                    but takes the beat (the strip's RTL with its ready masked)
==================  ===========================================================  ===============


Not checked here
----------------

The eight-cycle code latency of a lane and the rule that a triangle's table insertions are
visible to the next triangle are internal to the lane, and the bench may not reach inside
``dut``. Both are asserted in the lane's RTL. The bench shows insert visibility only through the
exact comparison with the model, since a triangle that reuses its predecessor's vertex must code
that vertex as a slot, and a missed insert turns the slot into a literal.

Verilator simulates in two states, so the ``unknown`` check acts only in the four-state
simulator. Words written into a cut region are not compared. The interface leaves ``l2_addr``
and ``l2_data`` undefined while ``l2_valid`` is low, so the bench reads them only in a write.
``scan_out`` is not checked, because the stitched netlist carries chain data on
it, and scan is not exercised by this bench.


Running
-------

The sign-off command builds and runs the bench from the list in ``design.json``. By hand, from
the repository root:

.. code-block:: sh

   verilator --binary --timing --timescale 1ns/1ps -Wno-fatal --top-module pbc_tb \
     -Mdir build/bench/obj -o bench -f build/bench/files.f
   build/bench/obj/bench +test=random +seed=1

where ``build/bench/files.f`` lists the RTL files of ``design.json``, ``tb/macros/*.sv``,
``tb/cells/*.sv`` and the bench files, packages first, and ``tb/pbc_tb_index.sv`` after the
bench package for the lane index checks. The same list runs in the four-state
simulator that ``tools/README.rst`` names, as ``make index-sim`` runs it.

At five lanes the eleven runs take about 16 s together in Verilator, against the 40 s that
sign-off allows. The scarce credit run is the longest, about 63,500 cycles and 9 s, and the
workload run is about 5,200 cycles long.
