Balalaika-PBC interface
=======================

The strip has three interfaces at its edges: the tiler stream on the north edge, the L2 write
port on the south edge, and clock, reset and scan on the west edge. Inside, the distributor sends
records to each lane, each lane sends code beats to the packer, and the packer sends writes to
the top's L2 port. Every functional port is registered next to its pins, except ``scan_en``.
Record, beat, region and header formats are defined in the Balalaika-PBC specification and are
not repeated here.

Timing budgets give the delay outside the level in ``func``, with a minimum of 0, counted from
the mean clock arrival at the level's own registers. In ``shift`` every port has 3 ns outside.
An output marked "not defined" carries no meaning while its valid signal is low.


Top ports
---------

===============  ===  =====  =====================  =========================  ============
port             dir  width  edge                   budget outside             reset value
===============  ===  =====  =====================  =========================  ============
``clk``          in   1      west                   clock                      
``rst_n``        in   1      west                   asynchronous, one cycle
``scan_en``      in   1      west                   constant in each mode
``scan_in``      in   8      west                   375 ps
``scan_out``     out  8      west                   375 ps                     not defined
``tiler_valid``  in   1      north, western         330 ps
                             quarter
``tiler_data``   in   256    north, western         330 ps
                             quarter
``tiler_ready``  out  1      north, western         330 ps                     0
                             quarter
``l2_valid``     out  1      south, eastern         375 ps                     0
                             quarter
``l2_addr``      out  34     south, eastern         375 ps                     not defined
                             quarter
``l2_data``      out  256    south, eastern         375 ps                     not defined
                             quarter
``l2_credit``    in   1      south, eastern         375 ps
                             quarter
``l2_ready``     out  1      south, eastern         375 ps                     0
                             quarter
===============  ===  =====  =====================  =========================  ============

``rst_n`` can fall at any time, asynchronously to ``clk``, and its release must reach the
synchronizer within one cycle. ``scan_en`` is held at 0 in ``func`` and at 1 in ``shift`` and is not
registered.


Partition ports
---------------

Every partition pin is on the partition's south edge. Every functional input has a budget of
650 ps outside the partition, and every functional output the same, which leaves the partition
158 ps for its side of a hop. ``rst_n`` is a registered, synchronous reset from the top. The
partitions drive ``scan_out`` with zeros and leave ``scan_in`` unread in the RTL, because the
chains are stitched in the layout.

``pbc_lane``:

=================  ===  =====  ======================================  ============
port               dir  width  use                                     reset value
=================  ===  =====  ======================================  ============
``clk``            in   1      clock
``rst_n``          in   1      synchronous reset, active low
``scan_en``        in   1      scan enable
``scan_in``        in   4      scan chain inputs
``scan_out``       out  4      scan chain outputs                      not defined
``tri_valid``      in   1      record beat valid
``tri_data``       in   72     record beat
``tri_credit``     out  1      one record left the input queue         0
``code_valid``     out  1      code beat valid                         0
``code_data``      out  64     code beat data                          not defined
``code_len``       out  7      code beat length                        not defined
``code_kind``      out  3      context and beat type                   not defined
``code_credit``    in   1      one beat taken by the packer
=================  ===  =====  ======================================  ============

``pbc_packer`` (lane ``l`` in the ``l``-th slice of each bus):

=================  ===  ============  ==================================  ============
port               dir  width         use                                 reset value
=================  ===  ============  ==================================  ============
``clk``            in   1             clock
``rst_n``          in   1             synchronous reset, active low
``scan_en``        in   1             scan enable
``scan_in``        in   4             scan chain inputs
``scan_out``       out  4             scan chain outputs                  not defined
``code_valid``     in   ``LANES``     code beat valid
``code_data``      in   64 x LANES    code beat data
``code_len``       in   7 x LANES     code beat length
``code_kind``      in   3 x LANES     context and beat type
``code_credit``    out  ``LANES``     one beat taken                      0
``wr_valid``       out  1             write valid                         0
``wr_addr``        out  34            word address                        not defined
``wr_data``        out  256           word                                not defined
``wr_credit``      in   1             one write left the top's queue
=================  ===  ============  ==================================  ============


Tiler stream
------------

A beat is transferred in every cycle in which ``tiler_valid`` and ``tiler_ready`` are both high,
and in no other cycle. ``tiler_ready`` is registered and may fall in any cycle. A beat that is not
transferred has no effect, so the tiler may hold, change or withdraw it. No transferred beat is
lost. Some starts and configuration writes cost the tiler stream cycles (Protocol errors and
limits). Apart from these cycles, the strip takes a beat every cycle while the tiler meets the
interleave condition below.

The two slots of a beat are handled in order, slot 0 first. An empty slot (kind 0) does nothing.
A triangle slot is dealt to a block as the Balalaika-PBC specification states under Blocks and
the distributor, and a configuration slot writes one register of the configuration table.

A configuration write takes effect for every block that opens after it in slot order, and an
open block keeps the values it opened with. A base write also loads the region pointer at once,
so the next block opens at the new base. A buffer end write changes the wrap test of later
openings only. A triangle limit write applies to blocks that open after it, continued blocks
included. A new seed or region size reaches a lane in a configuration record ahead of its next
start record, so writes while blocks are open never change an open block's words.

The tiler must keep to these rules:

* Each block starts with a triangle that has ``start`` set and ends with a triangle that has
  ``end`` set. A block that reaches the triangle limit is continued by the tag's next triangle.
* At most ``LANES`` (5) blocks are open at once, each under its own tag. A further start closes
  the least recently used block.
* For the throughput figure, at least four blocks are kept open, a run of at most 16
  consecutive triangles of one block is sent while other blocks are open, and in any stretch of
  consecutive triangles no open block takes more than a quarter of them plus 16. The run limit
  alone is not enough: a stream of 16 triangles of one block and 2 of another, repeated, keeps
  every run short but gives one lane 16 of every 18 triangles, and the strip then runs at that
  lane's rate.
* A region of the parameter buffer is reused only after the tiler knows that the block written
  there is complete. The strip writes a block's header last, so a block is complete once its
  header has been written.


L2 port
-------

A write is one cycle with ``l2_valid`` high, carrying the word address ``l2_addr`` of a 32-byte
word and the word ``l2_data``. ``l2_valid`` is high only while ``l2_ready`` is high and the strip
holds a credit. Each write spends one credit, and each cycle with ``l2_credit`` high returns one.
A returned credit is spent no earlier than the next cycle.

``l2_ready`` is high while the strip is out of reset and counting credits. While it is low, the
count is zero, no write is made and ``l2_credit`` is ignored. After ``l2_ready`` rises the L2
slice grants its full credit count, at most 255, as pulses on ``l2_credit``. A pulse in the first
cycle with ``l2_ready`` high is counted. When ``l2_ready`` falls, the slice takes every
outstanding credit as lost. The slice must return the credit of every write within
``RESET_STRETCH`` (32) cycles of that write, so that no credit of a write made before a reset
arrives after ``l2_ready`` rises again.

The header of a block is written after every other word of that block. All other words, within a
block and across blocks, are written in an order that is free.


Records from the distributor to a lane
--------------------------------------

A record is two consecutive beats on ``tri_data`` with ``tri_valid`` high in both, bits
``[71:0]`` of the record first. Records can follow each other with no gap. The distributor holds
``TRI_CREDITS`` (8) credits for each lane after reset and spends one for each record. The lane
raises ``tri_credit`` for one cycle for each record that leaves its input queue. A lane takes at
most one triangle every two cycles.

A block reaches its lane as an optional configuration record, a start record carrying the first
triangle and any further triangle records. It ends with the first of its records that has ``end``
set, the start record included, or with a close record.
A lane holds a start record in its input queue until the block two before it on that lane has
sent its end beat and its whole vertex list, and it holds a triangle record until its vertex list
buffer has room for three entries. Both holds delay the lane and change no written word.


Code beats from a lane to the packer
------------------------------------

A lane sends at most one beat a cycle, one in each cycle with ``code_valid`` high, and only while
it holds a credit. It holds ``CODE_CREDITS`` (16) credits after reset, and the packer raises
``code_credit`` for one cycle for each beat it takes. ``code_kind[2]`` alternates between the
lane's blocks, starting at 0 after reset. For one context the start beat comes first, code beats
follow in stream order, list beats in list order in any mix with them, and the end beat after the
last code beat. List beats may follow the end beat.

The first code beat of a triangle leaves the lane at most eight cycles after the lane takes its
record from its input queue, unless the lane has no code credit.


