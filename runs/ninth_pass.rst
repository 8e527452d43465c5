Ninth pass: edge strips, small hold cells and a tree balanced on its routed errors
==================================================================================

This record covers the top's ninth pass, which took the eighth pass's three classes of misses at their causes, a reading of the routed clock against its estimate on two passes, the tree changes that followed, and the first ``make signoff`` from an empty build folder. The partitions' flow and layouts are unchanged.

The routed clock against its estimate (run ``enable-clock-top``)
----------------------------------------------------------------

The eighth pass's routed top (``route-key-top``) was timed on the sign-off's extraction at SS and compared, register by register, with the tree stage's estimate on the same netlist. Every interface enable flop came later than estimated and every other region earlier:

==============================  =========  ==================  ===================
Registers                       Count      Routed (ps)         Routed less estimate
==============================  =========  ==================  ===================
interface enables, west strip   1,024      571 to 604          +9.6 to +22.4 ps
free, west strip                789        526 to 584          -4.1 ps mean
free and gated, channels        1,728      535 to 580          -16 to -21 ps mean
round the confirm, east strip   48         528 to 546          -27 to -45 ps
==============================  =========  ==================  ===================

On the enable flops the error lay between the gate taps and the clock gates' inputs (+13.1 ps mean), where each tap drove 20 gate copies spread over the strip; the gates themselves added 3 ps and the leaf nets nothing. The partitions' pins came 17 to 27 ps before the estimate on the flow's extraction. The tree stage had also laid the partitions' branches after centring the trunk, and their wires loaded the root, so the top's registers ended 15 ps later than centred while the partitions were aimed at the earlier centre.

Changes to the top's flow (commit ``6e664cf`` and later)
--------------------------------------------------------

- **M7 strips reaching 1.5 um into the partitions**, as in ``strip-trial-top``, in place of 75 nm.
- **A fanout limit of 32** on the top's repairs, so that no select net of the enable multiplexer keeps 64 loads on one buffer. After placement the largest signal net has 40 loads, against 76 before.
- **Hold repair with ``HB1xp67`` and ``HB2xp67`` alone, and a port allowance of 10 ps** in place of 20 ps, since the partitions are now aimed at the same target as the top's registers.
- **Gate taps of 10 loads** in place of 20.
- **The partitions' branches are laid before the trunk is delayed**, and each pin is aimed so that its partition's range lies round the insertion target, not round the top's centre, which the trunk reaches only to within half a step.

Ninth pass, first run (runs ``place-strip-top``, ``grt-strip-top``, ``route-strip-top``)
----------------------------------------------------------------------------------------

Placement read -206 ps (-141 ps in ``place-key-top``) and the global route -28 ps after repair (-34 ps) with no region over, the worst path now the ``verdict_code[0]`` output. The detailed route ended with **no violation** after 25 minutes (2 in ``route-key-top``), and the routed repair changed 45 cells, rerouted 11,498 nets in 20 minutes without stopping on a pin and ended with no violation.

Its sign-off (``signoff-top-9``, by hand, not recorded) gave ``SIGNOFF FAIL``, for these items only:

===========================  ================================  ===============================================
Item                         ``signoff-top-8``                 ``signoff-top-9``
===========================  ================================  ===============================================
setup at SS                  -13.7 ps, 6 input port endpoints  -6.0 ps, one endpoint (``u_enable.read_data[6]``)
hold at FF                   +4.3 ps                           +4.9 ps
clock-pin slew at TT         32.3 ps                           32.0 ps
port-register skew at SS     39.2 ps                           43.6 ps (limit 40), verdict tag registers early
slew                         none over                         1 pin, ``u_output.verdict_tag[9]/SE``, 363 ps
route violations             2 (one short)                     none
DRC, LVS                     2 markers, 1 short                clean
IR                           1.04%                             1.04%
power at TT on the workload  312.5 mW                          312.6 mW
===========================  ================================  ===============================================

Routing, DRC and LVS failed only because their pending rows had nothing left to cover, and those rows were removed. The input ports meet setup, since hold repair no longer uses 114 ps cells. Flat timing (``flat-strip``) meets every crossing at both corners, with the same -6.0 ps top path and hold +1.8 ps at FF inside a slice. The clock window (``flat-strip``) gave 93.6 ps of skew at SS (104.0 ps) but 117 arrivals after 590 ps, up to 600.4 ps: the top's interface enables still came last among the top's registers (up to 593.7 ps), and the confirm's flops reached 600.4 ps, because its pin came 8 ps later timed flat than on the flow's extraction, where its own clock wire loads it.

