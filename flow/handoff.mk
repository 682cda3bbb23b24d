# HANDOFF
# Both revisions for the integrator, each in a folder of its own with one
# folder a level: routed database, netlist, SPEF of each corner, SDC of each
# mode, LEF and Liberty views, and the top's GDS with the slices merged in.
# The handoff packs the build as it stands and never starts a layout stage,
# because a stage run again would give a layout other than the one that was
# checked. It names the build's results by absolute path, which make takes
# as plain files, so a result that is missing stops it.
HANDOFF_DIR     ?= $(BUILD)/handoff
HANDOFF_CORNERS := ss tt ff
HANDOFF_MODES   := func shift

handoff_base_SLICE := $(abspath $(slice_DIR))
handoff_base_TOP   := $(abspath $(top_DIR))
handoff_base_VIEWS := $(abspath $(SLICE_VIEWS))
handoff_eco_SLICE  := $(abspath $(eco_slice_DIR))
handoff_eco_TOP    := $(abspath $(eco_top_DIR))
handoff_eco_VIEWS  := $(abspath $(ECO_SLICE_VIEWS))

handoff_copy    = mkdir -p $(@D) && cp $< $@
handoff_logs    = $(dir $(@D))logs
handoff_session = $(PNR_CMD) $(PNR_LOG) $(handoff_logs)/$(basename $(@F)).log flow/handoff_views.tcl

# $(1): base or eco
define HANDOFF_RULES
$(1)_HANDOFF := $(HANDOFF_DIR)/$(1)
$(1)_HANDOFF_FILES := $$(addprefix $(HANDOFF_DIR)/$(1)/bier_slice/,bier_slice.odb bier_slice.v bier_slice.lef \
                        $$(HANDOFF_CORNERS:%=bier_slice_%.lib) $$(HANDOFF_CORNERS:%=bier_slice_%.spef) \
                        $$(HANDOFF_MODES:%=bier_slice_%.sdc)) \
                      $$(addprefix $(HANDOFF_DIR)/$(1)/bier_frr/,bier_frr.odb bier_frr.gds bier_frr.v bier_frr.lef \
                        $$(HANDOFF_CORNERS:%=bier_frr_%.lib) $$(HANDOFF_CORNERS:%=bier_frr_%.spef) \
                        $$(HANDOFF_MODES:%=bier_frr_%.sdc)) \
                      $(HANDOFF_DIR)/$(1)/pin_order/pass
$(1)_HANDOFF_SLICE_ENV = DESIGN=bier_slice RESULTS=$$(handoff_$(1)_SLICE) SDC_FILE=$$(slice_SDC) \
                         MACRO_LIBS="$$(slice_MACRO_LIBS)" \
                         HANDOFF=$$($(1)_HANDOFF)/bier_slice LOGS=$$($(1)_HANDOFF)/logs
$(1)_HANDOFF_TOP_ENV   = DESIGN=bier_frr RESULTS=$$(handoff_$(1)_TOP) SDC_FILE=$$(top_SDC) \
                         MACRO_LIBS="$$(filter $$(PLATFORM_DIR)/%,$$(top_MACRO_LIBS)) $$(handoff_$(1)_VIEWS)/bier_slice_ss.lib" \
                         HANDOFF=$$($(1)_HANDOFF)/bier_frr LOGS=$$($(1)_HANDOFF)/logs

.PHONY: handoff-$(1)
handoff-$(1): $$($(1)_HANDOFF_FILES)

# copies of the build
$$($(1)_HANDOFF)/bier_slice/bier_slice.odb: $$(handoff_$(1)_SLICE)/6_final.odb
	$$(handoff_copy)
$$($(1)_HANDOFF)/bier_slice/bier_slice.v: $$(handoff_$(1)_SLICE)/6_final.v
	$$(handoff_copy)
$$($(1)_HANDOFF)/bier_slice/bier_slice.lef: $$(handoff_$(1)_VIEWS)/bier_slice.lef
	$$(handoff_copy)
$$($(1)_HANDOFF)/bier_slice/bier_slice_%.lib: $$(handoff_$(1)_VIEWS)/bier_slice_%.lib
	$$(handoff_copy)
$$($(1)_HANDOFF)/bier_frr/bier_frr.odb: $$(handoff_$(1)_TOP)/6_final.odb
	$$(handoff_copy)
