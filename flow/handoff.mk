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
HANDOFF_REPORTS := $(foreach corner,$(CORNERS),$(foreach mode,$(MODES),$(HANDOFF)/lodestar_$(mode)_$(corner).rpt))
HANDOFF_RUN := HANDOFF_ODB=$(HANDOFF_ODB) HANDOFF_DIR=$(HANDOFF) PARASITICS=$(PARASITICS) \
  NUM_CORES=$(HANDOFF_CORES) $(OPENROAD) flow/handoff.tcl

# A session fails on any warning in its log, so that an object the SDC
# misses or a view the kit lacks never passes quietly.
define handoff_session
$(HANDOFF_RUN) > $(LOGS)/handoff_$(1).log 2>&1 || { tail -20 $(LOGS)/handoff_$(1).log; exit 1; }; \
  if grep -i "warning\|error" $(LOGS)/handoff_$(1).log; then exit 1; fi
endef

.PHONY: handoff
handoff: $(HANDOFF)/MANIFEST
	@grep -H "^view \|^timing \|^session " $(LOGS)/handoff_*.log

$(HANDOFF)/lodestar.gds: $(HANDOFF_GDS)
	mkdir -p $(HANDOFF)
	cp $< $@

$(HANDOFF_LAYOUT) &: $(HANDOFF_ODB) flow/handoff.tcl $(SETUP) | $(LOGS)
	VIEWS=layout $(call handoff_session,layout)

$(HANDOFF)/lodestar_%.sdc: $(HANDOFF_ODB) flow/handoff.tcl $(SETUP) $(CONSTRAINTS) | $(LOGS)
	VIEWS=constraints MODE=$* $(call handoff_session,$*)

# The Liberty view is written from the functional SDC view.
$(HANDOFF)/lodestar_%.spef $(HANDOFF)/lodestar_%.lib: $(HANDOFF_ODB) $(HANDOFF)/lodestar_func.sdc \
  flow/handoff.tcl $(SETUP) | $(LOGS)
	VIEWS=timing CORNER=$* $(call handoff_session,$*)

# Reports, one session a mode and corner
define handoff_report
$(HANDOFF)/lodestar_$(1)_$(2).rpt: $(HANDOFF)/lodestar_$(1).sdc $(HANDOFF)/lodestar_$(2).spef \
  flow/handoff.tcl $(SETUP) | $(LOGS)
	VIEWS=report MODE=$(1) CORNER=$(2) $$(call handoff_session,$(1)_$(2))
endef
$(foreach corner,$(CORNERS),$(foreach mode,$(MODES),$(eval $(call handoff_report,$(mode),$(corner)))))

$(HANDOFF)/MANIFEST: $(HANDOFF_VIEWS) $(HANDOFF_REPORTS)
	commit=$$(git rev-parse HEAD) && changes=$$(git status --porcelain -- . ':!runs/signoff.csv') \
	  && if [ -n "$$changes" ]; then commit="$$commit dirty"; fi \
	  && { echo "# Hand-off views of $(DESIGN), written by make handoff (flow/handoff.mk)"; \
	       echo "# commit $$commit"; \
	       echo "# database $(HANDOFF_ODB), parasitics $(PARASITICS), GDS from $(HANDOFF_GDS)"; \
	       sha256sum $(HANDOFF_ODB) | sed 's/^/# database sha256 /'; \
	       (cd $(HANDOFF) && sha256sum $(notdir $(HANDOFF_VIEWS) $(HANDOFF_REPORTS))); } > $@.new \
	  && mv $@.new $@

# Sign-off from a clean build folder. Every step runs; the summary line
# counts them and the target fails on any miss.
SIGNOFF_STEPS := rebuild signoff-run wide-space handoff scan-shift scan-shift-broken mbist-gate mbist-gate-icarus \
  mbist-gate-broken current-density grid-report clock-report clock-spread utilization signal-layers correlation \
  x-check

.PHONY: signoff rebuild signoff-run scan-shift current-density grid-report clock-report utilization \
  signal-layers correlation x-check check-cases signal-layers-cases grid-report-cases clock-spread \
  clock-spread-cases wide-space wide-space-cases
signoff:
	$(call run_steps,$(SIGNOFF_STEPS))

