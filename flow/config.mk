export DESIGN_NAME = wharfe_rxeq
export DESIGN_NICKNAME = wharfe_rxeq
export PLATFORM = ihp-sg13g2

FLOW_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
PROJECT_DIR := $(patsubst %/,%,$(dir $(FLOW_DIR)))
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS = RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist

# SOURCES
DESIGN_JSON ?= $(PROJECT_DIR)/design.json
export VERILOG_FILES = $(addprefix $(PROJECT_DIR)/,$(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON)))
export SYNTH_HDL_FRONTEND = slang

# CONSTRAINTS
# One layout serves both grades, so it is built at the 160 MHz grade's period.
export SDC_FILE = $(FLOW_DIR)/wharfe_rxeq.sdc
export RXEQ_CONSTRAINTS = $(PROJECT_DIR)/constraints
export RXEQ_CORE_PERIOD = 6.25

# MACROS
export ADDITIONAL_LEFS = $(foreach name,$(SRAMS),$(SRAM_DIR)/lef/$(name).lef)
export ADDITIONAL_GDS = $(foreach name,$(SRAMS),$(SRAM_DIR)/gds/$(name).gds)
export ADDITIONAL_LIBS = $(foreach name,$(SRAMS),$(SRAM_DIR)/lib/$(name)_slow_1p08V_125C.lib)
export LOAD_ADDITIONAL_FILES = 0

# CORNERS
# Synthesis maps against the slow corner, where setup closes.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(foreach name,$(SRAMS),$(SRAM_DIR)/lib/$(name)_slow_1p08V_125C.lib)
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(foreach name,$(SRAMS),$(SRAM_DIR)/lib/$(name)_fast_1p32V_m55C.lib)
export LIB_FILES = $(SLOW_LIB_FILES)

# SYNTHESIS
export SYNTH_HIERARCHICAL = 1
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 6250
export REMOVE_ABC_BUFFERS = 1
# Adders of 18 bits and more keep the platform's Kogge-Stone lookahead, the rest take Yosys's Brent-Kung
# (flow/lcu_wide.v). In the synthesized netlist of run 97's RTL that is 984 cells fewer, with 0.06 ns less slack at the
# tracker's state offset before wires; all adders Brent-Kung would be 1,448 fewer, but the state offset loses 0.55 ns.
export SYNTH_OPERATIONS_ARGS = -extra-map $(FLOW_DIR)/lcu_wide.v

# FLOORPLAN
# The die is computed once from the synthesized area by scripts/die_area.tcl.
export DIE_FILE ?= $(FLOW_DIR)/die.mk
-include $(DIE_FILE)
export FOOTPRINT_TCL = $(FLOW_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/post_floorplan.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export TAPCELL_TCL = $(FLOW_DIR)/rows.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export MAKE_TRACKS = $(FLOW_DIR)/tracks.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# PLACEMENT
export PLACE_DENSITY = 0.62
# Scan stitching on this kit needs the placer without its timing-driven mode.
export GPL_TIMING_DRIVEN = 0
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/post_global_place.tcl

# CLOCK TREE
# Liberty's fanout limit of 8 binds the tree too. The trunk script hands the tree builder its tap nets through CTS_ARGS,
# and is sourced again after the tree to balance its legs. Below a leg of at most 300 um, a buffer distance of 200 or
# 100 um left the tree builder's first buffer driving 16 to 32 others, and 50 um added two levels.
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 75
# Left to infer its buffer, the tree builder used buf_16 for all 1,161 of its buffers in run 64, each of them driving
# at most eight flops or eight buffers a few tens of um away. With buf_8 (run 65) the estimated clock power fell from
# 30.5 to 19.7 mW at slow. With buf_4 throughout (run 66) the latest leg before pads was 2.605 ns, too close to the
# 2.7 ns cap, so only the leaves take buf_4 (flow/clock_trunk.tcl).
export CTS_BUF_LIST = sg13g2_buf_8
export PRE_CTS_TCL = $(FLOW_DIR)/clock_trunk.tcl
export POST_CTS_TCL = $(FLOW_DIR)/clock_trunk.tcl
export SKIP_CTS_REPAIR_TIMING = 1

# REPAIR
export HOLD_SLACK_MARGIN = 0.05
# Fanout and repair buffers are at least buf_4 (flow/repair_cells.tcl gives the reason); the placement stage's repair
# reads the list through its hook, the project's repair stages source the same script.
export REPAIR_DONT_USE = sg13g2_buf_1 sg13g2_buf_2
export PRE_RESIZE_TCL = $(FLOW_DIR)/repair_cells.tcl

# TREE REPAIR
# The project's own repair stages read the constraints and the shared procedures from here.
export PROJECT_FLOW = $(FLOW_DIR)
export RXEQ_SDC = $(FLOW_DIR)/wharfe_rxeq.sdc
# Global routing reads setup about 0.6 ns worse than the tree's placement estimate, so the tree's repair keeps margin.
export TREE_SETUP_MARGIN = 0.15
export TREE_HOLD_MARGIN = 0.05
# Liberty allows 2.5 ns of slew. In run 30, 172 nets had a load slew above 1 ns at sign-off's slow corner, among them
# the two weak gates that gave the worst setup path 2.4 ns and the buf_1 chain of the core reset. The repair stages
# hold every net to 1 ns, with a little margin for the step from estimate to extraction.
export REPAIR_MAX_SLEW = 1.0
export REPAIR_SLEW_MARGIN = 10
export REPAIR_CAP_MARGIN = 10

# GLOBAL ROUTE
# Repair after global routing is the project's own, with rebuffer chains removed, and runs in the hook. Antennas are
# repaired in the hook too, after the timing repair has moved its cells.
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route_layers.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route_repair.tcl
export SKIP_INCREMENTAL_REPAIR = 1
export MAX_REPAIR_ANTENNAS_ITER_GRT =
export ROUTE_SETUP_MARGIN = 0.05
export ROUTE_HOLD_MARGIN = 0.05

# DETAILED ROUTE
# Decap cells break rule M1.b once placed after routing, and static drop needs none, so the gaps get fillers only.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# ECO
# The stage extracts as sign-off does, with its capacitance scaling at each corner, so it keeps only a small margin.
export ECO_SETUP_MARGIN = 0.05
export ECO_HOLD_MARGIN = 0.05

# LAST ECO
# Floors and ceilings for the clock leaves that flow/eco_trim.tcl sizes down: setup at the flow's 160 MHz grade and
# hold, both kept 0.01 ns short of the ECO's own margin; the latest clk_core register at slow, 0.04 ns under the
# plan's insertion cap of 2.7 ns; the clock slew at a leaf's registers at slow.
export TRIM_SETUP_FLOOR = 0.04
export TRIM_HOLD_FLOOR = 0.04
export TRIM_INSERTION_CEILING = 2.66
export TRIM_SLEW_CEILING = 0.19

# FINISH
export USE_FILL = 1
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/net_names.tcl
