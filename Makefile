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
include flow/handoff.mk
include scripts/checks.mk
include scripts/gating.mk
include model/model.mk

# checks that need only the sources
FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants

.PHONY: test layout-ci function function-channel function-top early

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

# the README's test command: the function checks run beside the layout part
test:
	$(MAKE) -j3 --output-sync=recurse function-channel function-top layout-ci

# Every level from a clean checkout to GDS, then the whole sign-off of each level and the
# project's own checks. The channel's sign-off runs beside the own checks; the top's runs alone
# after them, since a top run needs most of the machine's memory. Each step runs even when an
# earlier one fails; the target fails at the end if any did.
.PHONY: signoff signoff-dwp_channel signoff-checks
signoff:
	$(MAKE) -j1 channel-backend channel-views top-final top-scan-view top-spare-picture
	status=0; \
	$(MAKE) -k -j2 --output-sync=target signoff-dwp_channel signoff-checks || status=1; \
	$(SIGNOFF) run signoff/dwp_top.toml $(SIGNOFF_FLAGS) || status=1; \
	exit $$status

signoff-dwp_channel: signoff-%:
	$(SIGNOFF) run signoff/$*.toml $(SIGNOFF_FLAGS)

signoff-checks:
	$(MAKE) -j1 checks
