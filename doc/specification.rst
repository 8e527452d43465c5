Specification
=============

The ingress source-address validator checks the source address of every packet against the prefixes that are provisioned on its ingress interface, at one lookup per cycle of a 1.25 GHz clock. It is built as three levels. ``sav_top`` holds the input and output stages, the interface enables, the class pick, the update engine, the ring side and the thermal sensor. Four copies of ``sav_slice`` (``u_slice0`` to ``u_slice3``) hold the 16 length classes, four in each, as counting Bloom filters. One ``sav_confirm`` (``u_confirm``) holds the exact table and gives the verdict. What you see at the ports and in the registers is specified in Interface and is not repeated here.

Levels and units
----------------

==========================  ==================================================================
Unit                        Function
==========================  ==================================================================
``sav_input_stage``         input register, key fold, slot operation (edges 1 and 2)
``sav_iface_enable``        1,024 enable bits in 32 clock-gated groups, bit read at edge 2
``sav_broadcast``           one slot register for each slice (edge 3)
``sav_top_delay_line``      key, interface, tag and update fields from edge 3 to edge 9
``sav_class_pick``          class lengths, hit collection (edge 8), class pick and confirm request (edge 9)
``sav_output_stage``        verdict register (edge 15), pass, drop and punt counters
``sav_top_answer``          answer registers at the center (edge 15) and the engine (edge 16)
``sav_update_engine``       requests, slot issue, hazard check, relocation, registers
``sav_ring_bridge``         ring ports, 64-word two-clock buffer, response FIFO, sensor registers
``sav_reset``               reset synchronizers of both domains
``thermal_sensor``          black box (``u_sensor``), clocked by ``ring_clk``
==========================  ==================================================================

A slice contains ``CLASSES_PER_SLICE`` (4) length classes (``sav_slice_class``). Each class has its family and length and three counter banks (``sav_slice_bank``), and each bank has one 256x64 SRAM, its word address, its counter select and its read-modify-write hold for two update contexts. The slice answers each lookup with one hit bit per class at edge 7.

The confirm contains the eight 256x128 SRAMs of the table in two halves of four, the table hashes, the four entry compares with their parity checks, the verdict, the hold words of two update contexts and the relocation path.

Sizing
~~~~~~

``CLASSES_PER_SLICE`` in ``sav_pkg`` sets the classes and SRAMs of each slice (three banks a class) and the number of classes (four times it). It may be 2 to 4, and it takes the value whose first-synthesis total comes nearest 106,000 cells. The requirements' figures of 45 SRAMs and 106,000 cells assumed three classes a slice. The first synthesis gave 85,010 cells at 3 and about 94,900 at 4, so ``CLASSES_PER_SLICE`` is 4, which gives 16 classes and 57 SRAMs. The RTL is frozen at commit ``7718627`` with the outline of 466.128 x 205.200 um (2.27:1). A later RTL change needs a reason from a report, a review or a failing test. Two have been made since. The update engine's state register and decoded local class keep their binary codes in synthesis, since their one-hot re-encoding failed the sign-off's register comparison. The class pick keeps its own copy of the 16 class lengths, which it takes from the ``CONFIG`` slots as the slices take theirs, and no longer reads the update engine's registers. On the fourth pass's placement about 190 of the 324 top nets that cross the sensor's east edge at the crossing carried those registers' lengths, the masks made from them, or their writes, against about 250 tracks that run east and west there (run ``cross-late-top``). A ``CONFIG`` slot reaches the pick behind every lookup that the slices probed with the old length, and a class is configured only while it holds no entry, so no verdict changes; the bench's nine runs pass unchanged.

At 4 the levels synthesize to 15,930 cells a slice, 11,708 in the confirm and about 20,500 in the top. The top's count is that of the synthesis after the update engine's class compare was fixed (First synthesis and the class count).

Pipeline
--------

Edges are counted from the edge that captures a key, with the key on the inputs in cycle 0.

====  ===========  =================================================================
Edge  Place        Register
====  ===========  =================================================================
1     top, west    input register, ``valid`` reset
2     top, west    folded key, interface, family, tag, enable bit, slot operation
3     top, center  broadcast register, one copy for each slice
4     slice        slice input register
5     slice        bank word addresses and counter indexes
6     slice        SRAM captures the address and write data
7     slice        hit register: read data, counter select, three-way AND
8     top, center  hit collection (all hit bits)
9     top, center  class pick, confirm request
10    confirm      confirm input register
11    confirm      word addresses
12    confirm      SRAM captures the address
13    confirm      four compares and parity
14    confirm      verdict and update answer
15    top          verdict register (east), answer register (center)
16    top, west    answer register beside the update engine
====  ===========  =================================================================

``LATENCY`` is 15 against the 20 cycles that the parser allows. The other five cycles are spare for wire stages that placement may call for, and ``LATENCY`` is fixed at RTL freeze. Every partition input and output is registered inside the partition (edges 4, 7, 10 and 14), and every top port is registered in the top except ``alarm``, which is an asynchronous level from the sensor.

