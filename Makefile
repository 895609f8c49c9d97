# ===========================================================================
# Makefile : synthesis and implementation flow of rmsc
# ===========================================================================

include flow/settings.mk

BUILD_DIR     := build/rmsc
REPORT_DIR    := $(BUILD_DIR)/reports
LOG_DIR       := $(BUILD_DIR)/logs
STAMP_DIR     := $(BUILD_DIR)/stamps
FINAL_DIR     := $(BUILD_DIR)/final

# The planned divider width builds the flow; the others only synthesise
ifeq ($(DIV_QBITS),2)
SYNTH_DIR     := $(BUILD_DIR)/synth
else
SYNTH_DIR     := $(BUILD_DIR)/synth_q$(DIV_QBITS)
endif
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v

YOSYS         := yosys
OPENROAD      := openroad -no_init -exit -threads $(THREADS)
SIGNOFF       := signoff
KLAYOUT       := klayout

export

.PHONY: pictures power-sources all synth floorplan macros scan grid pins global stitch place ci-flow check-floorplan \
        test-check-floorplan early clean FORCE cts route eco finish gds final signoff signoff-a

all: place

# ---------------------------------------------------------------------------
# Inputs by stage
# ---------------------------------------------------------------------------

# Each stage is redone when the content of its inputs changes: its stamp
# holds a hash of them and is rewritten only when that hash differs
RTL_FILES        = $(RTL_LIST) $(shell find $(dir $(RTL_LIST)) -type f -name '*.*v*')
# The constraints source sign-off's procedures for the tree's mean arrival
SIGNOFF_SDC      := /opt/signoff/sdc.tcl
CONSTRAINTS      := $(SDC_FUNC) $(SDC_SHIFT) constraints/rmsc_environment.sdc $(SIGNOFF_SDC)
COMMON_TCL       := flow/common.tcl $(CONSTRAINTS)
KIT_VARIABLES    := TECH_LEF CELL_LEF MACRO_LEFS SLOW_CELL_LIB SLOW_MACRO_LIBS SETRC_TCL

SYNTH_VARIABLES     := TOP DIV_QBITS CLOCK_PERIOD DONT_USE_CELLS ABC_SCRIPT ABC_DRIVER_CELL ABC_LOAD_FF \
                       TIEHI_CELL_AND_PORT TIELO_CELL_AND_PORT MIN_BUF_CELL_AND_PORTS SLOW_CELL_LIB SLOW_MACRO_LIBS
FLOORPLAN_VARIABLES := $(KIT_VARIABLES) DIE_WIDTH DIE_HEIGHT CORE_MARGIN_X CORE_MARGIN_Y TIE_MAX_FANOUT \
                       TIEHI_CELL_AND_PORT TIELO_CELL_AND_PORT
MACROS_VARIABLES    := $(KIT_VARIABLES) WEST_STACK EAST_STACK CHANNEL_MIN CHANNEL_MAX MACRO_HALO ROW_MIN_WIDTH \
                       CHANNEL_DENSITY CHANNEL_MOUTH
SCAN_VARIABLES      := $(KIT_VARIABLES)
GRID_VARIABLES      := $(KIT_VARIABLES) RAIL_WIDTH RAIL_VIA_COLUMNS STRAP5_WIDTH STRAP5_PITCH MACRO_STRAP5_WIDTH \
                       MACRO_STRAP5_PITCH STRAPT1_WIDTH STRAPT1_PITCH
PINS_VARIABLES      := $(KIT_VARIABLES) PIN_LAYER_SOUTH PIN_LAYER_NORTH PIN_PITCH_SOUTH PIN_PITCH_NORTH
GLOBAL_VARIABLES    := $(KIT_VARIABLES) PLACE_DENSITY ROUTING_ADJUSTMENT_METAL2 ROUTING_ADJUSTMENT_METAL3 \
                       ROUTING_ADJUSTMENT_UPPER PORT_REGISTER_OFFSET SIGNAL_LAYERS CLOCK_LAYERS TIEHI_CELL_AND_PORT \
                       TIELO_CELL_AND_PORT
