# thrapston-rti: top-level make targets
SHELL := /bin/bash
ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

include $(ROOT)/flow/flow.mk

SIGNOFF_CORES ?= 4
RTL := rtl/rti_pkg.sv $(filter-out rtl/rti_pkg.sv,$(sort $(wildcard rtl/*.sv)))
BENCH_RUNS := workload r1 r2 r3 r4 r5 r8 resets bus errors

.PHONY: help bench signoff-ci early-ci ci signoff signoff-tile signoff-top check-xprop

help:
	@echo "make ci          checks run on every landing (the test command)"
	@echo "make bench       build the testbench with Verilator and run every run"
	@echo "make signoff     rebuild both levels to GDS and run signoff and the project's scripts"

# TESTBENCH
# The same runs that signoff's bench check makes, for quick work on the RTL.
bench:
	mkdir -p build/bench
	verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module rti_tb -Mdir build/bench/obj \
	  $(RTL) model/fakeram7_64x256.sv model/rti_model_pkg.sv tb/rti_tb.sv > build/bench/build.log 2>&1
	set -e; for run in $(BENCH_RUNS); do \
	  build/bench/obj/Vrti_tb +test=$$run +period_ns=0.8889 > build/bench/$$run.log; \
	  tail -n 1 build/bench/$$run.log | grep -q '^BENCH PASS$$' || { echo "$$run: FAIL"; exit 1; }; \
	  echo "$$run: pass"; \
	done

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

ci: signoff-ci flow-ci early-ci check-xprop

# SIGN-OFF
signoff-tile: rti_tile-finish
	signoff run signoff/rti_tile.toml -j $(SIGNOFF_CORES)

signoff-top: rti_top-finish
	signoff run signoff/rti_top.toml -j $(SIGNOFF_CORES)

signoff: signoff-tile signoff-top check-xprop