Edge 7 holds the slice's critical path: a 218 ps SRAM access, the 16-to-1 counter select and the three-way AND inside 800 ps. Edge 13 holds the confirm's critical path, four 62-bit compares after the SRAM access. The SRAM access figure comes from a Liberty model characterized at the typical corner only, so it is an estimate at the slow and fast corners.

Slot operations
---------------

A cycle with ``pkt_valid`` at 0 is an idle slot. The update engine fills idle slots with its own operations, which travel down the pipeline exactly as a lookup does and so reach every SRAM in the cycle that a lookup would. Each update slot names one of two contexts, and both partitions keep the words that a read slot read in that context until its write slot.

==============  ==========================================  ==========================================
Operation       Slice (the selected one)                    Confirm
==============  ==========================================  ==========================================
``LOOKUP``      every class probes, hits at edge 7          reads both candidate words unless no
                                                            class hits or the interface is disabled
``READ``        target class reads and holds its three      reads and holds both candidate words,
                counter words, answers saturated            answers present, free, movable, damaged
``WRITE``       writes the held words back with the         inserts or deletes in the held words
                counters raised or lowered                  and writes what changed
``CONFIG``      target class stores family and length       nothing (the class pick stores the length)
``MOVE_READ``   nothing                                     reads and holds the next path word,
                                                            answers free, movable
``MOVE_WRITE``  nothing                                     writes the next two path words
``IDLE``        nothing                                     nothing
==============  ==========================================  ==========================================

There is no cancel slot. An update that takes no effect (duplicate, absent or full) never gets its write slot, and the next read slot of its context overwrites the held words.

Write delay
~~~~~~~~~~~

The stage-2 register takes an update slot at edge 2 of that slot. The confirm answers a ``READ`` or ``MOVE_READ`` at edge 14, and the answer reaches the register beside the engine at edge 16. The engine registers its decision at edge 17, and the stage-2 register can take the next slot of that update at edge 18. The write slot is therefore the first idle slot at least ``WRITE_DELAY`` = 16 cycles after the read slot (D = 16). D must stay below 21, so that the write slot is the next idle slot when idle slots come one in 21 cycles. Each wire stage added between edge 2 and edge 16 adds one cycle to D, so at most four of the five spare cycles can go on that path.

Two updates in flight
~~~~~~~~~~~~~~~~~~~~~

The engine keeps up to two inserts or deletes in flight, one in each context. It starts a second update only when both of the following hold:

* the first has not been found to need relocation,
* the second shares no counter word with the first (the same slice, local class and word address in one of its three banks) and no table word (the same word index in either half).

Write slots stay in request order. When the answer of an update says that it needs relocation, every later update in flight is discarded and read again with a fresh read slot after the relocating update's last slot. Without this rule a relocating insert and a second update can each write back a stale copy of a table word that the other has changed.

Register reads and writes wait until every earlier insert and delete has committed or ended, and are then carried out in request order. A class configuration therefore never changes while an insert into that class is in flight.

Relocation
~~~~~~~~~~

An insert whose candidate words have no free entry is placed by a bounded cuckoo walk of at most four moves (``MAX_MOVES``), with the path rule given in Interface, section Insert and delete. A relocation starts only when no other update is in flight. Each step is a ``MOVE_READ`` slot at least D cycles after the previous read slot of the walk, and the write slots follow at least D cycles after the last one. When step *k* finds a free entry, the engine issues floor(*k*/2) ``MOVE_WRITE`` slots and then the ``WRITE`` slot. The confirm writes the path from its end, two words per slot and at most one word in each half:

#. *Pk* receives the victim of *P(k-1)* in its first free entry.
#. Each *Pj* (0 < *j* < *k*) receives the victim of *P(j-1)* in place of its own victim.
#. *P0* receives the new entry in place of its victim, in the ``WRITE`` slot, which also commits the slice's counters.

The slots write {*Pk*, *P(k-1)*}, then {*P(k-2)*, *P(k-3)*}, and the ``WRITE`` slot writes what is left (*P0*, or *P1* and *P0*). A moved entry reaches its new word no later than its old copy is overwritten, so every entry stays findable by a lookup after every slot.

Damaged entries
~~~~~~~~~~~~~~~

A damaged entry (parity fails) is never free and never a victim, so it is never overwritten or relocated. Lookups of its words are punted and ``STATUS`` bit 1 is set, and the entry keeps counting in its class. Overwriting it would have turned a provisioned prefix into a silent drop and left its class count wrong. You remove it with a core reset and a reload of the table.

Update interval
~~~~~~~~~~~~~~~

With keys at line rate one slot in 21 is idle. An insert or delete without relocation takes two slots, so with evenly spaced idle slots the engine completes one update every 42 cycles, and since D is below 21 the write uses the next idle slot. When idle slots come in groups of four every 84 cycles, the two updates read in one group write in the next, and the two free slots of that group start the next pair. That is two updates per 84 cycles, again 42. With one update in flight it would take 84 cycles.