STITCH_VARIABLES    := $(KIT_VARIABLES) SCAN_CHAINS TIEHI_CELL_AND_PORT
PLACED_VARIABLES    := $(KIT_VARIABLES) PORT_BUFFER READ_BUFFER READ_BUFFER_OFFSET REPAIR_SLEW MAX_WIRE_LENGTH SETUP_MARGIN \
                       ROUTING_ADJUSTMENT_METAL2 ROUTING_ADJUSTMENT_METAL3 ROUTING_ADJUSTMENT_UPPER SIGNAL_LAYERS CLOCK_LAYERS
CORNER_VARIABLES    := $(KIT_VARIABLES) FAST_CELL_LIB FAST_MACRO_LIBS
CTS_VARIABLES       := $(CORNER_VARIABLES) CTS_CLUSTER_SIZE CTS_CLUSTER_DIAMETER CTS_BUFFER_DISTANCE CTS_CLOCK_WIRE_LENGTH CLOCK_BUFFERS CTS_SINK_SLEW CTS_BALANCE_WINDOW CTS_DELAY_CELLS CTS_DELAY_ESTIMATES \
                       REPAIR_SLEW MAX_WIRE_LENGTH CTS_SETUP_MARGIN HOLD_MARGIN HOLD_PROTECT_SLACK ROUTING_ADJUSTMENT SIGNAL_LAYERS CLOCK_LAYERS
ROUTE_VARIABLES     := $(CORNER_VARIABLES) SIGNAL_LAYERS CLOCK_LAYERS ROUTING_ADJUSTMENT_METAL2 ROUTING_ADJUSTMENT_METAL3 \
                       ROUTING_ADJUSTMENT_UPPER ANTENNA_DIODE ANTENNA_ITERATIONS ANTENNA_MARGIN REPAIR_SLEW \
                       MAX_WIRE_LENGTH SETUP_MARGIN HOLD_MARGIN DECAP_CELLS DECAP_CAPACITANCE DECAP_TARGET
ECO_VARIABLES       := $(CORNER_VARIABLES) RCX_RULES SIGNAL_LAYERS CLOCK_LAYERS ROUTING_ADJUSTMENT_METAL2 \
                       ROUTING_ADJUSTMENT_METAL3 ROUTING_ADJUSTMENT_UPPER REPAIR_SLEW MAX_WIRE_LENGTH \
                       ECO_SETUP_MARGIN ECO_HOLD_MARGIN ECO_LIMIT_MARGIN ECO_PROTECT_SLACK ANTENNA_DIODE ANTENNA_ITERATIONS ANTENNA_MARGIN \
                       CLOCK_BUFFERS CTS_DELAY_CELLS CTS_DELAY_ESTIMATES CTS_CLOCK_WIRE_LENGTH ECO_CLOCK_WINDOW ECO_CLOCK_SLEW \
                       ECO_MACRO_INPUT_SLEW ECO_MACRO_INPUT_BUFFER ECO_MACRO_STRONG_DRIVER
FINISH_VARIABLES    := $(CORNER_VARIABLES) FILL_CELLS DECAP_CELLS RCX_RULES
GDS_VARIABLES       := TECH_LEF CELL_LEF MACRO_LEFS STDCELL_GDS MACRO_GDS LAYER_MAP KLAYOUT_TECH GDS_ALLOW_EMPTY

