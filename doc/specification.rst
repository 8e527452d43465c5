Specification
=============

The ingress source-address validator checks the source address of every packet against the prefixes that are provisioned on its ingress interface, at one lookup per cycle of a 1.25 GHz clock. It is built as three levels. ``sav_top`` holds the input and output stages, the interface enables, the class pick, the update engine, the ring side and the thermal sensor. Four copies of ``sav_slice`` (``u_slice0`` to ``u_slice3``) hold the length classes as counting Bloom filters. One ``sav_confirm`` (``u_confirm``) holds the exact table and gives the verdict. What you see at the ports and in the registers is specified in Interface and is not repeated here.

Levels and units
----------------

==========================  ==================================================================
Unit                        Function
==========================  ==================================================================
``sav_input_stage``         input register, key fold, slot operation (edges 1 and 2)
``sav_iface_enable``        1,024 enable bits in 32 clock-gated groups, bit read at edge 2
``sav_broadcast``           one slot register for each slice (edge 3)
``sav_top_delay_line``      key, interface, tag and update fields from edge 3 to edge 9
``sav_class_pick``          hit collection (edge 8), class pick and confirm request (edge 9)
``sav_output_stage``        verdict register (edge 15), pass, drop and punt counters
``sav_top_answer``          answer registers at the center (edge 15) and the engine (edge 16)
``sav_update_engine``       requests, slot issue, hazard check, relocation, registers
``sav_ring_bridge``         ring ports, 64-word two-clock buffer, response FIFO, sensor registers
``sav_reset``               reset synchronizers of both domains
``thermal_sensor``          black box (``u_sensor``), clocked by ``ring_clk``
==========================  ==================================================================

A slice contains ``CLASSES_PER_SLICE`` length classes (``sav_slice_class``). Each class has its family and length and three counter banks (``sav_slice_bank``), and each bank has one 256x64 SRAM, its word address, its counter select and its read-modify-write hold for two update contexts. The slice answers each lookup with one hit bit per class at edge 7.

The confirm contains the eight 256x128 SRAMs of the table in two halves of four, the table hashes, the four entry compares with their parity checks, the verdict, the hold words of two update contexts and the relocation path.

Sizing
~~~~~~

``CLASSES_PER_SLICE`` in ``sav_pkg`` sets the classes and SRAMs of each slice (three banks a class) and the number of classes (four times it). It is planned at 3 and may be 2 to 4. The first synthesis, at 3, gives the cells of a class, and you keep the value whose total comes nearest 106,000. The outline is then fixed at RTL freeze. At 3 the estimates are 19,000 cells a slice, 18,000 in the confirm and 12,000 in the top, 106,000 in all. The measured counts are to be recorded from the first synthesis in the run table. The floorplan below is drawn for 3, and another value changes the SRAM count of a slice (6 or 12) and the slice outline.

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
``CONFIG``      target class stores family and length       nothing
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

With keys at line rate one slot in 21 is idle. An insert or delete without relocation takes two slots, so with evenly spaced idle slots the engine completes one update every 42 cycles, and since D is below 21 the write uses the next idle slot. When idle slots come in groups of four every 84 cycles, the two updates read in one group write in the next, and the two free slots of that group start the next pair. That is two updates per 84 cycles, again 42. With one update in flight it would take 84 cycles. Relocation adds one slot for each step and one for each pair of path words, and discards the second update in flight, so the mean with the table half full lies above 42. The workload run of the testbench measures it (FIGURE ``update_interval_cycles``) against the limit of 64.

Table fill
~~~~~~~~~~

Plain two-choice placement into 2,048 words of two entries refuses its first insert near a third of the table. The four-move walk raises the fill at the first refusal, because an insert into two full words can still move a resident entry to its other word. A model of this placement rule with the table hashes (``scripts/table_fill_estimate.py``, 20 fills of random prefixes into one class) gives the first refusal at 29% of the table without moves and at 53% with four moves, the lowest fill being 43%. Between 50% and 60% fill about one insert in ten relocates and about one in a hundred is refused, so a workload at half fill sees relocations and an occasional full response. The table-fill run of the testbench measures the figure on the RTL as ``table_fill_pct``.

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

