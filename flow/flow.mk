# Physical flow: ORFS synthesis, then own OpenROAD stages
FLOW_DIR  := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
TQM_ROOT  := $(abspath $(FLOW_DIR)/..)
BUILD     ?= $(TQM_ROOT)/build
THREADS   ?= 8
OPENROAD  ?= openroad
FLOW_HOME ?= /opt/orfs/flow
# the stages' scripts find the platform through it
export FLOW_HOME

# Yosys maps every flop to DFFHQx4 unless it is barred, and that cell has no
# scan twin. Scan flops come from the scan swap and clock gates from the RTL.
# The platform also bars the fractional-drive cells (*xp*, *x1p*), which are
# most of the kit's inverting gates. With them ABC maps the slice to 68,200
# cells besides buffers, against 70,200 without, and placement then closes
# timing instead of missing by 69 ps. The platform overwrites DONT_USE_CELLS,
# so it goes on the command line.
DONT_USE := SDF* ICG* DFFHQx4_ASAP7*

ORFS = $(MAKE) -C $(FLOW_HOME) NUM_CORES=$(THREADS) DONT_USE_CELLS="$(DONT_USE)"

SLICE_DIR := $(BUILD)/tqm_slice
TOP_DIR   := $(BUILD)/parma_tqm
SLICE_ORFS := $(SLICE_DIR)/orfs/results/asap7/tqm_slice/base

GPL_TIMING_DRIVEN ?= 1
export GPL_TIMING_DRIVEN

# A stage runs again only when the content of its inputs or its settings
# differs from what was recorded beside its output (OUTPUT.inputs) at its
# last build. File dates are not used, because a checkout or a build folder
# restored from a cache gives every file a new date.
# $(call stage,OUTPUT,INPUTS,SETTINGS,COMMAND)
stage = hash=$$({ sha1sum $(2) | cut -c1-40 | sort; echo '$(3)'; } | sha1sum | cut -c1-40) && \
  if [ -e $(1) ] && [ "$$(cat $(1).inputs 2>/dev/null)" = "$$hash" ]; then \
    echo "$(notdir $(1)): inputs unchanged"; \
  else \
    rm -f $(1).inputs && $(4) && echo $$hash > $(1).inputs; \
  fi

.PHONY: FORCE
FORCE:

SETUP := $(FLOW_DIR)/setup.tcl
SLICE_SDC := $(TQM_ROOT)/constraints/tqm_slice.sdc
TOP_SDC := $(TQM_ROOT)/constraints/parma_tqm.sdc

SLICE_STAGE = cd $(TQM_ROOT) && BUILD_DIR=$(SLICE_DIR) FLOW_DIR=$(FLOW_DIR) \
  $(OPENROAD) -no_init -exit -threads $(THREADS) -log $(SLICE_DIR)/logs/$(1).log $(FLOW_DIR)/$(2)

.PHONY: slice-synth slice-floorplan slice-pdn slice-scan slice-global slice-place slice-ci

# slice
# ORFS does not follow its configuration file, so every synthesis starts clean.
# Both levels take their sources from the sign-off design files, so that a
# stray file in rtl/ changes neither.
design_files = $(addprefix $(TQM_ROOT)/,$(shell python3 -c 'import json; print(*json.load(open("$(1)"))["files"])'))
SLICE_RTL ?= $(call design_files,$(TQM_ROOT)/designs/tqm_slice.json)
SLICE_SYNTH = mkdir -p $(SLICE_DIR)/logs && \
  $(ORFS) DESIGN_CONFIG=$(abspath $(FLOW_DIR)/tqm_slice.mk) WORK_HOME=$(SLICE_DIR)/orfs clean_synth && \
  $(ORFS) DESIGN_CONFIG=$(abspath $(FLOW_DIR)/tqm_slice.mk) WORK_HOME=$(SLICE_DIR)/orfs \
    SLICE_RTL="$(SLICE_RTL)" synth && \
  python3 $(TQM_ROOT)/scripts/rename_registers.py $(SLICE_ORFS)/1_2_yosys.v $(SLICE_DIR)/1_synth.v $(SLICE_ARRAYS)

