# ===========================================================================
# stepping_c.mk : stepping C, the power-recovery revision
# ===========================================================================

# Stepping C starts from stepping A's stitched database: synthesis,
# floorplan, macros, scan, grid, pins and global placement are A's, so die,
# core, rows, macro places, pins and grid are A's too. From placement on it
# has stages of its own, with stepping B's margins and its own clock tree.

C_NAME         := $(TOP)_c
C_BUILD_DIR    := build/$(C_NAME)
C_REPORT_DIR   := $(C_BUILD_DIR)/reports
C_LOG_DIR      := $(C_BUILD_DIR)/logs
C_STAMP_DIR    := $(C_BUILD_DIR)/stamps
C_FINAL_DIR    := $(C_BUILD_DIR)/final

SDC_C_FUNC     := constraints/$(C_NAME)_func.sdc
SDC_C_SHIFT    := constraints/$(C_NAME)_shift.sdc
C_CONSTRAINTS  := $(SDC_C_FUNC) $(SDC_C_SHIFT) $(CONSTRAINTS)

# ---------------------------------------------------------------------------
# Settings
# ---------------------------------------------------------------------------

# Transitions repaired to 0.7 ns, 0.1 ns inside the 0.8 ns limit
C_REPAIR_SLEW      := 0.7

# Tree buffers, smallest first. The root is the largest; no buf_16.
C_CLOCK_BUFFERS    := sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8
# Nets between tree buffers on Metal4 and Metal5; leaf nets on the signal layers
C_CLOCK_LAYERS     := Metal4-Metal5
# Leaf drivers: the largest load (pF) each may drive, 75% of the load at
# which the kit's typical Liberty gives 100 ps of output transition. At
# 90% an sg13g2_buf_4 on 78 fF left 134 ps at the u_raw1 SRAM clock pin
# (run c-3), behind a delay cell and at the far end of its wire.
C_LEAF_LOADS       := sg13g2_buf_2 0.033 sg13g2_buf_4 0.066 sg13g2_buf_8 0.133 sg13g2_buf_16 0.266
# SRAM input nets: the slew (ns) at the SRAM pin at the slow corner over
# which an ECO session puts a buffer after the net's driver, half the
# SRAMs' own limit of 0.595 ns, since routed wires into the SRAM pins read
# twice the estimate's capacitance (run c-2); the buffer; and the drivers
# that are left, whose slew is in the wire
C_MACRO_INPUT_SLEW     := 0.30
C_MACRO_INPUT_BUFFER   := sg13g2_buf_8
C_MACRO_STRONG_DRIVERS := sg13g2_buf_16
# Driver of a late clock gate, and its delay (ns) at the slow corner with
# the wire to the gate, for the choice of its source net
C_GATE_DRIVER       := sg13g2_buf_16
C_GATE_DRIVER_DELAY := 0.30
# Driver of the forwarded clock's port, stepping A's
C_PORT_CLOCK_DRIVER := sg13g2_buf_16
# Clock-pin slew (ns) at the typical corner over which the first ECO session
# resizes a leaf
C_LEAF_SLEW_LIMIT  := 0.120
# Stepping A's mean insertion delay of clk at the port registers, slow
# corner, extracted (run route-q2-i). C's root delay is set to meet it.
C_PORT_INSERTION   := 2.470
C_PORT_TOLERANCE   := 0.10

# ---------------------------------------------------------------------------
# Stages
# ---------------------------------------------------------------------------

.PHONY: place-c cts-c route-c eco-c finish-c gds-c final-c

place-c:  $(C_BUILD_DIR)/placed.odb
cts-c:    $(C_BUILD_DIR)/cts.odb
route-c:  $(C_BUILD_DIR)/routed.odb
eco-c:    $(C_BUILD_DIR)/eco.odb
finish-c: $(C_FINAL_DIR)/$(TOP).odb
gds-c:    $(C_FINAL_DIR)/$(TOP).gds
final-c:  gds-c

