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
HANDOFF   := $(FLOW)/handoff

export SPR_RTL := $(RTL)

.DELETE_ON_ERROR:
.PHONY: all ci synth floorplan place cts route gds ir handoff equiv early check-floorplan picture \
        picture-placed picture-routed bench signoff validate versions clean-flow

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
CTS_SOURCES       := flow/setup.tcl flow/checks.tcl flow/reports.tcl flow/cts.tcl $(FUNC_SDC)
ROUTE_SOURCES     := flow/setup.tcl flow/checks.tcl flow/reports.tcl flow/route.tcl $(FUNC_SDC)
GDS_SOURCES       := flow/gds.py
HANDOFF_SOURCES   := flow/setup.tcl flow/handoff.tcl constraints/func.sdc constraints/shift.sdc \
                     $(wildcard scripts/vt_mix.tcl)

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

gds: route
	@$(MAKE) --no-print-directory $(LAYOUT)/6_final.gds

handoff: gds
	@$(MAKE) --no-print-directory $(HANDOFF)/spr.gds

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
	@grep -E '^cts:|flow check' $(LAYOUT)/4_cts.log
	@grep -E '^(setup|hold|latency)' $(LAYOUT)/4_cts_report.txt

$(LAYOUT)/5_route.def: $(call stamp,route,$(ROUTE_SOURCES) $(wildcard $(LAYOUT)/4_cts.def))
	$(call layout,flow/route.tcl,$(LAYOUT),$(SYNTH)/spr.v,$(FUNC_SDC)) > $(LAYOUT)/5_route.log 2>&1 \
	    || (grep -E 'Error|ERROR|flow check' $(LAYOUT)/5_route.log; false)
	@grep -E 'flow check' $(LAYOUT)/5_route.log
	@grep -E '^(setup|hold|latency|limits)' $(LAYOUT)/6_final_report.txt
	@echo "route: $$(grep -c 'violation type' $(LAYOUT)/5_route_drc.rpt) DRC markers"

$(LAYOUT)/6_final.gds: $(call stamp,gds,$(GDS_SOURCES) $(wildcard $(LAYOUT)/6_final.def))
	$(PYTHON_EXE) flow/gds.py $(LAYOUT)/6_final.def $@ > $(LAYOUT)/6_final_gds.log 2>&1 \
	    || (tail -5 $(LAYOUT)/6_final_gds.log; false)
	@grep '^gds:' $(LAYOUT)/6_final_gds.log

# Static drop estimate of the routed layout under the assumed bumps
ir: gds
	mkdir -p $(LAYOUT)/ir
	SPR_STAGE=6_final SPR_OUT=$(LAYOUT)/ir \
	$(call layout,flow/ir.tcl,$(LAYOUT),$(SYNTH)/spr.v,$(FUNC_SDC)) > $(LAYOUT)/ir/ir.log 2>&1 \
	    || (tail -20 $(LAYOUT)/ir/ir.log; false)
	@grep '^ir:' $(LAYOUT)/ir/ir.log

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

# Each corner's timing view is written in a session that loads that corner
# alone. The abstract comes from the slow session.
$(HANDOFF)/spr.gds: $(call stamp,handoff,$(HANDOFF_SOURCES) $(wildcard $(LAYOUT)/6_final.gds))
	rm -rf $(HANDOFF) && mkdir -p $(HANDOFF)
	for corner in slow fast; do \
	    SPR_CORNER=$$corner SPR_HANDOFF=$(HANDOFF) \
	    $(call layout,flow/handoff.tcl,$(LAYOUT),$(LAYOUT)/6_final.v,$(FUNC_SDC)) > $(HANDOFF)/handoff_$$corner.log 2>&1 \
	        || { grep -E 'Error|ERROR' $(HANDOFF)/handoff_$$corner.log; exit 1; }; \
	done
	cp $(LAYOUT)/6_final.v $(HANDOFF)/spr.v
	cp constraints/func.sdc constraints/shift.sdc $(HANDOFF)/
	$(if $(wildcard scripts/vt_mix.tcl),SPR_DESIGN=$(LAYOUT)/6_final.odb \
	    $(call layout,scripts/vt_mix.tcl,$(LAYOUT),$(LAYOUT)/6_final.v,$(FUNC_SDC)) > $(HANDOFF)/vt_mix.txt 2>&1 \
	    || (cat $(HANDOFF)/vt_mix.txt; false),@echo "handoff: scripts/vt_mix.tcl is missing, no Vt-mix report")
	cp $(LAYOUT)/6_final.gds $@
	@ls $(HANDOFF)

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
	signoff run $(CONFIG) --only lock,design,bench,mutants,goals --out build/signoff-bench

