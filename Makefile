PYTHON ?= python3

include flow/flow.mk
include scripts/checks.mk
include scripts/scan.mk
include scripts/power.mk
include flow/handoff.mk
include flow/eco.mk

SIGNOFF_CONFIG = signoff/$(GRADE).toml
SIGNOFF_OUT = $(GRADE_BUILD)/signoff

.PHONY: all ci model-test cases bench signoff-function

all: flow-detail flow-reports

# checks run on every landing, for each speed grade and the derivative; the placement runs without the clone stage,
# because register copies leave the equivalence check undecided, and the whole sign-off proves the cloned netlist;
# bench adds the transfer assertions, which the sign-off bench must not hold
CI_GRADES = dms dms_1200 dms_w
CI_FUNCTION = $(addprefix ci-function-,$(CI_GRADES))
CI_FLOW = $(addprefix ci-flow-,$(CI_GRADES))
CI_LINES = ci-tests $(CI_FUNCTION) $(CI_FLOW)

.PHONY: $(CI_LINES)

# the lines write to folders of their own, so they run side by side, each flow at its own THREADS;
# -k lets every line finish and report, and -O keeps each target's output together
ci:
	$(MAKE) -k -O -j $(words $(CI_LINES)) $(CI_LINES)

ci-tests: model-test check-declarations check-xprop check-gates check-test-mode

$(CI_FUNCTION): ci-function-%:
	$(MAKE) signoff-function bench GRADE=$*

# the checks of the placement read its DEF, so they wait for the flow
$(CI_FLOW): ci-flow-%:
	$(MAKE) flow-ci CLONE_SCRIPT= GRADE=$*
	$(MAKE) check-vt check-spares CLONE_SCRIPT= GRADE=$*

model-test:
	$(PYTHON) -m pytest -q tests

# each grade's cases come from the model at its own core period, since the ratio of the core and
# ring clocks decides which frame an update reaches; dms_w runs at dms's period and adds its own
GRADE_DESIGN.dms = design.json
GRADE_DESIGN.dms_1200 = design_1200.json
GRADE_DESIGN.dms_w = design_w.json

cases:
	$(PYTHON) model/generate_cases.py
	$(PYTHON) model/generate_cases.py --period-ns 0.8333 --out tests/cases/dms_1200
	$(PYTHON) model/generate_cases.py --power
	$(PYTHON) model/generate_cases.py --power --period-ns 0.8333 --out tests/cases/dms_1200
	$(PYTHON) model/generate_cases.py --wide

# the configuration's second benches add the cases that the design file has no room for
bench:
	BENCH_DESIGN=$(GRADE_DESIGN.$(GRADE)) BENCH_CONFIG=$(SIGNOFF_CONFIG) BENCH_BUILD=$(GRADE_BUILD)/bench \
	  bash tests/run_bench.sh

signoff-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/function

# the whole sign-off: the command on the final layout, followed by the own checks of what it does
# not measure; -k lets every check run and report even when an earlier one fails
.PHONY: signoff signoff-run signoff-checks final-checks

signoff:
	$(MAKE) flow-gds
	$(MAKE) -k signoff-run signoff-checks

# SIGNOFF_FLAGS passes options such as --record to the whole run
signoff-run:
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS)

signoff-checks: final-checks check-scan check-xprop check-gates check-test-mode check-hold-margin check-lef-pins power-split \
	power-cases power-gating power-gating-fault

# the hand-off views come first, so that the checks of the routed layout read its extracted SPEF
final-checks:
	$(MAKE) handoff
	$(MAKE) -k check-stages check-reset-edges check-vt check-clocks check-macro-hold check-regions check-spares CHECK_STAGE=final/dms \
	  CHECK_SPEF=$(GRADE_BUILD)/handoff/dms_SS.spef
