# SIGN-OFF
# Every level from its RTL to GDS, the partitions first, then each level's
# whole sign-off run and the project's own simulations and checks. Each run
# writes to build/signoff/LEVEL, where the top's levels check finds the
# partitions' verdicts. Run it as make -k signoff to see every failure.
.PHONY: signoff own-checks handoff sram-markers $(addprefix signoff-,$(LEVELS))
signoff: $(addprefix signoff-,$(LEVELS)) own-checks sram-markers

# Each run records its figures in runs/signoff.csv.
SIGNOFF_JOBS ?= 8

$(addprefix signoff-,$(LEVELS)): signoff-%: route-%
	signoff run signoff/$*.toml -j $(SIGNOFF_JOBS) --record --out build/signoff/$*

# The top's run reads the partitions' views at every corner, which its
# layout alone does not build.
signoff-cca_top: signoff-channelizer signoff-detector abstracts

own-checks: route-cca_top
	$(MAKE) scan-shift SCAN_STAGE=final
	$(MAKE) reset-x
	$(MAKE) flat-timing targets TOP_STAGE=final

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
# and Liberty at every corner, the final netlists and parasitics of every
# level, the constraints of every mode, and the documents: the specification
# with the partition budgets, the interface with its registers, the
# integration notes and the BIST map. The constraints keep their folder name,
# because each mode sources the shared files as constraints/NAME.
# The manifest lists every file with its size, after a check that each view
# is there and that the top's GDS holds both partitions' layouts.
handoff_dir := build/handoff
PYTHON_EXE ?= python3

# The top's own LEF and Liberty are for the chip, and nothing here reads them.
top_views = $(addprefix build/abstracts/cca_top,.lef _ss.lib _tt.lib _ff.lib)

$(foreach corner,ss tt ff,build/abstracts/cca_top_$(corner).lib): build/abstracts/cca_top_%.lib: \
  $(foreach p,$(PARTITIONS),build/abstracts/$(p)_%.lib)

handoff: route-cca_top abstracts $(top_views)
	rm -rf $(handoff_dir)
	mkdir -p $(handoff_dir)/gds $(handoff_dir)/lef $(handoff_dir)/lib $(handoff_dir)/netlist \
	  $(handoff_dir)/spef $(handoff_dir)/constraints $(handoff_dir)/doc
	cp build/cca_top/final.gds $(handoff_dir)/gds/cca_top.gds
	for level in $(LEVELS); do \
	  cp build/abstracts/$$level.lef $(handoff_dir)/lef/ && \
	  cp build/abstracts/$${level}_ss.lib build/abstracts/$${level}_tt.lib build/abstracts/$${level}_ff.lib \
	    $(handoff_dir)/lib/ || exit 1; \
	done
	for level in $(LEVELS); do \
	  cp build/$$level/final.v $(handoff_dir)/netlist/$$level.v && \
	  cp build/$$level/final.spef $(handoff_dir)/spef/$$level.spef || exit 1; \
	done
	cp constraints/*.sdc $(handoff_dir)/constraints/
	cp doc/specification.rst doc/interface.rst doc/integration.rst doc/bist_map.rst $(handoff_dir)/doc/
	$(PYTHON_EXE) checks/handoff_manifest.py $(handoff_dir) $(foreach p,$(PARTITIONS),$(p)=build/$(p)/final.gds)
	@echo "hand-off views in $(handoff_dir)"