validate:
	signoff validate $(CONFIG)

picture: picture-placed picture-routed

picture-placed: place
	SPR_DEF=$(LAYOUT)/3_place.def SPR_IMAGE=runs/placed.png QT_QPA_PLATFORM=offscreen \
	    openroad -exit flow/picture.tcl > $(LAYOUT)/picture_placed.log 2>&1

picture-routed: route
	SPR_DEF=$(LAYOUT)/6_final.def SPR_IMAGE=runs/routed.png QT_QPA_PLATFORM=offscreen \
	    openroad -exit flow/picture.tcl > $(LAYOUT)/picture_routed.log 2>&1

ci: validate bench place equiv early check-floorplan


# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

include tools/poppy.mk
include tools/scan.mk

.PHONY: own-checks vt-mix clock-report

SCRIPTS      := build/scripts
newest        = $(shell ls -t $(1) 2>/dev/null | head -n 1)
ROUTED        = $(call newest,$(LAYOUT)/6_final.odb $(LAYOUT)/5_route.odb)
VT_DESIGN    ?= $(call newest,$(LAYOUT)/6_final.odb $(LAYOUT)/5_route.odb $(LAYOUT)/4_cts.odb $(LAYOUT)/3_place.odb)
VT_RECOVERY  ?= 0
CLOCK_DESIGN ?= $(call newest,$(LAYOUT)/6_final.odb $(LAYOUT)/5_route.odb $(LAYOUT)/4_cts.odb)

# Cell shares by threshold flavour. VT_RECOVERY=1 adds the RVT floor that
# leakage recovery must reach.
vt-mix:
	@mkdir -p $(SCRIPTS)
	@SPR_DESIGN=$(VT_DESIGN) SPR_VT_RECOVERY=$(VT_RECOVERY) \
	    $(call layout,scripts/vt_mix.tcl,$(SCRIPTS),,$(FUNC_SDC)) > $(SCRIPTS)/vt_mix.log 2>&1; \
	  status=$$?; \
	  sed -n '/^vt mix of/,$$p' $(SCRIPTS)/vt_mix.log; \
	  [ $$status = 0 ]

# Insertion delay and skew of both clocks and of the port registers, at the
# slow and the fast corner
clock-report:
	@mkdir -p $(SCRIPTS)/clock
	@failed=0; \
	  for corner in slow fast; do \
	    SPR_DESIGN=$(CLOCK_DESIGN) SPR_CORNER=$$corner SPR_WORK=$(SCRIPTS)/clock \
	        $(call layout,scripts/clock_report.tcl,$(SCRIPTS)/clock,,$(FUNC_SDC)) \
	        > $(SCRIPTS)/clock/clock_$$corner.log 2>&1 || failed=1; \
	    sed -n '/^clock report of/,$$p' $(SCRIPTS)/clock/clock_$$corner.log; \
	  done; \
	  [ $$failed = 0 ]

own-checks: scan-shift reset-known vt-mix clock-report check-floorplan

