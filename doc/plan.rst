Pignut-PCE implementation plan
==============================

Pignut-PCE is the primitive culling and index compaction engine of a console
GPU front end. For each indexed draw it culls back-facing, zero-area,
degenerate and fully off-frustum triangles and writes the survivors' indices,
compacted and in API order, to memory through a 512-bit AXI4 write master,
followed by an indirect-draw argument record. It is built in ASAP7 for
1.06 GHz (0.943 ns) as two levels. The top, ``pce_top``, holds a central spine
of logic, a staging strip at its north end and four placements of one hardened
cull lane, ``pce_lane``. What is seen at the ports of both levels is given in
the Pignut-PCE interface specification.

Index beats and vertex pairs enter at the south end of the spine. The
distributor assembles triangles, checks that their corners are in the position
cache and deals them round robin to the four lanes, while the vertex pipe
writes each accepted pair into the cache of all four lanes. A lane reads the
three corners from its own copy of the cache, queues the triangle and runs the
cull tests. Results return to the spine centre, where the prefix sum takes
them in dispatch order and compacts the survivors onto a 384-bit bus that runs
north to the packer. The packer builds 64-byte lines in the staging buffer,
and the AXI master writes them out, then the record. The peak rate is one
triangle per lane per cycle.


Units
-----

=======================  =========  ==============================================
Unit                     Level      Function
=======================  =========  ==============================================
``pce_reset_pipe``       top        Reset registers to the spine and the lanes,
                                    and the ready enable.
``pce_front``            top        South end of the spine. Holds
                                    ``pce_idx_input``, ``pce_distributor`` and
                                    ``pce_vertex_pipe``.
``pce_idx_input``        top        Index port register and beat decode.
``pce_distributor``      top        Configuration, assembly buffer, residency
                                    check, round-robin dispatch, end-of-draw
                                    tokens, queue credits, draw tags.
``pce_vertex_pipe``      top        Vertex port register, vertex window, valid
                                    bits, throttle, write broadcast.
``pce_lane``             lane       Position cache, triangle queue, edge
                                    vectors, signed area, cull decision.
``pce_back``             top        Spine centre and staging strip. Holds the
                                    units below.
``pce_result_fifo``      top        One result FIFO a lane, with result credits.
``pce_prefix_sum``       top        API order across lanes, compaction, per-draw
                                    counts.
``pce_packer``           top        Line-fill pointer, open and closed lines,
                                    flush at the end of a draw.
``pce_staging``          top        128 lines of 512 bits in four
                                    ``fakeram7_64x256``, bank arbitration.
``pce_axi_master``       top        Bursts, responses, argument record, draw
                                    completion.
``pce_draw_fifo``        top        Draw ID and output base from the
                                    distributor to the AXI master.
``pce_clock_gate``       both       Wrapper of the kit's integrated clock gate.
=======================  =========  ==============================================


Distributor
-----------

The index input register holds one beat. At the next edge its indices enter
the assembly buffer, or its fields enter the configuration registers if it is
a configuration packet. The dispatch registers, one set a lane, are loaded one
cycle later and drive the lane ports ``tri_*``.

The distributor's state for each draw is its configuration, the running
highest corner ``H``, and a one-bit draw tag. The assembly buffer holds up to
32 indices. A triangle's lowest corner, its ``H(k)`` and its in-range flag are
found when its indices enter the buffer, since they depend only on index
order. The residency check in dispatch then needs only the window. A corner
``v`` is delivered when ``v < N`` and its slot's valid bit is set. It is
undelivered when ``v < N`` and the bit is clear, when the stream is closed, or
when the beat waiting at the vertex port skips past ``v``. It is pending
otherwise. A triangle waits at the head while it is in range and has a pending
corner.

Up to four triangles leave each cycle, in index order, each to the next lane
in round-robin order. The prefix sum restores API order by taking results in
the same strict order, so no lane is skipped. A triangle that must wait, or a
lane without a credit, stops the group. The end-of-draw token takes the next
slot in the same order.


Vertex window
-------------

The vertex pipe holds, for the draw whose stream is being accepted, ``N`` (one
past the last vertex written), the last accepted pair, a valid bit for each of
the 128 slots, the stream-closed flag and the draw tag. A new stream clears
every valid bit and sets ``N`` to 0. Accepting pair ``q`` clears the valid
bits of the pairs skipped since the last one, sets the bits of the beat's
valid vertices and sets ``N`` to ``2q + 2``.

A beat is first held in the vertex port register. The throttle limit of the
interface specification is applied there, and a beat beyond it stays in the
register with ``vtx_ready`` low. When the beat passes, the window is updated
and the broadcast register (``vw_*``) is loaded at the same edge.


Spine to lane
-------------

The distributor drives the lane ports ``tri_*`` of each lane from its dispatch
registers, and the vertex pipe drives ``vw_*`` of all four lanes from one set
of registers. Both leave the spine at the same edge, so a pair sent to the
lanes in cycle ``t`` is written into the cache at the same edge as the reads
of the triangles dispatched in cycle ``t``. The residency check in cycle ``t``
therefore uses the window as it stood before cycle ``t``.

Results come back on ``res_*`` into the lane's result FIFO in the spine. The
FIFO is bypassed when it is empty and the prefix sum takes the result in the
same cycle.


Lane pipeline
-------------

======  ========================================================
Stage   Work
======  ========================================================
1       Input registers at the spine-facing edge.
2       Cache read: each corner copy reads the bank of the
        corner's slot parity at address ``slot / 2``.
3       Read-data registers, bank select.
4       Triangle queue, ``TRI_QUEUE_DEPTH`` entries, bypassed
        when empty.
5       Edge vectors.
6       Multiply, first stage.
7       Multiply, second stage.
8       Signed area, tests and decision.
9       Output registers.
======  ========================================================

The cache read of stage 2 happens before the queue, so the time a triangle
spends in the queue has no bearing on which vertex data it reads.


Back end
--------

The prefix sum takes up to four results a cycle from the heads of the result
FIFOs, in the same round-robin order as dispatch. A group ends at the first
lane whose head is not valid, and after a token. It ranks the survivors of the
group by the keep bits ahead of them, places their indices on the survivor bus
in order (four triangles of 96 bits) and registers the bus with its survivor
count. It counts triangles read, survivors and triangles kept untested from
the results themselves. A token closes the counts of its draw.

The packer appends up to 12 indices a cycle to the open line. It holds one
line register for each staging bank, so a group that crosses a line boundary
closes one line and opens the next in the same cycle. Its line-fill pointer is
updated in one cycle. The open line is written whole to staging whenever it
gains indices and its bank is free, and again when it closes. At a token the
open line is closed, and the draw's counts are passed to the AXI master.

The staging buffer holds 128 lines of 512 bits in two banks of two
``fakeram7_64x256``. Line ``l`` is in bank ``l mod 2`` at address ``(l mod
128) / 2``. Bits [255:0] of a line are in the bank's low macro, which is
placed in the west column. A closed-line write has priority over an open-line
write, and both over an AXI read.

The AXI master reads closed lines into its W register, forms bursts of 1 to 16
lines that do not cross a 4 KB boundary, and frees a staging line once its W
beat has been sent. It counts the responses of each draw, writes the record
after the last index line's response, and pulses ``done_valid`` on the
record's response.


Distributor to back end
-----------------------

The distributor pushes the draw ID and output base of each draw into
``pce_draw_fifo`` when it takes the configuration packet, and holds the packet
while the FIFO is full. The AXI master pops the entry when the draw's record
has its response.

=====================  =====  ==========================================
Signal                 Width  Description
=====================  =====  ==========================================
``draw_push``          1      Push one draw.
``draw_id``            32     Draw ID.
``draw_base``          42     Output base, bits ``[47:6]``.
``draw_full``          1      The FIFO can take no more.
=====================  =====  ==========================================

The end-of-draw token carries the draw's dropped-index count in
``tri_index[31:0]`` through the lane to the prefix sum.


Latency
-------

The latency to the staging write is counted from the cycle in which the index
beat is taken to the edge at which the staging macro stores the line.

=================================  ====================  ======
Stage                              Unit                  Cycles
=================================  ====================  ======
Index input register               ``pce_idx_input``     1
Assembly buffer                    ``pce_distributor``   1
Dispatch register                  ``pce_distributor``   1
Lane, stages 1 to 9                ``pce_lane``          9
Prefix sum, result FIFO bypassed   ``pce_prefix_sum``    1
Packer line register               ``pce_packer``        1
Staging write                      ``pce_staging``       1
Nominal path                                             15
Fifth triangle of a 16-bit beat    ``pce_distributor``   1
Bank wait of an open-line write    ``pce_packer``        1
Worst case                                               17
=================================  ====================  ======

