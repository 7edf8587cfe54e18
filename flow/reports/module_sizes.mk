# Cells and registers per module

include tools/module_sizes.mk

MODULE_SIZES_BUILD ?= $(BUILD)/module_sizes
MODULE_SIZES_LINE := rsd_dil rsd_tag rsd_synd rsd_kes rsd_chien rsd_cwb rsd_decoder rsd_mbist
MODULE_SIZES_TOP := rsd_ingress rsd_skid rsd_detect rsd_merge rsd_regs rsd_mbist

# Planned standard cells of each level
LINE_PLANNED_CELLS := 18000
TOP_PLANNED_CELLS := 11000

.PHONY: module-sizes

# Synthesize each level again with its units kept, and set them beside the flat synthesis
module-sizes: line-synth top-synth
	rm -rf $(MODULE_SIZES_BUILD)
	mkdir -p $(MODULE_SIZES_BUILD)/rsd_line $(MODULE_SIZES_BUILD)/rsd_top
	@echo "module sizes: synthesis of rsd_line with $(MODULE_SIZES_LINE) kept"
	$(MODULE_SYNTH_CMD) rsd_line $(LINE_BUILD)/synth/files.f constraints/rsd_line/layout.sdc \
	  $(MODULE_SIZES_BUILD)/rsd_line $(MODULE_SIZES_LINE) > $(MODULE_SIZES_BUILD)/rsd_line/synth.log 2>&1 \
	  || (tail -20 $(MODULE_SIZES_BUILD)/rsd_line/synth.log; exit 1)
	@echo "module sizes: synthesis of rsd_top with $(MODULE_SIZES_TOP) kept"
	$(MODULE_SYNTH_TOP_CMD) rsd_top $(TOP_BUILD)/synth/files.f constraints/rsd_top/layout.sdc \
	  $(MODULE_SIZES_BUILD)/rsd_top $(MODULE_SIZES_TOP) > $(MODULE_SIZES_BUILD)/rsd_top/synth.log 2>&1 \
	  || (tail -20 $(MODULE_SIZES_BUILD)/rsd_top/synth.log; exit 1)
	$(PYTHON) flow/reports/module_sizes.py --top rsd_line --hierarchical $(MODULE_SIZES_BUILD)/rsd_line/modules.rpt \
	  --flat $(LINE_BUILD)/synth/cells.rpt --modules "$(MODULE_SIZES_LINE)" --planned $(LINE_PLANNED_CELLS) \
	  --out $(MODULE_SIZES_BUILD)/rsd_line.txt
	$(PYTHON) flow/reports/module_sizes.py --top rsd_top --hierarchical $(MODULE_SIZES_BUILD)/rsd_top/modules.rpt \
	  --flat $(TOP_BUILD)/synth/cells.rpt --modules "$(MODULE_SIZES_TOP)" --planned $(TOP_PLANNED_CELLS) \
	  --out $(MODULE_SIZES_BUILD)/rsd_top.txt
