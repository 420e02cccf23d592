# FLOW TARGETS
# Included by the top-level Makefile. Stages run in order and each one reruns only when the content of its
# scripts, settings or inputs has changed (flow/stage.sh keeps a hash stamp beside each output).
#
#   flow-synth      netlist with scan flops, build/flow/synth.v
#   flow-floorplan  outline, macros, pins, build/flow/floorplan.odb
#   flow-pdn        power grid, build/flow/pdn.odb
#   flow-place      placement, repair and slow-corner timing, build/flow/place.odb
#   flow-ci         the stages above, then the flow checks and the floorplan check; fails on any miss
#   flow-early      signoff --early on the placed database
#   flow-image      layout picture of the placed database
#   flow-sizing     synthesis at MARCH_LANES = 1, 2 and 3, cell counts in build/flow/sizing/sizing.txt

FLOW_OUT ?= build/flow
FLOW_DESIGN ?= design.json
FLOW_SDC ?= constraints/puffin_ptr_func.sdc
FLOW_MODES_SDC := constraints/puffin_ptr_func.sdc constraints/puffin_ptr_shift.sdc
RTL_FILES := $(shell jq -r '.files | join(" ")' $(FLOW_DESIGN))
RTL_INCLUDES := $(shell jq -r '(.inc // []) | join(" ")' $(FLOW_DESIGN))
export FLOW_OUT FLOW_SDC
export TMPDIR := /tmp

OPENROAD := openroad -no_init -exit
# Synthesis is two Yosys processes: generic synthesis, then mapping from its written design (flow/synth.tcl).
SYNTH_COMMAND := sh -c 'yosys -c flow/synth.tcl && yosys -c flow/synth_map.tcl'
STAGE := flow/stage.sh
OPENROAD_COMMON := flow/settings.tcl flow/libraries.tcl flow/query.tcl

.PHONY: flow-synth flow-floorplan flow-pdn flow-place flow-check flow-ci flow-early flow-image flow-sizing

flow-synth:
	@RTL_FILES="$(RTL_FILES)" RTL_INCLUDES="$(RTL_INCLUDES)" $(STAGE) synth $(FLOW_OUT)/synth.v \
	    flow/synth.tcl flow/synth_map.tcl flow/settings.tcl flow/scan_flops.v flow/abc.script $(FLOW_DESIGN) $(RTL_FILES) \
	    -- $(SYNTH_COMMAND)

flow-floorplan: flow-synth
	@$(STAGE) floorplan $(FLOW_OUT)/floorplan.odb \
	    flow/floorplan.tcl $(OPENROAD_COMMON) $(FLOW_SDC) $(FLOW_OUT)/synth.stamp \
	    -- $(OPENROAD) flow/floorplan.tcl

flow-pdn: flow-floorplan
	@$(STAGE) pdn $(FLOW_OUT)/pdn.odb \
	    flow/pdn.tcl $(OPENROAD_COMMON) $(FLOW_OUT)/floorplan.stamp \
	    -- $(OPENROAD) flow/pdn.tcl

flow-place: flow-pdn
	@$(STAGE) place $(FLOW_OUT)/place.odb \
	    flow/place.tcl $(OPENROAD_COMMON) $(FLOW_SDC) $(FLOW_OUT)/pdn.stamp \
	    -- $(OPENROAD) flow/place.tcl
	@FLOW_DB=$(FLOW_OUT)/place.odb FLOW_REPORT=$(FLOW_OUT)/place_timing $(STAGE) place_timing $(FLOW_OUT)/place_timing.txt \
	    flow/report_timing.tcl flow/settings.tcl flow/libraries.tcl $(FLOW_SDC) $(FLOW_OUT)/place.stamp \
	    -- $(OPENROAD) flow/report_timing.tcl

# The checks always run: they are quick, and a check that cannot run fails.
flow-check: flow-place
	@for sdc in $(FLOW_MODES_SDC); do \
	    FLOW_DB=$(FLOW_OUT)/place.odb FLOW_SDC=$$sdc $(OPENROAD) flow/checks.tcl || exit 1; \
	done
	FLOW_DB=$(FLOW_OUT)/place.odb $(OPENROAD) scripts/check_floorplan.tcl
	@$(MAKE) --no-print-directory check-power-sources

flow-ci: flow-check

flow-early: flow-place
	signoff run signoff/puffin_ptr.toml --early $(FLOW_OUT)/place.odb --out build/signoff_early

flow-image: flow-place
	FLOW_DB=$(FLOW_OUT)/place.odb FLOW_SHAPES=$(FLOW_OUT)/place_shapes.txt $(OPENROAD) flow/image.tcl
	$(PYTHON_EXE) flow/image.py $(FLOW_OUT)/place_shapes.txt $(FLOW_OUT)/place.png

# SIZING
# Each lane count synthesizes from a copy of the package with MARCH_LANES replaced. The committed package
# is never edited.
FLOW_LANES := 1 2 3
FLOW_PACKAGE := rtl/puffin_pkg.sv

flow-sizing: $(addprefix flow-sizing-,$(FLOW_LANES))
	@for lanes in $(FLOW_LANES); do \
	    stat=$(FLOW_OUT)/sizing/lanes$$lanes/synth_stat.txt; \
	    awk -v lanes=$$lanes '/ cells$$/ { cells = $$1 } / sg13g2_(buf|tie)|RM_IHPSG13/ { extra += $$1 } \
	        / sg13g2_sdf/ { flops += $$1 } /Chip area/ { area = $$NF } \
	        END { printf "MARCH_LANES %d cells %d logic_cells %d scan_flops %d area_um2 %.0f\n", \
	            lanes, cells, cells - extra, flops, area }' $$stat; \
	done | tee $(FLOW_OUT)/sizing/sizing.txt

flow-sizing-%:
	@mkdir -p $(FLOW_OUT)/sizing/lanes$*
	@sed -E 's/(MARCH_LANES *= *)[0-9]+/\1$*/' $(FLOW_PACKAGE) > $(FLOW_OUT)/sizing/lanes$*/puffin_pkg.sv
	@grep -Eq 'MARCH_LANES *= *$*;' $(FLOW_OUT)/sizing/lanes$*/puffin_pkg.sv || \
	    { echo "MARCH_LANES not found in $(FLOW_PACKAGE)" >&2; exit 1; }
	@FLOW_OUT=$(FLOW_OUT)/sizing/lanes$* \
	    RTL_FILES="$(subst $(FLOW_PACKAGE),$(FLOW_OUT)/sizing/lanes$*/puffin_pkg.sv,$(RTL_FILES))" \
	    RTL_INCLUDES="$(RTL_INCLUDES)" $(STAGE) synth $(FLOW_OUT)/sizing/lanes$*/synth.v \
	    flow/synth.tcl flow/synth_map.tcl flow/settings.tcl flow/scan_flops.v flow/abc.script \
	    $(subst $(FLOW_PACKAGE),$(FLOW_OUT)/sizing/lanes$*/puffin_pkg.sv,$(RTL_FILES)) \
	    -- $(SYNTH_COMMAND)