A 16-bit beat can hold a fifth triangle, which leaves the assembly buffer one
cycle later, and an open-line write can wait one cycle for a closed-line write
to its bank. Both together give 17, the specification's limit. The result FIFO
is bypassed when empty so that both waits fit. With an AXI slave that does not
stall, results reach the prefix sum in dispatch order and at most four a
cycle, so the FIFOs stay empty and the triangle queues are not held by result
credits.

The one-cycle assembly wait holds only while at most 8 indices are left in the
assembly buffer, after that cycle's dispatch, when a beat enters it. The beat's last triangle is then at
most the eighth in line and leaves in the cycle after the nominal one. At the
peak rate a beat enters when 0, 4 and 8 indices are left, and the fourth
cycle, with 12 left, takes no beat, which is three beats in four cycles. If 16
indices may be left, a beat makes 32 and its last two triangles leave two
cycles late, which gives 18. ``idx_ready`` is a registered output, so its rule
must count the beat already in the index input register.


Credits
-------

The distributor holds one credit for each entry of a lane's triangle queue,
``TRI_QUEUE_DEPTH`` in all, and spends one for each triangle or token that it
sends to the lane. The lane returns a credit on ``tri_credit`` when it pops
the entry. The lane holds ``RESULT_FIFO_DEPTH`` credits for its result FIFO,
spends one when it pops the queue and returns none until the prefix sum pops
the FIFO and the spine pulses ``res_credit``.

A lane keeps one triangle a cycle only while its credits cover the loop that a
credit travels. In the two tables below, each row names the register that is
loaded at the end of the cycle.

Triangle queue loop
~~~~~~~~~~~~~~~~~~~

=====  =======================================================
Cycle  Register loaded
=====  =======================================================
t      Dispatch register, credit spent
t+1    Lane input register
t+2    Cache read
t+3    Read-data registers
t+4    Queue entry (the head, when the queue was empty)
t+5    Pop into the edge-vector stage, ``tri_credit`` register
t+6    Spine credit register
t+7    Dispatch register, spending the returned credit
=====  =======================================================

The loop is 7 cycles when the returned credit is added in the cycle of the
dispatch decision, and 8 when the count is registered first. A queue depth of
7 or 8 is therefore needed for one triangle a cycle, and ``TRI_QUEUE_DEPTH``
is 8.

Result FIFO loop
~~~~~~~~~~~~~~~~

=====  =======================================================
Cycle  Register loaded
=====  =======================================================
u      Pop into the edge-vector stage, result credit spent
u+1    Multiply, first stage
u+2    Multiply, second stage
u+3    Decision
u+4    Lane output registers
u+5    Result FIFO entry
u+6    Prefix sum, FIFO popped, ``res_credit`` register
u+7    Lane ``res_credit`` input register
u+8    Lane credit count
u+9    Pop, spending the returned credit
=====  =======================================================

The loop is 9 cycles through a FIFO that holds entries and 8 when the FIFO is
bypassed. ``RESULT_FIFO_DEPTH`` is 12, which covers the loop with three
entries to spare. The spare entries keep a lane running through a pause of the
prefix sum of up to three cycles. They also cover up to three registers added
on the ``res_*`` or ``res_credit`` wires, should the route from a north lane
to the spine centre need them.

Smaller depths
~~~~~~~~~~~~~~

A shallower queue gives a lane ``D / 7`` triangles a cycle for a depth ``D``
below the loop. Because a lane without a credit stops the group, all four
lanes run at that rate.

=====================  ==============  ============================
``TRI_QUEUE_DEPTH``    Lane rate       Engine rate, 16-bit indices
=====================  ==============  ============================
4                      0.57            2.29
5                      0.71            2.86
6                      0.86            3.43
7                      1.00 (0.88)     4.00 (3.50)
8                      1.00            4.00
=====================  ==============  ============================

The table uses the 7-cycle loop. With the 8-cycle loop a depth of 7 gives the
figures in parentheses. A result FIFO of ``R`` entries below its loop limits a
lane to ``R / 9`` in the same way, so 8 entries would give 3.56 triangles a
cycle.


Residency
---------

