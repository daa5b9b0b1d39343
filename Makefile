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


.PHONY: ci all synth die floorplan gplace place cts grt route eco trim final signoff handoff xprop-fails crossing-fails ci-flow flow-check-fails check-floorplan check-floorplan-fails place-report endpoints \
	clock-insertion clock-insertion-fails capture-clock capture-clock-fails scan-sim clean-flow FORCE buffer-report \
	buffer-report-fails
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

YOSYS_INPUTS = $(DESIGN_JSON) $(RTL_FILES) flow/lcu_wide.v
SDC_INPUTS = flow/wharfe_rxeq.sdc constraints/wharfe_rxeq_func.sdc
FLOORPLAN_INPUTS = $(DIE_FILE) flow/tracks.tcl flow/plan.tcl flow/pins.tcl flow/macros.tcl flow/tie_share.tcl flow/rows.tcl flow/pdn.tcl \
	flow/post_floorplan.tcl $(SCAN_REPLACE_TCL)
CTS_INPUTS = flow/plan.tcl flow/clock_trunk.tcl flow/capture_leaf.tcl

# The constraints are copied in beside the netlist, so that a change to them does not rerun Yosys.
$(eval $(call stage,yosys,,SOURCES$(comma)MACROS$(comma)CORNERS$(comma)SYNTHESIS,$(YOSYS_INPUTS), \
	$(ORFS) do-yosys-canonicalize do-yosys))
$(eval $(call stage,synth,yosys,CONSTRAINTS,$(SDC_INPUTS), \
	cp flow/wharfe_rxeq.sdc $(RESULTS)/1_2_yosys.sdc && $(ORFS) do-1_synth))
$(eval $(call stage,floorplan,synth,FLOORPLAN,$(FLOORPLAN_INPUTS),$(ORFS) do-floorplan))
$(eval $(call stage,gplace,floorplan,PLACEMENT,flow/post_global_place.tcl flow/scan_stitch.tcl flow/reset_tree.tcl flow/spares.tcl flow/tie_share.tcl, \
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp))
$(eval $(call stage,place,gplace,PLACEMENT$(comma)REPAIR,flow/repair_cells.tcl,$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc))
$(eval $(call stage,cts,place,CLOCK TREE$(comma)REPAIR,$(CTS_INPUTS),$(ORFS) do-4_1_cts && \
	cp $(RESULTS)/4_cts.sdc $(RESULTS)/4_1_cts.sdc))
$(eval $(call stage,cts_repair,cts,TREE REPAIR,flow/cts_repair.tcl flow/repair_cells.tcl flow/repair.tcl flow/parasitics.tcl $(SDC_INPUTS), \
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/cts_repair.tcl RUN_LOG_NAME_STEM=4_2_cts_repair))
$(eval $(call stage,grt,cts_repair,GLOBAL ROUTE,flow/global_route_layers.tcl flow/global_route_repair.tcl flow/repair_cells.tcl flow/repair.tcl flow/parasitics.tcl, \
	$(ORFS) do-5_1_grt))
$(eval $(call stage,route,grt,DETAILED ROUTE,,$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc))
# Two rounds, each on the extraction of the round before, since a round's timing after routing is known only
# once its changed nets are routed and extracted.
$(eval $(call stage,eco,route,ECO,flow/eco_extract.tcl flow/eco.tcl flow/repair_cells.tcl flow/repair.tcl flow/parasitics.tcl, \
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_extract.tcl RUN_LOG_NAME_STEM=5_4_eco_extract ECO_INPUT=5_3_fillcell && \
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco ECO_INPUT=5_3_fillcell ECO_OUTPUT=5_4_eco && \
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_extract.tcl RUN_LOG_NAME_STEM=5_5_eco_extract ECO_INPUT=5_4_eco && \
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_5_eco ECO_INPUT=5_4_eco ECO_OUTPUT=5_5_eco))
# The last round sizes the clock leaves for power and puts the output buffers beside their pins.
$(eval $(call stage,trim,eco,LAST ECO,flow/eco_extract.tcl flow/eco_trim.tcl flow/repair_cells.tcl flow/repair.tcl flow/parasitics.tcl flow/global_route_layers.tcl, \
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_extract.tcl RUN_LOG_NAME_STEM=5_6_trim_extract ECO_INPUT=5_5_eco && \
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_trim.tcl RUN_LOG_NAME_STEM=5_6_trim ECO_INPUT=5_5_eco ECO_OUTPUT=5_route))
$(eval $(call stage,final,trim,FINISH,flow/net_names.tcl,$(ORFS) do-finish do-gds))

synth: $(STAMPS)/synth
cts: $(STAMPS)/cts_repair
grt: $(STAMPS)/grt
route: $(STAMPS)/route
eco: $(STAMPS)/eco
trim: $(STAMPS)/trim
final: $(STAMPS)/final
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

