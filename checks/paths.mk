# Worst paths and the unit picture of a routed layout, for the run records

PATHS_DB ?= $(FLOW_DIR)/final.odb
PATHS_DIR ?= $(CHECKS_DIR)/paths

# Output folder of a whole sign-off run of this layout, whose extraction is then read at each corner. Left empty,
# the flow's own extraction beside the database serves both corners.
PATHS_SIGNOFF ?=

ifneq ($(strip $(PATHS_SIGNOFF)),)
PATHS_SOURCE = sign-off
PATHS_FROM = the sign-off extraction of $(PATHS_SIGNOFF), SS.spef at the slow corner and FF.spef at the fast one
PATHS_SPEF_slow = $(PATHS_SIGNOFF)/parasitics/SS.spef
PATHS_SPEF_fast = $(PATHS_SIGNOFF)/parasitics/FF.spef
else
PATHS_SOURCE = flow
PATHS_FROM = the flow's extraction $(PATHS_DB:.odb=.spef) at both corners, since no sign-off run was given
PATHS_SPEF_slow = $(PATHS_DB:.odb=.spef)
PATHS_SPEF_fast = $(PATHS_DB:.odb=.spef)
endif

PATHS_ENV = CHECK_DB=$(PATHS_DB) CHECK_THREADS=$(CHECK_THREADS) CHECK_SPEF= PATHS_DIR=$(PATHS_DIR) \
	PATHS_SPEF_SOURCE=$(PATHS_SOURCE)
PATHS_REPORT = $(PATHS_DIR)/worst_paths.txt

.PHONY: worst-paths unit-picture

# One session for each corner; the report needs both sections with three paths each
worst-paths:
	@mkdir -p $(PATHS_DIR)
	@rm -f $(PATHS_REPORT) $(PATHS_DIR)/setup_slow.txt $(PATHS_DIR)/hold_fast.txt
	@status=0; for check in setup:slow hold:fast; do \
	  kind=$${check%:*}; corner=$${check#*:}; \
	  spef=$(PATHS_SPEF_slow); [ $$corner = fast ] && spef=$(PATHS_SPEF_fast); \
	  ( $(call run_script,$(PATHS_ENV) PATHS_CHECK=$$kind PATHS_SPEF=$$spef,scripts/worst_paths.tcl,\
	    $(PATHS_DIR)/$${kind}_$$corner.log,worst-paths) ) || status=1; \
	done; [ $$status -eq 0 ] || exit 1
	@{ echo "Worst paths of $(PATHS_DB)"; \
	  echo "Parasitics from $(PATHS_FROM)"; \
	  echo; cat $(PATHS_DIR)/setup_slow.txt $(PATHS_DIR)/hold_fast.txt; } > $(PATHS_REPORT).new
	@for section in "setup, slow corner" "hold, fast corner"; do \
	  grep -q "^$$section, mode func" $(PATHS_REPORT).new || { echo "worst-paths: no section $$section"; exit 1; }; \
	done
	@[ $$(grep -c '^path [0-9]' $(PATHS_REPORT).new) -eq 6 ] || { echo "worst-paths: not three paths a section"; exit 1; }
	@mv $(PATHS_REPORT).new $(PATHS_REPORT)
	@echo "worst-paths: wrote $(PATHS_REPORT)"

# Unit picture from the DEF that the flow writes beside the database
UNITS_DEF ?= $(PATHS_DB:.odb=.def)
UNITS_PICTURE = $(PATHS_DIR)/units.png

unit-picture:
	@mkdir -p $(PATHS_DIR)
	@[ -f $(UNITS_DEF) ] || { echo "unit-picture: no DEF $(UNITS_DEF)"; exit 1; }
	@[ ! $(PATHS_DB) -nt $(UNITS_DEF) ] || { echo "unit-picture: $(UNITS_DEF) is older than $(PATHS_DB)"; exit 1; }
	@rm -f $(UNITS_PICTURE)
	@UNITS_DEF=$(UNITS_DEF) UNITS_PICTURE=$(UNITS_PICTURE) $(STREAM) scripts/unit_picture.py > $(PATHS_DIR)/units.log 2>&1; \
	  status=$$?; cat $(PATHS_DIR)/units.log; [ $$status -eq 0 ] && [ -s $(UNITS_PICTURE) ]