Each copy of the position cache holds 64 pairs, two banks of 64 words
addressed by ``pair mod 64``. The interface specification bounds a tested
triangle from two sides. Its lowest corner ``a`` lies within 55 pairs of the
highest corner ``H(k)`` of the draw so far (the look-back). No pair more than
8 above ``floor(H / 2)`` is accepted, where ``H`` is the highest corner up to
the oldest triangle not yet dispatched (the look-ahead). The two add to 63
pairs, one less than the cache.

A tested triangle cannot read a word that is being written or that was
overwritten. Let ``p`` be the pair of one of its corners, so ``p >= floor(a /
2)``. A pair written no later than the triangle's read was sent no later than
its dispatch cycle, and so was accepted before the triangle left the
distributor. ``H`` was then at most ``H(k)``, and the pair ``q`` satisfies ``q
<= floor(H(k) / 2) + 8 <= floor(a / 2) + 63``. A write lands on the word of
``p`` only for ``q = p`` or ``q >= p + 64``. The second is excluded by the
bound. The first can only be a write at an earlier edge, because a pair sent
in the dispatch cycle is not yet counted in ``N`` when the check is made.
Pairs sent after the dispatch cycle are written after the read, since both
paths have the same number of register stages. The ``fakeregfile_64x64`` model
stops the simulation on a read and a write of one word at one edge.

A waiting triangle cannot stop the vertex port. The throttle uses ``H`` up to
and including the oldest waiting triangle, and a pending corner is at most
that ``H``, so the beat that carries it is within the limit. A beat that skips
past a pending corner makes it undelivered, and the triangle is then
dispatched. A beat with no valid vertex, or whose vertices are ignored, is not
held by the limit, and closing the stream resolves all pending corners. The
wait at the head therefore ends after at most the beats up to the corner's
pair, and ``H`` moves on with the next triangle.

The outcome does not depend on timing. Whether a triangle is in range follows
from the index order alone, and whether a corner is delivered follows from the
vertex stream alone. A triangle is dispatched only once no corner is pending,
when both are settled, and the cache then holds the delivered positions
intact. A window that only followed the stream (a corner resident while within
126 vertices of the newest) would instead decide by how far the vertex source
had run ahead when the triangle reached the head.

The look-ahead of 8 pairs is about twice the path from the vertex port to the
cache (port register, window and broadcast register, lane input register,
write), so a vertex source at full rate is not held while the triangles
advance.


Reset
-----

