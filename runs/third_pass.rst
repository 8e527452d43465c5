Third pass
==========

This record covers the changes made after the top's second sign-off run (``signoff-top-2``) and the runs that tried them.

Partition timing views
----------------------

Each partition's timing view is written in a session of its own with only that corner's Liberty loaded, and from constraints without the port drivers (``flow/timing_model.tcl``), so the fast view carries the fast clock-to-output and no driving cell is counted into its arcs. This was read again against the trap that a fast view written with several corners loaded gets the slow corner's clock-to-output. Nothing needed changing.

The confirm's clock leaves (runs ``cts-leaves-confirm``, ``signoff-confirm-leaves``)
------------------------------------------------------------------------------------

The confirm's open sign-off item was 16 clock pins at 109.9 ps of slew at TT, behind leaf buffers up to 81 um from their flops. The tree builder does not cluster the sinks of a gated clock with 200 sinks or fewer, and with its blockage handling on it slides such branch points along the SRAMs' edges. The tree stage now builds the confirm's tree with the blockage handling off, so that those buffers are legalized beside their sinks, and then gives every flop still more than 30 um from its leaf buffer a copy of that buffer on the same input, placed at the group's centre (10 copies). A trial of this through routing and sign-off (``signoff-confirm-leaves``, clock and slack checks only) cleared the clock check, with 30.8 ps of slew at worst and no port register over its window, but left setup at -2.1 ps (one SRAM read path into the hold stage) and hold at -4.5 ps at FF (one endpoint).

A global-route hold margin of 15 ps in place of 5 ps, tried to cover the hold miss (run ``grt-hold15-confirm``), cost setup: -27 ps after repair at global route, below the detailed-route stage's -20 ps gate, which refused it. The margin went back to 5 ps, and both misses are left to the routed repair below.

Routed repair (run ``eco-confirm-probe``)
-----------------------------------------

The repairs before detailed routing see the placement's estimate or the global route, and the ECO stage after it only swapped cell flavours, which keep every wire. A new stage after it, ``ecoroute``, reads the routed layout with the swaps made, reads the extracted parasitics over the placement's estimate (so new nets are estimated), and, where anything misses, repairs slew, load and hold, and setup in the partitions, legalizes the new and resized cells with every other cell held, unroutes the changed nets and those of the cells that touch a change, and routes them again. A level with nothing to repair passes through unchanged: the slice did, and its final DEF came out identical to the one signed off in ``signoff-slice-4``.

On the confirm's trial layout, the first version stopped ten minutes into the detailed route:

::

   [ERROR DRT-1231] Pin u_hold.g_step\[4\].index_hold\[3\]$_DFF_P_/SE does not have access point

The flop was untouched, near a cell that legalization had moved. A second version unrouted the nets of every cell within 2 um of a change as well (288 cells, 505 nets). On the same layout it repaired two slew misses (one buffer, one resize), one hold miss (one buffer) and the setup miss (one pin swap), and its detailed route took 33 minutes and ended with no violations:

::

   SUMMARY sav_confirm routed before repair: 3 slew and 0 capacitance violations, setup -2 ps, hold fast -5 ps slow 14 ps
   SUMMARY sav_confirm routed repair: detail_route drc 0 violations
   SUMMARY sav_confirm routed after repair: 0 slew and 0 capacitance violations, setup 0 ps, hold fast 6 ps slow 13 ps

Setup met its 0 ps target at repair and read 0 ps after the reroute.

The stage as first committed held every unchanged cell in place while it legalized, first unrouted only the cells within 0.3 um of a change, kept 10 ps of setup in hand, and on DRT-1231 routed again in the same session with a wider reach. On the confirm's own layout (run ``ecoroute-confirm-1``) it changed 7 cells and unrouted 177 nets, and the detailed route stopped on the same pin as before. The second route, with the cells within 2 um unrouted (892 nets), began from 4,700 violations and ended with 132 that 64 passes did not clear; setup read 0 ps again after repair had reached +9.5 ps. The route in the same session after a stop is therefore gone: the stage unroutes the cells within 2 um from the start, routes once, and fails if a partition's route is left with violations. Setup repair keeps 20 ps in hand and may clone gates.

The confirm signed off (runs ``route-leaves-confirm``, ``signoff-confirm-5``)
---------------------------------------------------------------------------

