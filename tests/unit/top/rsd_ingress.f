../../../tb/cells/sg13g2_slgcp_1.v
../../../rtl/common/rsd_cg.sv
../../../rtl/top/rsd_skid.sv
../../../rtl/top/rsd_ingress.sv
tb_rsd_ingress.sv
