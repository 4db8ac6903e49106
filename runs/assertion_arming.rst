Assertion arming and sign-off at eaeac25
========================================

The lane's queue, credit and register-file checks are armed once the
module's ``rst_n`` has been low for 8 edges in a row. Up to d53f3a4 the
count and flag that arm them lived in the actions of ``assert (rst_n)``.
While assertions are off their actions do not run (IEEE 1800-2017,
assertion control system tasks), so a simulation that turned assertion
checking on only after its first reset never armed the checks, and a
credit beyond 12 or a read and write of one word at one edge passed
silently there.

At eaeac25 the count and flag are ordinary simulation code in
``pce_tri_queue`` and ``pce_position_cache``, behind ```ifndef SYNTHESIS``
with the checks they arm. ``read_slang`` defines ``SYNTHESIS``, so the
synthesis read sees none of it. ``pce_lane``'s credit check still reads
the queue's flag. Both levels' netlists written by ``flow/synth.tcl`` at
eaeac25 are byte-identical to the fifth build's, which were routed
(compared with ``cmp``), and signoff's design check finds no place where
one tool reads other code than another, assertions aside.


Assertion test
--------------

``tests/assertions/run.sh`` can now hold every assertion off until each
harness lane's first reset is over (``+assertions_after_reset``, with
``$assertoff`` and ``$asserton``). Two passing runs and the five
broken-rule runs were added in that form. On d53f3a4's RTL the five new
runs end with no assertion and the test fails::

    violate_credit_8_after_reset: FAIL (0.0 s): no assertion fired: LANE FAIL depth 8 cycle 494: violation credit not caught
    violate_full_4_after_reset: FAIL (0.0 s): no assertion fired: LANE FAIL depth 4 cycle 514: violation full not caught
    violate_collision_8_after_reset: FAIL (0.0 s): no assertion fired: LANE FAIL depth 8 cycle 494: violation collision not caught

At eaeac25, in the own checks of the make below::

    lane_after_reset_seed1: pass (1.3 s)
    violate_credit_8_after_reset: caught (0.0 s): pce_lane: result credit returned beyond 12
    violate_full_4_after_reset: caught (0.0 s): pce_tri_queue: push into a full queue
    violate_full_16_after_reset: caught (0.0 s): pce_tri_queue: push into a full queue
    violate_collision_8_after_reset: caught (0.0 s): pce_position_cache: read and write of word 5 at one edge, corner 0
    violate_pop_8_after_reset: caught (0.0 s): pce_tri_queue: pop from an empty queue
    ASSERTIONS PASS

The runs from random start with assertions on throughout, the lane's and
the top testbench's, pass as before.


Sign-off
--------

``make -j 2 signoff NUM_CORES=8`` ran at eaeac25 on the fifth build's
``build/``, from 02:01 to 02:50. Synthesis ran again at both levels and
wrote the same netlists, so no later stage ran; only the routed pictures
were drawn again, from the same GDS. Both sign-off runs and every own
check ran anew (lane sign-off 02:02 to 02:14, top 02:14 to 02:49, own
checks 02:06 to 02:23)::

    SIGNOFF PASS pce_lane: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS pce_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    ASSERTIONS PASS

The working copy stood beside the specification's lock, so ``lock`` ran
and passed in both runs. The drc deck read 173 of the top's 864 windows
and 36 of the lane's 96.

``signoff run --release`` then ran on the same databases at a5cd98d,
which changes only records, both levels side by side (lane 4 threads, top
8), 02:51 to 03:20::

    SIGNOFF PASS pce_lane: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS pce_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Every figure equals the fifth build's: lane setup +1.8 ps, hold +29.2 /
+6.6 ps, IR drop 0.452%, 61.6 mW; top setup +1.3 ps, hold +25.3 /
+4.2 ps, IR drop 1.22%, 301.8 mW. The mutant
survivors are unchanged (lane 20 and 106, top 5 and 22), since mutants
run on the RTL as Yosys reads it, without the checks.


Not run or open
---------------

- The crosstalk bound was not run again; the layout is unchanged, and its
  -12.0 ps stands open as in the fifth build's record.
- The assertion harness still reads the queue's internal count to prove
  that the queue was full, checks no keep or cull result, and forces the
  pop from an empty queue, which the lane's ports cannot cause.
