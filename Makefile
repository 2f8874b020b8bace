# Whydah-ECC implementation

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

DESIGN_JSON ?= design.json
NUM_CORES ?= 8
export NUM_CORES

FLOW_DIR := build/flow
STAMP_DIR := $(FLOW_DIR)/stamps
LOG_DIR := $(FLOW_DIR)/logs
ORFS_DIR := $(FLOW_DIR)/orfs
ORFS_RESULTS := $(ORFS_DIR)/results/ihp-sg13g2/whydah_ecc/base
OPENROAD := openroad -no_init -exit -threads $(NUM_CORES)

RTL_FILES := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))
STAGE_COMMON := flow/common.tcl constraints/func.sdc

# Each stage runs again only when the content of its inputs changes. The stamp holds their
# hashes and is rewritten, and so made newer, only when one of them differs. The list is written
# to a file of the process's own, because make signoff's steps check the same stamps at once.
define hash_inputs
	@mkdir -p $(STAMP_DIR)
	@sha256sum $(filter-out FORCE,$^) > $@.$$$$; \
	  if cmp -s $@.$$$$ $@; then rm $@.$$$$; else mv $@.$$$$ $@; fi
endef

.PHONY: FORCE
FORCE:

# Synthesis
.PHONY: synth
synth: $(FLOW_DIR)/1_synth.v

# Synthesis reads only the file list of design.json, so a new bench run leaves the layout alone
$(STAMP_DIR)/synth: $(RTL_FILES) flow/config.mk FORCE
	@mkdir -p $(STAMP_DIR)
	@{ echo "files: $(RTL_FILES)"; sha256sum $(filter-out FORCE,$^); } > $@.$$$$; \
	  if cmp -s $@.$$$$ $@; then rm $@.$$$$; else mv $@.$$$$ $@; fi

$(FLOW_DIR)/1_synth.v: $(STAMP_DIR)/synth
	rm -rf $(ORFS_DIR)
	mkdir -p $(ORFS_DIR) $(LOG_DIR)
	env MAKEFLAGS= MAKELEVEL= $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	  WORK_HOME=$(CURDIR)/$(ORFS_DIR) DESIGN_JSON=$(abspath $(DESIGN_JSON)) synth 2>&1 | tee $(LOG_DIR)/1_synth.log
	cp $(ORFS_RESULTS)/1_2_yosys.v $@

# Floorplan, macros, pins, SRAM hold delays and scan flops
.PHONY: floorplan
floorplan: $(FLOW_DIR)/2_floorplan.odb

$(STAMP_DIR)/floorplan: $(FLOW_DIR)/1_synth.v flow/floorplan.tcl $(STAGE_COMMON) FORCE
	$(hash_inputs)

$(FLOW_DIR)/2_floorplan.odb: $(STAMP_DIR)/floorplan
	$(OPENROAD) -log $(LOG_DIR)/2_floorplan.log flow/floorplan.tcl

# Power grid
.PHONY: pdn
pdn: $(FLOW_DIR)/3_pdn.odb

$(STAMP_DIR)/pdn: $(FLOW_DIR)/2_floorplan.odb flow/pdn.tcl $(STAGE_COMMON) FORCE
	$(hash_inputs)

$(FLOW_DIR)/3_pdn.odb: $(STAMP_DIR)/pdn
	$(OPENROAD) -log $(LOG_DIR)/3_pdn.log flow/pdn.tcl

# Global placement and scan stitching
.PHONY: global_place
global_place: $(FLOW_DIR)/4_global_place.odb

$(STAMP_DIR)/global_place: $(FLOW_DIR)/3_pdn.odb flow/global_place.tcl flow/scan_stitch.tcl $(STAGE_COMMON) FORCE
	$(hash_inputs)

$(FLOW_DIR)/4_global_place.odb: $(STAMP_DIR)/global_place
	$(OPENROAD) -log $(LOG_DIR)/4_global_place.log flow/global_place.tcl

# Design repair, detailed placement and setup repair
.PHONY: place
place: $(FLOW_DIR)/5_detail_place.odb

