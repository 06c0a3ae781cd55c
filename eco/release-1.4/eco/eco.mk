# METAL-ONLY ECO
# The detector and the top take the change on release 1.3's routed
# databases, built from that release's RTL by the Makefile, with spare cells
# alone. The channelizer goes on as built.

# SYNTHESIS OF THE CHANGED RTL
# Equivalence compares each changed level with this netlist.
build/detector_eco/synth.v: $(RTL) $(SDC) tools/synth.tcl $(make_files)
	$(call stage,$(call synthesize,detector,build/detector_eco,$(RTL),$(SDC_DIR)/detector_func.sdc,,rst_n))

build/cca_top_eco/synth.v: $(RTL) $(SDC) tools/synth.tcl $(make_files)
	$(call stage,$(call synthesize,cca_top,build/cca_top_eco,$(RTL),$(SDC_DIR)/cca_top_func.sdc,$(PARTITIONS),rst_n presetn))

# TIMER
# The changed levels are timed as sign-off times them: the router's timer
# takes each input of a gate alone (tools/), and the change itself is judged
# on parasitics from OpenROAD's extraction, which equals sign-off's. The
# base's stages keep release 1.3's settings, so that they rebuild its
# layouts.

# VIEW
# The ECO's stages and checks run in a view of the project whose build
# folder holds the changed levels under the levels' own names, with their
# partition views in build/abstracts, so that the flow and the project's
# checks run on them unchanged. The view keeps its own verification and
# target folders.
ECO_VIEW := build/eco/view
eco_view_sources := Makefile tools checks flow constraints sim tests signoff designs doc eco design.json rtl tb model

$(ECO_VIEW)/view.done: $(flow_platform)/platform.done $(BASE_DIR)/rtl.done
	rm -rf $(ECO_VIEW)
	mkdir -p $(ECO_VIEW)/build build/abstracts_eco build/detector_eco build/cca_top_eco build/signoff
	for source in $(eco_view_sources); do ln -s $(CURDIR)/$$source $(ECO_VIEW)/$$source; done
	ln -s $(CURDIR)/build/channelizer $(ECO_VIEW)/build/channelizer
	ln -s $(CURDIR)/build/detector_eco $(ECO_VIEW)/build/detector
	ln -s $(CURDIR)/build/cca_top_eco $(ECO_VIEW)/build/cca_top
	ln -s $(CURDIR)/build/abstracts_eco $(ECO_VIEW)/build/abstracts
	ln -s $(CURDIR)/$(flow_platform) $(ECO_VIEW)/build/platform
	ln -s $(CURDIR)/$(BASE_DIR) $(ECO_VIEW)/build/base
	ln -s $(CURDIR)/build/signoff $(ECO_VIEW)/build/signoff
	for view in channelizer.lef channelizer_ss.lib channelizer_tt.lib channelizer_ff.lib; do \
	  ln -sfn $(CURDIR)/build/abstracts/$$view build/abstracts_eco/$$view; \
	done
	touch $@

# A stage in the view, for the level in the view's build folder.
eco_stage = (cd $(ECO_VIEW) && LEVEL=$(1) MODE=func BUILD_DIR=build/$(1) SDC=$(SDC_DIR)/$(1)_func.sdc \
  PLATFORM_DIR=build/platform $(2))
eco_views = flow/views.tcl flow/%.tcl flow/corners.tcl $(SDC) $(ECO_VIEW)/view.done $(make_files) $(timer_setup)

# THE CHANGE
# Spare cells join the logic, their nets alone are routed again, and every
# mode is timed at both corners before and after on the extracted wires.
# A miss fails the stage.
build/%_eco/eco.odb: build/%/final.odb build/%_eco/synth.v flow/metal_eco.tcl flow/metal_eco_%.tcl flow/extract.tcl $(eco_views)
	$(call stage,$(call eco_stage,$*,ECO_START=$(CURDIR)/build/$*/final.odb ECO_CHANGE=flow/metal_eco_$*.tcl \
	  $(call timed_layout,flow/metal_eco.tcl)),build/$*_eco/eco.log)

# The top takes the changed detector's views.
build/cca_top_eco/eco.odb: build/abstracts_eco/detector.lef $(foreach c,ss tt ff,build/abstracts_eco/detector_$(c).lib) build/abstracts/channelizer.lef $(foreach c,ss tt ff,build/abstracts/channelizer_$(c).lib)

