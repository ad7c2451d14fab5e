RTI_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export RTI_ROOT
export RTI_FLOW = $(RTI_ROOT)/flow/scripts

export PLATFORM = asap7
export DESIGN_NAME = rti_tile
export DESIGN_NICKNAME = rti_tile

# SOURCES AND CONSTRAINTS
RTI_RTL ?= $(RTI_ROOT)/rtl
# The tile's own files only, so that a change to the top's RTL leaves the tile's saved stages current.
RTI_TILE_MODULES = pkg barycentric_scale best_compare booth_partial_products booth_sum compressor_tree edge_function \
  edge_owner inside_test leading_zeros normalize project tile
export VERILOG_FILES = $(foreach module,$(RTI_TILE_MODULES),$(RTI_RTL)/rti_$(module).sv)
export SDC_FILE = $(RTI_ROOT)/constraints/rti_tile.func.sdc
export RTI_SDC_FILE = $(SDC_FILE)
export RTI_VIEW_SDC = $(SDC_FILE)

# CORNERS
# Slow corner for synthesis and setup, fast corner for hold, both repaired in every stage.
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)
# The typical view serves the top's power and sign-off only.
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES)
export ASAP7_USE_VT = LVT RVT SLVT
export RTI_SYNTH_VT = LVT RVT

# SYNTHESIS
export SYNTH_HDL_FRONTEND = slang
export SYNTH_SCRIPT = $(RTI_FLOW)/synth.tcl
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export ABC_AREA = 0
export ABC_CLOCK_PERIOD_IN_PS = 888.9
export RTI_CLOCK_GATE = ICGx2_ASAP7_75t_L
export RTI_CLOCK_GATE_MIN_FLOPS = 8
export POST_SYNTH_TCL = $(RTI_FLOW)/scan_swap.tcl
export RTI_SCAN_EN = scan_en_in

# FLOORPLAN
# The outline follows from the synthesized area until RTL freeze, when RTI_DIE_AREA fixes it.
export PRE_FLOORPLAN_TCL = $(RTI_FLOW)/tile_outline.tcl
export RTI_DIE_AREA =
export PDN_TCL = $(RTI_FLOW)/tile_pdn.tcl
export POST_PDN_TCL = $(RTI_FLOW)/tile_pins.tcl

# MACROS
export RTI_MACRO_GRID = 0.192

# PLACEMENT
export PLACE_DENSITY = 0.62
export POST_GLOBAL_PLACE_TCL = $(RTI_FLOW)/scan_stitch.tcl
export RTI_SCAN_CHAINS = core_clk:scan_in[0]:scan_out[0] core_clk:scan_in[1]:scan_out[1] \
  core_clk:scan_in[2]:scan_out[2] core_clk:scan_in[3]:scan_out[3]
export RTI_SCAN_BUFFER = BUFx2_ASAP7_75t_L
export POST_DETAIL_PLACE_TCL = $(RTI_FLOW)/place_repair.tcl

# CLOCK TREE
# The scan enable gets its own buffer tree ahead of the clock tree (scan_enable_tree.tcl).
export RTI_SCAN_EN_LEAF = 12
export RTI_SCAN_EN_FANOUT = 24
export RTI_SCAN_EN_LEAF_BUFFER = BUFx4_ASAP7_75t_L
export RTI_SCAN_EN_BRANCH_BUFFER = BUFx12_ASAP7_75t_L
export RTI_SCAN_EN_PORT_BUFFER = BUFx4_ASAP7_75t_L
# Tie cells are split before the clock tree (tie_fanout.tcl).
export RTI_TIE_FANOUT = 8
export RTI_TIE_SQUARE = 12
export PRE_CTS_TCL = $(RTI_FLOW)/cts_setup.tcl
# The builder sizes leaf clusters to its sink buffer's maximum capacitance times a derate of 0.01 by default,
# 3.7 fF or about 8 flops, which gave 351 leaves and five buffer levels below the main clock gate (run
# rti_tile_v6). At 0.05 a leaf takes 30 flops and the gate's tree is three levels deep.
export CTS_BUF_LIST = BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL
export CTS_CLUSTER_SIZE = 30
export CTS_CLUSTER_DIAMETER = 50
export RTI_CTS_ROOT_BUFFER = BUFx16f_ASAP7_75t_SL
export RTI_CTS_SINK_BUFFER = BUFx12f_ASAP7_75t_SL
export RTI_CTS_SINK_CAP_DERATE = 0.05
export RTI_CTS_CLOCK_GATE = ICGx2_ASAP7_75t_SL
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list {$(CTS_BUF_LIST)} \
  -root_buf $(RTI_CTS_ROOT_BUFFER) -sink_clustering_buffer $(RTI_CTS_SINK_BUFFER) \
  -sink_clustering_size $(CTS_CLUSTER_SIZE) -sink_clustering_max_diameter $(CTS_CLUSTER_DIAMETER) \
  -sink_buffer_max_cap_derate $(RTI_CTS_SINK_CAP_DERATE)
export RTI_CLOCK_WIRE_LAYER = M5
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(RTI_FLOW)/tile_cts.tcl
# The delay stages are SLVT: their delay grows 1.73 times from FF to SS, against 1.91 for RVT, so the offset set
# at FF takes less of the window at SS (run rti_tile_v4_signoff: 39.5 ps at FF became 80 ps at SS with RVT).
export RTI_PORT_CLOCK_DELAY = BUFx2_ASAP7_75t_SL
export RTI_PORT_CLOCK_STAGE_PINS = 8
export RTI_PORT_CLOCK_OFFSET = 30
export RTI_PORT_CLOCK_LEVEL = 7
# Output port flop groups end within RTI_PORT_CLOCK_BAND ps of the offset's target, and the earliest internal leaf
# groups get delay stages, RTI_PORT_CLOCK_CENTRE_CHUNK a step, to centre the port registers' window at SS
# (tile_cts.tcl).
export RTI_PORT_CLOCK_BAND = 3.5
export RTI_PORT_CLOCK_CENTRE_CHUNK = 20
export RTI_PORT_CLOCK_CENTRE_STEPS = 60
# Repair margins after the tree: with 6 ps of hold and none of setup, the routed tile (run rti_tile_v3_signoff)
# missed hold by 23 ps at FF and setup by 10 ps at SS.
# With a setup margin of 5 ps, the routed tile v4 read +14.2 ps in the flow's extraction and -5.3 ps at
# sign-off (run rti_tile_v4_signoff), so the margin is 20 ps.
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 20

# ROUTING
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
# M6 stays free of the tile's wiring in a corridor along the vertical centre line, so that the top's M7 stubs
# reach the clock and hold pins; the abstract leaves the corridor out of its M6 obstruction (tile_corridor.tcl).
export PRE_GLOBAL_ROUTE_TCL = $(RTI_FLOW)/tile_corridor.tcl
export RTI_CORRIDOR_WIDTH = 6.0
export RTI_CORRIDOR_WINDOW = 0.2

# FINAL REPORT
export PRE_FINAL_REPORT_TCL = $(RTI_FLOW)/final_names.tcl