SYNTH_INPUTS     = flow/synth.tcl $(RTL_FILES)
FLOORPLAN_INPUTS = flow/floorplan.tcl $(COMMON_TCL) $(SYNTH_NETLIST)
MACROS_INPUTS    = flow/macros.tcl $(COMMON_TCL) $(BUILD_DIR)/floorplan.odb
SCAN_INPUTS      = flow/scan.tcl $(COMMON_TCL) $(BUILD_DIR)/macros.odb
GRID_INPUTS      = flow/grid.tcl $(COMMON_TCL) $(BUILD_DIR)/scan.odb
PINS_INPUTS      = flow/pins.tcl $(COMMON_TCL) $(BUILD_DIR)/grid.odb
GLOBAL_INPUTS    = flow/global_place.tcl $(COMMON_TCL) $(BUILD_DIR)/pins.odb
STITCH_INPUTS    = flow/stitch.tcl flow/check_constraints.tcl $(COMMON_TCL) $(BUILD_DIR)/global.odb
PLACED_INPUTS    = flow/place.tcl $(COMMON_TCL) $(BUILD_DIR)/stitched.odb
CTS_INPUTS       = flow/cts.tcl flow/clock_balance.tcl flow/hold.tcl flow/corners.tcl scripts/clock_report.tcl $(COMMON_TCL) $(BUILD_DIR)/placed.odb
ROUTE_INPUTS     = flow/route.tcl flow/corners.tcl $(COMMON_TCL) $(BUILD_DIR)/cts.odb
ECO_INPUTS       = flow/eco.tcl flow/macro_inputs.tcl flow/clock_balance.tcl flow/clock_routed.tcl flow/clock_wires.tcl flow/extract.tcl scripts/scale_spef.py flow/corners.tcl $(COMMON_TCL) $(BUILD_DIR)/routed.odb
FINISH_INPUTS    = flow/finish.tcl flow/corners.tcl $(COMMON_TCL) $(BUILD_DIR)/eco.odb
GDS_INPUTS       = $(FINAL_DIR)/$(TOP).def

