FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 4
DESIGN_JSON ?= design.json
DIE_FILE ?= flow/die.mk
SCAN_REPLACE_TCL ?= flow/scan_replace.tcl

WORK_HOME := $(CURDIR)/build/flow
RESULTS := $(WORK_HOME)/results/ihp-sg13g2/wharfe_rxeq/base
LOGS := $(WORK_HOME)/logs/ihp-sg13g2/wharfe_rxeq/base
STAMPS := $(WORK_HOME)/stamps
export TMPDIR := /tmp
comma := ,

ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(WORK_HOME) NUM_CORES=$(NUM_CORES) DESIGN_JSON=$(abspath $(DESIGN_JSON)) \
	DIE_FILE=$(abspath $(DIE_FILE)) SCAN_REPLACE_TCL=$(if $(SCAN_REPLACE_TCL),$(abspath $(SCAN_REPLACE_TCL)))
RTL_FILES = $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))


.PHONY: ci all synth die floorplan gplace place cts ci-flow check-floorplan check-floorplan-fails place-report \
	clock-insertion clock-insertion-fails capture-clock capture-clock-fails scan-sim clean-flow FORCE
all: place

# STAGES
# A stage runs only when the sha256 of its inputs, the settings of its sections of flow/config.mk and the previous
# stage's stamp differs from its own stamp. File dates are not used.
define stage
$(STAMPS)/$(1): $(if $(2),$(STAMPS)/$(2)) FORCE
	@mkdir -p $(STAMPS)
	@hash=$$$$(python3 scripts/stage_hash.py "$(if $(2),$(STAMPS)/$(2))" flow/config.mk "$(3)" $(4)) || exit 1; \
	 if [ "$$$$hash" = "$$$$(cat $$@ 2>/dev/null)" ]; then \
	   echo "$(1): inputs unchanged"; \
	 else \
	   echo "$(1): running"; $(5) && echo "$$$$hash" > $$@; \
	 fi
endef

YOSYS_INPUTS = $(DESIGN_JSON) $(RTL_FILES)
SDC_INPUTS = flow/wharfe_rxeq.sdc constraints/wharfe_rxeq_func.sdc
FLOORPLAN_INPUTS = $(DIE_FILE) flow/plan.tcl flow/pins.tcl flow/macros.tcl flow/rows.tcl flow/pdn.tcl \
	flow/post_floorplan.tcl $(SCAN_REPLACE_TCL)
CTS_INPUTS = flow/plan.tcl flow/clock_trunk.tcl flow/capture_leaf.tcl

# The constraints are copied in beside the netlist, so that a change to them does not rerun Yosys.
$(eval $(call stage,yosys,,SOURCES$(comma)MACROS$(comma)CORNERS$(comma)SYNTHESIS,$(YOSYS_INPUTS), \
	$(ORFS) do-yosys-canonicalize do-yosys))
$(eval $(call stage,synth,yosys,CONSTRAINTS,$(SDC_INPUTS), \
	cp flow/wharfe_rxeq.sdc $(RESULTS)/1_2_yosys.sdc && $(ORFS) do-1_synth))
$(eval $(call stage,floorplan,synth,FLOORPLAN,$(FLOORPLAN_INPUTS),$(ORFS) do-floorplan))
$(eval $(call stage,gplace,floorplan,PLACEMENT,flow/post_global_place.tcl flow/scan_stitch.tcl, \
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp))
$(eval $(call stage,place,gplace,PLACEMENT$(comma)REPAIR,,$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc))
$(eval $(call stage,cts,place,CLOCK TREE$(comma)REPAIR,$(CTS_INPUTS),$(ORFS) do-4_1_cts do-4_cts))

synth: $(STAMPS)/synth
cts: $(STAMPS)/cts
floorplan: $(STAMPS)/floorplan
gplace: $(STAMPS)/gplace
place: $(STAMPS)/place

# The die is computed once from the synthesized netlist and then kept in $(DIE_FILE).
die: $(STAMPS)/synth
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/die_area.tcl RUN_LOG_NAME_STEM=die_area

# CHECKS
# The flow through global placement must show no unconstrained endpoint, unmatched constraint, illegal macro or
# unconnected supply, and must keep to the floorplan rules.
ci-flow: $(STAMPS)/gplace
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/flow_checks.tcl RUN_LOG_NAME_STEM=flow_checks \
		CHECK_ODB=$(RESULTS)/3_3_place_gp.odb CHECK_LEGAL=0
	$(MAKE) --no-print-directory check-floorplan CHECK_ODB=$(RESULTS)/3_3_place_gp.odb CHECK_LEGAL=0

CHECK_ODB ?= $(RESULTS)/3_place.odb
CHECK_LEGAL ?= 1
check-floorplan:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan \
		CHECK_ODB=$(CHECK_ODB) FLOORPLAN_ODB=$(RESULTS)/2_floorplan.odb CHECK_LEGAL=$(CHECK_LEGAL)

