Clock trees of the partitions and the top
==========================================

The first routing runs left the confirm 14 ps short of setup and 4 ps over the clock-pin slew limit, both on its gated branches, and the top had no tree. This record covers the runs that balanced the partitions' trees, sized the slice again, and built the top's trunk.

Partitions
----------

The tree builder hangs the clock gates on a short branch of their own and adds delay buffers ahead of the register tree from its own estimate of that branch. In the confirm the gated registers of the relocation hold then saw the clock about 100 ps before the SRAM that feeds them, which was the failing path:

::

   clkbuf_sram_1/Y (BUFx12)                  0.3162    SRAM clock
   u_hold.g_step[4].u_gate.u_icg/GCLK        0.9236    gated capture flop, next edge (0.1236 after 0.8)
   slack (VIOLATED)                          -0.0145

The tree stage now measures the slow-corner arrivals after the tree is built and corrects them. A clock gate whose registers arrive early gets delay buffers ahead of its clock pin, an SRAM whose buffer is late moves up one level of the tree, and an SRAM that is early gets delay buffers. Leaf clusters are limited to 30 um and 12 sinks, and long clock wires are repeated before the measurement, because the confirm's sign-off found a 60 um gated leaf at 101 ps of slew at TT. Global-route repair keeps 20% of slew in hand, because a 56-load net that met the limit there reached 376 ps after extraction.

.. csv-table:: Confirm at the tree stage (SS, SRAMs included)
   :header: "Run", "Flop arrivals (ps)", "SRAM arrivals (ps)", "Skew (ps)"

   "route-c4-confirm", "233 to 297", "274 to 310", "77"
   "balanced gates only", "233 to 303", "226 to 315", "89"
   "gates and SRAMs balanced", "254 to 311", "262 to 310", "57"

The routed slice then signed off with every check passing (``signoff-slice-2``): setup +10.7 ps and hold +1.8 ps after extraction, clock latency 277 ps and skew 66 ps at SS. Its utilization, measured by the floorplan check in its final mode, was 55.9% against the 54% target, because the cells grew 21% from synthesis to routing. The slice was therefore sized for 16% growth in place of 10%, which widens it from 156.816 um to 159.840 um, and the die from 460.080 um to 466.128 um.

The confirm's sign-off (``signoff-confirm-2``) passed setup and hold but failed two electrical items: 14 clock pins of one gated leaf at 101 ps of slew at TT, and 14 data pins at 0.34 ns on a 56-load net. The slew repair at global route now keeps 20% in hand, which cleared the data pins. Two cures for the clock leaf were tried and dropped:

.. csv-table:: Confirm clock after each cure (SS)
   :header: "Cure", "Stage", "Flop arrivals (ps)", "Skew (ps)", "Setup (ps)"

   "none (balanced tree)", "tree", "254 to 311", "57", "0"
   "repeat clock wires over 40 um", "tree", "243 to 377", "134", "+3"
   "move sinks over 25 um to the nearest leaf", "tree", "256 to 457", "201", "+8"
   "split leaves over 30 um after routing", "final", "249 to 348", "99", "-29"

The repeaters and the moved sinks made whole branches late after the balancing had measured them, and the split needed a detailed route of 30 minutes and left setup and hold failing. The confirm therefore signs off (``signoff-confirm-3``) with every check but one passing: 16 clock pins at 109.9 ps of slew at TT, which stands open in the pending list. The next step is a leaf-level clustering of that branch before the tree is balanced.

.. csv-table:: Routed partitions, sign-off figures
   :header: "Figure", "sav_slice (signoff-slice-3)", "sav_confirm (signoff-confirm-3)"

   "verdict", "SIGNOFF PASS", "one item open (clock-pin slew)"
   "setup / hold after extraction (ps)", "+14.9 / +1.8", "+5.4 / +0.2"
   "clock latency / skew at SS (ps)", "266 / 33", "274 / 67"
   "static IR drop", "0.97%", "0.75%"
   "utilization, routed", "53.2%", "49.7%"
   "SLVT share", "0.46%", "5.28%"
   "mutants", "29 of 30", "27 of 30, control 20 of 20"

Top
---

The stock tree builder was tried on the placed top with several settings. The top's registers stand along 12 um channels, and the registers of one clock gate spread over about 100 um in both directions. Legalization moved the builder's buffers far from the places it chose, and one gate drove its own tree through a 100 um wire.

.. csv-table:: Top register arrivals at SS, placement parasitics
   :header: "Tree", "Free registers (ps)", "All registers (ps)"

   "stock, default", "420 to 693", "up to 1,077"
   "stock, no insertion delay, 50 um clusters", "353 to 665", "up to 1,146"
   "stock, split clock gates", "359 to 678", "up to 1,118"
   "own trunk, 45 um chains from the root", "", "taps 144 to 577 before balancing"
   "own trunk, shared spine every 100 um", "", "taps 191 to 383 before balancing"
   "own trunk, balanced", "", "504 to 585"

The top's tree is now the flow's own (Specification, Clock tree): split clock gates, taps of at most 20 sinks, a spine along the channel centre lines with branch buffers, delay to the latest tap, and timed branches to the partitions' pins. The spine buffers (BUFx24) drive only the next spine buffer and one branch buffer, because a shared chain whose buffers also drove the taps spent 60 to 70 ps a stage.

Top after the partitions' last runs
-----------------------------------

The top was then built on the widened slice and the final partitions (``route-c4w-top``). At the tree stage its registers lay between 452 ps and 553 ps at SS with placement estimates, and setup was -14 ps. The routed wires changed that:

.. csv-table:: Top registers and setup at SS
   :header: "Stage", "Register arrivals (ps)", "Setup WNS (ps)", "Setup TNS (ns)", "Hold at FF (ps)"

   "tree, repaired", "452 to 553", "-14", "-0.06", "-8"
   "global route", "585 to 703", "-2,138", "-658", "-7"
   "global route, slew and hold repaired", "614 to 1,008", "-1,224", "-422", "-252"

Global routing needed no derating to end without overflow, and then only after 50 extra passes, because every top wire runs along a 12 um channel and only M7 crosses a partition. The detours are long: one answer wire of five loads came out at 122 fF and 2 ns. Setup repair at global route made no headway in 15 minutes, so the top's global-route stage repairs slew, load and hold only, and the top is routed with its setup misses so that this pass has a database to sign off. Legalizing the repair buffers moved clock buffers too, which spread the registers' arrivals from 614 ps to 1,008 ps.

Detailed routing started from that global route had 14,610 violations after its first pass of 12 minutes, and did not finish within this run. These are the top's open problems, with the next steps that the figures point to:

- Routing resources in the channels. The top's logic (about 3,900 um\ :sup:`2`) stands in channels of 12 um, the most that the requirements allow. Moving the interface enables (1,024 flops and their read multiplexer) and the update engine fully into the west strip would take most east-west wires out of the horizontal channel.
- The clock. The trunk and taps must be frozen (placement status ``FIRM``) before the later legalizations, and the tree balanced again against global-route parasitics.

Not checked in these runs
-------------------------

The top trials above ran on the top placed against the partitions before the slice was widened, and their arrivals come from placement parasitics. The flat figures of the final layout are in the sign-off records.

The top's routing after these runs, with the moved clock root, is recorded in ``top_routing.rst``.
