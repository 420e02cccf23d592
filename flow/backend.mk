# BACK-END TARGETS
# Included after flow/flow.mk, whose stage runner and variables these use. Each stage reruns only when
# the content of its inputs has changed.

FLOW_SHIFT_SDC ?= constraints/puffin_ptr_shift.sdc
BACKEND_COMMON := flow/settings.tcl flow/settings_backend.tcl
ECO_SETTINGS := flow/settings_eco.tcl flow/extract.tcl
SIGNOFF_FULL_OUT ?= build/signoff_full
SIGNOFF_JOBS ?= 8
# Sign-off runs take an hour. The sub-make is named through a variable of its own, so that make -n
# only prints their recipes.
SUBMAKE = $(MAKE) --no-print-directory
PYTHON_KLAYOUT ?= $(PYTHON_EXE)

.PHONY: flow-scan flow-cts flow-groute flow-route flow-eco flow-final flow-final-timing flow-gds signoff signoff-checks \
    check-floorplan check-utilization check-clocks check-flow-timing check-latency check-reset check-reset-outputs check-scan check-scan-placed \
    check-topmetal2 power-sources check-power-sources

flow-scan: flow-place
	@$(STAGE) scan $(FLOW_OUT)/scan.odb \
	    flow/scan.tcl $(BACKEND_COMMON) $(FLOW_SDC) $(FLOW_OUT)/place.stamp \
	    -- $(OPENROAD) flow/scan.tcl

flow-cts: flow-scan
	@$(STAGE) cts $(FLOW_OUT)/cts.odb \
	    flow/cts.tcl $(BACKEND_COMMON) $(FLOW_SDC) $(FLOW_SHIFT_SDC) $(FLOW_OUT)/scan.stamp \
	    -- $(OPENROAD) flow/cts.tcl

flow-groute: flow-cts
	@$(STAGE) groute $(FLOW_OUT)/groute.odb \
	    flow/global_route.tcl $(BACKEND_COMMON) $(FLOW_SDC) $(FLOW_OUT)/cts.stamp \
	    -- $(OPENROAD) flow/global_route.tcl

flow-route: flow-groute
	@$(STAGE) route $(FLOW_OUT)/route.odb \
	    flow/route.tcl flow/antenna.tcl $(BACKEND_COMMON) $(FLOW_SDC) $(FLOW_OUT)/groute.stamp \
	    -- $(OPENROAD) flow/route.tcl

