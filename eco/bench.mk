# ============================================================================
# bench.mk  Bench, mutants and coverage of release 1.3
# ============================================================================

ECO_BENCH_CHECKS   := lock,design,bench,mutants,coverage

.PHONY: check-bench-r13
check-bench-r13:
	$(MAKE) --no-print-directory eco-sources
	signoff run $(ECO_SIGNOFF_CONFIG) --only $(ECO_BENCH_CHECKS) --out build/signoff_ci_r13 -j $(BENCH_CORES)
