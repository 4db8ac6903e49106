Mutants against the testbench
=============================

``signoff run --only lock,design,bench,mutants`` on both configurations,
first from commit 3478e47 and again after the testbench gained its backlog,
slot-walk and bit-walk cases (commit "Testbench: backlog under AXI stalls,
undelivered corner at every slot, one-bit corner pairs").

=============  =====================  =====================
Configuration  Before                 After
=============  =====================  =====================
``pce_top``    24 of 30, 17 of 20     27 of 30, 20 of 20
``pce_lane``   27 of 30, 18 of 20     29 of 30, 19 of 20
=============  =====================  =====================

The bars are 85% of the 30 drawn over all modules and 70% of the 20 drawn in
control logic, so the top failed its first run at 80%.

Most survivors of the first draw showed only with a backlog: the lanes'
queues and the spine's result FIFOs fill only when the AXI slave stalls long
enough to fill the 128 staging lines. The ``axi`` run now ends with seven long
draws under sustained AW, W and B stalls and fails unless ``idx_ready`` was
held low for at least 100 cycles in a row (555 were measured). A walk over
all 128 slots with one undelivered corner, and corners that differ in a
single bit, caught the rest but one.

The survivors of that draw were read and judged unobservable at the ports.
Its top 4 and top 22 are the same mutants as survivors 5 and 22 of the draw
below, where they are described. The others are these:

- top 6, the assembly's degenerate compare of corners 1 and 2 at bit 25: the
  flag only decides whether an in-range triangle is tested, corners that
  differ in bit 25 are never in range, and the lane repeats the full
  degenerate test.
- lane 20, the even-bank read enable of corner 0 stuck on: it adds reads whose
  data the bank select never takes.
- lane 106, one queue entry not cleared in reset: the entry is marked empty
  and is always written before it is read.


Corner-order walk
-----------------

A later ``signoff run signoff/pce_top.toml --only
lock,design,bench,coverage,mutants`` drew a different set for the top and left
three survivors::

    survivor 5 (all): rtl/pce_axi_master.sv:423: the value after 'ready_before <= 1'b0;' stuck at 1, in the logic of u_back.u_axi_master.ready_before
    survivor 22 (all): rtl/pce_lane.sv:245: u_lane0.result_credits[1] stuck at 0 in 'result_credits != '0', in the logic of u_lane0.queue_pop (Yosys's $reduce_bool, pin A, bit 1 of 4)
    survivor 27 (all): rtl/pce_tri_span.sv:24: 'equal[i + width] & equal[i]' stuck at 0 in 'equal[i + width] & greater[i]', in the logic of u_front.u_distributor.u_assembly.g_span[1].u_span.order01

Survivor 27 cuts one term of the pair compare between corners 0 and 1 of the
second triangle place in a beat. When the pairs agree in bits 24 to 30 and
bit 16 to 23 decides, corner 0 is taken as the lower one. For corners on
pairs ``0xffff`` and ``0x10000`` with a third corner 56 pairs up, the lowest
corner is then read one pair high and the triangle is tested, although the
residency rule puts it one pair out of range. No case had two corners on
adjacent pairs across a carry of a high bit, so the compare tree was only
exercised at its low bits.

The residency case now ends with a walk over every bit ``k`` that the index
size allows (0 to 30 with 32-bit indices, 0 to 14 with 16-bit ones). Two
corners sit on pairs ``2^k - 1`` and ``2^k`` (with random bits above), the
third 56 pairs up (kept untested) or 55 pairs up (tested and culled), in all
six corner orders. Each draw repeats its triangle over every place in a beat.
This adds 552 draws and 6 us of simulated time to the ``model`` run. With the
survivor written into a copy of the RTL (the term forced to 0 in ``order01``
of ``g_span[1]`` only), ``signoff run --only bench`` passed with the old cases
and failed with the new ones::

    FAIL  bench        14 of 15 items passed, 86 s
    BENCH FAIL: draw d1f35456: record ...00000003000000050000000300...09, expected ...0000000500000005000000050...0f

=============================  ======================  ======================
Check                          Before                  After
=============================  ======================  ======================
``pce_top`` mutants, all       27 of 30 (90%)          28 of 30 (93%)
``pce_top`` mutants, control   20 of 20 (100%)         20 of 20 (100%)
=============================  ======================  ======================

After the walk the same command caught survivor 27 in the ``model`` run.
Lock, design, bench (15 of 15) and coverage passed. The other two survivors
change no data, order or stated bound at the ports:

- top 5, ``ready_before`` stuck at 1 (rtl/pce_axi_master.sv line 423): the
  beat fetch is never held back after a cycle with ``axi_wready`` low. It
  only differs from the design while ``axi_wvalid`` is high and
  ``axi_wready`` was low in the cycle before. A slave that holds
  ``axi_wready`` high gives no such cycle, and one that lowers it only while
  ``axi_wvalid`` is low stalls no beat, drops no fetch, and only sees a beat
  fetched one cycle earlier. Neither can lengthen the 17-cycle latency or
  lower the sustained rate (the ``workload`` run gives 1025 cycles with and
  without it). Under W stalls the extra fetches are dropped and read again
  from the committed position, and staging reads lose every bank conflict to
  line writes, so data and order are unchanged and only the cycle of a W beat
  moves. The specification sets no W timing under stalls.
- top 22, lane 0's credit test with bit 1 stuck at 0 (rtl/pce_lane.sv line
  245): the lane stops at two result credits instead of none, so it holds at
  most 10 results between its triangle queue and the prefix sum instead of
  12. The result that a returned credit lets through reaches the prefix sum 8
  cycles after the one that freed it was taken (``res_credit``, its input
  register and the credit count, then stages 5 to 9), so 10 credits keep the
  lane at one triangle a cycle, and while the prefix sum is behind the result
  FIFO never runs dry. The results therefore reach the packer in the same
  cycles. Only the two triangles held back in the lane's queue can hold the
  index port back earlier, which shortens the latency from the index port
  rather than lengthening it. The ``workload`` run gives 1025 cycles with and
  without it.
