Clean sign-off run
==================

Both levels were built from a fresh clone with an empty ``build/`` and
judged by one ``make -j 2 signoff NUM_CORES=8``, at commit 52acff2. The
make ran from 14:41 to 17:41 UTC: the lane's flow (26 min), then the top's
flow beside the lane's sign-off run, then the top's sign-off run beside
``make own_checks``. Its last line was an error, because one own check
failed::

    SIGNOFF PASS pce_lane: 29 passed; not applicable: lock, frozen, antenna, levels, faults
    SIGNOFF PASS pce_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    fail: 1 clock-tree pins over 60.0 ps, worst 60.9 ps
    make: *** [Makefile:397: signoff] Error 1

``lock`` is not applicable in a clone that has no locked files beside it.
``signoff lock`` in the working copy passes (``LOCK PASS``, 0 of 2 locked
files missing or changed).

Two attempts came first. At 7039443 the make stopped at once, because the
lane's views named the final netlist, for which no rule existed (a33991e
adds one). At a33991e it was stopped during the lane's detailed route to
take in the tree-guide change below, and started again from an empty
``build/``.

The one miss was repaired in the ECO stage (4a56458), and ``make -j 2
signoff NUM_CORES=8`` was run again in the same clone and build at that
commit. It redid the top's ECO stage and every stage after it. The stamps
of all earlier stages held the same hashes, so their inputs are those
that a clean checkout of 4a56458 would build, but that checkout was not
built from an empty ``build/``. See `Second make`_.


Changes carried by the run
--------------------------

- The guides of a held trunk or H-tree net are rebuilt on one M7 column
  when they change column in a row with no pin of the net (52acff2). In
  the third closure run the detailed router made such a change on the
  trunk with a 0.128 um step on M5. The driver's and the load's pins lie
  in neighbouring gcell columns, because ``BUFx12f`` has its input at the
  west end and its output at the east, and legalisation had moved one
  trunk buffer three sites. In this run the global-route stage rebuilt
  four nets::

      clock_layers: clknet_clk_trunk_1 rerun on M6 and M7, 0 guides below M6 dropped, 2 M7 columns before
      clock_layers: clknet_clk_root rerun on M6 and M7, 4 guides below M6 dropped, 0 M7 columns before
      clock_layers: clknet_clk_htree_west rerun on M6 and M7, 0 guides below M6 dropped, 2 M7 columns before
      clock_layers: clknet_clk_htree_east rerun on M6 and M7, 0 guides below M6 dropped, 3 M7 columns before

  and ``scripts/htree_layers.tcl`` then passed: 13 nets, 231 shapes, none
  off M6 and M7 away from a pin.
- The lane's insertion report counts its flops alone (59927b5). The top's
  tree added four delay buffers on the H-tree, and at the tree stage the
  lanes' middle was 5.3 ps later than the spine's at SS (``10_htree.txt``:
  taps 228.8 ps, spine 431.7 to 475.2 ps). Flat hold at FF in ``func``,
  -2.5 ps in the third closure run, is +7.8 ps.


Stages
------

