Fourth pass and the first recorded make signoff
===============================================

This record covers the top's fourth pass, built in the build itself by ``make signoff`` from a clean clone, and the flat checks' count of drivers without parasitics.

The clock tree's aim (first try of run ``route-late-top``)
----------------------------------------------------------

The third pass aimed the top's tree 30 ps below the window's middle (540 ps at SS) for routed detours. Since the global-route stage routes the clock alone first, the routed clock wires are shorter than the placement's estimate, not longer: in ``flat-cf`` the top's registers saw the clock at 464 ps to 538 ps against 498 ps to 549 ps at the tree stage, and the partitions' registers 16 ps to 21 ps before their pins' targets. The block's range, 450.9 ps to 538.0 ps, lay 59 ps below and 28 ps above the aim of 510 ps. The tree now aims 15 ps late, at 555 ps, which should put the range at about 496 ps to 583 ps.

The first try of the tree stage at the new aim put the top's registers at 545 ps to 596 ps at SS (mean 572 ps) on the placement's estimate, and the slices' pins within 4 ps of their targets, but left the confirm's pin 11 ps short (286 ps against 297 ps): a branch got a last delay buffer only once 75% of a 25 ps step was missing. The confirm's SRAMs see the clock 13 ps before its flops, so they would have come under 490 ps. A last buffer now goes in once 40% of a step is missing. The run was stopped at its global route and started again; the tree stage then put the confirm's pin at 310 ps against 297 ps, and left the slices as before:

::

   SUMMARY sav_top cts top registers centred at 552 ps, target 555 ps
   SUMMARY sav_top cts branch u_confirm pin 310 ps, target 297 ps
   SUMMARY sav_top cts branch u_slice0 pin 316 ps, target 320 ps
   SUMMARY sav_top cts clock slow, flop 3762 min 545 mean 572 max 596, sram 6 min 310 mean 357 max 569, ...

Drivers without parasitics in the flat checks
---------------------------------------------

``flat-cf`` failed, among other things, on 56 top drivers without parasitics. They are 56 input ports, ``pkt_src_addr[79:32]`` and ``pkt_src_addr[7:0]``, which the input stage does not read (it keeps bits 127 to 80 and 31 to 8 of the address). They drive no pin, so the extraction writes no net for them. ``scripts/flat_timing.tcl``, which both flat checks use, now counts an input port that drives no pin apart from the drivers without parasitics, and says how many there are. On the sign-off outputs of ``signoff-top-3`` it counts 56 such ports and no top driver without parasitics.

Its bad case, ``tests/cases/flat_timing_bad/run.sh``, gained a case that loads one unused port (``pkt_src_addr[40]``) with a buffer that the parasitics do not hold. On those outputs it fails as it should, with two top drivers without parasitics (the port and the buffer), and the bad case as a whole passes.

The first recorded make signoff (run ``make-signoff-1``)
--------------------------------------------------------

``make -j3 signoff SIGNOFF_ARGS=--record`` was run in a clean clone of commit ``dac3c07``, with ``build`` linked to the build cache, as a later session finds it. Every stage of the slice and the confirm was current by its inputs' content and was not rerun, but for the slice's routed repair (its script had changed since; it found nothing to repair) and the slice's fill and GDS after it, which came out byte for byte as signed off. The top was rebuilt from its floorplan. The clone was brought to commit ``a59f24c`` before any flat check ran; that commit changes only ``scripts/flat_timing.tcl``.

Both partitions sign off again, with the figures of ``signoff-slice-4`` and ``signoff-confirm-5`` to the last digit, so ``runs/signoff.csv`` did not change (runs ``signoff-slice-5``, ``signoff-confirm-6``):

::

   SIGNOFF PASS sav_confirm: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS sav_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The top's global route (run ``route-late-top``)
-----------------------------------------------

The global-route stage took 55 minutes. With the clock routed alone first (1,527 nets, 13,213 um), the first full route left 10 regions over, and setup read -2,045 ps before repair, against -2,459 ps in ``route-cf-top``. Slew and load repair on the global route's parasitics made it -2,114 ps, hold repair left hold at -3 ps at FF, and two clock nets that the overflow passes had sent round got their own guides back:

::

   clknet_tap_6: global route 211 um, alone 33 um, guides of its own route
   clknet_branch_969: global route 297 um, alone 117 um, guides of its own route
   SUMMARY sav_top repaired overflow 12 regions
   SUMMARY sav_top repaired clock slow, flop 3762 min 545 mean 572 max 596, sram 6 min 310 mean 357 max 569, ...
   SUMMARY sav_top repaired setup wns -2114 ps tns -382386 ps, hold fast -3 ps slow 0 ps

``clknet_branch_969`` is again the slices' shared branch. The trunk's net was not sent round this time. The detailed route started from this global route with 12 regions over, as in ``route-cf-top`` (11), and setup far from met: the flow lets the top through with up to 25 regions over so that it can be signed off, as in the earlier passes.

Detailed route and routed repair (run ``route-late-top``)
---------------------------------------------------------

The detailed route ran with twelve threads in 60 minutes and ended after its passes with 72 violations (86 in ``route-cf-top``). The flavour swaps (3,161) took setup from -1,886 ps to -1,499 ps on the extracted layout, with hold at -23 ps at FF. This time the routed repair ran to its end:

::

   SUMMARY sav_top routed before repair: 1043 slew and 44 capacitance violations, setup -1499 ps, hold fast -23 ps slow 10 ps
   SUMMARY sav_top routed repair: 211 cells added, moved or resized, 7554 cells within 2 um, 9181 nets unrouted
   SUMMARY sav_top routed repair: detail_route drc 389 violations
   SUMMARY sav_top routed after repair: 702 slew and 12 capacitance violations, setup -1340 ps, hold fast 1 ps slow 14 ps

Repair found 304 nets over the slew limit and 15 over their load, resized 50 cells, inserted 51 buffers and 110 hold buffers. With every net within 2 um of a change unrouted, 9,181 nets went back to the detailed router, which began from 24,826 violations and ended its thirteen passes with 389 (after each pass: 24,826, 4,960, 2,949, 2,150, 1,808, 1,605, 1,419, 1,257, 1,060, 809, 573, 403, 389). The stage took about 80 minutes. Hold is met, and setup gained 159 ps, but 702 slew violations remain: the reroute sent other nets round in their turn, and left five times the violations of the first route.

``signoff run signoff/sav_top.toml -j 12 --record`` (run ``signoff-top-4``, within ``make-signoff-1``) then ended ``SIGNOFF FAIL``:

::

   SIGNOFF FAIL sav_top (not signed off): 22 passed; failed: ir; open: routing, drc, lvs, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults, record

The ``ir`` group fails only because its pending row had nothing left under it: the drop is now 1.03% on VDD and 1.02% on VSS, at the ring buffer's register file, within the 1.5% limit. The row is gone. Against ``signoff-top-3``:

.. list-table::
   :header-rows: 1

   * - Check
     - ``signoff-top-3``
     - ``signoff-top-4``
   * - setup at SS
     - -1,962 ps, 437 endpoints
     - -1,340 ps, 416 endpoints (-231.2 ns); output setup -889 ps at ``verdict_valid``
   * - hold at FF
     - -21 ps, 13 endpoints; output hold -11.5 ps
     - passes, +1.3 ps
   * - port-register skew at SS
     - 49 ps, 16 of 129 over
     - 67.7 ps, 16 of 129 over (48.1 ps at FF, 24 over)
   * - clock-pin slew at TT
     - passes
     - passes, 37.8 ps
   * - slew, capacitance at SS
     - 4.20 ns on 1,037 pins, 40 pins over capacitance
     - 3.32 ns on 669 pins, 12 pins over capacitance
   * - static IR
     - 1.61% on VSS
     - passes, 1.03%
   * - route violations, DRC, LVS shorts
     - 86, 7, 13
     - 473, 35, 46 (one joins VDD and VSS)

The routed repair trades routing for timing: it closed hold and IR and cut slew by a third, but its reroute of 9,181 nets in the crowded channels left the layout with five times the route violations, most of them where the west strip opens into the horizontal channel (x 32 um to 46 um, y 98 um to 105 um) and 216 M6 shorts by the vertical channel. The worst setup path now runs inside the update engine, from its sequencer's head address to its response register. The routed repair needs a narrower reroute at the top, or the channels less demand, before this layout can close.

