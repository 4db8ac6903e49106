Spine storage and muxes resized
===============================

``make DESIGN=pce_top synth`` on commit 1eccf9f gave the top 62,731 cells, of
which 59,178 count as logic, against the 42,000 that the size check allows.
The spine was reworked in its own RTL only. The lane's RTL, its ports and the
synthesis script are unchanged, and the lane still synthesises to 20,693
cells. After the changes below the same command gives::

    cells 49867
    logic_cells 47008
    area_um2 13301.207360

This is 12,170 logic cells fewer, but still 5,008 over the bar, so the size
item stays open.


Where the cells were
--------------------

The flow's synthesis steps were run on the top with the hierarchy kept, to
split the count by module. Such a run counts more cells than the flat one,
since no logic is shared across module edges, so its totals are only a guide.
The figures below are logic cells of that run, flops included.

============================  ==========  ==========  ================
Module                        Before      After       Flops after
============================  ==========  ==========  ================
``pce_result_fifo``, four     12,172      11,308      4,836
``pce_lane_queue``, four      8,980       6,924       2,152
``pce_distributor``, own      8,404       6,632       509
``pce_axi_master``            6,882       5,061       1,317
``pce_range_check``           6,711       4,981       0
``pce_tri_span``, six         6,228       4,896       0
``pce_packer``                5,956       4,958       1,060
``pce_prefix_sum``            5,039       4,369       525
``pce_assembly``, own         4,102       4,084       609
``pce_vertex_pipe``           2,993       2,604       460
``pce_draw_fifo``             1,046       888         303
``pce_idx_input``             810         554         265
Others                        48          48          5
Sum                           69,371      57,307      12,041
============================  ==========  ==========  ================

In the flat netlist after the changes, black-boxing one module at a time
shows the four result FIFOs taking 10,016 cells (4,836 of them flops) and the
four dispatch queues 6,253 (2,152 flops). Their read and-or is the largest
part of the logic that is left.

Flops were 12,045 of the flat count, and every one had a synchronous reset.
With the kit's QN-only flops such a reset costs a gate a flop, and a flop that
drives a macro, a lane pin or a port without logic between costs an
inverter. The rest is mostly wide muxes.


Changes
-------

Each change keeps what is seen at the top's ports. The first, on its own,
took the flat count from 59,178 to 56,642 logic cells. The flat effect of
some of the later ones, each measured against the run before it, was
-1,700 for the queue's parity inputs, -1,100 for its one-hot head read,
-1,100 for the decoded window read and -700 for the inverted result FIFO
entries.

- Storage that is always written before it is read lost its reset. The
  implementation plan lists it under Resets with the control bit that covers
  it. Control flops keep their reset.
- The line registers, the W data, the dispatch corners, the write broadcast
  data and the draw FIFO entries hold the complement of their value, so that
  a flop's QN output drives the pin directly. The result FIFO entries are
  held inverted as well, which suits their read and-or.
- The W data and the survivor bus are loaded through a clock gate each, in
  place of an enable mux. Both gates take ``scan_en``, which gives 126 clock
  gates at the top.
- The range check finds the draw's running highest pair as the higher of each
  two triangles and then the highest of three, with 9 comparators instead of
  21. The range flags are unchanged.
- The triangle span compares its pairs with one greater-and-equal tree, whose
  equal terms also serve the degenerate check, and adds the look-back to the
  low six bits, passing only the carry to the upper ones.
- The packer rotates the survivor words into the line in four shared stages,
  one for each bit of the fill, in place of a separate 16-way select for each
  line word.
- The prefix sum takes each survivor slot from the lanes' heads directly,
  without first rotating the heads into service order.
- A dispatch queue has one write input for each slot parity, since the first
  and second item of a cycle always land in slots of opposite parity, and
  reads its head with the one-hot read pointer.
- The token's dropped count is written into the token's queue entry when it
  is assembled. The two count registers and the dispatch mux between corners
  and count are gone. The other corner bits of a token are left as they
  come, and the lane does not read them.
- A window valid bit is read with the low three slot bits decoded and a
  16-way select on the rest, in place of a 128-way binary mux.

The range check, the triangle span and the packer's rotation were each proved
equal to the versions of commit 1eccf9f for every input, by a SAT miter in
Yosys. The proof was seen to fail on a span whose reach carry was shifted by
one bit. The other changes rest on the testbench.

The first version of the packer's rotation indexed its words with a size cast
of a difference that goes negative. The testbench passed on the RTL, but
``read_slang`` read the cast differently, and the mutants check, which first
runs the testbench on the design as Yosys reads it, failed every test (words
of a line came out as zero). The index is now taken modulo 16, which the
proof above covers.


Gates
-----

==================================================  ====================================
Check                                               Result
==================================================  ====================================
``python3 -m unittest discover -s tests/model``     32 tests, OK
lock, design, bench, mutants                        lock N/A (no lock folder), design
                                                    and bench pass,
                                                    ``triangles_per_cycle`` 4.00,
                                                    mutants 27 of 30 (90%) and 20 of 20
                                                    in control logic
``tests/latency/run.sh``                            LATENCY PASS, worst 17 cycles (15 to
                                                    17 at peak rate, 14 to 17 at one
                                                    survivor in 20, 15 for one triangle)
``make DESIGN=pce_top synth``                       49,867 cells, 47,008 logic
size                                                OPEN, 47,008 logic cells against at
                                                    most 42,000 (on the pending list),
                                                    no unmapped cell type
==================================================  ====================================

The mutants that survive are the two known ones (``ready_before`` in the AXI
master and a lane result credit) and one in the span's new greater tree, a
term stuck at 0 in the second triangle's first comparison.


Tried and left out
------------------

These were synthesised flat and made the top larger or left it as it was:
a binary read pointer in the result FIFO (+2.1k), the FIFO bypass folded into
its read and-or (+0.1k), inverted queue entries (no change), an inverted index
beat and survivor bus (+0.7k), thermometer masks for the skipped pairs
(+0.7k), and a four- or two-bit decode in the window read (+0.6k). Yosys had
already merged the W strobe's four copies of each word strobe. Mapping with
ABC for area alone, a change to the synthesis script that would also change
the lane, gave only 0.8k fewer, so it was not made. Counts move by a few
hundred cells between runs of small RTL changes, so effects below that are
not told apart from noise. The last change, splitting the vertex port
register into its reset and unreset parts, renames registers only and moved
the flat count by +277.


Not checked
-----------

The top was not placed, so timing after these changes is not known. Two
paths grew: the running highest pair now passes two comparators in series
before ``draw_high``, and the token's dropped count now passes the item and
queue write muxes. The four-state reset simulation was not run, because
Icarus 13 does not compile the spine's RTL (variable indices in
``always_comb`` assignments, used also in code older than this change).
Equivalence of the synthesised netlist was not run.
