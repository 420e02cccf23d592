# REVISION B TARGETS
# Included after flow/backend.mk, whose stage runner and variables these use. Each stage reruns only when
# the content of its inputs has changed.

REVB_OUT ?= build/revb
REVB_BASE ?= $(FLOW_OUT)
REVB_SDC := constraints/puffin_ptr_revb_func.sdc
REVB_SHIFT_SDC := constraints/puffin_ptr_revb_shift.sdc
REVB_CONFIG := signoff/puffin_ptr_revb.toml
REVB_SIGNOFF_OUT ?= build/signoff_revb
ECO_COMMON := flow/settings.tcl flow/settings_backend.tcl eco/settings.tcl
REVB_ENV = FLOW_OUT=$(REVB_OUT) FLOW_SDC=$(REVB_SDC) REVB_BASE=$(REVB_BASE) REVB_OUT=$(REVB_OUT)
REVB_FROZEN := signoff/puffin_ptr_revb_frozen.toml
# Revision A is built first when its GDS is missing. An existing base is never rebuilt from here, since
# revision B and its checks stand on that database even after revision A's scripts have moved on.
REVB_BASE_STAGE := $(if $(wildcard $(REVB_BASE)/gds.stamp),,flow-gds)

# The reroute holds every other wire as special wiring. A round that leaves markers releases the held
# signal nets that they name and ends without its DEF, and the next round starts again from the patched
# DEF. eco/revb_route.tcl stops with an error after its last round.
REVB_ROUTE_ROUNDS = for round in 0 1 2 3 4 5 6 7 8 9; do \
    REVB_ROUTE_ROUND=$$round $(OPENROAD) eco/revb_route.tcl || exit 1; \
    test -f $(REVB_OUT)/revb_route.def && exit 0; \
    done; exit 1

.PHONY: revb revb-frozen signoff-revb signoff-revb-checks check-revb-frozen check-revb-floorplan \
    check-revb-utilization check-revb-clocks check-revb-latency check-revb-reset check-revb-reset-outputs check-revb-scan check-revb-topmetal2 \
    check-revb-sdc check-revb-clock-wires check-revb-flow-timing

# Port paths and the pixel clock leaf are measured on extracted parasitics before and after the edit.
# Extraction drops the router's patches, so it never shares a session with routing.
revb: $(REVB_BASE_STAGE)
	@for corner in slow fast; do \
	    $(REVB_ENV) $(STAGE) revb_before_$$corner $(REVB_OUT)/timing_before_$$corner.txt \
	        eco/revb_timing.tcl $(ECO_COMMON) $(REVB_SDC) $(REVB_BASE)/final.odb $(REVB_BASE)/final.spef \
	        -- env REVB_STAGE=before REVB_CORNER=$$corner REVB_DB=$(REVB_BASE)/final.odb \
	        REVB_SPEF=$(REVB_BASE)/final.spef $(OPENROAD) eco/revb_timing.tcl || exit 1; \
	done
	@$(REVB_ENV) $(STAGE) revb_edit $(REVB_OUT)/revb_edit.odb \
	    eco/revb_edit.tcl eco/wire_shapes.tcl flow/query.tcl $(ECO_COMMON) $(REVB_SDC) $(REVB_BASE)/final.odb \
	    -- $(OPENROAD) eco/revb_edit.tcl
	@$(REVB_ENV) $(STAGE) revb_route $(REVB_OUT)/revb_route.def \
	    eco/revb_route.tcl eco/wire_shapes.tcl $(ECO_COMMON) $(REVB_OUT)/revb_edit.stamp $(REVB_OUT)/revb_edit.def \
	    $(REVB_OUT)/revb_nets.txt \
	    -- sh -c '$(REVB_ROUTE_ROUNDS)'
	@$(REVB_ENV) $(STAGE) revb_splice $(REVB_OUT)/revb_spliced.def \
	    eco/revb_splice.py $(REVB_OUT)/revb_route.stamp $(REVB_OUT)/revb_edit.def $(REVB_OUT)/revb_routed_nets.txt \
	    -- $(PYTHON) eco/revb_splice.py $(REVB_OUT)/revb_edit.def $(REVB_OUT)/revb_route.def \
	    $(REVB_OUT)/revb_routed_nets.txt $(REVB_OUT)/revb_spliced.def
	@$(REVB_ENV) $(STAGE) revb_final $(REVB_OUT)/final.odb \
	    eco/revb_finish.tcl flow/extract.tcl $(ECO_COMMON) $(REVB_SDC) $(REVB_OUT)/revb_edit.stamp \
	    $(REVB_OUT)/revb_splice.stamp \
	    -- $(OPENROAD) eco/revb_finish.tcl
	@$(REVB_ENV) FLOW_SHIFT_SDC=$(REVB_SHIFT_SDC) $(STAGE) revb_final_timing $(REVB_OUT)/final_timing.txt \
	    flow/final_timing.tcl $(BACKEND_COMMON) $(REVB_SDC) $(REVB_SHIFT_SDC) $(REVB_OUT)/revb_final.stamp \
	    -- $(OPENROAD) flow/final_timing.tcl
	@for corner in slow fast; do \
	    $(REVB_ENV) $(STAGE) revb_after_$$corner $(REVB_OUT)/timing_after_$$corner.txt \
	        eco/revb_timing.tcl $(ECO_COMMON) $(REVB_SDC) $(REVB_OUT)/revb_final.stamp \
	        $(REVB_OUT)/revb_before_$$corner.stamp \
	        -- env REVB_STAGE=after REVB_CORNER=$$corner REVB_DB=$(REVB_OUT)/final.odb \
	        REVB_SPEF=$(REVB_OUT)/final.spef $(OPENROAD) eco/revb_timing.tcl || exit 1; \
	done
	@$(REVB_ENV) $(STAGE) revb_gds $(REVB_OUT)/final.gds \
	    flow/stream_gds.py $(REVB_OUT)/revb_final.stamp \
	    -- $(PYTHON_KLAYOUT) flow/stream_gds.py $(REVB_OUT)/final.def $(REVB_OUT)/final.gds

