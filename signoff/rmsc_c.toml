# ===========================================================================
# rmsc_c.toml : sign-off configuration of rmsc, stepping C
# ===========================================================================

include = ["signoff/rmsc_c.limits.toml", "signoff/rmsc.power.toml"]
design = "design.json"
patience = 3

[files]
synth = "build/rmsc/synth/rmsc.v"
odb = "build/rmsc_c/final/rmsc.odb"
gds = "build/rmsc_c/final/rmsc.gds"

# The kit's fast SRAM views are characterised at -55 C, not at the cells' -40 C
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib" }

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_fast_1p32V_m55C.lib" }

[[mode]]
name = "func"
sdc = ["constraints/rmsc_c_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rmsc_c_shift.sdc"]

# Scan chains are stitched after placement: functional mode compares
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops replace the plain ones after the floorplan and are stitched by placement"

# Stepping C drops into stepping A's place on the chip: same ports, pins,
# pin order and outline, and the same TopMetal1 straps, which carry the
# chip's supply feed points
[frozen]
start = "build/rmsc/final/rmsc.odb"
keep = ["ports", "pins", "pin_order", "outline"]
layers = ["TopMetal1"]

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
