# Checks run on every landing: make ci

CI := build/ci
SLICE_PLACED := build/rtx_slice/gpl.odb
TOP_NETLIST := build/kindia_rtx/synth.v
BENCH_CHECKS := lock,design,bench,mutants,coverage
EARLY_CHECKS := lock sdc constrained exceptions

CI_STEPS := files floorplan-case equiv-retire equiv-count-pend equiv-scan-enable rate shared-rows count-row window-bench window-timeout rtx_slice-bench kindia_rtx-bench rtx_slice-gpl kindia_rtx-synth \
	rtx_slice-early kindia_rtx-early rtx_slice-floorplan kindia_rtx-floorplan

.PHONY: ci $(addprefix ci-,$(CI_STEPS))

# Each step keeps its log under $(CI) and leaves a mark when it passes, so a
# step that never ran (its input failed) counts as failed.
define ci_step
	@echo "ci: start $(1)"
	@if $(2) > $(CI)/$(1).log 2>&1; then \
		touch $(CI)/$(1).passed; echo "ci: passed $(1)"; \
	else \
		tail -n 30 $(CI)/$(1).log; echo "ci: FAILED $(1) (log in $(CI)/$(1).log)"; exit 1; \
	fi
endef

# signoff exits 0 on checks that it left out, so a signoff step also needs a
# verdict line for each check that it asked for.
define ci_signoff
	@echo "ci: start $(1)"
	@log=$(CI)/$(1).log; \
	judged() { for check in $(2); do grep -q -E "^(PASS|FAIL|OPEN|N/A) +$$check " $$log || { echo "ci: $$check was not run" >> $$log; return 1; }; done; }; \
	if $(3) > $$log 2>&1 && judged; then \
		touch $(CI)/$(1).passed; echo "ci: passed $(1)"; \
	else \
		tail -n 30 $$log; echo "ci: FAILED $(1) (log in $$log)"; exit 1; \
	fi
endef

ci:
	@rm -rf $(CI)
	@mkdir -p $(CI)
	-@$(MAKE) --no-print-directory -k -j3 $(addprefix ci-,$(CI_STEPS))
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
		if [ -f $(CI)/$$step.passed ]; then passed=$$((passed + 1)); \
		else failed=$$((failed + 1)); echo "ci: not passed: $$step"; fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed" | tee $(CI)/summary; \
	[ $$failed -eq 0 ]

# Sign-off configuration
ci-files:
	$(call ci_step,files,tclsh designs/file_lists.tcl -check)

# Retire stage's grouped search against the linear one, and its bad case
ci-equiv-retire:
	$(call ci_step,equiv-retire,(tests/equiv/retire/run.sh $(CI)/equiv_retire && \
		! tests/equiv/retire/run.sh $(CI)/equiv_retire_bad tests/equiv/retire/bad_retire.v))

# Slice mutants 23 and 102 against the real count unit, and a bad copy
ci-equiv-count-pend:
	$(call ci_step,equiv-count-pend,(tests/equiv/count_pend/run.sh $(CI)/equiv_count_pend mut && \
		tests/equiv/count_pend/run.sh $(CI)/equiv_count_pend_bad bad))

# Top mutant 91 (scan enable in 'expired') through the window to the replay units, and bad copies
ci-equiv-scan-enable:
	$(call ci_step,equiv-scan-enable,(tests/equiv/scan_enable/run.sh $(CI)/equiv_scan_enable mut && \
		tests/equiv/scan_enable/run.sh $(CI)/equiv_scan_enable_bad bad))

# Sustained rate on twelve workload seeds, with lost cycles by cause
ci-rate:
	$(call ci_step,rate,env RATE_BUILD=$(CI)/rate tests/rate/run.sh)

# Rate with no path-quality row shared between slices, measured only
ci-shared-rows:
	$(call ci_step,shared-rows,env SHARED_ROWS_BUILD=$(CI)/shared_rows tests/shared_rows/run.sh)

# Count table against a reference count, with the row-move case of the design review
ci-count-row:
	$(call ci_step,count-row,tests/count_row/run.sh $(CI)/count_row)

# Ports-only bench of the send window and the timeout scan under steady feedback
ci-window-bench:
	$(call ci_step,window-bench,env MUTANTS_BUILD=$(CI)/window_bench tests/mutants/run.sh)

# Timeout scan with the slices built at WINDOW 512, 1024 and 2048, checked at the ports
ci-window-timeout:
	$(call ci_step,window-timeout,env WINDOW_TIMEOUT_BUILD=$(CI)/window_timeout tests/window_timeout/run.sh)

# Sources and bench, at both levels
ci-rtx_slice-bench ci-kindia_rtx-bench: ci-%-bench:
	$(call ci_signoff,$*-bench,$(subst $(comma), ,$(BENCH_CHECKS)),signoff run signoff/$*.toml --only $(BENCH_CHECKS) --out $(CI)/$*)

comma := ,

# Flow: the slice through global placement, the top through synthesis
ci-rtx_slice-gpl:
	$(call ci_step,rtx_slice-gpl,$(MAKE) --no-print-directory rtx_slice-gpl)

ci-kindia_rtx-synth:
	$(call ci_step,kindia_rtx-synth,$(MAKE) --no-print-directory kindia_rtx-synth)

# Constraints against the limits, before routing. The top runs before the
# slice's views exist, so it takes the slice's ports from its RTL.
ci-rtx_slice-early: ci-rtx_slice-gpl
	$(call ci_signoff,rtx_slice-early,$(EARLY_CHECKS) placement,signoff run signoff/rtx_slice.toml --early $(SLICE_PLACED))

ci-kindia_rtx-early: ci-kindia_rtx-synth
	$(call ci_signoff,kindia_rtx-early,$(EARLY_CHECKS),signoff run signoff/kindia_rtx.toml -D slice=rtl --early $(TOP_NETLIST))

# Floorplan targets: the placed slice, the top's settings
ci-rtx_slice-floorplan: ci-rtx_slice-gpl
	$(call ci_step,rtx_slice-floorplan,env LEVEL=rtx_slice DB=$(SLICE_PLACED) openroad -no_init -exit -threads 4 scripts/check_floorplan.tcl)

ci-kindia_rtx-floorplan:
	$(call ci_step,kindia_rtx-floorplan,env LEVEL=kindia_rtx DB= openroad -no_init -exit -threads 4 scripts/check_floorplan.tcl)

# The floorplan check must reject a floorplan that breaks its targets
ci-floorplan-case:
	$(call ci_step,floorplan-case,tests/cases/floorplan_bad/run.sh)
