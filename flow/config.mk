# Anguilla-OCC flow settings

export DESIGN_NAME = anguilla_occ
export DESIGN_NICKNAME = anguilla_occ
export PLATFORM = ihp-sg13g2

OCC_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export OCC_FLOW = $(OCC_ROOT)/flow

# Machine
export NUM_CORES ?= 4
export OR_SEED = 42

# Sources and constraints
export VERILOG_FILES ?= $(sort $(wildcard $(OCC_ROOT)/rtl/*.v))
export SDC_FILE = $(OCC_FLOW)/constraints/anguilla_occ.sdc
# ORFS clears SDC_FILE before the clock tree stage, so the re-read uses this name.
export OCC_SDC = $(SDC_FILE)

# SRAM macros, all views from the kit
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MACROS = RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(m).lef)
export ADDITIONAL_GDS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/gds/$(m).gds)
export ADDITIONAL_SLOW_LIBS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)

# Corners
# Repair works on both corners. Synthesis maps against the slow corner,
# where setup is judged.
export CORNERS = slow fast
export LIB_FILES = $(SLOW_LIB_FILES)

# Wire parasitics
# Estimates take sign-off's corner scaling of the wire capacitance.
export LAYER_PARASITICS_FILE = $(OCC_FLOW)/rc.tcl

# Synthesis
# The area script maps for delay on this kit and closed 7 ns where the
# speed script missed by more than a nanosecond.
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 7518
export REMOVE_ABC_BUFFERS = 1
export SYNTH_HIERARCHICAL = 0

# Floorplan
# Outline and core from revision 4's routed area at 52%, derived in
# doc/floorplan.rst.
export DIE_AREA = 0 0 2085.12 1315.44
export CORE_AREA = 15.36 15.12 2069.76 1300.32
export MAKE_TRACKS = $(OCC_FLOW)/tracks.tcl
export POST_FLOORPLAN_TCL = $(OCC_FLOW)/floorplan.tcl
export PDN_TCL = $(OCC_FLOW)/pdn.tcl

# Placement
# Routability mode spent every pass on the tiles over the SRAMs, which have no
# vertical tracks below Metal5, so congestion is judged at global route instead.
export PLACE_DENSITY = 0.60
export GPL_ROUTABILITY_DRIVEN = 0
# Timing-driven rebuffering stopped with RSZ-2008 on the nets that the free
# test controls reach (the memory reset bypass and the scan enable), so global
# placement holds scan_en and test_mode at 0, as the functional mode does.
export GPL_TIMING_DRIVEN = 1
export PRE_GLOBAL_PLACE_TCL = $(OCC_FLOW)/place_prepare.tcl
# Each SRAM output's capture flop is placed at its pin before global
# placement, so that no SRAM output drives a long net.
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(OCC_FLOW)/captures.tcl
export POST_GLOBAL_PLACE_TCL = $(OCC_FLOW)/place.tcl
export POST_DETAIL_PLACE_TCL = $(OCC_FLOW)/place_repair.tcl

# Clock tree
# The fanout limit of 8 binds clock nets too. Leaves of 6 sinks within 60 um
# keep room on the config and fetch leaves for the band threshold revision.
# Left to choose, the builder made every tree buffer a buf_16 and buffered
# every 100 um, 15 levels deep: 1,953 buf_16 for leaves that carry about
# 37 fF. A buf_4 drives such a leaf at about 45 ps at typical against the
# 150 ps limit, so leaves take buf_4 and the trunk buf_8. With a buffer every
# 250 um the tree had 9 levels and 34,809 um2, but the builder then left the
# branch points of three gated lane trees unbuffered and drove 16 and 32
# leaves from their roots, over the fanout limit; at 150 um every tree cell
# drives at most 8, in 14 levels and 42,219 um2 (runs/area_recovery.rst).
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
	-sink_clustering_size 6 -sink_clustering_max_diameter 60 \
	-distance_between_buffers 150 \
	-root_buf sg13g2_buf_8 -tree_buf sg13g2_buf_8 \
	-buf_list {sg13g2_buf_4 sg13g2_buf_8} -sink_clustering_buffer sg13g2_buf_4
# A tree buffer is sized up while a clock pin it drives slews more than this
# at the slow corner on the placement estimate (flow/cts.tcl).
export CTS_CLOCK_SLEW = 0.15
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(OCC_FLOW)/cts_prepare.tcl
export POST_CTS_TCL = $(OCC_FLOW)/cts.tcl
# Hold margin of the tree and global route repairs, on top of the SDC's 50 ps
# hold uncertainty. With each corner timed on sign-off's wire scaling the
# global route estimate met sign-off's fast-corner hold slack to 5 ps
# (runs/timing_gap.rst), and the routed database is repaired again on its
# extraction with ECO_HOLD_MARGIN, so 20 ps covers the estimate. At 0.05 the
# repair at global route added about 960 hold buffers.
export HOLD_SLACK_MARGIN = 0.02
# Hold margin of the repair on the extracted routed database. The new hold
# buffers' nets are timed without wires until the reroute, and an SRAM address
# pin came out 1.6 ps short after the reroute with 0.05 ns.
export ECO_HOLD_MARGIN = 0.1
export SETUP_SLACK_MARGIN = 0.0

# Routing
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export PRE_GLOBAL_ROUTE_TCL = $(OCC_FLOW)/route.tcl
# The stock repair at global route buffers the long routed nets and repairs
# hold, but strings rebuffer chains into setup paths as at the tree, so its
# setup moves are limited to sizing, swapping and cloning.
export SETUP_MOVE_SEQUENCE = unbuffer,sizeup,swap,clone

# Filling
# Decap cells break rule M1.b on this kit, so only plain fill is used.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2

# Reports
export SKIP_REPORT_METRICS = 1
