# Validator implementation flow

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c

export FLOW_HOME ?= /opt/orfs/flow
export PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
export FLOW_DIR := $(CURDIR)/flow
export LIB_DIR := $(CURDIR)/build/lib
export TMPDIR := /tmp

YOSYS ?= yosys
OPENROAD ?= openroad -no_init -no_splash -threads 4 -exit
STAGE := flow/stage.sh

LEVELS := sav_slice sav_confirm sav_top
PARTITIONS := sav_slice sav_confirm
STAGES := synth floorplan macros pins pdn place scan
LATE_STAGES := cts grt route eco ecoroute fill final
MODEL_CORNERS := ss tt ff

include $(foreach level,$(LEVELS),flow/levels/$(level).mk)
include $(wildcard mk/*.mk)

# Synthesis: cell flavours, the first of which gives the flops, and the ABC delay target
# SLVT is left to timing repair, which swaps it in only where a path fails, to
# keep its share well under 28% of the cells.
SYNTH_VT ?= LVT RVT
ABC_DELAY_PS ?= 600

.PHONY: all ci counts libs clean checks signoff signoff-sav_slice signoff-sav_confirm signoff-sav_top final-scan-shift final-fourstate fourstate fourstate-bad floorplan-check floorplan-bad pictures scan-shift scan-bad update-streams update-streams-bad $(LEVELS) sav_top-flat \
  $(addprefix sav_top-,scan cts grt route eco ecoroute ecotop ecoswap ecoclock fill final) \
  $(foreach level,$(LEVELS),$(addprefix $(level)-,$(STAGES))) \
  $(foreach level,$(PARTITIONS),$(addprefix $(level)-,$(LATE_STAGES))) \
  $(foreach level,$(LEVELS),$(level)-abstract $(level)-models $(addprefix $(level)-model-,$(MODEL_CORNERS))) views

all: sav_top-flat $(addsuffix -models,$(PARTITIONS))

# Checks of every landing: function, the slice through placement, floorplan and early sign-off
ci:
	scripts/ci.sh

# Unpack the kit's Liberty into a run-time copy that ABC can read
libs: build/lib/.unpacked

build/lib/.unpacked:
	mkdir -p build/lib
	for file in $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_{L,R,SL}VT_{SS,TT,FF}_nldm_2{11120,20122,20123}.lib*; do \
	  if [ ! -f $$file ]; then continue; fi; \
	  name=$$(basename $$file .gz); \
	  if [[ $$file == *.gz ]]; then zcat $$file > build/lib/$$name; else ln -sf $$file build/lib/$$name; fi; \
	done
	touch $@

# Synthesis of one level
define synth_rule
$(1)-synth: libs
	@$(STAGE) $(1) synth - 1_synth.v $$($(1)_RTL) flow/synth.tcl flow/abc_delay.script flow/levels/$(1).mk -- \
	  env LEVEL=$(1) LEVEL_DIR=build/$(1) RTL_FILES="$$($(1)_RTL)" MACROS="$$($(1)_MACROS)" \
	  BLACKBOX_MODULES="$$($(1)_BLACKBOXES)" SYNTH_VT="$(SYNTH_VT)" ABC_DELAY_PS=$(ABC_DELAY_PS) \
	  $(YOSYS) -q -l build/$(1)/yosys.log -c flow/synth.tcl
	@ln -sf 1_synth.v build/$(1)/synth.v
endef

# Physical stages of one partition
define partition_rules
$(1)_ENV = env LEVEL=$(1) LEVEL_DIR=build/$(1) MACROS="$$($(1)_MACROS)"
$(1)_COMMON = flow/common.tcl flow/levels/$(1).tcl constraints/$(1).func.sdc

$(1)-floorplan: $(1)-synth
	@$(STAGE) $(1) floorplan synth 2_1_floorplan.odb $$($(1)_COMMON) flow/floorplan.tcl -- \
	  $$($(1)_ENV) $(OPENROAD) flow/floorplan.tcl

$(1)-macros: $(1)-floorplan
	@$(STAGE) $(1) macros floorplan 2_2_macros.odb $$($(1)_COMMON) flow/macros_$(2).tcl -- \
	  $$($(1)_ENV) $(OPENROAD) flow/macros_$(2).tcl

$(1)-pins: $(1)-macros
	@$(STAGE) $(1) pins macros 2_floorplan.odb $$($(1)_COMMON) flow/pins.tcl -- \
	  $$($(1)_ENV) $(OPENROAD) flow/pins.tcl

$(1)-pdn: $(1)-pins
	@$(STAGE) $(1) pdn pins 3_pdn.odb $$($(1)_COMMON) flow/pdn.tcl -- \
	  $$($(1)_ENV) $(OPENROAD) flow/pdn.tcl

$(1)-place: $(1)-pdn
	@$(STAGE) $(1) place pdn 4_place.odb $$($(1)_COMMON) flow/place.tcl -- \
	  $$($(1)_ENV) $(OPENROAD) flow/place.tcl

# Clock tree, routing and the final views of one partition
# These stages load the slow and fast corners together, so that repair sees
# setup and hold at once.
$(1)_LATE = $$($(1)_COMMON) flow/corners.tcl

# Scan chains, stitched by location on the placement
$(1)-scan: $(1)-place
	@$(STAGE) $(1) scan place 4_scan.odb $$($(1)_COMMON) flow/scan_stitch.tcl -- \
	  $$($(1)_ENV) $(OPENROAD) flow/scan_stitch.tcl

$(1)-cts: $(1)-scan
	@$(STAGE) $(1) cts scan 4_cts.odb $$($(1)_LATE) flow/clock_tree.tcl flow/cts.tcl -- \
	  $$($(1)_ENV) $(OPENROAD) flow/cts.tcl

$(1)-grt: $(1)-cts
	@$(STAGE) $(1) grt cts 5_1_grt.odb $$($(1)_LATE) flow/global_route.tcl -- \
	  $$($(1)_ENV) $(OPENROAD) flow/global_route.tcl

$(1)-route: $(1)-grt
	@$(STAGE) $(1) route grt 5_route.odb $$($(1)_LATE) flow/detail_route.tcl -- \
	  $$($(1)_ENV) $(OPENROAD) flow/detail_route.tcl

$(1)-eco: $(1)-route
	@$(STAGE) $(1) eco route eco_swaps.tcl $$($(1)_LATE) flow/eco.tcl -- \
	  $$($(1)_ENV) $(OPENROAD) flow/eco.tcl

$(1)-ecoroute: $(1)-eco
	@$(STAGE) $(1) ecoroute eco 5_eco.odb $$($(1)_LATE) flow/eco_route.tcl flow/route_again.tcl flow/route_again.sh -- \
	  $$($(1)_ENV) flow/route_again.sh $(OPENROAD) flow/eco_route.tcl

$(1)-fill: $(1)-ecoroute
	@$(STAGE) $(1) fill ecoroute 6_final.odb $$($(1)_LATE) flow/finish.tcl -- \
	  $$($(1)_ENV) $(OPENROAD) flow/finish.tcl

$(1)-final: $(1)-fill
	@$(STAGE) $(1) gds fill 6_final.gds flow/gds.sh -- \
	  $$($(1)_ENV) flow/gds.sh $(1)

$(1): $(1)-place
endef

# Abstracts of a routed partition
# The LEF comes from one session, and each corner's timing model and clock
# latency from a session of its own with only that corner loaded.
define abstract_rules
$(1)-abstract: $(1)-fill
	@$(STAGE) $(1) abstract fill $(1).lef $$($(1)_COMMON) flow/abstract.tcl -- \
	  $$($(1)_ENV) $(OPENROAD) flow/abstract.tcl

$(1)-models: $(addprefix $(1)-model-,$(MODEL_CORNERS))
endef

define model_rule
$(1)-model-$(2): $(1)-fill
	@$(STAGE) $(1) model_$(2) fill $(1)_$(2).lib flow/timing_model.tcl constraints/$(1).func.sdc -- \
	  $$($(1)_ENV) CORNER=$(2) $(OPENROAD) flow/timing_model.tcl
endef

$(foreach level,$(LEVELS),$(eval $(call synth_rule,$(level))))
$(foreach level,$(PARTITIONS),$(eval $(call partition_rules,$(level),$(patsubst sav_%,%,$(level)))))
$(foreach level,$(LEVELS),$(eval $(call abstract_rules,$(level))))
$(foreach level,$(LEVELS),$(foreach corner,$(MODEL_CORNERS),$(eval $(call model_rule,$(level),$(corner)))))

# Physical stages of the top
# The top reads the partitions' abstracts and slow-corner models, so a change
# in either reruns its floorplan and every later stage.
# The top's detailed route runs after the partitions and takes most of the
# machine. Its result depends on the thread count, which is therefore fixed.
# Its violations fell from 17,582 to 1,118 in eight passes of about five
# minutes each, so the router stops after twelve and leaves the rest listed.
TOP_ROUTE_THREADS := 12
TOP_ROUTE_PASSES := 12
sav_top_ENV = env LEVEL=sav_top LEVEL_DIR=build/sav_top MACROS="$(sav_top_LAYOUT_MACROS)"
sav_top_VIEWS = $(foreach level,$(PARTITIONS),build/$(level)/$(level).lef build/$(level)/$(level)_ss.lib) \
  views/thermal_sensor.lef views/thermal_sensor_ss.lib
sav_top_COMMON = flow/common.tcl flow/top_common.tcl flow/route_again.tcl flow/levels/sav_top.tcl constraints/sav_top.func.sdc

sav_top-floorplan: sav_top-synth $(addsuffix -abstract,$(PARTITIONS)) $(addsuffix -model-ss,$(PARTITIONS))
	@$(STAGE) sav_top floorplan synth 2_1_floorplan.odb $(sav_top_COMMON) $(sav_top_VIEWS) flow/floorplan_top.tcl -- \
	  $(sav_top_ENV) $(OPENROAD) flow/floorplan_top.tcl

sav_top-macros: sav_top-floorplan
	@$(STAGE) sav_top macros floorplan 2_2_macros.odb $(sav_top_COMMON) flow/macros_top.tcl -- \
	  $(sav_top_ENV) $(OPENROAD) flow/macros_top.tcl

sav_top-pins: sav_top-macros
	@$(STAGE) sav_top pins macros 2_floorplan.odb $(sav_top_COMMON) flow/pins_top.tcl -- \
	  $(sav_top_ENV) $(OPENROAD) flow/pins_top.tcl

sav_top-pdn: sav_top-pins
	@$(STAGE) sav_top pdn pins 3_pdn.odb $(sav_top_COMMON) flow/pdn_top.tcl -- \
	  $(sav_top_ENV) $(OPENROAD) flow/pdn_top.tcl

sav_top-place: sav_top-pdn
	@$(STAGE) sav_top place pdn 4_place.odb $(sav_top_COMMON) flow/place_top.tcl -- \
	  $(sav_top_ENV) $(OPENROAD) flow/place_top.tcl

# Flat timing of the placed levels
# Both netlists and every copy's parasitics, timed at the slow corner with
# the top's constraints.
sav_top_FLAT_INPUTS = $(foreach level,$(PARTITIONS),build/$(level)/6_final.v build/$(level)/6_final.spef)

sav_top-flat: sav_top-place $(addsuffix -abstract,$(PARTITIONS))
	@$(STAGE) sav_top flat place flat_timing.txt $(sav_top_FLAT_INPUTS) flow/flat_timing.tcl constraints/sav_top.func.sdc -- \
	  env LEVEL=sav_top sta -no_init -no_splash -threads 4 -exit flow/flat_timing.tcl

# Scan, clock trees, routing and the final views of the top
# These stages read each corner's partition models, and the tree reads the
# partitions' measured latency.
sav_top_LATE = $(sav_top_COMMON) flow/corners.tcl \
  $(foreach level,$(PARTITIONS),$(foreach corner,$(MODEL_CORNERS),build/$(level)/$(level)_$(corner).lib) build/$(level)/latency_ss.txt)

sav_top-scan: sav_top-place
	@$(STAGE) sav_top scan place 4_scan.odb $(sav_top_COMMON) flow/scan_stitch.tcl -- \
	  $(sav_top_ENV) $(OPENROAD) flow/scan_stitch.tcl

sav_top-cts: sav_top-scan $(addsuffix -models,$(PARTITIONS))
	@$(STAGE) sav_top cts scan 4_cts.odb $(sav_top_LATE) flow/clock_tree.tcl flow/cts_top.tcl -- \
	  $(sav_top_ENV) $(OPENROAD) flow/cts_top.tcl

sav_top-grt: sav_top-cts
	@$(STAGE) sav_top grt cts 5_1_grt.odb $(sav_top_LATE) flow/global_route_top.tcl -- \
	  $(sav_top_ENV) $(OPENROAD) flow/global_route_top.tcl

sav_top-route: sav_top-grt
	@$(STAGE) sav_top route grt 5_route.odb $(sav_top_LATE) flow/detail_route.tcl -- \
	  $(sav_top_ENV) ROUTE_THREADS=$(TOP_ROUTE_THREADS) ROUTE_END_ITER=$(TOP_ROUTE_PASSES) $(OPENROAD) flow/detail_route.tcl

sav_top-eco: sav_top-route
	@$(STAGE) sav_top eco route eco_swaps.tcl $(sav_top_LATE) flow/eco.tcl -- \
	  $(sav_top_ENV) $(OPENROAD) flow/eco.tcl

sav_top-ecoroute: sav_top-eco
	@$(STAGE) sav_top ecoroute eco 5_eco.odb $(sav_top_LATE) flow/eco_route.tcl flow/route_again.sh -- \
	  $(sav_top_ENV) ROUTE_THREADS=$(TOP_ROUTE_THREADS) ROUTE_END_ITER=$(TOP_ROUTE_PASSES) flow/route_again.sh $(OPENROAD) flow/eco_route.tcl

# The top's second routed repair takes hold early behind the partitions'
# outputs, repairs setup, and buffers loads that their net reaches only round
# a partition.
sav_top-ecotop: sav_top-ecoroute
	@$(STAGE) sav_top ecotop ecoroute 5_eco_top.odb $(sav_top_LATE) flow/eco_top.tcl flow/route_again.sh -- \
	  $(sav_top_ENV) ROUTE_THREADS=$(TOP_ROUTE_THREADS) ROUTE_END_ITER=$(TOP_ROUTE_PASSES) flow/route_again.sh $(OPENROAD) flow/eco_top.tcl

# Drivers of pins still over their slew limit then take a faster flavour of
# the same footprint, which keeps every wire.
sav_top-ecoswap: sav_top-ecotop
	@$(STAGE) sav_top ecoswap ecotop 5_eco_swap.odb $(sav_top_LATE) flow/eco_swap_top.tcl -- \
	  $(sav_top_ENV) $(OPENROAD) flow/eco_swap_top.tcl

# Clock window by flavour swaps on the tree's delay chains
sav_top-ecoclock: sav_top-ecoswap
	@$(STAGE) sav_top ecoclock ecoswap 5_eco_clock.odb $(sav_top_LATE) flow/eco_clock_top.tcl -- \
	  $(sav_top_ENV) $(OPENROAD) flow/eco_clock_top.tcl

sav_top-fill: sav_top-ecoclock
	@$(STAGE) sav_top fill ecoclock 6_final.odb $(sav_top_LATE) flow/finish.tcl -- \
	  $(sav_top_ENV) FINISH_INPUT=5_eco_clock.odb $(OPENROAD) flow/finish.tcl

sav_top-final: sav_top-fill $(addsuffix -final,$(PARTITIONS))
	@$(STAGE) sav_top gds fill 6_final.gds flow/gds.sh $(foreach level,$(PARTITIONS),build/$(level)/6_final.gds) -- \
	  $(sav_top_ENV) flow/gds.sh sav_top

sav_top: sav_top-place

# Cell counts of every level and of the whole block
counts: $(addsuffix -synth,$(LEVELS))
	@{ \
	  echo "Synthesized standard cells, without macros and black boxes"; \
	  printf '%-12s %8s %8s\n' level cells flops; \
	  for level in $(LEVELS); do \
	    printf '%-12s %8s %8s\n' $$level $$(awk '/^cells/ {print $$2}' build/$$level/synth_cells.txt) \
	      $$(awk '/^flops/ {print $$2}' build/$$level/synth_cells.txt); \
	  done; \
	  slice=$$(awk '/^cells/ {print $$2}' build/sav_slice/synth_cells.txt); \
	  confirm=$$(awk '/^cells/ {print $$2}' build/sav_confirm/synth_cells.txt); \
	  top=$$(awk '/^cells/ {print $$2}' build/sav_top/synth_cells.txt); \
	  printf '%-12s %8s   (4 x slice + confirm + top)\n' total $$((4 * slice + confirm + top)); \
	} | tee build/cell_counts.txt

# Own checks: four-state reset simulation and the floorplan check, each with its bad case
fourstate:
	scripts/fourstate.sh --mode elab

fourstate-bad:
	tests/cases/fourstate_bad/run.sh elab

floorplan-check: $(addsuffix -place,$(LEVELS))
	for level in $(LEVELS); do scripts/floorplan_check.sh $$level || exit 1; done

floorplan-bad: sav_slice-place
	tests/cases/floorplan_bad/run.sh

scan-shift: $(addsuffix -scan,$(PARTITIONS))
	for level in $(PARTITIONS); do scripts/scan_shift.sh $$level || exit 1; done

scan-bad: sav_slice-scan
	tests/cases/scan_bad/run.sh

checks: fourstate fourstate-bad floorplan-check floorplan-bad scan-shift scan-bad

# Update interval of request streams on the RTL, and its bad case
update-streams:
	scripts/update_streams.sh

update-streams-bad:
	tests/cases/update_streams_bad/run.sh

# Hand-off views of the block, read back, and their bad cases
views:
	$(MAKE) --no-print-directory handoff-views
	$(MAKE) --no-print-directory views-bad

# Sign-off of every level, and the own checks of the final layout
# The partitions' runs come before the top's, whose levels check reads them.
# Each run writes build/signoff/LEVEL, which the flat checks read, so a run
# that ends with a verdict lets them go on. Its exit status is kept in
# build/signoff/LEVEL.status, and the signoff target fails at the end unless
# every run passed.
# The top's run comes alone, after the partitions', and takes more cores.
# SIGNOFF_ARGS=--record writes the runs' figures to runs/signoff.csv.
SIGNOFF_JOBS ?= 4
TOP_SIGNOFF_JOBS ?= 12
SIGNOFF_ARGS ?=
signoff_run = mkdir -p build/signoff; status=0; \
  signoff run signoff/$(1).toml -j $(2) $(SIGNOFF_ARGS) || status=$$?; \
  echo $$status > build/signoff/$(1).status; \
  test -f build/signoff/$(1)/report.json

signoff-sav_slice: sav_slice-final
	$(call signoff_run,sav_slice,$(SIGNOFF_JOBS))

signoff-sav_confirm: sav_confirm-final
	$(call signoff_run,sav_confirm,$(SIGNOFF_JOBS))

signoff-sav_top: sav_top-final signoff-sav_slice signoff-sav_confirm
	$(call signoff_run,sav_top,$(TOP_SIGNOFF_JOBS))


final-scan-shift: $(addsuffix -final,$(LEVELS))
	scripts/scan_shift.sh sav_top --netlist 6_final.v --work build/checks/scan_shift-final

final-fourstate: $(addsuffix -final,$(LEVELS))
	scripts/fourstate.sh --mode netlist --netlist 6_final.v --work build/checks/fourstate-final

# The own checks of the final layouts, each followed by its bad case
# They run one by one after the sign-off runs, and every one runs to its end
# whatever the others gave. The flat checks read the sign-off runs' folders
# and never start a sign-off run themselves.
SIGNOFF_CHECKS := flat-timing flat-timing-bad clock-window clock-window-bad final-scan-shift scan-bad \
  final-fourstate fourstate-bad floorplan-final floorplan-final-bad slvt-share slvt-bad sensor-ir sensor-ir-bad \
  sensor-ir-activity-bad sensor-timing sensor-timing-bad sensor-keepout sensor-keepout-bad update-streams \
  update-streams-bad

signoff: signoff-sav_slice signoff-sav_confirm signoff-sav_top
	@failed=""; for check in $(SIGNOFF_CHECKS); do \
	  echo "own check $$check: started $$(date +%T)"; \
	  if $(MAKE) --no-print-directory $$check; then echo "own check $$check: passed"; \
	  else echo "own check $$check: FAILED"; failed="$$failed $$check"; fi; \
	done; \
	for level in $(LEVELS); do \
	  status=$$(cat build/signoff/$$level.status); \
	  echo "signoff run $$level: exit status $$status"; \
	  [ "$$status" = 0 ] || failed="$$failed signoff-$$level"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	echo "signoff: every sign-off run and own check passed"

# Layout pictures of every level
pictures: $(addsuffix -place,$(LEVELS))
	for level in $(LEVELS); do scripts/layout_picture.sh $$level build/$$level/4_place.odb build/pictures/$$level.png 900 || exit 1; done

clean:
	rm -rf $(addprefix build/,$(LEVELS))