# stamp(name, files, variables): contents only, so that a copied build
# folder keeps its stamps
define stamp
	@mkdir -p $(dir $@)
	@{ for file in $(2); do sha256sum < $$file || exit 1; done; \
	  printf '%s\n' $(foreach variable,$(3),'$(variable)=$($(variable))'); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "$(1): inputs changed"; fi
endef

$(SYNTH_DIR)/inputs.hash: FORCE
	$(call stamp,synth,$(SYNTH_INPUTS),$(SYNTH_VARIABLES))

$(STAMP_DIR)/floorplan.hash: $(SYNTH_NETLIST) FORCE
	$(call stamp,floorplan,$(FLOORPLAN_INPUTS),$(FLOORPLAN_VARIABLES))

$(STAMP_DIR)/macros.hash: $(BUILD_DIR)/floorplan.odb FORCE
	$(call stamp,macros,$(MACROS_INPUTS),$(MACROS_VARIABLES))

$(STAMP_DIR)/scan.hash: $(BUILD_DIR)/macros.odb FORCE
	$(call stamp,scan,$(SCAN_INPUTS),$(SCAN_VARIABLES))

$(STAMP_DIR)/grid.hash: $(BUILD_DIR)/scan.odb FORCE
	$(call stamp,grid,$(GRID_INPUTS),$(GRID_VARIABLES))

$(STAMP_DIR)/pins.hash: $(BUILD_DIR)/grid.odb FORCE
	$(call stamp,pins,$(PINS_INPUTS),$(PINS_VARIABLES))

$(STAMP_DIR)/global.hash: $(BUILD_DIR)/pins.odb FORCE
	$(call stamp,global,$(GLOBAL_INPUTS),$(GLOBAL_VARIABLES))

$(STAMP_DIR)/stitched.hash: $(BUILD_DIR)/global.odb FORCE
	$(call stamp,stitched,$(STITCH_INPUTS),$(STITCH_VARIABLES))

$(STAMP_DIR)/placed.hash: $(BUILD_DIR)/stitched.odb FORCE
	$(call stamp,placed,$(PLACED_INPUTS),$(PLACED_VARIABLES))

$(STAMP_DIR)/cts.hash: $(BUILD_DIR)/placed.odb FORCE
	$(call stamp,cts,$(CTS_INPUTS),$(CTS_VARIABLES))

$(STAMP_DIR)/routed.hash: $(BUILD_DIR)/cts.odb FORCE
	$(call stamp,routed,$(ROUTE_INPUTS),$(ROUTE_VARIABLES))

$(STAMP_DIR)/eco.hash: $(BUILD_DIR)/routed.odb FORCE
	$(call stamp,eco,$(ECO_INPUTS),$(ECO_VARIABLES))

$(STAMP_DIR)/final.hash: $(BUILD_DIR)/eco.odb FORCE
	$(call stamp,final,$(FINISH_INPUTS),$(FINISH_VARIABLES))

$(STAMP_DIR)/gds.hash: $(FINAL_DIR)/$(TOP).odb FORCE
	$(call stamp,gds,$(GDS_INPUTS),$(GDS_VARIABLES))

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------

synth: $(SYNTH_NETLIST)

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.hash
	$(YOSYS) -q -l $(SYNTH_DIR)/synth.log -c flow/synth.tcl
	@cat $(SYNTH_DIR)/cells_by_unit.rpt

# ---------------------------------------------------------------------------
# Floorplan to placement
# ---------------------------------------------------------------------------

# run(script, stage[, environment])
define run
	@mkdir -p $(LOG_DIR)
	QT_QPA_PLATFORM=offscreen $(3) $(OPENROAD) -log $(LOG_DIR)/$(2).log $(1)
endef

floorplan: $(BUILD_DIR)/floorplan.odb
macros:    $(BUILD_DIR)/macros.odb
scan:      $(BUILD_DIR)/scan.odb
grid:      $(BUILD_DIR)/grid.odb
pins:      $(BUILD_DIR)/pins.odb
global:    $(BUILD_DIR)/global.odb
stitch:    $(BUILD_DIR)/stitched.odb
place:     $(BUILD_DIR)/placed.odb

# check_constraints(stage): each mode lists the endpoints it leaves
# unconstrained or unclocked; one that no mode times stops the flow
define check_constraints
	@mkdir -p $(REPORT_DIR)
	CHECK_ODB=$(BUILD_DIR)/$(1).odb CHECK_SDC=$(SDC_FUNC) CHECK_REPORT=$(REPORT_DIR)/$(1)_func_unconstrained.txt \
	  $(OPENROAD) -log $(LOG_DIR)/$(1)_func_constraints.log flow/check_constraints.tcl
	CHECK_ODB=$(BUILD_DIR)/$(1).odb CHECK_SDC=$(SDC_SHIFT) CHECK_REPORT=$(REPORT_DIR)/$(1)_shift_unconstrained.txt \
	  $(OPENROAD) -log $(LOG_DIR)/$(1)_shift_constraints.log flow/check_constraints.tcl
	LC_ALL=C comm -12 $(REPORT_DIR)/$(1)_func_unconstrained.txt $(REPORT_DIR)/$(1)_shift_unconstrained.txt \
	  > $(REPORT_DIR)/$(1)_unconstrained.txt
	@if [ -s $(REPORT_DIR)/$(1)_unconstrained.txt ]; then \
	  echo "endpoints constrained in no mode:"; head $(REPORT_DIR)/$(1)_unconstrained.txt; exit 1; fi
endef

# A stage whose checks fail leaves no database behind
.DELETE_ON_ERROR:

$(BUILD_DIR)/floorplan.odb: $(STAMP_DIR)/floorplan.hash
	$(call run,flow/floorplan.tcl,floorplan)

$(BUILD_DIR)/macros.odb: $(STAMP_DIR)/macros.hash
	$(call run,flow/macros.tcl,macros)

$(BUILD_DIR)/scan.odb: $(STAMP_DIR)/scan.hash
	$(call run,flow/scan.tcl,scan)

$(BUILD_DIR)/grid.odb: $(STAMP_DIR)/grid.hash
	$(call run,flow/grid.tcl,grid)

$(BUILD_DIR)/pins.odb: $(STAMP_DIR)/pins.hash
	$(call run,flow/pins.tcl,pins)

$(BUILD_DIR)/global.odb: $(STAMP_DIR)/global.hash
	$(call run,flow/global_place.tcl,global)

$(BUILD_DIR)/stitched.odb: $(STAMP_DIR)/stitched.hash
	$(call run,flow/stitch.tcl,stitched)
	$(call check_constraints,stitched)

$(BUILD_DIR)/placed.odb: $(STAMP_DIR)/placed.hash
	$(call run,flow/place.tcl,placed)

# ---------------------------------------------------------------------------
# Clock tree to GDS
# ---------------------------------------------------------------------------

cts:    $(BUILD_DIR)/cts.odb
route:  $(BUILD_DIR)/routed.odb
eco:    $(BUILD_DIR)/eco.odb
finish: $(FINAL_DIR)/$(TOP).odb
gds:    $(FINAL_DIR)/$(TOP).gds
final:  gds

# The tree and setup repair at the slow corner, then hold repair in each
# mode at each corner in a session of its own
$(BUILD_DIR)/cts.odb: $(STAMP_DIR)/cts.hash
	$(call run,flow/cts.tcl,cts)
	printf '%-6s %-6s %-7s %10s %10s %10s\n' mode corner step "hold WNS" "hold TNS" "setup WNS" > $(REPORT_DIR)/hold.rpt
	rm -f $(BUILD_DIR)/hold_critical_nets.txt
	$(call run,flow/hold.tcl,hold_func_slow,HOLD_MODE=func HOLD_CORNER=slow HOLD_INPUT=tree HOLD_OUTPUT=hold_1)
	$(call run,flow/hold.tcl,hold_func_fast,HOLD_MODE=func HOLD_CORNER=fast HOLD_INPUT=hold_1 HOLD_OUTPUT=hold_2)
	$(call run,flow/hold.tcl,hold_shift_slow,HOLD_MODE=shift HOLD_CORNER=slow HOLD_INPUT=hold_2 HOLD_OUTPUT=hold_3)
	$(call run,flow/hold.tcl,hold_shift_fast,HOLD_MODE=shift HOLD_CORNER=fast HOLD_INPUT=hold_3 HOLD_OUTPUT=cts)

$(BUILD_DIR)/routed.odb: $(STAMP_DIR)/routed.hash
	$(call run,flow/route.tcl,routed)

# scale_spef(stage): the stage's extraction at each corner's capacitance
define scale_spef
	python3 scripts/scale_spef.py $(BUILD_DIR)/$(1).spef $(BUILD_DIR)/$(1)_slow.spef 1.12
	python3 scripts/scale_spef.py $(BUILD_DIR)/$(1).spef $(BUILD_DIR)/$(1)_fast.spef 0.88
endef

# Setup, slew and hold in the functional mode at the slow corner, hold at
# the fast corner with the slow corner's critical nets untouched, hold in
# shift mode at each corner, then the functional mode at the slow corner
# again for what the hold buffers cost. Each session loads one corner and
# works on parasitics extracted in a session of their own.

# eco_session(input, output, mode, corner, setup, antennas, balance):
# extraction of the input in a session of its own, then one repair session
# on it
define eco_session
	$(call run,flow/extract.tcl,extract_$(1),EXTRACT_INPUT=$(1))
	$(call scale_spef,$(1))
	$(call run,flow/eco.tcl,$(2),ECO_INPUT=$(1) ECO_OUTPUT=$(2) ECO_MODE=$(3) ECO_CORNER=$(4) ECO_SETUP=$(5) \
	  ECO_ANTENNAS=$(6) ECO_BALANCE=$(7))
endef

# The first session also balances the clock latencies on the routed tree
$(BUILD_DIR)/eco.odb: $(STAMP_DIR)/eco.hash
	rm -f $(BUILD_DIR)/eco_critical_nets.txt
	$(call eco_session,routed,eco_func_slow,func,slow,1,0,1)
	$(call eco_session,eco_func_slow,eco_func_fast,func,fast,0,0,0)
	$(call eco_session,eco_func_fast,eco_shift_slow,shift,slow,0,0,0)
	$(call eco_session,eco_shift_slow,eco_shift_fast,shift,fast,0,0,0)
	$(call eco_session,eco_shift_fast,eco,func,slow,1,1,0)

# Also writes the DEF, the netlist and the extracted parasitics
$(FINAL_DIR)/$(TOP).odb: $(STAMP_DIR)/final.hash
	$(call run,flow/finish.tcl,final)

$(FINAL_DIR)/$(TOP).def $(FINAL_DIR)/$(TOP).spef $(FINAL_DIR)/$(TOP).v: $(FINAL_DIR)/$(TOP).odb

# The technology file lists the LEFs relative to the DEF's folder, where
# KLayout looks for them: found nowhere, the vias are lost with a warning
$(FINAL_DIR)/$(TOP).gds: $(STAMP_DIR)/gds.hash
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KLAYOUT_TECH) \
	  --output $(FINAL_DIR)/$(TOP).lyt --reference-dir $(FINAL_DIR) \
	  --lef-files $(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS) --map-files $(LAYER_MAP)
	$(KLAYOUT) -zz -rd design_name=$(TOP) -rd in_def=$(FINAL_DIR)/$(TOP).def \
	  -rd in_files="$(STDCELL_GDS) $(MACRO_GDS)" -rd seal_file="" -rd out_file=$@ \
	  -rd tech_file=$(FINAL_DIR)/$(TOP).lyt -rd layer_map=$(LAYER_MAP) \
	  -r $(FLOW_HOME)/util/def2stream.py > $(LOG_DIR)/gds.log 2>&1

