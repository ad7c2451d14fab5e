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
$(1)-redo-$(2):
	$$(call rti_orfs,$(1)) clean_$(2)
	$$(call rti_orfs,$(1)) $(2)
endef
$(foreach level,$(RTI_LEVELS),$(foreach stage,$(RTI_STAGES),$(eval $(call rti_level_rules,$(level),$(stage)))))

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

$(call rti_results,rti_tile)/$(RTI_ABSTRACT_SOURCE).odb:
	$(call rti_orfs,rti_tile) $(if $(filter 3_%,$(RTI_ABSTRACT_SOURCE)),place,$(if $(filter 4_%,$(RTI_ABSTRACT_SOURCE)),cts,finish))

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

# LAYOUT PICTURES
RTI_IMAGE_STAGE ?= 3_place
.PHONY: rti_tile-image rti_top-image
rti_tile-image rti_top-image: rti_%-image:
	RTI_CHECK_DB=$(call rti_results,rti_$*)/$(RTI_IMAGE_STAGE).odb RTI_IMAGE=$(RTI_FLOW_ROOT)/runs/rti_$*_placed.png \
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
