+define+FUNCTIONAL
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v
../../../tb/cells/sg13g2_slgcp_1.v
../../../rtl/common/rsd_cg.sv
../../../rtl/common/rsd_sram_sp512x64.sv
../../../rtl/top/rsd_detect.sv
tb_rsd_detect.sv
