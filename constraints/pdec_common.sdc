# Kirk-PDEC shared constraints

# Port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Clock slew
# Every pin of the clock trees is held to the clock-pin slew limit of the sign-off rules (60 ps), at every
# corner, so that the tree is built to meet it at the slow corner.
set_max_transition 60 -clock_path [all_clocks]

# Clock uncertainty
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM macros have a typical view only, so their delays carry a 10% derate each way.
set sram_cells [get_lib_cells {*/fakeregfile_64x64 */fakeregfile_128x64 */fakeram7_256x32}]
set_timing_derate -cell_delay -early 0.90 $sram_cells
set_timing_derate -cell_delay -late 1.10 $sram_cells

# Decoder to fabric crossings
# Every clk to hclk path ends in a two-flop synchronizer or in held read data that a synchronized
# acknowledge qualifies. Bound it to one decoder period instead of timing it as synchronous.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
# Hold is not checked between asynchronous clocks.
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]

# Fabric to decoder crossings
# Every hclk to clk path ends in a two-flop synchronizer or in held request data that a synchronized
# request qualifies. Bound it to one decoder period instead of timing it as synchronous.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
# Hold is not checked between asynchronous clocks.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
