# LOOP FIGURES
# The lane engine alone with all its QPs in one context bank (tests/loops/le_loop_traffic_tb.sv).
# check-loop-figures runs it at PREFETCH_DEPTH 2 with fixed seeds, and fails when the grant loop after a
# grant or after a return is longer than the figures of the pending row loops.
LOOP_FIGURES_DIR ?= $(CHECKS)/loop_figures
LOOP_FIGURES_SEEDS ?= 1 2 3
LOOP_FIGURES_CYCLES ?= 20000000
LOOP_FIGURES_JOBS ?= 3
LOOP_FIGURES_RTL ?= rtl
LOOP_FIGURES_DEPTH ?= 2
LOOP_FIGURES_PENDING ?= signoff/pending
LOOP_FIGURES = POPPY=$(POPPY) $(PYTHON) tests/loops/loop_figures.py --seeds $(LOOP_FIGURES_SEEDS) \
	--cycles $(LOOP_FIGURES_CYCLES) --jobs $(LOOP_FIGURES_JOBS)

.PHONY: loop-traffic check-loop-figures check-loop-figures-negative

# Figures alone, at any depth and on any copy of the RTL
loop-traffic:
	@$(LOOP_FIGURES) --rtl $(LOOP_FIGURES_RTL) --depth $(LOOP_FIGURES_DEPTH) \
		--work $(LOOP_FIGURES_DIR)/depth$(LOOP_FIGURES_DEPTH)

check-loop-figures:
	@$(LOOP_FIGURES) --rtl $(LOOP_FIGURES_RTL) --depth 2 --work $(LOOP_FIGURES_DIR)/check --pending $(LOOP_FIGURES_PENDING)

# A copy of the pending list whose row loops states 18 after a grant and 25 after a return
LOOP_FIGURES_OLD = $(LOOP_FIGURES_DIR)/negative/pending
check-loop-figures-negative:
	@mkdir -p $(dir $(LOOP_FIGURES_OLD))
	@sed -E 's/worst seen in bank traffic: [0-9]+ after a grant, [0-9]+ after a return/worst seen in bank traffic: 18 after a grant, 25 after a return/' \
		$(LOOP_FIGURES_PENDING) > $(LOOP_FIGURES_OLD)
	@grep -q "^loops .*worst seen in bank traffic: 18 after a grant, 25 after a return" $(LOOP_FIGURES_OLD) || \
		{ echo "FAIL loop figures negative: the copy was not changed"; exit 1; }
	$(call expect_failure,loop_figures,$(LOOP_FIGURES) --rtl $(LOOP_FIGURES_RTL) --depth 2 --work $(LOOP_FIGURES_DIR)/negative --pending $(LOOP_FIGURES_OLD),^FAIL loop figures: after a grant [0-9]+ cycles .* over the stated 18$$)
	@grep -qE "^FAIL loop figures: after a return [0-9]+ cycles .* over the stated 25$$" $(CHECKS)/loop_figures_negative.log || \
		{ echo "FAIL loop figures negative: the return figure went unseen"; exit 1; }
