# Top physical flow

include flow/common/platform.mk

TOP_BUILD := build/mce_top
TOP_SCRIPTS := flow/top

# Cells: LVT first, so that flops and tie cells come from it
TOP_VTS := LVT RVT SLVT
TOP_LIB := $(TOP_BUILD)/lib
TOP_SLOW_LIBS := $(addprefix $(TOP_LIB)/,$(call asap7_lib_names,SS,$(TOP_VTS)))
TOP_FAST_LIBS := $(addprefix $(TOP_LIB)/,$(call asap7_lib_names,FF,$(TOP_VTS)))
TOP_TECH_LEF := $(ASAP7_TECH_LEF)
TOP_CELL_LEFS := $(call asap7_cell_lefs,$(TOP_VTS))
$(eval $(call asap7_lib_rules,$(TOP_LIB)))

# Tile views: the tile flow's placed view, or the provisional stub for trials (TOP_TILE_VIEW=stub)
TOP_TILE_VIEW ?= real
ifeq ($(TOP_TILE_VIEW),stub)
TOP_TILE_LEF := $(TOP_BUILD)/tile_stub/mce_tile_stub.lef
TOP_TILE_SLOW_LIB := $(TOP_BUILD)/tile_stub/mce_tile_stub_slow.lib
TOP_TILE_FAST_LIB := $(TOP_BUILD)/tile_stub/mce_tile_stub_fast.lib
else
TOP_TILE_LEF := build/mce_tile/mce_tile.lef
TOP_TILE_SLOW_LIB := build/mce_tile/mce_tile_slow.lib
TOP_TILE_FAST_LIB := build/mce_tile/mce_tile_fast.lib
endif

# Constraints
TOP_SDC ?= constraints/mce_top_func.sdc

