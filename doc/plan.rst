Pignut-PCE implementation plan
==============================

Pignut-PCE is the primitive culling and index compaction engine of a
console GPU front end, built in ASAP7 for 1.06 GHz. It is built as two
levels: the top, ``pce_top``, holds a central spine of logic and four
placements of one hardened cull lane, ``pce_lane``. What is seen at the
ports is given in the Pignut-PCE interface specification. This document
gives the units, their pipelines and interfaces, and the floorplan and
clocking of both levels.


Units
-----

=======================  =========  ==============================================
Unit                     Level      Function
=======================  =========  ==============================================
``pce_reset_pipe``       top        Reset registers to the spine and the lanes,
                                    and the ready enable.
``pce_idx_input``        top        Index port register and beat decode.
``pce_distributor``      top        Configuration, assembly buffer, residency
                                    check, round-robin dispatch, end-of-draw
                                    tokens, queue credits, draw tags.
``pce_vertex_pipe``      top        Vertex port register, vertex window, valid
                                    bits, throttle, write broadcast.
``pce_lane``             lane       Position cache, triangle queue, edge
                                    vectors, signed area, cull decision.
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


Spine to lane
-------------

The distributor drives the lane ports ``tri_*`` of each lane from its
dispatch registers, and the vertex pipe drives ``vw_*`` of all four lanes
from one set of registers. Both leave the spine at the same edge, so a pair
sent to the lanes in cycle ``t`` is written into the cache at the same edge
as the reads of the triangles dispatched in cycle ``t``. The residency check
in cycle ``t`` therefore uses the window as it stood before cycle ``t``.

Results come back on ``res_*`` into the lane's result FIFO in the spine.
The FIFO is bypassed when it is empty and the prefix sum takes the result in
the same cycle.

Credits
~~~~~~~

The distributor holds one credit for each entry of a lane's triangle queue,
``TRI_QUEUE_DEPTH`` in all, and spends one for each triangle or token that
it sends to the lane. The lane returns a credit on ``tri_credit`` when it
pops the entry. The lane holds ``RESULT_FIFO_DEPTH`` credits for its result
FIFO, spends one when it pops the queue and returns none until the prefix
sum pops the FIFO and the spine pulses ``res_credit``.


Distributor to back end
-----------------------

The distributor pushes the draw ID and output base of each draw into
``pce_draw_fifo`` when it takes the configuration packet, and holds the
packet while the FIFO is full. The AXI master pops the entry when the draw's
record has its response.

=====================  =====  ==========================================
Signal                 Width  Description
=====================  =====  ==========================================
``draw_push``          1      Push one draw.
``draw_id``            32     Draw ID.
``draw_base``          42     Output base, bits ``[47:6]``.
``draw_full``          1      The FIFO can take no more.
=====================  =====  ==========================================

The end-of-draw token carries the draw's dropped-index count in
``tri_index[31:0]`` through the lane to the prefix sum. The prefix sum counts
triangles read, survivors and triangles kept untested from the results
themselves.


Distributor
-----------

The distributor's state for each draw is its configuration, the running
highest corner ``H``, and a one-bit draw tag. The assembly buffer holds up
to 32 indices. A triangle's lowest corner, its ``H(k)`` and its in-range
flag are found when its indices enter the buffer, since they depend only on
index order. The residency check in dispatch then needs only the window: a
corner ``v`` is delivered when ``v < N`` and its slot's valid bit is set,
undelivered when ``v < N`` and the bit is clear, when the stream is closed,
or when the beat waiting at the vertex port skips past ``v``, and pending
otherwise. A triangle waits at the head while it is in range and has a
pending corner.

Up to four triangles leave each cycle, in index order, each to the next lane
in round-robin order. The prefix sum restores API order by taking results in
the same strict order, so no lane is ever skipped: a triangle that must wait,
or a lane without a credit, stops the group. The end-of-draw token takes the
next slot in the same order.


Vertex window
-------------

The vertex pipe holds, for the draw whose stream is being accepted, ``N``
(one past the last vertex written), the last accepted pair, a valid bit for
each of the 128 slots, the stream-closed flag and the draw tag. A new stream
clears every valid bit and sets ``N`` to 0. Accepting pair ``q`` clears the
valid bits of the pairs skipped since the last one, sets the bits of the
beat's valid vertices and sets ``N`` to ``2q + 2``.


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


Latency
-------

The count runs from the cycle in which the index beat is taken to the edge
at which the staging macro stores the line.

=======================  ======
Stage                    Cycles
=======================  ======
Index input register     1
Assembly buffer          1
Dispatch register        1
Lane                     9
Prefix sum               1
Packer                   1
Staging write            1
Total                    15
=======================  ======

A 16-bit beat can hold a fifth triangle, which leaves the assembly buffer
one cycle later, and an open-line write can wait one cycle for a
closed-line write to its bank. Both together give 17, the specification's
limit. The result FIFO is bypassed when empty so that both waits fit.