# c_run(script, stage[, environment]): a stage of stepping C in its own folder
define c_run
	@mkdir -p $(C_LOG_DIR) $(C_REPORT_DIR)
	QT_QPA_PLATFORM=offscreen BUILD_DIR=$(C_BUILD_DIR) REPORT_DIR=$(C_REPORT_DIR) FINAL_DIR=$(C_FINAL_DIR) \
	  SDC_FUNC=$(SDC_C_FUNC) SDC_SHIFT=$(SDC_C_SHIFT) REPAIR_SLEW=$(C_REPAIR_SLEW) \
	  CLOCK_BUFFERS="$(C_CLOCK_BUFFERS)" CLOCK_LAYERS=$(C_CLOCK_LAYERS) \
	  $(3) $(OPENROAD) -log $(C_LOG_DIR)/$(2).log $(1)
endef

# c_scale(stage): the stage's extraction at each corner's capacitance
define c_scale
	python3 scripts/scale_spef.py $(C_BUILD_DIR)/$(1).spef $(C_BUILD_DIR)/$(1)_slow.spef 1.12
	python3 scripts/scale_spef.py $(C_BUILD_DIR)/$(1).spef $(C_BUILD_DIR)/$(1)_fast.spef 0.88
endef

C_VARIABLES          := C_REPAIR_SLEW C_CLOCK_BUFFERS C_CLOCK_LAYERS
C_PLACED_INPUTS       = flow/place.tcl flow/common.tcl $(C_CONSTRAINTS) $(BUILD_DIR)/stitched.odb
C_CTS_INPUTS          = flow/cts_c.tcl flow/clock_plan.tcl flow/clock_balance.tcl flow/clock_routed.tcl flow/hold.tcl flow/corners.tcl \
                        scripts/clock_report.tcl flow/common.tcl $(C_CONSTRAINTS) $(C_BUILD_DIR)/placed.odb
C_ROUTE_INPUTS        = flow/route.tcl flow/corners.tcl flow/common.tcl $(C_CONSTRAINTS) $(C_BUILD_DIR)/cts.odb
C_ECO_INPUTS          = flow/eco_c.tcl flow/macro_inputs.tcl flow/clock_plan.tcl flow/clock_balance.tcl flow/clock_routed.tcl \
                        flow/clock_wires.tcl flow/extract.tcl scripts/scale_spef.py scripts/clock_slew.tcl flow/corners.tcl \
                        flow/common.tcl $(C_CONSTRAINTS) $(C_BUILD_DIR)/routed.odb
C_FINISH_INPUTS       = flow/finish.tcl flow/corners.tcl flow/common.tcl $(C_CONSTRAINTS) $(C_BUILD_DIR)/eco.odb

C_CTS_VARIABLES      := $(CTS_VARIABLES) $(C_VARIABLES) C_LEAF_LOADS C_PORT_INSERTION ECO_CLOCK_WINDOW C_GATE_DRIVER \
                        C_GATE_DRIVER_DELAY C_PORT_CLOCK_DRIVER
C_ECO_VARIABLES      := $(ECO_VARIABLES) $(C_VARIABLES) C_LEAF_LOADS C_LEAF_SLEW_LIMIT C_PORT_INSERTION C_PORT_TOLERANCE \
                        C_MACRO_INPUT_SLEW C_MACRO_INPUT_BUFFER C_MACRO_STRONG_DRIVERS \
                        C_GATE_DRIVER C_GATE_DRIVER_DELAY C_PORT_CLOCK_DRIVER

$(C_STAMP_DIR)/placed.hash: $(BUILD_DIR)/stitched.odb FORCE
	$(call stamp,placed_c,$(C_PLACED_INPUTS),$(PLACED_VARIABLES) $(C_VARIABLES))

$(C_STAMP_DIR)/cts.hash: $(C_BUILD_DIR)/placed.odb FORCE
	$(call stamp,cts_c,$(C_CTS_INPUTS),$(C_CTS_VARIABLES))

$(C_STAMP_DIR)/routed.hash: $(C_BUILD_DIR)/cts.odb FORCE
	$(call stamp,routed_c,$(C_ROUTE_INPUTS),$(ROUTE_VARIABLES) $(C_VARIABLES))

$(C_STAMP_DIR)/eco.hash: $(C_BUILD_DIR)/routed.odb FORCE
	$(call stamp,eco_c,$(C_ECO_INPUTS),$(C_ECO_VARIABLES))

$(C_STAMP_DIR)/final.hash: $(C_BUILD_DIR)/eco.odb FORCE
	$(call stamp,final_c,$(C_FINISH_INPUTS),$(FINISH_VARIABLES))

