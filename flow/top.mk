# Top physical flow

include flow/common/platform.mk

TOP_BUILD ?= build/mce_top
TOP_THREADS ?= 8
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

export TOP_BUILD TOP_THREADS TOP_SLOW_LIBS TOP_FAST_LIBS TOP_TECH_LEF TOP_CELL_LEFS
export TOP_TILE_LEF TOP_TILE_SLOW_LIB TOP_TILE_FAST_LIB TOP_SDC ASAP7_PLATFORM

# Run one stage with its log, showing the log's end on a failure
top_run = mkdir -p $(TOP_BUILD)/logs $(TOP_BUILD)/reports && $(1) > $(TOP_BUILD)/logs/$(2).log 2>&1 || { tail -30 $(TOP_BUILD)/logs/$(2).log; exit 1; }

TOP_OPENROAD := openroad -no_init -no_splash -exit -threads $(TOP_THREADS)
TOP_PYTHON_OPENROAD := openroad -python -no_splash -exit -threads $(TOP_THREADS)

.PHONY: top-force top-synth top-floorplan top-place top-bumps top-stub top-cts top-grt top-route top-eco top-eco2 top-hold top-clock top-touch top-final top-ports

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

# 3 global placement, which reads the tile's view for reports only
$(TOP_BUILD)/3_1_gpl.stamp: $(TOP_BUILD)/2_3_scan.odb $(TOP_SDC) $(TOP_SCRIPTS)/global_place.tcl $(TOP_SCRIPTS)/timing.tcl top-force
	@$(STAMP) $@ $(filter-out top-force,$^)
$(TOP_BUILD)/3_1_gpl.odb: $(TOP_BUILD)/3_1_gpl.stamp
	@$(call top_run,$(TOP_OPENROAD) $(TOP_SCRIPTS)/global_place.tcl,3_1_gpl)

# 3 scan chains, stitched by placement
$(TOP_BUILD)/3_2_scan.stamp: $(TOP_BUILD)/3_1_gpl.odb $(TOP_SCRIPTS)/scan_stitch.py rtl/mce_pkg.sv top-force
	@$(STAMP) $@ $(filter-out top-force,$^)
$(TOP_BUILD)/3_2_scan.odb: $(TOP_BUILD)/3_2_scan.stamp
	@$(call top_run,$(TOP_PYTHON_OPENROAD) $(TOP_SCRIPTS)/scan_stitch.py,3_2_scan)
	@grep '^scan_stitch:' $(TOP_BUILD)/logs/3_2_scan.log

# 3 detailed placement and repair
$(TOP_BUILD)/3_3_place.stamp: $(TOP_BUILD)/3_2_scan.odb $(TOP_SCRIPTS)/place.tcl $(TOP_SCRIPTS)/scan_enable_tree.tcl $(TOP_SCRIPTS)/timing.tcl top-force
	@$(STAMP) $@ $(filter-out top-force,$^) $(TOP_TILE_SLOW_LIB)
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

# Port paths of the placed top: each input's farthest register and each output's driver, with their slack
$(TOP_BUILD)/reports/3_3_place_ports.txt: $(TOP_BUILD)/3_3_place.odb $(TOP_SCRIPTS)/port_paths.tcl $(TOP_SCRIPTS)/timing.tcl $(TOP_SDC) constraints/mce_top_boundary.sdc
	@$(call top_run,$(TOP_OPENROAD) $(TOP_SCRIPTS)/port_paths.tcl,3_4_ports)
	@grep '^port_paths:' $(TOP_BUILD)/logs/3_4_ports.log
top-ports: $(TOP_BUILD)/reports/3_3_place_ports.txt

# Bump sources for the IR-drop check
$(TOP_BUILD)/bumps.toml: $(TOP_BUILD)/2_2_pdn.odb $(TOP_SCRIPTS)/bumps.py
	@$(call top_run,$(TOP_PYTHON_OPENROAD) $(TOP_SCRIPTS)/bumps.py,bumps)
top-bumps: $(TOP_BUILD)/bumps.toml


