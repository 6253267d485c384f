# Release 4.0: release 3.0 with parity on the texel store, an error log on APB and an interrupt
# Its source is release 3.0's copy (the 1.0 files with the eco/, grade/ and power/ patches and the modules of
# area/rtl/), with the modules of parity/rtl/ added, the patches of parity/ applied over them, the model of the
# 256x34 SRAM among the cell models, a design file at 1.0 ns and the settings of flow/config_4_0.mk. It builds in a
# folder of its own.

PARITY_DIR ?= build/parity
PARITY_MODULES = $(AREA_MODULES) $(sort $(wildcard parity/rtl/*.v))
PARITY_LATE_PATCHES = $(sort $(wildcard parity/*.patch))
PARITY_CELLS = $(sort $(wildcard parity/cells/*.v))
PARITY_PERIOD_NS = 1.0
PARITY_SETTINGS = flow/config_4_0.mk
PARITY_SDC = constraints/func_4_0.sdc
PARITY_INCLUDE = parity/parity.mk
PARITY_SPARES = doc/spare_cells_4_0.csv

PARITY_COPY_PATCHES = $(AREA_COPY_PATCHES)
$(eval $(call release_copy,PARITY,parity))
