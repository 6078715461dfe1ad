Balalaika-PBC design review
===========================

The plan was reviewed before any design work by reviewers who had no part in it and were given
only the requirements and the plan. They worked concrete cases through it and reported only
faults that they could show with a failing case. Rows R1 to R11 are those faults. A second review
of the fixed plan found the faults in rows S1 to S5. Rows T1 to T3 are faults that trial
synthesis and the testbench showed later, and their fixes changed the architecture to five
lanes, 32-record distributor queues and seed-dependent hashes. A review of that change, given
only the requirements and the plan and reporting only faults with a failing case, found the
faults in rows V1 to V8. Every fix of these rows is now part of the Balalaika-PBC implementation
plan or the Balalaika-PBC specification.

Rows C1 to C9 are faults found in closure, in the routed strip's sign-off, flat timing, global
route and IR drop, in the packer's RTL and the testbench, and in the scan check and the sign-off
run. Release 1.0 (commit ``d21cf98``) carries every fix, and its release run, signoff_4, passes
sign-off at every level. Parts of rows R9, R10, C1, C2 and C3 stay open as misses of the plan's
targets that sign-off does not judge, each with its figure from the runs.

Rows E1 to E6 cover release 1.1, the reset port stage, which was made as an ECO on the release
1.0 top and is now part of the RTL. Row E1 is the fault that started it. A review given only the
specification, the fault, the fix and the plan worked falls of ``rst_n`` at several points of a
cycle, short and back-to-back resets, scan and the clock tree through the fix, and reported rows
E2 to E4 and E6. Row E5 was found by the testbench. Release 1.1 carries the fixes of rows E2, E4,
E5 and E6.

Rows P1 to P5 cover release 2.0, which gates every macro clock pin by its port's access, reads
the tables and staging buffers only where the data is used, and gates registers that hold their
value in idle cycles. A review given only the requirements, the plan and the change worked cases
through it, recomputed its figures against the kit's macro and clock gate models, and reported
only faults that it could show with a failing case. Every fix is part of the Balalaika-PBC
implementation plan, under Scan and clock gating and Macro clock gating and workload power. Rows
P3 and P5 are covered by the release run of the gated build, signoff_7, and its flat timing,
flat_4.

Rows G1 to G6 are faults that the layout of release 2.0 showed in closure, each with the run
that covers its fix (run record ``gating_1`` tells the builds in order).

The lane does not carry the block identity that rows R2 and S1 first asked for. It drops every
older entry at a block start instead, which covers both failing cases.

The last column names testbench runs by their ``+test`` argument (such as ``limits``), and run
records and rows of the run table by their names (such as signoff_4 and top-4).

