# Constraint checks and the CI sequence

SIGNOFF_CONFIG := signoff/$(DESIGN).toml
EARLY_DIR := build/constraints/early
CI_DIR := build/ci
CI_SIGNOFF_CHECKS := lock,design,bench,coverage,mutants

.PHONY: early check-constraints ci ci-bench ci-proofs ci-flow-step ci-views ci-equiv ci-early ci-floorplan

# constraints and taps of the placed design, held to the limits
early: placed-views
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF) --out $(EARLY_DIR)

# proofs behind the timing exceptions
PROOFS := $(wildcard constraints/proofs/*.sby)

check-constraints:
	@mkdir -p build/constraints/proofs
	@for proof in $(PROOFS); do \
	  name=$$(basename $$proof .sby); \
	  sby -f -d build/constraints/proofs/$$name $$proof > build/constraints/proofs/$$name.log 2>&1 \
	    && echo "$$name: proved" || { echo "$$name: not proved, see build/constraints/proofs/$$name.log"; exit 1; }; \
	done

# One CI step: its log and a status line in CI_DIR. A step that cannot run
# fails like one that runs and misses.
define ci_step
@mkdir -p $(CI_DIR)
@start=$$(date +%s); \
if $(2) > $(CI_DIR)/$(1).log 2>&1; then result=passed; else result=failed; fi; \
echo "$$result $$(( $$(date +%s) - start )) s" > $(CI_DIR)/$(1).status; \
echo "$(1): $$result in $$(( $$(date +%s) - start )) s"
endef

ci-bench:
	$(call ci_step,bench,signoff run $(SIGNOFF_CONFIG) --only $(CI_SIGNOFF_CHECKS) --out $(CI_DIR)/signoff)

ci-proofs:
	$(call ci_step,proofs,$(MAKE) --no-print-directory check-constraints)

ci-flow-step:
	$(call ci_step,flow,$(MAKE) --no-print-directory -j 1 ci-flow)

ci-views: ci-flow-step
	$(call ci_step,views,$(MAKE) --no-print-directory -j 1 placed-views)

ci-equiv: ci-flow-step
	$(call ci_step,equiv,$(MAKE) --no-print-directory -j 1 equiv)

ci-early: ci-views
	$(call ci_step,early,signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF) --out $(CI_DIR)/early)

ci-floorplan: ci-flow-step
	$(call ci_step,floorplan,$(MAKE) --no-print-directory -j 1 check-floorplan)

# The bench runs beside the flow; the checks of the placed design follow it.
# The steps' own makes run serially, because the flow's stages are not
# safe under parallel make.
ci:
	@rm -rf $(CI_DIR)
	@mkdir -p $(CI_DIR)
	@$(MAKE) --no-print-directory -j 4 ci-bench ci-proofs ci-equiv ci-early ci-floorplan
	@for status in $(CI_DIR)/*.status; do \
	  step=$$(basename $$status .status); \
	  if grep -q '^failed' $$status; then echo "--- $$step failed, end of $(CI_DIR)/$$step.log"; tail -n 15 $(CI_DIR)/$$step.log; fi; \
	done
	@passed=$$(grep -l '^passed' $(CI_DIR)/*.status | wc -l); \
	failed=$$(grep -l '^failed' $(CI_DIR)/*.status | wc -l); \
	echo "$$passed passed, $$failed failed" | tee $(CI_DIR)/summary.txt; \
	test $$failed -eq 0
