Top routing
===========

Run ``route-c4w-top`` took the top to global route with setup 1,224 ps short, hold 252 ps short and register arrivals of 614 ps to 1,008 ps, and its detailed routing did not finish. This record covers the three causes found in that database and the run that followed (``route-c4e-top``).

Interface enables across the crossing
-------------------------------------

The global router's congestion report of ``route-c4w-top`` had 19 regions, every one of them at the sensor's west or east edge (x 178.4 um to 179.6 um and 192.1 um). Over the sensor only M6 runs east and west, because the sensor blocks M1 to M4. The nets with guides through the gcell column at the sensor's west edge were traced back through their buffers:

::

   nets with guides crossing x 178.4-179.6 in the channel: 162
   M6 116 M4 15 M2 31
     61 _ -> _
     46 _ -> u_enable
     20 _ -> g_broadcast u_delay

Most of them were the interface enables' write data and read multiplexers. The placer had spread the 1,024 enable flops from x 109 um to 187 um and y 82 um to 151 um, along both channels up to the crossing, because the west strip was full. The flow now places the enable flops itself, bit by bit, six to a row, in the west strip between 43.7 um and 89.9 um from the south edge, and the placer puts their multiplexers round them. Nets whose pins lie on both sides of the sensor fell from 82 to 48 at placement, and the first global route ended without overflow.

The clock port's wire
---------------------

The trunk was planned to run north from the clock pin on M7 over the south-east slice. The global router does not use M7 over a partition at all, because the partition's M6 is fully obstructed below it (no M7 guide lay over any partition in the database). The port's wire therefore ran east along the south edge, north through the confirm's channel and back west along the horizontal channel, about 300 um. It reached the root 57 ps after the pin with placement estimates and 162 ps after it with the global route's. A port buffer at the south end of the vertical channel now drives the wire north to a root just east of the sensor's keep-out, and the tree estimates its wires on M6, where they run.

The tree's buffers and gate copies are held in place once it is built. In ``route-c4w-top`` the legalization after repair moved them, which spread the registers' arrivals from 614 ps to 1,008 ps.

Overflow count
--------------

The global-route stage counted XML items in the router's congestion report, which is plain text, so every level read zero overflow. The count now reads the report's regions and stops on a report that it cannot read. With it, the confirm's reroute after repair was found to leave nine tiles one track over. Its signed-off run had the same global route, and the detailed router cleared them (0 violations). Detailed routing now refuses more than ten overflowing regions or any tile two tracks over, and three at the top, whose one such tile stands at the sensor's north-west corner.

Results
-------

.. csv-table:: Top at global route, after repair (SS, global-route parasitics)
   :header: "Figure", "route-c4w-top", "route-c4e-top"

   "nets across the sensor at placement", "82", "48"
   "overflow, first global route", "107 tracks", "0"
   "overflow after repair", "not counted", "9 regions, one 3 tracks over"
   "register arrivals (ps)", "614 to 1,008", "512 to 587"
   "setup WNS (ps)", "-1,224", "-1,117"
   "setup TNS (ns)", "-421.9", "-39.3"
   "hold at FF (ps)", "-252", "-10"
   "global-route stage (min)", "27", "25"

The registers now lie inside the 490 ps to 590 ps window at global route. Setup is still far from met. The failing endpoints (426) group as follows:

::

   FLOW  -1117.1    5 u_engine.u_sequencer -> u_engine.u_response
   FLOW   -756.3   13 u_engine.u_sequencer -> u_engine.u_registers
   FLOW   -339.8   54 u_pick -> u_pick
   FLOW   -332.2    5 u_engine.u_registers -> u_engine.u_response
   FLOW   -283.1    8 u_engine.u_registers -> u_engine.u_registers
   FLOW   -280.0    2 u_output -> verdict_code
   FLOW   -261.3    4 g_broadcast -> u_delay
   FLOW   -236.3   71 u_engine.u_sequencer -> u_enable

The worst paths are the update engine's register reads and writes. Its registers stand where their readers are (the class configuration beside the class pick at the east end of the horizontal channel, the verdict counters beside the output stage), while the address decode stands in the west strip, so one cycle spans the die's width and the repair strings up to ten wire buffers on a net. The next steps are to place the engine's registers with the engine, as was done for the enables, and to let the class pick read a registered copy of the configuration.

Detailed route
--------------

The first detailed route at four threads needed 12.5 minutes for its initial pass (17,582 violations), so the top's route now runs alone at a fixed twelve threads. The violations then fell as follows, at four to fifteen minutes a pass:

.. csv-table:: Top detailed route, violations after each pass
   :header: "Pass", "0", "1", "2", "3", "4", "5", "6", "7", "8", "9", "10"

   "violations", "17,582", "4,732", "3,802", "1,667", "1,429", "1,332", "1,261", "1,229", "1,118", "933", "741"

An uncapped run was stopped at pass 8, because at that pace it would not end within the session. The route now stops after twelve passes and the rest stays listed.