# Sessions with the slow and fast corners loaded, in one mode
TOP_TYPICAL_LIBS := $(addprefix $(TOP_LIB)/,$(call asap7_lib_names,TT,$(TOP_VTS)))
TOP_LEFS := $(TOP_TECH_LEF) $(TOP_CELL_LEFS) $(TOP_TILE_LEF)
TOP_MODES := func shift capture
TOP_MODE_SDCS := $(addprefix constraints/mce_top_,$(addsuffix .sdc,$(TOP_MODES))) constraints/mce_top_boundary.sdc
TOP_TILE_VIEWS := $(foreach mode,$(TOP_MODES),$(foreach corner,slow fast,\
  $(dir $(TOP_TILE_SLOW_LIB))mce_tile$(if $(filter func,$(mode)),,_$(mode))_$(corner).lib))
TOP_CORNER_SCRIPTS := $(TOP_SCRIPTS)/corners.tcl $(TOP_SCRIPTS)/measure.tcl
top_open = env TOP_MODE=$(2) OPEN_DB=$(1) $(TOP_OPENROAD)
export TOP_TYPICAL_LIBS TOP_LEFS

# Clock arrival at the tile's port registers, which the top's tree balances its own registers against
export TOP_TILE_INSERTION := $(TOP_BUILD)/tile_insertion.txt
$(TOP_BUILD)/tile_insertion.stamp: $(TOP_SCRIPTS)/tile_insertion.tcl top-force
	@$(STAMP) $@ $(filter-out top-force,$^) build/mce_tile/6_final.odb build/mce_tile/6_final.spef \
	  build/mce_tile/abstract_sdc/mce_tile_func.sdc build/mce_tile/abstract_sdc/mce_tile_boundary.sdc
$(TOP_TILE_INSERTION): $(TOP_BUILD)/tile_insertion.stamp
	@$(call top_run,env TILE_DB=build/mce_tile/6_final.odb TILE_SPEF=build/mce_tile/6_final.spef \
	  TILE_SDC=build/mce_tile/abstract_sdc/mce_tile_func.sdc $(TOP_OPENROAD) $(TOP_SCRIPTS)/tile_insertion.tcl,tile_insertion)
	@grep -h '^tile_insertion:' $(TOP_BUILD)/logs/tile_insertion.log

# 4 clock tree, then repair: setup and hold in the functional mode, hold in shift and capture
export TOP_SETUP_MARGIN := 5
export TOP_HOLD_MARGIN := 12
top_hold = env TOP_OUT_DB=$(3) $(call top_open,$(2),$(1)) $(TOP_SCRIPTS)/hold.tcl
$(TOP_BUILD)/4_cts.stamp: $(TOP_BUILD)/3_3_place.odb $(TOP_MODE_SDCS) $(TOP_CORNER_SCRIPTS) $(TOP_SCRIPTS)/cts.tcl \
    $(TOP_SCRIPTS)/hold.tcl $(TOP_TILE_INSERTION) top-force
	@$(STAMP) $@ $(filter-out top-force,$^) $(TOP_TILE_VIEWS) -- $(TOP_SETUP_MARGIN) $(TOP_HOLD_MARGIN)
$(TOP_BUILD)/4_cts.odb: $(TOP_BUILD)/4_cts.stamp $(TOP_FAST_LIBS)
	@$(call top_run,$(call top_open,$(TOP_BUILD)/3_3_place.odb,func) $(TOP_SCRIPTS)/cts.tcl,4_cts_func)
	@$(call top_run,$(call top_hold,shift,$(TOP_BUILD)/4_cts_func.odb,$(TOP_BUILD)/4_cts_shift.odb),4_cts_shift)
	@$(call top_run,$(call top_hold,capture,$(TOP_BUILD)/4_cts_shift.odb,$@),4_cts_capture)
	@grep -hE '^(cts|hold):|^worst slack|^tns' $(TOP_BUILD)/logs/4_cts_*.log
top-cts: $(TOP_BUILD)/4_cts.odb

