SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

export TMPDIR ?= /tmp

include flow/mlfr_core.mk
include flow/mlfr_chip.mk
-include model/model.mk
include scripts/sim.mk
include scripts/layout.mk
include flow/views.mk

.PHONY: ci check-lock check-function check-early pictures signoff signoff-core signoff-chip

# the checks that every landing runs
ci: check-lock check-function core-gpl core-check check-early

check-lock:
	signoff lock

check-function:
	signoff run signoff/mlfr_core.toml --only lock,design,bench,coverage
	signoff run signoff/mlfr_chip.toml --only lock,design,bench,coverage

check-early: core-gpl chip-synth
	signoff run signoff/mlfr_core.toml --early build/mlfr_core/gpl.odb
	signoff run signoff/mlfr_chip.toml --early build/mlfr_chip/synth.v

signoff: signoff-core signoff-chip

signoff-core:
	signoff run signoff/mlfr_core.toml

signoff-chip:
	signoff run signoff/mlfr_chip.toml

# layout pictures of the run records, drawn from the placed and routed databases
pictures: build/mlfr_core/place.odb build/mlfr_chip/4_route.odb
	LAYOUT_DB=build/mlfr_core/place.odb LAYOUT_DUMP=build/mlfr_core/place.dump openroad -no_init -exit scripts/layout_dump.tcl > build/mlfr_core/logs/picture.log
	python3 scripts/layout_picture.py build/mlfr_core/place.dump runs/pictures/mlfr_core_place.png 700
	LAYOUT_DB=build/mlfr_chip/4_route.odb LAYOUT_DUMP=build/mlfr_chip/route.dump openroad -no_init -exit scripts/layout_dump.tcl > build/mlfr_chip/logs/picture.log
	python3 scripts/layout_picture.py build/mlfr_chip/route.dump runs/pictures/mlfr_chip_route.png 600