# A working flop on a spare flop's clock tie must fail the flow check, which lets only spare flops go unclocked.
flow-check-fails: $(STAMPS)/gplace
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/tests/cases/unclocked_flop.tcl RUN_LOG_NAME_STEM=unclocked_flop \
		CHECK_ODB=$(RESULTS)/3_3_place_gp.odb BAD_ODB=$(WORK_HOME)/unclocked_flop.odb
	! $(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/flow_checks.tcl RUN_LOG_NAME_STEM=flow_checks_unclocked \
		CHECK_ODB=$(WORK_HOME)/unclocked_flop.odb CHECK_LEGAL=0
	grep -q "FAIL timing setup: .*unclocked" $(LOGS)/flow_checks_unclocked.log
	@echo "flow-check-fails: the unclocked working flop was detected"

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

# Setup endpoints of clk_core under CHECK_MARGIN at the slow corner, counted by unit and register class, with the
# worst paths. The period is the flow's grade unless RXEQ_CORE_PERIOD is given; a routed database is read with
# CHECK_SPEF, a placed one with placement parasitics and ideal clocks.
CHECK_SPEF ?=
CHECK_MARGIN ?= 0.0
CHECK_PROPAGATED ?= 0
CHECK_PARASITICS ?= placement
ENDPOINTS_LOG ?= endpoints_by_unit
endpoints:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/endpoints_by_unit.tcl RUN_LOG_NAME_STEM=$(ENDPOINTS_LOG) \
		CHECK_ODB=$(CHECK_ODB) CHECK_SDC=$(abspath $(REPORT_SDC)) CHECK_SPEF=$(CHECK_SPEF) CHECK_MARGIN=$(CHECK_MARGIN) \
		CHECK_PROPAGATED=$(CHECK_PROPAGATED) CHECK_PARASITICS=$(CHECK_PARASITICS)

# The bad floorplan must be rejected with each of its faults named.
check-floorplan-fails: $(STAMPS)/place
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/tests/cases/bad_floorplan.tcl RUN_LOG_NAME_STEM=bad_floorplan \
		CHECK_ODB=$(RESULTS)/3_place.odb BAD_ODB=$(WORK_HOME)/bad_floorplan.odb
	! $(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_bad_floorplan \
		CHECK_ODB=$(WORK_HOME)/bad_floorplan.odb FLOORPLAN_ODB=$(RESULTS)/2_floorplan.odb CHECK_LEGAL=1
	for fault in "macro spacing" "orientation" "pin side" "keep-out" "routing layers"; do \
	  grep -q "FAIL.*$$fault" $(LOGS)/check_bad_floorplan.log || { echo "not detected: $$fault"; exit 1; }; \
	done
	! $(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_stale_open \
		FLOORPLAN_OPEN=$(CURDIR)/tests/cases/floorplan_open_stale.txt CHECK_ODB=$(RESULTS)/3_place.odb \
		FLOORPLAN_ODB=$(RESULTS)/2_floorplan.odb CHECK_LEGAL=1
	grep -q "FAIL aspect: .*but listed as open" $(LOGS)/check_stale_open.log
	grep -q "FAIL nosuch: listed as open, but the check has no item" $(LOGS)/check_stale_open.log
	@echo "check-floorplan-fails: every planted fault and the stale open list were detected"

# The clock and lane checks read the tree's database with placement parasitics, and from make signoff the final
# database with its extracted parasitics. They read the functional constraints, since the flow's written SDC holds
# neither the lane window nor any grade but the flow's own.
CLOCK_STAGE ?= cts_repair
CLOCK_ODB ?= $(RESULTS)/4_cts.odb
CLOCK_SDC ?= $(CURDIR)/constraints/wharfe_rxeq_func.sdc
CLOCK_SPEF ?=
CLOCK_SPEF_SLOW ?= $(CLOCK_SPEF)
CLOCK_SPEF_FAST ?= $(CLOCK_SPEF)
corner_spef = $$(if [ $$corner = slow ]; then echo "$(CLOCK_SPEF_SLOW)"; else echo "$(CLOCK_SPEF_FAST)"; fi)

# Insertion delay, skew and fanout of clk_core, judged at both corners.
clock-insertion: $(STAMPS)/$(CLOCK_STAGE)
	for corner in fast slow; do \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/clock_insertion.tcl RUN_LOG_NAME_STEM=clock_insertion_$$corner \
	    CHECK_ODB=$(CLOCK_ODB) CHECK_SDC=$(CLOCK_SDC) CHECK_SPEF=$(corner_spef) CLOCK_CORNER=$$corner || exit 1; \
	done

# A trunk of delay cells must be rejected.
clock-insertion-fails: $(STAMPS)/cts_repair
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/tests/cases/slow_clock_trunk.tcl RUN_LOG_NAME_STEM=slow_clock_trunk \
		CHECK_ODB=$(RESULTS)/4_cts.odb BAD_ODB=$(WORK_HOME)/slow_clock_trunk.odb SLOW_CLOCK=trunk
	! $(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/clock_insertion.tcl RUN_LOG_NAME_STEM=clock_insertion_bad \
		CHECK_ODB=$(WORK_HOME)/slow_clock_trunk.odb CHECK_SDC=$(CLOCK_SDC) CLOCK_CORNER=slow
	grep -q "FAIL insertion" $(LOGS)/clock_insertion_bad.log
	@echo "clock-insertion-fails: the slow trunk was rejected"

# Clock spread, lane slack and data-to-clock offset of the adc_fclk capture flops, judged at both corners and against
# the lane window of both grades.
GRADE_PERIODS = 6.667 6.25
capture-clock: $(STAMPS)/$(CLOCK_STAGE)
	for period in $(GRADE_PERIODS); do \
	  for corner in fast slow; do \
	    $(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/capture_clock.tcl RUN_LOG_NAME_STEM=capture_clock_$${corner}_$$period \
	      CHECK_ODB=$(CLOCK_ODB) CHECK_SDC=$(CLOCK_SDC) CHECK_SPEF=$(corner_spef) CLOCK_CORNER=$$corner \
	      RXEQ_CORE_PERIOD=$$period || exit 1; \
	  done; \
	done

# A capture leaf with one buffer swapped for a delay cell must be rejected.
capture-clock-fails: $(STAMPS)/cts_repair
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/tests/cases/slow_clock_trunk.tcl RUN_LOG_NAME_STEM=slow_capture_leaf \
		CHECK_ODB=$(RESULTS)/4_cts.odb BAD_ODB=$(WORK_HOME)/slow_capture_leaf.odb SLOW_CLOCK=capture
	! $(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/capture_clock.tcl RUN_LOG_NAME_STEM=capture_clock_bad \
		CHECK_ODB=$(WORK_HOME)/slow_capture_leaf.odb CHECK_SDC=$(CLOCK_SDC) CLOCK_CORNER=slow RXEQ_CORE_PERIOD=6.667
	grep -q "FAIL clock spread" $(LOGS)/capture_clock_bad.log
	@echo "capture-clock-fails: the slow capture leaf was rejected"

# Every chain must shift a pattern out after exactly its stitched length, and a chain with one flop left out must be
# rejected.
SCAN_SIM := $(WORK_HOME)/scan_sim
SCAN_CHAINS := $(WORK_HOME)/reports/ihp-sg13g2/wharfe_rxeq/base/scan_chains.txt
SCAN_STAGE ?= place
SCAN_ODB ?= $(RESULTS)/3_place.odb
scan-sim: $(STAMPS)/$(SCAN_STAGE)
	bash tests/scan/run.sh $(SCAN_ODB) $(SCAN_CHAINS) $(SCAN_SIM)/$(SCAN_STAGE)
	CHECK_ODB=$(SCAN_ODB) BAD_ODB=$(SCAN_SIM)/broken_chain.odb \
		openroad -no_init -no_splash -exit tests/cases/broken_scan_chain.tcl
	! bash tests/scan/run.sh $(SCAN_SIM)/broken_chain.odb $(SCAN_CHAINS) $(SCAN_SIM)/broken
	grep -q "SCAN FAIL chain 3: expected length" $(SCAN_SIM)/broken/scan_shift.log
	@echo "scan-sim: every chain shifts at its length, and the broken chain was rejected"

# A top with dec_valid left undriven must be rejected by the four-state simulation.
xprop-fails:
	mkdir -p build/xprop_bad
	sed 's/\.dec_valid (dec_valid)/.dec_valid ()/' rtl/wharfe_rxeq.sv > build/xprop_bad/wharfe_rxeq.sv
	grep -q '\.dec_valid ()' build/xprop_bad/wharfe_rxeq.sv
	! bash tests/xprop/run.sh $(CURDIR)/build/xprop_bad/wharfe_rxeq.sv
	grep -q "XPROP FAIL" build/xprop/sim.log
	@echo "xprop-fails: the undriven dec_valid was rejected"

# An acknowledge synchronizer reset by the core reset alone must be rejected by the crossing check.
crossing-fails:
	rm -rf build/crossing_bad
	mkdir -p build/crossing_bad/rtl
	cp rtl/*.sv build/crossing_bad/rtl/
	sed -i 's/\.rst_n (crossing_rst_n),/.rst_n (core_running),/' build/crossing_bad/rtl/rxeq_ahb.sv
	grep -q '\.rst_n (core_running),' build/crossing_bad/rtl/rxeq_ahb.sv
	! RTL=$(CURDIR)/build/crossing_bad/rtl OUT=$(CURDIR)/build/crossing_bad bash tests/crossing/run.sh --pairs rst_core_n:hclk \
		> build/crossing_bad/check.log
	grep -q "FOUND rst_core_n -> hclk: u_ahb.u_acknowledge_sync.meta on its asynchronous" build/crossing_bad/check.log
	grep -q "FOUND rst_core_n -> hclk: u_ahb.state on its D" build/crossing_bad/check.log
	@echo "crossing-fails: the acknowledge synchronizer on the core reset was rejected"

# SIGN-OFF
# The whole flow to GDS, the signoff command of both grades and the project's own checks on the final database.
signoff: $(STAMPS)/final
	bash scripts/signoff.sh

# HAND-OFF VIEWS
# handoff-views works on whatever final database is in place, without the stages.
HANDOFF := $(CURDIR)/build/handoff
SIGNOFF_OUT ?= $(CURDIR)/build/signoff/wharfe_rxeq
HANDOFF_RUN ?=
.PHONY: handoff-views handoff-parasitics handoff-spef handoff-liberty handoff-sdc lane-report lane-report-fails handoff-clocks handoff-readback \
	handoff-readback-fails handoff-liberty-compare handoff-liberty-compare-fails
handoff: $(STAMPS)/final
	$(MAKE) --no-print-directory handoff-views

handoff-views:
	mkdir -p $(HANDOFF)
	rm -f $(HANDOFF)/wharfe_rxeq.lef $(HANDOFF)/wharfe_rxeq_slow.lib $(HANDOFF)/wharfe_rxeq_fast.lib
	$(MAKE) --no-print-directory handoff-parasitics
	$(MAKE) --no-print-directory handoff-liberty handoff-sdc
	$(MAKE) --no-print-directory handoff-liberty-compare
	cp $(RESULTS)/6_final.gds $(HANDOFF)/wharfe_rxeq.gds
	CHECK_ODB=$(RESULTS)/6_final.odb HANDOFF_DIR=$(HANDOFF) openroad -no_init -no_splash -exit scripts/handoff_netlist.tcl
	$(MAKE) --no-print-directory lane-report handoff-clocks
	$(MAKE) --no-print-directory handoff-readback
	ls -l $(HANDOFF)

# SPEF at each sign-off corner: sign-off's own where it was extracted from this database, otherwise extracted here
# with the same rules, via resistances and capacitance scale. They are kept while the database's checksum is unchanged.
handoff-parasitics:
	mkdir -p $(HANDOFF)
	database="database $$(cksum < $(RESULTS)/6_final.odb)"; \
	if [ "$$(head -1 $(HANDOFF)/parasitics.txt 2>/dev/null)" = "$$database" ] && \
	   [ -s $(HANDOFF)/wharfe_rxeq_slow.spef -a -s $(HANDOFF)/wharfe_rxeq_fast.spef ]; then \
	  echo "parasitics of this database already in place"; \
	else \
	  rm -f $(HANDOFF)/parasitics.txt $(HANDOFF)/wharfe_rxeq_slow.spef $(HANDOFF)/wharfe_rxeq_fast.spef; \
	  $(MAKE) --no-print-directory handoff-spef && sed -i "1i $$database" $(HANDOFF)/parasitics.txt; \
	fi
	cat $(HANDOFF)/parasitics.txt

handoff-spef:
	for spec in slow:slow_1p08V_125C:1.12 fast:fast_1p32V_m40C:0.88; do \
	  set -- $$(echo $$spec | tr : ' '); corner=$$1; name=$$2; scale=$$3; \
	  if [ -s $(SIGNOFF_OUT)/parasitics/$$name.spef ] && cmp -s $(SIGNOFF_OUT)/layout/final.odb $(RESULTS)/6_final.odb; then \
	    cp $(SIGNOFF_OUT)/parasitics/$$name.spef $(HANDOFF)/wharfe_rxeq_$$corner.spef || exit 1; \
	    echo "$$corner: sign-off's $$name.spef" >> $(HANDOFF)/parasitics.txt; \
	  else \
	    CHECK_ODB=$(RESULTS)/6_final.odb SPEF_OUT=$(HANDOFF)/wharfe_rxeq_$$corner.spef C_SCALE=$$scale \
	      openroad -no_init -no_splash -threads $(NUM_CORES) -exit scripts/extract_corner.tcl || exit 1; \
	    echo "$$corner: extracted here, capacitance scaled by $$scale" >> $(HANDOFF)/parasitics.txt; \
	  fi; \
	  grep -q "^\*C_UNIT $$scale PF" $(HANDOFF)/wharfe_rxeq_$$corner.spef || { echo "FAIL $$corner SPEF is not scaled by $$scale"; exit 1; }; \
	done

# Each corner's timing view is written on that corner's SPEF in a session of its own, since with both corners loaded
# the fast view would take the slow clock-to-output. The abstract LEF comes from the slow session. The views take the
# functional constraints, not the flow's: those leave scan_en and test_mode free and give the resets the shift-mode
# bound, which put test-mode arcs on scan_en, test_mode and the resets.
handoff-liberty:
	for corner in slow fast; do \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/handoff_liberty.tcl RUN_LOG_NAME_STEM=handoff_liberty_$$corner \
	    CHECK_ODB=$(RESULTS)/6_final.odb CHECK_SDC=$(CURDIR)/constraints/wharfe_rxeq_func.sdc HANDOFF_DIR=$(HANDOFF) \
	    CLOCK_CORNER=$$corner || exit 1; \
	done

# Every arc of each corner's timing view against flat timing of the final database on that corner's SPEF and the
# functional constraints. Both corners are always run.
LIBERTY_DIR ?= $(HANDOFF)
LIBERTY_CORNERS ?= slow fast
LIBERTY_LOG ?= liberty_compare
handoff-liberty-compare:
	failed=0; \
	for corner in $(LIBERTY_CORNERS); do \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/liberty_compare.tcl RUN_LOG_NAME_STEM=$(LIBERTY_LOG)_$$corner \
	    CHECK_ODB=$(RESULTS)/6_final.odb CHECK_SDC=$(CURDIR)/constraints/wharfe_rxeq_func.sdc \
	    CHECK_SPEF=$(HANDOFF)/wharfe_rxeq_$$corner.spef LIBERTY_VIEW=$(LIBERTY_DIR)/wharfe_rxeq_$$corner.lib \
	    CLOCK_CORNER=$$corner > /dev/null || failed=1; \
	  grep -E "^(liberty_compare|FAIL)" $(LOGS)/$(LIBERTY_LOG)_$$corner.log || failed=1; \
	  grep -q "^liberty_compare $$corner: PASS" $(LOGS)/$(LIBERTY_LOG)_$$corner.log || failed=1; \
	done; \
	[ $$failed = 0 ] && echo "handoff-liberty-compare: PASS" || { echo "handoff-liberty-compare: FAIL"; exit 1; }

# A slow view with the rising-edge setup of adc_data[3] moved by 0.1 ns must be rejected at that arc and no other.
BAD_LIBERTY := $(CURDIR)/build/handoff_bad/liberty
handoff-liberty-compare-fails:
	rm -rf $(BAD_LIBERTY)
	mkdir -p $(BAD_LIBERTY)
	lane='/pin("adc_data\[3\]")/,/^    }/'; \
	setup=$$(sed -n "$$lane{/setup_rising/,/values/s/.*values(\"\(.*\)\");/\1/p}" $(HANDOFF)/wharfe_rxeq_slow.lib); \
	moved=$$(awk -v setup="$$setup" 'BEGIN { printf "%.5f", setup + 0.1 }'); \
	echo "adc_data[3] setup_rising rise: $$setup ns planted as $$moved ns"; \
	sed "$$lane{/setup_rising/,/values/s/values(\"$$setup\")/values(\"$$moved\")/}" $(HANDOFF)/wharfe_rxeq_slow.lib \
	  > $(BAD_LIBERTY)/wharfe_rxeq_slow.lib
	[ "$$(diff $(HANDOFF)/wharfe_rxeq_slow.lib $(BAD_LIBERTY)/wharfe_rxeq_slow.lib | grep -c '^[<>]')" = 2 ]
	! $(MAKE) --no-print-directory handoff-liberty-compare LIBERTY_DIR=$(BAD_LIBERTY) LIBERTY_CORNERS=slow \
		LIBERTY_LOG=liberty_compare_bad
	grep -q "^FAIL adc_data\[3\] setup_rising adc_fclk rise: view .* ps apart" $(LOGS)/liberty_compare_bad_slow.log
	grep -q "^liberty_compare slow: FAIL, .* 1 failures$$" $(LOGS)/liberty_compare_bad_slow.log
	@echo "handoff-liberty-compare-fails: the moved adc_data[3] setup was rejected"

# Stand-alone SDC of each mode, with the port budgets' reference registers resolved on the final database.
handoff-sdc:
	mkdir -p $(HANDOFF)
	for mode in func shift; do \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/handoff_sdc.tcl RUN_LOG_NAME_STEM=handoff_sdc_$$mode HANDOFF_MODE=$$mode \
	    CHECK_ODB=$(RESULTS)/6_final.odb HANDOFF_DIR=$(HANDOFF) HANDOFF_RUN="$(HANDOFF_RUN)" || exit 1; \
	done

# Lane report: every lane and capture edge at both corners on the sign-off parasitics. Both corners are always run.
LANE_BUDGET ?= 0.4
LANE_REPORT ?= $(HANDOFF)/lane_report.txt
LANE_LOG ?= lane_report
lane-report:
	$(MAKE) --no-print-directory handoff-parasitics
	mkdir -p $(dir $(LANE_REPORT))
	failed=0; rm -f $(LANE_REPORT); \
	for period in $(GRADE_PERIODS); do \
	  for corner in slow fast; do \
	    log=$(LOGS)/$(LANE_LOG)_$${corner}_$$period.log; \
	    $(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/capture_clock.tcl RUN_LOG_NAME_STEM=$(LANE_LOG)_$${corner}_$$period \
	      CHECK_ODB=$(RESULTS)/6_final.odb CHECK_SDC=$(CURDIR)/constraints/wharfe_rxeq_func.sdc \
	      CHECK_SPEF=$(HANDOFF)/wharfe_rxeq_$$corner.spef CLOCK_CORNER=$$corner LANE_BUDGET=$(LANE_BUDGET) \
	      RXEQ_CORE_PERIOD=$$period > /dev/null || failed=1; \
	    grep -E "^(capture_clock|parasitics|FAIL|  )" $$log >> $(LANE_REPORT) || failed=1; \
	    grep -q "^capture_clock $$corner: PASS" $$log || failed=1; \
	  done; \
	done; \
	cat $(LANE_REPORT); \
	[ $$failed = 0 ] && echo "lane-report: PASS" || { echo "lane-report: FAIL"; exit 1; }

# A budget tightened below the lanes' differences must fail the report, row by row.
lane-report-fails:
	! $(MAKE) --no-print-directory lane-report LANE_BUDGET=0.1 LANE_REPORT=$(HANDOFF)/lane_report_bad.txt \
		LANE_LOG=lane_report_bad
	grep -q "FAIL.*d-c late .* is outside 0.100 ns" $(HANDOFF)/lane_report_bad.txt
	grep -Eq "^  adc_data\[[0-7]\] +(rise|fall) .* FAIL$$" $(HANDOFF)/lane_report_bad.txt
	@echo "lane-report-fails: the tightened budget was rejected"

# clk_core insertion at both corners on the sign-off parasitics, for balancing the chip's tree.
handoff-clocks:
	rm -f $(HANDOFF)/clock_report.txt
	for corner in slow fast; do \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/clock_insertion.tcl RUN_LOG_NAME_STEM=handoff_clocks_$$corner \
	    CHECK_ODB=$(RESULTS)/6_final.odb CHECK_SDC=$(CURDIR)/constraints/wharfe_rxeq_func.sdc \
	    CHECK_SPEF=$(HANDOFF)/wharfe_rxeq_$$corner.spef CLOCK_CORNER=$$corner > /dev/null || exit 1; \
	  grep -E "^(clk_core|clock|parasitics|FAIL|  )" $(LOGS)/handoff_clocks_$$corner.log >> $(HANDOFF)/clock_report.txt; \
	done
	cat $(HANDOFF)/clock_report.txt

# Each view read back by the tool that consumes it, into one short file.
handoff-readback:
	FLOW_HOME=$(FLOW_HOME) bash scripts/handoff_readback.sh $(HANDOFF) $(RESULTS) $(SIGNOFF_OUT)

# Views with a moved and a missing pin, a sourced sign-off script, a missing SPEF and a working flop on a spare
# flop's clock tie must each be rejected.
BAD_HANDOFF := $(CURDIR)/build/handoff_bad
handoff-readback-fails:
	bash tests/cases/bad_handoff.sh $(HANDOFF) $(BAD_HANDOFF)
	! FLOW_HOME=$(FLOW_HOME) bash scripts/handoff_readback.sh $(BAD_HANDOFF) $(RESULTS) $(SIGNOFF_OUT) > /dev/null
	for fault in "missing wharfe_rxeq_fast.spef" "wharfe_rxeq_func.sdc reads from the build machine" \
	    "hresp is in the Liberty view and not in the LEF" "adc_data\[0\]: no Metal3 pin shape" \
	    "label hresp has no LEF pin" "timing_func_fast left no result" "check_setup reports other than the three resets"; do \
	  grep -q "^FAIL.*$$fault" $(BAD_HANDOFF)/readback.txt || { echo "not detected: $$fault"; exit 1; }; \
	done
	@echo "handoff-readback-fails: every planted fault was detected"

# Landing check, as .ci/run calls it.
ci:
	bash scripts/ci.sh

clean-flow:
	rm -rf $(WORK_HOME)

# BUFFER REPORT
# Inserted buffers by unit and cause, cells, area and power by unit and class, and signal wire by unit. CHECK_ODB keeps
# its meaning from the command line, and otherwise the report reads the final database. Power is sign-off's instance
# report of the same database; with POWER_TSV empty the power table is left out.
BUFFER_ODB = $(if $(filter command line environment,$(origin CHECK_ODB)),$(CHECK_ODB),$(RESULTS)/6_final.odb)
POWER_TSV ?= $(CURDIR)/build/signoff/wharfe_rxeq/power/instances.tsv
buffer-report:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/buffer_report.tcl RUN_LOG_NAME_STEM=buffer_report CHECK_ODB=$(BUFFER_ODB) \
		POWER_TSV=$(POWER_TSV)

# A buffer with a name outside the known classes must stop the report.
buffer-report-fails:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/tests/cases/renamed_buffer.tcl RUN_LOG_NAME_STEM=renamed_buffer \
		CHECK_ODB=$(BUFFER_ODB) BAD_ODB=$(WORK_HOME)/renamed_buffer.odb
	! $(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/buffer_report.tcl RUN_LOG_NAME_STEM=buffer_report_bad \
		CHECK_ODB=$(WORK_HOME)/renamed_buffer.odb
	grep -q "unknown buffer name class: clone1 " $(LOGS)/buffer_report_bad.log
	@echo "buffer-report-fails: the unknown buffer name was rejected"

# IR DROP FROM THE CHIP'S TOPMETAL2
# The chip feeds the block only where its TopMetal2 straps cross the block's TopMetal1 straps. Each instance draws
# the power of sign-off's report, so run this after make signoff. The straps are taken as 10 um wide, each net every
# 100 um, VDD and VSS alternating.
IR_ODB ?= $(RESULTS)/6_final.odb
IR_POWER ?= build/signoff/wharfe_rxeq/power/instances.tsv
IR_TECH_LEF ?= $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
IR_OUT ?= $(WORK_HOME)/ir_tm2
IR_SUPPLY ?= 1.2
IR_LIMIT_PCT ?= 3
TM2_PITCH ?= 100
TM2_WIDTH ?= 10
TM2_VDD_OFFSET ?= 50
IR_ENV = IR_ODB=$(IR_ODB) IR_POWER=$(IR_POWER) IR_TECH_LEF=$(IR_TECH_LEF) IR_OUT=$(IR_OUT) IR_SUPPLY=$(IR_SUPPLY) IR_LIMIT_PCT=$(IR_LIMIT_PCT) \
	TM2_PITCH=$(TM2_PITCH) TM2_WIDTH=$(TM2_WIDTH) TM2_VDD_OFFSET=$(TM2_VDD_OFFSET)

.PHONY: ir-tm2 ir-tm2-fails
ir-tm2:
	mkdir -p $(IR_OUT)
	$(IR_ENV) openroad -no_init -no_splash -threads 1 -exit scripts/ir_tm2.tcl > $(IR_OUT)/ir_tm2.log 2>&1; \
	  status=$$?; grep -E "^(resistance|load|VDD|VSS|TopMetal2|ir_drop|IR )" $(IR_OUT)/ir_tm2.log; exit $$status

# A power report that names an instance missing from the database must be rejected.
ir-tm2-fails:
	mkdir -p $(IR_OUT)/bad
	{ head -2 $(IR_POWER); printf 'u_missing/cell\tsg13g2_inv_1\t0\t0\t0\t1e-6\n'; } > $(IR_OUT)/bad/instances.tsv
	! $(MAKE) --no-print-directory ir-tm2 IR_POWER=$(IR_OUT)/bad/instances.tsv IR_OUT=$(IR_OUT)/bad
	grep -q "IR FAIL instance u_missing/cell" $(IR_OUT)/bad/ir_tm2.log
	awk '/^LAYER Metal1$$/ { layer = 1 } layer && /RESISTANCE/ { layer = 0; next } { print }' $(IR_TECH_LEF) \
	  > $(IR_OUT)/bad/no_metal1.lef
	! grep -A30 "^LAYER Metal1$$" $(IR_OUT)/bad/no_metal1.lef | grep -m1 -B30 "^END Metal1" | grep -q RESISTANCE
	! $(MAKE) --no-print-directory ir-tm2 IR_TECH_LEF=$(IR_OUT)/bad/no_metal1.lef IR_OUT=$(IR_OUT)/bad
	grep -q "IR FAIL no resistance for Metal1" $(IR_OUT)/bad/ir_tm2.log
	@echo "ir-tm2-fails: the unknown instance and the technology LEF without Metal1's resistance were rejected"

# EQUIVALENCE OF THE TIMING CHANGES
# The FFE, predictor, tracker and echo of the current RTL equal the same units of release 1.0 at every port and
# shared register (tests/equiv/equiv.sh), each in one direct proof against the release, so every timing change made
# to them since is covered, the 6.25 ns reworks of the tracker (a29ba3b) and the predictor (03e66c7) among them.
# Release 1.0 is commit 1c57c2e, named by its hash since a tag does not travel with every copy of the repository.
# The LMS steps of the predictor, FFE and echo were rounded after that release (fa17c4e, 15ab130), so the same
# rounding is patched into the three old units (tests/equiv/*_rounding.patch) before the proof: the proofs show that
# the timing changes keep the function with the rounding added, and the unit benches test the rounding against the
# model.
# The predictor's merged copies of its Booth digits are paired by name (tests/equiv/pred_rename.txt), its patch names
# the pair sums as the RTL does, and logic that both designs build alike is merged (EQUIV_MERGE); tried with
# equiv_struct (EQUIV_STRUCT), and without it and without the names and the merge, it ran past its 30 minutes.
# The tracker's accumulator halves and carry are not paired, since the carry-save addition splits the same sum
# differently between them; the resolved accumulator is paired. Its induction takes three steps: with two, and the
# halves paired, bit 15 of the upper half stayed unproven. From an arbitrary state the Booth controls can select a
# product wider than 32 bits, which the old design wrapped; a chunk that came through the operand register cannot.
# The tracker's proof has taken 16 to 32 minutes and twice ran past a 30-minute limit, so it is given 90. The others
# take about 4 minutes (FFE), 14 (predictor) and 3 seconds (echo), within the default 30.
EQUIV_BASE ?= 1c57c2e
equiv-units:
	EQUIV_PATCH=tests/equiv/ffe_rounding.patch \
	  bash tests/equiv/equiv.sh rxeq_ffe $(EQUIV_BASE) rxeq_ffe.sv rxeq_ffe_dot.sv rxeq_clock_gate.sv
	EQUIV_PATCH=tests/equiv/pred_rounding.patch EQUIV_RENAME=tests/equiv/pred_rename.txt EQUIV_MERGE=1 \
	  bash tests/equiv/equiv.sh rxeq_pred $(EQUIV_BASE) rxeq_pred.sv rxeq_clock_gate.sv
	EQUIV_RENAME=tests/equiv/tracker_rename.txt EQUIV_BLACKLIST=tests/equiv/tracker_accumulator.txt \
	  EQUIV_SIMPLE_SEQ=1 EQUIV_SEQ=3 EQUIV_TIMEOUT=5400 \
	  bash tests/equiv/equiv.sh rxeq_tracker $(EQUIV_BASE) rxeq_tracker.sv rxeq_tracker_engine.sv \
	  rxeq_tracker_table.sv rxeq_clock_gate.sv
	EQUIV_PATCH=tests/equiv/echo_rounding.patch bash tests/equiv/equiv.sh rxeq_echo $(EQUIV_BASE) rxeq_echo.sv

# An FFE whose tap copies of mu are one larger must be rejected.
equiv-fails:
	rm -rf build/equiv_bad && mkdir -p build/equiv_bad
	cp rtl/*.sv build/equiv_bad/
	sed -i 's/step_size <= mu;/step_size <= mu + 4'"'"'d1;/' build/equiv_bad/rxeq_ffe.sv
	grep -q "step_size <= mu + 4'd1;" build/equiv_bad/rxeq_ffe.sv
	! EQUIV_GATE=build/equiv_bad EQUIV_BUILD=build/equiv_bad/proof EQUIV_PATCH=tests/equiv/ffe_rounding.patch \
	  bash tests/equiv/equiv.sh rxeq_ffe $(EQUIV_BASE) rxeq_ffe.sv rxeq_ffe_dot.sv rxeq_clock_gate.sv \
	  > build/equiv_bad/proof.log
	grep -q "FAIL rxeq_ffe differs" build/equiv_bad/proof.log
	@echo "equiv-fails: the changed FFE was rejected"

.PHONY: equiv-units equiv-fails

# METAL-ONLY ECO
# A late change is made on the final database's spare cells: ECO_PATCH (RTL, bench and model, applied to a copy under
# build/eco/src) is synthesized by the base's scripts, the patch is found against the base's synthesized netlist and
# built from the spares, and the result is finished and streamed like the base. Its design.json names the copied
# files. The bench still runs from the project's root, so it reads tests/cases there. No change is pending on this
# base, so ECO_PATCH has no default.
ECO_BUILD ?= build/eco
ECO_SRC ?= $(ECO_BUILD)/src
ECO_PATCH ?=

define ECO_DESIGN_JSON
import json, sys

source, copy, target = sys.argv[1:]
with open(source) as file:
    design = json.load(file)

def moved(path):
    return f"{copy}/{path}"

design["files"] = [moved(path) for path in design["files"]]
for key in ("files", "inc"):
    design["bench"][key] = [moved(path) for path in design["bench"][key]]
design["model"] = moved(design["model"])
with open(target, "w") as file:
    json.dump(design, file, indent=2)
    file.write("\n")
endef
export ECO_DESIGN_JSON

.PHONY: eco-source

# A hunk that does not apply exactly, without fuzz, stops the target before design.json is written.
eco-source:
	test -n "$(ECO_PATCH)" || { echo "eco-source: give the change as ECO_PATCH"; exit 1; }
	rm -rf $(ECO_SRC) $(ECO_BUILD)/design.json
	mkdir -p $(ECO_SRC)/tests
	cp -R rtl tb model $(ECO_SRC)/
	cp -R tests/cases $(ECO_SRC)/tests/
	patch -p1 -d $(ECO_SRC) --batch --forward --fuzz=0 --no-backup-if-mismatch < $(ECO_PATCH)
	python3 -c "$$ECO_DESIGN_JSON" design.json $(ECO_SRC) $(ECO_BUILD)/design.json

# ECO STAGES
ECO_WORK := $(CURDIR)/$(ECO_BUILD)/flow
ECO_RESULTS := $(ECO_WORK)/results/ihp-sg13g2/wharfe_rxeq/base
ECO_LOGS := $(ECO_WORK)/logs/ihp-sg13g2/wharfe_rxeq/base
ECO_ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(ECO_WORK) NUM_CORES=$(NUM_CORES) DESIGN_JSON=$(CURDIR)/$(ECO_BUILD)/design.json \
	DIE_FILE=$(abspath $(DIE_FILE)) SCAN_REPLACE_TCL=$(if $(SCAN_REPLACE_TCL),$(abspath $(SCAN_REPLACE_TCL)))
SRAM_LIBERTY = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
ECO_LIBERTY = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
ECO_MACRO_LIBERTY = $(SRAM_LIBERTY)/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib \
	$(SRAM_LIBERTY)/RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C.lib
SPARE_TYPES = sg13g2_nand2_1,sg13g2_nor2_1,sg13g2_inv_1,sg13g2_a21oi_1,sg13g2_xor2_1,sg13g2_xnor2_1,sg13g2_mux2_1,sg13g2_buf_4
SPARE_PATCH := $(CURDIR)/$(ECO_BUILD)/patch.json
# The platform's fill rules for Metal1 to Metal5 alone, the layers that the ECO reroutes.
define SPARE_FILL_RULES_PY
import json, sys

rules = json.load(open(sys.argv[1]))
rules["layers"] = {name: rule for name, rule in rules["layers"].items() if name.startswith("Metal")}
json.dump(rules, open(sys.argv[2], "w"), indent=1)
endef
export SPARE_FILL_RULES_PY

flat_json = ECO_LIBERTY=$(ECO_LIBERTY) ECO_MACRO_LIBERTY="$(ECO_MACRO_LIBERTY)" ECO_NETLIST=$(1) ECO_JSON=$(2) \
	yosys -q -c scripts/eco_flat_json.tcl

$(eval $(call stage,eco_synth,,SOURCES$(comma)MACROS$(comma)CORNERS$(comma)SYNTHESIS,$(ECO_PATCH) $(YOSYS_INPUTS), \
	$(MAKE) --no-print-directory eco-source && $(ECO_ORFS) do-yosys-canonicalize do-yosys))
$(eval $(call stage,eco_patch,final,ECO,$(STAMPS)/eco_synth scripts/eco_patch.py scripts/eco_flat_json.tcl, \
	$(call flat_json,$(RESULTS)/1_2_yosys.v,$(ECO_BUILD)/base.json) && \
	$(call flat_json,$(ECO_RESULTS)/1_2_yosys.v,$(ECO_BUILD)/patched.json) && \
	python3 scripts/eco_patch.py --base $(ECO_BUILD)/base.json --patched $(ECO_BUILD)/patched.json \
	  --liberty $(ECO_LIBERTY) --macro-liberty $(ECO_MACRO_LIBERTY) --spare-types $(SPARE_TYPES) \
	  --flop-type sg13g2_dfrbpq_1 --out $(SPARE_PATCH) --work $(ECO_BUILD)/patch))
$(STAMPS)/eco_patch: $(STAMPS)/eco_synth
$(eval $(call stage,eco_route,eco_patch,FINISH,flow/eco_spare.tcl, \
	mkdir -p $(ECO_RESULTS) && cp $(RESULTS)/6_final.odb $(ECO_RESULTS)/eco_start.odb && \
	cp $(RESULTS)/6_final.sdc $(ECO_RESULTS)/eco_start.sdc && \
	python3 -c "$$$$SPARE_FILL_RULES_PY" $(FLOW_HOME)/platforms/ihp-sg13g2/fill.json $(ECO_RESULTS)/eco_fill.json && \
	$(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_spare.tcl RUN_LOG_NAME_STEM=6_eco_spare SPARE_PATCH=$(SPARE_PATCH) \
	  SPARE_FLOP=sg13g2_sdfrbpq_1 SPARE_FILL_RULES=$(ECO_RESULTS)/eco_fill.json && \
	$(ECO_ORFS) do-6_report do-gds && cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc))

# HAND-OFF OF THE ECO
# Every view again, from the ECO's final database and its own sign-off, in a folder of its own.
.PHONY: handoff-eco
handoff-eco: $(STAMPS)/eco_route
	$(MAKE) --no-print-directory handoff-views RESULTS=$(ECO_RESULTS) HANDOFF=$(CURDIR)/build/handoff_eco \
		SIGNOFF_OUT=$(CURDIR)/build/signoff/wharfe_rxeq_eco

.PHONY: eco-synth eco-patch eco-route
eco-synth: $(STAMPS)/eco_synth
eco-patch: $(STAMPS)/eco_patch
eco-route: $(STAMPS)/eco_route

# RECORD
# runs/signoff.csv holds the figures of the signed-off release, which make signoff compares. Once a release is
# decided, this renews them from a sign-off of its own of each level.
.PHONY: signoff-record
signoff-record:
	signoff run signoff/wharfe_rxeq.toml --record --out build/signoff/record_wharfe_rxeq
	signoff run signoff/wharfe_rxeq_160.toml --record --out build/signoff/record_wharfe_rxeq_160