Writes from the packer to the top
---------------------------------

A write is one cycle with ``wr_valid`` high, carrying ``wr_addr`` and ``wr_data``. The packer
holds ``WR_CREDITS`` (8) credits after reset and spends one for each write. The top raises
``wr_credit`` for one cycle for each write that leaves its output queue toward the L2 pins.


Requests that meet
------------------

Each case below gives what the ports show where two requests meet on one address or resource. Where
the order is free, a testbench must accept every order.

Tiler stream and distributor
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

+------------------------------------------+-------------------------------------------------------+
| case                                     | outcome                                               |
+==========================================+=======================================================+
| two slots of one beat for one lane       | Both are queued to that lane in slot order. Slot 0 is |
|                                          | queued once one record fits and slot 1 once the next  |
|                                          | one fits.                                             |
+------------------------------------------+-------------------------------------------------------+
| a slot for a lane whose distributor      | The slot waits, and every later slot and beat waits   |
| queue is full                            | behind it, those for other lanes included.            |
|                                          | ``tiler_ready`` falls as the strip's input queue of   |
|                                          | four beats fills. No beat is lost and no written word |
|                                          | changes.                                              |
+------------------------------------------+-------------------------------------------------------+
| a start that must close the least        | The close record waits for room in that queue, and    |
| recently used block while that block's   | the start waits behind it.                            |
| lane queue is full                       |                                                       |
+------------------------------------------+-------------------------------------------------------+
| two starts in one beat                   | Two blocks open in slot order and take consecutive    |
|                                          | block numbers. Slot 1's block takes the region after  |
|                                          | slot 0's, or the buffer base, marked wrapped, where   |
|                                          | that region would pass the buffer end.                |
+------------------------------------------+-------------------------------------------------------+
| a configuration write and a start in one | A write in slot 0 applies to slot 1's block. A write  |
| beat                                     | in slot 1 applies only to blocks that open after slot |
|                                          | 0's, and a base write there loads the pointer after   |
|                                          | slot 0's block has taken its region.                  |
+------------------------------------------+-------------------------------------------------------+
| two configuration writes to one field in | Both are applied in slot order, so slot 1's value is  |
| one beat                                 | kept.                                                 |
+------------------------------------------+-------------------------------------------------------+
| a configuration write while blocks are   | Open blocks keep the values they opened with. Blocks  |
| open                                     | that open after the write take the new value.         |
+------------------------------------------+-------------------------------------------------------+
| a start in slot 1 on the tag whose block | Slot 0's block is closed as *restarted* after one     |
| opened in slot 0                         | triangle, and one protocol error is counted.          |
+------------------------------------------+-------------------------------------------------------+
| a triangle with ``end`` in slot 0 and a  | With ``start`` set, slot 1 opens a new block. Without |
| triangle of the same tag in slot 1       | it, slot 1 is dropped and counted as a protocol       |
|                                          | error, because the tag is closed.                     |
+------------------------------------------+-------------------------------------------------------+
| a triangle that reaches the triangle     | Without ``start``, slot 1 opens a new block marked    |
| limit in slot 0 and a triangle of the    | *continued*. With ``start`` set, it opens a new block |
| same tag in slot 1                       | that is not marked *continued*.                       |
+------------------------------------------+-------------------------------------------------------+
| an eviction by slot 0 and a triangle     | The triangle is dropped and counted as a protocol     |
| without ``start`` of the evicted tag in  | error.                                                |
| slot 1                                   |                                                       |
+------------------------------------------+-------------------------------------------------------+
| a protocol error and a start in one beat | An error is carried by the next block that opens      |
|                                          | after it in slot order. An error in slot 0 reaches    |
|                                          | slot 1's block, and one in slot 1 the next block      |
|                                          | after slot 0's. The error of a restart reaches the    |
|                                          | block that the restarting start opens.                |
+------------------------------------------+-------------------------------------------------------+
| ``tiler_valid`` high in the first cycle  | The beat is not taken while ``tiler_ready`` is low,   |
| after ``rst_n`` rises                    | and is taken in the first cycle with ``tiler_ready``  |
|                                          | high if it is still presented. After a reset of one   |
|                                          | or two cycles ``tiler_ready`` can still be high in    |
|                                          | that cycle (see Reset), and a beat transferred then   |
|                                          | is lost.                                              |
+------------------------------------------+-------------------------------------------------------+

