RTI_FLOW_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_HOME ?= /opt/orfs/flow

# THREADS AND CELLS
# The platform sets DONT_USE_CELLS itself, so the list goes on the command line. DFFHQx4 has no scan twin, and
# the other flop and latch kinds are not used by the design.
RTI_CORES ?= 8
RTI_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7_75t_* DFFLQ* DFFASRHQN* DHL* DLL*

rti_orfs = $(MAKE) --no-print-directory -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(RTI_FLOW_ROOT)/flow/$(1)/config.mk WORK_HOME=$(RTI_FLOW_ROOT)/build/$(1) \
  NUM_CORES=$(RTI_CORES) DONT_USE_CELLS='$(RTI_DONT_USE)'
rti_results = $(RTI_FLOW_ROOT)/build/$(1)/results/asap7/$(1)/base

RTI_LEVELS = rti_tile rti_top
RTI_STAGES = synth floorplan place cts route finish

# STAGES
# rti_tile-place and the like run ORFS up to that stage, reusing every saved database that is still newer
# than its inputs. rti_tile-redo-place starts again from that stage.
define rti_level_rules
.PHONY: $(1)-$(2) $(1)-redo-$(2)
$(1)-$(2):
	$$(call rti_orfs,$(1)) $(2)
	$$(if $$(filter finish,$(2)),$$(call rti_gds_again,$(1)))
$(1)-redo-$(2):
	$$(call rti_orfs,$(1)) clean_$(2)
	$$(call rti_orfs,$(1)) $(2)
	$$(if $$(filter finish,$(2)),$$(call rti_gds_again,$(1)))
endef
# GDS FROM THE FINAL DEF
# KLayout's DEF reader draws a wire's short last segment without the database's extension (def_short_ends.py);
# such end points are dropped from 6_final.def and the GDS is streamed again.
# The tile's via cells then take its name (gds_own_vias.py), so that the top's merge cannot add the top's
# same-named vias to them.
RTI_TECH_LEF = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
RTI_PYTHON = $(or $(PYTHON_EXE),python3)
rti_def_fix = python3 $(RTI_FLOW_ROOT)/flow/scripts/def_short_ends.py $(call rti_results,$(1))/6_final.def $(RTI_TECH_LEF)
rti_gds_fix = $(if $(filter rti_tile,$(1)),$(RTI_PYTHON) $(RTI_FLOW_ROOT)/flow/scripts/gds_own_vias.py \
  $(call rti_results,$(1))/6_final.gds rti_tile_,true)
rti_gds_again = $(call rti_def_fix,$(1)) && $(call rti_orfs,$(1)) do-gds && $(call rti_gds_fix,$(1))
# rti_top-gds streams the top's GDS again from its final DEF, for a new tile GDS.
.PHONY: rti_tile-gds rti_top-gds
rti_tile-gds rti_top-gds: rti_%-gds:
	$(call rti_gds_again,rti_$*)
$(foreach level,$(RTI_LEVELS),$(foreach stage,$(RTI_STAGES),$(eval $(call rti_level_rules,$(level),$(stage)))))

# rti_top-from-cts and the like run that stage and every later one from the saved databases, without checking
# dates, for a stage whose inputs changed in content only (a new tile view, a hook script).
define rti_from_rules
.PHONY: $(1)-from-cts $(1)-from-route $(1)-from-finish
$(1)-from-cts:
	$$(call rti_orfs,$(1)) do-cts
	$$(MAKE) --no-print-directory -f $$(firstword $$(MAKEFILE_LIST)) $(1)-from-route
$(1)-from-route:
	$$(call rti_orfs,$(1)) do-route
	$$(MAKE) --no-print-directory -f $$(firstword $$(MAKEFILE_LIST)) $(1)-from-finish
$(1)-from-finish:
	$$(call rti_orfs,$(1)) do-finish
	$$(call rti_gds_again,$(1))
endef
$(foreach level,$(RTI_LEVELS),$(eval $(call rti_from_rules,$(level))))

.PHONY: rti_tile-gp rti_top-gp
rti_tile-gp:
	$(call rti_orfs,rti_tile) 3_3_place_gp
