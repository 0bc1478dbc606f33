# Clock tree, routing, ECO, final views and GDS, after placement

PYTHON ?= $(PYTHON_EXE)

.PHONY: cts route eco final gds

cts: $(OUT_DIR)/5_1_cts.odb
route: $(OUT_DIR)/5_3_route.odb
eco: $(OUT_DIR)/5_4_eco.odb
final: $(OUT_DIR)/6_final.odb
gds: $(OUT_DIR)/6_final.gds

$(OUT_DIR)/5_1_cts.sha256: STAMP_INPUTS = $(OUT_DIR)/5_place.odb $(FLOW) flow/cts.tcl flow/diodes.tcl $(CONSTRAINTS)
$(OUT_DIR)/5_1_cts.sha256: STAMP_SETTINGS = NUM_THREADS=$(NUM_THREADS)
$(OUT_DIR)/5_1_cts.sha256: $(OUT_DIR)/5_place.odb FORCE
	$(stamp)

$(OUT_DIR)/5_1_cts.odb: $(OUT_DIR)/5_1_cts.sha256
	$(call run_openroad,flow/cts.tcl,5_1_cts)

# The route stage also leaves the globally routed database, 5_2_grt.odb.
$(OUT_DIR)/5_3_route.sha256: STAMP_INPUTS = $(OUT_DIR)/5_1_cts.odb $(FLOW) flow/route.tcl $(CONSTRAINTS)
$(OUT_DIR)/5_3_route.sha256: STAMP_SETTINGS = NUM_THREADS=$(NUM_THREADS)
$(OUT_DIR)/5_3_route.sha256: $(OUT_DIR)/5_1_cts.odb FORCE
	$(stamp)

$(OUT_DIR)/5_3_route.odb: $(OUT_DIR)/5_3_route.sha256
	$(call run_openroad,flow/route.tcl,5_3_route)

$(OUT_DIR)/5_4_eco.sha256: STAMP_INPUTS = $(OUT_DIR)/5_3_route.odb $(FLOW) flow/eco.tcl $(CONSTRAINTS)
$(OUT_DIR)/5_4_eco.sha256: STAMP_SETTINGS = NUM_THREADS=$(NUM_THREADS)
$(OUT_DIR)/5_4_eco.sha256: $(OUT_DIR)/5_3_route.odb FORCE
	$(stamp)

$(OUT_DIR)/5_4_eco.odb: $(OUT_DIR)/5_4_eco.sha256
	$(call run_openroad,flow/eco.tcl,5_4_eco)

# The final stage also writes the netlist, DEF, SDC and each corner's SPEF beside the database.
$(OUT_DIR)/6_final.sha256: STAMP_INPUTS = $(OUT_DIR)/5_4_eco.odb $(FLOW) flow/finish.tcl $(CONSTRAINTS)
$(OUT_DIR)/6_final.sha256: STAMP_SETTINGS = NUM_THREADS=$(NUM_THREADS)
$(OUT_DIR)/6_final.sha256: $(OUT_DIR)/5_4_eco.odb FORCE
	$(stamp)

$(OUT_DIR)/6_final.odb: $(OUT_DIR)/6_final.sha256
	$(call run_openroad,flow/finish.tcl,6_final)

$(OUT_DIR)/6_final.def $(OUT_DIR)/6_final.v: $(OUT_DIR)/6_final.odb
	@test -s $@

$(OUT_DIR)/6_final_gds.sha256: STAMP_INPUTS = $(OUT_DIR)/6_final.def flow/gds.py
$(OUT_DIR)/6_final_gds.sha256: STAMP_SETTINGS = PDK_ROOT=$(PDK_ROOT)
$(OUT_DIR)/6_final_gds.sha256: $(OUT_DIR)/6_final.def FORCE
	$(stamp)

$(OUT_DIR)/6_final.gds: $(OUT_DIR)/6_final_gds.sha256
	@mkdir -p $(LOGS) $(OUT_DIR)/reports
	@test -n "$(PYTHON)" || { echo "PYTHON_EXE is not set: a Python with the klayout module is needed"; exit 1; }
	@start=$$(date +%s); \
	$(PYTHON) flow/gds.py $(OUT_DIR)/6_final.def $@ 2>&1 | tee $(LOGS)/6_final_gds.log; \
	echo "run time $$(( $$(date +%s) - start )) s" | tee $(OUT_DIR)/reports/6_final_gds.rpt
	@test -s $@
