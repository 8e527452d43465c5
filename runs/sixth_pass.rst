Sixth pass: the class lengths off the crossing
==============================================

This record covers the reading of which top nets cross the sensor's east edge (``cross-late-top``), the RTL change that it called for, with its bench, mutant and coverage runs, and the top's sixth pass from synthesis on (``*-pick-top``). The runs were made on commit ``0e3f700``, whose only change to the flow's inputs is that RTL change; the partitions' stages were current by content and were not rerun.

Which nets cross the sensor's east edge (run ``cross-late-top``)
----------------------------------------------------------------

The fifth pass found 338 data nets with pins on both sides of the sensor's east edge (x 192.85 um) on the routed layout of ``route-late-top``, against about 250 tracks that run east and west there (record ``fifth_pass.rst``). The same count on that pass's placement (``4_place.odb``, before the tree and the repairs at global route) gives 324. Each of them was traced in a session of its own, through the combinational logic, to the registers and ports that start it and that it reaches (OpenSTA's ``get_fanin -startpoints_only`` and ``get_fanout -endpoints_only`` from its driver). Of the 324:

- started by the update engine's class length registers: 158;
- ending on those registers or on the class families, that is their writes: 31;
- started by a stage of the delay line: 82;
- others (hit collection, answers, engine, ports, scan): 53.

The class length registers feed three readers: the engine's decode and its response data in the west arm of the horizontal channel, and the class pick's masked key in the east arm. The placer spread the 96 registers over the horizontal channel's east arm (54) and the vertical channel's north (27) and south (15) arms, so their outputs, the 48-bit masks that the pick makes from them, and their writes from the engine all crossed. The delay line's stages carry each slot's fields east once, which the pipeline needs.

The RTL change
--------------

The class pick now keeps its own copy of the 16 class lengths and takes each one from the ``CONFIG`` slot as the slot passes it, as the slices take theirs (``rtl/sav_class_pick.sv``). It no longer reads the engine's registers, which stay for the engine's decode and its register reads. A ``CONFIG`` slot reaches the pick behind every lookup that the slices probed with the old length and ahead of every one probed with the new, and a class is configured only while it holds no entry, so no verdict can change. The specification, section Sizing, gives the reason beside the freeze.

- ``function-5`` (``signoff run signoff/sav_top.toml --only lock,design,bench,mutants``): lock, design and the bench's 13 items pass, with every bench figure as before (1.000 lookups a cycle, latency 15 cycles, update interval 44.1 cycles, fill at first refusal 47.3%, 45,478 cycles). Mutants: 27 of 30 caught and 19 of 20 in the control logic, with the same four survivors as before (the relocation step, the engine's table hash bit, one counter bit of one bank, and the register block's ``config_taken`` stuck at 1). The draw put no mutant into the new lines.
- ``coverage-3`` (``--only coverage``): 98.5% of lines (916 of 930) and 99.2% of branches (372 of 375).
- ``pick-length-mutant``: the stored length's bit 0 inverted by hand, in a scratch copy, and the bench run on it (``--only bench``). All nine runs failed, each on a verdict of 1 (drop) where only 0 (pass) was allowed. The bench therefore sees the pick's copy.

The placement (run ``place-pick-top``)
--------------------------------------

Synthesis gave 21,188 top cells with 4,065 flops. Placement was the top flow's, unchanged:

- Nets with pins on both sides of the sensor's east edge: 163, against 324. The largest group left (43) is the input stage's key register feeding the broadcast registers and the delay line's first stage.
- The engine's 96 class length registers all stand in the west arm of the horizontal channel. The pick's copy stands in the east arm (60) and in the channel by the confirm (36).
- The vertical channel's arms hold 2,201 cells (336 um2), against 4,194 (648 um2).
- Setup at placement: -64 ps (-44 ps in ``route-late-top``), on the ideal clock.

The first global route (run ``grt-pick-top``, refused)
------------------------------------------------------

The global-route stage took 40 minutes. The clock, routed alone first, took 1,411 nets and 12,837 um. The first full route left 3 regions over (10 in ``route-late-top``), and the data nets that it sent more than three times their pins' span plus 50 um fell from 182 (75,645 um) to 43 (20,094 um), read from the stage's guides. The whole route's guides are 245,538 um long, against 319,946 um. But repair at the global route left 43 regions over, up to 4 tracks, and the detailed-route stage refused to start (it takes at most 25). Setup read -1,562 ps before repair and -1,650 ps after it (-2,045 and -2,114 ps in ``route-late-top``), hold +3 ps at FF.

Every overflowing region lies along the sensor's west edge (x 177.8 to 180.1 um, y 93.5 to 115.1 um). The crossing's load had moved from its east edge to its west edge. Counted on the placement, 338 data nets now had pins on both sides of the sensor's west edge, against 220 before. The largest groups were the update engine's entry counters (68 nets to its status and 23 to its response data) and the engine's writes of the input stage's key. The placer had put 132 of the engine's 208 entry counter flops, and 202 named engine cells in all, east of that edge, in the vertical channel's arms, where the crossing is near. Each 20 um of the horizontal channel's west arm held 92 to 104 um2 of cells in its 240 um2, and the engine overflowed into the nearest free room, which the placement density of 0.55 leaves by the crossing.

Placement density (runs ``place-d62-top`` and ``place-d70-top``)
----------------------------------------------------------------

The top's placement was made again from the same floorplan at densities of 0.62 and 0.70, each in a scratch folder, and the nets with pins on both sides of each of the sensor's edges were counted:

=====================  ==========  ==========  ======================================
Placement              West edge   East edge   Named engine cells east of west edge
=====================  ==========  ==========  ======================================
``route-late-top``     220         324         331
``place-pick-top``     338         163         202
``place-d62-top``      171         136         38
``place-d70-top``      132         124         0
=====================  ==========  ==========  ======================================

Setup at placement, on the ideal clock, was -79 ps at 0.62 and -65 ps at 0.70 (-64 ps at 0.55). Both were taken on through scan, the tree and global route side by side, 0.62 in the build and 0.70 in its scratch folder, to be judged at global route.

Global route at both densities (runs ``route-pick-top`` and ``grt-d70-top``)
----------------------------------------------------------------------------

===================================  ==================  ==================  ===================
Global route                         ``grt-pick-top``    ``route-pick-top``  ``grt-d70-top``
===================================  ==================  ==================  ===================
placement density                    0.55                0.62                0.70
clock alone                          1,411 nets          1,315 nets          1,532 nets
regions over, first full route       3                   0                   0
regions over after repair            43                  0                   0
detoured data nets                   43 (20,094 um)      0                   0
all guides                           245,538 um          201,207 um          187,605 um
setup before repair (SS)             -1,562 ps           -175 ps             -236 ps
setup after repair (SS), TNS         -1,650 ps, -388 ns  -175 ps, -0.5 ns    -221 ps, -1.0 ns
hold after repair (FF)               +5 ps               +8 ps               +8 ps
===================================  ==================  ==================  ===================

In ``route-late-top`` the same stage left 12 regions over and 182 detoured data nets, with guides of 319,946 um, and setup at -2,114 ps. No clock net needed its own route's guides back at either new density. The stage took 12 minutes at 0.62, against 55 minutes in ``route-late-top``. The 0.62 placement gave the better setup, and it was taken on to detailed routing in the build.

The worst path at 0.62 is the verdict valid register's output (-175 ps). The register stands at x 200 um, beside the crossing, between the confirm's response pins on the confirm's east edge and the pass, drop and punt counters in the horizontal channel's west arm. Its wire to the port runs round the confirm to the east edge: the last buffer, at x 361 um, drives 300 ps of wire. The plan puts the output registers in the east strip, by the confirm's response pins and the ports. This pass leaves them to the placer.

Detailed route and flavour swaps (run ``route-pick-top``)
---------------------------------------------------------

The detailed route took 25 minutes at 12 threads, against about 60 in the fourth pass. Its violations fell 14,591, 3,058, 2,394, 134, 35 and 6 in its first six passes and stayed at 6, where the router stopped (72 in ``route-late-top``). Timed on the extracted wires, setup read -89 ps at SS (TNS -2.0 ns), and -19 ps after the 383 flavour swaps, on one path from the input stage's interface register to the interface enable bit; hold read -2 ps at FF and -6 ps at SS. The routed repair was then started as before, without setup repair. It found 35 pins over the slew limit, the setup and hold misses above, and 14 cells to add, move or resize, with 1,305 nets to route again. It was stopped there, to repair the top's setup in the routed repair as in the partitions, since the miss is now small. With setup repair (run ``ecoroute-setup-top``) the stage changed 153 cells, which put 8,086 cells within its 2 um reach and unrouted 9,315 nets; setup repair could not meet its 20 ps margin everywhere, and the reroute stopped in its first pass on a pin without an access point (DRT-1231, the scan enable of one of the engine's entry counter flops), the failure that set the stage's reach. The top's routed repair was put back to slew, load and hold only, and run again from the same routed database.

Output registers in the east strip (run ``grt-outreg-top``, rejected)
---------------------------------------------------------------------

Because the verdict valid register's port path was the worst at global route, a trial placed all 19 output registers in the east strip, by the confirm's response pins, before global placement (fixed, each in a slot twice its width), in a scratch folder from the same floorplan at density 0.62. At placement the verdict ports' worst slack rose from 62 ps to 269 ps on the ideal clock. At global route, setup read -267 ps after repair with a TNS of -17.7 ns (-175 ps and -0.5 ns without the trial). The worst path now runs from the verdict valid register in the east strip to the pass counter in the west arm: the counters read the verdict registers in the same cycle, so one end or the other of that register has to cross the die round the confirm. The trial is not in the flow. Moving the registers would need the counters to take the verdict a cycle later, through a register of their own, which is an RTL change that this pass does not make.

Routed repair (run ``ecoroute-pick-top``)
-----------------------------------------

Without setup repair, the top's routed repair found 35 pins over the slew limit at SS and four hold misses, inserted nine buffers for slew and four for hold and resized one cell: 14 cells added, moved or resized, 881 cells within 2 um of them, 1,305 nets unrouted. Its reroute stopped in the first pass on the same pin as with setup repair, the scan enable of the engine's entry counter flop ``class_entries[8]`` in the horizontal channel's west arm (x 154.4 um, y 100.4 um), which no change touched. Which standing wire blocked the pin was not found. The top's repairs of the earlier passes unrouted the clock nets of the cells near a change too, and never stopped so; since the fifth pass the top had kept them. The routed repair now unroutes them again at every level (the partitions never kept them, so their path is unchanged), and the top's repair was run again from the same routed database.

With the top's reach at 10 um (a level setting, 2 um by default, so the partitions' repair is unchanged), the same 14 changes put 9,970 cells within reach and unrouted 10,776 nets. The reroute took 45 minutes at 12 threads and did not stop: its violations fell 13,443, 1,307, 821, 183, 136, 95, 95, 51, 51, 42, 42, 39 and 39 over its passes, and 39 remain. On its own extraction the repaired top reads 12 pins over the slew limit at SS, setup -19 ps at SS (the interface enable path above) and hold +4 ps at FF and +7 ps at SS. Fill and GDS followed (run ``route-pick-top``). The layout picture ``runs/pictures/sav_top.png`` is now of this run; at this width it shows the same outlines as before.


Sign-off of the top (run ``signoff-top-6``)
-------------------------------------------

``signoff run signoff/sav_top.toml -j 12 --record`` was run by hand on the GDS that make built (``route-pick-top``), and took 38 minutes. It ended ``SIGNOFF FAIL``, for one check outside the pending list, ``levels``: the partitions' reports of ``make-signoff-1`` were made before the RTL change, whose files their bench reads, so the check takes them as stale. Everything else that failed is on the pending list (``OPEN``):

========================  ==========================  =====================================================
Item                      ``signoff-top-5``           ``signoff-top-6``
========================  ==========================  =====================================================
setup at SS               -1,337 ps, 431 endpoints    -13.3 ps, 7 endpoints (-42 ps in all)
output setup at SS        -893 ps (verdict_valid)     -18.6 ps (verdict_code[1])
hold (FF)                 +0.9 ps, output -1.7 ps     +0.5 ps, outputs pass
slew                      698 pins, up to 3.32 ns     12 pins, up to 0.657 ns
capacitance               12 pins                     passes
port-register skew (SS)   57.2 ps                     54.5 ps (44.9 at TT, 45.8 at FF)
clock-pin slew (TT)       37.5 ps                     106.2 ps on one ring clock synchronizer pin
route violations          556, 118 shorts             53 (52 M6 shorts, one V6 spacing), 6 shorts
DRC                       42                          9 (M6 bends and one V6 spacing at x 363.7 um)
LVS                       40 shorts, one VDD to VSS   2 shorts, none VDD to VSS
static IR                 1.03%                       1.04% (VDD), passes
========================  ==========================  =====================================================

Lock, size, structure, design, crossings, placement, equivalence, grid, parasitics, corners, bench, constraints, exceptions, SDC, macros, gate-level simulation, coverage, power (313 mW at TT on the workload, with the partitions' own runs), RTL comparison, IR, mutants (27 of 30 and 19 of 20) and goals pass. The worst setup path runs from the input stage's interface register, whose clock arrives at 615.8 ps, to the interface enable bit, whose clock arrives about 110 ps earlier. The verdict code's port path spends 287 ps in the wire from its last buffer, round the confirm to the east edge. The route violations and the two shorts lie on M6 where the slices' east edges and the confirm's west edge meet the confirm channel (x 351 to 411 um): nets of the routed repair's new buffers in the east strip cross the partitions' supply straps there.

Flat checks and own checks (runs ``flat-pick`` and ``final-checks-6``)
----------------------------------------------------------------------

``make -k FLAT_SIGNOFF_RUNS= flat-timing flat-timing-bad clock-window clock-window-bad`` ran on ``signoff-top-6``'s outputs and the partitions' outputs of ``make-signoff-1``, whose layouts are unchanged. Flat timing fails, and its bad case passes:

- Every crossing between the levels now meets setup, at both corners and in both modes: slices to top +364.6 ps at SS (-767.7 ps in ``flat-keep``), confirm to top +71.3 ps (-529.7 ps), top to confirm +193.1 ps (-261.0 ps).
- Setup over all paths is -59.8 ps at SS in func (8 endpoints), the worst at ``verdict_code[1]``; +36.3 ps at FF.
- Hold is -25.0 ps at SS (``scan_in[13]`` to an engine register) and -30.9 ps at FF over 76 endpoints, mostly input ports to the input registers; slices to top -8.0 ps at FF.
- Three top buffers from placement repair (``place3198``, ``place3207``, ``place3267``) drive nets with no load, which the sign-off extraction leaves out, so the check counts three top drivers without parasitics at every corner and fails on that too.

The clock window fails, and its bad case passes: skew 121.5 ps at SS, 103.9 ps at TT and 93.4 ps at FF (91.3, 88.0 and 88.7 ps in ``flat-keep``), and 864 arrivals outside 490 to 590 ps at SS (162 before), 492.8 to 614.3 ps. The partitions' registers see 505 to 573 ps and their SRAMs 493 to 546 ps; the top's registers see 512.6 to 614.3 ps, the latest the interface enable registers in the west strip, the earliest the verdict tag registers at the east edge. The tree stage had estimated them at 544 to 605 ps.

``make -k FLAT_SIGNOFF_RUNS= final-scan-shift scan-bad final-fourstate fourstate-bad floorplan-final floorplan-final-bad slvt-share slvt-bad sensor-ir sensor-ir-bad`` passed, each bad case failing as it should (``final-checks-6``): the 16 chains shift a pattern through the final netlists; no control output is unknown after reset; the final floorplan check passes at every level (top utilization 26.5%, channels 12.00 um); the SLVT share is 2.60% at the top and 1.73% over the block; the sensor pins' static IR is 0.170% (VDD) and 0.118% (VSS), an estimate with the kit's default activity.

The partitions signed off again (runs ``signoff-slice-6`` and ``signoff-confirm-7``)
------------------------------------------------------------------------------------

Their layouts are those of ``make-signoff-1``: their stages were current by content. The slice's routed repair, fill, GDS, abstract and views were made again by make after the routed repair's script changed, and came out byte for byte as in ``signoff-slice-5`` (the GDS, database, LEF and Liberty hashes that the sign-off reports list). ``make -j2 signoff-sav_slice signoff-sav_confirm SIGNOFF_ARGS=--record SIGNOFF_JOBS=6`` then ran both with every check: ``SIGNOFF PASS`` for each, with the same figures as before (slice setup +14.9 ps, hold +1.8 ps, IR 0.97%, clock-pin slew 27.1 ps; confirm setup +3.1 ps, hold +5.4 ps, IR 0.78%, clock-pin slew 30.2 ps). Afterwards the top's ``levels`` check alone (``signoff run signoff/sav_top.toml --only levels``, its own output folder, run ``levels-top-6``) passes. The top's full sign-off was not run again.