rti_top-gp: rti_tile-abstract
	$(call rti_orfs,rti_top) 3_3_place_gp
rti_top-synth rti_top-floorplan rti_top-place: rti_tile-abstract

# TILE ABSTRACT
# LEF once, and a Liberty view for each corner from its own session with that corner alone loaded.
RTI_ABSTRACT_SOURCE ?= 3_place
RTI_TILE_VIEWS = $(call rti_results,rti_tile)/views
.PHONY: rti_tile-abstract
rti_tile-abstract: $(RTI_TILE_VIEWS)/rti_tile_slow.lib $(RTI_TILE_VIEWS)/rti_tile_typical.lib $(RTI_TILE_VIEWS)/rti_tile_fast.lib

$(RTI_TILE_VIEWS)/rti_tile_%.lib: $(call rti_results,rti_tile)/$(RTI_ABSTRACT_SOURCE).odb
	RTI_CORNER=$* RTI_ABSTRACT_SOURCE=$(RTI_ABSTRACT_SOURCE) $(call rti_orfs,rti_tile) run \
	  RUN_SCRIPT=$(RTI_FLOW_ROOT)/flow/scripts/tile_abstract.tcl RUN_LOG_NAME_STEM=abstract_$*

# A placed or clock-tree source is built when it is missing. A routed or final one comes from the flow or the ECO
# alone, so the abstract fails without it rather than build a database that has skipped the ECO.
ifneq ($(filter 3_% 4_%,$(RTI_ABSTRACT_SOURCE)),)
$(call rti_results,rti_tile)/$(RTI_ABSTRACT_SOURCE).odb:
	$(call rti_orfs,rti_tile) $(if $(filter 3_%,$(RTI_ABSTRACT_SOURCE)),place,cts)
else
$(call rti_results,rti_tile)/$(RTI_ABSTRACT_SOURCE).odb:
	@echo "$@ is missing: the tile's route, finish or ECO writes it" >&2; exit 1
endif

# TOP ABSTRACT
# The delivered block's LEF and a Liberty view for each corner, from the final database after the ECO, each corner
# from its own session with that corner alone loaded. A missing final database fails the views.
RTI_TOP_VIEWS = $(call rti_results,rti_top)/views
.PHONY: rti_top-abstract
rti_top-abstract: $(RTI_TOP_VIEWS)/rti_top_slow.lib $(RTI_TOP_VIEWS)/rti_top_typical.lib $(RTI_TOP_VIEWS)/rti_top_fast.lib

$(RTI_TOP_VIEWS)/rti_top_%.lib: $(call rti_results,rti_top)/6_final.odb
	RTI_CORNER=$* $(call rti_orfs,rti_top) run \
	  RUN_SCRIPT=$(RTI_FLOW_ROOT)/flow/scripts/top_abstract.tcl RUN_LOG_NAME_STEM=abstract_$*

$(call rti_results,rti_top)/6_final.odb:
	@echo "$@ is missing: the top's finish or ECO writes it" >&2; exit 1

# CHECKS
# check_place holds a placed level to each mode's constraints and to its supplies; check_floorplan holds it to
# the floorplan and scan targets. Both fail on any miss. RTI_CASE names a patch for the floorplan check.
RTI_CHECK_STAGE ?= 3_3_place_gp
RTI_MODES = func shift
.PHONY: rti_tile-check rti_top-check check-floorplan-tile check-floorplan-top
rti_tile-check rti_top-check: rti_%-check:
	set -e; for mode in $(RTI_MODES); do \
	  RTI_CHECK_DB=$(call rti_results,rti_$*)/$(RTI_CHECK_STAGE).odb \
	  RTI_CHECK_SDC=$(RTI_FLOW_ROOT)/constraints/rti_$*.$$mode.sdc \
	  $(call rti_orfs,rti_$*) run RUN_SCRIPT=$(RTI_FLOW_ROOT)/flow/scripts/check_place.tcl \
	    RUN_LOG_NAME_STEM=check_place_$$mode; \
	done

