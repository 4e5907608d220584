# Tile physical flow

include flow/common/platform.mk

TILE := build/mce_tile
TILE_SCRIPTS := flow/tile
TILE_LOGS := $(TILE)/logs
TILE_OPENROAD := openroad -no_init -no_splash -exit -threads 8
TILE_PYTHON := openroad -python -no_splash -exit -threads 8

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

.PHONY: tile-force tile-synth tile-floorplan tile-gpl tile-place tile-cts tile-grt tile-route tile-eco tile-final tile-abstract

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
export TILE_TREE_GROWTH := 0.085
export TILE_CROSSBAR_DENSITY := 0.45
export TILE_PDN_M5_PITCH := 1.62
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

# Sessions with the slow and fast corners loaded
TILE_MODES := func shift capture
TILE_MODE_SDCS := $(addprefix constraints/mce_tile_,$(addsuffix .sdc,$(TILE_MODES))) constraints/mce_tile_boundary.sdc
TILE_CORNER_SCRIPTS := $(TILE_SCRIPTS)/corners.tcl $(TILE_SCRIPTS)/measure.tcl
tile_open_corners = env OPEN_DB=$(1) $(TILE_OPENROAD)
tile_check = env TILE_MODE=$(2) TILE_STAGE=$(3) TILE_PARASITICS=$(4) $(call tile_open_corners,$(1)) $(TILE_SCRIPTS)/check.tcl

# Timing reports (check.tcl) and pictures are left out of the stamps, since they change no database

# 4 clock tree, then repair: setup and hold in the functional mode, hold in shift and capture
export TILE_SETUP_MARGIN := 5
export TILE_HOLD_MARGIN := 12
tile_hold = env TILE_MODE=$(1) TILE_OUT_DB=$(3) $(call tile_open_corners,$(2)) $(TILE_SCRIPTS)/hold.tcl
$(TILE)/4_cts.stamp: $(TILE)/3_place.odb $(TILE_MODE_SDCS) $(TILE_CORNER_SCRIPTS) $(TILE_SCRIPTS)/cts.tcl \
    $(TILE_SCRIPTS)/hold.tcl tile-force
	@$(STAMP) $@ $(filter-out tile-force,$^) -- $(TILE_SETUP_MARGIN) $(TILE_HOLD_MARGIN)
$(TILE)/4_cts.odb: $(TILE)/4_cts.stamp $(TILE_SLOW_LIBS) $(TILE_FAST_LIBS)
	@$(call tile_run,$(call tile_open_corners,$(TILE)/3_place.odb) $(TILE_SCRIPTS)/cts.tcl,4_cts_func)
	@$(call tile_run,$(call tile_hold,shift,$(TILE)/4_cts_func.odb,$(TILE)/4_cts_shift.odb),4_cts_shift)
	@$(call tile_run,$(call tile_hold,capture,$(TILE)/4_cts_shift.odb,$@),4_cts_capture)
	@for mode in $(TILE_MODES); do $(call tile_run,$(call tile_check,$@,$$mode,4_cts,placement),4_cts_check_$$mode); done
	@grep -hE '^(cts|hold|check):' $(TILE_LOGS)/4_cts_*.log
tile-cts: $(TILE)/4_cts.odb

# 5 global route with repair on the routes
export TILE_LAYER_ADJUSTMENTS := M2 0.40 M3 0.30 M4 0.25 M5 0.10 M6 0.10
$(TILE)/5_grt.stamp: $(TILE)/4_cts.odb $(TILE_MODE_SDCS) $(TILE_CORNER_SCRIPTS) $(TILE_SCRIPTS)/grt.tcl tile-force
	@$(STAMP) $@ $(filter-out tile-force,$^) -- $(TILE_LAYER_ADJUSTMENTS) $(TILE_SETUP_MARGIN) $(TILE_HOLD_MARGIN)
