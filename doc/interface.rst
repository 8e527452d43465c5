Interface
=========

The validator takes one packet's source address, family, interface and tag in every core cycle, and gives the forwarding block a verdict for that tag exactly ``LATENCY`` cycles later. The control plane provisions it over the ring: it writes interface enables and class configurations, and inserts and deletes prefixes. This page gives what you see at the ports and in the registers, fully enough to build a model of the block from it.

Ports
-----

==================  =========  =====  ==========  ==========================================
Port                Direction  Width  Clock       Use
==================  =========  =====  ==========  ==========================================
``clk``             in         1                  core clock, 1.25 GHz
``rst_n``           in         1      async       core reset, active low
``pkt_valid``       in         1      clk         a key is present
``pkt_src_addr``    in         128    clk         source address
``pkt_ipv6``        in         1      clk         family, 1 for IPv6
``pkt_iface``       in         10     clk         ingress interface
``pkt_tag``         in         16     clk         packet tag
``verdict_valid``   out        1      clk         a verdict is present
``verdict_code``    out        2      clk         0 pass, 1 drop, 2 punt
``verdict_tag``     out        16     clk         tag of the key
``ring_clk``        in         1                  ring clock, 250 MHz
``ring_rst_n``      in         1      async       ring reset, active low
``ring_in_valid``   in         1      ring_clk    a request word is offered
``ring_in_data``    in         64     ring_clk    request word
``ring_in_ready``   out        1      ring_clk    the block takes the word
``ring_out_valid``  out        1      ring_clk    a response word is offered
``ring_out_data``   out        64     ring_clk    response word
``ring_out_ready``  in         1      ring_clk    the ring takes the response
``alarm``           out        1      async       over-temperature level of the sensor
``scan_en``         in         1      clk, ring   scan shift enable, 0 in function
``scan_in``         in         16     clk, ring   scan chain inputs
``scan_out``        out        16     clk, ring   scan chain outputs
==================  =========  =====  ==========  ==========================================

Every input is sampled and every output is driven on the rising edge of its clock. ``scan_en`` must be 0 in functional operation. Chains 0 to 14 are on ``clk`` and chain 15 is on ``ring_clk``.

Lookup
------

A key is on the inputs in a cycle when ``pkt_valid`` is 1. There is no backpressure, so the block takes a key in every cycle. The verdict for a key that is on the inputs in cycle *t* is on ``verdict_*`` in cycle *t* + ``LATENCY``, with ``verdict_valid`` 1 and ``verdict_tag`` equal to ``pkt_tag``. In every other cycle ``verdict_valid`` is 0. ``LATENCY`` is 15 and never depends on traffic or updates.

Key fold
~~~~~~~~

The source address is folded to a 48-bit key.

======  ==========================  ==========================
Family  Key bits 47:24              Key bits 23:0
======  ==========================  ==========================
IPv6    ``pkt_src_addr[127:104]``   ``pkt_src_addr[103:80]``
IPv4    ``pkt_src_addr[31:8]``      0
======  ==========================  ==========================

Other address bits are ignored. A prefix of length *L* keeps the top *L* bits of the key. An IPv4 /24 is therefore a length of 24, and an IPv6 /48 a length of 48.

Classes
~~~~~~~

There are 16 length classes, numbered 0 to 15. Each class has a family and a prefix length (``CLASS_CONFIG``). A class can hold prefixes of its own family and length only. A key of one family never hits a class of the other family. Within a family, a class must not be shorter than a lower-numbered class, and other configurations are not allowed. The highest class that hits, which is then the longest, is the one confirmed.

Each class is a counting Bloom filter of three banks. A bank has 4,096 counters of 4 bits. For a key *k* and interface *i*, class *c* masks the key to its length, ``m = k & mask(L)``, and forms the 58-bit hash input ``x = {i, m}`` (interface in bits 57:48). Bank *j* (0 to 2) of the class uses the counter whose index is ``bank_hash(3 * (c mod 4) + j, x)``. The class hits when the key's family is the class's family and all three counters are non-zero.

``bank_hash(b, x)`` is the XOR, over every set bit *n* of *x*, of the low 12 bits of ``mix64(256 * (b + 1) + n)``. ``mix64`` is the splitmix64 finalizer on 64-bit words (add 0x9E3779B97F4A7C15, then ``z ^= z >> 30``, multiply by 0xBF58476D1CE4E5B9, ``z ^= z >> 27``, multiply by 0x94D049BB133111EB, ``z ^= z >> 31``). Index bits 11:4 give the bank's word and bits 3:0 the counter in the word. Note that classes *c*, *c* + 4, *c* + 8 and *c* + 12 use the same bank hashes, in different banks.