check-floorplan-tile check-floorplan-top: check-floorplan-%:
	RTI_CHECK_DB=$(call rti_results,rti_$*)/$(RTI_CHECK_STAGE).odb RTI_CASE=$(RTI_CASE) \
	  $(call rti_orfs,rti_$*) run RUN_SCRIPT=$(RTI_FLOW_ROOT)/scripts/check_floorplan.tcl \
	    RUN_LOG_NAME_STEM=check_floorplan

# check_scan writes a level's netlist and shifts a pattern through every chain at gate level. The top's array
# chains run through the netlist of the tile database that its abstract came from. RTI_SCAN_CASE names a sed
# script that damages the netlist.
RTI_SCAN_STAGE ?= $(RTI_CHECK_STAGE)
RTI_SCAN_TILE_STAGE ?= $(RTI_ABSTRACT_SOURCE)
.PHONY: check-scan-tile check-scan-top
check-scan-tile:
	$(RTI_FLOW_ROOT)/scripts/check_scan.sh $(if $(RTI_SCAN_CASE),--case $(RTI_SCAN_CASE)) rti_tile \
	  $(call rti_results,rti_tile)/$(RTI_SCAN_STAGE).odb

check-scan-top:
	$(RTI_FLOW_ROOT)/scripts/check_scan.sh $(if $(RTI_SCAN_CASE),--case $(RTI_SCAN_CASE)) rti_top \
	  $(call rti_results,rti_top)/$(RTI_SCAN_STAGE).odb $(call rti_results,rti_tile)/$(RTI_SCAN_TILE_STAGE).odb

# check-pin-offset reports every hop, the turn and every bus bit of the top pin to pin, and fails on any offset
# along a channel. check-skew-tile and check-skew-top report insertion delay and skew, one session a corner;
# the top adds the tile's own insertion from the tile's report, so the tile goes first. flat-timing times the
# top with its tiles flat in sta, one session for each mode and corner, from the netlists and parasitics that
# flat-netlist writes from each level's latest placed database, or from the stage that RTI_FLAT_STAGE names.
# RTI_CHECK_WORK moves the databases read and everything written to another work folder.
RTI_OFFSET_STAGE ?= 6_final
RTI_SKEW_STAGE ?= 6_final
RTI_CORNER_NAMES = slow fast
RTI_CHECK_WORK ?=
rti_check_results = $(if $(RTI_CHECK_WORK),$(RTI_CHECK_WORK)/$(1)/results/asap7/$(1)/base,$(call rti_results,$(1)))
rti_check_reports = $(if $(RTI_CHECK_WORK),$(RTI_CHECK_WORK),$(RTI_FLOW_ROOT)/build)/$(1)/reports/asap7/$(1)/base
rti_check_orfs = $(call rti_orfs,$(1)) $(if $(RTI_CHECK_WORK),WORK_HOME=$(RTI_CHECK_WORK)/$(1))
rti_latest = $(lastword $(wildcard $(addprefix $(call rti_check_results,$(1))/,3_place.odb 4_cts.odb 5_route.odb 6_final.odb)))
RTI_FLAT_STAGE ?=
rti_flat_db = $(if $(RTI_FLAT_STAGE),$(call rti_check_results,$(1))/$(RTI_FLAT_STAGE).odb,$(or $(call rti_latest,$(1)),$(error $(1) has no placed database)))
.PHONY: check-pin-offset check-skew-tile check-skew-top flat-netlist-tile flat-netlist-top flat-timing
check-pin-offset:
	RTI_CHECK_DB=$(call rti_check_results,rti_top)/$(RTI_OFFSET_STAGE).odb RTI_CASE=$(RTI_CASE) \
	  $(call rti_check_orfs,rti_top) run RUN_SCRIPT=$(RTI_FLOW_ROOT)/scripts/check_pin_offset.tcl \
	    RUN_LOG_NAME_STEM=$(if $(RTI_CASE),$(basename $(notdir $(RTI_CASE))),check_pin_offset)

