Eighth pass: the partitions' edges on M7, the enable register by its multiplexer and the ports' hold
=====================================================================================================

This record covers the flow changes read from the seventh pass's sign-off (``signoff-top-7``) and flat checks (``flat-move``), the top's eighth pass from placement on, a stop of its routed repair and the change that it called for, a trial for the remaining short, and the sign-off of every level by ``make signoff`` (``make-signoff-2``). The partitions' flow and layouts are unchanged.

What the seventh pass's misses came from
----------------------------------------

- **The shorts.** Read on the routed database, neither short lies at a partition pin: ``net5942`` joins two top buffers, and both nets ran north or south on M7 over the slice's outermost tracks, 48 nm inside its edge, and came down to M6 there. The via's M6 enclosure (27 nm each side) and the M6 wire from it to the channel lay over the slice's edge, where the slice's abstract obstructs M6 and its supply strap ends. The record of ``edge-trial-top`` put the cure in the partitions' pins or straps; that reading was wrong: ``partition_reset_n`` does reach ``u_slice3``'s reset pin, but its short lies 2.4 um from it, and ``net5942`` reaches no partition.
- **The setup path.** The interface enable's read register (``key_enable``) stood at x 239.7 um, by its only load, the delay line's first stage, while the multiplexer that feeds it stands in the west strip at x 10 um. Of the path's 724 ps, about 160 ps were the three buffers that carried its last net 230 um east; the launch clock through the west arm arrived 88 ps after the capture's.
- **The flat hold misses.** All 14 endpoints that missed hold at FF in ``flat-move`` start at core input ports (``scan_in[12]``, ``pkt_iface[8]``, ``pkt_iface[3]``, ``pkt_src_addr[86]`` and ``[88]``, ...). The constraints refer their minimum delay of 0 to the register nearest the mean clock arrival. Timed flat, that mean takes in the partitions' registers and lies earlier: at FF the reference register's clock came 18.6 ps earlier than in the top's own sign-off, where the same path passed by 0.6 ps.

Changes to the top's flow
-------------------------

- **M7 kept off the partitions' east and west edges.** Before the global route, an M7 obstruction runs along each partition's east and west edge, from 75 nm inside to 75 nm outside. A via from M7 to M6 needs its track 59 nm or more outside the edge (27 nm of enclosure and 32 nm of M6 spacing), so only tracks whose vias clear the edge are left; the strip takes two or three of the roughly 2,500 M7 tracks over a slice. The north and south edges keep their tracks, since M7 runs across them, and no top supply strap lies within the strips.
- **The interface enable's read register by its multiplexer.** After the first global placement, ``key_enable`` is set on its multiplexer's last gate and held there through the timing-driven placement, which then buffers the long wire from the register to the delay line, a path with no logic. Taking out the placer's buffers after it instead stopped repair on a stale pin (ORD-2018) and was dropped.
- **The ring clock's leaf rule on the walked tree**, as in ``edge-trial-top``: the tree stage finds the ring clock's nets by walking from its port through the tree's buffers, and a net counts as branching only if it drives buffers of the tree, not the builder's dummy loads.
- **An allowance on the core input ports' hold.** Every top stage reads the constraints through one procedure, which then sets the minimum delay of the core input ports (``pkt_*`` and ``scan_in[0]`` to ``scan_in[14]``) 20 ps below 0 against the same reference register, so that the top's hold repairs leave those ports' paths the margin that flat timing asks for. The constraints file, which sign-off and the integrator read, is unchanged.

Placement, tree and global route (runs ``place-key-top`` and ``grt-key-top``)
-----------------------------------------------------------------------------

The top was run from its floorplan by make, since ``flow/top_common.tcl``, which every top stage reads, had changed; its floorplan, macros, pins and supply grid stages report the same partition places, pin count and clock pin as before.

