# Back-end stages of cabac_dec: make cts route eco final views, and make layout-picture

include tools/backend.mk

.PHONY: cts route eco final views layout-picture
cts: $(BUILD)/cts/$(TOP).def $(BUILD)/cts/figures_func.txt $(BUILD)/cts/figures_shift.txt
route: $(BUILD)/route/$(TOP).def $(BUILD)/route/figures_func.txt $(BUILD)/route/figures_shift.txt
eco: $(BUILD)/eco/$(TOP).def $(BUILD)/eco/figures_func.txt $(BUILD)/eco/figures_shift.txt
final: $(BUILD)/final/$(TOP).def $(BUILD)/final/$(TOP).gds
views: $(BUILD)/views/$(TOP).lef $(BUILD)/views/$(TOP)_ss.lib $(BUILD)/views/$(TOP)_ff.lib

BACKEND_COMMON = flow/config.tcl flow/common.tcl $(BUILD)/tech/macro_lefs.txt $(BUILD)/tech/macro_libs.txt

# Each stage starts from the database of the one before and is redone when the content
# of its scripts, constraints or that database changes.
define backend_stage
$(BUILD)/$(1)/inputs.sha: $(BUILD)/$(2)/$(TOP).def FORCE
	@$$(STAMP) $$@ $(BACKEND_COMMON) flow/$(3).tcl $(4) constraints/$(TOP)_func.sdc $(BUILD)/$(2)/$(TOP).odb
$(BUILD)/$(1)/$(TOP).def: $(BUILD)/$(1)/inputs.sha
	$$(call RUN_BACKEND,$(1),$(3))
endef

$(eval $(call backend_stage,cts,place,cts,flow/clocks.tcl))
$(eval $(call backend_stage,route,cts,route,))
$(eval $(call backend_stage,eco,route,eco,))
$(eval $(call backend_stage,final,eco,finish,))

# Timing figures of each stage and mode
define backend_report
$(BUILD)/$(1)/report_%.sha: $(BUILD)/$(1)/$(TOP).def FORCE
	@$$(STAMP) $$@ $(BACKEND_COMMON) flow/clocks.tcl flow/stage_report.tcl constraints/$(TOP)_$$*.sdc $(BUILD)/$(1)/$(TOP).odb
$(BUILD)/$(1)/figures_%.txt: $(BUILD)/$(1)/report_%.sha
	$$(call RUN_STAGE_REPORT,$(1),$$*)
.PRECIOUS: $(BUILD)/$(1)/report_%.sha
endef

$(foreach stage,cts route eco,$(eval $(call backend_report,$(stage))))

# GDS of the final layout with the kit's cells
GDS_LEFS = $(PLATFORM)/lef/asap7_tech_1x_201209.lef $(PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	$(PLATFORM)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(shell cat $(BUILD)/tech/macro_lefs.txt 2>/dev/null)
GDS_CELLS = $(PLATFORM)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM)/gds/asap7sc7p5t_28_SL_220121a.gds
$(BUILD)/final/gds.sha: $(BUILD)/final/$(TOP).def FORCE
	@$(STAMP) $@ flow/gds_merge.py $(BUILD)/final/$(TOP).def $(GDS_CELLS)
$(BUILD)/final/$(TOP).gds: $(BUILD)/final/gds.sha
	$(RUN_GDS)

# Hand-off views
$(BUILD)/views/inputs.sha: $(BUILD)/final/$(TOP).def FORCE
	@$(STAMP) $@ $(BACKEND_COMMON) flow/views.tcl constraints/$(TOP)_func.sdc $(BUILD)/final/$(TOP).odb
$(BUILD)/views/$(TOP).lef: $(BUILD)/views/inputs.sha
	$(call RUN_VIEWS,layout)
$(BUILD)/views/$(TOP)_%.lib: $(BUILD)/views/inputs.sha
	$(call RUN_VIEWS,$*)

layout-picture: $(BUILD)/final/$(TOP).def
	$(RUN_LAYOUT_PICTURE)
