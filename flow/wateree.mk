# TOP LEVEL
WATEREE_BUILD = build/wateree
WATEREE_NETLIST ?= build/synth/wateree/synth.v
WATEREE_SCRIPTS = flow/wateree/settings.tcl flow/wateree/setup.tcl flow/common/plan.tcl flow/common/tracks.tcl

# Partition views: the partition flows' own once they are written, else the
# stand-in abstracts of the planned outlines.
LANE_ENGINE_VIEW_LEF ?= $(firstword $(wildcard build/lane_engine/views/lane_engine.lef) $(WATEREE_BUILD)/abstract/lane_engine.lef)
LANE_ENGINE_LIB ?= $(firstword $(wildcard build/lane_engine/views/lane_engine_ss.lib) $(WATEREE_BUILD)/abstract/lane_engine_ss.lib)
VL_ARBITER_VIEW_LEF ?= $(firstword $(wildcard build/vl_arbiter/views/vl_arbiter.lef) $(WATEREE_BUILD)/abstract/vl_arbiter.lef)
VL_ARBITER_LIB ?= $(firstword $(wildcard build/vl_arbiter/views/vl_arbiter_ss.lib) $(WATEREE_BUILD)/abstract/vl_arbiter_ss.lib)

# PIN ACCESS
# A partition's own abstract obstructs M1 to M6 over its whole outline, its edge
# pins included, so the top's wires to those pins short to the obstruction. The
# top places and routes against a copy whose M4 to M6 obstructions within 1 um
# of the outline follow the partition's own metal in its GDS, grown by the
# spacing.
pin_access_lef = $(if $(filter build/$(1)/views/%,$(2)),$(WATEREE_BUILD)/partitions/$(1).lef,$(2))
LANE_ENGINE_LEF = $(call pin_access_lef,lane_engine,$(LANE_ENGINE_VIEW_LEF))
VL_ARBITER_LEF = $(call pin_access_lef,vl_arbiter,$(VL_ARBITER_VIEW_LEF))
# The partitions' files are never prerequisites here, so that no rule of theirs
# runs from the top's targets; their content enters the stamps instead.
define pin_access_rule
$(WATEREE_BUILD)/partitions/$(1).stamp: FORCE
	$$(call stamp,build/$(1)/views/$(1).lef build/$(1)/final/$(1).gds flow/wateree/pin_access_lef.py)
$(WATEREE_BUILD)/partitions/$(1).lef: $(WATEREE_BUILD)/partitions/$(1).stamp
	$(PYTHON_EXE) flow/wateree/pin_access_lef.py --lef build/$(1)/views/$(1).lef --gds build/$(1)/final/$(1).gds --out $$@
endef
$(foreach partition,lane_engine vl_arbiter,$(eval $(call pin_access_rule,$(partition))))
WATEREE_VIEWS = $(LANE_ENGINE_LEF) $(LANE_ENGINE_LIB) $(VL_ARBITER_LEF) $(VL_ARBITER_LIB) \
	$(wildcard $(foreach lib,$(LANE_ENGINE_LIB) $(VL_ARBITER_LIB),$(subst _ss.lib,_tt.lib,$(lib)) $(subst _ss.lib,_ff.lib,$(lib))))

WATEREE_ENV = PLATFORM_DIR=$(PLATFORM_DIR) WATEREE_BUILD=$(WATEREE_BUILD) WATEREE_NETLIST=$(WATEREE_NETLIST) \
	WATEREE_SDC=constraints/wateree_func.sdc WATEREE_SHIFT_SDC=constraints/wateree_shift.sdc LANE_ENGINE_LEF=$(LANE_ENGINE_LEF) LANE_ENGINE_LIB=$(LANE_ENGINE_LIB) \
	VL_ARBITER_LEF=$(VL_ARBITER_LEF) VL_ARBITER_LIB=$(VL_ARBITER_LIB)

# STAND-IN ABSTRACTS
$(WATEREE_BUILD)/abstract/stamp: FORCE
	$(call stamp,flow/wateree/abstracts.tcl flow/wateree/settings.tcl flow/common/plan.tcl)
