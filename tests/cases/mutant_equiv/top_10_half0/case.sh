# Top draw, survivor 10, in the half-0 hash. Every table word that the engine keeps then differs from the
# original by TABLE_ROWS[0][38] = 10'h111, so the gate holds the inverse of the gold bits 0, 4 and 8 of
# each half-0 word.
unit=sav_update_engine
file=rtl/sav_update_hash.sv
inverted="u_hash.hash_table[0] u_hash.hash_table[4] u_hash.hash_table[8]
          u_sequencer.head_table[0] u_sequencer.head_table[4] u_sequencer.head_table[8]
          u_sequencer.context_table[0] u_sequencer.context_table[4] u_sequencer.context_table[8]
          u_sequencer.context_table[20] u_sequencer.context_table[24] u_sequencer.context_table[28]"
blacklist="u_hash.table_word hash_table u_sequencer.hash_table head_table u_hash.head_table context_table u_hash.context_table"