rebuild:
	$(MAKE) --no-print-directory clean-flow
	$(MAKE) --no-print-directory $(BUILD)/6_final.gds

# --record renews runs/signoff.csv from this run's figures: commit it after.
signoff-run:
	signoff run signoff/lodestar.toml --record -j $(SIGNOFF_CORES)

GATE_SIM ?= $(BUILD)/gatesim
GATE_SPEF ?= $(ROUTED:.odb=.spef)
GATE_SDF := $(GATE_SIM)/sdf/lodestar_slow.sdf $(GATE_SIM)/sdf/lodestar_fast.sdf

.PHONY: scan-shift-broken mbist-gate mbist-gate-icarus mbist-gate-broken sdf

scan-shift: scripts/scan_shift.sh scripts/gate_common.sh $(BUILD)/6_final.v
	SCAN_BUILD=$(GATE_SIM)/scan scripts/scan_shift.sh $(BUILD)/6_final.v $(BUILD)/scan_chains.txt

scan-shift-broken: scripts/scan_shift.sh scripts/gate_common.sh $(BUILD)/6_final.v
	SCAN_BUILD=$(GATE_SIM)/scan scripts/scan_shift.sh --broken $(BUILD)/6_final.v $(BUILD)/scan_chains.txt

# Full bench, Liberty-derived cell models, Verilator
mbist-gate: scripts/gate_mbist.sh scripts/gate_common.sh $(BUILD)/6_final.v
	GATE_BUILD=$(GATE_SIM)/mbist scripts/gate_mbist.sh $(BUILD)/6_final.v mbist

# BIST through the TAP alone, kit cell models, Icarus
mbist-gate-icarus: scripts/gate_mbist.sh scripts/gate_common.sh $(BUILD)/6_final.v
	GATE_BUILD=$(GATE_SIM)/mbist GATE_TIME_LIMIT=3600 scripts/gate_mbist.sh --kit-models \
	  --simulator icarus $(BUILD)/6_final.v

# The same with port B of one macro held at zero: passes only when that
# engine alone fails
mbist-gate-broken: scripts/gate_mbist.sh scripts/gate_common.sh $(BUILD)/6_final.v
	GATE_BUILD=$(GATE_SIM)/mbist GATE_TIME_LIMIT=3600 scripts/gate_mbist.sh --kit-models \
	  --simulator icarus --broken $(BUILD)/6_final.v

sdf: $(GATE_SDF)
$(GATE_SDF) &: $(BUILD)/6_final.odb $(GATE_SPEF) scripts/write_sdf.tcl $(SETUP) | $(LOGS)
	BUILD_DIR=$(GATE_SIM)/sdf NUM_CORES=1 ODB=$(BUILD)/6_final.odb SPEF=$(GATE_SPEF) \
	  SDF_DIR=$(GATE_SIM)/sdf $(OPENROAD) -threads 1 scripts/write_sdf.tcl > $(LOGS)/write_sdf.log 2>&1 \
	  || { tail -20 $(LOGS)/write_sdf.log; exit 1; }

# Scan shift and BIST with the slow or the fast SDF, Icarus. Both commands
# run, and the target fails when either does. The Icarus copy of the SDF
# merges each SRAM bus's bit paths into one path (the models' own paths are
# per bus), and leaves out wire delays, COND paths (each has a plain path
# on the same pins) and timing checks, which Icarus does not run. Each run
# takes 35 to 45 minutes, so these are not among the sign-off steps.
gate-sdf-%: $(GATE_SIM)/sdf/lodestar_%.sdf scripts/scan_shift.sh scripts/gate_mbist.sh \
  scripts/gate_common.sh
	status=0; \
	SCAN_BUILD=$(GATE_SIM)/scan SCAN_TIME_LIMIT=7200 scripts/scan_shift.sh --simulator icarus \
	  --sdf $< $(BUILD)/6_final.v $(BUILD)/scan_chains.txt || status=1; \
	GATE_BUILD=$(GATE_SIM)/mbist GATE_TIME_LIMIT=7200 scripts/gate_mbist.sh --kit-models \
	  --simulator icarus --sdf $< $(BUILD)/6_final.v || status=1; \
	exit $$status

current-density: scripts/current_density.py
	openroad -python -no_init -exit -threads 1 scripts/current_density.py --ir build/signoff/$(DESIGN)/ir \
	  --db $(BUILD)/6_final.odb --report $(BUILD)/reports/current_density.rpt

