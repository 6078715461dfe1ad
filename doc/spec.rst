Balalaika-PBC specification
===========================

Balalaika-PBC is the primitive block compressor of the geometry front end. It takes culled
triangles from the tiler as global index triples, compresses each primitive block, and writes
it to the parameter buffer through the L2 slice. It runs on one clock, ``clk``, at 1.2 GHz
(833 ps) and is built on ASAP7 as one strip of two hardened partitions and a top level.

==================  ==========  ==========  ==========================================
level               module      copies      contents
==================  ==========  ==========  ==========================================
top                 pbc         1           distributor, reset, L2 port, corridor
lane partition      pbc_lane    ``LANES``   vertex and edge tables, history ring,
                                            vertex list, encoder
packer partition    pbc_packer  1           code stream packing, headers, L2 writes
==================  ==========  ==========  ==========================================

Port lists, timing budgets and reset values are given in the Balalaika-PBC interface.
``LANES`` is ``pbc_pkg::LANES`` (5). Every constant named in capitals below is in ``pbc_pkg``.
Bit fields are written ``[msb:lsb]``. Multi-bit fields of the code stream are sent least
significant bit first.


Tiler stream
------------

The tiler drives ``tiler_valid`` and ``tiler_data[255:0]`` and the strip answers with
``tiler_ready``. A beat is transferred in a cycle in which both ``tiler_valid`` and
``tiler_ready`` are high. A beat holds two 128-bit slots, slot 0 in bits ``[127:0]`` and slot 1
in bits ``[255:128]``. Slot 0 is handled before slot 1, and every slot of a beat before any slot
of the next beat. ``tiler_ready`` is registered and does not depend on ``tiler_valid`` in the
same cycle. A beat that is not transferred has no effect, so the tiler may change or withdraw it.

=============  =========  ====================================================
bits of slot   field      meaning
=============  =========  ====================================================
[127:126]      kind       0 empty, 1 triangle, 2 configuration, 3 reserved
=============  =========  ====================================================

A triangle slot holds ``v0`` in ``[31:0]``, ``v1`` in ``[63:32]``, ``v2`` in ``[95:64]``, the
block tag in ``[98:96]``, ``start`` in ``[99]`` and ``end`` in ``[100]``. Bits ``[125:101]`` are
ignored.

A configuration slot holds a field number in ``[99:96]`` and a value in ``[63:0]``. Only the low
bits that a field uses are read. Bits ``[95:64]`` and ``[125:100]`` are ignored.

=======  ==============  =====  =========================  ============================
field    register        bits   reset value                accepted values
=======  ==============  =====  =========================  ============================
0        buffer base     34     0                          any; also loads the pointer
1        buffer end      34     all ones                   any (exclusive word address)
2        region size     16     133                        34 and over
3        vertex seed     25     0                          any
4        edge seed       32     0                          any
5        triangle limit  9      256                        1 to 256
6 to 15  none                                              none
=======  ==============  =====  =========================  ============================

A write with a value that is not accepted, a write to fields 6 to 15 and a slot of kind 3 each
change nothing and count one protocol error. All addresses are word addresses of 32-byte words.
A configuration write takes effect for blocks that start after it. An open block keeps the
values it started with.


Blocks and the distributor
--------------------------

The distributor handles slots in order. It keeps the configuration registers, the region
pointer, a protocol error count (7 bits, saturating at 127), and for each tag one of three
states: closed, open on a lane, or waiting for continuation. At most ``LANES`` blocks are open
at once, one on each lane. Each lane also has a last-use stamp, renewed whenever a triangle is
sent to its block.

Triangle with ``start`` set:

1. If the tag is open, its block is closed by a close record marked *restarted* to its lane, the
   lane becomes free, and one protocol error is counted.
2. A tag waiting for continuation simply leaves that state.
3. A new block is opened (below), not marked *continued*.

Triangle with ``start`` clear:

1. If the tag is open, the triangle is sent to its lane.
2. If the tag waits for continuation, a new block marked *continued* is opened with this
   triangle as its first.
3. If the tag is closed, the triangle is dropped and one protocol error is counted.

Every triangle of a block, its first included, is counted against the triangle limit in force when
the block started. A triangle with ``end`` set closes the block and frees the lane. Otherwise, a
triangle that brings the count to the limit is sent with ``end`` and *limit* set, the lane becomes
free, and the tag waits for continuation.

Opening a block:

1. If ``pointer + size > end``, the pointer is set to the buffer base and the block is marked
   *wrapped*.
2. If still ``pointer + size > end``, the region does not fit in the buffer. The triangle is
   dropped, one protocol error is counted and the tag is closed.
