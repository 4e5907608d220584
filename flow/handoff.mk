# Hand-off views of both levels

HANDOFF := build/handoff
HANDOFF_WORK ?= $(HANDOFF)/work
HANDOFF_LOGS ?= $(HANDOFF)/logs
HANDOFF_SCRIPTS := flow/handoff
HANDOFF_OPENROAD := openroad -no_init -no_splash -exit -threads 4
# The views' check reads the streams with KLayout's Python module
HANDOFF_VIEWS := $(or $(PYTHON_EXE),python3) $(HANDOFF_SCRIPTS)/views.py --work $(HANDOFF_WORK)

# Run one session with its log, showing the log's end on a failure
handoff_run = mkdir -p $(HANDOFF_LOGS) $(HANDOFF_WORK) && $(1) > $(HANDOFF_LOGS)/$(2).log 2>&1 || { tail -30 $(HANDOFF_LOGS)/$(2).log; exit 1; }

.PHONY: handoff handoff-tile handoff-top handoff-force

# The views are made from the final databases as they stand. The flows' files are hashed into the stamps but are
# not prerequisites, so no target here starts a flow, and a missing or stale final database fails the target.
handoff: handoff-tile handoff-top

# Constraints of one mode, written flat from a session on the final database (HANDOFF_OUT), or read back from the
# written file: both record their worst slacks, which views.py compares
handoff_sdc = env HANDOFF_LIBS="$(1)" HANDOFF_DB=$(2) HANDOFF_SPEF=$(3) HANDOFF_SDC=$(4) HANDOFF_SLACKS=$(5) \
  $(if $(6),HANDOFF_OUT=$(6)) $(HANDOFF_OPENROAD) $(HANDOFF_SCRIPTS)/sdc.tcl

# Tile: the flow's views copied, and flat constraints for each mode
handoff-tile:
	@$(HANDOFF_VIEWS) inputs tile
	@$(MAKE) --no-print-directory $(HANDOFF_WORK)/tile_sdc.done
	@$(HANDOFF_VIEWS) collect tile

$(HANDOFF_WORK)/tile_sdc.stamp: $(HANDOFF_SCRIPTS)/sdc.tcl $(TILE_MODE_SDCS) handoff-force
	@$(STAMP) $@ $(filter-out handoff-force,$^) $(TILE)/6_final.odb $(TILE)/6_final.spef -- $(notdir $(TILE_SLOW_LIBS))
$(HANDOFF_WORK)/tile_sdc.done: $(HANDOFF_WORK)/tile_sdc.stamp $(TILE_SLOW_LIBS)
	@rm -f $@
	@for mode in $(TILE_MODES); do \
	  $(call handoff_run,$(call handoff_sdc,$(TILE_SLOW_LIBS),$(TILE)/6_final.odb,$(TILE)/6_final.spef,constraints/mce_tile_$$mode.sdc,$(HANDOFF_WORK)/mce_tile_$$mode.committed,$(HANDOFF_WORK)/mce_tile_$$mode.sdc),tile_sdc_$$mode); \
	  $(call handoff_run,$(call handoff_sdc,$(TILE_SLOW_LIBS),$(TILE)/6_final.odb,$(TILE)/6_final.spef,$(HANDOFF_WORK)/mce_tile_$$mode.sdc,$(HANDOFF_WORK)/mce_tile_$$mode.handoff),tile_sdc_$${mode}_read_back); \
	done
	@grep -h '^sdc:.*setup' $(HANDOFF_LOGS)/tile_sdc_*.log
	@touch $@

# Top: its stream copied; its abstract, Liberty views, constraints, netlist and parasitics written from the final
# database. The top's views read the tile's hand-off views, so the tile comes first.
HANDOFF_TILE := $(HANDOFF)/mce_tile
handoff_tile_view = $(HANDOFF_TILE)/mce_tile$(if $(filter func,$(1)),,_$(1))_$(2).lib
handoff_top_view = $(HANDOFF_WORK)/mce_top$(if $(filter func,$(1)),,_$(1))_$(2).lib
HANDOFF_TOP_FINAL := $(TOP_BUILD)/6_final.odb $(TOP_BUILD)/6_final.spef
HANDOFF_TOP_VIEWS := $(foreach mode,$(TOP_MODES),$(foreach corner,slow typical fast,$(call handoff_top_view,$(mode),$(corner))))
HANDOFF_TOP_SDCS := $(foreach mode,$(TOP_MODES),$(HANDOFF_WORK)/mce_top_$(mode).sdc)

handoff-top: handoff-tile
	@$(HANDOFF_VIEWS) inputs top
	@$(MAKE) --no-print-directory $(HANDOFF_WORK)/mce_top.lef $(HANDOFF_TOP_VIEWS) $(HANDOFF_WORK)/top_sdc.done
	@$(HANDOFF_VIEWS) collect top

# Abstract, with the straps of the bump layer as supply pins
$(HANDOFF_WORK)/top_lef.stamp: $(HANDOFF_SCRIPTS)/top_lef.tcl handoff-force
	@$(STAMP) $@ $(filter-out handoff-force,$^) $(TOP_BUILD)/6_final.odb
