# Thermal sensor checks

# Sign-off output folder of the top whose layout, activity and parasitics the
# workload IR check reads
SENSOR_SIGNOFF ?= build/signoff/sav_top

.PHONY: sensor-checks sensor-timing sensor-timing-bad sensor-keepout sensor-keepout-bad sensor-ir-workload sensor-ir-activity-bad

# Interface timing, flat, from the sign-off folders
sensor-timing: libs
	scripts/sensor_timing.sh $(FLAT_INPUTS)

sensor-timing-bad: libs
	tests/cases/sensor_timing_bad/run.sh $(FLAT_INPUTS)

# Keep-out on the final layouts
sensor-keepout: sav_slice-final sav_confirm-final sav_top-final
	scripts/sensor_keepout.sh

sensor-keepout-bad: sav_slice-final sav_top-final
	tests/cases/sensor_keepout_bad/run.sh

# IR drop at the sensor pins with the workload's activity
sensor-ir-workload: libs
	scripts/sensor_ir.sh --odb $(SENSOR_SIGNOFF)/layout/final.odb --signoff $(SENSOR_SIGNOFF) --work build/checks/sensor_ir_workload

sensor-ir-activity-bad: libs
	tests/cases/sensor_ir_activity_bad/run.sh --odb $(SENSOR_SIGNOFF)/layout/final.odb --signoff $(SENSOR_SIGNOFF)

# Every sensor check, each followed by its bad case
sensor-checks: sensor-timing sensor-timing-bad sensor-keepout sensor-keepout-bad sensor-ir-workload sensor-ir-activity-bad