Lanes
~~~~~

+------------------------------------------+-------------------------------------------------------+
| case                                     | outcome                                               |
+==========================================+=======================================================+
| a lookup and an insert to one table      | The 1R1W macro returns the old word, and the bypass   |
| entry in one cycle                       | supplies the new one, so the lookup sees the insert.  |
+------------------------------------------+-------------------------------------------------------+
| an insert of triangle ``n`` and the      | Triangle ``n+1``, taken two cycles later, sees every  |
| lookups of triangle ``n+1``              | table write of ``n`` and its ring entry. A vertex new |
|                                          | in ``n`` is coded as a slot in ``n+1``.               |
+------------------------------------------+-------------------------------------------------------+
| one index at two positions of a triangle | The later position sees the earlier one's insert and  |
|                                          | is coded as a slot, unless all 256 slots were taken.  |
+------------------------------------------+-------------------------------------------------------+
| an edge written by triangle ``n`` and    | Not seen. Edge lookups see the table as it stood      |
| looked up by ``n``                       | after the previous triangle.                          |
+------------------------------------------+-------------------------------------------------------+
| a block start on a lane while inserts of | The older inserts are dropped and every bypass entry  |
| its older blocks are still queued        | is cleared, so the new block sees empty tables and no |
|                                          | slot of an older block.                               |
+------------------------------------------+-------------------------------------------------------+
| a second block starting on a lane while  | The second block starts in the other context without  |
| the first block's list still drains      | waiting for that list. Its beats and the first        |
|                                          | block's list beats share the code bus, each beat      |
|                                          | naming its context in ``code_kind[2]``.               |
+------------------------------------------+-------------------------------------------------------+
| a third block starting on a lane while   | The start waits until the first block has sent its    |
| the first block's list still drains      | end beat and whole list.                              |
+------------------------------------------+-------------------------------------------------------+
| a code beat and a list beat ready in one | The code beat is sent. List beats take only cycles in |
| cycle at a lane                          | which the lane owes no code beat.                     |
+------------------------------------------+-------------------------------------------------------+

Packer and L2 port
~~~~~~~~~~~~~~~~~~

+------------------------------------------+-------------------------------------------------------+
| case                                     | outcome                                               |
+==========================================+=======================================================+
| code beats of several lanes in one cycle | Every beat is taken in that cycle. Each lane has its  |
| at the packer                            | own port register, staging buffer and block trackers, |
|                                          | so the lanes meet only at the header buffer and at    |
|                                          | the write port.                                       |
+------------------------------------------+-------------------------------------------------------+
| header rows and header reads of several  | The header buffer takes one row write or read a       |
| lanes in one cycle                       | cycle. Writes go before reads, and each rotates over  |
|                                          | the lanes. This changes only the order of the L2      |
|                                          | writes, which is free.                                |
+------------------------------------------+-------------------------------------------------------+
| words of two blocks ready in one cycle   | The arbiter picks one, headers first, then round      |
| at the packer                            | robin over lanes. The order is free.                  |
+------------------------------------------+-------------------------------------------------------+
| a transfer and a credit pulse of the     | The transfer spends one credit and the pulse returns  |
| same loop in one cycle (records and      | one. The returned credit is spent no earlier than the |
| ``tri_credit``, code beats and           | next cycle.                                           |
| ``code_credit``, packer writes and       |                                                       |
| ``wr_credit``)                           |                                                       |
+------------------------------------------+-------------------------------------------------------+
| a write and an ``l2_credit`` pulse in    | The write spends one credit and the pulse returns     |
| one cycle                                | one, which is spent no earlier than the next cycle.   |
+------------------------------------------+-------------------------------------------------------+
| an ``l2_credit`` pulse in the first      | It is ignored while ``l2_ready`` is low, and counted  |
| cycle after ``rst_n`` rises              | in the first cycle with ``l2_ready`` high. After a    |
|                                          | reset of one or two cycles ``l2_ready`` can still be  |
|                                          | high in that cycle, and the pulse is counted and then |
|                                          | lost with every outstanding credit when ``l2_ready``  |
|                                          | falls.                                                |
+------------------------------------------+-------------------------------------------------------+
| two blocks whose regions cover the same  | The strip does not test regions for overlap. They     |
| words                                    | overlap after a wrap or a base write, or when the     |
|                                          | buffer holds fewer regions than there are blocks in   |
|                                          | flight. The order of writes across blocks is free, so |
|                                          | the word left at a shared address is not defined, and |
|                                          | a word of one block can land after the other's        |
|                                          | header. A region is reused only after the tiler knows |
|                                          | that its block is written.                            |
+------------------------------------------+-------------------------------------------------------+

