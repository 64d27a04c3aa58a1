# ============================================================================
# simulator.mk  testbench runs in the four-state simulator
# ============================================================================

POPPY            ?= poppy
POPPY_BENCH_DIR  ?= build/bench/poppy
POPPY_RTL         = $(wildcard rtl/*.sv) $(wildcard tb/models/*.v)
POPPY_OPTIONS     = --timescale 1ns/1ps --threads 2 --build-threads 2 --cache $(POPPY_BENCH_DIR)/cache

# Every run of scripts/run_bench.sh, the engine bench and the SRAM wrapper
# bench, judged by the last line
.PHONY: bench-four-state
bench-four-state:
	@mkdir -p $(POPPY_BENCH_DIR)
	@{ scripts/run_bench.sh --runs; echo engine; echo sram_wrapper; } | { \
	  failed=0; \
	  while read -r args; do \
	    name=$$(echo "$$args" | sed 's/+//g; s/ /,/g'); \
	    if [ "$$args" = engine ]; then \
	      $(POPPY) sim $(POPPY_RTL) tb/engine_tb.sv --top engine_tb $(POPPY_OPTIONS) \
	        +period_ns=0.889 > $(POPPY_BENCH_DIR)/$$name.log 2>&1; \
	    elif [ "$$args" = sram_wrapper ]; then \
	      $(POPPY) sim rtl/spr_sram_256x128.sv rtl/spr_sram_256x64.sv $(wildcard tb/models/*.v) \
	        tb/sram_wrapper_tb.sv --top sram_wrapper_tb $(POPPY_OPTIONS) > $(POPPY_BENCH_DIR)/$$name.log 2>&1; \
	    else \
	      $(POPPY) sim $(POPPY_RTL) -f tb/spr_tb.f --top spr_tb $(POPPY_OPTIONS) \
	        $$args +period_ns=0.889 > $(POPPY_BENCH_DIR)/$$name.log 2>&1; \
	    fi; \
	    last=$$(grep -v '^- ' $(POPPY_BENCH_DIR)/$$name.log | tail -n 1); \
	    printf '%-28s %s\n' "$$name" "$$last"; \
	    [ "$$last" = "BENCH PASS" ] || failed=$$((failed + 1)); \
	  done; \
	  [ $$failed = 0 ]; \
	}

# ----------------------------------------------------------------------------
# Known handshakes after reset
# ----------------------------------------------------------------------------

# Four-state run of the RTL with idle inputs. KNOWN_RTL names another copy
# of the RTL to judge.
KNOWN_RTL ?= $(wildcard rtl/*.sv)
KNOWN_DIR ?= build/scripts/known

.PHONY: reset-known
reset-known:
	@mkdir -p $(KNOWN_DIR)
	@$(POPPY) sim $(KNOWN_RTL) $(wildcard tb/models/*.v) tb/reset_known_tb.sv --top reset_known_tb \
	    --timescale 1ns/1ps --threads 2 --build-threads 2 --cache $(KNOWN_DIR)/cache +period_ns=0.889 \
	    > $(KNOWN_DIR)/reset_known.log 2>&1; \
	  status=$$?; \
	  grep -m 5 '^ERROR' $(KNOWN_DIR)/reset_known.log; \
	  last=$$(grep -E '^KNOWN (PASS|FAIL)' $(KNOWN_DIR)/reset_known.log | tail -n 1); \
	  echo "reset-known: $${last:-no verdict in $(KNOWN_DIR)/reset_known.log}"; \
	  case "$$last" in "KNOWN PASS"*) [ $$status = 0 ] ;; *) false ;; esac

# ----------------------------------------------------------------------------
# Values that cross between the clock domains on reset
# ----------------------------------------------------------------------------

# Reset runs of the top testbench beside the domain check, which reads
# registers inside the block and so stays out of the top testbench. A run
# passes with both verdicts. DOMAIN_RTL names another copy of the RTL.
DOMAIN_RTL  ?= $(wildcard rtl/*.sv)
DOMAIN_DIR  ?= build/scripts/domain
DOMAIN_RUNS  = +test=resets,+seed=1 +test=resets,+seed=2 +test=axi

.PHONY: reset-domain
reset-domain:
	@mkdir -p $(DOMAIN_DIR)
	@failed=0; \
	  for run in $(DOMAIN_RUNS); do \
	    name=$$(echo "$$run" | sed 's/+//g'); \
	    log=$(DOMAIN_DIR)/$$name.log; \
	    $(POPPY) sim $(DOMAIN_RTL) $(wildcard tb/models/*.v) -f tb/spr_tb.f tb/reset_domain_check.sv \
	        tb/reset_domain_tb.sv --top reset_domain_tb --timescale 1ns/1ps --threads 2 --build-threads 2 \
	        --cache $(DOMAIN_DIR)/cache $$(echo "$$run" | tr , ' ') +period_ns=0.889 > $$log 2>&1; \
	    status=$$?; \
	    bench=$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -n 1); \
	    domain=$$(grep -E '^DOMAIN (PASS|FAIL)' $$log | tail -n 1); \
	    printf '%-22s %s, %s\n' "$$name" "$${bench:-no bench verdict}" "$${domain:-no domain verdict}"; \
	    case "$$status $$bench $$domain" in \
	      "0 BENCH PASS DOMAIN PASS"*) ;; \
	      *) grep -m 5 -E '^ERROR|: error:' $$log | sed 's/^/    /'; failed=$$((failed + 1)) ;; \
	    esac; \
	  done; \
	  [ $$failed = 0 ]