The route stopped after pass 12 with 369 violations: 145 end-of-line keep-outs, 126 shorts, 50 spacing, 35 end-of-line spacing, 11 cut spacing and 2 cut shorts. Every one but one lies where the west strip opens into the horizontal channel (x 20 um to 40 um, y 80 um to 120 um), mostly on M2 (221) and M4 (91). Every net between the west strip and the rest of the top enters the 12 um channel there, and the global router had left no overflow at that mouth, so its capacity on M2 and M4 is overstated where the channel's cells need M2 for their pins. Reserving M2 at the channel's mouth and moving the crossing wires to M4 and M6 is the next step.

The routed top after the flavour-swap stage:

.. csv-table:: route-c4e-top, final database (SS and FF, extracted by the flow)
   :header: "Figure", "Value"

   "setup WNS / TNS", "-912 ps / -17.7 ns (-1,205 ps before 2,429 flavour swaps)"
   "hold at FF", "-26 ps"
   "register arrivals at SS", "520 to 578 ps"
   "register arrivals at FF", "302 to 357 ps"
   "detailed-route violations", "369"
   "cells", "25,440 (3,830 um2), SLVT 11.7%"

Flat checks of the final layouts
--------------------------------

The project's own scripts were run on the final databases of all three levels (run ``flat-c4e``), with the top's netlist and parasitics from its final stage and the partitions' from their sign-off runs:

::

   SS     clk at 15676 flops and SRAMs: skew 94.2 ps, earliest 496.3 ps at u_slice1/.../u_ram/clk, latest 590.5 ps at u_confirm/u_hold.g_held[1].word_hold[41]$_DFF_P_/CLK
   TT     clk at 15676 flops and SRAMs: skew 89.8 ps
   FF     clk at 15676 flops and SRAMs: skew 85.2 ps
   Failed at SS: 5 of 15676 arrivals outside 490 to 590 ps (496.3 to 590.5 ps)
   flat_timing: func SS setup all               -912.1 ps
   flat_timing: func FF hold  all                -26.3 ps
   flat_timing: shift SS setup all                185.9 ps
   flat_timing: shift FF hold  all                -26.3 ps

The block's insertion window is met but for five confirm registers, 0.5 ps late. The flat misses are the top's own paths. The scan shift simulation passed through all 16 chains of the final netlists, and the four-state simulation passed on them once it was given the kit's models of the physical cells (taps and fill), which it had lacked. The SLVT share is 11.7% in the top and 3.4% in the block. The sensor's pins drop 0.164% (VDD) and 0.114% (VSS) with the kit's default activity.

The same IR run showed the top's worst cell pin at 83% drop. Repair at global route had legalized 148 buffers, and the tree's port buffer, into the 1.3 um rows below the south-east slice, whose rails are fed only at their ends. Those rows must be kept free of cells, and the port buffer placed above them in the vertical channel. Elsewhere the worst top cell pin drops 3.7%, at the mouth of the horizontal channel.

Sign-off of the top
-------------------

``signoff run signoff/sav_top.toml`` ran in full on ``route-c4e-top`` (run ``signoff-top-1``, 32 minutes at eight jobs, half of it in the DRC deck):

::

   FAIL  structure    4 of 6 items passed
   FAIL  electrical   7 of 13 items passed
   OPEN  slack        28 of 36 items passed
   FAIL  crossings    1 of 2 items passed
   OPEN  clocks       14 of 16 items passed
   FAIL  routing      4 of 21 items passed
   FAIL  ir           0 of 2 items passed
   FAIL  lvs          6 of 7 items passed
   FAIL  rtl          5 of 6 items passed
   FAIL  drc          3 of 7 items passed
   SIGNOFF FAIL sav_top (not signed off): 18 passed

The groups lock, size, design, equiv, parasitics, placement, corners, grid, constrained, sdc, exceptions, bench, coverage, power, gatesim, macros, mutants and goals passed. Sign-off's setup is -912 ps at SS (221 endpoints), -604 ps at TT and -432 ps at FF, and hold -26 ps at FF, as the flow's own extraction gave. The verdict ports miss output setup by 116 ps. The DRC and LVS misses lie at the channel mouth with the routing violations, and the IR miss in the edge rows described above. Scan-enable pins in the east strip see up to 0.90 ns of slew, and 794 top register clock pins more than 60 ps at TT. The configuration does not yet list the top's 444 crossings or its 64 constant and unread ports. The gate simulation finds 26 engine registers whose next states differ from the RTL, while the equivalence proof passes; this was not examined further in this run. Each miss stands in the pending list.

After that run the top's configuration got its [[allow]] entries (56 address bits outside the key fold, 8 response bits that are always 0) and its seven [[crossing]] entries (Gray pointers, resets, the response FIFO's words, the sensor's over-temperature level). ``signoff run --only structure,crossings`` then passed both groups (run ``signoff-top-struct``). The direct path from the over-temperature level to ``alarm`` is taken on its reason alone, which the command prints as not verified.
