History of the top's passes
============================

These summaries of the top's second to tenth passes stood in the README, or were written, while the passes were made. Each pass has its own record in this folder, which gives the runs, the reports and the figures.

The top's second pass blocks the edge rows under and over the slices, repairs the scan enable's slew on routed wires, keeps the update engine's registers in their RTL encoding, and drives the clock's port wire north on M7 over the south-east slice to a root at the pin's x, as planned, with stronger clock gate copies. Its global route (``route-port-top``) brings the top's registers within the insertion window (501 ps to 564 ps at SS), but the slices' shared clock branch has to turn the sensor crossing's corners, where the router's overflow passes send it round 824 um: the slices' pins see the clock about 295 ps late, and setup reads -2,973 ps after repair, with 21 regions over. The runs point to the crossing's corners, not the router's settings.

The top's third pass (record ``runs/third_pass.rst``) routes the clock alone before the data and gives a clock net that the overflow passes send round the guides of its own route, repairs slew and load on the global route's parasitics, repairs what still misses on the routed layout, taps the one edge row that runs the die's width in the vertical channel, and buffers the ring clock's far flops. Routed alone, the slices' clock branch takes 119 um in place of 824 um (``grt-clkfirst-probe``). The pass was run on a copy of the build, against the confirm's views from its first routed repair (the same LEF as the signed-off confirm, and a mean clock latency 0.3 ps apart). At global route (``route-cf-top``) setup read -2,103 ps and hold -5 ps at FF after repair, against -2,973 ps and -131 ps in ``route-port-top``, with 11 regions over against 21, and three clock nets that the overflow passes sent round, the slices' branch among them (699 um against 116 um alone), got their own guides back. After detailed routing (86 violations against 300) and extraction the top's registers see the clock at 464 ps to 538 ps at SS. Its routed repair had to rerun 6,688 nets and was stopped for time, so the signed-off layout has the flavour swaps alone, and its setup misses are still bound by slew on nets that the detailed route sent round the crossing.

The top's fourth pass (record ``runs/fourth_pass.rst``, run ``route-late-top``) aims the clock tree 15 ps after the window's middle in place of 30 ps before it, since the clock, routed alone first, comes out earlier than its placement estimate; and it tops a partition's branch up with a last buffer once 40% of a delay step is missing. No register of the block now sees the clock before 490 ps (against 9,455 in ``flat-cf``), and the partitions' registers see 504 ps to 580 ps at SS, but the top's own registers spread over 107 ps once routed (503 ps to 610 ps, against 51 ps at the tree stage), so the skew is 106.5 ps and 1,433 arrivals come after 590 ps (``flat-late``). Its routed repair ran to its end: it closed hold and IR and took setup from -1,499 ps to -1,340 ps, but rerouting 9,181 nets in the crowded channels left 389 route violations where the first route had left 72.

The fifth pass (record ``runs/fifth_pass.rst``) read where the top's setup misses come from. Of the 423 endpoints that missed at SS after the fourth pass's routed repair, 411 lie behind a pin over the slew limit, and the others miss by 19 ps at most (``paths-late-top``). The slew comes from 182 data nets that the global router sent round the die's edges, up to 709 um for pins 33 um apart; about 120 of them join the vertical channel's arms to the horizontal channel's east arm, which they can reach only through the crossing, where the sensor leaves about 250 east-west tracks against about 700 in the open channel. Routed alone, those nets took 13,082 um for 75,645 um, and setup read -739 ps at the start of detailed routing against -2,125 ps, but the detailed router could not fit them: 2,372 violations after eight passes against 546, and the run was stopped (``grt-detour-probe``); the step is not in the flow. The routed repair now keeps the top's clock wires near its changes, which holds the top's registers at 504 ps to 595 ps at SS (503 ps to 610 ps before), but left 469 route violations (389 before) and hold 2 ps short at FF on its own timing (``ecoroute-keep-top``). On it the flat skew passes at every corner (91.3 ps at SS) and 162 arrivals stay over 590 ps, against 1,433 (``flat-keep``). The verdict tag registers' early clock is traced to the tree stage's wire estimate: the routed clock wires carry 55% to 70% of the load that it assumes on M6.