A counter counts the prefixes that map to it. An insert adds 1 to each of its three counters and a delete subtracts 1. A counter that reaches 15 stays at 15, and a delete never lowers a counter that is 15 or 0.

Exact table
~~~~~~~~~~~

The table holds up to 4,096 entries in 2,048 words of two entries, split into two halves of 1,024 words. An entry has 64 bits:

======  ==========================================
Bits    Field
======  ==========================================
63      valid
62      parity: the XOR of all 64 bits is 0
61:58   class
57:48   interface
47:0    key masked to the class's length
======  ==========================================

Bits 61:0 are the entry's tag. Half *h* (0 or 1) keeps a tag *t* in word ``table_hash(h, t)``, which is the XOR, over every set bit *n* of *t*, of the low 10 bits of ``mix64(4096 * (h + 1) + n)``. An entry is good when its parity holds. It is free when it is good and its valid bit is 0, occupied when it is good and valid, and damaged when its parity fails. A damaged entry is never free, never matches and is never moved.

Verdict
~~~~~~~

For a key the block finds the highest class that hits, the picked class, and reads the two candidate words of the tag ``{picked class, interface, key masked to its length}``. The verdict is the first row that applies.

=======  ==================================================================
Verdict  Condition
=======  ==================================================================
pass     the interface's enable bit is 0
drop     no class hits
pass     an occupied entry of the candidate words has the tag
punt     an entry of the candidate words is damaged
punt     a class other than the picked class hits too
drop     otherwise
=======  ==================================================================

The second punt row is there because a Bloom false positive in a longer class can hide a true shorter prefix. The control plane then looks the packet up itself.

Ring requests
-------------

A request word is taken on the rising edge of ``ring_clk`` at which ``ring_in_valid`` and ``ring_in_ready`` are both 1. Hold the word on ``ring_in_data`` until then. The block answers every request with one response word, which it offers on ``ring_out_*`` until the edge at which ``ring_out_ready`` is 1. The exceptions are requests lost to a reset (see Resets).

Request word
~~~~~~~~~~~~

=======  ===============  ==================  ===========================
Bits     Insert, delete   Register write      Register read
=======  ===============  ==================  ===========================
63:62    0 insert,        2                   3
         1 delete
61:58    class            ignored, echoed     ignored, echoed
57:48    interface        register address    register address
47:32    prefix 47:32     ignored             ignored
31:0     prefix 31:0      data                ignored
=======  ===============  ==================  ===========================

The prefix uses the key's layout, so an IPv4 prefix is in bits 47:24. The block masks it to the class's length.

Response word
~~~~~~~~~~~~~

=======  ========================================================
Bits     Field
=======  ========================================================
63:62    operation of the request
61:58    bits 61:58 of the request
57:48    bits 57:48 of the request (interface or register address)
47:40    status
39:32    0
31:0     register read answered done: the data; otherwise 0
=======  ========================================================

=======  ==============  ===========================================================
Status   Name            Meaning
=======  ==============  ===========================================================
0x00     done            the request took effect
0x01     duplicate       insert of a prefix that the class already holds; nothing changed
0x02     absent          delete of a prefix that the class does not hold; nothing changed
0x03     full            insert refused, no place found after relocation; nothing changed
0x04     class busy      class configuration write to a class that holds entries; refused
0x05     bad request     unknown or read-only register, or length out of range
=======  ==============  ===========================================================

Bit 7 of the status is added to a done insert or delete when one of its three counters was 15 before the change. Such a counter can no longer be lowered, so the class gives more false positives until the next core reset.

Insert and delete
~~~~~~~~~~~~~~~~~

Requests are carried out in the order in which they are taken, and each one's outcome is that of the table after every earlier request. An insert of class *c*, interface *i* and prefix *p* forms the entry tag from the key ``p & mask(L)``. It is a duplicate when an occupied entry of its two candidate words has the tag. Otherwise it goes into the first free entry of: half 0 word entry 0, half 0 entry 1, half 1 entry 0, half 1 entry 1. Entry 0 is word bits 63:0. When neither word has a free entry, the block relocates as follows, with *P0* the half-0 candidate word.

1. For step *s* = 1 to 4: in word *P(s-1)*, take entry ``(s-1) mod 2`` as the victim if it is occupied, else the other entry if that is occupied. With no occupied entry the insert is full.
2. The victim's other word *Ps* is in the other half, at ``table_hash`` of the victim's tag. If *Ps* is already on the path (*P0* to *P(s-1)*), the insert is full.
3. If *Ps* has a free entry, the path ends. Otherwise go on to the next step. After step 4 the insert is full.

