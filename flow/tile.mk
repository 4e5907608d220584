# Tile physical flow

include flow/common/platform.mk

TILE := build/mce_tile
TILE_SCRIPTS := flow/tile
TILE_LOGS := $(TILE)/logs
TILE_OPENROAD := openroad -no_init -no_splash -exit -threads 6
TILE_PYTHON := openroad -python -no_splash -exit -threads 6

# Run one stage with its log, showing the log's end on a failure
tile_run = mkdir -p $(TILE_LOGS) && $(1) > $(TILE_LOGS)/$(2).log 2>&1 || { tail -30 $(TILE_LOGS)/$(2).log; exit 1; }

# Cells: LVT first, so that flops, tie cells and the clock tree come from it
TILE_VTS := LVT RVT SLVT
TILE_LIB := $(TILE)/lib
TILE_SLOW_LIBS := $(addprefix $(TILE_LIB)/,$(call asap7_lib_names,SS,$(TILE_VTS)))
TILE_TYPICAL_LIBS := $(addprefix $(TILE_LIB)/,$(call asap7_lib_names,TT,$(TILE_VTS)))
TILE_FAST_LIBS := $(addprefix $(TILE_LIB)/,$(call asap7_lib_names,FF,$(TILE_VTS)))
TILE_LEFS := $(ASAP7_TECH_LEF) $(call asap7_cell_lefs,$(TILE_VTS))
$(eval $(call asap7_lib_rules,$(TILE_LIB)))

export TILE_BUILD := $(TILE)
export TILE_LEFS TILE_SLOW_LIBS TILE_TYPICAL_LIBS TILE_FAST_LIBS
export ASAP7_PLATFORM

.PHONY: tile-force tile-synth tile-floorplan tile-gpl tile-place tile-abstract

