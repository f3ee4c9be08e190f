# Checks outside the flow: models and the testbench

.PHONY: model bench

# Murphi models of the message protocol and the slice pipeline (not in CI)
model:
	scripts/run_models.sh

# Every run of the top-level testbench on the RTL
bench:
	tb/run.sh