# Synthesis: the tile is a black box
TOP_RTL := rtl/mce_pkg.sv $(sort $(wildcard rtl/lib/*.sv)) $(sort $(wildcard rtl/top/*.sv)) $(sort $(wildcard rtl/tile/*.sv))
TOP_ABC_PERIOD_PS := 888
top_synth_env = SYNTH_TOP=mce_top SYNTH_RTL="$(TOP_RTL)" SYNTH_BLACKBOX=mce_tile \
  SYNTH_LIBS="$(TOP_SLOW_LIBS)" SYNTH_FLOP_LIB=$(TOP_LIB)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
  SYNTH_DONT_USE="$(ASAP7_DONT_USE)" SYNTH_ABC_PERIOD_PS=$(TOP_ABC_PERIOD_PS) \
  SYNTH_DRIVER=BUFx2_ASAP7_75t_L SYNTH_TIEHI="TIEHIx1_ASAP7_75t_L H" SYNTH_TIELO="TIELOx1_ASAP7_75t_L L" \
  SYNTH_BUFFER="BUFx2_ASAP7_75t_L A Y" SYNTH_NETLIST=$(TOP_BUILD)/1_synth.v SYNTH_REPORTS=$(TOP_BUILD)/reports

export TOP_BUILD TOP_SLOW_LIBS TOP_FAST_LIBS TOP_TECH_LEF TOP_CELL_LEFS
export TOP_TILE_LEF TOP_TILE_SLOW_LIB TOP_TILE_FAST_LIB TOP_SDC ASAP7_PLATFORM

# Run one stage with its log, showing the log's end on a failure
top_run = mkdir -p $(TOP_BUILD)/logs $(TOP_BUILD)/reports && $(1) > $(TOP_BUILD)/logs/$(2).log 2>&1 || { tail -30 $(TOP_BUILD)/logs/$(2).log; exit 1; }

TOP_OPENROAD := openroad -no_init -no_splash -exit -threads 8
TOP_PYTHON_OPENROAD := openroad -python -no_splash -exit -threads 8

.PHONY: top-force top-synth top-floorplan top-place top-bumps top-stub

# Provisional tile views
$(TOP_BUILD)/tile_stub/mce_tile_stub.lef $(TOP_BUILD)/tile_stub/mce_tile_stub_slow.lib $(TOP_BUILD)/tile_stub/mce_tile_stub_fast.lib &: \
    $(TOP_SCRIPTS)/tile_stub.py rtl/tile/mce_tile.sv
	python3 $(TOP_SCRIPTS)/tile_stub.py --rtl rtl/tile/mce_tile.sv --out $(TOP_BUILD)/tile_stub
top-stub: $(TOP_BUILD)/tile_stub/mce_tile_stub.lef

# 1 synthesis
$(TOP_BUILD)/1_synth.stamp: $(TOP_RTL) flow/common/synth.tcl $(TOP_SCRIPTS)/synth_report.py $(TOP_SLOW_LIBS) top-force
	@$(STAMP) $@ $(filter-out top-force,$^) -- $(top_synth_env)
$(TOP_BUILD)/1_synth.v: $(TOP_BUILD)/1_synth.stamp
	@$(call top_run,env $(top_synth_env) yosys -c flow/common/synth.tcl,1_synth)
	@$(call top_run,$(TOP_PYTHON_OPENROAD) $(TOP_SCRIPTS)/synth_report.py,1_synth_report)
	@cat $(TOP_BUILD)/reports/1_synth_summary.txt
top-synth: $(TOP_BUILD)/1_synth.v

# 2 floorplan, pins, tiles and guides
# The tile's views are hashed into the stamps but are not prerequisites, so a top target never starts the tile flow
$(TOP_BUILD)/2_1_floorplan.stamp: $(TOP_BUILD)/1_synth.v $(TOP_SCRIPTS)/floorplan.py $(TOP_SCRIPTS)/views.py top-force
	@$(STAMP) $@ $(filter-out top-force,$^) $(TOP_TILE_LEF)
$(TOP_BUILD)/2_1_floorplan.odb: $(TOP_BUILD)/2_1_floorplan.stamp
	@$(call top_run,$(TOP_PYTHON_OPENROAD) $(TOP_SCRIPTS)/floorplan.py,2_1_floorplan)

# 2 taps and power grid
$(TOP_BUILD)/2_2_pdn.stamp: $(TOP_BUILD)/2_1_floorplan.odb $(TOP_SCRIPTS)/pdn.tcl top-force
	@$(STAMP) $@ $(filter-out top-force,$^)
$(TOP_BUILD)/2_2_pdn.odb: $(TOP_BUILD)/2_2_pdn.stamp
	@$(call top_run,$(TOP_OPENROAD) $(TOP_SCRIPTS)/pdn.tcl,2_2_pdn)

# 2 scan flops
$(TOP_BUILD)/2_3_scan.stamp: $(TOP_BUILD)/2_2_pdn.odb $(TOP_SCRIPTS)/scan_swap.py top-force
	@$(STAMP) $@ $(filter-out top-force,$^)
$(TOP_BUILD)/2_3_scan.odb: $(TOP_BUILD)/2_3_scan.stamp
	@$(call top_run,$(TOP_PYTHON_OPENROAD) $(TOP_SCRIPTS)/scan_swap.py,2_3_scan)
top-floorplan: $(TOP_BUILD)/2_3_scan.odb

# 3 global placement
$(TOP_BUILD)/3_1_gpl.stamp: $(TOP_BUILD)/2_3_scan.odb $(TOP_SDC) $(TOP_SCRIPTS)/global_place.tcl $(TOP_SCRIPTS)/timing.tcl top-force
	@$(STAMP) $@ $(filter-out top-force,$^) $(TOP_TILE_SLOW_LIB)
$(TOP_BUILD)/3_1_gpl.odb: $(TOP_BUILD)/3_1_gpl.stamp
	@$(call top_run,$(TOP_OPENROAD) $(TOP_SCRIPTS)/global_place.tcl,3_1_gpl)

# 3 scan chains, stitched by placement
$(TOP_BUILD)/3_2_scan.stamp: $(TOP_BUILD)/3_1_gpl.odb $(TOP_SCRIPTS)/scan_stitch.py rtl/mce_pkg.sv top-force
	@$(STAMP) $@ $(filter-out top-force,$^)
$(TOP_BUILD)/3_2_scan.odb: $(TOP_BUILD)/3_2_scan.stamp
	@$(call top_run,$(TOP_PYTHON_OPENROAD) $(TOP_SCRIPTS)/scan_stitch.py,3_2_scan)
	@grep '^scan_stitch:' $(TOP_BUILD)/logs/3_2_scan.log

# 3 detailed placement and repair
$(TOP_BUILD)/3_3_place.stamp: $(TOP_BUILD)/3_2_scan.odb $(TOP_SCRIPTS)/place.tcl $(TOP_SCRIPTS)/timing.tcl top-force
	@$(STAMP) $@ $(filter-out top-force,$^)
$(TOP_BUILD)/3_3_place.odb: $(TOP_BUILD)/3_3_place.stamp
	@$(call top_run,$(TOP_OPENROAD) $(TOP_SCRIPTS)/place.tcl,3_3_place)

# Placed timing and congestion reports, the congestion map and the layout picture
$(TOP_BUILD)/3_3_place.def: $(TOP_BUILD)/3_3_place.odb $(TOP_SCRIPTS)/report.tcl $(TOP_SCRIPTS)/timing.tcl
	@$(call top_run,$(TOP_OPENROAD) $(TOP_SCRIPTS)/report.tcl,3_4_report)
$(TOP_BUILD)/3_3_place.png: $(TOP_BUILD)/3_3_place.def $(TOP_SCRIPTS)/picture.py $(TOP_SCRIPTS)/congestion.py
	@$(call top_run,$(TOP_PYTHON_OPENROAD) $(TOP_SCRIPTS)/picture.py $(TOP_BUILD)/3_3_place.odb $@,picture)
	@$(call top_run,$(TOP_PYTHON_OPENROAD) $(TOP_SCRIPTS)/congestion.py $(TOP_BUILD)/3_3_place_grt.odb $(TOP_BUILD)/3_3_place_congestion.png $(TOP_BUILD)/logs/3_4_report.log $(TOP_BUILD)/reports/3_3_place_overflow.txt $(TOP_BUILD)/reports/3_3_place_congestion.rpt,congestion)
	@cat $(TOP_BUILD)/reports/3_3_place_overflow.txt
top-place: $(TOP_BUILD)/3_3_place.odb $(TOP_BUILD)/3_3_place.def $(TOP_BUILD)/3_3_place.png

# Bump sources for the IR-drop check
$(TOP_BUILD)/bumps.toml: $(TOP_BUILD)/2_2_pdn.odb $(TOP_SCRIPTS)/bumps.py
	@$(call top_run,$(TOP_PYTHON_OPENROAD) $(TOP_SCRIPTS)/bumps.py,bumps)
top-bumps: $(TOP_BUILD)/bumps.toml