check-skew-tile check-skew-top: check-skew-%:
	status=0; for corner in $(RTI_CORNER_NAMES); do \
	  RTI_CHECK_DB=$(call rti_check_results,rti_$*)/$(RTI_SKEW_STAGE).odb RTI_CORNER=$$corner \
	  RTI_CHECK_SDC=$(RTI_FLOW_ROOT)/constraints/rti_$*.func.sdc RTI_CASE=$(RTI_CASE) \
	  RTI_TILE_SKEW=$(call rti_check_reports,rti_tile)/check_skew_$$corner.rpt \
	  $(call rti_check_orfs,rti_$*) run RUN_SCRIPT=$(RTI_FLOW_ROOT)/scripts/check_skew.tcl \
	    RUN_LOG_NAME_STEM=$(if $(RTI_CASE),$(basename $(notdir $(RTI_CASE))),check_skew)_$$corner || status=1; \
	done; exit $$status

flat-netlist-tile flat-netlist-top: flat-netlist-%:
	RTI_CHECK_DB=$(call rti_flat_db,rti_$*) \
	  $(call rti_check_orfs,rti_$*) run RUN_SCRIPT=$(RTI_FLOW_ROOT)/scripts/flat_netlist.tcl RUN_LOG_NAME_STEM=flat_netlist

flat-timing: flat-netlist-tile flat-netlist-top
	status=0; for mode in $(RTI_MODES); do for corner in $(RTI_CORNER_NAMES); do \
	  RTI_FLAT_TILE=$(call rti_check_results,rti_tile)/flat RTI_FLAT_TOP=$(call rti_check_results,rti_top)/flat \
	  RTI_CHECK_SDC=$(RTI_FLOW_ROOT)/constraints/rti_top.$$mode.sdc RTI_CORNER=$$corner RTI_CASE=$(RTI_CASE) \
	  $(call rti_check_orfs,rti_top) run OPENROAD_EXE=$$(command -v sta) RUN_SCRIPT=$(RTI_FLOW_ROOT)/scripts/flat_timing.tcl \
	    RUN_LOG_NAME_STEM=$(if $(RTI_CASE),$(basename $(notdir $(RTI_CASE))),flat_timing)_$${mode}_$$corner || status=1; \
	done; done; exit $$status

# check-scan-inputs follows every scan input port of each level, the tile first, to its endpoints, and fails on
# any endpoint but a scan flop's SI pin or, at the top, a tile's scan_in pin (the functional mode's setup exception
# on those ports rests on it). RTI_CASE names a script that damages the top's database first; the tile's half
# runs without it.
RTI_SCAN_INPUTS_STAGE ?= 6_final
.PHONY: check-scan-inputs
check-scan-inputs:
	RTI_CHECK_DB=$(call rti_check_results,rti_tile)/$(RTI_SCAN_INPUTS_STAGE).odb \
	  $(call rti_check_orfs,rti_tile) RTI_CASE= run RUN_SCRIPT=$(RTI_FLOW_ROOT)/scripts/check_scan_inputs.tcl \
	    RUN_LOG_NAME_STEM=check_scan_inputs
	RTI_CHECK_DB=$(call rti_check_results,rti_top)/$(RTI_SCAN_INPUTS_STAGE).odb RTI_CASE=$(RTI_CASE) \
	  $(call rti_check_orfs,rti_top) run RUN_SCRIPT=$(RTI_FLOW_ROOT)/scripts/check_scan_inputs.tcl \
	    RUN_LOG_NAME_STEM=$(if $(RTI_CASE),$(basename $(notdir $(RTI_CASE))),check_scan_inputs)

# BUMPS
# The top's supply points for the IR check, from its power grid: signoff/rti_top.power.toml.
RTI_BUMP_PITCH ?= 38.4
RTI_BUMP_PAD ?= 16.0
.PHONY: bump-sources
bump-sources:
	RTI_BUMP_DB=$(call rti_results,rti_top)/2_floorplan.odb RTI_BUMP_PITCH=$(RTI_BUMP_PITCH) RTI_BUMP_PAD=$(RTI_BUMP_PAD) \
	  RTI_BUMP_OUT=$(RTI_FLOW_ROOT)/signoff/rti_top.power.toml openroad -exit -no_init -threads 1 \
	  $(RTI_FLOW_ROOT)/scripts/bump_sources.tcl

