# ECO REVISION
# The ECO's changes to the RTL, the model, its vectors and the documents are
# patches in eco/, applied to a copy of the sources in build/eco/src, whose
# bench vectors are written anew by the patched model. Each level's layout
# starts from the base's routed database, which stays as it is.
ECO_DIR      := $(BUILD)/eco
ECO_SRC      := $(ECO_DIR)/src
ECO_PATCHES  := $(sort $(wildcard eco/*.patch))
ECO_SOURCES  := $(sort $(wildcard rtl/*.sv model/*.py tb/*.sv tb/*.f tb/models/*.sv tests/cases/*.hex \
                  designs/*.json doc/*.rst constraints/*.sdc))
eco_slice_DIR := $(ECO_DIR)/bier_slice
eco_top_DIR   := $(ECO_DIR)/bier_frr
ECO_SLICE_VIEWS := $(eco_slice_DIR)/views
eco_slice_RTL  = $(addprefix $(ECO_SRC)/,$(slice_RTL))

.PHONY: eco eco-src eco-slice eco-top eco-views-slice eco-checks

eco: $(eco_slice_DIR)/6_final.gds $(eco_slice_DIR)/1_synth.v $(eco_top_DIR)/6_final.gds

# SOURCES
$(ECO_DIR)/stamps/src: FORCE
	$(call stamp,$(ECO_PATCHES) $(ECO_SOURCES) scripts/eco_sources.py,$(ECO_PATCHES))

$(ECO_SRC)/designs/bier_slice.json $(ECO_SRC)/designs/bier_frr.json: $(ECO_DIR)/stamps/src
	python3 scripts/eco_sources.py --out $(ECO_SRC) $(ECO_PATCHES) > $(ECO_DIR)/src.log 2>&1 \
	    || { tail -n 20 $(ECO_DIR)/src.log; exit 1; }

eco-src: $(ECO_SRC)/designs/bier_slice.json

# SLICE: SYNTHESIS OF THE PATCHED RTL
# Sign-off compares the patched layout with this netlist.
$(eco_slice_DIR)/stamps/synth: $(ECO_SRC)/designs/bier_slice.json FORCE
	$(call stamp,$(eco_slice_RTL) $(slice_SDC) $(SYNTH_SCRIPT) $(slice_MACRO_LIBS),$(SYNTH_VERSION) $(slice_KEEP))

$(eco_slice_DIR)/1_synth.v: $(eco_slice_DIR)/stamps/synth
	mkdir -p $(eco_slice_DIR)/logs $(eco_slice_DIR)/reports
	env TOP=bier_slice NETLIST=$@ REPORT_DIR=$(eco_slice_DIR)/reports STAGE_DIR=$(eco_slice_DIR)/synth_stages \
	    SDC_FILE=$(slice_SDC) MACRO_LIBS="$(slice_MACRO_LIBS)" MACRO_LEFS="$(slice_MACRO_LEFS)" \
	    BLACKBOXES="" KEEP_MODULES="$(slice_KEEP)" \
	    $(SYNTH_CMD) $(eco_slice_RTL) > $(eco_slice_DIR)/logs/1_synth.log 2>&1 \
	    || { tail -n 20 $(eco_slice_DIR)/logs/1_synth.log; exit 1; }

# SLICE: PATCH ON THE ROUTED BASE
$(eco_slice_DIR)/stamps/patch: $(slice_DIR)/6_final.odb $(slice_SDC) FORCE
	$(call stamp,$^ flow/eco_slice.tcl flow/read_corners.tcl,$(PNR_VERSION) $(THREADS) $(slice_ENV) $(slice_PLACE_ENV))

$(eco_slice_DIR)/6_final.odb: $(eco_slice_DIR)/stamps/patch
	mkdir -p $(eco_slice_DIR)/logs $(eco_slice_DIR)/reports
	env $(slice_ENV) RESULTS=$(eco_slice_DIR) REPORTS=$(eco_slice_DIR)/reports BASE_DB=$(slice_DIR)/6_final.odb \
	    MAX_LAYER=$(slice_MAX_LAYER) CLOCK_LAYERS=$(slice_CLOCK_LAYERS) \
	    $(PNR_CMD) $(PNR_LOG) $(eco_slice_DIR)/logs/6_eco_patch.log flow/eco_slice.tcl

$(eco_slice_DIR)/6_final.def $(eco_slice_DIR)/6_final.v $(eco_slice_DIR)/6_final.spef: $(eco_slice_DIR)/6_final.odb

$(eco_slice_DIR)/6_final.gds: $(eco_slice_DIR)/6_final.odb
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	    --output $(eco_slice_DIR)/klayout.lyt --reference-dir $(eco_slice_DIR) \
	    --lef-files $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(CELL_LEFS) $(slice_MACRO_LEFS)
	GDS_ALLOW_EMPTY='fakeram7_.*' klayout -zz -rd design_name=bier_slice -rd in_def=$(eco_slice_DIR)/6_final.def \
	    -rd in_files="$(CELL_GDS)" -rd seal_file= -rd out_file=$@ \
	    -rd tech_file=$(eco_slice_DIR)/klayout.lyt -rd layer_map= \
	    -r $(FLOW_HOME)/util/def2stream.py > $(eco_slice_DIR)/logs/6_gds.log 2>&1 \
	    || { tail -n 20 $(eco_slice_DIR)/logs/6_gds.log; exit 1; }

eco-slice: $(eco_slice_DIR)/6_final.gds $(eco_slice_DIR)/1_synth.v

# SLICE: VIEWS FOR THE TOP
# The top's database keeps the base's abstract of the slice, so the patch must
# leave it as it was: the pins and their order are frozen.
$(ECO_SLICE_VIEWS)/bier_slice.lef: $(eco_slice_DIR)/6_final.odb $(eco_slice_DIR)/6_final.spef flow/slice_views.tcl
	mkdir -p $(ECO_SLICE_VIEWS)
	$(foreach corner,ff tt ss,CORNER=$(corner) VIEWS=$(ECO_SLICE_VIEWS) \
	    env $(slice_ENV) RESULTS=$(eco_slice_DIR) $(PNR_CMD) $(PNR_LOG) $(eco_slice_DIR)/logs/views_$(corner).log \
	    flow/slice_views.tcl &&) true
	python3 scripts/lef_pin_access.py $@
	cmp $@ $(SLICE_VIEWS)/bier_slice.lef || { echo "the patched slice's abstract differs from the base's"; exit 1; }

$(ECO_SLICE_VIEWS)/bier_slice_ss.lib $(ECO_SLICE_VIEWS)/bier_slice_tt.lib $(ECO_SLICE_VIEWS)/bier_slice_ff.lib: \
    $(ECO_SLICE_VIEWS)/bier_slice.lef

eco-views-slice: $(ECO_SLICE_VIEWS)/bier_slice.lef

# TOP
# The top's own cells already capture status bit 1 of every slice, so its
# patch adds no cell: it is timed and extracted again with the patched
# slice's views, and its GDS takes the patched slice's layout.
eco_top_LIBS := $(filter-out $(SLICE_VIEWS)/%,$(top_MACRO_LIBS)) $(ECO_SLICE_VIEWS)/bier_slice_ss.lib

$(eco_top_DIR)/stamps/patch: $(top_DIR)/6_final.odb $(top_SDC) $(ECO_SLICE_VIEWS)/bier_slice_ss.lib \
    $(ECO_SLICE_VIEWS)/bier_slice_tt.lib $(ECO_SLICE_VIEWS)/bier_slice_ff.lib FORCE
	$(call stamp,$^ flow/eco_top.tcl flow/read_corners.tcl,$(PNR_VERSION) $(THREADS) $(top_ENV))

$(eco_top_DIR)/6_final.odb: $(eco_top_DIR)/stamps/patch
	mkdir -p $(eco_top_DIR)/logs $(eco_top_DIR)/reports
	env $(top_ENV) RESULTS=$(eco_top_DIR) REPORTS=$(eco_top_DIR)/reports BASE_DB=$(top_DIR)/6_final.odb \
	    MACRO_LIBS="$(eco_top_LIBS)" $(PNR_CMD) $(PNR_LOG) $(eco_top_DIR)/logs/6_eco_patch.log flow/eco_top.tcl

$(eco_top_DIR)/6_final.def $(eco_top_DIR)/6_final.v $(eco_top_DIR)/6_final.spef: $(eco_top_DIR)/6_final.odb

$(eco_top_DIR)/6_final.gds: $(eco_top_DIR)/6_final.odb $(eco_slice_DIR)/6_final.gds
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	    --output $(eco_top_DIR)/klayout.lyt --reference-dir $(eco_top_DIR) \
	    --lef-files $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(CELL_LEFS) $(filter-out $(SLICE_VIEWS)/%,$(top_MACRO_LEFS)) \
	    $(ECO_SLICE_VIEWS)/bier_slice.lef
	GDS_ALLOW_EMPTY='fakeram7_.*' klayout -zz -rd design_name=bier_frr -rd in_def=$(eco_top_DIR)/6_final.def \
	    -rd in_files="$(CELL_GDS) $(eco_slice_DIR)/6_final.gds" -rd seal_file= -rd out_file=$@ \
	    -rd tech_file=$(eco_top_DIR)/klayout.lyt -rd layer_map= \
	    -r $(FLOW_HOME)/util/def2stream.py > $(eco_top_DIR)/logs/6_gds.log 2>&1 \
	    || { tail -n 20 $(eco_top_DIR)/logs/6_gds.log; exit 1; }

eco-top: $(eco_top_DIR)/6_final.gds

# EQUIVALENCE
# Each routed netlist of the ECO against the patched RTL; the top sees the
# patched slice through its timing view.
.PHONY: eco-equivalence-slice eco-equivalence-top
eco-equivalence-slice: $(eco_slice_DIR)/equivalence/pass
eco-equivalence-top: $(eco_top_DIR)/equivalence/pass

$(eco_slice_DIR)/equivalence/pass: $(eco_slice_DIR)/6_final.v $(ECO_SRC)/designs/bier_slice.json $(EQUIVALENCE)
	rm -f $@
	THREADS=$(THREADS) $(EQUIVALENCE) $(ECO_SRC)/designs/bier_slice.json $< $(@D)
	touch $@

$(eco_top_DIR)/equivalence/pass: $(eco_top_DIR)/6_final.v $(ECO_SRC)/designs/bier_frr.json $(ECO_SLICE_VIEWS)/bier_slice_ss.lib \
    $(EQUIVALENCE)
	rm -f $@
	BLOCK_BUILD=$(ECO_DIR) THREADS=$(THREADS) $(EQUIVALENCE) $(ECO_SRC)/designs/bier_frr.json $< $(@D)
	touch $@

# OWN CHECKS ON THE ECO LAYOUTS
ECO_CHECKS := $(ECO_DIR)/checks
eco_FLAT_ENV = DESIGN=$(top_DESIGN) NETLIST=$(eco_top_DIR)/6_final.v SPEF_FILE=$(eco_top_DIR)/6_final.spef \
               SLICE_NETLIST=$(eco_slice_DIR)/6_final.v SLICE_SPEF=$(eco_slice_DIR)/6_final.spef \
               SDC_FILE=$(top_SDC) MACRO_LIBS="$(FLAT_LIBS)"

.PHONY: eco-scan-slice eco-scan-top eco-reset-x-slice eco-reset-x-top eco-vt-share eco-flat-timing eco-clocks-slice \
        eco-clocks-top
eco-checks: eco-scan-slice eco-scan-top eco-reset-x-slice eco-reset-x-top eco-vt-share eco-flat-timing \
            eco-clocks-slice eco-clocks-top

eco-scan-slice: $(eco_slice_DIR)/6_final.v
	python3 scripts/check_scan.py $< --chains $(slice_SCAN) --out $(ECO_CHECKS)/scan-slice

eco-scan-top: $(eco_top_DIR)/6_final.v $(eco_slice_DIR)/6_final.v
	python3 scripts/check_scan.py $< --slice $(eco_slice_DIR)/6_final.v --chains $(top_SCAN) --out $(ECO_CHECKS)/scan-top

eco-reset-x-slice: $(eco_slice_DIR)/6_final.v
	python3 scripts/check_reset_x.py slice --netlist $< --out $(ECO_CHECKS)/reset-x-slice

eco-reset-x-top: $(ECO_SRC)/designs/bier_frr.json
	python3 scripts/check_reset_x.py top --design $(ECO_SRC)/designs/bier_frr.json --out $(ECO_CHECKS)/reset-x-top

eco-vt-share: $(eco_slice_DIR)/6_final.def $(eco_top_DIR)/6_final.def
	python3 scripts/check_vt_share.py --slice $(eco_slice_DIR)/6_final.def --top $(eco_top_DIR)/6_final.def

eco-flat-timing: $(eco_top_DIR)/6_final.spef $(eco_slice_DIR)/6_final.spef
	mkdir -p $(ECO_CHECKS)
	env $(eco_FLAT_ENV) REPORT=$(ECO_CHECKS)/flat_timing.rpt FAIL_ON_SLACK=$(FLAT_FAIL_ON_SLACK) \
	    $(PNR_CMD) $(PNR_LOG) $(ECO_CHECKS)/flat_timing.log flow/flat_timing.tcl

eco-clocks-slice: $(eco_slice_DIR)/6_final.spef
	mkdir -p $(ECO_CHECKS)
	env DESIGN=$(slice_DESIGN) NETLIST=$(eco_slice_DIR)/6_final.v SPEF_FILE=$(eco_slice_DIR)/6_final.spef \
	    SDC_FILE=$(slice_SDC) MACRO_LIBS="$(slice_MACRO_LIBS)" \
	    $(PNR_CMD) $(PNR_LOG) $(ECO_CHECKS)/clocks_slice.log flow/clocks.tcl

eco-clocks-top: $(eco_top_DIR)/6_final.spef $(eco_slice_DIR)/6_final.spef
	mkdir -p $(ECO_CHECKS)
	env $(eco_FLAT_ENV) $(PNR_CMD) $(PNR_LOG) $(ECO_CHECKS)/clocks_top.log flow/clocks.tcl

# SIGN-OFF
.PHONY: signoff-bier_slice_eco signoff-bier_frr_eco
signoff-bier_slice_eco: eco-slice eco-src
	signoff run signoff/bier_slice_eco.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) --out $(SIGNOFF_DIR)/bier_slice_eco

signoff-bier_frr_eco: eco-top eco-src
	signoff run signoff/bier_frr_eco.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) --out $(SIGNOFF_DIR)/bier_frr_eco
