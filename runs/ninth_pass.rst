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
