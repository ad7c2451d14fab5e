# thrapston-rti: top-level make targets
SHELL := /bin/bash
ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

include $(ROOT)/flow/flow.mk

SIGNOFF_CORES ?= 4
RTL := rtl/rti_pkg.sv $(filter-out rtl/rti_pkg.sv,$(sort $(wildcard rtl/*.sv)))
BENCH_RUNS := workload r1 r2 r3 r4 r5 r6 r7 r8 resets bus errors

.PHONY: help bench tile-bench divider-bench signoff-ci early-ci ci signoff signoff-tile signoff-top check-xprop

help:
	@echo "make ci          checks run on every landing (the test command)"
	@echo "make bench       build the testbench with Verilator and run every run"
	@echo "make divider-bench  the divider alone against the divider it replaced, at each parameter set in use"
	@echo "make signoff     rebuild both levels to GDS and run signoff and the project's scripts"

# TESTBENCH
# The same runs that signoff's bench check makes, for quick work on the RTL. BENCH_CASE names a patch from
# tests/cases/top_bench, applied to a copy of the RTL, on which some run must fail.
BENCH_CASE ?=
BENCH := build/bench$(if $(BENCH_CASE),_$(BENCH_CASE))
bench:
	rm -rf $(BENCH) && mkdir -p $(BENCH) && cp -r rtl $(BENCH)/rtl
	$(if $(BENCH_CASE),patch -s -d $(BENCH) -p1 < tests/cases/top_bench/$(BENCH_CASE).patch)
	verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module rti_tb -Mdir $(BENCH)/obj \
	  $(addprefix $(BENCH)/,$(RTL)) model/fakeram7_64x256.sv model/rti_model_pkg.sv tb/rti_tb.sv > $(BENCH)/build.log 2>&1
	failed=0; for run in $(BENCH_RUNS); do \
	  extra=$$( [ $$run = resets ] && echo +verilator+rand+reset+2 ); \
	  $(BENCH)/obj/Vrti_tb +test=$$run +period_ns=0.8889 $$extra > $(BENCH)/$$run.log 2>&1; \
	  if [ $$? -eq 0 ] && grep -qx 'BENCH PASS' $(BENCH)/$$run.log; then echo "$$run: pass"; \
	  else echo "$$run: FAIL"; failed=1; fi; \
	done; \
	if [ -n "$(BENCH_CASE)" ]; then [ $$failed -eq 1 ]; else [ $$failed -eq 0 ]; fi

# TILE BENCH
# The tile alone at its ports, at indices 7, 0, 15 and one drawn from the seed. TILE_CASE names a patch from
# tests/cases/tile_bench, applied to a copy of the tile, on which the bench must fail.
TILE_RTL := rtl/rti_pkg.sv rtl/rti_barycentric_scale.sv rtl/rti_best_compare.sv rtl/rti_booth_partial_products.sv \
  rtl/rti_booth_sum.sv rtl/rti_compressor_tree.sv rtl/rti_edge_function.sv rtl/rti_edge_owner.sv rtl/rti_inside_test.sv \
  rtl/rti_leading_zeros.sv rtl/rti_normalize.sv rtl/rti_project.sv
TILE_CASE ?=
TILE_BENCH := build/tile_bench$(if $(TILE_CASE),_$(TILE_CASE))
tile-bench:
	rm -rf $(TILE_BENCH) && mkdir -p $(TILE_BENCH)
	cp rtl/rti_tile.sv $(TILE_BENCH)/rti_tile.sv
	$(if $(TILE_CASE),patch -s -d $(TILE_BENCH) rti_tile.sv < tests/cases/tile_bench/$(TILE_CASE).patch)
	verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module rti_tile_tb -Mdir $(TILE_BENCH)/obj \
	  $(TILE_RTL) $(TILE_BENCH)/rti_tile.sv model/rti_model_pkg.sv tb/rti_tile_tb.sv > $(TILE_BENCH)/build.log 2>&1
	$(TILE_BENCH)/obj/Vrti_tile_tb +seed=1 > $(TILE_BENCH)/run.log 2>&1; \
	  status=$$?; grep -m 1 -E '^BENCH (PASS|FAIL)' $(TILE_BENCH)/run.log; \
	  if [ -n "$(TILE_CASE)" ]; then \
	    ! { [ $$status -eq 0 ] && grep -qx 'BENCH PASS' $(TILE_BENCH)/run.log; }; \
	  else \
	    [ $$status -eq 0 ] && grep -qx 'BENCH PASS' $(TILE_BENCH)/run.log; \
	  fi

# DIVIDER BENCH
# The divider against the restoring divider of the first RTL (f7c4499), taken from the history under another name,
# and against exact division, at the parameter sets of the distance, shear and barycentric dividers.
# DIVIDER_CASE names a patch from tests/cases/divider_bench, applied to a copy of the divider, on which the bench
# must fail.
DIVIDER_REFERENCE ?= f7c4499
DIVIDER_SETS := 32:25:1:58 24:16:2:42 18:16:2:1
DIVIDER_CASE ?=
DIVIDER_BENCH := build/divider_bench$(if $(DIVIDER_CASE),_$(DIVIDER_CASE))
divider-bench:
	rm -rf $(DIVIDER_BENCH) && mkdir -p $(DIVIDER_BENCH)
	cp rtl/rti_divider.sv $(DIVIDER_BENCH)/rti_divider.sv
	$(if $(DIVIDER_CASE),patch -s -d $(DIVIDER_BENCH) rti_divider.sv < tests/cases/divider_bench/$(DIVIDER_CASE).patch)
	git show $(DIVIDER_REFERENCE):rtl/rti_divider.sv | sed 's/^module rti_divider /module rti_divider_reference /' \
	  > $(DIVIDER_BENCH)/rti_divider_reference.sv
	failed=0; for set in $(DIVIDER_SETS); do \
	  IFS=: read divisor quotient lanes payload <<< "$$set"; \
	  name=$${divisor}_$${quotient}_$${lanes}; \
	  verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module rti_divider_tb \
	    -GDIVISOR_BITS=$$divisor -GQUOTIENT_BITS=$$quotient -GLANES=$$lanes -GPAYLOAD_BITS=$$payload \
	    -Mdir $(DIVIDER_BENCH)/obj_$$name $(DIVIDER_BENCH)/rti_divider.sv $(DIVIDER_BENCH)/rti_divider_reference.sv \
	    tb/rti_divider_tb.sv > $(DIVIDER_BENCH)/build_$$name.log 2>&1; \
	  $(DIVIDER_BENCH)/obj_$$name/Vrti_divider_tb +seed=1 > $(DIVIDER_BENCH)/$$name.log 2>&1; \
	  if [ $$? -eq 0 ] && grep -qx 'BENCH PASS' $(DIVIDER_BENCH)/$$name.log; then echo "$$name: pass"; \
	  else echo "$$name: FAIL"; failed=1; fi; \
	  grep -m 1 '^divider ' $(DIVIDER_BENCH)/$$name.log; \
	done; \
	if [ -n "$(DIVIDER_CASE)" ]; then [ $$failed -eq 1 ]; else [ $$failed -eq 0 ]; fi

check-xprop:
	scripts/check_xprop.sh

# CONTINUOUS INTEGRATION
signoff-ci:
	signoff run signoff/rti_top.toml --only lock,design,bench,mutants -j $(SIGNOFF_CORES) --out build/signoff/ci_top

early-ci: rti_tile-gp
	signoff run signoff/rti_tile.toml --early $(call rti_results,rti_tile)/3_3_place_gp.odb -j $(SIGNOFF_CORES) \
	  --out build/signoff/ci_tile_early
	$(MAKE) --no-print-directory rti_top-synth
	signoff run signoff/rti_top.toml --early $(call rti_results,rti_top)/1_2_yosys.v -j $(SIGNOFF_CORES) \
	  --out build/signoff/ci_top_early

ci: signoff-ci tile-bench flow-ci early-ci check-xprop

# SIGN-OFF
# Both levels from their sources to GDS, the top on the routed tile's views, then signoff and the project's own
# checks on each. Every step of both levels runs, each in a call of its own, and the target fails at the end if any
# step failed. A step that needs what a failed step should have written fails on the missing file.
# Each level's ECO answers sign-off's own parasitics of its routed database, taken first in a run of their own.
# The finish stage's 6_final.odb and GDS are removed ahead of the ECO, so that after a failed ECO no later step
# reads them in place of the ECO's.
# The top is built on the views and GDS that signoff-tile leaves, and its own views follow its ECO.
signoff-tile:
	status=0; \
	$(MAKE) --no-print-directory rti_tile-finish || status=1; \
	signoff run signoff/rti_tile.toml --only parasitics -j $(SIGNOFF_CORES) --out build/signoff/rti_tile_routed || status=1; \
	rm -f $(call rti_results,rti_tile)/6_final.odb $(call rti_results,rti_tile)/6_final.gds; \
	$(MAKE) --no-print-directory rti_tile-eco RTI_ECO_SPEF_DIR=$(ROOT)/build/signoff/rti_tile_routed/parasitics || status=1; \
	$(MAKE) --no-print-directory rti_tile-abstract RTI_ABSTRACT_SOURCE=6_final || status=1; \
	signoff run signoff/rti_tile.toml -j $(SIGNOFF_CORES) || status=1; \
	$(MAKE) --no-print-directory check-skew-tile || status=1; \
	$(MAKE) --no-print-directory check-scan-tile RTI_SCAN_STAGE=6_final || status=1; \
	exit $$status

signoff-top:
	status=0; \
	$(MAKE) --no-print-directory rti_top-finish RTI_ABSTRACT_SOURCE=6_final || status=1; \
	signoff run signoff/rti_top.toml --only parasitics -j $(SIGNOFF_CORES) --out build/signoff/rti_top_routed || status=1; \
	rm -f $(call rti_results,rti_top)/6_final.odb $(call rti_results,rti_top)/6_final.gds; \
	$(MAKE) --no-print-directory rti_top-eco RTI_ABSTRACT_SOURCE=6_final \
	  RTI_TOP_ECO_SPEF_DIR=$(ROOT)/build/signoff/rti_top_routed/parasitics || status=1; \
	$(MAKE) --no-print-directory rti_top-abstract || status=1; \
	signoff run signoff/rti_top.toml -j $(SIGNOFF_CORES) || status=1; \
	$(MAKE) --no-print-directory check-pin-offset || status=1; \
	$(MAKE) --no-print-directory check-skew-top || status=1; \
	$(MAKE) --no-print-directory flat-timing RTI_FLAT_STAGE=6_final || status=1; \
	$(MAKE) --no-print-directory check-scan-top RTI_SCAN_STAGE=6_final RTI_ABSTRACT_SOURCE=6_final || status=1; \
	$(MAKE) --no-print-directory check-scan-inputs || status=1; \
	exit $$status

signoff:
	status=0; \
	$(MAKE) --no-print-directory signoff-tile || status=1; \
	$(MAKE) --no-print-directory signoff-top || status=1; \
	$(MAKE) --no-print-directory check-xprop || status=1; \
	exit $$status