Read again on this layout (``clock-strip-top``), the errors repeated: the interface enables +13.3 ps, the channels -15 to -19 ps, the east -23 to -41 ps. The partitions' pins, timed flat, came 7.5 ps (confirm) and 7 ps (slices) before the estimate.

Tree changes from the two readings (commits ``a696e30`` to ``dbc2d21``)
-----------------------------------------------------------------------

- The interface enables' gate copies are balanced as if they saw the clock 13 ps later than estimated.
- Taps east of the confirm's west edge are balanced as if they saw it 30 ps earlier.
- The trunk goes to the target in whole steps and is then trimmed with one ``BUFx2`` of about 22 ps, since with whole steps alone the top's registers ended 10 ps late.
- The branches aim 13 ps (confirm) and 8 ps (slices) late, the flat errors of the two passes, and take a last whole step only for three quarters of one. A trim buffer at a slice's pin added 35 ps and is not used there.

On the tree stage's estimate the top's registers then read 513 to 594 ps, and with each region's error from ``clock-strip-top`` added, 498 to 569 ps; with the partitions aimed at 540 ps the block would see 498 to 583 ps at SS (``cts-trial-top``, four tree-stage trials in a scratch folder).

The router's stop on pins without an access point
-------------------------------------------------

The eighth pass's stop was on the scan enable pin of ``u_pick.class_length[75]``, an ``SDFHx1`` in row ``ROW_395_east_1`` (MX). Its right end, where the scan enable pin's second M1 shape and the output pin lie, stands under the M2 to M5 via stack of a VSS strap. The same holds for 517 of the top's 4,065 scan flops, which routed without a stop, and the pin was passed once its own standing net was unrouted. The via stack is therefore not the cause by itself, and neither the reach of the repair nor ``pin_access`` alone is (``ecoroute-pin-probe``). The cause was not found; nothing was changed in placement or the grid for it. The ninth pass's routed repair did not stop on a pin.

Sign-off of every level from an empty build folder (run ``make-signoff-3``)
---------------------------------------------------------------------------

A clean clone was made with ``build`` linked to an empty folder. Make built the partitions there first, ``make -j2 sav_slice-final sav_confirm-final`` with their abstracts and timing models at commit ``6e664cf``, in 1 hour 48 minutes; their GDS, netlists, abstracts and timing models came out byte for byte as in the build cache. ``make -j3 signoff SIGNOFF_ARGS=--record`` then ran at commit ``2b0b055``, where the partitions' flow was unchanged, so it found them current by content and built the top from synthesis, ran the three sign-offs and every own check, in 1 hour 37 minutes (5,818 s). Two earlier starts of it were stopped: one to take the partitions' branch allowances into the tree stage before the top's tree was built, and one whose global route stopped on DPL-0033, where repair had upsized an interface enable flop held in its row against a held clock delay buffer. The flops are now released before the global route.

The top on the way to GDS:

- Tree: the trunk took 3 steps and one trim buffer (554 ps against 548 ps); the confirm's pin came 2 ps past its target and the slices' 14 ps short of theirs, on the estimate.
- Global route: no region over, setup -33 ps after repair.
- Detailed route: no violation, 17 minutes. Flavour swaps: 217, setup -22 ps on the extraction.
- Routed repair: 29 cells, 10,205 nets rerouted in 16 minutes without a stop, no violation. On its own extraction, one pin over the slew limit, setup -6 ps, hold +1 ps at FF.

The sign-offs:

==========================  ===================  =====================  =============================
Item                        ``signoff-slice-9``  ``signoff-confirm-9``  ``signoff-top-10``
==========================  ===================  =====================  =============================
verdict                     PASS                 PASS                   FAIL (electrical), slack open
setup at SS                 +14.9 ps             +3.1 ps                -6.5 ps, 10 endpoints
hold at FF                  +1.8 ps              +5.4 ps                +1.4 ps
clock-pin slew at TT        27.1 ps              30.2 ps                32.8 ps
port-register skew at SS    20.8 ps              24.4 ps                34.9 ps
slew                        passes               passes                 one pin at 325.8 ps (320)
IR                          0.97%                0.78%                  1.04%
routing, DRC, LVS           clean                clean                  clean
mutants                     29 of 30, 19 of 20   28 of 30, 20 of 20     28 of 30, 20 of 20
==========================  ===================  =====================  =============================

