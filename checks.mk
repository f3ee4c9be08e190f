# Checks outside the flow: models and the testbench

.PHONY: model bench rate shared-rows

# Murphi models of the message protocol and the slice pipeline (not in CI)
model:
	scripts/run_models.sh

# Every run of the top-level testbench on the RTL
bench:
	tb/run.sh

# Lost transmit cycles by cause on the workload, seeds 1 to 12, each at 800 Mpps
rate:
	tests/rate/run.sh

# Transmit rate with each slice on its own destination rows, measured only
shared-rows:
	tests/shared_rows/run.sh