$(STAMP_DIR)/detail_place: $(FLOW_DIR)/4_global_place.odb flow/detail_place.tcl $(STAGE_COMMON) FORCE
	$(hash_inputs)

$(FLOW_DIR)/5_detail_place.odb: $(STAMP_DIR)/detail_place
	$(OPENROAD) -log $(LOG_DIR)/5_detail_place.log flow/detail_place.tcl

# Spare cells for metal-only ECOs, in free sites of the detailed placement
.PHONY: spares
spares: $(FLOW_DIR)/5_spares.odb

$(STAMP_DIR)/spares: $(FLOW_DIR)/5_detail_place.odb flow/spares.tcl $(STAGE_COMMON) FORCE
	$(hash_inputs)

$(FLOW_DIR)/5_spares.odb: $(STAMP_DIR)/spares
	$(OPENROAD) -log $(LOG_DIR)/5_spares.log flow/spares.tcl

# The spare-aware scan trace and leaf count must still fail on a stray functional flop
.PHONY: spare-checks-test
spare-checks-test: $(FLOW_DIR)/4_cts.odb
	bash tests/scan_chains_spares_test.sh
	bash tests/clock_leaves_spares_test.sh $<

# Floorplan and scan targets held against a database
CHECK_DB ?= $(FLOW_DIR)/4_global_place.odb

.PHONY: check-floorplan
check-floorplan: $(CHECK_DB)
	CHECK_DB=$(CHECK_DB) $(OPENROAD) scripts/check_floorplan.tcl

# The check must fail once u_data0 is turned to face u_data3
.PHONY: check-floorplan-test
check-floorplan-test: $(FLOW_DIR)/4_global_place.odb
	printf '%s\n' 'read_db $<' 'set macro [[ord::get_db_block] findInst u_data0/u_macro]' \
	  'set location [$$macro getLocation]' '$$macro setPlacementStatus PLACED' '$$macro setOrient R0' \
	  '$$macro setLocation {*}$$location' '$$macro setPlacementStatus FIRM' \
	  'write_db $(FLOW_DIR)/flipped.odb' > $(FLOW_DIR)/flip.tcl
	$(OPENROAD) $(FLOW_DIR)/flip.tcl
	! CHECK_DB=$(FLOW_DIR)/flipped.odb $(OPENROAD) scripts/check_floorplan.tcl

# IR-drop feed points where the chip's TopMetal2 straps cross the block's pins. Only the
# pins matter, and the power grid stage fixes them.
.PHONY: ir-sources
ir-sources: $(FLOW_DIR)/3_pdn.odb
	SOURCES_DB=$< SOURCES_OUT=signoff/whydah_ecc.sources.toml $(OPENROAD) scripts/ir_sources.tcl

# Proofs that surviving mutants change no output, with SymbiYosys, outside CI. The test target
# runs each proof on a broken variant, which must end in a counterexample (sby exit code 2).
MUTANT_PROOFS := chien_tag erasure_limit rowbuf_pending

.PHONY: mutant-proofs mutant-proofs-test
mutant-proofs:
	mkdir -p build/formal
	status=0; \
	for proof in $(MUTANT_PROOFS); do \
	  if (cd formal && sby -f -d ../build/formal/$$proof $$proof.sby proof > ../build/formal/$$proof.log 2>&1); then \
	    echo "$$proof: PASS"; \
	  else \
	    echo "$$proof: FAIL (build/formal/$$proof.log)"; status=1; \
	  fi; \
	done; \
	exit $$status

mutant-proofs-test:
	mkdir -p build/formal
	status=0; \
	for proof in $(MUTANT_PROOFS); do \
	  result=0; \
	  (cd formal && sby -f -d ../build/formal/$${proof}_fault $$proof.sby fault > ../build/formal/$${proof}_fault.log 2>&1) || result=$$?; \
	  if [ $$result -eq 2 ]; then \
	    echo "$$proof fault: counterexample found"; \
	  else \
	    echo "$$proof fault: no counterexample (build/formal/$${proof}_fault.log)"; status=1; \
	  fi; \
	done; \
	exit $$status

