Pignut-PCE interface specification
==================================

Pignut-PCE reads the index list of one indexed draw, culls back-facing,
zero-area, degenerate and fully off-frustum triangles, and writes the
surviving triangles' indices, compacted, in API order and as 32-bit values,
to memory through a 512-bit AXI4 write master. It also writes an
indirect-draw argument record with the survivor count. This document gives
what is seen at the ports of ``pce_top`` and ``pce_lane``, fully enough to
verify the design from it. The plan (the Pignut-PCE implementation plan)
gives the microarchitecture, floorplan and clocking.

Every time is in cycles of ``clk``. A transfer on a valid/ready port takes
place at a rising edge of ``clk`` at which both valid and ready are high.
A source may lower valid, or change its beat, at any edge that does not
take it.


Ports of pce_top
----------------

Every output is driven by a register. Every input is registered before it
is used, so a port never has a combinational path to another port.

Clock, reset and status
~~~~~~~~~~~~~~~~~~~~~~~

=====================  =====  =====  ==========================================
Port                   Dir    Width  Description
=====================  =====  =====  ==========================================
``clk``                in     1      The only clock. 1.06 GHz in mode ``func``,
                                     100 MHz in mode ``shift``.
``rst_n``              in     1      Reset, active low, synchronous to ``clk``.
``done_valid``         out    1      High for one cycle when a draw's argument
                                     record has its write response.
``done_draw_id``       out    32     Draw ID of that draw, valid with
                                     ``done_valid``.
``done_error``         out    1      Some write of that draw, the record
                                     included, had an error response. Valid
                                     with ``done_valid``.
=====================  =====  =====  ==========================================

Index stream
~~~~~~~~~~~~

=====================  =====  =====  ==========================================
Port                   Dir    Width  Description
=====================  =====  =====  ==========================================
``idx_valid``          in     1      Beat valid.
``idx_ready``          out    1      The engine takes the beat.
``idx_data``           in     256    Indices, or a configuration packet.
``idx_cfg``            in     1      The beat is a configuration packet.
``idx_last``           in     1      Last index beat of the draw.
``idx_count``          in     5      Valid indices in a last beat.
=====================  =====  =====  ==========================================

Vertex port
~~~~~~~~~~~

=====================  =====  =====  ==========================================
Port                   Dir    Width  Description
=====================  =====  =====  ==========================================
``vtx_valid``          in     1      Beat valid.
``vtx_ready``          out    1      The engine takes the beat.
``vtx_data``           in     144    Two vertices, see `Vertex beats`_.
=====================  =====  =====  ==========================================

AXI4 write master
~~~~~~~~~~~~~~~~~

The engine only writes. It has no read channels. Signals that AXI4 defines
and that are not listed here (lock, cache, protection, QoS, region, user)
take their default values at the fabric.

=====================  =====  =====  ==========================================
Port                   Dir    Width  Description
=====================  =====  =====  ==========================================
``axi_awvalid``        out    1      Write address valid.
``axi_awready``        in     1      Write address ready.
``axi_awid``           out    4      Always 0.
``axi_awaddr``         out    48     Byte address of the burst, 64-byte
                                     aligned.
``axi_awlen``          out    8      Beats in the burst minus one, 0 to 15.
``axi_awsize``         out    3      Always 6 (64 bytes a beat).
``axi_awburst``        out    2      Always 1 (INCR).
``axi_wvalid``         out    1      Write data valid.
``axi_wready``         in     1      Write data ready.
``axi_wdata``          out    512    One line of 64 bytes, byte 0 in bits
                                     [7:0].
``axi_wstrb``          out    64     Byte enables.
``axi_wlast``          out    1      Last beat of the burst.
``axi_bvalid``         in     1      Write response valid.
``axi_bready``         out    1      Write response ready.
``axi_bid``            in     4      Response ID.
``axi_bresp``          in     2      Response. Anything but OKAY (0) is an
                                     error.
=====================  =====  =====  ==========================================

Scan
~~~~

=====================  =====  =====  ==========================================
Port                   Dir    Width  Description
=====================  =====  =====  ==========================================
``scan_en``            in     1      Shift enable. Held low in mode ``func``.
``scan_in``            in     20     Chain inputs. Chains 0 to 3 are in the
                                     spine, chains 4 to 19 in the lanes (four
                                     a lane, lane ``k`` has chains 4 + 4k to
                                     7 + 4k).
``scan_out``           out    20     Chain outputs. Low until the chains are
                                     stitched in the layout.
=====================  =====  =====  ==========================================


Index stream
------------

Beats
~~~~~