# LAYOUT PICTURES
RTI_IMAGE_STAGE ?= 3_place
RTI_IMAGE_TAG ?= placed
.PHONY: rti_tile-image rti_top-image
rti_tile-image rti_top-image: rti_%-image:
	RTI_CHECK_DB=$(call rti_results,rti_$*)/$(RTI_IMAGE_STAGE).odb RTI_IMAGE=$(RTI_FLOW_ROOT)/runs/rti_$*_$(RTI_IMAGE_TAG).png \
	  $(call rti_orfs,rti_$*) run RUN_SCRIPT=$(RTI_FLOW_ROOT)/flow/scripts/layout_image.tcl RUN_LOG_NAME_STEM=layout_image

# CONTINUOUS INTEGRATION
.PHONY: flow-ci
flow-ci:
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) rti_tile-gp
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) rti_tile-check check-floorplan-tile

# CLEAN
.PHONY: rti_tile-clean rti_top-clean
rti_tile-clean rti_top-clean: rti_%-clean:
	rm -rf $(RTI_FLOW_ROOT)/build/rti_$*

# ECO
# On the routed tile: the clock edits chosen at SS alone (tile_eco_window.tcl), the hold endpoints under the
# margin at FF alone with those edits in place (tile_eco_hold.tcl), then the edits, setup and slew repair and
# delay buffers at those endpoints (tile_eco.tcl); then finish and GDS again from it. Every session reads
# sign-off's parasitics of the routed database from RTI_ECO_SPEF_DIR.
RTI_ECO_SETUP_MARGIN ?= 3
RTI_ECO_SPLIT_NETS ?= scan_en_root_net
RTI_ECO_HOLD_MARGIN ?= 5
RTI_ECO_HOLD_STEP ?= 10
RTI_ECO_HOLD_BUFFER ?= BUFx2_ASAP7_75t_R
RTI_ECO_REROUTE_ALL ?= 1
# Early port-register leaves are slowed by threshold-voltage flavour until their port registers lie within this
# many ps of the mean clock arrival at SS; sign-off's limit is 44.4 ps, and the ECO's reading of sign-off's SS
# parasitics gave 7% more than sign-off's own on the routed tile of run rti_tile_v8 (63.0 against 58.6 ps).
RTI_ECO_PORT_WINDOW_PS ?= 41
# A register clock pin over this slew at SS has its driving buffer taken one size up. Sign-off's limit is 60 ps
# at TT; on the routed tile of run rti_tile_v8 the pin at 65.1 ps at TT read 90.5 ps at SS.
RTI_ECO_CLOCK_SLEW_PS ?= 75
RTI_ECO_HOLD_LIST = $(call rti_results,rti_tile)/eco_hold.txt
RTI_ECO_CLOCK_LIST = $(call rti_results,rti_tile)/eco_clock.txt
# Sign-off's parasitics of the routed tile (SS.spef, FF.spef), from the folder of the run that the ECO answers
RTI_ECO_SPEF_DIR ?= $(RTI_FLOW_ROOT)/build/signoff/rti_tile_routed/parasitics
rti_eco_vars = RTI_ECO_SETUP_MARGIN=$(RTI_ECO_SETUP_MARGIN) RTI_ECO_SPLIT_NETS=$(RTI_ECO_SPLIT_NETS) \
  RTI_ECO_HOLD_MARGIN=$(RTI_ECO_HOLD_MARGIN) RTI_ECO_HOLD_STEP=$(RTI_ECO_HOLD_STEP) \
  RTI_ECO_HOLD_BUFFER=$(RTI_ECO_HOLD_BUFFER) RTI_ECO_HOLD_LIST=$(RTI_ECO_HOLD_LIST) \
  RTI_ECO_SPEF_DIR=$(RTI_ECO_SPEF_DIR) RTI_ECO_REROUTE_ALL=$(RTI_ECO_REROUTE_ALL) \
  RTI_ECO_PORT_WINDOW_PS=$(RTI_ECO_PORT_WINDOW_PS) RTI_ECO_CLOCK_SLEW_PS=$(RTI_ECO_CLOCK_SLEW_PS) \
  RTI_ECO_CLOCK_LIST=$(RTI_ECO_CLOCK_LIST)