Two kinds of stream have only one request in flight, and both miss the limit of 64 with grouped idle slots. An update that shares a counter word or a table word with the one before it waits until that update has loaded its write slot, so its read can only follow the earlier write, and each group of four serves one update (84 cycles). A register request waits until both contexts are idle, takes three cycles in the register unit, and holds every later request out of the decode stage meanwhile. The insert after it then reaches the head after the pair or group has ended, so an insert followed by a register read takes 84 cycles with pairs and 168 with groups of four. With single idle slots both kinds take 42 cycles. The update-stream test of the testbench (``scripts/update_streams.sh``) measures these figures against 64, and they are a known weakness of the design. A mend would need a pending write forwarded into a dependent update's read, and register reads that let later updates start.

Relocation adds one slot for each step and one for each pair of path words, and no other update runs while it lasts. With the table half full the mean interval is 42 to 46 cycles with single idle slots and 46 to 54 with pairs or groups of four, because each step waits for the next group. Above about 60% fill the grouped mean can exceed the limit of 64. This is a known weakness of running no other update during a relocation (Design review, S4). The workload run of the testbench measures the interval at half fill (FIGURE ``update_interval_cycles``) against 64.

Table fill
~~~~~~~~~~

Plain two-choice placement into 2,048 words of two entries refuses its first insert at about 29% of the table. The four-move walk raises the fill at the first refusal, because an insert into two full words can still move a resident entry to its other word. A model of this placement rule with the table hashes (``scripts/table_fill_estimate.py``, 20 fills of random prefixes into one class) gives a mean of 53%, the lowest fill being 43%. The table-fill run of the testbench measures 47.3% on class 15 (``table_fill_pct``), so the first refusal comes at about 47% to 53%. Between 50% and 60% fill about one insert in ten relocates and about one in a hundred is refused, so a workload at half fill sees relocations and an occasional full response.

A second walk from the half-1 candidate word would raise the mean to about 67% by the same model. It is not built, and the fill at the first refusal remains a weakness of the design.

Clocks, resets and modes
------------------------

==============  ==========  ==========  =================================================
Clock           func        shift       Domain
==============  ==========  ==========  =================================================
``clk``         0.8 ns      10 ns       lookup and update logic at every level
``ring_clk``    4.0 ns      10 ns       ring side of the buffer, responses, sensor
==============  ==========  ==========  =================================================

The two clocks are asynchronous. Timing is closed at the slow corner (0.63 V, 100 C) and the fast corner with 5% OCV, and with an uncertainty of 24 ps for setup and 8 ps for hold. The crossings are the following, and no other signal crosses:

================  ===============  ====================================================
Crossing          Direction        Method
================  ===============  ====================================================
request words     ring to core     ``fakeregfile_64x64``, Gray pointers synchronized
                                   both ways, data through the macro
response words    core to ring     flop FIFO of 8 words, Gray pointers, data qualified
                                   by the synchronized pointer
core reset        core to ring     ``sav_sync``, two stages
ring reset        ring to core     ``sav_sync``, two stages
``over_temp``     sensor to ring   ``sav_sync`` for ``SENSOR_STATUS``, and straight to
                                   ``alarm``
================  ===============  ====================================================

The sensor's registers are decoded and answered on ``ring_clk``, so nothing of the sensor enters the core domain.

Resets
~~~~~~

``rst_n`` and ``ring_rst_n`` pass through ``sav_sync`` in their own domains and are used as synchronous resets, because no ASAP7 scan flop has an asynchronous reset. Each domain also sees the other's reset through a second ``sav_sync``, and the buffer and the response FIFO are reset on both sides by either reset. The top drives each partition's ``rst_n`` from a register and the partition registers it again, so the partitions leave reset two cycles after the top's core logic. After a core reset the partitions clear their SRAMs in 256 cycles (``CLEAR_CYCLES``), and the engine takes no request for ``CLEAR_CYCLES`` + 20 cycles.

The minimum reset length of 40 ns in Interface, section Resets, is derived from three conditions. The pin's own synchronizer must catch the pulse, the other domain's synchronizer must catch the level that results, and both domains must be in reset together for two cycles of the slower clock so that every pointer synchronizer holds its reset value on both sides.

=========================================  ==============  ==============
Term                                       ``rst_n``       ``ring_rst_n``
=========================================  ==============  ==============
lost to sampling at the pin                0.8 ns          4.0 ns
other domain in reset (up to 3 periods)    12.0 ns         2.4 ns
overlap of both resets (2 ring periods)    8.0 ns          8.0 ns
total                                      20.8 ns         14.4 ns
=========================================  ==============  ==============

Forty nanoseconds is ten ring periods, about twice the longer case. The figure holds at the functional clock periods, so after a scan test you apply the resets with the functional clocks running.

Modes and scan
~~~~~~~~~~~~~~

