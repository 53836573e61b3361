# Own checks beside sign-off: scan shift, reset from X and SLVT share

OWN_SAVED_GOAL := $(.DEFAULT_GOAL)
OWN_ROOT_MAKEFILE := $(firstword $(MAKEFILE_LIST))

OWN_TOP := $(or $(TOP),cabac_dec)
OWN_FLOW := $(or $(BUILD),build/flow)
OWN_BUILD := build/own
OWN_FIGURES := $(OWN_BUILD)/figures.txt
OWN_PLATFORM := $(or $(PLATFORM),$(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7)
OWN_CELL_DIR := $(OWN_PLATFORM)/verilog/stdcell
OWN_MODELS := $(OWN_BUILD)/cells/asap7_cells.v
OWN_MACRO_MODELS := sim/fakeram_256x64.sv sim/fakeram7_128x64.sv
OWN_SLVT_LIMIT_PCT := 32

# Stage: the newer of final and place, unless given
OWN_STAGE ?= $(notdir $(patsubst %/,%,$(dir $(firstword $(shell ls -t $(OWN_FLOW)/final/$(OWN_TOP).v $(OWN_FLOW)/place/$(OWN_TOP).v 2>/dev/null)))))
OWN_NETLIST ?= $(OWN_FLOW)/$(OWN_STAGE)/$(OWN_TOP).v
OWN_DEF ?= $(OWN_FLOW)/$(OWN_STAGE)/$(OWN_TOP).def
# Global placement writes the chain file, and a later stage may write its own. The
# newest is taken, and the trace of the netlist must agree with it.
OWN_CHAINS ?= $(firstword $(shell ls -t $(OWN_FLOW)/$(OWN_STAGE)/scan_chains.tsv $(OWN_FLOW)/place/scan_chains.tsv \
	$(OWN_FLOW)/global_place/scan_chains.tsv 2>/dev/null))
OWN_COMMIT := $(shell git describe --always --dirty 2>/dev/null)

include tools/own.mk

OWN_PYTHON := python3
OWN_NEED = for file in $(1); do [ -s "$$file" ] || { echo "FAIL $(2): $$file is missing or empty"; exit 1; }; done

.PHONY: own-checks own-scan own-xreset own-targets own-faults own-models

own-models:
	@$(call OWN_NEED,$(OWN_CELL_DIR),models)
	@$(OWN_PYTHON) checks/own/cell_models.py $(OWN_CELL_DIR) $(OWN_MODELS) > /dev/null

# Scan shift
# Exit 1 of the trace is a finding, and the simulation still runs to show it. Exit 2
# means an input could not be read.
own-scan: own-models
	@[ -n "$(OWN_STAGE)" ] || { echo "FAIL scan: no netlist under $(OWN_FLOW)/final or $(OWN_FLOW)/place"; exit 1; }
	@$(call OWN_NEED,$(OWN_NETLIST) $(OWN_CHAINS),scan)
	@mkdir -p $(OWN_BUILD)/scan
	@start=$$(date +%s); \
	echo "scan: $(OWN_NETLIST) against $(OWN_CHAINS)"; \
	$(OWN_PYTHON) checks/own/scan_chains.py $(OWN_NETLIST) $(OWN_CHAINS) $(OWN_MODELS) $(OWN_BUILD)/scan; traced=$$?; \
	[ $$traced -le 1 ] || exit 1; \
	printf '%s\n' checks/own/scan_shift_tb.sv $(OWN_NETLIST) $(OWN_MODELS) $(OWN_MACRO_MODELS) > $(OWN_BUILD)/scan/files.f; \
	$(call OWN_SIMULATE,$(OWN_BUILD)/scan/files.f,scan_shift_tb,$(OWN_BUILD)/scan/sim.log,-f $(OWN_BUILD)/scan/scan.args); simulated=$$?; \
	grep -E 'scan:|SCAN' $(OWN_BUILD)/scan/sim.log | head -16; \
	grep -q '^SCAN' $(OWN_BUILD)/scan/sim.log || tail -5 $(OWN_BUILD)/scan/sim.log; \
	result=PASS; \
	[ $$traced -eq 0 ] && [ $$simulated -eq 0 ] && grep -qx 'SCAN PASS' $(OWN_BUILD)/scan/sim.log || result=FAIL; \
	seconds=$$(( $$(date +%s) - start )); \
	$(OWN_PYTHON) checks/own/figures.py $(OWN_FIGURES) scan_result $$result scan_stage $(OWN_STAGE) scan_commit $(OWN_COMMIT) \
		scan_chain_lengths $$(cut -f3 $(OWN_BUILD)/scan/chains.txt | tail -n +2 | paste -sd, -) scan_seconds $$seconds; \
	echo "$$result scan: $(OWN_STAGE) netlist, $$seconds s, log $(OWN_BUILD)/scan/sim.log"; \
	[ $$result = PASS ]

# Four-state reset, netlist and RTL
own-xreset: own-models
	@[ -n "$(OWN_STAGE)" ] || { echo "FAIL xreset: no netlist under $(OWN_FLOW)/final or $(OWN_FLOW)/place"; exit 1; }
	@$(call OWN_NEED,$(OWN_NETLIST) design.json,xreset)
	@mkdir -p $(OWN_BUILD)/xreset
	@printf '%s\n' checks/own/xreset_tb.sv $(OWN_NETLIST) $(OWN_MODELS) $(OWN_MACRO_MODELS) > $(OWN_BUILD)/xreset/netlist.f
	@{ echo checks/own/xreset_tb.sv; $(OWN_PYTHON) flow/design.py design.json files | tr ' ' '\n'; \
		printf '%s\n' $(OWN_MODELS) $(OWN_MACRO_MODELS); } > $(OWN_BUILD)/xreset/rtl.f
	@start=$$(date +%s); result=PASS; \
	for run in netlist rtl; do \
		options=; [ $$run = rtl ] && options="$(OWN_SIM_RTL_OPTIONS)"; \
		$(call OWN_SIMULATE,$(OWN_BUILD)/xreset/$$run.f,xreset_tb,$(OWN_BUILD)/xreset/$$run.log,$$options); simulated=$$?; \
		echo "xreset, $$run:"; grep -E 'xreset:|XRESET' $(OWN_BUILD)/xreset/$$run.log | head -12; \
		grep -q '^XRESET' $(OWN_BUILD)/xreset/$$run.log || tail -5 $(OWN_BUILD)/xreset/$$run.log; \
		[ $$simulated -eq 0 ] && grep -qx 'XRESET PASS' $(OWN_BUILD)/xreset/$$run.log || result=FAIL; \
	done; \
	seconds=$$(( $$(date +%s) - start )); \
	$(OWN_PYTHON) checks/own/figures.py $(OWN_FIGURES) xreset_result $$result xreset_stage $(OWN_STAGE) xreset_commit $(OWN_COMMIT) \
		xreset_seconds $$seconds; \
	echo "$$result xreset: $(OWN_STAGE) netlist and RTL, $$seconds s, logs in $(OWN_BUILD)/xreset"; \
	[ $$result = PASS ]

# SLVT share
own-targets: own-models
	@[ -n "$(OWN_STAGE)" ] || { echo "FAIL targets: no netlist under $(OWN_FLOW)/final or $(OWN_FLOW)/place"; exit 1; }
	@$(call OWN_NEED,$(OWN_DEF) $(OWN_NETLIST),targets)
	@mkdir -p $(OWN_BUILD)
	@$(OWN_PYTHON) checks/own/targets.py $(OWN_DEF) $(OWN_NETLIST) $(OWN_MODELS) $(OWN_FIGURES) $(OWN_SLVT_LIMIT_PCT); status=$$?; \
	result=PASS; [ $$status -eq 0 ] || result=FAIL; \
	$(OWN_PYTHON) checks/own/figures.py $(OWN_FIGURES) targets_result $$result targets_stage $(OWN_STAGE) targets_commit $(OWN_COMMIT); \
	exit $$status

# All three, each run even when one before it fails
own-checks:
	@failed=; \
	for check in own-scan own-xreset own-targets; do \
		$(MAKE) --no-print-directory -f $(OWN_ROOT_MAKEFILE) $$check OWN_STAGE=$(OWN_STAGE) || failed="$$failed $$check"; \
	done; \
	[ -z "$$failed" ] && echo "own checks passed on the $(OWN_STAGE) stage" || { echo "own checks failed:$$failed"; exit 1; }

# Each check once on a planted fault; this passes when every fault is caught
OWN_FAULTS := $(OWN_BUILD)/faults
own-faults: own-models
	@[ -n "$(OWN_STAGE)" ] || { echo "FAIL faults: no netlist under $(OWN_FLOW)/final or $(OWN_FLOW)/place"; exit 1; }
	@mkdir -p $(OWN_FAULTS)
	@$(OWN_PYTHON) checks/own/faults.py cut-chain $(OWN_NETLIST) $(OWN_CHAINS) 1 1000 $(OWN_FAULTS)/cut_chain.v
	@$(OWN_PYTHON) checks/own/faults.py reclock $(OWN_NETLIST) $(OWN_CHAINS) 3 100 core_clk $(OWN_FAULTS)/reclock.v
	@$(OWN_PYTHON) checks/own/faults.py undriven $(OWN_NETLIST) s_axi_bvalid $(OWN_MODELS) $(OWN_FAULTS)/undriven.v
	@$(OWN_PYTHON) checks/own/faults.py uninitialised $(OWN_NETLIST) syn_valid $(OWN_MODELS) $(OWN_FAULTS)/uninitialised.v
	@$(OWN_PYTHON) checks/own/faults.py slvt $(OWN_NETLIST) $(OWN_DEF) INVx1 $(OWN_FAULTS)/slvt.v $(OWN_FAULTS)/slvt.def
	@missed=; \
	for fault in cut_chain:own-scan:"chain 1 (breaks|cycle)" reclock:own-scan:"chain 3 on cfg_clk holds 1 flops on core_clk" \
	             undriven:own-xreset:"s_axi_bvalid is z" uninitialised:own-xreset:"syn_valid is x" \
	             slvt:own-targets:"SLVT share .* is over"; do \
		name=$${fault%%:*}; rest=$${fault#*:}; check=$${rest%%:*}; expected=$${rest#*:}; \
		netlist=$(OWN_FAULTS)/$$name.v; def=$(OWN_DEF); [ $$name = slvt ] && def=$(OWN_FAULTS)/slvt.def; \
		if $(MAKE) --no-print-directory -f $(OWN_ROOT_MAKEFILE) $$check OWN_STAGE=$(OWN_STAGE) OWN_NETLIST=$$netlist OWN_DEF=$$def \
			OWN_FIGURES=$(OWN_FAULTS)/figures.txt > $(OWN_FAULTS)/$$name.log 2>&1; then \
			echo "MISSED $$name: $$check passed"; missed="$$missed $$name"; \
		elif ! grep -qE "$$expected" $(OWN_FAULTS)/$$name.log; then \
			echo "MISSED $$name: $$check failed without naming $$expected"; missed="$$missed $$name"; \
		else \
			echo "caught $$name by $$check: $$(grep -m1 -E "$$expected" $(OWN_FAULTS)/$$name.log)"; \
		fi; \
	done; \
	[ -z "$$missed" ]

.DEFAULT_GOAL := $(OWN_SAVED_GOAL)