$(WATEREE_BUILD)/abstract/lane_engine.lef $(WATEREE_BUILD)/abstract/vl_arbiter.lef \
$(foreach corner,ss tt ff,$(WATEREE_BUILD)/abstract/lane_engine_$(corner).lib $(WATEREE_BUILD)/abstract/vl_arbiter_$(corner).lib) &: \
		$(WATEREE_BUILD)/abstract/stamp
	tclsh flow/wateree/abstracts.tcl $(WATEREE_BUILD)/abstract

# FLOOR PLAN AND POWER GRID
$(WATEREE_BUILD)/1_floorplan.stamp: $(WATEREE_NETLIST) $(filter $(WATEREE_BUILD)/%,$(WATEREE_VIEWS)) FORCE
	$(call stamp,$(WATEREE_NETLIST) $(WATEREE_VIEWS) $(call sdc_files,wateree,func) $(WATEREE_SCRIPTS) \
		flow/wateree/floorplan.tcl flow/wateree/pin_places.tcl flow/wateree/pdn.tcl,$(WATEREE_VIEWS))
$(WATEREE_BUILD)/1_floorplan.odb: $(WATEREE_BUILD)/1_floorplan.stamp
	$(WATEREE_ENV) $(call pnr,flow/wateree/floorplan.tcl,$(WATEREE_BUILD)/1_floorplan.log)
	@grep -E "^(engine|attribute|VDD|VSS|grid)" $(WATEREE_BUILD)/1_floorplan.log

# BUMP FEED POINTS
# Generated for the sign-off configuration, which includes the file
signoff/wateree_bumps.toml: flow/wateree/bumps.tcl flow/wateree/settings.tcl flow/common/plan.tcl
	tclsh flow/wateree/bumps.tcl $@

# PLACEMENT
$(WATEREE_BUILD)/2_place.stamp: $(WATEREE_BUILD)/1_floorplan.odb FORCE
	$(call stamp,$< $(WATEREE_SCRIPTS) $(call sdc_files,wateree,func) constraints/wateree_shift.sdc flow/wateree/place.tcl flow/wateree/scan.tcl flow/common/scan.tcl flow/common/spares.tcl)
$(WATEREE_BUILD)/2_place.odb: $(WATEREE_BUILD)/2_place.stamp
	$(WATEREE_ENV) $(call pnr,flow/wateree/place.tcl,$(WATEREE_BUILD)/2_place.log)
	@grep -E "^(stage|scan)" $(WATEREE_BUILD)/2_place.log

# CLOCK TREE
$(WATEREE_BUILD)/3_cts.stamp: $(WATEREE_BUILD)/2_place.odb FORCE
	$(call stamp,$< $(WATEREE_SCRIPTS) $(call sdc_files,wateree,func) constraints/wateree_shift.sdc flow/wateree/clock.tcl flow/wateree/partition_clock.tcl flow/common/clock_gates.tcl)
$(WATEREE_BUILD)/3_cts.odb: $(WATEREE_BUILD)/3_cts.stamp
	$(WATEREE_ENV) WATEREE_CORNERS="SS FF" $(call pnr,flow/wateree/clock.tcl,$(WATEREE_BUILD)/3_cts.log)
	@grep -E "^(stage|clock)" $(WATEREE_BUILD)/3_cts.log

# ROUTING
$(WATEREE_BUILD)/4_route.stamp: $(WATEREE_BUILD)/3_cts.odb FORCE
	$(call stamp,$< $(WATEREE_SCRIPTS) $(call sdc_files,wateree,func) flow/wateree/route.tcl)
$(WATEREE_BUILD)/4_route.odb: $(WATEREE_BUILD)/4_route.stamp
	$(WATEREE_ENV) WATEREE_CORNERS="SS FF" $(call pnr,flow/wateree/route.tcl,$(WATEREE_BUILD)/4_route.log)
	@grep -E "^stage|^Total" $(WATEREE_BUILD)/4_route.log

# DROP ESTIMATE
$(WATEREE_BUILD)/reports/ir.txt: $(WATEREE_BUILD)/2_place.odb flow/wateree/ir.tcl flow/wateree/bumps.tcl
	$(WATEREE_ENV) $(call pnr,flow/wateree/ir.tcl,$(WATEREE_BUILD)/ir.log)
	@grep -E "^(Net|Worstcase IR|Average IR|Percentage)" $(WATEREE_BUILD)/ir.log | tee $@

