Mutants on the first full testbench
===================================

The first run of the mutant check on the full design (``function-1``, ``signoff run signoff/sav_top.toml --only lock,design,bench,mutants``) passed lock, design and bench, and failed mutants:

::

   PASS  bench        13 of 13 items passed, 42 s
   FAIL  mutants      1 of 2 items passed, 277 s
           fail all: 73.333 % (at least 85), 22 of 30 caught (0 others proved equivalent)

The control group passed (19 of 20). An earlier trial could not start at all: with no mutant on, every run failed on the RTL as Yosys reads it. The slice bank placed the new counter into the written word with a variable part-select, which Yosys reads as a shift by a negative amount. Verilator evaluates that shift at bit 0 for every index, so in that reading every insert raised counter 0 and inserted prefixes never hit. A compare per nibble now gives the same function in both readings.

The eight survivors of ``function-1`` each change a behaviour that the bench did not drive: a four-move relocation, the ring buffer's read count when it is odd at full, two updates in flight on one half-1 table word, the engine's copy of a table hash bit, the saturated flag from slice 2, the free flag of entry 0 in one half, and two single counter bits of one bank. Directed tests were added from the specification: two updates in flight on tags that share only one table word, a four-move relocation built from the table hash, an insert whose only free place is entry 0 after a delete, the saturated flag in every slice, and a second fill of the ring buffer after an odd number of words. The next run (``function-2``, ``--only bench,mutants``) gave:

::

   PASS  bench        13 of 13 items passed, 53 s
   all:     86.667 % (at least 85), 26 of 30 caught
   control: 95 % (at least 70), 19 of 20 caught

Four survivors remain. Two are single counter bits of one bank, which only a test that drives every counter of every bank would reach, at about 2 s a run. For the engine's copy of one table hash bit, the inversion adds the same change to every word the hazard check compares, so equal words stay equal, and for the fourth step of the relocation counter the wrong value appears only after the last move. No difference at the ports was found for these two, but this rests on reading the RTL and is not proved.

Mutants of the slice's own draw
-------------------------------

The slice level draws its 30 and 20 mutants inside ``u_slice0`` alone and tests them with the top-level bench. Run ``function-slice-1`` (``signoff run signoff/sav_slice.toml --only mutants``) caught too few of them:

::

   OPEN  mutants      1 of 2 items passed, 230 s
           fail all: 76.667 % (at least 85), 23 of 30 caught (0 others proved equivalent, 1 set aside)

The seven survivors were a stuck bit of the context-1 hold word of class 0, a read enable of class 0 stuck on, bit 5 of the length in the mask of class 0, an inverted partial sum of one bank hash of class 1, an inverted bit of the write data of class 2, a stuck term inside one bank hash of class 2, and the counter-full term of class 0 bank 0. They share one cause. The bench saw a counter only through a verdict in which a wrong hit and a miss both gave drop, class 0 was never given a length of 32 or more, and no counter of class 0 ever reached 15.

The verdicts run now ends with a check of every class, built from Interface, sections Classes, Verdict and Response word, and from Specification, section Slot operations. Its keys lie in one region (one interface and one first byte of IPv6), and a decoy class of length 8 hits the whole region without holding its prefix. A region key that one more class hits is therefore punted, and one that no other class hits is dropped, so a counter that is wrongly zero or wrongly non-zero changes the verdict. The bank hash is linear, which lets the bench solve for keys with chosen counter indexes. For every class the check does the following:

* At /48 and at one shorter length, a key one kept bit away from a held prefix must miss. At /48 this is done in all three banks at once, and in each bank alone with the other two banks brought back to the held prefix's counters.
* Keys on all three counters of a held prefix must hit, as Bloom false positives.
* In each bank, the sixteen counters of one word are raised and lowered while two classes take turns, so that both update contexts write every word. The word must read zero after the clear, one counter of it is taken to 15, and the next insert and delete on that counter must carry status bit 7 and leave it at 15.

The verdicts run grows from 28,383 to 77,543 cycles (1.1 s to 3.6 s), and the nine runs take about 20 s together. Run ``function-slice-2`` gave:

::

   all pass 96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent, 1 set aside)
   control pass 95 % (at least 70), 19 of 20 caught (0 others proved equivalent, 2 set aside)

=====================  ===================  ===================
Draw                   Before               After
=====================  ===================  ===================
slice, all modules     23 of 30 (76.7%)     29 of 30 (96.7%)
slice, control logic   19 of 20 (95%)       19 of 20 (95%)
top, all modules       26 of 30 (86.7%)     27 of 30 (90%)
top, control logic     19 of 20 (95%)       19 of 20 (95%)
=====================  ===================  ===================

The top's figures after the change are those of run ``function-4`` (``signoff run signoff/sav_top.toml --only mutants``), where the new check also catches a stuck nibble select of the write data in ``u_slice2``. Coverage stays at 98.5% of lines and 99.2% of branches (``coverage-2``).

Two survivors of the slice's draw cannot be seen at the ports, and one of the top's is out of reach of a short test:

* Slice, all, 11: a partial sum of the bank hash of class 1 bank 2 inverted. The inversion passes through the later XOR terms to the same index bit of every key, so the bank's counters are permuted with every word kept whole. Two keys share a counter exactly when they did before, and the engine's hazard check, which uses its own copy of the hash, finds the same words equal.
* Slice, control, 109: the slice's answer valid stuck at 1. The top uses it only ANDed with the slice's saturated answer, which is 0 unless a read slot reached the slice, and then the valid is 1 anyway.
* Top, all, 29: bit 3 of counter 4 of every word of class 4 bank 2 stuck at 0 on the write data. It shows only when that counter reaches 8. The check takes one counter of each word to 15, chosen at random, and taking all sixteen counters of every bank to 8 would cost about 128 more inserts a bank.

The top's survivors 4 and 10 are the relocation step and the engine's table hash bit of the section above. The new check covers one word in each bank, and it does not flip the interface bits or the first key byte one at a time, because those leave the decoy's region. The open item for the slice's mutants in the sign-off's pending list no longer holds, and the sign-off now asks for its removal.

Survivors of the eighth pass's sign-offs
----------------------------------------

The mutant checks of the eighth pass's sign-offs left nine survivors. The top's draw caught 27 of 30 and 19 of 20 (run ``signoff-top-8``), the slice's 29 of 30 and 19 of 20 (``signoff-slice-8``) and the confirm's 27 of 30 and 20 of 20 (``signoff-confirm-8``). Each survivor was read against the specification to decide whether it can change what the block gives at its ports. Three can, and the bench now has a check for each. Four were proved equivalent to the original RTL by Yosys, and two are left.

=======  =====  ============================================================  =================================================
Draw     No.    Change                                                        Outcome
=======  =====  ============================================================  =================================================
top      4      bit 2 of the confirm's step count stuck at 0 in its +1        proved equivalent under the slot order (``top_4``)
top      10     the engine's table hash with key bit 38's condition inverted  proved equivalent (``top_10_half0``, ``_half1``)
top      29     SRAM write data bit 19 of class 4's bank 2 stuck at 0         caught by the verdicts run
top      93     the register steps leave CONFIG before its slot is taken      caught by the requests run
slice    11     one bit of the counter index of class 1's bank 2 inverted     still surviving, not proved
slice    109    the slice's answer valid stuck at 1                           proved equivalent at the top (``slice_109``)
confirm  9      P0's free entry read with its valid bit inverted              proved equivalent under the slot order (``confirm_9``)
confirm  12     step 1's good bit of entry 1 stuck at 1                       caught by the hazards run
confirm  13     bit 22 of step 4's victim stuck at 0                          still surviving, the proof fails
=======  =====  ============================================================  =================================================

New checks in the bench
~~~~~~~~~~~~~~~~~~~~~~~

Three checks were added, each written from the specification and the interface.