# Stepping A's placement stage on a copy of A's stitched database
$(C_BUILD_DIR)/placed.odb: $(C_STAMP_DIR)/placed.hash
	@mkdir -p $(C_BUILD_DIR)
	cp $(BUILD_DIR)/stitched.odb $(C_BUILD_DIR)/stitched.odb
	$(call c_run,flow/place.tcl,placed)

# C's tree, then hold repair in each mode at each corner as for stepping A
$(C_BUILD_DIR)/cts.odb: $(C_STAMP_DIR)/cts.hash
	$(call c_run,flow/cts_c.tcl,cts,C_LEAF_LOADS="$(C_LEAF_LOADS)" C_PORT_INSERTION=$(C_PORT_INSERTION) \
	  C_GATE_DRIVER=$(C_GATE_DRIVER) C_GATE_DRIVER_DELAY=$(C_GATE_DRIVER_DELAY) C_PORT_CLOCK_DRIVER=$(C_PORT_CLOCK_DRIVER))
	printf '%-6s %-6s %-7s %10s %10s %10s\n' mode corner step "hold WNS" "hold TNS" "setup WNS" > $(C_REPORT_DIR)/hold.rpt
	rm -f $(C_BUILD_DIR)/hold_critical_nets.txt
	$(call c_run,flow/hold.tcl,hold_func_slow,HOLD_MODE=func HOLD_CORNER=slow HOLD_INPUT=tree HOLD_OUTPUT=hold_1)
	$(call c_run,flow/hold.tcl,hold_func_fast,HOLD_MODE=func HOLD_CORNER=fast HOLD_INPUT=hold_1 HOLD_OUTPUT=hold_2)
	$(call c_run,flow/hold.tcl,hold_shift_slow,HOLD_MODE=shift HOLD_CORNER=slow HOLD_INPUT=hold_2 HOLD_OUTPUT=hold_3)
	$(call c_run,flow/hold.tcl,hold_shift_fast,HOLD_MODE=shift HOLD_CORNER=fast HOLD_INPUT=hold_3 HOLD_OUTPUT=cts)

$(C_BUILD_DIR)/routed.odb: $(C_STAMP_DIR)/routed.hash
	$(call c_run,flow/route.tcl,routed)

# c_eco_session(input, output, mode, corner, setup, antennas, clock, power):
# extraction of the input in a session of its own, then one repair session
define c_eco_session
	$(call c_run,flow/extract.tcl,extract_$(1),EXTRACT_INPUT=$(1))
	$(call c_scale,$(1))
	$(call c_run,flow/eco_c.tcl,$(2),ECO_INPUT=$(1) ECO_OUTPUT=$(2) ECO_MODE=$(3) ECO_CORNER=$(4) ECO_SETUP=$(5) \
	  ECO_ANTENNAS=$(6) ECO_CLOCK=$(7) ECO_POWER=$(8) C_LEAF_LOADS="$(C_LEAF_LOADS)" \
	  C_GATE_DRIVER=$(C_GATE_DRIVER) C_GATE_DRIVER_DELAY=$(C_GATE_DRIVER_DELAY) C_PORT_CLOCK_DRIVER=$(C_PORT_CLOCK_DRIVER) \
	  C_PORT_INSERTION=$(C_PORT_INSERTION) C_PORT_TOLERANCE=$(C_PORT_TOLERANCE) \
	  C_MACRO_INPUT_SLEW=$(C_MACRO_INPUT_SLEW) C_MACRO_INPUT_BUFFER=$(C_MACRO_INPUT_BUFFER) \
	  C_MACRO_STRONG_DRIVERS="$(C_MACRO_STRONG_DRIVERS)")
endef

