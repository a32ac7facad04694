# dcg clocks and crossings

# Clocks
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Crossings between clk and pclk
# Data that crosses is held by the handshake. The clk side takes the request's index and data at c4, at least three clk
# periods after the pclk edge that launched them, since the request passes a two-stage synchronizer first; a bound of
# two clk periods (2000 ps, in every mode) leaves one period spare. The index drives the 80-way accumulator read
# multiplexer, which took 1002.7 ps at placement (top-place-taps5b).
set_max_delay 2000 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# The only register-to-register path from clk to pclk is the acknowledge toggle, u_clk_end.ack into the first stage of
# u_regfile.u_ack_sync: no reset crosses from clk to pclk, and the read data and error flag take the bound below. A
# bound of one clk period (1000 ps, in every mode), as on every other crossing, keeps the toggle's delay short against
# the pclk period, so that the pclk side sees the acknowledge within the synchronizer's two edges and at most one more.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# The register file shows the clk end's read data and error flag on prdata and pslverr without a pclk register. They
# are held from c4, and the master takes them at Q3, two pclk periods or more later. Against their 4000 ps budget
# outside, 5000 ps leaves the path one clk period, like every other crossing.
set_max_delay 5000 -ignore_clock_latency -from [get_clocks clk] -to [get_ports {prdata[*] pslverr}]
# A crossing into clk has no hold requirement, because the clk side takes the data cycles after it has settled.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
# Nor has a crossing into pclk, for the same reason.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]

# Asynchronous resets
# rst_n and presetn only reach the first stage of their synchronizers, which may resolve on either edge. Against their
# 4000 ps budget outside, 5000 ps leaves the wire to that stage one clk period, without claiming a phase relation.
set_max_delay 5000 -ignore_clock_latency -from [get_ports {rst_n presetn}]
# The first stage has no hold requirement on an asynchronous input.
set_false_path -hold -from [get_ports {rst_n presetn}]
