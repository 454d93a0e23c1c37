include = ["signoff/rxdsp.limits.toml", "signoff/bumps.toml"]
name = "rxdsp_a1"
design = "build/a1/design.json"
# a flat block of about 120,000 cells: every tool gets three times its time-out
patience = 3

# A1 is the routed A0 database with two changes wired from spare cells.
# files.synth is the patched RTL synthesized afresh, which equiv compares
# with the A1 netlist.
[files]
synth = "build/a1/synth/rxdsp.v"
def = "build/rxdsp_a1/rxdsp_a1.def"
gds = "build/rxdsp_a1/rxdsp_a1.gds"

# Only wires and vias may change: every cell of A0, fill and taps included,
# stays where it was, and the pins and outline with it. The changes route on
# the signal layers, M1 to M7, and the layers above them, which carry only
# the supply grid, stay as they are, so their masks are reused.
[frozen]
start = "build/rxdsp/15_fill.def"
keep = ["placement", "base_layers", "pins", "outline"]
layers = ["V7", "M8", "V8", "M9"]

[[mode]]
name = "func"
sdc = ["constraints/rxdsp_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rxdsp_shift.sdc"]

# ports
# Every port is driven by a neighbour's BUFx4 and every output drives 4 fF.
# The scan ports take 3 ns against the shift clocks and 100 ps in function,
# where they are tied off or unread. In the shift mode the other ports keep
# their functional budgets.
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.1]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.1]

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 3.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 3.0]

[[timing.port]]
name = "scan_en"
modes = ["shift"]
input_ns = [0.0, 3.0]

[[timing.port]]
name = "adc_*"
modes = ["shift"]
input_ns = [0.0, 0.250]

[[timing.port]]
name = "tx_*"
modes = ["shift"]
input_ns = [0.0, 0.320]

[[timing.port]]
name = "pcs_*"
modes = ["shift"]
output_ns = [0.0, 0.280]

[[timing.port]]
name = "cfg_*"
modes = ["shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

[[macro]]
name = "fakeregfile_32x46"
model = ["tb/models/fakeregfile_32x46.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in and stitched by location after synthesis"

# register bridge
[[crossing]]
scheme = "synchroniser"
from = ["u_bridge_cfg.request", "u_bridge_dsp.ack_level"]
reason = "request and acknowledge levels of the four-phase handshake, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_bridge_cfg.held_write", "u_bridge_cfg.held_addr", "u_bridge_cfg.held_wdata"]
reason = "held while the request is up; clk_dsp loads them only once the synchronized request is seen"

[[crossing]]
scheme = "qualified"
from = ["u_bridge_dsp.read_data"]
reason = "held while the acknowledge is up; cfg_clk loads it only once the synchronized acknowledge is seen"

# resets
[[crossing]]
scheme = "reset"
from = ["rst_dsp_n", "rst_cfg_n"]
modes = ["func"]
reason = "asynchronous reset pins, each filtered and released through its own synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_reset.dsp_release"]
reason = "clk_dsp reset release, made in cfg_clk, through a two-flop synchronizer; in shift mode its output is not selected, but the chain stays"

# The widest register holds 18 bits (an echo accumulator), so the register
# port's write data above bit 17 reaches no register. The port keeps its 32
# bits, as the register protocol defines them.
[[allow]]
what = "unread_input"
names = ["cfg_wdata[18]", "cfg_wdata[19]", "cfg_wdata[20]", "cfg_wdata[21]", "cfg_wdata[22]", "cfg_wdata[23]", "cfg_wdata[24]", "cfg_wdata[25]", "cfg_wdata[26]", "cfg_wdata[27]", "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]"]
reason = "no register is wider than 18 bits; the upper write-data bits of the 32-bit register port are ignored, as the interface states"

# A1 bench
# A bench takes twelve runs at most. The A1 design file names the two A1
# runs and ten A0 cases with the new fields held at their reset values, and
# the other two A0 cases run here, for coverage and mutants.
[[extra_bench]]
top = "rxdsp_tb"
files = ["tb/rxdsp_tb.sv"]
timescale = "1ns/1fs"
plusargs = ["+test=converge +hold_a1_fields", "+test=collide +hold_a1_fields"]

# hand-off views: each committed view must equal the one that make views
# has just built (the parasitics are not committed)
[[rebuilt]]
committed = "views/rxdsp_a1/*.lef"
built = "build/rxdsp_a1/views/*.lef"

[[rebuilt]]
committed = "views/rxdsp_a1/*.lib"
built = "build/rxdsp_a1/views/*.lib"

[[rebuilt]]
committed = "views/rxdsp_a1/*.sdc"
built = "build/rxdsp_a1/views/*.sdc"

[[rebuilt]]
committed = "views/rxdsp_a1/*.gz"
built = "build/rxdsp_a1/views/*.gz"


# faults of the A1 fields, each one line of the patched RTL in build/a1/rtl
# (make a1-rtl first): the threshold compare with one bit wrong, caught by
# a1_threshold, and input a of a read-back gate stuck at 0, caught by the
# first read of the field with the bit set
[[fault]]
name = "threshold_bit0_high"
build = "sh tests/cases/a1_fault.sh threshold_bit0_high"
fails = "bench"

[[fault]]
name = "emag_bit4_dropped"
build = "sh tests/cases/a1_fault.sh emag_bit4_dropped"
fails = "bench"

[[fault]]
name = "emag_bit5_dropped"
build = "sh tests/cases/a1_fault.sh emag_bit5_dropped"
fails = "bench"

[[fault]]
name = "emag_bit7_dropped"
build = "sh tests/cases/a1_fault.sh emag_bit7_dropped"
fails = "bench"

[[fault]]
name = "threshold_readback_1"
build = "sh tests/cases/a1_fault.sh threshold_readback_1"
fails = "bench"

[[fault]]
name = "threshold_readback_2"
build = "sh tests/cases/a1_fault.sh threshold_readback_2"
fails = "bench"

[[fault]]
name = "threshold_readback_3"
build = "sh tests/cases/a1_fault.sh threshold_readback_3"
fails = "bench"

[[fault]]
name = "limit_readback"
build = "sh tests/cases/a1_fault.sh limit_readback"
fails = "bench"