# 5 global route with repair on the routes
export TOP_LAYER_ADJUSTMENTS := M2 0.25 M3 0.25 M4 0.25 M5 0.25 M6 0.25 M7 0.10
$(TOP_BUILD)/5_1_grt.stamp: $(TOP_BUILD)/4_cts.odb $(TOP_MODE_SDCS) $(TOP_CORNER_SCRIPTS) $(TOP_SCRIPTS)/grt.tcl top-force
	@$(STAMP) $@ $(filter-out top-force,$^) $(TOP_TILE_VIEWS) -- $(TOP_LAYER_ADJUSTMENTS) $(TOP_SETUP_MARGIN) $(TOP_HOLD_MARGIN)
$(TOP_BUILD)/5_1_grt.odb: $(TOP_BUILD)/5_1_grt.stamp
	@$(call top_run,$(call top_open,$(TOP_BUILD)/4_cts.odb,func) $(TOP_SCRIPTS)/grt.tcl,5_1_grt)
	@$(call top_run,$(TOP_PYTHON_OPENROAD) $(TOP_SCRIPTS)/congestion.py $@ $(TOP_BUILD)/5_1_grt_congestion.png $(TOP_BUILD)/logs/5_1_grt.log $(TOP_BUILD)/reports/5_1_grt_overflow.txt $(TOP_BUILD)/reports/5_1_grt_congestion.rpt,5_1_grt_picture)
	@grep -hE '^(grt|hold):|^Total  |^worst slack|^tns' $(TOP_BUILD)/logs/5_1_grt.log
top-grt: $(TOP_BUILD)/5_1_grt.odb

# 5 detailed route
$(TOP_BUILD)/5_2_drt.stamp: $(TOP_BUILD)/5_1_grt.odb $(TOP_SCRIPTS)/drt.tcl top-force
	@$(STAMP) $@ $(filter-out top-force,$^)
$(TOP_BUILD)/5_2_drt.odb: $(TOP_BUILD)/5_2_drt.stamp
	@$(call top_run,$(TOP_OPENROAD) $(TOP_SCRIPTS)/drt.tcl,5_2_drt)
	@grep -hE '^drt:' $(TOP_BUILD)/logs/5_2_drt.log
top-route: $(TOP_BUILD)/5_2_drt.odb

# 5 ECO on the routed top: slew, setup and hold repaired on the extracted wires, changed nets routed again
export TOP_ECO_HOLD_MARGIN := 10
$(TOP_BUILD)/5_3_eco.stamp: $(TOP_BUILD)/5_2_drt.odb $(TOP_MODE_SDCS) $(TOP_CORNER_SCRIPTS) $(TOP_SCRIPTS)/extract.tcl \
    $(TOP_SCRIPTS)/eco.tcl $(TOP_SCRIPTS)/eco_route.tcl top-force
	@$(STAMP) $@ $(filter-out top-force,$^) $(TOP_TILE_VIEWS) -- $(TOP_ECO_HOLD_MARGIN) $(TOP_LAYER_ADJUSTMENTS) $(TOP_SETUP_MARGIN)
$(TOP_BUILD)/5_3_eco.odb: $(TOP_BUILD)/5_3_eco.stamp
	@$(call top_run,env OPEN_DB=$(TOP_BUILD)/5_2_drt.odb TOP_SPEF=$(TOP_BUILD)/5_2_drt.spef $(TOP_OPENROAD) $(TOP_SCRIPTS)/extract.tcl,5_3_eco_extract)
	@$(call top_run,env TOP_SPEF=$(TOP_BUILD)/5_2_drt.spef $(call top_open,$(TOP_BUILD)/5_2_drt.odb,func) $(TOP_SCRIPTS)/eco.tcl,5_3_eco)
	@grep -ahE '^(eco|hold):|^worst slack|^tns' $(TOP_BUILD)/logs/5_3_eco.log
	@# A route that stops at a pin without access (DRT-1231) runs again with that pin's net unrouted too
	@no_access=; for attempt in 1 2 3 4 5; do \
	  if env TOP_ECO_NO_ACCESS="$$no_access" $(TOP_OPENROAD) $(TOP_SCRIPTS)/eco_route.tcl > $(TOP_BUILD)/logs/5_3_eco_route.log 2>&1; then break; fi; \
	  pins=$$(grep -aoE 'DRT-1231\] Pin [^ ]+' $(TOP_BUILD)/logs/5_3_eco_route.log | awk '{print $$3}' | sort -u); \
	  if [ -z "$$pins" ] || [ $$attempt = 5 ]; then tail -30 $(TOP_BUILD)/logs/5_3_eco_route.log; exit 1; fi; \
	  echo "eco_route: attempt $$attempt stopped at pins without access:" $$pins; \
	  no_access="$$no_access $$pins"; \
	done
	@grep -ahE '^eco_route:' $(TOP_BUILD)/logs/5_3_eco_route.log