# Synthesis maps the queue state's unpacked arrays as memories, merges their
# words and names each flip-flop after the merged word (u_state.being_read[3][5]
# for the RTL's being_read[26][1]), so that sign-off's comparison with the RTL
# left 3,300 registers of S10 unpaired. The netlist gets the RTL's names back;
# each array is listed with its element width.
SLICE_ARRAYS := u_state.head_valid:8 u_state.head_error:8 u_state.head_read_ptr:4 \
  u_state.head_alloc_ptr:4 u_state.tail_write_ptr:4 u_state.tail_claim_ptr:4 \
  u_state.tail_free_ptr:4 u_state.committed:13 u_state.in_flight:6 u_state.being_read:2 \
  u_state.pair_bank:4

$(SLICE_DIR)/1_synth.v: FORCE
	+@$(call stage,$@,$(SLICE_RTL) $(FLOW_DIR)/tqm_slice.mk $(SLICE_SDC) $(TQM_ROOT)/scripts/rename_registers.py,$(DONT_USE) $(SLICE_ARRAYS),$(SLICE_SYNTH))

$(SLICE_DIR)/2_floorplan.odb: $(SLICE_DIR)/1_synth.v FORCE
	@$(call stage,$@,$< $(SLICE_SDC) $(SETUP) $(FLOW_DIR)/slice_floorplan.tcl,,$(call SLICE_STAGE,2_floorplan,slice_floorplan.tcl))

$(SLICE_DIR)/3_pdn.odb: $(SLICE_DIR)/2_floorplan.odb FORCE
	@$(call stage,$@,$< $(SETUP) $(FLOW_DIR)/slice_pdn.tcl,,$(call SLICE_STAGE,3_pdn,slice_pdn.tcl))

$(SLICE_DIR)/4_scan.odb: $(SLICE_DIR)/3_pdn.odb FORCE
	@$(call stage,$@,$< $(SETUP) $(FLOW_DIR)/scan_swap.tcl,,$(call SLICE_STAGE,4_scan,scan_swap.tcl))

$(SLICE_DIR)/5_1_global.odb: $(SLICE_DIR)/4_scan.odb FORCE
	@$(call stage,$@,$< $(SLICE_SDC) $(SETUP) $(FLOW_DIR)/place_global.tcl $(FLOW_DIR)/scan_stitch.tcl,$(GPL_TIMING_DRIVEN),$(call SLICE_STAGE,5_1_global,place_global.tcl))

$(SLICE_DIR)/5_place.odb: $(SLICE_DIR)/5_1_global.odb FORCE
	@$(call stage,$@,$< $(SLICE_SDC) $(SETUP) $(FLOW_DIR)/place_detail.tcl,,$(call SLICE_STAGE,5_place,place_detail.tcl))

# clock tree, routing and fill
$(SLICE_DIR)/6_1_cts.odb: $(SLICE_DIR)/5_place.odb FORCE
	@$(call stage,$@,$< $(SLICE_SDC) $(SETUP) $(FLOW_DIR)/cts.tcl,,$(call SLICE_STAGE,6_1_cts,cts.tcl))

$(SLICE_DIR)/6_2_groute.odb: $(SLICE_DIR)/6_1_cts.odb FORCE
	@$(call stage,$@,$< $(SLICE_SDC) $(SETUP) $(FLOW_DIR)/groute.tcl $(FLOW_DIR)/slice_groute.tcl,,$(call SLICE_STAGE,6_2_groute,slice_groute.tcl))

$(SLICE_DIR)/6_3_droute.odb: $(SLICE_DIR)/6_2_groute.odb FORCE
	@$(call stage,$@,$< $(SETUP) $(FLOW_DIR)/droute.tcl,,$(call SLICE_STAGE,6_3_droute,droute.tcl))

# timing ECO on the extracted routed database
$(SLICE_DIR)/6_4_eco.odb: $(SLICE_DIR)/6_3_droute.odb FORCE
	@$(call stage,$@,$< $(SLICE_SDC) $(SETUP) $(FLOW_DIR)/eco.tcl $(FLOW_DIR)/eco_apply.tcl,,$(call SLICE_STAGE,6_4_eco,eco.tcl) && $(call SLICE_STAGE,6_4_eco_apply,eco_apply.tcl))

