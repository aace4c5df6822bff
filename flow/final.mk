# Final database and GDS

.PHONY: final gds
final: $(BUILD)/6_final.odb
gds: $(BUILD)/6_final.gds

# ROUTED may name another routed database, for a trial of these stages.
ROUTED ?= $(BUILD)/5_5_eco.odb
export ROUTED

KIT_KLAYOUT := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout

$(eval $(call stamp,6_final,flow/6_final.tcl $(SETUP) $(ROUTED)))
$(eval $(call stamp,6_final_gds,flow/gds.py $(BUILD)/6_final.def $(BUILD)/6_final.stream.json))

# The final stage also writes the DEF, the netlist and the list of views
# for the stream-out, so the four are made together.
$(BUILD)/6_final.odb $(BUILD)/6_final.def $(BUILD)/6_final.v $(BUILD)/6_final.stream.json &: \
  $(BUILD)/6_final.inputs
	$(OPENROAD) flow/6_final.tcl > $(LOGS)/6_final.log 2>&1 || { tail -25 $(LOGS)/6_final.log; exit 1; }

# The seal ring comes from the kit's PCell library, which KLayout loads
# only with the kit's technology and path.
$(BUILD)/6_final.gds: $(BUILD)/6_final_gds.inputs
	PDK=ihp-sg13g2 KLAYOUT_PATH=$(KIT_KLAYOUT) klayout -n sg13g2 -zz -r flow/gds.py \
	  -rd def_file=$(BUILD)/6_final.def -rd gds_file=$@ > $(LOGS)/6_final_gds.log 2>&1 \
	  || { tail -25 $(LOGS)/6_final_gds.log; exit 1; }