3. If no lane is free, the open block with the oldest last-use stamp is closed by a close record
   marked *evicted*, and its tag is closed. Its later triangles are dropped until it starts
   again.
4. The block goes to the free lane with the fewest records in its distributor queue, the lowest
   lane number on a tie.
5. If the seeds or the region size have changed since the lane last received a configuration
   record, a configuration record is queued to the lane first.
6. A start record carries the first triangle, the region base (the pointer), the *continued* and
   *wrapped* marks and the protocol error count, which is then cleared. The pointer advances by
   the region size.

Sums are formed on 35 bits, so the buffer end of all ones works as the end of the address
space. Blocks are numbered from 0 after each reset, in the order in which they open. A triangle
refused in step 2 opens no block and takes no number. Lane choice changes no written word,
because every lane starts a block with cleared tables.


Records from the distributor to a lane
--------------------------------------

A record of ``REC_W`` (144) bits is sent in two consecutive beats on ``tri_valid`` and
``tri_data[71:0]``, bits ``[71:0]`` first, with ``tri_valid`` high in both. The distributor
spends one credit for each record. The lane returns one ``tri_credit`` pulse (one cycle high) for
each record that leaves its input queue, and the distributor starts with ``TRI_CREDITS`` (8).

===========  =========  ===============================================================
bits         record     field
===========  =========  ===============================================================
[1:0]        all        kind: 0 triangle, 1 start, 2 configuration, 3 close
[33:2]       0, 1       ``v0``
[65:34]      0, 1       ``v1``
[97:66]      0, 1       ``v2``
[98]         0, 1       end of block
[99]         0, 1       *limit*: the block ends at the triangle limit (``end`` is set too)
[133:100]    1          region base
[134]        1          *continued*
[135]        1          *wrapped*
[142:136]    1          protocol error count
[26:2]       2          vertex seed
[58:27]      2          edge seed
[74:59]      2          region size
[2]          3          *evicted*
[3]          3          *restarted*
===========  =========  ===============================================================

Unused bits are zero. A configuration record applies to the blocks that start after it on that
lane. After reset a lane holds the reset values of the seeds and the region size, as though it had
received them in a configuration record.


Compression
-----------

A lane holds one block at a time and takes at most one triangle every two cycles. The encoding of
a block depends only on its triangles and the seeds and limits it started with. The behaviour is
defined as the following sequence, applied triangle by triangle and, inside a triangle, position
by position. The pipeline must give exactly this result.

At a block start every table entry is invalid, every replacement pointer is 0, the slot count
``u`` and the triangle number ``n`` are 0.

