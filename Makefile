# Ceroxylon-EC build. Every result lands under build/, which is made anew
# from the committed files.

ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
include $(ROOT)/flow/flow.mk
-include $(ROOT)/flow/backend.mk
-include $(ROOT)/flow/top.mk

SIGNOFF := signoff run
SIGNOFF_CORES := 8

.PHONY: all ci lock bench-top bench-pair early model-test fourstate flow-ci check-scripts flat-timing ir-sum utilisation signoff clean

all: cx_pair_place

# CI
# The test command of the README: the landing checks, in about 20 minutes.
ci: lock model-test fourstate bench-top bench-pair flow-ci early check-scripts

lock:
	signoff lock

model-test:
	mkdir -p build/verif/model
	verilator --binary --timing -Wno-fatal --top-module cx_model_test -Mdir build/verif/model \
	  rtl/cx_pkg.sv model/cx_model_pkg.sv model/cx_model_test.sv
	build/verif/model/Vcx_model_test

fourstate:
	$(ROOT)/scripts/fourstate/run.sh

bench-top:
	$(SIGNOFF) signoff/ceroxylon.toml -j $(SIGNOFF_CORES) --only lock,design,bench,mutants,coverage --out build/signoff/ci_ceroxylon

bench-pair:
	$(SIGNOFF) signoff/cx_pair.toml -j $(SIGNOFF_CORES) --only lock,design,bench,mutants,coverage --out build/signoff/ci_cx_pair

flow-ci: cx_pair_check

early: cx_pair_place ceroxylon_synth cx_pair_early_views
	$(SIGNOFF) signoff/cx_pair.toml -j $(SIGNOFF_CORES) --early build/flow/cx_pair/place.odb --out build/signoff/early_cx_pair
	$(SIGNOFF) signoff/ceroxylon.toml -j $(SIGNOFF_CORES) -D pair_views=build/flow/cx_pair/early_views \
	  --early build/flow/ceroxylon/synth.v --out build/signoff/early_ceroxylon

check-scripts: cx_pair_synth ceroxylon_synth
	$(ROOT)/scripts/check_withdrawn_macro.py build/flow/cx_pair/synth.v build/flow/ceroxylon/synth.v
	$(ROOT)/scripts/ir_sum/ir_sum.py --pair tests/cases/ir_sum_pair.json --top tests/cases/ir_sum_top.json
	! $(ROOT)/scripts/ir_sum/ir_sum.py --pair tests/cases/ir_sum_pair.json --top tests/cases/ir_sum_top_over.json

# LEVELS TOGETHER
# Flat timing across both levels and the IR drop of both added up, from the
# outputs of each level's whole sign-off run.
flat-timing:
	$(ROOT)/scripts/flat_timing/run.sh

ir-sum:
	$(ROOT)/scripts/ir_sum/ir_sum.py

# REGIONS AND CLOCKS
# Utilisation of the block and of each region, and clk_eng latency across
# both levels, once both have a clock tree.
utilisation: cx_pair_cts ceroxylon_cts
	openroad -no_init -threads 1 -exit $(ROOT)/scripts/utilisation.tcl

# SIGN-OFF
# Every level from a clean checkout to GDS, then the command and the
# project's own scripts, outside CI: hours.
signoff: cx_pair_gds cx_pair_views ceroxylon_gds
	$(SIGNOFF) signoff/cx_pair.toml -j $(SIGNOFF_CORES)
	$(SIGNOFF) signoff/ceroxylon.toml -j $(SIGNOFF_CORES)
	$(MAKE) utilisation cx_pair_scan_flush ceroxylon_scan_flush fourstate check-scripts flat-timing ir-sum

clean:
	rm -rf build/flow build/signoff build/verif