# ---------------------------------------------------------------------------
# Hand-off views
# ---------------------------------------------------------------------------

.PHONY: views

VIEWS_DIR       := $(BUILD_DIR)/views
VIEWS_SOURCE    := $(FINAL_DIR)
VIEWS_VARIABLES := $(CORNER_VARIABLES) TYP_CELL_LIB TYP_MACRO_LIBS CORNER_SCALE_slow CORNER_SCALE_fast
VIEWS_INPUTS     = flow/views.tcl scripts/scale_spef.py $(COMMON_TCL) $(VIEWS_SOURCE)/$(TOP).odb $(VIEWS_SOURCE)/$(TOP).spef
VIEWS_COPIES    := $(foreach view,gds v spef,$(VIEWS_DIR)/$(TOP).$(view))
VIEWS_WRITTEN   := $(foreach corner,slow typ fast,$(VIEWS_DIR)/$(TOP)_$(corner).lib) \
                   $(foreach mode,func shift,$(VIEWS_DIR)/$(TOP)_$(mode).sdc)
CORNER_SPEFS    := $(foreach corner,slow fast,$(VIEWS_DIR)/$(TOP)_$(corner).spef)

views: $(VIEWS_DIR)/$(TOP).lef $(VIEWS_WRITTEN) $(VIEWS_COPIES) $(CORNER_SPEFS)

