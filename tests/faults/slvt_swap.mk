# Partition database with 40% of its cells in SLVT

include tools/tools.mk

SWAP_DB := build/ifu_bank/results/asap7/ifu_bank/base/6_final.odb

slvt-swap:
	SWAP_DB_IN=$(SWAP_DB) SWAP_DB_OUT=$(SWAP_DB).swapped SWAP_SHARE_PCT=40 \
	  $(OPENROAD_EXE) -no_splash -exit -threads 1 tests/cases/slvt_swap.tcl
	mv $(SWAP_DB).swapped $(SWAP_DB)
