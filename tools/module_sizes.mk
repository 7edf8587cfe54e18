# Tool commands of the module size report

# Synthesis with the named modules kept, as MODULE_SYNTH_CMD TOP FILE_LIST SDC OUT_DIR MODULE..
MODULE_SYNTH_CMD = $(SYNTH_ENV) $(GATESYN) tools/synth_modules.tcl

# The same for the top, with each partition a cell of its slow timing view
MODULE_SYNTH_TOP_CMD = $(SYNTH_ENV) \
	MACRO_LIBERTY="$(PLATFORM_DIR)/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib $(TOP_PARTITION_SLOW_LIB)" \
	$(GATESYN) tools/synth_modules.tcl
