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

The distributor keeps, for each draw, its configuration, the running highest
corner ``H`` and a two-bit draw number. Triangles carry the low bit as their
draw tag. The window, the index side and the tokens are compared by the full
number, because a one-bit tag cannot tell whether the stream of the draw
before has started.

Assembly takes a whole beat, with up to two indices carried from the one
before placed first, and forms up to six triangles. Each triangle's highest
pair, its lowest pair plus 55 and its degenerate flag are found there, since
they depend only on index order. The next cycle compares them with the
draw's running highest pair, all in parallel, and gives the in-range flag.
Triangle ``n`` of the stream of items (triangles and tokens) goes to the
queue of lane ``n mod 4``, four entries a lane, so the dispatch group is the
four queue heads in round-robin order. ``idx_ready`` is registered and allows
a beat while at most 32 indices, the queued triangles, the carried indices
and the beat in the input register included, remain after the cycle's
dispatch. This keeps three beats in four cycles at the peak rate with at
most one cycle of extra wait in assembly.

The residency check in dispatch needs only the window. A corner ``v`` is
delivered when ``v < N`` and its slot's valid bit is set. It is undelivered
when ``v < N`` and the bit is clear, when the stream is closed, or when the
beat waiting at the vertex port, of the triangle's own stream, skips past
``v``. The last rule also covers the first beat of a stream that has not
started yet, which the throttle may hold. It is pending otherwise. A triangle
waits at the head while it is in range and has a pending corner.

The group leaves in index order, each item to its lane. The prefix sum
restores API order by taking results in the same strict order, so no lane is
skipped. A triangle that must wait, an empty queue or a lane without a credit
stops the group. The end-of-draw token takes the next slot in the same order.

A configuration packet that arrives while a draw is open closes that draw at
once and stays in the input register. It opens the new draw only when the
stream of the closed draw has started and the draw FIFO has room, so that
the closed draw's token can release its stream.


Vertex window
-------------

The vertex pipe holds, for the draw whose stream is being accepted, ``N`` (one
past the last vertex written), the last accepted pair, a valid bit for each of
the 128 slots, the stream-closed flag and the draw tag. A new stream clears
every valid bit and sets ``N`` to 0. Accepting pair ``q`` clears the valid
bits of the pairs skipped since the last one, sets the bits of the beat's
valid vertices and sets ``N`` to ``2q + 2``. The pipe also keeps the pair
index 64 past the end (``N / 2 + 64``), so that a gap of a whole window or
more is found by one comparison and no subtraction lies in front of the
valid bits.

``vtx_ready`` is raised only when the beat it will let in can be accepted in
the next cycle, so the port register never holds a beat that the throttle or
the draw boundary keeps out behind another one. The throttle's ``H`` is that of
the oldest item not yet dispatched, and it lags by two cycles, which only
errs low. When the beat passes, the window is updated and the broadcast
register (``vw_*``) is loaded at the same edge.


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
gains indices and its bank is free, and again when it closes. An open-line
write is left out when the group taken in the same cycle closes the line,
because the closed-line write follows at the next edge. Each bank is fed by
its own line register, so a closed-line and an open-line write never meet in
one bank. The bank wait in the latency table is therefore an upper bound.

At a token the open line is closed, and the draw's counts are passed to the
AXI master.

The staging buffer holds 128 lines of 512 bits in two banks of two
``fakeram7_64x256``. Line ``l`` is in bank ``l mod 2`` at address ``(l mod
128) / 2``. Bits [255:0] of a line are in the bank's low macro, which is
placed in the west column. A closed-line write has priority over an open-line
write, and both over an AXI read. Two slots are kept free so that the
registered stall can be raised early, so 126 of the 128 lines are used.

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
``tri_index[31:0]`` through the lane to the prefix sum. The count is written
into the token's queue entry when the token is assembled. The other corner
bits of a token are not defined, and the lane does not read them.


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

