# Confirm partition

sav_confirm_RTL := \
  rtl/sav_pkg.sv \
  rtl/sav_clock_gate.sv \
  rtl/sav_ram_256x128.sv \
  rtl/sav_confirm_address.sv \
  rtl/sav_confirm_compare.sv \
  rtl/sav_confirm_half.sv \
  rtl/sav_confirm_hold.sv \
  rtl/sav_confirm_verdict.sv \
  rtl/sav_confirm.sv

sav_confirm_MACROS := fakeram_256x128
sav_confirm_BLACKBOXES :=
