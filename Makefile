SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

export FLOW_HOME ?= /opt/orfs/flow
NUM_CORES := 8
# Detailed route runs alone (about 40 GB), on all but one core
ROUTE_CORES := 14
# The ECO's detailed route works through the whole block, like the full
# route: 32 GB on 12 threads a third into its first iteration, 37.5 GB on 10
# at nine tenths. It takes 12, with room for a short job beside it.
ECO_CORES := 12
# ECO_CELLS = 0 stops the ECO stage after its threshold-voltage swaps, to
# judge a pass at sign-off before its cell rounds are routed. The value is
# part of the stage's stamp, so the next run with cells redoes the stage.
ECO_CELLS ?= 1
OPENROAD ?= openroad
export PLACE_TIMING_DRIVEN ?= 1

STAGES := build/flow
ORFS_WORK := $(CURDIR)/build/orfs
ORFS_RESULTS := $(ORFS_WORK)/results/asap7/kootenay_srs/base

# Replaces the platform's list, which also bars the clock gates. DFFHQx4 has
# no scan twin, so flops map to DFFHQN instead. It goes on ORFS's command line
# because the platform overwrites the variable.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4_ASAP7*

RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# Stage runs
define openroad_stage
	$(OPENROAD) -threads $(NUM_CORES) -no_init -exit -log $(STAGES)/$(1).log flow/$(1).tcl
endef

# A stamp is rewritten only when the content of its inputs changes, so a
# stage reruns on a changed input and never on a touched one.
define content_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: FORCE synth floorplan pdn scan place cts grt route eco final gds images images-final check-floorplan ci-flow ci-place ci-checks ci-gate-func ci-gate-shift ci-gate-floorplan clean-flow

# Synthesis
$(STAGES)/synth.stamp: FORCE
	$(call content_stamp,design.json $(RTL_FILES) flow/config.mk,$(DONT_USE_CELLS)$(GRADE_SYNTH_STAMP))