Clock gates are ``ICGx1_ASAP7_75t_R`` cells behind ``sav_clock_gate``, with their SE pin on ``scan_en``. They cover the interface enable groups, the class configuration, the key and tag delay lines (enabled while the slot carries something) and the read-modify-write holds. A gated register with a reset value has the gate enable ORed with the reset, because a synchronous reset needs a clock edge.

Memories and sensor
-------------------

=====================  =====  ================  ============  ========
Macro                  Count  Place             Size (um)     Power
=====================  =====  ================  ============  ========
``fakeram_256x64``     36     nine in a slice   16.72 x 42    1.2 mW
``fakeram_256x128``    8      confirm           16.72 x 84    2.0 mW
``fakeregfile_64x64``  1      top, west strip   8.36 x 28     0.5 mW
``thermal_sensor``     1      top, crossing     14 x 10       0.42 mW
=====================  =====  ================  ============  ========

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

The sizes are a first estimate at 0.15 um\ :sup:`2` a cell and a 1 um halo round each SRAM, to be redone from the first synthesis. The halo is chosen first and the partitions are sized from it. Utilization is the standard-cell area (taps, tree and repair cells included, fill excluded) over the core area less the macros and their halos, measured on the routed database.

A slice needs nine SRAMs of 18.72 x 44 um with their halos, 7,413 um\ :sup:`2`, and 19,000 cells of 2,850 um\ :sup:`2`, which fill 5,278 um\ :sup:`2` at 54%. The total of 12,691 um\ :sup:`2` gives about 141 x 90 um, where 90 um is two SRAMs with halos (88 um) and 1 um at each edge.

The confirm needs eight SRAMs of 18.72 x 86 um, 12,879 um\ :sup:`2`, and 18,000 cells of 2,700 um\ :sup:`2`, which fill 5,094 um\ :sup:`2` at 53%. The total of 17,973 um\ :sup:`2` gives about 101 x 178 um, where 178 um is two SRAMs with halos (172 um) and 3 um at each edge.

===================  ===================  =======================================================
Region               Size (um)            Contents
===================  ===================  =======================================================
die                  about 435 x 196      aspect 2.2:1
west strip           20 wide, full        input stage, fold, interface enables, slot scheduler,
                     height               update engine, buffer and ring logic at the north end
S0, S1               141 x 90 each        north row, S0 west (R0), S1 east (MY)
S2, S3               141 x 90 each        south row, S2 west (MX), S3 east (R180)
vertical channel     12 wide              between the slice columns, broadcast registers near the
                                          crossing, ``alarm`` wire to the north edge
horizontal channel   12 high              key path from the west, hit collection and pick,
                                          request path to the confirm, clock root, sensor
confirm channel      12 wide              between S1 and S3 and the confirm
confirm              101 x 178            east column, request pins on the west edge at the
                                          horizontal channel, verdict pins on the east edge
south channel        12 high              under the confirm, clock, reset and scan to the east
                                          strip
east strip           8 wide               verdict registers and port buffers
===================  ===================  =======================================================

The width adds up as 20 + 141 + 12 + 141 + 12 + 101 + 8 = 435 um. The height is two slice rows and the horizontal channel (192 um) with 2 um at the north and south edges, and in the east column the south channel and the confirm take 190 um of the 196 um.

The sensor stands in the horizontal channel at the crossing of the four slices, where their thermal model puts the hot spot. Because the confirm takes the east column, that point is about 50 um west of the die's center. The 12 um channel leaves 1 um above and below the 10 um sensor, and each slice keeps a 2 um band at its corner by the crossing free of cells to complete the 3 um keep-out. The keep-out blocks M1 to M4, so the broadcast crosses it on M5 to M7 and the broadcast registers stand round it. The sensor's interface runs on the 4 ns ring clock, so its wires can take the length of the horizontal channel to the ring logic in the west strip.

Each slice has its pins on the edge that faces the vertical channel, near the crossing, so that the four mirrored copies present their pins at one spot. Its SRAMs stand in five columns of two along its outer edge. The outer four columns form two mirrored pairs, each with its pin edges facing a channel of at most 12 um, and the fifth column faces the logic along the inner edge. Each bank's address register, counter select and read-modify-write stand in that channel beside the SRAM pins, so only addresses, counter indexes and hit bits cross the SRAM columns, on M5 and M6. Local classes 0 and 1 each have their three banks round one pair's channel. Local class 2 has banks 6 and 7 in the fifth column and bank 8 in the spare place of the inner pair, so its three-way AND crosses about 33 um of SRAM (two column widths), and that path is timed on the placement.

