# ============================================================================
# scan.mk  scan shift simulation of the layout netlist
# ============================================================================

POPPY       ?= poppy
SCAN_DIR    ?= build/scripts/scan
SCAN_LAYOUT ?= build/flow/layout
SCAN_CHAINS ?= $(SCAN_LAYOUT)/scan_chains.txt
SCAN_SEED   ?= 1
SCAN_KIT    := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SCAN_MODELS := $(SCAN_DIR)/cells_R.v $(SCAN_DIR)/cells_L.v $(SCAN_DIR)/cells_SL.v

# The newest netlist of the layout: routed, clock tree or placed. The clock
# tree netlist is written from its database only when that is the newest.
SCAN_NETLIST ?= $(shell ls -t $(SCAN_LAYOUT)/6_final.v $(SCAN_LAYOUT)/4_cts.odb $(SCAN_LAYOUT)/3_place.v 2>/dev/null \
                  | head -n 1 | sed 's|.*/4_cts\.odb$$|$(SCAN_DIR)/4_cts.v|')

# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------

# The kit models RVT cells alone, so the LVT and SLVT cells are renamed
# copies in the build folder. The project's own models of the reset flop and
# the clock gate stand in for the kit's.
$(SCAN_DIR)/cells_%.v: $(SCAN_KIT)/asap7sc7p5t_SEQ_RVT_TT_220101.v
	@mkdir -p $(SCAN_DIR)
	sed -E 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' $(SCAN_KIT)/asap7sc7p5t_AO_RVT_TT_201020.v \
	    $(SCAN_KIT)/asap7sc7p5t_INVBUF_RVT_TT_201020.v $(SCAN_KIT)/asap7sc7p5t_OA_RVT_TT_201020.v \
	    $(SCAN_KIT)/asap7sc7p5t_SIMPLE_RVT_TT_201020.v $< $(SCAN_KIT)/empty.v \
	  | sed -E '/^module (DFFASRHQNx1|ICGx1)_ASAP7_75t_R /,/^endmodule/d' > $@

$(SCAN_DIR)/4_cts.v: $(SCAN_LAYOUT)/4_cts.odb
	@mkdir -p $(SCAN_DIR)
	printf 'read_db %s\nwrite_verilog %s\n' $< $@ > $(SCAN_DIR)/write_cts.tcl
	laypnr -exit $(SCAN_DIR)/write_cts.tcl > $(SCAN_DIR)/write_cts.log 2>&1

# ----------------------------------------------------------------------------
# Shift
# ----------------------------------------------------------------------------

# The RVT models go first, because they define the primitives that the
# renamed copies share. The run is judged by the bench's verdict line.
.PHONY: scan-shift
scan-shift: $(SCAN_MODELS) $(SCAN_NETLIST)
	@echo "scan-shift: $(SCAN_NETLIST) with $(SCAN_CHAINS)"
	@$(POPPY) sim $(SCAN_MODELS) $(wildcard tb/models/*.v) $(SCAN_NETLIST) tb/scan_shift_tb.sv \
	    --top scan_shift_tb -nospecify --timescale 1ns/1ps --threads 2 --build-threads 2 \
	    --cache $(SCAN_DIR)/cache +chains=$(SCAN_CHAINS) +seed=$(SCAN_SEED) > $(SCAN_DIR)/scan_shift.log 2>&1; \
	  status=$$?; \
	  grep -E '^chain ' $(SCAN_DIR)/scan_shift.log; \
	  grep -m 5 '^ERROR' $(SCAN_DIR)/scan_shift.log; \
	  last=$$(grep -E '^SCAN (PASS|FAIL)' $(SCAN_DIR)/scan_shift.log | tail -n 1); \
	  echo "scan-shift: $${last:-no verdict in $(SCAN_DIR)/scan_shift.log}"; \
	  case "$$last" in "SCAN PASS"*) [ $$status = 0 ] ;; *) false ;; esac
