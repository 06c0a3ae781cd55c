include tools/tools.mk

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.SECONDARY:

LEVELS := channelizer detector cca_top
PARTITIONS := channelizer detector
THREADS ?= 8
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
SDC_DIR ?= constraints
RTL := $(sort $(wildcard rtl/*.sv))
# A mode's constraints source shared files, so every stage that reads
# constraints depends on all of them.
SDC := $(sort $(wildcard $(SDC_DIR)/*.sdc))
export PLATFORM_DIR THREADS

# Layout's copy of the kit, made under PLATFORM below; the hand-off's
# read-back takes its sequential Liberty too.
flow_platform := build/platform
flow_sequential := $(foreach flavour,LVT SLVT,$(foreach corner,SS TT FF,asap7sc7p5t_SEQ_$(flavour)_$(corner)_nldm_220123.lib))
flow_sequential_files := $(addprefix $(flow_platform)/lib/NLDM/,$(flow_sequential))

# Equivalence and the CI run use the levels above.
include tools/equivalence.mk
include checks/checks.mk
include tools/verify.mk
include tools/targets.mk
include checks/release.mk

# A stage runs again only when the content of its inputs or its command has
# changed. The recipe keeps a hash of both beside the output, and an output
# whose hash still holds is only touched, so that later stages check theirs.
# The log goes beside the output under its name, or where a second argument
# says.
# The make files are prerequisites of every stage, and their commands, not
# their text, go into the hash.
make_files := Makefile tools/tools.mk
define stage
	@mkdir -p $(@D)
	@sum=$$( (cat $(filter-out $(make_files),$^); echo '$(strip $(1))') | sha256sum | cut -d' ' -f1 ); \
	if [ -f $@ ] && [ "$$(cat $@.sum 2>/dev/null)" = "$$sum" ]; then \
	  echo "$@: inputs unchanged"; \
	  touch $@; \
	else \
	  rm -f $@.sum; \
	  start=$$SECONDS; \
	  $(1) 2>&1 | tee $(or $(2),$(basename $@).log) && \
	  echo "$@: $$((SECONDS - start)) s" && \
	  echo $$sum > $@.sum; \
	fi
endef

# PLATFORM
# The kit's clock gates have a falling CLK to GCLK arc whose condition is
# true whenever the gate is open. Where scan_en holds a gate open, as in
# shift, the timer then disables the plain CLK to GCLK arc, and the registers
# behind the gate see only the falling edge. Layout reads copies of the kit's
# sequential Liberty without that condition, as sign-off times them, so that
# every stage times and repairs those registers in shift. The rest of the kit
# is linked as it stands. The stamp holds the copies' hashes, so that the
# stages run again only when their content changes.

$(flow_platform)/platform.done: $(flow_sequential_files)
	for entry in $(PLATFORM_DIR)/*; do \
	  [ "$$(basename $$entry)" = lib ] || ln -sfn $$entry $(flow_platform)/; \
	done
	for entry in $(PLATFORM_DIR)/lib/NLDM/*; do \
	  [ -e $(flow_platform)/lib/NLDM/$$(basename $$entry) ] || ln -s $$entry $(flow_platform)/lib/NLDM/; \
	done
	sha256sum $(flow_sequential_files) | cut -d' ' -f1 > $@

$(flow_platform)/lib/NLDM/%.lib: $(PLATFORM_DIR)/lib/NLDM/%.lib
	@mkdir -p $(@D)
	perl -ne 'print unless $$fall && /^\s*when : "\(ENA\) \+ \(!ENA \* SE\)";$$/; $$fall = /timing_type : combinational_fall;/' $< > $@.part
	@removed=$$(( $$(wc -l < $<) - $$(wc -l < $@.part) )); \
	echo "$*: $$removed clock gate conditions removed"; \
	[ $$removed -gt 0 ] || { echo "FAILED: no clock gate condition found in $*"; exit 1; }
	@mv $@.part $@

layout_env = LEVEL=$* MODE=$(1) BUILD_DIR=build/$* SDC=$(SDC_DIR)/$*_$(1).sdc PLATFORM_DIR=$(flow_platform)
level_views = flow/views.tcl flow/%.tcl $(flow_platform)/platform.done $(timer_setup)
abstracts = $(foreach p,$(PARTITIONS),build/abstracts/$(p).lef build/abstracts/$(p)_ss.lib)

.PHONY: synth floorplan place abstracts images route
synth: $(addprefix synth-,$(LEVELS))
floorplan: $(addprefix floorplan-,$(LEVELS))
place: $(addprefix place-,$(LEVELS))
abstracts: $(addprefix abstract-,$(PARTITIONS))
images: $(foreach l,$(LEVELS),doc/images/$(l)_placed.png)
route: $(addprefix route-,$(PARTITIONS))

.PHONY: $(foreach l,$(LEVELS),synth-$(l) floorplan-$(l) place-$(l) abstract-$(l))
$(addprefix synth-,$(LEVELS)): synth-%: build/%/synth.v
$(addprefix floorplan-,$(LEVELS)): floorplan-%: build/%/floorplan.odb
$(addprefix place-,$(LEVELS)): place-%: build/%/place.odb build/%/place_bist.rpt
$(addprefix abstract-,$(PARTITIONS)): abstract-%: build/abstracts/%.lef build/abstracts/%_ss.lib build/abstracts/%_tt.lib build/abstracts/%_ff.lib

.PHONY: $(addprefix route-,$(LEVELS))
$(addprefix route-,$(LEVELS)): route-%: build/%/final.gds build/%/final_timing.rpt

# SYNTHESIS
# The top is synthesized with its partitions as black boxes, and is bound to
# their abstracts in layout. It alone has the APB reset beside the core's.
build/%/synth.v: $(RTL) $(SDC) tools/synth.tcl $(make_files)
	$(call stage,$(call synthesize,$*,build/$*,$(RTL),$(SDC_DIR)/$*_func.sdc,$(if $(filter cca_top,$*),$(PARTITIONS)),rst_n $(if $(filter cca_top,$*),presetn)))

# FLOORPLAN
# Outline, macros, pins, taps, power grid and the swap to scan flops.
build/%/floorplan.odb: build/%/synth.v flow/floorplan.tcl flow/power_grid.tcl flow/scan_insert.tcl flow/pins.tcl $(level_views) $(make_files)
	$(call stage,$(call layout_env,func) $(call layout,flow/floorplan.tcl))

build/cca_top/floorplan.odb: $(abstracts)

# PLACEMENT
# Global placement, scan stitching by location, timing-driven global
# placement, then repair and detailed placement with the stage's checks.
build/%/global_place.odb: build/%/floorplan.odb flow/global_place.tcl flow/scan_stitch.tcl $(SDC) $(level_views) $(make_files)
	$(call stage,$(call layout_env,func) $(call layout,flow/global_place.tcl))

build/%/place.odb: build/%/global_place.odb flow/place.tcl flow/spare_cells.tcl $(SDC) $(level_views) $(make_files)
	$(call stage,$(call layout_env,func) $(call layout,flow/place.tcl))

build/%/place_bist.rpt: build/%/place.odb flow/report_timing.tcl $(SDC) $(level_views) $(make_files)
	$(call stage,$(call layout_env,bist) REPORT=$@ $(call layout,flow/report_timing.tcl))

# ABSTRACTS
# LEF and Liberty of a routed partition, each file from a session of its own,
# with the extracted wires. The top is laid out with the slow view, and
# sign-off reads all three.
build/abstracts/%.lef: build/%/final.odb flow/abstract.tcl flow/lef_pins.py $(level_views) $(make_files)
	$(call stage,$(call layout_env,func) ABSTRACT_LEF=$@ $(call layout,flow/abstract.tcl))

build/abstracts/%_ss.lib: build/%/final.odb build/%/final.spef flow/abstract.tcl $(SDC) $(level_views) $(make_files)
	$(call stage,$(call layout_env,func) CORNER=SS $(call layout,flow/abstract.tcl))

build/abstracts/%_tt.lib: build/%/final.odb build/%/final.spef flow/abstract.tcl $(SDC) $(level_views) $(make_files)
	$(call stage,$(call layout_env,func) CORNER=TT $(call layout,flow/abstract.tcl))

build/abstracts/%_ff.lib: build/%/final.odb build/%/final.spef flow/abstract.tcl $(SDC) $(level_views) $(make_files)
	$(call stage,$(call layout_env,func) CORNER=FF $(call layout,flow/abstract.tcl))

# PICTURES
doc/images/%_placed.png: build/%/place.def flow/image.tcl
	IMAGE_DEF=$< IMAGE_PNG=$@ IMAGE_LEFS="$(if $(filter cca_top,$*),$(filter %.lef,$(abstracts)))" \
	  IMAGE_RESOLUTION=0.25 $(call render,flow/image.tcl)

doc/images/%_routed.png: build/%/final.def flow/image.tcl
	IMAGE_DEF=$< IMAGE_PNG=$@ IMAGE_LEFS="$(if $(filter cca_top,$*),$(filter %.lef,$(abstracts)))" \
	  IMAGE_RESOLUTION=0.3 $(call render,flow/image.tcl)

build/%/place.def: build/%/place.odb ;

# CLOCK TREE
# The tree, then setup and hold repair at the slow and fast corners in every
# mode.
build/%/cts.odb: build/%/place.odb flow/clock_tree.tcl flow/scan_reorder.tcl flow/corners.tcl $(SDC) $(level_views) $(make_files)
	$(call stage,$(call layout_env,func) $(call layout,flow/clock_tree.tcl))

# The top's tree is balanced against the partitions' own trees, and its
# later stages time the fast corner on the partitions' fast views.
fast_views = $(foreach p,$(PARTITIONS),build/abstracts/$(p)_ff.lib)

build/cca_top/cts.odb: build/%/cts.odb: build/%/place.odb flow/top_clock_tree.tcl flow/scan_reorder.tcl flow/corners.tcl $(fast_views) $(SDC) $(level_views) $(make_files)
	$(call stage,$(call layout_env,func) $(call layout,flow/top_clock_tree.tcl))

build/cca_top/global_route.odb build/cca_top/eco.odb build/cca_top/final_timing.rpt build/cca_top/clock.rpt: $(fast_views)

# GLOBAL ROUTE
# Global routes, then repair on their parasitics and an incremental route.
build/%/global_route.odb: build/%/cts.odb flow/global_route.tcl flow/corners.tcl $(SDC) $(level_views) $(make_files)
	$(call stage,$(call layout_env,func) ROUTE_REPAIR_OPTIONS="$(ROUTE_REPAIR_OPTIONS)" $(call layout,flow/global_route.tcl))

# DETAILED ROUTE
# Fill, then the detailed route.
build/%/route.odb: build/%/global_route.odb flow/route.tcl $(level_views) $(make_files)
	$(call stage,$(call layout_env,func) $(call layout,flow/route.tcl))

# ECO
# Setup and hold repair on the extracted wires of the routed database, then
# an incremental route of what it changed. With nothing to fix the database
# goes on unchanged.
build/%/eco.odb: build/%/route.odb flow/eco.tcl flow/extract.tcl flow/corners.tcl $(SDC) $(level_views) $(make_files)
	$(call stage,$(call layout_env,func) ECO_REPAIR_OPTIONS="$(ECO_REPAIR_OPTIONS)" $(call layout,flow/eco.tcl))

build/%/eco.rpt build/%/eco.def: build/%/eco.odb ;

# FINAL
# Supplies, checks and the routed database, DEF and netlist.
build/%/final.odb: build/%/eco.odb flow/final.tcl $(level_views) $(make_files)
	$(call stage,$(call layout_env,func) $(call layout,flow/final.tcl))

build/%/final.def build/%/final.v: build/%/final.odb ;

# ROUTED TIMING
# Extracted parasitics, and the worst paths of every mode at both corners.
build/%/final_timing.rpt: build/%/final.odb flow/final_timing.tcl flow/extract.tcl flow/corners.tcl $(SDC) $(level_views) $(make_files)
	$(call stage,$(call layout_env,func) REPORT=$@ $(call layout,flow/final_timing.tcl))

build/%/final.spef: build/%/final_timing.rpt ;

# HOLD BUFFERS
# The routed level's hold buffers on scan and functional paths, its cell area
# and the moves between leaf buffers along each chain, then the buffers by the
# class of path that they fix, timed with them taken out.
.PHONY: hold-buffers
hold-buffers: $(foreach l,$(LEVELS),build/$(l)/hold_buffers.rpt)

build/%/hold_buffers.rpt: build/%/final.odb flow/hold_buffers.tcl flow/corners.tcl $(SDC) $(level_views) $(make_files)
	$(call stage,$(call layout_env,func) REPORT=$@ $(call layout,flow/hold_buffers.tcl))

# CLOCK TREES
# Each routed level's clock tree at SS: its buffers, gates and area, the
# insertion delay and skew at the registers, the SRAM pins' lead and, at the
# top, the arrival at each partition's clock pin. The tree's cells are listed
# beside the report for the power split.
.PHONY: clock-report
clock-report: $(foreach l,$(LEVELS),build/$(l)/clock.rpt)

build/%/clock.rpt: build/%/final.odb build/%/final_timing.rpt flow/clock_report.tcl flow/corners.tcl $(SDC) $(level_views) $(make_files)
	$(call stage,$(call layout_env,func) REPORT=$@ $(call layout,flow/clock_report.tcl))

build/%/clock_cells.txt: build/%/clock.rpt ;

# GDS
# The routed DEF with the kit's cell layouts. The fake memories have none.
gds_lefs = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  $(foreach m,fakeram_256x64 fakeram7_256x32 fakeregfile_64x64 fakeregfile_32x46,$(PLATFORM_DIR)/lef/$(m).lef)
gds_cells = $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds

build/%/final.gds: build/%/final.odb flow/gds.py $(make_files)
	$(call stage,GDS_DEF=build/$*/final.def GDS_OUT=$@ GDS_LEFS="$(gds_lefs)" GDS_CELLS="$(gds_cells)" \
	  GDS_ALLOW_EMPTY="fake.*" klayout -zz -r flow/gds.py,build/$*/gds.log)

# The top takes each partition's routed layout as that of its macro.
partition_lefs = $(foreach p,$(PARTITIONS),build/abstracts/$(p).lef)
partition_gds = $(foreach p,$(PARTITIONS),build/$(p)/final.gds)

build/cca_top/final.gds: build/%/final.gds: build/%/final.odb flow/gds.py $(partition_lefs) $(partition_gds) $(make_files)
	$(call stage,GDS_DEF=build/$*/final.def GDS_OUT=$@ GDS_LEFS="$(gds_lefs) $(partition_lefs)" \
	  GDS_CELLS="$(gds_cells) $(partition_gds)" GDS_ALLOW_EMPTY="fake.*" klayout -zz -r flow/gds.py,build/$*/gds.log)