top-eco: $(TOP_BUILD)/5_3_eco.odb

# 5 second ECO round on the first round's routed database: the scan enable's tree rebuilt, late port registers
# fed one level higher, slew, setup and hold repaired with wider margins, changed nets routed again
export TOP_ECO2_HOLD_MARGIN := 15
$(TOP_BUILD)/5_4_eco2.stamp: $(TOP_BUILD)/5_3_eco.odb $(TOP_MODE_SDCS) $(TOP_CORNER_SCRIPTS) $(TOP_SCRIPTS)/extract.tcl \
    $(TOP_SCRIPTS)/eco2.tcl $(TOP_SCRIPTS)/scan_enable_tree.tcl $(TOP_SCRIPTS)/eco2_route.tcl top-force
	@$(STAMP) $@ $(filter-out top-force,$^) $(TOP_TILE_VIEWS) -- $(TOP_ECO2_HOLD_MARGIN) $(TOP_LAYER_ADJUSTMENTS) $(TOP_SETUP_MARGIN)
$(TOP_BUILD)/5_4_eco2.odb: $(TOP_BUILD)/5_4_eco2.stamp
	@$(call top_run,env OPEN_DB=$(TOP_BUILD)/5_3_eco.odb TOP_SPEF=$(TOP_BUILD)/5_3_eco.spef $(TOP_OPENROAD) $(TOP_SCRIPTS)/extract.tcl,5_4_eco2_extract)
	@$(call top_run,env TOP_ECO_STAGE=5_4_eco2 TOP_ECO_HOLD_MARGIN=$(TOP_ECO2_HOLD_MARGIN) TOP_SPEF=$(TOP_BUILD)/5_3_eco.spef $(call top_open,$(TOP_BUILD)/5_3_eco.odb,func) $(TOP_SCRIPTS)/eco2.tcl,5_4_eco2)
	@grep -ahE '^(eco2|hold):|^worst slack|^tns' $(TOP_BUILD)/logs/5_4_eco2.log
	@# A route that stops at a pin without access (DRT-1231) runs again with that pin's net unrouted too
	@no_access=; for attempt in 1 2 3 4 5; do \
	  if env TOP_ECO_STAGE=5_4_eco2 TOP_ECO_NO_ACCESS="$$no_access" $(TOP_OPENROAD) $(TOP_SCRIPTS)/eco2_route.tcl > $(TOP_BUILD)/logs/5_4_eco2_route.log 2>&1; then break; fi; \
	  pins=$$(grep -aoE 'DRT-1231\] Pin [^ ]+' $(TOP_BUILD)/logs/5_4_eco2_route.log | awk '{print $$3}' | sort -u); \
	  if [ -z "$$pins" ] || [ $$attempt = 5 ]; then tail -30 $(TOP_BUILD)/logs/5_4_eco2_route.log; exit 1; fi; \
	  echo "eco_route: attempt $$attempt stopped at pins without access:" $$pins; \
	  no_access="$$no_access $$pins"; \
	done
	@grep -ahE '^eco_route:' $(TOP_BUILD)/logs/5_4_eco2_route.log
top-eco2: $(TOP_BUILD)/5_4_eco2.odb

