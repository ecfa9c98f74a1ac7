# Base layout of a metal-only change
#
# A change in the metal and via layers alone starts from the layout whose
# base layers are already made: that of release 1.2. It is built here from
# release 1.2's own commit, taken from this checkout's history, with
# release 1.2's own flow and its own default thread counts, into
# $(BASE_DIR). No database is committed. The final DEF must have the
# checksum of the release 1.2 run, or the base is refused.

BASE_COMMIT := d414a7c46835eb9ba9c0f133d7cd32e9e46b8a68
BASE_DEF_SHA256 := 71e173118328b70ce60978317d45ed0bc782d0ee322b733d317f0b9380068a8a
BASE_DIR := $(BUILD)/base
BASE_SRC := $(BASE_DIR)/src
BASE_PNR := $(BASE_SRC)/build/westport_clc/pnr
BASE_DB := $(BASE_PNR)/11_final.odb
BASE_DEF := $(BASE_PNR)/11_final.def

.PHONY: base check_base

base: $(BASE_DIR)/base.pass

# The source tree of the base commit, rewritten only when the commit changes
$(BASE_DIR)/commit.txt: FORCE
	@mkdir -p $(@D)
	@if [ "$$(cat $@ 2>/dev/null)" != "$(BASE_COMMIT)" ]; then \
	  echo "base: source tree of $(BASE_COMMIT)"; \
	  git cat-file -e $(BASE_COMMIT)^{commit} 2>/dev/null \
	    || { echo "base: commit $(BASE_COMMIT) is not in this checkout's history"; exit 1; }; \
	  rm -rf $(BASE_SRC) && mkdir -p $(BASE_SRC) \
	    && git archive $(BASE_COMMIT) | tar -x -C $(BASE_SRC) \
	    && echo $(BASE_COMMIT) > $@; \
	fi

# Release 1.2's flow, run in its own tree with its own defaults. The
# variables of this make's command line are not passed down, so that the
# base is built as the release 1.2 run built it.
$(BASE_DB) $(BASE_DEF) &: $(BASE_DIR)/commit.txt
	@echo "base: release 1.2 layout from $(BASE_COMMIT), log in $(BASE_DIR)/make.log"
	@cd $(BASE_SRC) && env -u MAKEFLAGS -u MAKEOVERRIDES -u MFLAGS -u MAKELEVEL \
	  $(MAKE) BUILD=build/westport_clc THREADS=4 ROUTE_THREADS=8 build/westport_clc/pnr/11_final.odb \
	  > $(CURDIR)/$(BASE_DIR)/make.log 2>&1 || { tail -30 $(CURDIR)/$(BASE_DIR)/make.log; exit 1; }

# The base must be release 1.2's layout bit for bit
$(BASE_DIR)/base.pass: $(BASE_DEF)
	@rm -f $@
	@sum=$$(sha256sum $(BASE_DEF) | cut -d' ' -f1); \
	if [ "$$sum" != "$(BASE_DEF_SHA256)" ]; then \
	  echo "base: final DEF checksum $$sum is not release 1.2's $(BASE_DEF_SHA256)"; exit 1; fi; \
	echo "base: PASS, $(BASE_DEF) has release 1.2's checksum $(BASE_DEF_SHA256)" | tee $@

check_base: base
