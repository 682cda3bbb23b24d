THREADS      ?= 8
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
BUILD        := build

include tools/tools.mk

VIEWER := openroad

export THREADS PLATFORM_DIR

.DELETE_ON_ERROR:
.PHONY: all slice top pictures FORCE

all: slice top

# CONTENT STAMPS
# Every stage has a stamp that holds its settings and the hash of each of its
# inputs. The stamp is rewritten only when that content changes, so a stage
# reruns when an input's content changes, not when a date moves.
# Makes that run side by side may judge the same stamp, so each writes its own
# draft, named by its shell's process id.
define stamp
	@mkdir -p $(@D); draft=$@.$$$$.new; \
	printf '%s\n' '$(strip $(2))' > $$draft; \
	sha256sum $(filter-out FORCE,$(1)) >> $$draft; \
	if cmp -s $$draft $@; then rm -f $$draft; else mv -f $$draft $@; echo "$(@F): inputs changed"; fi
endef

FORCE:

# RTL
# Each level's files come from its design description, package first.
rtl_files = $(or $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/$(1).json"))["files"]))'),$(error designs/$(1).json lists no RTL files))

# LEVELS
slice_DESIGN     := bier_slice
slice_SDC        ?= constraints/bier_slice.sdc
slice_MACRO_LEFS := $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
slice_MACRO_LIBS := $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib
slice_BLACKBOXES :=
slice_KEEP       := bier_engine bier_slice_fifo bier_sram_64x256
slice_SCAN       := 8
slice_ASYNC      :=
slice_MAX_LAYER  := M6
slice_PLACE_DENSITY := 0.60
slice_ROUTE_TARGET :=
slice_CLOCK_LAYERS := M2-M6
slice_CLOCK_RC     := M5
slice_CLOCK_NDR    :=
slice_CLOCK_TREE_ARGS :=
slice_VT_TARGET    :=
slice_ECO_SETUP_MARGIN :=

CELL_LEFS        := $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
CELL_GDS         := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
PYTHON_EXE       ?= python3
slice_GDS_IN     :=

SLICE_VIEWS      := $(BUILD)/bier_slice/views
top_DESIGN       := bier_frr
top_SDC          ?= constraints/bier_frr.sdc
top_MACRO_LEFS   := $(PLATFORM_DIR)/lef/fakeram7_256x34.lef $(PLATFORM_DIR)/lef/fakeram7_128x64.lef \
                    $(SLICE_VIEWS)/bier_slice.lef
top_MACRO_LIBS   := $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x34.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib \
                    $(SLICE_VIEWS)/bier_slice_ss.lib
top_BLACKBOXES   := bier_slice
top_GDS_IN       := $(BUILD)/bier_slice/6_final.gds
top_KEEP         :=
top_SCAN         := 9
top_ASYNC        := rst_n presetn
top_MAX_LAYER    := M7
top_PLACE_DENSITY := 0.60
# Routing demand that placement aims at, as a share of the global router's
# capacity (the placer's default is 1.0). At 1.0 the bottom rows of the spine,
# where the copies and liveness wires meet the slices' pins and the crossbar,
# left the global route 1 to 2 tracks over on some 50 gcell edges beside the
# M5 straps (runs/top_route_04.rst). At 0.8 the slice views of the write-data
# change left 15 edges one track over there, at the spine's west end and at
# x = 720 um (runs/top_route_05.rst).
top_ROUTE_TARGET := 0.7
top_CLOCK_LAYERS := M5-M7
top_CLOCK_RC     := M7
top_CLOCK_NDR    := full
top_CLOCK_TREE_ARGS :=
top_VT_TARGET    := 24
top_ECO_SETUP_MARGIN := 30

# STAGES OF ONE LEVEL
# $(1): slice or top
define LEVEL_RULES
$(1)_DIR    := $(BUILD)/$$($(1)_DESIGN)
$(1)_RTL    := $$(call rtl_files,$$($(1)_DESIGN))
$(1)_ENV     = DESIGN=$$($(1)_DESIGN) RESULTS=$$($(1)_DIR) REPORTS=$$($(1)_DIR)/reports \
               MACRO_LEFS="$$($(1)_MACRO_LEFS)" MACRO_LIBS="$$($(1)_MACRO_LIBS)" SDC_FILE=$$($(1)_SDC)
$(1)_PLACE_ENV = SCAN_CHAINS=$$($(1)_SCAN) ASYNC_PORTS="$$($(1)_ASYNC)" MAX_LAYER=$$($(1)_MAX_LAYER) PLACE_DENSITY=$$($(1)_PLACE_DENSITY) \
                 CLOCK_LAYERS=$$($(1)_CLOCK_LAYERS) CLOCK_RC=$$($(1)_CLOCK_RC) CLOCK_NDR=$$($(1)_CLOCK_NDR) CLOCK_TREE_ARGS="$$($(1)_CLOCK_TREE_ARGS)" \
                 $$(if $$($(1)_ROUTE_TARGET),ROUTE_TARGET=$$($(1)_ROUTE_TARGET))
$(1)_PNR     = env $$($(1)_ENV) $$(PNR_CMD)

.PHONY: synth-$(1) floorplan-$(1) pdn-$(1) place-$(1) cts-$(1) route-$(1) final-$(1) gds-$(1) picture-$(1)
synth-$(1):     $$($(1)_DIR)/1_synth.v
floorplan-$(1): $$($(1)_DIR)/2_floorplan.odb
pdn-$(1):       $$($(1)_DIR)/3_pdn.odb
place-$(1):     $$($(1)_DIR)/4_place.odb
cts-$(1):       $$($(1)_DIR)/5_cts.odb
route-$(1):     $$($(1)_DIR)/6_route.odb
final-$(1):     $$($(1)_DIR)/6_final.odb
gds-$(1):       $$($(1)_DIR)/6_final.gds
picture-$(1):   $$($(1)_DIR)/place.png

# synthesis
$$($(1)_DIR)/stamps/synth: $$($(1)_MACRO_LIBS) FORCE
	$$(call stamp,$$($(1)_RTL) $$($(1)_SDC) $$(SYNTH_SCRIPT) $$($(1)_MACRO_LIBS) $$($(1)_MACRO_LEFS),$$(SYNTH_VERSION) $$($(1)_BLACKBOXES) $$($(1)_KEEP))

$$($(1)_DIR)/1_synth.v: $$($(1)_DIR)/stamps/synth
	mkdir -p $$($(1)_DIR)/logs $$($(1)_DIR)/reports
	env TOP=$$($(1)_DESIGN) NETLIST=$$@ REPORT_DIR=$$($(1)_DIR)/reports STAGE_DIR=$$($(1)_DIR)/synth_stages \
	    SDC_FILE=$$($(1)_SDC) MACRO_LIBS="$$($(1)_MACRO_LIBS)" MACRO_LEFS="$$($(1)_MACRO_LEFS)" \
	    BLACKBOXES="$$($(1)_BLACKBOXES)" KEEP_MODULES="$$($(1)_KEEP)" \
	    $$(SYNTH_CMD) $$($(1)_RTL) > $$($(1)_DIR)/logs/1_synth.log 2>&1 \
	    || { tail -n 20 $$($(1)_DIR)/logs/1_synth.log; exit 1; }

# floorplan, with the scan flops swapped in
$$($(1)_DIR)/stamps/floorplan: $$($(1)_DIR)/1_synth.v $$($(1)_MACRO_LEFS) FORCE
	$$(call stamp,$$^ flow/$(1)_floorplan.tcl flow/read_libraries.tcl flow/scan_swap.tcl,$$(PNR_VERSION) $$(THREADS) $$($(1)_ENV))

$$($(1)_DIR)/2_floorplan.odb: $$($(1)_DIR)/stamps/floorplan
	mkdir -p $$($(1)_DIR)/logs $$($(1)_DIR)/reports
	$$($(1)_PNR) $$(PNR_LOG) $$($(1)_DIR)/logs/2_floorplan.log flow/$(1)_floorplan.tcl

# power grid
$$($(1)_DIR)/stamps/pdn: $$($(1)_DIR)/2_floorplan.odb FORCE
	$$(call stamp,$$^ flow/$(1)_pdn.tcl flow/grid_reach.tcl,$$(PNR_VERSION) $$(THREADS) $$($(1)_ENV))

$$($(1)_DIR)/3_pdn.odb: $$($(1)_DIR)/stamps/pdn
	mkdir -p $$($(1)_DIR)/logs $$($(1)_DIR)/reports
	$$($(1)_PNR) $$(PNR_LOG) $$($(1)_DIR)/logs/3_pdn.log flow/$(1)_pdn.tcl

# placement, with the scan chains stitched after global placement
$$($(1)_DIR)/stamps/place: $$($(1)_DIR)/3_pdn.odb $$($(1)_SDC) FORCE
	$$(call stamp,$$^ flow/place.tcl flow/read_libraries.tcl flow/scan_stitch.tcl $$(PNR_HOOKS),$$(PNR_VERSION) $$(THREADS) $$($(1)_ENV) $$($(1)_PLACE_ENV))

$$($(1)_DIR)/4_place.odb: $$($(1)_DIR)/stamps/place
	mkdir -p $$($(1)_DIR)/logs $$($(1)_DIR)/reports
	$$($(1)_PLACE_ENV) $$($(1)_PNR) $$(PNR_LOG) $$($(1)_DIR)/logs/4_place.log flow/place.tcl

# clock tree
$$($(1)_DIR)/stamps/cts: $$($(1)_DIR)/4_place.odb $$($(1)_SDC) FORCE
	$$(call stamp,$$^ flow/cts.tcl flow/read_corners.tcl flow/electrical.tcl,$$(PNR_VERSION) $$(THREADS) $$($(1)_ENV) $$($(1)_PLACE_ENV))

$$($(1)_DIR)/5_cts.odb: $$($(1)_DIR)/stamps/cts
	$$($(1)_PLACE_ENV) $$($(1)_PNR) $$(PNR_LOG) $$($(1)_DIR)/logs/5_cts.log flow/cts.tcl

# global and detailed routing
$$($(1)_DIR)/stamps/route: $$($(1)_DIR)/5_cts.odb $$($(1)_SDC) FORCE
	$$(call stamp,$$^ flow/route.tcl flow/read_corners.tcl flow/electrical.tcl $$(ROUTE_HOOKS),$$(PNR_VERSION) $$(THREADS) $$($(1)_ENV) $$($(1)_PLACE_ENV))

$$($(1)_DIR)/6_route.odb: $$($(1)_DIR)/stamps/route
	$$($(1)_PLACE_ENV) $$($(1)_PNR) $$(PNR_LOG) $$($(1)_DIR)/logs/6_route.log flow/route.tcl

# hold repair on extracted wires, and fillers
$$($(1)_DIR)/stamps/eco: $$($(1)_DIR)/6_route.odb $$($(1)_SDC) FORCE
	$$(call stamp,$$^ flow/eco.tcl flow/vt_recover.tcl flow/hold_trim.tcl flow/read_corners.tcl flow/electrical.tcl,$$(PNR_VERSION) $$(THREADS) $$($(1)_ENV) $$($(1)_PLACE_ENV) VT_TARGET=$$($(1)_VT_TARGET) $$(if $$($(1)_ECO_SETUP_MARGIN),ECO_SETUP_MARGIN=$$($(1)_ECO_SETUP_MARGIN)))

$$($(1)_DIR)/6_eco.odb: $$($(1)_DIR)/stamps/eco
	$$($(1)_PLACE_ENV) VT_TARGET=$$($(1)_VT_TARGET) $$(if $$($(1)_ECO_SETUP_MARGIN),ECO_SETUP_MARGIN=$$($(1)_ECO_SETUP_MARGIN)) $$($(1)_PNR) $$(PNR_LOG) $$($(1)_DIR)/logs/6_eco.log flow/eco.tcl

# extraction and the final database
$$($(1)_DIR)/stamps/final: $$($(1)_DIR)/6_eco.odb $$($(1)_SDC) FORCE
	$$(call stamp,$$^ flow/final.tcl flow/read_corners.tcl,$$(PNR_VERSION) $$(THREADS) $$($(1)_ENV))

$$($(1)_DIR)/6_final.odb: $$($(1)_DIR)/stamps/final
	$$($(1)_PNR) $$(PNR_LOG) $$($(1)_DIR)/logs/6_final.log flow/final.tcl

$$($(1)_DIR)/6_final.def $$($(1)_DIR)/6_final.v $$($(1)_DIR)/6_final.spef: $$($(1)_DIR)/6_final.odb

# GDS: the cells' and blocks' layouts merged under the routed DEF
$$($(1)_DIR)/6_final.gds: $$($(1)_DIR)/6_final.odb $$($(1)_GDS_IN)
	$$(PYTHON_EXE) $$(FLOW_HOME)/util/generate_klayout_tech.py --template $$(PLATFORM_DIR)/KLayout/asap7.lyt \
	    --output $$($(1)_DIR)/klayout.lyt --reference-dir $$($(1)_DIR) \
	    --lef-files $$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $$(CELL_LEFS) $$($(1)_MACRO_LEFS)
	GDS_ALLOW_EMPTY='fakeram7_.*' klayout -zz -rd design_name=$$($(1)_DESIGN) -rd in_def=$$($(1)_DIR)/6_final.def \
	    -rd in_files="$$(CELL_GDS) $$($(1)_GDS_IN)" -rd seal_file= -rd out_file=$$@ \
	    -rd tech_file=$$($(1)_DIR)/klayout.lyt -rd layer_map= \
	    -r $$(FLOW_HOME)/util/def2stream.py > $$($(1)_DIR)/logs/6_gds.log 2>&1 \
	    || { tail -n 20 $$($(1)_DIR)/logs/6_gds.log; exit 1; }

# picture of the routed level
$$($(1)_DIR)/final.png: $$($(1)_DIR)/6_final.def flow/picture.tcl
	env DEF_FILE=$$< IMAGE=$$@ MACRO_LEFS="$$($(1)_MACRO_LEFS)" \
	    QT_QPA_PLATFORM=offscreen $$(VIEWER) -threads $$(THREADS) -no_init -no_splash -exit flow/picture.tcl \
	    > $$($(1)_DIR)/logs/picture_final.log 2>&1 || { tail -n 20 $$($(1)_DIR)/logs/picture_final.log; exit 1; }

# picture of the placed level
$$($(1)_DIR)/place.png: $$($(1)_DIR)/4_place.odb flow/picture.tcl
	env DEF_FILE=$$($(1)_DIR)/4_place.def IMAGE=$$@ MACRO_LEFS="$$($(1)_MACRO_LEFS)" \
	    QT_QPA_PLATFORM=offscreen $$(VIEWER) -threads $$(THREADS) -no_init -no_splash -exit flow/picture.tcl \
	    > $$($(1)_DIR)/logs/picture.log 2>&1 || { tail -n 20 $$($(1)_DIR)/logs/picture.log; exit 1; }
endef

$(eval $(call LEVEL_RULES,slice))
$(eval $(call LEVEL_RULES,top))

# FLAT TIMING AND CLOCK TREE
# The top is timed with the slice netlist linked in each of its four places,
# each read from the slice's own SPEF. Only the SRAM views join the cells,
# so the slice's timing views stay out.
FLAT_DIR           := $(BUILD)/flat
FLAT_FAIL_ON_SLACK ?= 1
FLAT_LIBS          := $(slice_MACRO_LIBS) $(filter $(PLATFORM_DIR)/%,$(top_MACRO_LIBS))
SLICE_FINAL        := $(slice_DIR)/6_final.v $(slice_DIR)/6_final.spef
TOP_FINAL          := $(top_DIR)/6_final.v $(top_DIR)/6_final.spef
slice_FLAT_ENV      = DESIGN=$(slice_DESIGN) NETLIST=$(slice_DIR)/6_final.v SPEF_FILE=$(slice_DIR)/6_final.spef \
                      SDC_FILE=$(slice_SDC) MACRO_LIBS="$(slice_MACRO_LIBS)"
top_FLAT_ENV        = DESIGN=$(top_DESIGN) NETLIST=$(top_DIR)/6_final.v SPEF_FILE=$(top_DIR)/6_final.spef \
                      SLICE_NETLIST=$(slice_DIR)/6_final.v SLICE_SPEF=$(slice_DIR)/6_final.spef \
                      SDC_FILE=$(top_SDC) MACRO_LIBS="$(FLAT_LIBS)"

.PHONY: flat-timing clocks-slice clocks-top
flat-timing: $(TOP_FINAL) $(SLICE_FINAL) $(top_SDC)
	mkdir -p $(FLAT_DIR)
	env $(top_FLAT_ENV) REPORT=$(FLAT_DIR)/flat_timing.rpt FAIL_ON_SLACK=$(FLAT_FAIL_ON_SLACK) \
	    $(PNR_CMD) $(PNR_LOG) $(FLAT_DIR)/flat_timing.log flow/flat_timing.tcl

clocks-slice: $(SLICE_FINAL) $(slice_SDC)
	mkdir -p $(FLAT_DIR)
	env $(slice_FLAT_ENV) $(PNR_CMD) $(PNR_LOG) $(FLAT_DIR)/clocks_slice.log flow/clocks.tcl

clocks-top: $(TOP_FINAL) $(SLICE_FINAL) $(top_SDC)
	mkdir -p $(FLAT_DIR)
	env $(top_FLAT_ENV) $(PNR_CMD) $(PNR_LOG) $(FLAT_DIR)/clocks_top.log flow/clocks.tcl

# ECO MARGIN
# Setup slack on the engines' copy-valid term in the routed slice. It reads the
# final database as it stands and rebuilds nothing.
.PHONY: eco-margin
eco-margin:
	mkdir -p $(FLAT_DIR)
	env $(slice_ENV) $(PNR_CMD) $(PNR_LOG) $(FLAT_DIR)/eco_margin.log flow/eco_margin.tcl

# EQUIVALENCE
# Each netlist of a level against the RTL. The stamp is written only on a pass.
EQUIVALENCE := tools/equivalence.sh

define EQUIVALENCE_RULES
.PHONY: equivalence-$(1)-$(2)
equivalence-$(1)-$(2): $$($(1)_DIR)/equivalence/$(2)/pass

$$($(1)_DIR)/equivalence/$(2)/pass: $$($(1)_DIR)/$(2).v $$($(1)_RTL) $$($(1)_MACRO_LIBS) \
    designs/$$($(1)_DESIGN).json $(EQUIVALENCE) tools/equivalence_files.py
	rm -f $$@
	THREADS=$$(THREADS) $(EQUIVALENCE) $(1) $$< $$(@D)
	touch $$@
endef

$(foreach level,slice top,$(foreach netlist,1_synth 4_place 6_final,$(eval $(call EQUIVALENCE_RULES,$(level),$(netlist)))))

.PHONY: equivalence-slice equivalence-top
equivalence-slice: equivalence-slice-6_final
equivalence-top: equivalence-top-6_final

slice: gds-slice
top: gds-top
pictures: picture-slice picture-top

# SLICE VIEWS FOR THE TOP
# LEF abstract and one Liberty view per corner, from the routed and extracted
# slice, each corner in a session of its own.
.PHONY: views-slice
views-slice: $(SLICE_VIEWS)/bier_slice.lef

$(slice_DIR)/stamps/views: $(slice_DIR)/6_final.odb $(slice_DIR)/6_final.spef $(slice_SDC) FORCE
	$(call stamp,$^ flow/slice_views.tcl flow/read_libraries.tcl scripts/lef_pin_access.py,$(PNR_VERSION) $(THREADS) $(slice_ENV))

$(SLICE_VIEWS)/bier_slice.lef: $(slice_DIR)/stamps/views
	mkdir -p $(SLICE_VIEWS) $(slice_DIR)/logs
	$(foreach corner,ff tt ss,CORNER=$(corner) VIEWS=$(SLICE_VIEWS) $(slice_PNR) $(PNR_LOG) $(slice_DIR)/logs/views_$(corner).log flow/slice_views.tcl &&) true
	python3 scripts/lef_pin_access.py $(SLICE_VIEWS)/bier_slice.lef

$(SLICE_VIEWS)/bier_slice_ss.lib $(SLICE_VIEWS)/bier_slice_tt.lib $(SLICE_VIEWS)/bier_slice_ff.lib: $(SLICE_VIEWS)/bier_slice.lef

include flow/ci.mk
include flow/eco.mk
include flow/handoff.mk

# OWN CHECKS
# Scan shift through every chain, the four-state check after reset and the
# SLVT share, on each level's latest netlist or layout.
CHECKS        := $(BUILD)/checks
slice_NETLIST  = $(firstword $(wildcard $(slice_DIR)/6_final.v) $(slice_DIR)/4_place.v)
top_NETLIST    = $(firstword $(wildcard $(top_DIR)/6_final.v) $(top_DIR)/4_place.v)
slice_LAYOUT   = $(firstword $(wildcard $(slice_DIR)/6_final.def) $(slice_DIR)/4_place.def)
top_LAYOUT     = $(firstword $(wildcard $(top_DIR)/6_final.def) $(top_DIR)/4_place.def)

.PHONY: checks scan-slice scan-top reset-x-top reset-x-slice vt-share
checks: scan-slice scan-top reset-x-top reset-x-slice vt-share

scan-slice:
	python3 scripts/check_scan.py $(slice_NETLIST) --chains $(slice_SCAN) --out $(CHECKS)/scan-slice

scan-top:
	python3 scripts/check_scan.py $(top_NETLIST) --slice $(slice_NETLIST) --chains $(top_SCAN) --out $(CHECKS)/scan-top

reset-x-top:
	python3 scripts/check_reset_x.py top --out $(CHECKS)/reset-x-top

reset-x-slice:
	python3 scripts/check_reset_x.py slice --netlist $(slice_NETLIST) --out $(CHECKS)/reset-x-slice

vt-share:
	python3 scripts/check_vt_share.py --slice $(slice_LAYOUT) --top $(top_LAYOUT)

# SIGN-OFF
# Every level of both revisions to GDS, then two lanes side by side. One runs
# the sign-off command on each level of each revision, one run after another:
# a top's run holds about 16 GB in its main process alone, and with a slice's
# run beside it the machine's 47 GB ran out (runs/signoff_build_01.rst). Each
# slice comes before its top, whose levels check reads the slice's run. The
# other lane runs the own checks of both revisions. Each step runs on whatever
# the flow gave; the last line counts the steps that failed.
SIGNOFF_DIR   := $(BUILD)/signoff
SIGNOFF_JOBS  ?= 10
SIGNOFF_ARGS  ?=
SIGNOFF_LANES := "signoff-bier_slice signoff-bier_slice_eco signoff-bier_frr signoff-bier_frr_eco" \
                 "scan-slice scan-top reset-x-top reset-x-slice vt-share flat-timing clocks-slice clocks-top \
                  equivalence-slice equivalence-top eco-checks eco-equivalence-slice eco-equivalence-top"

.PHONY: signoff signoff-bier_slice signoff-bier_frr
signoff: gds-slice gds-top eco
	@rm -f $(BUILD)/signoff-failed; origin=$$(date +%s); \
	for lane in $(SIGNOFF_LANES); do \
	  for step in $$lane; do \
	    start=$$(date +%s); \
	    if $(MAKE) --no-print-directory $$step > $(BUILD)/$$step.log 2>&1; then \
	      echo "pass  $$step (from $$((start - origin)) s, $$(( $$(date +%s) - start )) s)"; \
	    else \
	      echo "$$step" >> $(BUILD)/signoff-failed; \
	      echo "FAIL  $$step (from $$((start - origin)) s, $$(( $$(date +%s) - start )) s), see $(BUILD)/$$step.log"; \
	      tail -n 3 $(BUILD)/$$step.log | sed 's/^/      /'; \
	    fi; \
	  done & \
	done; \
	wait; \
	failed=$$(cat $(BUILD)/signoff-failed 2>/dev/null | wc -l); \
	echo "$$failed failed"; \
	test $$failed -eq 0

signoff-bier_slice: gds-slice
	signoff run signoff/bier_slice.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) --out $(SIGNOFF_DIR)/bier_slice

signoff-bier_frr: gds-top
	signoff run signoff/bier_frr.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) --out $(SIGNOFF_DIR)/bier_frr

# PICTURES FOR THE DOCUMENTS
# The routed and placed top and the placed slice, scaled down by ImageMagick for the README.
.PHONY: doc-pictures
doc-pictures: $(top_DIR)/final.png $(top_DIR)/place.png $(slice_DIR)/place.png
	convert $(top_DIR)/final.png -resize 1600x -colors 64 doc/images/bier_frr_routed.png
	convert $(top_DIR)/place.png -resize 1600x -colors 64 doc/images/bier_frr_placed.png
	convert $(slice_DIR)/place.png -resize 600x -colors 64 doc/images/bier_slice_placed.png