# FROZEN EXCEPTIONS
# The [frozen] exceptions of sign-off are the cells and pins that the ECO changed, as its change report
# lists them. revb-frozen writes the committed list, and the check fails when it no longer matches.
revb-frozen: revb
	tclsh eco/frozen_except.tcl $(REVB_OUT)/revb_changes.txt $(REVB_FROZEN)

check-revb-frozen: revb
	tclsh eco/frozen_except.tcl $(REVB_OUT)/revb_changes.txt $(REVB_OUT)/frozen_except.toml
	@cmp -s $(REVB_FROZEN) $(REVB_OUT)/frozen_except.toml || \
	    { diff $(REVB_FROZEN) $(REVB_OUT)/frozen_except.toml | head -20; \
	      echo "FAIL $(REVB_FROZEN) is not the ECO's change report $(REVB_OUT)/revb_changes.txt: run make revb-frozen"; exit 1; }
	@echo "PASS $(REVB_FROZEN) lists exactly the cells and pins that the ECO changed"

# PROJECT CHECKS
# Revision A's scripts on revision B's files. The floorplan is revision A's, and so are the scan chains,
# since the ECO moves no flop.
check-revb-floorplan: revb
	FLOW_DB=$(REVB_OUT)/final.odb FLOORPLAN_DB=$(REVB_BASE)/floorplan.odb REVISION=B \
	    $(OPENROAD) scripts/check_floorplan.tcl

check-revb-utilization: revb
	FLOORPLAN_DB=$(REVB_BASE)/floorplan.odb FINAL_DB=$(REVB_OUT)/final.odb $(OPENROAD) scripts/check_utilization.tcl

check-revb-clocks: revb
	@for corner in slow fast; do \
	    FLOW_DB=$(REVB_OUT)/final.odb FLOW_SPEF=$(REVB_OUT)/final.spef CORNER=$$corner \
	        $(OPENROAD) scripts/clock_report.tcl || exit 1; \
	done

check-revb-latency: revb
	FLOW_NETLIST=$(REVB_OUT)/final.v sta -no_init -exit scripts/latency_report.tcl

check-revb-reset:
	XCHECK_OUT=$(REVB_OUT)/reset_xcheck bash scripts/reset_xcheck.sh

check-revb-reset-outputs: revb
	FLOW_DB=$(REVB_OUT)/final.odb FLOW_SDC=$(REVB_SDC) $(OPENROAD) scripts/check_reset_outputs.tcl

check-revb-scan: revb
	scripts/scan_shift_sim.sh $(REVB_OUT)/final.v $(REVB_BASE)/scan_chains.txt $(REVB_OUT)/scan_sim

check-revb-topmetal2: revb
	$(PYTHON_KLAYOUT) scripts/check_topmetal2.py $(REVB_OUT)/final.gds

# Sign-off cannot take revision B's tighter port entries (signoff/pending), so this holds its SDCs to
# revision A's, which sign-off judges in full, except for the change order's two budgets.
check-revb-sdc:
	$(PYTHON) scripts/check_revb_sdc.py constraints/puffin_ptr_func.sdc $(REVB_SDC) \
	    constraints/puffin_ptr_shift.sdc constraints/puffin_ptr_revb_shift.sdc

# The change order freezes the clock buffers and their connections, and the incremental route can still
# rip up a clock wire beside the new runs. Sign-off's frozen check passes such a net, so every clock net's
# wiring is compared with revision A's DEF.
check-revb-flow-timing: revb
	$(PYTHON) scripts/check_flow_timing.py $(REVB_OUT)/final_timing.txt

check-revb-clock-wires: revb
	$(PYTHON) scripts/compare_def_wiring.py --check-clocks $(REVB_BASE)/final.def $(REVB_OUT)/final.def

# SIGN-OFF
# As for revision A: every check runs, and a failing one counts as open where signoff/pending names it.
REVB_CHECKS := check-revb-frozen check-revb-floorplan check-revb-utilization check-revb-clocks check-revb-latency \
    check-revb-reset check-revb-reset-outputs check-revb-scan check-revb-topmetal2 check-revb-sdc check-revb-clock-wires check-revb-flow-timing

signoff-revb-checks: revb
	@failed=; open=; \
	for check in $(REVB_CHECKS); do \
	    if $(SUBMAKE) $$check; then continue; fi; \
	    if grep -Eq "^$${check#check-}([[:space:]]|$$)" signoff/pending 2> /dev/null; then open="$$open $$check"; \
	    else failed="$$failed $$check"; fi; \
	done; \
	echo "revision B project checks open:$${open:- none}, failed:$${failed:- none}"; \
	test -z "$$failed"

# Sign-off compares the committed views with rebuilt ones, so the views are built first.
signoff-revb: revb
	@status=0; \
	$(SUBMAKE) views-revB || status=1; \
	$(SIGNOFF) run $(REVB_CONFIG) -j $(SIGNOFF_JOBS) -D revb=$(REVB_OUT) -D base=$(REVB_BASE) $(SIGNOFF_FLAGS) \
	    --out $(REVB_SIGNOFF_OUT) || status=1; \
	$(SUBMAKE) signoff-revb-checks || status=1; \
	exit $$status