The confirm was rebuilt from its floorplan with the leaf copies, and its routed repair ran as committed (the layout's routed repair is called ``ecoroute-confirm-2`` above). Setup repair with 20 ps in hand changed 47 cells, so 2,969 cells stood within 2 um of a change and 4,470 nets were unrouted, and the detailed route took about an hour with four threads before it ended with no violations:

::

   SUMMARY sav_confirm routed before repair: 3 slew and 0 capacitance violations, setup -2 ps, hold fast -5 ps slow 14 ps
   SUMMARY sav_confirm routed repair: 47 cells added, moved or resized, 2969 cells within 2 um, 4470 nets unrouted
   SUMMARY sav_confirm routed after repair: 0 slew and 0 capacitance violations, setup 3 ps, hold fast 5 ps slow 14 ps

``signoff run signoff/sav_confirm.toml -j 4 --record`` then passed every check:

::

   SIGNOFF PASS sav_confirm: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Setup is +3.1 ps at SS (the SRAM read path into the hold stage), hold +5.4 ps, the worst clock pin 30.2 ps of slew at TT against 60 ps, port-register skew 24.4 ps at SS against 40 ps, static IR 0.75% on VDD and 0.78% on VSS, and 27 of 30 mutants (20 of 20 in control logic) are caught. The clock figures rest on the typical-only SRAM Liberty and are estimates at SS and FF. The slice's layout came out of the new flow identical to the one signed off in ``signoff-slice-4``, DEF and GDS alike, so that run stands.

The repair's reach is a cost: an hour of routing for a few picoseconds. A repair that changes fewer cells, or a reach that follows the changed cells' pins rather than a fixed distance, would route faster; neither was tried.

The clock routed alone (runs ``grt-clkfirst-probe``, ``grt-cugr-probe``)
------------------------------------------------------------------------

The top's slices saw the clock about 295 ps late in ``route-port-top`` because their shared branch was routed 824 um for about 130 um. The global router skips special nets, so a probe on the same tree made every data net special and routed the clock alone: 1,489 clock nets in 2 seconds, and the branch took 119 um.

Two ways to keep that route while the data is routed round it failed. Incremental routing after the data nets were made ordinary again stopped with a crash (``grt::GlobalRouter::addDirtyNet``, signal 11), since the router had never seen those nets; and in a fresh session from the clock-only database, incremental routing routed nothing. The router's other engine (``global_route -use_cugr``) took 7 seconds but left 15,287 wire overflows and the registers at 533 ps to 978 ps, so it was dropped.

The global-route stage therefore routes the clock alone first and keeps each clock net's guides, then routes everything. At the end of the stage, every clock net whose full route is longer than 1.25 times its own route plus 10 um gets its own route's guides back, which the detailed router follows. Its tracks were not counted against the data's, so the detailed router finds the room at the crossing. The stage times the clock nets on the placement's estimate, which the tree was built against, and the data nets on the global route's parasitics, written out and merged.

A trial of the stage on the tree of ``route-port-top`` (run ``grt-clkguide-trial``) found two faults before the top was rerun:

- Clock nets left out of the parasitics that are read back get none at all, not the placement's estimate: the registers read 289 ps to 402 ps. The stage now writes the placement's estimate out as well and puts its clock nets into the global route's file.
- Estimated with the platform's clock wire, the registers then read 501 ps to 745 ps (mean 650 ps) against 496 ps to 545 ps at the tree stage, which estimates clock wires on M6. The stage now does the same.

In that trial the slices' branch kept to 120 um, but the trunk's net was sent round instead, 595 um for 306 um of extent, and it was the one net over the threshold. It was left as routed because its driver's and one sink's pin centres lay 40 nm and 75 nm outside the tiles of their own route's guides, which hold the pins' access points. A pin now counts as covered within 2 um. After repair the trial left 10 regions over, against 21 in ``route-port-top``.

Other cures for the top
-----------------------

- **Slew on the global route's parasitics.** The worst setup path of ``signoff-top-2`` (-2,841 ps) ran from the core reset's synchronizer through a buffer that drives 41 loads and 178.6 fF, whose wire the global route sent round the crossing. The gate behind it took 3.39 ns on its input slew. Slew and load were repaired on the placement's estimate, which does not show the detour, and are now repaired on the global route's parasitics, written out and read back as for hold.
- **Taps.** Of the edge rows only the lowest runs the die's whole width. Its taps under the slices went with the edge rows' blockage, and 14 cells in its vertical-channel part were up to 184 um from a tap. It now gets one tap in the middle of the vertical channel.
- **Ring clock.** The tree builder hung the core reset's synchronizer into the ring domain, which stands in the horizontal channel about 170 um from the rest of that domain, straight on a branch net driven from the north edge, and its clock pin saw 179 ps of slew at TT. Each ring flop more than 30 um from its clock driver now gets a buffer of the driver's kind beside it: three on the tree of ``route-port-top`` (run ``cts-ring-trial``).

Own checks on the final netlists (run ``final-checks-3``)
---------------------------------------------------------

The scan shift and four-state simulations were run on the final netlists of the slice (its signed-off layout), the confirm (``route-leaves-confirm``) and the top (``route-port-top``), by ``scripts/scan_shift.sh sav_top --netlist 6_final.v`` and ``scripts/fourstate.sh --mode netlist --netlist 6_final.v``. Both pass: a pattern goes through each of the 16 chains (1,244 flops at most in a chain, chain 15 on ``ring_clk`` with 207), and after reset no control output is unknown in 400 cycles (273 verdicts, 5 ring requests and responses).

The top's third pass (run ``route-cf-top``)
-------------------------------------------

The top was rerun from its floorplan with every change above, in a copy of the build that holds the slice's views and the confirm's views from ``ecoroute-confirm-1``. That confirm layout failed its own route check, but its abstract (LEF) is identical to the signed-off one's, its mean clock latency at SS differs by 0.3 ps (247.0 ps against 247.3 ps), and its timing arcs by a few cells' worth. The tree stage gave the top's registers 498 ps to 549 ps at SS, and the slices' and the confirm's pins their targets, as in ``cts-port-top``. Three ring flops got buffers beside them.

At the first global route, with the clock routed alone before it:

::

   SUMMARY sav_top global_route clock alone 1507 nets, 13192 um
   SUMMARY sav_top global_route overflow 12 regions
   SUMMARY sav_top global_route clock slow, flop 3762 min 498 mean 525 max 549, ...
   SUMMARY sav_top global_route setup wns -2459 ps tns -408427 ps, hold fast 1 ps slow 4 ps

Hold at the fast corner is +1 ps before any hold repair, against -197 ps in ``grt-port-top``, where the slices' late clock had called for 1,507 hold buffers. Slew and load repair on the global route's parasitics found 306 slew and 6 capacitance misses and inserted 258 buffers and resized 166 cells.

Hold repair on the merged parasitics then left hold at -5 ps at the fast corner, and three clock nets had been sent round by the overflow passes and got their own guides back:

::

   u_engine.u_registers.config_clk_split_271: global route 513 um, alone 30 um, guides of its own route
   clknet_top_trunk: global route 703 um, alone 310 um, guides of its own route
   clknet_branch_961: global route 699 um, alone 116 um, guides of its own route
   SUMMARY sav_top repaired overflow 11 regions
   SUMMARY sav_top repaired clock slow, flop 3762 min 498 mean 525 max 549, ...
   SUMMARY sav_top repaired setup wns -2103 ps tns -273638 ps, hold fast -5 ps slow 3 ps

``clknet_branch_961`` is the slices' shared branch. Against ``route-port-top`` at the same point, setup is -2,103 ps against -2,973 ps, hold at the fast corner -5 ps against -131 ps, and 11 regions are over against 21. The stage took 84 minutes, against 27: the first global route's overflow passes took about 45 minutes alongside other runs, and the reroute after slew repair about 25. The clock figures are the placement's estimate, which the detailed route has yet to bear out: whether the router keeps to the restored guides is only known after it.

The confirm's layout picture, ``runs/pictures/sav_confirm.png``, is of ``route-leaves-confirm``, drawn by ``scripts/layout_picture.sh`` from its final database.

The detailed route of ``route-cf-top`` ran with twelve threads from the global route above. Its violations after each of its first six passes were 17,919, 5,336, 4,500, 1,580, 676 and 562, against 17,582 after the first pass in ``route-port-top``. Before its flavour swaps, the copy's partition views were replaced by the signed-off confirm's and the slice's (the LEFs were already identical), so that the routed repair and any sign-off of this layout time it against them.

Routed and signed off without the routed repair (runs ``route-cf-top``, ``signoff-top-3``)
------------------------------------------------------------------------------------------

The detailed route ended after its twelve passes with 86 violations, against 300 in ``route-port-top``: 69 of them where the west strip opens into the horizontal channel (x 40 um to 60 um, y 80 um to 120 um), and 6 by the broadcast registers north of the crossing, where ``route-port-top`` had 192. It took 59 minutes. The flavour swaps then made 2,904 swaps, and the extracted layout read:

::

   SUMMARY sav_top routed setup wns -2183 ps tns -325020 ps, hold fast -21 ps slow -7 ps
   SUMMARY sav_top eco setup wns -1962 ps tns -270602 ps, hold fast -21 ps slow -19 ps
   SUMMARY sav_top routed before repair: 1056 slew and 41 capacitance violations, setup -1962 ps, hold fast -21 ps slow -19 ps
   SUMMARY sav_top routed repair: 110 cells added, moved or resized, 5212 cells within 2 um, 6688 nets unrouted

Its routed repair began from 24,130 violations after the detailed router's first pass over the 6,688 unrouted nets, which would have taken about as long as the whole detailed route. It was stopped there for time, and the flavour-swapped routed layout went on to fill and GDS instead, so that the pass has a sign-off run. The slew that the routed repair was to fix therefore stands in this layout.

After extraction the top's registers see the clock at 464 ps to 538 ps at SS (skew 74 ps among them), the routed arrivals that the placement's estimate had put at 498 ps to 549 ps. The worst setup path is again slew: a BUFx2 drives 173 fF at 681 ps of slew, and the AND3 behind it takes 1.81 ns. The global route's parasitics had not shown that load, so the detailed route sent this net further round than the global route did.

``signoff run signoff/sav_top.toml -j 12 --record`` on this layout, in the copy with the signed-off partitions' views and GDS (run ``signoff-top-3``), ended ``SIGNOFF FAIL``. Against ``signoff-top-2``:

.. list-table::
   :header-rows: 1

   * - Check
     - ``signoff-top-2``
     - ``signoff-top-3``
   * - setup at SS
     - -2,841 ps, 717 endpoints
     - -1,962 ps, 437 endpoints; output setup -688 ps at the slices' scan outputs
   * - hold at FF
     - -215 ps, 163 endpoints
     - -21 ps, 13 endpoints; output hold -11.5 ps on 9 ring ports
   * - clock-pin slew at TT
     - 179 ps, 1 pin over
     - passes
   * - port-register skew at SS
     - 51 ps, 16 of 127 over
     - 49 ps, 16 of 129 over
   * - slew, capacitance
     - 5.85 ns on 1,329 pins, 88 pins over capacitance
     - 4.20 ns on 1,037 pins, 40 pins over capacitance
   * - static IR
     - 1.55% on VDD
     - 1.61% on VSS, at a wire buffer east of the crossing
   * - route violations, DRC, LVS shorts
     - 300, 54, 46
     - 86, 7, 13
   * - taps
     - 14 cells up to 184 um from a tap
     - passes
   * - levels
     - open, the confirm's run open
     - passes

The tap fix, the ring clock's buffers and the confirm's sign-off closed three items. The slices' clock came within its window: hold at their inputs, -215 ps before, no longer misses. Setup and slew are still bound by nets that the detailed route sends round the crossing, beyond what the global route showed. Those are what the stopped routed repair was for, and what the floorplan still has to relieve. The port-register skew comes from the verdict tag registers, which see the clock about 49 ps before the mean. ``signoff/pending`` now states each open item with this run's figures, and the rows for taps and levels are gone.

The layout picture ``runs/pictures/sav_top.png`` is of ``route-cf-top``. The build's own top is still that of ``route-port-top``: the copy is not the build, and ``make`` rebuilds the top from the committed flow, against the signed-off confirm, with the routed repair.

Flat checks on the third pass (run ``flat-cf``)
-----------------------------------------------

``scripts/clock_window.sh`` and ``scripts/flat_timing.sh`` were run on the sign-off outputs of ``signoff-top-3``, ``signoff-slice-4`` and ``signoff-confirm-5``. Every flop and SRAM of the block now sees the clock within 87.1 ps at SS, against 440.7 ps in ``flat-port``, and the slices' registers see 470 ps to 510 ps, against 819 ps to 902 ps:

::

   SS     clk       top        flop      3762     463.7     512.6     538.0
   SS     clk       u_confirm  flop      1905     464.0     481.2     527.1
   SS     clk       u_slice0   flop      2487     470.1     482.0     502.6
   Failed at SS: 9455 of 15672 arrivals outside 490 to 590 ps (450.9 to 538.0 ps)

The window is missed at its low end: the tree aims the top's registers 30 ps below 540 ps for routed detours that the clock no longer takes, so the next tree can drop that allowance and move the whole block later by about 40 ps. Flat timing fails on setup (-1,962 ps at SS; top to slices -1,197 ps, slices to top -698 ps) and on hold by 19 ps to 21 ps, 14 ps of it from the slices to the top at FF, against -239 ps in ``flat-port``. The 56 top drivers without parasitics in the sign-off run's extraction are still not looked into.
