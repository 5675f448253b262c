# Timing views of the kit for the OpenROAD stages, sourced once the technology is loaded.
set_thread_count $::env(THREADS)

define_corners slow fast
read_liberty -corner slow $::env(STDCELL_SLOW_LIB)
read_liberty -corner fast $::env(STDCELL_FAST_LIB)
foreach macro $::env(SRAM_MACROS) {
    read_liberty -corner slow $::env(SRAM_DIR)/lib/${macro}_slow_1p08V_125C.lib
    read_liberty -corner fast $::env(SRAM_DIR)/lib/${macro}_fast_1p32V_m55C.lib
}

