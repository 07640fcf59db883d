# METAL-ONLY ECO
# make LEVEL-eco-metal ECO_RTL=FOLDER: the RTL files in FOLDER replace those of the same names in
# the level's RTL list, and the change goes onto spare cells of the level's final database, into
# build/LEVEL/eco_metal. The released files are never prerequisites here, so that no rule of the
# release runs from these targets; their content enters the stamps instead.
ECO_RTL ?=
# How far a spare may lie outside the box of its patch cell's connections, in um
ECO_REACH ?= 40
ECO_ONLY = frozen,logic,layout,decks,timing
ECO_NEGATIVE_CHECK ?= rtl
ECO_SPARE_CELLS = INVx1_ASAP7_75t_R BUFx2_ASAP7_75t_R NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R \
	AOI21x1_ASAP7_75t_R OAI21x1_ASAP7_75t_R XOR2x1_ASAP7_75t_R AO22x1_ASAP7_75t_R DFFHQNx1_ASAP7_75t_R \
	TIEHIx1_ASAP7_75t_R TIELOx1_ASAP7_75t_R
ECO_LEVELS = lane_engine vl_arbiter wateree

# RELEASED LEVELS
eco_synth_lane_engine = build/lane_engine/synth
eco_synth_vl_arbiter = build/vl_arbiter/synth
eco_synth_wateree = build/synth/wateree
eco_design_lane_engine = designs/lane_engine.json
eco_design_vl_arbiter = designs/vl_arbiter.json
eco_design_wateree = design.json
eco_env_lane_engine = $(lane_engine_ENV)
eco_env_vl_arbiter = $(vl_arbiter_ENV)
eco_env_wateree = $(WATEREE_ENV)
eco_blackboxes_wateree = $(wateree_BLACKBOXES)
eco_libs_lane_engine = $(SLOW_LIBS) $(call macro_libs,$(lane_engine_MACROS))
eco_libs_vl_arbiter = $(SLOW_LIBS) $(call macro_libs,$(vl_arbiter_MACROS))
eco_libs_wateree = $(SLOW_LIBS) $(call macro_libs,$(wateree_MACROS)) $(LANE_ENGINE_LIB) $(VL_ARBITER_LIB)

