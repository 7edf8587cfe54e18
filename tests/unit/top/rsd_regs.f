../../../tb/cells/sg13g2_slgcp_1.v
../../../rtl/common/rsd_cg.sv
../../../rtl/common/rsd_sync.sv
../../../rtl/common/rsd_rst_sync.sv
../../../rtl/top/rsd_regs.sv
tb_rsd_regs.sv
