Eleventh pass: the confirm's core inside its outline
====================================================

This record covers a narrower core for the confirm inside its fixed outline, the two faults that the first build of it showed, and the release run ``make-signoff-5``, which rebuilt every level from an empty build folder.

The confirm's core
------------------

The outline of the confirm, 94.176 x 179.280 um, is fixed at RTL freeze. Its core had the outline's full width, though the four SRAM columns, the two compare channels at their limit and the halos between the halves need only 92.88 um (Specification, section Floorplan). The rest stood between the halves as a strip of 1.37 um between their halos, which held no cells but counted as free area, and the routed confirm stood at 49.6% against its band of 51% to 53% (``make-signoff-4``).

The floorplan now takes the outline as given where a level sets ``outline_width``, and sizes the core from ``macro_core_width`` on the same 0.432 um grid, flush with the west edge. The confirm's last 1.296 um at the east edge holds no rows, and half 1 moves 1.296 um west with its core edge. Placement on the new floorplan stood at 45.8% over 4,206 um\ :sup:`2` of free area, against 43.4% over 4,437 um\ :sup:`2` before, with the same channels of 11.95 um.

A pin without an access point in the confirm
--------------------------------------------

The first build of the narrower confirm stopped in its routed repair, 60% into the detailed router's first pass::

   [ERROR DRT-1231] Pin u_hold.g_step\[3\].word_hold\[43\]$_DFF_P_/SE does not have access point
   Error: eco_route.tcl, 395 DRT-1231

The pin is the scan enable of an ``SDFHx1_ASAP7_75t_L`` at (71.604, 73.44) um, mirrored about x, in half 1's channel. Its shapes are an M2 bar across the cell 27 nm from the row's VSS rail and two M1 stubs. The nearest M5 straps stand 0.85 um west of the cell, so no via stack of the grid lies over it. Both stops seen in this project were on the scan enable of a scan flop; the top's was on ``u_pick.class_length[75]``. The stop repeated at the same pin when the stage ran again on the same inputs.

The top already runs its routed repairs again past such a pin, with the pin's net unrouted first. That wrapper moved from the top's settings to ``flow/route_again.tcl``, and the partitions' routed repair now runs under ``flow/route_again.sh`` as well. In the second run the router went past the pin with net5315 unrouted first and ended with no violation, at setup +7 ps and hold +7 ps at FF on the stage's own extraction.

IR drop in half 1's channel
---------------------------

The confirm's sign-off on that layout failed on IR::

   drop/VDD  pass  0.55843 % (at most 1), 3.91 mV at clkbuf_sram_7 (67.014, 150.66)
   drop/VSS  fail  1.0633 % (at most 1), 7.44 mV at clkload13 (65.853, 150.39)

The M5 straps stand at a pitch of 5.4 um from the core's west edge. With half 1 moved 1.296 um west, the VSS strap at the west end of its channel (65.04 um) fell on the halo of the SRAM column beside it, 0.2 um short of the rows, which start at 65.23 um. That channel's VSS rails were then fed from one strap where VDD had two, and the drop peaked at the channel's west side. The strap offset is now a setting of each level, and the confirm's is 3.1 um, which puts the straps at 19.24 and 24.64 um in half 0's channel (rows from 17.77 to 27.67 um) and at 67.84 and 73.24 um in half 1's (rows from 65.23 to 75.11 um), each with its VDD strap 0.192 um east. The slice keeps 0.3 um.

Clock arrivals before the window
--------------------------------

The first top on the narrower confirm signed off (``signoff-top-12``, ``SIGNOFF PASS``, setup +11.8 ps at SS and hold +2.3 ps at FF), but the flat clock check failed::

   SS: 78 of 15768 arrivals outside 490 to 590 ps (477.8 to 567.5 ps)
   SS     clk at 15768 flops and SRAMs: skew 89.7 ps, earliest 477.8 ps at u_pick.class_length[65]$_SDFFE_PN0P_/CLK

The top's registers kept their mean (521.5 ps against 521.7 ps in ``make-signoff-4``) but spread wider, from 477.8 to 543.2 ps against 492.0 to 558.6 ps. The early ones were 55 of the class pick's length registers, 16 registers of two delay stages of the input pipeline, a few single registers behind their own clock gate copies, and two SRAMs of the confirm's half 1 at 485.1 and 488.5 ps, the confirm's tree having come out 8 ps earlier to them. The tree is balanced on estimates corrected by region, and the new placement moved these taps off their corrections.

A new stage, ``sav_top-ecoclock`` (``flow/eco_clock_top.tcl``), follows the slew swaps. It times the routed top at SS on the second routed repair's extraction, groups the clock sinks by the net that feeds them, and counts a partition pin with its partition's earliest and latest latency from the partition's own build, plus the offset that flat timing adds at the pin (6.2 ps in a slice, 8.6 ps in the confirm, read from this run). For each group before 495 ps, it swaps the buffers and clock gates above it, nearest first, to a slower flavour of the same footprint, one at a time, until the group reaches 495 ps, and undoes any swap that takes a register past 580 ps. The chain's own cells go first and shared ones after. Every wire stays as routed.