- **Every counter place taken to 8** (verdicts run, from Interface, section Classes). For every class at /48, eight prefixes on one interface share their counter in all three banks, and sixteen such groups take the sixteen places of a word, each group in words of its own so that neighbouring inserts run two at a time. Once the 128 inserts of a class are in, each of its 48 counters must read 8 in the model, and one prefix of every group is looked up. A counter bit that is never stored as 1 leaves its counter at 0 after the eighth insert, whichever of the four bits it is, and the prefix misses. Four classes are loaded between core resets, so the table never holds more than 512 entries.
- **Class writes with an idle slot in every fourth cycle only** (requests run, from Specification, section Slot operations, and Interface, section Ring requests). Each of eight class configuration writes must be answered while a key is on the inputs in three cycles of every four, with the idle cycle moved by one for each write. The mutant left the ``CONFIG`` state after one cycle and went round its four register steps again, so with one idle cycle in four it answered in one phase of the four and waited for ever in the others.
- **Relocation past a damaged entry in a half-1 path word** (hazards run, from Specification, section Damaged entries, and Interface, section Insert and delete). In class 15, P1 is given its victim in entry 0 and a damaged entry, made through ``TEST_CONTROL``, in entry 1, and one entry is freed in P2 and in the damaged entry's half-0 word. The insert must take two moves and leave the damaged entry where it is. An absent key on P1 must then still punt and one on the damaged entry's half-0 word must still drop, each raised by three prefixes on other interfaces so that only its own class hits.

On copies of the RTL with each of the three mutants written in by hand, the new checks failed (run ``bench-mutants-1``)::

   requests  ERROR 80115.220 ns: no response to ticket 1 after 20000 ring cycles
   verdicts  ERROR 71039.600 ns: verdict 1 for key d102d0fed883 v6 iface 212 (tag 59fa, cycle 88785), allowed set 001
   hazards   ERROR 54172.400 ns: verdict 1 for key 2298e2cc2e67 v6 iface 932 (tag 8964, cycle 67701), allowed set 100

On the unmutated RTL the nine runs pass (``function-6``), and they take 19.1 s together against 18.4 s for the previous bench built the same way. The verdicts run grows from 77,543 to 100,258 cycles (2.35 s to 2.92 s), the hazards run from 70,888 to 72,883 and the requests run from 26,543 to 26,788. Coverage is unchanged, with 98.5% of lines (916 of 930) and 99.2% of branches (372 of 375) in run ``coverage-4``.

Proofs of equivalence
~~~~~~~~~~~~~~~~~~~~~

``scripts/mutant_equiv.sh`` proves each case under ``tests/cases/mutant_equiv/``. The gold side is ``rtl/`` as it stands, and the gate side is a copy with the case's ``mutant.sed`` applied to one file. Each side is read and flattened on its own::

   read_verilog -sv -lib boxes.v
   read_slang --top UNIT --ignore-timing --compat vcs -Irtl FILES
   hierarchy -top UNIT
   proc
   flatten
   chformal -lower
   opt_clean
   splitnets w:WIRE ...        (only for the wires of an encoding)
   write_json SIDE.raw.json

``boxes.v`` declares the SRAM macros and the kit's clock gate as black boxes. A short Python step in the script then gives every flop behind a clock gate the gate's enable (``ENA`` or ``SE``) and takes the gate out, because the SAT model steps every flop in every cycle. The two sides are then compared::

   read_verilog -sv -lib boxes.v
   read_json gold.json
   read_json gate.json
   equiv_make -blacklist blacklist.txt -encfile encoding.txt gold gate equiv
   hierarchy -top equiv
   equiv_simple
   equiv_induct -seq 8 -set-assumes -ignore-unknown-cells
   equiv_status -assert

``equiv_make`` merges the two copies of each SRAM, so their read data are free and shared and their inputs must be proved equal. A case's blacklist names the mutated signal and the registers that copy it, which may differ. Every other signal of the same name, the unit's outputs among them, must be proved, and a single unproven one fails the case. The induction takes every proved signal as equal in the steps before, so it needs no reset.