# 1 synthesis
TILE_RTL := rtl/mce_pkg.sv $(sort $(wildcard rtl/lib/*.sv)) $(sort $(wildcard rtl/tile/*.sv))
TILE_UNITS := mce_field_extractor mce_offset_decoder mce_copy_scheduler mce_rewrite_crossbar
TILE_ABC_PERIOD_PS := 888
tile_synth_env = SYNTH_TOP=mce_tile SYNTH_RTL="$(TILE_RTL)" SYNTH_KEEP="$(TILE_UNITS)" \
  SYNTH_LIBS="$(TILE_SLOW_LIBS)" SYNTH_FLOP_LIB=$(TILE_LIB)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
  SYNTH_DONT_USE="$(ASAP7_DONT_USE)" SYNTH_ABC_PERIOD_PS=$(TILE_ABC_PERIOD_PS) \
  SYNTH_DRIVER=BUFx2_ASAP7_75t_L SYNTH_TIEHI="TIEHIx1_ASAP7_75t_L H" SYNTH_TIELO="TIELOx1_ASAP7_75t_L L" \
  SYNTH_BUFFER="BUFx2_ASAP7_75t_L A Y" SYNTH_NETLIST=$(TILE)/1_synth.v SYNTH_REPORTS=$(TILE)/reports

$(TILE)/1_synth.stamp: $(TILE_RTL) flow/common/synth.tcl flow/common/synth_report.py $(TILE_SLOW_LIBS) tile-force
	@$(STAMP) $@ $(filter-out tile-force,$^) -- $(tile_synth_env)
$(TILE)/1_synth.v: $(TILE)/1_synth.stamp
	@$(call tile_run,env $(tile_synth_env) yosys -c flow/common/synth.tcl,1_synth)
	python3 flow/common/synth_report.py $@ mce_tile $(TILE)/reports/1_synth_summary.txt $(TILE_LEFS)
tile-synth: $(TILE)/1_synth.v

# 2 floorplan, pins and the crossbar's density strip
export TILE_UTILIZATION := 0.54
export TILE_TREE_GROWTH := 0.12
export TILE_CROSSBAR_DENSITY := 0.45
export TILE_PDN_M5_PITCH := 2.7
export TILE_PDN_M6_WIDTH := 0.288
export TILE_PDN_M6_SPACING := 0.096
export TILE_PDN_M6_PITCH := 5.4
export TILE_PDN_M6_OFFSET := 0.513
tile_floorplan_settings = $(TILE_UTILIZATION) $(TILE_TREE_GROWTH) $(TILE_CROSSBAR_DENSITY) \
  $(TILE_PDN_M6_WIDTH) $(TILE_PDN_M6_SPACING) $(TILE_PDN_M6_PITCH) $(TILE_PDN_M6_OFFSET)

$(TILE)/2_floorplan.stamp: $(TILE)/1_synth.v $(TILE_SCRIPTS)/floorplan.py tile-force
	@$(STAMP) $@ $(filter-out tile-force,$^) -- $(tile_floorplan_settings)
$(TILE)/2_floorplan.odb: $(TILE)/2_floorplan.stamp
	@$(call tile_run,$(TILE_PYTHON) $(TILE_SCRIPTS)/floorplan.py,2_floorplan)
	@grep '^floorplan:' $(TILE_LOGS)/2_floorplan.log

# 2 taps and power grid
$(TILE)/2_pdn.stamp: $(TILE)/2_floorplan.odb $(TILE_SCRIPTS)/pdn.tcl tile-force
	@$(STAMP) $@ $(filter-out tile-force,$^) -- $(TILE_PDN_M5_PITCH) $(tile_floorplan_settings)
$(TILE)/2_pdn.odb: $(TILE)/2_pdn.stamp
	@$(call tile_run,$(TILE_OPENROAD) $(TILE_SCRIPTS)/pdn.tcl,2_pdn)

# 2 scan flops
$(TILE)/2_scan_swap.stamp: $(TILE)/2_pdn.odb $(TILE_SCRIPTS)/scan_swap.py tile-force
	@$(STAMP) $@ $(filter-out tile-force,$^)
$(TILE)/2_scan_swap.odb: $(TILE)/2_scan_swap.stamp
	@$(call tile_run,$(TILE_PYTHON) $(TILE_SCRIPTS)/scan_swap.py,2_scan_swap)
	@grep '^scan_swap:' $(TILE_LOGS)/2_scan_swap.log
tile-floorplan: $(TILE)/2_scan_swap.odb

# 3 global placement, with the checks that CI relies on
export TILE_SDC := constraints/mce_tile_func.sdc
TILE_SDC_FILES := $(TILE_SDC) constraints/mce_tile_boundary.sdc
export TILE_PLACE_DENSITY := 0.60
tile_open_slow = OPEN_LIBS="$(TILE_SLOW_LIBS)" OPEN_DB=$(1)

$(TILE)/3_gpl.stamp: $(TILE)/2_scan_swap.odb $(TILE_SDC_FILES) $(TILE_SCRIPTS)/gpl.tcl flow/common/open.tcl tile-force
	@$(STAMP) $@ $(filter-out tile-force,$^) -- $(TILE_PLACE_DENSITY)
$(TILE)/3_gpl.odb: $(TILE)/3_gpl.stamp $(TILE_SLOW_LIBS)
	@$(call tile_run,env $(call tile_open_slow,$(TILE)/2_scan_swap.odb) $(TILE_OPENROAD) $(TILE_SCRIPTS)/gpl.tcl,3_gpl)
	@grep -E '^gpl:|^(worst slack|tns)' $(TILE_LOGS)/3_gpl.log
tile-gpl: $(TILE)/3_gpl.odb

# 3 scan chains by placement
$(TILE)/3_scan_stitch.stamp: $(TILE)/3_gpl.odb $(TILE_SCRIPTS)/scan_stitch.py tile-force
	@$(STAMP) $@ $(filter-out tile-force,$^)
$(TILE)/3_scan_stitch.odb: $(TILE)/3_scan_stitch.stamp
	@$(call tile_run,$(TILE_PYTHON) $(TILE_SCRIPTS)/scan_stitch.py,3_scan_stitch)
	@grep '^scan_stitch:' $(TILE_LOGS)/3_scan_stitch.log

# 3 detailed placement, repair and the placed picture
$(TILE)/3_place.stamp: $(TILE)/3_scan_stitch.odb $(TILE_SDC_FILES) $(TILE_SCRIPTS)/place.tcl $(TILE_SCRIPTS)/congestion.tcl \
    $(TILE_SCRIPTS)/picture.py flow/common/open.tcl tile-force
	@$(STAMP) $@ $(filter-out tile-force,$^)
$(TILE)/3_place.odb: $(TILE)/3_place.stamp $(TILE_SLOW_LIBS)
	@$(call tile_run,env $(call tile_open_slow,$(TILE)/3_scan_stitch.odb) $(TILE_OPENROAD) $(TILE_SCRIPTS)/place.tcl,3_place)
	@$(call tile_run,env $(call tile_open_slow,$@) $(TILE_OPENROAD) $(TILE_SCRIPTS)/congestion.tcl,3_place_congestion)
	@$(call tile_run,$(TILE_PYTHON) $(TILE_SCRIPTS)/picture.py $(TILE)/3_place.png,3_place_picture)
	@grep -hE '^place:|^picture:|^Total  |^(worst slack|tns)' $(TILE_LOGS)/3_place.log $(TILE_LOGS)/3_place_congestion.log $(TILE_LOGS)/3_place_picture.log
tile-place: $(TILE)/3_place.odb

# Abstract: LEF and one Liberty view per corner, timed from the constraints without driving cells
TILE_ABSTRACT_SDC := $(TILE)/abstract_sdc/$(notdir $(TILE_SDC))
$(TILE_ABSTRACT_SDC): $(TILE_SDC_FILES)
	@mkdir -p $(@D)
	for file in $(TILE_SDC_FILES); do sed '/set_driving_cell/d' $$file > $(@D)/$$(basename $$file); done

tile_abstract = env OPEN_LIBS="$(2)" OPEN_DB=$(TILE)/3_place.odb TILE_CORNER=$(1) TILE_ABSTRACT_SDC=$(TILE_ABSTRACT_SDC) \
  $(TILE_OPENROAD) $(TILE_SCRIPTS)/abstract.tcl
$(TILE)/mce_tile_slow.lib $(TILE)/mce_tile.lef &: $(TILE)/3_place.odb $(TILE_ABSTRACT_SDC) $(TILE_SCRIPTS)/abstract.tcl $(TILE_SLOW_LIBS)
	@$(call tile_run,$(call tile_abstract,slow,$(TILE_SLOW_LIBS)),abstract_slow)
$(TILE)/mce_tile_typical.lib: $(TILE)/3_place.odb $(TILE_ABSTRACT_SDC) $(TILE_SCRIPTS)/abstract.tcl $(TILE_TYPICAL_LIBS)
	@$(call tile_run,$(call tile_abstract,typical,$(TILE_TYPICAL_LIBS)),abstract_typical)
$(TILE)/mce_tile_fast.lib: $(TILE)/3_place.odb $(TILE_ABSTRACT_SDC) $(TILE_SCRIPTS)/abstract.tcl $(TILE_FAST_LIBS)
	@$(call tile_run,$(call tile_abstract,fast,$(TILE_FAST_LIBS)),abstract_fast)
tile-abstract: $(TILE)/mce_tile.lef $(TILE)/mce_tile_slow.lib $(TILE)/mce_tile_typical.lib $(TILE)/mce_tile_fast.lib
