# Waveform math engine: synthesis and the physical flow through placement

DESIGN      ?= wme
TAPS        ?= 5
NUM_THREADS ?= 4
OUT_DIR     ?= build/$(DESIGN)
OPENROAD    ?= openroad
YOSYS       ?= yosys
SCRATCH     ?= $(OUT_DIR)/check-floorplan-bad
IMAGE       ?= runs/$(DESIGN)_place.png

export OUT_DIR NUM_THREADS TAPS

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec
.DELETE_ON_ERROR:

RTL          := $(wildcard rtl/*.sv)
CONSTRAINTS  := constraints/wme.sdc constraints/grade.tcl
FLOW         := flow/config.tcl flow/common.tcl flow/layer_rc.tcl
LOGS         := $(OUT_DIR)/logs

.PHONY: synth floorplan pdn place flow-ci check-floorplan check-floorplan-bad layout-image FORCE
FORCE:

synth: $(OUT_DIR)/1_synth.v
floorplan: $(OUT_DIR)/2_floorplan.odb
pdn: $(OUT_DIR)/4_pdn.odb
place: $(OUT_DIR)/5_place.odb

# Content stamps
# A stage reruns when the sha256 of its inputs changes. The stamp is rewritten only then, so file
# dates from a fresh checkout do not matter.
define stamp
	@mkdir -p $(@D)
	@{ echo "$(STAMP_SETTINGS)"; sha256sum $(STAMP_INPUTS); } | sha256sum | cut -c1-64 > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@F) changed"; fi
endef

# Stage runner: log, run time, and the output only when the tool ends cleanly
define run_openroad
	@mkdir -p $(LOGS)
	@start=$$(date +%s); \
	$(OPENROAD) -threads $(NUM_THREADS) -no_init -exit $(1) 2>&1 | tee $(LOGS)/$(2).log; \
	echo "run time $$(( $$(date +%s) - start )) s" | tee -a $(OUT_DIR)/reports/$(2).rpt
endef

$(OUT_DIR)/1_synth.sha256: STAMP_INPUTS = design.json $(RTL) flow/synth.tcl
$(OUT_DIR)/1_synth.sha256: STAMP_SETTINGS = TAPS=$(TAPS)
$(OUT_DIR)/1_synth.sha256: FORCE
	$(stamp)

$(OUT_DIR)/1_synth.v: $(OUT_DIR)/1_synth.sha256
	@mkdir -p $(LOGS) $(OUT_DIR)/reports
	@start=$$(date +%s); \
	$(YOSYS) -c flow/synth.tcl 2>&1 | tee $(LOGS)/1_synth.log > /dev/null; \
	echo "run time $$(( $$(date +%s) - start )) s" | tee $(OUT_DIR)/reports/1_synth.rpt
	@test -s $@

$(OUT_DIR)/2_floorplan.sha256: STAMP_INPUTS = $(OUT_DIR)/1_synth.v $(FLOW) flow/floorplan.tcl \
  flow/scan.tcl flow/macros.tcl flow/pins.tcl flow/spares.tcl $(CONSTRAINTS)
$(OUT_DIR)/2_floorplan.sha256: STAMP_SETTINGS = NUM_THREADS=$(NUM_THREADS)
$(OUT_DIR)/2_floorplan.sha256: $(OUT_DIR)/1_synth.v FORCE
	$(stamp)

$(OUT_DIR)/2_floorplan.odb: $(OUT_DIR)/2_floorplan.sha256
	$(call run_openroad,flow/floorplan.tcl,2_floorplan)

$(OUT_DIR)/4_pdn.sha256: STAMP_INPUTS = $(OUT_DIR)/2_floorplan.odb $(FLOW) flow/pdn.tcl $(CONSTRAINTS)
$(OUT_DIR)/4_pdn.sha256: STAMP_SETTINGS = NUM_THREADS=$(NUM_THREADS)
$(OUT_DIR)/4_pdn.sha256: $(OUT_DIR)/2_floorplan.odb FORCE
	$(stamp)

$(OUT_DIR)/4_pdn.odb: $(OUT_DIR)/4_pdn.sha256
	$(call run_openroad,flow/pdn.tcl,4_pdn)

$(OUT_DIR)/5_place.sha256: STAMP_INPUTS = $(OUT_DIR)/4_pdn.odb $(FLOW) flow/place.tcl flow/scan.tcl \
  $(CONSTRAINTS)
$(OUT_DIR)/5_place.sha256: STAMP_SETTINGS = NUM_THREADS=$(NUM_THREADS)
$(OUT_DIR)/5_place.sha256: $(OUT_DIR)/4_pdn.odb FORCE
	$(stamp)

$(OUT_DIR)/5_place.odb: $(OUT_DIR)/5_place.sha256
	$(call run_openroad,flow/place.tcl,5_place)

# Floorplan and scan targets on the placed database
check-floorplan: $(OUT_DIR)/5_place.odb
	@mkdir -p $(LOGS)
	$(OPENROAD) -no_init -exit scripts/check_floorplan.tcl 2>&1 | tee $(LOGS)/check_floorplan.log

# The check must reject a database with a macro turned, a cell in the pin channel, one chain cut
# short and a spare cell missing from its cluster. This target passes only when it does.
define break_database
source flow/config.tcl
read_db $$::env(CHECK_PLACED)
set block [ord::get_db_block]
set core [$$block getCoreArea]
set unit [$$block getDbUnitsPerMicron]
foreach inst [$$block getInsts] {
  set name [$$inst getName]
  if {[[$$inst getMaster] getName] eq $$coef_master && [regexp $$source_regexp $$name -> source] && $$source == 0} {
    set x [[$$inst getBBox] xMin]
    set y [[$$inst getBBox] yMin]
    $$inst setPlacementStatus PLACED
    $$inst setOrient R0
    $$inst setLocation $$x $$y
    $$inst setPlacementStatus FIRM
    puts "turned $$name to R0"
    break
  }
}
foreach inst [$$block getInsts] {
  if {[[$$inst getMaster] isCore]} {
    $$inst setLocation [expr {[$$core xMin] + 100 * $$unit}] [expr {[$$core yMax] - round($$pin_channel / 2 * $$unit)}]
    puts "moved [$$inst getName] into the pin channel"
    break
  }
}
# the port buffer, if any, sits between scan_in[0] and the first flop of chain 0
set net [[$$block findBTerm "$$scan_in_port\[0\]"] getNet]
foreach step {port buffer} {
  foreach iterm [$$net getITerms] {
    if {[[$$iterm getMTerm] getName] eq "SCD"} {
      $$iterm disconnect
      puts "cut chain 0 at [[$$iterm getInst] getName]"
      set net ""
      break
    }
  }
  if {$$net eq ""} {
    break
  }
  foreach iterm [$$net getITerms] {
    if {[$$iterm isInputSignal] && [[[$$iterm getInst] getMaster] getName] eq "sg13g2_buf_4"} {
      set net [[[$$iterm getInst] findITerm X] getNet]
      break
    }
  }
}
foreach inst [$$block getInsts] {
  if {[string match $${spare_prefix}*_xor2_* [$$inst getName]]} {
    foreach iterm [$$inst getITerms] {
      if {[$$iterm getNet] ne "NULL"} {
        [$$iterm getNet] setDoNotTouch 0
      }
    }
    $$inst setDoNotTouch 0
    puts "removed spare cell [$$inst getName]"
    odb::dbInst_destroy $$inst
    break
  }
}
write_db $$::env(CHECK_BROKEN)
endef
export break_database

check-floorplan-bad: $(OUT_DIR)/5_place.odb
	@rm -rf $(SCRATCH) && mkdir -p $(SCRATCH)
	cp $(OUT_DIR)/2_floorplan.odb $(SCRATCH)/
	printf '%s\n' "$$break_database" | CHECK_PLACED=$(OUT_DIR)/5_place.odb CHECK_BROKEN=$(SCRATCH)/5_place.odb \
	  $(OPENROAD) -no_init -exit /dev/stdin > $(SCRATCH)/break.log 2>&1
	@grep -E '^(turned|moved|cut|removed)' $(SCRATCH)/break.log
	@if OUT_DIR=$(SCRATCH) $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl > $(SCRATCH)/check.log 2>&1; then \
	  cat $(SCRATCH)/check.log; echo "check_floorplan passed a broken database"; exit 1; fi
	@grep -E '^(FAIL|ERROR)' $(SCRATCH)/check.log
	@for item in orientation keep-out chains spares; do \
	  grep -q "^FAIL $$item" $(SCRATCH)/check.log || { echo "check_floorplan missed the broken $$item"; exit 1; }; \
	done
	@echo "check_floorplan rejected the broken database"


# Scan shift simulation through every chain (Icarus)
SCAN_NETLIST ?= $(OUT_DIR)/5_place.v

$(OUT_DIR)/5_place.v: $(OUT_DIR)/5_place.odb
	@mkdir -p $(LOGS)
	printf '%s\n' 'read_db $<' 'write_verilog $@' | \
	  $(OPENROAD) -threads $(NUM_THREADS) -no_init -exit /dev/stdin > $(LOGS)/5_place_verilog.log 2>&1

.PHONY: scan-shift scan-shift-bad xreset xreset-synth
scan-shift: $(SCAN_NETLIST)
	SCAN_DIR=$(OUT_DIR)/scan scripts/scan_shift.sh $<

# Passes only when the shift check rejects a copy with one chain broken
scan-shift-bad: $(SCAN_NETLIST)
	SCAN_DIR=$(OUT_DIR)/scan scripts/scan_shift.sh --self-test $<

# Four-state reset simulation (Icarus), on the RTL and on the synthesized netlist
xreset:
	scripts/xreset.sh
	scripts/xreset.sh --self-test

xreset-synth: $(OUT_DIR)/1_synth.v
	scripts/xreset.sh --scan-out-open $(OUT_DIR)/1_synth.v

flow-ci: place check-floorplan check-floorplan-bad scan-shift scan-shift-bad xreset

# Named paths of the tree stage's database, read before routing: gate enables, source inputs to the
# ready registers, the biquad loop stages and hold at the macro inputs
.PHONY: placed-paths
placed-paths: $(OUT_DIR)/5_1_cts.odb
	@mkdir -p $(LOGS)
	$(OPENROAD) -threads $(NUM_THREADS) -no_init -exit scripts/placed_paths.tcl 2>&1 | tee $(LOGS)/placed_paths.log

# Setup paths from the source ports of PATHS_STAGE (5_place, 5_1_cts, or 5_3_route with PATHS_SPEF)
.PHONY: port-paths
PATHS_STAGE ?= 5_1_cts
port-paths:
	@mkdir -p $(LOGS)
	PATHS_STAGE=$(PATHS_STAGE) $(OPENROAD) -threads $(NUM_THREADS) -no_init -exit scripts/port_paths.tcl 2>&1 | \
	  tee $(LOGS)/port_paths.log

# Placed layout picture for the run records
layout-image: $(OUT_DIR)/5_place.odb
	@mkdir -p $(dir $(IMAGE))
	printf '%s\n' 'source flow/common.tcl' 'load_stage $$out_dir/5_place.odb' 'write_layout_image $(IMAGE)' | \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -exit /dev/stdin
	@ls -l $(IMAGE)

# Clock tree, routing, final views and GDS
include flow/backend.mk

# Clock trunks, clock figures and the hand-off summary, on the final database
# Both reports are written even when a rule is broken, so that every figure can be read, and
# clock-trunks and clock-report then fail on them. Exit 2 (missing file, no routed clock wires, a
# corner session that failed) stops the build.
PYTHON3 ?= python3

$(OUT_DIR)/reports/clock_trunks.rpt: $(OUT_DIR)/6_final.odb scripts/clock_trunks.tcl flow/config.tcl
	@mkdir -p $(LOGS)
	$(OPENROAD) -no_init -exit scripts/clock_trunks.tcl > $(LOGS)/clock_trunks.log 2>&1 || test $$? -eq 1
	@tail -1 $(LOGS)/clock_trunks.log

$(OUT_DIR)/reports/clock_report.rpt: $(OUT_DIR)/6_final.odb $(OUT_DIR)/2_floorplan.odb scripts/clock_report.tcl \
  $(FLOW) $(CONSTRAINTS)
	@mkdir -p $(LOGS)
	$(OPENROAD) -threads $(NUM_THREADS) -no_init -exit scripts/clock_report.tcl > $(LOGS)/clock_report.log 2>&1 || test $$? -eq 1
	@tail -1 $(LOGS)/clock_report.log
	@test -s $@

.PHONY: clock-trunks clock-trunks-bad clock-report clock-report-bad clock-images summary summary-bad
clock-trunks: $(OUT_DIR)/reports/clock_trunks.rpt
	@grep -q '^clock_trunks: PASS' $< || { grep -m 20 '^FAIL' $<; tail -1 $<; exit 1; }

clock-report: $(OUT_DIR)/reports/clock_report.rpt
	@test -s $< && ! grep '^ERROR' $<

# Pictures of the final database: the clock trunks alone (trunk wires on Metal4 and Metal5 over the
# outline and macros) and the whole routed layout. Leaf nets are shown as signals and every
# standard cell is taken out, in this session only, so that the trunk picture holds nothing else.
TRUNK_IMAGE ?= runs/$(DESIGN)_trunks.png
ROUTE_IMAGE ?= runs/$(DESIGN)_route.png

define clock_images
read_db $$::env(LAYOUT_DB)
save_image -resolution 3.5 -display_option {Nets/Power false} -display_option {Nets/Ground false} $$::env(ROUTE_IMAGE)
set block [ord::get_db_block]
foreach net [$$block getNets] {
  if {[$$net getSigType] eq "CLOCK" && [$$net getNonDefaultRule] eq "NULL"} {
    $$net setSigType SIGNAL
  }
}
foreach net [$$block getNets] {
  $$net setDoNotTouch 0
}
foreach inst [$$block getInsts] {
  if {![[$$inst getMaster] isBlock]} {
    $$inst setDoNotTouch 0
    odb::dbInst_destroy $$inst
  }
}
set options {}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$$layer getType] in {ROUTING CUT}} {
    lappend options -display_option [list Layers/[$$layer getName] [expr {[$$layer getName] in {Metal4 Metal5}}]]
  }
}
foreach kind {Signal Power Ground} {
  lappend options -display_option [list Nets/$$kind false]
}
save_image -resolution 2.0 {*}$$options $$::env(TRUNK_IMAGE)
endef
export clock_images

clock-images: $(OUT_DIR)/6_final.odb
	@mkdir -p $(dir $(TRUNK_IMAGE)) $(dir $(ROUTE_IMAGE))
	printf '%s\n' "$$clock_images" | LAYOUT_DB=$< TRUNK_IMAGE=$(TRUNK_IMAGE) ROUTE_IMAGE=$(ROUTE_IMAGE) \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -exit /dev/stdin
	@ls -l $(TRUNK_IMAGE) $(ROUTE_IMAGE)

# Each passes only when its script rejects broken copies of the final database
clock-trunks-bad: $(OUT_DIR)/6_final.odb
	@mkdir -p $(LOGS)
	SELF_TEST=1 $(OPENROAD) -no_init -exit scripts/clock_trunks.tcl 2>&1 | tee $(LOGS)/clock_trunks_bad.log

clock-report-bad: $(OUT_DIR)/6_final.odb $(OUT_DIR)/2_floorplan.odb
	@mkdir -p $(LOGS)
	SELF_TEST=1 $(OPENROAD) -threads $(NUM_THREADS) -no_init -exit scripts/clock_report.tcl 2>&1 | \
	  tee $(LOGS)/clock_report_bad.log

# Trunk keep-out, held ECO route and abstract comparison

# The route and ECO stages and the trunk report also rerun when the layout procedures or the held
# route change.
$(OUT_DIR)/5_3_route.sha256: STAMP_INPUTS += flow/layout.tcl flow/trunk_keepout.tcl flow/spare_keepout.tcl flow/diodes.tcl
$(OUT_DIR)/5_4_eco.sha256: STAMP_INPUTS += flow/layout.tcl flow/trunk_keepout.tcl flow/spare_keepout.tcl flow/diodes.tcl \
  flow/route_held.tcl
$(OUT_DIR)/reports/clock_trunks.rpt: flow/layout.tcl

# ECO stage on a copy of the routed database, started by test margins: every endpoint with less
# slack than they give counts as a miss. The held route must end with no router violation, and the
# trunk check must pass on its result.
ECO_TEST_DIR          ?= $(OUT_DIR)/eco-test
ECO_TEST_SETUP_MARGIN ?= 0.0
ECO_TEST_HOLD_MARGIN  ?= 0.05

.PHONY: eco-test lef-table lef-compare lef-compare-bad
eco-test: $(OUT_DIR)/5_3_route.odb
	@rm -rf $(ECO_TEST_DIR) && mkdir -p $(ECO_TEST_DIR)/reports
	cp $< $(ECO_TEST_DIR)/
	OUT_DIR=$(ECO_TEST_DIR) ECO_TEST_SETUP_MARGIN=$(ECO_TEST_SETUP_MARGIN) ECO_TEST_HOLD_MARGIN=$(ECO_TEST_HOLD_MARGIN) \
	  $(OPENROAD) -threads $(NUM_THREADS) -no_init -exit flow/eco.tcl > $(ECO_TEST_DIR)/eco.log 2>&1 \
	  || { tail -20 $(ECO_TEST_DIR)/eco.log; exit 1; }
	@test -s $(ECO_TEST_DIR)/5_4_eco_nets.txt || { echo "eco-test: the margins started no repair"; exit 1; }
	@grep -E '^(ECO:|router violations|routed nets)' $(ECO_TEST_DIR)/reports/5_4_eco*.rpt
	LAYOUT_DB=$(ECO_TEST_DIR)/5_4_eco.odb TRUNK_REPORT=$(ECO_TEST_DIR)/reports/clock_trunks.rpt OUT_DIR=$(ECO_TEST_DIR) \
	  $(OPENROAD) -no_init -exit scripts/clock_trunks.tcl > $(ECO_TEST_DIR)/clock_trunks.log 2>&1 \
	  || { tail -5 $(ECO_TEST_DIR)/clock_trunks.log; exit 1; }
	@tail -3 $(ECO_TEST_DIR)/clock_trunks.log | head -2

# Metal-only change on a final database, written to a folder of its own: the connections of a
# committed list, the changed nets and those over the pins they use routed again with every other
# wire held, then the final stage and GDS on the result. The start database is a released one, so
# the target rebuilds nothing before it.
METAL_CHANGE_START ?= $(OUT_DIR)/6_final.odb
METAL_CHANGE_LIST  ?= tests/cases/metal_change_trial.txt
METAL_CHANGE_BAD   ?= tests/cases/metal_change_refused.txt
METAL_CHANGE_DIR   ?= build/$(DESIGN)_metal

.PHONY: metal-change metal-change-bad
metal-change:
	@test -s $(METAL_CHANGE_START) || { echo "metal-change: no start database $(METAL_CHANGE_START)"; exit 1; }
	@test -n "$(PYTHON)" || { echo "PYTHON_EXE is not set: a Python with the klayout module is needed"; exit 1; }
	@rm -rf $(METAL_CHANGE_DIR) && mkdir -p $(METAL_CHANGE_DIR)/reports $(METAL_CHANGE_DIR)/logs
	@start=$$(date +%s); \
	OUT_DIR=$(METAL_CHANGE_DIR) METAL_CHANGE_START=$(METAL_CHANGE_START) METAL_CHANGE_LIST=$(METAL_CHANGE_LIST) \
	  $(OPENROAD) -threads $(NUM_THREADS) -no_init -exit flow/metal_change.tcl 2>&1 | \
	  tee $(METAL_CHANGE_DIR)/logs/metal_change.log > /dev/null; \
	echo "run time $$(( $$(date +%s) - start )) s" | tee -a $(METAL_CHANGE_DIR)/reports/metal_change.rpt
	@OUT_DIR=$(METAL_CHANGE_DIR) $(OPENROAD) -threads $(NUM_THREADS) -no_init -exit flow/finish.tcl 2>&1 | \
	  tee $(METAL_CHANGE_DIR)/logs/6_final.log > /dev/null
	$(PYTHON) flow/gds.py $(METAL_CHANGE_DIR)/6_final.def $(METAL_CHANGE_DIR)/6_final.gds 2>&1 | \
	  tee $(METAL_CHANGE_DIR)/logs/6_final_gds.log
	@test -s $(METAL_CHANGE_DIR)/6_final.gds
	@grep -hE '^([0-9]+ (changes|nets)|router violations|routed nets|  spare diode|run time)' \
	  $(METAL_CHANGE_DIR)/reports/metal_change*.rpt

# Passes only when the stage refuses every line of the bad list, run on the trial's result: a spare
# that the trial uses already, a cell outside the spares and a trunk net
metal-change-bad:
	@test -s $(METAL_CHANGE_DIR)/6_final.odb || { echo "metal-change-bad: no result of make metal-change"; exit 1; }
	@rm -rf $(METAL_CHANGE_DIR)/refused && mkdir -p $(METAL_CHANGE_DIR)/refused/reports
	@if OUT_DIR=$(METAL_CHANGE_DIR)/refused METAL_CHANGE_START=$(METAL_CHANGE_DIR)/6_final.odb \
	  METAL_CHANGE_LIST=$(METAL_CHANGE_BAD) METAL_CHANGE_CHECK_ONLY=1 \
	  $(OPENROAD) -no_init -exit flow/metal_change.tcl > $(METAL_CHANGE_DIR)/refused/check.log 2>&1; then \
	  echo "metal_change accepted $(METAL_CHANGE_BAD)"; exit 1; fi
	@grep -E '^(refused|Error)' $(METAL_CHANGE_DIR)/refused/check.log
	@lines=$$(grep -cvE '^\s*(#|$$)' $(METAL_CHANGE_BAD)); \
	refused=$$(grep -oE '^refused: line [0-9]+' $(METAL_CHANGE_DIR)/refused/check.log | sort -u | wc -l); \
	test "$$refused" -eq "$$lines" || { echo "metal_change refused $$refused of $$lines lines"; exit 1; }
	@for reason in "already in use" "outside the spares" "trunk net"; do \
	  grep -q "^refused: .*$$reason" $(METAL_CHANGE_DIR)/refused/check.log || \
	    { echo "metal_change missed the refusal: $$reason"; exit 1; }; \
	done
	@echo "metal_change refused every line of $(METAL_CHANGE_BAD)"

# The abstract must be a drop-in for release 1.1: same die, pin names, directions, layers and shapes.
# The table of 1.1 is written by lef-table from the final database of a release-1.1 build, with the
# same physical step of the hand-off.
LEF_TABLE         ?= tests/cases/abstract_release_1_1.txt
LEF_ABSTRACT      ?= $(HANDOFF_DIR)/$(DESIGN).lef
LEF_RELEASE_BUILD ?= $(RELEASE_ROOT)/1.1/build/$(DESIGN)_eco1
LEF_SCRATCH       ?= $(OUT_DIR)/lef-compare

lef-table:
	@rm -rf $(LEF_SCRATCH)/release && mkdir -p $(LEF_SCRATCH)/release
	OUT_DIR=$(LEF_RELEASE_BUILD) HANDOFF_DIR=$(LEF_SCRATCH)/release HANDOFF_STEP=physical \
	  $(OPENROAD) -no_init -exit flow/handoff.tcl > $(LEF_SCRATCH)/release/physical.log 2>&1
	$(PYTHON3) scripts/lef_compare.py table $(LEF_SCRATCH)/release/$(DESIGN).lef $(LEF_TABLE) \
	  --source "Abstract of release 1.1, written by scripts/lef_compare.py table from the LEF that the physical step of flow/handoff.tcl wrote of $(DESIGN)_eco1/6_final.odb in the build of release 1.1 (build commit cf425b7, records commit $(RELEASE_COMMIT_1.1))"

lef-compare:
	$(PYTHON3) scripts/lef_compare.py compare $(LEF_TABLE) $(LEF_ABSTRACT)

# Passes only when a moved pin, a renamed pin and a wider die are each rejected
lef-compare-bad:
	$(PYTHON3) scripts/lef_compare.py self-test $(LEF_TABLE) $(LEF_ABSTRACT) $(LEF_SCRATCH)/bad

# doc/summary.rst, after 'signoff run signoff/wme.toml', whose report.json the summary quotes when it
# judged this database; otherwise the summary quotes the final stage's report and says so.
summary: $(OUT_DIR)/reports/clock_trunks.rpt $(OUT_DIR)/reports/clock_report.rpt
	$(PYTHON3) scripts/summary.py --signoff $(SIGNOFF_OUT)/report.json

summary-bad: $(OUT_DIR)/reports/clock_trunks.rpt $(OUT_DIR)/reports/clock_report.rpt
	$(PYTHON3) scripts/summary.py --signoff $(SIGNOFF_OUT)/report.json --self-test

# Whole sign-off from a clean build: every stage to GDS, every check of the signoff command in all
# three modes, the project's own scripts on the final netlist and database, the one-page summary and
# the hand-off views. Each step runs even when an earlier one fails, and the target fails if any did.
.PHONY: signoff
SIGNOFF_JOBS ?= $(NUM_THREADS)
SIGNOFF_ARGS ?=
RELEASE      ?= 1.8

signoff: gds $(OUT_DIR)/6_final.v
	@status=0; \
	signoff run signoff/wme.toml -j $(SIGNOFF_JOBS) -D build=$(OUT_DIR) --out $(SIGNOFF_OUT) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) scan-shift scan-shift-bad SCAN_NETLIST=$(OUT_DIR)/6_final.v || status=1; \
	scripts/xreset.sh --scan-out-chained $(OUT_DIR)/6_final.v || status=1; \
	$(MAKE) clock-trunks clock-trunks-bad || status=1; \
	$(MAKE) clock-report clock-report-bad || status=1; \
	$(PYTHON3) scripts/summary.py --signoff $(SIGNOFF_OUT)/report.json --release $(RELEASE) || status=1; \
	$(PYTHON3) scripts/summary.py --signoff $(SIGNOFF_OUT)/report.json --self-test || status=1; \
	{ $(MAKE) handoff && $(MAKE) handoff-bad; } || status=1; \
	$(MAKE) lef-compare lef-compare-bad || status=1; \
	$(MAKE) antenna-gds antenna-gds-bad || status=1; \
	$(MAKE) signoff-window || status=1; \
	exit $$status

# Antenna ratios on the final GDS with the SRAMs' own metal and gates, which signoff's antenna check
# reads only from the SRAM views. The kit's deck is made stricter at run time and takes about half
# an hour.
.PHONY: antenna-gds antenna-gds-bad
antenna-gds: $(OUT_DIR)/6_final.gds
	@mkdir -p $(OUT_DIR)/reports
	$(PYTHON3) scripts/antenna_gds.py --gds $(OUT_DIR)/6_final.gds --top $(DESIGN) --out $(OUT_DIR)/antenna \
	  --threads $(NUM_THREADS) | tee $(OUT_DIR)/reports/antenna_gds.rpt

antenna-gds-bad:
	$(PYTHON3) scripts/antenna_gds.py --self-test

# Power and static drop in the workload's sustained window, on the final database of WINDOW_BUILD.
# It builds nothing, so run it after make signoff or point WINDOW_BUILD at another build.
.PHONY: signoff-window
WINDOW_BUILD ?= $(OUT_DIR)
WINDOW_OUT   ?= $(SIGNOFF_OUT)_window

signoff-window:
	signoff run signoff/wme_window.toml -j $(SIGNOFF_JOBS) --only power,ir,goals -D build=$(WINDOW_BUILD) \
	  --out $(WINDOW_OUT)

# Releases 1.0 to 1.5, each rebuilt from its own commit in a worktree under build/ by its own
# 'make signoff'. The 1.1 run rebuilds 1.0 first and then the ECO on it. Each commit named here is
# the records commit that follows the build commit and carries the recorded figures that the
# record check compares.
RELEASE_COMMIT_1.0 := 256a1bf
RELEASE_COMMIT_1.1 := 0a6a34e
RELEASE_COMMIT_1.2 := fc3c591
RELEASE_COMMIT_1.3 := ecb0de6
RELEASE_COMMIT_1.4 := 56535e8
RELEASE_COMMIT_1.5 := a96ff39
RELEASE_ROOT       ?= build/release

.PHONY: release-1.0 release-1.1 release-1.2 release-1.3 release-1.4 release-1.5
release-1.0 release-1.1 release-1.2 release-1.3 release-1.4 release-1.5: release-%:
	@mkdir -p $(RELEASE_ROOT)
	@if [ ! -e $(RELEASE_ROOT)/$*/.git ]; then \
	  git worktree add --detach $(RELEASE_ROOT)/$* $(RELEASE_COMMIT_$*); fi
	@test "$$(git -C $(RELEASE_ROOT)/$* rev-parse HEAD)" = "$$(git rev-parse $(RELEASE_COMMIT_$*)^{commit})" || \
	  { echo "$(RELEASE_ROOT)/$* is not at release $* ($(RELEASE_COMMIT_$*))"; exit 1; }
	@test -z "$$(git -C $(RELEASE_ROOT)/$* status --porcelain --untracked-files=no)" || \
	  { echo "$(RELEASE_ROOT)/$* has local changes"; exit 1; }
	$(MAKE) -C $(RELEASE_ROOT)/$* signoff NUM_THREADS=$(NUM_THREADS) SIGNOFF_JOBS=$(SIGNOFF_JOBS)

# Hand-off views, after sign-off has extracted and timed the final database
include flow/handoff.mk

# Formal checks of the clk_core units: release 1.2 against the working tree, the slot control
# before and after its 1.2 rework, the biquad's early selects, and each planted fault caught
.PHONY: formal
FORMAL_DIR  ?= build/formal
FORMAL_JOBS ?= 4

formal:
	FORMAL_DIR=$(FORMAL_DIR) JOBS=$(FORMAL_JOBS) tests/formal/formal.sh
