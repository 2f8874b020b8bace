# Clock tree, routing, finishing, GDS and their reports

FLOW_DIR ?= build/flow
PLACED_ODB ?= $(FLOW_DIR)/5_spares.odb
FLOW_SDC ?= constraints/func.sdc
PNR_LOGS ?= $(FLOW_DIR)/logs
PICTURE ?= $(FLOW_DIR)/6_final.png
SPARE_MAP ?= doc/spare_map.png
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MACROS ?= RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist

PNR_COMMON = flow/pnr_setup.tcl flow/common.tcl $(FLOW_SDC)
PNR_ENV = QT_QPA_PLATFORM=offscreen RESULTS_DIR=$(FLOW_DIR) PLACED_DB=$(PLACED_ODB)

# A stage reruns when the content of one of its inputs changes: the list of hashes
# is rewritten only then, and the stage depends on that list.
pnr_stamp = mkdir -p $(dir $@); sha256sum $(filter-out FORCE,$^) > $@.$$$$; \
  if cmp -s $@.$$$$ $@; then rm $@.$$$$; else mv $@.$$$$ $@; fi

# One openroad session a stage, its log kept beside the databases
pnr_run = mkdir -p $(PNR_LOGS); \
  $(PNR_ENV) openroad -no_init -exit $(1) > $(PNR_LOGS)/$(2).log 2>&1 \
  || { tail -30 $(PNR_LOGS)/$(2).log; exit 1; }

.PHONY: cts grt route post-route finish gds picture spare-map clock-report clock-report-cts clock-leaves utilization cell-sources FORCE
FORCE:

cts: $(FLOW_DIR)/4_cts.odb
grt: $(FLOW_DIR)/5_1_grt.odb
route: $(FLOW_DIR)/5_2_route.odb
post-route: $(FLOW_DIR)/5_3_eco.odb
finish: $(FLOW_DIR)/6_final.odb
gds: $(FLOW_DIR)/6_final.gds
picture: $(PICTURE)
spare-map: $(SPARE_MAP)

$(FLOW_DIR)/4_cts.inputs: $(PLACED_ODB) flow/cts.tcl $(PNR_COMMON) FORCE
	@$(pnr_stamp)

$(FLOW_DIR)/4_cts.odb: $(FLOW_DIR)/4_cts.inputs
	$(call pnr_run,flow/cts.tcl,4_cts)

$(FLOW_DIR)/5_1_grt.inputs: $(FLOW_DIR)/4_cts.odb flow/grt.tcl flow/shift_hold.tcl flow/grt_timing.tcl \
  constraints/shift.sdc $(PNR_COMMON) FORCE
	@$(pnr_stamp)

# Functional repair, then hold repair in shift mode, then functional timing again
$(FLOW_DIR)/5_1_grt.odb: $(FLOW_DIR)/5_1_grt.inputs
	$(call pnr_run,flow/grt.tcl,5_1_grt_func)
	$(call pnr_run,flow/shift_hold.tcl,5_1_grt_shift)
	$(call pnr_run,flow/grt_timing.tcl,5_1_grt)

$(FLOW_DIR)/5_2_route.inputs: $(FLOW_DIR)/5_1_grt.odb flow/drt.tcl flow/antenna_diodes.tcl $(PNR_COMMON) FORCE
	@$(pnr_stamp)

$(FLOW_DIR)/5_2_route.odb: $(FLOW_DIR)/5_2_route.inputs
	$(call pnr_run,flow/drt.tcl,5_2_route)

# Post-route repair on extracted parasitics: the post-route ECO stage with no edits
$(FLOW_DIR)/5_3_eco.inputs: $(FLOW_DIR)/5_2_route.odb flow/eco_route.tcl flow/antenna_diodes.tcl flow/eco_extract.tcl \
  flow/clock_balance.tcl constraints/shift.sdc $(PNR_COMMON) FORCE
	@$(pnr_stamp)

$(FLOW_DIR)/5_3_eco.odb: $(FLOW_DIR)/5_3_eco.inputs
	mkdir -p $(PNR_LOGS)
	$(PNR_ENV) ECO_THREADS=$(NUM_CORES) EXTRACT_DB=$(FLOW_DIR)/5_2_route.odb \
	  SPEF_PREFIX=$(FLOW_DIR)/parasitics/5_3_eco_input \
	  openroad -no_init -exit flow/eco_extract.tcl > $(PNR_LOGS)/5_3_eco_extract.log 2>&1 \
	  || { tail -30 $(PNR_LOGS)/5_3_eco_extract.log; exit 1; }
	$(PNR_ENV) ECO_THREADS=$(NUM_CORES) ECO_DB=$(FLOW_DIR)/5_2_route.odb \
	  ECO_SPEF=$(FLOW_DIR)/parasitics/5_3_eco_input ECO_NAME=5_3_eco ECO_EDITS= ECO_REPAIR=1 CLOCK_BALANCE=1 \
	  openroad -no_init -exit flow/eco_route.tcl > $(PNR_LOGS)/5_3_eco.log 2>&1 \
	  || { tail -30 $(PNR_LOGS)/5_3_eco.log; exit 1; }

# A second pass on its own extracted wires: in base 1.1 the first pass left a path at +0.199 ns
# that its reroute took to -0.092 ns (run 27). It also sizes up clock leaves that load their
# far flops beyond the typical-corner slew limit.
$(FLOW_DIR)/5_4_eco.inputs: $(FLOW_DIR)/5_3_eco.odb flow/eco_route.tcl flow/antenna_diodes.tcl flow/eco_extract.tcl \
  flow/clock_slew.tcl constraints/shift.sdc $(PNR_COMMON) FORCE
	@$(pnr_stamp)

$(FLOW_DIR)/5_4_eco.odb: $(FLOW_DIR)/5_4_eco.inputs
	mkdir -p $(PNR_LOGS)
	$(PNR_ENV) ECO_THREADS=$(NUM_CORES) EXTRACT_DB=$(FLOW_DIR)/5_3_eco.odb \
	  SPEF_PREFIX=$(FLOW_DIR)/parasitics/5_4_eco_input \
	  openroad -no_init -exit flow/eco_extract.tcl > $(PNR_LOGS)/5_4_eco_extract.log 2>&1 \
	  || { tail -30 $(PNR_LOGS)/5_4_eco_extract.log; exit 1; }
	$(PNR_ENV) ECO_THREADS=$(NUM_CORES) ECO_DB=$(FLOW_DIR)/5_3_eco.odb \
	  ECO_SPEF=$(FLOW_DIR)/parasitics/5_4_eco_input ECO_NAME=5_4_eco ECO_EDITS= ECO_REPAIR=1 CLOCK_SLEW=1 \
	  openroad -no_init -exit flow/eco_route.tcl > $(PNR_LOGS)/5_4_eco.log 2>&1 \
	  || { tail -30 $(PNR_LOGS)/5_4_eco.log; exit 1; }

$(FLOW_DIR)/6_final.inputs: $(FLOW_DIR)/5_4_eco.odb flow/finish.tcl $(PNR_COMMON) FORCE
	@$(pnr_stamp)

$(FLOW_DIR)/6_final.odb: $(FLOW_DIR)/6_final.inputs
	$(call pnr_run,flow/finish.tcl,6_final)

$(FLOW_DIR)/6_final.def $(FLOW_DIR)/6_final.v: $(FLOW_DIR)/6_final.odb

# KLayout finds the LEFs relative to the DEF's folder, so its technology file is written there
PNR_LEFS = $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
  $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(macro).lef)
PNR_GDS = $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/gds/$(macro).gds)

$(FLOW_DIR)/klayout.lyt: $(PLATFORM_DIR)/sg13g2.lyt
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(PNR_LEFS) --reference-dir $(FLOW_DIR) --map-files $(PLATFORM_DIR)/sg13g2.map

# The SRAMs' empty bit-cell placeholders are allowed, as the platform allows them
$(FLOW_DIR)/6_final.gds.inputs: $(FLOW_DIR)/6_final.def $(FLOW_DIR)/klayout.lyt $(PNR_GDS) FORCE
	@$(pnr_stamp)

# Stream a DEF of the build folder to GDS: $(call def_to_gds,name,log)
def_to_gds = mkdir -p $(PNR_LOGS); \
  GDS_ALLOW_EMPTY='RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)' \
  klayout -zz -rd design_name=whydah_ecc -rd in_def=$(FLOW_DIR)/$(1).def \
  -rd in_files="$(PNR_GDS)" -rd seal_file="" -rd out_file=$(FLOW_DIR)/$(1).gds \
  -rd tech_file=$(FLOW_DIR)/klayout.lyt -rd layer_map=$(PLATFORM_DIR)/sg13g2.map \
  -r $(FLOW_HOME)/util/def2stream.py > $(PNR_LOGS)/$(2).log 2>&1 \
  || { tail -30 $(PNR_LOGS)/$(2).log; exit 1; }

$(FLOW_DIR)/6_final.gds: $(FLOW_DIR)/6_final.gds.inputs
	$(call def_to_gds,6_final,6_gds)

$(PICTURE): $(FLOW_DIR)/6_final.gds scripts/layout_picture.py
	klayout -zz -rd gds=$< -rd layer_properties=$(PLATFORM_DIR)/sg13g2.lyp \
	  -rd picture=$@ -rd width=900 -rd height=600 -r scripts/layout_picture.py

# Spare clusters over the final placement, for the integration notes
$(SPARE_MAP): $(FLOW_DIR)/6_final.def scripts/placement_picture.py
	klayout -zz -rd def_file=$< -rd lef_files="$(PNR_LEFS)" -rd picture=$@ -rd size=900x600 \
	  -rd spares=1 -r scripts/placement_picture.py

# Post-route ECO on a routed database: edits (ECO_EDITS, a Tcl file) and timing repair on
# extracted parasitics, incremental reroute, fill, then a timing summary. Extraction and each
# timing report run in sessions of their own, on at most ECO_THREADS threads.
ECO_INPUT ?= $(FLOW_DIR)/6_final.odb
ECO_NAME ?= 7_eco
ECO_EDITS ?=
ECO_REPAIR ?= 1
ECO_THREADS ?= 8
ECO_PARASITICS = $(FLOW_DIR)/parasitics
ECO_ENV = QT_QPA_PLATFORM=offscreen RESULTS_DIR=$(FLOW_DIR) ECO_THREADS=$(ECO_THREADS)

.PHONY: eco eco-gds
eco: $(FLOW_DIR)/$(ECO_NAME).odb $(FLOW_DIR)/$(ECO_NAME).timing
eco-gds: $(FLOW_DIR)/$(ECO_NAME).gds

$(FLOW_DIR)/$(ECO_NAME).inputs: $(ECO_INPUT) flow/eco_route.tcl flow/antenna_diodes.tcl flow/eco_extract.tcl $(PNR_COMMON) \
  constraints/shift.sdc $(ECO_EDITS) FORCE
	@$(pnr_stamp)

$(FLOW_DIR)/$(ECO_NAME).odb: $(FLOW_DIR)/$(ECO_NAME).inputs
	mkdir -p $(PNR_LOGS)
	$(ECO_ENV) EXTRACT_DB=$(ECO_INPUT) SPEF_PREFIX=$(ECO_PARASITICS)/$(ECO_NAME)_input \
	  openroad -no_init -exit flow/eco_extract.tcl > $(PNR_LOGS)/$(ECO_NAME)_extract_input.log 2>&1 \
	  || { tail -30 $(PNR_LOGS)/$(ECO_NAME)_extract_input.log; exit 1; }
	$(ECO_ENV) ECO_DB=$(ECO_INPUT) ECO_SPEF=$(ECO_PARASITICS)/$(ECO_NAME)_input ECO_NAME=$(ECO_NAME) \
	  ECO_EDITS=$(ECO_EDITS) ECO_REPAIR=$(ECO_REPAIR) \
	  openroad -no_init -exit flow/eco_route.tcl > $(PNR_LOGS)/$(ECO_NAME).log 2>&1 \
	  || { tail -30 $(PNR_LOGS)/$(ECO_NAME).log; exit 1; }

$(FLOW_DIR)/$(ECO_NAME).def $(FLOW_DIR)/$(ECO_NAME).v: $(FLOW_DIR)/$(ECO_NAME).odb

# Setup and hold of both modes at both corners, on the stage's own extracted wires
$(FLOW_DIR)/$(ECO_NAME).timing: $(FLOW_DIR)/$(ECO_NAME).odb flow/eco_extract.tcl flow/eco_timing.tcl \
  constraints/func.sdc constraints/shift.sdc
	$(ECO_ENV) EXTRACT_DB=$< SPEF_PREFIX=$(ECO_PARASITICS)/$(ECO_NAME) \
	  openroad -no_init -exit flow/eco_extract.tcl > $(PNR_LOGS)/$(ECO_NAME)_extract.log 2>&1 \
	  || { tail -30 $(PNR_LOGS)/$(ECO_NAME)_extract.log; exit 1; }
	for mode in func shift; do \
	  for corner in slow fast; do \
	    $(ECO_ENV) TIMING_DB=$< TIMING_SPEF=$(ECO_PARASITICS)/$(ECO_NAME)_$$corner.spef \
	      TIMING_MODE=$$mode TIMING_CORNER=$$corner openroad -no_init -exit flow/eco_timing.tcl \
	      > $(PNR_LOGS)/$(ECO_NAME)_timing_$${mode}_$$corner.log 2>&1 \
	      || { tail -30 $(PNR_LOGS)/$(ECO_NAME)_timing_$${mode}_$$corner.log; exit 1; }; \
	  done; \
	done
	grep -h '^timing ' $(foreach mode,func shift,$(foreach corner,slow fast,$(PNR_LOGS)/$(ECO_NAME)_timing_$(mode)_$(corner).log)) > $@

$(FLOW_DIR)/$(ECO_NAME).gds: $(FLOW_DIR)/$(ECO_NAME).def $(FLOW_DIR)/klayout.lyt $(PNR_GDS)
	$(call def_to_gds,$(ECO_NAME),$(ECO_NAME)_gds)

# Insertion delay and skew: after the tree on estimated wires, at the end on extracted ones
clock-report-cts: $(FLOW_DIR)/4_cts.odb
	CLOCK_DB=$< $(PNR_ENV) openroad -no_init -exit scripts/clock_report.tcl

clock-report: $(FLOW_DIR)/6_final.odb
	CLOCK_DB=$< $(PNR_ENV) openroad -no_init -exit scripts/clock_report.tcl

# Registers on each clock leaf of the register file and col_decoder, at most six
clock-leaves: $(FLOW_DIR)/6_final.odb
	CLOCK_DB=$< openroad -no_init -exit scripts/clock_leaves.tcl

# Utilization of one database, the placed one unless UTIL_DB names another
UTIL_DB ?= $(PLACED_ODB)
utilization:
	UTIL_DB=$(UTIL_DB) openroad -no_init -exit scripts/utilization.tcl

# Placed cells by the step that added them, on the final database unless CELLS_DB names another
CELLS_DB ?= $(FLOW_DIR)/6_final.odb
cell-sources:
	CELLS_DB=$(CELLS_DB) openroad -no_init -exit scripts/cell_sources.tcl
