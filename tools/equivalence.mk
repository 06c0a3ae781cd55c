# EQUIVALENCE
# eqcheck proves a level's placed netlist equal to its RTL. It refuses paths
# through a symbolic link and inputs in its own folder, so it runs in the
# real folder with the reference and the netlist one folder below. The scan
# outputs leave both sides, scan_en is held low, and the macros are compared
# at their pins through their Liberty.
# The search needs the stages that synthesis writes as hints. Without them
# the channelizer's proof had no answer after 9 minutes.
EQUIVALENCE_BUDGET ?= 600
equivalence_libraries = $(foreach group,INVBUF_LVT_SS_nldm_220122 SIMPLE_LVT_SS_nldm_211120 AO_LVT_SS_nldm_211120 \
  OA_LVT_SS_nldm_211120 SEQ_LVT_SS_nldm_220123 INVBUF_SLVT_SS_nldm_220122 SIMPLE_SLVT_SS_nldm_211120 \
  AO_SLVT_SS_nldm_211120 OA_SLVT_SS_nldm_211120,$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group).lib*)) \
  $(foreach macro,$(SRAM_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
SRAM_MACROS := fakeram_256x64 fakeram7_256x32 fakeregfile_64x64 fakeregfile_32x46
equivalence_clocks_channelizer := clk
equivalence_clocks_detector := clk
quote_list = [$(subst $(eval) ,$(comma) ,$(foreach item,$(1),'$(item)'))]
comma := ,

.PHONY: $(addprefix equivalence-,$(PARTITIONS))
$(addprefix equivalence-,$(PARTITIONS)): equivalence-%: build/%/place.odb
	@[ -d build/$*/stages ] || { echo "equivalence: build/$*/stages is missing, synthesis must write its stages"; exit 1; }
	rm -rf build/equivalence/$*
	mkdir -p build/equivalence/$*/inputs
	cp -r build/$*/stages build/equivalence/$*/inputs/stages
	gatesyn ref --top $* $(addprefix --lib ,$(equivalence_libraries)) $(addprefix --blackbox ,$(SRAM_MACROS)) \
	  --remove-port scan_out --findings build/equivalence/$*/inputs/findings.txt \
	  -o build/equivalence/$*/inputs/reference.v $(RTL)
	python3 tools/remove_output.py build/$*/place.v scan_out > build/equivalence/$*/inputs/netlist.v
	printf '%s\n' \
	  "input_paths:" \
	  "  - ['inputs/reference.v', 'inputs/reference.v.boxes']" \
	  "  - ['inputs/netlist.v', 'inputs/reference.v.boxes']" \
	  "verilog_design1_top: '$*'" \
	  "verilog_design2_top: '$*'" \
	  "liberty_files: $(call quote_list,$(equivalence_libraries))" \
	  "mode: replace" \
	  "golden_x: dont_care" \
	  "coarse_cells: true" \
	  "clock: $(call quote_list,$(equivalence_clocks_$*))" \
	  "constants: {scan_en: 0}" \
	  "hints: ['inputs/stages']" \
	  "threads: $(THREADS)" \
	  "budget_wall_s: $(EQUIVALENCE_BUDGET)" \
	  "report_json: 'report.json'" \
	  "log_file: 'equivalence.log'" > build/equivalence/$*/job.yaml
	cd $$(realpath build/equivalence/$*) && eqcheck --config job.yaml

# ROUNDING MUTANTS
# Sign-off's mutants of the rotator's sum bit 7 (inverted) and the twiddle's
# sum bit 9 (stuck at 1) sit on the last difference, which only takes 8192
# before the shift by 14. Each side is a reference of tests/products/rounding.v
# against the mutant synthesized alone. Both pairs must be proved equal, and
# bit 13 inverted, the control, must be found unequal.
rounding_dir := build/equivalence/rounding
rounding_libraries = $(wildcard $(foreach group,INVBUF SIMPLE AO OA,$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_LVT_SS_nldm_*.lib*))
rounding_pairs := rounding_33:rounding_33_bit7_inverted:0 rounding_35:rounding_35_bit9_stuck:0 \
  rounding_33:rounding_33_bit13_inverted:1

.PHONY: products-equivalent
products-equivalent: tests/products/rounding.v
	@rm -rf $(rounding_dir)
	@failed=0; \
	for pair in $(rounding_pairs); do \
	  golden=$$(echo $$pair | cut -d: -f1); mutant=$$(echo $$pair | cut -d: -f2); expected=$$(echo $$pair | cut -d: -f3); \
	  folder=$(rounding_dir)/$$mutant; mkdir -p $$folder/inputs; \
	  gatesyn ref --top $$golden $(addprefix --lib ,$(rounding_libraries)) -o $$folder/inputs/golden.v tests/products/rounding.v \
	    > $$folder/reference.log 2>&1 && \
	  gatesyn --top $$mutant $(addprefix --lib ,$(rounding_libraries)) -o $$folder/inputs/mutant.v tests/products/rounding.v \
	    > $$folder/synthesis.log 2>&1 || { echo "FAIL rounding $$mutant: synthesis, logs in $$folder"; failed=1; continue; }; \
	  printf '%s\n' "input_paths:" \
	    "  - ['inputs/golden.v', 'inputs/golden.v.boxes']" \
	    "  - ['inputs/mutant.v', 'inputs/golden.v.boxes']" \
	    "verilog_design1_top: '$$golden'" "verilog_design2_top: '$$mutant'" \
	    "liberty_files: $(call quote_list,$(realpath $(rounding_libraries)))" \
	    "coarse_cells: true" "mode: strict" "report_json: 'report.json'" "log_file: 'equivalence.log'" > $$folder/job.yaml; \
	  (cd $$(realpath $$folder) && eqcheck --config job.yaml > result.txt 2>&1); status=$$?; \
	  if [ $$status -eq $$expected ]; then \
	    echo "PASS rounding $$mutant: eqcheck exit $$status, $$([ $$expected -eq 0 ] && echo equal to $$golden || echo unequal, as the control must be)"; \
	  else \
	    echo "FAIL rounding $$mutant: eqcheck exit $$status where $$expected was due, log $$folder/result.txt"; failed=1; \
	  fi; \
	done; \
	exit $$failed
