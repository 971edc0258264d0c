# ==========================================================================
# Makefile -- Meersburg-RRU build, checks and sign-off
# ==========================================================================

SHELL   := /bin/bash
LEVELS  := rru_link rru_top
SIGNOFF ?= signoff
JOBS    ?= 8

include flow/flow.mk
include model/model.mk
include scripts/sim.mk
include scripts/checks.mk
include flow/views.mk

.PHONY: all ci bench early signoff clean

all: ci

# --------------------------------------------------------------------------
# Continuous integration
# --------------------------------------------------------------------------
# The top's bench and mutants take most of the time, so the partition's
# bench and both flows run beside it (.ci/run calls make -j4).
ci: bench flow-ci early depth-check

.PHONY: bench-rru_link bench-rru_top
bench: bench-rru_link bench-rru_top
bench-rru_link bench-rru_top: bench-%:
	$(SIGNOFF) run signoff/$*.toml -j $(JOBS) --only lock,design,bench,coverage,mutants --out build/signoff/ci_$*

# The top's early run needs only its synthesized netlist, not the
# partition's views
.PHONY: netlist-rru_top
netlist-rru_top:
	$(call flow_orfs,rru_top) $(call flow_results,rru_top)/1_2_yosys.v

early: flow-ci netlist-rru_top
	$(SIGNOFF) run signoff/rru_link.toml -j $(JOBS) --early $(FLOW_ROOT)/build/flow_rru_link/results/asap7/rru_link/ci/3_3_place_gp.odb --out build/signoff/early_rru_link
	$(SIGNOFF) run signoff/rru_top.toml -j $(JOBS) --early $(call flow_results,rru_top)/1_2_yosys.v --out build/signoff/early_rru_top

# --------------------------------------------------------------------------
# Full sign-off of both levels
# --------------------------------------------------------------------------
# Each level's routed database takes one ECO round (variant eco) on the
# sign-off command's extraction, and the top reads the partition's views of
# that round. The top then takes a closing round (variant close) on the
# extraction of its ECO round.
LINK_DONE   = build/flow_rru_link/results/asap7/rru_link/eco
TOP_VARIANT = close
TOP_DONE    = build/flow_rru_top/results/asap7/rru_top/$(TOP_VARIANT)
TOP_FLOW    = FLOW_ARGS="LINK_RESULTS=$(CURDIR)/$(LINK_DONE)"

.PHONY: layout-rru_link layout-rru_top own-checks
layout-rru_link:
	$(MAKE) -f flow/flow.mk final-rru_link
	$(SIGNOFF) run signoff/rru_link.toml -j $(JOBS) -D variant=base --only parasitics --out build/signoff/eco_parasitics
	$(MAKE) -f flow/flow.mk eco-rru_link ECO_FROM=base FLOW_VARIANT=eco ECO_SPEF_DIR=$(CURDIR)/build/signoff/eco_parasitics/parasitics
	$(MAKE) -f flow/flow.mk abstract-rru_link FLOW_VARIANT=eco

layout-rru_top: layout-rru_link
	$(MAKE) -f flow/flow.mk final-rru_top $(TOP_FLOW)
	$(SIGNOFF) run signoff/rru_top.toml -j $(JOBS) -D variant=base -D link_variant=eco --only parasitics --out build/signoff/top_base_parasitics
	$(MAKE) -f flow/flow.mk eco-rru_top ECO_FROM=base FLOW_VARIANT=eco $(TOP_FLOW) \
		ECO_SPEF_DIR=$(CURDIR)/build/signoff/top_base_parasitics/parasitics
	$(SIGNOFF) run signoff/rru_top.toml -j $(JOBS) -D variant=eco -D link_variant=eco --only parasitics --out build/signoff/top_eco_parasitics
	$(MAKE) -f flow/flow.mk eco-rru_top ECO_FROM=eco FLOW_VARIANT=$(TOP_VARIANT) ECO_SCRIPT=eco_close $(TOP_FLOW) \
		ECO_SPEF_DIR=$(CURDIR)/build/signoff/top_eco_parasitics/parasitics

own-checks:
	$(MAKE) check-floorplan-rru_link CHECK_STAGE=6_final FLOW_VARIANT=eco
	$(MAKE) check-cells-rru_link check-clock-rru_link CHECK_VARIANT=eco
	$(MAKE) check-floorplan-rru_top CHECK_STAGE=6_final FLOW_VARIANT=$(TOP_VARIANT)
	$(MAKE) check-cells-rru_top check-clock-rru_top flat-timing CHECK_VARIANT=$(TOP_VARIANT) CHECK_LINK_VIEWS=$(CURDIR)/$(LINK_DONE) \
		CHECK_DB_rru_link=$(CURDIR)/$(LINK_DONE)/6_final.odb CHECK_SPEF_rru_link=$(CURDIR)/$(LINK_DONE)/6_final.spef \
		CHECK_NETLIST_rru_link=$(CURDIR)/$(LINK_DONE)/6_final.v
	$(MAKE) clock-offsets-rru_link CHECK_VARIANT=eco TABLE_DIR=$(CURDIR)/runs
	$(MAKE) clock-offsets-rru_top cells-table CHECK_VARIANT=$(TOP_VARIANT) TABLE_DIR=$(CURDIR)/runs \
		CHECK_LINK_VIEWS=$(CURDIR)/$(LINK_DONE) CHECK_DB_rru_link=$(CURDIR)/$(LINK_DONE)/6_final.odb \
		CHECK_SPEF_rru_link=$(CURDIR)/$(LINK_DONE)/6_final.spef
	$(MAKE) scan-shift-rru_link reset-sim-rru_link CHECK_VARIANT=eco
	$(MAKE) scan-shift-rru_top reset-sim-rru_top CHECK_VARIANT=$(TOP_VARIANT) \
		SCAN_NETLIST_rru_link=$(LINK_DONE)/6_final.v RESET_NETLIST_rru_link=$(LINK_DONE)/1_2_yosys.v
	$(MAKE) selftest sim-selftest

signoff: layout-rru_top
	$(SIGNOFF) run signoff/rru_link.toml -j $(JOBS) -D variant=eco
	$(MAKE) check-power-sources CHECK_VARIANT=$(TOP_VARIANT)
	$(SIGNOFF) run signoff/rru_top.toml -j $(JOBS) -D variant=$(TOP_VARIANT) -D link_variant=eco
	$(MAKE) own-checks

clean:
	rm -rf build/flow_* build/signoff