$(SLICE_DIR)/6_final.odb: $(SLICE_DIR)/6_4_eco.odb FORCE
	@$(call stage,$@,$< $(SLICE_SDC) $(SETUP) $(FLOW_DIR)/finish.tcl,,$(call SLICE_STAGE,6_final,finish.tcl))

# GDS: the stream of the final DEF with the kit's cell layouts
# The fakeram and fakeregfile views have no layout, so they stay empty
# cells of the stream.
KLAYOUT_TECH := $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt
KIT_GDS = $(wildcard $(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_*_220121a.gds)
KIT_LEFS = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_64x64.lef
# $(call gds,DIR,DESIGN,EXTRA_LEFS,EXTRA_GDS)
gds = $${PYTHON_EXE:-python3} $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KLAYOUT_TECH) \
    --output $(1)/klayout.lyt --lef-files $(KIT_LEFS) $(3) --reference-dir $(1) && \
  GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=$(2) -rd in_def=$(1)/6_final.def \
    -rd in_files="$(KIT_GDS) $(4)" -rd seal_file="" -rd out_file=$(1)/6_final.gds \
    -rd tech_file=$(1)/klayout.lyt -rd layer_map="" \
    -r $(FLOW_HOME)/util/def2stream.py > $(1)/logs/6_gds.log 2>&1

$(SLICE_DIR)/6_final.gds: $(SLICE_DIR)/6_final.odb FORCE
	@$(call stage,$@,$<,,$(call gds,$(SLICE_DIR),tqm_slice,,))

.PHONY: slice-cts slice-groute slice-droute slice-eco slice-final slice-gds
slice-cts: $(SLICE_DIR)/6_1_cts.odb
slice-groute: $(SLICE_DIR)/6_2_groute.odb
slice-droute: $(SLICE_DIR)/6_3_droute.odb
slice-eco: $(SLICE_DIR)/6_4_eco.odb
slice-final: $(SLICE_DIR)/6_final.odb
slice-gds: $(SLICE_DIR)/6_final.gds

# CI: the slice through global placement in a folder of its own, without
# timing-driven placement, then its floorplan and scan targets. The top's
# netlist is built beside it for the early check.
CI_DIR := $(BUILD)/ci

slice-ci:
	$(MAKE) -f $(FLOW_DIR)/flow.mk -j2 BUILD=$(CI_DIR) GPL_TIMING_DRIVEN=0 \
	  $(CI_DIR)/tqm_slice/5_1_global.odb $(CI_DIR)/parma_tqm/1_synth.v
	cd $(TQM_ROOT) && CHECK_DB=$(CI_DIR)/tqm_slice/5_1_global.odb \
	  $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl

# early sign-off checks on what CI built
.PHONY: early-ci
early-ci: slice-ci
	cd $(TQM_ROOT) && signoff run signoff/tqm_slice.toml --early $(CI_DIR)/tqm_slice/5_1_global.odb \
	  --out $(BUILD)/signoff/tqm_slice.early
	cd $(TQM_ROOT) && signoff run signoff/parma_tqm.toml --early $(CI_DIR)/parma_tqm/1_synth.v \
	  --out $(BUILD)/signoff/parma_tqm.early

slice-synth: $(SLICE_DIR)/1_synth.v
slice-floorplan: $(SLICE_DIR)/2_floorplan.odb
slice-pdn: $(SLICE_DIR)/3_pdn.odb
slice-scan: $(SLICE_DIR)/4_scan.odb
slice-global: $(SLICE_DIR)/5_1_global.odb
slice-place: $(SLICE_DIR)/5_place.odb

# slice views for the top: abstract, then one timing view a session
# The views come from the final database. SLICE_VIEW_DB = 5_place gives
# early views from the placed slice, for work on the top's floorplan.
SLICE_VIEW_DB ?= 6_final
SLICE_VIEWS := $(SLICE_DIR)/views
VIEW_STAGE = cd $(TQM_ROOT) && CORNER=$(1) VIEW_DATABASE=$(SLICE_VIEW_DB).odb BUILD_DIR=$(SLICE_DIR) FLOW_DIR=$(FLOW_DIR) \
  $(OPENROAD) -no_init -exit -threads $(THREADS) -log $(SLICE_DIR)/logs/7_views_$(1).log $(FLOW_DIR)/slice_views.tcl

