# Top draw, survivor 10, in the half-1 hash. Every table word that the engine keeps then differs from the
# original by TABLE_ROWS[1][38] = 10'h24E in its half-1 bits 19:10, so the gate holds the inverse of the
# gold bits 11, 12, 13, 16 and 19 of each pair of words.
unit=sav_update_engine
file=rtl/sav_update_hash.sv
inverted="u_hash.hash_table[11] u_hash.hash_table[12] u_hash.hash_table[13] u_hash.hash_table[16] u_hash.hash_table[19]
          u_sequencer.head_table[11] u_sequencer.head_table[12] u_sequencer.head_table[13] u_sequencer.head_table[16]
          u_sequencer.head_table[19]
          u_sequencer.context_table[11] u_sequencer.context_table[12] u_sequencer.context_table[13]
          u_sequencer.context_table[16] u_sequencer.context_table[19]
          u_sequencer.context_table[31] u_sequencer.context_table[32] u_sequencer.context_table[33]
          u_sequencer.context_table[36] u_sequencer.context_table[39]"
blacklist="u_hash.table_word hash_table u_sequencer.hash_table head_table u_hash.head_table context_table u_hash.context_table"