The block has two modes. In func mode ``scan_en`` is 0. In shift mode ``scan_en`` is 1 and both clocks run at 10 ns. Every flop is a scan flop of the kit. The top has 16 chains, each inside one clock domain and one level.

========  ==========================  ============
Chains    Level                       Clock
========  ==========================  ============
0, 1      ``u_slice0``                ``clk``
2, 3      ``u_slice1``                ``clk``
4, 5      ``u_slice2``                ``clk``
6, 7      ``u_slice3``                ``clk``
8, 9      ``u_confirm``               ``clk``
10 to 14  top, core logic             ``clk``
15        top, ring logic             ``ring_clk``
========  ==========================  ============

Each partition declares ``scan_en``, ``scan_in[1:0]`` and ``scan_out[1:0]`` in its RTL, and the chains are stitched by the flow. No chain ends on a synchronizer's first stage, so that a value that may be metastable never drives a scan output.

Clock gates are ``ICGx1_ASAP7_75t_R`` cells behind ``sav_clock_gate``, with their SE pin on ``scan_en``. They cover the interface enable groups, the class configuration in the slices and in the update engine, the key and tag delay lines (enabled while the slot carries something) and the read-modify-write holds. A gated register with a reset value has the gate enable ORed with the reset, because a synchronous reset needs a clock edge.

Memories and sensor
-------------------

=====================  =====  ==================  ============  ========
Macro                  Count  Place               Size (um)     Power
=====================  =====  ==================  ============  ========
``fakeram_256x64``     48     twelve in a slice   16.72 x 42    1.2 mW
``fakeram_256x128``    8      confirm             16.72 x 84    2.0 mW
``fakeregfile_64x64``  1      top, west strip     8.36 x 28     0.5 mW
``thermal_sensor``     1      top, crossing       14 x 10       0.42 mW
=====================  =====  ==================  ============  ========

The SRAMs are used only through ``sav_ram_256x64``, ``sav_ram_256x128`` and ``sav_ram_64x64_2clk``. A read has one cycle of latency, the word read in a write cycle is the old one, and ``ce_in`` is low when the array is idle, so power follows activity. The testbench uses the project's own models of the three macros (plain overwrite, X on an unknown address or enable), because the kit's simulation models OR the write data into the old word. The power figures are those of the sign-off power settings, since the kit's Liberty gives no usable power for these macros.

``thermal_sensor`` is a black box of 14 x 10 um that blocks M1 to M4 and needs 3 um free of cells round it. Its signal pins are on M4 at its west edge, and VDD and VSS are on M5.

.. list-table::
   :header-rows: 1
   :widths: 30 12 58

   * - Pin
     - Direction
     - Timing against ``ring_clk`` on the ``clk`` pin
   * - ``enable``, ``select[1:0]``
     - in
     - setup 150 ps, hold 60 ps
   * - ``code[11:0]``, ``code_valid``
     - out
     - valid 350 ps after the edge, never before it
   * - ``over_temp``
     - out
     - asynchronous level
   * - ``VDD``, ``VSS``
     - supply
     - 0.6 mA, on M5

Its views are generated by ``scripts/sensor_views.py`` with the same figures at the SS, TT and FF corners. Its 0.6 mA is counted as 0.42 mW at the typical corner (0.7 V) in the sign-off power settings, so its Liberty states no power.

Floorplan
---------

The halo of 1 um round each SRAM is chosen first, and the partitions are sized from it and from the cell area after synthesis and the swap to scan flops. Utilization is the standard-cell area (taps, tree and repair cells included, fill excluded) over the core area less the macros and their halos. Its targets of 54% in a slice and 53% in the confirm hold on the routed database, so the core is sized for the cell area grown by 16% in a slice and 22% in the confirm. The confirm grows more because its narrow channels cut the rows into many short segments, each with a tap at both ends. Heights are multiples of 2.16 um, the common multiple of a row pair and the M4 pitch, and widths are multiples of 0.432 um, the common multiple of the site and the M5 pitch. The core is inset by one row (0.27 um) at the south and north edges, so the edge rails keep their vias.

A slice needs twelve SRAMs of 18.72 x 44 um with their halos, 9,884 um\ :sup:`2`, and 2,419 um\ :sup:`2` of cells, which take 5,197 um\ :sup:`2` at 54% after the growth. The slice is 95.04 um (44 x 2.16 um) high. Two SRAM rows with their halos need only 88 um, and the extra height narrows the slice until the die comes near 2.2:1. The 15,081 um\ :sup:`2` over the core height of 94.5 um give 159.6 um, rounded up to 159.840 um.

The confirm needs eight SRAMs of 18.72 x 86 um, 12,879 um\ :sup:`2`, and 1,699 um\ :sup:`2` of cells, which take 3,911 um\ :sup:`2` at 53% after the growth. Its height of 179.28 um (83 x 2.16 um) holds two SRAMs a column with a gap of 10.7 um between the rows. The 16,790 um\ :sup:`2` over the core height of 178.74 um give 93.9 um, rounded up to 94.176 um.

