Fifth pass: where the top's setup misses come from
===================================================

This record covers the reading of the top's routed layout of the fourth pass (``route-late-top``), a probe that routed the detoured nets straight (``grt-detour-probe``, stopped in detailed routing), the trace of the early verdict tag registers, the top's routed repair with its clock wires kept (``ecoroute-keep-top``), its sign-off (``signoff-top-5``) and the flat checks on it (``flat-keep``). The runs were made on commit ``1355a23`` and, for the probe, on that commit's parent with the probe's step added.

Setup misses behind slew (run ``paths-late-top``)
-------------------------------------------------

The routed repair's layout of ``route-late-top`` (``5_eco.odb`` with its extraction) was timed at SS in a session of its own, and every failing endpoint's worst path was read pin by pin. Of the 423 failing endpoints, 411 lie behind a pin whose slew is over the 320 ps limit. The other twelve miss by 19 ps at most (the update engine's hash bank, and six interface-enable clock gates by 5 ps at most). The worst path of ``signoff-top-4`` shows how:

::

   Fanout       Cap      Slew     Delay      Time   Description
        1  108.2948    0.1089    0.0749    1.0165 v _28682_/Y (AO221x2_ASAP7_75t_SL)
        1    1.4427    0.1119    1.4456    2.4621 v _28687_/Y (OR5x1_ASAP7_75t_L)
   ...
                                          -1.3396   slack (VIOLATED)

   _28687_/D                               0.320000    3.322094   -3.002094 (VIOLATED)

The net between those two cells, ``_11374_``, has its pins 33 um apart in the vertical channel, north and south of the sensor (184.5 um, 93.5 um to 125.9 um), and is routed 709 um: down the vertical channel to the south edge, west along the edge on M2, north up the west strip on M3, east along the north edge and back down the channel. Its sink sees 3.32 ns of slew. The routed lengths of every net against its pins' span, read from the detailed route (``report_wire_length``) and the placement:

- 182 data nets are routed more than three times their pins' span plus 50 um: 75,645 um in all, against 13,082 um when each is routed alone (below), so the detours add about 62,600 um to a layout whose global route is 359,565 um long. The longest of them, read shape by shape, run on M2 and M3 along the north and south edges and in the west strip.
- 132 of them are longer than 400 um, and 35 longer than 500 um. The pins' bounding box of 174 of them overlaps the crossing (the sensor's width of the horizontal channel): north and south arms of the vertical channel, or the vertical channel and the horizontal channel's east arm.
- The global route's guides of the two longest that were read (``_11374_``, ``net4078``) already take these detours; the detailed router follows the guides.
- The routed repair left them as they were (``_11374_``: 709 um before it, 708 um after).

Of the 182, about 120 join the vertical channel's arms to the horizontal channel's east arm, and the rest mostly join the two arms of the vertical channel or the vertical channel and the west arm. Their flops, where named, are the update engine's registers and sequencer, the input stage, the delay line's stages and the broadcast registers. Counted on the same layout, 338 data nets have pins on both sides of the sensor's east edge (x 192.85 um), 321 of them with a pin in the vertical channel's arms. East of the vertical channel a wire can go east only through the horizontal channel, where the sensor leaves M6 over it and a gap of about 1 um above and below it for M2 and M4, about 250 tracks in all against about 700 in the open channel; or round by the die's edges, which is the way the detoured nets take.

Over the sensor itself the detailed route left tracks free: wires crossing a line through the sensor's middle were 86 on M5 and 122 on M7, of about 290 and 220 tracks across its 14 um, and 43 on M6, of about 156 tracks across its 10 um height. The global router's overflow sits in 0.57 um tiles at the crossing's corners, where the slices' edges leave tiles of no capacity. The probe below tested whether the free tracks over the sensor could take the detoured nets.

Routing the detoured nets straight (run ``grt-detour-probe``, stopped)
-----------------------------------------------------------------------

The global-route stage was run again with one step added at its end: every data net routed more than three times its pins' span plus 50 um was routed again alone, with every other net held special (as the clock is routed first), and kept the guides of that route. In a trial on ``route-late-top``'s global route the step took 4 seconds. In the stage:

::

   SUMMARY sav_top global_route data guides of their own route on 182 detoured nets, 13082 um for 75645 um

Timed on those guides at the start of detailed routing, setup went from -2,125 ps (``route-late-top``) to -739 ps, with hold unchanged:

::

   SUMMARY sav_top global_route setup wns -739 ps tns -51474 ps, hold fast -8 ps slow -2 ps

On those guides, 165 of 435 failing endpoints still lie behind a slew over the limit (the worst at the interface enables' read data, behind a buffer whose sinks see 1.3 ns), and the rest miss by 114 ps at most (the input stage's slot key). The stage's own repairs had been made against the detoured routes.

