# ===========================================================================
# ci.mk : continuous-integration checks of rmsc
# ===========================================================================

SIGNOFF_CI_CHECKS := lock,design,bench,coverage,mutants
VERILATOR_FLAGS   := --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j $(THREADS)
CELL_MODELS       := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
UNIT_DIR          := build/unit

.PHONY: ci model-tests unit-tests test-unit-regs xcheck test-xcheck xcheck-edge test-xcheck-edge scan-flush test-scan-flush signoff-function signoff-early

# Every step runs; the summary line counts them and make fails on any miss
ci:
	@mkdir -p build
	@rm -f build/ci.results
	@for step in model-tests unit-tests test-unit-regs xcheck test-xcheck xcheck-edge test-xcheck-edge signoff-function ci-flow \
	    test-check-floorplan scan-flush test-scan-flush signoff-early; do \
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

# Unit benches of the register file, the input unit and the solver lanes
unit-tests:
	@mkdir -p $(UNIT_DIR)
	verilator $(VERILATOR_FLAGS) --Mdir $(UNIT_DIR)/regs --top-module regs_tb -o regs_tb \
	    tests/unit/regs_tb.sv rtl/rmsc_cg.sv rtl/rmsc_rst_sync.sv rtl/rmsc_clkdiv.sv rtl/rmsc_regs.sv \
	    $(CELL_MODELS)/sg13g2_udp.v $(CELL_MODELS)/sg13g2_stdcell.v > $(UNIT_DIR)/regs_build.log
	$(UNIT_DIR)/regs/regs_tb | tee $(UNIT_DIR)/regs.log | tail -1
	grep -q "^[0-9]* passed, 0 failed" $(UNIT_DIR)/regs.log
	verilator $(VERILATOR_FLAGS) --Mdir $(UNIT_DIR)/in --top-module in_tb -o in_tb \
	    rtl/rmsc_pkg.sv rtl/rmsc_in.sv tests/unit/in_tb.sv > $(UNIT_DIR)/in_build.log
	$(UNIT_DIR)/in/in_tb | tee $(UNIT_DIR)/in.log | grep "passed,"
	grep -q "^[0-9]* passed, 0 failed" $(UNIT_DIR)/in.log
	verilator $(VERILATOR_FLAGS) --Mdir $(UNIT_DIR)/solver --top-module solver_tb -o solver_tb \
	    -GDIV_QBITS=$(DIV_QBITS) rtl/rmsc_pkg.sv rtl/rmsc_div.sv rtl/rmsc_solver.sv tests/unit/solver_tb.sv \
	    > $(UNIT_DIR)/solver_build.log
	cd $(CURDIR) && $(UNIT_DIR)/solver/solver_tb | tee $(UNIT_DIR)/solver.log | tail -1
	grep -q "^[0-9]* passed, 0 failed" $(UNIT_DIR)/solver.log

# The register file's bench must fail with the reset gate of the STATUS
# clear and the shadow-load enable taken out
test-unit-regs:
	@mkdir -p $(UNIT_DIR)/regs_ungated
	sed -e 's/reset_sampled_n ? clear_loaded : 4.d0/clear_loaded/' -e 's/ready_delayed & reset_sampled_n/ready_delayed/' \
	    rtl/rmsc_regs.sv > $(UNIT_DIR)/regs_ungated/rmsc_regs.sv
	! cmp -s rtl/rmsc_regs.sv $(UNIT_DIR)/regs_ungated/rmsc_regs.sv
	verilator $(VERILATOR_FLAGS) --Mdir $(UNIT_DIR)/regs_ungated --top-module regs_tb -o regs_tb \
	    tests/unit/regs_tb.sv rtl/rmsc_cg.sv rtl/rmsc_rst_sync.sv rtl/rmsc_clkdiv.sv \
	    $(UNIT_DIR)/regs_ungated/rmsc_regs.sv \
	    $(CELL_MODELS)/sg13g2_udp.v $(CELL_MODELS)/sg13g2_stdcell.v > $(UNIT_DIR)/regs_ungated_build.log
	$(UNIT_DIR)/regs_ungated/regs_tb > $(UNIT_DIR)/regs_ungated.log
	! grep -q "^[0-9]* passed, 0 failed" $(UNIT_DIR)/regs_ungated.log
	grep -q "FAIL CTRL write held, reset 0.75 clk after t: no shadow load sees the refused write" \
	    $(UNIT_DIR)/regs_ungated.log
	grep -q "FAIL STATUS write dropped, reset 1.75 clk after t: no STATUS clear from the refused write" \
	    $(UNIT_DIR)/regs_ungated.log