# CI: synthesis through global placement. The stages stop on a constraint warning, an
# unconstrained endpoint or a supply that misses the grid, and the check on the macros.
.PHONY: ci-flow
ci-flow: $(FLOW_DIR)/4_global_place.odb
	CHECK_DB=$< $(OPENROAD) scripts/check_floorplan.tcl

# Clock tree, routing, finishing and GDS; scan shift simulation
include flow/pnr.mk
include flow/scan.mk

# Hand-off views (make views, make views-eco) and the committed copies (make views-update,
# make views-eco-update)
include flow/views.mk

# Own checks that signoff does not make, on the finished database. Each runs even when one before
# it fails, and the target fails if any did. Their logs stay in reports/own of the revision.
own_check = { $(2); } > $(1) 2>&1 || { status=1; echo "FAILED: $(1)"; }; tail -n 2 $(1);

.PHONY: own-checks
own-checks: $(FLOW_DIR)/6_final.odb
	mkdir -p $(FLOW_DIR)/reports/own
	status=0; \
	$(call own_check,$(FLOW_DIR)/reports/own/xprop.log,bash scripts/xprop.sh) \
	$(call own_check,$(FLOW_DIR)/reports/own/scan_shift.log,scripts/scan_shift.sh $(FLOW_DIR)/6_final.odb) \
	$(call own_check,$(FLOW_DIR)/reports/own/clock_report.log,CLOCK_DB=$(FLOW_DIR)/6_final.odb $(PNR_ENV) openroad -no_init -exit scripts/clock_report.tcl) \
	$(call own_check,$(FLOW_DIR)/reports/own/clock_leaves.log,CLOCK_DB=$(FLOW_DIR)/6_final.odb openroad -no_init -exit scripts/clock_leaves.tcl) \
	$(call own_check,$(FLOW_DIR)/reports/own/views_check.log,$(MAKE) views-check && cat $(whydah_ecc_DIR)/check.log) \
	exit $$status

# Full sign-off from a clean checkout: every stage of the base to GDS, both ECO stages on it, the
# metal-only ECO 1, the views of each revision, our own checks on each database, then the command
# on all four configurations. It compares the committed views with the built ones. Each
# revision's checks and sign-off run as soon as its database is built. At most SIGNOFF_JOBS
# sign-off runs hold the machine at once (scripts/signoff_slot.sh); a step whose database is
# ready waits there for a slot, while the layouts of later revisions go on beside the running
# ones, so make itself runs SIGNOFF_MAKE_JOBS jobs. Every step runs even when another fails, and
# the target fails if any did.
SIGNOFF_CONFIGS ?= whydah_ecc whydah_ecc_eco1 whydah_ecc_eco1_metal whydah_ecc_eco
# A release run of the base at 6 cores peaked at 14.2 GB and the ECO revision's at 15.4 GB (run 25),
# so two sign-off runs and the ECO layouts fit in 47 GB, and three sign-off runs beside other work
# did not.
SIGNOFF_JOBS ?= 2
SIGNOFF_THREADS ?= 6
# Up to four steps (two running, two waiting for a slot), the chain of ECO layouts and the
# metal-only ECO
SIGNOFF_MAKE_JOBS ?= $(shell echo $$(($(SIGNOFF_JOBS) + 4)))
SIGNOFF_SLOTS ?= build/signoff_slots
signoff_run = scripts/signoff_slot.sh $(SIGNOFF_SLOTS) $(SIGNOFF_JOBS) signoff run $(1) -j $(SIGNOFF_THREADS)

.PHONY: signoff signoff-steps $(addprefix signoff-,$(SIGNOFF_CONFIGS))
signoff:
	$(MAKE) -k -j$(SIGNOFF_MAKE_JOBS) signoff-steps

signoff-steps: $(addprefix signoff-,$(SIGNOFF_CONFIGS))

signoff-whydah_ecc: $(FLOW_DIR)/6_final.gds $(whydah_ecc_FILES)
	status=0; \
	$(MAKE) own-checks || status=1; \
	$(call signoff_run,signoff/whydah_ecc.toml) || status=1; \
	exit $$status

signoff-whydah_ecc_eco1: $(FLOW_DIR)/eco1/6_final.gds $(FLOW_DIR)/eco1/1_synth.v
	$(call signoff_run,signoff/whydah_ecc_eco1.toml)

