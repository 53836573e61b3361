# Simulator of the project's own checks (checks/own.mk). Netlists start from X with the
# kit's cell models, and specify blocks are left out since the runs are zero-delay.

POPPY ?= poppy
OWN_SIM_THREADS ?= 3

# $(call OWN_SIMULATE,file list,top,log,more options)
OWN_SIMULATE = $(POPPY) sim -f $(1) --top $(2) -nospecify --timescale 1ns/1ps \
	--threads $(OWN_SIM_THREADS) --build-threads $(OWN_SIM_THREADS) --cache $(OWN_BUILD)/cache $(4) > $(3) 2>&1

# The RTL's concurrent assertions are dropped in the four-state reset run. They use
# "disable iff (rst)", which doesn't hold them off while rst is still X in the first
# cycles, and the testbench checks them in two states.
OWN_SIM_RTL_OPTIONS = --no-assert