# Four-state simulation in Icarus: no control output unknown after reset
SRAM_MODELS  := $(SRAM_DIR)/verilog
KIT_MODELS   := $(foreach macro,$(SRAM_MACROS),$(SRAM_MODELS)/$(macro).v) \
                $(SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                $(CELL_MODELS)/sg13g2_stdcell.v $(CELL_MODELS)/sg13g2_udp.v
XCHECK_DIR   := build/xcheck
XCHECK_TB    := tests/xcheck/rmsc_xcheck_tb.sv
# The frame that the bench reads at run time
XCHECK_CASE  := tests/cases/small_ph0.cfg tests/cases/small_ph0.in.hex

$(XCHECK_DIR)/sim: $(RTL_LIST) $(shell cat $(RTL_LIST)) $(XCHECK_TB) $(KIT_MODELS)
	@mkdir -p $(XCHECK_DIR)
	iverilog -g2012 -DFUNCTIONAL -o $@ -s rmsc_xcheck_tb -c $(RTL_LIST) $(XCHECK_TB) $(KIT_MODELS) \
	    > $(XCHECK_DIR)/compile.log 2>&1

xcheck: $(XCHECK_DIR)/sim $(XCHECK_CASE)
	vvp -n $(XCHECK_DIR)/sim | tee $(XCHECK_DIR)/run.log | tail -1
	grep -q "^[0-9]* passed, 0 failed" $(XCHECK_DIR)/run.log

# The same check must fail when the block is never reset
test-xcheck: $(XCHECK_DIR)/sim $(XCHECK_CASE)
	vvp -n $(XCHECK_DIR)/sim +no_reset > $(XCHECK_DIR)/no_reset.log
	! grep -q "^[0-9]* passed, 0 failed" $(XCHECK_DIR)/no_reset.log
	grep -q "unknown control output" $(XCHECK_DIR)/no_reset.log

# Reset assertion at a clock edge, on the synthesised netlist
EDGE_NETLIST ?= $(SYNTH_NETLIST)
EDGE_DIR     := build/xcheck_edge
EDGE_TB      := tests/xcheck/rmsc_reset_edge_tb.sv

$(EDGE_DIR)/sim: $(EDGE_NETLIST) $(EDGE_TB) $(KIT_MODELS)
	@mkdir -p $(EDGE_DIR)
	iverilog -g2012 -DFUNCTIONAL -o $@ -s rmsc_reset_edge_tb $(EDGE_NETLIST) $(EDGE_TB) $(KIT_MODELS) \
	    > $(EDGE_DIR)/compile.log 2>&1

xcheck-edge: $(EDGE_DIR)/sim $(XCHECK_CASE)
	vvp -n $(EDGE_DIR)/sim | tee $(EDGE_DIR)/run.log | grep "passed,"
	grep -q "^[0-9]* passed, 0 failed" $(EDGE_DIR)/run.log

# The bench must fail one edge after the delayed reset samples the unknown,
# and on the netlist with both load paths put back on the asynchronous reset
test-xcheck-edge: $(EDGE_DIR)/sim $(XCHECK_CASE)
	vvp -n $(EDGE_DIR)/sim +late_check > $(EDGE_DIR)/late.log
	! grep -q "^[0-9]* passed, 0 failed" $(EDGE_DIR)/late.log
	grep -q "delayed reset x" $(EDGE_DIR)/late.log
	sed -e '/load_request\$$_DFF_P_/,/);/s/\.RESET_B([^)]*)/.RESET_B(reset_n)/' \
	    -e '/\.Q(count_step_second)/!s/(count_step_second)/(count_step)/' $(EDGE_NETLIST) > $(EDGE_DIR)/mutant.v
	iverilog -g2012 -DFUNCTIONAL -o $(EDGE_DIR)/mutant_sim -s rmsc_reset_edge_tb $(EDGE_DIR)/mutant.v $(EDGE_TB) \
	    $(KIT_MODELS) > $(EDGE_DIR)/mutant_compile.log 2>&1
	vvp -n $(EDGE_DIR)/mutant_sim > $(EDGE_DIR)/mutant.log
	grep -q "EPSILON write (sampled reset 1), pix_sof at E+0: EPSILON .* E+0, delayed reset 1" $(EDGE_DIR)/mutant.log
	grep -q "frame end: FRAME_COUNT .* E+0, delayed reset 1" $(EDGE_DIR)/mutant.log

# Scan flush through every chain of the stitched netlist
SCAN_ODB  ?= $(BUILD_DIR)/stitched.odb
SCAN_DIR  := build/scan
SCAN_TB   := tests/scan/rmsc_scan_tb.sv
SCAN_SIM   = iverilog -g2012 -DFUNCTIONAL -s rmsc_scan_tb $(SCAN_TB) $(KIT_MODELS)

$(SCAN_DIR)/netlist.v: $(SCAN_ODB) scripts/write_netlist.tcl
	@mkdir -p $(SCAN_DIR)
	NETLIST_ODB=$(SCAN_ODB) NETLIST_FILE=$@ $(OPENROAD) -log $(SCAN_DIR)/netlist.log scripts/write_netlist.tcl

# The stitching stage writes the chain report with its database. The bench
# reads the chain lengths from build/scan/lengths.hex.
$(REPORT_DIR)/scan_chains.rpt: $(BUILD_DIR)/stitched.odb

$(SCAN_DIR)/lengths.hex: $(REPORT_DIR)/scan_chains.rpt
	@mkdir -p $(SCAN_DIR)
	awk '/^chain/ {printf "%x\n", $$3}' $< > $@

scan-flush: $(SCAN_DIR)/netlist.v $(SCAN_DIR)/lengths.hex $(SCAN_TB) $(KIT_MODELS)
	$(SCAN_SIM) -o $(SCAN_DIR)/sim $(SCAN_DIR)/netlist.v > $(SCAN_DIR)/compile.log 2>&1
	vvp -n $(SCAN_DIR)/sim | tee $(SCAN_DIR)/flush.log | grep "passed,"
	grep -q "^[0-9]* passed, 0 failed" $(SCAN_DIR)/flush.log

# The flush must fail on a chain broken at one flip-flop's scan input
test-scan-flush: $(SCAN_DIR)/netlist.v $(SCAN_DIR)/lengths.hex $(SCAN_TB) $(KIT_MODELS)
	sed '0,/\.SCD([^)]*)/s//.SCD(1'"'"'b0)/' $(SCAN_DIR)/netlist.v > $(SCAN_DIR)/broken.v
	$(SCAN_SIM) -o $(SCAN_DIR)/broken_sim $(SCAN_DIR)/broken.v > $(SCAN_DIR)/broken_compile.log 2>&1
	vvp -n $(SCAN_DIR)/broken_sim > $(SCAN_DIR)/broken.log
	! grep -q "^[0-9]* passed, 0 failed" $(SCAN_DIR)/broken.log
	grep -q "^[0-9]* passed, [1-9][0-9]* failed" $(SCAN_DIR)/broken.log

# The sign-off tool's function checks: bench, coverage and mutants
signoff-function:
	$(SIGNOFF) run signoff/$(TOP).toml --only $(SIGNOFF_CI_CHECKS) -j $(THREADS) --out build/signoff-function

# Constraints and taps on the database placed by ci-flow
signoff-early: $(BUILD_DIR)/stitched.odb
	$(SIGNOFF) run signoff/$(TOP).toml --early $(BUILD_DIR)/stitched.odb -j $(THREADS) --out build/signoff-early