The one-cycle assembly wait holds because of the ``idx_ready`` rule above.
The latency check (``tests/latency/run.sh``) measures 16 cycles at the peak
rate, 15 to 16 with one survivor in 20 and 15 for a single triangle. Runs
of 100 to 300 back-to-back short draws (16, 20, 32, 64 and 72 triangles,
some opening with degenerate triangles or separated by empty draws) reach
17 at worst.



Cell counts
-----------

The planned sizes were estimates made before any RTL. The top's was
corrected at RTL freeze to the spine as synthesised, 47,008 logic cells
against the estimate of 14,000, and rounded to 47,000. The size setting
``cells`` of each level is twice its estimate (42,000 for the lane, 94,000
for the top), and the size check allows 1.5 times the setting. Measured
counts are those of the sign-off runs in "Clean sign-off run" (commit
52acff2, from an empty build): synthesised cells, and logic cells without
buffers, ties and macros. The top's count includes the three timing
changes made after the freeze.

===========================  ========  =========  ===========  =======  =======  ======
Level                        Estimate  Corrected  Measured     Logic    Setting  Macros
===========================  ========  =========  ===========  =======  =======  ======
``pce_lane``, each           21,000    21,000     20,687       20,374   42,000   6
``pce_lane``, four           84,000    84,000     82,748       81,496            24
``pce_top`` without lanes    14,000    47,000     50,446       47,694   94,000   4
Total                        98,000    131,000    133,194      129,190           28
===========================  ========  =========  ===========  =======  =======  ======

The difference between the top's estimate and its count is storage that
the estimate left out, and the logic that the kit's flops add to it. The
top holds 12,003 flops, as counted on the routed layout of "Top second
closure run" by the clock table and by the scan check's four spine chains.
They are the 11,977 counted in "Top routed to GDS" and the 26 of the
register that "Vertex window update off the gap subtraction" added. The
storage below, counted in "Spine storage and muxes resized", makes up most
of them.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Storage
     - Flops
     - Logic that it brings
   * - Result FIFOs, 4 x 12 entries of 99 bits, with their credits
     - 4,752 (4,836 in all)
     - read and-or of 12 entries and write enables, 10,016 cells with the
       flops in the flat netlist
   * - Lane dispatch queues, 4 x 516 bits
     - 2,064 (2,152 in all)
     - one-hot head read and parity inputs, 6,253 cells with the flops
   * - Line registers, two of 512 bits
     - 1,024
     - fill muxes
   * - W data register
     - 512
     - a clock gate in place of an enable mux
   * - Control flops with a reset
     - every control flop
     - one gate each, since no kit flop has a reset input

The result FIFO depth of 12 covers its credit loop of about ten cycles, so
it cannot shrink without losing rate. The kit's flops have only a QN output
and no enable, so a held value needs a mux in front of its flop, and a flop
that drives a pin directly holds the complement of its value. The function is
unchanged, and no cell is added to reach a size. The lane's triangle queue
depth, 12, was chosen at the first synthesis as the depth that comes nearest
21,000 cells.


Sizes and margins
-----------------

=============================  ==============================================
Size or margin                 Derivation
=============================  ==============================================
lane die 76.95 x 114.84 um     synthesised cells and the six register files
                               (6 x 8.36 x 28 um, 1,404 um2) over 52% of the
                               core, at an aspect of 1.5
top die 233.23 x 356.13 um     two lane widths and the 75 um spine across,
                               two lane heights, the 10 um channel (the
                               limit is 12 um) and two rows of staging RAMs
                               (46.8 um each) up, with a 2.16 um margin
lane port budget, 566 / 347    the spine side of a lane path spends a
ps                             clock-to-output and up to 200 um of buffered
                               wire, about 300 ps at SS, so the spine gets
                               60% of the period and the lane the 347 ps
                               left after setup uncertainty