$(STAMP_DIR)/views.hash: $(VIEWS_SOURCE)/$(TOP).odb $(VIEWS_SOURCE)/$(TOP).spef FORCE
	$(call stamp,views,$(VIEWS_INPUTS),$(VIEWS_VARIABLES))

# corner_spefs(source, folder): the extraction at the slow and fast
# corners' capacitance, as sign-off takes it, beside the nominal one,
# which serves the typical corner
define corner_spefs
	@mkdir -p $(2)
	python3 scripts/scale_spef.py $(1)/$(TOP).spef $(2)/$(TOP)_slow.spef $(CORNER_SCALE_slow)
	python3 scripts/scale_spef.py $(1)/$(TOP).spef $(2)/$(TOP)_fast.spef $(CORNER_SCALE_fast)
endef

# Timing models of the functional mode at each corner, constraints of
# each mode and the abstract, each on its corner's parasitics
$(VIEWS_DIR)/$(TOP).lef: $(STAMP_DIR)/views.hash
	$(call corner_spefs,$(VIEWS_SOURCE),$(VIEWS_DIR))
	$(call run,flow/views.tcl,views_func,VIEWS_CORNER=slow VIEWS_MODE=func VIEWS_OUTPUTS="constraints abstract" \
	  VIEWS_SPEF=$(VIEWS_DIR)/$(TOP)_slow.spef)
	$(call run,flow/views.tcl,views_slow,VIEWS_CORNER=slow VIEWS_MODE=func VIEWS_OUTPUTS=model \
	  VIEWS_SPEF=$(VIEWS_DIR)/$(TOP)_slow.spef)
	$(call run,flow/views.tcl,views_typ,VIEWS_CORNER=typ VIEWS_MODE=func VIEWS_OUTPUTS=model \
	  VIEWS_SPEF=$(VIEWS_SOURCE)/$(TOP).spef)
	$(call run,flow/views.tcl,views_fast,VIEWS_CORNER=fast VIEWS_MODE=func VIEWS_OUTPUTS=model \
	  VIEWS_SPEF=$(VIEWS_DIR)/$(TOP)_fast.spef)
	$(call run,flow/views.tcl,views_shift,VIEWS_CORNER=slow VIEWS_MODE=shift VIEWS_OUTPUTS=constraints \
	  VIEWS_SPEF=$(VIEWS_DIR)/$(TOP)_slow.spef)