VIEW_INPUTS = $(SLICE_DIR)/$(SLICE_VIEW_DB).odb $(SLICE_SDC) $(SETUP) $(FLOW_DIR)/slice_views.tcl

$(SLICE_VIEWS)/tqm_slice.lef $(SLICE_VIEWS)/tqm_slice_SS.lib &: $(SLICE_DIR)/$(SLICE_VIEW_DB).odb FORCE
	@mkdir -p $(SLICE_VIEWS)
	@$(call stage,$(SLICE_VIEWS)/tqm_slice.lef,$(VIEW_INPUTS),,$(call VIEW_STAGE,SS))

$(SLICE_VIEWS)/tqm_slice_%.lib: $(SLICE_DIR)/$(SLICE_VIEW_DB).odb FORCE
	@mkdir -p $(SLICE_VIEWS)
	@$(call stage,$@,$(VIEW_INPUTS),,$(call VIEW_STAGE,$*))

slice-views: $(SLICE_VIEWS)/tqm_slice.lef $(SLICE_VIEWS)/tqm_slice_SS.lib \
             $(SLICE_VIEWS)/tqm_slice_TT.lib $(SLICE_VIEWS)/tqm_slice_FF.lib

# top
# ORFS stops at the netlist here, because its database step would need the
# slice abstract.
TOP_ORFS := $(TOP_DIR)/orfs/results/asap7/parma_tqm/base
# $(call TOP_STAGE,LOG,SCRIPT[,ENVIRONMENT])
TOP_STAGE = cd $(TQM_ROOT) && BUILD_DIR=$(TOP_DIR) FLOW_DIR=$(FLOW_DIR) \
  EXTRA_LEFS=$(SLICE_VIEWS)/tqm_slice.lef EXTRA_LIBS=$(SLICE_VIEWS)/tqm_slice_CORNER.lib $(3) \
  $(OPENROAD) -no_init -exit -threads $(THREADS) -log $(TOP_DIR)/logs/$(1).log $(FLOW_DIR)/$(2)

TOP_RTL ?= $(call design_files,$(TQM_ROOT)/design.json)
TOP_SYNTH = mkdir -p $(TOP_DIR)/logs && \
  $(ORFS) DESIGN_CONFIG=$(abspath $(FLOW_DIR)/parma_tqm.mk) WORK_HOME=$(TOP_DIR)/orfs clean_synth && \
  $(ORFS) DESIGN_CONFIG=$(abspath $(FLOW_DIR)/parma_tqm.mk) WORK_HOME=$(TOP_DIR)/orfs \
    TOP_RTL="$(TOP_RTL)" $(TOP_ORFS)/1_2_yosys.v && \
  cp $(TOP_ORFS)/1_2_yosys.v $(TOP_DIR)/1_synth.v
SLICE_VIEW_FILES := $(SLICE_VIEWS)/tqm_slice.lef $(SLICE_VIEWS)/tqm_slice_SS.lib

$(TOP_DIR)/1_synth.v: FORCE
	+@$(call stage,$@,$(TOP_RTL) $(FLOW_DIR)/parma_tqm.mk $(TOP_SDC),$(DONT_USE),$(TOP_SYNTH))

$(TOP_DIR)/2_floorplan.odb: $(TOP_DIR)/1_synth.v $(SLICE_VIEW_FILES) FORCE
	@$(call stage,$@,$< $(SLICE_VIEW_FILES) $(TOP_SDC) $(SETUP) $(FLOW_DIR)/top_floorplan.tcl,,$(call TOP_STAGE,2_floorplan,top_floorplan.tcl))

$(TOP_DIR)/3_pdn.odb: $(TOP_DIR)/2_floorplan.odb FORCE
	@$(call stage,$@,$< $(SETUP) $(FLOW_DIR)/top_pdn.tcl,,$(call TOP_STAGE,3_pdn,top_pdn.tcl))

$(TOP_DIR)/4_scan.odb: $(TOP_DIR)/3_pdn.odb FORCE
	@$(call stage,$@,$< $(SETUP) $(FLOW_DIR)/scan_swap.tcl,,$(call TOP_STAGE,4_scan,scan_swap.tcl))