signoff-whydah_ecc_eco1_metal: $(FLOW_DIR)/eco1_metal/6_final.gds $(FLOW_DIR)/eco1/1_synth.v \
  $(whydah_ecc_eco1_metal_FILES)
	status=0; \
	$(MAKE) eco1-metal-checks || status=1; \
	$(MAKE) views-eco1-metal-check || status=1; \
	$(call signoff_run,signoff/whydah_ecc_eco1_metal.toml) || status=1; \
	exit $$status

signoff-whydah_ecc_eco: $(FLOW_DIR)/eco1/6_final.gds $(FLOW_DIR)/eco2/6_final.gds $(FLOW_DIR)/eco2/1_synth.v \
  $(whydah_ecc_eco_FILES)
	status=0; \
	$(MAKE) eco-checks || status=1; \
	$(MAKE) views-eco-check || status=1; \
	$(call signoff_run,signoff/whydah_ecc_eco.toml) || status=1; \
	exit $$status

# Release runs of the hand-off revisions on the databases that make signoff built, started after it
# has ended: signoff run --release on each, with a folder of its own under RELEASE_OUT, in the same
# sign-off slots, so at most SIGNOFF_JOBS at once. Nothing is rebuilt first: a missing database
# fails the run. The ECO revision, the longest, starts first. The closure pages then come from
# make closure-page CLOSURE_REPORTS=$(RELEASE_OUT).
RELEASE_CONFIGS ?= whydah_ecc_eco whydah_ecc whydah_ecc_eco1_metal
RELEASE_OUT ?= build/release

.PHONY: release-runs $(addprefix release-,$(RELEASE_CONFIGS))
release-runs:
	$(MAKE) -k -j$(SIGNOFF_JOBS) $(addprefix release-,$(RELEASE_CONFIGS))

$(addprefix release-,$(RELEASE_CONFIGS)):
	mkdir -p $(RELEASE_OUT)
	status=0; \
	$(call signoff_run,signoff/$(patsubst release-%,%,$@).toml --release --out $(RELEASE_OUT)/$(patsubst release-%,%,$@)) \
	  > $(RELEASE_OUT)/$(patsubst release-%,%,$@).log 2>&1 || status=$$?; \
	tail -n 3 $(RELEASE_OUT)/$(patsubst release-%,%,$@).log; exit $$status

# ECO revisions
# Each revision is a copy of the frozen sources as committed, with the patches in eco/ applied in
# order. A patch that needs fuzz or an offset stops the build. The copy's cases are written by its
# own model, and its design.json names the copy.
ECO_SOURCES := $(shell git ls-files rtl model tb design.json)
ECO_BUILD_INPUTS := $(ECO_SOURCES) eco/design_json.py

define eco_copy
	rm -rf $(1)
	mkdir -p $(1)
	git archive HEAD rtl model tb design.json | tar -x -C $(1)
	for patch in $(2); do \
	  patch -d $(1) -p1 --fuzz=0 --forward --batch --no-backup-if-mismatch -i $(CURDIR)/$$patch | tee -a $(1)/patches.log; \
	done
	! grep -i "offset\|fuzz" $(1)/patches.log
	cd $(1) && python3 model/gen_cases.py > cases.log
	python3 eco/design_json.py $(1)
endef

.PHONY: eco1-src eco2-src
eco1-src: build/eco1/design.json
eco2-src: build/eco2/design.json

build/eco1/design.json: $(ECO_BUILD_INPUTS) eco/eco1.patch
	$(call eco_copy,build/eco1,eco/eco1.patch)

build/eco2/design.json: $(ECO_BUILD_INPUTS) eco/eco1.patch eco/eco2.patch
	$(call eco_copy,build/eco2,eco/eco1.patch eco/eco2.patch)