===================  ===================  =======================================================
Region               Size (um)            Contents
===================  ===================  =======================================================
die                  466.128 x 205.200    aspect 2.27:1
west strip           20 wide, full        input stage, fold, interface enables, slot scheduler,
                     height               update engine, buffer and ring logic at the north end
S0, S1               159.840 x 95.040     north row, S0 at x 20 (R0), S1 at x 191.8 (MY)
S2, S3               159.840 x 95.040     south row, S2 at x 20 (MX), S3 at x 191.8 (R180)
vertical channel     12 wide              between the slice columns, broadcast registers near the
                                          crossing, ``alarm`` wire to the north edge
horizontal channel   12 high              key path from the west, hit collection and pick,
                                          request path to the confirm, clock root, sensor
confirm channel      12 wide              between S1 and S3 and the confirm
confirm              94.176 x 179.280     at x 363.7, y 12, request pins on the west edge at the
                                          horizontal channel, verdict pins on the east edge
south channel        12 high              under the confirm, clock, reset and scan to the east
                                          strip
east strip           8.3 wide             verdict registers and port buffers
===================  ===================  =======================================================

The width adds up as 20 + 159.8 + 12 + 159.8 + 12 + 94.2 + 8.3 = 466.1 um, where the east strip of 8 um takes what the rounding to the grid adds. The height is two slice rows and the horizontal channel (202.08 um) with 1.5 um margins, rounded up to 205.2 um, so the slice rows stand 1.56 um from the south and north edges. In the east column the south channel and the confirm take 191.3 um.

The sensor stands in the horizontal channel at the crossing of the four slices, where their thermal model puts the hot spot, with its lower-left corner at (178.8, 97.6) um. Because the confirm takes the east column, that point is about 47 um west of the die's center. The 12 um channel leaves 1 um above and below the 10 um sensor, and the 14 um sensor reaches 1 um into each slice column. Each slice therefore keeps a corner of 4 x 2 um at the crossing free of cells, taps and end caps to complete the 3 um keep-out. The keep-out blocks M1 to M4, so the broadcast crosses it on M5 to M7 and the broadcast registers stand round it. The sensor's interface runs on the 4 ns ring clock, so its wires can take the length of the horizontal channel to the ring logic in the west strip.

Each slice has its pins on the edge that faces the vertical channel, within 31 um of the crossing corner, so that the four mirrored copies present their pins at one spot. Its twelve SRAMs stand in six columns of two, which form three mirrored pairs from the west edge, each with its pin edges facing a channel of 11.95 um. A logic strip of about 16 um along the pin edge holds the rest. Each bank's address register, counter select and read-modify-write stand in its pair's channel beside the SRAM pins, so only addresses, counter indexes and hit bits cross the SRAM columns, on M5 and M6. Local classes 0 to 2 each have their three banks round one pair's channel. Local class 3 has the spare south place of every pair, so its three-way AND collects from all three channels, and the hit path of its bank in the westmost pair crosses the other SRAM columns to the logic strip. That path is timed on every placement.

The confirm keeps each half of the table as two mirrored columns of two SRAMs round one channel of 11.95 um, which holds that half's compares. Half 0 stands flush with the west edge and half 1 with the east edge of the core. The request, clock, reset and scan pins are on the west edge in the gap between the SRAM rows, which faces the horizontal channel, and the response pins are on the east edge at the same height, so the request and response wires run through that gap.

The confirm's core is narrower than its outline, which is fixed at RTL freeze. A ``fakeram_256x128`` is 16.72 x 84 um in the platform LEF, so two of them a column, on the M4 tracks, leave a request gap of 10.70 um in the core height of 178.74 um. Across, the four columns take 66.88 um, the two compare channels at their limit of 12 um take 11.95 um each on the site grid, and the halves stand two halos apart, so the SRAMs and the channels fix a core width of 92.88 um on the width grid. The core takes that width flush with the west edge, and the last 1.296 um of the outline at the east edge holds no rows. The outline was sized with every halo counted whole, but 484 um\ :sup:`2` of halo lies outside the core at its west and east edges. With a core as wide as the outline, the halves stood 3.37 um apart, and the strip of 1.37 um between their halos, too narrow for a tapped row, held no cells but counted as free area. The confirm then stood at 49.6%, below its band. With the narrower core it stands at 51.7%, within the band of 51% to 53%. Its free area is still 295 um\ :sup:`2` more than the sizing's 3,911 um\ :sup:`2`, because the halos at the core's west and east edges lie outside it.

==========================================  ====================  ===================  ===========
Confirm cells                               Cells (um\ :sup:`2`)  Free (um\ :sup:`2`)  Utilization
==========================================  ====================  ===================  ===========
sizing, 1,699 um\ :sup:`2` grown by 22%     2,073                 4,437                46.7%
routed, core 94.176 um, ``make-signoff-4``  2,202                 4,437                49.6%
routed, core 92.880 um, ``make-signoff-5``  2,176                 4,206                51.7%
==========================================  ====================  ===================  ===========