# The level's RTL list with the changed files in place
eco_changed = $(sort $(wildcard $(ECO_RTL)/*.sv))
eco_rtl = $(foreach file,$($(1)_RTL),$(if $(filter $(notdir $(file)),$(notdir $(eco_changed))),$(ECO_RTL)/$(notdir $(file)),$(file)))

# GDS and parasitics as the release writes them: a partition's GDS streamed from its DEF and its
# parasitics from a session of their own; the top's GDS merged with the partitions' and its
# parasitics written by the ECO session, as its final stage does
eco_gds_lane_engine = $(call klayout_tech,lane_engine,$(1)) && $(call stream_gds,lane_engine,$(1))
eco_gds_vl_arbiter = $(call klayout_tech,vl_arbiter,$(1)) && $(call stream_gds,vl_arbiter,$(1))
eco_gds_wateree = $(call merge_top_gds,$(1))
eco_spef_partition = $($(1)_ENV) FLOW_BUILD=build/$(1)/eco_metal VIEW_STEP=spef \
	VIEW_LIBS="$(view_libs_ss) $(call macro_libs,$($(1)_MACROS))" $(call pnr,flow/common/run_view.tcl,build/$(1)/eco_metal/final/spef.log) \
	|| { tail -20 build/$(1)/eco_metal/final/spef.log; exit 1; }
eco_spef_lane_engine = $(call eco_spef_partition,lane_engine)
eco_spef_vl_arbiter = $(call eco_spef_partition,vl_arbiter)
eco_spef_wateree = test -s build/wateree/eco_metal/final/wateree.spef

define eco_rules
# SYNTHESIS
# The changed RTL as usual, for sign-off, and in the spare kinds alone, for the patch
build/$(1)/eco_metal/synth.stamp: FORCE
	@test -n "$$(eco_changed)" || { echo "ECO_RTL must name a folder of changed RTL files"; exit 1; }
	@for file in $$(notdir $$(eco_changed)); do \
		case " $$(notdir $$($(1)_RTL)) " in *" $$$$file "*) ;; *) echo "$$(ECO_RTL)/$$$$file replaces no file of the $(1) RTL"; exit 1 ;; esac; \
	done
	$$(call stamp,$$(call eco_rtl,$(1)) constraints/$(1)_func.sdc tools/synth.tcl tools/tools.mk,$(1) $$(call eco_rtl,$(1)) $$(ECO_SPARE_CELLS))
build/$(1)/eco_metal/synth/synth.v: build/$(1)/eco_metal/synth.stamp
	@mkdir -p $$(@D)
	@$$(call synthesize,$(1),$$(@D),$$(call eco_rtl,$(1)),constraints/$(1)_func.sdc,$$($(1)_MACROS),$$(eco_blackboxes_$(1)),$$($(1)_PARAMETERS))
	@grep -E "FLOW-040" $$(@D)/synth.log
build/$(1)/eco_metal/spares/synth.v: build/$(1)/eco_metal/synth.stamp
	@mkdir -p $$(@D)
	@$$(call synthesize,$(1),$$(@D),$$(call eco_rtl,$(1)),constraints/$(1)_func.sdc,$$($(1)_MACROS),$$(eco_blackboxes_$(1)),$$($(1)_PARAMETERS),$$(ECO_SPARE_CELLS))
	@grep -E "FLOW-040" $$(@D)/synth.log

# PATCH
build/$(1)/eco_metal/patch.stamp: build/$(1)/eco_metal/synth/synth.v build/$(1)/eco_metal/spares/synth.v FORCE
	$$(call stamp,build/$(1)/eco_metal/synth/synth.v build/$(1)/eco_metal/spares/synth.v $$(eco_synth_$(1))/synth.v \
		$$(eco_synth_$(1))/registers.txt scripts/eco_patch.py $$(eco_libs_$(1)))
build/$(1)/eco_metal/patch.tcl build/$(1)/eco_metal/patch.json &: build/$(1)/eco_metal/patch.stamp
	@$$(PYTHON) scripts/eco_patch.py --top $(1) $$(addprefix --liberty ,$$(eco_libs_$(1))) \
		--base $$(eco_synth_$(1))/synth.v --base-registers $$(eco_synth_$(1))/registers.txt \
		--changed build/$(1)/eco_metal/synth/synth.v --changed-registers build/$(1)/eco_metal/synth/registers.txt \
		--spares build/$(1)/eco_metal/spares/synth.v --spares-registers build/$(1)/eco_metal/spares/registers.txt \
		--spare-cells "$$(ECO_SPARE_CELLS)" --json build/$(1)/eco_metal/patch.json --tcl build/$(1)/eco_metal/patch.tcl \
		> build/$(1)/eco_metal/patch.log 2>&1 || { cat build/$(1)/eco_metal/patch.log; exit 1; }
	@grep -E "^eco patch" build/$(1)/eco_metal/patch.log

# LAYOUT
build/$(1)/eco_metal/layout.stamp: build/$(1)/eco_metal/patch.tcl FORCE
	$$(call stamp,build/$(1)/eco_metal/patch.tcl build/$(1)/final/$(1).odb flow/common/eco_metal.tcl flow/common/corners.tcl,$$(ECO_REACH))
build/$(1)/eco_metal/final/$(1).odb build/$(1)/eco_metal/final/$(1).def build/$(1)/eco_metal/final/$(1).v &: build/$(1)/eco_metal/layout.stamp
	@mkdir -p $$(@D)
	@$$(eco_env_$(1)) ECO_LEVEL=$(1) ECO_PATCH=build/$(1)/eco_metal/patch.tcl ECO_OUT=build/$(1)/eco_metal ECO_REACH=$$(ECO_REACH) \
		$$(call pnr,flow/common/eco_metal.tcl,build/$(1)/eco_metal/eco_metal.log) || \
		{ grep -E "^eco_metal" build/$(1)/eco_metal/eco_metal.log; tail -5 build/$(1)/eco_metal/eco_metal.log; exit 1; }
	@grep -E "^eco_metal" build/$(1)/eco_metal/eco_metal.log
build/$(1)/eco_metal/final/$(1).gds: build/$(1)/eco_metal/final/$(1).def flow/common/gds_stable.py
	@$$(call eco_gds_$(1),build/$(1)/eco_metal/final)
build/$(1)/eco_metal/final/$(1).spef: build/$(1)/eco_metal/final/$(1).odb flow/common/run_view.tcl
	@$$(eco_spef_$(1))
build/$(1)/eco_metal/layers.txt: build/$(1)/eco_metal/final/$(1).def scripts/eco_layers.py
	@$$(PYTHON) scripts/eco_layers.py --base build/$(1)/final/$(1).def --eco $$< > $$@
	@cat $$@

# SIGN-OFF CONFIGURATION
build/$(1)/eco_metal/signoff.toml: build/$(1)/eco_metal/synth.stamp signoff/$(1).toml $$(eco_design_$(1)) scripts/eco_signoff.py
	@$$(PYTHON) scripts/eco_signoff.py --level $(1) --config signoff/$(1).toml --rtl $$(eco_changed) \
		--synth build/$(1)/eco_metal/synth/synth.v --def build/$(1)/eco_metal/final/$(1).def --gds build/$(1)/eco_metal/final/$(1).gds \
		--start build/$(1)/final/$(1).def --out-config $$@ --out-design build/$(1)/eco_metal/design.json

.PHONY: $(1)-eco-metal $(1)-eco-metal-signoff $(1)-eco-metal-negative
$(1)-eco-metal: build/$(1)/eco_metal/final/$(1).gds build/$(1)/eco_metal/final/$(1).spef build/$(1)/eco_metal/final/$(1).v \
		build/$(1)/eco_metal/layers.txt build/$(1)/eco_metal/signoff.toml

$(1)-eco-metal-signoff: $(1)-eco-metal
	signoff run build/$(1)/eco_metal/signoff.toml --only $(ECO_ONLY) -j $(THREADS) --out build/$(1)/eco_metal/signoff \
		> build/$(1)/eco_metal/signoff.log 2>&1; status=$$$$?; tail -40 build/$(1)/eco_metal/signoff.log; exit $$$$status

# NEGATIVE CASES
# The patch must refuse a netlist in spare kinds of other RTL (the released one), and the
# mapping a reach that no spare can meet. Sign-off must refuse a copy of the ECO's layout with
# one spare moved by a site (frozen), and a layout built from the patch with one gate's kind
# swapped (the RTL comparison). The target passes only when all four fail as named.
$(1)-eco-metal-negative: $(1)-eco-metal
	@rm -rf build/$(1)/eco_metal/negative
	@mkdir -p build/$(1)/eco_metal/negative/final
	@$$(PYTHON) scripts/eco_patch.py --top $(1) $$(addprefix --liberty ,$$(eco_libs_$(1))) \
		--base $$(eco_synth_$(1))/synth.v --base-registers $$(eco_synth_$(1))/registers.txt \
		--changed build/$(1)/eco_metal/synth/synth.v --changed-registers build/$(1)/eco_metal/synth/registers.txt \
		--spares $$(eco_synth_$(1))/synth.v --spares-registers $$(eco_synth_$(1))/registers.txt \
		--spare-cells "$$(ECO_SPARE_CELLS)" --json build/$(1)/eco_metal/negative/other.json --tcl build/$(1)/eco_metal/negative/other.tcl \
		> build/$(1)/eco_metal/negative/other.log 2>&1 && { echo "a patch was made from the netlist of other RTL"; exit 1; } || true
	@grep "^FAIL eco patch" build/$(1)/eco_metal/negative/other.log
	@grep -q "^FAIL eco patch: .* differs between the two netlists" build/$(1)/eco_metal/negative/other.log
	@$$(eco_env_$(1)) ECO_LEVEL=$(1) ECO_PATCH=build/$(1)/eco_metal/patch.tcl ECO_OUT=build/$(1)/eco_metal/negative/reach ECO_REACH=-1 \
		$$(call pnr,flow/common/eco_metal.tcl,build/$(1)/eco_metal/negative/reach.log) && { echo "the patch was mapped beyond any reach"; exit 1; } || true
	@grep "FAIL" build/$(1)/eco_metal/negative/reach.log
	@grep -q "^eco_metal: FAIL no free .* of patch cell " build/$(1)/eco_metal/negative/reach.log
	@awk '/^COMPONENTS/ { inside = 1 } /^END COMPONENTS/ { inside = 0 } \
		inside && !moved && $$$$2 ~ /^spare_c[0-9]+_tielo0$$$$/ && match($$$$0, /PLACED \( -?[0-9]+ /) { \
			x = substr($$$$0, RSTART + 9, RLENGTH - 10) + 54; sub(/PLACED \( -?[0-9]+ /, "PLACED ( " x " "); moved = 1; print "moved " $$$$2 > "/dev/stderr" } \
		{ print } END { if (!moved) exit 1 }' build/$(1)/eco_metal/final/$(1).def > build/$(1)/eco_metal/negative/moved.def
	@sed -e 's#^def = .*#def = "build/$(1)/eco_metal/negative/moved.def"#' -e 's#^name = "\(.*-eco_metal\)"#name = "\1-moved"#' \
		build/$(1)/eco_metal/signoff.toml > build/$(1)/eco_metal/negative/moved.toml
	@signoff run build/$(1)/eco_metal/negative/moved.toml --only frozen -j $(THREADS) --out build/$(1)/eco_metal/negative/moved \
		> build/$(1)/eco_metal/negative/moved.log 2>&1 && { tail build/$(1)/eco_metal/negative/moved.log; echo "sign-off passed a moved spare"; exit 1; } || true
	@grep -E "^(FAIL|PASS) +frozen|^ +.*base_layers|^SIGNOFF" build/$(1)/eco_metal/negative/moved.log
	@grep -qE "^FAIL +frozen" build/$(1)/eco_metal/negative/moved.log
	@awk 'BEGIN { swap["NAND2x1_ASAP7_75t_R"] = "NOR2x1_ASAP7_75t_R"; swap["NOR2x1_ASAP7_75t_R"] = "NAND2x1_ASAP7_75t_R"; \
			swap["AOI21x1_ASAP7_75t_R"] = "OAI21x1_ASAP7_75t_R"; swap["OAI21x1_ASAP7_75t_R"] = "AOI21x1_ASAP7_75t_R" } \
		/^set eco_gates/ { gates = 1 } /^}/ { gates = 0 } \
		gates && !done && ($$$$2 in swap) { name = $$$$1; gsub(/[{}]/, "", name); print "swapped " name " " $$$$2 " for " swap[$$$$2] > "/dev/stderr"; \
			sub($$$$2, swap[$$$$2]); done = 1 } \
		{ print } END { if (!done) exit 1 }' build/$(1)/eco_metal/patch.tcl > build/$(1)/eco_metal/negative/patch.tcl
	@$$(eco_env_$(1)) ECO_LEVEL=$(1) ECO_PATCH=build/$(1)/eco_metal/negative/patch.tcl ECO_OUT=build/$(1)/eco_metal/negative \
		ECO_REACH=$$(ECO_REACH) $$(call pnr,flow/common/eco_metal.tcl,build/$(1)/eco_metal/negative/eco_metal.log) || \
		{ tail -5 build/$(1)/eco_metal/negative/eco_metal.log; exit 1; }
	@sed -e 's#^def = .*#def = "build/$(1)/eco_metal/negative/final/$(1).def"#' -e 's#^name = "\(.*-eco_metal\)"#name = "\1-swapped"#' \
		build/$(1)/eco_metal/signoff.toml > build/$(1)/eco_metal/negative/swapped.toml
	@signoff run build/$(1)/eco_metal/negative/swapped.toml --only $(ECO_NEGATIVE_CHECK) -j $(THREADS) --out build/$(1)/eco_metal/negative/swapped \
		> build/$(1)/eco_metal/negative/swapped.log 2>&1 && { tail build/$(1)/eco_metal/negative/swapped.log; echo "sign-off passed a swapped gate"; exit 1; } || true
	@grep -E "^(FAIL|PASS) +$(ECO_NEGATIVE_CHECK)|^SIGNOFF" build/$(1)/eco_metal/negative/swapped.log
	@grep -qE "^FAIL +$(ECO_NEGATIVE_CHECK)" build/$(1)/eco_metal/negative/swapped.log
	@echo "the patch, the mapping and sign-off refused the four bad cases, as they must"
endef
$(foreach level,$(ECO_LEVELS),$(eval $(call eco_rules,$(level))))
