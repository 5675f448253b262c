# COMMON
DESIGN := jd_solver
THREADS ?= 6
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
STDCELL_SLOW_LIB := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
STDCELL_FAST_LIB := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
TECH_LEF := $(KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef
STDCELL_LEF := $(KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef
SRAM_DIR := $(KIT)/sg13g2_sram
SRAM_MACROS := RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
# Inputs bounded by set_max_delay instead of an input delay
ASYNCHRONOUS_INPUTS := rst_n rst_cfg_n
FUNC_SDC := flow/constraints/jd_solver_func.sdc
SHIFT_SDC := flow/constraints/jd_solver_shift.sdc
COMMON_VARS := DESIGN THREADS STDCELL_SLOW_LIB STDCELL_FAST_LIB TECH_LEF STDCELL_LEF SRAM_DIR SRAM_MACROS

# SYNTHESIS
# Cells that synthesis must not pick: scan flops, gates and latches come from later stages, the
# rest are fill, antenna, hold or bus cells.
DONT_USE := sg13g2_dfrbp_1 sg13g2_dfrbp_2 sg13g2_sdf* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold \
	sg13g2_dl* sg13g2_ebufn_* sg13g2_einvn_* sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*
CLOCK_GATE_MIN_FLOPS := 16
ABC_SCRIPT := $(FLOW_HOME)/scripts/abc_area.script
ABC_DRIVER := sg13g2_buf_4
ABC_LOAD_PF := 0.006
SYNTH_VARS := DONT_USE CLOCK_GATE_MIN_FLOPS ABC_SCRIPT ABC_DRIVER ABC_LOAD_PF

# FLOORPLAN
CORE_UTILIZATION := 53
DIE_ASPECT := 1.6
CORE_MARGIN := 20
MACRO_HALO := 20
ISLAND_WEST_OFFSET := 100
ROUTING_LAYERS := Metal2-Metal5
FLOORPLAN_VARS := CORE_UTILIZATION DIE_ASPECT CORE_MARGIN MACRO_HALO ISLAND_WEST_OFFSET ROUTING_LAYERS

# SCAN
SCAN_CHAINS := 8
SCAN_VARS := SCAN_CHAINS

# POWER GRID
STRAP_TM1_WIDTH := 6.0
STRAP_TM1_PITCH := 100.0
# Assumed chip grid: TopMetal2 straps of each net every CHIP_GRID_PITCH um
CHIP_GRID_PITCH := 150
PDN_VARS := STRAP_TM1_WIDTH STRAP_TM1_PITCH

# PLACEMENT
PLACE_DENSITY := 0.60
PLACE_TIMING_DRIVEN := 1
LAYER_ADJUSTMENT := Metal2=0.65 Metal3=0.5 Metal4=0.15 Metal5=0.15
# Repair picks no hold, latch, fill or bus cells here
REPAIR_DONT_USE := sg13g2_sighold sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_dfrbp_* sg13g2_sdf* sg13g2_dl* \
	sg13g2_ebufn_* sg13g2_einvn_* sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*
PLACE_VARS := PLACE_DENSITY PLACE_TIMING_DRIVEN LAYER_ADJUSTMENT REPAIR_DONT_USE

export $(COMMON_VARS) $(SYNTH_VARS) $(FLOORPLAN_VARS) $(SCAN_VARS) $(PDN_VARS) $(PLACE_VARS) FUNC_SDC SHIFT_SDC CHIP_GRID_PITCH ASYNCHRONOUS_INPUTS
