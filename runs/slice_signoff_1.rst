First full sign-off of the slice
================================

The first routed slice (``route-c4-slice``: clock tree, global and detailed route, a setup ECO of three cell-flavour swaps, fill and GDS) was run through the whole sign-off with ``signoff run signoff/sav_slice.toml``. Twenty-four checks passed and four failed:

::

   FAIL  structure    4 of 6 items passed
           fail constant_output: scan_out[0], scan_out[1]
           fail unread_input: scan_in[0], scan_in[1]
   FAIL  electrical   7 of 13 items passed
           fail slew/func/SS: 2540 pins over; worst ...g_hold[0].word[46]$_DFF_P_/SE 64.61 ns (at most 0.32)
   FAIL  mutants      1 of 2 items passed
           fail all: 76.667 % (at least 85), 23 of 30 caught
   ERROR record       runs/signoff.csv has no row for sav_slice

Timing, routing, DRC, LVS, grid, IR drop, power, equivalence, gate-level simulation and coverage passed. The main figures:

.. csv-table::
   :header: "Figure", "Value"

   "setup slack (worst mode and corner)", "+6 ps"
   "hold slack", "+1.6 ps"
   "clock latency, mean", "256 ps"
   "clock skew", "41 ps"
   "clock slew at the registers", "28 ps"
   "router violations", "0"
   "static IR drop", "0.91% (limit 1.0%)"
   "power at the workload", "61.6 mW (estimate, SRAMs at 1.2 mW each)"
   "placed cells", "19,176"

The structure failure is expected until the chains are stitched: the stitching stage exists but does not yet run before the clock tree. The slew failure has one cause. The scan enable reaches 2,540 scan flops and clock gates from its port without a buffer, because the flow's repair does not treat a net that the func SDC holds constant. The fix is a buffer tree on ``scan_en`` before the clock tree. The slice's own mutant draw differs from the top's, and its survivors need tests that drive single counter and hold-word bits. The slice is tested where it stands, by the top's bench.

The setup slack rests on the typical-only fakeram Liberty and is an estimate. Utilization on the routed database is 57.5% by the specification's definition, above the 54% target, because the tree, hold buffers and repair added 17% to the placed cells.
