# PROJECT CHECKS
# Checks that the sign-off command leaves to the project: the loops, the store
# error sweep and the SRAM clock gates on the RTL, scan flush, four-state reset, flat timing, SLVT share and
# the clock figures at port registers. The layout checks run on the newest database
# of each level. Every check has a negative case that must fail.
CHECKS = build/checks
PYTHON ?= python3

# Newest database of a level: its final DEF, else its last numbered stage
level_def = $(firstword $(wildcard build/$(1)/final/$(1).def) $(lastword $(shell ls -v build/$(1)/[0-9]*_*.def 2>/dev/null)))
LANE_ENGINE_CHECK_DEF ?= $(call level_def,lane_engine)
VL_ARBITER_CHECK_DEF ?= $(call level_def,vl_arbiter)
WATEREE_CHECK_DEF ?= $(call level_def,wateree)

# Typical Liberty of every flavour, for cell models
CHECK_TT_LIBS = $(foreach vt,RVT LVT SLVT,$(foreach group,AO INVBUF OA SEQ SIMPLE,\
	$(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_TT_nldm_*.lib*)))

.PHONY: checks checks-negative check-slvt check-slvt-negative check-scan check-scan-negative check-scan-gate-negative check-xprop check-xprop-negative
checks: check-loops check-loop-figures check-hold check-apb-reset check-ecc check-gating prove-engine-reset prove-enqueue-parity check-slvt check-scan check-xprop report-skew flat-timing equiv-final
checks-negative: check-slvt-negative check-scan-negative check-xprop-negative report-skew-negative flat-timing-negative flat-timing-derate-negative prove-engine-reset-negative \
	prove-enqueue-parity-negative check-loops-negative check-loops-delay-negative check-ecc-negative compare-release-negative \
	check-drr-bound-negative check-gating-negative check-gating-scan-negative check-scan-gate-negative power-classes-negative access-rates-negative gate-rates-negative \
	equiv-final-negative check-hold-negative check-apb-reset-negative check-loop-figures-negative

# Runs a check that must fail on a bad input: $(call expect_failure,NAME,COMMAND,LINE PATTERN)
define expect_failure
	@mkdir -p $(CHECKS)
	@if $(2) > $(CHECKS)/$(1)_negative.log 2>&1; then \
		cat $(CHECKS)/$(1)_negative.log; echo "FAIL $(1) negative: the bad case passed"; exit 1; fi
	@grep -E "^(PASS|FAIL)" $(CHECKS)/$(1)_negative.log
	@grep -qE "$(3)" $(CHECKS)/$(1)_negative.log || { echo "FAIL $(1) negative: failed without the expected line"; exit 1; }
	@echo "PASS $(1) negative: the bad case fails as expected"
endef

# Benches and figures of the lane engine's held return, the APB access under a core reset and the loops
include tests/lanes/lanes.mk tests/apb/apb.mk tests/loops/loops.mk

# SLVT SHARE
# The specification's limit: at most 35% of the cells of every level are SLVT
SLVT_LIMIT = 35
SLVT_NETLISTS = lane_engine:synth:build/lane_engine/synth/synth.v lane_engine:layout:$(LANE_ENGINE_CHECK_DEF) \
	vl_arbiter:synth:build/vl_arbiter/synth/synth.v vl_arbiter:layout:$(VL_ARBITER_CHECK_DEF) \
	wateree:synth:build/synth/wateree/synth.v wateree:layout:$(WATEREE_CHECK_DEF)

check-slvt:
	@mkdir -p $(CHECKS)
	@$(PYTHON) scripts/slvt_share.py --limit $(SLVT_LIMIT) $(SLVT_NETLISTS) > $(CHECKS)/slvt.log 2>&1; \
		status=$$?; cat $(CHECKS)/slvt.log; exit $$status

# Four SLVT cells of ten
check-slvt-negative:
	$(call expect_failure,slvt,$(PYTHON) scripts/slvt_share.py --limit $(SLVT_LIMIT) lane_engine:synth:tests/cases/slvt_heavy/lane_engine.v,^FAIL slvt lane_engine synth: 40.0% SLVT)

# SCAN FLUSH
# Chains traced in each level's stitched netlist and shifted through in the simulator
SCAN_FLUSH = $(PYTHON) scripts/scan_flush.py $(addprefix --liberty ,$(CHECK_TT_LIBS))

check-scan:
	@mkdir -p $(CHECKS)
	@status=0; \
	THREADS=$(THREADS) $(SCAN_FLUSH) --def $(LANE_ENGINE_CHECK_DEF) --chains 2 --work $(CHECKS)/scan/lane_engine \
		> $(CHECKS)/scan_lane_engine.log 2>&1 || status=1; \
	THREADS=$(THREADS) $(SCAN_FLUSH) --def $(VL_ARBITER_CHECK_DEF) --chains 2 --work $(CHECKS)/scan/vl_arbiter \
		> $(CHECKS)/scan_vl_arbiter.log 2>&1 || status=1; \
	THREADS=$(THREADS) $(SCAN_FLUSH) --def $(WATEREE_CHECK_DEF) --chains 11 --work $(CHECKS)/scan/wateree \
		--partition lane_engine=$(LANE_ENGINE_CHECK_DEF) --partition vl_arbiter=$(VL_ARBITER_CHECK_DEF) \
		> $(CHECKS)/scan_wateree.log 2>&1 || status=1; \
	cat $(CHECKS)/scan_lane_engine.log $(CHECKS)/scan_vl_arbiter.log $(CHECKS)/scan_wateree.log; exit $$status

