Outline at four classes
=======================

The first top placement at four classes per slice (``place-c4-wide``, ``make sav_top-place``) gave a die that missed the aspect target. The flow's floorplan stage printed:

::

   sav_top floorplan die 475.632 x 196.560 um, aspect 2.42
   sav_slice place die 164.592 x 90.720 um, cells 2505 um2, utilization 50.5%

The floorplan check failed only on the aspect (2.42:1 against 2.2:1 within 0.1). The slice's height was fixed at two SRAM rows with their halos (42 row pairs, 90.72 um), so its width alone took up the area that 54% utilization needs. Twelve SRAMs in three mirrored pairs need at least 153 um of width, and the cells the rest.

The slice was made two row pairs taller (95.04 um). At the same utilization it narrows to 156.8 um, the logic strip on the pin edge loses width and the channels between the SRAM rows gain height. The die is then 460.1 x 205.2 um.

.. csv-table::
   :header: "Figure", "``place-c4-wide``", "``place-c4-top``"

   "slice outline (um)", "164.6 x 90.7", "156.8 x 95.0"
   "die (um)", "475.6 x 196.6", "460.1 x 205.2"
   "aspect", "2.42:1", "2.24:1"
   "slice WNS at placement (ps)", "+64", "+38"
   "slice class 3 hit path (ps)", "+123", "+75"
   "top WNS at placement (ps)", "+8", "+15"
   "flat WNS across levels (ps)", "+8", "+15"

The class 3 hit path, which crosses the SRAM columns, lost 48 ps with the taller slice, because its banks now stand further apart vertically. It keeps 75 ps of margin at placement. Every floorplan check passes on all three levels after the change. Clock trees and routing were not run.