# The ECO is judged on extracted parasitics before and after each edit. Extraction drops the router's
# patches, so it never shares a session with routing. Later rounds buffer the nets that an earlier
# round's rerouting pushed over a limit, and pass the database on unchanged when there are none. In
# run6 the first round's reroute took a 434 um run from an sg13g2_buf_1 from 1.03 to 1.26 ns, and
# the second round's took an albedo SRAM data pin from 0.59 to 0.61 ns, over its own 0.595 ns limit.
flow-eco: flow-route
	@$(STAGE) eco_before $(FLOW_OUT)/eco_route.tcl \
	    flow/eco_check.tcl $(BACKEND_COMMON) $(ECO_SETTINGS) $(FLOW_SHIFT_SDC) $(FLOW_SDC) $(FLOW_OUT)/route.stamp \
	    -- env ECO_INPUT=route $(OPENROAD) flow/eco_check.tcl
	@$(STAGE) eco_edit $(FLOW_OUT)/eco_edit.odb \
	    flow/eco.tcl flow/antenna.tcl $(BACKEND_COMMON) $(ECO_SETTINGS) $(FLOW_SHIFT_SDC) $(FLOW_SDC) $(FLOW_OUT)/eco_before.stamp \
	    -- env ECO_FROM=route ECO_TO=eco_edit $(OPENROAD) flow/eco.tcl
	@$(STAGE) eco_between $(FLOW_OUT)/eco_eco_edit.tcl \
	    flow/eco_check.tcl $(BACKEND_COMMON) $(ECO_SETTINGS) $(FLOW_SHIFT_SDC) $(FLOW_SDC) $(FLOW_OUT)/eco_edit.stamp \
	    -- env ECO_INPUT=eco_edit ECO_NEXT=1 $(OPENROAD) flow/eco_check.tcl
	@$(STAGE) eco_edit2 $(FLOW_OUT)/eco_edit2.odb \
	    flow/eco.tcl flow/antenna.tcl $(BACKEND_COMMON) $(ECO_SETTINGS) $(FLOW_SHIFT_SDC) $(FLOW_SDC) $(FLOW_OUT)/eco_between.stamp \
	    -- env ECO_FROM=eco_edit ECO_TO=eco_edit2 $(OPENROAD) flow/eco.tcl
	@$(STAGE) eco_between2 $(FLOW_OUT)/eco_eco_edit2.tcl \
	    flow/eco_check.tcl $(BACKEND_COMMON) $(ECO_SETTINGS) $(FLOW_SHIFT_SDC) $(FLOW_SDC) $(FLOW_OUT)/eco_edit2.stamp \
	    -- env ECO_INPUT=eco_edit2 ECO_NEXT=1 $(OPENROAD) flow/eco_check.tcl
	@$(STAGE) eco_edit3 $(FLOW_OUT)/eco_edit3.odb \
	    flow/eco.tcl flow/antenna.tcl $(BACKEND_COMMON) $(ECO_SETTINGS) $(FLOW_SHIFT_SDC) $(FLOW_SDC) $(FLOW_OUT)/eco_between2.stamp \
	    -- env ECO_FROM=eco_edit2 ECO_TO=eco_edit3 $(OPENROAD) flow/eco.tcl
	@$(STAGE) eco $(FLOW_OUT)/eco.odb \
	    flow/eco_check.tcl $(BACKEND_COMMON) $(ECO_SETTINGS) $(FLOW_SHIFT_SDC) $(FLOW_SDC) $(FLOW_OUT)/eco_edit3.stamp \
	    -- env ECO_INPUT=eco_edit3 $(OPENROAD) flow/eco_check.tcl

flow-final: flow-eco
	@$(STAGE) final $(FLOW_OUT)/final.odb \
	    flow/finish.tcl flow/extract.tcl $(BACKEND_COMMON) $(FLOW_SDC) $(FLOW_OUT)/eco.stamp \
	    -- $(OPENROAD) flow/finish.tcl

# The flow's own final timing, both modes at both corners on the scaled extraction.
flow-final-timing: flow-final
	@FLOW_SHIFT_SDC=$(FLOW_SHIFT_SDC) $(STAGE) final_timing $(FLOW_OUT)/final_timing.txt \
	    flow/final_timing.tcl $(BACKEND_COMMON) $(FLOW_SDC) $(FLOW_SHIFT_SDC) $(FLOW_OUT)/final.stamp \
	    -- $(OPENROAD) flow/final_timing.tcl

flow-gds: flow-final
	@$(STAGE) gds $(FLOW_OUT)/final.gds \
	    flow/stream_gds.py $(FLOW_OUT)/final.stamp \
	    -- $(PYTHON_KLAYOUT) flow/stream_gds.py $(FLOW_OUT)/final.def $(FLOW_OUT)/final.gds

# PROJECT CHECKS
# Each one fails when it misses its target and when it cannot run.
check-floorplan: flow-final
	FLOW_DB=$(FLOW_OUT)/final.odb $(OPENROAD) scripts/check_floorplan.tcl

check-utilization: flow-final
	FLOORPLAN_DB=$(FLOW_OUT)/floorplan.odb FINAL_DB=$(FLOW_OUT)/final.odb $(OPENROAD) scripts/check_utilization.tcl

check-clocks: flow-final
	@for corner in slow fast; do \
	    FLOW_DB=$(FLOW_OUT)/final.odb FLOW_SPEF=$(FLOW_OUT)/final.spef CORNER=$$corner \
	        $(OPENROAD) scripts/clock_report.tcl || exit 1; \
	done

