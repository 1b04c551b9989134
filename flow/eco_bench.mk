# Release 2.2 bench and model tests

ECO_BENCH_CORES ?= 4
ECO_BENCH_OUT = build/signoff/epc_top_eco_160.bench
ECO_MUTANTS_OUT = build/signoff/epc_top_eco_160.mutants

.PHONY: eco-bench eco-model-test eco-mutants

# Run the patched bench on the patched RTL at 6.25 ns
eco-bench: eco-sources
	signoff run signoff/epc_top_eco_160.toml --only lock,design,bench --out $(ECO_BENCH_OUT) -j $(ECO_BENCH_CORES)

# Run the patched model tests in the copy
# Only the model's tests run there, because the checks' tests read scripts/,
# which the copy leaves out. The copy's replay cases are held to what its
# own generator writes.
eco-model-test: eco-sources
	cd $(ECO_SRC) && python3 -m pytest -q -p no:cacheprovider tests/test_model*.py

# Draw mutants on the patched RTL
eco-mutants: eco-sources
	signoff run signoff/epc_top_eco_160.toml --only mutants --out $(ECO_MUTANTS_OUT) -j $(ECO_BENCH_CORES)