# 5 hold ECO on the second round's routed database, judged on the extracted wires that sign-off reads: hold
# repaired at the fast corner in each mode, changed nets routed again, then every mode timed on a new extraction
export TOP_HOLD_ECO_MARGIN := 5
$(TOP_BUILD)/5_5_hold.stamp: $(TOP_BUILD)/5_4_eco2.odb $(TOP_MODE_SDCS) $(TOP_CORNER_SCRIPTS) $(TOP_SCRIPTS)/extract.tcl \
    $(TOP_SCRIPTS)/eco_hold.tcl $(TOP_SCRIPTS)/eco2_route.tcl $(TOP_SCRIPTS)/hold_judge.tcl top-force
	@$(STAMP) $@ $(filter-out top-force,$^) $(TOP_TILE_VIEWS) -- $(TOP_HOLD_ECO_MARGIN) $(TOP_LAYER_ADJUSTMENTS) $(TOP_SETUP_MARGIN)
$(TOP_BUILD)/5_5_hold.odb: $(TOP_BUILD)/5_5_hold.stamp
	@$(call top_run,env OPEN_DB=$(TOP_BUILD)/5_4_eco2.odb TOP_SPEF=$(TOP_BUILD)/5_4_eco2.spef $(TOP_OPENROAD) $(TOP_SCRIPTS)/extract.tcl,5_5_hold_extract)
	@$(call top_run,env TOP_SPEF=$(TOP_BUILD)/5_4_eco2.spef TOP_OUT_DB=$(TOP_BUILD)/5_5_hold_func.odb $(call top_open,$(TOP_BUILD)/5_4_eco2.odb,func) $(TOP_SCRIPTS)/eco_hold.tcl,5_5_hold_func)
	@$(call top_run,env TOP_SPEF=$(TOP_BUILD)/5_4_eco2.spef TOP_OUT_DB=$(TOP_BUILD)/5_5_hold_shift.odb $(call top_open,$(TOP_BUILD)/5_5_hold_func.odb,shift) $(TOP_SCRIPTS)/eco_hold.tcl,5_5_hold_shift)
	@$(call top_run,env TOP_SPEF=$(TOP_BUILD)/5_4_eco2.spef TOP_OUT_DB=$(TOP_BUILD)/5_5_hold_place.odb $(call top_open,$(TOP_BUILD)/5_5_hold_shift.odb,capture) $(TOP_SCRIPTS)/eco_hold.tcl,5_5_hold_capture)
	@grep -ahE '^(eco_hold|hold):|^worst slack' $(TOP_BUILD)/logs/5_5_hold_func.log $(TOP_BUILD)/logs/5_5_hold_shift.log $(TOP_BUILD)/logs/5_5_hold_capture.log
	@# A route that stops at a pin without access (DRT-1231) runs again with that pin's net unrouted too
	@no_access=; for attempt in 1 2 3 4 5; do \
	  if env TOP_ECO_STAGE=5_5_hold TOP_ECO_NO_ACCESS="$$no_access" $(TOP_OPENROAD) $(TOP_SCRIPTS)/eco2_route.tcl > $(TOP_BUILD)/logs/5_5_hold_route.log 2>&1; then break; fi; \
	  pins=$$(grep -aoE 'DRT-1231\] Pin [^ ]+' $(TOP_BUILD)/logs/5_5_hold_route.log | awk '{print $$3}' | sort -u); \
	  if [ -z "$$pins" ] || [ $$attempt = 5 ]; then tail -30 $(TOP_BUILD)/logs/5_5_hold_route.log; exit 1; fi; \
	  echo "eco_route: attempt $$attempt stopped at pins without access:" $$pins; \
	  no_access="$$no_access $$pins"; \
	done
	@grep -ahE '^eco_route:' $(TOP_BUILD)/logs/5_5_hold_route.log
	@$(call top_run,env OPEN_DB=$@ TOP_SPEF=$(TOP_BUILD)/5_5_hold.spef $(TOP_OPENROAD) $(TOP_SCRIPTS)/extract.tcl,5_5_hold_extract_after)
	@for mode in $(TOP_MODES); do $(call top_run,env TOP_SPEF=$(TOP_BUILD)/5_5_hold.spef $(call top_open,$@,$$mode) $(TOP_SCRIPTS)/hold_judge.tcl,5_5_hold_judge_$$mode); done
	@grep -ahE '^hold_judge:' $(TOP_BUILD)/logs/5_5_hold_judge_*.log
