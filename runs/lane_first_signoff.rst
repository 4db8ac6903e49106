Lane's first whole sign-off run
===============================

The lane of commit e7647af, rebuilt from synthesis with ``make DESIGN=pce_lane
NUM_CORES=8 final views`` (views from the routed database, register-file
clocks on a BUFx4 by a leaf and a BUFx16f by the macro), was given a whole
``signoff run -j 4 signoff/pce_lane.toml``. The verdict was SIGNOFF FAIL, with
23 checks passing and gatesim, equiv, rtl, ir and record failing::

    FAIL  equiv   fail macros: 2 of 864 macro inputs differ from the synthesised
                  netlist: u_position_cache.u_corner2_even/rclk, .../wclk
    FAIL  gatesim 13 of 24 items passed: every run fails on the final netlist
    FAIL  ir      fail drop/VDD: 0.97014 % (at most 0.5), 6.79 mV at
                  u_position_cache.u_corner2_odd (71.68, 99.552)
    ERROR record  runs/signoff.csv has no row for pce_lane

Checks that passed include slack, clocks, coverage (100% of lines and
branches), routing, drc, lvs, electrical, sdc, crossings, power and mutants.

Causes and fixes
----------------

- **A register file behind a clock gate.** The macro-clock script spread the
  six register files over distinct branches, and the branch chosen for
  ``u_corner2_even`` lay behind a queue entry's clock gate, so that register
  file was clocked only when the gate opened. equiv and rtl found the clock
  pins' difference, and gatesim failed every run on the final netlist. The
  script now takes only leaves fed from the clock pin through buffers alone.
- **IR drop at the register files.** The current file showed each register
  file's 3.6 mA leaving the M6 straps through one 0.12 um M5 strap at
  x = 71.892 (1.87 mA a via). Standard cells read at most 0.27% of drop. Each
  register file now gets seven 0.312 um M5 straps a net of its own, tied to
  its M4 bars and to the M6 straps.
- **Record.** The figures are recorded with ``--record`` once a whole run is
  clean enough to stand as the reference.

The same run read the lane's hold at FF in sta on the written SPEF as +2.4 ps
at a register-file input (``ren_in``), so the lane's hold margin was raised
from 10 to 15 ps in the same rebuild.
