# Top level

# The partitions and the sensor are black boxes here. Their sources are parsed
# only for the ports, but slang still resolves every module that they name.
sav_top_RTL := \
  rtl/sav_pkg.sv \
  rtl/sav_clock_gate.sv \
  rtl/sav_sync.sv \
  rtl/sav_ram_64x64_2clk.sv \
  rtl/sav_reset.sv \
  rtl/sav_ring_buffer.sv \
  rtl/sav_ring_response_fifo.sv \
  rtl/sav_ring_sensor.sv \
  rtl/sav_ring_bridge.sv \
  rtl/sav_update_decode.sv \
  rtl/sav_update_hash.sv \
  rtl/sav_update_registers.sv \
  rtl/sav_update_response.sv \
  rtl/sav_update_sequencer.sv \
  rtl/sav_update_engine.sv \
  rtl/sav_input_stage.sv \
  rtl/sav_iface_enable.sv \
  rtl/sav_broadcast.sv \
  rtl/sav_top_delay_line.sv \
  rtl/sav_class_pick.sv \
  rtl/sav_output_stage.sv \
  rtl/sav_top_answer.sv \
  rtl/sav_ram_256x64.sv \
  rtl/sav_slice_bank.sv \
  rtl/sav_slice_class.sv \
  rtl/sav_slice.sv \
  rtl/sav_ram_256x128.sv \
  rtl/sav_confirm_address.sv \
  rtl/sav_confirm_compare.sv \
  rtl/sav_confirm_half.sv \
  rtl/sav_confirm_hold.sv \
  rtl/sav_confirm_verdict.sv \
  rtl/sav_confirm.sv \
  models/thermal_sensor_env.sv \
  models/thermal_sensor.sv \
  rtl/sav_top.sv

sav_top_MACROS := fakeregfile_64x64 fakeram_256x64 fakeram_256x128
sav_top_BLACKBOXES := sav_slice sav_confirm thermal_sensor

# Macros that the top's layout holds itself
sav_top_LAYOUT_MACROS := fakeregfile_64x64
