+define+FUNCTIONAL
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_512x16_c2_bm_bist.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
tb/cells/sg13g2_slgcp_1.v
rtl/common/rsd_cg.sv
rtl/common/rsd_sram_dp512x16.sv
rtl/line/rsd_gf_mul.sv
rtl/line/rsd_gf_cmul.sv
rtl/line/rsd_gf_sqr.sv
rtl/line/rsd_gf_inv.sv
rtl/line/rsd_gf_dot.sv
rtl/line/rsd_synd.sv
rtl/line/rsd_kes.sv
rtl/line/rsd_cwb.sv
rtl/line/rsd_chien.sv
rtl/line/rsd_decoder.sv
tests/unit/decoder/tb_rsd_decoder.sv