$(STAGES)/1_synth.v: $(STAGES)/synth.stamp
	rm -rf $(ORFS_WORK)
	$(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(ORFS_WORK) \
	  'DONT_USE_CELLS=$(DONT_USE_CELLS)' $(ORFS_RESULTS)/1_2_yosys.v
	cp $(ORFS_RESULTS)/1_2_yosys.v $@
	cp $(ORFS_WORK)/reports/asap7/kootenay_srs/base/synth_stat.txt $(STAGES)/synth_stat.txt

synth: $(STAGES)/1_synth.v

# Floorplan, power grid, scan and placement
$(STAGES)/floorplan.stamp: $(STAGES)/1_synth.v FORCE
	$(call content_stamp,$< flow/floorplan.tcl flow/pins.tcl flow/setup.tcl,$(GRADE_STAMP))

$(STAGES)/floorplan.odb: $(STAGES)/floorplan.stamp
	$(call openroad_stage,floorplan)

$(STAGES)/pdn.stamp: $(STAGES)/floorplan.odb FORCE
	$(call content_stamp,$< flow/pdn.tcl,$(GRADE_STAMP))

$(STAGES)/pdn.odb: $(STAGES)/pdn.stamp
	$(call openroad_stage,pdn)

$(STAGES)/scan.stamp: $(STAGES)/pdn.odb FORCE
	$(call content_stamp,$< flow/scan.tcl,$(GRADE_STAMP))

$(STAGES)/scan.odb: $(STAGES)/scan.stamp
	$(call openroad_stage,scan)

$(STAGES)/place.stamp: $(STAGES)/scan.odb FORCE
	$(call content_stamp,$< flow/place.tcl flow/pins.tcl flow/setup.tcl flow/reports.tcl constraints/func.sdc,timing driven $(PLACE_TIMING_DRIVEN)$(GRADE_STAMP))

$(STAGES)/place.odb: $(STAGES)/place.stamp
	$(call openroad_stage,place)

floorplan: $(STAGES)/floorplan.odb
pdn: $(STAGES)/pdn.odb
scan: $(STAGES)/scan.odb
place: $(STAGES)/place.odb

# Clock tree and repair at both corners, global route, detailed route, timing
# ECO, fill and GDS
# GRADE_SCAN_ORDER=1 (the 1229 grade) restitches the scan chains in the
# grade's clock tree stage, and adds its script and a word to the stamp.
export GRADE_SCAN_ORDER ?=
SCAN_ORDER_ON = $(filter 1,$(GRADE_SCAN_ORDER))
$(STAGES)/cts.stamp: $(STAGES)/place.odb FORCE
	$(call content_stamp,$< flow/cts.tcl flow/corners.tcl flow/setup.tcl flow/reports.tcl constraints/func.sdc$(if $(SCAN_ORDER_ON), grade/scan_order.tcl),$(GRADE_STAMP)$(if $(SCAN_ORDER_ON), scan order))

$(STAGES)/cts.odb: $(STAGES)/cts.stamp
	$(call openroad_stage,cts)

$(STAGES)/grt.stamp: $(STAGES)/cts.odb FORCE
	$(call content_stamp,$< flow/grt.tcl flow/clock_split.tcl flow/corners.tcl flow/setup.tcl flow/reports.tcl constraints/func.sdc,$(GRADE_STAMP))

$(STAGES)/grt.odb: $(STAGES)/grt.stamp
	$(call openroad_stage,grt)

$(STAGES)/route.stamp: $(STAGES)/grt.odb FORCE
	$(call content_stamp,$< flow/route.tcl flow/corners.tcl flow/setup.tcl,$(GRADE_STAMP))

$(STAGES)/route.odb: $(STAGES)/route.stamp
	$(OPENROAD) -threads $(ROUTE_CORES) -no_init -exit -log $(STAGES)/route.log flow/route.tcl

# Timing ECO on the extracted routing, whose detailed route runs alone too
$(STAGES)/eco.stamp: $(STAGES)/route.odb FORCE
	$(call content_stamp,$< flow/eco.tcl flow/clock_split.tcl flow/eco_swap.tcl flow/eco_extract.tcl flow/eco_shift.tcl flow/corners.tcl flow/setup.tcl constraints/func.sdc constraints/shift.sdc,ECO_CELLS=$(ECO_CELLS)$(GRADE_STAMP))

$(STAGES)/eco.odb: $(STAGES)/eco.stamp
	ECO_CELLS=$(ECO_CELLS) OPENROAD=$(OPENROAD) $(OPENROAD) -threads $(ECO_CORES) -no_init -exit -log $(STAGES)/eco.log flow/eco.tcl

$(STAGES)/final.stamp: $(STAGES)/eco.odb FORCE
	$(call content_stamp,$< flow/final.tcl,$(GRADE_STAMP))

$(STAGES)/final.odb: $(STAGES)/final.stamp
	$(call openroad_stage,final)

# The GDS is streamed by the flow's own KLayout merge from the final DEF,
# with every threshold voltage's cell library.
$(STAGES)/final.gds: $(STAGES)/final.odb
	mkdir -p $(ORFS_RESULTS) $(subst /results/,/logs/,$(ORFS_RESULTS)) $(subst /results/,/reports/,$(ORFS_RESULTS))
	cp $(STAGES)/final.def $(ORFS_RESULTS)/6_final.def
	$(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(ORFS_WORK) \
	  'ASAP7_USE_VT=LVT RVT SLVT' do-gds
	cp $(ORFS_RESULTS)/6_final.gds $@

# Fill and GDS on the route database, without the timing ECO, to judge a
# pass at sign-off while its ECO is not done. The final stamp is removed, so
# that the next 'make final' builds from the ECO database again.
.PHONY: final-without-eco
final-without-eco: $(STAGES)/route.odb
	rm -f $(STAGES)/final.stamp $(STAGES)/final.gds
	FINAL_SOURCE=$(STAGES)/route.odb $(OPENROAD) -threads $(NUM_CORES) -no_init -exit -log $(STAGES)/final.log flow/final.tcl
	$(MAKE) -o $(STAGES)/final.odb $(STAGES)/final.gds

cts: $(STAGES)/cts.odb
grt: $(STAGES)/grt.odb
route: $(STAGES)/route.odb
eco: $(STAGES)/eco.odb
final: $(STAGES)/final.odb
gds: $(STAGES)/final.gds

# Pictures of the placed design, drawn offscreen
images: $(STAGES)/place.odb
	QT_QPA_PLATFORM=offscreen $(OPENROAD) -threads $(NUM_CORES) -gui -no_init -log $(STAGES)/images.log flow/images.tcl

images-final: $(STAGES)/final.odb
	QT_QPA_PLATFORM=offscreen $(OPENROAD) -threads $(NUM_CORES) -gui -no_init -log $(STAGES)/images_final.log flow/images_final.tcl

# Checks
check-floorplan: $(STAGES)/place.odb
	$(OPENROAD) -no_init -exit -log $(STAGES)/check_floorplan.log flow/check_floorplan.tcl

# The layout check takes whatever database CHECK_DB names (the final one by
# default) and never starts a stage itself.
.PHONY: check-layout check-layout-cases
check-layout:
	@mkdir -p $(STAGES)
	OPENROAD=$(OPENROAD) $(OPENROAD) -threads 3 -no_init -exit -log $(STAGES)/check_layout.log flow/check_layout.tcl

check-layout-cases:
	OPENROAD=$(OPENROAD) checks/layout_cases.sh

# CI: synthesis through placement by wirelength alone, then its gates
# ci-place and ci-checks are the two halves, which checks/ci.sh runs apart so
# that the early sign-off can start beside the gates. The three gates run side
# by side, one core each, with their output kept together by gate.
ci-flow:
	$(MAKE) ci-place
	$(MAKE) ci-checks

ci-place:
	$(MAKE) PLACE_TIMING_DRIVEN=0 place

ci-checks:
	$(MAKE) -j 3 --output-sync=target PLACE_TIMING_DRIVEN=0 ci-gate-func ci-gate-shift ci-gate-floorplan

ci-gate-func ci-gate-shift: ci-gate-%: $(STAGES)/place.odb
	SDC_MODE=$* $(OPENROAD) -no_init -exit -log $(STAGES)/ci_checks_$*.log flow/ci_checks.tcl

ci-gate-floorplan: $(STAGES)/place.odb
	$(OPENROAD) -no_init -exit -log $(STAGES)/check_floorplan.log flow/check_floorplan.tcl

clean-flow:
	rm -rf $(STAGES) $(ORFS_WORK)

# Patched copy
# The released function is the 1.0 RTL with eco/dead_zone.patch. The 1.0
# sources stay as they are, and the patch is applied to a copy under
# build/eco/tree, whose design.json names the copied files. The copy's vectors
# are written by the copy's generator, and its testbench reads them there.
ECO := build/eco
ECO_TREE := $(ECO)/tree
ECO_PATCH := eco/dead_zone.patch
ECO_COPIED_FILES = $(shell find rtl model models tb tests/cases -type f | sort)

.PHONY: eco-tree

$(ECO)/tree.stamp: FORCE
	$(call content_stamp,$(ECO_PATCH) eco/tree_design.py design.json $(ECO_COPIED_FILES))

$(ECO_TREE)/design.json: $(ECO)/tree.stamp
	rm -rf $(ECO_TREE)
	mkdir -p $(ECO_TREE)/tests
	cp -r rtl model models tb $(ECO_TREE)/
	cp -r tests/cases $(ECO_TREE)/tests/
	patch -p1 --batch --fuzz=0 --no-backup-if-mismatch -d $(ECO_TREE) < $(ECO_PATCH)
	python3 $(ECO_TREE)/model/gen_cases.py > $(ECO)/tree_vectors.log
	python3 eco/tree_design.py design.json $(ECO_TREE) > $@.new
	mv $@.new $@

eco-tree: $(ECO_TREE)/design.json

# Grades of the block
# A grade is the patched copy implemented anew at its own clock period: 1229
# at 813 ps (1,228.8 MHz) and 1106 at 904 ps (1,105.92 MHz). GRADE_NAME picks
# the grade that the grade-* targets build, 1229 unless named, and
# grade-1106-STEP runs grade-STEP for 1106 (grade-1229-STEP for 1229). A grade
# builds under build/gNAME by the same stage rules, run by make in a work
# folder where build/flow is the grade's own, constraints/func.sdc is the
# grade's functional SDC and design.json is the grade's description. The work
# folder's flow/ holds the shared stage scripts, except where grade/flow has a
# script of the same name: that one runs the shared stage (flow_shared/) and
# then the grade's own steps. Both grades take the same grade/flow, and no 1.0
# input changes. Synthesis gets the period on the command line, which
# overrides flow/config.mk; the grade's stamps carry GRADE_STAMP, with a
# digest of the shared scripts that the overrides source (empty in the 1.0
# build, whose stamps are unchanged by it).
# The timing ECO stage swaps threshold voltages and, where a miss remains,
# adds cells in at most two rounds with an incremental route (flow/eco.tcl),
# as in the 1.0 flow; ECO_CELLS=0 stops it after the swaps.
GRADE_NAME ?= 1229

# Period, functional SDC, locked limits, sign-off mode and picture names
# (runs/grade_final_*.png are release 1.2's pictures of the 1229 grade)
GRADE_PERIOD_PS_1229 := 813
# The 1229 grade restitches its scan chains in clock-leaf order after the
# clock tree (grade/flow/cts.tcl), for its cell ceiling; the 1106 grade
# keeps them as flow/scan.tcl stitched them.
GRADE_SCAN_ORDER_1229 := 1
GRADE_SCAN_ORDER_1106 := 0
GRADE_SDC_1229 := constraints/func_1229.sdc
GRADE_LIMITS_1229 := signoff/kootenay_srs_1229.limits.toml
GRADE_SIGNOFF_MODE_1229 := grade
GRADE_IMAGES_1229 := grade_1229

GRADE_PERIOD_PS_1106 := 904
GRADE_SDC_1106 := constraints/func.sdc
GRADE_LIMITS_1106 := signoff/kootenay_srs.limits.toml
GRADE_SIGNOFF_MODE_1106 := grade-1106
GRADE_IMAGES_1106 := grade_1106

ifeq ($(GRADE_PERIOD_PS_$(GRADE_NAME)),)
$(error GRADE_NAME is $(GRADE_NAME), not a grade of the block (1229 or 1106))
endif
GRADE := build/g$(GRADE_NAME)
GRADE_WORK := $(GRADE)/work
GRADE_STAGES := $(GRADE)/flow
GRADE_PERIOD_PS := $(GRADE_PERIOD_PS_$(GRADE_NAME))
GRADE_SDC := $(GRADE_SDC_$(GRADE_NAME))
GRADE_LIMITS := $(GRADE_LIMITS_$(GRADE_NAME))
GRADE_SIGNOFF_MODE := $(GRADE_SIGNOFF_MODE_$(GRADE_NAME))
GRADE_IMAGES := $(GRADE_IMAGES_$(GRADE_NAME))
# Shared scripts that a grade override sources (flow_shared/NAME), by content.
# An override that sources none (grade/flow/final.tcl) is stamped by its own
# content alone.
GRADE_SHARED = $(shell cat $(patsubst grade/flow/%,flow/%,$(shell grep -l '^ *source flow_shared/' grade/flow/*.tcl)) | sha256sum | cut -c1-16)
GRADE_MAKE = $(MAKE) -C $(GRADE_WORK) -f $(CURDIR)/Makefile ABC_CLOCK_PERIOD_IN_PS=$(GRADE_PERIOD_PS) \
  ECO_CELLS=$(ECO_CELLS) GRADE_SCAN_ORDER=$(GRADE_SCAN_ORDER_$(GRADE_NAME)) 'GRADE_SYNTH_STAMP= grade $(GRADE_PERIOD_PS) ps' \
  'GRADE_STAMP= grade $(GRADE_PERIOD_PS) ps, shared flow $(GRADE_SHARED)'

# Descriptions
# The 1229 grade's is written by grade/design.py. The 1106 grade keeps the
# patched copy's clocks and functional SDC, so its description is the copy's.
build/g1229/design.stamp: $(ECO_TREE)/design.json FORCE
	$(call content_stamp,$< grade/design.py)

build/g1229/design.json: build/g1229/design.stamp
	python3 grade/design.py $(ECO_TREE)/design.json > $@.new
	mv $@.new $@

build/g1106/design.json: $(ECO_TREE)/design.json
	mkdir -p $(@D)
	cp $< $@

# grade/sdc.py --check also holds constraints/func.sdc, the 1106 grade's, to
# core_clk and the one-period bounds at 904 ps.
.PHONY: grade-work grade-synth grade-place grade-cts grade-grt grade-route grade-eco grade-final grade-gds
grade-work: $(GRADE)/design.json
	python3 grade/sdc.py --check
	mkdir -p $(GRADE_WORK)/build $(GRADE_WORK)/constraints $(GRADE_STAGES)
	for d in checks models eco grade signoff tests; do ln -sfn $(CURDIR)/$$d $(GRADE_WORK)/$$d; done
	rm -rf $(GRADE_WORK)/flow
	mkdir -p $(GRADE_WORK)/flow
	ln -sfn $(CURDIR)/flow/* $(CURDIR)/grade/flow/* $(GRADE_WORK)/flow/
	ln -sfn $(CURDIR)/flow $(GRADE_WORK)/flow_shared
	ln -sfn $(CURDIR)/$(GRADE_SDC) $(GRADE_WORK)/constraints/func.sdc
	ln -sfn $(CURDIR)/constraints/shift.sdc $(GRADE_WORK)/constraints/shift.sdc
	ln -sfn $(CURDIR)/$(GRADE_STAGES) $(GRADE_WORK)/build/flow
	ln -sfn $(CURDIR)/$(ECO) $(GRADE_WORK)/build/eco
	ln -sfn $(CURDIR)/$(GRADE)/design.json $(GRADE_WORK)/design.json

grade-synth grade-place grade-cts grade-grt grade-route grade-eco grade-final grade-gds: grade-%: grade-work
	$(GRADE_MAKE) $*

# The grade's estimate (the worst endpoints at SS by class) and its cells
# against the ceiling, stage by stage, on whichever databases exist; and the
# layout check on one of its databases (GRADE_CHECK_DB: cts, say, on
# placement parasitics with GRADE_CHECK_PARASITICS=placement). None of them
# starts a stage.
GRADE_CHECK_DB ?= final
GRADE_CHECK_PARASITICS ?= extracted
.PHONY: grade-estimate grade-budget grade-check-layout
grade-estimate: grade-work
	cd $(GRADE_WORK) && $(OPENROAD) -threads 4 -no_init -exit -log build/flow/estimate.log grade/estimate.tcl

grade-budget: grade-work
	cd $(GRADE_WORK) && $(OPENROAD) -threads 1 -no_init -exit -log build/flow/budget.log grade/cell_budget.tcl

grade-check-layout: grade-work
	$(MAKE) -C $(GRADE_WORK) -f $(CURDIR)/Makefile check-layout CHECK_DB=build/flow/$(GRADE_CHECK_DB).odb \
	  CHECK_PARASITICS=$(GRADE_CHECK_PARASITICS) CHECK_LIMITS=$(GRADE_LIMITS)

# Hand-off views of the grade, from its final database and sign-off run, with
# its functional constraints, and shift-mode Liberty views at the corners of
# GRADE_SHIFT_VIEWS. flow/handoff_model.tcl writes those with the scan flops'
# SE pins held at 1 in place of scan_en and test_mode, since with the clock
# gates' test enable at 1 the timer passes them no clock edge
# (runs/release_1_2_grade.rst).
GRADE_SHIFT_VIEWS ?= SS TT FF
.PHONY: grade-handoff grade-handoff-check
grade-handoff:
	$(MAKE) handoff STAGES=$(GRADE_STAGES) HANDOFF=$(GRADE)/handoff HANDOFF_SIGNOFF=build/signoff/kootenay_srs_$(GRADE_NAME) \
	  HANDOFF_SDC_func=$(GRADE_SDC) 'HANDOFF_SHIFT_CORNERS=$(GRADE_SHIFT_VIEWS)'

grade-handoff-check:
	$(MAKE) handoff-check STAGES=$(GRADE_STAGES) HANDOFF_CHECK=$(GRADE)/handoff 'HANDOFF_SHIFT_CORNERS=$(GRADE_SHIFT_VIEWS)'

# Pictures of the grade's final database (or IMAGE_STAGE's) for runs/, drawn
# in the work folder and copied under the grade's names
.PHONY: grade-images
grade-images: grade-work
	mkdir -p $(GRADE_WORK)/runs
	cd $(GRADE_WORK) && QT_QPA_PLATFORM=offscreen $(OPENROAD) -threads 4 -gui -no_init -log build/flow/images_final.log flow/images_final.tcl
	for kind in layout clock; do cp $(GRADE_WORK)/runs/$${IMAGE_STAGE:-final}_$$kind.png runs/$(GRADE_IMAGES)_$${IMAGE_STAGE:-final}_$$kind.png; done

# The whole sign-off of the grade and our own checks on its database
.PHONY: grade-signoff signoff-1229 signoff-1106
grade-signoff: grade-gds
	python3 grade/signoff_config.py --check
	checks/signoff.sh $(GRADE_SIGNOFF_MODE)

# A grade from a clean checkout: the patched copy, its synthesis at the
# grade's period, the whole flow, the sign-off and our own checks
signoff-1229: grade-signoff

signoff-1106: grade-1106-signoff

grade-1106-%:
	$(MAKE) GRADE_NAME=1106 grade-$*

grade-1229-%:
	$(MAKE) GRADE_NAME=1229 grade-$*

# Verification and sign-off
.PHONY: model-check vectors fourstate bench early signoff-function ci signoff signoff-1.0

model-check:
	python3 model/check_schedule.py
	python3 model/gen_cases.py --check

# Slot time and pass overhead at 8 and 4 lanes, by simulation of the patched copy
.PHONY: slot-time
slot-time: eco-tree
	checks/slot_time.sh

vectors:
	python3 model/gen_cases.py

fourstate:
	checks/fourstate.sh

bench:
	signoff run signoff/kootenay_srs.toml --only lock,design,bench --out build/signoff/bench

signoff-function:
	signoff run signoff/kootenay_srs.toml --only lock,design,bench,mutants,coverage --out build/signoff/function

early: $(STAGES)/place.odb
	signoff run signoff/kootenay_srs.toml --early $(STAGES)/place.odb --out build/signoff/early

ci:
	checks/ci.sh

# The whole sign-off of the routed design, from a clean checkout through GDS:
# release 1.0, then the 1106 grade, which runs even when the first fails. Each
# half is a make of its own, so that make -n prints both and runs neither.
signoff:
	$(MAKE) signoff-1.0; base=$$?; $(MAKE) signoff-1106; grade=$$?; exit $$((base || grade))

signoff-1.0: $(STAGES)/final.gds
	checks/signoff.sh

# Gate-level checks on a netlist, the final one unless GATE_NETLIST names
# another. They never start a flow stage, and fail if the netlist is missing.
GATE_NETLIST ?= build/flow/final.v
.PHONY: gatelevel gatelevel-scan gatelevel-fourstate gatelevel-latency gatelevel-bad

gatelevel: gatelevel-scan gatelevel-fourstate gatelevel-latency

gatelevel-scan:
	checks/gatelevel/scan_shift.sh $(GATE_NETLIST)

gatelevel-fourstate:
	checks/gatelevel/fourstate_netlist.sh $(GATE_NETLIST)

gatelevel-latency:
	checks/gatelevel/bank_latency.sh $(GATE_NETLIST)

# Each check on its bad input must fail
gatelevel-bad:
	checks/gatelevel/bad_inputs.sh $(GATE_NETLIST)

# Hand-off views for chip integration, from the final database, its GDS and
# the sign-off run's extraction. They never start a flow stage, and fail if
# an input is missing or differs from what sign-off judged. Each openroad
# session takes one thread, so make -j4 runs four at once.
HANDOFF ?= build/handoff
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES := func shift
# Shift-mode Liberty views, at the corners named here (none by default; the
# grade writes them from release 1.2)
HANDOFF_SHIFT_CORNERS ?=
HANDOFF_VIEWS := $(addprefix $(HANDOFF)/kootenay_srs,.gds .lef .v _physical.v \
  $(HANDOFF_CORNERS:%=_%.lib) $(HANDOFF_CORNERS:%=_%.spef) $(HANDOFF_MODES:%=_%.sdc) \
  $(HANDOFF_SHIFT_CORNERS:%=_shift_%.lib))
HANDOFF_SIGNOFF ?= build/signoff/kootenay_srs
# The functional mode's constraints, constraints/func.sdc unless the grade's
HANDOFF_SDC_func ?= constraints/func.sdc
HANDOFF_ENV = HANDOFF=$(HANDOFF) HANDOFF_STAGES=$(STAGES) HANDOFF_SIGNOFF=$(HANDOFF_SIGNOFF) \
  HANDOFF_SDC_func=$(HANDOFF_SDC_func)
HANDOFF_SESSION = $(HANDOFF_ENV) $(OPENROAD) -threads 1 -no_init -exit
.PHONY: handoff handoff-inputs handoff-check

handoff: $(HANDOFF_VIEWS)
	@ls -l $(HANDOFF_VIEWS)

handoff-inputs:
	$(HANDOFF_ENV) python3 flow/handoff_inputs.py
	@mkdir -p $(HANDOFF)/logs

# The flow's KLayout merge already streams the final DEF with the platform's
# layer map, fillers and decaps included and every cell kept as an instance.
$(HANDOFF)/kootenay_srs.gds: handoff-inputs
	cp $(STAGES)/final.gds $@

$(HANDOFF)/kootenay_srs.v: handoff-inputs
	cp $(STAGES)/final.v $@

$(HANDOFF)/kootenay_srs_%.spef: handoff-inputs
	cp $(HANDOFF_SIGNOFF)/parasitics/$*.spef $@

$(HANDOFF)/kootenay_srs.lef $(HANDOFF)/kootenay_srs_physical.v &: handoff-inputs
	$(HANDOFF_SESSION) -log $(HANDOFF)/logs/abstract.log flow/handoff_abstract.tcl

$(HANDOFF)/kootenay_srs_%.lib: handoff-inputs
	HANDOFF_CORNER=$* $(HANDOFF_SESSION) -log $(HANDOFF)/logs/model_$*.log flow/handoff_model.tcl

$(HANDOFF)/kootenay_srs_shift_%.lib: handoff-inputs
	HANDOFF_MODEL_MODE=shift HANDOFF_CORNER=$* $(HANDOFF_SESSION) -log $(HANDOFF)/logs/model_shift_$*.log flow/handoff_model.tcl

$(HANDOFF)/kootenay_srs_%.sdc: handoff-inputs
	HANDOFF_MODE=$* $(HANDOFF_SESSION) -log $(HANDOFF)/logs/sdc_$*.log flow/handoff_sdc.tcl

# Every view read back against the netlist's ports, and the Liberty arcs
# compared with the block's own timing. HANDOFF_CHECK names another folder
# of views.
HANDOFF_CHECK ?= $(HANDOFF)
handoff-check:
	HANDOFF_STAGES=$(STAGES) HANDOFF_SHIFT_CORNERS='$(HANDOFF_SHIFT_CORNERS)' checks/handoff/readback.sh $(HANDOFF_CHECK)
