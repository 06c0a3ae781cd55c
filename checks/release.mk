# SIGN-OFF
# Every level from its RTL to GDS, the partitions first, then each level's
# whole sign-off run and the project's own simulations and checks. Each run
# writes to build/signoff/LEVEL, where the top's levels check finds the
# partitions' verdicts. Run it as make -k signoff to see every failure.
.PHONY: signoff own-checks handoff sram-markers clock-targets power-split release-power-split $(addprefix signoff-,$(LEVELS))
signoff: $(addprefix signoff-,$(LEVELS)) own-checks sram-markers release-power-split

# Each run records its figures in runs/signoff.csv.
SIGNOFF_JOBS ?= 8

$(addprefix signoff-,$(LEVELS)): signoff-%: route-%
	signoff run signoff/$*.toml -j $(SIGNOFF_JOBS) --record --out build/signoff/$*

# The top's run reads the partitions' views at every corner, which its
# layout alone does not build.
signoff-cca_top: signoff-channelizer signoff-detector abstracts

# The flat timing reads every level's netlist, parasitics and report from
# its sign-off run, so the checks follow the runs.
own-checks: route-cca_top $(addprefix signoff-,$(LEVELS))
	$(MAKE) scan-shift SCAN_STAGE=final
	$(MAKE) reset-x
	$(MAKE) flat-timing targets TOP_STAGE=final
	$(MAKE) clock-targets
	$(MAKE) spares
	$(MAKE) latency-1200
	$(MAKE) aligner-sim bist-traffic

# CLOCK TARGETS
# The insertion delay, skew, SRAM lead and test clock balance of the
# specification's section "Insertion delay and skew", on the routed levels.
clock-targets: clock-report
	python3 checks/clock_targets.py $(foreach l,$(LEVELS),build/$(l)/clock.rpt)

# POWER SPLIT
# Each level's sign-off power at TT on the workload, split into SRAMs,
# registers, clock tree, hold buffers and other logic, from the runs in
# build/signoff. It fails where a run is missing.
power-split: clock-report
	@mkdir -p build/power_split
	for level in $(LEVELS); do \
	  python3 checks/power_split.py build/signoff/$$level build/$$level/clock_cells.txt \
	    signoff/$$level.limits.toml \
	    $$([ $$level = cca_top ] && echo $(foreach p,$(PARTITIONS),$(p)=build/signoff/$(p))) | tee build/power_split/$$level.txt || exit 1; \
	done

release-power-split: signoff-cca_top
	$(MAKE) power-split

# SRAM MARKERS
# The kit's SRAMs have no layout, and the top's DRC counts the M4 pads of the
# supply vias onto their pins, which a partition's own run leaves out. Each
# such marker must lie on an SRAM of a partition.
sram_lefs = $(foreach m,fakeram_256x64 fakeram7_256x32 fakeregfile_64x64 fakeregfile_32x46,$(PLATFORM_DIR)/lef/$(m).lef)

sram-markers: signoff-cca_top
	python3 checks/sram_markers.py M4.W.3 build/signoff/cca_top/drc/violations.txt build/cca_top/final.def \
	  build/channelizer/final.def -- $(sram_lefs)

# HAND-OFF
# The views that chip integration takes: the top's GDS, every level's LEF
# and Liberty at every corner, the final netlists of every level with their
# parasitics at every corner as sign-off extracted and timed them, the
# constraints of every mode, and the documents: the specification with the
# partition budgets, the interface with its registers, the integration notes
# and the BIST map. The constraints keep their folder name, because each mode
# sources the shared files as constraints/NAME.
# The manifest lists every file with its size, after a check that each view
# is there and that the top's GDS holds both partitions' layouts.
handoff_dir := build/handoff
PYTHON_EXE ?= python3
handoff_runs := build/handoff-runs

# The top's own LEF and Liberty are for the chip, and nothing here reads them.
top_views = build/abstracts/cca_top.lef $(addprefix build/abstracts/cca_top,_ss.lib _tt.lib _ff.lib)

$(foreach corner,ss tt ff,build/abstracts/cca_top_$(corner).lib): build/abstracts/cca_top_%.lib: \
  $(foreach p,$(PARTITIONS),build/abstracts/$(p)_%.lib)

