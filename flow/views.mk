VIEWS_DIR ?= $(BUILD)/views
PYTHON_EXE ?= python3
TOPMETAL2_CHECK := $(PYTHON_EXE) scripts/check_topmetal2.py
VIEWS_CHECK := python3 scripts/check_views.py

# each revision's signed-off database, layout, functional constraints and sign-off configuration
VIEWS_A_ODB ?= $(SIGNOFF_ODB)
VIEWS_A_GDS ?= $(SIGNOFF_GDS)
VIEWS_A_SDC := constraints/nbfe_func.sdc
VIEWS_A_CONFIG := signoff/nbfe.toml
VIEWS_A_REPORT ?= $(BUILD)/signoff/nbfe/report.json
VIEWS_B_ODB ?= $(ECO_B_RESULTS)/6_final.odb
VIEWS_B_GDS ?= $(ECO_B_RESULTS)/6_final.gds
VIEWS_B_SDC := constraints/nbfe_b_func.sdc
VIEWS_B_CONFIG := signoff/nbfe_b.toml
VIEWS_B_REPORT ?= $(BUILD)/signoff/nbfe_b/report.json

.PHONY: views views-a views-b check-views check-views-a check-views-b check-views-self-test \
	check-topmetal2 check-topmetal2-self-test density-report

views: timing-eco eco-b
	$(MAKE) --no-print-directory views-a views-b
	$(MAKE) --no-print-directory check-views

check-views: check-views-a check-views-b

# Every step is an OpenROAD process of its own, with one corner loaded, because with several corners the fast timing
# model gets the slow corner's clock-to-output. A corner writes its timing model and SPEF, the slow corner also the
# netlist and LEF, and a mode its constraints.
define revision_views
views-$(1): $(foreach corner,slow typ fast,$(VIEWS_DIR)/$(1)/nbfe_$(corner).lib) \
	$(VIEWS_DIR)/$(1)/nbfe_func.sdc $(VIEWS_DIR)/$(1)/nbfe_scan.sdc $(VIEWS_DIR)/$(1)/nbfe.gds

$(VIEWS_DIR)/$(1)/nbfe_%.lib: $(VIEWS_$(2)_ODB) $(VIEWS_$(2)_SDC) $(CONSTRAINTS) flow/views.tcl
	mkdir -p $$(@D)/logs
	NBFE_VIEWS_STEP=$$* NBFE_VIEWS_ODB=$(VIEWS_$(2)_ODB) NBFE_VIEWS_SDC=$(VIEWS_$(2)_SDC) NBFE_VIEWS_DIR=$$(@D) \
		openroad -exit -no_splash -threads $(NUM_CORES) -log $$(@D)/logs/$$*.log flow/views.tcl

$(VIEWS_DIR)/$(1)/nbfe_func.sdc: $(VIEWS_$(2)_ODB) $(VIEWS_$(2)_SDC) $(CONSTRAINTS) flow/views.tcl
	mkdir -p $$(@D)/logs
	NBFE_VIEWS_STEP=func NBFE_VIEWS_ODB=$(VIEWS_$(2)_ODB) NBFE_VIEWS_SDC=$(VIEWS_$(2)_SDC) NBFE_VIEWS_DIR=$$(@D) \
		openroad -exit -no_splash -threads $(NUM_CORES) -log $$(@D)/logs/func.log flow/views.tcl

$(VIEWS_DIR)/$(1)/nbfe_scan.sdc: $(VIEWS_$(2)_ODB) $(CONSTRAINTS) flow/views.tcl
	mkdir -p $$(@D)/logs
	NBFE_VIEWS_STEP=scan NBFE_VIEWS_ODB=$(VIEWS_$(2)_ODB) NBFE_VIEWS_SDC=constraints/nbfe_scan.sdc \
		NBFE_VIEWS_DIR=$$(@D) openroad -exit -no_splash -threads $(NUM_CORES) -log $$(@D)/logs/scan.log flow/views.tcl

$(VIEWS_DIR)/$(1)/nbfe.gds: $(VIEWS_$(2)_GDS)
	$(TOPMETAL2_CHECK) $$<
	mkdir -p $$(@D)/sources
	printf '%s  %s\nnbfe.gds\n' $$$$(sha256sum < $$< | cut -d' ' -f1) $$< > $$(@D)/sources/gds.txt
	cp $$< $$@

check-views-$(1):
	$(VIEWS_CHECK) --revision $(1) --views $(VIEWS_DIR)/$(1) --config $(VIEWS_$(2)_CONFIG) --report $(VIEWS_$(2)_REPORT)
endef

$(eval $(call revision_views,a,A))
$(eval $(call revision_views,b,B))

$(VIEWS_A_ODB) $(VIEWS_A_GDS) $(VIEWS_B_ODB) $(VIEWS_B_GDS):
	@echo "views: $@ is missing" >&2; exit 1

# the view check on a copy of revision A's views, each damaged in turn
check-views-self-test:
	$(VIEWS_CHECK) --revision a --views $(VIEWS_DIR)/a --config $(VIEWS_A_CONFIG) --report $(VIEWS_A_REPORT) \
		--self-test $(BUILD)/views_self_test

check-topmetal2:
	$(TOPMETAL2_CHECK) $(VIEWS_A_GDS)

check-topmetal2-self-test:
	$(TOPMETAL2_CHECK) --self-test $(BUILD)/topmetal2

# the kit's density rules on each revision's final layout, as figures for the chip's fill (scripts/density_report.sh)
density-report: timing-eco eco-b
	scripts/density_report.sh $(VIEWS_A_GDS) $(BUILD)/density/a $(NUM_CORES)
	scripts/density_report.sh $(VIEWS_B_GDS) $(BUILD)/density/b $(NUM_CORES)