# Area, cells by unit and ideal-clock slack of a placed database, against one mode's constraints.
REPORT_SDC ?= constraints/wharfe_rxeq_func.sdc
place-report:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/place_report.tcl RUN_LOG_NAME_STEM=place_report \
		CHECK_ODB=$(CHECK_ODB) REPORT_SDC=$(abspath $(REPORT_SDC))

# The bad floorplan must be rejected with each of its faults named.
check-floorplan-fails: $(STAMPS)/place
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/tests/cases/bad_floorplan.tcl RUN_LOG_NAME_STEM=bad_floorplan \
		CHECK_ODB=$(RESULTS)/3_place.odb BAD_ODB=$(WORK_HOME)/bad_floorplan.odb
	! $(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_bad_floorplan \
		CHECK_ODB=$(WORK_HOME)/bad_floorplan.odb FLOORPLAN_ODB=$(RESULTS)/2_floorplan.odb CHECK_LEGAL=1
	for fault in "macro spacing" "orientation" "pin side" "keep-out"; do \
	  grep -q "FAIL.*$$fault" $(LOGS)/check_bad_floorplan.log || { echo "not detected: $$fault"; exit 1; }; \
	done
	@echo "check-floorplan-fails: every planted fault was detected"

# Insertion delay and skew of clk_core: the fast corner is reported, the slow one judged.
clock-insertion: $(STAMPS)/cts
	for corner in fast slow; do \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/clock_insertion.tcl RUN_LOG_NAME_STEM=clock_insertion_$$corner \
	    CHECK_ODB=$(RESULTS)/4_cts.odb CHECK_SDC=$(RESULTS)/4_cts.sdc CLOCK_CORNER=$$corner || exit 1; \
	done

# A trunk of delay cells must be rejected.
clock-insertion-fails: $(STAMPS)/cts
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/tests/cases/slow_clock_trunk.tcl RUN_LOG_NAME_STEM=slow_clock_trunk \
		CHECK_ODB=$(RESULTS)/4_cts.odb BAD_ODB=$(WORK_HOME)/slow_clock_trunk.odb SLOW_CLOCK=trunk
	! $(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/clock_insertion.tcl RUN_LOG_NAME_STEM=clock_insertion_bad \
		CHECK_ODB=$(WORK_HOME)/slow_clock_trunk.odb CHECK_SDC=$(RESULTS)/4_cts.sdc CLOCK_CORNER=slow
	grep -q "FAIL insertion" $(LOGS)/clock_insertion_bad.log
	@echo "clock-insertion-fails: the slow trunk was rejected"

# Clock spread, lane slack and data-to-clock offset of the adc_fclk capture flops, judged at both corners.
capture-clock: $(STAMPS)/cts
	for corner in fast slow; do \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/capture_clock.tcl RUN_LOG_NAME_STEM=capture_clock_$$corner \
	    CHECK_ODB=$(RESULTS)/4_cts.odb CHECK_SDC=$(RESULTS)/4_cts.sdc CLOCK_CORNER=$$corner || exit 1; \
	done

# A capture leaf with one buffer swapped for a delay cell must be rejected.
capture-clock-fails: $(STAMPS)/cts
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/tests/cases/slow_clock_trunk.tcl RUN_LOG_NAME_STEM=slow_capture_leaf \
		CHECK_ODB=$(RESULTS)/4_cts.odb BAD_ODB=$(WORK_HOME)/slow_capture_leaf.odb SLOW_CLOCK=capture
	! $(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/capture_clock.tcl RUN_LOG_NAME_STEM=capture_clock_bad \
		CHECK_ODB=$(WORK_HOME)/slow_capture_leaf.odb CHECK_SDC=$(RESULTS)/4_cts.sdc CLOCK_CORNER=slow
	grep -q "FAIL clock spread" $(LOGS)/capture_clock_bad.log
	@echo "capture-clock-fails: the slow capture leaf was rejected"

# Every chain must shift a pattern out after exactly its stitched length, and a chain with one flop left out must be
# rejected.
SCAN_SIM := $(WORK_HOME)/scan_sim
SCAN_CHAINS := $(WORK_HOME)/reports/ihp-sg13g2/wharfe_rxeq/base/scan_chains.txt
scan-sim: $(STAMPS)/place
	bash tests/scan/run.sh $(RESULTS)/3_place.odb $(SCAN_CHAINS) $(SCAN_SIM)/placed
	CHECK_ODB=$(RESULTS)/3_place.odb BAD_ODB=$(SCAN_SIM)/broken_chain.odb \
		openroad -no_init -no_splash -exit tests/cases/broken_scan_chain.tcl
	! bash tests/scan/run.sh $(SCAN_SIM)/broken_chain.odb $(SCAN_CHAINS) $(SCAN_SIM)/broken
	grep -q "SCAN FAIL chain 3: expected length" $(SCAN_SIM)/broken/scan_shift.log
	@echo "scan-sim: every chain shifts at its length, and the broken chain was rejected"

# Landing check, as .ci/run calls it.
ci:
	bash scripts/ci.sh

clean-flow:
	rm -rf $(WORK_HOME)
