# ============================================================================
# Makefile  synthesis, layout and checks of spr
# ============================================================================

THREADS ?= 8
include tools/tools.mk

RTL       := $(sort $(wildcard rtl/*.sv))
FUNC_SDC  := constraints/func.sdc
CONFIG    := signoff/spr.toml

FLOW      := build/flow
SYNTH     := $(FLOW)/synth
LAYOUT    := $(FLOW)/layout
STAMPS    := $(FLOW)/stamps

export SPR_RTL := $(RTL)

.DELETE_ON_ERROR:
.PHONY: all ci synth floorplan place cts route equiv early check-floorplan picture \
        bench signoff validate versions clean-flow

all: place

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------

# $(call stamp,NAME,FILES) names a file whose date moves only when the
# content of FILES does, so a stage reruns on a real change alone. Each
# stage is made by its own make call, which hashes the outputs of the stage
# before it once they exist.
stamp = $(shell mkdir -p $(STAMPS) && sha256sum $(2) > $(STAMPS)/$(1).new 2>/dev/null; \
          if cmp -s $(STAMPS)/$(1).new $(STAMPS)/$(1); then rm -f $(STAMPS)/$(1).new; \
          else mv $(STAMPS)/$(1).new $(STAMPS)/$(1); fi; echo $(STAMPS)/$(1))

SYNTH_SOURCES     := $(RTL) $(FUNC_SDC) tools/synth.tcl
FLOORPLAN_SOURCES := flow/setup.tcl flow/checks.tcl flow/floorplan.tcl flow/pdn.tcl flow/scan_swap.tcl $(FUNC_SDC)
PLACE_SOURCES     := flow/setup.tcl flow/checks.tcl flow/place.tcl flow/scan_stitch.tcl flow/report_place.tcl $(FUNC_SDC)
CTS_SOURCES       := flow/setup.tcl flow/checks.tcl flow/cts.tcl $(FUNC_SDC)
ROUTE_SOURCES     := flow/setup.tcl flow/checks.tcl flow/route.tcl $(FUNC_SDC)

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

synth:
	@$(MAKE) --no-print-directory $(SYNTH)/spr.v

floorplan: synth
	@$(MAKE) --no-print-directory $(LAYOUT)/2_floorplan.def

place: floorplan
	@$(MAKE) --no-print-directory $(LAYOUT)/3_place.def

cts: place
	@$(MAKE) --no-print-directory $(LAYOUT)/4_cts.def

route: cts
	@$(MAKE) --no-print-directory $(LAYOUT)/5_route.def

$(SYNTH)/spr.v: $(call stamp,synth,$(SYNTH_SOURCES))
	rm -rf $(SYNTH) && mkdir -p $(SYNTH)
	$(call synthesize,$(SYNTH),$(FUNC_SDC)) > $(SYNTH)/synth.log 2>&1 || (tail -20 $(SYNTH)/synth.log; false)
	@grep -h 'FLOW-040' $(SYNTH)/synth.log | cut -c1-200

$(LAYOUT)/2_floorplan.def: $(call stamp,floorplan,$(FLOORPLAN_SOURCES) $(wildcard $(SYNTH)/spr.v))
	mkdir -p $(LAYOUT)
	$(call layout,flow/floorplan.tcl,$(LAYOUT),$(SYNTH)/spr.v,$(FUNC_SDC)) > $(LAYOUT)/2_floorplan.log 2>&1 \
	    || (grep -E 'Error|ERROR|flow check' $(LAYOUT)/2_floorplan.log; false)
	@grep -E '^floorplan:|flow check|scan swap' $(LAYOUT)/2_floorplan.log

$(LAYOUT)/3_place.def: $(call stamp,place,$(PLACE_SOURCES) $(wildcard $(LAYOUT)/2_floorplan.def))
	$(call layout,flow/place.tcl,$(LAYOUT),$(SYNTH)/spr.v,$(FUNC_SDC)) > $(LAYOUT)/3_place.log 2>&1 \
	    || (grep -E 'Error|ERROR|flow check|Warning: ' $(LAYOUT)/3_place.log | head -40; false)
	@grep -E '^place:|scan stitch|flow check|GRT-9010' $(LAYOUT)/3_place.log
	@cat $(LAYOUT)/3_place_report.txt | grep -E '^(setup|cells|density)'

$(LAYOUT)/4_cts.def: $(call stamp,cts,$(CTS_SOURCES) $(wildcard $(LAYOUT)/3_place.def))
	$(call layout,flow/cts.tcl,$(LAYOUT),$(SYNTH)/spr.v,$(FUNC_SDC)) > $(LAYOUT)/4_cts.log 2>&1 \
	    || (grep -E 'Error|ERROR|flow check' $(LAYOUT)/4_cts.log; false)

$(LAYOUT)/5_route.def: $(call stamp,route,$(ROUTE_SOURCES) $(wildcard $(LAYOUT)/4_cts.def))
	$(call layout,flow/route.tcl,$(LAYOUT),$(SYNTH)/spr.v,$(FUNC_SDC)) > $(LAYOUT)/5_route.log 2>&1 \
	    || (grep -E 'Error|ERROR|flow check' $(LAYOUT)/5_route.log; false)

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# The placed netlist against the RTL, scan held off
equiv: place
	$(call equivalence,$(LAYOUT)/3_place.v,$(SYNTH)/hints,$(FLOW)/equiv)

# Constraints and taps of the placed layout in every mode and corner
early: place
	signoff run $(CONFIG) --early $(LAYOUT)/3_place.def

check-floorplan: place
	python3 scripts/check_floorplan.py --def $(LAYOUT)/3_place.def --floorplan $(LAYOUT)/2_floorplan.def \
	    --setup flow/setup.tcl
	python3 scripts/bank_row_tracks.py --guides $(LAYOUT)/3_place.guide --regions $(LAYOUT)/regions.txt

bench:
	signoff run $(CONFIG) --only lock,design,bench --out build/signoff-bench

validate:
	signoff validate $(CONFIG)

picture: place
	SPR_DEF=$(LAYOUT)/3_place.def SPR_IMAGE=runs/placed.png QT_QPA_PLATFORM=offscreen \
	    openroad -exit flow/picture.tcl > $(LAYOUT)/picture.log 2>&1

ci: validate bench place equiv early check-floorplan

signoff: route
	signoff run $(CONFIG)

versions:
	@$(tool_versions)

clean-flow:
	rm -rf $(FLOW)
