# ASAP7 platform files

ASAP7_PLATFORM := $(FLOW_HOME)/platforms/asap7
ASAP7_LIB_DIR := $(ASAP7_PLATFORM)/lib/NLDM
ASAP7_TECH_LEF := $(ASAP7_PLATFORM)/lef/asap7_tech_1x_201209.lef

# Cell LEFs of the given Vts (LVT RVT SLVT)
asap7_vt_tag = $(patsubst %VT,%,$(1))
asap7_cell_lefs = $(foreach vt,$(1),$(ASAP7_PLATFORM)/lef/asap7sc7p5t_28_$(call asap7_vt_tag,$(vt))_1x_220121a.lef)

# Liberty file names of one corner (SS, TT, FF) for the given Vts
asap7_lib_names = $(foreach vt,$(2),\
  asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib \
  asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib \
  asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)

# Unpack Liberty into a build folder: $(eval $(call asap7_lib_rules,FOLDER))
define asap7_lib_rules
$(1)/%.lib: $(ASAP7_LIB_DIR)/%.lib.gz
	@mkdir -p $$(@D)
	gunzip -c $$< > $$@.tmp && mv $$@.tmp $$@
$(1)/%.lib: $(ASAP7_LIB_DIR)/%.lib
	@mkdir -p $$(@D)
	cp $$< $$@
endef

# Flops without a scan twin, the kit's weak cells and the clock-gate and scan cells stay out of mapping
ASAP7_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFHQNx2* DFFHQNx3* DFFLQ* DHLx* DLLx* ASYNC_DFF*

STAMP := python3 flow/common/stamp.py
