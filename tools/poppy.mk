# ============================================================================
# poppy.mk  testbench runs in the four-state simulator
# ============================================================================

POPPY            ?= poppy
POPPY_BENCH_DIR  ?= build/bench/poppy
POPPY_RTL         = $(wildcard rtl/*.sv) $(wildcard tb/models/*.v)
POPPY_OPTIONS     = --timescale 1ns/1ps --threads 2 --build-threads 2 --cache $(POPPY_BENCH_DIR)/cache

# Every run of scripts/run_bench.sh and the engine bench, judged by the last line
.PHONY: bench-poppy
bench-poppy:
	@mkdir -p $(POPPY_BENCH_DIR)
	@{ scripts/run_bench.sh --runs; echo engine; } | { \
	  failed=0; \
	  while read -r args; do \
	    name=$$(echo "$$args" | sed 's/+//g; s/ /,/g'); \
	    if [ "$$args" = engine ]; then \
	      $(POPPY) sim $(POPPY_RTL) tb/engine_tb.sv --top engine_tb $(POPPY_OPTIONS) \
	        +period_ns=0.889 > $(POPPY_BENCH_DIR)/$$name.log 2>&1; \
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