The detailed router could not fit the straight routes. Its violations after each of its first eight passes, against ``route-late-top`` after the same passes:

.. list-table::
   :header-rows: 1

   * - Pass
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - ``route-late-top``
     - 18,139
     - 5,411
     - 4,259
     - 1,256
     - 884
     - 763
     - 675
     - 546
   * - ``grt-detour-probe``
     - 19,634
     - 6,883
     - 6,068
     - 3,365
     - 2,860
     - 2,541
     - 2,483
     - 2,372

Its passes also took longer: it had run 63 minutes, into its ninth pass, where ``route-late-top`` took 60 minutes for all of its passes. It was stopped there as not converging; its violations were never written out, so where they lie was not read. The step is not in the flow. The finding stands: the top's setup misses are the price of the detours, and the crossing, as placed, cannot carry the straight routes. The demand there has to fall, by placing the cells that talk across the crossing on one side of it, before either the timing or the routing can close.

Its stages wrote into the build; the fourth pass's global-route, routed and final databases were put back afterwards, with their stage keys, so that the build again matches the committed flow.

Why the verdict tag registers see the clock early
-------------------------------------------------

``flat-late`` put the verdict tag registers at the east edge at 503 ps at SS, 41 ps before the tree stage's earliest estimate. Their clock path was timed on ``route-late-top``'s routed layout at SS, once on the placement's estimate with clock wires on M6 (as the tree stage builds it) and once on the extraction (capture path to ``u_output.verdict_tag[0]``):

.. list-table::
   :header-rows: 1

   * - Stage
     - Estimate (ps)
     - Extracted (ps)
   * - port wire and root buffer
     - 86.8
     - 63.5
   * - four delay buffers ahead of the trunk
     - 103.0
     - 100.2
   * - trunk buffer
     - 32.1
     - 30.4
   * - four spine buffers to the east end
     - 182.9
     - 158.3
   * - branch, three delay buffers, tap
     - 122.7
     - 120.0
   * - arrival
     - 527.5
     - 472.4

The port wire carries 19.0 fF in the estimate and 10.6 fF extracted, and the first three spine stages 19 fF to 21 fF against 11 fF to 14 fF: the routed clock wires, on M6 and M7, carry 55% to 70% of the estimate's load. The 23 ps at the port and root fall on every register of the block, and are what the tree's aim of 15 ps late partly allows for; the 25 ps along the spine fall most on the registers at its east end, and that is the spread. The next tree should be built against clock wires estimated from the extraction of its own spine, not the platform's M6 figures.

The partitions' routed repair, run again
----------------------------------------

The routed repair's script now treats the top's clock nets apart (below), so the partitions' routed repair stages ran again under it. The slice had nothing to repair; the confirm's repair made its 47 changes and rerouted 4,470 nets as before (48 minutes). Their abstracts, timing views, final netlists, DEF and GDS came out byte for byte as before, and their parasitics differ only in the date line, so ``signoff-slice-5`` and ``signoff-confirm-6`` stand for them and the top's stages were not touched.

The top's routed repair with its clock wires kept (run ``ecoroute-keep-top``)
-----------------------------------------------------------------------------

The routed repair now leaves the wires of the top's clock nets near its changes in place, and unroutes only those of the changed cells themselves (``flow/eco_route.tcl``). It was run on ``route-late-top``'s routed layout, which the build held again after the probe above, with twelve threads:

::

   SUMMARY sav_top routed before repair: 1043 slew and 44 capacitance violations, setup -1499 ps, hold fast -23 ps slow 10 ps
   SUMMARY sav_top routed repair: 211 cells added, moved or resized, 7554 cells within 2 um, 8615 nets unrouted
   SUMMARY sav_top routed repair: detail_route drc 469 violations
   SUMMARY sav_top routed after repair: 703 slew and 12 capacitance violations, setup -1337 ps, hold fast -2 ps slow 14 ps

The repair made the same 211 changes as in ``route-late-top``, and 566 fewer nets were unrouted (8,615 against 9,181). The router's violations after each pass were 24,063, 4,770, 2,935, 2,051, 1,692, 1,540, 1,425, 1,362, 1,277, 1,032, 715, 602 and 469 (389 in ``route-late-top``), and the stage took 107 minutes against about 80. The top's clock arrivals at SS on the extracted layout, by ``report_arrivals`` in a session of its own:

::

   SUMMARY sav_top 5_eco_keep clock slow, flop 3762 min 504 mean 561 max 595, ...

against 503, 571 and 610 ps after the fourth pass's repair, and 504, 561 and 597 ps before it: the repair no longer moves the clock. Setup is unchanged, hold at FF reads 2 ps short on the stage's own timing (1 ps over in ``route-late-top``), and the reroute left 80 more violations.

