# Klondike-DWP: build, layout and sign-off targets
# The tools' own command lines live in tools/tools.mk.

SHELL := /bin/bash
.DEFAULT_GOAL := test

SIGNOFF ?= signoff
SIGNOFF_OUT = build/signoff
# options of the whole runs of make signoff, such as --record or --release
SIGNOFF_FLAGS ?=

include tools/tools.mk
include flow/flow.mk
include flow/top.mk
include flow/eco.mk
include flow/handoff.mk
include scripts/checks.mk
include scripts/gating.mk
include model/model.mk

# checks that need only the sources
FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants

.PHONY: test layout-ci function function-channel function-top early bench-eco1

function: function-channel function-top

function-channel:
	$(SIGNOFF) run signoff/dwp_channel.toml --only $(FUNCTION_CHECKS) --out $(SIGNOFF_OUT)/dwp_channel.function

function-top:
	$(SIGNOFF) run signoff/dwp_top.toml --only $(FUNCTION_CHECKS) --out $(SIGNOFF_OUT)/dwp_top.function

# constraints and taps before routing, on each level's placed design
early: channel-early early-top

# layout part of the test: the channel through placement with its checks and equivalence, the
# routed channel's views, the top through placement, and the early sign-off of both levels
layout-ci:
	$(MAKE) -j1 channel-ci channel-early top-ci

# the bench of each ECO configuration on its patched copy of the sources
bench-eco1: eco1-source
	$(SIGNOFF) run signoff/dwp_channel_eco1.toml --only lock,design,bench --out $(SIGNOFF_OUT)/dwp_channel_eco1.bench
	$(SIGNOFF) run signoff/dwp_top_eco1.toml --only lock,design,bench --out $(SIGNOFF_OUT)/dwp_top_eco1.bench

# the README's test command: the function checks run beside the layout part
test:
	$(MAKE) -j4 --output-sync=recurse function-channel function-top layout-ci bench-eco1

# Every level from a clean checkout to GDS, release 1.3's and ECO 1's, then the whole sign-off
# of each configuration and the project's own checks. Each channel's sign-off runs beside one set
# of own checks; each top's sign-off runs alone after them, since a top run needs most of the
# machine's memory and two channel runs side by side came within a few GB of it. Each step runs
# even when an earlier one fails; the target fails at the end if any did.
.PHONY: signoff signoff-dwp_channel signoff-dwp_channel_eco1 signoff-checks signoff-eco1-checks
signoff:
	$(MAKE) -j1 channel-backend channel-views top-final top-scan-view top-spare-picture eco1-backend
	status=0; \
	$(MAKE) -k -j2 --output-sync=target signoff-dwp_channel signoff-checks || status=1; \
	$(MAKE) -k -j2 --output-sync=target signoff-dwp_channel_eco1 signoff-eco1-checks || status=1; \
	$(SIGNOFF) run signoff/dwp_top.toml $(SIGNOFF_FLAGS) || status=1; \
	$(SIGNOFF) run signoff/dwp_top_eco1.toml $(SIGNOFF_FLAGS) || status=1; \
	exit $$status

signoff-dwp_channel signoff-dwp_channel_eco1: signoff-%:
	$(SIGNOFF) run signoff/$*.toml $(SIGNOFF_FLAGS)

signoff-checks:
	$(MAKE) -j1 checks

signoff-eco1-checks:
	$(MAKE) -j1 eco1-checks