Resets in traffic
~~~~~~~~~~~~~~~~~

+------------------------------------------+-------------------------------------------------------+
| case                                     | outcome                                               |
+==========================================+=======================================================+
| ``rst_n`` falling in a cycle in which a  | The beat is taken and lost with every open block, and |
| beat is transferred                      | so is every beat transferred after it until           |
|                                          | ``tiler_ready`` falls.                                |
+------------------------------------------+-------------------------------------------------------+
| ``rst_n`` falling while writes are       | Every cycle with ``l2_valid`` high before             |
| queued in the strip or shown on the L2   | ``l2_valid`` and ``l2_ready`` fall, at the second     |
| pins                                     | rising edge after the fall of ``rst_n`` or the third  |
|                                          | (see Reset), is a write. From that edge both are low. |
|                                          | Every write still queued in the strip is dropped, and |
|                                          | none is sent after the reset.                         |
+------------------------------------------+-------------------------------------------------------+
| ``l2_ready`` falling during a burst of   | ``l2_ready`` falls only at a reset, at the same edge  |
| writes                                   | as ``l2_valid``. A write shown in its last cycle high |
|                                          | spends a credit, every credit still outstanding is    |
|                                          | lost, and pulses while it is low are ignored.         |
+------------------------------------------+-------------------------------------------------------+
| ``rst_n`` falling again during the reset | The stretch starts again, and ``tiler_ready`` and     |
| stretch                                  | ``l2_ready`` rise no earlier than 34 cycles after the |
|                                          | last rise of ``rst_n``. A fall after the last edge    |
|                                          | before the readies rise no longer stops them: they    |
|                                          | rise for a cycle and fall at the second rising edge   |
|                                          | after the fall (the third within ``open_q``'s setup   |
|                                          | time).                                                |
+------------------------------------------+-------------------------------------------------------+


Protocol errors and limits
--------------------------

None of these cases stops the strip, but some slots cost the tiler stream cycles, and the costs
add. A start costs up to two where it closes an open block (a restart or an eviction), one where
it needs a configuration record, and up to two where one of the two slots before it opened or
refused a block or wrote the configuration. A second configuration write in one beat costs one.
No other slot costs a cycle while the distributor queues have room.

Protocol errors are counted in a 7-bit count that saturates at 127. The count travels in the start
record of the next block to open, appears in that block's header, and is then cleared. Errors
counted after the last block opened before a reset are lost.

+--------------------------------------+--------------------------------+-------------+--------+
| case                                 | outcome                        | header mark | errors |
+======================================+================================+=============+========+
| slot of kind 3                       | ignored                        |             | 1      |
+--------------------------------------+--------------------------------+-------------+--------+
| configuration write to fields 6 to   | ignored                        |             | 1      |
| 15                                   |                                |             |        |
+--------------------------------------+--------------------------------+-------------+--------+
| region size under 34, or triangle    | ignored, the register keeps    |             | 1      |
| limit 0 or over 256                  | its value                      |             |        |
+--------------------------------------+--------------------------------+-------------+--------+
| triangle without ``start`` on a      | dropped                        |             | 1      |
| closed tag                           |                                |             |        |
+--------------------------------------+--------------------------------+-------------+--------+
| start on an open tag                 | the open block is closed       | restarted   | 1      |
+--------------------------------------+--------------------------------+-------------+--------+
| start with ``LANES`` blocks open     | the least recently used block  | evicted     | 0      |
|                                      | and its tag are closed         |             |        |
+--------------------------------------+--------------------------------+-------------+--------+
| later triangle of an evicted tag     | dropped until the tag starts   |             | 1 each |
|                                      | again                          |             |        |
+--------------------------------------+--------------------------------+-------------+--------+
| block reaches the triangle limit     | closed, and the tag's next     | limit, then | 0      |
|                                      | triangle opens a new block     | continued   |        |
+--------------------------------------+--------------------------------+-------------+--------+
| triangle with ``end`` that also      | closed by ``end``              | none        | 0      |
| reaches the limit                    |                                |             |        |
+--------------------------------------+--------------------------------+-------------+--------+
| region would pass the buffer end     | pointer set to the buffer base | wrapped     | 0      |
+--------------------------------------+--------------------------------+-------------+--------+
| region that does not fit even from   | triangle dropped, tag closed,  |             | 1      |
| the buffer base                      | pointer left at the buffer     |             |        |
|                                      | base                           |             |        |
+--------------------------------------+--------------------------------+-------------+--------+
| code stream longer than its region   | cut at the region end          | cut         | 0      |
+--------------------------------------+--------------------------------+-------------+--------+
| a new vertex when all 256 slots are  | literal sent without a slot    | full        | 0      |
| taken                                |                                |             |        |
+--------------------------------------+--------------------------------+-------------+--------+