handoff: route-cca_top abstracts $(top_views)
	rm -rf $(handoff_dir) $(handoff_runs)
	mkdir -p $(handoff_dir)/gds $(handoff_dir)/lef $(handoff_dir)/lib $(handoff_dir)/netlist \
	  $(handoff_dir)/spef $(handoff_dir)/constraints $(handoff_dir)/doc $(handoff_runs)
	cp build/cca_top/final.gds $(handoff_dir)/gds/cca_top.gds
	cp $(foreach level,$(LEVELS),build/abstracts/$(level).lef) $(handoff_dir)/lef/
	$(foreach level,$(LEVELS),\
	  cp $(foreach corner,ss tt ff,build/abstracts/$(level)_$(corner).lib) $(handoff_dir)/lib/ && \
	  cp build/$(level)/final.v $(handoff_dir)/netlist/$(level).v && \
	  $(foreach corner,SS TT FF,cp build/signoff/$(level)/parasitics/$(corner).spef \
	    $(handoff_dir)/spef/$(level)_$(shell echo $(corner) | tr A-Z a-z).spef &&) \
	  ln -s $(CURDIR)/build/signoff/$(level) $(handoff_runs)/$(level) && \
	  ln -s $(CURDIR)/build/$(level)/final.def $(handoff_runs)/$(level).def &&) true
	cp constraints/*.sdc $(handoff_dir)/constraints/
	cp doc/specification.rst doc/interface.rst doc/integration.rst doc/bist_map.rst $(handoff_dir)/doc/
	$(MAKE) --no-print-directory handoff-constraints
	$(PYTHON_EXE) checks/handoff_manifest.py $(handoff_dir) channelizer=build/channelizer/final.gds \
	  detector=build/detector/final.gds
	@echo "hand-off views in $(handoff_dir)"

# RESOLVED CONSTRAINTS
# Each mode's constraints as the timer resolved them on the routed level at
# each corner, with the port budgets referred to a register clock pin, for
# readers without the sign-off command. Each file is read back by OpenSTA
# alone on the netlist, the kit's Liberty and the parasitics of sign-off,
# and the slack must equal sign-off's. The netlists and partition views are
# the hand-off's own copies, and the constraints are resolved on those views
# and each level's routed DEF. HANDOFF_SIGNOFF names each level's sign-off
# run, with % for the level.
HANDOFF_SIGNOFF ?= $(handoff_runs)/%
resolved_dir := $(handoff_dir)/constraints_resolved
read_back_dir := build/handoff-timing
resolved_names := $(foreach level,$(LEVELS),$(foreach mode,func bist shift,$(foreach corner,SS TT FF,$(level)_$(mode)_$(corner))))

.PHONY: handoff-constraints handoff-read-back
handoff-constraints:
	rm -rf $(resolved_dir) $(read_back_dir)
	mkdir -p $(resolved_dir) $(read_back_dir)
	start=$$SECONDS; \
	$(MAKE) --no-print-directory -j $(THREADS) handoff-read-back && \
	HANDOFF_DEFS='$(HANDOFF_DEFS)' $(PYTHON_EXE) checks/handoff_timing.py '$(HANDOFF_SIGNOFF)' $(read_back_dir) $(resolved_dir)/read_back.txt && \
	echo "resolved constraints: $$((SECONDS - start)) s"

handoff-read-back: $(foreach name,$(resolved_names),$(read_back_dir)/$(name).log)

# CLOCK GATES
# Both sessions read the flow's copies of the kit's sequential Liberty,
# without the clock gates' falling-arc condition, as sign-off times them.
gate_liberty = $(flow_platform)/lib/NLDM
gate_liberty_files = $(flow_sequential_files)

# A name splits into level, mode and corner from the end, since the top's
# name holds an underscore.
split_name = name=$*; corner=$${name\#\#*_}; name=$${name%_*}; mode=$${name\#\#*_}; level=$${name%_*}; \
  partitions=$$([ $$level = cca_top ] && echo "$(PARTITIONS)"); \
  run=$$(echo '$(HANDOFF_SIGNOFF)' | sed "s/%/$$level/")

$(resolved_dir)/%.sdc: | $(gate_liberty_files)
	@$(split_name); \
	SEQUENTIAL_LIBERTY=$(gate_liberty) LEVEL=$$level MODE=$$mode CORNER=$$corner PARTITIONS="$$partitions" PARASITICS=$$run/parasitics/$$corner.spef \
	  VIEWS=$(handoff_dir) DEF=$(handoff_runs)/$$level.def \
	  RESOLVED=$@ openroad -no_splash -exit -threads 1 checks/resolve_constraints.tcl > $(read_back_dir)/$*.resolve.log 2>&1 || \
	  { tail -n 5 $(read_back_dir)/$*.resolve.log; echo "FAILED resolving $*, log $(read_back_dir)/$*.resolve.log"; exit 1; }
	@grep -h '^resolved ' $(read_back_dir)/$*.resolve.log

$(read_back_dir)/%.log: $(resolved_dir)/%.sdc
	@$(split_name); \
	SEQUENTIAL_LIBERTY=$(gate_liberty) LEVEL=$$level MODE=$$mode CORNER=$$corner PARTITIONS="$$partitions" PARASITICS=$$run/parasitics/$$corner.spef \
	  VIEWS=$(handoff_dir) RESOLVED=$< sta -no_splash -exit checks/read_back_constraints.tcl > $@.part 2>&1 || \
	  { tail -n 5 $@.part; echo "FAILED reading back $*, log $@.part"; exit 1; }
	@mv $@.part $@
	@grep -h '^read back ' $@