top-hold: $(TOP_BUILD)/5_5_hold.odb

# 5 clock-pin ECO on the hold stage's routed database: a register clock pin over 60 ps of slew at SS gets a buffer
# beside it, the changed nets are routed again and every mode is timed on a new extraction
$(TOP_BUILD)/5_6_clock.stamp: $(TOP_BUILD)/5_5_hold.odb $(TOP_MODE_SDCS) $(TOP_CORNER_SCRIPTS) $(TOP_SCRIPTS)/extract.tcl \
    $(TOP_SCRIPTS)/eco_clock.tcl $(TOP_SCRIPTS)/eco2_route.tcl $(TOP_SCRIPTS)/hold_judge.tcl top-force
	@$(STAMP) $@ $(filter-out top-force,$^) $(TOP_TILE_VIEWS) -- $(TOP_LAYER_ADJUSTMENTS)
$(TOP_BUILD)/5_6_clock.odb: $(TOP_BUILD)/5_6_clock.stamp
	@$(call top_run,env TOP_SPEF=$(TOP_BUILD)/5_5_hold.spef $(call top_open,$(TOP_BUILD)/5_5_hold.odb,func) $(TOP_SCRIPTS)/eco_clock.tcl,5_6_clock)
	@grep -ahE '^eco_clock:|^worst slack' $(TOP_BUILD)/logs/5_6_clock.log
	@# A route that stops at a pin without access (DRT-1231) runs again with that pin's net unrouted too
	@no_access=; for attempt in 1 2 3 4 5; do \
	  if env TOP_ECO_STAGE=5_6_clock TOP_ECO_NO_ACCESS="$$no_access" $(TOP_OPENROAD) $(TOP_SCRIPTS)/eco2_route.tcl > $(TOP_BUILD)/logs/5_6_clock_route.log 2>&1; then break; fi; \
	  pins=$$(grep -aoE 'DRT-1231\] Pin [^ ]+' $(TOP_BUILD)/logs/5_6_clock_route.log | awk '{print $$3}' | sort -u); \
	  if [ -z "$$pins" ] || [ $$attempt = 5 ]; then tail -30 $(TOP_BUILD)/logs/5_6_clock_route.log; exit 1; fi; \
	  echo "eco_route: attempt $$attempt stopped at pins without access:" $$pins; \
	  no_access="$$no_access $$pins"; \
	done
	@grep -ahE '^eco_route:' $(TOP_BUILD)/logs/5_6_clock_route.log
	@$(call top_run,env OPEN_DB=$@ TOP_SPEF=$(TOP_BUILD)/5_6_clock.spef $(TOP_OPENROAD) $(TOP_SCRIPTS)/extract.tcl,5_6_clock_extract)
	@for mode in $(TOP_MODES); do $(call top_run,env TOP_SPEF=$(TOP_BUILD)/5_6_clock.spef $(call top_open,$@,$$mode) $(TOP_SCRIPTS)/hold_judge.tcl,5_6_clock_judge_$$mode); done
	@grep -ahE '^hold_judge:' $(TOP_BUILD)/logs/5_6_clock_judge_*.log
top-clock: $(TOP_BUILD)/5_6_clock.odb

