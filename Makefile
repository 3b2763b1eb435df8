# Moneywort-IFU
#
# make ci          the checks that run on every landing (see README)
# make bench       the testbench on the RTL
# make model       the ordering models (needs rumur; outside CI)
# make signoff     every level from RTL to GDS, then the sign-off runs

SHELL := /bin/bash

include tools/tools.mk
include flow/ifu_bank/Makefile.inc
-include flow/ifu_top/Makefile.inc

.PHONY: ci bench model signoff

ci:
	bash scripts/ci.sh

bench:
	signoff run signoff/ifu_top.toml --only lock,design,bench --out build/bench_top

model:
	command -v rumur >/dev/null || { apt-get update -qq && DEBIAN_FRONTEND=noninteractive apt-get install -y -qq rumur; }
	$(MAKE) -C model model

signoff:
	bash scripts/signoff_all.sh