A beat with ``idx_cfg`` high is a configuration packet. Any other beat
carries indices, lowest first: sixteen 16-bit indices (index ``k`` in
``idx_data[16k+15:16k]``) or eight 32-bit indices (index ``k`` in
``idx_data[32k+31:32k]``), as the draw's index size says. 16-bit indices are
zero-extended. A beat without ``idx_last`` carries all sixteen (or eight)
indices, and ``idx_count`` is ignored. A beat with ``idx_last`` carries the
first ``idx_count`` of them. ``idx_count`` may be 0. A value above the beat's
capacity is taken as the capacity.

Configuration packet
~~~~~~~~~~~~~~~~~~~~

================  ==========================================================
Bits              Field
================  ==========================================================
``[1:0]``         Cull mode: 0 none, 1 back, 2 front. 3 is taken as none.
``[2]``           Front face: 0 counter-clockwise, 1 clockwise.
``[3]``           Index size: 0 16-bit, 1 32-bit.
``[63:32]``       Draw ID.
``[111:64]``      Output base, a byte address. Bits ``[69:64]`` are ignored,
                  so the base is 64-byte aligned.
================  ==========================================================

All other bits are ignored, and so are ``idx_last`` and ``idx_count`` on a
configuration packet.

Draws
~~~~~

A configuration packet opens a draw. The index beats that follow belong to
it, up to and including the beat with ``idx_last``, which closes it. The
draw's triangles are its consecutive triples of indices (triangle lists).
One or two indices left at the end do not make a triangle. They are dropped
and counted.

Index beats that arrive while no draw is open (after reset, before the first
configuration packet, or after a draw's last beat and before the next
packet) are dropped. Their indices (all of a beat's capacity, or
``idx_count`` for a beat with ``idx_last``) are added to the dropped-index
count of the next draw. The capacity is that of the index size of the last
configuration packet, and 16 indices after reset.

A configuration packet that arrives while a draw is open first closes that
draw, as a last beat with ``idx_count`` of 0 would, and then opens the new
draw.

The index side runs at most one draw ahead of the vertex side. The opening
of a draw is therefore held (``idx_ready`` low) while the vertex stream of
the draw before it has not yet started. A stream has started once its first
beat has passed the rules of `Vertex beats`_, which can be later than the
edge at which the port takes it. A packet that closes an open draw
closes it at once, and only the opening waits, so that the closed draw's
stream is released.


Vertex beats
------------

==================  ==========================================================
Bits                Field
==================  ==========================================================
``[54:0]``          Even vertex (vertex index ``2p``).
``[109:55]``        Odd vertex (vertex index ``2p + 1``).
``[140:110]``       Pair index ``p``.
``[141]``           Even vertex valid.
``[142]``           Odd vertex valid.
``[143]``           Last beat of the draw's vertex stream.
==================  ==========================================================

A vertex is 55 bits:

==================  ==========================================================
Bits                Field
==================  ==========================================================
``[23:0]``          Screen x, signed 16.8 fixed point.
``[47:24]``         Screen y, signed 16.8 fixed point.
``[53:48]``         Clip outcode, one bit a clip plane.
``[54]``            Sign of w (1 when w is negative).
==================  ==========================================================

Each draw has exactly one vertex stream. The n-th vertex stream after reset
belongs to the n-th draw, and ends with its beat with bit 143 set. A stream
has at least one beat. Its last beat may carry no valid vertex.

Within a stream, pair indices of beats that carry a valid vertex must rise.
A beat whose pair index is not above the highest pair index already
delivered in the stream is accepted, and its vertices are ignored. The pair index of a
beat with no valid vertex is ignored. Pairs may be skipped. A vertex is
*delivered* when a beat of the draw's stream carries it, valid and not
ignored.

The engine uses the beats of a draw's stream only as far as its triangles
need them (see `Residency`_), and holds the first beat of the next stream
until the draw is closed and its last triangle has been dispatched to the
lanes. ``vtx_ready`` comes from a register, so the port's input register
takes a beat before these rules are applied to it. It can therefore hold one
beat that the rules do not yet allow, and it takes no further beat until
that one is allowed. A source must therefore keep sending a draw's vertices while it waits for
``vtx_ready``, and it may run ahead of the index stream by any amount.


Culling
-------

Residency
~~~~~~~~~

Each lane holds 128 vertices of the current draw, so a triangle can be
tested only if its corners are close enough in index order. The decision is
a function of the index order and the vertex stream alone, never of timing.

For triangle ``k`` of a draw (counted from 0), let ``a`` be its lowest
corner and ``H(k)`` the highest corner of triangles 0 to ``k`` of the draw.
The triangle is *in range* when::

    floor(a / 2) + 55 >= floor(H(k) / 2)

