# ===========================================================================
# Makefile : synthesis and implementation flow of rmsc
# ===========================================================================

include flow/settings.mk

BUILD_DIR     := build/rmsc
REPORT_DIR    := $(BUILD_DIR)/reports
LOG_DIR       := $(BUILD_DIR)/logs
STAMP_DIR     := $(BUILD_DIR)/stamps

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

export

.PHONY: all synth floorplan macros scan grid pins global stitch place ci-flow check-floorplan \
        test-check-floorplan early clean FORCE

all: place

# ---------------------------------------------------------------------------
# Inputs by stage
# ---------------------------------------------------------------------------

# Each stage is redone when the content of its inputs changes: its stamp
# holds a hash of them and is rewritten only when that hash differs
RTL_FILES        = $(RTL_LIST) $(shell find $(dir $(RTL_LIST)) -type f -name '*.*v*')
CONSTRAINTS      := $(SDC_FUNC) $(SDC_SHIFT) constraints/rmsc_environment.sdc
COMMON_TCL       := flow/common.tcl $(CONSTRAINTS)
KIT_VARIABLES    := TECH_LEF CELL_LEF MACRO_LEFS SLOW_CELL_LIB SLOW_MACRO_LIBS SETRC_TCL

SYNTH_VARIABLES     := TOP DIV_QBITS CLOCK_PERIOD DONT_USE_CELLS ABC_SCRIPT ABC_DRIVER_CELL ABC_LOAD_FF \
                       TIEHI_CELL_AND_PORT TIELO_CELL_AND_PORT MIN_BUF_CELL_AND_PORTS SLOW_CELL_LIB SLOW_MACRO_LIBS
FLOORPLAN_VARIABLES := $(KIT_VARIABLES) CORE_UTILIZATION CORE_ASPECT CORE_MARGIN_X CORE_MARGIN_Y TIE_MAX_FANOUT
MACROS_VARIABLES    := $(KIT_VARIABLES) WEST_STACK EAST_STACK CHANNEL_MIN CHANNEL_MAX MACRO_HALO ROW_MIN_WIDTH \
                       CHANNEL_DENSITY
SCAN_VARIABLES      := $(KIT_VARIABLES)
GRID_VARIABLES      := $(KIT_VARIABLES) RAIL_WIDTH RAIL_VIA_COLUMNS STRAP5_WIDTH STRAP5_PITCH MACRO_STRAP5_WIDTH \
                       MACRO_STRAP5_PITCH STRAPT1_WIDTH STRAPT1_PITCH
PINS_VARIABLES      := $(KIT_VARIABLES) PIN_LAYER_SOUTH PIN_LAYER_NORTH PIN_PITCH_SOUTH PIN_PITCH_NORTH
GLOBAL_VARIABLES    := $(KIT_VARIABLES) PLACE_DENSITY ROUTING_ADJUSTMENT SIGNAL_LAYERS CLOCK_LAYERS
STITCH_VARIABLES    := $(KIT_VARIABLES) SCAN_CHAINS
PLACED_VARIABLES    := $(KIT_VARIABLES) REPAIR_SLEW MAX_WIRE_LENGTH SETUP_MARGIN ROUTING_ADJUSTMENT SIGNAL_LAYERS CLOCK_LAYERS

SYNTH_INPUTS     = flow/synth.tcl $(RTL_FILES)
FLOORPLAN_INPUTS = flow/floorplan.tcl $(COMMON_TCL) $(SYNTH_NETLIST)
MACROS_INPUTS    = flow/macros.tcl $(COMMON_TCL) $(BUILD_DIR)/floorplan.odb
SCAN_INPUTS      = flow/scan.tcl $(COMMON_TCL) $(BUILD_DIR)/macros.odb
GRID_INPUTS      = flow/grid.tcl $(COMMON_TCL) $(BUILD_DIR)/scan.odb
PINS_INPUTS      = flow/pins.tcl $(COMMON_TCL) $(BUILD_DIR)/grid.odb
GLOBAL_INPUTS    = flow/global_place.tcl $(COMMON_TCL) $(BUILD_DIR)/pins.odb
STITCH_INPUTS    = flow/stitch.tcl flow/check_constraints.tcl $(COMMON_TCL) $(BUILD_DIR)/global.odb
PLACED_INPUTS    = flow/place.tcl $(COMMON_TCL) $(BUILD_DIR)/stitched.odb

# stamp(name, files, variables)
define stamp
	@mkdir -p $(dir $@)
	@{ sha256sum $(2); printf '%s\n' $(foreach variable,$(3),'$(variable)=$($(variable))'); } | sha256sum > $@.new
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

# run(script, stage)
define run
	@mkdir -p $(LOG_DIR)
	QT_QPA_PLATFORM=offscreen $(OPENROAD) -log $(LOG_DIR)/$(2).log $(1)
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
# Checks
# ---------------------------------------------------------------------------

# Continuous integration: the flow through global placement and scan
# stitching, then the floorplan and scan targets on its database
ci-flow: $(BUILD_DIR)/stitched.odb
	$(MAKE) check-floorplan

CHECK_ODB ?= $(BUILD_DIR)/stitched.odb

check-floorplan:
	@mkdir -p $(LOG_DIR)
	$(OPENROAD) -log $(LOG_DIR)/check_floorplan.log scripts/check_floorplan.tcl

# The check must reject a database with one macro turned over, and say why
test-check-floorplan: $(BUILD_DIR)/stitched.odb
	! $(MAKE) check-floorplan ROTATE_MACRO=u_coef1
	grep "u_coef1/u_macro is R180" $(LOG_DIR)/check_floorplan.log

early: $(BUILD_DIR)/placed.odb
	$(SIGNOFF) run signoff/$(TOP).toml --early $(BUILD_DIR)/placed.odb --out build/signoff-early

clean:
	rm -rf $(BUILD_DIR)/synth* $(BUILD_DIR)/*.odb $(STAMP_DIR) $(LOG_DIR) $(REPORT_DIR)

include flow/ci.mk
