# Hand-off views and the full sign-off run

HANDOFF_ODB ?= $(BUILD)/6_final.odb
HANDOFF_GDS ?= $(BUILD)/6_final.gds
HANDOFF ?= $(BUILD)/handoff
HANDOFF_CORES ?= 2
PARASITICS ?= extract
CORNERS := slow typical fast

HANDOFF_LAYOUT := $(addprefix $(HANDOFF)/,lodestar.lef lodestar.v lodestar_pg.v lodestar.padorder)
HANDOFF_VIEWS := $(HANDOFF)/lodestar.gds $(HANDOFF_LAYOUT) \
  $(foreach corner,$(CORNERS),$(HANDOFF)/lodestar_$(corner).spef $(HANDOFF)/lodestar_$(corner).lib) \
  $(foreach mode,$(MODES),$(HANDOFF)/lodestar_$(mode).sdc)
HANDOFF_RUN := HANDOFF_ODB=$(HANDOFF_ODB) HANDOFF_DIR=$(HANDOFF) PARASITICS=$(PARASITICS) \
  NUM_CORES=$(HANDOFF_CORES) $(OPENROAD) flow/handoff.tcl

.PHONY: handoff
handoff: $(HANDOFF)/MANIFEST
	@grep -H "^view \|^session " $(LOGS)/handoff_*.log

$(HANDOFF)/lodestar.gds: $(HANDOFF_GDS)
	mkdir -p $(HANDOFF)
	cp $< $@

$(HANDOFF_LAYOUT) &: $(HANDOFF_ODB) flow/handoff.tcl $(SETUP) | $(LOGS)
	VIEWS=layout $(HANDOFF_RUN) > $(LOGS)/handoff_layout.log 2>&1 \
	  || { tail -20 $(LOGS)/handoff_layout.log; exit 1; }

$(HANDOFF)/lodestar_%.spef $(HANDOFF)/lodestar_%.lib: $(HANDOFF_ODB) flow/handoff.tcl $(SETUP) \
  $(CONSTRAINTS) | $(LOGS)
	VIEWS=timing CORNER=$* $(HANDOFF_RUN) > $(LOGS)/handoff_$*.log 2>&1 \
	  || { tail -20 $(LOGS)/handoff_$*.log; exit 1; }

# The reference pins that the constraints choose depend on the parasitics.
$(HANDOFF)/lodestar_%.sdc: $(HANDOFF_ODB) $(HANDOFF)/lodestar_slow.spef $(HANDOFF)/lodestar_fast.spef \
  flow/handoff.tcl $(SETUP) $(CONSTRAINTS) | $(LOGS)
	VIEWS=constraints MODE=$* $(HANDOFF_RUN) > $(LOGS)/handoff_$*.log 2>&1 \
	  || { tail -20 $(LOGS)/handoff_$*.log; exit 1; }

$(HANDOFF)/MANIFEST: $(HANDOFF_VIEWS)
	commit=$$(git rev-parse HEAD) && changes=$$(git status --porcelain) \
	  && if [ -n "$$changes" ]; then commit="$$commit dirty"; fi \
	  && { echo "# Hand-off views of $(DESIGN), written by make handoff (flow/handoff.mk)"; \
	       echo "# commit $$commit"; \
	       echo "# database $(HANDOFF_ODB), parasitics $(PARASITICS)"; \
	       (cd $(HANDOFF) && sha256sum $(notdir $(HANDOFF_VIEWS))); } > $@.new \
	  && mv $@.new $@

# Sign-off from a clean build folder. Every step runs; the summary line
# counts them and the target fails on any miss.
SIGNOFF_STEPS := rebuild signoff-run handoff scan-shift current-density clock-report utilization \
  x-check

.PHONY: signoff rebuild signoff-run scan-shift current-density clock-report utilization x-check
signoff:
	$(call run_steps,$(SIGNOFF_STEPS))

rebuild:
	$(MAKE) --no-print-directory clean-flow
	$(MAKE) --no-print-directory $(BUILD)/6_final.gds

signoff-run:
	signoff run signoff/lodestar.toml -j $(SIGNOFF_CORES)

scan-shift: scripts/scan_shift.sh
	scripts/scan_shift.sh

current-density: scripts/current_density.py
	openroad -python -no_init -exit -threads 1 scripts/current_density.py --ir build/signoff/$(DESIGN)/ir \
	  --db $(BUILD)/6_final.odb --report $(BUILD)/reports/current_density.rpt

clock-report: scripts/clock_report.tcl
	for corner in slow fast; do \
	  NUM_CORES=1 ODB=$(BUILD)/6_final.odb CORNER=$$corner $(OPENROAD) scripts/clock_report.tcl \
	    || exit 1; \
	done

utilization: scripts/utilization.tcl
	NUM_CORES=1 ODB=$(BUILD)/6_final.odb $(OPENROAD) scripts/utilization.tcl

x-check: scripts/xcheck.sh
	scripts/xcheck.sh