The top's setup misses are clock gating checks at the interface enables' gate copies: the core reset synchronizer's output reaches them through five placement buffers in a chain, each driving 24 to 30 loads at up to 137 ps of slew, and the tree now clocks those gates earlier than on the first run, since it balances them as if they were 13 ps later. The slew pin is a verdict tag register's scan enable in the east strip, which the routed repair left 6 ps over its own margin. Neither had a pending row when the run started. With rows for both, ``signoff run signoff/sav_top.toml --only electrical,slack`` on the same layout gives both items ``OPEN`` (run ``rows-top-10``).

The own checks:

===================  =========================================================================
Check                Result
===================  =========================================================================
clock window         passes: 496.0 to 575.8 ps at SS, skew 79.8 ps (78.1 at TT, 76.3 at FF)
flat timing          fails: setup -6.5 ps at SS (the top's path), hold -6.5 ps at FF on three crossings from ``u_slice0``'s hit outputs to ``u_pick.hits``
final floorplan      fails on the confirm's utilization, 49.6% against its band of 51% to 53%
scan shift           passes, all 16 chains of the final netlists
four-state           passes
SLVT share           passes: slice 0.46%, confirm 6.91%, top 1.36%, block 1.47%
sensor IR            passes with the workload's activity: 0.160% at VDD, 0.112% at VSS (an estimate)
sensor timing        passes at every sensor pin, both modes, SS and FF
sensor keep-out      passes: no cell within 3 um of the sensor
===================  =========================================================================

Every bad case failed its check as it should.

The clock window now has 6.0 ps of margin at its early edge, at a delay line register in the horizontal channel, and 14.2 ps at its late edge, at the confirm's flops. The top's registers span 62 ps (87 ps on the first run), from 496.0 to 558.0 ps, and the partitions' registers 496.6 to 575.8 ps.

=============================  ===========================  ================================  =======================
Item                           ``flat-key`` (eighth pass)   ``flat-strip`` (first run)        ``make-signoff-3``
=============================  ===========================  ================================  =======================
earliest arrival at SS         499.9 ps                     506.8 ps                          496.0 ps
latest arrival at SS           603.9 ps                     600.4 ps                          575.8 ps
skew at SS                     104.0 ps                     93.6 ps                           79.8 ps
arrivals outside the window    556                          117                               0
=============================  ===========================  ================================  =======================

What was not done: the top's setup and slew misses and the flat hold misses were not repaired by an ECO on the routed database, and no second iteration of the tree's allowances was run. The views (``views-2``) were built from this run's layout afterwards, as recorded in the run table.

A second routed repair on the closing layout (run ``eco-trial-top``, not in the flow)
-------------------------------------------------------------------------------------

A scratch copy of the routed repair was run on the top's repaired database of ``make-signoff-3``, with its own extraction, setup repair on (20 ps margin), a slew margin of 20 ps in place of 10 ps, and 18 ps of hold uncertainty on the class pick's hit inputs. It changed 92 cells, including 33 buffers for 15 nets over the fanout limit of 32 and 3 hold buffers, unrouted 21,484 nets and routed them in 17 minutes at twelve threads with no violation left and no stop on a pin.

- Setup: +13 ps at SS on the flow's own extraction, and +5.9 ps flat (-6.5 ps before).
- The slew pin stayed at 325.8 ps. Its driver, a ``BUFx24`` that an earlier slew repair placed in the confirm's channel, drives the east strip's scan enables over a wire that runs round the confirm, and repair added no repeater on that wire.
- Flat hold at FF stayed short, -7.3 ps at ``u_pick.hits[3]``. The top's own timing, which reads the slice's timing model, saw more than the 18 ps of margin there, so hold repair put no buffer on it: the model and flat timing differ by more than 25 ps on that crossing, which was not explained.

The layout was not signed off, and the change is not in the flow.
