# POWER ESTIMATE AND SPLIT
# power-estimate prices the clock gates of $(FLOW_OUT)/synth.v against release 1.1's sign-off and writes
# doc/power_estimate.rst. A fresh build holds neither that sign-off nor the trial netlist that gated the
# excluded banks, so both are named on the command line, for example
#   make power-estimate POWER_BASELINE=../release-1.1/build/signoff_full POWER_TRIAL_NETLIST=trial_synth.v
# The trial netlist is this flow's synthesis with clock_gate_exclude reduced to {u_pixel_port.*}, which
# gates the banks that the release leaves ungated. The baseline's routed database is taken from the
# flow folder beside its sign-off folder.
POWER_BASELINE ?=
POWER_BASELINE_DB ?= $(POWER_BASELINE)/../flow/final.odb
POWER_BASELINE_RUN ?= run13
POWER_TRIAL_NETLIST ?=
POWER_TARGET_MW ?= 73.8
POWER_OUT ?= build/power
POWER_SIGNOFF ?= build/signoff_full
POWER_DB ?= $(FLOW_OUT)/final.odb

.PHONY: power-estimate power-split

power-estimate:
	@test -f "$(POWER_BASELINE)/report.json" -a -f "$(POWER_BASELINE_DB)" || \
	    { echo "FAIL power-estimate: set POWER_BASELINE to release 1.1's sign-off folder"; exit 1; }
	@test -f "$(POWER_TRIAL_NETLIST)" || { echo "FAIL power-estimate: set POWER_TRIAL_NETLIST"; exit 1; }
	scripts/enable_duty.sh $(FLOW_OUT)/synth.v $(POWER_OUT)/enable_duty
	scripts/enable_duty.sh $(POWER_TRIAL_NETLIST) $(POWER_OUT)/enable_duty_trial
	SMALL_BANKS_OUT=$(POWER_OUT)/small_banks.tsv yosys -q -l $(POWER_OUT)/small_banks.log \
	    -c scripts/clock_gate_small_banks.tcl
	$(PYTHON) scripts/power_split.py --signoff $(POWER_BASELINE) --db $(POWER_BASELINE_DB) --out $(POWER_OUT)/baseline
	$(PYTHON) scripts/gating_estimate.py --split $(POWER_OUT)/baseline --duty $(POWER_OUT)/enable_duty \
	    --trial-duty $(POWER_OUT)/enable_duty_trial --small-banks $(POWER_OUT)/small_banks.tsv \
	    --signoff-report $(POWER_BASELINE)/report.json --baseline-run $(POWER_BASELINE_RUN) \
	    --target-mw $(POWER_TARGET_MW) --banks $(POWER_OUT)/banks.tsv --out doc/power_estimate.rst

power-split:
	$(PYTHON) scripts/power_split.py --signoff $(POWER_SIGNOFF) --db $(POWER_DB) --out build/power_split