The confirm keeps each half of the table as two columns of two SRAMs round one channel that holds that half's compares. The request and verdict wires cross the outer columns on M5 and M6.

Pins are placed as follows: ``pkt_*`` on the west edge, ``verdict_*`` on the east edge, ``ring_*`` on the north edge above the west strip, ``alarm`` on the north edge at the vertical channel, and ``clk`` (middle), ``rst_n`` and the scan pins on the south edge.

The partitions route signals and clocks on M1 to M6 and the top on M1 to M7. Over a partition the top has only M7, which runs vertically, so east-west top wiring stays in the channels. SLVT cells are at most 28% of the cells of each level.

Clock tree
----------

Every flop and SRAM of the block sees ``clk`` 490 ps to 590 ps after the pin, with at most 100 ps of skew, measured flat. The parser and forwarding blocks are balanced to this window.

The ``clk`` pin is at the middle of the south edge, under S3. The top's trunk runs north on M7 over S3 (about 98 um) to the root in the horizontal channel at the pin's x, about 40 um east of the sensor's keep-out, and the tree's latency counts that run. From the root the tree branches along the channels to the partitions' clock pins, the west strip and the buffer, and through the confirm channel and the south channel to the east strip. Each partition's own tree has a latency Lp from its pin, so the top delivers the clock to that pin at about 540 ps minus Lp, and to its own registers and the buffer at about 540 ps. The input registers in the west strip and the verdict registers in the east strip are port registers, and their arrivals must lie within the sign-off's port-register window of the mean.

The clock load of the SRAM pins comes from the typical-only Liberty, so the insertion delays that include an SRAM are estimates at the slow and fast corners.

Power grid
----------

The partitions use M1 and M2 rails, M5 straps that also cross the SRAMs' M4 supply pins, and M6 straps that are the partition's supply pins. The top's cells in the channels and strips get the same M1, M2, M5 and M6 grid. The top adds M7 straps over the whole die, joined to the partitions' M6 pins, to its own M6 straps and, through M6, to the sensor's M5 pins.

The static IR limit of 2.5% per rail is shared out as 1.0% inside each partition, from its M6 pins, and 1.5% in the top, from its M7 straps. The sensor pins see at most 1%. The SRAMs count 1.2 mW, 2.0 mW and 0.5 mW each (10.8 mW in a slice and 16 mW in the confirm), and the sensor 0.42 mW.

Partition port budgets
----------------------

Each crossing between the top and a partition has exactly one top register and one partition register, with only wire and buffers between them. The 776 ps of a cycle (800 ps less 24 ps of uncertainty) are split so that the outside of a partition gets 320 ps (40% of the period) and the inside 456 ps.

.. list-table::
   :header-rows: 1
   :widths: 14 30 32 12 12

   * - Partition
     - Ports
     - Top register
     - Outside
     - Inside
   * - ``sav_slice``
     - ``slot_*``, ``rst_n`` (inputs)
     - broadcast, edge 3, at the crossing
     - 320 ps
     - 456 ps
   * - ``sav_slice``
     - ``hit``, ``update_status_*`` (outputs)
     - hit collection, edge 8, at the crossing
     - 320 ps
     - 456 ps
   * - ``sav_confirm``
     - ``request_*``, ``rst_n`` (inputs)
     - class pick, edge 9
     - 320 ps
     - 456 ps
   * - ``sav_confirm``
     - ``response_*`` (outputs)
     - verdict (east) and answer (center), edge 15
     - 320 ps
     - 456 ps

The outside share is the larger risk, because it grows with the floorplan. It covers the top register's clock-to-output and the longest top wire, about 160 um from the class pick near the crossing to the confirm's west edge, buffered along the horizontal channel. The same 40% is what the parser gets on the block's own inputs. The inside share covers a port buffer, a short wire to the port register beside the pin and its setup, or its clock-to-output and the wire to the pin. Both are taken against a clock that reaches every register at about 540 ps. Neither side should spend its whole share, because flat timing adds the real skew between the two registers (up to 100 ps). Minimum delays outside are 0 ps, and hold across each crossing is closed in flat timing with extracted parasitics, where that skew is known. In shift mode the scan ports get the same split of the 10 ns period (4 ns outside). The figures that include an SRAM clock pin are estimates, as above.