A triangle is *tested* when it is in range, is not degenerate, and each of
its three corners is delivered by the draw's vertex stream. Any other
triangle that is not degenerate is *kept untested*: it survives without the
tests that need vertex positions, and it is counted in the record.

The engine writes the vertices of a beat whose pair index is ``q`` into the
cache only while ``q`` is at most ``floor(H / 2) + 8``, where ``H`` is the highest corner of the draw's
triangles up to and including the oldest one not yet dispatched, and 0 when
the draw has no triangle yet. A beat with no valid vertex, or whose vertices
are ignored, is never held by this limit. As `Vertex beats`_ says, the port can take one
beat beyond the limit into its input register. Once the draw is closed and all of
its triangles have been dispatched to the lanes, the rest of its stream is
accepted without the limit. The
look-ahead of 8 pairs and the look-back of 55 pairs add to 63, one pair less
than the cache, so a vertex that a tested triangle reads is never written in
the same cycle or overwritten before the read.

Tests
~~~~~

Each triangle goes through these tests in order. The first that applies
decides.

#. Two equal indices (degenerate): culled.
#. Kept untested: kept.
#. A bit set in all three outcodes (off-frustum): culled.
#. The w signs not all equal (straddles the near plane): kept.
#. Zero signed area: culled.
#. Facing, by cull mode: none keeps; back culls a triangle that is not
   front-facing; front culls a front-facing one.

The signed area is ``A = (x1 - x0)(y2 - y0) - (x2 - x0)(y1 - y0)``, computed
exactly from the 24-bit coordinates of corners 0, 1 and 2 in index order. A
triangle is front-facing when ``A > 0`` and the front face is
counter-clockwise, or when ``A < 0`` and the front face is clockwise.


Output
------

Memory image
~~~~~~~~~~~~

For a draw with output base ``B`` and ``S`` surviving triangles, the engine
writes the argument record to the 64 bytes at ``B`` and the survivors'
indices, three 32-bit words a triangle, in draw order, to the ``12 S`` bytes
from ``B + 64``. No other byte is written.

Index lines are the 64-byte lines from ``B + 64``. Each line that holds an
index is written exactly once, in ascending address order. The last line of
a draw has a byte strobe that covers only its indices, and a full strobe
when it is full. A draw with no survivor writes no index line.

Argument record
~~~~~~~~~~~~~~~

The record is sixteen 32-bit words, little-endian, word 0 at ``B``. The
first five are the indexed indirect-draw arguments.

======  ==============================================================
Word    Value
======  ==============================================================
0       Index count, ``3 S``.
1       Instance count, 1.
2       First index, 16 (the indices start 64 bytes after the record).
3       Vertex offset, 0.
4       First instance, 0.
5       Draw ID.
6       Survivor count ``S``.
7       Triangles read (complete triangles of the draw).
8       Triangles kept untested.
9       Indices dropped.
10      1 if some index line of the draw had an error response, else 0.
11-15   0.
======  ==============================================================

The record is written with a full strobe, after every index line of its draw
has its write response. ``done_valid`` is high in the cycle after the edge
that takes the record's response, and ``done_error`` reports an error on the
index lines or on the record.

AXI transfers
~~~~~~~~~~~~~

Every write uses ID 0, so responses return in order. A burst holds 1 to 16
lines at consecutive addresses and never crosses a 4 KB boundary. The record
is a burst of its own. How lines are grouped into bursts is free within
these rules. W beats follow the order of their bursts, and a W beat may be
offered before its burst's AW transfer. Writes of the next draw may be
issued before the record of the one before (the order between them is
free), but every draw's record follows all of its own index lines. Every
index line of a draw is issued after every index line of the draw before.
Draws complete, and ``done_valid`` pulses, in draw order.

A response with ``axi_bid`` other than 0 is taken as an error response.


Where requests meet
-------------------

==========================================  ================================
Case                                        Outcome
==========================================  ================================
A vertex write and a cache read of one      Never happens. A tested
slot at one edge                            triangle's corners are within
                                            the look-back, which the
                                            accepted pairs cannot reach.
Two triangles of one dispatch group on      Both are served: each goes to
one vertex                                  its own lane, which has its own
                                            copy of the cache.
Two corners of one triangle on one vertex   The triangle is degenerate and
                                            is culled without a cache read.
The two streams at a draw boundary          The next draw's first vertex
                                            beat is held until the current
                                            draw's last triangle has been
                                            dispatched. The next draw's
                                            triangles wait until its first
                                            vertex beat is accepted.
A staging bank wanted by a closed-line      Closed-line write first, then
write, an open-line write and an AXI read   the open-line write, then the
                                            AXI read.
The record and its draw's index lines       The record is issued after the
                                            last index line's response.
A configuration packet during an open draw  The open draw is closed with no
                                            further index, then the new one
                                            opens.