# On the routed extraction, each corner with its own RC, in every mode
clock-report: scripts/clock_report.tcl $(ROUTED:.odb=.spef)
	for corner in slow fast; do for mode in $(MODES); do \
	  NUM_CORES=1 ODB=$(BUILD)/6_final.odb CORNER=$$corner MODE=$$mode \
	    SPEF=$(basename $(ROUTED))_$$corner.spef $(OPENROAD) scripts/clock_report.tcl || exit 1; \
	done; done

# core_clk registers within 0.5 ns of their mean and 3.0 ns of insertion at
# slow in every mode, and every SRAM clock pin ahead of that mean
CLOCK_REPORTS := $(foreach mode,$(MODES),$(BUILD)/reports/6_final_clocks_$(if $(filter func,$(mode)),,$(mode)_)slow.rpt)

clock-spread: scripts/clock_spread.py
	python3 scripts/clock_spread.py $(CLOCK_REPORTS)

utilization: scripts/utilization.tcl
	NUM_CORES=1 ODB=$(BUILD)/6_final.odb $(OPENROAD) scripts/utilization.tcl

x-check: scripts/xcheck.sh
	scripts/xcheck.sh

# Grid report from the run's report.json and ir folder, and the database
# that its ir step read (checked against the run's sha256)
grid-report: scripts/grid_report.py scripts/current_density.py
	openroad -python -no_init -exit -threads 1 scripts/grid_report.py --signoff build/signoff/$(DESIGN) \
	  --out $(BUILD)/reports/grid

# Signal wiring on Metal1 to Metal5, in place of sign-off's top layer item
signal-layers: scripts/signal_layers.tcl
	ODB=$(BUILD)/6_final.odb REPORT=$(BUILD)/reports/signal_layers.rpt $(OPENROAD) scripts/signal_layers.tcl

# TopMetal2 space beside wide lines (TM2.bR), which neither sign-off's drc
# nor the kit's deck reports
wide-space: scripts/wide_space.py $(BUILD)/6_final.gds
	mkdir -p $(BUILD)/reports
	klayout -b -r scripts/wide_space.py -rd gds=$(BUILD)/6_final.gds -rd report=$(BUILD)/reports/wide_space.rpt

# The flow's timing beside sign-off's on the routed database
correlation: scripts/correlation.tcl $(ROUTED:.odb=.spef)
	ODB=$(ROUTED) SPEF_BASE=$(basename $(ROUTED)) SIGNOFF=build/signoff/$(DESIGN) \
	  REPORT=$(BUILD)/reports/correlation.rpt $(OPENROAD) scripts/correlation.tcl

# The project's own checks on bad inputs
check-cases: signal-layers-cases grid-report-cases clock-spread-cases wide-space-cases

# A bad case counts only when the check exits with 1 and its report names
# the planted fault, so a crash or an unreadable case does not pass.
SIGNAL_LAYER_CASES := tests/cases/signal_layers
SIGNAL_LAYER_RUNS := $(BUILD)/reports/signal_layer_cases
bad_signal_layer_case = rm -f $(SIGNAL_LAYER_RUNS)/$(1).rpt; \
  DEF=$(SIGNAL_LAYER_CASES)/$(1).def REPORT=$(SIGNAL_LAYER_RUNS)/$(1).rpt \
  $(OPENROAD) scripts/signal_layers.tcl > $(SIGNAL_LAYER_RUNS)/$(1).log 2>&1; \
  test $$? -eq 1 && grep -qxF '  $(2)' $(SIGNAL_LAYER_RUNS)/$(1).rpt

