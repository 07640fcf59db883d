# TOOLS
GATESYN ?= gatesyn
LAYPNR ?= laypnr
POPPY ?= poppy
EQCHECK ?= eqcheck
OPENROAD ?= openroad
THREADS ?= 4

# KIT
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
VTS ?= RVT LVT
SLOW_LIBS = $(foreach vt,$(VTS),$(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
	$(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz)
CELL_LEFS = $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef
TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
macro_libs = $(foreach m,$(1),$(LIB_DIR)/$(m).lib)
macro_lefs = $(foreach m,$(1),$(PLATFORM_DIR)/lef/$(m).lef)

# SYNTHESIS
# $(call synthesize,TOP,OUT_DIR,RTL,SDC,MACROS,BLACKBOXES,PARAMETERS[,ONLY_CELLS])
# ONLY_CELLS restricts the netlist to those kit cells, without clock gates (a metal-only ECO's patch).
SYNTH_GATE_BITS ?= 4
synthesize = SYNTH_THREADS=$(THREADS) SYNTH_GATE_BITS=$(SYNTH_GATE_BITS) SYNTH_RTL="$(3)" SYNTH_SDC="$(4)" SYNTH_LIBS="$(SLOW_LIBS)" \
	SYNTH_MACRO_LIBS="$(call macro_libs,$(5))" SYNTH_BLACKBOXES="$(6)" SYNTH_ONLY_CELLS="$(8)" \
	$(GATESYN) --run-record $(2)/run.json tools/synth.tcl $(1) $(2) $(7) > $(2)/synth.log 2>&1

# PLACE AND ROUTE
# $(call pnr,SCRIPT,LOG)
# The top's routed hold repair takes laypnr's -hold_missed_only, which pads only the
# ends under the margin. By default laypnr also pads ends that meet it, and at the
# doorbell ports those pads stand ahead of the port buffer, on the malformed check too.
PNR_HOLD_OPTIONS = -hold_missed_only
pnr = PNR_HOLD_OPTIONS="$(PNR_HOLD_OPTIONS)" $(LAYPNR) -no_init -no_splash -threads $(THREADS) -exit $(1) > $(2) 2>&1

# PICTURES
picture = QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit $(1) > $(2) 2>&1

# EQUIVALENCE
# $(call equivalence,TOP,NETLIST,STAGES_DIR,FOLDER,PARAMETERS,RTL,MACROS); only exit 0 passes
equivalence = GATESYN=$(GATESYN) EQCHECK=$(EQCHECK) THREADS=$(THREADS) SLOW_LIBS="$(SLOW_LIBS)" MACRO_LIBS="$(call macro_libs,$(7))" \
	sh tools/equiv.sh $(1) $(2) $(3) $(4) "$(5)" -- $(6)