# ECO
# Setup and hold repaired on the routed top with extracted parasitics at both
# corners, and only the touched nets routed again
$(WATEREE_BUILD)/5_eco.stamp: $(WATEREE_BUILD)/4_route.odb FORCE
	$(call stamp,$< $(WATEREE_BUILD)/reports/4_route_drc.rpt $(WATEREE_SCRIPTS) $(call sdc_files,wateree,func) constraints/wateree_shift.sdc flow/wateree/eco.tcl,$(PNR_HOLD_OPTIONS))
$(WATEREE_BUILD)/5_eco.odb: $(WATEREE_BUILD)/5_eco.stamp
	$(WATEREE_ENV) WATEREE_CORNERS="SS FF" $(call pnr,flow/wateree/eco.tcl,$(WATEREE_BUILD)/5_eco.log)
	@grep -E "^(stage|eco)" $(WATEREE_BUILD)/5_eco.log

# FILL
WATEREE_ROUTED ?= 5_eco
$(WATEREE_BUILD)/5_fill.stamp: $(WATEREE_BUILD)/$(WATEREE_ROUTED).odb FORCE
	$(call stamp,$< $(WATEREE_SCRIPTS) flow/wateree/fill.tcl,$(WATEREE_ROUTED))
$(WATEREE_BUILD)/5_fill.odb: $(WATEREE_BUILD)/5_fill.stamp
	$(WATEREE_ENV) WATEREE_ROUTED=$(WATEREE_ROUTED) $(call pnr,flow/wateree/fill.tcl,$(WATEREE_BUILD)/5_fill.log)
	@grep -E "^stage" $(WATEREE_BUILD)/5_fill.log

# FINAL DATABASE, NETLIST AND PARASITICS
WATEREE_FINAL = $(addprefix $(WATEREE_BUILD)/final/wateree,.odb .def .v .spef)
$(WATEREE_BUILD)/final/stamp: $(WATEREE_BUILD)/5_fill.odb FORCE
	$(call stamp,$< $(WATEREE_SCRIPTS) flow/wateree/final.tcl)
$(WATEREE_FINAL) &: $(WATEREE_BUILD)/final/stamp
	$(WATEREE_ENV) $(call pnr,flow/wateree/final.tcl,$(WATEREE_BUILD)/final/final.log)
	@grep -E "^stage" $(WATEREE_BUILD)/final/final.log

# GDS
# The partitions' own GDS once their views are in use; with the stand-in
# abstracts the partition cells stay empty, and the merge says so.
KIT_GDS = $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
WATEREE_LEFS = $(TECH_LEF) $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(call macro_lefs,$(wateree_MACROS)) $(LANE_ENGINE_LEF) $(VL_ARBITER_LEF)
block_gds = $(if $(filter build/$(1)/views/%,$(2)),build/$(1)/final/$(1).gds)
WATEREE_BLOCK_GDS = $(call block_gds,lane_engine,$(LANE_ENGINE_VIEW_LEF)) $(call block_gds,vl_arbiter,$(VL_ARBITER_VIEW_LEF))
WATEREE_EMPTY = fake.*$(if $(call block_gds,lane_engine,$(LANE_ENGINE_VIEW_LEF)),,|lane_engine)$(if $(call block_gds,vl_arbiter,$(VL_ARBITER_VIEW_LEF)),,|vl_arbiter)
$(WATEREE_BUILD)/final/gds.stamp: $(WATEREE_BUILD)/final/wateree.def FORCE
	$(call stamp,$< $(WATEREE_BLOCK_GDS) $(WATEREE_LEFS) flow/wateree/merge_gds.py,$(WATEREE_BLOCK_GDS) $(WATEREE_EMPTY))
# $(call merge_top_gds,FOLDER): FOLDER/wateree.gds from FOLDER/wateree.def
merge_top_gds = $(PYTHON_EXE) flow/wateree/merge_gds.py --def $(1)/wateree.def --top wateree \
		--lyt $(PLATFORM_DIR)/KLayout/asap7.lyt $(addprefix --lef ,$(WATEREE_LEFS)) $(addprefix --gds ,$(KIT_GDS)) \
		$(foreach gds,$(WATEREE_BLOCK_GDS),--block $(basename $(notdir $(gds)))=$(gds)) \
		--allow-empty '$(WATEREE_EMPTY)' --out $(1)/wateree.gds > $(1)/gds.log 2>&1 || { tail $(1)/gds.log; exit 1; }; \
	grep -E "^merge" $(1)/gds.log
$(WATEREE_BUILD)/final/wateree.gds: $(WATEREE_BUILD)/final/gds.stamp
	$(call merge_top_gds,$(WATEREE_BUILD)/final)

# TIMING
# Both modes at the slow and fast corners, one session each, on the extracted parasitics
WATEREE_TIMING_RUNS = func_SS func_FF shift_SS shift_FF
$(WATEREE_BUILD)/reports/timing.txt: $(WATEREE_BUILD)/final/wateree.spef flow/wateree/timing.tcl flow/wateree/partition_clock.tcl constraints/sram_derate.sdc \
	flow/common/enable.tcl
	@mkdir -p $(@D)
	@rm -f $@.new
	@for run in $(WATEREE_TIMING_RUNS); do \
		$(WATEREE_ENV) WATEREE_MODE=$${run%_*} WATEREE_CORNER=$${run#*_} \
			$(call pnr,flow/wateree/timing.tcl,$(WATEREE_BUILD)/final/timing_$$run.log) || \
			{ tail $(WATEREE_BUILD)/final/timing_$$run.log; exit 1; }; \
		grep -E "^(timing|enable|gates|clock pins)" $(WATEREE_BUILD)/final/timing_$$run.log >> $@.new || { tail $(WATEREE_BUILD)/final/timing_$$run.log; exit 1; }; \
	done
	@mv $@.new $@
	@cat $@

# HAND-OFF VIEWS
# Liberty one corner a session; LEF and netlist from the slow one
WATEREE_VIEWS_DIR = $(WATEREE_BUILD)/views
$(WATEREE_VIEWS_DIR)/stamp: $(WATEREE_FINAL) $(WATEREE_BUILD)/final/wateree.gds $(WATEREE_BUILD)/reports/timing.txt flow/wateree/views.tcl
	@mkdir -p $(@D)
	@for corner in SS TT FF; do \
		$(WATEREE_ENV) WATEREE_CORNER=$$corner $(call pnr,flow/wateree/views.tcl,$(@D)/views_$$corner.log); \
		grep -E "^views" $(@D)/views_$$corner.log || { tail $(@D)/views_$$corner.log; exit 1; }; \
	done
	cp $(WATEREE_BUILD)/final/wateree.gds $(foreach run,func_ss func_ff shift_ss shift_ff,$(WATEREE_BUILD)/final/wateree_$(run).sdc) $(@D)/
	@touch $@

# FLAT TIMING
# The routed top with each partition instance's netlist and extracted SPEF
# (read_spef -path), both modes at the slow and fast corners, one session each,
# under the SDC that the top's own timing wrote at that corner.
# A failing session still leaves its log; the summary must hold all eight lines.
FLAT_TOP_DIR = $(WATEREE_BUILD)/flat
flat_cell_libs = $(foreach vt,RVT LVT SLVT,$(foreach group,AO INVBUF OA SEQ SIMPLE,\
	$(firstword $(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_$(1)_nldm_2*.lib*)))) \
	$(call macro_libs,$(lane_engine_MACROS) $(vl_arbiter_MACROS) $(wateree_MACROS))
FLAT_CORNER_slow = SS
FLAT_CORNER_fast = FF
FLAT_PARTITION_FILES = $(foreach level,lane_engine vl_arbiter,build/$(level)/final/$(level).v build/$(level)/views/$(level).spef)
FLAT_SDC_FILES = $(foreach run,func_ss func_ff shift_ss shift_ff,$(WATEREE_BUILD)/final/wateree_$(run).sdc)
$(FLAT_TOP_DIR)/stamp: $(WATEREE_BUILD)/final/wateree.spef $(WATEREE_BUILD)/reports/timing.txt FORCE
	$(call stamp,$< $(WATEREE_BUILD)/final/wateree.v $(FLAT_PARTITION_FILES) scripts/flat_timing.tcl scripts/path_classes.tcl \
		$(FLAT_SDC_FILES))
$(FLAT_TOP_DIR)/summary.txt: $(FLAT_TOP_DIR)/stamp
	@mkdir -p $(@D)
	@for mode in func shift; do for corner in slow fast; do \
		case $$corner in slow) libs="$(call flat_cell_libs,SS)"; sdc=ss ;; fast) libs="$(call flat_cell_libs,FF)"; sdc=ff ;; esac; \
		FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_PARASITICS=extracted FLAT_LIBS="$$libs" FLAT_TOP=wateree \
		FLAT_NETLISTS="$(WATEREE_BUILD)/final/wateree.v build/lane_engine/final/lane_engine.v build/vl_arbiter/final/vl_arbiter.v" \
		FLAT_SPEF_TOP=$(WATEREE_BUILD)/final/wateree.spef FLAT_SPEF_lane_engine=build/lane_engine/views/lane_engine.spef \
		FLAT_SPEF_vl_arbiter=build/vl_arbiter/views/vl_arbiter.spef FLAT_SDC=$(WATEREE_BUILD)/final/wateree_$${mode}_$$sdc.sdc \
		FLAT_CLASSES=$(@D)/classes_$${mode}_$$corner.rpt \
		$(call pnr,scripts/flat_timing.tcl,$(@D)/$${mode}_$$corner.log) || true; \
	done; done
	@for run in func_slow func_fast shift_slow shift_fast; do \
		grep -E "^(PASS|FAIL|note|paths )|^  " $(@D)/$$run.log | head -38; \
	done > $@
	@cat $@
	@test $$(grep -cE "^(PASS|FAIL) flat timing .* (setup|hold):" $@) -eq 8
	@! grep -H "^Error: " $(@D)/func_slow.log $(@D)/func_fast.log $(@D)/shift_slow.log $(@D)/shift_fast.log

# EQUIVALENCE
# The top's final netlist against its RTL, the partitions as black boxes
$(WATEREE_BUILD)/equiv_final/final.v: $(WATEREE_BUILD)/final/wateree.odb flow/wateree/write_netlist.tcl
	@mkdir -p $(@D)
	@$(WATEREE_ENV) NETLIST_FILE=$@ $(call pnr,flow/wateree/write_netlist.tcl,$(@D)/netlist.log)
.PHONY: wateree-equiv-final
wateree-equiv-final: VTS = RVT LVT SLVT
wateree-equiv-final: $(WATEREE_BUILD)/equiv_final/final.v
	EQUIV_BLACKBOXES="lane_engine vl_arbiter" EQUIV_CLOCKS="'clk', 'apb_pclk'" EQUIV_RESETS="rst_n: 0, apb_presetn: 0" \
		EQUIV_CONSTANTS="scan_en: 0, scan_mode: 0" EQUIV_REMOVE_PORTS="scan_out scan_apb_out" \
		$(call equivalence,wateree,$<,build/synth/wateree/hints,$(WATEREE_BUILD)/equiv_final,,$(wateree_RTL),$(wateree_MACROS))

.PHONY: wateree-eco wateree-fill wateree-final wateree-flat-timing wateree-routed-picture wateree-gds wateree-timing wateree-views handoff
wateree-eco: $(WATEREE_BUILD)/5_eco.odb
wateree-fill: $(WATEREE_BUILD)/5_fill.odb
wateree-final: $(WATEREE_FINAL) $(WATEREE_BUILD)/final/wateree.gds
wateree-gds: $(WATEREE_BUILD)/final/wateree.gds
wateree-timing: $(WATEREE_BUILD)/reports/timing.txt
wateree-views: $(WATEREE_VIEWS_DIR)/stamp
wateree-flat-timing: $(FLAT_TOP_DIR)/summary.txt
wateree-routed-picture: runs/wateree_routed.png

