# Checks outside the flow: models and the testbench

.PHONY: model bench rate

# Murphi models of the message protocol and the slice pipeline (not in CI)
model:
	scripts/run_models.sh

# Every run of the top-level testbench on the RTL
bench:
	tb/run.sh

# Lost transmit cycles by cause on the workload, seeds 1 to 12, each at 800 Mpps
rate:
	tests/rate/run.sh