$(TILE)/5_grt.odb: $(TILE)/5_grt.stamp
	@$(call tile_run,$(call tile_open_corners,$(TILE)/4_cts.odb) $(TILE_SCRIPTS)/grt.tcl,5_grt)
	@$(call tile_run,$(TILE_PYTHON) $(TILE_SCRIPTS)/congestion_map.py $@ $(TILE)/5_grt_congestion.png,5_grt_picture)
	@grep -h '^congestion_map:' $(TILE_LOGS)/5_grt_picture.log
	@grep -hE '^(grt|hold):|^Total  |^(worst slack|tns)' $(TILE_LOGS)/5_grt.log
tile-grt: $(TILE)/5_grt.odb

# 5 detailed route
$(TILE)/5_drt.stamp: $(TILE)/5_grt.odb $(TILE_SCRIPTS)/drt.tcl tile-force
	@$(STAMP) $@ $(filter-out tile-force,$^)
$(TILE)/5_drt.odb: $(TILE)/5_drt.stamp
	@$(call tile_run,$(TILE_OPENROAD) $(TILE_SCRIPTS)/drt.tcl,5_drt)
	@grep -hE '^drt:' $(TILE_LOGS)/5_drt.log
tile-route: $(TILE)/5_drt.odb

# 5 ECO on the routed tile: slew and hold repaired on the extracted wires, changed nets routed again.
# Hold is repaired to 16 ps at FF, which leaves about 15 ps once the new wires are extracted: the 10 ps
# that a tile keeps for flat timing, and 5 ps more.
export TILE_ECO_HOLD_MARGIN := 16
$(TILE)/5_eco.stamp: $(TILE)/5_drt.odb $(TILE_MODE_SDCS) $(TILE_CORNER_SCRIPTS) $(TILE_SCRIPTS)/extract.tcl \
    $(TILE_SCRIPTS)/eco.tcl $(TILE_SCRIPTS)/eco_route.tcl tile-force
	@$(STAMP) $@ $(filter-out tile-force,$^) -- $(TILE_ECO_HOLD_MARGIN) $(TILE_LAYER_ADJUSTMENTS)
$(TILE)/5_eco.odb: $(TILE)/5_eco.stamp $(TILE_SLOW_LIBS) $(TILE_FAST_LIBS)
	@$(call tile_run,env OPEN_DB=$(TILE)/5_drt.odb TILE_SPEF=$(TILE)/5_drt.spef $(TILE_OPENROAD) $(TILE_SCRIPTS)/extract.tcl,5_eco_extract)
	@$(call tile_run,env TILE_SPEF=$(TILE)/5_drt.spef $(call tile_open_corners,$(TILE)/5_drt.odb) $(TILE_SCRIPTS)/eco.tcl,5_eco)
	@grep -ahE '^(eco|hold):|^worst slack' $(TILE_LOGS)/5_eco.log
	@# A route that stops at a pin without access (DRT-1231) runs again with that pin's net unrouted too
	@no_access=; for attempt in 1 2 3; do \
	  if env TILE_ECO_NO_ACCESS="$$no_access" $(TILE_OPENROAD) $(TILE_SCRIPTS)/eco_route.tcl > $(TILE_LOGS)/5_eco_route.log 2>&1; then break; fi; \
	  pins=$$(grep -aoE 'DRT-1231\] Pin [^ ]+' $(TILE_LOGS)/5_eco_route.log | awk '{print $$3}' | sort -u); \
	  if [ -z "$$pins" ] || [ $$attempt = 3 ]; then tail -30 $(TILE_LOGS)/5_eco_route.log; exit 1; fi; \
	  echo "eco_route: attempt $$attempt stopped at pins without access:" $$pins; \
	  no_access="$$no_access $$pins"; \
	done
	@grep -ahE '^eco_route:' $(TILE_LOGS)/5_eco_route.log
tile-eco: $(TILE)/5_eco.odb

# 6 fill, hand-off files, GDS, timing of every mode on the extracted wires, pictures
$(TILE)/6_final.stamp: $(TILE)/5_eco.odb $(TILE_MODE_SDCS) $(TILE_CORNER_SCRIPTS) $(TILE_SCRIPTS)/final.tcl \
    $(TILE_SCRIPTS)/gds.py tile-force
	@$(STAMP) $@ $(filter-out tile-force,$^)