$(TOP_DIR)/5_1_global.odb: $(TOP_DIR)/4_scan.odb FORCE
	@$(call stage,$@,$< $(SLICE_VIEW_FILES) $(TOP_SDC) $(SETUP) $(FLOW_DIR)/place_global.tcl $(FLOW_DIR)/top_place_pins.tcl $(FLOW_DIR)/scan_stitch.tcl,$(GPL_TIMING_DRIVEN),$(call TOP_STAGE,5_1_global,place_global.tcl))

$(TOP_DIR)/5_place.odb: $(TOP_DIR)/5_1_global.odb FORCE
	@$(call stage,$@,$< $(SLICE_VIEW_FILES) $(TOP_SDC) $(SETUP) $(FLOW_DIR)/place_detail.tcl,,$(call TOP_STAGE,5_place,place_detail.tcl))

# top clock trunk and tree, routing and fill
# The slice registers' clock latency at SS, midway between the early and
# late derates: S9's routed slice reads a mean of 268.4 ps late (251.7 to
# 283.6 ps over its 11,096 register clock pins), so 256 ps. S8's tree gave
# 240 ps.
SLICE_LATENCY_PS ?= 256
export SLICE_LATENCY_PS
$(TOP_DIR)/6_1_cts.odb: $(TOP_DIR)/5_place.odb FORCE
	@$(call stage,$@,$< $(SLICE_VIEW_FILES) $(TOP_SDC) $(SETUP) $(FLOW_DIR)/top_cts.tcl,$(SLICE_LATENCY_PS),$(call TOP_STAGE,6_1_cts,top_cts.tcl))

$(TOP_DIR)/6_2_groute.odb: $(TOP_DIR)/6_1_cts.odb FORCE
	@$(call stage,$@,$< $(SLICE_VIEW_FILES) $(TOP_SDC) $(SETUP) $(FLOW_DIR)/groute.tcl $(FLOW_DIR)/top_groute.tcl,,$(call TOP_STAGE,6_2_groute,top_groute.tcl))

$(TOP_DIR)/6_3_droute.odb: $(TOP_DIR)/6_2_groute.odb FORCE
	@$(call stage,$@,$< $(SETUP) $(FLOW_DIR)/droute.tcl,,$(call TOP_STAGE,6_3_droute,droute.tcl))

$(TOP_DIR)/6_4_eco.odb: $(TOP_DIR)/6_3_droute.odb FORCE
	@$(call stage,$@,$< $(SLICE_VIEW_FILES) $(TOP_SDC) $(SETUP) $(FLOW_DIR)/eco.tcl $(FLOW_DIR)/eco_top.tcl $(FLOW_DIR)/eco_apply.tcl,,$(call TOP_STAGE,6_4_eco,eco_top.tcl) && $(call TOP_STAGE,6_4_eco_apply,eco_apply.tcl))

# The top's patch adds or resizes the few cells that its ECO cannot reach
# and routes their nets globally, in two rounds. The first round's nets are
# routed in detail and filled by top_finish.tcl, which writes 6_final.* for
# the supply-via step (top_pdn_vias.tcl, which replaces the vias whose
# intermediate metal breaks the deck's M6 and M7 width rules); the stage
# then names its results 6_6_route. The second round starts from them, with
# the first round's supply wiring from 6_5_patch (the router cannot work
# among the replacement vias), and top_final.tcl routes its nets and
# top_pdn_vias.tcl replaces the vias again in its routed database (6_8_route).
# A detailed route among kept wires runs in at most three sessions, each
# from the same database: a session that stops on pins without access point
# (DRT-1231) lists them in NAME.access, and the next frees their nets first
# (top_reroute.tcl). Any other failure ends the stage.
TOP_ROUTE_FILES = $(FLOW_DIR)/top_reroute.tcl $(FLOW_DIR)/top_grid_ends.tcl
TOP_ROUTE = rm -f $(TOP_DIR)/$(1).access && attempt=1 && \
  until listed=$$(cat $(TOP_DIR)/$(1).access 2>/dev/null | wc -l) && \
        $(call TOP_STAGE,$(1)_try$$attempt,$(2),ROUTE_ACCESS=$(TOP_DIR)/$(1).access); do \
    [ $$attempt -lt 3 ] && [ $$(cat $(TOP_DIR)/$(1).access 2>/dev/null | wc -l) -gt $$listed ] || exit 1; \
    attempt=$$((attempt + 1)); \
  done

