CHECK_DB ?= build/flow/swap/6_final.odb
CHECK_BUMPS ?= signoff/lsq_bumps.toml
CHECK_SDC ?= flow/constraints/lsq_func.sdc
CHECK_SPEF_SLOW ?=
CHECK_SPEF_FAST ?=
# The grid may block at most this share of the tracks of each of M5, M6 and M7, in percent.
CHECK_GRID_SHARE_PCT ?= 20
CHECK_LOGS := build/checks
CHECK_NAMES := slvt outline clock grid-tracks bumps
CHECK_OPENROAD = openroad -no_init -exit -threads $(THREADS)

.PHONY: checks $(addprefix check-,$(CHECK_NAMES)) bumps

# RUN AND VERDICT
# A check passes only when its log ends in its own PASS line, so a crash, an error or a session
# that stops early fails it as well as a FAIL line does.
define check-session
	@mkdir -p $(CHECK_LOGS)
	{ $(2) 2>&1 || echo "FAIL $(1): the session stopped with status $$?"; } | tee $(CHECK_LOGS)/$(1).log
endef

define check-verdict
	@tail -n 1 $(CHECK_LOGS)/$(1).log | grep -qx 'PASS $(1)'
endef

define check-run
	$(call check-session,$(1),$(2))
	$(call check-verdict,$(1))
endef

check-slvt:
	$(call check-run,slvt,CHECK_DB=$(CHECK_DB) $(CHECK_OPENROAD) scripts/check_slvt.tcl)

check-outline:
	$(call check-run,outline,CHECK_DB=$(CHECK_DB) $(CHECK_OPENROAD) scripts/check_outline.tcl)

check-grid-tracks:
	$(call check-run,grid-tracks,CHECK_DB=$(CHECK_DB) CHECK_GRID_SHARE_PCT=$(CHECK_GRID_SHARE_PCT) \
	  $(CHECK_OPENROAD) scripts/check_grid_tracks.tcl)

check-bumps:
	$(call check-run,bumps,CHECK_DB=$(CHECK_DB) CHECK_BUMPS=$(CHECK_BUMPS) $(CHECK_OPENROAD) scripts/check_bumps.tcl)

# CLOCK TREE
# One session a corner with only that corner's Liberty, as sign-off times it. A single SPEF serves
# both corners, since the kit has one set of extraction rules.
CHECK_SPEF_SHARED := $(if $(and $(CHECK_SPEF_SLOW),$(CHECK_SPEF_FAST)),,$(CHECK_SPEF_SLOW)$(CHECK_SPEF_FAST))

define check-clock-corner
	$(call check-session,clock-$(1),CHECK_CORNER=$(1) CHECK_DB=$(CHECK_DB) CHECK_SDC=$(CHECK_SDC) \
	  CHECK_SPEF='$(or $(2),$(3))' CHECK_SPEF_SHARED='$(CHECK_SPEF_SHARED)' \
	  CHECK_LIBS="$$($(FLOW_ORFS) print-$(4) | sed -n 's/^$(4): //p')" \
	  PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 $(CHECK_OPENROAD) scripts/check_clock.tcl)
endef

check-clock:
	$(call check-clock-corner,slow,$(CHECK_SPEF_SLOW),$(CHECK_SPEF_FAST),SLOW_LIB_FILES)
	$(call check-clock-corner,fast,$(CHECK_SPEF_FAST),$(CHECK_SPEF_SLOW),FAST_LIB_FILES)
	$(call check-verdict,clock-slow)
	$(call check-verdict,clock-fast)

# ALL CHECKS
# Every check runs even after one fails, and the failed ones are named at the end.
checks:
	@failed=""; \
	for name in $(CHECK_NAMES); do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-$$name || failed="$$failed $$name"; \
	done; \
	if [ -n "$$failed" ]; then echo "FAIL checks:$$failed"; exit 1; fi; \
	echo "PASS checks"

# BUMP LIST
# The bump pads and their power sources for sign-off, from the M9 straps that run under each pad.
bumps:
	CHECK_DB=$(CHECK_DB) BUMPS_OUT=$(CHECK_BUMPS) $(CHECK_OPENROAD) scripts/bumps.tcl
