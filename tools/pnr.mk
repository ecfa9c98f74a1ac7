# Router command line

LAYPNR ?= laypnr
PNR_VERSION := $(shell $(LAYPNR) --version 2>/dev/null | head -1)

# Hooks that hold the router's own commands, sourced by the stage scripts
ROUTER_HOOKS := tools/hooks
ROUTER_HOOK_FILES := $(sort $(wildcard $(ROUTER_HOOKS)/*.tcl))

# $(call pnr_run,SCRIPT,LOG) runs one stage script in a fresh session
define pnr_run
	@$(PNR_ENV) ROUTER_HOOKS=$(CURDIR)/$(ROUTER_HOOKS) $(LAYPNR) -threads $(THREADS) -no_splash -exit $(1) > $(2) 2>&1 \
	  || { tail -30 $(2); echo "layout: $(1) failed, log in $(2)"; exit 1; }
endef