# The flow's own timing on its final extraction: no negative setup or hold slack in either mode at
# either corner, so that the flow and sign-off agree in sign.
check-flow-timing: flow-final-timing
	$(PYTHON) scripts/check_flow_timing.py $(FLOW_OUT)/final_timing.txt

check-latency: flow-synth
	FLOW_NETLIST=$(FLOW_OUT)/synth.v sta -no_init -exit scripts/latency_report.tcl

check-reset:
	bash scripts/reset_xcheck.sh

# Sign-off does not time the pixel port's fall through the core reset's clear arcs, so it is checked here.
check-reset-outputs: flow-final
	FLOW_DB=$(FLOW_OUT)/final.odb FLOW_SDC=$(FLOW_SDC) $(OPENROAD) scripts/check_reset_outputs.tcl

check-scan: flow-final
	scripts/scan_shift_sim.sh $(FLOW_OUT)/final.v $(FLOW_OUT)/scan_chains.txt build/scan_sim

# The same shift on the first placed database with its chains, ahead of the tree and every repair.
check-scan-placed: flow-scan
	FLOW_DB=$(FLOW_OUT)/scan.odb NETLIST=$(FLOW_OUT)/scan.v $(OPENROAD) scripts/write_netlist.tcl
	scripts/scan_shift_sim.sh $(FLOW_OUT)/scan.v $(FLOW_OUT)/scan_chains.txt build/scan_sim_placed

check-topmetal2: flow-gds
	$(PYTHON_KLAYOUT) scripts/check_topmetal2.py $(FLOW_OUT)/final.gds

# The feed points in signoff/puffin_ptr_power.toml are generated from the power grid by power-sources.
# The check writes them again and fails when the committed file no longer matches the grid.
power-sources: flow-pdn
	FLOW_DB=$(FLOW_OUT)/pdn.odb SOURCES_TOML=signoff/puffin_ptr_power.toml $(OPENROAD) scripts/power_sources.tcl

check-power-sources: flow-pdn
	FLOW_DB=$(FLOW_OUT)/pdn.odb SOURCES_TOML=$(FLOW_OUT)/power_sources.toml $(OPENROAD) scripts/power_sources.tcl
	@diff -q <(tail -n +2 signoff/puffin_ptr_power.toml) <(tail -n +2 $(FLOW_OUT)/power_sources.toml) > /dev/null || \
	    { echo "FAIL signoff/puffin_ptr_power.toml does not match the power grid of $(FLOW_OUT)/pdn.odb: run make power-sources"; exit 1; }
	@echo "PASS feed points match the power grid"

# SIGN-OFF
# Every check runs even after one has failed. A failing project check whose name stands in
# signoff/pending counts as open, as signoff counts its own pending rows.
SIGNOFF_CHECKS := check-floorplan check-utilization check-clocks check-flow-timing check-latency check-reset check-reset-outputs check-scan-placed check-scan \
    check-topmetal2 check-power-sources

signoff-checks: flow-gds
	@failed=; open=; \
	for check in $(SIGNOFF_CHECKS); do \
	    if $(SUBMAKE) $$check; then continue; fi; \
	    if grep -Eq "^$${check#check-}([[:space:]]|$$)" signoff/pending 2> /dev/null; then open="$$open $$check"; \
	    else failed="$$failed $$check"; fi; \
	done; \
	echo "project checks open:$${open:- none}, failed:$${failed:- none}"; \
	test -z "$$failed"

# Revision A first, then revision B, which starts from revision A's routed database. Sign-off
# compares the committed views with rebuilt ones, so each revision's views are built ahead of it.
signoff: flow-gds
	@status=0; \
	$(SUBMAKE) views-revA || status=1; \
	signoff run signoff/puffin_ptr.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_FULL_OUT) || status=1; \
	$(SUBMAKE) signoff-checks || status=1; \
	$(SUBMAKE) signoff-revb || status=1; \
	exit $$status
