# Wateree-VLS build
.DEFAULT_GOAL := help
.DELETE_ON_ERROR:

-include tools/tools.mk
-include flow/*.mk
-include model/model.mk
-include signoff/signoff.mk

.PHONY: help FORCE
FORCE:

help:
	@echo "make synth             synthesize every level (build/synth, build/NAME/synth)"
	@echo "make NAME-place        a partition through global placement (NAME: lane_engine, vl_arbiter)"
	@echo "make NAME-detail       a partition through repair and detailed placement"
	@echo "make NAME-equiv        the placed netlist of a partition against its RTL"
	@echo "make prefetch-sweep    lane engine cell counts at PREFETCH_DEPTH 1 to 4"
	@echo "make pictures          layout pictures of every level in runs/  "
	@echo "make ci-flow           the lane engine through global placement and its checks"
	@echo "make ci-equiv          its netlist against the RTL"
	@echo "make NAME-eco-metal ECO_RTL=DIR   metal-only ECO on the spare cells of a level's final database"
	@echo "                       (NAME: lane_engine, vl_arbiter, wateree); NAME-eco-metal-signoff judges it,"
	@echo "                       NAME-eco-metal-negative shows that sign-off refuses a moved cell and a wrong patch"