When the path ends at step *k*, the victim of *P(k-1)* goes into the first free entry of *Pk*, each earlier victim takes the place of the victim that left the word it moves into, and the new entry takes the place of the first victim in *P0*. A lookup always finds every entry while the moves are made. The counters are changed only when the insert takes effect.

A delete clears the whole entry that has its tag (all 64 bits become 0) and subtracts 1 from its counters. It is absent when no occupied entry of its candidate words has the tag. Duplicate, absent and full requests change neither table nor counters.

With random prefixes the first full insert comes at about 53% of the 4,096 entries on average, and between about 43% and 61% from one fill to another. Plain two-choice placement would refuse at about 29%. The testbench measures the figure as ``table_fill_pct``.

Registers
~~~~~~~~~

Addresses are ring word bits 57:48. Registers are 32 bits wide and reset to 0 at the reset named. A write to a read-only or unknown address, and a read of an unknown address, answer bad request and change nothing.

========  ====================  ======  =====  ==================================================
Address   Name                  Access  Reset  Content
========  ====================  ======  =====  ==================================================
0x000+g   ``IFACE_ENABLE[g]``   RW      core   g = 0 to 31: bit *n* enables interface 32g + *n*
0x100+c   ``CLASS_CONFIG[c]``   RW      core   c = 0 to 15: bits 5:0 length, bit 8 family (1 IPv6)
0x110+c   ``CLASS_ENTRIES[c]``  RO      core   entries that class *c* holds
0x120     ``TABLE_ENTRIES``     RO      core   entries in the table
0x121     ``STATUS``            RO      core   bit 0 ready, bit 1 damaged entry seen
0x122     ``PASS_COUNT``        RO      core   pass verdicts, wrapping
0x123     ``DROP_COUNT``        RO      core   drop verdicts, wrapping
0x124     ``PUNT_COUNT``        RO      core   punt verdicts, wrapping
0x130     ``TEST_CONTROL``      RW      core   bit 0 corrupt the parity of the next insert
0x200     ``SENSOR_CONTROL``    RW      ring   bit 0 enable, bits 2:1 select
0x201     ``SENSOR_STATUS``     RO      ring   bits 11:0 last code, bit 12 code seen, bit 13 over-temperature
========  ====================  ======  =====  ==================================================

Bits not listed read as 0 and are ignored on write.

``CLASS_CONFIG`` lengths run from 0 to 48 for IPv6 and from 0 to 24 for IPv4. A write with a longer length is a bad request, whether or not the class holds entries. A write to a class whose ``CLASS_ENTRIES`` is not 0 answers class busy and changes nothing, so that no entry becomes impossible to delete. Empty the class first.

``STATUS`` bit 0 is 1 once the clear after a core reset has finished. Bit 1 is set when a lookup or an update finds a damaged entry, and stays set until a core reset. A damaged entry stays in its word, and lookups of its words are punted. Reload the table after a core reset to remove it.

``TEST_CONTROL`` bit 0 makes the next insert that takes effect store its entry with the parity bit inverted, which gives a damaged entry. The bit then returns to 0. It is for testing the parity path only.

``SENSOR_CONTROL`` drives the sensor's enable and select pins. ``SENSOR_STATUS`` holds the last code that the sensor gave with ``code_valid``, whether one has come since the ring reset, and the over-temperature level after a synchronizer. The register takes every ``code_valid``, whatever the enable, so bits 12:0 have no meaning until ``SENSOR_CONTROL`` bit 0 has been written 1 after a ring reset.

Requests to the sensor registers, once taken, are answered on the ring side and never wait behind core-side requests. Until it is taken, such a request waits for room in the buffer like any other word. Every other request is core-side, reads and writes of the unknown addresses 0x202 to 0x3FF included, and is answered in order with the other core-side requests.

Ordering
--------

Requests meet on one resource in the following cases. The outcome is given for each.

=========================================  ====================================================================
Case                                       Outcome
=========================================  ====================================================================
two requests on one prefix or register     carried out in request order, responses in request order
lookup and an insert, delete or write      a key on the inputs before the edge that takes the request sees the
                                           old state; a key on the inputs after the edge that delivers its
                                           response sees the new state; in between either, the same in every
                                           class and in the table
register read of a verdict count or        counts every verdict given before the request was taken, and may
``STATUS`` bit 1                           count later ones; bit 1 shows every damaged entry found by a
                                           verdict given before the request was taken, and may show later ones
