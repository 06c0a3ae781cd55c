# CI
# Four lanes run side by side: the functional sign-off checks of each level,
# and the channelizer's flow with the checks on its results. Every step runs,
# whatever failed before it, and ci fails if any step did.
CI_LANE_1 := model function-channelizer
CI_LANE_2 := detector-sim detector-sim-fault latency products aligner function-detector early-cca_top
CI_LANE_3 := function-cca_top
CI_LANE_4 := place-channelizer floorplan-check equivalence-channelizer early-channelizer early-detector
CI_LANES := 1 2 3 4

# Threads of each lane, 12 in all. At 2 threads a lane, the top's mutants took
# 940 of its lane's 1,182 s and the channelizer's early timing sessions 507 s
# of the layout lane, and both run their jobs side by side, so those lanes
# get more.
CI_THREADS_1 ?= 2
CI_THREADS_2 ?= 2
CI_THREADS_3 ?= 5
CI_THREADS_4 ?= 3
CI_STEPS := $(foreach lane,$(CI_LANES),$(CI_LANE_$(lane)))

.PHONY: ci $(addprefix ci-lane-,$(CI_LANES)) $(addprefix ci-,$(CI_STEPS))
ci:
	@rm -rf build/ci
	@mkdir -p build/ci
	@$(MAKE) --no-print-directory -j $(words $(CI_LANES)) $(addprefix ci-lane-,$(CI_LANES))
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  if [ "$$(cat build/ci/$$step.result 2>/dev/null)" = passed ]; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed" | tee build/ci/summary; \
	[ $$failed -eq 0 ]

$(addprefix ci-lane-,$(CI_LANES)): ci-lane-%:
	@for step in $(CI_LANE_$*); do \
	  start=$$SECONDS; \
	  if $(MAKE) --no-print-directory ci-$$step THREADS=$(CI_THREADS_$*) > build/ci/$$step.log 2>&1; then \
	    result=passed; \
	  else \
	    result=failed; \
	  fi; \
	  echo $$result > build/ci/$$step.result; \
	  printf 'ci %-24s %s in %d s, log build/ci/%s.log\n' $$step $$result $$((SECONDS - start)) $$step; \
	done

# MODEL
ci-model:
	python3 model/test_model.py

# FUNCTION
# The partitions' benches are the top bench at their instances. Mutants run
# at every level. Coverage runs at the top, whose bench reaches every module,
# and each module counts once however many instances it has.
CI_CHECKS := lock,design,bench,mutants
CI_CHECKS_cca_top := $(CI_CHECKS),coverage
$(addprefix ci-function-,$(LEVELS)): ci-function-%:
	signoff run signoff/$*.toml --only $(or $(CI_CHECKS_$*),$(CI_CHECKS)) -j $(THREADS) --out build/ci/signoff/$* 2>&1 | tee build/ci/signoff_$*.out
	checks/verdict.sh build/ci/signoff_$*.out

# DETECTOR SIMULATION
# The detector alone at its own ports, then with each class of expectation
# made wrong in turn.
ci-detector-sim:
	$(MAKE) --no-print-directory detector-sim VERIFY_THREADS=$(THREADS)

ci-detector-sim-fault:
	$(MAKE) --no-print-directory detector-sim-fault VERIFY_THREADS=$(THREADS)

# LATENCY
# The top bench's 320 Msps case paced at 1.2 GHz, with and without chain
# skew.
ci-latency:
	$(MAKE) --no-print-directory latency-1200 VERIFY_THREADS=$(THREADS)

# ROTATOR AND TWIDDLE PRODUCTS
# The two units alone, the mutants that the bench must catch, and the proof
# that the two sign-off mutants it can't catch change no rounded bit.
ci-products:
	$(MAKE) --no-print-directory products-sim-fault products-equivalent VERIFY_THREADS=$(THREADS)

ci-aligner:
	$(MAKE) --no-print-directory aligner-sim-fault bist-traffic-fault VERIFY_THREADS=$(THREADS)

# CHANNELIZER FLOW
# Placement ends with the flow's own checks: unconstrained endpoints,
# unmatched constraints, illegal macros and open supplies.
ci-place-channelizer:
	$(MAKE) --no-print-directory place-channelizer

ci-equivalence-channelizer:
	$(MAKE) --no-print-directory equivalence-channelizer