$(HANDOFF_WORK)/mce_top.lef: $(HANDOFF_WORK)/top_lef.stamp
	@$(call handoff_run,env HANDOFF_DB=$(TOP_BUILD)/6_final.odb HANDOFF_BUMP_LAYER=M9 HANDOFF_OUT=$@.tmp \
	  $(HANDOFF_OPENROAD) $(HANDOFF_SCRIPTS)/top_lef.tcl,top_lef)
	@mv $@.tmp $@
	@grep -h '^top_lef:' $(HANDOFF_LOGS)/top_lef.log

# Liberty views from constraints without driving cells, one mode and corner per session
HANDOFF_TOP_ABSTRACT_SDC := $(HANDOFF_WORK)/top_abstract_sdc
HANDOFF_TOP_ABSTRACT_SDCS := $(addprefix $(HANDOFF_TOP_ABSTRACT_SDC)/,$(notdir $(TOP_MODE_SDCS)))
$(HANDOFF_TOP_ABSTRACT_SDCS) &: $(TOP_MODE_SDCS)
	@mkdir -p $(HANDOFF_TOP_ABSTRACT_SDC)
	for file in $(TOP_MODE_SDCS); do sed '/set_driving_cell/d' $$file > $(HANDOFF_TOP_ABSTRACT_SDC)/$$(basename $$file); done

$(HANDOFF_WORK)/top_liberty.stamp: $(HANDOFF_SCRIPTS)/liberty.tcl $(HANDOFF_TOP_ABSTRACT_SDCS) handoff-force
	@$(STAMP) $@ $(filter-out handoff-force,$^) $(HANDOFF_TOP_FINAL) \
	  $(foreach mode,$(TOP_MODES),$(foreach corner,slow typical fast,$(call handoff_tile_view,$(mode),$(corner))))
handoff_liberty = env HANDOFF_LIBS="$(3) $(call handoff_tile_view,$(1),$(2))" HANDOFF_DB=$(TOP_BUILD)/6_final.odb \
  HANDOFF_SPEF=$(TOP_BUILD)/6_final.spef HANDOFF_SDC=$(HANDOFF_TOP_ABSTRACT_SDC)/mce_top_$(1).sdc \
  HANDOFF_VIEW=$(basename $(notdir $(call handoff_top_view,$(1),$(2)))) HANDOFF_OUT=$(call handoff_top_view,$(1),$(2)).tmp \
  $(HANDOFF_OPENROAD) $(HANDOFF_SCRIPTS)/liberty.tcl
define handoff_top_view_rules
$(call handoff_top_view,$(1),slow): $(HANDOFF_WORK)/top_liberty.stamp $(TOP_SLOW_LIBS)
	@$$(call handoff_run,$$(call handoff_liberty,$(1),slow,$(TOP_SLOW_LIBS)),top_liberty_$(1)_slow)
	@mv $$@.tmp $$@
$(call handoff_top_view,$(1),typical): $(HANDOFF_WORK)/top_liberty.stamp $(TOP_TYPICAL_LIBS)
	@$$(call handoff_run,$$(call handoff_liberty,$(1),typical,$(TOP_TYPICAL_LIBS)),top_liberty_$(1)_typical)
	@mv $$@.tmp $$@
$(call handoff_top_view,$(1),fast): $(HANDOFF_WORK)/top_liberty.stamp $(TOP_FAST_LIBS)
	@$$(call handoff_run,$$(call handoff_liberty,$(1),fast,$(TOP_FAST_LIBS)),top_liberty_$(1)_fast)
	@mv $$@.tmp $$@
endef
$(foreach mode,$(TOP_MODES),$(eval $(call handoff_top_view_rules,$(mode))))

# Constraints of each mode, timed with the tiles' slow views
$(HANDOFF_WORK)/top_sdc.stamp: $(HANDOFF_SCRIPTS)/sdc.tcl $(TOP_MODE_SDCS) handoff-force
	@$(STAMP) $@ $(filter-out handoff-force,$^) $(HANDOFF_TOP_FINAL) \
	  $(foreach mode,$(TOP_MODES),$(call handoff_tile_view,$(mode),slow)) -- $(notdir $(TOP_SLOW_LIBS))
$(HANDOFF_WORK)/top_sdc.done: $(HANDOFF_WORK)/top_sdc.stamp $(TOP_SLOW_LIBS)
	@rm -f $@
	@for mode in $(TOP_MODES); do \
	  if [ $$mode = func ]; then tile=$(HANDOFF_TILE)/mce_tile_slow.lib; else tile=$(HANDOFF_TILE)/mce_tile_$${mode}_slow.lib; fi; \
	  $(call handoff_run,$(call handoff_sdc,$(TOP_SLOW_LIBS) $$tile,$(TOP_BUILD)/6_final.odb,$(TOP_BUILD)/6_final.spef,constraints/mce_top_$$mode.sdc,$(HANDOFF_WORK)/mce_top_$$mode.committed,$(HANDOFF_WORK)/mce_top_$$mode.sdc),top_sdc_$$mode); \
	  $(call handoff_run,$(call handoff_sdc,$(TOP_SLOW_LIBS) $$tile,$(TOP_BUILD)/6_final.odb,$(TOP_BUILD)/6_final.spef,$(HANDOFF_WORK)/mce_top_$$mode.sdc,$(HANDOFF_WORK)/mce_top_$$mode.handoff),top_sdc_$${mode}_read_back); \
	done
	@grep -h '^sdc:.*setup' $(HANDOFF_LOGS)/top_sdc_*.log
	@touch $@
