# Slice draw, survivor 11, on the bank of class 1 bank 2 alone. The mutant inverts bit 8 of the bank's
# counter index, which is bit 4 of its word address. The gate puts the same inversion in front of the SRAM
# address and on the clear sweep's address, so the SRAM sees gold's accesses, and its address registers hold
# the inverse of gold's bit 4.
unit=sav_slice_bank
file=rtl/sav_slice_bank.sv
inverted="address_s5[4] hold_address[4] hold_address[12] g_hold[0].address[4] g_hold[1].address[4]"
