# APB ACCESS UNDER A CORE RESET
# The APB bench with a probe of the synchronized acknowledge bound in. The core reset falls at every
# 0.5 ns from an access's request edge to one APB cycle after its acknowledge, and twice in its setup
# cycle, for reads and writes of local registers and a read of an arbiter table entry.
APB_DIR = $(CHECKS)/apb

.PHONY: check-apb-reset check-apb-reset-negative
check-apb-reset:
	@mkdir -p $(APB_DIR)
	@THREADS=$(THREADS) POPPY=$(POPPY) sh tools/apbsim.sh $(APB_DIR)/rtl rtl > $(APB_DIR)/rtl.log 2>&1; \
		status=$$?; cat $(APB_DIR)/rtl.log; exit $$status

# A copy of the RTL whose core reset sets the error flag, and clears the read data while the tables
# are swept, both while the APB side may still take them after an acknowledge
APB_RESET_ERROR_RTL = $(APB_DIR)/reset_error_rtl
check-apb-reset-negative:
	@rm -rf $(APB_RESET_ERROR_RTL) && mkdir -p $(APB_RESET_ERROR_RTL) && cp rtl/*.sv $(APB_RESET_ERROR_RTL)/
	@sed -i -e "/^      core_err   <= 1'b1;$$/d" -e "/^      core_err   <= access_error;$$/d" \
		-e "s/^      core_ready <= 1'b0;$$/&\n      core_err   <= 1'b1;/" \
		-e "s/^      if (state == Decode) begin$$/      if (state == WaitLow) begin\n        core_err <= 1'b1;\n      end\n\n&/" \
		-e "s/^        cfg_valid <= ~access_error & sel_arbiter;$$/        core_err  <= access_error;\n&/" \
		-e "s/^    if (state == WaitLow \&\& sweep_done \&\& req_sync) begin$$/    if (state == WaitLow) begin/" \
		-e "/^  \/\/ Read data and error have no reset/,/^  \/\/ access\. A request still up/c\\  // Read data has no reset: a core reset while the APB side takes it must not change it." \
		$(APB_RESET_ERROR_RTL)/top_regs.sv
	@! cmp -s rtl/top_regs.sv $(APB_RESET_ERROR_RTL)/top_regs.sv || { echo "FAIL apb reset negative: the copy was not changed"; exit 1; }
	@test $$(grep -c "core_err *<= 1'b1;" $(APB_RESET_ERROR_RTL)/top_regs.sv) -eq 2 && \
		test $$(grep -c "^    if (state == WaitLow) begin$$" $(APB_RESET_ERROR_RTL)/top_regs.sv) -eq 1 && \
		test $$(grep -c "^      if (state == WaitLow) begin$$" $(APB_RESET_ERROR_RTL)/top_regs.sv) -eq 1 && \
		test $$(grep -c "^        core_err  <= access_error;$$" $(APB_RESET_ERROR_RTL)/top_regs.sv) -eq 1 && \
		test $$(grep -c "^      core_err   <= access_error;$$" $(APB_RESET_ERROR_RTL)/top_regs.sv) -eq 0 || \
		{ echo "FAIL apb reset negative: the copy does not hold the reset error and the sweep's clear"; exit 1; }
	$(call expect_failure,apb_reset,THREADS=$(THREADS) POPPY=$(POPPY) sh tools/apbsim.sh $(APB_DIR)/reset_error $(APB_RESET_ERROR_RTL),apb reset: read ID.* reset [0-9.]+ ns after the acknowledge: pslverr 1 data 00000000)
	@grep -qE "apb reset: write SL2VL_LO.* reset [0-9.]+ ns after the acknowledge: pslverr 1" $(APB_DIR)/reset_error/sim.log || \
		{ echo "FAIL apb reset negative: no write after its acknowledge failed"; exit 1; }

# A copy of the RTL whose ready level to the APB side falls two core edges after rst_n, as the
# core's own reset reaches it, and not with the reset synchronizer. A reset shortly before the
# acknowledge crossed then leaves the access its own result.
APB_READY_LATE_RTL = $(APB_DIR)/ready_late_rtl
check-apb-reset-negative: check-apb-reset-ready-negative
.PHONY: check-apb-reset-ready-negative
check-apb-reset-ready-negative:
	@rm -rf $(APB_READY_LATE_RTL) && mkdir -p $(APB_READY_LATE_RTL) && cp rtl/*.sv $(APB_READY_LATE_RTL)/
	@sed -i "s/^    \.core_ready (core_up),$$/    .core_ready (core_ready),/" $(APB_READY_LATE_RTL)/wateree.sv
	@test $$(grep -c "^    \.core_ready (core_ready),$$" $(APB_READY_LATE_RTL)/wateree.sv) -eq 1 && \
		! grep -q "(core_up)" $(APB_READY_LATE_RTL)/wateree.sv || \
		{ echo "FAIL apb reset ready negative: the copy was not changed"; exit 1; }
	$(call expect_failure,apb_reset_ready,THREADS=$(THREADS) POPPY=$(POPPY) sh tools/apbsim.sh $(APB_DIR)/ready_late $(APB_READY_LATE_RTL),apb reset: read ID.* reset [0-9.]+ ns before the acknowledge: pslverr 0 data 57410100)