# FLOORPLAN AND SCAN TARGETS
# The flow's settings are judged at every level, the placed layout at the
# levels in PLACED_LEVELS, which must all have been placed.
PLACED_LEVELS ?= channelizer
.PHONY: floorplan-check
floorplan-check ci-floorplan-check:
	@failed=0; \
	for level in $(LEVELS); do \
	  def=; \
	  case " $(PLACED_LEVELS) " in *" $$level "*) def=build/$$level/place.def;; esac; \
	  LEVEL=$$level DEF=$$def PLATFORM_DIR=$(PLATFORM_DIR) \
	    openroad -no_splash -exit checks/floorplan_check.tcl || failed=1; \
	done; \
	[ $$failed -eq 0 ]

# EARLY SIGN-OFF
# The channelizer is judged on its placed DEF, the detector and the top on
# their synthesized netlists. SIGNOFF PARTIAL is the best verdict here.
early_input = $(if $(filter channelizer,$(1)),build/channelizer/place.def,build/$(1)/synth.v)

$(addprefix ci-early-,$(LEVELS)): ci-early-%:
	$(MAKE) --no-print-directory $(call early_input,$*)
	signoff run signoff/$*.toml --early $(call early_input,$*) -j $(THREADS) --out build/ci/signoff/$*.early 2>&1 | tee build/ci/signoff_$*_early.out
	checks/verdict.sh build/ci/signoff_$*_early.out

# SPARE CELLS
# Each routed level's spare cells by kind, and the farthest point of its core
# from a free spare of each kind. The DEFs are read as they stand, and a
# missing one fails.
SPARE_LEVELS ?= $(LEVELS)
spare_lefs = $(gds_lefs) $(if $(filter cca_top,$(SPARE_LEVELS)),$(partition_lefs))

.PHONY: spares spares-fault
spares:
	python3 checks/spares.py --lef $(spare_lefs) --def $(foreach l,$(SPARE_LEVELS),$(l)=build/$(l)/final.def)

# The reach that each level's spares keep with one cluster taken out, each
# cluster in turn, on the routed DEFs: the reach that a first change leaves.
.PHONY: spares-one-cluster
spares-one-cluster: route-cca_top
	@mkdir -p build/spares_one_cluster
	@for level in $(LEVELS); do \
	  worst=0; worst_cluster=; \
	  for cluster in $$(grep -oE 'spare_[0-9]+_tiehi' build/$$level/final.def | sort -u | cut -d_ -f2); do \
	    def=build/spares_one_cluster/$${level}_$$cluster.def; \
	    python3 checks/spare_fault.py build/$$level/final.def $$def "spare_$${cluster}_.*" > /dev/null || exit 1; \
	    reach=$$(python3 checks/spares.py --lef $(gds_lefs) $(partition_lefs) --reach $$level=1000 --def $$level=$$def | \
	      awk '/^  [a-z]/ && $$1 != "kind" && $$(NF-2) + 0 > worst { worst = $$(NF-2) + 0 } END { print worst }'); \
	    [ -n "$$reach" ] || exit 1; \
	    if awk "BEGIN { exit !($$reach > $$worst) }"; then worst=$$reach; worst_cluster=$$cluster; fi; \
	  done; \
	  echo "spares $$level: $$worst um at most with one cluster taken out (spare_$$worst_cluster)"; \
	done

# The detector's DEF without one cluster must fail on the reach of every
# kind, and without its muxes on a missing kind.
spare_fault := build/spares_fault

spares-fault:
	@rm -rf $(spare_fault) && mkdir -p $(spare_fault)
	python3 checks/spare_fault.py build/detector/final.def $(spare_fault)/no_cluster.def 'spare_4_.*'
	python3 checks/spare_fault.py build/detector/final.def $(spare_fault)/no_mux.def 'spare_[0-9]+_mux_[0-9]+'
	@for fault in no_cluster no_mux; do \
	  if python3 checks/spares.py --lef $(gds_lefs) --def detector=$(spare_fault)/$$fault.def > $(spare_fault)/$$fault.log; then \
	    echo "spares-fault: the check passed the DEF $$fault"; exit 1; \
	  fi; \
	  grep "^FAIL" $(spare_fault)/$$fault.log | head -n 3; \
	done
	@grep -q "^FAIL detector: nand2: .* um at most$$" $(spare_fault)/no_cluster.log && \
	grep -q "^FAIL detector: mux: no free spare$$" $(spare_fault)/no_mux.log && \
	echo "spares-fault: the check failed without a cluster and without the muxes, as it must"

