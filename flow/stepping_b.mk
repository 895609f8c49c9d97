# ===========================================================================
# stepping_b.mk : stepping B ECO, views and checks
# ===========================================================================

# Stepping B is built from stepping A's final database. Its folder holds
# its own stages, reports, logs and final views.

B_NAME         := $(TOP)_b
B_BUILD_DIR    := build/$(B_NAME)
B_REPORT_DIR   := $(B_BUILD_DIR)/reports
B_LOG_DIR      := $(B_BUILD_DIR)/logs
B_STAMP_DIR    := $(B_BUILD_DIR)/stamps
B_FINAL_DIR    := $(B_BUILD_DIR)/final

SDC_B_FUNC     := constraints/$(B_NAME)_func.sdc
SDC_B_SHIFT    := constraints/$(B_NAME)_shift.sdc

# ---------------------------------------------------------------------------
# Settings
# ---------------------------------------------------------------------------

# Hold margin over the 60 ps uncertainty. Transitions and loads are
# repaired with no margin, because a margin resized cells of stepping A
# that then had to move.
ECO_B_HOLD_MARGIN  := 0.05
ECO_B_LIMIT_MARGIN := 0

# Share of the standard-cell area that the ECO's hold buffers may take
HOLD_AREA_LIMIT    := 8

.PHONY: eco-b finish-b gds-b signoff-b hold-area-b test-hold-area-b views-b check-views test-check-views

eco-b:    $(B_BUILD_DIR)/eco.odb
finish-b: $(B_FINAL_DIR)/$(TOP).odb
gds-b:    $(B_FINAL_DIR)/$(TOP).gds

# b_run(script, stage[, environment]): a stage of stepping B in its own folder
define b_run
	@mkdir -p $(B_LOG_DIR)
	QT_QPA_PLATFORM=offscreen BUILD_DIR=$(B_BUILD_DIR) REPORT_DIR=$(B_REPORT_DIR) FINAL_DIR=$(B_FINAL_DIR) \
	  $(3) $(OPENROAD) -log $(B_LOG_DIR)/$(2).log $(1)
endef

# b_scale(stage): the stage's extraction at each corner's capacitance
define b_scale
	python3 scripts/scale_spef.py $(B_BUILD_DIR)/$(1).spef $(B_BUILD_DIR)/$(1)_slow.spef 1.12
	python3 scripts/scale_spef.py $(B_BUILD_DIR)/$(1).spef $(B_BUILD_DIR)/$(1)_fast.spef 0.88
endef

# ---------------------------------------------------------------------------
# ECO
# ---------------------------------------------------------------------------

B_ECO_VARIABLES := $(CORNER_VARIABLES) RCX_RULES SIGNAL_LAYERS CLOCK_LAYERS ROUTING_ADJUSTMENT_METAL2 \
                   ROUTING_ADJUSTMENT_METAL3 ROUTING_ADJUSTMENT_UPPER ANTENNA_DIODE ANTENNA_ITERATIONS \
                   ANTENNA_MARGIN ECO_B_HOLD_MARGIN ECO_B_LIMIT_MARGIN FILL_CELLS
B_ECO_INPUTS     = flow/eco_b.tcl flow/clock_wires.tcl flow/extract.tcl scripts/scale_spef.py flow/corners.tcl flow/common.tcl \
                   $(SDC_B_FUNC) $(SDC_B_SHIFT) $(CONSTRAINTS) $(FINAL_DIR)/$(TOP).odb $(FINAL_DIR)/$(TOP).spef

$(B_STAMP_DIR)/eco.hash: $(FINAL_DIR)/$(TOP).odb $(FINAL_DIR)/$(TOP).spef FORCE
	$(call stamp,eco_b,$(B_ECO_INPUTS),$(B_ECO_VARIABLES))