build/%_eco/eco.def build/%_eco/eco.rpt: build/%_eco/eco.odb ;

# Supplies, checks, DEF and netlist, as for the base.
build/%_eco/final.odb: build/%_eco/eco.odb flow/final.tcl $(eco_views)
	$(call stage,$(call eco_stage,$*,$(call layout,flow/final.tcl)),build/$*_eco/final.log)

build/%_eco/final.def build/%_eco/final.v: build/%_eco/final.odb ;

build/%_eco/final_timing.rpt: build/%_eco/final.odb flow/final_timing.tcl $(eco_views)
	$(call stage,$(call eco_stage,$*,REPORT=build/$*/final_timing.rpt $(call timed_layout,flow/final_timing.tcl)),build/$*_eco/final_timing.log)

build/cca_top_eco/final_timing.rpt: build/abstracts_eco/detector.lef $(foreach c,ss tt ff,build/abstracts_eco/detector_$(c).lib)

build/%_eco/final.spef: build/%_eco/final_timing.rpt ;

build/%_eco/clock.rpt: build/%_eco/final.odb build/%_eco/final_timing.rpt flow/clock_report.tcl $(eco_views)
	$(call stage,$(call eco_stage,$*,REPORT=build/$*/clock.rpt $(call timed_layout,flow/clock_report.tcl)),build/$*_eco/clock.log)

build/cca_top_eco/clock.rpt: build/abstracts_eco/detector.lef $(foreach c,ss tt ff,build/abstracts_eco/detector_$(c).lib)

build/%_eco/clock_cells.txt: build/%_eco/clock.rpt ;

# VIEWS OF THE CHANGED LEVELS
# Each from a session of its own, as for the base, into build/abstracts_eco.
build/abstracts_eco/%.lef: build/%_eco/final.odb flow/abstract.tcl flow/lef_pins.py $(eco_views)
	$(call stage,$(call eco_stage,$*,ABSTRACT_LEF=build/abstracts/$*.lef $(call layout,flow/abstract.tcl)),build/abstracts_eco/$*.log)

build/abstracts_eco/%_ss.lib: build/%_eco/final.odb build/%_eco/final.spef flow/abstract.tcl $(eco_views)
	$(call stage,$(call eco_stage,$*,CORNER=SS $(call timed_layout,flow/abstract.tcl)),build/abstracts_eco/$*_ss.log)

build/abstracts_eco/%_tt.lib: build/%_eco/final.odb build/%_eco/final.spef flow/abstract.tcl $(eco_views)
	$(call stage,$(call eco_stage,$*,CORNER=TT $(call timed_layout,flow/abstract.tcl)),build/abstracts_eco/$*_tt.log)

build/abstracts_eco/%_ff.lib: build/%_eco/final.odb build/%_eco/final.spef flow/abstract.tcl $(eco_views)
	$(call stage,$(call eco_stage,$*,CORNER=FF $(call timed_layout,flow/abstract.tcl)),build/abstracts_eco/$*_ff.log)

$(foreach c,ss tt ff,build/abstracts_eco/cca_top_$(c).lib): build/abstracts_eco/cca_top_%.lib: build/abstracts_eco/detector_%.lib

eco_detector_views = build/abstracts_eco/detector.lef $(foreach c,ss tt ff,build/abstracts_eco/detector_$(c).lib)
eco_top_views = build/abstracts_eco/cca_top.lef $(foreach c,ss tt ff,build/abstracts_eco/cca_top_$(c).lib)

# GDS
build/detector_eco/final.gds: build/detector_eco/final.odb flow/gds.py $(make_files)
	$(call stage,GDS_DEF=build/detector_eco/final.def GDS_OUT=$@ GDS_LEFS="$(gds_lefs)" GDS_CELLS="$(gds_cells)" \
	  GDS_ALLOW_EMPTY="fake.*" klayout -zz -r flow/gds.py,build/detector_eco/gds.log)

eco_partition_lefs = build/abstracts/channelizer.lef build/abstracts_eco/detector.lef
eco_partition_gds = build/channelizer/final.gds build/detector_eco/final.gds

