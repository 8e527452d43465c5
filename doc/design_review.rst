Design review
=============

The plan was checked before design work by working concrete cases through it with only the requirements and the plan at hand. The table keeps the result, and every fix is carried in Specification and Interface.

.. list-table::
   :header-rows: 1
   :widths: 5 37 10 28 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Idle slots come in cycles 100 and 101. The write slot of an update read in 100 would be 101, long before the confirm's answer is back. A delete of an absent prefix then lowers a counter that it shares with a live prefix to 0, and that prefix's packets are dropped.
     - serious
     - The write slot is the first idle slot at least D = 16 cycles after the read slot, and the partitions hold the words they read until then (Specification, section Write delay).
     - ``+test=hazards``: adjacent idle slots with a delete of an absent prefix sharing a counter word and a duplicate insert
   * - R2
     - The kit's SRAM simulation models OR the write data into the old word. After the clear every word is X, a counter raised from 1 to 2 reads 3, and a delete cannot clear an entry.
     - serious
     - The project's own models of all three macros overwrite plainly and give X on an unknown address or enable.
     - every testbench run on RTL and netlists from a random start, ``+test=hazards`` reading a word back after insert, insert, delete
   * - R3
     - Interface 5 is enabled and ``rst_n`` pulses in mid-traffic. Its enable bit is behind a clock gate that only a write opens, so it stays 1 while the tables are cleared, and the first key on interface 5 is dropped instead of passed.
     - serious
     - Every gated register with a reset value has its gate enable ORed with the synchronized reset.
     - ``+test=resets`` with a key in the first cycle after the reset and after the clear, four-state reset simulation
   * - R4
     - A slice of 137 x 88 um leaves about 0.4 um round each SRAM at 54%. A 1 um halo gives 61%, and the confirm at 100 x 188 um sits at 36%.
     - serious
     - The halo (1 um) is chosen first and the partitions are sized from it and the synthesized cell area: slices 159.840 x 95.040 um, confirm 94.176 x 179.280 um, die 466.128 x 205.200 um.
     - utilization on the routed databases, 53.2% in a slice and 51.7% in the confirm, whose core takes only the width of its SRAMs and channels inside the outline (final floorplan check, run ``make-signoff-5``); floorplan check
   * - R5
     - Plain two-choice placement into 2,048 two-entry words refuses its first insert near 1,200 entries (29% of the table) and about one insert in twenty at 2,048. The customers of a refused prefix are dropped.
     - moderate
     - Bounded cuckoo relocation of up to four moves before refusal. The first refusal comes at about 47% to 53% of the table (47.3% in the testbench, a mean of 53% in the model).
     - ``+test=fill`` (FIGURE ``table_fill_pct``), ``+test=workload`` with the table at least half full
   * - R6
     - Idle slots come in groups of four every 84 cycles. With one update in flight, three of each four are wasted and an update takes 84 cycles, against 64.
     - moderate
     - Up to two updates in flight when they share no counter word and no table word, with write slots in request order. Grouped idle slots then give 42 cycles without relocation and 46 to 54 cycles with the table half full.
     - ``+test=workload`` with grouped idle slots, FIGURE ``update_interval_cycles`` at most 64
   * - R7
     - A class holding 2001:db8:ab::/48 is reconfigured to /40. A delete of that prefix is masked differently and finds nothing, so the entry and its counters stay. A class changed from IPv6 /24 to IPv4 /24 lets 32.1.13.0/24 match an IPv6 entry.
     - moderate
     - A configuration write to a class that holds entries answers class busy and changes nothing. The engine counts the entries of each class.
     - ``+test=ordering``: the write is refused on a non-empty class and accepted once it is empty
   * - R8
     - A deleted entry keeps its tag, an upset sets its valid bit again, and a packet from the deleted prefix matches it, because the match was taken before the parity check.
     - moderate
     - A match counts only with good parity, and a delete clears the whole entry. A damaged entry is kept and punted (see S2).
     - ``+test=hazards`` with an entry corrupted through ``TEST_CONTROL``: punt verdict, ``STATUS`` bit 1
   * - R9
     - The core-side engine read the sensor's code from the ring domain, so a code changing from 0x7FF to 0x800 could be read as 0xFFF. Sensor controls crossed the other way.
     - moderate
     - The sensor registers are decoded and answered on ``ring_clk`` and never enter the buffer. The order against core-side responses is free, and every response echoes its request.
     - clock-domain crossing check of the sign-off, ``+test=ordering`` with sensor reads among updates
   * - R10
     - The confirm spanned the die's height, so nothing could reach the east strip except the die margins, and the verdict registers' clock could not be held to the port-register window.
     - moderate
     - The confirm is shortened to 179.28 um, and a 12 um channel under it carries clock, reset and scan to the east strip.
     - insertion and skew script, port-register arrivals in the sign-off timing
   * - R11
     - The orderings between a lookup and an update were stated at the SRAMs, which the testbench cannot see, and the synchronizer phase moves the write slot by a cycle or two.
     - minor
     - Orderings are stated at the ports (Interface, section Ordering).
     - ``+test=ordering`` checks both bounds and the agreement of slices and confirm
   * - R12
     - ``ring_rst_n`` pulses after the read slot of an insert. The core completes the insert, and its response would leave after the ring reset as if it answered a new request.
     - minor
     - The update is completed and its response dropped, and Interface, section Resets, says that such a request may take effect without a response.
     - ``+test=resets`` with a ring reset at each step of an update and a read-back of the state
   * - R13
     - The clock root could not stand at the crossing, which the sensor's keep-out covers, and the clock pin at the middle of the south edge lies under S3.
     - minor
     - The root is in the horizontal channel at the pin's x, east of the keep-out. The port's wire runs north to it on M7 over S3, and the tree's latency counts that run.
     - insertion and skew script
   * - R14
     - With twelve SRAMs in three mirrored pairs, one class's three banks cannot stand round one channel, so its hit path crosses SRAM columns.
     - minor
     - Local class 3 takes the spare south place of every pair, is named in the floorplan, and its path is timed on the placement (+75 ps).
     - placed timing of the slice's hit stage
   * - R15
     - The locked cell ceilings (38,000, 36,000 and 24,000) are twice the estimates, so a synthesis at 1.5 times the estimates would pass unflagged.
     - moderate
     - None. The limit is a ceiling, since synthesis settings alone move a count by half. The class count set from the first synthesis brings the design to its planned size. At four classes a slice the total is about 94,900 cells against 106,000 (85,010 at three), and the record of the first synthesis compares the two.
     - first-synthesis cell count

