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
ECO       := build/eco

export SPR_RTL := $(RTL)

.DELETE_ON_ERROR:
.PHONY: all ci synth floorplan place cts route gds ir handoff equiv early check-floorplan layout-figures picture area-breakdown \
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
FLOORPLAN_SOURCES := flow/setup.tcl tools/layout_hooks.tcl flow/checks.tcl flow/floorplan.tcl flow/pdn.tcl flow/scan_swap.tcl $(FUNC_SDC)
PLACE_SOURCES     := flow/setup.tcl tools/layout_hooks.tcl flow/checks.tcl flow/place.tcl flow/scan_stitch.tcl flow/report_place.tcl $(FUNC_SDC)
CTS_SOURCES       := flow/setup.tcl tools/layout_hooks.tcl flow/checks.tcl flow/reports.tcl flow/cts.tcl $(FUNC_SDC)
ROUTE_SOURCES     := flow/setup.tcl tools/layout_hooks.tcl flow/checks.tcl flow/reports.tcl flow/route.tcl $(FUNC_SDC)
GDS_SOURCES       := flow/gds.py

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

$(SYNTH)/spr.v: $(call stamp,synth,$(SYNTH_SOURCES))
	rm -rf $(SYNTH) && mkdir -p $(SYNTH)
	$(call synthesize,$(SYNTH),$(FUNC_SDC)) > $(SYNTH)/synth.log 2>&1 || (tail -20 $(SYNTH)/synth.log; false)
	@$(call synthesis_summary,$(SYNTH))

$(LAYOUT)/2_floorplan.def: $(call stamp,floorplan,$(FLOORPLAN_SOURCES) $(wildcard $(SYNTH)/spr.v))
	mkdir -p $(LAYOUT)
	$(call layout,flow/floorplan.tcl,$(LAYOUT),$(SYNTH)/spr.v,$(FUNC_SDC)) > $(LAYOUT)/2_floorplan.log 2>&1 \
	    || (grep -E 'Error|ERROR|flow check' $(LAYOUT)/2_floorplan.log; false)
	@grep -E '^floorplan:|flow check|scan swap' $(LAYOUT)/2_floorplan.log

$(LAYOUT)/3_place.def: $(call stamp,place,$(PLACE_SOURCES) $(wildcard $(LAYOUT)/2_floorplan.def))
	$(call layout,flow/place.tcl,$(LAYOUT),$(SYNTH)/spr.v,$(FUNC_SDC)) > $(LAYOUT)/3_place.log 2>&1 \
	    || (grep -E 'Error|ERROR|flow check|Warning: ' $(LAYOUT)/3_place.log | head -40; false)
	@grep -E '^place:|scan stitch|flow check|$(overflow_message)' $(LAYOUT)/3_place.log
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

HANDOFF      := build/handoff
VIEW_CORNERS := slow typ fast
HANDOFF_JOBS ?= 2

.PHONY: handoff-closed handoff-eco handoff-views handoff-fault handoff-excerpt

handoff: handoff-closed handoff-eco

# The views of one database are made by a make call of their own, which
# names the database's folder in DATABASE and the views' folder in VIEWS.
handoff-closed: gds
	@$(MAKE) --no-print-directory -j$(HANDOFF_JOBS) handoff-views \
	    DATABASE=$(LAYOUT) VIEWS=$(HANDOFF)/closed VT_RECOVERY=0

handoff-eco: eco
	@$(MAKE) --no-print-directory -j$(HANDOFF_JOBS) handoff-views \
	    DATABASE=$(ECO) VIEWS=$(HANDOFF)/eco VT_RECOVERY=1

# $(call check_views,SDC,WORK_DIR,LIBERTY_FILES,LEF) checks the views
# against the routed block in DATABASE. It reads the constraints of one
# mode back alone and compares them with the timer's own writing of the
# mode's constraints, work/MODE_written.sdc beside them.
check_views = SPR_LIBERTY="$(strip $(3))" SPR_LEF="$(strip $(4))" SPR_WORK=$(2) \
              SPR_REFERENCE=$(dir $(1))work/$(basename $(notdir $(1)))_written.sdc \
              $(call layout,scripts/check_views.tcl,$(DATABASE),,$(1)) \
              > $(2)/check_$(basename $(notdir $(1))).log 2>&1

ifdef VIEWS

VIEW_WORK := $(VIEWS)/work
VIEW_LIBS := $(VIEW_CORNERS:%=$(VIEWS)/spr_func_%.lib)
VIEW_SPEF := $(VIEW_CORNERS:%=$(VIEWS)/spr_%.spef)
VIEW_SDC  := $(VIEWS)/func.sdc $(VIEWS)/shift.sdc
SESSION   := $(DATABASE)/6_final.odb flow/setup.tcl

handoff-views: $(VIEWS)/check.txt
	@cat $(VIEWS)/vt_mix.txt $<

$(VIEW_WORK):
	mkdir -p $@

$(VIEWS)/spr.gds: $(DATABASE)/6_final.gds | $(VIEW_WORK)
	cp $< $@

$(VIEWS)/spr.v: $(DATABASE)/6_final.v | $(VIEW_WORK)
	cp $< $@

$(VIEWS)/spr.lef: $(SESSION) flow/handoff_lef.tcl | $(VIEW_WORK)
	SPR_VIEWS=$(VIEWS) $(call layout,flow/handoff_lef.tcl,$(DATABASE),,$(FUNC_SDC)) \
	    > $(VIEW_WORK)/lef.log 2>&1 || (tail -n 20 $(VIEW_WORK)/lef.log; false)

# Each corner's session loads that corner alone.
$(VIEWS)/spr_func_%.lib $(VIEWS)/spr_%.spef: $(SESSION) flow/handoff.tcl $(FUNC_SDC) | $(VIEW_WORK)
	SPR_CORNER=$* SPR_VIEWS=$(VIEWS) $(call layout,flow/handoff.tcl,$(DATABASE),,$(FUNC_SDC)) \
	    > $(VIEW_WORK)/corner_$*.log 2>&1 || (grep -E 'Error|ERROR' $(VIEW_WORK)/corner_$*.log; false)

$(VIEWS)/%.sdc: $(SESSION) $(DATABASE)/6_final.spef flow/handoff_sdc.tcl constraints/%.sdc | $(VIEW_WORK)
	SPR_VIEWS=$(VIEWS) $(call layout,flow/handoff_sdc.tcl,$(DATABASE),,constraints/$*.sdc) \
	    > $(VIEW_WORK)/sdc_$*.log 2>&1 || (grep -E 'Error|ERROR' $(VIEW_WORK)/sdc_$*.log; false)

$(VIEWS)/vt_mix.txt: $(DATABASE)/6_final.odb scripts/vt_mix.tcl | $(VIEW_WORK)
	@SPR_DESIGN=$< SPR_VT_RECOVERY=$(VT_RECOVERY) \
	    $(call layout,scripts/vt_mix.tcl,$(VIEW_WORK),,$(FUNC_SDC)) > $(VIEW_WORK)/vt_mix.log 2>&1; \
	  status=$$?; \
	  { echo "database $(DATABASE)"; sed -n '/^vt mix of/,$$p' $(VIEW_WORK)/vt_mix.log; } > $@; \
	  [ $$status = 0 ] || { cat $@; false; }

$(VIEWS)/check.txt: $(VIEWS)/spr.gds $(VIEWS)/spr.v $(VIEWS)/spr.lef $(VIEW_LIBS) $(VIEW_SPEF) $(VIEW_SDC) \
                    $(VIEWS)/vt_mix.txt scripts/check_views.tcl
	@failed=0; \
	  $(call check_views,$(VIEWS)/func.sdc,$(VIEW_WORK),$(VIEW_LIBS),$(VIEWS)/spr.lef) || failed=1; \
	  $(call check_views,$(VIEWS)/shift.sdc,$(VIEW_WORK),,) || failed=1; \
	  grep -h -E '^(check|FAIL|Error)' $(VIEW_WORK)/check_func.log $(VIEW_WORK)/check_shift.log > $@.new; \
	  [ $$failed = 0 ] || { cat $@.new; false; }
	@mv $@.new $@

endif

# Excerpts of both databases' views for the run record
handoff-excerpt:
	python3 scripts/handoff_excerpt.py $(HANDOFF) > runs/handoff_excerpt.rst

# The check must fail on a copy of the closed database's views in which the
# typical Liberty view lacks md_valid, the abstract lacks scan_out[3] and
# the functional constraints lack the largest input delay of md_ready.
FAULT := $(HANDOFF)/fault

handoff-fault: DATABASE = $(LAYOUT)
handoff-fault:
	rm -rf $(FAULT) && mkdir -p $(FAULT)/work
	python3 scripts/drop_view_pin.py $(HANDOFF)/closed/spr_func_typ.lib md_valid > $(FAULT)/spr_func_typ.lib
	python3 scripts/drop_view_pin.py $(HANDOFF)/closed/spr.lef 'scan_out[3]' > $(FAULT)/spr.lef
	grep -v '^set_input_delay .* -max .*{md_ready}' $(HANDOFF)/closed/func.sdc > $(FAULT)/func.sdc
	cp $(HANDOFF)/closed/work/func_written.sdc $(FAULT)/work/
	@$(call check_views,$(FAULT)/func.sdc,$(FAULT), \
	      $(HANDOFF)/closed/spr_func_slow.lib $(FAULT)/spr_func_typ.lib $(HANDOFF)/closed/spr_func_fast.lib, \
	      $(FAULT)/spr.lef); \
	  status=$$?; \
	  grep -E '^(check|FAIL|Error)' $(FAULT)/check_func.log; \
	  [ $$status != 0 ] && grep -q 'md_valid is missing' $(FAULT)/check_func.log \
	      && grep -q 'scan_out\[3\] is missing' $(FAULT)/check_func.log \
	      && grep -q 'lacks: set_input_delay .*md_ready' $(FAULT)/check_func.log \
	      && echo "handoff-fault: the check failed on all three faults, as it must"

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# The placed netlist against the RTL, scan held off
equiv: place
	$(call equivalence,$(LAYOUT)/3_place.v,$(SYNTH)/hints,$(FLOW)/equiv)

# Constraints and taps of the placed layout in every mode and corner
early: place
	signoff run $(CONFIG) -j $(THREADS) --early $(LAYOUT)/3_place.def

check-floorplan: place
	python3 scripts/check_floorplan.py --def $(LAYOUT)/3_place.def --floorplan $(LAYOUT)/2_floorplan.def \
	    --setup flow/setup.tcl
	python3 scripts/bank_row_tracks.py --guides $(LAYOUT)/3_place.guide --regions $(LAYOUT)/regions.txt

# Cell count, busiest 10 um windows and the pass-through crossing of the
# placed and the routed layout, each with its own global route
layout-figures: route
	@for stage in 3_place:3_place 6_final:5_route; do \
	    SPR_DESIGN=$(LAYOUT)/$${stage%%:*}.odb SPR_GUIDE=$(LAYOUT)/$${stage##*:}.guide \
	    SPR_NORTH_Y0=$$(awk '$$1 == "north_band" { print $$3 }' $(LAYOUT)/regions.txt) \
	    $(call layout,scripts/layout_figures.tcl,$(LAYOUT),,$(FUNC_SDC)) > $(LAYOUT)/figures_$${stage%%:*}.log 2>&1 \
	        || { tail -5 $(LAYOUT)/figures_$${stage%%:*}.log; exit 1; }; \
	    echo "$${stage%%:*}:"; grep '^figures:' $(LAYOUT)/figures_$${stage%%:*}.log; \
	    python3 scripts/bank_row_tracks.py --guides $(LAYOUT)/$${stage##*:}.guide --regions $(LAYOUT)/regions.txt | tail -n 1; \
	done

bench:
	@$(MAKE) --no-print-directory bench-sources bench-goals

.PHONY: bench-sources bench-goals

# Coverage and mutants need the sources alone, so they run beside the flow.
bench-sources:
	signoff run $(CONFIG) -j $(THREADS) --only lock,design,coverage,mutants --out build/signoff-bench

# The goals take the throughput from the bench runs and the die area from
# the placement check, here on the placed layout in place of the routed one.
bench-goals: place
	signoff run $(CONFIG) -j $(THREADS) --only bench,placement,goals -D layout=$(LAYOUT)/3_place.def -D stage=placed \
	    --out build/signoff-goals

validate:
	signoff validate $(CONFIG)

# Cells, area and power of the netlist and the routed layout by cause
# (runs/area_recovery.rst). POWER may name the power/instances.tsv of a
# sign-off run on the same layout, and BREAKDOWN_DEF another routed DEF.
BREAKDOWN_DEF ?= $(LAYOUT)/6_final.def

area-breakdown: route
	python3 scripts/area_breakdown.py --verilog $(SYNTH)/spr.v --def $(BREAKDOWN_DEF) $(if $(POWER),--power $(POWER))

picture: picture-placed picture-routed

picture-placed: place
	python3 scripts/unit_colours.py $(LAYOUT)/3_place.def > $(LAYOUT)/colours_placed.txt
	SPR_DEF=$(LAYOUT)/3_place.def SPR_COLOURS=$(LAYOUT)/colours_placed.txt SPR_IMAGE=runs/placed.png \
	    QT_QPA_PLATFORM=offscreen openroad -exit flow/picture.tcl > $(LAYOUT)/picture_placed.log 2>&1

picture-routed: route
	python3 scripts/unit_colours.py $(LAYOUT)/6_final.def > $(LAYOUT)/colours_routed.txt
	SPR_DEF=$(LAYOUT)/6_final.def SPR_COLOURS=$(LAYOUT)/colours_routed.txt SPR_IMAGE=runs/routed.png \
	    QT_QPA_PLATFORM=offscreen openroad -exit flow/picture.tcl > $(LAYOUT)/picture_routed.log 2>&1

.PHONY: ci-layout

# Two lanes of THREADS each, with the output of every target kept together.
# The long early run goes first, so that the short steps fill the lane that
# the source sign-off frees.
ci: validate
	@$(MAKE) --no-print-directory -j 2 -O bench-sources ci-layout

ci-layout: place early bench-goals equiv check-floorplan reset-domain


# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

include tools/simulator.mk
include tools/scan.mk

.PHONY: own-checks vt-mix clock-report signoff-closed signoff-eco signoff-release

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
# slow, typical and fast corners
clock-report:
	@mkdir -p $(SCRIPTS)/clock
	@failed=0; \
	  for corner in slow typical fast; do \
	    SPR_DESIGN=$(CLOCK_DESIGN) SPR_CORNER=$$corner SPR_WORK=$(SCRIPTS)/clock \
	        $(call layout,scripts/clock_report.tcl,$(SCRIPTS)/clock,,$(FUNC_SDC)) \
	        > $(SCRIPTS)/clock/clock_$$corner.log 2>&1 || failed=1; \
	    sed -n '/^clock report of/,$$p' $(SCRIPTS)/clock/clock_$$corner.log; \
	  done; \
	  [ $$failed = 0 ]

own-checks: scan-shift reset-known reset-domain vt-mix clock-report check-floorplan

# The command runs first and the own scripts after it, whatever it found.
# Its verdict OPEN leaves the block not signed off, as the last line says,
# but only FAIL or ERROR, or a failed script, fails the target.
SIGNOFF_JOBS  ?= 8
SIGNOFF_FLAGS ?= -j $(SIGNOFF_JOBS) --record

# Memory and swap together that a whole run needs at eight jobs, in GiB:
# the larger peak of runs 21 and 22, 67.2 GiB, with a margin
# (runs/signoff_memory.rst). A machine of 47 GiB needs swap. Runs at three
# and six jobs were ended for memory without it, and one job stayed within
# the memory as far as it ran but was too slow for a whole run.
SIGNOFF_NEED_GIB ?= 80

.PHONY: machine-check

machine-check:
	@python3 scripts/machine_need.py --need $(SIGNOFF_NEED_GIB) --what "a whole sign-off run at $(SIGNOFF_JOBS) jobs"

# $(call signoff_run,NAME,CONFIG,DATABASE,VT_RECOVERY,MORE_SETTINGS)
# The sampler beside the command keeps the memory in use every 5 s.
define signoff_run
	@mkdir -p build/signoff
	@{ signoff run $(2) $(SIGNOFF_FLAGS) --out build/signoff/$(1) & run=$$!; \
	   python3 scripts/memory_sampler.py build/signoff/$(1).memory.csv --pid $$run --out signoff/$(1) & \
	   wait $$run; echo $$? > build/signoff/$(1).status; wait; } 2>&1 | tee build/signoff/$(1).log
	@python3 scripts/memory_sampler.py build/signoff/$(1).memory.csv --summary | tee build/signoff/$(1).memory.txt
	@failed=0; \
	  [ "$$(cat build/signoff/$(1).status)" = 0 ] || failed=1; \
	  own=passed; \
	  rm -f build/signoff/$(1).own.failed; \
	  { $(MAKE) --no-print-directory -k own-checks VT_DESIGN=$(3) CLOCK_DESIGN=$(3) VT_RECOVERY=$(4) $(5) \
	      || touch build/signoff/$(1).own.failed; } 2>&1 | tee build/signoff/$(1).own.log; \
	  [ -e build/signoff/$(1).own.failed ] && own=failed; \
	  [ $$own = passed ] || failed=1; \
	  verdict=$$(grep -E '^SIGNOFF ' build/signoff/$(1).log | tail -n 1); \
	  state="not signed off"; \
	  case "$$verdict" in "SIGNOFF PASS"*) [ $$own = passed ] && state="signed off" ;; esac; \
	  echo "signoff $(1): $${verdict:-no verdict}, own scripts $$own, $$state"; \
	  [ $$failed = 0 ]
endef

# The machine is checked before the databases are built, and again before
# each run. The two runs follow each other, since each needs most of the
# machine.
signoff: machine-check gds eco
	@$(MAKE) --no-print-directory -k signoff-closed signoff-eco

# The release bars of the command, with nothing open, on both databases.
# A release run cannot record, so each configuration's figures must stand
# in runs/signoff.csv first.
signoff-release: machine-check
	@$(MAKE) --no-print-directory signoff SIGNOFF_FLAGS="-j $(SIGNOFF_JOBS) --release"

signoff-closed: machine-check gds
	$(call signoff_run,spr,$(CONFIG),$(ROUTED),0)

# The ECO database keeps the closed one's placement and scan chains, so the
# scan shift runs its netlist through the closed chains.
signoff-eco: machine-check eco
	$(call signoff_run,spr_eco,signoff/spr_eco.toml,$(ECO)/6_final.odb,1,SCAN_NETLIST=$(ECO)/6_final.v SCAN_DIR=build/scripts/scan_eco)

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
ECO_CLOSED  ?= $(LAYOUT)
ECO_SOURCES := flow/setup.tcl tools/layout_hooks.tcl flow/checks.tcl flow/reports.tcl flow/eco_leakage.tcl flow/leakage.tcl \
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
