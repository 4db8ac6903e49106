Top IR drop
===========

The top closure run (fffcf9d) read 4.30% on VDD and 4.45% on VSS against
the top's 2.5%, worst at the four lanes' own nodes (``u_lane2`` 30.1 mV).
Its spine cells were 1.1% down at worst once the lanes were left out, so
the drop was where the lanes' current reaches their M6 pins.

Cause
-----

The analysis draws a hardened block's current at the centre of each of its
pin shapes. The lane's abstract wrote each M6 supply strap as one shape
across the lane (and two 32 nm stubs at its ends), so the whole current of
a strap, about 7 mA on VDD, entered it at x = 38.5 um of the lane, up to
5.4 um of 0.288 um M6 from the nearest M7 cut. The segment currents in
``ir/VDD.current.csv`` show it: every lane strap carried 2 to 4 mA into
the node at its middle. The single 1.6 um feed square under each bump
crowded the M9 current as well, and VDD and VSS bumps stood 3.2 um apart,
which no bump pitch allows.

The build-up was read with OpenROAD's ``analyze_power_grid`` on the closure
layout, by hand, with the supply, resistances and instance powers of the
sign-off run and one change at a time. These are diagnostics, not sign-off
figures.

====================================================  =========
Change on the closure layout (VDD)                    Worst drop
====================================================  =========
none (sign-off's figure)                              4.30%
feed points along 16 um of strap under each bump      3.42%
and the lanes' power left out                         1.05%
and M6 at a tenth of its resistance                   1.46%
and M7 at a quarter                                   2.88%
and M8 and M9 at a tenth                              2.54%
and V6 and V7 at a tenth                              3.32%
and the lane's M6 pins as 2.16 um segments            1.24%
new bump array (below) and segments, VDD              1.22%
new bump array (below) and segments, VSS              1.10%
====================================================  =========

Fix
---

- The lane's abstract (``flow/views.tcl``) repeats each M6 supply strap as
  segments of one M5 pitch, 2.16 um, laid over the strap, since the lane
  takes its current from the strap at every M5 crossing along it. The union
  of the shapes is unchanged, and the lane's Liberty views are the same
  bytes as before.
- ``scripts/bumps.tcl`` now writes a bump array of 12 um pads with the rails
  alternating, 21.6 um across and 17.28 um along the M9 strap pairs (110
  bumps a rail as before, none closer than 17.28 um), each fed over the
  strap under its pad.
- The M8 and M9 straps stay as they are.

The sign-off figures of the next top run replace the diagnostic ones above.
