# FUNCTIONAL ECO
# Release 1.1's sources stay as they are, so that its databases rebuild. The
# ECO's RTL, model and test changes are patches, applied to a copy of those
# sources under build/eco, whose cases are generated again from the patched
# model.
ECO_DIR := build/eco
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
eco_copied = rtl model tb tests/gen_cases.py
ECO_RTL = $(patsubst rtl/%,$(ECO_DIR)/rtl/%,$(RTL))

.PHONY: eco-copy
eco-copy: $(ECO_DIR)/copy.done

$(ECO_DIR)/copy.done: $(ECO_PATCHES) $(RTL) $(wildcard model/*.py) tb/cca_tb.sv tests/gen_cases.py
	rm -rf $(ECO_DIR)/rtl $(ECO_DIR)/model $(ECO_DIR)/tb $(ECO_DIR)/tests
	mkdir -p $(ECO_DIR)/tests
	cp -r rtl model tb $(ECO_DIR)/
	cp tests/gen_cases.py $(ECO_DIR)/tests/
	for patch in $(ECO_PATCHES); do patch -d $(ECO_DIR) -p1 --no-backup-if-mismatch --quiet < $$patch || exit 1; done
	python3 $(ECO_DIR)/tests/gen_cases.py
	touch $@

$(ECO_RTL): $(ECO_DIR)/copy.done ;

# SYNTHESIS OF THE PATCHED RTL
# Equivalence compares the routed ECO with this netlist, and the ECO takes
# the names of its new registers from it.
build/detector_eco/synth.v: $(ECO_RTL) $(SDC) tools/synth.tcl $(make_files)
	$(call stage,$(call synthesize,detector,build/detector_eco,$(ECO_RTL),$(SDC_DIR)/detector_func.sdc,,rst_n))

# LAYOUT
# The ECO starts from release 1.1's routed detector and works in
# build/detector_eco. Its stages after the change read the kit's sequential
# Liberty without the clock gates' falling-arc condition, as sign-off does,
# so that repair in shift also times the registers behind clock gates; the
# rest of the kit is linked as it stands.
eco_platform := $(ECO_DIR)/platform
eco_sequential := $(foreach flavour,LVT SLVT,$(foreach corner,SS TT FF,asap7sc7p5t_SEQ_$(flavour)_$(corner)_nldm_220123.lib))

$(eco_platform)/platform.done: $(addprefix $(eco_platform)/lib/NLDM/,$(eco_sequential))
	for entry in $(PLATFORM_DIR)/*; do \
	  [ "$$(basename $$entry)" = lib ] || ln -sfn $$entry $(eco_platform)/; \
	done
	for entry in $(PLATFORM_DIR)/lib/NLDM/*; do \
	  [ -e $(eco_platform)/lib/NLDM/$$(basename $$entry) ] || ln -s $$entry $(eco_platform)/lib/NLDM/; \
	done
	touch $@

$(eco_platform)/lib/NLDM/%.lib: $(PLATFORM_DIR)/lib/NLDM/%.lib
	@mkdir -p $(@D)
	perl -ne 'print unless $$fall && /^\s*when : "\(ENA\) \+ \(!ENA \* SE\)";$$/; $$fall = /timing_type : combinational_fall;/' $< > $@.part
	@removed=$$(( $$(wc -l < $<) - $$(wc -l < $@.part) )); \
	echo "$*: $$removed clock gate conditions removed"; \
	[ $$removed -gt 0 ] || { echo "FAILED: no clock gate condition found in $*"; exit 1; }
	@mv $@.part $@

eco_layout_env = LEVEL=detector MODE=func BUILD_DIR=build/detector_eco SDC=$(SDC_DIR)/detector_func.sdc
eco_views = flow/views.tcl flow/detector.tcl

# The change: new cells by query, placed beside the logic that they join,
# stitched into the scan chains, and their nets routed.
build/detector_eco/route.odb: build/detector/final.odb build/detector_eco/synth.v flow/functional_eco.tcl $(eco_views) $(make_files)
	$(call stage,$(eco_layout_env) ECO_START=build/detector/final.odb ECO_NETLIST=build/detector_eco/synth.v \
	  $(call layout,flow/functional_eco.tcl))

build/detector_eco/route.def: build/detector_eco/route.odb ;

# Repair of what the change broke, in every mode at both corners, then
# supplies, checks and the routed timing, as for the release's levels.
build/detector_eco/eco.odb: build/detector_eco/route.odb flow/eco.tcl flow/corners.tcl $(SDC) $(eco_views) $(eco_platform)/platform.done $(make_files)
	$(call stage,$(eco_layout_env) PLATFORM_DIR=$(eco_platform) ECO_REPAIR_OPTIONS="$(ECO_REPAIR_OPTIONS)" $(call layout,flow/eco.tcl))

build/detector_eco/eco.rpt build/detector_eco/eco.def: build/detector_eco/eco.odb ;

build/detector_eco/final.odb: build/detector_eco/eco.odb flow/final.tcl $(eco_views) $(make_files)
	$(call stage,$(eco_layout_env) PLATFORM_DIR=$(eco_platform) $(call layout,flow/final.tcl))

build/detector_eco/final.def build/detector_eco/final.v: build/detector_eco/final.odb ;

build/detector_eco/final_timing.rpt: build/detector_eco/final.odb flow/final_timing.tcl flow/corners.tcl $(SDC) $(eco_views) $(make_files)
	$(call stage,$(eco_layout_env) PLATFORM_DIR=$(eco_platform) REPORT=$@ $(call layout,flow/final_timing.tcl))

build/detector_eco/final.spef: build/detector_eco/final_timing.rpt ;

# VIEWS
# The detector's LEF and Liberty, each from a session of its own, as for
# release 1.1, into build/abstracts_eco.
build/abstracts_eco/detector.lef: build/detector_eco/final.odb flow/abstract.tcl flow/lef_pins.py $(eco_views) $(make_files)
	$(call stage,$(eco_layout_env) ABSTRACT_LEF=$@ $(call layout,flow/abstract.tcl))

build/abstracts_eco/detector_%.lib: build/detector_eco/final.odb build/detector_eco/final.spef flow/timing_view.tcl $(SDC) $(eco_views) $(make_files)
	$(call stage,$(eco_layout_env) CORNER=$(shell echo $* | tr a-z A-Z) TIMING_VIEW=$@ $(call layout,flow/timing_view.tcl))

eco_abstracts = build/abstracts_eco/detector.lef $(foreach corner,ss tt ff,build/abstracts_eco/detector_$(corner).lib)

# GDS
build/detector_eco/final.gds: build/detector_eco/final.odb flow/gds.py $(make_files)
	$(call stage,GDS_DEF=build/detector_eco/final.def GDS_OUT=$@ GDS_LEFS="$(gds_lefs)" GDS_CELLS="$(gds_cells)" \
	  GDS_ALLOW_EMPTY="fake.*" klayout -zz -r flow/gds.py,build/detector_eco/gds.log)

# The top's own database stays as routed for release 1.1: its routed
# database, DEF and netlist are copied as they are, and its GDS is merged
# again with the ECO'd detector.
build/cca_top_eco/final.odb: build/cca_top/final.odb
	@mkdir -p $(@D)
	cp build/cca_top/final.odb build/cca_top/final.def build/cca_top/final.v $(@D)/

build/cca_top_eco/final.def build/cca_top_eco/final.v: build/cca_top_eco/final.odb ;

build/cca_top_eco/final.gds: build/cca_top_eco/final.def flow/gds.py build/abstracts/channelizer.lef build/abstracts_eco/detector.lef \
    build/channelizer/final.gds build/detector_eco/final.gds $(make_files)
	$(call stage,GDS_DEF=build/cca_top_eco/final.def GDS_OUT=$@ \
	  GDS_LEFS="$(gds_lefs) build/abstracts/channelizer.lef build/abstracts_eco/detector.lef" \
	  GDS_CELLS="$(gds_cells) build/channelizer/final.gds build/detector_eco/final.gds" GDS_ALLOW_EMPTY="fake.*" \
	  klayout -zz -r flow/gds.py,build/cca_top_eco/gds.log)

.PHONY: eco-layout
eco-layout: build/detector_eco/final_timing.rpt build/detector_eco/final.gds $(eco_abstracts) build/cca_top_eco/final.gds

# ECO CHECKS
# The project's own checks run unchanged on a view of the project in which
# the detector's results are the ECO's and the RTL and bench are the patched
# copies. The view's build folder links each level's results and sign-off
# runs, and keeps its own targets and simulations.
eco_view := $(ECO_DIR)/view
eco_view_sources := Makefile tools checks flow constraints sim tests signoff designs doc eco design.json

$(eco_view)/view.done: $(ECO_DIR)/copy.done
	rm -rf $(eco_view)
	mkdir -p $(eco_view)/build/abstracts $(eco_view)/build/signoff
	for source in $(eco_view_sources); do ln -s $(CURDIR)/$$source $(eco_view)/$$source; done
	ln -s $(CURDIR)/$(ECO_DIR)/rtl $(eco_view)/rtl
	ln -s $(CURDIR)/$(ECO_DIR)/tb $(eco_view)/tb
	ln -s $(CURDIR)/$(ECO_DIR)/model $(eco_view)/model
	ln -s $(CURDIR)/build/channelizer $(eco_view)/build/channelizer
	ln -s $(CURDIR)/build/detector_eco $(eco_view)/build/detector
	ln -s $(CURDIR)/build/cca_top $(eco_view)/build/cca_top
	for view in channelizer.lef channelizer_ss.lib channelizer_tt.lib channelizer_ff.lib; do \
	  ln -s $(CURDIR)/build/abstracts/$$view $(eco_view)/build/abstracts/$$view; \
	done
	for view in detector.lef detector_ss.lib detector_tt.lib detector_ff.lib; do \
	  ln -s $(CURDIR)/build/abstracts_eco/$$view $(eco_view)/build/abstracts/$$view; \
	done
	ln -s $(CURDIR)/build/signoff/channelizer $(eco_view)/build/signoff/channelizer
	ln -s $(CURDIR)/build/signoff/detector_eco $(eco_view)/build/signoff/detector
	ln -s $(CURDIR)/build/signoff/cca_top_eco $(eco_view)/build/signoff/cca_top
	touch $@

# The top's own timing views on the ECO'd detector's views, written in the
# view, whose build/abstracts holds them.
build/abstracts_eco/cca_top_%.lib: $(eco_view)/view.done build/cca_top/final.odb build/cca_top/final.spef $(eco_abstracts) \
    flow/abstract.tcl $(SDC) flow/views.tcl flow/cca_top.tcl
	cd $(eco_view) && LEVEL=cca_top MODE=func BUILD_DIR=build/cca_top SDC=$(SDC_DIR)/cca_top_func.sdc \
	  CORNER=$(shell echo $* | tr a-z A-Z) $(call layout,flow/abstract.tcl) > build/abstracts/cca_top_$*.log 2>&1
	cp $(eco_view)/build/abstracts/cca_top_$*.lib $@

# The ECO keeps release 1.1's floorplan, which the utilization target judges.
build/detector_eco/floorplan.odb: build/detector/floorplan.odb
	@mkdir -p $(@D)
	ln -sfn ../detector/floorplan.odb $@

# The detector's clock report on the ECO layout; the channelizer's and the
# top's own trees are release 1.1's.
build/detector_eco/clock.rpt: build/detector_eco/final.odb build/detector_eco/final_timing.rpt flow/clock_report.tcl flow/corners.tcl $(SDC) $(eco_views) $(make_files)
	$(call stage,$(eco_layout_env) REPORT=$@ $(call layout,flow/clock_report.tcl))

build/detector_eco/clock_cells.txt: build/detector_eco/clock.rpt ;

.PHONY: eco-own-checks eco-clock-targets eco-power-split eco-sram-markers
eco-own-checks: eco-layout build/detector_eco/floorplan.odb $(eco_view)/view.done
	$(MAKE) -C $(eco_view) scan-shift SCAN_STAGE=final
	$(MAKE) -C $(eco_view) reset-x
	$(MAKE) -C $(eco_view) flat-timing targets TOP_STAGE=final
	$(MAKE) eco-clock-targets

eco-clock-targets: build/detector_eco/clock.rpt build/channelizer/clock.rpt build/cca_top/clock.rpt
	python3 checks/clock_targets.py build/channelizer/clock.rpt build/detector_eco/clock.rpt build/cca_top/clock.rpt

eco-power-split: build/detector_eco/clock.rpt build/channelizer/clock.rpt build/cca_top/clock.rpt
	@mkdir -p build/power_split_eco
	python3 checks/power_split.py build/signoff/detector_eco build/detector_eco/clock_cells.txt \
	  signoff/detector.limits.toml | tee build/power_split_eco/detector.txt
	python3 checks/power_split.py build/signoff/cca_top_eco build/cca_top/clock_cells.txt signoff/cca_top.limits.toml \
	  channelizer=build/signoff/channelizer detector=build/signoff/detector_eco | tee build/power_split_eco/cca_top.txt

eco-sram-markers:
	python3 checks/sram_markers.py M4.W.3 build/signoff/cca_top_eco/drc/violations.txt build/cca_top/final.def \
	  build/channelizer/final.def -- $(sram_lefs)

# ECO SIGN-OFF
# The ECO'd detector, then the top on its views, each against release 1.1's
# routed database of its level. make signoff runs these after release 1.1's.
.PHONY: eco-signoff signoff-detector_eco signoff-cca_top_eco
signoff: eco-signoff
eco-signoff: signoff-detector_eco signoff-cca_top_eco eco-own-checks eco-sram-markers eco-power-split eco-top-frozen

signoff-detector_eco: eco-layout
	signoff run signoff/detector_eco.toml -j $(SIGNOFF_JOBS) --record --out build/signoff/detector_eco

signoff-cca_top_eco: signoff-detector_eco signoff-channelizer eco-layout
	signoff run signoff/cca_top_eco.toml -j $(SIGNOFF_JOBS) --record --out build/signoff/cca_top_eco

eco-sram-markers eco-power-split: signoff-cca_top_eco

# PICTURE
# The ECO'd detector with its new cells in red and its repair buffers in
# blue, named from the ECO's report.
eco_repair_buffers = $(shell sed -n 's/^added \([^ ]*\) .*/\1/p' build/detector_eco/eco.rpt 2>/dev/null | tr '\n' '|')

doc/images/detector_eco.png: build/detector_eco/final.gds build/detector_eco/final.def build/detector_eco/eco.rpt flow/eco_image.py
	IMAGE_GDS=build/detector_eco/final.gds IMAGE_DEF=build/detector_eco/final.def \
	  IMAGE_LEFS="$(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef" \
	  IMAGE_NEW='eco_|hangover_bit|u_packet\.fresh|u_config\.fresh|u_config\.changed' \
	  IMAGE_REPAIR='^($(eco_repair_buffers)none)$$' IMAGE_PNG=$@ klayout -zz -r flow/eco_image.py

# FROZEN TOP
# The top's own DEF and netlist must equal release 1.1's byte for byte, which
# stands in for sign-off's frozen check at the top. The fault moves one cell
# of a copy and must fail the same comparison.
.PHONY: eco-top-frozen eco-top-frozen-fault
eco-top-frozen: build/cca_top_eco/final.def build/cca_top_eco/final.v
	cmp build/cca_top/final.def build/cca_top_eco/final.def
	cmp build/cca_top/final.v build/cca_top_eco/final.v
	@echo "eco top: DEF and netlist equal release 1.1's, $$(grep -c ' + PLACED\| + FIXED' build/cca_top_eco/final.def) placed components"

eco-top-frozen-fault: build/cca_top_eco/final.def
	@mkdir -p build/eco/fault
	sed '0,/+ PLACED ( [0-9]* /s//+ PLACED ( 0 /' build/cca_top_eco/final.def > build/eco/fault/final.def
	@if cmp -s build/cca_top/final.def build/eco/fault/final.def; then \
	  echo "eco-top-frozen-fault: the comparison passed a DEF with a cell moved"; exit 1; \
	fi
	@echo "eco-top-frozen-fault: the comparison failed on a DEF with a cell moved, as it must"