=================  ======================  ======================================================================
Case               Unit                    What it rests on
=================  ======================  ======================================================================
``top_10_half0``   ``sav_update_engine``   every input free, the gate's table words held as gold's XOR 0x111
``top_10_half1``   ``sav_update_engine``   as above, with 0x24E in the half-1 word
``slice_109``      ``slice_with_answer``   every input free, the slice as ``sav_top_answer`` reads it
``top_4``          ``confirm_in_order``    the engine's slot order, assumed
``confirm_9``      ``confirm_in_order``    the engine's slot order, assumed
=================  ======================  ======================================================================

- **Top, 10.** The mutant adds ``TABLE_ROWS[h][38]`` to the half-h word of every tag that the engine hashes. The engine keeps those words only in its hash, head and context registers and only compares them with each other, so equal words stay equal. It is not known which half's hash the mutant sits in, so both are proved. The registers have no reset, and the encoding file pairs each gold state with the gate state whose words differ by the constant (bits 0, 4 and 8, or 11, 12, 13, 16 and 19).
- **Slice, 109.** The top reads ``update_status_valid`` only ANDed with the slice's saturated answer in ``sav_top_answer``, so the unit is the slice with that module, and the other slices' answers are free inputs.
- **Top, 4, and confirm, 9.** The unit ``confirm_in_order`` is the confirm with two assumptions from Specification, section Relocation: a ``MOVE_READ`` comes only while fewer than ``MAX_MOVES`` steps have been read since the ``READ``, and a ``MOVE_WRITE`` only after two or more. Both are read through the confirm's own step count. The engine stops its walk when its own count reaches ``MAX_MOVES`` and writes ``floor(k/2)`` path pairs, so it keeps to both, but that is read from the RTL and not proved here. Under them the fifth step's number and P0's free entry are never used.

The five cases were proved in 5 min 34 s at one thread (run ``mutant-equiv-1``)::

   mutant_equiv: case top_4
     Of those cells 13055 are proven and 0 are unproven.
     PASS (equivalent, see .../top_4/equiv.log)
   mutant_equiv: PASS (5 proved)

``tests/cases/mutant_equiv/run.sh`` runs the bad case ``bad_confirm_12``, which is the confirm's survivor 12, with the mutated bit and the signals that copy it on the blacklist as for the other cases. The proof must fail (run ``mutant-equiv-bad-1``)::

   mutant_equiv_bad: step 1's good bit of entry 1 stuck at 1
     Of those cells 12854 are proven and 193 are unproven.
     FAIL (not proved, see .../bad_confirm_12/equiv.log)
   mutant_equiv_bad: PASS (the proof failed with 193 unproven signals)

The unproven signals are the victims and the moved entries of the path (``step_victim``, ``path_victim``, ``path_source``) and the entry that a move replaces (``move_entry``).

Still surviving
~~~~~~~~~~~~~~~

Both survivors were taken up again. Neither can be caught by a test at the ports, because the first renames the counters of one bank and the second changes a register that the engine never reads while it holds the changed value. Survivor 11 is now proved equivalent on its bank, with three steps of the proof argued from the RTL. Survivor 13 is proved only under an assumption that could not be shown, so it stays open. No bench or RTL file was changed, so the sign-off's mutant checks were not run again and still count both.

**Slice, 11.** The sign-off names bit 7 of the 9-bit partial sum after key bit 14 in the hash of class 1 bank 2. Row 14 of that bank's hash is ``12'h57F``, whose eighth set bit is bit 8, so the mutant inverts bit 8 of every counter index of the bank, which is bit 4 of its word address. Run ``mutant-bit-1``, made in a scratch folder, confirmed this. The sign-off's mutated netlist of ``sav_slice`` was simulated with Icarus Verilog with no mutant and with mutant 11, with class 1 set to IPv4 at length 48, and each of six lookups reached the bank's word at the original address XOR ``8'h10``::

   key 3524c0895e81  address 3c, with mutant 11 2c
   key 566306b97b0d  address 31, with mutant 11 21
   key 846589375212  address a0, with mutant 11 b0

The bank takes its SRAM address from three sources, and the clear does not use the counter index:

===========================  ========================================  =========================
Access                       Word address                              Renamed by the mutant
===========================  ========================================  =========================
lookup and ``READ``          ``counter_index[11:4]``                   yes
``WRITE``                    the hold address, taken at the read       yes
clear after reset            ``clear_address`` of ``sav_slice``        no
===========================  ========================================  =========================

Case ``slice_11`` proves the bank alone. This is enough, because the mutant changes nothing in the slice but this bank's counter index, so a bank that is equal at its own ports for every input leaves the slice equal. The gate side carries the mutant, the same inversion of bit 4 in front of the SRAM address, and the clear sweep in the inverted order (``clear_address ^ 8'h10``). Its SRAM then sees exactly gold's accesses, and the encoding file pairs the inverted bit 4 of ``address_s5`` and of both hold addresses. A copy of the case without the sweep's line failed on one signal, bit 4 of ``address_s5``, which differs only in a clear cycle. With the line, the case was proved in under a second (run ``mutant-equiv-2``)::

   mutant_equiv: case slice_11
     Of those cells 701 are proven and 0 are unproven.
     PASS (equivalent, see .../slice_11/equiv.log)

The proof leaves three steps to argument:

* The gate side models the mutant as bit 4 of the word address inverted, not as the partial sum inverted. That rests on the hash being a sum of key bits over XOR, so that the inverted partial sum reaches only bit 8 of the index, read from row 14 above, and on the six lookups of ``mutant-bit-1``.
* A fixed bijective renaming of the address of every access to a single-port memory whose initial content is free cannot be seen at its ports, because after every cycle the renamed memory holds at ρ(a) what the original holds at a, so every read returns the same word.
* The order of the clear sweep cannot be seen either. In ``sav_slice`` every reset sets ``clear_address`` to 0, the sweep advances one word a cycle and ends only after word 255, and the slot register stays idle from the reset until the cycle after the sweep. The bank therefore neither reads for an output nor commits a word during the sweep, and at its end both memories hold zero in every word, whatever the order.

With these three steps, survivor 11 is equivalent to the original at the slice's ports from the first reset on.

``scripts/mutant_equiv.sh`` now escapes the brackets of generate-block names when it splits the wires of an encoding, which the hold addresses (``g_hold[0].address``) need. With it, the default set of six cases passed in 6 min 7 s at one thread (run ``mutant-equiv-2``), and the bad case still fails as it should (run ``mutant-equiv-bad-2``)::

   mutant_equiv_bad: step 1's good bit of entry 1 stuck at 1
     Of those cells 12854 are proven and 193 are unproven.
     FAIL (not proved, see .../bad_confirm_12/equiv.log)
   mutant_equiv_bad: PASS (the proof failed with 193 unproven signals)

**Confirm, 13.** Case ``open_confirm_13`` fails because the victim hold (``victim_tag_hold``) must be left free on both sides, since after a walk of four steps it holds step 4's victim, which differs in bit 22. The new unit ``confirm_fresh_victim`` follows, in a register of its own, whether the hold was last written at a step count of ``MAX_MOVES`` or above, and gives the hold as an output wherever it was not, so the proof must show both holds equal there. The register also follows scan mode, which opens the hold's clock gate in every cycle, and without it the proof failed on bit 22 of the hold. The unit assumes only that no ``MOVE_READ`` enters the confirm while the hold is stale, and it needs neither slot-order assumption of ``confirm_in_order``. Case ``open_confirm_13_fresh`` passes in 52 s (run ``mutant-equiv-open-2``)::

   mutant_equiv: case open_confirm_13_fresh
     Of those cells 12509 are proven and 0 are unproven.
     PASS (equivalent, see .../open_confirm_13_fresh/equiv.log)