+-----+-------------------------------+----------+------------------------------+------------------+
| id  | failing case                  | severity | fix                          | covered by       |
+=====+===============================+==========+==============================+==================+
| R1  | A 32-bit vertex way cannot    | high     | Invertible hash, so the      | ``limits`` (an   |
|     | hold an exact 25-bit tag and  |          | 25-bit tag is exact. The     | index and its    |
|     | an 8-bit slot. With a 24-bit  |          | macro holds the tag and 7    | alias in one     |
|     | tag each index has an alias   |          | slot bits, and the top slot  | block)           |
|     | of equal set and tag, and a   |          | bit and valid bit are        |                  |
|     | block holding an index and    |          | flip-flops.                  |                  |
|     | then its alias gives the      |          |                              |                  |
|     | alias the first slot.         |          |                              |                  |
+-----+-------------------------------+----------+------------------------------+------------------+
| R2  | Block A ends with a triangle  | high     | At a block start the lane    | ``lanes``        |
|     | of three new vertices and     |          | drops every queued insert    |                  |
|     | block B follows on the same   |          | and clears every bypass      |                  |
|     | lane. B's first triangle hits |          | entry, with the table valid  |                  |
|     | A's slots through the bypass, |          | bits. No block identity is   |                  |
|     | or through A's queued writes  |          | carried.                     |                  |
|     | landing after the clear.      |          |                              |                  |
+-----+-------------------------------+----------+------------------------------+------------------+
| R3  | Credit pulses that arrive     | high     | Registered output            | ``reset_mid``    |
|     | before the internal reset     |          | ``l2_ready``, low in reset.  |                  |
|     | ends are lost, and a reset    |          | The L2 slice grants its full |                  |
|     | with writes in flight leaves  |          | count after it rises and     |                  |
|     | the credit count short for    |          | forgets outstanding credits  |                  |
|     | good.                         |          | when it falls.               |                  |
+-----+-------------------------------+----------+------------------------------+------------------+
| R4  | Region addresses from a block | high     | Region pointer loaded by a   | ``limits`` and   |
|     | number that never restarts    |          | base write and advanced by   | ``config``       |
|     | overlap or leave the buffer   |          | the size in force, a buffer  |                  |
|     | after a configuration write,  |          | end with a flagged wrap, and |                  |
|     | and a region under 34 words   |          | sizes under 34 words         |                  |
|     | puts a vertex list over the   |          | rejected.                    |                  |
|     | next header.                  |          |                              |                  |
+-----+-------------------------------+----------+------------------------------+------------------+
| R5  | Registering ``scan_en`` at    | medium   | ``scan_en`` is buffered and  | the scan         |
|     | the top pin and at the        |          | never registered, timed in   | simulation of    |
|     | partition ports delays shift  |          | ``shift`` and held by case   | every chain on   |
|     | and capture by two edges and  |          | analysis in ``func``.        | the routed       |
|     | moves every pattern.          |          |                              | netlists (run    |
|     |                               |          |                              | ci_7d835d7)      |
+-----+-------------------------------+----------+------------------------------+------------------+
| R6  | A run of 100 triangles of one | high     | At most 16 consecutive       | ``workload`` and |
|     | tag fills one lane's queue    |          | triangles of one block while | ``errors``       |
|     | and holds the strip to 0.5    |          | others are open, 32-record   |                  |
|     | triangles a cycle. With       |          | queues (16 first, see T2), a |                  |
|     | ``LANES`` below the tiler's   |          | 3-bit tag, ``LANES`` set     |                  |
|     | open-block count, a further   |          | with the open-block count,   |                  |
|     | start drops a tag's triangles |          | and an excess start closing  |                  |
|     | or deadlocks the stream.      |          | the least recently used      |                  |
|     |                               |          | block, flagged.              |                  |
+-----+-------------------------------+----------+------------------------------+------------------+
| R7  | Draining a block's vertex     | high     | List beats go in free        | ``lanes``        |
|     | list holds the next block's   |          | code-bus beats behind code   |                  |
|     | codes for up to 128 cycles,   |          | beats, the packer keeps two  |                  |
|     | breaking the eight-cycle      |          | contexts a lane, and the     |                  |
|     | latency and cutting a lane to |          | literal-heavy bound is       |                  |
|     | 0.40 to 0.44 triangles a      |          | stated.                      |                  |
|     | cycle on full blocks.         |          |                              |                  |
+-----+-------------------------------+----------+------------------------------+------------------+
| R8  | A separate start record costs | medium   | The start rides in the first | ``workload``     |
|     | one lane slot a block, which  |          | triangle's record, and       |                  |
|     | gives 498 triangles per 1000  |          | configuration records go to  |                  |
|     | cycles against the locked     |          | a lane only after a change.  |                  |
|     | 500.                          |          |                              |                  |
+-----+-------------------------------+----------+------------------------------+------------------+
| R9  | A 55,000-cell partition needs | high     | Trunk of at most 300 ps with | runs             |
|     | about 300 ps of insertion     |          | branches offset to published | pbc_lane_cts_1   |
|     | against a 220 ps budget, the  |          | figures, partitions          | (245 ps          |
|     | trunk about 280 ps rather     |          | publishing about 300 ps held | published) and   |
|     | than 400, and ceilings alone  |          | within 15 ps with 40 ps of   | signoff_4 (flat  |
|     | let a lane sit at 220 ps and  |          | spread, and a stated skew    | clock report,    |
|     | the packer at 120 ps.         |          | measure and split.           | skew 53.7 ps at  |
|     |                               |          |                              | SS), with the    |
|     |                               |          |                              | trunk open (C2)  |
+-----+-------------------------------+----------+------------------------------+------------------+
| R10 | A 12 um corridor cannot carry | high     | Record buses of 72 data bits | the top's global |
|     | about 500 east-west nets      |          | carrying a record in two     | route and        |
|     | (four 114-bit record buses,   |          | beats, scan links chained to | congestion map   |
|     | 40 scan links, resets and     |          | 16 nets a cut, and a         | (runs            |
|     | clock) on M4 and M6.          |          | corridor of about 16 um.     | pbc_place_1,     |
|     |                               |          |                              | pbc_place_2 and  |
|     |                               |          |                              | pbc_route_3,     |
|     |                               |          |                              | rows top-4 and   |
|     |                               |          |                              | top-route-4),    |
|     |                               |          |                              | open at 1,242    |
|     |                               |          |                              | tracks over the  |
|     |                               |          |                              | router's derated |
|     |                               |          |                              | capacity         |
+-----+-------------------------------+----------+------------------------------+------------------+
| R11 | A 2% IR share at the top      | medium   | Shares of 2.25% at the top   | run signoff_4    |
|     | fails with 60 um bumps,       |          | and 0.75% in each partition, | (top 1.80% on    |
|     | because the macros alone draw |          | with 16 um pads for each     | VDD and 1.55% on |
|     | 1.4 W/mm2 and the total is at |          | rail on a 50 um pitch        | VSS, lane 0.53%, |
|     | least 2.25 W/mm2.             |          | feeding the M9 straps under  | packer 0.49%)    |
|     |                               |          | them.                        |                  |
+-----+-------------------------------+----------+------------------------------+------------------+
| S1  | With one block parity bit, a  | high     | Every older insert and       | ``lanes``        |
|     | lane that takes block A, then |          | bypass entry is dropped at a |                  |
|     | a one-triangle block B, then  |          | block start, so none         |                  |
|     | block C lets C match A's      |          | outlives its block and none  |                  |
|     | queued inserts and bypass     |          | needs an identity.           |                  |
|     | entries, because A and C have |          |                              |                  |
|     | equal parity.                 |          |                              |                  |
+-----+-------------------------------+----------+------------------------------+------------------+
| S2  | A third block that starts on  | high     | The lane holds a start       | ``lanes``        |
|     | a lane while the first one's  |          | record until the block two   |                  |
|     | vertex list still drains      |          | before it on that lane has   |                  |
|     | takes the first block's       |          | sent its end beat and its    |                  |
|     | packer context and mixes two  |          | whole list.                  |                  |
|     | blocks in it.                 |          |                              |                  |
+-----+-------------------------------+----------+------------------------------+------------------+
| S3  | Port delays counted from the  | high     | Port budgets count from the  | run signoff_4    |
|     | clock port ignore about 600   |          | mean register clock arrival, | (554.9 ps at SS  |
|     | ps of clock insertion, so a   |          | and the strip publishes the  | and 358.2 ps at  |
|     | register clocked at 600 ps    |          | arrival that its neighbours  | FF published)    |
|     | cannot meet the 433 ps left   |          | must match.                  | and the          |
|     | before the L2 pins.           |          |                              | constraints      |
+-----+-------------------------------+----------+------------------------------+------------------+
| S4  | The pointer advances without  | high     | The wrap test comes before   | ``limits``       |
|     | a test against the buffer     |          | allocation, and a region     |                  |
|     | end, so the last region       |          | larger than the whole buffer |                  |
|     | before the end writes past it |          | is refused.                  |                  |
|     | (a buffer of 1000 words and   |          |                              |                  |
|     | regions of 300 put the fourth |          |                              |                  |
|     | block at 900 to 1200).        |          |                              |                  |
+-----+-------------------------------+----------+------------------------------+------------------+
| S5  | After a short reset, credits  | high     | Reset stretch of             | ``reset_mid``    |
|     | of writes made before it      |          | ``RESET_STRETCH`` cycles,    |                  |
|     | arrive after ``l2_ready``     |          | credits ignored while        |                  |
|     | rises and are counted on top  |          | ``l2_ready`` is low, and the |                  |
|     | of the full grant.            |          | L2 slice bound to return     |                  |
|     |                               |          | every credit within that     |                  |
|     |                               |          | time.                        |                  |
+-----+-------------------------------+----------+------------------------------+------------------+
| T1  | Trial synthesis at four lanes | medium   | ``LANES`` of 5, the value    | the lane count   |
|     | gives about 22,600 cells a    |          | from 2 to 5 nearest 300,000, | trial (run       |
|     | lane, 31,100 in the packer    |          | with 46 macros. Cell counts, | lanes), rows     |
|     | and 28,400 at the top, about  |          | outline, corridor and packer | lane-4, packer-6 |
|     | 161,000 placed cells against  |          | macro columns derived again. | and top-4        |
|     | the planned 300,000.          |          |                              |                  |
+-----+-------------------------------+----------+------------------------------+------------------+
| T2  | With 16-record distributor    | medium   | 32-record queues.            | ``workload``     |
|     | queues the workload run loses |          |                              |                  |
|     | 1.6% of the tiler rate at     |          |                              |                  |
|     | block boundaries.             |          |                              |                  |
+-----+-------------------------------+----------+------------------------------+------------------+
| T3  | Both hashes XOR the seed into | medium   | An AND term of shifted hash  | ``config`` (the  |
|     | the index bits, so a seed     |          | bits makes both hashes       | same triangles   |
|     | only renames the sets.        |          | non-linear in the seed.      | under three seed |
|     | Indices or edges that share a |          |                              | pairs)           |
|     | set share one under every     |          |                              |                  |
|     | seed, and no seed can break   |          |                              |                  |
|     | up a run of collisions.       |          |                              |                  |
+-----+-------------------------------+----------+------------------------------+------------------+
| V1  | At five lanes the L2 port's   | high     | Code pins at the packer's    | run top-4        |
|     | 2,900 flip-flops spill west   |          | west edge and an 18 um       | (global route, 6 |
|     | under lane 4 as they did at   |          | corridor, which keeps the L2 | tracks over,     |
|     | four lanes, and the cut at    |          | port under the packer. The   | every cut 401 to |
|     | the packer would carry about  |          | cut at the packer carries    | 416 nets)        |
|     | 560 nets against about 440    |          | 403 nets.                    |                  |
|     | usable tracks.                |          |                              |                  |
+-----+-------------------------------+----------+------------------------------+------------------+
| V2  | Runs of at most 16 triangles  | medium   | The interface adds a share   | ``workload``     |
|     | do not bound a block's share: |          | rule: in any stretch no open | keeps the rule;  |
|     | 16 of one block and 2 of      |          | block takes more than a      | a stream that    |
|     | another, repeated, give one   |          | quarter of the triangles     | breaks it runs   |
|     | lane 16 of every 18 triangles |          | plus 16.                     | slower by design |
|     | and hold the strip near 560   |          |                              |                  |
|     | triangles per 1000 cycles.    |          |                              |                  |
+-----+-------------------------------+----------+------------------------------+------------------+
| V3  | The constraints' comment      | medium   | Port budgets count from the  | run signoff_4    |
|     | assumes registers clocked at  |          | measured mean arrival at     | (554.9 ps at SS  |
|     | 600 ps at SS, where the       |          | every corner; the figure     | published) and   |
|     | published partition figure    |          | given to the neighbours is   | the constraints  |
|     | gives at most 545 ps, so the  |          | published with the top tree. |                  |
|     | outside budgets quoted to the |          |                              |                  |
|     | neighbours are 55 ps off.     |          |                              |                  |
+-----+-------------------------------+----------+------------------------------+------------------+
| V4  | With the port registers       | medium   | The readies and l2_valid are | ``reset_mid``    |
|     | cleared by the reset tree,    |          | flops fed by the             |                  |
|     | tiler_ready stays high one    |          | synchronizer output and fall |                  |
|     | cycle after the distributor   |          | one edge before the logic    |                  |
|     | enters reset, so a beat is    |          | behind them; the wording now |                  |
|     | taken by logic in reset.      |          | says so.                     |                  |
+-----+-------------------------------+----------+------------------------------+------------------+
| V5  | A partition's rst_n feeds     | medium   | Each partition registers     | runs lane-4 and  |
|     | about a thousand control      |          | rst_n at its port and resets | packer-6 (setup  |
|     | flops and cannot meet the 158 |          | its logic from that copy,    | met at SS),      |
|     | ps left inside the partition. |          | one edge later.              | ``reset_mid``    |
+-----+-------------------------------+----------+------------------------------+------------------+
| V6  | The top's placed cells,       | low      | None needed: 58,415 cells    | run top-4        |
|     | 50,643 grown by 21%, would    |          | placed, and the size check   |                  |
|     | pass the locked 60,000.       |          | bounds the synthesized       |                  |
|     |                               |          | 51,356 cells at 90,000.      |                  |
+-----+-------------------------------+----------+------------------------------+------------------+
| V7  | The plan's width rule leaves  | low      | The floorplan counts the     | run top-2,       |
|     | out the macro halos' corners  |          | halos as blocked: the lane   | floorplan check  |
|     | and the soft blockages at     |          | is 84.24 um and the packer   |                  |
|     | macro pins, so the lane needs |          | 127.0 um wide.               |                  |
|     | 84 um rather than 83.         |          |                              |                  |
+-----+-------------------------------+----------+------------------------------+------------------+
| V8  | The plan says the packer's    | low      | Plan corrected.              | none needed      |
|     | writes limit the strip above  |          |                              |                  |
|     | one new vertex a triangle,    |          |                              |                  |
|     | where one word a cycle        |          |                              |                  |
|     | carries about 1.8.            |          |                              |                  |
+-----+-------------------------------+----------+------------------------------+------------------+
| C1  | The partitions' ungated port  | high     | Always-enabled gates of the  | runs             |
|     | registers hang on leaves of   |          | same kind ahead of each      | partitions_3     |
|     | the ungated tree, where a     |          | group of up to eight ungated | (offsets) and    |
|     | buffer stands in the place of |          | port registers, before the   | signoff_4 (both  |
|     | the clock gate that most      |          | tree. The ECO swaps hold     | partitions pass, |
|     | registers sit behind. They    |          | cells for buffers on narrow  | setup +1.43 and  |
|     | were clocked up to 10.5 ps    |          | windows and runs in rounds   | +5.79 ps, hold   |
|     | from the mean at SS and 11.0  |          | on the extracted wires. The  | +3.21 and +0.49  |
|     | ps at FF, which left their    |          | packer's code data registers | ps)              |
|     | paths a window of 7 to 20 ps  |          | behind inferred gates stay   |                  |
|     | between setup at SS and hold  |          | 11.6 ps from the mean at SS, |                  |
|     | at FF. Sign-off found the     |          | 1.6 ps over the aim of 10    |                  |
|     | lane 0.09 ps short of setup   |          | ps, and remain open.         |                  |
|     | and the packer 3.5 ps short   |          |                              |                  |
|     | of setup and 0.2 ps of hold.  |          |                              |                  |
+-----+-------------------------------+----------+------------------------------+------------------+
| C2  | The trunk from clk to the     | high     | An own trunk along the       | runs             |
|     | partition pins is 337.6 to    |          | corridor was built and       | pbc_trunk_1,     |
|     | 349.7 ps at SS against 300    |          | routed. Its pins matched     | pbc_trunk_2 and  |
|     | ps, because the tree builder  |          | within 5.2 ps but came to    | signoff_4 (open, |
|     | matches the arrival of the    |          | 337.9 to 343.1 ps, and the   | listed target    |
|     | top's 29,000 registers. The   |          | top's registers behind it    | misses)          |
|     | top's tree moved by up to 40  |          | broke the 650 ps limit, so   |                  |
|     | ps between builds.            |          | the builder's tree stays. In |                  |
|     |                               |          | the release it gives 286.0   |                  |
|     |                               |          | to 308.4 ps, three branches  |                  |
|     |                               |          | over by 2.9 to 8.4 ps, and   |                  |
|     |                               |          | it moves by up to 18.4 ps    |                  |
|     |                               |          | with the placement density.  |                  |
|     |                               |          | Both stay open as listed     |                  |
|     |                               |          | misses.                      |                  |
+-----+-------------------------------+----------+------------------------------+------------------+
| C3  | The top's global route ends   | medium   | The write pins and the L2    | runs pbc_route_3 |
|     | 289 tracks over capacity on   |          | pins below them spread at    | and signoff_4,   |
|     | 288 gcell edges, 33 short of  |          | five tracks over 70 um. No   | row top-route-4  |
|     | tracks, in the corridor by    |          | edge is short of tracks. The |                  |
|     | the L2 pins, because the      |          | router's derated capacity    |                  |
|     | packer's 292 write pins and   |          | stays exceeded, most of it   |                  |
|     | the L2 pins below them are    |          | in the distributor region,   |                  |
|     | packed into about 28 um.      |          | by 1,242 tracks in the       |                  |
|     |                               |          | release layout, and remains  |                  |
|     |                               |          | open.                        |                  |
+-----+-------------------------------+----------+------------------------------+------------------+
| C4  | The packer reads arrays of    | low      | A checker bound into the     | make index-sim   |
|     | five entries with 3-bit lane  |          | header buffer and the write  | (all 11 cases    |
|     | indices. The indices never    |          | port, run on every committed | pass in          |
|     | pass 4, but a change that let |          | case by make index-sim in CI | signoff_4)       |
|     | them would go unseen. Sign-   |          | and make signoff. It fails   |                  |
|     | off's design check refuses a  |          | the workload case on an RTL  |                  |
|     | bench that binds into the     |          | copy whose lane index        |                  |
|     | design.                       |          | reaches 5.                   |                  |
+-----+-------------------------------+----------+------------------------------+------------------+
| C5  | The packer returns a code     | low      | A probe counted allocations  | the tracker      |
|     | credit only while six of a    |          | per tracker over the         | counts of the    |
|     | lane's 16 trackers are free.  |          | committed cases and 39       | verification     |
|     | Trackers 13 to 15 may never   |          | stress runs: tracker 13 is   | reference        |
|     | be used.                      |          | used, 14 only allowed by the |                  |
|     |                               |          | interface's beat rules and   |                  |
|     |                               |          | never seen, 15 never used.   |                  |
|     |                               |          | The RTL keeps all 16, since  |                  |
|     |                               |          | only an argument, not a      |                  |
|     |                               |          | proof, bars tracker 15.      |                  |
+-----+-------------------------------+----------+------------------------------+------------------+
| C6  | The testbench fails a strip   | medium   | The bench rule is removed;   | the eleven bench |
|     | whose l2_addr or l2_data      |          | the bench reads the two      | runs at every    |
|     | change while no write is      |          | buses only in a write.       | level            |
|     | made, which the interface     |          |                              | (signoff_4)      |
|     | leaves free.                  |          |                              |                  |
+-----+-------------------------------+----------+------------------------------+------------------+
| C7  | Once the partitions pass      | high     | M8 and M9 carry no signals   | runs signoff_3   |
|     | sign-off, the top's IR        |          | and are filled with straps:  | and signoff_4    |
|     | analysis counts their power,  |          | M8 pairs every 5.4 um, five  |                  |
|     | 471.7 mW over the strip, and  |          | M9 straps under each pad     |                  |
|     | the top's drop is 4.99% on    |          | column, the pads feeding the |                  |
|     | VDD against 2.25%: one 1.6 um |          | three under them. The drop   |                  |
|     | M9 strap under each pad       |          | is 1.80% on VDD and 1.55% on |                  |
|     | column and M8 pairs every 20  |          | VSS.                         |                  |
|     | um cannot carry it.           |          |                              |                  |
+-----+-------------------------------+----------+------------------------------+------------------+
| C8  | The partitions' always-       | medium   | A gate whose ENA is held at  | tests of the     |
|     | enabled port gates hold SE    |          | 1 passes the clock in shift; | scan script;     |
|     | low, and the scan check       |          | the check now accepts it,    | make scan-sim    |
|     | wanted every clock gate's SE  |          | and fails a gate held shut.  | (every level     |
|     | on scan_en, so CI's scan      |          | Every chain shifts in        | passes in        |
|     | simulation failed.            |          | simulation.                  | signoff_4)       |
+-----+-------------------------------+----------+------------------------------+------------------+
| C9  | From a clean checkout, make   | medium   | make signoff builds the      | run signoff_4    |
|     | signoff built the hand-off    |          | hand-off views while the     |                  |
|     | views after the top's sign-   |          | partitions are signed off,   |                  |
|     | off, whose rebuilt check then |          | before the top.              |                  |
|     | found no built abstract.      |          |                              |                  |
+-----+-------------------------------+----------+------------------------------+------------------+
| E1  | rst_n falls close to a rising | high     | Release 1.1: open_q, a scan  | reset_edge; the  |
|     | edge. The synchronizer's      |          | flip-flop without a clear,   | reset stage      |
|     | output falls with it, and the |          | registers the synchronizer's | check; run eco_1 |
|     | port registers of             |          | output, and the port         |                  |
|     | tiler_ready, l2_ready and     |          | registers and leaves take    |                  |
|     | l2_valid and the reset leaves |          | open_q. The ports fall at    |                  |
|     | sample it, so they can stay   |          | the second edge after rst_n  |                  |
|     | metastable for a cycle: an L2 |          | falls.                       |                  |
|     | write taken, a tiler beat     |          |                              |                  |
|     | dropped.                      |          |                              |                  |
+-----+-------------------------------+----------+------------------------------+------------------+
| E2  | A fall of rst_n in the setup  | high     | release_q is cleared by      | the reset stage  |
|     | window of an edge: open_q     |          | open_q as well. Only open_q  | check (open_q    |
|     | resolves to 1 and release_q,  |          | and the stretch counter      | and stretch_q    |
|     | which also took the           |          | sample the synchronizer, and | only); run eco_1 |
|     | synchronizer, to 0. A leaf    |          | the counter reaches a leaf   |                  |
|     | then falls one edge before    |          | only through release_q.      |                  |
|     | the ports, and the logic      |          |                              |                  |
|     | enters reset at the edge at   |          |                              |                  |
|     | which a port still takes a    |          |                              |                  |
|     | beat.                         |          |                              |                  |
+-----+-------------------------------+----------+------------------------------+------------------+
| E3  | The readies rise at the       | none     | No fault. The port registers | reset_mid (rise  |
|     | fourth edge after rst_n       |          | are cleared by their own     | no earlier than  |
|     | rises, 31 edges before the    |          | unit's leaf, so they stay    | edge 35)         |
|     | logic is released, so beats   |          | low until the release, as in |                  |
|     | and credits are taken by      |          | release 1.0.                 |                  |
|     | logic in reset.               |          |                              |                  |
+-----+-------------------------------+----------+------------------------------+------------------+
| E4  | open_q is placed next to the  | medium   | Measured in the ECO stage:   | run eco_1        |
|     | synchronizer and reaches the  |          | the paths from open_q end    | (open_q_SS.txt)  |
|     | L2 port at the east end, so   |          | with 131.6 ps of setup slack |                  |
|     | the time left for a           |          | or more at SS (tiler_ready's |                  |
|     | metastable open_q to settle   |          | register), 339.7 ps at the   |                  |
|     | is not a whole cycle and was  |          | L2 port registers.           |                  |
|     | not known.                    |          |                              |                  |
+-----+-------------------------------+----------+------------------------------+------------------+
| E5  | A reset of one cycle, or of   | medium   | The integration notes ask    | reset_mid        |
|     | two when the fall lands in    |          | for rst_n low at three       | (one-cycle       |
|     | open_q's setup window, ends   |          | rising edges or more. A      | resets)          |
|     | before the readies fall, so a |          | shorter pulse still resets   |                  |
|     | beat taken in the first cycle |          | the strip, and the           |                  |
|     | after rst_n rises is lost     |          | specification states the     |                  |
|     | with the reset.               |          | loss. The bench presents     |                  |
|     |                               |          | such a beat again and logs   |                  |
|     |                               |          | it.                          |                  |
+-----+-------------------------------+----------+------------------------------+------------------+
| E6  | The specification and the     | low      | Both documents give the 1.1  | none needed      |
|     | integration notes still give  |          | edges, and the rule is       |                  |
|     | the first edge, and ask the   |          | withdrawn.                   |                  |
|     | chip to drive rst_n from a    |          |                              |                  |
|     | register on clk.              |          |                              |                  |
+-----+-------------------------------+----------+------------------------------+------------------+
| P1  | A register gate enabled by    | high     | A gate's enable is the OR of | make             |
|     | the lane's open block shuts   |          | every load condition of its  | reset-x-sim;     |
|     | at the first reset edge,      |          | registers (synchronous       | reset_mid,       |
|     | which clears that state, so   |          | reset, credit returns,       | credits_scarce   |
|     | the registers behind it miss  |          | configuration loads, list    | and              |
|     | the rest of the synchronous   |          | drain). The lane's block     | credits_bursty,  |
|     | reset and stay unknown. An    |          | state is never an enable on  | in which every   |
|     | idle lane also misses the     |          | its own.                     | lane is idle for |
|     | code_credit returns that come |          |                              | a while (counted |
|     | while the packer drains, and  |          |                              | by make          |
|     | stalls for good once it has a |          |                              | activity); the   |
|     | record to send. Configuration |          |                              | gate checks and  |
|     | records and the list drain    |          |                              | register gate    |
|     | arrive in idle cycles too.    |          |                              | checks           |
+-----+-------------------------------+----------+------------------------------+------------------+
| P2  | With the gate's output        | medium   | An x4 gate, with the slew at | placed timing of |
|     | balanced to the registers,    |          | the pin under 100 ps at SS,  | each partition   |
|     | its enable has one cycle less |          | and an enable budget that    | at SS with the   |
|     | the gate's delay, not a whole |          | counts its delay. Each gate  | gates in (the    |
|     | cycle. An x1 gate into the    |          | hangs on the branch that     | reports of gate  |
|     | macro's 25 fF clock pin gives |          | clocks its macro's capture   | enable paths and |
|     | about 141 ps and a 291 ps     |          | registers, and the read      | read paths of    |
|     | slew at SS, beyond the        |          | cycle's budget carries the   | placement) and   |
|     | model's 227 ps slew range (an |          | measured cost of the         | the macro        |
|     | x4 about 54 ps). On-chip      |          | variation.                   | arrivals of the  |
|     | variation on the macro's      |          |                              | clock tree step  |
|     | diverging branch also costs   |          |                              |                  |
|     | the read cycle a few ps.      |          |                              |                  |
+-----+-------------------------------+----------+------------------------------+------------------+
| P3  | The saving may not reach      | medium   | Baseline corrected.          | the first whole  |
|     | sign-off's power figure if    |          | Sign-off's power check is    | sign-off run of  |
|     | the workload's activity does  |          | stated to count gating and   | a gated          |
|     | not reach the gated clock     |          | stopped clocks. The first    | partition, its   |
|     | nets. The draft also gave the |          | routed run's per-instance    | per-instance     |
|     | packer 29 mW of clock pins,   |          | power is read to see that a  | power against    |
|     | where its five staging macros |          | gated macro's clock pin      | the counted      |
|     | and header buffer have 11     |          | power fell with its gated    | cycles (run      |
|     | pins drawing 35.5 mW, so the  |          | cycles. If it did not, the   | signoff_7)       |
|     | strip's pins draw about 261   |          | item stays a listed fault of |                  |
|     | mW.                           |          | the command with what was    |                  |
|     |                               |          | seen, and the estimate from  |                  |
|     |                               |          | the counted cycles stands    |                  |
|     |                               |          | in.                          |                  |
+-----+-------------------------------+----------+------------------------------+------------------+
| P4  | A mutant that ties a gate     | medium   | Bench files beside the       | make gate-sim,   |
|     | enable high, or removes a     |          | locked ones check that each  | gate-sim-bad (a  |
|     | read qualification, leaves    |          | macro gate is open in the    | gate forced open |
|     | every port unchanged cycle    |          | cycles that access its port  | and one forced   |
|     | for cycle. The locked bench   |          | and shut in every other      | shut) and        |
|     | cannot kill it, and only the  |          | cycle outside shift, and     | gate-mutants     |
|     | power figure would show it.   |          | compare each port's open     |                  |
|     |                               |          | cycles with the estimate's   |                  |
|     |                               |          | counts.                      |                  |
+-----+-------------------------------+----------+------------------------------+------------------+
| P5  | Cutting a buffer stage on one | low      | A change of buffer count or  | flat insertion   |
|     | long branch and making up the |          | size is made on every branch | and skew at SS   |
|     | delay with wire at SS leaves  |          | of a level alike and kept    | and FF of the    |
|     | that branch about 26 ps late  |          | only after flat skew is      | release build    |
|     | at FF (BUFx4 58.6 ps at SS,   |          | measured at SS and FF.       | (run flat_4)     |
|     | 32.1 ps at FF), over the 20   |          |                              |                  |
|     | ps share of trunk mismatch in |          |                              |                  |
|     | the skew.                     |          |                              |                  |
+-----+-------------------------------+----------+------------------------------+------------------+
| G1  | The first rule for the macro  | high     | A macro gate hangs only on   | equivalence of   |
|     | gates hung the history ring's |          | nets reached from clk        | the routed       |
|     | gate on a net behind another  |          | through buffers alone.       | netlists with    |
|     | clock gate, which would have  |          |                              | the RTL;         |
|     | lost the ring's writes in     |          |                              | gating_1         |
|     | every cycle that gate was     |          |                              |                  |
|     | shut.                         |          |                              |                  |
+-----+-------------------------------+----------+------------------------------+------------------+
| G2  | Aiming each macro gate at the | medium   | The net is chosen by         | the tree step's  |
|     | registers' mean arrival less  |          | measurement after the        | macro arrivals   |
|     | a nominal 54 ps left the      |          | register tree is built.      | and the hold     |
|     | macro pins 36 ps (lane) and   |          |                              | cell check of    |
|     | 21 ps (packer) after the      |          |                              | signoff_7;       |
|     | registers; the packer's hold  |          |                              | gating_1         |
|     | cells on macro inputs doubled |          |                              |                  |
|     | to 124 um2 and its hold cells |          |                              |                  |
|     | reached 7.22% of cell area.   |          |                              |                  |
+-----+-------------------------------+----------+------------------------------+------------------+
| G3  | Keeping each gate on its      | medium   | Nets near the macro are      | partition        |
|     | capture registers' branch let |          | candidates too, and the one  | insertion and    |
|     | it hang on a net far from its |          | that leaves the least sink   | spread in flat   |
|     | macro, whose wire slowed      |          | spread is kept.              | timing (flat_4); |
|     | every register below, and the |          |                              | gating_1         |
|     | packer's sinks spread over    |          |                              |                  |
|     | 60.8 ps against the plan's 40 |          |                              |                  |
|     | ps.                           |          |                              |                  |
+-----+-------------------------------+----------+------------------------------+------------------+
| G4  | Both partition trees came out | high     | The lane keeps one root      | partition        |
|     | a level deeper than in        |          | delay buffer of two. The     | insertion in     |
|     | release 1.1. The lane's       |          | packer's inputs keep 620 ps  | flat timing      |
|     | insertion in the strip rose   |          | outside; the top's side of   | (flat_4); the    |
|     | to 272 ps against 245 within  |          | those hops had 145 ps of     | packer's         |
|     | 15, and the packer's deeper   |          | flat setup slack.            | sign-off         |
|     | tree narrowed its input       |          |                              | (signoff_7)      |
|     | windows until routed setup    |          |                              |                  |
|     | missed by 14.8 ps and         |          |                              |                  |
|     | sign-off hold by 2.4 ps at    |          |                              |                  |
|     | TT.                           |          |                              |                  |
+-----+-------------------------------+----------+------------------------------+------------------+
| G5  | Flat timing counts the        | medium   | The top's ECO closes hold on | flat hold at FF  |
|     | strip's ports from the mean   |          | its data inputs with a       | (flat_4)         |
|     | over every register of the    |          | margin of 26 ps.             |                  |
|     | strip, 22.4 ps (early derate) |          |                              |                  |
|     | before the top's own mean at  |          |                              |                  |
|     | FF, so the tiler inputs that  |          |                              |                  |
|     | met hold in the top's own     |          |                              |                  |
|     | timing missed it by 6.2 ps    |          |                              |                  |
|     | flat.                         |          |                              |                  |
+-----+-------------------------------+----------+------------------------------+------------------+
| G6  | With the packer's slot flags  | medium   | The slot flags stay clocked  | the packer's     |
|     | behind their own gates, a     |          | as in release 1.1; the       | mutant run       |
|     | slot release that frees the   |          | tracker flags keep their     | (signoff_7)      |
|     | wrong slot stayed hidden from |          | gate.                        |                  |
|     | every bench run, and the      |          |                              |                  |
|     | packer's mutant run fell to   |          |                              |                  |
|     | 25 of 30 against a bar of 26. |          |                              |                  |
+-----+-------------------------------+----------+------------------------------+------------------+