# Stepping A's final database with its extraction, then one session for
# each mode and corner, slow first since only it repairs transitions
$(B_BUILD_DIR)/eco.odb: $(B_STAMP_DIR)/eco.hash
	@mkdir -p $(B_BUILD_DIR)
	cp $(FINAL_DIR)/$(TOP).odb $(B_BUILD_DIR)/start.odb
	cp $(FINAL_DIR)/$(TOP).spef $(B_BUILD_DIR)/start.spef
	$(call b_scale,start)
	$(call b_run,flow/eco_b.tcl,eco_func_slow,ECO_B_MODE=func ECO_B_CORNER=slow ECO_B_INPUT=start ECO_B_OUTPUT=func_slow)
	$(call b_run,flow/extract.tcl,extract_func_slow,EXTRACT_INPUT=func_slow)
	$(call b_scale,func_slow)
	$(call b_run,flow/eco_b.tcl,eco_func_fast,ECO_B_MODE=func ECO_B_CORNER=fast ECO_B_INPUT=func_slow ECO_B_OUTPUT=func_fast)
	$(call b_run,flow/extract.tcl,extract_func_fast,EXTRACT_INPUT=func_fast)
	$(call b_scale,func_fast)
	$(call b_run,flow/eco_b.tcl,eco_shift_fast,ECO_B_MODE=shift ECO_B_CORNER=fast ECO_B_INPUT=func_fast ECO_B_OUTPUT=shift_fast)
	$(call b_run,flow/extract.tcl,extract_shift_fast,EXTRACT_INPUT=shift_fast)
	$(call b_scale,shift_fast)
	$(call b_run,flow/eco_b.tcl,eco_shift_slow,ECO_B_MODE=shift ECO_B_CORNER=slow ECO_B_INPUT=shift_fast ECO_B_OUTPUT=eco)

# ---------------------------------------------------------------------------
# Fill and GDS
# ---------------------------------------------------------------------------

B_FINISH_INPUTS = flow/finish.tcl flow/corners.tcl flow/common.tcl $(SDC_B_FUNC) $(CONSTRAINTS) $(B_BUILD_DIR)/eco.odb

$(B_STAMP_DIR)/final.hash: $(B_BUILD_DIR)/eco.odb FORCE
	$(call stamp,final_b,$(B_FINISH_INPUTS),$(FINISH_VARIABLES))

# Stepping A's finish stage with stepping B's constraints
$(B_FINAL_DIR)/$(TOP).odb: $(B_STAMP_DIR)/final.hash
	$(call b_run,flow/finish.tcl,final,SDC_FUNC=$(SDC_B_FUNC))

$(B_FINAL_DIR)/$(TOP).spef $(B_FINAL_DIR)/$(TOP).v $(B_FINAL_DIR)/$(TOP).def: $(B_FINAL_DIR)/$(TOP).odb

$(B_STAMP_DIR)/gds.hash: $(B_FINAL_DIR)/$(TOP).odb FORCE
	$(call stamp,gds_b,$(B_FINAL_DIR)/$(TOP).def,$(GDS_VARIABLES))

# The technology file lists the LEFs relative to the DEF's folder
$(B_FINAL_DIR)/$(TOP).gds: $(B_STAMP_DIR)/gds.hash
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KLAYOUT_TECH) \
	  --output $(B_FINAL_DIR)/$(TOP).lyt --reference-dir $(B_FINAL_DIR) \
	  --lef-files $(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS) --map-files $(LAYER_MAP)
	$(KLAYOUT) -zz -rd design_name=$(TOP) -rd in_def=$(B_FINAL_DIR)/$(TOP).def \
	  -rd in_files="$(STDCELL_GDS) $(MACRO_GDS)" -rd seal_file="" -rd out_file=$@ \
	  -rd tech_file=$(B_FINAL_DIR)/$(TOP).lyt -rd layer_map=$(LAYER_MAP) \
	  -r $(FLOW_HOME)/util/def2stream.py > $(B_LOG_DIR)/gds.log 2>&1

# ---------------------------------------------------------------------------
# Hold buffer area
# ---------------------------------------------------------------------------

HOLD_AREA_START ?= $(FINAL_DIR)/$(TOP).odb
HOLD_AREA_ODB   ?= $(B_FINAL_DIR)/$(TOP).odb

# hold_area(limit, name): one command line, with the report and log named
define hold_area
HOLD_AREA_START=$(HOLD_AREA_START) HOLD_AREA_ODB=$(HOLD_AREA_ODB) HOLD_AREA_LIMIT=$(1) \
	  HOLD_AREA_REPORT=$(B_REPORT_DIR)/$(2).rpt \
	  $(OPENROAD) -log $(B_LOG_DIR)/$(2).log scripts/hold_area.tcl
endef