.PHONY: rti_tile-eco
rti_tile-eco:
	$(rti_eco_vars) $(call rti_orfs,rti_tile) run \
	  RUN_SCRIPT=$(RTI_FLOW_ROOT)/flow/scripts/tile_eco_window.tcl RUN_LOG_NAME_STEM=5_4_eco_window
	$(rti_eco_vars) $(call rti_orfs,rti_tile) run \
	  RUN_SCRIPT=$(RTI_FLOW_ROOT)/flow/scripts/tile_eco_hold.tcl RUN_LOG_NAME_STEM=5_4_eco_hold
	$(rti_eco_vars) $(call rti_orfs,rti_tile) run \
	  RUN_SCRIPT=$(RTI_FLOW_ROOT)/flow/scripts/tile_eco.tcl RUN_LOG_NAME_STEM=5_4_eco
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) rti_tile-eco-route
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) rti_tile-from-finish

# TOP ECO
# On the routed top: timing repair with sign-off's parasitics, rail feeds under the SRAM halos, and the supply via
# stacks and signal nets under the router's last violations (top_eco.tcl); then finish and GDS again from it.
RTI_TOP_ECO_DRC ?= $(RTI_FLOW_ROOT)/build/rti_top/reports/asap7/rti_top/base/5_route_drc.rpt
# Sign-off's SS and FF parasitics of the routed top, from the folder of the run that the ECO answers
RTI_TOP_ECO_SPEF_DIR ?= $(RTI_FLOW_ROOT)/build/signoff/rti_top/parasitics
RTI_TOP_ECO_REACH ?= 0.05
RTI_TOP_ECO_SETUP_MARGIN ?= 5
RTI_TOP_ECO_HOLD_MARGIN ?= 5
RTI_TOP_ECO_MAX_FEEDS ?= 400
# Every signal net routed again from its guides: with the other wiring kept, the route stopped twice on pins
# without an access point (DRT-1231, run rti_top_eco).
RTI_TOP_ECO_REROUTE_ALL ?= 1
# The west end's clock brought level with the routed tile's again (top_eco.tcl, CLOCK REMATCH)
RTI_TOP_ECO_CLOCK_REMATCH ?= 1
# repair_timing -hold ahead of the delay buffers at the endpoints (1), or only those buffers (0): in run
# rti_top_v5_eco the repair put an HB4 delay cell on the shared ray_valid net (setup -290.6 ps at SS) and HB1
# cells driving the long ahb_hwdata wires (slew 0.80 ns)
RTI_TOP_ECO_HOLD_REPAIR ?= 0
# Delay buffers at register endpoints under the hold margin, while their setup keeps the guard
RTI_TOP_ECO_HOLD_BUFFER ?= BUFx2_ASAP7_75t_R
RTI_TOP_ECO_HOLD_GUARD ?= 20
RTI_TOP_ECO_HOLD_STAGES ?= 16
# Late port registers' clock nodes moved to earlier nets until within this many ps of the mean at SS
# (port_window.tcl); 0 leaves the tree as routed
RTI_TOP_ECO_PORT_WINDOW_PS ?= 35
# Leaf clock nets with a register clock pin over this slew at SS get a buffer at their sinks (top_clock_slew.tcl);
# sign-off's limit is 60 ps at TT
RTI_TOP_ECO_CLOCK_SLEW_PS ?= 55
rti_top_eco_vars = RTI_TOP_ECO_DRC=$(RTI_TOP_ECO_DRC) RTI_TOP_ECO_SPEF_DIR=$(RTI_TOP_ECO_SPEF_DIR) \
  RTI_TOP_ECO_REACH=$(RTI_TOP_ECO_REACH) RTI_TOP_ECO_CLOCK_REMATCH=$(RTI_TOP_ECO_CLOCK_REMATCH) \
  RTI_TOP_ECO_HOLD_BUFFER=$(RTI_TOP_ECO_HOLD_BUFFER) RTI_TOP_ECO_HOLD_GUARD=$(RTI_TOP_ECO_HOLD_GUARD) \
  RTI_TOP_ECO_HOLD_STAGES=$(RTI_TOP_ECO_HOLD_STAGES) RTI_TOP_ECO_PORT_WINDOW_PS=$(RTI_TOP_ECO_PORT_WINDOW_PS) \
  RTI_TOP_ECO_CLOCK_SLEW_PS=$(RTI_TOP_ECO_CLOCK_SLEW_PS) \
  RTI_TOP_ECO_SETUP_MARGIN=$(RTI_TOP_ECO_SETUP_MARGIN) RTI_TOP_ECO_HOLD_MARGIN=$(RTI_TOP_ECO_HOLD_MARGIN) \
  RTI_TOP_ECO_MAX_FEEDS=$(RTI_TOP_ECO_MAX_FEEDS) RTI_TOP_ECO_REROUTE_ALL=$(RTI_TOP_ECO_REROUTE_ALL) \
  RTI_TOP_ECO_HOLD_REPAIR=$(RTI_TOP_ECO_HOLD_REPAIR)
