Tenth pass: the top's second routed repair
==========================================

This record covers the cause of the flat hold misses behind the slices, a second routed repair of the top as a stage of the flow (``flow/eco_top.tcl``), its runs on the closing layout of ``make-signoff-3``, and the decision on the confirm's utilization. The partitions' layouts are unchanged: their fill stage runs again only because it now reads its input database's name from the level's command.

Why the top passes hold where flat timing fails (run ``hold-view-probe``)
-------------------------------------------------------------------------

The path is ``u_slice0/hit[3]`` to ``u_pick.hits[3]`` at FF on the layout of ``make-signoff-3``. It was timed three ways in scratch sessions: the top over the slice's fast view and the top's sign-off extraction, flat over both netlists and every extraction (the flat check's own report), and the slice alone on its routed extraction with and without derates.

=============================================  =================  ========
Point on the path                              Top over the view  Flat
=============================================  =================  ========
last top clock buffer's output                 154.6 ps           149.4 ps
from there to the data at ``u_pick.hits[3]``   216.9 ps           204.1 ps
data arrival                                   371.5 ps           353.5 ps
hold slack                                     +11.4 ps           -6.5 ps
=============================================  =================  ========

- The view's clock-to-output arc is the latest arrival. With no derate and the clock ideal at the pin, the slice reaches ``hit[3]`` falling at 218.7 ps on its earliest path and rising at 225.5 ps on its latest; the fast view's arc at the same load is 226.1 ps falling and 226.9 ps rising. ``write_timing_model`` writes one arc an edge, drawn from the latest arrival, so the view hides the spread between the latest and earliest clock arrival inside the slice (143.0 against 138.9 ps here).
- ``write_timing_model`` ignores derates: views written with the late derate at 1.05 and at 0.95 were identical. The top derates the view's whole arc by 0.95 for hold, where flat timing derates each cell and wire.
- The top drives the slice's clock pin as a lumped load of 15.6 fF, where flat timing sees the same wire and the slice's first buffer through their resistance: the last top buffer takes 22.6 ps in the first case and 17.4 ps in the second.
- The model's own writing is as the tool's guidance asks: one corner a session, and constraints without the clock port's driving cell (``flow/timing_model.tcl``).

The same sessions showed that ``set_clock_uncertainty -hold`` set on a register's data pin changes nothing, and that set on its clock pin it replaces the clock's uncertainty for that register (+11.4 ps became -8.6 ps with 28 ps). The trial ``eco-trial-top`` of the ninth pass had set it on the data pins, which is why its hold repair left ``u_pick.hits[3]`` unbuffered.

The second routed repair (``flow/eco_top.tcl``, stage ``sav_top-ecotop``)
-------------------------------------------------------------------------

The stage reads the routed repair's database with that stage's extraction, and:

- takes hold 20 ps early at every top register that a partition's output reaches, through the hold uncertainty on its clock pin, and checks that the worst hold slack behind the partitions falls by exactly that much, or stops;
- repairs hold with the routed repair's 5 ps margin, then setup with 20 ps, as in ``eco-trial-top``;
- gives a net's loads that lie across a partition from its driver a buffer of their own halfway round the partition, where one of them comes within 90% of its slew limit on the extraction;
- moves the repair's new buffers round a partition as the routed repair does, legalizes the new and resized cells alone, unroutes the changed nets and every net of a cell within 10 um of a change, and routes them again, past a pin without an access point as ``flow/route_again.sh`` does.

Its settings stand in the stage's own script, so that a change to them reruns this stage alone. The final stage reads its database through ``FINISH_INPUT``.

First run (``ecotop-top-1``)
----------------------------

- 58 partition outputs reach 42 top registers. Before repair, on the stage's own timing: one pin over the slew limit, setup -6 ps, hold -3 ps at FF with the allowance.
- Repair: 7 hold buffers, setup repaired on 139 endpoints (46 cells resized, one cloned), and one buffer, ``far_load_1``, for ``u_output.verdict_tag[9]``'s scan enable in the north channel over the confirm (412.2, 198.2 um), where its slew was 325.8 ps.
- 52 cells changed; 15,870 nets were unrouted and routed again in 24 minutes at twelve threads, with **no violation** and no stop on a pin.
- After: no slew or load violation, setup +19 ps, hold +6 ps at FF with the allowance.
- Sign-off (stopped by hand after 9 minutes, before DRC, since the second run replaced it): every item up to LVS passed; ``electrical`` and ``slack`` failed only on their pending rows, which no longer had anything under them.
- Flat timing (``flat_timing.sh`` on the stage's netlist and extraction): setup +5.9 ps at SS, but hold -7.0 ps at FF, again at ``u_pick.hits[3]``, with no buffer on it.

The allowance had reached 7 of the 42 clock pins. The stage named them by the database's names, whose brackets are escaped, and those names matched only the registers without an index. The stage now keeps the pins as timing objects, and the check on the worst slack was added. Run with the names, as in ``ecotop-top-1``, that check stops the stage: "the allowance moved the worst hold slack behind the partitions from 11.4 to 11.4 ps" (run ``ecotop-allowance-bad``). With the timing objects the worst slack falls from +11.4 to -8.6 ps.

Second run (``ecotop-top-2``)
-----------------------------

- The allowance took the worst hold slack behind the partitions from +11.4 to -8.6 ps at FF; with it, hold read -13 ps at FF before repair.
- Repair: 39 hold buffers, setup repair, and ``far_load_1`` as before. 85 cells changed; 16,842 nets were routed again in 17 minutes with no violation.
- Sign-off (``signoff run``, all items): setup +15.6 ps at SS, DRC, LVS, routing, IR, the bench, mutants and the clock check passed. ``electrical`` stayed open on one new pin, ``place3455/A`` at 323.1 ps against 320 ps, and ``record`` failed only because ``runs/signoff.csv`` held the figures of ``make-signoff-3``.
- Flat timing passed in both modes at SS and FF: hold +8.0 ps at FF from the slices to the class pick (-7.0 ps in the first run), setup +5.9 ps at SS.

``place3455`` stands in the north channel over the confirm and is driven from the east strip, 150 um away round the confirm's north-east corner. Its net was among those routed again, and came out longer. No load of it lies across a partition from its driver, so the far-load step does not take it. The stage now repairs slew first, with 20% in hand, on the extraction, as the routed repair does with 10%.

Third run (``ecotop-top-3``)
----------------------------

- Repair: slew with 20% in hand, then hold and setup as before, and ``far_load_1``. 129 cells changed; 22,833 nets were routed again in 19 minutes with no violation and no stop on a pin.
- After, on the stage's own extraction: no slew or load violation, setup +9 ps, hold +4 ps at FF with the allowance.
- Sign-off of the slack, electrical and routing items (``signoff-eco3``, its own output folder): all pass, setup +9.4 ps at SS and hold +3.6 ps at FF; each failed only on its pending row, which had nothing left under it. The rows ``sav_top:slack:*`` and ``sav_top:electrical:*`` are removed.
- Flat timing passes in both modes at SS and FF: setup +5.9 ps at SS, hold +1.8 ps at FF (inside ``u_slice2``, as in ``make-signoff-3``), +8.4 ps from the slices to the class pick and +22.4 ps from the confirm to the top. Its pending row is removed.
- The clock window passes on the same layout: 496.3 to 574.4 ps at SS over 15,768 flops and SRAMs, skew 78.1 ps (``clock_window.sh`` on the stage's netlist and extraction, run ``flat-eco3``).

The release run (``make-signoff-4``)
------------------------------------

A clean clone was made with ``build`` linked to an empty folder. Make built the partitions there first, ``make -j2`` of their final layouts, abstracts and timing models at commit ``dc5513d``, in 6,374 s; their GDS, netlists, abstracts and timing models came out byte for byte as in the build cache.

First start, at commit ``bf6a8eb`` (``make -j3 signoff SIGNOFF_ARGS=--record``). The partitions' fill stage ran again, since its script now takes the top's input name, and gave the same layouts. The top was built from synthesis, and its detailed route came out differently from ``make-signoff-3`` on the same inputs: the first routed repair read -24 ps of setup before repair where ``make-signoff-3`` read -22 ps, and changed 27 cells where that run changed 29. The second routed repair then changed 128 cells and routed 24,003 nets again with no violation (19 minutes), ending at setup +5 ps and hold +3 ps at FF with the allowance on its own extraction, and one pin over its slew limit. The top's sign-off failed on that pin, ``place3455/A`` at 323.1 ps against 320 ps, on the same net as in ``ecotop-top-2``, and the run was stopped there.

The slew repair of the second routed repair had seen nothing on that net, which came out longer only in the stage's own reroute. A new stage (``flow/eco_swap_top.tcl``, commit ``9461a2d``) times the repaired layout on its extraction and gives the driver of each pin still over its limit a faster flavour of the same footprint, which keeps every wire. On the stopped run's layout it swapped ``_33936_`` from ``INVx3_ASAP7_75t_R`` to ``INVx3_ASAP7_75t_L`` and took the pin to 301.4 ps. On the cache's layout (``ecotop-top-3``) it found nothing to swap, and the routing and electrical items passed on its output (``signoff-swapchk``).

Second start, at commit ``9461a2d``, the same command in the same clone and folder. Make reran the top from the new stage on (one swap, as above), the three sign-offs and every own check, in 3,445 s, and ended with exit status 2 on the final floorplan check alone.

========================  ====================  ======================  ======================
Item                      ``signoff-slice-10``  ``signoff-confirm-10``  ``signoff-top-11``
========================  ====================  ======================  ======================
verdict                   PASS                  PASS                    PASS
setup at SS               +14.9 ps              +3.1 ps                 +4.9 ps
hold at FF                +1.8 ps               +5.4 ps                 +3.3 ps
clock-pin slew at TT      27.1 ps               30.2 ps                 32.8 ps
port-register skew at SS  20.8 ps               24.4 ps                 38.9 ps
IR                        0.97%                 0.78%                   1.04%
mutants                   29 of 30, 19 of 20    28 of 30, 20 of 20      28 of 30, 20 of 20
========================  ====================  ======================  ======================

===================  ==========================================================================
Own check            Result
===================  ==========================================================================
flat timing          passes: setup +4.9 ps at SS, hold +1.8 ps at FF inside ``u_slice2``; slices to top +8.5 ps, confirm to top +23.0 ps at FF
clock window         passes: 492.0 to 575.1 ps at SS, skew 83.1 ps (76.6 at TT, 75.1 at FF)
final floorplan      fails on the confirm's utilization, 49.6% against its band of 51% to 53%
scan shift           passes, all 16 chains of the final netlists
four-state           passes
SLVT share           passes: slice 0.46%, confirm 6.91%, top 1.49%, block 1.50%
sensor IR            passes with the workload's activity: 0.160% at VDD, 0.112% at VSS (an estimate)
sensor timing        passes at every sensor pin, both modes, SS and FF
sensor keep-out      passes: nearest cell 3.010 um from the sensor
===================  ==========================================================================

Every bad case failed its check as it should. The port-register skew rose from 34.9 ps to 38.9 ps and the clock window's earliest arrival from 496.0 ps to 492.0 ps (a write-side synchronizer flop of the ring buffer), since the second routed repair routes again the clock nets of every cell within 10 um of a change. Both stay within their limits, with 1.1 ps and 2.0 ps to spare. The views were then built and read back in the same clone (``views-3``).

Run ``views-3``: ``make views`` in the same clone after the sign-off, in 674 s. Every view was read back; the hand-off constraints gave the project's worst slacks within 0.01 ps in both modes at SS, TT and FF (setup +4.93 ps and hold +16.06 ps at SS, hold +1.76 ps at FF), and every bad case failed as meant. That build left the make variable ``VIEWS_RUN`` at its default, so the views' headers named ``views-1``; they were built again with ``VIEWS_RUN=views-3`` in the same clone, and the default now names the commit.

The confirm's utilization
-------------------------

The confirm's routed utilization stays at 49.6% against its band of 51% to 53%; the partitions were not rebuilt in this pass. Its outline, 94.176 x 179.280 um, is fixed at RTL freeze and stands as a goal of the limits, so it was not narrowed. The specification's floorplan section derives that the SRAMs and the two channels need a width of 92.88 um, at which the same cells give 52.4%. A core set that much narrower inside the same outline would meet the band; it needs a new confirm and a new top, and was not made in release 1.0.