# The first session resizes the leaves to their extracted load, balances
# the routed tree, sets the root delay and downsizes cells on setup slack.
# The clock session repeats the tree work on the first session's
# extraction, since the first judges the nets it changes on placement
# estimates; the clock-pin slew is read at the typical corner after each
# of the two. The last session repairs setup and antennas.
$(C_BUILD_DIR)/eco.odb: $(C_STAMP_DIR)/eco.hash
	rm -f $(C_BUILD_DIR)/eco_critical_nets.txt
	$(call c_eco_session,routed,eco_func_slow,func,slow,1,0,1,1)
	$(call c_eco_session,eco_func_slow,eco_clock,func,slow,0,0,1,0)
	$(call c_run,scripts/clock_slew.tcl,clock_slew_first,CLOCK_SLEW_INPUT=eco_func_slow C_LEAF_SLEW_LIMIT=$(C_LEAF_SLEW_LIMIT) \
	  REPORT_DIR=$(C_REPORT_DIR)/clock_slew_first)
	$(call c_run,flow/extract.tcl,extract_eco_clock,EXTRACT_INPUT=eco_clock)
	$(call c_run,scripts/clock_slew.tcl,clock_slew,CLOCK_SLEW_INPUT=eco_clock C_LEAF_SLEW_LIMIT=$(C_LEAF_SLEW_LIMIT))
	$(call c_scale,eco_clock)
	$(call c_run,flow/eco_c.tcl,eco_func_fast,ECO_INPUT=eco_clock ECO_OUTPUT=eco_func_fast ECO_MODE=func \
	  ECO_CORNER=fast ECO_SETUP=0 ECO_ANTENNAS=0 ECO_CLOCK=0 ECO_POWER=0)
	$(call c_eco_session,eco_func_fast,eco_shift_slow,shift,slow,0,0,0,0)
	$(call c_eco_session,eco_shift_slow,eco_shift_fast,shift,fast,0,0,0,0)
	$(call c_eco_session,eco_shift_fast,eco,func,slow,1,1,0,0)

# Stepping A's finish stage with stepping C's constraints
$(C_FINAL_DIR)/$(TOP).odb: $(C_STAMP_DIR)/final.hash
	$(call c_run,flow/finish.tcl,final)

$(C_FINAL_DIR)/$(TOP).spef $(C_FINAL_DIR)/$(TOP).v $(C_FINAL_DIR)/$(TOP).def: $(C_FINAL_DIR)/$(TOP).odb

$(C_STAMP_DIR)/gds.hash: $(C_FINAL_DIR)/$(TOP).odb FORCE
	$(call stamp,gds_c,$(C_FINAL_DIR)/$(TOP).def,$(GDS_VARIABLES))

# The technology file lists the LEFs relative to the DEF's folder
$(C_FINAL_DIR)/$(TOP).gds: $(C_STAMP_DIR)/gds.hash
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KLAYOUT_TECH) \
	  --output $(C_FINAL_DIR)/$(TOP).lyt --reference-dir $(C_FINAL_DIR) \
	  --lef-files $(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS) --map-files $(LAYER_MAP)
	$(KLAYOUT) -zz -rd design_name=$(TOP) -rd in_def=$(C_FINAL_DIR)/$(TOP).def \
	  -rd in_files="$(STDCELL_GDS) $(MACRO_GDS)" -rd seal_file="" -rd out_file=$@ \
	  -rd tech_file=$(C_FINAL_DIR)/$(TOP).lyt -rd layer_map=$(LAYER_MAP) \
	  -r $(FLOW_HOME)/util/def2stream.py > $(C_LOG_DIR)/gds.log 2>&1

# ---------------------------------------------------------------------------
# Hand-off views
# ---------------------------------------------------------------------------

.PHONY: views-c

C_VIEWS_DIR      := $(C_BUILD_DIR)/views
C_VIEWS_INPUTS    = flow/views.tcl scripts/scale_spef.py flow/common.tcl $(C_CONSTRAINTS) $(C_FINAL_DIR)/$(TOP).odb $(C_FINAL_DIR)/$(TOP).spef
C_VIEWS_COPIES   := $(foreach view,gds v spef,$(C_VIEWS_DIR)/$(TOP).$(view))
C_VIEWS_WRITTEN  := $(foreach corner,slow typ fast,$(C_VIEWS_DIR)/$(TOP)_$(corner).lib) \
                    $(foreach mode,func shift,$(C_VIEWS_DIR)/$(TOP)_$(mode).sdc)
C_CORNER_SPEFS   := $(foreach corner,slow fast,$(C_VIEWS_DIR)/$(TOP)_$(corner).spef)

views: views-c
views-c: $(C_VIEWS_DIR)/$(TOP).lef $(C_VIEWS_WRITTEN) $(C_VIEWS_COPIES) $(C_CORNER_SPEFS)

$(C_STAMP_DIR)/views.hash: $(C_FINAL_DIR)/$(TOP).odb $(C_FINAL_DIR)/$(TOP).spef FORCE
	$(call stamp,views_c,$(C_VIEWS_INPUTS),$(VIEWS_VARIABLES))