# rti_top-grid-vias gives a saved database of the top (RTI_GRID_VIA_STAGE) the grid's V6 cut spacing in place
# (grid_via_spacing.tcl), for a database built before the post-PDN hook had it.
RTI_GRID_VIA_STAGE ?= 5_route
.PHONY: rti_top-grid-vias
rti_top-grid-vias:
	RTI_GRID_VIA_DB=$(call rti_results,rti_top)/$(RTI_GRID_VIA_STAGE).odb $(call rti_orfs,rti_top) run \
	  RUN_SCRIPT=$(RTI_FLOW_ROOT)/flow/scripts/grid_via_stage.tcl RUN_LOG_NAME_STEM=grid_vias_$(RTI_GRID_VIA_STAGE)
.PHONY: rti_top-eco rti_top-eco-repair
rti_top-eco:
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) rti_top-eco-repair
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) rti_top-eco-route
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) rti_top-from-finish
rti_top-eco-repair:
	$(rti_top_eco_vars) $(call rti_orfs,rti_top) run \
	  RUN_SCRIPT=$(RTI_FLOW_ROOT)/flow/scripts/top_eco.tcl RUN_LOG_NAME_STEM=5_4_eco
# The detailed route of an ECO in a session of its own (eco_route.tcl), tried again while it stops on a pin
# without an access point (DRT-1231), with that pin's instance's nets routed again too.
RTI_ECO_ROUTE_TRIES ?= 4
RTI_ECO_ROUTE_ITERATIONS_rti_tile ?= 64
# At the top the tenth pass (iteration 9) grew to 49 GB and the kernel ended it; the ninth left 46 violations
# (run rti_top_v3). A second route of the same database grew to 47 GB half way through the ninth pass and was
# ended too; both routes had 46 violations after the eighth pass, which the ninth did not lower in the first.
# The router's last pass is iteration -droute_end_iter, counted from 0. At 8 the iteration 7 (its first
# stubborn-tiles pass) grew to 49 GB and the kernel ended it, and at 7 it ran that same pass, which grew past
# 76 GB with swap; iterations 5 and 6 had left 46 violations both times (run rti_top_v7). The route stops after
# iteration 6.
RTI_ECO_ROUTE_ITERATIONS_rti_top ?= 6
.PHONY: rti_tile-eco-route rti_top-eco-route
rti_tile-eco-route rti_top-eco-route: rti_%-eco-route:
	for try in $$(seq $(RTI_ECO_ROUTE_TRIES)); do \
	  RTI_ECO_ROUTE_ITERATIONS=$(RTI_ECO_ROUTE_ITERATIONS_rti_$*) $(call rti_orfs,rti_$*) run \
	    RUN_SCRIPT=$(RTI_FLOW_ROOT)/flow/scripts/eco_route.tcl RUN_LOG_NAME_STEM=5_5_eco_route_$$try && exit 0; \
	  pin=$$(sed -n 's/.*DRT-1231\] Pin \([^ ]*\) does not have access point.*/\1/p' \
	    $(RTI_FLOW_ROOT)/build/rti_$*/logs/asap7/rti_$*/base/5_5_eco_route_$$try.log | head -1); \
	  [ -n "$$pin" ] || exit 1; \
	  echo "$$pin" >> $(call rti_results,rti_$*)/5_4_eco_access.txt; \
	done; exit 1