- Placement: the first try set ``key_enable`` by the driver of its data pin after the timing-driven placement, which was already the placer's last buffer beside the register, so nothing moved (stopped at the tree stage); the second took the buffers out and stopped on ORD-2018. With the register held by the multiplexer's last gate, ``_35760_``, setup reads -77 ps after the timing-driven placement and -141 ps (TNS -642 ps) after repair, against -197 ps (-1,102 ps) in ``place-move-top``; the worst placed path is now the confirm's response to the answer stage. 22 repair buffers moved round a partition.
- Tree: no unloaded buffer, 2 ring leaf buffers for far flops (13 on the seventh pass, 10 of them on dummy-loaded nets), 303 clock gate copies, 144 taps. The estimate puts the top's registers at 549 to 593 ps at SS (532 to 593 ps) and every partition pin within 1 ps of its target; setup reads -17 ps after the stage's repair (-46 ps).
- Global route: 10 M7 strips, no region over; setup -99 ps before repair (-118 ps) and -34 ps after it (-42 ps; TNS -1,691 ps against -1,124 ps), hold +5 ps at FF with the ports' allowance. The worst path runs from the core reset synchronizer to the ring's response store, as on the seventh pass. 10 slew-repair buffers moved round a partition.

Detailed route and flavour swaps (run ``route-key-top``)
--------------------------------------------------------

- Detailed route: 24 minutes at 12 threads; its violations fell 13,725, 2,823, 2,309, 107, 7, 3, 3, 2, 2, 2, 2 and 2 over its twelve passes (4 in ``route-move-top``). One short is left, against two, ``net5867`` against ``u_slice0``'s east edge: the router ran the net on M7 176 nm inside the slice, beyond the strip, and came down to M6 there.
- Flavour swaps: 202; setup on the extraction went from -65 ps to +5 ps at SS, hold read -17 ps at FF with the ports' allowance.

The routed repair: a pin without an access point (runs ``ecoroute-pin-probe`` and ``ecoroute-again-probe``)
------------------------------------------------------------------------------------------------------------

The routed repair read 72 pins over the slew limit (4 on the seventh pass) and hold at -17 ps at FF with the allowance. Its slew repair buffered 15 nets with 17 buffers, and hold repair reached +4.6 ps, short of its 5 ps margin; 51 cells were added, moved or resized, 12,366 cells stood within its 10 um reach, and 12,222 nets were unrouted. Its detailed route then stopped at 20% of its first pass on DRT-1231, at the scan enable pin of ``u_pick.class_length[75]``.

- ``ecoroute-pin-probe``: the stage was run again in a scratch session up to its route. The flop stands more than 20 um from every change, and none of its nets was unrouted; its scan enable net ``net3881`` (34 pins) stood whole. ``pin_access`` run alone finished without an error, and the route then stopped on the same pin. With ``net3881`` unrouted as well, the route went past 20% of its first pass without stopping; that session was stopped there.
- ``ecoroute-again-probe``: the stage retried the route in the same session, with the pin's net unrouted. The second route began with the first one's 3,249 violations and ended its twelve passes with 3,251 (15,330, 4,595, 4,072, 3,305, 3,255, then 3,251 seven times), 1,200 of them shorts. Its layout was discarded.
- The committed remedy runs the stage again in a new session instead (``flow/route_again.sh``): the router's wrapper in ``flow/top_common.tcl`` writes the net of a pin without an access point to a list and lets the stage fail, and the next run unroutes the listed nets before it routes, up to six runs. The partitions' repair is unchanged.