$$($(1)_HANDOFF)/bier_frr/bier_frr.gds: $$(handoff_$(1)_TOP)/6_final.gds
	$$(handoff_copy)
$$($(1)_HANDOFF)/bier_frr/bier_frr.v: $$(handoff_$(1)_TOP)/6_final.v
	$$(handoff_copy)

# SPEF of each corner: ASAP7 has one set of RC rules, so each level is
# extracted once and the SS, TT and FF files are copies of that extraction.
$$($(1)_HANDOFF)/bier_slice/bier_slice_%.spef: $$(handoff_$(1)_SLICE)/6_final.spef
	$$(handoff_copy)
$$($(1)_HANDOFF)/bier_frr/bier_frr_%.spef: $$(handoff_$(1)_TOP)/6_final.spef
	$$(handoff_copy)

# SDC of each mode, and the top's views, a session each
$$($(1)_HANDOFF)/stamps/bier_slice: $$(handoff_$(1)_SLICE)/6_final.odb $$(handoff_$(1)_SLICE)/6_final.spef \
    $$(slice_SDC) flow/handoff_views.tcl flow/read_libraries.tcl FORCE
	$$(call stamp,$$^,$$(PNR_VERSION) $$($(1)_HANDOFF_SLICE_ENV))

$$($(1)_HANDOFF)/stamps/bier_frr: $$(handoff_$(1)_TOP)/6_final.odb $$(handoff_$(1)_TOP)/6_final.spef $$(top_SDC) \
    $$(HANDOFF_CORNERS:%=$$(handoff_$(1)_VIEWS)/bier_slice_%.lib) flow/handoff_views.tcl flow/read_libraries.tcl FORCE
	$$(call stamp,$$^,$$(PNR_VERSION) $$($(1)_HANDOFF_TOP_ENV))

$$($(1)_HANDOFF)/bier_slice/bier_slice_%.sdc: $$($(1)_HANDOFF)/stamps/bier_slice
	mkdir -p $$(@D) $$(handoff_logs)
	env HANDOFF_VIEW=sdc SIGNOFF_MODE=$$* CORNER=ss $$($(1)_HANDOFF_SLICE_ENV) $$(handoff_session)

$$($(1)_HANDOFF)/bier_frr/bier_frr_%.sdc: $$($(1)_HANDOFF)/stamps/bier_frr
	mkdir -p $$(@D) $$(handoff_logs)
	env HANDOFF_VIEW=sdc SIGNOFF_MODE=$$* CORNER=ss $$($(1)_HANDOFF_TOP_ENV) $$(handoff_session)

$$($(1)_HANDOFF)/bier_frr/bier_frr_%.lib: $$($(1)_HANDOFF)/stamps/bier_frr
	mkdir -p $$(@D) $$(handoff_logs)
	env HANDOFF_VIEW=model SIGNOFF_MODE=func CORNER=$$* $$($(1)_HANDOFF_TOP_ENV) $$(handoff_session)

$$($(1)_HANDOFF)/bier_frr/bier_frr.lef: $$($(1)_HANDOFF)/bier_frr/bier_frr_ss.lib

# pin order against the committed pin-order files, which both revisions share
$$($(1)_HANDOFF)/pin_order/pass: $$(handoff_$(1)_SLICE)/6_final.def $$(handoff_$(1)_TOP)/6_final.def \
    doc/pin_order_bier_slice.csv doc/pin_order_bier_frr.csv scripts/pin_order.py
	mkdir -p $$(@D)
	python3 scripts/pin_order.py $$(handoff_$(1)_SLICE)/6_final.def --same-as doc/pin_order_bier_slice.csv
	python3 scripts/pin_order.py $$(handoff_$(1)_TOP)/6_final.def --same-as doc/pin_order_bier_frr.csv
	touch $$@
endef

$(foreach revision,base eco,$(eval $(call HANDOFF_RULES,$(revision))))

.PHONY: handoff pin-order
handoff: handoff-base handoff-eco

# The pin-order files come from the base, whose pins the ECO keeps.
pin-order:
	python3 scripts/pin_order.py $(slice_DIR)/6_final.def -o doc/pin_order_bier_slice.csv
	python3 scripts/pin_order.py $(top_DIR)/6_final.def -o doc/pin_order_bier_frr.csv
