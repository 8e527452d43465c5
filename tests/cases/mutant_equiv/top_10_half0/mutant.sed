# Top draw, survivor 10: key bit 38 inverted as the condition of its row in the engine's half-0 table hash
s/      table_word\[h\] = table_hash(h, tag);/      table_word[h] = table_hash(h, (h == 0) ? tag ^ (62'(1) << 38) : tag);/
