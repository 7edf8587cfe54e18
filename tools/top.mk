# Tool commands for the top level

# Synthesis of the top, with each partition a cell of its slow timing view
TOP_SYNTH_CMD = $(SYNTH_ENV) \
	MACRO_LIBERTY="$(PLATFORM_DIR)/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib $(TOP_PARTITION_SLOW_LIB)" \
	$(GATESYN) tools/synth.tcl
TOP_SYNTH_INPUTS = tools/synth.tcl tools/tools.mk tools/top.mk

# Layout sessions of the top level
TOP_LAYOUT = $(LAYPNR) -exit
TOP_PICTURE = QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit
