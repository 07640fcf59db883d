# PARTITIONS
PARTITIONS = lane_engine vl_arbiter
PREFETCH_DEPTH ?= 2

lane_engine_RTL ?= $(filter-out rtl/wateree.sv rtl/vl_arbiter.sv rtl/top_% rtl/va_%,$(wildcard rtl/*.sv))
lane_engine_MACROS = fakeram_256x64 fakeregfile_128x64
lane_engine_PARAMETERS = PREFETCH_DEPTH=$(PREFETCH_DEPTH)
vl_arbiter_RTL ?= $(filter-out rtl/wateree.sv rtl/lane_engine.sv rtl/top_% rtl/le_%,$(wildcard rtl/*.sv))
vl_arbiter_MACROS = fakeregfile_64x64
wateree_RTL ?= $(wildcard rtl/*.sv)
wateree_MACROS = fakeram_256x128
wateree_BLACKBOXES = lane_engine vl_arbiter

# Fast and typical libraries beside the slow ones of synthesis
FAST_LIBS = $(subst _SS_,_FF_,$(SLOW_LIBS))
TYPICAL_LIBS = $(subst _SS_,_TT_,$(SLOW_LIBS))

# Constraints of a level and mode, with the files they source
sdc_files = constraints/$(1)_$(2).sdc constraints/$(1).sdc constraints/margins.sdc $(if $(filter wateree,$(1)),constraints/sram_derate.sdc)

# A stamp holds the hash of its inputs' content and is rewritten only when that changes, so a
# stage runs again when what it reads changes, not when a file is touched.
define stamp
	@mkdir -p $(@D)
	@{ cat $(1) | sha256sum; echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$@: inputs changed"; fi
endef

PICTURE_SCRIPTS = flow/common/picture.tcl flow/common/picture_view.tcl
FLOOR_PLAN_SCRIPTS = $(addprefix flow/common/,load.tcl plan.tcl macros.tcl tracks.tcl power.tcl run_floorplan.tcl)

define partition_rules
$(1)_ENV = FLOW_DESIGN=$(1) FLOW_BUILD=build/$(1) FLOW_SDC=constraints/$(1)_func.sdc FLOW_SHIFT_SDC=constraints/$(1)_shift.sdc PLATFORM_DIR=$(PLATFORM_DIR) \
	FLOW_NETLIST=build/$(1)/synth/synth.v FLOW_LEFS="$(TECH_LEF) $(CELL_LEFS) $(call macro_lefs,$($(1)_MACROS))" \
	FLOW_LIBS="$(SLOW_LIBS) $(call macro_libs,$($(1)_MACROS))" \
	FLOW_FAST_LIBS="$(FAST_LIBS) $(call macro_libs,$($(1)_MACROS))"

# SYNTHESIS
build/$(1)/synth/stamp: FORCE
	$$(call stamp,$$($(1)_RTL) $$(call sdc_files,$(1),func) tools/synth.tcl tools/tools.mk,$(1) $$($(1)_PARAMETERS) $$($(1)_RTL))
build/$(1)/synth/synth.v: build/$(1)/synth/stamp
	@$$(call synthesize,$(1),build/$(1)/synth,$$($(1)_RTL),constraints/$(1)_func.sdc,$$($(1)_MACROS),,$$($(1)_PARAMETERS))
	@grep -E "FLOW-040" build/$(1)/synth/synth.log

# FLOOR PLAN, SCAN, PLACEMENT
build/$(1)/1_floorplan.stamp: build/$(1)/synth/synth.v FORCE
	$$(call stamp,$$< $$(call sdc_files,$(1),func) $(FLOOR_PLAN_SCRIPTS) flow/$(1)/setup.tcl flow/$(1)/floorplan.tcl)
build/$(1)/1_floorplan.odb: build/$(1)/1_floorplan.stamp
	@$$($(1)_ENV) $$(call pnr,flow/common/run_floorplan.tcl,build/$(1)/1_floorplan.log)

build/$(1)/2_scan.stamp: build/$(1)/1_floorplan.odb FORCE
	$$(call stamp,$$< flow/common/scan.tcl flow/common/run_scan.tcl flow/common/load.tcl)
build/$(1)/2_scan.odb: build/$(1)/2_scan.stamp
	@$$($(1)_ENV) $$(call pnr,flow/common/run_scan.tcl,build/$(1)/2_scan.log)

build/$(1)/3_place.stamp: build/$(1)/2_scan.odb FORCE
	$$(call stamp,$$< flow/common/scan.tcl flow/common/spares.tcl flow/common/run_place.tcl flow/common/load.tcl flow/$(1)/setup.tcl $$(call sdc_files,$(1),shift))
build/$(1)/3_place.odb: build/$(1)/3_place.stamp
	@$$($(1)_ENV) $$(call pnr,flow/common/run_place.tcl,build/$(1)/3_place.log)
	@grep -E "^stage" build/$(1)/3_place.log

build/$(1)/4_repair.stamp: build/$(1)/3_place.odb FORCE
	$$(call stamp,$$< flow/common/run_repair.tcl flow/common/load.tcl flow/$(1)/repair.tcl $$(call sdc_files,$(1),shift))
build/$(1)/4_repair.odb: build/$(1)/4_repair.stamp
	@$$($(1)_ENV) $$(call pnr,flow/common/run_repair.tcl,build/$(1)/4_repair.log)
	@grep -E "^stage" build/$(1)/4_repair.log

build/$(1)/5_detail.stamp: build/$(1)/4_repair.odb FORCE
	$$(call stamp,$$< flow/common/run_detail.tcl flow/common/spares.tcl flow/common/load.tcl)
build/$(1)/5_detail.odb: build/$(1)/5_detail.stamp
	@$$($(1)_ENV) $$(call pnr,flow/common/run_detail.tcl,build/$(1)/5_detail.log)
	@grep -E "^stage" build/$(1)/5_detail.log

.PHONY: $(1)-synth $(1)-floorplan $(1)-place $(1)-detail $(1)-check $(1)-equiv $(1)-picture
$(1)-synth: build/$(1)/synth/synth.v
$(1)-floorplan: build/$(1)/1_floorplan.odb
$(1)-place: build/$(1)/3_place.odb
$(1)-detail: build/$(1)/5_detail.odb

# CHECKS
# Unconstrained endpoints and unmatched constraints in both modes, macro legality and supplies
$(1)-check: build/$(1)/3_place.odb
	@for mode in func shift; do \
		$$($(1)_ENV) FLOW_STAGE=3_place FLOW_MODE=$$$$mode $$(call pnr,flow/common/check.tcl,build/$(1)/check_$$$$mode.log); \
		grep -E "^check" build/$(1)/check_$$$$mode.log || tail -5 build/$(1)/check_$$$$mode.log; \
		grep -q "^check $$$$mode: constraints" build/$(1)/check_$$$$mode.log || exit 1; \
	done

# The same check must fail on constraints with known faults
.PHONY: $(1)-check-negative
$(1)-check-negative: build/$(1)/3_place.odb
	@$$($(1)_ENV) FLOW_STAGE=3_place FLOW_MODE=func FLOW_CHECK_FAULTS=tests/cases/flow_check_faults.sdc \
		$$(call pnr,flow/common/check.tcl,build/$(1)/check_negative.log) && { echo "check passed on faulty constraints"; exit 1; } || true
	@grep -q "constraint matches nothing: get_ports no_such_port" build/$(1)/check_negative.log
	@grep -qE "output port.* missing set_output_delay" build/$(1)/check_negative.log
	@echo "check fails on faulty constraints, as it must"

# PICTURE
runs/$(1)_placed.png: build/$(1)/5_detail.odb $(PICTURE_SCRIPTS)
	@PICTURE_DEF=build/$(1)/5_detail.def PICTURE_PNG=$$@ PICTURE_WIDTH=1000 $$($(1)_ENV) $$(call picture,flow/common/picture.tcl,build/$(1)/picture.log)
$(1)-picture: runs/$(1)_placed.png
endef
$(foreach partition,$(PARTITIONS),$(eval $(call partition_rules,$(partition))))

# TOP SYNTHESIS
build/synth/wateree/stamp: FORCE
	$(call stamp,$(wateree_RTL) $(call sdc_files,wateree,func) tools/synth.tcl tools/tools.mk,wateree $(wateree_RTL))
build/synth/wateree/synth.v: build/synth/wateree/stamp
	@$(call synthesize,wateree,build/synth/wateree,$(wateree_RTL),constraints/wateree_func.sdc,$(wateree_MACROS),$(wateree_BLACKBOXES),)
	@grep -E "FLOW-040" build/synth/wateree/synth.log

.PHONY: synth pictures prefetch-sweep ci-flow
synth: build/synth/wateree/synth.v build/lane_engine/synth/synth.v build/vl_arbiter/synth/synth.v
pictures: $(foreach level,lane_engine vl_arbiter wateree,runs/$(level)_placed.png runs/$(level)_routed.png)

# PREFETCH DEPTH
# The lane engine at each legal depth, synthesis only
prefetch-sweep:
	$(MAKE) -j2 $(foreach depth,1 2 3 4,build/lane_engine/prefetch_$(depth)/synth.v)
	@for depth in 1 2 3 4; do echo "PREFETCH_DEPTH=$$depth: $$(grep -o '[0-9]* cells, [0-9]* of them registers' build/lane_engine/prefetch_$$depth/synth.log)"; done
build/lane_engine/prefetch_%/synth.v: $(lane_engine_RTL) $(call sdc_files,lane_engine,func) tools/synth.tcl
	@mkdir -p $(@D)
	@$(call synthesize,lane_engine,$(@D),$(lane_engine_RTL),constraints/lane_engine_func.sdc,$(lane_engine_MACROS),,PREFETCH_DEPTH=$*)

# EQUIVALENCE
# The netlist of global placement, with scan flops and chains, against the RTL
define equivalence_rules
build/$(1)/equiv/3_place.v: build/$(1)/3_place.odb flow/common/write_netlist.tcl
	@mkdir -p $$(@D)
	@$$($(1)_ENV) FLOW_STAGE=3_place NETLIST_FILE=$$@ $$(call pnr,flow/common/write_netlist.tcl,build/$(1)/equiv/netlist.log)
$(1)-equiv: build/$(1)/equiv/3_place.v
	$$(call equivalence,$(1),build/$(1)/equiv/3_place.v,build/$(1)/synth/hints,build/$(1)/equiv,$$($(1)_PARAMETERS),$$($(1)_RTL),$$($(1)_MACROS))

# The final netlist, with the tree, the repairs and the clock gates as sized, against the RTL
build/$(1)/equiv_final/final.v: build/$(1)/final/$(1).odb flow/common/write_netlist.tcl
	@mkdir -p $$(@D)
	@$$($(1)_ENV) FLOW_STAGE=final/$(1) NETLIST_FILE=$$@ $$(call pnr,flow/common/write_netlist.tcl,build/$(1)/equiv_final/netlist.log)
.PHONY: $(1)-equiv-final
$(1)-equiv-final: build/$(1)/equiv_final/final.v
	$$(call equivalence,$(1),build/$(1)/equiv_final/final.v,build/$(1)/synth/hints,build/$(1)/equiv_final,$$($(1)_PARAMETERS),$$($(1)_RTL),$$($(1)_MACROS))
endef
$(foreach partition,$(PARTITIONS),$(eval $(call equivalence_rules,$(partition))))

# CONTINUOUS INTEGRATION
# The lane engine through global placement with its checks, and its netlist against the RTL
.PHONY: ci-equiv
ci-flow: lane_engine-check lane_engine-check-negative
ci-equiv: lane_engine-equiv

# CLOCK TREE
# Beyond placement: the tree, then setup and hold against it
define clock_rules
build/$(1)/6_clock.stamp: build/$(1)/5_detail.odb FORCE
	$$(call stamp,$$< flow/common/run_clock.tcl flow/common/clock_gates.tcl flow/common/load.tcl flow/$(1)/clock.tcl $$(call sdc_files,$(1),func) constraints/$(1)_shift.sdc)
build/$(1)/6_clock.odb: build/$(1)/6_clock.stamp
	@$$($(1)_ENV) $$(call pnr,flow/common/run_clock.tcl,build/$(1)/6_clock.log)
	@grep -E "^stage" build/$(1)/6_clock.log
.PHONY: $(1)-clock
$(1)-clock: build/$(1)/6_clock.odb
endef
$(foreach partition,$(PARTITIONS),$(eval $(call clock_rules,$(partition))))

# TIMING BY MODE
# $(1)-timing STAGE=5_detail: setup and hold of a saved stage in func and shift
STAGE ?= 5_detail
define timing_rules
.PHONY: $(1)-timing
$(1)-timing: build/$(1)/$$(STAGE).odb
	@for mode in func shift; do \
		$$($(1)_ENV) FLOW_STAGE=$$(STAGE) FLOW_MODE=$$$$mode $$(call pnr,flow/common/report_timing.tcl,build/$(1)/timing_$$(STAGE)_$$$$mode.log); \
		grep -E "^timing" build/$(1)/timing_$$(STAGE)_$$$$mode.log || { tail -5 build/$(1)/timing_$$(STAGE)_$$$$mode.log; exit 1; }; \
	done
endef
$(foreach partition,$(PARTITIONS),$(eval $(call timing_rules,$(partition))))

# ROUTING AND HAND-OFF
# From the tree on, both corners are loaded in one session: repair after the tree, global
# route (which stops on overflow), detailed route, the routed ECO, fillers and the final
# database. The parasitics are extracted once, since the kit has one set of extraction rules,
# and each corner's view comes from a session of its own that reads them.
view_libs_ss = $(SLOW_LIBS)
view_libs_tt = $(TYPICAL_LIBS)
view_libs_ff = $(FAST_LIBS)
VIEW_CORNERS = ss tt ff
CORNER_SCRIPTS = flow/common/corners.tcl flow/common/plan.tcl
CELL_GDS = $(PLATFORM_DIR)/gds/asap7sc7p5t_28_R_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds
KLAYOUT ?= klayout
PYTHON ?= python3

# GDS
# Streamed by KLayout from a final DEF with the platform's layer map, cells kept as
# instances. The stores have no layout in the kit, so their cells may stay empty. The
# stream is written again without time stamps, so that one DEF gives the same bytes.
# $(call klayout_tech,LEVEL,FOLDER) and $(call stream_gds,LEVEL,FOLDER), for FOLDER/LEVEL.def;
# the technology file finds its LEFs from the DEF's folder.
klayout_tech = $(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	--output $(2)/klayout.lyt --lef-files $(TECH_LEF) $(CELL_LEFS) $(call macro_lefs,$($(1)_MACROS)) --reference-dir $(2)
stream_gds = GDS_ALLOW_EMPTY='fake.*' $(KLAYOUT) -zz -rd design_name=$(1) -rd in_def=$(2)/$(1).def -rd in_files="$(CELL_GDS)" \
		-rd seal_file= -rd out_file=$(2)/$(1).gds -rd tech_file=$(2)/klayout.lyt -rd layer_map= \
		-r $(FLOW_HOME)/util/def2stream.py > $(2)/stream.log 2>&1 || { tail -20 $(2)/stream.log; rm -f $(2)/$(1).gds; exit 1; }; \
	grep -E "ERROR|WARNING|All LEF|orphan" $(2)/stream.log | sort | uniq -c; \
	$(PYTHON_EXE) flow/common/gds_stable.py --libname $(1) --in $(2)/$(1).gds --out $(2)/$(1).gds

define route_rules
build/$(1)/7_repair.stamp: build/$(1)/6_clock.odb FORCE
	$$(call stamp,$$< flow/common/run_clock_repair.tcl $(CORNER_SCRIPTS) flow/$(1)/setup.tcl $$(call sdc_files,$(1),func) constraints/$(1)_shift.sdc)
build/$(1)/7_repair.odb: build/$(1)/7_repair.stamp
	@$$($(1)_ENV) $$(call pnr,flow/common/run_clock_repair.tcl,build/$(1)/7_repair.log) || { tail -20 build/$(1)/7_repair.log; exit 1; }
	@grep -E "^stage" build/$(1)/7_repair.log

build/$(1)/8_groute.stamp: build/$(1)/7_repair.odb FORCE
	$$(call stamp,$$< flow/common/run_groute.tcl $(CORNER_SCRIPTS) $$(call sdc_files,$(1),func) constraints/$(1)_shift.sdc)
build/$(1)/8_groute.odb: build/$(1)/8_groute.stamp
	@$$($(1)_ENV) $$(call pnr,flow/common/run_groute.tcl,build/$(1)/8_groute.log) || \
		{ grep -E "^stage|GRT-0116|overflow" build/$(1)/8_groute.log; tail -5 build/$(1)/8_groute.log; exit 1; }
	@grep -E "^stage" build/$(1)/8_groute.log

build/$(1)/9_1_route.stamp: build/$(1)/8_groute.odb FORCE
	$$(call stamp,$$< flow/common/run_route.tcl $(CORNER_SCRIPTS))
build/$(1)/9_1_route.odb: build/$(1)/9_1_route.stamp
	@$$($(1)_ENV) $$(call pnr,flow/common/run_route.tcl,build/$(1)/9_1_route.log) || { tail -20 build/$(1)/9_1_route.log; exit 1; }
	@grep -E "^stage" build/$(1)/9_1_route.log

build/$(1)/9_2_eco.stamp: build/$(1)/9_1_route.odb FORCE
	$$(call stamp,$$< flow/common/run_eco.tcl flow/common/eco.tcl flow/$(1)/eco.tcl $(CORNER_SCRIPTS) $$(call sdc_files,$(1),func) constraints/$(1)_shift.sdc)
build/$(1)/9_2_eco.odb: build/$(1)/9_2_eco.stamp
	@$$($(1)_ENV) $$(call pnr,flow/common/run_eco.tcl,build/$(1)/9_2_eco.log) || { tail -20 build/$(1)/9_2_eco.log; exit 1; }
	@grep -E "^(stage|eco)" build/$(1)/9_2_eco.log

build/$(1)/9_3_fill.stamp: build/$(1)/9_2_eco.odb FORCE
	$$(call stamp,$$< flow/common/run_fill.tcl $(CORNER_SCRIPTS))
build/$(1)/9_3_fill.odb: build/$(1)/9_3_fill.stamp
	@$$($(1)_ENV) $$(call pnr,flow/common/run_fill.tcl,build/$(1)/9_3_fill.log) || { tail -20 build/$(1)/9_3_fill.log; exit 1; }
	@grep -E "^stage" build/$(1)/9_3_fill.log
build/$(1)/final/$(1).odb build/$(1)/final/$(1).def build/$(1)/final/$(1).v build/$(1)/final/$(1).sdc: build/$(1)/9_3_fill.odb ;

# GDS
build/$(1)/final/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt
	@$$(call klayout_tech,$(1),build/$(1)/final)
build/$(1)/final/$(1).gds: build/$(1)/final/$(1).def build/$(1)/final/klayout.lyt flow/common/gds_stable.py
	@$$(call stream_gds,$(1),build/$(1)/final)

# PARASITICS AND TIMING VIEWS
build/$(1)/final/$(1).spef: build/$(1)/final/$(1).odb flow/common/run_view.tcl
	@$$($(1)_ENV) VIEW_STEP=spef VIEW_LIBS="$$(view_libs_ss) $$(call macro_libs,$$($(1)_MACROS))" \
		$$(call pnr,flow/common/run_view.tcl,build/$(1)/final/spef.log) || { tail -20 build/$(1)/final/spef.log; exit 1; }
	@grep -E "^view" build/$(1)/final/spef.log

build/$(1)/views/$(1)_%.lib: build/$(1)/final/$(1).spef build/$(1)/views/sdc/$(1)_func.sdc flow/common/run_view.tcl
	@$$($(1)_ENV) VIEW_STEP=lib VIEW_CORNER=$$* VIEW_SDC=build/$(1)/views/sdc/$(1)_func.sdc \
		VIEW_LIBS="$$(view_libs_$$*) $$(call macro_libs,$$($(1)_MACROS))" \
		$$(call pnr,flow/common/run_view.tcl,build/$(1)/views/lib_$$*.log) || { tail -20 build/$(1)/views/lib_$$*.log; exit 1; }
	@grep -E "^view" build/$(1)/views/lib_$$*.log

# The functional constraints with the port drivers taken out
build/$(1)/views/sdc/$(1)_func.sdc: $$(call sdc_files,$(1),func)
	@mkdir -p $$(@D)
	@sed -e '/set_driving_cell/d' constraints/margins.sdc > $$(@D)/margins.sdc
	@sed -e 's#constraints/margins.sdc#$$(@D)/margins.sdc#' constraints/$(1).sdc > $$(@D)/$(1).sdc
	@sed -e 's#constraints/$(1).sdc#$$(@D)/$(1).sdc#' constraints/$(1)_func.sdc > $$@
	@! grep -l set_driving_cell $$(@D)/*.sdc

build/$(1)/views/$(1).lef: build/$(1)/final/$(1).odb flow/common/run_abstract.tcl
	@mkdir -p $$(@D)
	@$$($(1)_ENV) $$(call pnr,flow/common/run_abstract.tcl,build/$(1)/views/abstract.log) || { tail -20 build/$(1)/views/abstract.log; exit 1; }
build/$(1)/views/$(1).v: build/$(1)/final/$(1).v
	@mkdir -p $$(@D)
	@cp $$< $$@
build/$(1)/views/$(1).spef: build/$(1)/final/$(1).spef
	@mkdir -p $$(@D)
	@cp $$< $$@

# Timing of the final database by mode, both corners, extracted
.PHONY: $(1)-final-timing
$(1)-final-timing: build/$(1)/final/$(1).odb
	@for mode in func shift; do \
		$$($(1)_ENV) FLOW_MODE=$$$$mode $$(call pnr,flow/common/report_final.tcl,build/$(1)/final/timing_$$$$mode.log) || \
			{ tail -5 build/$(1)/final/timing_$$$$mode.log; exit 1; }; \
		grep -E "^(stage|enable)" build/$(1)/final/timing_$$$$mode.log || { tail -5 build/$(1)/final/timing_$$$$mode.log; exit 1; }; \
	done

# Picture of the routed layout
runs/$(1)_routed.png: build/$(1)/final/$(1).def $(PICTURE_SCRIPTS)
	@PICTURE_DEF=$$< PICTURE_PNG=$$@ PICTURE_WIDTH=1000 $$($(1)_ENV) $$(call picture,flow/common/picture.tcl,build/$(1)/final/picture.log)

.PHONY: $(1)-repair $(1)-groute $(1)-route $(1)-eco $(1)-final $(1)-views $(1)-routed-picture
$(1)-repair: build/$(1)/7_repair.odb
$(1)-groute: build/$(1)/8_groute.odb
$(1)-route: build/$(1)/9_1_route.odb
$(1)-eco: build/$(1)/9_2_eco.odb
$(1)-final: build/$(1)/final/$(1).def build/$(1)/final/$(1).gds build/$(1)/final/$(1).v build/$(1)/final/$(1).spef
$(1)-routed-picture: runs/$(1)_routed.png
$(1)-views: $(1)-final build/$(1)/views/$(1).lef build/$(1)/views/$(1).v build/$(1)/views/$(1).spef \
	$(foreach corner,$(VIEW_CORNERS),build/$(1)/views/$(1)_$(corner).lib)
endef
$(foreach partition,$(PARTITIONS),$(eval $(call route_rules,$(partition))))