runs/wateree_routed.png: $(WATEREE_BUILD)/final/wateree.def flow/wateree/picture.tcl flow/common/picture_view.tcl
	$(WATEREE_ENV) PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_WIDTH=800 \
		$(call picture,flow/wateree/picture.tcl,$(WATEREE_BUILD)/picture_routed.log)

runs/wateree_placed.png: $(WATEREE_BUILD)/2_place.odb flow/wateree/picture.tcl flow/common/picture_view.tcl
	$(WATEREE_ENV) PICTURE_DEF=$(WATEREE_BUILD)/2_place.def PICTURE_PNG=$@ PICTURE_WIDTH=800 \
		$(call picture,flow/wateree/picture.tcl,$(WATEREE_BUILD)/picture.log)

.PHONY: wateree-abstracts wateree-floorplan wateree-place wateree-cts wateree-picture wateree-route wateree-ir
wateree-abstracts: $(WATEREE_BUILD)/abstract/lane_engine.lef
wateree-floorplan: $(WATEREE_BUILD)/1_floorplan.odb
wateree-place: $(WATEREE_BUILD)/2_place.odb
wateree-picture: runs/wateree_placed.png
wateree-cts: $(WATEREE_BUILD)/3_cts.odb
wateree-route: $(WATEREE_BUILD)/4_route.odb
wateree-ir: $(WATEREE_BUILD)/reports/ir.txt

# FLOOR PLAN AND SCAN CHECK
# Each level's placed design against the floor plan and scan targets, then a
# bad input that the check must refuse.
CHECK_ENV = PLATFORM_DIR=$(PLATFORM_DIR)
.PHONY: check-floorplan check-floorplan-negative
check-floorplan: build/lane_engine/3_place.odb build/vl_arbiter/3_place.odb $(WATEREE_BUILD)/2_place.odb
	$(CHECK_ENV) CHECK_LEVEL=lane_engine CHECK_DEF=build/lane_engine/3_place.def \
		$(OPENROAD) -no_init -no_splash -exit scripts/check_floorplan.tcl
	$(CHECK_ENV) CHECK_LEVEL=vl_arbiter CHECK_DEF=build/vl_arbiter/3_place.def \
		$(OPENROAD) -no_init -no_splash -exit scripts/check_floorplan.tcl
	$(CHECK_ENV) CHECK_LEVEL=wateree CHECK_DEF=$(WATEREE_BUILD)/2_place.def \
		CHECK_LEFS="$(LANE_ENGINE_LEF) $(VL_ARBITER_LEF)" \
		$(OPENROAD) -no_init -no_splash -exit scripts/check_floorplan.tcl

# The bad case has a candidate pin 12 nm off its M5 track, an attribute SRAM
# left unmirrored and a signal wire on M8: each must fail, and the check must
# exit non-zero.
NEGATIVE_CASE = tests/cases/floorplan_bad
# The outline case is a lane engine 77.76 um tall, checked against the
# specification and against a copy of its table without the height column.
OUTLINE_CASE = tests/cases/floorplan_outline
check-floorplan-negative:
	@mkdir -p $(WATEREE_BUILD)
	@if $(CHECK_ENV) CHECK_LEVEL=wateree CHECK_DEF=$(NEGATIVE_CASE)/top.def \
		CHECK_LEFS="$(NEGATIVE_CASE)/engine.lef $(NEGATIVE_CASE)/arbiter.lef" \
		$(OPENROAD) -no_init -no_splash -exit scripts/check_floorplan.tcl > $(WATEREE_BUILD)/check_negative.log 2>&1; then \
		echo "the floor plan check passed the bad case"; exit 1; fi
	@grep -E "^(PASS|FAIL)" $(WATEREE_BUILD)/check_negative.log
	@grep -q "^FAIL pins_on_track: .*u_le[0-3]/cand_data\[2\]" $(WATEREE_BUILD)/check_negative.log
	@grep -q "^FAIL macro_orientation: .*u_attr_sram1 R0" $(WATEREE_BUILD)/check_negative.log
	@grep -q "^FAIL layers: .*signal wire on M8" $(WATEREE_BUILD)/check_negative.log
	@echo "bad case refused on the off-track pin, the unmirrored SRAM and the M8 signal wire, as expected"
	@if $(CHECK_ENV) CHECK_LEVEL=lane_engine CHECK_DEF=$(OUTLINE_CASE)/lane_engine.def \
		$(OPENROAD) -no_init -no_splash -exit scripts/check_floorplan.tcl > $(WATEREE_BUILD)/check_outline_negative.log 2>&1; then \
		echo "the floor plan check passed a lane engine 6.48 um too tall"; exit 1; fi
	@grep -E "^(PASS|FAIL) outline" $(WATEREE_BUILD)/check_outline_negative.log
	@grep -q "^FAIL outline_freeze: 194.400 x 77.760 um, RTL freeze 194.40 x 71.28" $(WATEREE_BUILD)/check_outline_negative.log
	@if $(CHECK_ENV) CHECK_LEVEL=lane_engine CHECK_DEF=$(OUTLINE_CASE)/lane_engine.def CHECK_SPEC=$(OUTLINE_CASE)/specification.rst \
		$(OPENROAD) -no_init -no_splash -exit scripts/check_floorplan.tcl > $(WATEREE_BUILD)/check_table_negative.log 2>&1; then \
		echo "the floor plan check passed without a height in the outline table"; exit 1; fi
	@grep -E "^FAIL outline_freeze" $(WATEREE_BUILD)/check_table_negative.log
	@grep -q "^FAIL outline_freeze: specification table unreadable: .*lacks" $(WATEREE_BUILD)/check_table_negative.log
	@echo "wrong outline and unreadable outline table refused, as expected"

# HAND-OFF FOLDER
# One folder that chip integration takes as it is: the views of every level, the
# top's SDC of both modes, the partitions' budgets, pin orders, the flat timing
# reports with the views' figures beside them, and a manifest
HANDOFF = build/handoff
HANDOFF_CELL_LEFS = $(TECH_LEF) $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
HANDOFF_PARTS = $(HANDOFF)/pins/stamp $(HANDOFF)/budgets/stamp $(HANDOFF)/timing/classes.txt $(HANDOFF)/gds/hierarchy.txt

.PHONY: handoff handoff-gather
handoff: lane_engine-views vl_arbiter-views wateree-views
	@$(MAKE) --no-print-directory handoff-gather
handoff-gather: $(HANDOFF_PARTS)
	@sh scripts/handoff_gather.sh $(HANDOFF)

# Pin orders, from each level's final DEF
partition_pins = @PIN_LEFS="$(HANDOFF_CELL_LEFS) $(call macro_lefs,$($(1)_MACROS))" PIN_DEF=build/$(1)/final/$(1).def \
	PIN_OUT=$(@D)/$(1)_pins.csv $(OPENROAD) -no_init -no_splash -exit scripts/pin_order.tcl > $(@D)/$(1).log 2>&1 \
	|| { tail $(@D)/$(1).log; exit 1; }; grep "^pin order" $(@D)/$(1).log
$(HANDOFF)/pins/stamp: build/lane_engine/final/lane_engine.def build/vl_arbiter/final/vl_arbiter.def \
		$(WATEREE_BUILD)/final/wateree.def scripts/pin_order.tcl
	@mkdir -p $(@D)
	$(call partition_pins,lane_engine)
	$(call partition_pins,vl_arbiter)
	@PIN_LEFS="$(HANDOFF_CELL_LEFS) $(call macro_lefs,$(wateree_MACROS)) $(LANE_ENGINE_LEF) $(VL_ARBITER_LEF)" \
		PIN_DEF=$(WATEREE_BUILD)/final/wateree.def PIN_OUT=$(@D)/wateree_pins.csv PIN_FACING=$(@D)/wateree_facing.csv \
		$(OPENROAD) -no_init -no_splash -exit scripts/pin_order.tcl > $(@D)/wateree.log 2>&1 || { tail $(@D)/wateree.log; exit 1; }
	@grep "^pin order" $(@D)/wateree.log
	@touch $@