Reset during traffic                        Every transfer in flight is
                                            abandoned. See `Reset`_.
==========================================  ================================


Throughput and latency
----------------------

The peak rate is one triangle per lane per cycle, four a cycle from 16-bit
indices: the index port then takes three beats in four cycles. With 32-bit
indices the port limits the rate to 8/3 triangles a cycle. The goal for a
sustained 16-bit draw over resident vertices, with an AXI slave that never
stalls, is at least 3.9 triangles a cycle.

A tested triangle whose corners were delivered beforehand reaches the
staging buffer within 17 cycles of the index port, at any rate up to the
peak, when the AXI slave never stalls. The count starts with the cycle that
ends at the edge accepting the index beat that holds the triangle's last
index, and ends with the edge at which a staging macro stores a line holding
the triangle's indices. That edge is therefore at most 16 edges after the
accepting one.


Reset
-----

``rst_n`` must be held low for at least 8 cycles. It is asserted together
with the reset of the AXI fabric port and of the index and vertex sources,
because AXI4 has one reset for both ends of a channel and a vertex beat
carries no draw number.

From the first edge at which ``rst_n`` is low, and until every lane has
left reset, ``idx_ready``, ``vtx_ready``, ``axi_awvalid``, ``axi_wvalid``,
``axi_bready`` and ``done_valid`` are low. ``idx_ready`` and ``vtx_ready`` rise at most 8 cycles
after ``rst_n`` rises. After reset no draw is open, the next index beat
must be a configuration packet (beats before it are dropped and counted),
and the next vertex beat starts the first draw's stream. Lines held in the
staging buffer and transfers in flight are lost, and so is the count of
indices dropped while no draw was open.


Ports of pce_lane
-----------------

``pce_lane`` is the hardened cull lane, placed four times. Its ports face the
spine. Every input is registered at the lane's edge, and every output comes
from a register.

=====================  =====  =====  ==========================================
Port                   Dir    Width  Description
=====================  =====  =====  ==========================================
``clk``                in     1      Clock.
``rst_n``              in     1      Lane reset, active low, from the spine's
                                     reset pipeline.
``tri_valid``          in     1      A triangle or token is dispatched.
``tri_token``          in     1      End-of-draw token. ``tri_index`` then
                                     holds the draw's dropped-index count in
                                     bits ``[31:0]``.
``tri_untested``       in     1      Kept untested: no cache read, no test
                                     but the degenerate one.
``tri_cull``           in     2      Cull mode of the draw.
``tri_front_cw``       in     1      Front face is clockwise.
``tri_index``          in     96     Corners 0, 1, 2 in ``[31:0]``,
                                     ``[63:32]``, ``[95:64]``.
``tri_credit``         out    1      One triangle-queue entry freed.
``vw_addr``            in     6      Vertex write: pair index mod 64.
``vw_even_valid``      in     1      Write the even vertex.
``vw_odd_valid``       in     1      Write the odd vertex.
``vw_even``            in     55     Even vertex.
``vw_odd``             in     55     Odd vertex.
``res_valid``          out    1      A result.
``res_token``          out    1      The result is a token.
``res_keep``           out    1      The triangle survives.
``res_untested``       out    1      The triangle was kept untested.
``res_index``          out    96     Corners, or the token's count, as they
                                     came in.
``res_credit``         in     1      One result-FIFO entry freed at the spine.
``scan_en``            in     1      Shift enable.
``scan_in``            in     4      Chain inputs.
``scan_out``           out    4      Chain outputs.
=====================  =====  =====  ==========================================

``rst_n`` is low for at least 8 cycles. The lane's reset ends one edge after
``rst_n`` rises, so nothing is sent to it (triangle, vertex write or result
credit) at the first edge at which ``rst_n`` is high. From the second edge
at which ``rst_n`` is low, ``res_valid`` and ``tri_credit`` are low. After
reset the spine holds ``TRI_QUEUE_DEPTH`` queue credits for the lane and the
lane holds ``RESULT_CREDITS`` (12) result credits. Neither is announced.

A triangle is sent only while the spine holds a queue credit for the lane,
and a result only while the lane holds a result credit. A token takes a
queue credit and a queue entry as a triangle does, and its result a result
credit. ``TRI_QUEUE_DEPTH`` (4 to 16, 12 in ``pce_top``) sets a lane's queue
and the spine's queue credits for it. A credit returns 8 cycles after it is
spent, so the peak rate needs a depth of at least 8. Below that a lane takes
depth / 8 triangles a cycle.

A vertex write and a triangle sent in the same cycle meet the cache at the
same edge, so the spine never sends a triangle that reads a vertex written
in that cycle. Results leave in the order in which triangles came in.