# 5 hold touch-up on the clock-pin ECO's extraction: a clock buffer put beside a register delays its capture, which
# the clock-pin ECO's own estimate does not show (clean run: -8.1 ps at FF on its extracted wires). Hold is repaired
# in capture mode, which times every top register on its functional clock and leaves out the functional mode's slew
# repair, whose upsizing and splitting this stage does not need. Clock buffers at row ends beside the tiles are moved
# off them, the nets of the last route's markers are routed again with the changed nets, and every mode is timed on
# a new extraction.
$(TOP_BUILD)/5_7_hold.stamp: $(TOP_BUILD)/5_6_clock.odb $(TOP_MODE_SDCS) $(TOP_CORNER_SCRIPTS) $(TOP_SCRIPTS)/extract.tcl \
    $(TOP_SCRIPTS)/eco_hold.tcl $(TOP_SCRIPTS)/eco_touch.tcl $(TOP_SCRIPTS)/eco2_route.tcl $(TOP_SCRIPTS)/hold_judge.tcl top-force
	@$(STAMP) $@ $(filter-out top-force,$^) $(TOP_TILE_VIEWS) -- $(TOP_HOLD_ECO_MARGIN) $(TOP_LAYER_ADJUSTMENTS) $(TOP_SETUP_MARGIN)
$(TOP_BUILD)/5_7_hold.odb: $(TOP_BUILD)/5_7_hold.stamp
	@$(call top_run,env TOP_SPEF=$(TOP_BUILD)/5_6_clock.spef TOP_OUT_DB=$(TOP_BUILD)/5_7_hold_place.odb $(call top_open,$(TOP_BUILD)/5_6_clock.odb,capture) $(TOP_SCRIPTS)/eco_hold.tcl,5_7_hold_capture)
	@grep -ahE '^(eco_hold|hold):|^worst slack' $(TOP_BUILD)/logs/5_7_hold_capture.log
	@$(call top_run,env OPEN_DB=$(TOP_BUILD)/5_7_hold_place.odb TOP_ECO_MARKERS=$(TOP_BUILD)/reports/5_6_clock_drc.rpt $(TOP_OPENROAD) $(TOP_SCRIPTS)/eco_touch.tcl,5_7_hold_touch)
	@grep -ah '^eco_touch:' $(TOP_BUILD)/logs/5_7_hold_touch.log
	@# A route that stops at a pin without access (DRT-1231) runs again with that pin's net unrouted too
	@no_access=; for attempt in 1 2 3 4 5; do \
	  if env TOP_ECO_STAGE=5_7_hold TOP_ECO_NO_ACCESS="$$no_access" $(TOP_OPENROAD) $(TOP_SCRIPTS)/eco2_route.tcl \
	    > $(TOP_BUILD)/logs/5_7_hold_route.log 2>&1; then break; fi; \
	  pins=$$(grep -aoE 'DRT-1231\] Pin [^ ]+' $(TOP_BUILD)/logs/5_7_hold_route.log | awk '{print $$3}' | sort -u); \
	  if [ -z "$$pins" ] || [ $$attempt = 5 ]; then tail -30 $(TOP_BUILD)/logs/5_7_hold_route.log; exit 1; fi; \
	  echo "eco_route: attempt $$attempt stopped at pins without access:" $$pins; \
	  no_access="$$no_access $$pins"; \
	done
	@grep -ahE '^eco_route:' $(TOP_BUILD)/logs/5_7_hold_route.log
	@$(call top_run,env OPEN_DB=$@ TOP_SPEF=$(TOP_BUILD)/5_7_hold.spef $(TOP_OPENROAD) $(TOP_SCRIPTS)/extract.tcl,5_7_hold_extract)
	@for mode in $(TOP_MODES); do $(call top_run,env TOP_SPEF=$(TOP_BUILD)/5_7_hold.spef $(call top_open,$@,$$mode) $(TOP_SCRIPTS)/hold_judge.tcl,5_7_hold_judge_$$mode); done
	@grep -ahE '^hold_judge:' $(TOP_BUILD)/logs/5_7_hold_judge_*.log
top-touch: $(TOP_BUILD)/5_7_hold.odb

# 5 hold repair once more on the touch-up's extraction, since the moved leaf buffers shift their registers' clocks
# by a few ps (clean run: hold -1.5 ps at FF in capture mode after the move)
$(TOP_BUILD)/5_8_hold.stamp: $(TOP_BUILD)/5_7_hold.odb $(TOP_MODE_SDCS) $(TOP_CORNER_SCRIPTS) $(TOP_SCRIPTS)/extract.tcl \
    $(TOP_SCRIPTS)/eco_hold.tcl $(TOP_SCRIPTS)/eco2_route.tcl $(TOP_SCRIPTS)/hold_judge.tcl top-force
	@$(STAMP) $@ $(filter-out top-force,$^) $(TOP_TILE_VIEWS) -- $(TOP_HOLD_ECO_MARGIN) $(TOP_LAYER_ADJUSTMENTS) $(TOP_SETUP_MARGIN)
