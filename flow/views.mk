# Hand-off views of the base and the ECO revision

VIEWS_THREADS ?= 2
VIEWS_ROOT ?= build/views
VIEWS_DB ?= $(FLOW_DIR)/6_final.odb
VIEWS_GDS ?= $(FLOW_DIR)/6_final.gds
ECO_DB ?= $(FLOW_DIR)/eco2/6_final.odb
ECO_GDS ?= $(dir $(ECO_DB))6_final.gds
METAL_DB ?= $(FLOW_DIR)/eco1_metal/6_final.odb
METAL_GDS ?= $(dir $(METAL_DB))6_final.gds

views_openroad = NUM_CORES=$(VIEWS_THREADS) openroad -no_init -threads $(VIEWS_THREADS) -exit

# One openroad session a step, its log beside the views
views_run = $(1) $(views_openroad) $(2) > $(3) 2>&1 || { tail -30 $(3); exit 1; }

# Views of one revision: $(1) its name, $(2) the target, $(3) its final database, $(4) its GDS
define revision_views
$(1)_DIR := $(VIEWS_ROOT)/$(1)
$(1)_FILES := $$($(1)_DIR)/$(1).lef $$($(1)_DIR)/$(1)_slow.lib $$($(1)_DIR)/$(1)_fast.lib \
  $$($(1)_DIR)/$(1).v $$($(1)_DIR)/$(1).pg.v $$($(1)_DIR)/$(1)_slow.spef $$($(1)_DIR)/$(1)_fast.spef \
  $$($(1)_DIR)/$(1)_func.sdc $$($(1)_DIR)/$(1)_shift.sdc $$($(1)_DIR)/$(1).gds

# Abstract, netlists and parasitics
$$($(1)_DIR)/$(1).lef $$($(1)_DIR)/$(1).odb $$($(1)_DIR)/$(1).v $$($(1)_DIR)/$(1).pg.v \
  $$($(1)_DIR)/$(1)_slow.spef $$($(1)_DIR)/$(1)_fast.spef &: $(3) flow/views.tcl flow/common.tcl
	mkdir -p $$($(1)_DIR)
	$$(call views_run,VIEWS_DB=$(3) VIEWS_DIR=$$($(1)_DIR) VIEWS_NAME=$(1) VIEWS_TARGET=$(2),flow/views.tcl,$$($(1)_DIR)/views.log)

# Timing models, one session a corner
$$($(1)_DIR)/$(1)_%.lib: $$($(1)_DIR)/$(1)_%.spef $$($(1)_DIR)/$(1).odb flow/views_timing.tcl flow/lib_order.py flow/common.tcl constraints/func.sdc
	$$(call views_run,VIEWS_DIR=$$($(1)_DIR) VIEWS_NAME=$(1) VIEWS_TARGET=$(2) VIEWS_CORNER=$$*,flow/views_timing.tcl,$$($(1)_DIR)/timing_$$*.log)

$$($(1)_DIR)/$(1)_%.sdc: constraints/%.sdc
	mkdir -p $$(@D)
	cp $$< $$@

$$($(1)_DIR)/$(1).gds: $(4)
	mkdir -p $$(@D)
	cp $$< $$@

# LEF and Liberty read back as the chip reads them, one session for each mode and corner
$$($(1)_DIR)/check.log: $$($(1)_DIR)/$(1).lef $$($(1)_DIR)/$(1)_slow.lib $$($(1)_DIR)/$(1)_fast.lib \
  scripts/check_views.tcl tests/cases/views/views_top.v
	status=0; \
	for run in func_slow func_fast shift_slow shift_fast; do \
	  VIEWS_MODE=$$$${run%_*} VIEWS_CORNER=$$$${run#*_} VIEWS_LEF=$$(word 1,$$^) VIEWS_SLOW_LIB=$$(word 2,$$^) \
	    VIEWS_FAST_LIB=$$(word 3,$$^) $$(views_openroad) scripts/check_views.tcl > $$($(1)_DIR)/check_$$$$run.log 2>&1 \
	    || { grep -h "FAIL\|Error" $$($(1)_DIR)/check_$$$$run.log; status=1; }; \
	done; \
	grep -h "insertion delay\|worst port slack" $$($(1)_DIR)/check_*_*.log | tee $$@.new; \
	[ $$$$status -eq 0 ] && mv $$@.new $$@

.PHONY: $(2) $(2)-check $(2)-update
$(2): $$($(1)_FILES) $(2)-check

$(2)-check: $$($(1)_DIR)/check.log

# Only the abstract and the timing models are committed
$(2)-update: $(2)
	mkdir -p views
	cp $$($(1)_DIR)/$(1).lef $$($(1)_DIR)/$(1)_slow.lib $$($(1)_DIR)/$(1)_fast.lib views/
endef

$(eval $(call revision_views,whydah_ecc,views,$(VIEWS_DB),$(VIEWS_GDS)))
$(eval $(call revision_views,whydah_ecc_eco,views-eco,$(ECO_DB),$(ECO_GDS)))
$(eval $(call revision_views,whydah_ecc_eco1_metal,views-eco1-metal,$(METAL_DB),$(METAL_GDS)))

# The check must fail on views whose corners are swapped
swapped_views = VIEWS_MODE=func VIEWS_CORNER=fast VIEWS_LEF=$(whydah_ecc_DIR)/whydah_ecc.lef \
  VIEWS_SLOW_LIB=$(whydah_ecc_DIR)/whydah_ecc_fast.lib VIEWS_FAST_LIB=$(whydah_ecc_DIR)/whydah_ecc_slow.lib

.PHONY: views-check-test
views-check-test: $(whydah_ecc_FILES)
	! $(call views_run,$(swapped_views),scripts/check_views.tcl,$(whydah_ecc_DIR)/check_swapped.log)
	grep FAIL $(whydah_ecc_DIR)/check_swapped.log | head -5
	@echo "views-check-test: the swapped views failed"
