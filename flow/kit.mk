PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
KIT_LIB := $(PLATFORM_DIR)/lib/NLDM
KIT_LEF := $(PLATFORM_DIR)/lef

# libraries by corner: LVT first, then SLVT, then the RVT cells that the constraints and the
# clock-gate wrapper name
kit_libs = $(foreach vt,$(2),$(KIT_LIB)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
	$(KIT_LIB)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz $(KIT_LIB)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
	$(KIT_LIB)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz $(KIT_LIB)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)
corner_libs = $(call kit_libs,$(1),LVT SLVT) $(KIT_LIB)/asap7sc7p5t_INVBUF_RVT_$(1)_nldm_220122.lib.gz \
	$(KIT_LIB)/asap7sc7p5t_SEQ_RVT_$(1)_nldm_220123.lib
SS_LIBS := $(call corner_libs,SS)
KIT_LEFS := $(KIT_LEF)/asap7_tech_1x_201209.lef $(KIT_LEF)/asap7sc7p5t_28_L_1x_220121a.lef \
	$(KIT_LEF)/asap7sc7p5t_28_SL_1x_220121a.lef $(KIT_LEF)/asap7sc7p5t_28_R_1x_220121a.lef

# cells kept out
# DFFHQx4 has no scan twin. The scan flip-flops come in by the swap after the floorplan, so
# synthesis may not pick them itself. Synthesis maps in LVT alone, and SLVT enters only through
# the repairs, on paths that miss setup (flow/vt_rule.tcl counts it).
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* *_ASAP7_75t_R
SYNTH_DONT_USE := $(DONT_USE) SDF* *_ASAP7_75t_SL
