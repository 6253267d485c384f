# Area table of a synthesized netlist and a final layout, by unit and by kind

TABLE_DB ?= $(FLOW_DIR)/final.odb
TABLE_NETLIST ?= $(NETLIST)
TABLE_OUT ?= $(CHECKS_DIR)/area
TABLE_SDC ?= $(SDC_FILE)

# Fast-corner parasitics for the hold buffers' clock arrivals; the flow's own extraction unless a sign-off run's
# FF.spef is given
TABLE_SPEF ?= $(TABLE_DB:.odb=.spef)

TABLE_ENV = PLATFORM_DIR=$(PLATFORM_DIR) TABLE_OUT=$(TABLE_OUT) TABLE_THREADS=$(CHECK_THREADS)

.PHONY: area-table

area-table:
	@mkdir -p $(TABLE_OUT)
	@rm -f $(TABLE_OUT)/area.csv $(TABLE_OUT)/area.txt $(TABLE_OUT)/netlist.* $(TABLE_OUT)/final.*
	@( $(call run_script,$(TABLE_ENV) TABLE_LAYOUT=netlist TABLE_INPUT=$(TABLE_NETLIST),scripts/area_table.tcl,\
	  $(TABLE_OUT)/netlist.log,area-table) )
	@( $(call run_script,$(TABLE_ENV) TABLE_LAYOUT=final TABLE_INPUT=$(TABLE_DB) TABLE_SDC=$(TABLE_SDC) \
	  TABLE_SPEF=$(TABLE_SPEF),scripts/area_table.tcl,$(TABLE_OUT)/final.log,area-table) )
	@for layout in netlist final; do \
	  [ -s $(TABLE_OUT)/$$layout.csv ] && [ -s $(TABLE_OUT)/$$layout.txt ] || { echo "area-table: no $$layout table"; exit 1; }; \
	done
	@grep -q '^Hold buffers on SRAM inputs' $(TABLE_OUT)/final.txt || { echo "area-table: no SRAM section"; exit 1; }
	@{ echo "layout,unit,kind,cells,area_um2"; grep -hv '^hold,' $(TABLE_OUT)/netlist.csv $(TABLE_OUT)/final.csv; \
	  echo; echo "hold,launch,capture,end_pin,buffers"; grep -h '^hold,' $(TABLE_OUT)/final.csv; } > $(TABLE_OUT)/area.csv
	@cat $(TABLE_OUT)/netlist.txt $(TABLE_OUT)/final.txt > $(TABLE_OUT)/area.txt
	@echo "area-table: wrote $(TABLE_OUT)/area.csv and $(TABLE_OUT)/area.txt"
