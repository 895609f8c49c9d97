# ===========================================================================
# settings.mk : flow settings of rmsc by stage
# ===========================================================================

# ---------------------------------------------------------------------------
# Kit
# ---------------------------------------------------------------------------

PDK_ROOT                ?= /opt/pdk
FLOW_HOME               ?= /opt/orfs/flow

PLATFORM_DIR            := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR                := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MACROS             := RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_1024x64_c2_bm_bist

TECH_LEF                := $(PLATFORM_DIR)/lef/sg13g2_tech.lef
CELL_LEF                := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
MACRO_LEFS              := $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(macro).lef)

SLOW_CELL_LIB           := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
SLOW_MACRO_LIBS         := $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)
TYP_CELL_LIB            := $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
TYP_MACRO_LIBS          := $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_typ_1p20V_25C.lib)
# The SRAMs' fast views are characterised at -55 C, the cells' at -40 C
FAST_CELL_LIB           := $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
FAST_MACRO_LIBS         := $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_fast_1p32V_m55C.lib)

SETRC_TCL               := $(PLATFORM_DIR)/setRC.tcl

# ---------------------------------------------------------------------------
# Design
# ---------------------------------------------------------------------------

TOP                     := rmsc
RTL_LIST                ?= rtl/rmsc.f
DIV_QBITS               ?= 2
CLOCK_PERIOD            := 9.708
SDC_FUNC                := constraints/rmsc_func.sdc
SDC_SHIFT               := constraints/rmsc_shift.sdc

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------

# Clock gates only where the RTL instances them; the rest as the kit's flow settings leave them out
DONT_USE_CELLS          := sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2
# abc: ABC's own delay script; map: one choice pass and mapping with sizing
ABC_SCRIPT              ?= abc
ABC_DRIVER_CELL         := sg13g2_buf_4
ABC_LOAD_FF             := 6
TIEHI_CELL_AND_PORT     := sg13g2_tiehi L_HI
TIELO_CELL_AND_PORT     := sg13g2_tielo L_LO
MIN_BUF_CELL_AND_PORTS  := sg13g2_buf_1 A X

# ---------------------------------------------------------------------------
# Floorplan
# ---------------------------------------------------------------------------

# Outline fixed at the RTL freeze: 3:2, long side south
DIE_WIDTH               := 2596.80
DIE_HEIGHT              := 1731.24
# Targets of the floorplan check
CORE_UTILIZATION        := 0.53
CORE_ASPECT             := 1.5
# Margins on the site and row grids
CORE_MARGIN_X           := 10.08
CORE_MARGIN_Y           := 11.34
TIE_MAX_FANOUT          := 8

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------

WEST_STACK              := u_raw0 u_raw1 u_raw2 u_qmean u_coef0
EAST_STACK              := u_raw3 u_raw4 u_raw5 u_coef1
CHANNEL_MIN             := 60
CHANNEL_MAX             := 100
MACRO_HALO              := 2.0
ROW_MIN_WIDTH           := 14
CHANNEL_DENSITY         := 15
# Length of each channel's capped mouth in the centre column, one Metal4
# track for each of the about 110 nets that leave a channel
CHANNEL_MOUTH           := 60

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------

SCAN_CHAINS             := 8

# ---------------------------------------------------------------------------
# Power grid
# ---------------------------------------------------------------------------

RAIL_WIDTH              := 0.44
RAIL_VIA_COLUMNS        := 4
STRAP5_WIDTH            := 2.0
STRAP5_PITCH            := 60.48
MACRO_STRAP5_WIDTH      := 2.0
MACRO_STRAP5_PITCH      := 20.0
STRAPT1_WIDTH           := 6.0
STRAPT1_PITCH           := 90.0

# ---------------------------------------------------------------------------
# Pins
# ---------------------------------------------------------------------------

PIN_LAYER_SOUTH         := Metal2
PIN_LAYER_NORTH         := Metal2
PIN_PITCH_SOUTH         := 8.64
PIN_PITCH_NORTH         := 4.8

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------

PLACE_DENSITY           := 0.42
# Capacity kept back for detailed routing, most on the lower layers, where
# the cells' pins crowd the router. The placer, its congestion estimate and
# the router use the same figures.
ROUTING_ADJUSTMENT_METAL2 := 0.40
ROUTING_ADJUSTMENT_METAL3 := 0.30
ROUTING_ADJUSTMENT_UPPER  := 0.10
# One figure on every layer, for the clock tree stage
ROUTING_ADJUSTMENT      := 0.30
# Port registers start one row clear of the read buffers below the pin edge
PORT_REGISTER_OFFSET    := 6.0
REPAIR_SLEW             := 1.0
MAX_WIRE_LENGTH         := 400
SETUP_MARGIN            := 0.05
PORT_BUFFER             := sg13g2_buf_4
READ_BUFFER             := sg13g2_buf_4
READ_BUFFER_OFFSET      := 4.0
SIGNAL_LAYERS           := Metal2-Metal5
CLOCK_LAYERS            := Metal2-Metal5
THREADS                 := 8

