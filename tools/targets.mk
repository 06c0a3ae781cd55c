# TARGETS AND FLAT TIMING
# The checks read each level's routed results, or its placed ones where
# PARTITION_STAGE or TOP_STAGE is place, and build nothing, so a missing
# result fails. Each check is a router session with at most CHECK_THREADS
# threads, one corner to a session. CHECK_ROOT holds the levels' folders.
# Flat timing reads each routed level's netlist and parasitics from its
# sign-off run under SIGNOFF_ROOT, with the timer set as sign-off's.
CHECK_ROOT ?= build
SIGNOFF_ROOT ?= build/signoff
PARTITION_STAGE ?= final
TOP_STAGE ?= final
CHECK_THREADS ?= 4
FLAT_MODES ?= func bist shift
FLAT_CORNERS ?= SS FF
check_env = CHECK_ROOT=$(CHECK_ROOT) SIGNOFF_ROOT=$(SIGNOFF_ROOT) TIMER_SETUP=$(timer_setup) PARTITION_STAGE=$(PARTITION_STAGE) TOP_STAGE=$(TOP_STAGE) THREADS=$(CHECK_THREADS) PLATFORM_DIR=$(PLATFORM_DIR)
check_session = laypnr -no_splash -exit -threads $(CHECK_THREADS) $(1)
check_space := $(subst ,, )
estimated_levels = $(if $(filter place,$(PARTITION_STAGE)),$(PARTITIONS)) $(if $(filter place,$(TOP_STAGE)),cca_top)

# A session's log goes to build/targets, its verdict lines to the screen,
# and a session that fails adds to the count in $$failed.
define check_run
	if $(check_env) $(1) $(call check_session,$(2)) > build/targets/$(3).log 2>&1; then \
	  grep -E '^(PASS|FAIL|note|flat|pass)' build/targets/$(3).log; \
	else \
	  grep -E '^(PASS|FAIL|note|flat|pass)|rror' build/targets/$(3).log; \
	  echo "FAILED $(3), log build/targets/$(3).log"; \
	  failed=$$((failed + 1)); \
	fi;
endef

define estimate_wires
	for level in $(estimated_levels); do \
	  $(call check_run,LEVEL=$$level,checks/estimate_parasitics.tcl,$${level}_place_estimate) \
	done;
endef

define run_targets
	@mkdir -p build/targets
	@failed=0; \
	$(estimate_wires) \
	for level in $(filter $(PARTITIONS),$(1)); do \
	  $(call check_run,LEVEL=$$level STAGE=floorplan,checks/utilization.tcl,utilization_$$level) \
	done; \
	$(call check_run,MODE=func CORNER=SS TARGET_LEVELS="$(1)",checks/targets.tcl,targets_$(subst $(check_space),_,$(strip $(1)))) \
	echo "targets $(strip $(1)): $$failed sessions failed"; \
	[ $$failed -eq 0 ]
endef

.PHONY: targets $(addprefix targets-,$(LEVELS)) flat-timing
targets:
	$(call run_targets,$(LEVELS))

$(addprefix targets-,$(LEVELS)): targets-%:
	$(call run_targets,$*)

flat-timing:
	@mkdir -p build/targets
	@failed=0; \
	$(estimate_wires) \
	for mode in $(FLAT_MODES); do \
	  for corner in $(FLAT_CORNERS); do \
	    $(call check_run,MODE=$$mode CORNER=$$corner,checks/flat_timing.tcl,flat_$${mode}_$${corner}) \
	  done; \
	done; \
	grep -h '^flat [a-z]*_[a-z]*:' $(foreach m,$(FLAT_MODES),$(foreach c,$(FLAT_CORNERS),build/targets/flat_$(m)_$(c).log)) > build/targets/flat_timing.rpt 2>/dev/null; \
	echo "flat timing: $$failed of $(words $(foreach mode,$(FLAT_MODES),$(FLAT_CORNERS))) sessions failed"; \
	[ $$failed -eq 0 ]