# The same recipe writes the models, the constraints and the corners'
# parasitics
$(VIEWS_WRITTEN) $(CORNER_SPEFS): $(VIEWS_DIR)/$(TOP).lef

$(VIEWS_COPIES): $(VIEWS_DIR)/%: $(VIEWS_SOURCE)/%
	@mkdir -p $(VIEWS_DIR)
	cp $< $@

# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------

# Continuous integration: the flow through global placement and scan
# stitching, then the floorplan and scan targets on its database
ci-flow: $(BUILD_DIR)/stitched.odb check-floorplan

CHECK_ODB          ?= $(BUILD_DIR)/stitched.odb
CHECK_FLOORPLAN_TCL := scripts/check_floorplan.tcl scripts/utilization.tcl

check-floorplan: $(CHECK_ODB) $(CHECK_FLOORPLAN_TCL)
	@mkdir -p $(LOG_DIR)
	$(OPENROAD) -log $(LOG_DIR)/check_floorplan.log scripts/check_floorplan.tcl

# The check must reject a database with one macro turned over, and say
# why. Its log has a name of its own, so that it can run beside the check.
test-check-floorplan: $(CHECK_ODB) $(CHECK_FLOORPLAN_TCL)
	@mkdir -p $(LOG_DIR)
	! ROTATE_MACRO=u_coef1 $(OPENROAD) -log $(LOG_DIR)/check_floorplan_test.log scripts/check_floorplan.tcl
	grep "u_coef1/u_macro is R180" $(LOG_DIR)/check_floorplan_test.log

# Pictures of the routed block for the run records
pictures: $(FINAL_DIR)/$(TOP).odb scripts/pictures.tcl
	@mkdir -p $(LOG_DIR)
	QT_QPA_PLATFORM=offscreen PICTURES_ODB=$< PICTURES_DIR=$(REPORT_DIR) \
	  $(OPENROAD) -log $(LOG_DIR)/pictures.log scripts/pictures.tcl

# First difference between two databases, by category, such as the same
# stage of two builds (COMPARE_FIRST, COMPARE_SECOND)
.PHONY: compare-databases

compare-databases: scripts/compare_databases.tcl
	COMPARE_FIRST=$(COMPARE_FIRST) COMPARE_SECOND=$(COMPARE_SECOND) \
	  openroad -no_init -exit -threads 1 scripts/compare_databases.tcl

# Feed points of the supply for signoff's IR check, from the power grid
POWER_SOURCES    := signoff/rmsc.power.toml
CHIP_STRAP_PITCH := 180

power-sources: $(BUILD_DIR)/grid.odb scripts/power_sources.tcl
	@mkdir -p $(LOG_DIR)
	POWER_ODB=$< POWER_SOURCES=$(POWER_SOURCES) $(OPENROAD) -log $(LOG_DIR)/power_sources.log scripts/power_sources.tcl

# Timing figures of a routed database, one session for each mode and
# corner, joined into one report: the summary lines, then each session
FIGURES_ODB      ?= $(FINAL_DIR)/$(TOP).odb
FIGURES_SPEF     ?= $(FINAL_DIR)/$(TOP).spef
FIGURES_DIR      := $(BUILD_DIR)/figures
FIGURES_SESSIONS := func_slow func_typ func_fast shift_slow shift_typ shift_fast

.PHONY: timing-figures