The sixth pass (record ``runs/sixth_pass.rst``) took the demand off the crossing. A trace of the 324 top nets that crossed the sensor's east edge on the fourth pass's placement found about 190 of them carrying the update engine's class lengths to the class pick, the masks made from them, or their writes (``cross-late-top``). The class pick now keeps its own copy of the lengths, which it takes from the ``CONFIG`` slots as the slices do (an RTL change after the freeze, with its reason in the specification); the bench's figures are unchanged and a hand-made mutant of the copy fails all nine bench runs (``function-5``, ``pick-length-mutant``). The placement density went from 0.55 to 0.62, since at 0.55 the engine spilled into the vertical channel's arms and moved the overload to the sensor's west edge (``grt-pick-top``, 43 regions over). At 0.62, 171 and 136 nets cross the sensor's two edges, the global route has no region over and no detoured net (182 before), its guides are 201,207 um against 319,946 um, and setup reads -175 ps after repair against -2,114 ps (``route-pick-top``). The detailed route took 25 minutes and left 6 violations. The routed repair now reaches 10 um round each change at the top, because at 2 um it stopped twice on a pin without an access point (DRT-1231); it rerouted 10,776 nets and left 39 violations. Flat timing now meets setup on every crossing between the levels (slices to top +364.6 ps at SS), but the clock window's skew grew to 121.5 ps at SS, the top's own registers spreading from 512.6 to 614.3 ps (``flat-pick``). A trial that placed the output registers in the east strip made setup worse, since the counters read them in the same cycle (``grt-outreg-top``, not in the flow).

The seventh pass (record ``runs/seventh_pass.rst``) estimates the top's clock wires from an extraction and keeps repair's wires off the partitions. Read against the sixth pass's routed tree, the tree stage's M6 estimate put its taps 1 to 44 ps after their extracted arrivals, the west arm's slow and the middle's and the east strip's fast; horizontal and vertical values read from that extraction, with an allowance for the open channels, bring the registers' error to a standard deviation of 7.0 ps, from 18.4 (``clock-rc-top``). A spacing rule for the tree's long nets stopped the detailed router on pins without access points (``clock-ndr-probe``). Repair buffers whose nets would run round a partition now move to the middle of the way round, in the placement, the global route and the routed repair: repair had strung the verdict ports' drivers straight across the confirm, and the incremental route of the sixth pass's repair had drawn three such nets over it on M6 (``ecoroute-move-probe``, ``grt-rc-top``). The tree stage also removes buffers that scan stitching left without a load. On ``route-move-top`` the global route reads -42 ps after repair (-175 ps on the sixth pass), the detailed route and the routed repair each leave 4 violations (6 and 39), and the routed repair finds 4 pins over the slew limit (35). Sign-off: setup -29.1 ps (-13.3 ps), output setup passes (-18.6 ps), no pin over the slew limit (12), port-register skew 38.9 ps (54.5), no DRC violation (9), 4 route violations (53). Flat, every crossing between the levels meets setup and hold at both corners, and the block sees the clock at 496.6 to 590.5 ps at SS with 93.9 ps of skew (121.5 ps), 9 arrivals 0.1 to 0.5 ps over the window (864) (``flat-move``).

The eighth pass (record ``runs/eighth_pass.rst``) read the seventh's misses on its layout. Neither short lay at a partition pin: both nets ran on M7 over a slice's outermost track and came down to M6 there, over the slice's edge; the top now keeps M7 off a strip from 75 nm inside to 75 nm outside each partition's east and west edges. The interface enable's read register (``key_enable``) stood 230 um east of the multiplexer that feeds it; it is now held by the multiplexer's last gate through placement. The ring clock's leaf rule walks the tree from the port. The top's stages read the constraints with the core input ports' minimum delay 20 ps below 0, for hold repair, since flat timing refers those ports to the block's earlier mean arrival. Placement reads -141 ps (-197 ps), the global route -34 ps after repair (-42 ps), and the detailed route leaves one short, where a wire came down from M7 176 nm inside a slice, beyond the strip (``route-key-top``). The routed repair stopped on a pin without an access point (DRT-1231) at a flop more than 20 um from any change, with all its nets standing; with that pin's net unrouted the router went past it (``ecoroute-pin-probe``), but a second route in the same session kept 3,251 violations (``ecoroute-again-probe``), so the stage now runs again in a new session with the listed nets unrouted first (``flow/route_again.sh``). Sign-off (``signoff-top-8``): setup -13.7 ps (-29.1 ps), now on input ports that hold repair gave 114 ps cells, the path into ``key_enable`` met; clock-pin slew 32.3 ps (102.3 ps), 1 short (2). Flat timing passes (``flat-key``), but the top's routed registers spread over 78 ps against 44 ps estimated, and the clock window fails. Strips reaching 1.5 um into the partitions gave a route with no violation in a trial (``strip-trial-top``), but 37 pins over the slew limit after its routed repair; they are not yet in the flow.