# Chain 0 has a flop whose scan enable is tied low, and chain 1 is open after its second flop
check-scan-negative:
	$(call expect_failure,scan,$(SCAN_FLUSH) --def tests/cases/scan_broken/lane_engine.def --chains 2 --work $(CHECKS)/scan/negative,^FAIL scan trace lane_engine: chain from scan_in\[1\] ends after 2 flops)
	@grep -q "^FAIL scan flush lane_engine scan_in\[0\]" $(CHECKS)/scan_negative.log || { echo "FAIL scan negative: the tied enable went unseen"; exit 1; }

# A copy of the lane engine's newest DEF in which the clock gate of context bank 2 and the first
# gate that synthesis inferred have SE tied low. The flush alone passed on such a copy: the
# bank's gate clocks only the macro, and nearly every inferred gate clocks registers with a
# synchronous reset, which its enable takes and the flush holds. The trace of SE must fail it.
SCAN_GATE_DEF = $(CHECKS)/scan/gate_low/lane_engine.def
check-scan-gate-negative:
	@mkdir -p $(dir $(SCAN_GATE_DEF))
	@BANK_GATE='u_ctx_store.g_bank\[2\].u_sram.u_clock_gate' awk ' \
		BEGIN { gates[1] = ENVIRON["BANK_GATE"]; count = 1 } \
		/^COMPONENTS / { components = 1 } \
		/^END COMPONENTS/ { components = 0; print "    - scan_tie_low TIELOx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;" } \
		components && count == 1 && $$3 ~ /^ICG/ && $$2 !~ /u_(clock|read|write)_gate$$/ { gates[++count] = $$2 } \
		/^END NETS/ { line = "    - scan_enable_low ( scan_tie_low L )"; \
			for (i = 1; i <= count; i++) line = line " ( " gates[i] " SE )"; print line " + USE SIGNAL ;" } \
		{ for (i = 1; i <= count; i++) { token = "( " gates[i] " SE )"; at = index($$0, token); \
			if (at) $$0 = substr($$0, 1, at - 1) substr($$0, at + length(token) + 1) } print }' \
		$(LANE_ENGINE_CHECK_DEF) > $(SCAN_GATE_DEF)
	@tied=$$(grep "^    - scan_enable_low " $(SCAN_GATE_DEF) | grep -o "( [^ ]* SE )" | awk '{ print $$2 }'); \
		test $$(echo "$$tied" | wc -w) -eq 2 || { echo "FAIL scan gate negative: the copy was not changed"; exit 1; }; \
		for gate in $$tied; do test $$(grep -o -F "( $$gate SE )" $(SCAN_GATE_DEF) | wc -l) -eq 1 || \
			{ echo "FAIL scan gate negative: $$gate keeps its SE net in the copy"; exit 1; }; done
	$(call expect_failure,scan_gate,THREADS=$(THREADS) $(SCAN_FLUSH) --def $(SCAN_GATE_DEF) --chains 2 --work $(CHECKS)/scan/gate_low,^FAIL scan gates lane_engine: 2 of [0-9]+ clock gates with SE off scan_en: clockgate[^ ]* .SE on scan_enable_low.. u_ctx_store.g_bank.2..u_sram.u_clock_gate .SE on scan_enable_low.)

