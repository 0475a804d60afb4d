VIEWS_DIR ?= $(BUILD)/views
VIEWS_ODB ?= $(FINAL_ODB)
VIEWS_GDS ?= $(FINAL_GDS)
VIEW_CORNERS := slow fast typ
VIEW_LIBS := $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/nbfe_$(corner).lib)

PYTHON_EXE ?= python3
TOPMETAL2_CHECK := $(PYTHON_EXE) scripts/check_topmetal2.py

.PHONY: views write-views check-topmetal2 check-topmetal2-self-test

views: final
	$(TOPMETAL2_CHECK) $(VIEWS_GDS)
	$(MAKE) --no-print-directory write-views $(VIEWS_DIR)/nbfe.gds

write-views: $(VIEW_LIBS)

# each corner's timing model and SPEF in a session of its own, which for the slow corner also writes SDC, netlist and LEF
$(VIEWS_DIR)/nbfe_%.lib: $(VIEWS_ODB) flow/views.tcl $(CONSTRAINTS)
	mkdir -p $(VIEWS_DIR)/logs
	NBFE_VIEWS_CORNER=$* NBFE_VIEWS_ODB=$(VIEWS_ODB) NBFE_VIEWS_DIR=$(VIEWS_DIR) \
		openroad -exit -no_splash -threads $(NUM_CORES) -log $(VIEWS_DIR)/logs/$*.log flow/views.tcl

$(VIEWS_ODB) $(VIEWS_GDS):
	@echo "views: $@ is missing" >&2; exit 1

$(VIEWS_DIR)/nbfe.gds: $(VIEWS_GDS)
	mkdir -p $(VIEWS_DIR)
	cp $< $@

check-topmetal2:
	$(TOPMETAL2_CHECK) $(VIEWS_GDS)

check-topmetal2-self-test:
	$(TOPMETAL2_CHECK) --self-test $(BUILD)/topmetal2
