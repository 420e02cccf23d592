# HAND-OFF VIEWS
# views-build writes one revision's views from the database folder VIEWS_DB and the revision's SDCs
# into VIEWS_OUT. Writers that cannot be told a pin order are followed by flow/views_order.tcl, and
# the LEF is checked against the database before the views are taken as built.
VIEWS_TOP := $(shell jq -r .top design.json)
VIEWS_DB ?= $(FLOW_OUT)
VIEWS_FUNC_SDC ?= constraints/puffin_ptr_func.sdc
VIEWS_SHIFT_SDC ?= constraints/puffin_ptr_shift.sdc
VIEWS_OUT ?= build/views/revA
VIEWS_PIXEL_HALF ?= north
VIEWS_LIBS := slow_1p08V_125C fast_1p32V_m40C
VIEWS_MODEL_SDC := $(VIEWS_OUT)/raw/$(notdir $(VIEWS_FUNC_SDC:.sdc=_model.sdc))
VIEWS_TIMING_THREADS ?= 4
REVB_OUT ?= build/revb

.PHONY: views views-revA views-revB views-build views-commit check-lef

views: views-revA views-revB

views-revA: flow-gds
	@$(MAKE) --no-print-directory views-build VIEWS_DB=$(FLOW_OUT) VIEWS_OUT=build/views/revA \
	    VIEWS_FUNC_SDC=constraints/puffin_ptr_func.sdc VIEWS_SHIFT_SDC=constraints/puffin_ptr_shift.sdc \
	    VIEWS_PIXEL_HALF=north

views-revB: revb
	@$(MAKE) --no-print-directory views-build VIEWS_DB=$(REVB_OUT) VIEWS_OUT=build/views/revB \
	    VIEWS_FUNC_SDC=constraints/puffin_ptr_revb_func.sdc VIEWS_SHIFT_SDC=constraints/puffin_ptr_revb_shift.sdc \
	    VIEWS_PIXEL_HALF=south

views-build:
	@for file in $(VIEWS_DB)/final.odb $(VIEWS_DB)/final.gds $(VIEWS_FUNC_SDC) $(VIEWS_SHIFT_SDC); do \
	    test -f $$file || { echo "views: missing input $$file" >&2; exit 1; }; \
	done
	mkdir -p $(VIEWS_OUT)/raw
	cp $(VIEWS_DB)/final.gds $(VIEWS_OUT)/$(VIEWS_TOP).gds
	cp $(VIEWS_FUNC_SDC) $(VIEWS_SHIFT_SDC) $(VIEWS_OUT)/

# Netlists, abstract and parasitics
	@FLOW_OUT=$(VIEWS_OUT) VIEWS_DB=$(VIEWS_DB) VIEWS_OUT=$(VIEWS_OUT) $(STAGE) views $(VIEWS_OUT)/raw/$(VIEWS_TOP).lef \
	    flow/views.tcl flow/extract.tcl $(BACKEND_COMMON) $(VIEWS_DB)/final.odb \
	    -- $(OPENROAD) flow/views.tcl

# Timing models, one corner a session, from the functional SDC without its driving cell and with its
# derates carried into the delays
	sed '/^[[:space:]]*set_driving_cell/d' $(VIEWS_FUNC_SDC) > $(VIEWS_MODEL_SDC)
	@for lib in $(VIEWS_LIBS); do \
	    corner=$${lib%%_*}; \
	    FLOW_OUT=$(VIEWS_OUT) VIEWS_DB=$(VIEWS_DB) VIEWS_OUT=$(VIEWS_OUT) VIEWS_CORNER=$$corner VIEWS_SDC=$(VIEWS_MODEL_SDC) \
	        VIEWS_TIMING_THREADS=$(VIEWS_TIMING_THREADS) \
	        $(STAGE) views_$$corner $(VIEWS_OUT)/raw/$(VIEWS_TOP)_$$lib.lib \
	        flow/views_timing.tcl flow/settings.tcl $(VIEWS_MODEL_SDC) $(VIEWS_OUT)/$(VIEWS_TOP)_$$corner.spef \
	        $(VIEWS_DB)/final.odb \
	        -- $(OPENROAD) flow/views_timing.tcl || exit 1; \
	done

