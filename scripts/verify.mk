# Verification targets

SIGNOFF_OUT := build/signoff
SIGNOFF_JOBS := 12

.PHONY: signoff release-bars bars-part bars-top release-part release-top release-scripts release-layout ci cases cases-check model-check part-bench top-bench part-mutants top-mutants part-function top-function model model-fault

# Run the README's test command
ci:
	scripts/run_steps.sh ci

# Regenerate the testbench cases from the reference model
cases:
	python3 model/gen_cases.py

cases-check:
	python3 model/gen_cases.py --check

model-check:
	python3 model/test_model.py

# Run the testbench and mutants through the sign-off command
part-bench:
	signoff run signoff/spmv_part.toml --only lock,design,bench -j 4 --out $(SIGNOFF_OUT)/bench/spmv_part

top-bench:
	signoff run signoff/spmv_top.toml --only lock,design,bench -j 4 --out $(SIGNOFF_OUT)/bench/spmv_top

part-mutants:
	signoff run signoff/spmv_part.toml --only mutants -j 4 --out $(SIGNOFF_OUT)/mutants/spmv_part

top-mutants:
	signoff run signoff/spmv_top.toml --only mutants -j 4 --out $(SIGNOFF_OUT)/mutants/spmv_top

# Run the testbench with its coverage and mutants, as CI does from RTL freeze on
part-function:
	signoff run signoff/spmv_part.toml --only lock,design,bench,coverage,mutants -j 4 --out $(SIGNOFF_OUT)/function/spmv_part

top-function:
	signoff run signoff/spmv_top.toml --only lock,design,bench,coverage,mutants -j 4 --out $(SIGNOFF_OUT)/function/spmv_top

# Sign off every level from a clean build: the partition and its views first, since the top is built on them.
# The checks run with -k, so that one run lists every failure.
signoff:
	$(MAKE) clean-flow
	$(MAKE) part-gds part-views
	$(MAKE) top-gds
	$(MAKE) -k release-part release-top release-scripts release-layout

release-part:
	signoff run signoff/spmv_part.toml -j $(SIGNOFF_JOBS) --record --out $(SIGNOFF_OUT)/release/spmv_part

release-top:
	signoff run signoff/spmv_top.toml -j $(SIGNOFF_JOBS) --record --out $(SIGNOFF_OUT)/release/spmv_top

# Run the release bars on the signed build, the partition first.
# The top's levels check looks for the partition's run beside its own output folder, so both share one folder.
release-bars:
	$(MAKE) bars-part
	$(MAKE) bars-top

bars-part:
	signoff run signoff/spmv_part.toml --release -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/bars/spmv_part

bars-top:
	@test -f $(SIGNOFF_OUT)/bars/spmv_part/report.json || { echo "bars-top: run make bars-part first"; exit 1; }
	signoff run signoff/spmv_top.toml --release -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/bars/spmv_top

release-scripts:
	$(MAKE) check-reset-x check-scan check-slvt check-control-edges check-idle-power check-leakage check-flat-timing check-rc CHECK_LAYOUT=route

release-layout:
	$(MAKE) check flow-ci

# Model-check the protocol outside CI
include model/murphi/model.mk