The assumption must be shown before the case counts. The bench may not reach inside the design, so no testbench assertion can watch the confirm's request slots, and the RTL is frozen. ``scripts/victim_order.sh`` therefore tries to prove it on the whole top, with the unit ``top_victim_order``, which asserts it from the confirm's first reset after a core reset on, with ``scan_en`` at 0. The script reads ``sav_top``, gives every flop behind a clock gate the gate's enable, and leaves free what the order of slots cannot depend on: the ring domain, the SRAMs and the sensor, the slices, the confirm's compares, answer contents and clear, and the engine's hazard compares and its wait for the clear. This only adds behaviour. The answer timing stays as it is, so a slot that the confirm drops is never answered. A bounded check then looks for a counterexample from reset, and PDR (``yosys-abc``) tries the proof.

No run decided it. Run ``victim-order-1`` (the script with ``--limit 300``, 15 min at one thread) found no counterexample in the first 72 cycles, which is too short for a walk of four steps, and PDR stopped undecided::

   victim_order: bounded check over 80 cycles (limit 600 s)
     No output asserted in 72 frames. Resource limit reached (timeout 600 sec). Time =   600.11 sec
   victim_order: proving with pdr (limit 300 s)
     Reached timeout (300 seconds) in frame 20.
   victim_order: FAIL (no decision, see .../pdr.log)

Three longer runs did not decide it either. PDR alone on the same model stopped at frame 22 after 3,600 s (run ``victim-order-2``), and with the engine's timers also left free it stopped at frame 20 after 1,800 s (``victim-order-3``). PDR on the engine's sequencer alone, with each answer 14 cycles after its read slot and a monitor at its issue port for a slot order from which the assumption would follow, stopped at frame 29 after 600 s (``victim-order-4``, in a scratch folder and not kept). The property's cone holds about 120 flops, and the clauses that PDR learns keep growing, which points to the loop of about 16 cycles from the engine through the confirm and back.

The bad case ``tests/cases/victim_order_bad`` makes the confirm count four steps for each ``MOVE_READ``, so the hold is stale after the first step of a walk. The bounded check finds the second step entering in cycle 50 (run ``victim-order-bad-1``)::

   Output 0 of miter ".../victim" was asserted in frame 50. Time =    50.65 sec
   victim_order: FAIL (the assertion fails, see .../bmc.log)
   victim_order_bad: PASS (the assertion fails on the bad input)

The engine keeps the assumption for these reasons, which are read from the RTL and not proved. A ``MOVE_READ`` is loaded only after the answer to the walk's previous read slot, and that answer leaves the confirm at the edge that writes the hold for that slot. No other read slot enters between them, except a ``READ`` that was loaded before the walk began, which can only come before the first step and is captured with a count of 0 or 1. A walk has at most four steps, so the slot before each step was captured with a count of 3 or less. Survivor 13 stays a survivor.

The sign-off does not read these proofs, so it still counts the proved mutants as survivors.

================  ======================  ======================  =========================================================
Draw              Before                  After                   Survivors after
================  ======================  ======================  =========================================================
top, all          27 of 30 (90%)          28 of 30 (93.3%)        4, 10 (both proved equivalent)
top, control      19 of 20 (95%)          20 of 20 (100%)
slice, all        29 of 30 (96.7%)        29 of 30 (96.7%)        11 (proved equivalent, three steps argued, ``slice_11``)
slice, control    19 of 20 (95%)          19 of 20 (95%)          109 (proved equivalent)
confirm, all      27 of 30 (90%)          28 of 30 (93.3%)        9 (proved equivalent), 13 (open, assumption not shown)
confirm, control  20 of 20 (100%)         20 of 20 (100%)
================  ======================  ======================  =========================================================

The figures before are those of ``signoff-top-8``, ``signoff-slice-8`` and ``signoff-confirm-8``, and those after come from ``function-6``, ``function-slice-3`` and ``function-confirm-1``, each ``signoff run signoff/LEVEL.toml --only lock,design,bench,mutants -j 2`` on the new bench. As before, the slice sets aside one mutant of its draw and two of its control draw, and the confirm sets aside one and proves one equivalent on its own.

The new bench also passes the top's gate-level runs on its synthesized and final netlists (run ``gatesim-1``, ``--only gatesim``, 18 of 18 items). The slice's and the confirm's gate-level runs, which use the same bench, were not run, and no level was signed off in full.
