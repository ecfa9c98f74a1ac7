# Base layout of a metal-only change
#
# A change in the metal and via layers alone starts from the released
# layout whose base layers are already made. It is built here from that
# release's own commit, taken from this checkout's history, with the
# release's own flow and its own default thread counts, into $(BASE_DIR).
# No database is committed. The final DEF must have the checksum that the
# release run recorded, or the base is refused. Give both on the command
# line, for example for release 1.4:
#   make LAYOUT=patch BASE_COMMIT=<release commit> BASE_DEF_SHA256=<checksum> ECO_CHANGE=<change file> ...

BASE_COMMIT ?=
BASE_DEF_SHA256 ?=
BASE_DIR := $(BUILD)/base
BASE_SRC := $(BASE_DIR)/src
BASE_PNR := $(BASE_SRC)/build/westport_clc/pnr
BASE_DB := $(BASE_PNR)/11_final.odb
BASE_DEF := $(BASE_PNR)/11_final.def

.PHONY: base check_base

base: $(BASE_DIR)/base.pass

# The source tree of the base commit, rewritten only when the commit changes
$(BASE_DIR)/commit.txt: FORCE
	@if [ -z "$(BASE_COMMIT)" ] || [ -z "$(BASE_DEF_SHA256)" ]; then \
	  echo "base: give BASE_COMMIT and BASE_DEF_SHA256 of the released layout"; exit 1; fi
	@mkdir -p $(@D)
	@if [ "$$(cat $@ 2>/dev/null)" != "$(BASE_COMMIT)" ]; then \
	  echo "base: source tree of $(BASE_COMMIT)"; \
	  git cat-file -e $(BASE_COMMIT)^{commit} 2>/dev/null \
	    || { echo "base: commit $(BASE_COMMIT) is not in this checkout's history"; exit 1; }; \
	  rm -rf $(BASE_SRC) && mkdir -p $(BASE_SRC) \
	    && git archive $(BASE_COMMIT) | tar -x -C $(BASE_SRC) \
	    && echo $(BASE_COMMIT) > $@; \
	fi

# The release's flow, run in its own tree with its own defaults. The
# variables of this make's command line are not passed down, so that the
# base is built as the release run built it.
$(BASE_DB) $(BASE_DEF) &: $(BASE_DIR)/commit.txt
	@echo "base: released layout from $(BASE_COMMIT), log in $(BASE_DIR)/make.log"
	@cd $(BASE_SRC) && env -u MAKEFLAGS -u MAKEOVERRIDES -u MFLAGS -u MAKELEVEL \
	  $(MAKE) BUILD=build/westport_clc THREADS=4 ROUTE_THREADS=8 build/westport_clc/pnr/11_final.odb \
	  > $(CURDIR)/$(BASE_DIR)/make.log 2>&1 || { tail -30 $(CURDIR)/$(BASE_DIR)/make.log; exit 1; }

# The base must be the released layout bit for bit
$(BASE_DIR)/base.pass: $(BASE_DEF)
	@rm -f $@
	@sum=$$(sha256sum $(BASE_DEF) | cut -d' ' -f1); \
	if [ "$$sum" != "$(BASE_DEF_SHA256)" ]; then \
	  echo "base: final DEF checksum $$sum is not the release's $(BASE_DEF_SHA256)"; exit 1; fi; \
	echo "base: PASS, $(BASE_DEF) has the release's checksum $(BASE_DEF_SHA256)" | tee $@

check_base: base