hold-area-b: $(HOLD_AREA_START) $(HOLD_AREA_ODB) scripts/hold_area.tcl
	@mkdir -p $(B_REPORT_DIR) $(B_LOG_DIR)
	$(call hold_area,$(HOLD_AREA_LIMIT),hold_area)

# The check must reject stepping B against a limit that its buffers
# exceed. Its report and log have names of their own, so that the real
# check keeps its own.
test-hold-area-b: $(HOLD_AREA_START) $(HOLD_AREA_ODB) scripts/hold_area.tcl
	@mkdir -p $(B_REPORT_DIR) $(B_LOG_DIR)
	! $(call hold_area,0.001,hold_area_test)
	grep "over the limit of 0.001%" $(B_LOG_DIR)/hold_area_test.log

# ---------------------------------------------------------------------------
# Hand-off views
# ---------------------------------------------------------------------------

B_VIEWS_DIR     := $(B_BUILD_DIR)/views
B_VIEWS_INPUTS   = flow/views.tcl scripts/scale_spef.py flow/common.tcl $(SDC_B_FUNC) $(SDC_B_SHIFT) $(CONSTRAINTS) \
                   $(B_FINAL_DIR)/$(TOP).odb $(B_FINAL_DIR)/$(TOP).spef
B_VIEWS_COPIES  := $(foreach view,gds v spef,$(B_VIEWS_DIR)/$(TOP).$(view))
B_VIEWS_WRITTEN := $(foreach corner,slow typ fast,$(B_VIEWS_DIR)/$(TOP)_$(corner).lib) \
                   $(foreach mode,func shift,$(B_VIEWS_DIR)/$(TOP)_$(mode).sdc)
B_CORNER_SPEFS  := $(foreach corner,slow fast,$(B_VIEWS_DIR)/$(TOP)_$(corner).spef)

views: views-b
views-b: $(B_VIEWS_DIR)/$(TOP).lef $(B_VIEWS_WRITTEN) $(B_VIEWS_COPIES) $(B_CORNER_SPEFS)

$(B_STAMP_DIR)/views.hash: $(B_FINAL_DIR)/$(TOP).odb $(B_FINAL_DIR)/$(TOP).spef FORCE
	$(call stamp,views_b,$(B_VIEWS_INPUTS),$(VIEWS_VARIABLES))

# b_views(stage, corner, mode, outputs, parasitics)
define b_views
	$(call b_run,flow/views.tcl,$(1),VIEWS_SOURCE=$(B_FINAL_DIR) VIEWS_DIR=$(B_VIEWS_DIR) SDC_FUNC=$(SDC_B_FUNC) \
	  SDC_SHIFT=$(SDC_B_SHIFT) VIEWS_CORNER=$(2) VIEWS_MODE=$(3) VIEWS_OUTPUTS="$(4)" VIEWS_SPEF=$(5))
endef

# Each session on its corner's parasitics
$(B_VIEWS_DIR)/$(TOP).lef: $(B_STAMP_DIR)/views.hash
	$(call corner_spefs,$(B_FINAL_DIR),$(B_VIEWS_DIR))
	$(call b_views,views_func,slow,func,constraints abstract,$(B_VIEWS_DIR)/$(TOP)_slow.spef)
	$(call b_views,views_slow,slow,func,model,$(B_VIEWS_DIR)/$(TOP)_slow.spef)
	$(call b_views,views_typ,typ,func,model,$(B_FINAL_DIR)/$(TOP).spef)
	$(call b_views,views_fast,fast,func,model,$(B_VIEWS_DIR)/$(TOP)_fast.spef)
	$(call b_views,views_shift,slow,shift,constraints,$(B_VIEWS_DIR)/$(TOP)_slow.spef)

# The same recipe writes the models, the constraints and the corners'
# parasitics
$(B_VIEWS_WRITTEN) $(B_CORNER_SPEFS): $(B_VIEWS_DIR)/$(TOP).lef

$(B_VIEWS_COPIES): $(B_VIEWS_DIR)/%: $(B_FINAL_DIR)/%
	@mkdir -p $(B_VIEWS_DIR)
	cp $< $@

# ---------------------------------------------------------------------------
# Timing models against the design
# ---------------------------------------------------------------------------

