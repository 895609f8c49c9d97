# ===========================================================================
# ci.mk : continuous-integration checks of rmsc
# ===========================================================================

SIGNOFF_CI_CHECKS := lock,design,bench,coverage,mutants
VERILATOR_FLAGS   := --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j $(THREADS)
CELL_MODELS       := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
UNIT_DIR          := build/unit

.PHONY: ci model-tests unit-tests signoff-function signoff-early

# Every step runs; the summary line counts them and make fails on any miss
ci:
	@mkdir -p build
	@rm -f build/ci.results
	@for step in model-tests unit-tests signoff-function ci-flow test-check-floorplan signoff-early; do \
	    if $(MAKE) --no-print-directory $$step; then echo "$$step passed" >> build/ci.results; \
	    else echo "$$step failed" >> build/ci.results; fi; \
	done
	@cat build/ci.results
	@echo "$$(grep -c ' passed$$' build/ci.results) passed, $$(grep -c ' failed$$' build/ci.results) failed"
	@! grep -q ' failed$$' build/ci.results

# Reference model and generated vectors
model-tests:
	python3 -m unittest discover -s tests/model
	python3 tests/gen_cases.py --check

# Unit benches of the register file and the solver lanes
unit-tests:
	@mkdir -p $(UNIT_DIR)
	verilator $(VERILATOR_FLAGS) --Mdir $(UNIT_DIR)/regs --top-module regs_tb -o regs_tb \
	    tests/unit/regs_tb.sv rtl/rmsc_cg.sv rtl/rmsc_rst_sync.sv rtl/rmsc_clkdiv.sv rtl/rmsc_regs.sv \
	    $(CELL_MODELS)/sg13g2_udp.v $(CELL_MODELS)/sg13g2_stdcell.v > $(UNIT_DIR)/regs_build.log
	$(UNIT_DIR)/regs/regs_tb | tee $(UNIT_DIR)/regs.log | tail -1
	grep -q "^[0-9]* passed, 0 failed" $(UNIT_DIR)/regs.log
	verilator $(VERILATOR_FLAGS) --Mdir $(UNIT_DIR)/solver --top-module solver_tb -o solver_tb \
	    -GDIV_QBITS=$(DIV_QBITS) rtl/rmsc_pkg.sv rtl/rmsc_div.sv rtl/rmsc_solver.sv tests/unit/solver_tb.sv \
	    > $(UNIT_DIR)/solver_build.log
	cd $(CURDIR) && $(UNIT_DIR)/solver/solver_tb | tee $(UNIT_DIR)/solver.log | tail -1
	grep -q "^[0-9]* passed, 0 failed" $(UNIT_DIR)/solver.log

# The sign-off tool's function checks: bench, coverage and mutants
signoff-function:
	$(SIGNOFF) run signoff/$(TOP).toml --only $(SIGNOFF_CI_CHECKS) -j $(THREADS) --out build/signoff-function

# Constraints and taps on the database placed by ci-flow
signoff-early: $(BUILD_DIR)/stitched.odb
	$(SIGNOFF) run signoff/$(TOP).toml --early $(BUILD_DIR)/stitched.odb -j $(THREADS) --out build/signoff-early