In the final run of ``route-key-top``, the first session stopped on the same pin after about three minutes, and the second, with ``net3881`` unrouted first, routed to its end: 12,081, 1,346, 823, 56, 7, 7, 2, 2, 2, 2 and 2 violations over its passes, the short at ``u_slice0`` among them (its net lies outside the repair's reach). On its own extraction: no pin over the slew or load limit, setup -9 ps at SS, hold +3 ps at FF with the allowance. The stage took 20 minutes.

The changes to ``flow/top_common.tcl`` for the router's retry came after the top's stages up to the flavour swaps had run. They act only when a detailed route stops on a pin without an access point, which the detailed route stage did not, and the earlier stages route nothing; those stages' keys were therefore brought up to date by hand, without running them again, and make then ran the routed repair, fill and GDS.

The tree on the routed layout (run ``clocks-top-8``)
----------------------------------------------------

``signoff run signoff/sav_top.toml --only clocks -j 12`` in its own output folder passed every item, and failed only on the pending row for the clock items, which had nothing left to cover and was taken out: clock-pin slew 32.3 ps at TT (102.3 ps in ``signoff-top-7``), at an interface enable flop; port-register skew 39.2 ps at SS, 33.4 ps at TT and 34.3 ps at FF (limit 40 ps; 38.9 ps at SS before).

The edge strips reaching into the partitions (run ``strip-trial-top``, not in the flow)
---------------------------------------------------------------------------------------

In a scratch copy of the flow, the M7 strips were made to reach 1.5 um into each partition from its east and west edges (still 75 nm outside), about 23 tracks of the roughly 2,500 over a slice, and the global and detailed routes were run from this pass's tree. The global route had no region over, and setup read -35 ps after repair (-34 ps in ``grt-key-top``). The detailed route, at four threads in place of the flow's twelve since it ran beside the flow's routed repair, ended with no violation: 13,923, 3,004, 2,395, 255, 79, 63, 63 and 0 over eight passes, in 44 minutes. Its flavour swaps (93) and routed repair then ran at four threads in the same copy. The repair read 148 pins over the slew limit (72 in ``route-key-top``), changed 46 cells and unrouted 11,242 nets, and its route ended with no violation (11,373, 1,412, 707, 42, 17, 17 and 0) without stopping on a pin. On its own extraction 37 pins stayed over the slew limit (none in ``route-key-top``), with setup -9 ps at SS and hold +3 ps at FF with the ports' allowance. Read on the trial's repaired layout, 36 of those pins are loads of one net, ``net5818``, a select line of the interface enables' multiplexer in the west strip (64 pins, driven by the long-wire buffer ``wire5818``); the other is a placement buffer in the horizontal channel. The trial's layout was not written to GDS or signed off.

Sign-off of every level (run ``make-signoff-2``)
------------------------------------------------

``make -j3 signoff SIGNOFF_ARGS=--record`` was run in a clean clone of commit ``6318f75``, with ``build`` linked to the build cache. Every stage of every level was current by its inputs' content, so make ran the three sign-offs, the flat checks and the own checks. It took 40 minutes and ended with exit status 2, since the clock window failed.

- The slice and the confirm give ``SIGNOFF PASS`` again, with the figures of ``signoff-slice-6`` and ``signoff-confirm-7`` to the last digit (``signoff-slice-7``, ``signoff-confirm-8``).
- The top (``signoff-top-8``) gives ``SIGNOFF FAIL``: DRC failed outside the pending list, on two markers of ``M6.AUX.3`` (M6 may not bend) at the remaining short; a pending row now covers them. Slack, routing and LVS are open on their rows; every other check passes, the clock check among them, or has nothing to judge (frozen, antenna, rebuilt, faults, and record, which a recording run skips).

=============================  ================================  =========================================
item                           ``signoff-top-7``                 ``signoff-top-8``
=============================  ================================  =========================================
setup at SS                    -29.1 ps (6 endpoints, -45 ps)    -13.7 ps (6 endpoints, -50 ps), input ports
hold at FF                     +5.9 ps                           +4.3 ps
clock-pin slew at TT           102.3 ps                          32.3 ps (limit 60)
port-register skew at SS       38.9 ps                           39.2 ps (limit 40)
route violations               4 (two shorts)                    2 (one short)
DRC                            passes                            2 markers at the short
LVS shorts                     2                                 1
power at TT on the workload    312.8 mW                          312.5 mW
=============================  ================================  =========================================

The five setup misses in the report run from ``pkt_src_addr`` ports to the input stage's registers: the ports' hold allowance had the hold repairs put two or three ``HB4xp67`` cells, about 114 ps each, on each of those paths, which the ports' 320 ps budget does not leave room for. The sixth (-4.9 ps) is not in the report. The flow's own timing of the final layout, on its own extraction, finds the same six endpoints, the sixth at ``u_input.input_addr_high[40]``, and gives the path into ``key_enable`` +14.1 ps (-29.1 ps in ``signoff-top-7``).

Flat checks and own checks (runs ``flat-key`` and ``final-checks-8``)
---------------------------------------------------------------------

- Flat timing passes, and its bad case fails as it should: setup +2.7 ps at SS and hold +1.8 ps at FF over all paths in func, every crossing between the levels met in both modes at both corners (slices to top +12.4 ps and confirm to top +12.1 ps in hold at FF, the tightest). No driver is without parasitics. The top's own input setup misses do not show flat, where the ports' budget refers to the block's earlier mean arrival.
- The clock window fails. The top's registers see clk at 525.8 to 603.9 ps at SS (509.7 to 590.5 ps in ``flat-move``), against 549 to 593 ps on the tree stage's estimate; the partitions' see 499.9 to 575.1 ps. Skew is 104.0 ps at SS (93.9 ps), 86.8 ps at TT and 79.0 ps at FF, and 556 arrivals lie after 590 ps (9), every one of them an interface enable flop in the west strip (556 of the 1,024). The tree's estimate missed the routed spread by 34 ps this time.
- Scan shift through the 16 chains of the final netlists, the four-state simulation, the final floorplan check of every level, the SLVT share (top 1.31%, block 1.46%) and static IR at the sensor's pins (0.171% on VDD and 0.119% on VSS, with the kit's default activity, an estimate) pass, each with its bad case failing as it should.

