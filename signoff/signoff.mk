# SIGN-OFF TARGETS

LEVELS := lane_engine vl_arbiter wateree

.PHONY: ci signoff $(addprefix signoff-,$(LEVELS)) $(addprefix early-,$(LEVELS))

ci:
	scripts/ci_checks.sh

# Early checks of constraints and taps on the placed partitions, and of constraints on the synthesized top
LANE_ENGINE_PLACED_DEF = build/lane_engine/3_place.def
VL_ARBITER_PLACED_DEF = build/vl_arbiter/3_place.def
WATEREE_EARLY_INPUT = build/synth/wateree/synth.v

$(LANE_ENGINE_PLACED_DEF): build/lane_engine/3_place.odb
$(VL_ARBITER_PLACED_DEF): build/vl_arbiter/3_place.odb

early-lane_engine: $(LANE_ENGINE_PLACED_DEF)
	signoff run signoff/lane_engine.toml --early $(LANE_ENGINE_PLACED_DEF)

early-vl_arbiter: $(VL_ARBITER_PLACED_DEF)
	signoff run signoff/vl_arbiter.toml --early $(VL_ARBITER_PLACED_DEF)

early-wateree: $(WATEREE_EARLY_INPUT)
	signoff run signoff/wateree.toml --early $(WATEREE_EARLY_INPUT)

# Whole runs, one level at a time
signoff-lane_engine: lane_engine-final
	signoff run signoff/lane_engine.toml

signoff-vl_arbiter: vl_arbiter-final
	signoff run signoff/vl_arbiter.toml

signoff-wateree: wateree-final
	signoff run signoff/wateree.toml

# Every level from its sources to GDS, every whole run and every project check. The partitions are made by two
# makes side by side, since one make with -j races on their stage folders. The top is laid out by a further make,
# since its partition views are found when make reads the makefiles, and from an empty build folder it would
# otherwise take the stand-in abstracts. The script runs the partitions' whole runs, the top's layout and the
# checks of the RTL side by side, then the top's whole run beside the checks of the layout.
SIGNOFF_FLAGS ?= --record
signoff:
	$(MAKE) lane_engine-views & engine=$$!; $(MAKE) vl_arbiter-views; arbiter=$$?; wait $$engine && [ $$arbiter -eq 0 ]
	SIGNOFF_FLAGS="$(SIGNOFF_FLAGS)" scripts/signoff_all.sh
-include scripts/checks.mk