Cases found in the specification
--------------------------------

Further cases were found while the plan was made precise for the RTL and the design was measured. The fixes of S1 to S3 are adopted, and S4 is open.

.. list-table::
   :header-rows: 1
   :widths: 5 37 10 28 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - An insert needs relocation while a second update is in flight. The moves and the second update's write each write back a table word that the other has changed, and one overwrites the other.
     - serious
     - When an update needs relocation, every later update in flight is discarded and read again after the relocating update's last slot.
     - ``+test=hazards``
   * - S2
     - An insert overwrites a damaged entry. The prefix that the entry held is still provisioned and its counters still hit, but no entry matches, so its packets are dropped without a punt, and the count of its class never returns to 0.
     - serious
     - A damaged entry counts as occupied and is never overwritten or moved. Its lookups keep being punted and it sets ``STATUS`` bit 1. The control plane recovers with a core reset and a reload.
     - ``+test=hazards``
   * - S3
     - A class configuration write arrives while an insert into that class is in flight. The class count is still 0, so the write is accepted, and the entry is stored under the old length.
     - moderate
     - Register writes wait until every earlier insert and delete has committed or ended.
     - ``+test=hazards``
   * - S4
     - The table is above about 60% full and idle slots come in pairs or groups of four. No other update runs during a relocation, and each step waits for the next group, so the mean update interval can exceed 64 cycles.
     - moderate
     - None. The limit holds at half fill (46 to 54 cycles with grouped idle slots).
     - ``+test=workload`` at half fill with grouped idle slots, FIGURE ``update_interval_cycles``