Sign-off of the top (run ``signoff-top-5``)
-------------------------------------------

``signoff run signoff/sav_top.toml -j 12 --record`` was run on ``ecoroute-keep-top``'s GDS, with commit ``1355a23`` checked out. It took 32 minutes:

::

   SIGNOFF OPEN sav_top (not signed off): 23 passed; open: routing, drc, lvs, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults, record

Every miss stands under a row of ``signoff/pending``, so the run ends open rather than failed. Against ``signoff-top-4``:

.. list-table::
   :header-rows: 1

   * - Check
     - ``signoff-top-4``
     - ``signoff-top-5``
   * - setup at SS
     - -1,340 ps, 416 endpoints (-231.2 ns); output -889 ps
     - -1,337 ps, 431 endpoints (-229.6 ns); output -893 ps
   * - hold at FF
     - passes, +1.3 ps
     - +0.9 ps inside; output hold -1.7 ps at ``ring_out_data[13]`` (two endpoints, both modes)
   * - port-register skew
     - 67.7 ps at SS, 48.1 ps at FF (16 and 24 of 129 over)
     - 57.2 ps at SS, 45.5 ps at TT (16 of 129 over); FF passes (39.6 ps)
   * - clock-pin slew at TT
     - 37.8 ps
     - 37.5 ps
   * - slew, capacitance at SS
     - 3.32 ns on 669 pins, 12 pins
     - 3.32 ns on 698 pins, 12 pins
   * - static IR
     - 1.03% on VDD
     - 1.03% on VDD
   * - route violations, shorts
     - 473, 109
     - 556, 118 (220 M6 shorts by the vertical channel)
   * - DRC, LVS shorts
     - 35, 46 (one joins VDD and VSS)
     - 42, 40 (one joins VDD and VSS)

Keeping the clock wires took the port-register skew down by 10 ps and set the clock back where the detailed route had put it, but did not close it: the verdict tag registers still see the clock at 504 ps against a mean of 561.5 ps, for the reason traced above. The reroute left more violations, most of them again where the west strip opens into the horizontal channel (x 28 um to 46 um, y 97 um to 109 um).

The other own checks ran on this layout by make (``slvt-share``, ``sensor-ir``, ``floorplan-final``, ``final-scan-shift``, ``final-fourstate`` and their bad cases) and pass, with the figures of ``make-signoff-1``: SLVT 15.04% at the top and 4.33% in the block, sensor IR 0.168% on VDD and 0.117% on VSS (the kit's default activity, an estimate).

Flat checks (run ``flat-keep``)
-------------------------------

Both flat checks ran by make (``make -k FLAT_SIGNOFF_RUNS= flat-timing flat-timing-bad clock-window clock-window-bad``) on the outputs of ``signoff-top-5`` and on the partitions' outputs of ``make-signoff-1``, whose layouts are unchanged; the sign-off runs themselves were not made again by make. The clock window:

::

   SS     clk       top        flop      3762     504.2     561.5     595.3
   SS     clk       u_confirm  flop      1905     516.1     533.5     579.2
   SS     clk       u_confirm  sram         8     504.0     534.3     547.6
   SS     clk       u_slice0   flop      2487     522.3     534.2     554.8
   SS     clk at 15672 flops and SRAMs: skew 91.3 ps, earliest 504.0 ps at u_confirm/u_half1.g_ram[2].u_ram.u_ram/clk, latest 595.3 ps at u_engine.u_sequencer.context_key[33]$_DFFE_PP_/CLK
   TT     clk at 15672 flops and SRAMs: skew 88.0 ps, ...
   FF     clk at 15672 flops and SRAMs: skew 88.7 ps, ...
   Failed at SS: 162 of 15672 arrivals outside 490 to 590 ps (504.0 to 595.3 ps)

With the clock wires kept, the skew is within 100 ps at every corner (106.5 ps, 101.3 ps and 101.4 ps in ``flat-late``), and 162 arrivals are over 590 ps against 1,433. The check still fails on those 162.

Flat timing fails on setup (-1,336.9 ps at SS, -1,073.8 ps at FF; slices to top -767.7 ps, confirm to top -529.7 ps, and top to confirm -261.0 ps on the partitions' reset, which was not listed in ``flat-late``) and on hold (-4.5 ps at SS at ``pkt_src_addr[85]``, -8.2 ps at FF at ``pkt_tag[2]``, and slices to top -5.4 ps at FF), against -12.6 ps of hold at FF in ``flat-late``. Every driver has parasitics, apart from the 56 unread input ports. Both bad cases pass: the flat timing's, and the clock window's, whose chain of ten buffers ahead of the confirm's clock pin moves its flops' mean from 533.5 ps to 740.4 ps and whose source latency moves every arrival out of the window, failing the check both times. make ended with exit status 2, from the two failing checks.
