# LIBRARY AND TIMING COMPARISONS
# liberty-compare reads the flow platform's standard-cell Liberty (revision 0.1.3) against the kit's
# (0.1.4). timing-split times sign-off's worst endpoints on the flow's database under each step from
# the flow's own timing to sign-off's, and needs a finished make signoff.
LIBERTY_OLD ?= $(FLOW_HOME)/platforms/ihp-sg13g2/lib
LIBERTY_NEW ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib
SPLIT_OUT ?= build/timing_split
SPLIT_SIGNOFF ?= $(SIGNOFF_FULL_OUT)
SPLIT_SIGNOFF_0P1P3 ?=

.PHONY: liberty-compare timing-split

liberty-compare:
	$(PYTHON) scripts/liberty_compare.py --old $(LIBERTY_OLD) --new $(LIBERTY_NEW) --out build/liberty_compare.txt \
	    --cells sg13g2_sdfrbpq_1,sg13g2_buf_4,sg13g2_buf_8,sg13g2_buf_16,sg13g2_dlygate4sd3_1,sg13g2_slgcp_1

timing-split:
	scripts/timing_split.sh $(FLOW_OUT) $(SPLIT_SIGNOFF) $(SPLIT_SIGNOFF_0P1P3) $(SPLIT_OUT)