The clock window's bad case and the slice's outputs (run ``signoff-slice-8``)
-----------------------------------------------------------------------------

Make stopped starting jobs once the clock window failed, so its bad case did not run within ``make-signoff-2``. ``make clock-window-bad`` was then started in the same clone; with ``FLAT_SIGNOFF_RUNS`` at its default it began with the slice's sign-off, a prerequisite, which emptied the slice's output folder before the run was stopped. ``signoff run signoff/sav_slice.toml -j 8`` was then run by hand on the same layout to restore those outputs: ``SIGNOFF PASS``, with 28 checks passing, the record check among them, and the figures of ``signoff-slice-7``. The bad case then ran as ``make FLAT_SIGNOFF_RUNS= clock-window-bad``: it passes: a chain of ten buffers ahead of the confirm's clock pin moves its flops' mean from 529.4 ps to 736.3 ps, and a source latency moves every arrival out of the window, and the check fails on both.

What is next
------------

1. Take the M7 strips 1.5 um into the partitions, which routed without a violation in ``strip-trial-top``, into the flow, and run the top again from its global route, for the routing, LVS and DRC items. The trial's 37 pins over the slew limit after its routed repair lie, but for one, on a single 64-pin select net of the enable multiplexer in the west strip, which repair should buffer there.
2. Repair the core input ports' hold with smaller hold cells, or with an allowance nearer the 13 ps that flat timing asked for, so that the ports' setup holds: two or three ``HB4xp67`` cells of about 114 ps each now stand on paths that need 20 ps.
3. Bring the top's routed clock spread back within the window: the west strip's interface enable flops come 11 ps after the tree stage's latest estimate, and the routed spread is 78 ps against 44 ps estimated. Their gate copies could be balanced on the routed extraction, or the tree aimed a few ps earlier.
4. A register stage in front of the counters, so that the verdict registers can stand by their ports (an RTL change).
5. Find why the router stops on pins of standing nets far from any change (DRT-1231); the stage now runs again past them.
