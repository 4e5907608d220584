# Project checks

CHECK_PYTHON := openroad -python -no_splash -exit -threads 1

# Inputs: the final databases and the sign-off outputs, unless given on the command line
CHECK_TILE_DB ?= build/mce_tile/6_final.odb
CHECK_TOP_DB ?= build/mce_top/6_final.odb
CHECK_TILE_NETLIST ?= build/mce_tile/1_synth.v
CHECK_TOP_NETLIST ?= build/mce_top/1_synth.v
CHECK_TILE_RUN ?= build/signoff/mce_tile-func
CHECK_TOP_RUN ?= build/signoff/mce_top-func
CHECK_HANDOFF ?= build/handoff

.PHONY: check-floorplan-tile check-floorplan-top check-vt check-reset-sim check-scan-tile check-scan-top \
  check-capture-tile check-capture-top check-clock check-flat check-views check-selftest check-counter

# Floorplan and scan targets on the tile's global placement, where the chains are not stitched yet
check-floorplan-tile: build/mce_tile/3_gpl.odb
	$(CHECK_PYTHON) checks/floorplan.py tile build/mce_tile/3_gpl.odb --stage gpl

check-floorplan-top:
	$(CHECK_PYTHON) checks/floorplan.py top $(CHECK_TOP_DB) --stage routed --tile-database $(CHECK_TILE_DB)

check-vt:
	$(CHECK_PYTHON) checks/vt_share.py --tile $(CHECK_TILE_DB) --top $(CHECK_TOP_DB)

# Both levels run, and either failure fails the target
check-reset-sim:
	python3 checks/reset_sim.py tile --netlist $(CHECK_TILE_NETLIST); tile=$$?; \
	python3 checks/reset_sim.py top --netlist $(CHECK_TOP_NETLIST) --tile-netlist $(CHECK_TILE_NETLIST); top=$$?; \
	exit $$(( tile || top ))

check-scan-tile:
	python3 checks/scan_shift.py tile $(CHECK_TILE_DB)

check-scan-top:
	python3 checks/scan_shift.py top $(CHECK_TOP_DB) --tile $(CHECK_TILE_DB)

check-capture-tile:
	python3 checks/scan_capture.py tile $(CHECK_TILE_DB)

check-capture-top:
	python3 checks/scan_capture.py top $(CHECK_TOP_DB) --tile $(CHECK_TILE_DB)

# CHECK_OUT moves the work folders out of build/checks, CHECK_THREADS sets each timing session's threads
check-clock:
	python3 checks/clock_tree.py tile --database $(CHECK_TILE_DB) --threads $(or $(CHECK_THREADS),2) \
	  $(if $(CHECK_OUT),--out $(CHECK_OUT)/clock_tile); tile=$$?; \
	python3 checks/clock_tree.py top --tile-run $(CHECK_TILE_RUN) --top-run $(CHECK_TOP_RUN) --threads $(or $(CHECK_THREADS),2) \
	  $(if $(CHECK_OUT),--out $(CHECK_OUT)/clock_top); top=$$?; \
	exit $$(( tile || top ))

check-flat:
	python3 checks/flat_timing.py --tile-run $(CHECK_TILE_RUN) --top-run $(CHECK_TOP_RUN) --threads $(or $(CHECK_THREADS),2) \
	  $(if $(CHECK_OUT),--out $(CHECK_OUT)/flat_timing)

# The hand-off timing views against flat timing and the top's own timing, from the views that make handoff writes
check-views:
	python3 checks/view_accuracy.py --tile $(CHECK_HANDOFF)/mce_tile --top $(CHECK_HANDOFF)/mce_top \
	  --threads $(or $(CHECK_THREADS),2) $(if $(CHECK_OUT),--out $(CHECK_OUT)/view_accuracy)

check-selftest:
	python3 checks/selftest.py

# The statistics counters' wrap and clear, proved on the RTL
check-counter:
	python3 checks/counter_proof.py
