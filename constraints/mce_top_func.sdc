# Top constraints, functional mode

# Clocks
# The shift clocks are idle in this mode, and the tile clock muxes select clk_core.
create_clock -name clk_core -period 888 -waveform {0 444} [get_ports clk_core]
create_clock -name clk_reg -period 4000 -waveform {0 2000} [get_ports clk_reg]

# Hold the test controls inactive
set_case_analysis 0 [get_ports test_mode]
# Scan enable low outside test
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] mce_top_boundary.sdc]

# Asynchronous resets
# Both resets are asserted and released at any time and enter through their domain's synchroniser, so only their delay to the first stage is bounded, to one core period.
set_max_delay -ignore_clock_latency 888 -from [get_ports {rst_core_n rst_reg_n}]
# No hold check on an asynchronous input
set_false_path -hold -from [get_ports {rst_core_n rst_reg_n}]

# Register handshake between clk_reg and clk_core
# The request and acknowledge cross through synchronisers, and the address, data and read result are held while they do, so each crossing is bounded to one core period instead of timed between unrelated clocks.
set_max_delay -ignore_clock_latency 888 -from [get_clocks clk_reg] -to [get_clocks clk_core]
# The acknowledge and the read result return the same way
set_max_delay -ignore_clock_latency 888 -from [get_clocks clk_core] -to [get_clocks clk_reg]
# No hold check between unrelated clocks
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk_core]
# No hold check on the return crossing either
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_reg]

# Lockup latches
# The synthesized netlist has no lockup latches yet, so the exception is made only once the chains are stitched.
# Scan ports that meet a clk_reg flop at a chain's end keep the handshake bound above.
if {[llength [all_registers -level_sensitive]] > 0} {
  # Every latch in the top is a scan lockup latch, and each feeds only a scan input. scan_en is low at every edge of this mode (the testbench fails a run otherwise), so no flop takes those inputs, and shift mode times the paths. A group 2 exit latch is open while its tile's clock is high, and that clock leads the top's by the tile's insertion delay, so its hold check here failed by 150 to 230 ps on a path that carries no data in this mode.
  set_false_path -hold -from [all_registers -level_sensitive]
}
