# Tool invocations of the flow. The Makefile names stages only; the tools are named here.

GATESYN ?= gatesyn
LAYPNR ?= laypnr
EQCHECK ?= eqcheck
OPENROAD ?= openroad

# tech needs no tool of its own
RUN_TECH = tclsh flow/tech.tcl $(PLATFORM) $(BUILD)/tech > $(BUILD)/tech.log 2>&1 || { cat $(BUILD)/tech.log; exit 1; }

# Synthesis: gatesyn, mapped at SS, stages kept for the equivalence check
RUN_SYNTH = mkdir -p $(BUILD)/synth && printf '%s\n' $(RTL_FILES) > $(BUILD)/synth/rtl_files.txt && \
	$(GATESYN) tools/synth.tcl $(TOP) $(BUILD)/synth/rtl_files.txt $(BUILD)/tech/macro_libs.txt \
	constraints/$(TOP)_func.sdc $(BUILD)/synth $(THREADS) $(SYNTH_SLVT) $(LANES) > $(BUILD)/synth.log 2>&1 \
	|| { tail -40 $(BUILD)/synth.log; exit 1; }

# Layout stages: laypnr runs flow/STAGE.tcl, which reads and writes build/flow/STAGE
RUN_STAGE = mkdir -p $(BUILD)/$(1) && FLOW_BUILD=$(BUILD) FLOW_TOP=$(TOP) FLOW_THREADS=$(THREADS) \
	$(LAYPNR) -exit -no_splash -threads $(THREADS) -log $(BUILD)/$(1).log flow/$(1).tcl > /dev/null 2>&1 \
	|| { tail -40 $(BUILD)/$(1).log; exit 1; }

# Pictures: openroad, which reads the DEF that the layout stages write
# ImageMagick, where present, cuts the picture to eight colours (about a tenth of the size).
PICTURE ?= doc/$(TOP)_placed.png
RUN_PICTURE = QT_QPA_PLATFORM=offscreen FLOW_BUILD=$(BUILD) FLOW_TOP=$(TOP) FLOW_PICTURE=$(PICTURE) \
	$(OPENROAD) -exit -no_splash flow/picture.tcl > $(BUILD)/picture.log 2>&1 \
	|| { tail -20 $(BUILD)/picture.log; exit 1; }; \
	if command -v convert > /dev/null; then convert $(PICTURE) -colors 8 $(PICTURE); fi

# Flow checks on a placed DEF, $(1): openroad reads it with the kit's LEFs and libraries
RUN_TARGET_CHECK = env FLOW_BUILD=$(BUILD) FLOW_TOP=$(TOP) FLOW_STAGE=$(CHECK_STAGE) TARGET_DEF=$(1) \
	$(OPENROAD) -exit -no_splash checks/floorplan_targets.tcl

# Placement figures of one mode, in its own session so that each mode's SDC is read alone
RUN_REPORT = FLOW_BUILD=$(BUILD) FLOW_TOP=$(TOP) FLOW_MODE=$(1) \
	$(LAYPNR) -exit -no_splash -threads $(THREADS) -log $(BUILD)/report_$(1).log flow/report.tcl > /dev/null 2>&1 \
	|| { tail -40 $(BUILD)/report_$(1).log; exit 1; }

# Equivalence of the placed netlist with the RTL: gatesyn writes the reference, eqcheck
# proves it in a real folder, with two clocks (so control_rule off) and scan_en held at 0.
EQ_DIR = $(realpath $(BUILD))/eqcheck
EQ_LIBS = $(foreach vt,LVT SLVT,$(foreach group,AO INVBUF OA SIMPLE SEQ,\
	$(wildcard $(PLATFORM)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_2*.lib*))) \
	$(shell grep -E '/(fakeram_256x64|fakeram7_128x64)\.lib$$' $(BUILD)/tech/macro_libs.txt)
RUN_EQCHECK = mkdir -p $(EQ_DIR) && \
	$(GATESYN) ref --top $(TOP) $(addprefix --lib ,$(EQ_LIBS)) --remove-port scan_out \
	-o $(EQ_DIR)/ref.v --findings $(EQ_DIR)/ref.findings $(RTL_FILES) > $(EQ_DIR)/ref.log 2>&1 && \
	python3 tools/eqcheck_job.py $(EQ_DIR) $(BUILD)/$(CHECK_STAGE)/$(TOP).v $(EQ_DIR)/ref.v $(BUILD)/synth/stages $(EQ_LIBS) && \
	cd $(EQ_DIR) && $(EQCHECK) --config job.yaml > run.log 2>&1; status=$$?; tail -5 $(EQ_DIR)/run.log; exit $$status
