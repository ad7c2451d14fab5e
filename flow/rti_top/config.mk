RTI_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export RTI_ROOT
export RTI_FLOW = $(RTI_ROOT)/flow/scripts

export PLATFORM = asap7
export DESIGN_NAME = rti_top
export DESIGN_NICKNAME = rti_top

# SOURCES AND CONSTRAINTS
# The tile's own file stays out: the tile is bound to its Liberty cell, and the elaborated RTL module would
# carry its local parameters onto every instance.
RTI_RTL ?= $(RTI_ROOT)/rtl
export VERILOG_FILES = $(RTI_RTL)/rti_pkg.sv $(filter-out %/rti_pkg.sv %/rti_tile.sv,$(sort $(wildcard $(RTI_RTL)/*.sv)))
export SDC_FILE = $(RTI_ROOT)/constraints/rti_top.func.sdc
export RTI_SDC_FILE = $(SDC_FILE)
export RTI_VIEW_SDC = $(SDC_FILE)

# HARDENED TILE AND SRAM
# The tile enters as its abstract: LEF and one Liberty view for each corner.
RTI_TILE_VIEWS ?= $(RTI_ROOT)/build/rti_tile/results/asap7/rti_tile/base/views
RTI_SRAM_LEF = $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
RTI_SRAM_LIB = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib
export ADDITIONAL_LEFS = $(RTI_SRAM_LEF) $(RTI_TILE_VIEWS)/rti_tile.lef
export ADDITIONAL_LIBS = $(RTI_SRAM_LIB) $(RTI_TILE_VIEWS)/rti_tile_slow.lib

# CORNERS
# Standard cells come first in each list, so the SDC is read in their units (ps and fF).
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(RTI_TILE_VIEWS)/rti_tile_slow.lib $(RTI_SRAM_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(RTI_TILE_VIEWS)/rti_tile_fast.lib $(RTI_SRAM_LIB)
# The typical list serves the block's own typical timing view only.
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(RTI_TILE_VIEWS)/rti_tile_typical.lib $(RTI_SRAM_LIB)
export ASAP7_USE_VT = LVT RVT SLVT
export RTI_SYNTH_VT = LVT RVT

# SYNTHESIS
export SYNTH_HDL_FRONTEND = slang
# read_slang makes a memory of every unpacked array of registers unless told not to, and synthesis then names its
# flops as memory words (u_result.ray_info[0][100]) that sign-off's rtl check cannot pair with the RTL's registers:
# 488 of 12,895 registers open on the synthesized netlist of run v2. With --no-implicit-memories the arrays stay
# registers with their RTL names, and the check passes 6 of 6 items on the synthesized netlist, at 107,038 cells
# against 107,027 (run rti_top_rtl_names).
export SYNTH_SLANG_ARGS = --no-implicit-memories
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
export RTI_SCAN_EN = scan_en

# FLOORPLAN
# The outline follows from the tile's LEF, the SRAM columns and the top's synthesized area (top_outline.tcl).
export PRE_FLOORPLAN_TCL = $(RTI_FLOW)/top_outline.tcl
export RTI_DIE_AREA =
export RTI_TILE_GAP = 10.0
# Every chain net from tile 7 to tile 8 runs north through the turn region from the tiles' M6 edge pins. At 30 um
# the global route put them on M7 beside tile 7's edge, up to 23 a gcell, and overflowed (record rti_top_v8_trials).
export RTI_TURN_WIDTH = 60.0
export RTI_SRAM_CHANNEL = 24.0
export MACRO_PLACEMENT_TCL = $(RTI_FLOW)/top_macros.tcl
export MACRO_PLACE_HALO = 2 2
export RTI_MACRO_GRID = 0.192
export MACRO_ROWS_HALO_X = 2.0
export MACRO_ROWS_HALO_Y = 0.54
export TAPCELL_TCL = $(RTI_FLOW)/top_rows.tcl
export PDN_TCL = $(RTI_FLOW)/top_pdn.tcl
export POST_PDN_TCL = $(RTI_FLOW)/top_pins.tcl

# PLACEMENT
export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_TCL = $(RTI_FLOW)/top_global_place.tcl
export RTI_SCAN_CHAINS = core_clk:scan_in[4]:scan_out[4] core_clk:scan_in[5]:scan_out[5] fabric_clk:scan_in[6]:scan_out[6]
export RTI_SCAN_NOT_LAST = *first_q*
export RTI_SCAN_BUFFER = BUFx2_ASAP7_75t_L
export POST_DETAIL_PLACE_TCL = $(RTI_FLOW)/place_repair.tcl

# CLOCK TREE
# The scan enable gets its own buffer tree ahead of the clock tree (scan_enable_tree.tcl).
export RTI_SCAN_EN_LEAF = 12
export RTI_SCAN_EN_FANOUT = 24
export RTI_SCAN_EN_LEAF_BUFFER = BUFx4_ASAP7_75t_L
export RTI_SCAN_EN_BRANCH_BUFFER = BUFx12_ASAP7_75t_L
export RTI_SCAN_EN_PORT_BUFFER = BUFx4_ASAP7_75t_L
# Branches beyond this many um east of the root hang on a line of spine buffers in the row channel, this many um
# above its middle (scan_enable_tree.tcl).
export RTI_SCAN_EN_SPINE = 150
export RTI_SCAN_EN_SPINE_OFFSET = 3.24
# The enable's nets get the stock electrical repair once the tree is built, with the enable's case lifted.
export RTI_SCAN_EN_REPAIR = 1
# Tie cells are split before the clock tree (tie_fanout.tcl).
export RTI_TIE_FANOUT = 8
export RTI_TIE_SQUARE = 12
export PRE_CTS_TCL = $(RTI_FLOW)/top_cts_setup.tcl
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
# The clock gates take the SLVT cell of the same footprint, as in the tile (cts_setup.tcl).
export RTI_CTS_CLOCK_GATE = ICGx2_ASAP7_75t_SL
export RTI_CLOCK_WIRE_LAYER = M7
export SKIP_CTS_REPAIR_TIMING = 1
# The stock metrics report takes minutes a stage at this size and adds nothing to the project's own reports.
export SKIP_REPORT_METRICS = 1
export POST_CTS_TCL = $(RTI_FLOW)/top_cts.tcl
# The trunk and H-tree repeat an SLVT BUFx12f every 130 um, the least delay per um on M7 at SS by the Liberty
# tables. In trial v7c the tile clock pins came at 461 ps at SS (placement estimate, derated), against 626 ps in
# run rti_top_v7 with an LVT BUFx16f every 80 um.
export RTI_CLOCK_BUFFER = BUFx12f_ASAP7_75t_SL
export RTI_CLOCK_STEP = 130
export RTI_CLOCK_DELAY = BUFx4_ASAP7_75t_R
export RTI_CLOCK_MATCH_PS = 20
# The port registers of core_clk within this many ps of the mean clock arrival at SS (derated, placement
# estimates), against sign-off's 44.4 ps (port_window.tcl); 0 leaves them where the tree put them.
export RTI_CTS_PORT_WINDOW_PS = 35
export RTI_CLOCK_DELAY_PS = 30
export RTI_CLOCK_WEST_BRANCH = 1
export RTI_TILE_CLOCK = $(RTI_TILE_VIEWS)/rti_tile_slow.clock
# The hold net is rebuilt in the clock-tree stage: a buffer in the row channel at each column's centre, in lines
# east and west from the hold source, this many um below the clock line (top_cts.tcl).
export RTI_HOLD_BUFFER = BUFx6f_ASAP7_75t_L
export RTI_HOLD_LINE_OFFSET = 2.16
export HOLD_SLACK_MARGIN = 5
export RTI_HOLD_DELAY_CELLS = HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R
export SETUP_SLACK_MARGIN = 0

# ROUTING
# Signals route M2 to M7; M8 and M9 carry power only.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
# Over the tiles only M7 is free, and it runs north-south, so the global router finds no room for the last step
# onto the clock and hold pins at the tiles' centres where an M7 strap crosses the pin's grid cell (23 nets,
# about 3,500 cells). The detailed router reaches the 1.92 um pins beside the strap.
# Thirty rounds against congestion. On run rti_top_v9's clock-tree database ten rounds left the chain nets from
# tile 7 to tile 8 on M7 within 6 um of tile 7's east edge: 39,517 overflows, 37,228 on M7; thirty read 0 on
# every layer (16 min on four threads). Turning the router's critical nets off had also cleared the turn, but then
# the short timing-critical nets of the crowded west end took long detours (a 3-pin net of 2 x 53 um: 667 um of
# guide, against 322 with them) and sign-off before the ECO read setup -837.1 ps at SS. M7 capacity cut by 75%
# over the turn region, or by 95% in its first 10 um, left 68,475 and 45,902 overflows on M7.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose -allow_congestion
# The incremental global route after repair did not end within 30 minutes against that overflow, so repair after
# global routing is left to an ECO on the routed top.
export SKIP_INCREMENTAL_REPAIR = 1
export PRE_GLOBAL_ROUTE_TCL = $(RTI_FLOW)/top_global_route.tcl
# The platform has no antenna rules and no diode cell (GRT-0246), so the stock repair finds nothing; run after a
# route that ended with congestion allowed, it also drops that route, and the parasitic estimate after it stopped
# the stage (EST-0005).
export SKIP_ANTENNA_REPAIR = 1
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
# The router's passes after the seventh hunt the last few violations tile by tile; in run rti_top_v2 they held 39
# violations and grew from 39 to 49 GB until the kernel ended the run, which left no database. The router stops
# after its seventh pass, and what is left goes to an ECO on the routed database.
export DETAILED_ROUTE_END_ITERATION = 7

# FINISH
# The SRAM macro has no layout in the platform, so its cell stays empty in the merged GDS.
export ADDITIONAL_GDS = $(RTI_TILE_VIEWS)/../6_final.gds
export GDS_ALLOW_EMPTY = fakeram7_64x256

# FINAL REPORT
export PRE_FINAL_REPORT_TCL = $(RTI_FLOW)/top_final_report.tcl