Pins are placed as follows: ``pkt_*`` on the west edge below the register file, ``verdict_*`` on the east edge, ``ring_*`` on the north edge above the west strip, ``alarm`` on the north edge at the vertical channel, ``clk`` alone on M7 at x 233 on the south edge (the middle, under S3), and ``rst_n`` and the scan pins on the south edge at the vertical channel.

The partitions route signals and clocks on M1 to M6 and the top on M1 to M7. Over a partition the top has only M7, which runs north and south, so east-west top wiring stays in the channels. The global router blocks the highest layer of its range over a block whose layer below is obstructed, so with M7 as its top layer it kept every top wire off the partitions (434,187 M7 resources). M8 therefore joins the router's range at no capacity, so that M7 counts over the partitions (1,243,851 resources), and the global-route stage fails if any route lies on M8. The detailed router stops at M7.

The router's overflow passes reroute the top's wires, the clock's among them, round the partitions and the sensor's crossing. With five passes in place of 50 the clock kept its tree's arrivals, but thousands of regions were left over the partitions (run ``grt-it5-top``). Repair after the global route reroutes each net that it changes, so it sets the router to one overflow pass while it works and five for the reroute after legalization. With 50, every such reroute swept the whole grid 50 times where overflow was left, and repair stalled. With one it took about three minutes for 218 buffers, but a route whose detours call for many more buffers still takes long, since every reroute still sweeps the grid once.

After detailed routing each level is extracted and repaired on its routed wires. Cell flavours are swapped for setup first, since a swap keeps every wire. Slew, load and hold, and in the partitions setup with 20 ps in hand, are then repaired with buffers and new sizes. Only the new and resized cells are legalized, with every other cell held in place, and the nets of the changed cells and of every cell within 2 um of one are routed again. With fewer nets unrouted the detailed router stopped at a pin without an access point, at the top and in the confirm, so each routed repair then runs again with that pin's net unrouted first. A level with nothing left to repair passes through unchanged. The top's setup is not repaired there, since its misses stood on the floorplan.

The top then has a second routed repair (``flow/eco_top.tcl``) on the first one's extraction. It takes hold 20 ps early at every top register that a partition's output reaches (section Partition port budgets), repairs slew with 20% in hand, hold with 5 ps and setup with 20 ps, and gives the loads that a net reaches only round a partition a buffer of their own halfway round, where one of them comes within 90% of its slew limit. A scan enable driven from the confirm's west channel to the east strip ran round the confirm and had 325.8 ps of slew against 320 ps (run ``signoff-top-10``), and ten clock gating checks of the interface enables missed setup by up to 6.5 ps behind the core reset's placement buffers. The nets of the changed cells and of every cell within 10 um of one are routed again.

Last, the top's clock is brought into the window on the routed layout (``flow/eco_clock_top.tcl``). The stage times the top at SS, groups the clock sinks by the net that feeds them, and counts each partition pin with its partition's earliest and latest latency and the offset that flat timing adds at the pin. The buffers and clock gates above each group that sees the clock before 495 ps are swapped to a slower flavour of the same footprint, nearest first, until the group reaches 495 ps, and no swap may take a register past 580 ps. In run ``make-signoff-5`` the tree left 78 sinks before 490 ps, down to 477.8 ps, and 22 swaps took the earliest to 495.2 ps, flat.

The rows between each slice and the die's south or north edge, about 1.3 um tall, are fed only at their ends. They stay empty under and over each slice, and lose their taps there. The vertical channel's part of them stays open. Of these rows only the lowest runs the die's whole width, and it gets a tap in the middle of the vertical channel, since the taps that served its cells there stood under the slices.

The 1,024 interface enable flops are placed by the flow in the west strip, 43.7 um to 89.9 um from the south edge, six to a row and bit by bit, so that each bit's 32 flops and the multiplexers that read them stand together. Left to the placer, they spread along both channels to the crossing, and their write and read wires crossed the sensor's keep-out, where only M6 runs east and west. SLVT cells are at most 28% of the cells of each level.

Placement results
~~~~~~~~~~~~~~~~~

Every timing figure in this specification that comes from a run is taken at placement, at the slow corner with ideal clocks and placement parasitics. The figures are estimates, because the SRAM timing rests on the typical-only fakeram Liberty.

============  ===================  ============  ===========  ========  ======
Level         Outline (um)         Placed cells  Utilization  WNS       SLVT
============  ===================  ============  ===========  ========  ======
sav_slice     159.840 x 95.040     16,411        48.0%        +50 ps    0.0%
sav_confirm   94.176 x 179.280     13,306        48.9%        +15 ps    0.8%
sav_top       466.128 x 205.200    21,816        23.2%        -32 ps    3.0%
============  ===================  ============  ===========  ========  ======