sensor request and core-side requests      their responses may come in either order
two core-side requests                     responses in request order
``TEST_CONTROL`` and inserts               applies to the first insert taken after the write that takes effect
=========================================  ====================================================================

A ring word is taken into a buffer of 65 words, and ``ring_in_ready`` stays 1 while there is room. The core takes up to six more words from the buffer into its own request registers before it serves them. ``ring_in_ready`` also falls while a sensor request that has been taken waits for the previous sensor response to move to ``ring_out``, and every sensor response is given. Requests wait in the buffer until the core can serve them.

Each update needs two idle slots, so with keys at line rate and one idle cycle in 21 the floor is 42 cycles an update. A stream of inserts and deletes of unrelated prefixes is completed in at most 64 cycles an update on average (FIGURE ``update_interval_cycles``), whether the idle cycles come one at a time, in pairs or in groups of up to four. That mean is 42 cycles while no entry has to move. With the table half full, relocations raise it to about 46 cycles with single idle cycles and to about 48 to 54 with pairs or groups of four, because each move waits for the next group. Above about 60% fill the grouped mean can exceed 64.

Two kinds of stream miss 64 cycles, because the block then serves one request at a time. An update that shares a counter word or a table word with the one before it starts only after that update's write. A register request waits until every earlier insert and delete has finished, and the requests behind it wait until it is answered. The table gives the mean cycles an update with keys at line rate and one idle cycle in 21, the table nearly empty and no entry moving (run ``update-streams-1``).

===================================================  ======  =====  ==============
Stream                                               Single  Pairs  Groups of four
===================================================  ======  =====  ==============
unrelated prefixes                                   42      42     42
one prefix inserted and deleted in turn              42      42     84
prefixes whose counters share a word, in turn        42      42     84
each insert followed by a register read              42      84     168
===================================================  ======  =====  ==============

Resets
------

``rst_n`` resets the core domain and ``ring_rst_n`` the ring domain. Both are asynchronous at the pins and act through synchronizers. Hold each low for at least 40 ns (10 ring clock cycles, with both clocks running), which lets the other domain see it and clears every pipeline and handshake that it covers.

=====================================  =============================================  =============================================
Effect                                 ``rst_n`` alone                                ``ring_rst_n`` alone
=====================================  =============================================  =============================================
tables, counters, enables, classes     cleared; every verdict is pass until           kept
                                       interfaces are enabled
keys on ``pkt_*``                      ignored until the core leaves reset, then      taken as usual
                                       taken in every cycle
verdicts in flight                     lost; ``verdict_valid`` is 0                   given as usual
requests that the core has taken from  lost without response                          completed, responses dropped
the buffer, at most six
the rest of the buffer                 lost without response                          lost without response
responses waiting                      lost                                           lost
sensor registers, ``alarm``            kept                                           cleared; ``alarm`` follows the sensor
``ring_in_ready``, ``ring_out_valid``  0 until both domains are out of reset           0 until both domains are out of reset
=====================================  =============================================  =============================================

The core enters reset within four rising edges of ``clk`` after ``rst_n`` falls, and ``verdict_valid`` is 0 from then on. It leaves reset at the third rising edge of ``clk`` after ``rst_n`` rises. A key on the inputs in the cycle before that edge is ignored, and a key in the cycle that ends with it gets a verdict. After a core reset the block clears its memories in 256 cycles. Keys are served during the clear and get pass, and ring requests wait in the buffer until ``STATUS`` bit 0 would read 1.

No port takes a transfer while the logic behind it is in reset. ``ring_in_ready`` and ``ring_out_valid`` fall to 0 by the fifth rising edge of ``ring_clk`` after either reset pin falls, and stay 0 until both domains are out of reset. ``ring_in_ready`` rises again by the eighth rising edge of ``ring_clk`` after the later of the two pins rises, if the buffer has room. Requests that the ring side takes after either reset pin falls, until ``ring_in_ready`` falls, are lost without a response, and a request taken shortly before may be lost too. Up to six requests that the core had taken before a ring reset may take effect without a response, so read the table state back after a ring reset.

``alarm`` is the sensor's ``over_temp`` pin, through the top without a register. It is valid in reset too.

Scan
----

With ``scan_en`` at 1 and both clocks at 100 MHz, each chain shifts one bit per rising edge of its clock from ``scan_in[n]`` to ``scan_out[n]``. Chain lengths are given in the integration notes. Functional state is lost, so apply both resets after a scan test.