signal-layers-cases: scripts/signal_layers.tcl $(wildcard $(SIGNAL_LAYER_CASES)/*.def)
	mkdir -p $(SIGNAL_LAYER_RUNS)
	$(call bad_signal_layer_case,top_wire,n2 has a wire on TopMetal1)
	$(call bad_signal_layer_case,top_special,n2 has a special wire on TopMetal1)
	$(call bad_signal_layer_case,stray_pin,port probe has a pin on TopMetal2 off its own pad)
	$(call bad_signal_layer_case,empty,no signal or clock net)
	DEF=$(SIGNAL_LAYER_CASES)/good.def REPORT=$(SIGNAL_LAYER_RUNS)/good.rpt \
	  $(OPENROAD) scripts/signal_layers.tcl

# The hand-made case must pass, and its copy with one strap's current
# raised must fail with exit 1 (a limit exceeded), not 2 (an input not read).
GRID_CASE := tests/cases/grid_report
GRID_CASE_LEF := $(FLOW_HOME)/platforms/ihp-sg13g2/lef
GRID_CASE_RUN := openroad -python -no_init -exit -threads 1 scripts/grid_report.py \
  --def $(GRID_CASE)/grid.def --cell-lef $(GRID_CASE_LEF)/sg13g2_stdcell.lef $(GRID_CASE_LEF)/sg13g2_io.lef \
  --keepout 600 600 700 700 --nets VDD

grid-report-cases: scripts/grid_report.py scripts/current_density.py
	$(GRID_CASE_RUN) --signoff $(GRID_CASE)/pass --out $(BUILD)/reports/grid_case_pass
	$(GRID_CASE_RUN) --signoff $(GRID_CASE)/over --out $(BUILD)/reports/grid_case_over; \
	  status=$$?; if [ $$status -ne 1 ]; then echo "grid case over: exit $$status, expected 1"; exit 1; fi

# Each bad case must exit 1 and name its marker, each good case exit 0,
# and the case without TopMetal2 exit 2
WIDE_SPACE_RUNS := $(BUILD)/reports/wide_space_cases
comma := ,
wide_space_case = klayout -b -r scripts/wide_space.py -rd gds=$(WIDE_SPACE_RUNS)/$(1).gds \
  -rd report=$(WIDE_SPACE_RUNS)/$(1).rpt > $(WIDE_SPACE_RUNS)/$(1).log 2>&1; \
  status=$$?; cat $(WIDE_SPACE_RUNS)/$(1).log; \
  test $$status -eq $(2) && grep -qF '$(3)' $(WIDE_SPACE_RUNS)/$(1).log

wide-space-cases: scripts/wide_space.py tests/cases/wide_space/make_cases.py
	rm -rf $(WIDE_SPACE_RUNS)
	klayout -b -r tests/cases/wide_space/make_cases.py -rd out=$(WIDE_SPACE_RUNS)
	$(call wide_space_case,wide_pair,1,TM2.bR space 4.000 um beside a wide line over 200.000 um at (100.00$(comma) 12.00))
	$(call wide_space_case,one_wide,1,TM2.bR space 4.500 um beside a wide line over 60.000 um at (30.00$(comma) 12.25))
	$(call wide_space_case,spaced,0,no marker)
	$(call wide_space_case,narrow,0,no marker)
	$(call wide_space_case,short_run,0,no marker)
	$(call wide_space_case,inductor,0,no marker)
	$(call wide_space_case,no_metal,2,no TopMetal2 shape outside IND)

# Each bad case must exit 1 and name its miss; an unread report exits 2
CLOCK_SPREAD_CASES := tests/cases/clock_spread
bad_clock_spread_case = python3 scripts/clock_spread.py $(CLOCK_SPREAD_CASES)/$(1).rpt \
  > $(BUILD)/reports/clock_spread_$(1).log; \
  status=$$?; cat $(BUILD)/reports/clock_spread_$(1).log; \
  test $$status -eq $(3) && grep -qF '$(2)' $(BUILD)/reports/clock_spread_$(1).log

clock-spread-cases: scripts/clock_spread.py $(wildcard $(CLOCK_SPREAD_CASES)/*.rpt)
	mkdir -p $(BUILD)/reports
	python3 scripts/clock_spread.py $(CLOCK_SPREAD_CASES)/pass.rpt $(CLOCK_SPREAD_CASES)/fast_only.rpt
	$(call bad_clock_spread_case,early_register,earliest register 0.546 ns under the mean,1)
	$(call bad_clock_spread_case,late_register,latest register 0.533 ns over the mean,1)
	$(call bad_clock_spread_case,insertion,insertion 3.050 ns,1)
	$(call bad_clock_spread_case,late_sram,latest SRAM pin 2.372 ns not before the register mean,1)
	$(call bad_clock_spread_case,fast_only,no slow-corner report,2)
	$(call bad_clock_spread_case,unread,unread line,2)
