Clock tree and routing of the partitions
========================================

Both partitions were taken from placement to GDS (``route-c4-slice``, ``route-c4-confirm``) with ``make sav_slice-final sav_confirm-final`` at four threads each, side by side.

Clock tree
----------

The tree builder put the SRAMs on a tree of their own, which clocked them later than the flops:

::

   sav_slice cts clock slow, flop 2487 min 267 mean 281 max 321, sram 12 min 303 mean 319 max 354, skew 87 ps
   sav_confirm cts clock slow, flop 1905 min 232 mean 267 max 298, sram 8 min 284 mean 310 max 338, skew 106 ps

The SRAM clock pins are now disconnected before the tree is built, and each SRAM then gets its own BUFx12 on the net that drives the nearest ungated leaf buffer. Skew at SS, SRAMs included, fell to 48 ps in the slice and 77 ps in the confirm, and the slice's hold buffers from 2,372 to 2,086. The SRAM inputs need 50 ps of hold at every corner, and plain buffers ran out at the resizer's buffer limit (3,964 buffers, still 24 ps short at FF), so the kit's HB delay cells are allowed in hold repair alone.

Routing
-------

With every layer derated by 0.25 the confirm's global route needed 34 extra passes and timing fell to -219 ps. The usage table showed the vertical layers full (M3 62%, M5 43%) and the horizontal ones at 19 to 28%, because the channels carry the SRAMs' buses north and south. M3 and M5 are now derated by 0.10, which took 3 extra passes and left -55 ps before repair and +4 ps after it. Detailed routing took 37 minutes for the slice and 50 for the confirm, with no router violation on either.

After routing, an ECO stage repairs setup by swapping cell flavours only, which keeps the wires valid.

.. csv-table::
   :header: "Figure", "sav_slice", "sav_confirm"

   "setup WNS / TNS at SS, routed (ps)", "-13 / -14", "-39 / -514"
   "setup WNS / TNS at SS after the ECO (ps)", "+6 / 0", "-14 / -21"
   "worst hold at FF (ps)", "+2", "+5"
   "flavour swaps", "3", "83"
   "clock latency Lp at SS, min / mean / max (ps)", "241 / 256 / 282", "227 / 263 / 304"
   "clock latency Lp at FF, mean (ps)", "148", "153"
   "skew at SS with SRAMs (ps)", "46", "77"
   "cells without taps and fill", "19,176", "14,349"
   "utilization, routed", "57.5%", "52.7%"
   "SLVT share", "0.5%", "7.3%"
   "router violations", "0", "0"

The confirm's last failing path has 104 ps of skew on it (an SRAM clocked at 318 ps against a gated capture flop at 214 ps) and is already all SLVT, so the next step is a better balance of the SRAM buffers against the gated branches, not more repair. There is no hold repair after routing yet, and the slice's 57.5% is above the 54% target because the tree, hold buffers and repair added 17% to the placed cells. Scan chains were not stitched in these runs. The partition abstracts and timing models used by the top are still those of the placed databases. All timing rests on the typical-only fakeram Liberty and is an estimate.

Sign-off of the routed confirm
------------------------------

The routed confirm was run through the whole sign-off (``signoff run signoff/sav_confirm.toml``). Twenty-three checks passed, among them routing, DRC, LVS, grid, IR drop (0.72% against 1.0%), power (48.3 mW, an estimate), equivalence, gate-level simulation and this level's mutant draw. Five failed:

::

   FAIL  slack        fail setup/func/SS: -0.014452 ns, u_half0.g_ram[1].u_ram.u_ram/rd_out[35] to u_hold.g_step[4].good_hold[0]$_DFF_P_/D; 2 of 4925 endpoints miss
   FAIL  clocks       fail slew/func/TT: 63.758 ps (at most 60), u_hold.victim_tag_hold[22]$_DFF_P_/CLK; 9 of 1905 pins over
   FAIL  electrical   fail slew/func/SS: 1927 pins over; worst address_context$_DFF_P_/SE 42.32 ns (at most 0.32)
   FAIL  structure    scan_in unread, scan_out constant
   ERROR record       runs/signoff.csv has no row for sav_confirm

The setup miss is the one the flow reported. The clock slew is on one gated branch of the relocation hold, which the tree leaves with too long a net for the typical corner's 60 ps limit. The scan-enable slew and the structure items have the same cause as in the slice. Each stands in the pending list.

Top after scan stitching of the partitions
------------------------------------------

Once the partitions' scan chains were stitched before their clock trees (``place-c4-scan-top``), the top's placement read the new abstracts and timing models, and ``scan_out[9]`` became a timed path from the confirm:

::

   Startpoint: u_confirm (rising edge-triggered flip-flop clocked by clk)
   Endpoint: scan_out[9] (output port clocked by clk)
      -87.1   slack (VIOLATED)

The path spent 400 ps of budget inside the partition and 400 ps at the port. The scan ports carry nothing in function mode, so the top's core scan ports now get 100 ps there, and the placed top and flat timing came back to +8 ps with zero TNS. The worst top paths are the class pick (+28 ps) and the verdict ports (+37 ps).