# ---------------------------------------------------------------------------
# Clock tree
# ---------------------------------------------------------------------------

# The kit's fanout limit of 8 binds clock nets too
CTS_CLUSTER_SIZE        := 8
CTS_CLUSTER_DIAMETER    := 60
CTS_BUFFER_DISTANCE     := 300
# Tree wires longer than this are buffered after the builder
CTS_CLOCK_WIRE_LENGTH   := 600
CLOCK_BUFFERS           := sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
# Clock pins over this slew (ns) at the slow corner get a buffer beside them
CTS_SINK_SLEW           := 0.12
# Every sink within this window (ns) below the latest, at the slow corner
CTS_BALANCE_WINDOW      := 0.20
# Delay cells for balancing, shortest first, and their delay (ns) at the
# slow corner until one is measured in place
CTS_DELAY_CELLS         := sg13g2_buf_2 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd3_1
CTS_DELAY_ESTIMATES     := sg13g2_buf_2 0.12 sg13g2_dlygate4sd1_1 0.35 sg13g2_dlygate4sd3_1 0.8
HOLD_MARGIN             := 0.05
# Nets on paths with less setup slack than this at the slow corner are
# held untouched by the hold repair at the fast corner
HOLD_PROTECT_SLACK      := 0.5
# Setup margin of the repair after the tree, on the placement estimate
CTS_SETUP_MARGIN        := 0.5

# ---------------------------------------------------------------------------
# Routing
# ---------------------------------------------------------------------------

ANTENNA_DIODE           := sg13g2_antennanp
ANTENNA_ITERATIONS      := 5
ANTENNA_MARGIN          := 10
# Decap cells, their capacitance in pF from the kit's typical device models
# at 1.2 V, and the block's target in pF, placed before detailed routing
DECAP_CELLS             := sg13g2_decap_8 sg13g2_decap_4
DECAP_CAPACITANCE       := 0.0355 0.0179
DECAP_TARGET            := 1400

# ---------------------------------------------------------------------------
# Repair on the routed block
# ---------------------------------------------------------------------------

ECO_SETUP_MARGIN        := 0.1
ECO_HOLD_MARGIN         := 0.05
# Nets on paths with less setup slack than this at the slow corner are
# held untouched by the hold repair that sees the fast corner alone
ECO_PROTECT_SLACK       := 0.5
# Percent kept below the slew and load limits
ECO_LIMIT_MARGIN        := 20
# Window (ns) about the mean arrival of clk at the slow corner into which
# the first session balances the routed tree, 60 ps inside the skew
# target of 0.30 ns for the changes that the later sessions make
ECO_CLOCK_WINDOW        := 0.24
# Clock-pin slew (ns) at the slow corner up to which the first session
# sizes leaf buffers, about 105 ps at the typical corner against the
# clocks check's 150 ps
ECO_CLOCK_SLEW          := 0.16
# SRAM input nets: the slew (ns) at the SRAM pin at the slow corner on the
# extraction over which a slow session, after its hold repair, puts the
# given buffer after the net's driver (flow/macro_inputs.tcl), about 0.1 ns
# inside the SRAMs' own limit of 0.595 ns; drivers of the strong master
# are left as they are
ECO_MACRO_INPUT_SLEW    := 0.50
ECO_MACRO_INPUT_BUFFER  := sg13g2_buf_8
ECO_MACRO_STRONG_DRIVER := sg13g2_buf_16

# ---------------------------------------------------------------------------
# Finish
# ---------------------------------------------------------------------------

# Plain fill only: decap cells added after routing break Metal1 spacing,
# so they are placed by the routing stage instead
FILL_CELLS              := sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
STDCELL_GDS             := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds
MACRO_GDS               := $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/gds/$(macro).gds)
LAYER_MAP               := $(PLATFORM_DIR)/sg13g2.map
KLAYOUT_TECH            := $(PLATFORM_DIR)/sg13g2.lyt
# The SRAMs' bit-cell frames are empty in the kit's GDS
GDS_ALLOW_EMPTY         := RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)
RCX_RULES               := $(PLATFORM_DIR)/rcx_patterns.rules

# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------

UTILIZATION_TOLERANCE   := 0.5
DENSITY_BIN             := 50
CENTRE_DENSITY_MAX      := 65
CHAIN_IMBALANCE         := 0.02
