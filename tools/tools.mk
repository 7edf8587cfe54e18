# Tool commands

GATESYN ?= gatesyn
LAYPNR ?= /usr/local/bin/laypnr
EQCHECK ?= eqcheck
OPENROAD ?= openroad

# Layout tool for scripted stages
PNR = $(LAYPNR)

# Threads for each tool
THREADS ?= 4

# The stock flow runs its OpenROAD steps in the layout tool
ORFS_TOOLS = OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(THREADS)

# Synthesis, as SYNTH_CMD TOP FILE_LIST SDC OUT_DIR [PARAMETER=VALUE ..]
PLATFORM_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SYNTH_ENV = SYNTH_THREADS=$(THREADS) \
	TECH_LEF=$(PLATFORM_DIR)/lef/sg13g2_tech.lef \
	LIBERTY=$(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	MACRO_LIBERTY="$(PLATFORM_DIR)/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib $(SRAM_KIT)/lib/RM_IHPSG13_2P_512x16_c2_bm_bist_slow_1p08V_125C.lib" \
	DONT_USE="sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2"
SYNTH_CMD = $(SYNTH_ENV) $(GATESYN) tools/synth.tcl
SYNTH_INPUTS = tools/synth.tcl tools/tools.mk

# Equivalence, as EQCHECK_CMD TOP RUN_DIR NETLIST FILE_LIST STAGES LIBERTY..
EQUIV_CMD = tools/eqcheck.sh
EQUIV_INPUTS = tools/eqcheck.sh tools/eqcheck_job.yaml tools/drop_ports.py

# Unit testbenches, as UNIT_SIM FILE_LIST TOP SEED [PLUSARGS..]
UNIT_SIM = tools/unit_sim.sh
