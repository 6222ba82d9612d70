# Malambo-UNB build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

BUILD := build/flow
THREADS := 8
OPENROAD := openroad -no_init -threads $(THREADS) -exit
PYTHON ?= python3

RTL := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SDC := constraints/malambo.sdc
ORFS_SYNTH := $(BUILD)/synth/orfs/results/ihp-sg13g2/malambo/base

.PHONY: all synth floorplan scan pdn place cts grt route eco final early check-floorplan sdc-check clean-flow FORCE
.PHONY: unit model-test function own-checks own-checks-clip ci views views-base views-clip signoff excerpts
all: place

# Content stamps
# A stage runs again only when the digest of its inputs and settings changes,
# never on file dates alone: $(call stamp,files,settings)
define stamp
	@mkdir -p $(@D)
	@new=$@.$$$$; { sha256sum $(1); echo '$(2)'; } | sha256sum > $$new; \
	  if cmp -s $$new $@; then rm $$new; else mv $$new $@; echo "$@: inputs changed"; fi
endef

# Synthesis (ORFS)
synth: $(BUILD)/synth/malambo_chip.v

$(BUILD)/synth/inputs.sha256: FORCE
	$(call stamp,design.json $(RTL) flow/config.mk,$(shell yosys -V))

# Only the Yosys steps of ORFS run; the SDC plays no part in them.
$(BUILD)/synth/malambo_chip.v: $(BUILD)/synth/inputs.sha256
	rm -rf $(BUILD)/synth/orfs
	env -u MAKEFLAGS $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	  WORK_HOME=$(CURDIR)/$(BUILD)/synth/orfs NUM_CORES=$(THREADS) \
	  YOSYS_EXE=$$(command -v yosys) OPENROAD_EXE=$$(command -v openroad) \
	  TMPDIR=/tmp $(CURDIR)/$(ORFS_SYNTH)/1_2_yosys.v 2>&1 | tee $(BUILD)/synth/synth.log
	cp $(ORFS_SYNTH)/1_2_yosys.v $@
	cp $(BUILD)/synth/orfs/reports/ihp-sg13g2/malambo/base/synth_stat.txt $(BUILD)/synth/

# OpenROAD stages
# Each reads the previous stage's database and writes its own.
STAGE_ENV := BUILD=$(BUILD) SYNTH_NETLIST=$(BUILD)/synth/malambo_chip.v QT_QPA_PLATFORM=offscreen
OPENROAD_VERSION := $(shell openroad -version 2>/dev/null)
COMMON := flow/common.tcl $(SDC)

# A query in the SDC that matches nothing fails the stage.
define openroad_stage
	@mkdir -p $(@D)
	$(STAGE_ENV) $(OPENROAD) flow/$(1).tcl 2>&1 | tee $(@D)/$(1).log
	@! grep -E 'WARNING STA-[0-9]+\].*(not found|matches nothing|no match)' $(@D)/$(1).log
endef

floorplan: $(BUILD)/floorplan/malambo_chip.odb
scan: $(BUILD)/scan/malambo_chip.odb
pdn: $(BUILD)/pdn/malambo_chip.odb
place: $(BUILD)/place/malambo_chip.odb

$(BUILD)/floorplan/inputs.sha256: $(BUILD)/synth/malambo_chip.v FORCE
	$(call stamp,$< $(COMMON) flow/floorplan.tcl,$(OPENROAD_VERSION) $(THREADS))
$(BUILD)/floorplan/malambo_chip.odb: $(BUILD)/floorplan/inputs.sha256
	$(call openroad_stage,floorplan)

$(BUILD)/scan/inputs.sha256: $(BUILD)/floorplan/malambo_chip.odb FORCE
	$(call stamp,$< $(COMMON) flow/scan.tcl,$(OPENROAD_VERSION) $(THREADS))
$(BUILD)/scan/malambo_chip.odb: $(BUILD)/scan/inputs.sha256
	$(call openroad_stage,scan)

$(BUILD)/pdn/inputs.sha256: $(BUILD)/scan/malambo_chip.odb FORCE
	$(call stamp,$< $(COMMON) flow/pdn.tcl,$(OPENROAD_VERSION) $(THREADS))
$(BUILD)/pdn/malambo_chip.odb: $(BUILD)/pdn/inputs.sha256
	$(call openroad_stage,pdn)

$(BUILD)/place/global/inputs.sha256: $(BUILD)/pdn/malambo_chip.odb FORCE
	$(call stamp,$< $(COMMON) flow/global_place.tcl flow/stitch.tcl,$(OPENROAD_VERSION) $(THREADS))
$(BUILD)/place/global/malambo_chip.odb: $(BUILD)/place/global/inputs.sha256
	$(call openroad_stage,global_place)

$(BUILD)/place/inputs.sha256: $(BUILD)/place/global/malambo_chip.odb FORCE
	$(call stamp,$< $(COMMON) flow/place.tcl flow/report.tcl flow/checks.tcl,$(OPENROAD_VERSION) $(THREADS))
$(BUILD)/place/malambo_chip.odb: $(BUILD)/place/inputs.sha256
	$(call openroad_stage,place)

cts: $(BUILD)/cts/malambo_chip.odb

$(BUILD)/cts/inputs.sha256: $(BUILD)/place/malambo_chip.odb FORCE
	$(call stamp,$< $(COMMON) flow/cts.tcl flow/clock_trunk.tcl flow/clocks.tcl flow/stage_report.tcl,$(OPENROAD_VERSION) $(THREADS))
$(BUILD)/cts/malambo_chip.odb: $(BUILD)/cts/inputs.sha256
	$(call openroad_stage,cts)

grt: $(BUILD)/grt/malambo_chip.odb
route: $(BUILD)/route/malambo_chip.odb
eco: $(BUILD)/eco_close/malambo_chip.odb
final: $(BUILD)/final/malambo_chip.gds

$(BUILD)/grt/inputs.sha256: $(BUILD)/cts/malambo_chip.odb FORCE
	$(call stamp,$< $(COMMON) flow/grt.tcl flow/stage_report.tcl,$(OPENROAD_VERSION) $(THREADS))
$(BUILD)/grt/malambo_chip.odb: $(BUILD)/grt/inputs.sha256
	$(call openroad_stage,grt)

$(BUILD)/route/inputs.sha256: $(BUILD)/grt/malambo_chip.odb FORCE
	$(call stamp,$< $(COMMON) flow/route.tcl flow/stage_report.tcl,$(OPENROAD_VERSION) $(THREADS))
$(BUILD)/route/malambo_chip.odb: $(BUILD)/route/inputs.sha256
	$(call openroad_stage,route)

# Timing ECO on the routed database
# Each pass ends with its result timed in both modes on its own extraction.
ECO_INPUTS := $(COMMON) flow/eco_extract.tcl flow/eco.tcl flow/eco_report.tcl flow/stage_report.tcl

define eco_report
	for mode in func shift; do \
	  ECO_STAGE=$(1) REPORT_MODE=$$mode $(STAGE_ENV) BUILD=$(or $(2),$(BUILD)) $(OPENROAD) flow/eco_report.tcl \
	    > $(@D)/eco_report_$$mode.log 2>&1 & \
	done; wait
	cat $(@D)/reports/modes_func.txt $(@D)/reports/modes_shift.txt
endef

$(BUILD)/eco/inputs.sha256: $(BUILD)/route/malambo_chip.odb FORCE
	$(call stamp,$< $(ECO_INPUTS),$(OPENROAD_VERSION) $(THREADS))
$(BUILD)/eco/malambo_chip.odb: $(BUILD)/eco/inputs.sha256
	$(call openroad_stage,eco_extract)
	$(call openroad_stage,eco)
	$(call eco_report,eco)

# A later ECO pass: extraction, then the pass, from one stage to the next,
# in the flow's folder or the one given fourth
define eco_pass
	@mkdir -p $(@D)
	ECO_FROM=$(1) ECO_TO=$(2) $(STAGE_ENV) BUILD=$(or $(4),$(BUILD)) $(OPENROAD) flow/eco_extract.tcl 2>&1 | tee $(@D)/eco_extract.log
	ECO_FROM=$(1) ECO_TO=$(2) ECO_MODE=$(3) $(STAGE_ENV) BUILD=$(or $(4),$(BUILD)) $(OPENROAD) $(or $(5),flow/eco.tcl) 2>&1 | tee $(@D)/eco.log
	@! grep -E 'WARNING STA-[0-9]+\].*(not found|matches nothing|no match)' $(@D)/eco.log
	$(call eco_report,$(2),$(4))
endef

# Second ECO pass: slews of the nets that the first pass's route lengthened
$(BUILD)/eco_slew/inputs.sha256: $(BUILD)/eco/malambo_chip.odb FORCE
	$(call stamp,$< $(ECO_INPUTS),$(OPENROAD_VERSION) $(THREADS))
$(BUILD)/eco_slew/malambo_chip.odb: $(BUILD)/eco_slew/inputs.sha256
	$(call eco_pass,eco,eco_slew,slew)

# Last ECO pass in scan shift
$(BUILD)/eco_shift/inputs.sha256: $(BUILD)/eco_slew/malambo_chip.odb FORCE
	$(call stamp,$< $(ECO_INPUTS),$(OPENROAD_VERSION) $(THREADS))
$(BUILD)/eco_shift/malambo_chip.odb: $(BUILD)/eco_shift/inputs.sha256
	$(call eco_pass,eco_slew,eco_shift,shift)

# Closing pass: hold cells that sit on setup misses are moved, then setup
# and slews are repaired on the routed wires (flow/eco_close.tcl)
$(BUILD)/eco_close/inputs.sha256: $(BUILD)/eco_shift/malambo_chip.odb FORCE
	$(call stamp,$< $(ECO_INPUTS) flow/eco_close.tcl,$(OPENROAD_VERSION) $(THREADS))
$(BUILD)/eco_close/malambo_chip.odb: $(BUILD)/eco_close/inputs.sha256
	$(call eco_pass,eco_shift,eco_close,slew,,flow/eco_close.tcl)

# Final database, GDS, fill and seal ring
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
DIE_UM := 3096
KIT_SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
KLAYOUT_PATH := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
SRAM_NAMES := $(shell sed -n '/^set srams {/,/^}/p' flow/common.tcl | grep RM_)
KIT_GDS := $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(PLATFORM_DIR)/gds/sg13g2_io.gds \
           $(PLATFORM_DIR)/gds/bondpad_70x70.gds $(foreach m,$(SRAM_NAMES),$(KIT_SRAM)/gds/$(m).gds)
KIT_LEF := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
           $(PLATFORM_DIR)/lef/sg13g2_io.lef $(PLATFORM_DIR)/lef/bondpad_70x70.lef \
           $(foreach m,$(SRAM_NAMES),$(KIT_SRAM)/lef/$(m).lef)

$(BUILD)/final/inputs.sha256: $(BUILD)/eco_close/malambo_chip.odb FORCE
	$(call stamp,$< $(COMMON) flow/finish.tcl flow/stage_report.tcl flow/stream.py flow/fill.py,$(OPENROAD_VERSION) $(THREADS) $(shell klayout -v))
# Final database, streamed, sealed and filled, in a flow folder, from the
# stage given second
define finish
	@mkdir -p $(1)/final
	$(STAGE_ENV) BUILD=$(1) FINISH_FROM=$(2) $(OPENROAD) flow/finish.tcl 2>&1 | tee $(1)/final/finish.log
	@! grep -E 'WARNING STA-[0-9]+\].*(not found|matches nothing|no match)' $(1)/final/finish.log
	klayout -zz -rd def_file=$(1)/final/malambo_chip.def -rd lyt=$(PLATFORM_DIR)/sg13g2.lyt \
	  -rd map_file=$(PLATFORM_DIR)/sg13g2.map -rd lef_files="$(KIT_LEF)" \
	  -rd gds_files="$(KIT_GDS)" -rd output=$(1)/final/unfilled.gds \
	  -r flow/stream.py 2>&1 | tee $(1)/final/stream.log
	PDK=ihp-sg13g2 KLAYOUT_PATH=$(KLAYOUT_PATH) klayout -n sg13g2 -zz \
	  -rd width=$(DIE_UM) -rd height=$(DIE_UM) -rd output=$(1)/final/sealring.gds \
	  -r $(KLAYOUT_PATH)/tech/scripts/sealring.py 2>&1 | tee $(1)/final/sealring.log
	klayout -zz -rd input=$(1)/final/unfilled.gds -rd seal=$(1)/final/sealring.gds \
	  -rd output=$(1)/final/malambo_chip.gds -r flow/fill.py 2>&1 | tee $(1)/final/fill.log
endef

$(BUILD)/final/malambo_chip.gds: $(BUILD)/final/inputs.sha256
	$(call finish,$(BUILD),eco_close)

# Clip ECO on the signed-off database
# The patched copy of the design is synthesized as the frozen one was, its
# new registers and lane clips are brought into the final database, and the
# base flow's three timing passes and the finish follow, all in their own
# folder.
CLIP := build/clip
CLIP_FLOW := $(CLIP)/flow
CLIP_SYNTH := $(CLIP_FLOW)/synth/orfs/results/ihp-sg13g2/malambo/base
SLOW_LIBS := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib:$(PLATFORM_DIR)/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
.PHONY: clip clip-copy clip-unit clip-count clip-function clip-early clip-signoff-links

clip: $(CLIP_FLOW)/final/malambo_chip.gds

$(CLIP)/inputs.sha256: FORCE
	$(call stamp,eco/apply.sh eco/rtl.patch eco/tb.patch design.json $$(find rtl tb tests model -type f -not -path '*/build/*' -not -path '*/__pycache__/*' | sort),)
$(CLIP)/design.json: $(CLIP)/inputs.sha256
	eco/apply.sh $(CLIP)

clip-copy: $(CLIP)/design.json

clip-unit: $(CLIP)/design.json
	@for unit in $(UNITS); do echo "unit: $$unit"; $(MAKE) --no-print-directory -C $(CLIP)/src/tests/unit/$$unit || exit 1; done

$(CLIP_FLOW)/synth/inputs.sha256: $(CLIP)/design.json FORCE
	$(call stamp,$(CLIP)/design.json $$(find $(CLIP)/src/rtl -type f | sort) eco/config.mk flow/config.mk,$(shell yosys -V) $(THREADS))
$(CLIP_FLOW)/synth/malambo_chip.v: $(CLIP_FLOW)/synth/inputs.sha256
	rm -rf $(CLIP_FLOW)/synth/orfs
	env -u MAKEFLAGS $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/eco/config.mk \
	  PATCHED_DIR=$(CURDIR)/$(CLIP)/src WORK_HOME=$(CURDIR)/$(CLIP_FLOW)/synth/orfs NUM_CORES=$(THREADS) \
	  YOSYS_EXE=$$(command -v yosys) OPENROAD_EXE=$$(command -v openroad) \
	  TMPDIR=/tmp $(CURDIR)/$(CLIP_SYNTH)/1_2_yosys.v 2>&1 | tee $(CLIP_FLOW)/synth/synth.log
	cp $(CLIP_SYNTH)/1_2_yosys.v $@

# The lane clip mapped on its own by Yosys's default ABC script: 60 cells
# and 5 levels of logic, where the flat synthesis's script gives 116 cells
# and 11 levels, whose spread through the lanes missed setup by 0.85 ns
SLOW_STDCELL := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
$(CLIP_FLOW)/synth/clip_module.v: $(CLIP_FLOW)/synth/inputs.sha256
	yosys -q -l $(CLIP_FLOW)/synth/clip_module.log -p "read_slang $(CLIP)/src/rtl/search_lane_clip.sv; \
	  synth -top search_lane_clip -flatten; abc -liberty $(SLOW_STDCELL); opt_clean; \
	  insbuf -buf sg13g2_buf_1 A X; opt_clean; tee -o $(CLIP_FLOW)/synth/clip_module_stat.txt stat; \
	  write_verilog -noattr $@"

$(CLIP_FLOW)/insert/inputs.sha256: $(BUILD)/final/malambo_chip.odb $(BUILD)/synth/malambo_chip.v $(CLIP_FLOW)/synth/malambo_chip.v $(CLIP_FLOW)/synth/clip_module.v FORCE
	$(call stamp,$(BUILD)/final/malambo_chip.odb $(BUILD)/synth/malambo_chip.v $(CLIP_FLOW)/synth/malambo_chip.v $(CLIP_FLOW)/synth/clip_module.v $(COMMON) eco/netlist_patch.py eco/clip.tcl,$(OPENROAD_VERSION) $(THREADS))
$(CLIP_FLOW)/insert/malambo_chip.odb: $(CLIP_FLOW)/insert/inputs.sha256
	$(PYTHON) eco/netlist_patch.py $(BUILD)/synth/malambo_chip.v $(CLIP_FLOW)/synth/malambo_chip.v \
	  $(SLOW_LIBS) $(CLIP_FLOW)/insert/patch.tcl $(CLIP_FLOW)/synth/clip_module.v | tee $(CLIP_FLOW)/insert/netlist_patch.log
	BUILD=$(CLIP_FLOW) ECO_START=$(BUILD)/final/malambo_chip.odb PATCH_TCL=$(CLIP_FLOW)/insert/patch.tcl ECO_TO=insert \
	  $(OPENROAD) eco/clip.tcl 2>&1 | tee $(CLIP_FLOW)/insert/clip.log

# As in the base flow: a functional pass, a pass on the slews and setup that
# its routes changed, then scan shift. eco/pass.tcl runs flow/eco.tcl and
# lets repair go on past a net whose global route it can't follow.
CLIP_ECO_INPUTS := $(ECO_INPUTS) eco/pass.tcl
$(CLIP_FLOW)/eco_func/inputs.sha256: $(CLIP_FLOW)/insert/malambo_chip.odb FORCE
	$(call stamp,$< $(CLIP_ECO_INPUTS),$(OPENROAD_VERSION) $(THREADS))
$(CLIP_FLOW)/eco_func/malambo_chip.odb: $(CLIP_FLOW)/eco_func/inputs.sha256
	$(call eco_pass,insert,eco_func,func,$(CLIP_FLOW),eco/pass.tcl)

$(CLIP_FLOW)/eco_slew/inputs.sha256: $(CLIP_FLOW)/eco_func/malambo_chip.odb FORCE
	$(call stamp,$< $(CLIP_ECO_INPUTS),$(OPENROAD_VERSION) $(THREADS))
$(CLIP_FLOW)/eco_slew/malambo_chip.odb: $(CLIP_FLOW)/eco_slew/inputs.sha256
	$(call eco_pass,eco_func,eco_slew,slew,$(CLIP_FLOW),eco/pass.tcl)

$(CLIP_FLOW)/eco_shift/inputs.sha256: $(CLIP_FLOW)/eco_slew/malambo_chip.odb FORCE
	$(call stamp,$< $(CLIP_ECO_INPUTS),$(OPENROAD_VERSION) $(THREADS))
$(CLIP_FLOW)/eco_shift/malambo_chip.odb: $(CLIP_FLOW)/eco_shift/inputs.sha256
	$(call eco_pass,eco_slew,eco_shift,shift,$(CLIP_FLOW),eco/pass.tcl)

$(CLIP_FLOW)/final/inputs.sha256: $(CLIP_FLOW)/eco_shift/malambo_chip.odb FORCE
	$(call stamp,$< $(COMMON) flow/finish.tcl flow/stage_report.tcl flow/stream.py flow/fill.py,$(OPENROAD_VERSION) $(THREADS) $(shell klayout -v))
$(CLIP_FLOW)/final/malambo_chip.gds: $(CLIP_FLOW)/final/inputs.sha256
	$(call finish,$(CLIP_FLOW),eco_shift)

# Changed instances against the signed-off database, under 2%
clip-count: $(CLIP_FLOW)/final/malambo_chip.gds
	openroad -python -no_init -exit eco/count_changes.py $(BUILD)/final/malambo_chip.odb $(CLIP_FLOW)/final/malambo_chip.odb

# Hand-off views, one corner per session, of the signed-off layout and of
# the clip ECO's
define views
	@mkdir -p $(2)
	for corner in typ slow fast; do \
	  BUILD=$(1) VIEW_DIR=$(2) VIEW_CORNER=$$corner $(3) $(OPENROAD) flow/views.tcl \
	    2>&1 | tee $(2)/views_$$corner.log || exit 1; \
	done
	BUILD=$(1) VIEW_DIR=$(2) VIEW_CORNER=typ VIEW_MODE=shift $(OPENROAD) flow/views.tcl 2>&1 | tee $(2)/views_shift.log
	cp $(1)/final/malambo_chip.gds $(2)/malambo_chip.gds
endef

views: views-base views-clip
views-base: $(BUILD)/final/malambo_chip.gds
	$(call views,$(BUILD),build/views)
views-clip: $(CLIP_FLOW)/final/malambo_chip.gds
	$(call views,$(CLIP_FLOW),build/views_clip,VIEW_FUNC_SDC=constraints/clip.sdc)

# Full sign-off of the final layout, then the own checks
# The clip level runs in three parts with --only, one after the other, each
# with 4 jobs and its own folder: the kernel stopped whole runs of this level
# at 49 GB with 6 jobs and at over 41 GB with 4, just after the timing checks.
# Together the parts run every check once. rtl runs alone: beside the other
# checks it reported 1,389 registers different after two hours (run
# clip-signoff-b), and alone it proved them in three minutes (run
# clip-release-rtl). It gives no figure, so its part does not record. For
# the same reason the base level's rtl runs alone again after its whole run
# (run release-1.0-base and its row in signoff/pending).
# build/signoff/malambo_eco then links the folders that the own checks and
# the excerpts read.
CLIP_PART_timing := lock,design,bench,coverage,size,equiv,structure,crossings,frozen,placement,grid,antenna,corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions,rebuilt,goals
CLIP_PART_rest := mutants,gatesim,macros,routing,power,ir,drc,lvs,levels,faults,record

signoff: $(BUILD)/final/malambo_chip.gds $(CLIP_FLOW)/final/malambo_chip.gds
	status=0; \
	signoff run signoff/malambo.toml -j 6 --record --out build/signoff/malambo || status=1; \
	signoff run signoff/malambo.toml -j 4 --only rtl --out build/signoff/malambo_rtl || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	$(foreach part,timing rest,signoff run signoff/malambo_eco.toml -j 4 --record --only $(CLIP_PART_$(part)) \
	  --out build/signoff/malambo_eco_$(part) || status=1;) \
	signoff run signoff/malambo_eco.toml -j 4 --only rtl --out build/signoff/malambo_eco_rtl || status=1; \
	$(MAKE) --no-print-directory clip-signoff-links own-checks-clip clip-count || status=1; \
	exit $$status

# One folder with the clip level's timing part (report, extraction, timing)
# and its rest part (IR tables)
clip-signoff-links:
	rm -rf build/signoff/malambo_eco
	mkdir -p build/signoff/malambo_eco
	for item in report.json parasitics timing; do ln -s ../malambo_eco_timing/$$item build/signoff/malambo_eco/$$item; done
	ln -s ../malambo_eco_rest/ir build/signoff/malambo_eco/ir

# Cores of each sign-off run in CI (make ci CI_JOBS=4 beside other work)
CI_JOBS := 6

# Checks on the placed design
early: $(BUILD)/place/malambo_chip.odb
	signoff run signoff/malambo.toml -j $(CI_JOBS) --early $< --out $(BUILD)/early

check-floorplan: $(BUILD)/place/malambo_chip.odb
	openroad -python -no_init -exit scripts/check_floorplan.py $<

# The crossing rules stop on a planted crossing
sdc-check: $(BUILD)/place/malambo_chip.odb
	SDC_CHECK_ODB=$< openroad -no_init -exit -threads 4 tests/sdc/planted_crossing.tcl 2>&1 | tee $(BUILD)/sdc_check.log
	grep -q '^sdc-check: pass$$' $(BUILD)/sdc_check.log

# The clip level is an ECO on the final base database, so CI never places it
# and judges its constraints on the patched copy's synthesized netlist.
clip-early: $(CLIP_FLOW)/synth/malambo_chip.v
	signoff run signoff/malambo_eco.toml -j $(CI_JOBS) --early $< --out $(CLIP)/early

clean-flow:
	rm -rf $(BUILD)

# Unit tests, reference model and function checks
UNITS := search viterbi channelizer ring demodulator packet

unit:
	@for unit in $(UNITS); do echo "unit: $$unit"; $(MAKE) --no-print-directory -C tests/unit/$$unit || exit 1; done

model-test:
	$(PYTHON) model/test_model.py

FUNCTION_CHECKS := lock,design,bench,coverage,mutants

function:
	signoff run signoff/malambo.toml -j $(CI_JOBS) --only $(FUNCTION_CHECKS) --out build/signoff/function

# The clip ECO's function checks on its patched copy
clip-function: $(CLIP)/design.json
	signoff run signoff/malambo_eco.toml -j $(CI_JOBS) --only $(FUNCTION_CHECKS) --out build/signoff/clip_function

# Own checks on the final layout, after a full sign-off run
own-checks:
	scripts/own/run_all.sh $(BUILD)/final/malambo_chip.odb $(BUILD)/final/malambo_chip.v build/signoff/malambo

own-checks-clip:
	BUILD=$(CLIP_FLOW) PLACED=$(BUILD)/place/malambo_chip.odb OWN_WORK=build/own_clip scripts/own/run_all.sh $(CLIP_FLOW)/final/malambo_chip.odb \
	  $(CLIP_FLOW)/final/malambo_chip.v build/signoff/malambo_eco

# Report excerpts of a full run of both levels for runs/:
# make excerpts RUN=name COMMIT=hash
excerpts:
	@test -n "$(RUN)" -a -n "$(COMMIT)" || { echo "excerpts: give RUN and COMMIT"; exit 1; }
	$(PYTHON) scripts/run_excerpts.py build/signoff/malambo build/own $(RUN) malambo $(COMMIT) runs/$(RUN)_reports.rst
	$(PYTHON) scripts/run_excerpts.py build/signoff/malambo_eco build/own_clip $(RUN) malambo_eco $(COMMIT) \
	  runs/$(RUN)_eco_reports.rst

# Continuous integration: the model's self-test, then the base level's chain
# (unit tests, the flow through placement, its early checks, the function
# checks) beside the clip level's chain (patched copy and its unit tests,
# early checks on its netlist, function checks). The chains share no build
# folder, and each line of their output starts with its chain's name.
# Python writes no bytecode, so that the patched copy never meets a cache
# file half written by the other chain.
.PHONY: ci-base ci-clip
ci: export PYTHONDONTWRITEBYTECODE := 1
ci: model-test
	@base=passed; clip=passed; \
	$(MAKE) --no-print-directory ci-clip 2>&1 | sed -u 's/^/clip | /' & pid=$$!; \
	$(MAKE) --no-print-directory ci-base 2>&1 | sed -u 's/^/base | /' || base=failed; \
	wait $$pid || clip=failed; \
	echo "ci: base chain $$base, clip chain $$clip"; \
	[ $$base = passed ] && [ $$clip = passed ]
ci-base: unit place early check-floorplan sdc-check function
ci-clip: clip-unit clip-early clip-function
