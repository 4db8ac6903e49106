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

These survivors remain. Each was read and judged unobservable at the ports,
so no test can catch it:

- top 4, ``pce_axi_master`` ``ready_before`` stuck at 1: after a W stall the
  next beat is fetched one cycle earlier and a dropped fetch is read again.
  Data and order are unchanged, and the specification sets no W timing.
- top 6, the assembly's degenerate compare of corners 1 and 2 at bit 25: the
  flag only decides whether an in-range triangle is tested, corners that
  differ in bit 25 are never in range, and the lane repeats the full
  degenerate test.
- top 22, the lane's result-credit test with bit 1 stuck at 0: the lane stops
  two credits early, which only delays results while its result FIFO is
  nearly full.
- lane 20, the even-bank read enable of corner 0 stuck on: it adds reads whose
  data the bank select never takes.
- lane 106, one queue entry not cleared in reset: the entry is marked empty
  and is always written before it is read.