The ninth pass (record ``runs/ninth_pass.rst``) balanced the top's tree on its routed errors, read region by region on two routed passes, took the M7 strips 1.5 um into the partitions, limited the top's fanout to 32 and took hold repair to the two smallest delay cells. Its closing run ``make-signoff-3`` from an empty build signed off the partitions and put every flop and SRAM in the clock window; the top failed on one scan enable's slew and was open on 6.5 ps of setup, and flat timing missed hold behind the slices by 6.5 ps.

The tenth pass (record ``runs/tenth_pass.rst``) found why the top passed hold where flat timing failed: the partitions' timing models draw each output's clock-to-output arc from the latest arrival and load the clock pin as one lump, 18 ps on ``u_slice0/hit[3]`` at FF. It added the top's second routed repair, which takes hold 20 ps early behind the partitions' outputs and repairs slew, hold and setup on the extraction, and a stage of flavour swaps for pins still over their slew limit. The release run ``make-signoff-4`` from an empty build gave ``SIGNOFF PASS`` at every level, with every own check passing but the confirm's utilization.

The eleventh pass (record ``runs/eleventh_pass.rst``) narrowed the confirm's core to the 92.88 um that its SRAMs and channels need, inside its fixed outline, which took its routed utilization from 49.6% to 51.7%. Three faults showed on the way and were fixed at their cause: the partitions' routed repair now runs again past a pin without an access point, the confirm's M5 straps were offset so that both compare channels have two pairs over their rows (VSS drop 1.06% to 0.69%), and a new top stage swaps clock buffers to slower flavours where the tree came out before the clock window (477.8 ps to 495.2 ps). The floorplan check's trace of the scan enable was freed from a depth bound that a chain of about 70 buffers exceeded. Its closing run ``make-signoff-5`` signed off every level and passed every own check from an empty build folder; it is release 1.1.

Weaknesses listed after the eighth pass
---------------------------------------

Each was found while checking the eighth pass or earlier. Those still open stand in the README.


