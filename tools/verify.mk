# CELL MODELS
# The kit's Liberty has no Verilog for its LVT and SLVT cells, so the models
# are written from the Liberty at run time.
VERIFY_DIR ?= build/verify
VERIFY_THREADS ?= 4
SCAN_STAGE ?= place
verify_liberty = $(wildcard $(foreach group,AO INVBUF OA SEQ SIMPLE,$(foreach vt,LVT SLVT, \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_TT_nldm_*.lib*)))
verify_sram_models := $(sort $(wildcard sim/sram/*.sv))
verify_macros := $(basename $(notdir $(verify_sram_models))) $(PARTITIONS)
simulate = poppy sim --threads $(VERIFY_THREADS) --build-threads $(VERIFY_THREADS) --timescale 1ps/1ps
cell_models = python3 sim/cells/liberty_models.py --liberty $(verify_liberty) --macro $(verify_macros)

# SCAN SHIFT
# The top's netlist runs with its partitions' netlists bound in, so that every
# chain through a partition shifts end to end. The netlists are copied as they
# stand, so that a check never starts the flow under a layout in progress nor
# reads a netlist that the flow is rewriting, and a missing netlist stops it.
scan_levels = $(1) $(if $(filter cca_top,$(1)),$(PARTITIONS))
scan_copies = $(foreach l,$(call scan_levels,$(1)),$(VERIFY_DIR)/scan_shift/$(1)/netlists/$(l).v)

# Each step takes the level, its netlists and a folder. The bench must close
# on a count with no failure, so that a run that ends early or checks nothing
# fails too.
scan_trace = $(cell_models) --netlist $(2) --verilog $(3)/cells.v --summary $(3)/cells.json && \
  python3 tests/scan_shift/scan_chains.py --cells $(3)/cells.json --netlist $(2) --top $(1) \
    --header $(3)/scan_chains.svh --wrapper $(3)/scan_dut.sv

scan_simulate = $(simulate) -nospecify +incdir+$(3) $(3)/cells.v $(verify_sram_models) $(2) $(3)/scan_dut.sv \
    tests/scan_shift/scan_shift_tb.sv --top scan_shift_tb > $(3)/simulation.log 2>&1; \
  status=$$?; \
  grep -v "^scan chain" $(3)/simulation.log | head -n 20; \
  [ $$status -eq 0 ] && grep -qE "^scan shift: [1-9][0-9]* passed, 0 failed$$" $(3)/simulation.log

.PHONY: scan-shift $(addprefix scan-shift-,$(LEVELS)) scan-shift-fault
scan-shift: $(addprefix scan-shift-,$(LEVELS))

$(addprefix scan-shift-,$(LEVELS)): scan-shift-%: $(verify_sram_models) \
    sim/cells/liberty_models.py tests/scan_shift/scan_chains.py tests/scan_shift/scan_shift_tb.sv
	@start=$$SECONDS; \
	rm -rf $(VERIFY_DIR)/scan_shift/$* && mkdir -p $(VERIFY_DIR)/scan_shift/$*/netlists && \
	$(foreach l,$(call scan_levels,$*),cp build/$(l)/$(SCAN_STAGE).v $(VERIFY_DIR)/scan_shift/$*/netlists/$(l).v && ) \
	$(call scan_trace,$*,$(call scan_copies,$*),$(VERIFY_DIR)/scan_shift/$*) && \
	{ $(call scan_simulate,$*,$(call scan_copies,$*),$(VERIFY_DIR)/scan_shift/$*); }; \
	status=$$?; \
	echo "scan-shift-$*: $$((SECONDS - start)) s, log $(VERIFY_DIR)/scan_shift/$*/simulation.log"; \
	exit $$status

# The detector's netlist with one flop left out of a chain must fail the trace
# against the netlist's flop count, and must fail the simulation against the
# chain lengths of the intact netlist.
scan_fault := $(VERIFY_DIR)/scan_shift/fault

scan-shift-fault: scan-shift-detector tests/scan_shift/skip_flop.py
	@rm -rf $(scan_fault) && mkdir -p $(scan_fault)
	python3 tests/scan_shift/skip_flop.py $(VERIFY_DIR)/scan_shift/detector/netlists/detector.v $(scan_fault)/detector.v
	@if $(call scan_trace,detector,$(scan_fault)/detector.v,$(scan_fault)) > $(scan_fault)/trace.log 2>&1; then \
	  echo "scan-shift-fault: the trace passed a netlist with a flop left out"; exit 1; \
	fi; \
	grep "^scan chains:" $(scan_fault)/trace.log
	cp $(VERIFY_DIR)/scan_shift/detector/scan_chains.svh $(scan_fault)/scan_chains.svh
	@if { $(call scan_simulate,detector,$(scan_fault)/detector.v,$(scan_fault)); }; then \
	  echo "scan-shift-fault: the simulation passed a chain one flop short"; exit 1; \
	fi; \
	grep -qE "scan chain [0-9]+: [0-9]+ flops, .* against " $(scan_fault)/simulation.log && \
	echo "scan-shift-fault: the trace and the simulation both failed, as they must"

# RESET
# The RTL starts from unknown. Once the core is ready no control output may be
# unknown, and a snapshot of every variable must hold every flop known. The
# flops are named by the synthesized netlists, which are read as they stand
# and so must be synthesized from the same RTL.
synth_netlists := $(foreach l,$(LEVELS),build/$(l)/synth.v)
rtl_cells = $(sort $(shell grep -ohE '\b[A-Za-z0-9]+_ASAP7_75t_[A-Z]+\b' $(1)))
rtl_order = $(filter %_pkg.sv,$(1)) $(filter-out %_pkg.sv,$(1))

reset_simulate = ls $(synth_netlists) > /dev/null && \
  mkdir -p $(VERIFY_DIR)/$(1) && \
  $(cell_models) --cell $(call rtl_cells,$(RTL)) --verilog $(VERIFY_DIR)/$(1)/cells.v && \
  $(cell_models) --netlist $(synth_netlists) --verilog $(VERIFY_DIR)/$(1)/synth_cells.v \
    --summary $(VERIFY_DIR)/$(1)/synth_cells.json && \
  { $(simulate) $(call rtl_order,$(2)) $(verify_sram_models) $(VERIFY_DIR)/$(1)/cells.v tests/reset_x/reset_x_tb.sv \
      --top reset_x_tb +vcd_arrays +dump=$(VERIFY_DIR)/$(1)/reset_x.vcd > $(VERIFY_DIR)/$(1)/simulation.log 2>&1; \
    status=$$?; \
    cat $(VERIFY_DIR)/$(1)/simulation.log; \
    python3 tests/reset_x/known_check.py $(VERIFY_DIR)/$(1)/reset_x.vcd --scope reset_x_tb.dut \
      --cells $(VERIFY_DIR)/$(1)/synth_cells.json --top cca_top \
      $(foreach l,$(LEVELS),--netlist $(l)=build/$(l)/synth.v) > $(VERIFY_DIR)/$(1)/known_check.log; \
    known=$$?; \
    cat $(VERIFY_DIR)/$(1)/known_check.log; \
    [ $$status -eq 0 ] && [ $$known -eq 0 ] && \
    grep -q "^reset x: 0 unknown control outputs$$" $(VERIFY_DIR)/$(1)/simulation.log; }

.PHONY: reset-x reset-x-fault
reset-x: $(RTL) $(verify_sram_models) sim/cells/liberty_models.py tests/reset_x/reset_x_tb.sv \
    tests/reset_x/known_check.py
	@start=$$SECONDS; \
	rm -rf $(VERIFY_DIR)/reset_x; \
	$(call reset_simulate,reset_x,$(RTL)); \
	status=$$?; \
	echo "reset-x: $$((SECONDS - start)) s, logs in $(VERIFY_DIR)/reset_x"; \
	exit $$status

# A copy of the RTL with the detector's alignment error left without its
# reset must show that flop unknown and the STATUS read unknown.
reset_fault := $(VERIFY_DIR)/reset_x_fault

reset-x-fault: $(RTL) tests/reset_x/drop_reset.py
	@rm -rf $(reset_fault) && mkdir -p $(reset_fault)/rtl
	cp $(RTL) $(reset_fault)/rtl/
	python3 tests/reset_x/drop_reset.py $(reset_fault)/rtl/metric_align.sv
	@if { $(call reset_simulate,reset_x_fault,$(addprefix $(reset_fault)/rtl/,$(notdir $(RTL)))); } \
	    > $(reset_fault)/run.log 2>&1; then \
	  echo "reset-x-fault: the check passed an RTL with a reset removed"; exit 1; \
	fi; \
	grep -E "APB read of 01c|align_error" $(reset_fault)/run.log | head -n 5; \
	grep -q "unknown u_detector.u_align.align_error" $(reset_fault)/run.log && \
	grep -q "APB read of 01c" $(reset_fault)/run.log && \
	echo "reset-x-fault: the check failed on the flop and on the STATUS read, as it must"

# DETECTOR SIMULATION
# The detector alone, driven at its own ports with the cases that
# tests/gen_detector_cases.py writes from the model. The bench must close on
# its pass line with a count, so that a run that ends early or checks
# nothing fails too.
detector_sim_dir := $(VERIFY_DIR)/detector_sim
detector_rtl := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/detector.json"))["files"]))')
detector_cases := $(sort $(wildcard tests/cases/detector_*))
detector_checks := word count align latency watchdog

detector_simulate = $(simulate) $(detector_rtl) $(detector_sim_dir)/cells.v tb/detector_tb.sv --top detector_tb $(1)

.PHONY: detector-sim detector-sim-fault
detector-sim: $(detector_rtl) tb/detector_tb.sv $(detector_cases) sim/cells/liberty_models.py
	@start=$$SECONDS; \
	rm -rf $(detector_sim_dir) && mkdir -p $(detector_sim_dir) && \
	$(cell_models) --cell $(call rtl_cells,$(detector_rtl)) --verilog $(detector_sim_dir)/cells.v && \
	{ $(detector_simulate) > $(detector_sim_dir)/simulation.log 2>&1; }; \
	status=$$?; \
	grep -E "^(detector sim|DETECTOR SIM)" $(detector_sim_dir)/simulation.log; \
	echo "detector-sim: $$((SECONDS - start)) s, log $(detector_sim_dir)/simulation.log"; \
	[ $$status -eq 0 ] && tail -n 1 $(detector_sim_dir)/simulation.log | grep -qE "^DETECTOR SIM PASS: [1-9][0-9]* checks$$"

# Each run makes one class of expectation wrong in every case. It must fail,
# close on the failure summary without a pass line, fail that check in every
# case (the watchdog once), and fail no other check.
detector-sim-fault: detector-sim
	@cases=$$(grep -vc "^//" tests/cases/detector_cases.txt); \
	failed=0; \
	for check in $(detector_checks); do \
	  log=$(detector_sim_dir)/fault_$$check.log; \
	  if $(call detector_simulate,+perturb=$$check) > $$log 2>&1; then \
	    echo "detector-sim-fault: $$check: the run passed"; failed=1; continue; \
	  fi; \
	  caught=$$(grep -E "^DETECTOR SIM FAIL case=[a-z_0-9]+ check=$$check " $$log | sed -E 's/ check=.*//' | sort -u | wc -l); \
	  other=$$(grep -E "^DETECTOR SIM FAIL case=" $$log | grep -vc " check=$$check "); \
	  expected=$$([ $$check = watchdog ] && echo 1 || echo $$cases); \
	  if ! grep -q "^DETECTOR SIM FAIL: " $$log || grep -q "^DETECTOR SIM PASS" $$log; then \
	    echo "detector-sim-fault: $$check: the run did not close on a failure"; failed=1; \
	  elif [ $$caught -ne $$expected ] || [ $$other -ne 0 ]; then \
	    echo "detector-sim-fault: $$check: failed in $$caught of $$expected cases, $$other other failures"; failed=1; \
	  else \
	    echo "detector-sim-fault: $$check: failed in $$caught of $$expected cases, as it must"; \
	  fi; \
	done; \
	exit $$failed

# ROTATOR AND TWIDDLE PRODUCTS
# The half-bin rotator and the FFT twiddle alone, with corner and random
# operands, gaps, gate windows and resets in mid-traffic, against products
# that the bench forms whole. The bench must close on its pass line with a
# count, so that a run that ends early or checks nothing fails too.
products_sim_dir := $(VERIFY_DIR)/products_sim
products_rtl := rtl/channelizer_tables_pkg.sv rtl/clock_gate.sv rtl/halfbin_rotator.sv rtl/fft_twiddle.sv

products_simulate = $(simulate) $(1) $(products_sim_dir)/cells.v tests/products/products_tb.sv --top products_tb \
  > $(2) 2>&1

.PHONY: products-sim products-sim-fault
products-sim: $(products_rtl) tests/products/products_tb.sv sim/cells/liberty_models.py
	@start=$$SECONDS; \
	rm -rf $(products_sim_dir) && mkdir -p $(products_sim_dir) && \
	$(cell_models) --cell $(call rtl_cells,$(products_rtl)) --verilog $(products_sim_dir)/cells.v && \
	{ $(call products_simulate,$(products_rtl),$(products_sim_dir)/simulation.log); }; \
	status=$$?; \
	grep -E "^(products sim|PRODUCTS SIM)" $(products_sim_dir)/simulation.log; \
	echo "products-sim: $$((SECONDS - start)) s, log $(products_sim_dir)/simulation.log"; \
	[ $$status -eq 0 ] && tail -n 1 $(products_sim_dir)/simulation.log | grep -qE "^PRODUCTS SIM PASS: [1-9][0-9]* checks$$"

# Each mutant, in a copy of the RTL, must fail the run without a pass line,
# fail its own check in its own design, and fail no other check. The entries
# are mutant:design:check.
#
# The sign-off's mutants of sum_re bit 7 in the rotator (inverted) and bit 9
# in the twiddle (stuck at 1) are left out because no bench can catch them.
# Both sit on the sum's last difference, which only gets 8192 added before
# the shift by 14, so no bit below 13 reaches a rounded bit. The mutants
# here take the same bits one difference earlier, where they carry.
products_fault_dir := $(VERIFY_DIR)/products_fault
products_mutants := rotator_sum_bit7:rotator:value twiddle_sum_bit9:twiddle:value rotator_result_gate:rotator:hold

products-sim-fault: products-sim tests/products/mutate.py
	@start=$$SECONDS; \
	failed=0; \
	for entry in $(products_mutants); do \
	  mutant=$${entry%%:*}; \
	  unit=$$(echo $$entry | cut -d: -f2); \
	  check=$${entry##*:}; \
	  folder=$(products_fault_dir)/$$mutant; \
	  log=$$folder/simulation.log; \
	  rm -rf $$folder && mkdir -p $$folder/rtl && cp $(products_rtl) $$folder/rtl/ && \
	  python3 tests/products/mutate.py $$mutant $$folder/rtl > $$folder/mutate.log || { cat $$folder/mutate.log; failed=1; continue; }; \
	  if $(call products_simulate,$(addprefix $$folder/rtl/,$(notdir $(products_rtl))),$$log); then \
	    echo "products-sim-fault: $$mutant: the run passed"; failed=1; continue; \
	  fi; \
	  own=$$(grep -c "^PRODUCTS SIM FAIL dut=$$unit check=$$check " $$log); \
	  other=$$(grep "^PRODUCTS SIM FAIL dut=" $$log | grep -vc "^PRODUCTS SIM FAIL dut=$$unit check=$$check "); \
	  if ! grep -q "^PRODUCTS SIM FAIL: " $$log || grep -q "^PRODUCTS SIM PASS" $$log; then \
	    echo "products-sim-fault: $$mutant: the run did not close on a failure, log $$log"; failed=1; \
	  elif [ $$own -eq 0 ] || [ $$other -ne 0 ]; then \
	    echo "products-sim-fault: $$mutant: $$own $$unit $$check failures and $$other others, log $$log"; failed=1; \
	  else \
	    echo "products-sim-fault: $$mutant: failed, as it must: $$(grep -m 1 "^PRODUCTS SIM FAIL: " $$log | cut -c 20-)"; \
	    grep -m 1 "^PRODUCTS SIM FAIL dut=" $$log; \
	  fi; \
	done; \
	echo "products-sim-fault: $$((SECONDS - start)) s, logs in $(products_fault_dir)"; \
	exit $$failed

# INPUT ALIGNER
# The aligner alone, compared in every cycle with vectors that
# tests/aligner/gen_vectors.py writes from the model: four chains with skew,
# pauses, mask changes, accepting toggled and both resets in mid-traffic.
# The bench must close on its pass line with a count, so that a run that
# ends early or checks nothing fails too.
aligner_dir := $(VERIFY_DIR)/aligner
aligner_rtl := rtl/clock_gate.sv rtl/input_aligner.sv

aligner_simulate = $(simulate) $(1) $(aligner_dir)/cells.v tests/aligner/aligner_tb.sv --top aligner_tb \
  +vectors=$(aligner_dir)/vectors > $(2) 2>&1

.PHONY: aligner-sim aligner-sim-fault
aligner-sim: $(aligner_rtl) tests/aligner/aligner_tb.sv tests/aligner/gen_vectors.py model/cca_model.py \
    sim/cells/liberty_models.py
	@start=$$SECONDS; \
	rm -rf $(aligner_dir) && mkdir -p $(aligner_dir) && \
	$(cell_models) --cell $(call rtl_cells,$(aligner_rtl)) --verilog $(aligner_dir)/cells.v && \
	python3 tests/aligner/gen_vectors.py $(aligner_dir)/vectors && \
	{ $(call aligner_simulate,$(aligner_rtl),$(aligner_dir)/simulation.log); }; \
	status=$$?; \
	grep -E "^(aligner|ALIGNER SIM)" $(aligner_dir)/simulation.log; \
	echo "aligner-sim: $$((SECONDS - start)) s, log $(aligner_dir)/simulation.log"; \
	[ $$status -eq 0 ] && tail -n 1 $(aligner_dir)/simulation.log | grep -qE "^ALIGNER SIM PASS: [1-9][0-9]* checks$$"

# Each mutant, in a copy of the RTL, must fail the run without a pass line
# and fail its own check. Other checks may fail with it, because a set
# released in another cycle moves the later sets and the error. The entries
# are mutant:check. join_term_stuck is the sign-off's surviving mutant of
# the joining term, stuck at 1.
aligner_fault_dir := $(aligner_dir)/fault
aligner_mutants := join_term_stuck:valid forward_ungated:valid join_no_wait:valid join_not_at_release:data \
  pause_term_stuck:valid pause_limit_three:valid pause_limit_five:valid pause_limit_six:valid \
  pause_ignores_holding:valid pause_ignores_mask:valid

aligner-sim-fault: aligner-sim tests/aligner/mutate.py
	@start=$$SECONDS; \
	failed=0; \
	for entry in $(aligner_mutants); do \
	  mutant=$${entry%%:*}; \
	  check=$${entry##*:}; \
	  folder=$(aligner_fault_dir)/$$mutant; \
	  log=$$folder/simulation.log; \
	  rm -rf $$folder && mkdir -p $$folder/rtl && cp $(aligner_rtl) $$folder/rtl/ && \
	  python3 tests/aligner/mutate.py $$mutant $$folder/rtl > $$folder/mutate.log || { cat $$folder/mutate.log; failed=1; continue; }; \
	  if $(call aligner_simulate,$(addprefix $$folder/rtl/,$(notdir $(aligner_rtl))),$$log); then \
	    echo "aligner-sim-fault: $$mutant: the run passed"; failed=1; continue; \
	  fi; \
	  if ! grep -q "^ALIGNER SIM FAIL: " $$log || grep -q "^ALIGNER SIM PASS" $$log; then \
	    echo "aligner-sim-fault: $$mutant: the run did not close on a failure, log $$log"; failed=1; \
	  elif ! grep -q "^ALIGNER SIM FAIL check=$$check " $$log; then \
	    echo "aligner-sim-fault: $$mutant: no $$check failure, log $$log"; failed=1; \
	  else \
	    echo "aligner-sim-fault: $$mutant: failed, as it must: $$(grep -m 1 "^ALIGNER SIM FAIL: " $$log | cut -c 19-)"; \
	    grep -m 1 "^ALIGNER SIM FAIL check=$$check " $$log; \
	  fi; \
	done; \
	echo "aligner-sim-fault: $$((SECONDS - start)) s, logs in $(aligner_fault_dir)"; \
	exit $$failed

# LATENCY AT 1.2 GHZ
# The top bench paces its 320 Msps case at 1.0625 GHz, 3.32 cycles a
# sample. Copies of it pace that case at 1.2 GHz, 3.75 cycles, once as
# written and once with the last chain two cycles late, which the aligner
# waits for. Each run must pass and its worst latency lie within the limit.
LATENCY_LIMIT ?= 160
latency_dir := $(VERIFY_DIR)/latency
latency_variants := plain lagged
latency_rtl = $(call rtl_order,$(RTL))
# The bench's delays are in nanoseconds, and the cell models, which set
# their own time scale, come after it.
latency_simulate = poppy sim --threads $(VERIFY_THREADS) --build-threads $(VERIFY_THREADS) --timescale 1ns/1ps

.PHONY: latency-1200 latency-1200-fault
latency-1200: $(RTL) $(verify_sram_models) tb/cca_tb.sv tests/latency/pace_1200.py
	@start=$$SECONDS; \
	rm -rf $(latency_dir) && mkdir -p $(latency_dir) && \
	$(cell_models) --cell $(call rtl_cells,$(RTL)) --verilog $(latency_dir)/cells.v && \
	python3 tests/latency/pace_1200.py tb/cca_tb.sv $(latency_dir)/plain.sv && \
	python3 tests/latency/pace_1200.py tb/cca_tb.sv $(latency_dir)/lagged.sv --lag 3 2 || exit 1; \
	failed=0; \
	for variant in $(latency_variants); do \
	  log=$(latency_dir)/$$variant.log; \
	  $(latency_simulate) $(latency_rtl) $(verify_sram_models) $(latency_dir)/$$variant.sv $(latency_dir)/cells.v \
	    --top cca_tb +test=msps320 +period_ns=0.833 > $$log 2>&1; \
	  status=$$?; \
	  cycles=$$(sed -n 's/^FIGURE latency_cycles \([0-9]*\)$$/\1/p' $$log); \
	  interval=$$(sed -n 's/^FIGURE sample_interval_cycles \([0-9.]*\)$$/\1/p' $$log); \
	  if [ $$status -ne 0 ] || [ -z "$$cycles" ] || [ "$$interval" != 3.75 ] || ! grep -q "^BENCH PASS" $$log; then \
	    echo "FAIL latency $$variant: the run did not pass with a latency figure at 3.75 cycles a sample, log $$log"; \
	    failed=1; \
	  elif [ $$cycles -gt $(LATENCY_LIMIT) ]; then \
	    echo "FAIL latency $$variant: $$cycles cycles at 1.2 GHz, $(LATENCY_LIMIT) at most"; \
	    failed=1; \
	  else \
	    echo "PASS latency $$variant: $$cycles cycles at 1.2 GHz, $(LATENCY_LIMIT) at most"; \
	  fi; \
	done; \
	echo "latency-1200: $$((SECONDS - start)) s, logs in $(latency_dir)"; \
	exit $$failed

# The same runs against a limit of 150 cycles must fail.
latency-1200-fault:
	@if $(MAKE) --no-print-directory latency-1200 LATENCY_LIMIT=150 VERIFY_DIR=$(VERIFY_DIR)/latency_fault; then \
	  echo "latency-1200-fault: the check passed a limit of 150 cycles"; exit 1; \
	fi; \
	echo "latency-1200-fault: the check failed a limit of 150 cycles, as it must"

# BIST BESIDE TRAFFIC
# The top bench's bist_traffic test, which drops samples in bist_mode, must
# close on its pass line.
bist_traffic_dir := $(VERIFY_DIR)/bist_traffic
# The bench's delays are in nanoseconds, and the cell models, which set
# their own time scale, come after it.
bist_traffic_simulate = poppy sim --threads $(VERIFY_THREADS) --build-threads $(VERIFY_THREADS) --timescale 1ns/1ps \
  $(call rtl_order,$(1)) $(verify_sram_models) tb/cca_tb.sv $(bist_traffic_dir)/cells.v --top cca_tb +test=bist_traffic \
  > $(2) 2>&1

.PHONY: bist-traffic bist-traffic-fault
bist-traffic: $(RTL) $(verify_sram_models) tb/cca_tb.sv tests/cases/powerup_samples.hex tests/cases/powerup_words.hex
	@start=$$SECONDS; \
	rm -rf $(bist_traffic_dir) && mkdir -p $(bist_traffic_dir) && \
	$(cell_models) --cell $(call rtl_cells,$(RTL)) --verilog $(bist_traffic_dir)/cells.v || exit 1; \
	$(call bist_traffic_simulate,$(RTL),$(bist_traffic_dir)/simulation.log); \
	status=$$?; \
	grep -E "^(BENCH|FIGURE|case )" $(bist_traffic_dir)/simulation.log; \
	echo "bist-traffic: $$((SECONDS - start)) s, log $(bist_traffic_dir)/simulation.log"; \
	[ $$status -eq 0 ] && grep -q "^BENCH PASS$$" $(bist_traffic_dir)/simulation.log

# A copy of the RTL whose aligner sees bist_mode held at 0 takes samples in
# bist_mode. The test must fail on it, on the alignment error that the
# drops then set.
bist_traffic_fault := $(bist_traffic_dir)/fault

bist-traffic-fault: bist-traffic
	@rm -rf $(bist_traffic_fault) && mkdir -p $(bist_traffic_fault)/rtl
	cp $(RTL) $(bist_traffic_fault)/rtl/
	sed -i 's/(core_ready && !bist_mode_registered)/(core_ready)/' $(bist_traffic_fault)/rtl/cca_top.sv
	@grep -q "\.accepting *(core_ready)," $(bist_traffic_fault)/rtl/cca_top.sv || \
	  { echo "bist-traffic-fault: the aligner's accepting input was not found in cca_top"; exit 1; }; \
	start=$$SECONDS; \
	log=$(bist_traffic_fault)/simulation.log; \
	$(call bist_traffic_simulate,$(addprefix $(bist_traffic_fault)/rtl/,$(notdir $(RTL))),$$log); \
	grep -E "^BENCH" $$log; \
	echo "bist-traffic-fault: $$((SECONDS - start)) s, log $$log"; \
	if grep -q "^BENCH PASS" $$log; then \
	  echo "bist-traffic-fault: the test passed an aligner that takes samples in bist_mode"; exit 1; \
	fi; \
	if ! grep -qE "^BENCH FAIL test=bist_traffic .*fell silent.*STATUS reads 0x0000000[37]," $$log; then \
	  echo "bist-traffic-fault: the run did not fail on the alignment error"; exit 1; \
	fi; \
	echo "bist-traffic-fault: the test failed on the alignment error, as it must"
