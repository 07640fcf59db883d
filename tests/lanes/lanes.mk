# HELD RETURN AND END OF A VISIT
# The lane engine's hold bench at prefetch depths 2 and 4, in three runs each: outcomes 3 cycles after
# every offer with QP 6's first offer returned, the same with the repeated offer granted 40 cycles after
# it shows, and outcomes 5 cycles after every offer with QP 6's twentieth returned
HOLD_DIR = $(CHECKS)/hold
HOLD_SIM = THREADS=$(THREADS) POPPY=$(POPPY) sh tools/holdsim.sh

.PHONY: check-hold check-hold-negative
check-hold:
	@mkdir -p $(HOLD_DIR)
	@status=0; \
	for depth in 2 4; do \
		$(HOLD_SIM) $(HOLD_DIR)/depth$$depth rtl $$depth +delay=3 || status=1; \
		$(HOLD_SIM) $(HOLD_DIR)/depth$${depth}_frozen rtl $$depth +delay=3 +repeat_delay=40 || status=1; \
		$(HOLD_SIM) $(HOLD_DIR)/depth$${depth}_late rtl $$depth +delay=5 +returned=20 || status=1; \
	done; \
	exit $$status

# Three copies of the RTL. In the first a return held because the lane was alone starts a whole
# visit, with no window for an append after it, and the grant of a held offer is held again after
# an append of its last two cycles. In the second only that grant is held again, which gives a
# second extension packet. In the third the append window is a cycle too long, so an enqueue taken
# three cycles after the return still makes the repeated offer an extension.
HOLD_OLD_RTL = $(HOLD_DIR)/old_rtl
HOLD_GRANT_RTL = $(HOLD_DIR)/grant_rtl
HOLD_WINDOW_RTL = $(HOLD_DIR)/window_rtl
check-hold-negative:
	@mkdir -p $(HOLD_DIR)
	@rm -rf $(HOLD_OLD_RTL) $(HOLD_GRANT_RTL) $(HOLD_WINDOW_RTL)
	@cp -r rtl $(HOLD_OLD_RTL) && cp -r rtl $(HOLD_GRANT_RTL) && cp -r rtl $(HOLD_WINDOW_RTL)
	@sed -i -e 's/^  assign extension = extended || .*;$$/  assign extension = extended;/' \
		-e 's/ || (ret \&\& lone_return));$$/ || lone_return);/' $(HOLD_OLD_RTL)/le_lane.sv
	@sed -i -e 's/ || (ret \&\& lone_return));$$/ || lone_return);/' $(HOLD_GRANT_RTL)/le_lane.sv
	@sed -i -e "s/^        append_window <= 3'd5;$$/        append_window <= 3'd6;/" $(HOLD_WINDOW_RTL)/le_lane.sv
	@test $$(diff rtl/le_lane.sv $(HOLD_OLD_RTL)/le_lane.sv | grep -c "^>") -eq 2 && \
		test $$(diff rtl/le_lane.sv $(HOLD_GRANT_RTL)/le_lane.sv | grep -c "^>") -eq 1 && \
		test $$(diff rtl/le_lane.sv $(HOLD_WINDOW_RTL)/le_lane.sv | grep -c "^>") -eq 1 || \
		{ echo "FAIL hold negative: the copies were not changed"; exit 1; }
	$(call expect_failure,hold,$(HOLD_SIM) $(HOLD_DIR)/old $(HOLD_OLD_RTL) 2 +delay=3,^ERROR.* in P-2: enqueue in cycle 310.*packets of QP 6 before QP 14: 37)
	$(call expect_failure,hold_grant,$(HOLD_SIM) $(HOLD_DIR)/grant $(HOLD_GRANT_RTL) 2 +delay=3,^ERROR.* in P\+1: enqueue in cycle 313.*packets of QP 6 before QP 14: 1)
	$(call expect_failure,hold_window,$(HOLD_SIM) $(HOLD_DIR)/window $(HOLD_WINDOW_RTL) 2 +delay=3 +repeat_delay=40,^ERROR.* in P\+3: enqueue in cycle 315.*packets of QP 6 before QP 14: 0)