# check_design(source, folder, constraints, corner, logs): the design's
# port figures at one corner, in openroad. The final extraction is scaled
# to the corner here, as sign-off does, so that a fault in the views' own
# scaled files shows as a miss.
define check_design
mkdir -p $(2) $(5)
	python3 scripts/scale_spef.py $(1)/$(TOP).spef $(2)/parasitics_$(4).spef $(CORNER_SCALE_$(4))
	CHECK_VIEWS_SIDE=design VIEWS_SOURCE=$(1) VIEWS_SPEF=$(2)/parasitics_$(4).spef CHECK_VIEWS_DIR=$(2) \
	  SDC_FUNC=$(3) VIEWS_CORNER=$(4) $(OPENROAD) -log $(5)/check_views_design_$(4).log scripts/check_views.tcl > /dev/null
endef

# check_model(source, folder, corner, model, logs): the model against
# those figures, in sta, with the last line of its log shown
define check_model
CHECK_VIEWS_SIDE=model VIEWS_SOURCE=$(1) CHECK_VIEWS_DIR=$(2) VIEWS_CORNER=$(3) CHECK_VIEWS_MODEL=$(4) \
	  sta -no_init -exit scripts/check_views.tcl > $(5)/check_views_model_$(3).log 2>&1; \
	  status=$$?; tail -1 $(5)/check_views_model_$(3).log; exit $$status
endef

# check_models(source, reports, constraints, views, logs): each corner's model
define check_models
	$(foreach corner,slow typ fast,$(call check_design,$(1),$(2)/views_check,$(3),$(corner),$(5))
	$(call check_model,$(1),$(2)/views_check,$(corner),$(4)/$(TOP)_$(corner).lib,$(5))
	)
endef

VIEWS_CHECK_INPUTS := scripts/check_views.tcl scripts/scale_spef.py $(FINAL_DIR)/$(TOP).odb $(FINAL_DIR)/$(TOP).spef

# Stepping A's and B's views only: stepping C's have a check of their own
# (check-views-c), so that a stop in C's flow leaves A's and B's checked
check-views: $(VIEWS_DIR)/$(TOP).lef $(VIEWS_WRITTEN) $(VIEWS_COPIES) $(CORNER_SPEFS) views-b $(VIEWS_CHECK_INPUTS) $(B_FINAL_DIR)/$(TOP).odb $(B_FINAL_DIR)/$(TOP).spef
	$(call check_models,$(FINAL_DIR),$(REPORT_DIR),$(SDC_FUNC),$(VIEWS_DIR),$(LOG_DIR))
	$(call check_models,$(B_FINAL_DIR),$(B_REPORT_DIR),$(SDC_B_FUNC),$(B_VIEWS_DIR),$(B_LOG_DIR))

# The check must reject the fast model against the design at the slow
# corner. Its reports and logs go to folders of their own, so that the
# slow corner's real check keeps its own.
test-check-views: $(VIEWS_DIR)/$(TOP)_fast.lib $(VIEWS_CHECK_INPUTS)
	$(call check_design,$(FINAL_DIR),$(REPORT_DIR)/views_check_test,$(SDC_FUNC),slow,$(LOG_DIR)/views_check_test)
	! $(call check_model,$(FINAL_DIR),$(REPORT_DIR)/views_check_test,slow,$(VIEWS_DIR)/$(TOP)_fast.lib,$(LOG_DIR)/views_check_test)
	grep "differ from the design by more than" $(LOG_DIR)/views_check_test/check_views_model_slow.log

# ---------------------------------------------------------------------------
# Sign-off
# ---------------------------------------------------------------------------

# Stepping B's sign-off, against stepping A's final netlist and database
signoff-b: $(FINAL_DIR)/$(TOP).v $(FINAL_DIR)/$(TOP).odb $(B_FINAL_DIR)/$(TOP).odb $(B_FINAL_DIR)/$(TOP).gds
	$(SIGNOFF) run signoff/$(B_NAME).toml --record -j $(THREADS)

# Stepping B's release run, after its recorded sign-off
.PHONY: release-b
release: release-b
release-b: $(FINAL_DIR)/$(TOP).v $(FINAL_DIR)/$(TOP).odb $(B_FINAL_DIR)/$(TOP).odb $(B_FINAL_DIR)/$(TOP).gds
	$(SIGNOFF) run signoff/$(B_NAME).toml --release -j $(THREADS) --out $(RELEASE_DIR)/$(B_NAME)

signoff: hold-area-b test-hold-area-b check-views test-check-views