On the layout of ``signoff-top-12`` it made 22 swaps on 17 groups (``BUFx4``, ``BUFx8`` and clock gate copies from L to R). Its own timing puts every group at 495.2 to 578.8 ps, with setup +14 ps at SS and hold +2 ps at FF before and after. Only one swap was on a shared buffer, above the two delay stages' gates.

The scan enable's trace
-----------------------

The final floorplan check of the same layout failed on the scan enable::

   floorplan_check: sav_top      scan_enable            FAIL 4065 scan flops, 0 flops or latches without scan, 31 scan flops or clock gates with SE off scan_en

Repair had chained the top's scan enable through about 70 buffers to the interface enables' gate copies, and the check's trace stopped after 64. The trace is now bounded only against a loop. Two bad cases were added to ``tests/cases/floorplan_bad``: a flop whose enable is cut off ``scan_en`` must fail, and one behind 80 buffers must pass. Both gave what they should.

The release run (``make-signoff-5``)
------------------------------------

A clean clone was made with ``build`` linked to an empty folder, and every level was built there from committed files. The run had four starts in the same clone and folder, each taking what make had already built as current by content:

=======================  ===========  ==================================================================
Start                    Commit       What it built and where it stopped
=======================  ===========  ==================================================================
partitions, first        ``419bb6a``  the slice to its timing models, the confirm to its routed repair, which stopped on a pin without an access point
partitions and sign-off  ``c08ea85``  the confirm to GDS, the top into detailed routing; stopped when the confirm's sign-off failed on IR drop
partitions and sign-off  ``7d43651``  the confirm from its power grid on and the top from synthesis to GDS (2,659 s for the partitions); three sign-offs pass; stopped on the clock window and the scan enable's trace
sign-off                 ``7cccd9b``  the top from the new clock stage on, the three sign-offs, every own check and the views
=======================  ===========  ==================================================================

The slice came out byte for byte as in ``make-signoff-4`` (GDS, netlist and DEF), so its sign-off figures stand unchanged. The figures below are those of the last start.

========================  ====================  ======================  ======================
Item                      ``signoff-slice-11``  ``signoff-confirm-12``  ``signoff-top-13``
========================  ====================  ======================  ======================
verdict                   PASS                  PASS                    PASS
setup at SS               +14.9 ps              +5.6 ps                 +14.3 ps
hold at FF                +1.8 ps               +2.5 ps                 +2.3 ps
clock-pin slew at TT      27.1 ps               32.3 ps                 33.0 ps
port-register skew at SS  20.8 ps               25.4 ps                 20.8 ps (26.4 ps at FF)
IR, worst net             0.97%                 0.69%                   1.04%
mutants                   29 of 30, 19 of 20    28 of 30, 20 of 20      28 of 30, 20 of 20
========================  ====================  ======================  ======================

The first confirm of this run, ``signoff-confirm-11``, failed on IR as above, and the first top, ``signoff-top-12``, passed with setup +11.8 ps and hold +2.3 ps before the clock stage.

===================  ==========================================================================
Own check            Result
===================  ==========================================================================
flat timing          passes: setup +6.3 ps at SS, hold +1.8 ps at FF inside ``u_slice2``; slices to top +21.6 ps, top to confirm +18.9 ps at FF
clock window         passes: 495.2 to 579.4 ps at SS, skew 84.2 ps (69.6 at TT, 65.1 at FF)
final floorplan      passes: slice 53.2%, confirm 51.7%, within their bands; scan enable traced at every SE pin
scan shift           passes, all 16 chains of the final netlists
four-state           passes
SLVT share           passes: slice 0.46%, confirm 4.46%, top 1.82%, block 1.25%
sensor IR            passes with the workload's activity: 0.161% at VDD, 0.112% at VSS (an estimate)
sensor timing        passes at every sensor pin, both modes, SS and FF
sensor keep-out      passes: nearest cell 3.010 um from the sensor
===================  ==========================================================================

The last start took 4,286 s for the sign-offs and the own checks. ``make views`` then built and read back every view in 821 s (run ``views-4``): the hand-off constraints gave the project's worst slacks within 0.01 ps (shift mode at FF: setup +424.25 ps, hold +1.75 ps), and every bad case failed as meant. The sensor timing slacks of the integration notes were not copied from this run and still name ``make-signoff-4``.

Every bad case failed its check as it should. The block draws 313.21 mW at TT (``signoff-top-13``, an estimate on the SRAMs' typical views).

What stays open
---------------

- The margins are thin at a few places: hold +1.8 ps at FF inside ``u_slice2`` (unchanged since ``make-signoff-3``), hold +2.3 ps at the top and +2.5 ps in the confirm, the confirm's utilization 0.7 points above the band's lower edge, and the clock window's latest arrival 10.6 ps inside its late edge.
- The clock stage's flat offsets at the partitions' pins were read from this run's first top. A top whose tree changes needs them read again from the clock window check.
- The cause of the router's stops on pins without an access point stays unexplained. Both seen so far were on the scan enable pin of a scan flop.