result port budget, 753 / 160  an empty result FIFO at the spine passes the
ps                             results straight into the prefix sum, and
                               the FIFO entries' clock gates take their
                               enables about 130 ps before the flops'
                               clock. In flat timing of the release 1.1
                               sign-off run the lane side needed 155 ps at
                               SS and the spine side 749 ps, on the spine
                               tree without balancing chains, whose gates
                               are clocked earlier than before. The 9 ps
                               left of 913 are split evenly
clock spread, 30 ps at SS and  the budgets count from the mean clock
21 ps at FF                    arrival, midway between early and late,
                               and the derates put a lane's flops that
                               much late or early (half their range in
                               flat timing, about 7% of the insertion:
                               29.5 ps at SS in the release 1.1 sign-off
                               run). The lane reads an output's reference
                               pin on the launch's side, so its SDC adds
                               the spread to every output, and to every
                               input's hold for the spine's registers. At
                               FF the 21 ps of the longer release 1.0
                               tree are kept, above the 17.0 ps measured,
                               since there the spread sets only hold
scan port budget, 600 / 313    the spine side of the lanes' scan ports
ps (out), none (in)            holds the top port's own 377 ps as well.
                               The setup of scan_in is not timed in func
                               at either level, since scan flops ignore SI
                               while scan_en is low; in shift both take
                               4,400 ps
output hold 16 ps              the spine's clock gates and flops are
                               clocked up to 13 ps after the lanes' mean,
                               so every lane output holds 16 ps beyond the
                               hold uncertainty
static IR drop 0.5% / 2.5%     the 3% of each rail is split, because the
                               drops of the levels add. The lane is fed over
                               its whole area, and the top carries the
                               current of all 28 macros
bump pitch 34.56 um            within 35 um, since the macros' estimated
                               84 mW on about 0.048 mm2 would drop about 2%
                               in the top alone at a 50 um pitch. The
                               measured 281.9 mW of section "Power by
                               level" supersedes that estimate, and the
                               top's IR drop was measured against the bump
                               array set out in "Top IR drop"
hold margin 15 ps in the lane  register-file inputs ended 2.4 ps above hold
                               at FF with 10 ps, and flat timing reads hold
                               inside a lane 4 to 6 ps worse than the lane
                               alone
tree matching                  the earliest, mean and latest insertion
                               of the lane's flops at SS are written by
                               its build,
                               and the top's tree delays the early side at
                               the root until the middle of the lanes'
                               arrival range is at or after the spine's,
                               by less than one buffer
=============================  ==============================================


Power by level
--------------

Power comes from signoff's power check on the testbench's sustained workload
(``+test=workload``, a 16-bit draw at 4.00 triangles a cycle), at TT with the
routed parasitics, in the runs named above. At the top, each lane counts with
its own run's power. Every figure here is an estimate, since it rests on the
typical-only models of the register files and staging RAMs, and at the top
on the lanes' abstract views.

===========================  ==========  ==========  ==========  ===========
Level                        Total, mW   Macros, mW  Cells, mW   Planned
                                                                 macros, mW
===========================  ==========  ==========  ==========  ===========
``pce_lane``, each           61.5        50.1        11.3        15 (6 x 2.5)
``pce_top`` with four lanes  301.1       281.9       19.2        84 (28
                                                                 macros)
===========================  ==========  ==========  ==========  ===========

At the top, the macros' share holds the four lanes and the four staging
RAMs. The lane's six register files draw 8.4 mW each on this workload,
against the plan's 2.5 mW. The grid and the IR split were set from the
plan's macro figures, and the IR check takes its currents from the measured
power.


Resets
------

Every flop that holds control has a synchronous reset (valid bits, pointers,
counts, credits, tags and state), so that no control output is unknown after
reset. Storage that is always written before it is read has no reset, since
with the kit's flops a synchronous reset costs a gate a flop. Until its first
write such storage is unknown in a four-state simulation, and it is read only
behind the control bit in the table.

===========================  ========================  ==========  ==========================
Storage                      Unit                      Bits        Read only while
===========================  ========================  ==========  ==========================
Index beat payload           ``pce_idx_input``         256         ``beat_valid``
Vertex beat, pair and data   ``pce_vertex_pipe``       141         ``head_valid``
Write broadcast data         ``pce_vertex_pipe``       116         ``vw_even_valid``,
                                                                   ``vw_odd_valid``
Triangle spans               ``pce_assembly``          384         ``fresh_triangles``
Carried indices              ``pce_assembly``          64          ``carry_align``
Draw ID and base             ``pce_assembly``          74          ``draw_push``
Queue entries, order data    ``pce_lane_queue``        4 x 516     ``count``
Dispatch corners             ``pce_distributor``       384         ``tri_valid``
Result FIFO entries          ``pce_result_fifo``       4 x 1,188   ``count``
Survivor bus, token count    ``pce_prefix_sum``        416         ``group_valid``
Line registers               ``pce_packer``            1,024       the line's fill and strobe
Draw FIFO entries            ``pce_draw_fifo``         296         ``count``
Draw summaries               ``pce_axi_master``        560         ``summary_write``
W data                       ``pce_axi_master``        512         ``axi_wvalid``
===========================  ========================  ==========  ==========================

A line register's words past the fill reach staging unset, and leave on AXI
under a clear strobe. The kit's flops have only a QN output, so a flop that
drives a macro, a lane pin or a port directly would need an inverter. The
line registers, the W data, the dispatch corners, the write broadcast data
and the draw FIFO entries therefore hold the complement of their value, and
so do the result FIFO entries, whose read and-or then takes the true value.


RTL freeze
----------

The RTL is frozen at commit 74ba5a2 (the resized spine), with the testbench
of commit 92d829b. The lane's outline is fixed at 76.95 x 114.84 um, from
52% starting utilization at an aspect of 1.5. A later change to the RTL or
the outline needs a reason from a report, a review or a failing test, and
is recorded with it.


Physical design
---------------

Floorplan
~~~~~~~~~

The lane's outline comes from 52% starting utilization (standard cells and
macros over the core) at an aspect of 1.5, which gives a die of 76.95 x
114.84 um. Its six register files stand in two columns of three on the east
side with their pins facing west, and an 8 um channel between the columns
carries the outer column's pins. Every signal pin lies on the west edge in
the middle third of its height, on M4 and M6, with ``clk`` at the exact
middle. One third of the M6 tracks is kept free for the top in bands of
3.2 um every 9.6 um, and the M6 supply straps sit between the bands.

The top's die is two lane widths and the 75 um spine wide, and two lane
heights, a 10 um channel and the staging strip tall (233.23 x 356.13 um).
Lanes 0 and 1 stand east of the spine in R0 and lanes 2 and 3 west of it in
MY, so that every lane's pin edge faces the spine. The four staging RAMs
stand in two rows of two across the strip, with the west pair mirrored, so
that all their pins face the central column. Index, vertex, clock, reset and
scan pins lie on the south edge of the spine, and the AXI and completion
pins on the north edge above the central column.

Power
~~~~~

The lane has M1 and M2 rails, M5 straps, and M6 straps between the reserved
bands, which are its supply pins. The plan estimated each register file at
about 3.6 mA (2.5 mW) from its typical-only model, and gave it M5 straps of
its own, 0.312 um wide, seven a net, tied to its M4 supply bars below and to
the M6 straps above. On the sustained workload a register file was measured at
8.4 mW (section "Power by level"), and that figure, not the estimate, feeds
the IR check. A macro strap is carried past the macro's edge to the next M6
strap of its net when that strap lies inside the 2 um halo. The middle row of
register files is then fed from four VSS straps instead of two, and the south
row from four VDD straps instead of three. The register files have no layout,
so their M4 supply bars are drawn as grid shapes too. Without them each V4
landing would stand alone in the GDS, 96 nm tall, which breaks the M4 width
rule (M4.W.3).

The top has M1 and M2 rails, M5 and M6 straps in the spine and the strip, M7
straps upright over the whole die, which cross the lanes' M6 pins, and M8 and
M9 straps over the whole die. The top is fed from bumps on M9
(``signoff/pce_top.bumps.toml``, written by ``scripts/bumps.tcl``): an array
of 12 um pads, 21.6 um apart across the M9 strap pairs and 17.28 um apart
along them, with the rails alternating, so that each rail has a bump in every
21.6 x 34.56 um. Each pad feeds the strap of its rail under it over its whole
width.

The lane's abstract states its M6 supply pins as segments of one M5 pitch
(2.16 um), laid over each strap. The top's IR analysis draws a hardened
block's current at the centre of each pin shape, and with one shape a strap
the lane's whole current entered each strap at its middle, up to 5.4 um of
M6 from the nearest M7 cut. On the layout of the top closure run that put
the drop at the lanes at 3.4% on VDD, and with the segments it was 1.2%
(diagnostic runs in "Top IR drop").

Clock
~~~~~

Each level's tree is built to the SDC's clock-path slew limit of 60 ps at SS.

The lane's tree is built by the tree builder from the ``clk`` pin, with
BUFx4, BUFx8 and BUFx12. The register files' clock pins are taken off the net
first and hung on the finished tree: a BUFx4 on the spot of a leaf buffer,
fed from that leaf's branch, drives a BUFx16f beside the macro, since each
clock pin is 25 fF. A register file therefore sees one buffer more than the
flops. Only leaves fed from the pin through buffers alone are used, never one
behind a clock gate, and each branch feeds at most one macro while a free one
is near.

The top's spine tree is built first, by the tree builder from the ``clk``
pin with a buffer at least every 30 um. The wire buffers between the pin and
the tree's root are then removed, and a trunk of BUFx12f buffers every
50 um climbs the spine from the pin to the root. The root lies at the
spine's centre line, midway between the lane taps. From the root, one
buffer feeds the spine tree and another the H-tree, whose bar runs east and
west to a branch buffer 4 um inside each lane's pin edge, and whose branches
run north and south to a tap buffer beside each lane's ``clk`` pin. The
script finds every position from the lanes' pins and the die, so the tree
follows the floorplan. A trunk or branch buffer that would stand under an
M7 supply strap is moved off it, to the next gap between strap pairs, so
that its upright run has M7 tracks above it. Both branch buffers stand in
the row nearest the root, in that row's orientation, and are fixed before
legalization, so that their input pins lie on the same M6 tracks and the
bar can run straight between them. Left at the root's height, between two
rows, they were legalized into neighbouring rows with opposite orientations,
0.27 um apart, and the detailed router joined the bar's M6 tracks with M5
jogs in the second release 1.1 build. In one row the bar still stepped up a
track at the root in the third release 1.1 build, where the trunk landed on
M6 at the root buffer's input on the track under the bar's: the root buffer
stood in the row above the branch buffers' and the spine branch buffer in
the row below. So the whole root stack, the spine branch, root and H-tree
buffers and the delay buffers, stands from 1.5 um above the taps' middle, at
least three rows clear of the bar's row, and the trunk passes the bar on M7.
In global routing only the
trunk and H-tree nets are held to M6 and M7. The spine tree's own nets take
the signal layers, since held there as well they crowded M6 and M7 around
the root. The staging RAMs hang on the spine tree as the
register files do in the lane.