# Port budgets of each partition as SDC, both modes, and their table
partition_budgets = @for mode in func shift; do \
	BUDGET_LEFS="$(TECH_LEF) $(CELL_LEFS) $(call macro_lefs,$($(1)_MACROS))" BUDGET_LIBS="$(SLOW_LIBS) $(call macro_libs,$($(1)_MACROS))" \
	BUDGET_ODB=build/$(1)/final/$(1).odb BUDGET_SPEF=build/$(1)/final/$(1).spef \
	BUDGET_SDC=constraints/$(1)_$$mode.sdc BUDGET_OUT=$(@D)/$(1)_$$mode.sdc BUDGET_MODE=$$mode \
	$(call pnr,scripts/budget_sdc.tcl,$(@D)/$(1)_$$mode.log) || { tail $(@D)/$(1)_$$mode.log; exit 1; }; \
	grep "^budget" $(@D)/$(1)_$$mode.log; done
$(HANDOFF)/budgets/stamp: build/lane_engine/views/lane_engine_ss.lib build/vl_arbiter/views/vl_arbiter_ss.lib \
		$(foreach level,lane_engine vl_arbiter,$(call sdc_files,$(level),func) constraints/$(level)_shift.sdc signoff/$(level).toml) \
		scripts/budget_sdc.tcl scripts/handoff_budgets.py
	@mkdir -p $(@D)
	$(call partition_budgets,lane_engine)
	$(call partition_budgets,vl_arbiter)
	@$(PYTHON) scripts/handoff_budgets.py --level lane_engine --level vl_arbiter --views 'build/{level}/views' \
		--commit $$(git rev-parse --short HEAD) $(foreach log,lane_engine_func vl_arbiter_func,--budget-log $(@D)/$(log).log) \
		--out $(@D)/budgets.rst
	@touch $@

# Worst path of each class on the views and in flat timing, both modes at the slow and fast corners
HANDOFF_TIMING_RUNS = func_SS func_FF shift_SS shift_FF
$(HANDOFF)/timing/views.txt: $(WATEREE_VIEWS_DIR)/stamp flow/wateree/path_classes.tcl scripts/path_classes.tcl
	@mkdir -p $(@D)
	@rm -f $@.new
	@for run in $(HANDOFF_TIMING_RUNS); do \
		$(WATEREE_ENV) WATEREE_MODE=$${run%_*} WATEREE_CORNER=$${run#*_} CLASS_REPORT=$(@D)/views_$$run.rpt \
			$(call pnr,flow/wateree/path_classes.tcl,$(@D)/views_$$run.log); \
		grep "^class" $(@D)/views_$$run.log >> $@.new || { tail $(@D)/views_$$run.log; exit 1; }; \
	done
	@mv $@.new $@
$(HANDOFF)/timing/flat.txt: $(FLAT_TOP_DIR)/summary.txt
	@mkdir -p $(@D)
	@for run in func_slow func_fast shift_slow shift_fast; do \
		cp $(FLAT_TOP_DIR)/classes_$$run.rpt $(@D)/flat_$$run.rpt; \
		grep -E "^(PASS|FAIL|note)|^paths .* the top's" $(FLAT_TOP_DIR)/$$run.log > $(@D)/flat_$$run.txt; \
		grep "^class" $(FLAT_TOP_DIR)/$$run.log || { echo "no path classes in $(FLAT_TOP_DIR)/$$run.log"; exit 1; }; \
	done > $@
	@cp $(FLAT_TOP_DIR)/summary.txt $(@D)/flat_summary.txt
$(HANDOFF)/timing/classes.txt: $(HANDOFF)/timing/views.txt $(HANDOFF)/timing/flat.txt scripts/class_table.py
	@$(PYTHON) scripts/class_table.py $(HANDOFF)/timing/views.txt $(HANDOFF)/timing/flat.txt $@ > /dev/null
	@cat $@

# The merged top GDS must hold the partitions as references to their own cells
$(HANDOFF)/gds/hierarchy.txt: $(WATEREE_BUILD)/final/wateree.gds build/lane_engine/final/lane_engine.gds \
		build/vl_arbiter/final/vl_arbiter.gds scripts/gds_hierarchy.py
	@mkdir -p $(@D)
	@$(PYTHON_EXE) scripts/gds_hierarchy.py --gds $< --top wateree --out $@ \
		--partition lane_engine=4=build/lane_engine/final/lane_engine.gds \
		--partition vl_arbiter=1=build/vl_arbiter/final/vl_arbiter.gds