$(TILE)/6_final.odb: $(TILE)/6_final.stamp $(TILE_TYPICAL_LIBS)
	@$(call tile_run,$(TILE_OPENROAD) $(TILE_SCRIPTS)/final.tcl,6_final)
	@$(call tile_run,$(PYTHON_EXE) $(TILE_SCRIPTS)/gds.py $(TILE)/6_final.def $(TILE)/6_final.gds,6_final_gds)
	@for mode in $(TILE_MODES); do $(call tile_run,$(call tile_check,$@,$$mode,6_final,$(TILE)/6_final.spef),6_final_check_$$mode); done
	@$(call tile_run,$(TILE_PYTHON) $(TILE_SCRIPTS)/picture.py $(TILE)/6_final.png $@,6_final_picture)
	@grep -hE '^(final|gds|check|picture):' $(TILE_LOGS)/6_final*.log
tile-final: $(TILE)/6_final.odb

# Abstract: LEF from the routed tile and one Liberty view per mode and corner, each in a session of its own,
# timed on the extracted wires from constraints without driving cells
TILE_ABSTRACT_SDC := $(TILE)/abstract_sdc
TILE_ABSTRACT_SDCS := $(addprefix $(TILE_ABSTRACT_SDC)/,$(notdir $(TILE_MODE_SDCS)))
$(TILE_ABSTRACT_SDCS) &: $(TILE_MODE_SDCS)
	@mkdir -p $(TILE_ABSTRACT_SDC)
	for file in $(TILE_MODE_SDCS); do sed '/set_driving_cell/d' $$file > $(TILE_ABSTRACT_SDC)/$$(basename $$file); done

tile_abstract = env OPEN_LIBS="$(2)" OPEN_DB=$(TILE)/6_final.odb TILE_CORNER=$(1) TILE_MODE=$(3) \
  TILE_ABSTRACT_SDC=$(TILE_ABSTRACT_SDC) TILE_SPEF=$(TILE)/6_final.spef $(TILE_OPENROAD) $(TILE_SCRIPTS)/abstract.tcl
tile_view = $(TILE)/mce_tile$(if $(filter func,$(1)),,_$(1))_$(2).lib
TILE_VIEW_INPUTS := $(TILE)/6_final.odb $(TILE_ABSTRACT_SDCS) $(TILE_SCRIPTS)/abstract.tcl
define tile_view_rules
$(call tile_view,$(1),slow): $(TILE_VIEW_INPUTS) $(TILE_SLOW_LIBS)
	@$$(call tile_run,$$(call tile_abstract,slow,$(TILE_SLOW_LIBS),$(1)),abstract_$(1)_slow)
$(call tile_view,$(1),typical): $(TILE_VIEW_INPUTS) $(TILE_TYPICAL_LIBS)
	@$$(call tile_run,$$(call tile_abstract,typical,$(TILE_TYPICAL_LIBS),$(1)),abstract_$(1)_typical)
$(call tile_view,$(1),fast): $(TILE_VIEW_INPUTS) $(TILE_FAST_LIBS)
	@$$(call tile_run,$$(call tile_abstract,fast,$(TILE_FAST_LIBS),$(1)),abstract_$(1)_fast)
endef
$(foreach mode,$(TILE_MODES),$(eval $(call tile_view_rules,$(mode))))
$(TILE)/mce_tile.lef: $(call tile_view,func,slow)
TILE_VIEWS := $(foreach mode,$(TILE_MODES),$(foreach corner,slow typical fast,$(call tile_view,$(mode),$(corner))))
# Netlist for the top's gate simulation, without the physical cells
$(TILE)/mce_tile_model.v: $(TILE)/6_final.odb $(TILE_SCRIPTS)/sim_model.py
	@python3 $(TILE_SCRIPTS)/sim_model.py $(TILE)/6_final.v $@
tile-abstract: $(TILE)/mce_tile.lef $(TILE_VIEWS) $(TILE)/mce_tile_model.v