``pce_reset_pipe`` registers ``rst_n`` once for the spine (``spine_rst_n``)
and once more for each lane (``lane_rst_n``, placed beside the lane's pins),
and the lane registers it a third time at its edge. The port registers of
``pce_front`` and ``pce_back`` take ``rst_n`` directly, so that the ready and
valid outputs fall at the first edge at which ``rst_n`` is low. ``ready_en``
follows ``spine_rst_n`` through the three ``settle`` registers and opens the
index and vertex ports only once the lanes have left reset.

Release, counted from R0, the first edge at which ``rst_n`` is high:

=====  ==========================================================
Edge   Event
=====  ==========================================================
R0     ``spine_rst_n`` high. Port registers leave reset.
R1     Spine flops run. ``lane_rst_n`` high, ``settle`` = 001.
R2     Lane reset register high, ``settle`` = 011.
R3     Lane flops run, ``settle`` = 111.
R4     ``ready_en`` high.
R5     ``idx_ready`` and ``vtx_ready`` can rise.
=====  ==========================================================

On entry, counted from A0, the first edge at which ``rst_n`` is low, the spine
flops are reset from A1 and the lane flops from A3. A lane runs at A1 and A2,
and what it registers at A2 (a ``tri_credit`` pulse, for example) reaches the
spine at A3. The spine must still be in reset at A3, or it would count a
credit for an entry that the lane's reset then clears, so ``rst_n`` must be
low for at least 3 cycles. The specification's minimum of 8 cycles covers this
with a margin of 5. The caches are not reset. A new stream clears the valid
bits, so no stale position is read.


Lane floorplan
--------------

The outline is fixed at RTL freeze from 52% starting utilization (standard
cells and macros over the core) and an aspect of about 3:2. Until synthesis
has been run it rests on the estimate of 21,000 cells, whose flip-flops are
counted from the pipeline.

=================================  ============  ==============
Flip-flops (estimate)              Count         Basis
=================================  ============  ==============
Input registers, reset register    222           102 + 118 + 2
Stage 2 triangle fields            105           102 + 3
Read-data registers, stage 3       270           3 x 55 + 105
Triangle queue, 8 entries          1,980         8 x 246 + 12
Edge vectors                       203
Multiply stages                    500
Decision and output registers      200
Credits                            20
Total                              about 3,500
=================================  ============  ==============

A queue entry holds the 96 index bits, six flags and the six 24-bit
coordinates (outcodes and w signs are tested before the queue).

=================================  ==========================================
Area (estimate)                    um²
=================================  ==========================================
Flip-flops                         3,500 x 0.365 (``SDFHx1``) = 1,276
Other cells                        17,500 x 0.075 (assumed mean) = 1,313
Six ``fakeregfile_64x64``          6 x 8.36 x 28 = 1,404
Total                              3,993
Core at 52%                        7,679
Core, 3:2 on the row grid          71.55 x 107.46 (1,325 sites, 398 rows)
Die, 1.08 um margin                73.71 x 109.62
=================================  ==========================================

The rounded core gives a starting utilization of 51.9%. The mean of 0.075 um²
for other cells lies between a two-input NAND (0.058 um²) and a full adder
(0.204 um²), weighted toward the multipliers' adders and the queue's read
multiplexers. The figures will be replaced by the synthesized area.

All signal pins are on the west edge of the master, which faces the spine, in
the middle third of its height (35.8 um of the core), on M4 and M6. ``clk`` is
at the middle of the edge, so that the four taps of the top's H-tree have
equal arms.

=====================================  =====
Pin group                              Pins
=====================================  =====
``tri_*``, ``tri_credit``              103
``vw_*``                               118
``res_*``, ``res_credit``              101
``rst_n``, ``scan_en``, ``scan_*``     10
``clk``                                1
Total                                  333
=====================================  =====

At a pitch of 0.144 um on M4 and 0.128 um on M6, the middle third offers 248
places on M4 and 186 on the M6 tracks outside the reserved bands, so 434 in
all for 333 pins.

One third of the M6 tracks is reserved for the top, in horizontal bands of
3.2 um every 9.6 um (50 tracks in 150). The lane routes on M1 to M6 and places
no M6 wire, pin or strap in a band. The top uses the bands for clock branches
and spine buses that cross a lane.

The six ``fakeregfile_64x64`` (8.36 x 28 um, pins on M4 at the west edge)
stand in two columns of three on the east side, in R0, so that their pins face
the spine. Each row holds one corner copy, with the even bank in the inner
column and the odd bank in the outer one. The columns are centred on the
middle of the edge, with a 2 um halo and an 8 um channel between them. About
126 nets of each outer macro (write data, read data, addresses, enables,
clocks) leave its pins on M4, climb to M6 in the channel and cross the inner
column on M6. Over the 84 um of the column that is 378 nets, or 4.5 a micron,
against 10.4 free M6 tracks a micron. The channel also holds the hold buffers
in front of the outer macros' inputs. The logic lies between the inner column
and the pin edge, on about 42.8 x 107.5 um, where the cells start at 56%
density.


Top floorplan
-------------

The spine runs north from the south edge between two stacks of two lanes.
Lanes 0 (south) and 1 (north) are on the east side in R0, lanes 2 and 3 on the
west side in MY, so that the pin edges of all four face the spine. The staging
strip lies across the die north of the lanes.

======================  ==================  ===================  ===========
Object                  x (um)              y (um)               Orientation
======================  ==================  ===================  ===========
``u_lane2``             0                   0                    MY
``u_lane3``             0                   119.62               MY
Spine                   73.71 to 148.71     0 to 239.24
``u_lane0``             148.71              0                    R0
``u_lane1``             148.71              119.62               R0
Staging, west macros    40.46               239.24, 288.04       MY
Staging, east macros    148.71              239.24, 288.04       R0
Die                     0 to 222.42         0 to 337.24
======================  ==================  ===================  ===========

The spine is 75 um wide. Its cells take little room (the top's estimate of
14,000 cells at 0.124 um² is 1,740 um² on the spine's 17,900 um²), so the
width is set by the north-south wires. The worst cross-section is between the
spine centre and the north lanes' pins:

=========================================  ==========  =====
Bus                                        Direction   Wires
=========================================  ==========  =====
Survivor bus and draw counts to packer     north       518
``tri_*`` and ``tri_credit``, lanes 1, 3   both        206
``vw_*`` to lanes 1 and 3                  north       118
``res_*`` and ``res_credit``, lanes 1, 3   both        202
``draw_*``, distributor to AXI master      both        76
Resets and scan                            both        20
Total                                                  1,140
=========================================  ==========  =====

The survivor bus carries four triangles of 96 bits with its count and flags,
and the four 32-bit draw counts travel beside it. Long wires run on M5 (20.8
tracks a micron) and M7 (15.6 tracks a micron, of which a quarter goes to
power straps and the clock), so 32.6 vertical tracks a micron. At 75 um these
buses take 1,140 of 2,445 tracks (47%), and the rest is left to the local
routing and via stacks of the spine's cells and repeaters. A 50 um spine would
put them at 70%. The vertex broadcast adds no tracks beyond the 118 counted
above, but each of its nets reaches four lanes and, through them, the write
ports of 24 macros, so the spine holds its repeaters.

The lanes of a stack are 10 um apart, inside the specification's 12 um. The
channel holds no cells. The north lanes are 10 um from the staging strip.

The staging strip holds the four ``fakeram7_64x256`` (33.25 x 46.8 um, pins on
M4 at the west edge) in two rows of two, 2 um apart. A row is a bank, bank 0
in the south row. The west pair is in MY and the east pair in R0, so all pin
edges face the central column, which continues the spine's 75 um and holds the
packer, staging control and AXI master. With the macros against the column,
each macro pin is at most 37.5 um from the column's centre line, which keeps
the 2,048 line data wires short. The parts of the strip outside the macros
hold no cells.

============================================  =====  ======  =====================
Pins                                          Count  Edge    x (um)
============================================  =====  ======  =====================
``clk``                                       1      south   111.21
``rst_n``, ``idx_*``, ``vtx_*``, ``scan_*``   453    south   73.71 to 148.71
``axi_*``, ``done_*``                         688    north   73.71 to 148.71
============================================  =====  ======  =====================

Pins are on M5. The south group takes one track in three and the north group
one in two of the column's 1,562 M5 tracks.


Clock
-----

``clk`` enters at the south edge and runs on a trunk up the spine centre line
to the root, midway between the stacked lanes at (111.21, 114.62). From the
root a scripted H-tree reaches one tap per lane, the lane's ``clk`` pin. Its
vertical arms run 59.81 um on M7 to the lanes' pin heights (54.81 and
174.43 um), and its horizontal arms 37.5 um on M6 to the lane edges. The
script builds the tree from the floorplan on every run, and the four
root-to-tap paths are equal by construction. Each lane has a balanced tree
inside its outline, with the macros' clock pins on the register tree. The
spine's flops and the staging macros hang on a separate branch of the root,
built by the tree builder with a latency matched to the H-tree plus the lane
tree.

The specification limits the insertion delay to any flop to 600 ps, the skew
across both levels to 100 ps, and the arrival spread across the four taps to
15 ps, at the slow and the fast corner.

=============  ==========================  =========  =====================
Segment        Path                        Length     Budget (SS, estimate)
=============  ==========================  =========  =====================
Trunk          ``clk`` pin to root         114.6 um   120 ps
H-tree         Root to lane ``clk`` pin    97.3 um    130 ps
Lane tree      Lane ``clk`` pin to flops   in lane    250 ps
Reserve                                               100 ps
Insertion                                             600 ps
=============  ==========================  =========  =====================

===========================================================  ======
Skew component                                               Budget
===========================================================  ======
Spread across the four taps                                  15 ps
Skew within a lane tree                                      45 ps
Spine branch skew plus its offset from the lanes' arrival    40 ps
Across both levels                                           100 ps
===========================================================  ======

Lane port flops and spine flops sit on different branches, and hold between
them is closed at both corners under OCV. The arrival and insertion delay of
each tap at both corners is measured on the routed top.


Power
-----

The supplies are VDD and VSS.

=====  ======  ============================================================
Level  Layer   Use
=====  ======  ============================================================
Lane   M1, M2  Rails on the cell rows.
Lane   M5      Vertical straps at a 2.16 um pitch, which cross the macros'
               M4 supply pins.
Lane   M6      Horizontal straps outside the reserved bands. They are the
               lane's supply pins.
Top    M1, M2  Rails in the spine and the staging strip.
Top    M5, M6  Straps in the spine and the staging strip. M5 crosses the
               staging macros' M4 supply pins.
Top    M7      Vertical straps over the lanes and the spine. They cross the
               lanes' horizontal M6 pins, which M8 would only run beside.
Top    M8, M9  Straps over the whole die.
Top    M9      Bumps, each rail at a 35 um pitch, with the source points on
               the straps under each bump.
=====  ======  ============================================================

The static IR limit of 3% per rail is split into 0.5% in the lane and 2.5% at
the top, because the drops of the two levels add. A lane is fed over its whole
area from the M7 straps above it, and its path down to the rails is short. The
top carries the current of all 28 macros and all cells from the bumps, so it
gets the larger share.

========================  ======  ================  ==========
Load (estimate)           Count   Each              Total
========================  ======  ================  ==========
``fakeregfile_64x64``     24      2.5 mW            60 mW
``fakeram7_64x256``       4       6 mW              24 mW
Standard cells            98,000  0.5 uW            49 mW
Total                                               133 mW
========================  ======  ================  ==========

The cell figure assumes 0.5 uW a cell at 1.06 GHz and typical activity, and
will be replaced by the power of the testbench's sustained workload. A lane
then draws 15 + 10.5 = 25.5 mW on 8,080 um² (3.2 W/mm²) and a staging macro
6 mW on 1,556 um² (3.9 W/mm²). The die averages 1.8 W/mm² on 0.075 mm².

The bump pitch follows from the densest area. A point measured on this kit
gave 1.3% of drop at 1.6 W/mm² with each rail's bumps 50 um apart and the
sources on the straps under a 16 um pad (the sign-off tool's notes on closing,
section "asap7, at 20,000 cells and more"). Taking the drop as proportional to
the density and to the square of the pitch, 3.9 W/mm² gives 1.3% x 3.9 / 1.6 x
(p / 50)², which reaches 2.5% at p = 44 um. Only the part of the drop in the
upper layers falls with the pitch, so the pitch is set to 35 um, where the
scaled figure is 1.55% and 0.95% is left for the lower layers.


Timing
------

=======  ===================  ====================================
Corner   Conditions           Use
=======  ===================  ====================================
SS       0.63 V, 100 C        Setup and hold
FF       0.77 V, 0 C          Hold and setup
TT       0.70 V, 25 C         Power and IR drop
=======  ===================  ====================================

Cells and nets take 5% derates, early and late. The SRAM macros have only a
typical view (0.7 V, 25 C) and take 10%. Clock uncertainty is 30 ps for setup
and 8 ps for hold in both modes. Mode ``func`` runs at 0.943 ns with
``scan_en`` low, mode ``shift`` at 10 ns with ``scan_en`` high.

==================================  ============================  ==========
Ports                               Input and output delay, max   Mode
==================================  ============================  ==========
``idx_*``                           510 ps                        ``func``
``vtx_*``                           380 ps                        ``func``
``axi_*``                           470 ps                        ``func``
Other ports of ``pce_top``          40% of the period             ``func``
Ports of ``pce_lane``               60% of the period (566 ps)    ``func``
Every port                          40% of the period (4 ns)      ``shift``
==================================  ============================  ==========

Minimum input and output delays are 0. Inputs are driven by
``BUFx4_ASAP7_75t_L`` and outputs loaded with 10 fF. The lane's budget leaves
the spine 566 ps for a clock-to-output, up to about 150 um of buffered wire
and the receiving setup, and the lane 347 ps for the hop between its pin and
its edge register.

LVT cells are used first, and give the flops and clock buffers. SLVT is
allowed on critical paths up to 35% of cells. Hold buffers stay under 10% of
cell area. Scan replaces the flops with ``SDFH*`` and stitches four chains in
each lane and four in the spine, and clock gates are ``ICG*`` with SE on
``scan_en``.


Cell counts
-----------

===========================  ===========  =================  =======  ======
Level                        Estimate     Measured           Ceiling  Macros
===========================  ===========  =================  =======  ======
``pce_lane``, each           21,000       not yet measured   42,000   6
``pce_lane``, four           84,000       not yet measured            24
``pce_top`` without lanes    14,000       not yet measured   28,000   4
Total                        98,000       not yet measured            28
===========================  ===========  =================  =======  ======

The registers described above for the top come to about 9,600 flip-flops, half
of them in the result FIFOs (4 x 12 entries of 99 bits). The top is therefore
expected above its estimate, and must stay under the ceiling.