# Pin order
	tclsh flow/views_order.tcl lef $(VIEWS_OUT)/raw/$(VIEWS_TOP).lef $(VIEWS_OUT)/$(VIEWS_TOP).lef flow/views.tcl
	tclsh flow/views_order.tcl verilog $(VIEWS_OUT)/raw/$(VIEWS_TOP).v $(VIEWS_OUT)/$(VIEWS_TOP).v flow/views.tcl
	tclsh flow/views_order.tcl verilog $(VIEWS_OUT)/raw/$(VIEWS_TOP)_power.v $(VIEWS_OUT)/$(VIEWS_TOP)_power.v flow/views.tcl
	@for lib in $(VIEWS_LIBS); do \
	    tclsh flow/views_order.tcl lib $(VIEWS_OUT)/raw/$(VIEWS_TOP)_$$lib.lib $(VIEWS_OUT)/$(VIEWS_TOP)_$$lib.lib \
	        flow/views_timing.tcl || exit 1; \
	done

	@$(MAKE) --no-print-directory check-lef CHECK_LEF=$(VIEWS_OUT)/$(VIEWS_TOP).lef CHECK_DB=$(VIEWS_DB)/final.odb \
	    CHECK_PIXEL_HALF=$(VIEWS_PIXEL_HALF) CHECK_REPORT=$(VIEWS_OUT)/pins.txt

check-lef:
	CHECK_LEF=$(CHECK_LEF) CHECK_DB=$(CHECK_DB) CHECK_PIXEL_HALF=$(CHECK_PIXEL_HALF) CHECK_REPORT=$(CHECK_REPORT) \
	    $(OPENROAD) scripts/check_lef.tcl

# The committed LEF and Liberty of each revision are refreshed from the built ones, which sign-off
# compares them with. Run it after make views.
VIEWS_REVISIONS ?= revA revB

views-commit:
	@for revision in $(VIEWS_REVISIONS); do \
	    mkdir -p views/$$revision; \
	    for file in $(VIEWS_TOP).lef $(addprefix $(VIEWS_TOP)_,$(addsuffix .lib,$(VIEWS_LIBS))); do \
	        cp build/views/$$revision/$$file views/$$revision/$$file || exit 1; \
	    done; \
	done

# BOUNDARY TIMING OF THE MODELS
# views-boundary holds one revision's timing models to its sign-off's port timing at both corners and
# writes the tables to BOUNDARY_OUT/views_boundary.rst. The sign-off folder must hold that revision's run.
BOUNDARY_REVISION ?= revA
BOUNDARY_VIEWS ?= build/views/$(BOUNDARY_REVISION)
BOUNDARY_SIGNOFF ?= $(if $(filter revB,$(BOUNDARY_REVISION)),$(REVB_SIGNOFF_OUT),$(SIGNOFF_FULL_OUT))
BOUNDARY_OUT ?= build/views_boundary/$(BOUNDARY_REVISION)
BOUNDARY_THREADS ?= 2

.PHONY: views-boundary

views-boundary:
	$(PYTHON) scripts/views_boundary.py --views $(BOUNDARY_VIEWS) --signoff $(BOUNDARY_SIGNOFF) \
	    --revision $(BOUNDARY_REVISION) --out $(BOUNDARY_OUT) --threads $(BOUNDARY_THREADS)

# KIT EXTRA DRC RULES
# Sign-off leaves the kit's extra rules out above 10,000 cells, as a release does. This runs only
# sign-off's drc check, with the extra rules, on revision A's GDS, and drc-extra-revb on revision B's.
DRC_EXTRA_OUT ?= build/signoff_drc_extra

.PHONY: drc-extra drc-extra-revb

drc-extra: flow-gds
	$(SIGNOFF) run signoff/puffin_ptr_extra_rules.toml -j $(SIGNOFF_JOBS) --only drc --out $(DRC_EXTRA_OUT)

drc-extra-revb: revb
	$(SIGNOFF) run signoff/puffin_ptr_extra_rules.toml -j $(SIGNOFF_JOBS) --only drc -D flow=$(REVB_OUT) \
	    --out $(DRC_EXTRA_OUT)_revb

# STRICT ANTENNA DECK
# The kit's antenna deck passes a gate whose driver joins its wires only through a higher metal. The
# strict copy that scripts/antenna_strict.sh writes at run time counts a diode only at the layers that
# already reach it. Outside make signoff, on each revision's GDS; it fails while any gate is marked.
ANTENNA_STRICT_OUT ?= build/antenna_strict

.PHONY: antenna-strict antenna-strict-revb

antenna-strict: flow-gds
	scripts/antenna_strict.sh $(FLOW_OUT)/final.gds $(VIEWS_TOP) $(ANTENNA_STRICT_OUT)/revA

antenna-strict-revb: revb
	scripts/antenna_strict.sh $(REVB_OUT)/final.gds $(VIEWS_TOP) $(ANTENNA_STRICT_OUT)/revB