# c_views(stage, corner, mode, outputs, parasitics)
define c_views
	$(call c_run,flow/views.tcl,$(1),VIEWS_SOURCE=$(C_FINAL_DIR) VIEWS_DIR=$(C_VIEWS_DIR) VIEWS_CORNER=$(2) \
	  VIEWS_MODE=$(3) VIEWS_OUTPUTS="$(4)" VIEWS_SPEF=$(5))
endef

# One corner in each session, so that no model gets another's delays
$(C_VIEWS_DIR)/$(TOP).lef: $(C_STAMP_DIR)/views.hash
	$(call corner_spefs,$(C_FINAL_DIR),$(C_VIEWS_DIR))
	$(call c_views,views_func,slow,func,constraints abstract,$(C_VIEWS_DIR)/$(TOP)_slow.spef)
	$(call c_views,views_slow,slow,func,model,$(C_VIEWS_DIR)/$(TOP)_slow.spef)
	$(call c_views,views_typ,typ,func,model,$(C_FINAL_DIR)/$(TOP).spef)
	$(call c_views,views_fast,fast,func,model,$(C_VIEWS_DIR)/$(TOP)_fast.spef)
	$(call c_views,views_shift,slow,shift,constraints,$(C_VIEWS_DIR)/$(TOP)_slow.spef)

$(C_VIEWS_WRITTEN) $(C_CORNER_SPEFS): $(C_VIEWS_DIR)/$(TOP).lef

$(C_VIEWS_COPIES): $(C_VIEWS_DIR)/%: $(C_FINAL_DIR)/%
	@mkdir -p $(C_VIEWS_DIR)
	cp $< $@

# ---------------------------------------------------------------------------
# Checks against stepping A
# ---------------------------------------------------------------------------

.PHONY: check-views-c check-clock-c test-check-clock-c compare-models-c test-compare-models-c signoff-c checks-c \
        check-clock-slew-c test-check-clock-slew-c

# Clock-pin slew at typical after the clock session, judged
# clock_slew(limit, name)
define clock_slew
QT_QPA_PLATFORM=offscreen BUILD_DIR=$(C_BUILD_DIR) REPORT_DIR=$(C_REPORT_DIR)/$(2) SDC_FUNC=$(SDC_C_FUNC) \
	  CLOCK_SLEW_INPUT=eco_clock C_LEAF_SLEW_LIMIT=$(1) CLOCK_SLEW_JUDGE=1 \
	  $(OPENROAD) -log $(C_LOG_DIR)/$(2).log scripts/clock_slew.tcl
endef

check-clock-slew-c: $(C_BUILD_DIR)/eco.odb scripts/clock_slew.tcl
	@mkdir -p $(C_LOG_DIR)
	$(call clock_slew,$(C_LEAF_SLEW_LIMIT),clock_slew_check)

# The check must fail against a limit of 30 ps
test-check-clock-slew-c: $(C_BUILD_DIR)/eco.odb scripts/clock_slew.tcl
	@mkdir -p $(C_LOG_DIR)
	! $(call clock_slew,0.030,clock_slew_test)
	grep "over 0.030 ns of slew" $(C_LOG_DIR)/clock_slew_test.log

# Each of C's models against C's design
check-views-c: views-c scripts/check_views.tcl scripts/scale_spef.py $(C_FINAL_DIR)/$(TOP).odb $(C_FINAL_DIR)/$(TOP).spef
	$(call check_models,$(C_FINAL_DIR),$(C_REPORT_DIR),$(SDC_C_FUNC),$(C_VIEWS_DIR),$(C_LOG_DIR))

# Insertion delay at the port registers within C_PORT_TOLERANCE of A's,
# and skew within the specification's 0.30 ns, at the slow corner
CLOCK_SKEW_LIMIT := 0.30
CLOCK_CHECK_INPUTS := scripts/clock_compare.tcl scripts/scale_spef.py flow/clock_plan.tcl flow/clock_balance.tcl \
                      $(FINAL_DIR)/$(TOP).odb $(FINAL_DIR)/$(TOP).spef $(C_FINAL_DIR)/$(TOP).odb $(C_FINAL_DIR)/$(TOP).spef

