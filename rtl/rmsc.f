rtl/rmsc_pkg.sv
rtl/rmsc_cg.sv
rtl/rmsc_rst_sync.sv
rtl/rmsc_clkdiv.sv
rtl/rmsc_regs.sv
rtl/rmsc_sram_512x64.sv
rtl/rmsc_sram_1024x64.sv
rtl/rmsc_delay.sv
rtl/rmsc_in.sv
rtl/rmsc_linebuf.sv
rtl/rmsc_wint.sv
rtl/rmsc_qstat.sv
rtl/rmsc_div.sv
rtl/rmsc_solver.sv
rtl/rmsc_coefbuf.sv
rtl/rmsc_apply.sv
rtl/rmsc_out.sv
rtl/rmsc.sv
