# Slice draw, survivor 11: bit 7 of the 9-bit partial sum after key bit 14 of class 1 bank 2's hash inverted,
# which inverts bit 8 of every counter index of the bank
s/      address_s5 <= counter_index\[11:4\];/      address_s5 <= counter_index[11:4] ^ 8'h10;/

# Rename every SRAM word a to a ^ 8'h10, and sweep the clear in the renamed order
s/    \.address   (address_s5),/    .address   (address_s5 ^ 8'h10),/
s/      address_s5 <= clear_address;/      address_s5 <= clear_address ^ 8'h10;/