# The command runs first and the own scripts after it, whatever it found.
# Its verdict OPEN leaves the block not signed off, as the last line says,
# but only FAIL or ERROR, or a failed script, fails this target.
signoff: gds
	@mkdir -p build/signoff
	@{ signoff run $(CONFIG) --out build/signoff/spr; echo $$? > build/signoff/spr.status; } 2>&1 \
	    | tee build/signoff/spr.log
	@failed=0; \
	  [ "$$(cat build/signoff/spr.status)" = 0 ] || failed=1; \
	  own=passed; \
	  $(MAKE) --no-print-directory -k own-checks VT_DESIGN=$(ROUTED) CLOCK_DESIGN=$(ROUTED) || own=failed; \
	  [ $$own = passed ] || failed=1; \
	  verdict=$$(grep -E '^SIGNOFF ' build/signoff/spr.log | tail -n 1); \
	  state="not signed off"; \
	  [ "$$verdict" = "SIGNOFF PASS" ] && [ $$own = passed ] && state="signed off"; \
	  echo "signoff: $${verdict:-no verdict}, own scripts $$own, $$state"; \
	  [ $$failed = 0 ]

versions:
	@$(tool_versions)

clean-flow:
	rm -rf $(FLOW)

# ----------------------------------------------------------------------------
# Leakage recovery ECO
# ----------------------------------------------------------------------------

# The ECO swaps threshold flavours on a copy of the closed layout in
# ECO_CLOSED, which is built first when it is this checkout's own. It needs
# no RTL or test change, so eco/ holds no patch.
ECO         := build/eco
ECO_CLOSED  ?= $(LAYOUT)
ECO_SOURCES := flow/setup.tcl flow/checks.tcl flow/reports.tcl flow/eco_leakage.tcl flow/leakage.tcl \
               flow/gds.py constraints/func.sdc constraints/shift.sdc

.PHONY: eco

eco: $(if $(filter $(LAYOUT),$(ECO_CLOSED)),gds)
	@$(MAKE) --no-print-directory $(ECO)/6_final.gds

# Leakage is reported at TT, sign-off's power corner, and at SS, before and
# after the swaps.
$(ECO)/6_final.gds: $(call stamp,eco,$(ECO_SOURCES) $(wildcard $(ECO_CLOSED)/6_final.def))
	rm -rf $(ECO) && mkdir -p $(ECO)
	SPR_CLOSED=$(ECO_CLOSED) $(call layout,flow/eco_leakage.tcl,$(ECO),$(ECO_CLOSED)/6_final.v,$(FUNC_SDC)) \
	    > $(ECO)/eco.log 2>&1 || (grep -E 'Error|ERROR|flow check|floor' $(ECO)/eco.log; false)
	@grep '^eco:' $(ECO)/eco.log
	for process in TT SS; do \
	    for layout in closed eco; do \
	        if [ $$layout = closed ]; then design=$(ECO_CLOSED)/6_final.odb; else design=$(ECO)/6_final.odb; fi; \
	        SPR_DESIGN=$$design SPR_PROCESS=$$process SPR_LABEL=$$layout \
	        $(call layout,flow/leakage.tcl,$(ECO),,$(FUNC_SDC)) > $(ECO)/leakage_$${process}_$$layout.log 2>&1 \
	            || { tail -5 $(ECO)/leakage_$${process}_$$layout.log; exit 1; }; \
	    done; \
	done
	{ printf '\n%-6s %-7s %10s %10s %10s %14s %14s %14s\n' corner layout 'cells mW' 'SRAMs mW' 'total mW' RVT LVT SLVT; \
	  cat $(ECO)/leakage_TT_closed.log $(ECO)/leakage_TT_eco.log $(ECO)/leakage_SS_closed.log $(ECO)/leakage_SS_eco.log \
	      | sed -n 's/^leakage //p'; } >> $(ECO)/6_final_report.txt
	$(PYTHON_EXE) flow/gds.py $(ECO)/6_final.def $@ > $(ECO)/6_final_gds.log 2>&1 \
	    || (tail -5 $(ECO)/6_final_gds.log; false)
	@grep '^gds:' $(ECO)/6_final_gds.log
	@cat $(ECO)/6_final_report.txt