A lane's flops sit behind the H-tree and the lane's own tree. The lane's
build writes the earliest, mean and latest insertion of its flops, and the
top's tree script adds BUFx12f buffers at the root, on the spine branch or
on the H-tree, whichever is early, until the middle of the arrival range at
the lanes' flops at SS is at or after the middle of the range at the spine's
flops, by less than one buffer. The lanes are never left early, since the
lane's output hold budget takes the spine's flops and gates as clocked at
most 13 ps after the lanes' mean. The rule before, middles within half a
buffer, stopped on a figure that the tree's geometry crossed: with three
buffers the lanes were 8.3 ps early in the third release 1.1 build, which
took a fourth, and 7.6 ps early once the root stack moved clear of the bar,
which stopped at three, half a buffer being 8.1 ps. The
register files' read clocks are left out on both sides, as the staging
RAMs are at the top: counted in, they arrive 20 to 40 ps after the lane's
latest flop and raised the lane's middle by 20 ps, so that the spine was
clocked about 26 ps after the lanes in the top's third closure run.

Scan
~~~~

Flops are swapped to their scan twins after the floorplan and stitched by
location after placement, four chains in each lane on its own
``scan_in[3:0]`` and four in the spine on the top's ``scan_in[3:0]``. The
top's ``scan_in[19:4]`` and ``scan_out[19:4]`` pass to the lanes' chains.
Each link inverts, since the scan flop has only QN. Once a lane's clock
tree is built, each of its chains is reordered so that flops on one clock
net follow each other, keeping the chain's flops and its first and last
flop. Before hold repair, a link between leaves of the tree had a median
hold slack of 4 ps, and one on a single leaf 18 ps, so that nearly
every link between leaves took a hold buffer. Hold on the scan links
is repaired with ``scan_en`` free, with the functional paths. Setup is
repaired with ``scan_en`` low, since it is static within a mode and its
tree cannot meet a functional cycle.

The top's ``scan_en`` reaches every scan flop, every clock gate's SE pin and
the four lanes' ``scan_en`` pins through a buffer tree that the tree stage
builds right after the clock tree and before repair. The placement buffers
on the net are removed, and the sinks are split by location into leaf
clusters of at most 24 pins within a half-perimeter of 40 um. Each upper
level groups at most 6 buffers within a span that grows by 100 um a level,
and one buffer at the centre of the last level hangs on the port buffer.
Buffers sit at their cluster's centroid and are legalised, then upsized
until every pin they drive sees at most 120 ps at SS on placement
parasitics. They are dont_touch, so setup repair cannot remove them, while
repair_design can still buffer their nets.

Global-route repair
~~~~~~~~~~~~~~~~~~~

After global routing, slew and capacitance are repaired to 65% of their
limits and setup to a margin of 20 ps, since the detailed route costs
about that much against the global route's estimate. At the top, the L
cells of every setup path within that margin are then swapped to SL, in
rounds, as the ECO stage does on the routed wires, before hold is
repaired. On a tree with the root stack clear of the bar the repair
stopped 14.1 ps short at ``idx_ready`` with eight L cells left on the path,
where on the third release 1.1 build's tree it had ended 8.9 ps over; the
swaps do not depend on which way the repair's search went. The lane's
repair leaves no failing endpoint, and the lane takes no swaps.

ECO
~~~

The routed layout is judged in both modes at both corners on extracted
wires before fill. Where only setup or slew fail, the cells on the failing
paths and the drivers of the failing pins are swapped from L to SL. The two
flavours share every shape but the implant layer, so no wire moves and no
reroute follows. A clock gate whose enable still misses setup is swapped
last, and returned to L if hold then fails, since its gated branch arrives
earlier in SL. The timer's slew check leaves out the SDC's clock-path
limit of 60 ps, so the stage reads the input pins of every clock net
against it and swaps the driver of a net over it in the same way, held
tree cells included. Anything else is repaired by resizing and buffering,
and the whole layout is routed again from its guides, which costs as much
as the first detailed route. The repair's hold buffers are capped at 2% of
the cells; the judgement after the reroute decides whether that was
enough.


Release
-------