Placed cells include taps, end caps and repair buffers. The top's utilization is that of its own cells over its free area, which is the die less the partitions, the macros and their halos. The top is placed against the routed partitions' timing models, whose arcs include their trees.

Clock tree
----------

Every flop and SRAM of the block sees ``clk`` 490 ps to 590 ps after the pin, with at most 100 ps of skew, measured flat. The parser and forwarding blocks are balanced to this window.

The ``clk`` pin is at the middle of the south edge, under S3. Its wire runs north on M7 over S3 to the root in the horizontal channel at the pin's x (233 um), east of the sensor's keep-out, and the tree's latency counts that run. From the root the tree branches along the channels to the partitions' clock pins, the west strip and the buffer, and through the confirm channel and the south channel to the east strip. Each partition's own tree has a latency Lp from its pin, so the top delivers the clock to that pin at about 540 ps minus Lp, and to its own registers and the buffer at about 540 ps. The input registers in the west strip and the verdict registers in the east strip are port registers, and their arrivals must lie within the sign-off's port-register window of the mean.

Inside a partition the tree builder makes the register tree, with leaf clusters of at most 12 sinks within 30 um so that no clock pin sees more than 60 ps of slew at TT. Each SRAM is then hung on the register tree through a buffer of its own, at the depth of a leaf. Two corrections follow, from the measured slow-corner arrivals. Each clock gate whose registers arrive early gets delay buffers (about 25 ps each) ahead of it, and each SRAM that is late moves up one level of the tree while one that is early gets delay buffers. In the confirm these corrections took the skew at the tree stage from 77 ps to 59 ps. The timing model of each partition is written with its clock arrivals from the pin (mean, minimum and maximum) at each corner.

The top's own registers stand along 12 um channels, and the stock tree builder reached them between 360 ps and 1,150 ps on this floorplan. The top's tree is therefore built by the flow itself:

1. Each clock gate is copied once for every 25 um square that holds some of its registers, and again where a square holds more than 8, and each copy (ICGx4) stands among its registers.
2. Every sink (register, clock gate copy or the buffer's read clock) joins a tap buffer shared with at most 19 others of its kind in the same square, or at most 9 others for clock gate copies.
3. A spine of buffers runs from the root along the channel centre lines, with a buffer every 100 um. Each spine buffer drives only the next one and a branch buffer, and each branch buffer drives the taps that leave the spine there.
4. Delay buffers are added ahead of every tap until all taps see the latest one's arrival. The register taps are then delayed to the mean of the gated registers, and each clock gate copy that is still early is delayed to the free registers' mean.
5. Each partition's pin is reached by its own branch from the root, laid before the trunk is delayed, since its wires load the root.
6. A delay chain behind the root brings the middle of the top registers' range to 548 ps, 8 ps after the window's middle, in 25 ps steps and then one trim buffer of about 22 ps. The trunk cannot make the range earlier than its latest tap allows.
7. Each branch is delayed until its pin sees 540 ps less the middle of its partition's own latency range. Each round of delay adds half of what the branch still lacks, since a buffer delays a branch by more than its own delay, and a last buffer goes in once three quarters of a step is missing.
8. The tree's buffers and gate copies are then held in place (status ``FIRM``), so that later legalization cannot move them.

The tree's wires are estimated with horizontal and vertical values read from an extraction of a routed tree (run ``clock-rc-top``). The routed tree still differs from that estimate by region, in the same way on two passes (runs ``enable-clock-top`` and ``clock-strip-top``): the interface enables came 13 to 17 ps late, the channels' registers 15 to 21 ps early, those round the confirm and in the east strip 23 to 45 ps early, and the partitions' pins, timed flat, 7 to 18 ps early. The tree therefore aims the top's registers 8 ps late, balances the enables' gate copies as if 13 ps later and the taps east of the confirm's west edge as if 30 ps earlier, and aims the confirm's pin 13 ps and the slices' 8 ps late. On ``make-signoff-3`` every flop and SRAM of the block saw ``clk`` at 496.0 to 575.8 ps at SS.

The clock keeps to M6 and M7 at the top. Routed on M4 to M7 it took the channels' detours, and the registers' arrivals spread from 714 ps to 1,232 ps at global route.

The global router's overflow passes still sent a clock net round the crossing in every run: the slices' shared branch (824 um for about 130 um, run ``route-port-top``) or the trunk's net (595 um for 306 um of extent, run ``grt-clkguide-trial``). The global-route stage therefore routes the clock alone first, with every data net set aside, and keeps each clock net's guides. After everything is routed and repaired, each clock net whose route is longer than 1.25 times its own route plus 10 um gets its own route's guides back, and the detailed router follows them. The stage times the clock nets on the placement's estimate on M6, as the tree stage does, and the data nets on the global route.

The ring clock's tree is built by the tree builder. Each ring flop more than 30 um from its clock driver then gets a buffer of the driver's kind beside it, one level deeper than its neighbours, which the 4 ns period allows.

The clock load of the SRAM pins comes from the typical-only Liberty, so the insertion delays that include an SRAM are estimates at the slow and fast corners.

Power grid
----------

The partitions use M1 and M2 rails, M5 straps that also cross the SRAMs' M4 supply pins, and M6 straps that are the partition's supply pins. The M5 straps stand in pairs every 5.4 um, and in the confirm they start 3.1 um from the core's west edge, so that each compare channel has two pairs over its rows. At the slice's offset of 0.3 um, the VSS strap at the west end of half 1's channel fell on the SRAM halo, and that channel's VSS drop reached 1.06% (run ``make-signoff-5``, first build of the confirm). The top's cells in the channels and strips get the same M1, M2, M5 and M6 grid. The top adds M7 straps over the whole die, joined to the partitions' M6 pins, to its own M6 straps and, through M6, to the sensor's M5 pins.

The static IR limit of 2.5% per rail is shared out as 1.0% inside each partition, from its M6 pins, and 1.5% in the top, from its M7 straps. The sensor pins see at most 1%. The SRAMs count 1.2 mW, 2.0 mW and 0.5 mW each (14.4 mW in a slice and 16 mW in the confirm), and the sensor 0.42 mW.

Partition port budgets
----------------------

Each crossing between the top and a partition has exactly one top register and one partition register, with only wire and buffers between them.

================  =======================================  ============================================
Partition         Ports                                    Top register
================  =======================================  ============================================
``sav_slice``     ``slot_*``, ``rst_n`` (inputs)           broadcast, edge 3, at the crossing
``sav_slice``     ``hit``, ``update_status_*`` (outputs)   hit collection, edge 8, at the crossing
``sav_confirm``   ``request_*``, ``rst_n`` (inputs)        class pick, edge 9
``sav_confirm``   ``response_*`` (outputs)                 verdict (east) and answer (center), edge 15
================  =======================================  ============================================

The partitions' constraints give every input and output port a delay of 400 ps outside (half the period) for setup and 0 ps for hold, taken against the mean clock arrival. The inside of a partition therefore has 376 ps after the 24 ps of uncertainty. That covers a port buffer, a short wire to the port register beside the pin and its setup, or the register's clock-to-output and the wire to the pin. The shift-mode constraints keep the same 400 ps against the 10 ns period.

The top is timed against the partitions' timing models, which carry each port's own inside delay, so the top's side of a crossing is checked against the real figure and not against 400 ps. The outside is the larger risk, because it grows with the floorplan. The longest top wire runs about 175 um from the class pick near the crossing to the confirm's west edge, buffered along the horizontal channel. Neither side should spend its whole share, because flat timing adds the real skew between the two registers (up to 100 ps). Hold across each crossing is closed in flat timing with extracted parasitics, where that skew is known. A partition's timing model gives each output one clock-to-output arc, drawn from the latest arrival inside the partition, and its clock pin as a lumped load, so the top reads hold behind a partition's outputs later than flat timing does: 18 ps on ``u_slice0/hit[3]`` at FF (run ``hold-view-probe``). The top's second routed repair therefore takes hold 20 ps early at those registers. The block's own ports have the budgets given in Integration notes.

Flat timing reads the placed netlists and parasitics of every level into one design. The table gives the worst slack of each top path at the top's placement and of each crossing in flat timing, whose figures cover every path of the crossing, resets included.

================================  ==========  ==========
Path                              Top (ps)    Flat (ps)
================================  ==========  ==========
broadcast to slices               +549        +451
slices to hit collection          +358        +323
class pick                        +40
pick to confirm                   +442        +369
confirm to verdict                +274
confirm to answer                 +267        +290
answer to engine                  +292
key ports                         +201
verdict ports                     +40
all paths                         +15         +15
================================  ==========  ==========

Status
------

Release 1.1 is the layout of run ``make-signoff-5``, in which every level was built from an empty build folder and signed off by ``make signoff``. Every level gives ``SIGNOFF PASS`` (runs ``signoff-slice-11``, ``signoff-confirm-12`` and ``signoff-top-13``): setup is met by 14.9 ps in the slice, 5.6 ps in the confirm and 14.3 ps at the top at SS after extraction, and hold by 1.8, 2.5 and 2.3 ps at FF. Flat timing passes in both modes at SS and FF, with hold +21.6 ps at FF from the slices to the top. Every flop and SRAM of the block sees the clock at 495.2 to 579.4 ps at SS, with 84.2 ps of skew. The confirm's routed utilization is 51.7%, within its band (section Floorplan), and every own check of that run passes. The update-stream check, added later on the same RTL, fails (section Update interval, run ``update-streams-1``). The run records and the README give the figures.

The testbench catches 28 of 30 drawn mutants of the top's draw against a bar of 85%, and 20 of 20 in control logic (run ``function-6``). Five survivors of the three levels' draws are proved equivalent to the original units by Yosys, two of them under the engine's relocation order and one on its bank with three steps argued from the RTL, and one is open (runs ``mutant-equiv-1`` and ``mutant-equiv-2``).
