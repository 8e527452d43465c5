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