# Synthesis of each revision's copy with the base's settings, so that equivalence holds the
# layout to the changed RTL
define eco_synth
$(FLOW_DIR)/$(1)/1_synth.v: build/$(1)/design.json flow/config.mk
	rm -rf $(FLOW_DIR)/$(1)/orfs
	mkdir -p $(FLOW_DIR)/$(1)/orfs $(FLOW_DIR)/$(1)/logs
	cd build/$(1) && env MAKEFLAGS= MAKELEVEL= $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	  WORK_HOME=$(CURDIR)/$(FLOW_DIR)/$(1)/orfs DESIGN_JSON=$(CURDIR)/build/$(1)/design.json synth \
	  2>&1 | tee $(CURDIR)/$(FLOW_DIR)/$(1)/logs/1_synth.log
	cp $(FLOW_DIR)/$(1)/orfs/results/ihp-sg13g2/whydah_ecc/base/1_2_yosys.v $$@
endef

.PHONY: eco1-synth eco2-synth
eco1-synth: $(FLOW_DIR)/eco1/1_synth.v
eco2-synth: $(FLOW_DIR)/eco2/1_synth.v

$(eval $(call eco_synth,eco1))
$(eval $(call eco_synth,eco2))

# Edits of each ECO on the routed database, eco/eco1.tcl and eco/eco2.tcl, written by
# eco/eco_cone.py from the synthesized netlists before and after the change. ECO 2 is judged
# against ECO 1, and finds its cells by the names of the base's netlist, which ECO 1 keeps.
.PHONY: eco-edits
eco-edits: $(FLOW_DIR)/1_synth.v $(FLOW_DIR)/eco1/1_synth.v $(FLOW_DIR)/eco2/1_synth.v
	python3 eco/eco_cone.py --tag eco1 --title "ECO 1 (erasure rule) on the routed base" \
	  --reference $(FLOW_DIR)/1_synth.v --revision $(FLOW_DIR)/eco1/1_synth.v \
	  --work build/cone/eco1 --output eco/eco1.tcl
	python3 eco/eco_cone.py --tag eco2 --title "ECO 2 (row-pattern counter) on the routed ECO 1" \
	  --reference $(FLOW_DIR)/eco1/1_synth.v --names $(FLOW_DIR)/1_synth.v \
	  --revision $(FLOW_DIR)/eco2/1_synth.v --work build/cone/eco2 --output eco/eco2.tcl

# Layout of each ECO: its edits on the database before it, timing repair on extracted wires, an
# incremental route and fill (flow/eco_route.tcl), then the GDS
ECO1_INPUT ?= $(FLOW_DIR)/6_final.odb
ECO2_INPUT ?= $(FLOW_DIR)/eco1/6_final.odb
ECO_THREADS ?= 8

define eco_layout
$(FLOW_DIR)/$(1)/6_1_edit.inputs: $(2) eco/$(1).tcl eco/eco_edits.tcl flow/eco_route.tcl flow/eco_extract.tcl \
  flow/spef_drop.py flow/antenna_diodes.tcl $(PNR_COMMON) constraints/shift.sdc FORCE
	@$$(pnr_stamp)

$(FLOW_DIR)/$(1)/6_1_edit.odb: $(FLOW_DIR)/$(1)/6_1_edit.inputs
	mkdir -p $(FLOW_DIR)/$(1)/logs
	QT_QPA_PLATFORM=offscreen RESULTS_DIR=$(FLOW_DIR)/$(1) ECO_THREADS=$(ECO_THREADS) EXTRACT_DB=$(2) \
	  SPEF_PREFIX=$(FLOW_DIR)/$(1)/parasitics/input openroad -no_init -exit flow/eco_extract.tcl \
	  > $(FLOW_DIR)/$(1)/logs/extract_input.log 2>&1 || { tail -30 $(FLOW_DIR)/$(1)/logs/extract_input.log; exit 1; }
	QT_QPA_PLATFORM=offscreen RESULTS_DIR=$(FLOW_DIR)/$(1) ECO_THREADS=$(ECO_THREADS) ECO_DB=$(2) \
	  ECO_SPEF=$(FLOW_DIR)/$(1)/parasitics/input ECO_NAME=6_1_edit ECO_EDITS=eco/$(1).tcl \
	  openroad -no_init -exit flow/eco_route.tcl > $(FLOW_DIR)/$(1)/logs/6_1_edit.log 2>&1 \
	  || { tail -30 $(FLOW_DIR)/$(1)/logs/6_1_edit.log; exit 1; }

