# Probe slice

sav_slice_RTL := \
  rtl/sav_pkg.sv \
  rtl/sav_clock_gate.sv \
  rtl/sav_ram_256x64.sv \
  rtl/sav_slice_bank.sv \
  rtl/sav_slice_class.sv \
  rtl/sav_slice.sv

sav_slice_MACROS := fakeram_256x64
sav_slice_BLACKBOXES :=