build/cca_top_eco/final.gds: build/cca_top_eco/final.odb flow/gds.py $(eco_partition_lefs) $(eco_partition_gds) $(make_files)
	$(call stage,GDS_DEF=build/cca_top_eco/final.def GDS_OUT=$@ GDS_LEFS="$(gds_lefs) $(eco_partition_lefs)" \
	  GDS_CELLS="$(gds_cells) $(eco_partition_gds)" GDS_ALLOW_EMPTY="fake.*" klayout -zz -r flow/gds.py,build/cca_top_eco/gds.log)

# The ECO keeps the base's floorplans, which the utilization target judges.
build/%_eco/floorplan.odb: build/%/floorplan.odb
	@mkdir -p $(@D)
	ln -sfn ../$*/floorplan.odb $@

.PHONY: eco-layout eco-detector eco-top
eco-detector: build/detector_eco/final.gds build/detector_eco/final_timing.rpt build/detector_eco/clock.rpt \
  build/detector_eco/synth.v $(eco_detector_views) build/detector_eco/floorplan.odb
eco-top: eco-detector build/cca_top_eco/final.gds build/cca_top_eco/final_timing.rpt build/cca_top_eco/clock.rpt \
  build/cca_top_eco/synth.v build/cca_top_eco/floorplan.odb
eco-layout: eco-top route-channelizer abstract-channelizer build/channelizer/clock.rpt

# SIGN-OFF
# The detector's and the top's configurations judge the changed levels, the
# channelizer's its base layout.
signoff-detector: eco-detector
signoff-cca_top: eco-top

# OWN CHECKS
# The project's own checks run in the view, on the changed levels, and the
# spares on each changed database against the reach that one used cluster
# leaves and the spares that the change planned to take (the
# specification's section "Metal-only ECO").
ECO_REACH := channelizer=26 detector=33 cca_top=242
ECO_TAKEN := channelizer=0 detector=5 cca_top=7

.PHONY: eco-own-checks eco-spares eco-clock-targets
eco-own-checks: eco-layout $(ECO_VIEW)/view.done $(addprefix signoff-,$(LEVELS))
	$(MAKE) -C $(ECO_VIEW) scan-shift SCAN_STAGE=final
	$(MAKE) -C $(ECO_VIEW) reset-x
	$(MAKE) -C $(ECO_VIEW) flat-timing targets TOP_STAGE=final
	$(MAKE) -C $(ECO_VIEW) clock-targets
	$(MAKE) eco-spares

eco-spares: eco-layout
	python3 checks/spares.py --lef $(gds_lefs) $(eco_partition_lefs) --reach $(ECO_REACH) --taken-max $(ECO_TAKEN) \
	  --def channelizer=build/channelizer/final.def detector=build/detector_eco/final.def cca_top=build/cca_top_eco/final.def

# The reach that each level's spares keep with one cluster taken out, each
# cluster in turn, on the base's routed DEFs: the change's reach targets.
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

# The top's DRC markers on the SRAMs, and the power split of each level, on
# the changed levels' sign-off runs.
.PHONY: eco-sram-markers eco-power-split eco-handoff
eco-sram-markers: signoff-cca_top
	python3 checks/sram_markers.py M4.W.3 build/signoff/cca_top/drc/violations.txt build/cca_top_eco/final.def \
	  build/channelizer/final.def -- $(sram_lefs)

eco-power-split: signoff-cca_top $(ECO_VIEW)/view.done
	$(MAKE) -C $(ECO_VIEW) power-split

# HAND-OFF
# The views of the changed design, built in the view, into its
# build/handoff, with the top's own views timed as the changed levels are.
eco-handoff: eco-layout $(ECO_VIEW)/view.done $(eco_top_views)
	$(MAKE) -C $(ECO_VIEW) handoff

# PICTURES
# Each changed area: the nets that the change routed again over the cells
# and lowest metals of the level's GDS, and the spares that it used.
eco_image_lefs = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef

.PHONY: eco-images
eco-images: doc/images/detector_eco.png doc/images/cca_top_eco.png

doc/images/%_eco.png: build/%_eco/final.gds build/%_eco/final.def build/%_eco/eco.rpt flow/eco_image.py
	IMAGE_GDS=build/$*_eco/final.gds IMAGE_DEF=build/$*_eco/final.def IMAGE_REPORT=build/$*_eco/eco.rpt \
	  IMAGE_LEFS="$(eco_image_lefs)" IMAGE_PNG=$@ klayout -zz -r flow/eco_image.py