Release 1.0 is made with ``signoff run --release`` on both levels, from the
routed databases of one ``make -j 2 signoff NUM_CORES=8`` run from a clean
checkout. Nothing may be open. If a miss still stands after three
different, well-founded attempts, the release is not signed off, and the
README lists the miss with its best figure and cause.

Release 1.0 is marked at commit ab24067, whose flow built the
release sign-off run (runs/release_signoff.rst), and it is not signed off.
``signoff run --release`` passes on both levels on that run's databases,
and flat timing meets every target, but two shares of the lane's port
budgets are short: the lane's share of the results by 7.2 ps at SS in mode
``func`` (the spine's share keeps 15.9 ps), and the spine's hold share of
the index inputs by 0.3 ps at FF in mode ``shift`` (see the integration
notes, section "Port budgets of the lane"). The budgets were judged in three
runs: the third closure run (the results' spine side 5.0 ps over), the
clean sign-off run (35.9 ps over on the results and 58.0 ps on the scan
inputs), and the release sign-off run, after the new split.

Release 1.1 was to take in the lane's port budgets with the top clock's
spread, a spine tree without chains of balancing buffers, one global-route
script for both levels, and the crosstalk bound as a make target. Its
sign-off run (runs/release_1_1_signoff.rst), one ``make -j 2 signoff
NUM_CORES=8`` from a fresh clone of 74ecab3, did not sign off, so release
1.1 is not marked. The lane gives SIGNOFF PASS with the release bars. At the
top one 84-load net exceeds the slew limit, the spine's share of the results
is 19.6 ps short, and flat timing reads a scan input's path into a lane,
false in mode ``func``, at -4.3 ps.

The second release 1.1 build (runs/release_1_1_second_build.rst) continued
that run's build at cae9916, with a fanout limit of 32 in the top's
placement repair, the results split 753 / 160 ps from that run's flat
figures, and the lanes' false path on ``scan_in`` in the top's
constraints. Signoff gives SIGNOFF PASS at both levels on it, and the port
budgets and flat timing pass in both modes at both corners. Release 1.1 is
not marked yet, because the build was not made from an empty ``build/``
and one H-tree net has three short M5 jogs, which ``make htree_layers``
fails.

The third release 1.1 build (runs/release_1_1_third_build.rst), one make
from an empty build at 8c4fcdc, took in the branch buffers' common row.
Signoff gives SIGNOFF PASS at both levels on it, with and without the
release bars, and every own check passes but ``make htree_layers``: the
bar now runs on one M6 track, but steps around the trunk's M6 landing at
the root buffer with two M5 jogs. Release 1.1 is therefore still not
marked.

The fourth release 1.1 build (runs/release_1_1_fourth_build.rst), one make
from an empty build at 34da15d, took in the root stack clear of the bar
and the latency match that never leaves the lanes early. Signoff gives
SIGNOFF PASS at both levels on it, with and without the release bars, and
every own check passes but ``make htree_layers``: the two jogs at the root
are gone, and one new jog lies where the bar's M7 drop, taken in the east
branch's column, meets the bar's track. Three different cures have missed
that check, so it stays open in ``signoff/pending`` with its figure and
cause, and release 1.1 is marked at 34da15d. The flavour swaps after the
top's global-route repair (87ea3fe) and the driver's column for a tied
M7 drop (017407a) came after it and are judged on a continued build in
the same run record.

The fifth build (runs/fifth_build.rst), one make from an empty build at
daf1217, took in both. The lane's assertions were restored while it ran,
with the same netlists at both levels. Signoff gives SIGNOFF PASS at both
levels on it, with and without the release bars, and every own check
passes, ``make htree_layers`` included. The top's setup margin is +1.3 ps
at SS. At eaeac25 the counts that arm the lane's assertions
became simulation code outside them, again with the same netlists, and
``make signoff`` on the fifth build's databases gave SIGNOFF PASS at both
levels once more (runs/assertion_arming.rst).