Vertex table
    128 sets of two ways. A way holds a valid bit, a 25-bit tag and an 8-bit slot. For index
    ``x``: ``h = x[31:7] ^ vseed`` (25 bits), ``g = h ^ ((h << 3) & (h >> 4))`` on 25 bits,
    ``f = g[6:0] ^ g[13:7] ^ g[20:14] ^ {3'b0, g[24:21]}``, set ``= x[6:0] ^ f`` and
    tag ``= x[31:7]``. A tag match is exact.

Edge table
    Two banks of 64 direct-mapped entries. An entry holds a valid bit, a 54-bit tag, a triangle
    number ``t`` (8 bits) and an edge number ``e`` (2 bits). For the unordered pair ``a``, ``b``:
    ``lo = min(a, b)``, ``hi = max(a, b)`` (unsigned),
    ``m = lo ^ {hi[18:0], hi[31:19]} ^ eseed``, ``q = m ^ ((m << 3) & (m >> 4))`` on 32 bits,
    bank ``= q[6]``, set ``= q[5:0] ^ q[12:7]`` and tag ``= {hi[21:0], lo[31:0]}``.

History ring
    256 entries, one for each triangle of the block, holding the slot of each position or *none*.

The AND term in each hash makes it non-linear in the seed. With a plain XOR a seed would only
rename the sets, so two indices or two edges that share a set under one seed would share one
under every seed. The edge bank and set use ``q[12:0]``, which depends on ``m[16:0]`` only, so
bits ``[31:17]`` of the edge seed have no effect.

For triangle ``n`` with indices ``v0``, ``v1``, ``v2``:

1. For ``p`` = 0, 1, 2: look ``v[p]`` up in the vertex table, way 0 before way 1. On a hit,
   ``slot[p]`` is the way's slot and position ``p`` is a hit. On a miss, if ``u < 256``,
   ``slot[p] = u``, ``u`` is incremented, ``v[p]`` is appended to the vertex list, and the entry
   is written to way ``w = ptr[set]`` of its set, after which ``ptr[set] = !w``. If ``u = 256``,
   ``slot[p]`` is *none*, nothing is written and the block is marked *full*. Each lookup sees
   every earlier write, those of earlier positions of the same triangle included.
2. Edge ``k`` (0, 1, 2) joins ``v[k]`` and ``v[(k+1) % 3]``. An edge whose two positions are
   both hits is looked up in the edge table, as it stood after the previous triangle. The first
   such edge, in order of ``k``, whose entry is valid with an equal tag is the candidate, with
   the entry's ``t`` and ``e``. There is at most one candidate.
3. The candidate is confirmed against ring entry ``t``: with ``r0 = ring[t][e]`` and ``r1 =
   ring[t][(e+1) % 3]``, both defined, the edge is reused with ``s = 0`` if ``r0 = slot[k]`` and
   ``r1 = slot[(k+1) % 3]``, else with ``s = 1`` if ``r0 = slot[(k+1) % 3]`` and ``r1 =
   slot[k]``. Otherwise no edge is reused.
4. The code is emitted (below).
5. ``ring[n]`` takes ``slot[0]``, ``slot[1]``, ``slot[2]``.
6. Each edge ``k`` whose two slots are defined is written to its bank and set with ``t = n`` and
   ``e = k``, in order of ``k``. A bank takes at most two edges of one triangle, so a third edge
   that falls in the same bank is dropped.
7. ``n`` is incremented.

The vertex list of a block is the sequence of indices appended in step 1, so entry ``i`` is the
index of slot ``i``. A vertex that has left the table (its way was overwritten) gets a new slot
when it comes again, so it can appear twice in the list.

Triangle code
    ``E`` (1 bit). With ``E = 1``: ``k`` (2), ``t`` (8), ``e`` (2), ``s`` (1), then the vertex
    code of position ``(k+2) % 3``. With ``E = 0``: the vertex codes of positions 0, 1 and 2.

Vertex code
    ``L`` (1 bit). With ``L = 0``: the slot (8 bits). With ``L = 1``: the index (32 bits). A
    hit gives ``L = 0``; a miss gives a literal, whether it got a slot or not.

A triangle code is 23 to 100 bits long. The decoder rebuilds a reused edge from triangle ``t``:
with ``s = 0``, ``v[k]`` is vertex ``e`` of ``t`` and ``v[(k+1) % 3]`` is vertex ``(e+1) % 3``;
with ``s = 1`` the two are swapped. It rebuilds slots by giving each literal the next slot while
fewer than 256 are taken.


Code beats from a lane to the packer
------------------------------------

A lane sends beats on ``code_valid``, ``code_data[63:0]``, ``code_len[6:0]`` and
``code_kind[2:0]``, one beat in each cycle with ``code_valid`` high. ``code_kind[2]`` names the
block context, 0 for the lane's even blocks and 1 for its odd blocks, counted from reset.
``code_kind[1:0]`` is the beat type. A lane spends one credit for each beat. The packer returns
one ``code_credit`` pulse for each beat it takes, and the lane starts with ``CODE_CREDITS`` (16).

======  =====  ================================================================================
type    name   ``code_data`` and ``code_len``
======  =====  ================================================================================
0       start  ``[33:0]`` region base, ``[49:34]`` region size, ``[50]`` *continued*,
               ``[51]`` *wrapped*, ``[58:52]`` protocol error count; length 0
1       code   the next ``code_len`` bits (1 to 64) of the block's code stream, in
               ``code_data[code_len-1:0]``
2       list   the next two vertex list entries in ``[31:0]`` and ``[63:32]``; length 64, or
               32 for a last single entry
3       end    ``[8:0]`` triangle count, ``[17:9]`` vertex list length, ``[18]`` *limit*,
               ``[19]`` *full*, ``[20]`` *evicted*, ``[21]`` *restarted*; length 0
======  =====  ================================================================================

For one context the start beat comes first. Code beats come in stream order, and list beats in
list order, interleaved in any way. The end beat follows the last code beat, and list beats may
follow it. How the stream is cut into code beats is free. A lane holds the start record of a
block in its input queue until the block two before it on that lane has sent its end beat and its
whole list, so that a context is never in use by two blocks. It also holds any triangle record
until its vertex list buffer has room for three entries.


Regions and headers
-------------------

Each block owns the region of ``size`` words at its region base.

=====================  ==============================================================
word                   contents
=====================  ==============================================================
0                      header
1 to 32                vertex list, entry ``i`` in word ``1 + i / 8``, bits
                       ``[32 (i % 8) + 31 : 32 (i % 8)]``
33 to ``size - 1``     code stream, bit ``b`` in word ``33 + b / 256``, bit ``b % 256``
=====================  ==============================================================

The packer writes the list words that hold at least one entry, the code words that hold at least
one bit, and the header, each once, with unused bits zero. A code stream longer than
``(size - 33) * 256`` bits is cut there and the block is marked *cut*. The header is written
after every other word of its block has been sent. Words of different blocks may be sent in any
order. Addresses are region base plus word number, modulo 2\ :sup:`34`.

==========  ===========================================================================
header      field
==========  ===========================================================================
[8:0]       triangle count
[17:9]      vertex list length
[33:18]     code stream bits written
[34]        *continued*: opened by a triangle after its tag's block ended at the limit
[35]        *limit*: ended at the triangle limit
[36]        *wrapped*: the region pointer went back to the buffer base for this block
[37]        *cut*: the code stream was cut at the region end
[38]        *full*: at least one vertex was sent without a slot
[39]        *evicted*: closed by a start beyond ``LANES`` open blocks
[40]        *restarted*: closed by a start on its own tag
[41]        zero
[48:42]     protocol errors counted since the previous block opened
[82:49]     region base
[98:83]     region size
[255:99]    zero
==========  ===========================================================================


L2 port
-------

A write is one cycle of ``l2_valid`` with ``l2_addr[33:0]`` and ``l2_data[255:0]``. Each write
spends one credit, and each cycle with ``l2_credit`` high returns one. The strip counts credits
only while ``l2_ready`` is high, and writes only while it holds a credit. The count is zero while
``l2_ready`` is low, and pulses in those cycles are ignored. A pulse in the first cycle with
``l2_ready`` high is counted. The L2 slice grants its full credit count after ``l2_ready`` rises,
and takes a fall of ``l2_ready`` as the loss of every outstanding credit. That count is at most
255, the largest that ``L2_CREDIT_W`` (8) bits hold.

Between the packer and the top's L2 port, ``wr_valid``, ``wr_addr`` and ``wr_data`` carry one
write, and the top returns one ``wr_credit`` pulse for each write that leaves its output queue.
The packer starts with ``WR_CREDITS`` (8).


Reset
-----

``rst_n`` can fall at any time in the clock cycle. It clears a two-stage synchronizer
asynchronously and is released through it. A low pulse of one clock cycle or more resets the
strip. The top holds every level in reset for ``RESET_STRETCH`` (32) cycles after the synchronizer
releases, then releases the partitions and the top logic together. While a level is in reset, its
valid and credit outputs are low.

``tiler_ready``, ``l2_ready`` and ``l2_valid`` fall together at the second rising edge of ``clk``
after ``rst_n`` falls, or at the third when the fall comes within the setup time of the flip-flop
that registers the synchronizer's output. That is one edge before the logic behind them enters
reset. The readies stay low until the cycle after the release, so no port accepts a transfer while
the logic behind it is in reset. A beat taken or a credit counted before the readies fall is lost
with the reset. After a pulse of one or two cycles this can include the first cycle after ``rst_n``
rises, whereas with ``rst_n`` low at three rising edges or more both readies are low before it
rises. This describes release 1.1. In release 1.0 (commit ``d21cf98``) the three outputs fell one
edge earlier.

A reset loses every block in the strip, closes every tag, restores every register of the
configuration table to its reset value, sets the region pointer to the reset buffer base (0),
clears the protocol error count, and loses every outstanding L2 credit. Writes of blocks that
opened before the reset may or may not have reached the L2 slice, and none is sent after it. The L2
slice must return every credit within ``RESET_STRETCH`` cycles of the write that spent it, so that
no credit of an old write arrives after ``l2_ready`` rises again.


Latencies
---------

A triangle's table writes are visible to the lookups of the next triangle of the block, which
the lane can take two cycles later. One of those two cycles holds the macro read, the tag compare
and the way select. The first code beat of a triangle leaves the lane at most eight cycles after
the lane takes its record from its input queue, unless the lane has no code credit.

A lane sends at most one beat a cycle, and vertex list beats never delay a code beat. While it has
input and code credit, it sustains one triangle every two cycles as long as its code and list
beats average at most two a triangle. Each beat carries at most 64 bits, so a block that averages
more than 128 bits of code and list a triangle (the code length plus 32 bits for each literal)
runs at one beat a cycle and below the full rate. A block of separate quads needs 147 code bits
and four list entries for every two triangles, and runs at about 0.47 triangles a cycle at best.

A lane starts at most one block about every 11 cycles, so blocks of fewer than six triangles run
below one triangle every two cycles.