timing-figures: $(foreach session,$(FIGURES_SESSIONS),$(FIGURES_DIR)/$(session).rpt)
	@mkdir -p $(REPORT_DIR)
	{ echo "Timing figures of $(FIGURES_ODB) with $(FIGURES_SPEF), capacitance times 1.12 (slow) and 0.88 (fast)"; echo; \
	  awk 'NR == 1 || FNR > 1' $(foreach session,$(FIGURES_SESSIONS),$(FIGURES_DIR)/$(session).summary); \
	  echo; cat $^; \
	  for session in $(FIGURES_SESSIONS); do echo "Clock tree, $$session"; \
	    cat $(FIGURES_DIR)/$${session}_clock/clock.rpt; echo; done; } > $(REPORT_DIR)/timing_figures.rpt

# The extraction's capacitance at each corner, as sign-off takes it
CORNER_SCALE_slow := 1.12
CORNER_SCALE_typ  := 1.0
CORNER_SCALE_fast := 0.88

$(FIGURES_DIR)/parasitics_%.spef: $(FIGURES_SPEF) scripts/scale_spef.py
	@mkdir -p $(FIGURES_DIR)
	python3 scripts/scale_spef.py $< $@ $(CORNER_SCALE_$*)

FIGURES_TCL := scripts/timing_figures.tcl scripts/clock_report.tcl $(COMMON_TCL)

.SECONDEXPANSION:
$(FIGURES_DIR)/%.rpt: $(FIGURES_ODB) $(FIGURES_DIR)/parasitics_$$(word 2,$$(subst _, ,$$*)).spef $(FIGURES_TCL) FORCE
	@mkdir -p $(FIGURES_DIR) $(LOG_DIR)
	rm -f $(FIGURES_DIR)/$*.summary
	FIGURES_MODE=$(word 1,$(subst _, ,$*)) FIGURES_CORNER=$(word 2,$(subst _, ,$*)) \
	  FIGURES_SPEF=$(FIGURES_DIR)/parasitics_$(word 2,$(subst _, ,$*)).spef \
	  FIGURES_REPORT=$@ FIGURES_SUMMARY=$(FIGURES_DIR)/$*.summary \
	  $(OPENROAD) -log $(LOG_DIR)/timing_figures_$*.log scripts/timing_figures.tcl

# Every stepping's sign-off and the project's own checks. Stepping B adds
# its checks in flow/stepping_b.mk.
signoff: signoff-a signoff-b signoff-c

# Stepping A's sign-off, recorded in runs/signoff.csv, and the project's own
# checks: timing figures by mode and corner (with the clock report and the
# stepping B counts), the floorplan and scan check, the four-state check and
# the scan flush
signoff-a: $(SYNTH_NETLIST) $(FINAL_DIR)/$(TOP).odb $(FINAL_DIR)/$(TOP).gds timing-figures check-floorplan \
           xcheck test-xcheck scan-flush test-scan-flush
	$(SIGNOFF) run signoff/$(TOP).toml --record -j $(THREADS)

# Release runs. signoff run --release compares its figures with the
# recorded run's in runs/signoff.csv and may not record itself, so it runs
# after make signoff, in a folder of its own, and an open item fails it.
RELEASE_DIR := build/signoff-release

.PHONY: release release-a
release: release-a

release-a: $(SYNTH_NETLIST) $(FINAL_DIR)/$(TOP).odb $(FINAL_DIR)/$(TOP).gds
	$(SIGNOFF) run signoff/$(TOP).toml --release -j $(THREADS) --out $(RELEASE_DIR)/$(TOP)

early: $(BUILD_DIR)/placed.odb
	$(SIGNOFF) run signoff/$(TOP).toml --early $(BUILD_DIR)/placed.odb -j $(THREADS)

clean:
	rm -rf $(BUILD_DIR)/synth* $(BUILD_DIR)/*.odb $(STAMP_DIR) $(LOG_DIR) $(REPORT_DIR) $(FINAL_DIR)

include flow/ci.mk

# Steppings B and C, workload power
include flow/stepping_b.mk
include flow/stepping_c.mk
include flow/power.mk