# FOUR-STATE RESET
# The top's RTL, then the synthesized netlists of all levels with cell models from
# Liberty, each from an unknown state through both resets at their minimum length,
# idle cycles and a few transfers; 23 items, each of which must pass
XPROP_RTL = $(wildcard rtl/*.sv) $(wildcard rtl/sim/*.v) $(wildcard tb/macros/*.v)
XPROP_NETLISTS = build/synth/wateree/synth.v build/lane_engine/synth/synth.v build/vl_arbiter/synth/synth.v

check-xprop:
	@mkdir -p $(CHECKS)/xprop/netlist
	@status=0; \
	echo "note: register transfer level"; \
	sh tools/xcheck.sh $(CHECKS)/xprop/rtl xprop_tb 23 $(XPROP_RTL) scripts/xprop_tb.sv || status=1; \
	echo "note: synthesized netlists"; \
	$(PYTHON) scripts/cell_models.py $(addprefix --liberty ,$(CHECK_TT_LIBS)) --work $(CHECKS)/xprop/netlist $(XPROP_NETLISTS) || status=1; \
	sh tools/xcheck.sh $(CHECKS)/xprop/netlist xprop_tb 23 $(CHECKS)/xprop/netlist/cells.v $(wildcard tb/macros/*.v) \
		$(XPROP_NETLISTS) scripts/xprop_tb.sv || status=1; \
	exit $$status

# A stand-in top whose doorbell ready comes from a flop without reset
check-xprop-negative:
	$(call expect_failure,xprop,sh tools/xcheck.sh $(CHECKS)/xprop/negative xprop_tb 23 tests/cases/xprop_unreset/wateree.sv scripts/xprop_tb.sv,^FAIL xprop db_ready: unknown)

# FLAT TIMING
# Both modes at the slow and fast corners with every level's parasitics. The
# plain target needs each level's routed netlist and extracted SPEF from its flow;
# flat-timing-estimate times a level that has none from its newest placed DEF,
# with parasitics estimated from placement.
FLAT_ENV = PLATFORM_DIR=$(PLATFORM_DIR) FLAT_DIR=$(CHECKS)/flat OPENROAD=$(OPENROAD)

.PHONY: flat-timing flat-timing-estimate flat-timing-negative flat-timing-derate-negative
flat-timing:
	@$(FLAT_ENV) sh scripts/flat_timing.sh

flat-timing-estimate:
	@$(FLAT_ENV) FLAT_ESTIMATE=1 FLAT_DEF_lane_engine=$(LANE_ENGINE_CHECK_DEF) FLAT_DEF_vl_arbiter=$(VL_ARBITER_CHECK_DEF) \
		FLAT_DEF_wateree=$(WATEREE_CHECK_DEF) FLAT_PARTITION_LEFS="$(LANE_ENGINE_LEF) $(VL_ARBITER_LEF)" \
		FLAT_PARTITION_LIBS="$(LANE_ENGINE_LIB) $(VL_ARBITER_LIB)" sh scripts/flat_timing.sh

# Small netlists of all three levels with the lane engine's SPEF left out
FLAT_CASE = tests/cases/flat_missing_spef
flat-timing-negative:
	$(call expect_failure,flat,FLAT_MODE=func FLAT_CORNER=slow FLAT_PARASITICS=extracted \
		FLAT_LIBS="$(LIB_DIR)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib $(LIB_DIR)/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz" \
		FLAT_NETLISTS="$(FLAT_CASE)/wateree.v $(FLAT_CASE)/lane_engine.v $(FLAT_CASE)/vl_arbiter.v" FLAT_TOP=wateree \
		FLAT_SPEF_TOP=$(FLAT_CASE)/wateree.spef FLAT_SPEF_lane_engine=$(FLAT_CASE)/lane_engine.spef \
		FLAT_SPEF_vl_arbiter=$(FLAT_CASE)/vl_arbiter.spef FLAT_SDC=$(FLAT_CASE)/constraints.sdc \
		sta -no_init -no_splash -exit scripts/flat_timing.tcl,^FAIL flat timing: SPEF of lane_engine .* missing)

# The routed top's SDC of func at SS with the SRAM derates that its timing appends cut off, as
# the top's timing wrote it before they were added: flat timing must refuse the partitions' SRAMs
FLAT_DERATE_DIR = $(CHECKS)/flat_derate_negative
flat-timing-derate-negative:
	@mkdir -p $(FLAT_DERATE_DIR)/sdc
	@sed -e '/^# SRAM DERATES/,$$d' build/wateree/final/wateree_func_ss.sdc > $(FLAT_DERATE_DIR)/sdc/wateree_func_ss.sdc
	@! grep -q "fakeram_256x64" $(FLAT_DERATE_DIR)/sdc/wateree_func_ss.sdc || { echo "FAIL flat derate negative: the cut copy still derates fakeram_256x64"; exit 1; }
	$(call expect_failure,flat_derate,$(FLAT_ENV) FLAT_DIR=$(FLAT_DERATE_DIR) FLAT_SDC_DIR=$(FLAT_DERATE_DIR)/sdc FLAT_MODES=func FLAT_CORNERS=slow \
		sh scripts/flat_timing.sh,^FAIL flat timing func slow: SRAM type fakeram_256x64 lacks the 10% derate)

# CLOCK LATENCY AND SKEW AT PORT REGISTERS
# Figures for the run records at the slow and fast corners of each level after its
# clock tree, with the extracted parasitics of its final database, or else with
# parasitics estimated from placement. The specification sets no
# limit of its own here, so the target fails only when it can't measure. The top
# is read without the partitions' timing views: with the stand-in views the timer
# crashed on their bus pins, which their LEF names apart.
CLOCK_ENV = PLATFORM_DIR=$(PLATFORM_DIR) CLOCK_DIR=$(CHECKS)/clock OPENROAD=$(OPENROAD)

.PHONY: report-skew report-skew-negative
report-skew:
	@$(CLOCK_ENV) sh scripts/port_clock.sh \
		lane_engine "$(LANE_ENGINE_CHECK_DEF)" "$(call macro_lefs,$(lane_engine_MACROS))" "$(call macro_libs,$(lane_engine_MACROS))" \
		vl_arbiter "$(VL_ARBITER_CHECK_DEF)" "$(call macro_lefs,$(vl_arbiter_MACROS))" "$(call macro_libs,$(vl_arbiter_MACROS))" \
		wateree "$(WATEREE_CHECK_DEF)" "$(call macro_lefs,$(wateree_MACROS)) $(LANE_ENGINE_LEF) $(VL_ARBITER_LEF)" \
		"$(call macro_libs,$(wateree_MACROS))"

# A placed lane engine without a clock tree
report-skew-negative:
	$(call expect_failure,clock,$(CLOCK_ENV) CLOCK_DIR=$(CHECKS)/clock/negative sh scripts/port_clock.sh \
		lane_engine tests/cases/scan_broken/lane_engine.def "" "",^FAIL clock lane_engine slow: no clock tree)

# RESET VALUE OF THE LAST GRANTED ENGINE
# A miter of the arbiter against a copy whose register of the last granted
# engine resets to 2 instead of 0, proved to agree on every port. The negative
# case sets the VL15 flag of the last grant at reset, which does reach a port.
RESET_PROOF = $(PYTHON) scripts/reset_value_proof.py --file rtl/va_select.sv

.PHONY: prove-engine-reset prove-engine-reset-negative
prove-engine-reset:
	@mkdir -p $(CHECKS)
	@$(RESET_PROOF) --old "granted_engine_q <= 4'd0;" --new "granted_engine_q <= 4'd2;" \
		--keep u_select.granted_engine_q --work $(CHECKS)/engine_reset > $(CHECKS)/engine_reset.log 2>&1; \
		status=$$?; cat $(CHECKS)/engine_reset.log; exit $$status

prove-engine-reset-negative:
	$(call expect_failure,engine_reset,$(RESET_PROOF) --old "vl15_q           <= 1'b0;" --new "vl15_q           <= 1'b1;" \
		--keep u_select.vl15_q --work $(CHECKS)/engine_reset_negative,^FAIL reset value proof: sby search ended with FAIL)

# ENQUEUE PARITY
# The top cut down to its enqueue path, from the payload build to each engine's
# intake, proved by k-induction to hand no engine an enqueue that fails its byte
# parity check. The negative case flips the top bit of every entry that moves
# down a queue, the stored parity of payload byte 6.
ENQUEUE_PROOF = $(PYTHON) scripts/enqueue_parity_proof.py

.PHONY: prove-enqueue-parity prove-enqueue-parity-negative
prove-enqueue-parity:
	@mkdir -p $(CHECKS)
	@$(ENQUEUE_PROOF) --work $(CHECKS)/enqueue_parity > $(CHECKS)/enqueue_parity.log 2>&1; \
		status=$$?; cat $(CHECKS)/enqueue_parity.log; exit $$status

prove-enqueue-parity-negative:
	$(call expect_failure,enqueue_parity,$(ENQUEUE_PROOF) --file rtl/top_fifo.sv --old "entry[i] <= above_data;" \
		--new "entry[i] <= above_data ^ (WIDTH'(1) << (WIDTH - 1));" \
		--work $(CHECKS)/enqueue_parity_negative,^FAIL enqueue parity proof: sby ended with FAIL)

# LOOP MONITORS
# Every run of the top's bench with LOOP_MONITORS defined, which adds the white-box
# monitors at the partition pins. The bounds are those of the specification's loop
# table. It fails while both loops are missed on the frozen RTL (signoff/pending, row loops).
LOOP_CHECK = $(PYTHON) scripts/loop_check.py --design design.json --dequeue-bound 5 --grant-bound 6 \
	--macros $(wildcard rtl/sim/*.v) $(wildcard tb/macros/*.v)

.PHONY: check-loops check-loops-negative check-loops-delay-negative
check-loops:
	@THREADS=$(THREADS) $(LOOP_CHECK) --work $(CHECKS)/loops

# The workload run stopped after one second, before any loop line
check-loops-negative:
	$(call expect_failure,loops,LOOPSIM_TIMEOUT=1 $(LOOP_CHECK) --work $(CHECKS)/loops/negative --runs workload,^FAIL loops test=workload.seed=1: unread. stopped at the time limit)

# A copy of the RTL in which lane 0 of every engine can be picked for its refill
# only from the second cycle of its request. The credits run passes on the RTL and
# must miss the grant loop after returns with it.
LOOP_DELAY_RTL = $(CHECKS)/loops/delay_rtl
check-loops-delay-negative:
	@rm -rf $(LOOP_DELAY_RTL) && mkdir -p $(CHECKS)/loops && cp -r rtl $(LOOP_DELAY_RTL)
	@sed -i "s/^  assign pick_requests = lane_request & ~lane_pop;$$/  logic lane0_asked;\n  always_ff @(posedge clk) lane0_asked <= rst_n \&\& lane_request[0] \&\& !lane_pop[0];\n  assign pick_requests = lane_request \& ~lane_pop \& {7'h7f, lane0_asked};/" \
		$(LOOP_DELAY_RTL)/lane_engine.sv
	@grep -q "lane0_asked};" $(LOOP_DELAY_RTL)/lane_engine.sv || { echo "FAIL loops delay negative: the copy was not changed"; exit 1; }
	$(call expect_failure,loops_delay,THREADS=$(THREADS) $(LOOP_CHECK) --rtl $(LOOP_DELAY_RTL) --work $(CHECKS)/loops/delay --runs credits,^FAIL loops test=credits.seed=4: miss)

# STORE ERROR SWEEP
# The errors run (seed 7) with a backdoor bound into the store macro models, which flips and reads
# stored words, outside the sign-off bench because it reaches inside the design. ECC_RTL_DIR points it
# at another copy of the RTL.
ECC_RTL_DIR ?= rtl
ECC_DIR = $(CHECKS)/ecc/$(subst /,_,$(ECC_RTL_DIR))

.PHONY: check-ecc check-ecc-negative
check-ecc:
	@mkdir -p $(CHECKS)/ecc
	@THREADS=$(THREADS) POPPY=$(POPPY) sh tools/ecccheck.sh $(ECC_DIR) $(ECC_RTL_DIR) > $(ECC_DIR).log 2>&1; \
		status=$$?; cat $(ECC_DIR).log; exit $$status

# A copy of the RTL whose context decoder corrects nothing, and one that leaves context bit 42 alone
# uncorrected, which the port checks of the errors run do not see and engine 2's store check sees at shift 3
ECC_BAD_RTL = $(CHECKS)/ecc/decoder_off_rtl
ECC_BIT42_RTL = $(CHECKS)/ecc/bit42_rtl
check-ecc-negative:
	@rm -rf $(ECC_BAD_RTL) && mkdir -p $(ECC_BAD_RTL) && cp rtl/*.sv $(ECC_BAD_RTL)/
	@sed -i 's/code\[k\] ^ (parity \&\& /code[k] ^ (1'"'"'b0 \&\& /' $(ECC_BAD_RTL)/secded_64_57_decode.sv
	@! cmp -s rtl/secded_64_57_decode.sv $(ECC_BAD_RTL)/secded_64_57_decode.sv || { echo "FAIL ecc negative: the decoder was not changed"; exit 1; }
	$(call expect_failure,ecc,THREADS=$(THREADS) POPPY=$(POPPY) sh tools/ecccheck.sh $(CHECKS)/ecc/decoder_off $(ECC_BAD_RTL),^FAIL ecc: errors in)
	@rm -rf $(ECC_BIT42_RTL) && mkdir -p $(ECC_BIT42_RTL) && cp rtl/*.sv $(ECC_BIT42_RTL)/
	@sed -i 's/(syndrome == 6'"'"'(position(k))));/(syndrome == 6'"'"'(position(k))) \&\& (k != 42));/' $(ECC_BIT42_RTL)/secded_64_57_decode.sv
	@! cmp -s rtl/secded_64_57_decode.sv $(ECC_BIT42_RTL)/secded_64_57_decode.sv || { echo "FAIL ecc negative: the decoder was not changed"; exit 1; }
	$(call expect_failure,ecc_bit42,THREADS=$(THREADS) POPPY=$(POPPY) sh tools/ecccheck.sh $(CHECKS)/ecc/bit42 $(ECC_BIT42_RTL),context store .*u_le2.*last written)

# HAND-OFF READ-BACK
# The hand-off folder read as chip integration would, from a fresh folder that holds
# nothing of the build: its manifest, GDS dates, library names and units, the
# partitions as resolved references, every LEF pin at its GDS pin, the pin orders,
# flat timing of func and shift at the slow and fast corners, and the top with the
# partitions' Liberty views at SS and FF, each against the folder's own figures, then
# the views' path classes beside flat timing's
HANDOFF_DIR ?= build/handoff
READBACK_ENV = PYTHON_EXE=$(PYTHON_EXE) READBACK_LYT=$(PLATFORM_DIR)/KLayout/asap7.lyt READBACK_TIMER='$(call pnr,"$$script","$$log")' \
	READBACK_SLOW_LIBS="$(call flat_cell_libs,SS)" READBACK_FAST_LIBS="$(call flat_cell_libs,FF)"

.PHONY: handoff-readback handoff-readback-negative
handoff-readback:
	@$(READBACK_ENV) sh scripts/handoff_readback.sh $(HANDOFF_DIR)

# A linked copy of the folder with two files changed: the lane engine's LEF, whose pin
# cand_data[0] is moved one M5 track (96 nm) east, and the arbiter's SS Liberty, replaced
# by its FF one. The LEF's manifest entry, its GDS pin and its pin order must each fail,
# and so must the views at SS, while flat timing and the views at FF still agree.
READBACK_NEGATIVE = $(CHECKS)/handoff_negative
handoff-readback-negative:
	@rm -rf $(READBACK_NEGATIVE) && mkdir -p $(CHECKS) && cp -rl $(HANDOFF_DIR) $(READBACK_NEGATIVE)
	@awk '$$1 == "PIN" { pin = $$2 } pin == "cand_data[0]" && $$1 == "RECT" && !moved { $$2 += 0.096; $$4 += 0.096; moved = 1; $$0 = "        " $$0 } \
		{ print }' $(HANDOFF_DIR)/lef/lane_engine.lef > $(READBACK_NEGATIVE)/lef/lane_engine.lef.new
	@mv $(READBACK_NEGATIVE)/lef/lane_engine.lef.new $(READBACK_NEGATIVE)/lef/lane_engine.lef
	@! cmp -s $(HANDOFF_DIR)/lef/lane_engine.lef $(READBACK_NEGATIVE)/lef/lane_engine.lef || \
		{ echo "FAIL handoff readback negative: the LEF was not changed"; exit 1; }
	@rm $(READBACK_NEGATIVE)/lib/vl_arbiter_ss.lib && cp $(HANDOFF_DIR)/lib/vl_arbiter_ff.lib $(READBACK_NEGATIVE)/lib/vl_arbiter_ss.lib
	$(call expect_failure,handoff_readback,$(READBACK_ENV) sh scripts/handoff_readback.sh $(READBACK_NEGATIVE),^FAIL readback pins lane_engine: .*cand_data\[0\] M5)
	@grep -q "^FAIL readback manifest: .*lef/lane_engine.lef differs.*lib/vl_arbiter_ss.lib differs" \
		$(CHECKS)/handoff_readback_negative.log || { echo "FAIL handoff readback negative: the manifest did not see the changes"; exit 1; }
	@grep -q "^FAIL readback pin order lane_engine: .*cand_data\[0\]" $(CHECKS)/handoff_readback_negative.log || \
		{ echo "FAIL handoff readback negative: the pin order did not see the change"; exit 1; }
	@test $$(grep -cE "^PASS readback flat (func|shift) (slow|fast):" $(CHECKS)/handoff_readback_negative.log) -eq 4 || \
		{ echo "FAIL handoff readback negative: flat timing did not agree"; exit 1; }
	@test $$(grep -cE "^FAIL readback views (func|shift) SS: classes differ" $(CHECKS)/handoff_readback_negative.log) -eq 2 || \
		{ echo "FAIL handoff readback negative: the views at SS did not see the FF arbiter"; exit 1; }
	@test $$(grep -cE "^PASS readback views (func|shift) FF:" $(CHECKS)/handoff_readback_negative.log) -eq 2 || \
		{ echo "FAIL handoff readback negative: the views at FF did not agree"; exit 1; }

# LAYOUT AGAINST A RELEASED BUILD
# Every level keeps the outline, signal pins, fixed macros and power grid of the released
# build. The cells that were added, removed, moved or resized are counted.
RELEASE_BUILD ?=
DEF_COMPARE = $(PYTHON) scripts/def_compare.py --same outline,pins,macros,grid

.PHONY: compare-release compare-release-negative
compare-release:
	@test -n "$(RELEASE_BUILD)" || { echo "FAIL compare release: RELEASE_BUILD names no build folder"; exit 1; }
	@for level in lane_engine vl_arbiter wateree; do echo "$$level:"; \
		$(DEF_COMPARE) --before $(RELEASE_BUILD)/$$level/final/$$level.def \
			--after build/$$level/final/$$level.def || exit 1; done

# The lane engine's DEF against a copy with a wider outline
compare-release-negative:
	@mkdir -p $(CHECKS)/compare
	@sed -e 's/^DIEAREA ( 0 0 ) ( \([0-9]*\) /DIEAREA ( 0 0 ) ( 1000\1 /' build/lane_engine/final/lane_engine.def > $(CHECKS)/compare/wider.def
	$(call expect_failure,compare_release,$(DEF_COMPARE) --before build/lane_engine/final/lane_engine.def --after $(CHECKS)/compare/wider.def,^FAIL def compare: changed or unknown: outline)

# DRR BOUND
# A copy of the RTL whose extension may take a second packet while nothing has come to
# take the head's place. The bank pause case of the starvation run reaches the
# scoreboard's bound of two packets in a row on the RTL and must exceed it on the copy.
DRR_BOUND_RTL = $(CHECKS)/drr_bound/rtl

.PHONY: check-drr-bound-negative
check-drr-bound-negative:
	@rm -rf $(CHECKS)/drr_bound && mkdir -p $(CHECKS)/drr_bound && cp -r rtl $(DRR_BOUND_RTL)
	@sed -i -e "s/^  assign hold           = end_visit \&\& (wait_count == '0) \&\& !land_valid$$/  logic extended_again;\n  always_ff @(posedge clk) extended_again <= rst_n \&\& (hold ? extension \&\& !lone : extended_again \&\& !take_b);\n&/" \
		-e "s/^\( *\&\& ((grant \&\& !(extension \&\& !lone\))) || (ret \&\& lone_return));$$/\1 \&\& extended_again)) || (ret \&\& lone_return));/" \
		$(DRR_BOUND_RTL)/le_lane.sv
	@grep -q "^  always_ff @(posedge clk) extended_again <= " $(DRR_BOUND_RTL)/le_lane.sv && \
		grep -q "!lone && extended_again)) || (ret && lone_return));" $(DRR_BOUND_RTL)/le_lane.sv || \
		{ echo "FAIL drr bound negative: the copy was not changed"; exit 1; }
	$(call expect_failure,drr_bound,THREADS=$(THREADS) POPPY=$(POPPY) sh tools/benchsim.sh $(CHECKS)/drr_bound/sim $(DRR_BOUND_RTL) +test=starvation +seed=3,^ERROR .*\[starvation\] DRR bound: QP [0-9]+ \(weight 1\) sent 3 packets in a row on engine 0)

# POWER BY CLASS
# Each level's sign-off power run split into its SRAMs with their clock pins, flops, latches,
# clock gates, clock tree, logic and leakage, with the limits' macro estimates and, at the top,
# the partitions' own runs. The classes must add up to the run's power within 1%.
POWER_SIGNOFF_DIR ?= build/signoff
POWER_CLASSES = $(PYTHON) scripts/power_classes.py

.PHONY: power-classes power-classes-negative
power-classes:
	@mkdir -p $(CHECKS)/power
	@status=0; \
	for level in lane_engine vl_arbiter; do \
		$(POWER_CLASSES) $(POWER_SIGNOFF_DIR)/$$level --limits signoff/$$level.limits.toml \
			--output $(CHECKS)/power/classes_$$level.txt || status=1; done; \
	$(POWER_CLASSES) $(POWER_SIGNOFF_DIR)/wateree --limits signoff/wateree.limits.toml \
		--partition lane_engine=$(POWER_SIGNOFF_DIR)/lane_engine --partition vl_arbiter=$(POWER_SIGNOFF_DIR)/vl_arbiter \
		--output $(CHECKS)/power/classes_wateree.txt || status=1; \
	exit $$status

# The lane engine's run with its instance table cut short inside a line
POWER_CUT = $(CHECKS)/power/cut_short
power-classes-negative:
	@rm -rf $(POWER_CUT) && mkdir -p $(POWER_CUT)/power
	@for item in report.json activity layout; do ln -s $(abspath $(POWER_SIGNOFF_DIR))/lane_engine/$$item $(POWER_CUT)/$$item; done
	@for item in $(abspath $(wildcard $(POWER_SIGNOFF_DIR)/lane_engine/power/macro*.lib)) $(abspath $(POWER_SIGNOFF_DIR))/lane_engine/power/mode.sdc; do \
		ln -s $$item $(POWER_CUT)/power/; done
	@head -c 4000000 $(POWER_SIGNOFF_DIR)/lane_engine/power/instances.tsv > $(POWER_CUT)/power/instances.tsv
	$(call expect_failure,power_classes,$(POWER_CLASSES) $(POWER_CUT) --limits signoff/lane_engine.limits.toml,^FAIL power classes: .*instances.tsv line [0-9]+: unparsed)

# SRAM PORT ACCESS RATES
# Every run of the bench on the RTL with access counters bound into the SRAM wrappers, beside
# each enable pin's duty in the workload activity of the sign-off runs in POWER_SIGNOFF_DIR
ACCESS_ACTIVITY = u_le0=$(POWER_SIGNOFF_DIR)/lane_engine/activity/activity.tcl \
	u_va=$(POWER_SIGNOFF_DIR)/vl_arbiter/activity/activity.tcl top=$(POWER_SIGNOFF_DIR)/wateree/activity/activity.tcl

ACCESS_RATES = THREADS=1 $(PYTHON) scripts/access_rates.py --macros $(wildcard tb/macros/*.v)

.PHONY: access-rates access-rates-negative
access-rates:
	@mkdir -p $(CHECKS)/power
	@$(ACCESS_RATES) --work $(CHECKS)/power/access $(addprefix --activity ,$(ACCESS_ACTIVITY)) \
		--source "the RTL of commit $$(git rev-parse --short HEAD)" --output $(CHECKS)/power/access_rates.txt

# The vl15 run with the counters of the descriptor FIFO left out
access-rates-negative:
	@mkdir -p $(CHECKS)/power
	@grep -v regfile_64x64 tests/power/access_count.sv > $(CHECKS)/power/access_count_no_fifo.sv
	$(call expect_failure,access_rates,$(ACCESS_RATES) --work $(CHECKS)/power/access_negative \
		--probe $(CHECKS)/power/access_count_no_fifo.sv --runs vl15,^FAIL access rates: test=vl15.seed=8: ports missing .*u_fifo)

# CLOCK GATE BREAK-EVEN
# The clock gate's energy and each flop's clock pin energy at TT, by the timer's own power
# engine, and the smallest flop group for which a gate pays at a given enable rate
GATE_TT_LIBS = $(foreach vt,RVT LVT SLVT,$(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_TT_nldm_220123.lib)

.PHONY: clock-gate-energy
clock-gate-energy:
	@mkdir -p $(CHECKS)/power
	@$(PYTHON) scripts/clock_gate_energy.py $(addprefix --liberty ,$(GATE_TT_LIBS)) --work $(CHECKS)/power/gate \
		$(foreach level,lane_engine vl_arbiter wateree,--instances $(level)=$(POWER_SIGNOFF_DIR)/$(level)/power/instances.tsv) \
		--output $(CHECKS)/power/clock_gate_energy.txt

# CLOCK GATE ENABLE RATES
# The workload at gate level on the synthesized netlists, every clock gate replaced by a model
# that counts its open cycles, with the flops that each gate drives and what it saves at the
# break-even energies of clock-gate-energy
GATE_NETLISTS ?= lane_engine=build/lane_engine/synth/synth.v vl_arbiter=build/vl_arbiter/synth/synth.v \
	wateree=build/synth/wateree/synth.v
GATE_RATES = THREADS=$(THREADS) PROBESIM_TIMEOUT=1800 $(PYTHON) scripts/gate_rates.py $(addprefix --netlist ,$(GATE_NETLISTS)) \
	$(addprefix --liberty ,$(CHECK_TT_LIBS)) --macros $(wildcard tb/macros/*.v) --energies $(CHECKS)/power/clock_gate_energy.txt

.PHONY: gate-rates gate-rates-negative
gate-rates: clock-gate-energy
	@$(GATE_RATES) --work $(CHECKS)/power/gates --output $(CHECKS)/power/gate_rates.txt

# A gate model that counts nothing
gate-rates-negative: clock-gate-energy
	@grep -v '^  final ' tests/power/clock_gate_count.v > $(CHECKS)/power/clock_gate_silent.v
	$(call expect_failure,gate_rates,$(GATE_RATES) --work $(CHECKS)/power/gates_negative --model $(CHECKS)/power/clock_gate_silent.v,^FAIL gate rates: no count of the gate)
# SRAM CLOCK GATES
# Every run of the top's bench with a check bound into each SRAM wrapper: each of the 36
# macro clock pins gets one gated edge in every cycle with an access on its port and none
# in any other, with the gate's SE at 0. The workload then runs once more with scan_en
# forced to 1, as in shift, and every pin must get a gated edge in every cycle. Each run
# takes two cores at one simulator thread.
GATING_CHECK = $(PYTHON) scripts/gating_check.py --design design.json

.PHONY: check-gating check-gating-negative check-gating-scan-negative
check-gating:
	@mkdir -p $(CHECKS)
	@THREADS=1 POPPY=$(POPPY) $(GATING_CHECK) --work $(CHECKS)/gating > $(CHECKS)/gating.log 2>&1; \
		status=$$?; cat $(CHECKS)/gating.log; exit $$status

# A copy of the RTL whose descriptor FIFO read gate has its enable tied high. The bench
# passes on it, since the macro model reads only with ren set, and the check must not.
GATING_OPEN_RTL = $(CHECKS)/gating/open_rtl
check-gating-negative:
	@rm -rf $(CHECKS)/gating/open && mkdir -p $(CHECKS)/gating && rm -rf $(GATING_OPEN_RTL) && cp -r rtl $(GATING_OPEN_RTL)
	@sed -i "s/^    \.ENA  (ren),$$/    .ENA  (1'b1),/" $(GATING_OPEN_RTL)/regfile_64x64.sv
	@test $$(grep -c "ENA  (1'b1)" $(GATING_OPEN_RTL)/regfile_64x64.sv) -eq 1 || \
		{ echo "FAIL gating negative: the copy was not changed"; exit 1; }
	$(call expect_failure,gating,THREADS=1 POPPY=$(POPPY) $(GATING_CHECK) --rtl $(GATING_OPEN_RTL) --work $(CHECKS)/gating/open --runs workload --scan-runs,^ERROR: .*GATING wateree_tb\.dut\.u_va\.u_fifo\.u_store\.u_ram\.rclk cycle [0-9]+: gated edge count 1 with the enable at 0)
	@grep -q "^BENCH PASS" $(CHECKS)/gating/open/test=workload,seed=1.log || \
		{ echo "FAIL gating negative: the bench itself failed on the copy"; exit 1; }

# A copy of the RTL whose descriptor FIFO write gate has its test enable tied low, as the
# arbiter's mutant 8 has it. The functional workload passes on it, since SE is 0 there
# anyway, and the workload with scan_en at 1 must fail at that pin.
GATING_SCAN_LOW_RTL = $(CHECKS)/gating/scan_low_rtl
check-gating-scan-negative:
	@rm -rf $(CHECKS)/gating/scan_low $(GATING_SCAN_LOW_RTL) && mkdir -p $(CHECKS)/gating && cp -r rtl $(GATING_SCAN_LOW_RTL)
	@sed -i "/^  ICGx1_ASAP7_75t_R u_write_gate ($$/,/^  );$$/ s/^    \.SE   (scan_en),$$/    .SE   (1'b0),/" \
		$(GATING_SCAN_LOW_RTL)/regfile_64x64.sv
	@test $$(grep -c "SE   (1'b0)" $(GATING_SCAN_LOW_RTL)/regfile_64x64.sv) -eq 1 || \
		{ echo "FAIL gating scan negative: the copy was not changed"; exit 1; }
	$(call expect_failure,gating_scan,THREADS=1 POPPY=$(POPPY) $(GATING_CHECK) --rtl $(GATING_SCAN_LOW_RTL) --work $(CHECKS)/gating/scan_low --runs workload,^ERROR: .*GATING wateree_tb\.dut\.u_va\.u_fifo\.u_store\.u_ram\.wclk cycle [0-9]+: gated edge count 0 with scan_en at 1)
	@grep -q "^PASS gating test=workload,seed=1:" $(CHECKS)/gating_scan_negative.log || \
		{ echo "FAIL gating scan negative: the functional workload did not pass on the copy"; exit 1; }
	@grep -q "^BENCH PASS" "$(CHECKS)/gating/scan_low/scan_en=1,test=workload,seed=1.log" || \
		{ echo "FAIL gating scan negative: the bench itself failed with scan_en at 1"; exit 1; }

# FINAL EQUIVALENCE
# Every level's final netlist, with its clock gates as sized, proved equal to its RTL
.PHONY: equiv-final
equiv-final: lane_engine-equiv-final vl_arbiter-equiv-final wateree-equiv-final

# FINAL EQUIVALENCE, NEGATIVE
.PHONY: equiv-final-negative
# The lane engine's final netlist with the enable of its first inferred clock gate tied high
equiv-final-negative: build/lane_engine/equiv_final/final.v
	@mkdir -p $(CHECKS)/equiv_negative
	@$(PYTHON) scripts/tie_gate_enable.py $< 'clockgate$$_1' $(CHECKS)/equiv_negative/final.v
	$(call expect_failure,equiv_final,$(call equivalence,lane_engine,$(CHECKS)/equiv_negative/final.v,build/lane_engine/synth/hints,$(CHECKS)/equiv_negative/run,$(lane_engine_PARAMETERS),$(lane_engine_RTL),$(lane_engine_MACROS)),^FAIL equivalence: lane_engine differs)
