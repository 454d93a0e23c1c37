kind = "block"
kit = "asap7"
cells = 170000                     # twice the planned 85,000 placed cells

[limits]
ir_drop_pct = 2                    # each rail

[routing]
top_layer = "M7"                   # signal on M1 to M7
top_supply_layer = "M9"            # supply straps on M8 and M9

[power]
corner = "SS"
macro_mw.fakeregfile_32x46 = 1.2
macro_mw.fakeregfile_64x64 = 2.0

[timing]
max_delay_ns = 0.711               # crossings and asynchronous inputs, one clk_dsp period

# functional clocks
[[timing.clock]]
name = "clk_dsp"
modes = ["func"]
period_ns = 0.711                  # 1.40625 GHz
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.021]

# scan shift clocks
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.021]

# adc, west
[[timing.port]]
name = "adc_*"
modes = ["func"]
input_ns = [0.0, 0.250]

# transmit symbols, north
[[timing.port]]
name = "tx_*"
modes = ["func"]
input_ns = [0.0, 0.320]

# pcs, east
[[timing.port]]
name = "pcs_*"
modes = ["func"]
output_ns = [0.0, 0.280]

# register port, south
[[timing.port]]
name = "cfg_req"
modes = ["func"]
input_ns = [0.0, 4.5]

[[timing.port]]
name = "cfg_we"
modes = ["func"]
input_ns = [0.0, 4.5]

[[timing.port]]
name = "cfg_addr*"
modes = ["func"]
input_ns = [0.0, 4.5]

[[timing.port]]
name = "cfg_wdata*"
modes = ["func"]
input_ns = [0.0, 4.5]

[[timing.port]]
name = "cfg_rdata*"
modes = ["func"]
output_ns = [0.0, 4.5]

[[timing.port]]
name = "cfg_ack"
modes = ["func"]
output_ns = [0.0, 4.5]

# payload at line rate: 326 x 10 bits every 450 cycles
[[goal]]
figure = "bench_payload_gbps"
min = 10.18

# outline fixed at RTL freeze: a 1.6:1 rectangle at 60% starting utilization,
# 234.414 x 148.500 um
[[goal]]
figure = "die_area_um2"
min = 34805
max = 34815