# clock_compare(stepping folder, constraints, name, environment)
define clock_compare
BUILD_DIR=$(C_BUILD_DIR) REPORT_DIR=$(C_REPORT_DIR) CLOCK_CORNER=slow CLOCK_ODB=$(1)/final/$(TOP).odb \
	  CLOCK_SPEF=$(1)/final/$(TOP).spef CLOCK_SDC=$(2) CLOCK_REPORT=$(C_REPORT_DIR)/$(3).rpt $(4) \
	  $(OPENROAD) -log $(C_LOG_DIR)/$(3).log scripts/clock_compare.tcl
endef

check-clock-c: $(CLOCK_CHECK_INPUTS)
	@mkdir -p $(C_REPORT_DIR) $(C_LOG_DIR)
	$(call clock_compare,$(BUILD_DIR),$(SDC_FUNC),clock_a)
	$(call clock_compare,$(C_BUILD_DIR),$(SDC_C_FUNC),clock_c,CLOCK_REFERENCE=$(C_REPORT_DIR)/clock_a.rpt \
	  CLOCK_TOLERANCE=$(C_PORT_TOLERANCE) CLOCK_SKEW_LIMIT=$(CLOCK_SKEW_LIMIT))

# The check must fail against a tolerance of 0.1 ps
test-check-clock-c: $(CLOCK_CHECK_INPUTS)
	@mkdir -p $(C_REPORT_DIR) $(C_LOG_DIR)
	$(call clock_compare,$(BUILD_DIR),$(SDC_FUNC),clock_a_test)
	! $(call clock_compare,$(C_BUILD_DIR),$(SDC_C_FUNC),clock_c_test,CLOCK_REFERENCE=$(C_REPORT_DIR)/clock_a_test.rpt \
	  CLOCK_TOLERANCE=0.0001 CLOCK_SKEW_LIMIT=$(CLOCK_SKEW_LIMIT))
	grep "differs from the reference by" $(C_LOG_DIR)/clock_c_test.log

# C's port arcs within 30 ps of A's at each corner
MODEL_ARC_LIMIT := 0.030

# compare_models(corner)
define compare_models
python3 scripts/compare_models.py $(VIEWS_DIR)/$(TOP)_$(1).lib $(C_VIEWS_DIR)/$(TOP)_$(1).lib \
	  --limit $(MODEL_ARC_LIMIT) --report $(C_REPORT_DIR)/model_arcs_$(1).rpt
endef

compare-models-c: views views-c scripts/compare_models.py
	@mkdir -p $(C_REPORT_DIR)
	$(call compare_models,slow)
	$(call compare_models,typ)
	$(call compare_models,fast)

# The comparison must reject A's fast model against its slow one
test-compare-models-c: views scripts/compare_models.py
	@mkdir -p $(C_REPORT_DIR)
	! python3 scripts/compare_models.py $(VIEWS_DIR)/$(TOP)_slow.lib $(VIEWS_DIR)/$(TOP)_fast.lib \
	  --limit $(MODEL_ARC_LIMIT) --report $(C_REPORT_DIR)/model_arcs_test.rpt
	grep -q "^FAIL " $(C_REPORT_DIR)/model_arcs_test.rpt

# ---------------------------------------------------------------------------
# Sign-off
# ---------------------------------------------------------------------------

signoff-c: $(C_FINAL_DIR)/$(TOP).odb $(C_FINAL_DIR)/$(TOP).gds $(FINAL_DIR)/$(TOP).odb
	$(SIGNOFF) run signoff/$(C_NAME).toml --record -j $(THREADS)

# Stepping C's release run, after its recorded sign-off
.PHONY: release-c
release: release-c
release-c: $(C_FINAL_DIR)/$(TOP).odb $(C_FINAL_DIR)/$(TOP).gds $(FINAL_DIR)/$(TOP).odb
	$(SIGNOFF) run signoff/$(C_NAME).toml --release -j $(THREADS) --out $(RELEASE_DIR)/$(C_NAME)

# The project's own checks of stepping C's targets. The sign-off run does
# not wait for them, so that a missed target leaves sign-off's verdict to
# be read; make signoff needs both.
checks-c: check-views-c check-clock-c test-check-clock-c compare-models-c test-compare-models-c \
          check-clock-slew-c test-check-clock-slew-c

signoff: checks-c