A triangle of a tag that waits for continuation, sent with ``start`` set, opens a new block that
is not marked *continued*.


Reset
-----

A reset of the strip resets every level at once. The top holds every level in reset for
``RESET_STRETCH`` (32) cycles after the synchronizer releases and then releases them all in the
same cycle, so no level ever sees a transfer from a neighbour that is out of reset while it is
still in it. ``tiler_ready`` and ``l2_ready`` rise no earlier than 34 cycles after ``rst_n``
rises, two cycles for the synchronizer and 32 for the stretch.

The fall of ``rst_n`` clears the synchronizer at once, and a flip-flop without a clear
(``open_q``) registers its output, so that the port registers and the reset tree take a copy that
has had a cycle to settle. ``tiler_ready``, ``l2_ready`` and ``l2_valid`` fall together at the
second rising edge after ``rst_n`` falls, or at the third when the fall lands within the setup
time of ``open_q``. Either way they fall one edge before the logic behind them enters reset, and
``l2_valid`` is never high while ``l2_ready`` is low. Every output of the strip changes only after
a rising edge of ``clk``, because no gate follows a port register and no port register has an
asynchronous clear.

A reset of one or two cycles can end before the readies fall. A beat transferred or a credit pulse
counted in the first cycle after ``rst_n`` rises is then lost with the reset. With ``rst_n`` low
at three rising edges or more, both readies are low before it rises.

These edges are those of release 1.1. In release 1.0 (commit ``d21cf98``) the port registers and
the reset tree took the synchronizer's output directly, so the readies, ``l2_valid`` and the reset
tree fell one edge earlier. The release edges are the same in both.

===========  ======================================  ==========================================
interface    while in reset                          after release
===========  ======================================  ==========================================
tiler        ``tiler_ready`` low from the second     configuration table at reset values,
             rising edge after ``rst_n`` falls (or   pointer at buffer base 0, every tag
             the third, as above) until the cycle    closed, error count 0, blocks numbered
             after the release, no beat taken        from 0
L2           ``l2_ready`` and ``l2_valid`` low,      the slice grants its full count, and no
             credit count 0, ``l2_credit`` ignored   word of a block opened before the reset
                                                     is written
records      ``tri_valid`` and ``tri_credit`` low    ``TRI_CREDITS`` for each lane, input
                                                     queues empty
code beats   ``code_valid`` and ``code_credit`` low  ``CODE_CREDITS`` in each lane, both
                                                     contexts free, next block in context 0
writes       ``wr_valid`` and ``wr_credit`` low      ``WR_CREDITS`` in the packer, the top's
                                                     output queue empty
===========  ======================================  ==========================================

Each partition's ``rst_n`` comes from a register of the top's reset tree, which falls at the same
edge as the readies, the second rising edge after ``rst_n`` falls at the strip's pin (or the
third). A partition's valid and credit outputs are low from the next edge, except the lane's
``code_valid``, which comes from the lane's own registered copy of ``rst_n`` and is low one edge
later. The corridor stage between the lane and the packer is in reset by then, so no beat crosses.
Every register of the reset tree rises at the same edge at the release.

Every block open at the reset is lost, and so is every outstanding L2 credit. Writes of blocks
that opened before the reset may or may not have reached the L2 slice. After the reset the tiler
must start every block again, since a triangle without ``start`` is dropped and counted.
