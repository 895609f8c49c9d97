# ===========================================================================
# rmsc_b.toml : sign-off configuration of rmsc, stepping B
# ===========================================================================

include = ["signoff/rmsc_b.limits.toml", "signoff/rmsc.power.toml"]
design = "design.json"
patience = 3

# Stepping B is proved equal to stepping A's final netlist
[files]
synth = "build/rmsc/final/rmsc.v"
odb = "build/rmsc_b/final/rmsc.odb"
gds = "build/rmsc_b/final/rmsc.gds"

# The kit's fast SRAM views are characterised at -55 C, not at the cells' -40 C
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib" }

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_fast_1p32V_m55C.lib" }

[[mode]]
name = "func"
sdc = ["constraints/rmsc_b_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rmsc_b_shift.sdc"]

# Scan is in stepping A's netlist too: functional mode compares
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "synthesis"
reason = "scan flip-flops replace the plain ones after the floorplan and are stitched by placement"

# The ECO starts from stepping A's final database
[frozen]
start = "build/rmsc/final/rmsc.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement", "logic"]

# ECO size: cells added and resized, as a share of stepping A's cells
[[goal]]
figure = "eco_cells_pct"
value = "100 * (cells_added + cells_resized) / (placed_cells - cells_added + cells_removed)"
max = 4

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "axil_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, released through the two-flop reset synchronisers"

[[crossing]]
scheme = "other"
from = ["rst_n", "axil_rst_n"]
modes = ["shift"]
reason = "test mode holds every synchroniser's output released, and scan shifts through the synchronisers' flip-flops"

# Register port bits that the register map leaves unused
[[allow]]
what = "unread_input"
names = ["s_axil_awprot", "s_axil_arprot", "s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]", "s_axil_wdata[16]", "s_axil_wdata[17]", "s_axil_wdata[18]", "s_axil_wdata[19]", "s_axil_wdata[20]", "s_axil_wdata[21]", "s_axil_wdata[22]", "s_axil_wdata[23]", "s_axil_wdata[24]", "s_axil_wdata[25]", "s_axil_wdata[26]", "s_axil_wdata[27]", "s_axil_wdata[28]", "s_axil_wdata[29]", "s_axil_wdata[30]", "s_axil_wdata[31]", "s_axil_wstrb[2]", "s_axil_wstrb[3]"]
reason = "protection is ignored, addresses are word aligned, and no writable field lies above bit 15"

[[allow]]
what = "constant_output"
names = ["s_axil_bresp[0]", "s_axil_rresp[0]", "s_axil_rdata[17]", "s_axil_rdata[20]", "s_axil_rdata[21]", "s_axil_rdata[23]", "s_axil_rdata[24]", "s_axil_rdata[26]", "s_axil_rdata[27]", "s_axil_rdata[29]", "s_axil_rdata[31]"]
reason = "OKAY and SLVERR differ only in bit 1, and only ID sets read bits above 15, where these bits of its value are zero"