$(TOP_DIR)/6_5_patch.odb: $(TOP_DIR)/6_4_eco.odb FORCE
	@$(call stage,$@,$< $(TOP_DIR)/6_4_eco.spef $(SLICE_VIEW_FILES) $(TOP_SDC) $(SETUP) $(FLOW_DIR)/top_patch.tcl,,$(call TOP_STAGE,6_5_patch,top_patch.tcl))

$(TOP_DIR)/6_6_route.odb: $(TOP_DIR)/6_5_patch.odb FORCE
	@$(call stage,$@,$< $(SETUP) $(FLOW_DIR)/top_finish.tcl $(TOP_ROUTE_FILES) $(FLOW_DIR)/top_pdn_vias.tcl,,$(call TOP_ROUTE,6_6_route,top_finish.tcl) && \
	  $(call TOP_STAGE,6_6_route_vias,top_pdn_vias.tcl) && \
	  for kind in odb def v; do mv $(TOP_DIR)/6_final.$$kind $(TOP_DIR)/6_6_route.$$kind; done)

$(TOP_DIR)/6_7_patch.odb: $(TOP_DIR)/6_6_route.odb $(TOP_DIR)/6_5_patch.odb FORCE
	@$(call stage,$@,$< $(TOP_DIR)/6_5_patch.odb $(SLICE_VIEW_FILES) $(TOP_SDC) $(SETUP) $(FLOW_DIR)/top_extract.tcl $(FLOW_DIR)/top_patch.tcl,round 2,$(call TOP_STAGE,6_6_route_extract,top_extract.tcl) && \
	  $(call TOP_STAGE,6_7_patch,top_patch.tcl,PATCH_ROUND=2))

$(TOP_DIR)/6_8_route.odb: $(TOP_DIR)/6_7_patch.odb FORCE
	@$(call stage,$@,$< $(SETUP) $(FLOW_DIR)/top_final.tcl $(TOP_ROUTE_FILES) $(FLOW_DIR)/top_pdn_vias.tcl,,$(call TOP_ROUTE,6_final,top_final.tcl) && \
	  $(call TOP_STAGE,6_final_vias,top_pdn_vias.tcl) && \
	  for kind in odb def v; do mv $(TOP_DIR)/6_final.$$kind $(TOP_DIR)/6_8_route.$$kind; done)

# The third round (top_patch_last.tcl) starts from the second round's routed
# database and its own extraction, reads the extraction before the SDC, as
# sign-off does, and adds delay cells at hold endpoints and buffers on nets
# over the slew limit. top_route_last.tcl routes its nets, and
# top_pdn_vias.tcl replaces the supply vias again (6_10_route).
$(TOP_DIR)/6_9_patch.odb: $(TOP_DIR)/6_8_route.odb $(TOP_DIR)/6_7_patch.odb FORCE
	@$(call stage,$@,$< $(TOP_DIR)/6_7_patch.odb $(SLICE_VIEW_FILES) $(TOP_SDC) $(SETUP) $(FLOW_DIR)/top_extract_last.tcl $(FLOW_DIR)/top_patch_last.tcl,,$(call TOP_STAGE,6_8_route_extract,top_extract_last.tcl) && \
	  $(call TOP_STAGE,6_9_patch,top_patch_last.tcl))

$(TOP_DIR)/6_10_route.odb: $(TOP_DIR)/6_9_patch.odb FORCE
	@$(call stage,$@,$< $(SETUP) $(FLOW_DIR)/top_route_last.tcl $(TOP_ROUTE_FILES) $(FLOW_DIR)/top_pdn_vias.tcl,,$(call TOP_ROUTE,6_10_route,top_route_last.tcl) && \
	  $(call TOP_STAGE,6_10_route_vias,top_pdn_vias.tcl) && \
	  for kind in odb def v; do mv $(TOP_DIR)/6_final.$$kind $(TOP_DIR)/6_10_route.$$kind; done)

