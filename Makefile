# Lodestar-MAP implementation flow

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

DESIGN ?= lodestar
BUILD ?= build/$(DESIGN)
RTL ?= $(sort $(wildcard rtl/*.v))
NUM_CORES ?= 8

export BUILD_DIR := $(BUILD)
export RTL_FILES := $(RTL)
export NUM_CORES

OPENROAD := openroad -no_init -exit
LOGS := $(BUILD)/logs
SETUP := flow/common.tcl flow/lodestar/setup.tcl
CONSTRAINTS := $(sort $(wildcard constraints/*.sdc))
MODES := func shift capture mbist

.PHONY: synth constraints floorplan grid place cts test_hold global_route route_prep route \
  eco check-floorplan image \
  congestion ports clean-flow FORCE
synth: $(BUILD)/1_synth.v
constraints: $(foreach mode,$(MODES),$(BUILD)/constraints_$(mode).checked)
floorplan: $(BUILD)/2_1_floorplan.odb
grid: $(BUILD)/2_2_grid.odb
place: $(BUILD)/3_place.odb
cts: $(BUILD)/4_cts.odb
test_hold: $(BUILD)/4_2_test_hold.odb
global_route: $(BUILD)/5_1_global_route.odb
route_prep: $(BUILD)/5_2_route_prep.odb
route: $(BUILD)/5_3_route.spef
eco: $(BUILD)/5_5_eco.spef

$(LOGS):
	mkdir -p $@

# Content stamps. A stage is redone when the content of one of its inputs
# changes, not its date: each stamp holds the inputs' hashes and is
# rewritten only when they differ.
define stamp
$(BUILD)/$(1).inputs: $(2) FORCE | $(LOGS)
	@sha256sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

$(eval $(call stamp,1_synth,flow/1_synth.tcl flow/lodestar/setup.tcl $(RTL)))
$(foreach mode,$(MODES),$(eval $(call stamp,constraints_$(mode),flow/check_constraints.tcl \
  $(SETUP) $(CONSTRAINTS) $(BUILD)/1_synth.v)))
$(eval $(call stamp,2_1_floorplan,flow/2_1_floorplan.tcl $(SETUP) flow/lodestar/floorplan.tcl \
  flow/lodestar/pads.tcl $(CONSTRAINTS) $(BUILD)/1_synth.v \
  $(foreach mode,$(MODES),$(BUILD)/constraints_$(mode).checked)))
$(eval $(call stamp,2_2_grid,flow/2_2_grid.tcl $(SETUP) flow/lodestar/grid.tcl \
  $(BUILD)/2_1_floorplan.odb))
$(eval $(call stamp,3_place,flow/3_place.tcl $(SETUP) flow/lodestar/scan.tcl flow/lodestar/sram_buffers.tcl \
  flow/lodestar/groups.tcl flow/lodestar/fanout.tcl $(CONSTRAINTS) \
  $(BUILD)/2_2_grid.odb))
$(eval $(call stamp,4_cts,flow/4_cts.tcl $(SETUP) flow/lodestar/clock.tcl flow/lodestar/groups.tcl flow/lodestar/route.tcl $(CONSTRAINTS) \
  $(BUILD)/3_place.odb))
$(eval $(call stamp,4_2_test_hold,flow/4_2_test_hold.tcl $(SETUP) flow/lodestar/route.tcl $(CONSTRAINTS) \
  $(BUILD)/4_cts.odb))
$(eval $(call stamp,5_1_global_route,flow/5_1_global_route.tcl $(SETUP) flow/lodestar/route.tcl \
  $(CONSTRAINTS) $(BUILD)/4_2_test_hold.odb))
$(eval $(call stamp,5_2_route_prep,flow/5_2_route_prep.tcl $(SETUP) flow/lodestar/route.tcl \
  $(CONSTRAINTS) $(BUILD)/5_1_global_route.odb))
$(eval $(call stamp,5_3_route,flow/5_3_route.tcl $(SETUP) $(CONSTRAINTS) \
  $(BUILD)/5_2_route_prep.odb))
$(eval $(call stamp,5_4_eco_func,flow/5_4_eco.tcl $(SETUP) flow/lodestar/route.tcl \
  $(CONSTRAINTS) $(BUILD)/5_3_route.odb $(BUILD)/5_3_route.spef))
$(eval $(call stamp,5_4_eco,flow/5_4_eco.tcl $(SETUP) flow/lodestar/route.tcl \
  $(CONSTRAINTS) $(BUILD)/5_4_eco_func.odb $(BUILD)/5_3_route.spef))
$(eval $(call stamp,5_5_eco_func,flow/5_4_eco.tcl $(SETUP) flow/lodestar/route.tcl \
  $(CONSTRAINTS) $(BUILD)/5_4_eco.odb $(BUILD)/5_4_eco.spef))
$(eval $(call stamp,5_5_eco,flow/5_4_eco.tcl $(SETUP) flow/lodestar/route.tcl \
  $(CONSTRAINTS) $(BUILD)/5_5_eco_func.odb $(BUILD)/5_4_eco.spef))

# Stages
$(BUILD)/1_synth.v: $(BUILD)/1_synth.inputs
	yosys -q -l $(LOGS)/1_synth.log -c flow/1_synth.tcl > /dev/null \
	  || { tail -20 $(LOGS)/1_synth.log; exit 1; }

# Every mode's constraints are read and checked before the floorplan.
$(BUILD)/constraints_%.checked: $(BUILD)/constraints_%.inputs
	MODE=$* $(OPENROAD) flow/check_constraints.tcl > $(LOGS)/constraints_$*.log 2>&1 \
	  || { tail -25 $(LOGS)/constraints_$*.log; exit 1; }
	sha256sum $< > $@

$(BUILD)/%.odb: $(BUILD)/%.inputs
	$(OPENROAD) flow/$*.tcl > $(LOGS)/$*.log 2>&1 || { tail -25 $(LOGS)/$*.log; exit 1; }

# Two ECO rounds, each with a session for each set of constraints. The
# second repairs from the extraction of the first, whose repair read the
# nets it changed from placement estimates.
$(BUILD)/%_eco_func.odb: $(BUILD)/%_eco_func.inputs
	ECO_ROUND=$* ECO_MODE=func $(OPENROAD) flow/5_4_eco.tcl > $(LOGS)/$*_eco_func.log 2>&1 \
	  || { tail -25 $(LOGS)/$*_eco_func.log; exit 1; }
$(BUILD)/%_eco.odb: $(BUILD)/%_eco.inputs
	ECO_ROUND=$* ECO_MODE=test $(OPENROAD) flow/5_4_eco.tcl > $(LOGS)/$*_eco.log 2>&1 \
	  || { tail -25 $(LOGS)/$*_eco.log; exit 1; }

# A routed database's parasitics are extracted in a session of their own,
# since extract_parasitics drops the router's patches from the database it
# reads, and its figures are reported from them in a third. The in-session
# extraction of the second route read setup 2.6 ns better than a separate
# one. The rule is its own, so that a failure here keeps the routed database.
define routed_parasitics
$(BUILD)/$(1).spef: $(BUILD)/$(1).odb flow/extract.tcl flow/report_routed.tcl
	ODB=$$< SPEF=$$@ $$(OPENROAD) flow/extract.tcl > $$(LOGS)/$(1)_extract.log 2>&1 \
	  || { tail -25 $$(LOGS)/$(1)_extract.log; exit 1; }
	STAGE=$(1) ODB=$$< SPEF=$$@ $$(OPENROAD) flow/report_routed.tcl > $$(LOGS)/$(1)_report.log 2>&1 \
	  || { tail -25 $$(LOGS)/$(1)_report.log; exit 1; }
endef
$(eval $(call routed_parasitics,5_3_route))
$(eval $(call routed_parasitics,5_4_eco))
$(eval $(call routed_parasitics,5_5_eco))

# Checks and pictures
check-floorplan: $(BUILD)/3_place.odb
	ODB=$< $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(LOGS)/check_floorplan.log

STAGE ?= 3_place
image: $(BUILD)/$(STAGE).odb
	ODB=$< IMAGE=$(BUILD)/$(STAGE).png $(OPENROAD) flow/image.tcl > $(LOGS)/image.log 2>&1 \
	  || { tail -20 $(LOGS)/image.log; exit 1; }

congestion: $(BUILD)/5_1_global_route.odb
	ODB=$< IMAGE=$(BUILD)/5_1_congestion.png $(OPENROAD) flow/congestion_map.tcl \
	  > $(LOGS)/congestion.log 2>&1 || { tail -20 $(LOGS)/congestion.log; exit 1; }

# Port timing at one corner, for the forwarded clock
CORNER ?= slow
PORT_STAGE ?= 4_cts
ports: $(BUILD)/$(PORT_STAGE).odb
	ODB=$< CORNER=$(CORNER) $(OPENROAD) flow/report_ports.tcl > $(LOGS)/ports_$(CORNER).log 2>&1 \
	  || { tail -20 $(LOGS)/ports_$(CORNER).log; exit 1; }

clean-flow:
	rm -rf $(BUILD)

# Verification and continuous integration
.PHONY: model bench xcheck signoff-quick signoff-early ci

model:
	python3 model/lodestar_model.py

bench:
	tb/run.sh

xcheck:
	scripts/xcheck.sh

SIGNOFF_CORES ?= 8
signoff-quick:
	signoff run signoff/lodestar.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES)

signoff-early: $(BUILD)/3_place.odb
	signoff run signoff/lodestar.toml --early $<

# Every step runs; the summary line counts them and the target fails on any miss.
define run_steps
@passed=0; failed=0; \
for step in $(1); do \
  echo "=== $$step"; \
  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
  else failed=$$((failed + 1)); echo "=== $$step failed"; fi; \
done; \
echo "$$passed passed, $$failed failed"; \
test $$failed -eq 0
endef

CI_STEPS := model signoff-quick xcheck check-cases place check-floorplan signoff-early
ci:
	$(call run_steps,$(CI_STEPS))

# Final database, GDS, hand-off views and the full sign-off run
include flow/final.mk flow/handoff.mk
