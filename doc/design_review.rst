Pignut-PCE design review
========================

The architecture plan was reviewed before any design work, and again by a
second reading of the plan against the requirements. Each finding below has
a failing case that was worked through the plan step by step. The table
gives the fix, or the reason for none, and the test or run that covers it.
Findings R1 to R12 come from the first review, S1 to S4 from the second, and
D1 to D3 were found while the units were designed.

Severity is high where data is lost or corrupted, or the engine stops, and
medium where a rate or a budget is missed.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A carry of only two indices between beats caps 16-bit draws at 2.67
       triangles a cycle: a beat and its carry hold 5 or 6 triangles and only
       4 leave a cycle.
     - high
     - Assembly buffer of 32 indices and a registered ``idx_ready`` that
       keeps three beats in four cycles.
     - Testbench run ``workload`` (``FIGURE triangles_per_cycle``), run
       ``alignment`` with draws ending at every alignment of the last beat.
   * - R2
     - The next draw's triangles are checked against the previous draw's
       vertex window when both use the same indices.
     - high
     - One-bit draw tag on triangles, tokens and the window. A triangle
       waits while its tag differs from the window's.
     - Run ``boundary``: back-to-back draws with equal indices and opposite
       facing, the second stream delayed by 0 to 40 cycles.
   * - R3
     - A triangle of span 125 with an odd lowest corner can never become
       resident, and waits for ever.
     - high
     - Replaced by the in-range rule of the interface specification: a
       triangle that cannot be tested is kept untested at once, and a
       waiting triangle always gets its vertices.
     - Run ``window``: (1,2,126), (0,1,125), (1,2,127), (0,1,126), spans 109
       to 113 and 123 to 127 of both parities, under the watchdog.
   * - R4
     - Survivors wait in the open line, so the 17-cycle latency fails at
       ordinary cull rates.
     - high
     - The open line is written to staging whenever it gains indices and
       its bank is free, and again when it closes.
     - Latency check at peak rate, at one survivor in 20 and for a single
       triangle.
   * - R5
     - A queue depth below the credit loop starves a lane.
     - medium
     - The queue's credit loop is counted in the interface specification
       and the result FIFO's in the implementation plan. Queue depth and
       result FIFO depth cover them.
     - Run ``workload`` at the chosen depth.
   * - R6
     - With no triangle waiting, the vertex port runs past triangles still to
       come, and most of a grid mesh goes out untested.
     - high
     - The vertex throttle limits accepted pairs to 8 beyond the highest
       corner seen up to the oldest waiting triangle.
     - Run ``window``: 32 x 32 grid at full vertex rate. Run ``model``:
       cases ``grid16`` and ``grid32``. Kept-untested count 0 in each.
   * - R7
     - A draw with no triangle never releases the next draw and writes no
       record.
     - high
     - End-of-draw token issued when the last beat is taken. Leftover indices
       are dropped and counted.
     - Run ``alignment`` and the model's ``short_draws`` case: draws of 0,
       1, 2, 3 and 17 indices between normal draws, each record checked.
   * - R8
     - A reset of the engine alone corrupts memory through a half-sent
       burst.
     - high
     - ``rst_n`` is asserted with the reset of the fabric port and both
       sources. Ready signals stay low until the lanes leave reset.
     - Run ``reset``.
   * - R9
     - The top's M8 straps run beside the lanes' M6 supply pins and never
       cross them.
     - high
     - M7 vertical straps over the lanes and the spine.
     - Top power grid of the first flow, grid and macros checks of the top's
       sign-off run.
   * - R10
     - Two banks of staging macros do not fit the spine with their pins facing
       logic.
     - medium
     - Staging strip north of the lanes, pin edges facing a central column.
     - Top placement and its congestion map.
   * - R11
     - An IR split of 1% in the lane and 2% at the top leaves the top too
       little.
     - medium
     - Split 0.5% in the lane and 2.5% at the top. Bump pitch derived from the
       power estimate.
     - The ir check of each level in "Fifth build, from an empty build"
       (equal to the third and fourth builds'): lane 0.45% on VDD and 0.39%
       on VSS, top 1.22% on VDD and 1.10% on VSS, as in "Release sign-off
       run" (flow at 1bd93fb), after the causes in the run record "Top IR
       drop" were fixed.
   * - R12
     - A one-bit draw tag aliases when an empty draw lets the index side run
       two draws ahead.
     - high
     - A configuration packet is held while the vertex stream of the draw
       before it has not started.
     - Run ``boundary``: A, an empty B, then C with equal indices and
       opposite facing, C's stream delayed.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A vertex pair after a gap in pair indices restarts the window and
       overwrites a slot in the same cycle as a resident triangle reads it,
       so a visible triangle can be tested with another vertex's position.
     - high
     - No restart loses vertices. Accepted pairs are limited to 8 beyond
       the highest corner up to the oldest waiting triangle, and a triangle
       is tested only within 55 pairs of the highest corner so far, so no
       accepted pair can reach a slot that is still to be read. The
       position cache fails on a read and a write of one word at one edge.
     - Run ``window``: a pair after a gap that maps onto a slot being read.
       The position cache's assertion in every run.
   * - S2
     - Whether a triangle is culled depends on the relative timing of the
       index and vertex ports, so no untimed model can predict the output.
     - high
     - Tested or kept untested is decided from index order and the vertex
       stream alone (the in-range rule).
     - Run ``window``: one draw with and without a pause of the index
       source between two triangles. Random port gaps in every run against an untimed
       scoreboard, and the model's cases.
   * - S3
     - The fifth triangle of a 16-bit beat, with a bank conflict, takes 18
       cycles to staging.
     - high
     - The result FIFO is bypassed when empty, so both waits fit in 17.
     - Latency check with the fifth triangle and a closed-line write to its
       bank.
   * - S4
     - An empty last vertex beat with pair index 0 restarts the window and
       leaves waiting triangles untested.
     - high
     - The pair index of a beat with no valid vertex is ignored. The beat
       only closes the stream.
     - Run ``window``: an empty last beat with pair index 0 while a
       back-facing triangle waits.

Found in design
---------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - With the throttle in force, a triangle waits for vertex 10 while the
       next beat at the vertex port has skipped to pair 60, beyond the
       throttle's limit. The beat is held, the triangle waits for it, and
       the engine stops.
     - high
     - A corner is taken as not delivered as soon as the beat waiting at the
       vertex port, of the same draw, skips past it.
     - Run ``window``: wide triangles and skipped pairs under the watchdog.
   * - D2
     - A degenerate triangle would read the cache although its outcome
       needs no position, and its read can meet a write of the same word.
     - medium
     - Degenerate triangles are sent with no cache read and culled first.
     - Run ``cull`` with degenerate triangles, and the position cache's
       assertion.
   * - D3
     - A beat whose pair index goes backwards would rewrite slots of
       vertices still to be read.
     - high
     - Its vertices are ignored. Pair indices of a stream must rise.
     - Run ``window``: backward and repeated pair indices.
   * - D4
     - Draw D is open with no triangle yet, and the first beat of its stream
       is above pair 8, so the throttle holds it. The packet of draw D+1
       waits because D's stream has not started, and D is never closed.
     - high
     - A packet closes the open draw at once and holds only the opening of
       the next draw. The closed draw's token then releases its stream.
     - Run ``empty_open``: an open draw with no index whose stream starts
       above pair 8 (pairs 9 to 2^31 - 16), closed by the next packet, which
       comes before that stream or 60 cycles after the draw's own packet,
       after reset, behind a draw with triangles and twice in a row, under
       the watchdog. The run also fails if the packet never meets the empty
       draw before its stream has started. Run ``boundary``: an empty draw
       closed by its last beat or by the next packet, then a draw whose
       packet is late.
   * - D5
     - A triangle of draw D+1 waits for its draw's window, while the first
       beat of that draw's stream skips past the triangle's corners and is
       held by the throttle, so the window never starts.
     - high
     - The skip rule also applies to the first beat of the triangle's own
       stream: its corners below that beat are not delivered.
     - Run ``boundary`` and the model's ``vertex_stream`` case under the
       watchdog.