- The top's east-west wiring has only the 12 um horizontal and south channels and the sensor's crossing, where only M6 runs east and west. Every wire between two arms of the channels turns round the sensor's corners, through 1 um passages or over the sensor on M6. The global router's overflow passes send the top's wires round the partitions, and with them the slices' clock branch (runs ``grt-edge-top``, ``grt-it5-top``, ``route-port-top``). Neither a wider clearance round the crossing (``grt-clear9-top``) nor a branch for each slice (``grt-branch4-top``) cured it.
- The crossing is still the top's narrowest place. On the sixth pass's placement 171 nets cross the sensor's west edge and 136 its east edge, against about 250 tracks each (``place-d62-top``); at a density of 0.55 the update engine spilled towards it and the global route overflowed there (``grt-pick-top``). A larger top or more logic in the channels' arms would bring the overload back.
- The pass, drop and punt counters read the verdict registers in the same cycle, so those registers stand between the confirm's response pins at the east edge and the counters in the west arm, and the verdict ports' wires run round the confirm. Since the seventh pass the buffers on those wires stand in the channels round the confirm and output setup passes (``signoff-top-7``), but placement reads the verdict valid port at -126 ps on that way round (``place-move-top``). Placing the registers in the east strip moved the miss to the counters (``grt-outreg-top``); a register stage in front of the counters would need an RTL change.
- The global router does not use M7 over a partition when M7 is the top of its range: it blocks the highest layer of its range over a block whose layer below is obstructed. The top's global route therefore takes M8 into its range at no capacity and checks that no route uses it. Where a route comes off M7 over a slice beside the crossing, the slice's corner tiles then end one or two tracks over (run ``grt-port-top``).
- The direct path from the sensor's over-temperature level to ``alarm`` is listed as a crossing taken on its reason, which sign-off does not verify.
- The vertical channel's cells hang on a single M7 strap of each net. Taking those two straps out of the sources made the channel's VSS collapse in the solver, and cutting the edge rows out made the power grid check find the whole channel unconnected.
- The routed repair unroutes every net within reach of a changed cell, 2 um in the partitions and 10 um at the top, because with less the detailed router stopped at a pin without an access point (DRT-1231), and a second route in the same session did not converge (``ecoroute-confirm-1``). At the top, 2 um stopped twice on the sixth pass on a flop 7 um from the nearest change, with all its wires standing (``ecoroute-pick-top``); 10 um rerouted 10,776 nets for 14 changes and left 39 violations there, and 6,871 nets for 32 changes with 4 violations left on the seventh pass (``route-move-top``). With setup repair the top's repair changed 153 cells (``ecoroute-setup-top``), so the top's setup is not repaired after routing. On the eighth pass the router stopped again, at 10 um, on a flop more than 20 um from any change whose nets all stood (``ecoroute-pin-probe``); the stage now runs again in a new session with that pin's net unrouted first (``flow/route_again.sh``), which routed to its end (``route-key-top``). Why the router stops on such pins was not found.
- The tree stage estimates the top's clock wires with values read from one pass's extraction (``clock-rc-top``). On the eighth pass it put the top's registers at 549 to 593 ps at SS, and once routed they see 525.8 to 603.9 ps: the west strip's interface enable flops come last, and the block's skew is 104.0 ps at SS with 556 arrivals after 590 ps, all of them interface enable flops (``flat-key``). The delay steps that balance the taps are 25 ps.
- ``make-signoff-1`` and ``make-signoff-2`` were run in clean clones against the build cache, as a later session finds it: every stage was current by content, and ``make-signoff-2`` ran only the sign-offs and the own checks. No ``make signoff`` has rebuilt every level from an empty build. Under plain ``make``, a failing own check stops make from starting the rest: in both runs the clock window's bad case did not run and was run afterwards. ``make -k signoff`` runs them all.
- The eighth pass's top stages ran in the build by make. The router's retry (``flow/top_common.tcl``, ``flow/route_again.sh``) was added after the stages up to the flavour swaps had run; it acts only when a detailed route stops on a pin without an access point, which those stages' route did not, so their keys were brought up to date by hand without running them again. After ``make-signoff-2``, ``make clock-window-bad`` in the same clone started the slice's sign-off again, as a prerequisite, and emptied its output folder before it was stopped; the slice's sign-off was then run by hand on the same layout (``signoff-slice-8``) to restore the outputs that the bad case reads.
- One top wire, ``net5867``, runs north on M7 176 nm inside ``u_slice0``'s east edge and comes down to M6 there, over the slice's edge and the end of its M6 supply strap: 2 route violations, 1 LVS short and 2 DRC markers (``signoff-top-8``). The M7 strip along the edges reaches 75 nm inside; the router went past it. Strips reaching 1.5 um inside routed with no violation in a trial (``strip-trial-top``), through its routed repair, but left 37 pins over the slew limit; not yet in the flow. A 0.2 um M6 keep-out outside the edges had made routing worse (``edge-trial-top``).
- The top's stages take the core input ports' minimum delay 20 ps below 0 for hold repair, so that flat timing, which refers the ports to the block's earlier mean arrival, passes hold. Hold repair met it with two or three ``HB4xp67`` cells of about 114 ps on some address inputs, and those paths now miss setup at the top by up to 13.7 ps (``signoff-top-8``).
- The input stage reads address bits 127 to 80 and 31 to 8 only, so 56 input ports drive nothing and have no parasitics; the flat checks count them apart.
