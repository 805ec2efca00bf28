SHELL := /bin/bash
SIGNOFF_CORES ?= 8

.PHONY: all model bench xcheck ci signoff signoff-builds clean

all: slice-place top-place

-include flow/slice.mk
-include flow/top.mk
-include tests/scan/scan.mk
-include tests/flat/flat.mk

# the project's own checks of the final layouts, each with its bad case
OWN_CHECKS = scan-shift-slice scan-shift-top scan-shift-case flat-timing flat-clock cells-vt cells-utilization \
	flat-cases xcheck

# rumur comes from Debian (apt-get install rumur)
model:
	command -v rumur >/dev/null || apt-get install -y rumur
	sh model/run.sh

bench:
	signoff run signoff/rat_top.toml -j $(SIGNOFF_CORES) --only lock,design,bench --out build/signoff/bench_top
	signoff run signoff/rat_slice.toml -j $(SIGNOFF_CORES) --only lock,design,bench --out build/signoff/bench_slice

# four-state simulation: no control output unknown after reset, and its bad case
xcheck:
	sh tests/xcheck/run.sh
	sh tests/xcheck/run.sh --self-test

ci:
	bash .ci/checks.sh

# every level from a clean checkout to GDS, the sign-off command on both levels
# with the figures recorded in runs/signoff.csv, and the project's own checks; a failing step doesn't stop the ones
# after it, and the target fails at the end. The top's ECO (make top-eco) is not part of it: its result (run
# top-6) lost setup and slew against the routed top. The whole takes longer than nine hours, so every stage is a file target
# of the flow or is skipped once its output exists: a run that is stopped resumes from the last stage it saved.
SIGNOFF_VIEWS = $(CURDIR)/build/rat_slice/handoff_eco

signoff: signoff-builds
	status=0; \
	signoff run signoff/rat_slice.toml -j $(SIGNOFF_CORES) --record || status=1; \
	signoff run signoff/rat_top.toml -j $(SIGNOFF_CORES) --record || status=1; \
	for check in $(OWN_CHECKS); do $(MAKE) $$check || status=1; done; \
	exit $$status

signoff-builds:
	$(SLICE_FLOW) route
	test -f $(SLICE_RESULTS)/6_final.gds || $(MAKE) slice-final
	test -f $(SLICE_ECO_RESULTS)/6_final.gds || $(MAKE) slice-eco
	test -f $(SIGNOFF_VIEWS)/rat_slice_typical.lib || $(MAKE) slice-abstract
	$(MAKE) top-route-resume SLICE_VIEWS=$(SIGNOFF_VIEWS) TOP_CORES=12
	test -f $(TOP_RESULTS)/6_final.gds || $(MAKE) top-finish SLICE_VIEWS=$(SIGNOFF_VIEWS) TOP_CORES=12

clean:
	rm -rf build/*