Flat checks on the fourth pass (run ``flat-late``)
--------------------------------------------------

Both flat checks ran inside ``make-signoff-1`` on the outputs of ``signoff-top-4``, ``signoff-slice-5`` and ``signoff-confirm-6``. Every driver now has parasitics, apart from the 56 unread input ports. The clock window:

::

   SS     clk       top        flop      3762     503.3     571.0     609.8
   SS     clk       u_confirm  flop      1905     516.6     534.0     579.7
   SS     clk       u_confirm  sram         8     504.4     534.8     548.1
   SS     clk       u_slice0   flop      2487     521.9     533.9     554.4
   Failed at SS: skew 106.5 ps over 100 ps
   Failed at SS: 1433 of 15672 arrivals outside 490 to 590 ps (503.3 to 609.8 ps)
   Failed at TT: skew 101.3 ps over 100 ps
   Failed at FF: skew 101.4 ps over 100 ps

The new aim moved the block into the window at its low end: no arrival is under 490 ps, against 9,455 in ``flat-cf``, and the partitions' registers lie at 504 ps to 580 ps. But the top's own registers now spread over 107 ps (503 ps to 610 ps) against 51 ps at the tree stage, so the skew goes over 100 ps at every corner and 1,433 arrivals are over 590 ps. The earliest at SS are the verdict tag registers at the east edge and the latest the update engine's sequencer registers (the input stage's address registers at TT); the section at the end of this record traces part of the spread.

Flat timing fails on setup (-1,340 ps at SS, the engine's path above; slices to top -767 ps, confirm to top -526 ps) and on hold by 8.4 ps at SS and 12.6 ps at FF (the input port ``pkt_tag[2]`` to its register, and the slices to the top by 8.4 ps at FF), which sign-off's hold check, timing the top against the partitions' views, does not show.

The bad case of the clock window did not run inside ``make-signoff-1``, since make stopped starting new jobs once the clock window failed; it was run afterwards by hand on the same outputs (``tests/cases/clock_window_bad/run.sh``) and passes: a chain of ten buffers ahead of the confirm's clock pin moves its flops' mean from 534.0 ps to 740.9 ps, and a source latency moves every arrival out of the window, and the check fails on both. The other own checks ran and pass: scan shift through the 16 chains of the final netlists, the four-state simulation, the final floorplan check of every level, the SLVT share (top 15.04% after the flavour swaps, block 4.33%), and static IR at the sensor's pins (0.168% on VDD and 0.117% on VSS, with the kit's default activity, an estimate), each with its bad case.

``make-signoff-1`` took 3 hours 45 minutes and ended with exit status 2. The layout picture ``runs/pictures/sav_top.png`` is now of ``route-late-top``. At this width it shows the outlines of the partitions, the sensor and the ring buffer; the channels' cells are below a pixel and do not show.

Where the top's clock spread comes from
---------------------------------------

After the run, the top's clock arrivals were timed at SS on the routed layout before the routed repair (``5_route.odb`` with its extraction) and after it (``5_eco.odb``), by ``report_arrivals`` of ``flow/corners.tcl`` in a session of its own:

::

   SUMMARY sav_top 5_route clock slow, flop 3762 min 504 mean 561 max 597, ...
   SUMMARY sav_top 5_eco clock slow, flop 3762 min 503 mean 571 max 610, ...

The detailed route itself already brought the earliest registers 41 ps before the tree stage's estimate (545 ps), while the latest kept to it (597 ps against 596 ps). The routed repair then made 2,995 of the 3,768 clock pins more than 5 ps later (9.5 ps on average, up to 17 ps) and put the latest at 610 ps. No clock cell was among the flavour swaps. The repair's reroute takes the wires off every net of every cell within 2 um of a change, clock nets included (``unroute_around`` in ``flow/eco_route.tcl`` skips only special and supply nets), and routes them again without the guides of the clock's own route. The next step is to keep the clock nets' wires in the routed repair, or to give them their own guides back as the global-route stage does; neither was tried, and the first may bring back the router's stop at a pin without an access point.
