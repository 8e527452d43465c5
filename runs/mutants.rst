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
