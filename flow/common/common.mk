THREADS ?= 8

export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
CELL_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell
SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

export TECH_LEF := $(PLATFORM_DIR)/lef/sg13g2_tech.lef
export CELL_LEF := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
SRAMS := RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist
export SRAM_LEFS := $(foreach sram,$(SRAMS),$(SRAM_DIR)/lef/$(sram).lef)
export CELL_GDS := $(CELL_DIR)/gds/sg13g2_stdcell.gds
export SRAM_GDS := $(foreach sram,$(SRAMS),$(SRAM_DIR)/gds/$(sram).gds)
export KLAYOUT_TECH := $(PLATFORM_DIR)/sg13g2.lyt
export LAYER_MAP := $(PLATFORM_DIR)/sg13g2.map
# the SRAMs' layouts hold empty bit-cell placeholders
export GDS_ALLOW_EMPTY := RM_IHPSG13_\dP_BITKIT_.*

# repair corners, and the corners of the partition's timing views
export CORNERS := slow fast
export VIEW_CORNERS := slow typ fast

# Sign-off times the cells on the platform's Liberty, revision 0.1.3, and not on the kit's
# newer 0.1.4, so synthesis, repair and the views read the platform's too. For the SRAMs it
# reads the kit's files, or copies equal to them byte for byte, since the platform's copies
# quote one capacitance limit as a string.
CELL_LIB_DIR := $(PLATFORM_DIR)/lib
export SLOW_LIB_FILES := $(CELL_LIB_DIR)/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_slow_1p08V_125C.lib)
export FAST_LIB_FILES := $(CELL_LIB_DIR)/sg13g2_stdcell_fast_1p32V_m40C.lib \
	$(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_fast_1p32V_m55C.lib)
export TYP_LIB_FILES := $(CELL_LIB_DIR)/sg13g2_stdcell_typ_1p20V_25C.lib \
	$(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_typ_1p20V_25C.lib)

# kept out of synthesis: clock gates and hold cells are placed by hand or by repair, scan flops by the scan step
SYNTH_DONT_USE := sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdf* sg13g2_dl* sg13g2_dlygate*
