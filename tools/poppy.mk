# Poppy command lines for the testbench targets of tb/tb.mk

POPPY ?= poppy

# TB_SIM runs a bench: $(call TB_SIM,files list,top,seed,options and plusargs)
TB_SIM = $(POPPY) sim -f $(1) --top $(2) --seed $(3) $(4)

# start states other than unknown, for the bench-random target
TB_SIM_RANDOM_START = --two-state=random:$(1) --two-state-module urr_top
TB_SIM_ONES_START = -initreg 1