$(TOP_BUILD)/5_8_hold.odb: $(TOP_BUILD)/5_8_hold.stamp
	@$(call top_run,env TOP_SPEF=$(TOP_BUILD)/5_7_hold.spef TOP_OUT_DB=$(TOP_BUILD)/5_8_hold_place.odb $(call top_open,$(TOP_BUILD)/5_7_hold.odb,capture) $(TOP_SCRIPTS)/eco_hold.tcl,5_8_hold_capture)
	@grep -ahE '^(eco_hold|hold):|^worst slack' $(TOP_BUILD)/logs/5_8_hold_capture.log
	@# A route that stops at a pin without access (DRT-1231) runs again with that pin's net unrouted too
	@no_access=; for attempt in 1 2 3 4 5; do \
	  if env TOP_ECO_STAGE=5_8_hold TOP_ECO_NO_ACCESS="$$no_access" $(TOP_OPENROAD) $(TOP_SCRIPTS)/eco2_route.tcl \
	    > $(TOP_BUILD)/logs/5_8_hold_route.log 2>&1; then break; fi; \
	  pins=$$(grep -aoE 'DRT-1231\] Pin [^ ]+' $(TOP_BUILD)/logs/5_8_hold_route.log | awk '{print $$3}' | sort -u); \
	  if [ -z "$$pins" ] || [ $$attempt = 5 ]; then tail -30 $(TOP_BUILD)/logs/5_8_hold_route.log; exit 1; fi; \
	  echo "eco_route: attempt $$attempt stopped at pins without access:" $$pins; \
	  no_access="$$no_access $$pins"; \
	done
	@grep -ahE '^eco_route:' $(TOP_BUILD)/logs/5_8_hold_route.log
	@$(call top_run,env OPEN_DB=$@ TOP_SPEF=$(TOP_BUILD)/5_8_hold.spef $(TOP_OPENROAD) $(TOP_SCRIPTS)/extract.tcl,5_8_hold_extract)
	@for mode in $(TOP_MODES); do $(call top_run,env TOP_SPEF=$(TOP_BUILD)/5_8_hold.spef $(call top_open,$@,$$mode) $(TOP_SCRIPTS)/hold_judge.tcl,5_8_hold_judge_$$mode); done
	@grep -ahE '^hold_judge:' $(TOP_BUILD)/logs/5_8_hold_judge_*.log

# 6 fill, hand-off files, GDS with the tiles' layouts, picture
$(TOP_BUILD)/6_final.stamp: $(TOP_BUILD)/5_8_hold.odb $(TOP_SCRIPTS)/final.tcl $(TOP_SCRIPTS)/gds.py top-force
	@$(STAMP) $@ $(filter-out top-force,$^) build/mce_tile/6_final.gds
$(TOP_BUILD)/6_final.odb: $(TOP_BUILD)/6_final.stamp $(TOP_TYPICAL_LIBS)
	@$(call top_run,$(TOP_OPENROAD) $(TOP_SCRIPTS)/final.tcl,6_final)
	@$(call top_run,$(PYTHON_EXE) $(TOP_SCRIPTS)/gds.py $(TOP_BUILD)/6_final.def build/mce_tile/6_final.gds $(TOP_BUILD)/6_final.gds,6_final_gds)
	@$(call top_run,$(TOP_PYTHON_OPENROAD) $(TOP_SCRIPTS)/picture.py $@ $(TOP_BUILD)/6_final.png,6_final_picture)
	@grep -hE '^(final|gds|picture):' $(TOP_BUILD)/logs/6_final*.log
top-final: $(TOP_BUILD)/6_final.odb