# The new cells' wires are only estimated in the edit session, so timing is repaired again on
# the extracted result: ECO 1 on run 16 read +0.209 ns there and -1.191 ns extracted.
$(FLOW_DIR)/$(1)/6_2_repair.odb: $(FLOW_DIR)/$(1)/6_1_edit.odb
	QT_QPA_PLATFORM=offscreen RESULTS_DIR=$(FLOW_DIR)/$(1) ECO_THREADS=$(ECO_THREADS) \
	  EXTRACT_DB=$(FLOW_DIR)/$(1)/6_1_edit.odb SPEF_PREFIX=$(FLOW_DIR)/$(1)/parasitics/edit \
	  openroad -no_init -exit flow/eco_extract.tcl > $(FLOW_DIR)/$(1)/logs/extract_edit.log 2>&1 \
	  || { tail -30 $(FLOW_DIR)/$(1)/logs/extract_edit.log; exit 1; }
	QT_QPA_PLATFORM=offscreen RESULTS_DIR=$(FLOW_DIR)/$(1) ECO_THREADS=$(ECO_THREADS) \
	  ECO_DB=$(FLOW_DIR)/$(1)/6_1_edit.odb ECO_SPEF=$(FLOW_DIR)/$(1)/parasitics/edit ECO_NAME=6_2_repair \
	  openroad -no_init -exit flow/eco_route.tcl > $(FLOW_DIR)/$(1)/logs/6_2_repair.log 2>&1 \
	  || { tail -30 $(FLOW_DIR)/$(1)/logs/6_2_repair.log; exit 1; }

# That repair's own reroute moves slack again, as in the base's post-route stage: ECO 1 on base
# 1.1 came out at -0.013 ns (run 27). A second pass repairs on its extracted wires.
$(FLOW_DIR)/$(1)/6_final.odb: $(FLOW_DIR)/$(1)/6_2_repair.odb
	QT_QPA_PLATFORM=offscreen RESULTS_DIR=$(FLOW_DIR)/$(1) ECO_THREADS=$(ECO_THREADS) \
	  EXTRACT_DB=$(FLOW_DIR)/$(1)/6_2_repair.odb SPEF_PREFIX=$(FLOW_DIR)/$(1)/parasitics/repair \
	  openroad -no_init -exit flow/eco_extract.tcl > $(FLOW_DIR)/$(1)/logs/extract_repair.log 2>&1 \
	  || { tail -30 $(FLOW_DIR)/$(1)/logs/extract_repair.log; exit 1; }
	QT_QPA_PLATFORM=offscreen RESULTS_DIR=$(FLOW_DIR)/$(1) ECO_THREADS=$(ECO_THREADS) \
	  ECO_DB=$(FLOW_DIR)/$(1)/6_2_repair.odb ECO_SPEF=$(FLOW_DIR)/$(1)/parasitics/repair ECO_NAME=6_final \
	  openroad -no_init -exit flow/eco_route.tcl > $(FLOW_DIR)/$(1)/logs/6_final.log 2>&1 \
	  || { tail -30 $(FLOW_DIR)/$(1)/logs/6_final.log; exit 1; }

$(FLOW_DIR)/$(1)/6_final.def $(FLOW_DIR)/$(1)/6_final.v: $(FLOW_DIR)/$(1)/6_final.odb
endef

# GDS of an ECO layout from its DEF. KLayout finds the LEFs relative to the DEF's folder.
define eco_stream
$(FLOW_DIR)/$(1)/klayout.lyt: $(PLATFORM_DIR)/sg13g2.lyt
	mkdir -p $(FLOW_DIR)/$(1)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $$< --output $$@ \
	  --lef-files $(PNR_LEFS) --reference-dir $(FLOW_DIR)/$(1) --map-files $(PLATFORM_DIR)/sg13g2.map

# The database is named too: the DEF has no recipe of its own, so a remade database left an older
# GDS standing
$(FLOW_DIR)/$(1)/6_final.gds: $(FLOW_DIR)/$(1)/6_final.odb $(FLOW_DIR)/$(1)/6_final.def $(FLOW_DIR)/$(1)/klayout.lyt $(PNR_GDS)
	GDS_ALLOW_EMPTY='RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)' \
	  klayout -zz -rd design_name=whydah_ecc -rd in_def=$(FLOW_DIR)/$(1)/6_final.def \
	  -rd in_files="$(PNR_GDS)" -rd seal_file="" -rd out_file=$$@ \
	  -rd tech_file=$(FLOW_DIR)/$(1)/klayout.lyt -rd layer_map=$(PLATFORM_DIR)/sg13g2.map \
	  -r $(FLOW_HOME)/util/def2stream.py > $(FLOW_DIR)/$(1)/logs/6_gds.log 2>&1 \
	  || { tail -30 $(FLOW_DIR)/$(1)/logs/6_gds.log; exit 1; }
endef

.PHONY: eco1 eco2
eco1: $(FLOW_DIR)/eco1/6_final.gds
eco2: $(FLOW_DIR)/eco2/6_final.gds

$(eval $(call eco_layout,eco1,$(ECO1_INPUT)))
$(eval $(call eco_layout,eco2,$(ECO2_INPUT)))
$(eval $(call eco_stream,eco1))
$(eval $(call eco_stream,eco2))

# ECO 1 in the metal and via layers alone: the patch on the base's spare cells, only the changed
# nets routed again (eco/eco1_metal.tcl). eco/eco1_metal_patch.tcl is the proved patch in the
# database's names, written by eco/eco1_metal.py.
ECO1_METAL_DIR := $(FLOW_DIR)/eco1_metal

.PHONY: eco1-metal eco1-metal-patch eco1-metal-timing
eco1-metal: $(ECO1_METAL_DIR)/6_final.gds

eco1-metal-patch: $(FLOW_DIR)/1_synth.v
	python3 eco/eco1_metal.py --base $(FLOW_DIR)/1_synth.v --patch eco/eco1_patch.v \
	  --summary eco/eco1_patch.txt --output eco/eco1_metal_patch.tcl

$(ECO1_METAL_DIR)/6_final.inputs: $(FLOW_DIR)/6_final.odb eco/eco1_metal.tcl eco/eco1_metal_patch.tcl \
  flow/eco_extract.tcl flow/spef_drop.py $(PNR_COMMON) FORCE
	@$(pnr_stamp)

$(ECO1_METAL_DIR)/6_final.odb: $(ECO1_METAL_DIR)/6_final.inputs
	mkdir -p $(ECO1_METAL_DIR)/logs
	QT_QPA_PLATFORM=offscreen RESULTS_DIR=$(ECO1_METAL_DIR) ECO_THREADS=$(ECO_THREADS) EXTRACT_DB=$(FLOW_DIR)/6_final.odb \
	  SPEF_PREFIX=$(ECO1_METAL_DIR)/parasitics/input openroad -no_init -exit flow/eco_extract.tcl \
	  > $(ECO1_METAL_DIR)/logs/extract_input.log 2>&1 || { tail -30 $(ECO1_METAL_DIR)/logs/extract_input.log; exit 1; }
	QT_QPA_PLATFORM=offscreen RESULTS_DIR=$(ECO1_METAL_DIR) ECO_THREADS=$(ECO_THREADS) METAL_DB=$(FLOW_DIR)/6_final.odb \
	  METAL_SPEF=$(ECO1_METAL_DIR)/parasitics/input openroad -no_init -exit eco/eco1_metal.tcl \
	  > $(ECO1_METAL_DIR)/logs/6_final.log 2>&1 || { tail -30 $(ECO1_METAL_DIR)/logs/6_final.log; exit 1; }

$(ECO1_METAL_DIR)/6_final.def $(ECO1_METAL_DIR)/6_final.v: $(ECO1_METAL_DIR)/6_final.odb

$(eval $(call eco_stream,eco1_metal))

# Setup, hold and electrical limits on the extracted result, as a first look before sign-off
eco1-metal-timing: $(ECO1_METAL_DIR)/6_final.odb
	QT_QPA_PLATFORM=offscreen RESULTS_DIR=$(ECO1_METAL_DIR) ECO_THREADS=$(ECO_THREADS) EXTRACT_DB=$< \
	  SPEF_PREFIX=$(ECO1_METAL_DIR)/parasitics/final openroad -no_init -exit flow/eco_extract.tcl \
	  > $(ECO1_METAL_DIR)/logs/extract.log 2>&1 || { tail -30 $(ECO1_METAL_DIR)/logs/extract.log; exit 1; }
	QT_QPA_PLATFORM=offscreen RESULTS_DIR=$(ECO1_METAL_DIR) ECO_THREADS=$(ECO_THREADS) TIMING_DB=$< \
	  TIMING_SPEF=$(ECO1_METAL_DIR)/parasitics/final openroad -no_init -exit eco/eco1_metal_timing.tcl \
	  > $(ECO1_METAL_DIR)/logs/timing.log 2>&1 || { tail -30 $(ECO1_METAL_DIR)/logs/timing.log; exit 1; }
	grep -E "^(func|shift) (slow|fast):" $(ECO1_METAL_DIR)/logs/timing.log

# Scan shift through every chain, and registers on each clock leaf of csr_bridge and col_decoder
# against IHP's fan-out limit of 8, and the clock report, on both ECO databases
eco_checks = for eco in $(1); do \
	  mkdir -p $(FLOW_DIR)/$$eco/reports/own; \
	  $(call own_check,$(FLOW_DIR)/$$eco/reports/own/scan_shift.log,scripts/scan_shift.sh $(FLOW_DIR)/$$eco/6_final.odb) \
	  $(call own_check,$(FLOW_DIR)/$$eco/reports/own/clock_leaves.log,CLOCK_DB=$(FLOW_DIR)/$$eco/6_final.odb MAX_LEAF_SINKS=8 openroad -no_init -exit scripts/clock_leaves.tcl) \
	  $(call own_check,$(FLOW_DIR)/$$eco/reports/own/clock_report.log,CLOCK_DB=$(FLOW_DIR)/$$eco/6_final.odb QT_QPA_PLATFORM=offscreen RESULTS_DIR=$(FLOW_DIR)/$$eco openroad -no_init -exit scripts/clock_report.tcl) \
	done;

.PHONY: eco-checks eco1-metal-checks
eco-checks: $(FLOW_DIR)/eco1/6_final.odb $(FLOW_DIR)/eco2/6_final.odb
	status=0; \
	$(call eco_checks,eco1 eco2) \
	exit $$status

eco1-metal-checks: $(ECO1_METAL_DIR)/6_final.odb
	status=0; \
	$(call eco_checks,eco1_metal) \
	exit $$status

# The closure summary, doc/closure.rst, from the sign-off reports and own-check logs of a full
# sign-off run: make closure-page RUN="run N". The three hand-off revisions' reports are read from
# CLOSURE_REPORTS, for example the folders of their --release runs (each run's --out), and ECO 1's
# from make signoff's. CLOSURE_COMMIT is the commit that the run built.
RUN ?=
CLOSURE_SIGNOFF ?= build/signoff
CLOSURE_REPORTS ?= $(CLOSURE_SIGNOFF)
CLOSURE_COMMIT ?= $(shell git rev-parse --short HEAD)
.PHONY: closure-page
closure-page:
	test -n "$(RUN)"
	python3 scripts/closure_page.py --run "$(RUN)" --commit $(CLOSURE_COMMIT) \
	  --revision whydah_ecc=$(CLOSURE_REPORTS)/whydah_ecc/report.json:$(FLOW_DIR)/reports/own \
	  --revision whydah_ecc_eco1=$(CLOSURE_SIGNOFF)/whydah_ecc_eco1/report.json:$(FLOW_DIR)/eco1/reports/own \
	  --revision whydah_ecc_eco=$(CLOSURE_REPORTS)/whydah_ecc_eco/report.json:$(FLOW_DIR)/eco2/reports/own \
	  --revision whydah_ecc_eco1_metal=$(CLOSURE_REPORTS)/whydah_ecc_eco1_metal/report.json:$(ECO1_METAL_DIR)/reports/own \
	  --output doc/closure.rst