# The last ECO swaps clock gates that miss setup and their clock drivers to
# other threshold voltages (top_swap_gates.tcl), drivers of slew pins for
# cells of the same outline whose pins cover the old ones (top_swap.tcl),
# then cells on paths under a
# setup or hold aim for another threshold voltage (top_swap_timing.tcl), on
# the final route's own extraction, and makes the swaps on the routed
# database without new wires (top_swap_apply.tcl).
$(TOP_DIR)/6_final.odb: $(TOP_DIR)/6_10_route.odb FORCE
	@$(call stage,$@,$< $(SLICE_VIEW_FILES) $(TOP_SDC) $(SETUP) $(FLOW_DIR)/top_swap.tcl $(FLOW_DIR)/top_swap_gates.tcl $(FLOW_DIR)/top_swap_timing.tcl $(FLOW_DIR)/top_swap_apply.tcl,,$(call TOP_STAGE,6_8_swap,top_swap.tcl) && \
	  $(call TOP_STAGE,6_8_swap_apply,top_swap_apply.tcl))

$(TOP_DIR)/6_final.gds: $(TOP_DIR)/6_final.odb $(SLICE_DIR)/6_final.gds FORCE
	@$(call stage,$@,$(filter-out FORCE,$^),,$(call gds,$(TOP_DIR),parma_tqm,$(SLICE_VIEWS)/tqm_slice.lef,$(SLICE_DIR)/6_final.gds))

.PHONY: top-cts top-groute top-droute top-eco top-patch top-route top-patch2 top-route2 top-patch3 top-route3 top-final top-gds
top-cts: $(TOP_DIR)/6_1_cts.odb
top-groute: $(TOP_DIR)/6_2_groute.odb
top-droute: $(TOP_DIR)/6_3_droute.odb
top-eco: $(TOP_DIR)/6_4_eco.odb
top-patch: $(TOP_DIR)/6_5_patch.odb
top-route: $(TOP_DIR)/6_6_route.odb
top-patch2: $(TOP_DIR)/6_7_patch.odb
top-route2: $(TOP_DIR)/6_8_route.odb
top-patch3: $(TOP_DIR)/6_9_patch.odb
top-route3: $(TOP_DIR)/6_10_route.odb
top-final: $(TOP_DIR)/6_final.odb
top-gds: $(TOP_DIR)/6_final.gds

.PHONY: slice-views top-synth top-floorplan top-pdn top-scan top-global top-place
top-synth: $(TOP_DIR)/1_synth.v
top-floorplan: $(TOP_DIR)/2_floorplan.odb
top-pdn: $(TOP_DIR)/3_pdn.odb
top-scan: $(TOP_DIR)/4_scan.odb
top-global: $(TOP_DIR)/5_1_global.odb
top-place: $(TOP_DIR)/5_place.odb

# layout pictures; the GUI renders off screen
IMAGE = cd $(TQM_ROOT) && IMAGE_DB=$(1) IMAGE_WIDTH=$(3) IMAGE_PNG=$(2) QT_QPA_PLATFORM=offscreen \
  $(OPENROAD) -no_init -gui $(FLOW_DIR)/save_image.tcl

$(SLICE_DIR)/5_place.png: $(SLICE_DIR)/5_place.odb FORCE
	@$(call stage,$@,$< $(FLOW_DIR)/save_image.tcl,,$(call IMAGE,$<,$@,900))

$(TOP_DIR)/5_place.png: $(TOP_DIR)/5_place.odb FORCE
	@$(call stage,$@,$< $(FLOW_DIR)/save_image.tcl,,$(call IMAGE,$<,$@,1100))

.PHONY: images
images: $(SLICE_DIR)/5_place.png $(TOP_DIR)/5_place.png

# Whole sign-off: both levels to GDS with their views, the sign-off command
# on each level, then the project's own checks. Every step runs even when an
# earlier one fails, and the target fails if any did.
.PHONY: signoff signoff-slice signoff-top
signoff-slice: slice-gds slice-views
	cd $(TQM_ROOT) && signoff run signoff/tqm_slice.toml -j $(THREADS)

signoff-top: top-gds
	cd $(TQM_ROOT) && signoff run signoff/parma_tqm.toml -j $(THREADS)

signoff:
	@failed=""; \
	for target in signoff-slice signoff-top $(SIGNOFF_CHECKS); do \
	  $(MAKE) -f $(firstword $(MAKEFILE_LIST)) $$target || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi
