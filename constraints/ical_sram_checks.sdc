# ical statistics SRAM timing checks

# The SRAM's typical-only view also gives the setup and hold times at its
# inputs, and a -cell_delay derate does not reach them. Derate the checks as
# well, each toward the longer time: setup by the 50% of the late delays,
# hold by the 30% of the early delays. Both modes read this file after their
# own.
set_timing_derate -late -cell_check 1.50 [get_lib_cells */fakeram_256x64]
set_timing_derate -early -cell_check 1.30 [get_lib_cells */fakeram_256x64]