========================  ====================================================
Stage                     Result
========================  ====================================================
lane, synthesis to views  26 min; detailed route 19.8 min, 11.1 GB
top 7 placement           15 min
top 10 clock tree         20 min
top 11 global route       16 min; overflow 0
top 12 detailed route     49 min, 29.6 GB; 22,018 violations after the first
                          pass, 0 at the end; setup -4.4 ps (8 endpoints) at
                          SS, hold +7.8 ps at FF (flow's own report)
top 12 ECO                5 min; 71 cells swapped from L to SL, setup +5.3 ps,
                          no reroute
top 14 final and views    4 min final, 3 min timing reports, 15 min LEF and
                          SDC, 1 min each Liberty corner
top sign-off run          25 min at 8 jobs, with the own checks beside it
========================  ====================================================


Sign-off runs
-------------

Lane: setup +55.1 ps at SS, hold +33.9 / +9.3 ps at SS / FF, IR 0.409% VDD
and 0.390% VSS, 23,993 cells placed, die 8,836.9 um2, drc on 36 of 96
windows, mutants 29 of 30 and 19 of 20. These figures equal those of the
lane closure run, and the ``rebuilt`` check found the committed lane views
equal to the ones built here.

Top::

    PASS  slack        36 of 36 items passed, 358 s
    PASS  ir           2 of 2 items passed, 615 s
    PASS  clocks       10 of 10 items passed, 876 s
    PASS  routing      6 of 6 items passed, 935 s
    SIGNOFF PASS pce_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

Setup +5.3 ps at SS (``read_mask[0]`` of distributor queue 2 into
``tri_untested[2]``), hold +22.9 / +7.8 ps at SS / FF (a result FIFO entry
into the AXI master's scan input). IR 1.22% VDD and 1.10% VSS, 1.63% and
1.49% with the lane's. Power 301.3 mW at TT on the workload. Clock-pin slew
at TT 44.3 ps at most. The drc deck ran on 173 of 864 windows. Mutants 28
of 30 and 20 of 20, with the same two survivors.


Own checks
----------

``make own_checks`` passed everything but the clock check at SS:

- flat timing in both modes at both corners: ``func`` setup +5.3 / +198.0
  ps and hold +21.3 / +7.8 ps (SS / FF), lanes to spine +35.1 ps setup at
  SS (+67.8 before, as expected from the later lane taps);
- clock check: insertion 393.5 to 447.6 / 238.4 to 272.2 ps, skew 54.1 /
  33.8 ps, tap spread 11.4 / 7.9 ps, and at SS one pin over the SDC's 60 ps
  clock-path limit::

      buffer            8710 pins, worst   60.9 ps at clkbuf_leaf_136_clk_regs/A
      over:   60.9 ps at clkbuf_leaf_136_clk_regs/A (buffer)

- cell shares: SLVT 4.65% (top), 0.00% (lane); hold buffers 4.59% and
  3.32%;
- H-tree layers, the abstract placed twice, scan shift (20 and 4 chains),
  reset and latency.

The floorplan check was not in ``make own_checks`` at 52acff2 (143e11d adds
it). Run alone on the same build it passed: 15,909 checks, 0 failed.

The pin over the limit is the input of one of 11 ``BUFx8`` leaf buffers on
``clknet_4_3_0_clk_regs``, driven by a ``BUFx12``. Neither the repairs nor
the ECO saw it: ``report_check_types -max_slew`` leaves out ``set_max_transition
-clock_path``, and with the routed parasitics its worst item stayed at
``idx_ready`` against the 320 ps data limit. The ECO stage now reads the
input pins of every clock net against the SDC's clock-path limit and swaps
the driver of a net over it to SL, held tree cells included (4a56458). Run
on this run's routed database, it swapped ``clkbuf_4_3_0_clk_regs`` and the
same setup cells as before::

    eco: clock driver clkbuf_4_3_0_clk_regs to SL, 60.9 ps at its loads
    after flavour swaps
    mode   corner  setup_wns  setup_tns  count  hold_wns  count   slew    cap  clkslew
    func   slow          6.0        0.0      0      22.9      0      0      0        0
    func   fast        199.4        0.0      0       7.8      0      0      0        0


Second make
-----------

The second ``make -j 2 signoff NUM_CORES=8``, at 4a56458 in the same clone
and build, ran from 17:50 to 18:53 UTC and ended without error::

    pce_lane: 12_eco
    pce_top: 12_eco
    pce_top: 13_fill
    pce_top: 14_final
    ...
    SIGNOFF PASS pce_lane: 29 passed; not applicable: lock, frozen, antenna, levels, faults
    SIGNOFF PASS pce_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The lane's ECO stage ran again, because its script changed, and copied its
routed database unchanged, so no later lane stage ran. The top's ECO stage
swapped 72 cells (the clock driver and 71 cells on setup paths), and every
top stage after it and both sign-off runs ran again. ``make own_checks``
passed in full, now with the floorplan check (15,909 checks, 0 failed).

=========================  =======================  =================
Figure                     first make               second make
=========================  =======================  =================
Setup, SS, func (signoff)  +5.3 ps                  +6.0 ps
Hold, SS / FF (signoff)    +22.9 / +7.8 ps          +22.9 / +7.8 ps
Flat setup, SS / FF, func  +5.3 / +198.0 ps         +6.0 / +197.5 ps
Flat hold, SS / FF, func   +21.3 / +7.8 ps          +21.5 / +7.8 ps
Flat hold, SS / FF, shift  +32.7 / +9.3 ps          +32.7 / +9.3 ps
Worst clock-tree pin, SS   60.9 ps                  57.9 ps
Insertion, SS              393.5 to 447.6 ps        393.5 to 447.6 ps
Insertion, FF              238.4 to 272.2 ps        238.4 to 270.5 ps
Skew both levels, SS / FF  54.1 / 33.8 ps           54.1 / 32.2 ps
Tap spread, SS / FF        11.4 / 7.9 ps            11.4 / 7.9 ps
SLVT share, top            4.65%                    4.65%
Own checks                 clock check fails at SS  all pass
=========================  =======================  =================

The figures of the README's targets table come from the second make.


Third make
----------

A third ``make -j 2 signoff NUM_CORES=8``, from another fresh clone with an
empty ``build/`` at 4a56458, was started at 18:06 UTC to show the same
result in one run. Its lane passed its sign-off run (SIGNOFF PASS, 29
checks), and its top's ECO stage gave the same figures and the same 72
swaps as the second make. Its databases are byte-identical to the second
make's (same MD5) for the lane's final database and for the top's tree,
global-route, route, ECO, fill and final stages, and for the top's LEF. The
two GDS files have the same size and differ in 1,524 bytes, as the write
dates that GDS records hold would; they were not compared further. The make
ended without error at 21:21 UTC::

    SIGNOFF PASS pce_lane: 29 passed; not applicable: lock, frozen, antenna, levels, faults
    SIGNOFF PASS pce_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

``make own_checks`` passed in full (status 0), and the top's figures equal
the second make's: setup +6.0 ps, hold +7.8 ps at FF, 301.3 mW, 63,214
cells. This is the one ``make signoff`` from a clean checkout that the
closure asks for, at 4a56458, in 3 h 15 min beside other runs.


Release bars
------------

``signoff run --release`` was run on both levels from the working copy at
1f88b27, on the databases of the second make, with the locked files beside
it::

    SIGNOFF PASS pce_lane: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS pce_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both runs include ``lock`` and compare their figures with
``runs/signoff.csv`` (``record``, 18 of 18 items within 2%), which then
held earlier runs' figures. A ``signoff run --record`` of each level on the
same databases afterwards (SIGNOFF PASS, 29 checks each) renewed the file:
the lane's figures were unchanged, and the top's now give setup +6.0 ps,
hold +7.8 ps, 50,446 synthesised cells and 301.3 mW. The drc deck ran on the same 173 of 864 and
36 of 96 windows. Release 1.0 was not marked, because the lane's
port-budget item in ``signoff/pending`` is still open.


Against the third closure run
-----------------------------

================================  =====================  =====================
Figure                            third closure run      clean run, second make
================================  =====================  =====================
Setup WNS, SS, func               +2.1 ps                +6.0 ps
Hold, SS / FF                     +16.6 / +5.0 ps        +22.9 / +7.8 ps
IR drop VDD / VSS                 1.22 / 1.10%           1.22 / 1.10%
IR drop with the lane's           1.63 / 1.49%           1.63 / 1.49%
Flat setup, SS, func (own)        +6.2 ps                +6.0 ps
Flat hold, SS / FF, func (own)    +1.2 / -2.5 ps         +21.5 / +7.8 ps
Flat setup lanes to spine, SS     +67.8 ps               +35.1 ps
Insertion, SS / FF (own)          476 / 290 ps           448 / 271 ps
Skew both levels, SS / FF (own)   68.7 / 43.4 ps         54.1 / 32.2 ps
Tap spread, SS / FF (own)         4.2 / 2.8 ps           11.4 / 7.9 ps
Worst clock-tree pin slew, SS     57.2 ps                57.9 ps
H-tree shapes off M6 and M7       3 of 249               0 of 231
SLVT share, top (own)             5.50%                  4.65%
Hold buffers, top (own)           4.68%                  4.59%
Results' spine share, SS          -5.0 ps                -35.9 ps
Cells after routing               63,269                 63,214
Power, TT, workload               301.3 mW               301.3 mW
Global route / detailed route     24 / 53 min            16 / 49 min
================================  =====================  =====================

The spine's registers are no longer clocked 20 ps after the lanes' flops.
Hold into the spine at FF gains, and the lane-to-spine paths lose the
slack that the offset gave them: the flat setup through the results is
+35.1 ps, and the spine's share of the results' budget is overrun by 35.9
ps (see the port budget table in the integration notes).


ECO reroute branch
------------------

The ECO stage's repair-and-reroute branch had not run before. It was run
once on the lane's routed database in a scratch copy, with the SDC's hold
uncertainty raised from 8 to 23 ps so that 17 endpoints failed hold at FF
(-5.7 ps). The first run stopped at once::

    [ERROR RSZ-0060] Max buffer count reached.
    Error: eco.tcl, 380 RSZ-0060

although the repair had met every endpoint by then. The stage now catches
that error, notes the cap in its record and leaves the verdict to the
judgement after the reroute. At the top, the branch also routed without the
tree's guide rebuild and with the spine tree's nets marked as signal nets;
it now rebuilds the guides and restores the nets after its global route, as
the global-route stage does (82458ab). With both fixes the branch ran end to
end on the lane: 516 hold buffers, 2,199 nets changed, every signal wire
rerouted with 0 drc violations, in 31.6 min and 10.2 GB at 4 threads, and
the judgement after it read hold +0.8 ps at FF. The branch has not run at
the top.


Not checked
-----------

The drc deck covered 173 of the top's 864 windows and 36 of the lane's 96.
The tap spread rose from 4.2 to 11.4 ps at SS: lanes 0 and 1 are clocked
11 ps after lanes 2 and 3 (taps 214.4 and 214.9 against 203.6 and 204.2
ps). At the tree stage the spread was 0.4 ps, and the rebuilt guides of the
two branches are the likely cause; it was not read further. The trunk and
H-tree carry no spacing rule and run beside signal wires at minimum spacing
(a signal net runs on the next M7 track beside the trunk for 51.8 um);
crosstalk was not analysed. After the first make, ``make check`` was run
by mistake without ``NUM_CORES=8``; its stamps differed and it redid the
lane's first four stages before it was stopped. Their outputs were
byte-identical (the next stage's stamp hash was unchanged), and they were
stamped again at 8 threads before the second make.
