include = ["signoff/spmspv_engine.limits.toml", "signoff/spmspv_engine.bumps.toml"]
design = "designs/spmspv_engine.json"
patience = 3

[files]
synth = "build/spmspv_engine/synth/spmspv_engine.v"
def = "build/spmspv_engine/pnr/results/asap7/spmspv_engine/base/6_final.def"
gds = "build/spmspv_engine/pnr/results/asap7/spmspv_engine/base/6_final.gds"

# tile, hardened
[[macro]]
name = "spmspv_tile"
lef = "build/spmspv_tile/views/spmspv_tile.lef"
gds = "build/spmspv_tile/pnr/results/asap7/spmspv_tile/base/6_final.gds"
report = "build/signoff/spmspv_tile/report.json"
lib = { slow = "build/spmspv_tile/views/spmspv_tile_SS.lib", typical = "build/spmspv_tile/views/spmspv_tile_TT.lib", fast = "build/spmspv_tile/views/spmspv_tile_FF.lib" }

# memories inside the tile
[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

# pll, black box
[[macro]]
name = "core_pll"
lef = "views/core_pll.lef"
lib = { slow = "views/core_pll_SS.lib", typical = "views/core_pll_TT.lib", fast = "views/core_pll_FF.lib" }
model = ["models/core_pll.sv"]

# modes
[[mode]]
name = "func"
sdc = ["constraints/spmspv_engine.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/spmspv_engine.sdc"]

# the data and apb ports keep their budgets in shift, on clk_scan
[[timing.port]]
name = "mat_*"
modes = ["shift"]
input_ns = [0.0, 0.555]
output_ns = [0.0, 0.555]

[[timing.port]]
name = "vec_*"
modes = ["shift"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]

[[timing.port]]
name = "res_*"
modes = ["shift"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

[[timing.port]]
name = "apb_*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# drivers, loads and the scan budgets
[[timing.port]]
name = "scan_*"
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# pll lock and resets
[[crossing]]
scheme = "synchroniser"
from = ["u_pll.lock"]
to = ["u_pll_control.u_lock_sync.*"]
reason = "lock is asynchronous to pclk"

[[crossing]]
scheme = "other"
from = ["u_pll.lock", "u_pll_control.hold"]
to = ["spine_rst_n"]
modes = ["func"]
reason = "a lost lock or a divider change asserts the core reset through the reset synchronizer's clear, which feeds the spine reset register; the release is synchronized"

[[crossing]]
scheme = "other"
from = ["rst_n", "u_pll.lock", "u_pll_control.hold"]
to = ["u_load_demux.u_port_gate.*", "u_vector_broadcast.u_port_gate.*", "u_merge.u_port_gate.*"]
modes = ["func"]
reason = "the core reset synchronizer's output clears the two registers of each port gate, so mat_ready, vec_ready and res_valid drop at the assertion; the gates feed only their pin and each other, and reopen synchronously, since the clear is released on clk_core and each gate follows its unit's reset register"

[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn", "u_pll.lock", "u_pll_control.hold"]
modes = ["func"]
reason = "rst_n, presetn, a lost lock and the divider hold assert their domain's reset through the clear of a reset synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n", "presetn", "u_pll.lock", "u_pll_control.hold"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers and removes lock and hold from the core reset, and the tester holds both reset ports steady while it shifts"

# apb to core
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.cmd_req"]
reason = "the command request toggles once per command and is held until the acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.cmd_bits"]
reason = "the command bits are held from the request toggle to the acknowledge and are used only when the synchronized request changes"

# core to apb
[[crossing]]
scheme = "synchroniser"
from = ["u_core_control.cmd_ack", "u_core_control.sum_exception", "u_core_control.running", "u_load_demux.swap_status", "u_load_demux.active_buffer", "u_core_reset_sync.stage[1]"]
reason = "the acknowledge toggle and status bits; the acknowledge leaves two core cycles after the state it reports and the swap status falls two core cycles after the active buffer changes, which the one-period bound on each path keeps in order, and the other bits are each read alone"

[[crossing]]
scheme = "other"
from = ["u_core_control.counter_copy"]
to = ["u_apb_regs.apb_prdata"]
reason = "the snapshot copies are written two core cycles before the acknowledge leaves and are held until the next snapshot, which software cannot request before it has seen the acknowledge, or until a core reset rewrites them to zero, so a read that meets the reset's assertion returns an unpredictable value"

# test
[[crossing]]
scheme = "static"
from = ["test_mode"]
reason = "test_mode is held by the tester for the whole test"

[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["u_tile_*.scan_in"]
modes = ["func"]
reason = "each top chain starts in its tile, whose scan flops take scan_in only with scan_en high; in func mode scan_en is low, and the tester drives scan_in only in shift mode, where it is timed against the scan clock"

# inputs
[[allow]]
what = "unread_input"
names = ["apb_pwdata[6]", "apb_pwdata[7]", "apb_pwdata[8]", "apb_pwdata[9]", "apb_pwdata[10]", "apb_pwdata[11]", "apb_pwdata[12]", "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "no register takes more than bits 5 to 0 of a write (CTRL bits 3 to 0, PLL_DIV bits 5 to 0); the other bits of a write are ignored, as the interface specification's register map states"

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched after placement, and scan_en only shifts them"

# coverage
[[coverage.exclude]]
module = "spmspv_accumulate"
text = ["default: begin"]
reason = "the drain state has five codes in three bits, and every state assignment names one of them, so the default arm only returns an unused code to IDLE"

# planted faults, each caught by the bench
[[fault]]
patch = "tests/faults/same_row_interlock.patch"
fails = "bench:run/test=hazards,exception_finite"

[[fault]]
patch = "tests/faults/two_cycle_grant.patch"
fails = "bench:run/test=hazards,exception_finite"

[[fault]]
patch = "tests/faults/core_reset_ports_open.patch"
fails = "bench:run/test=core_reset,exception_core_reset,core_reset_pulse"

[[fault]]
patch = "tests/faults/core_reset_ports_reopen.patch"
fails = "bench:run/test=core_reset,exception_core_reset,core_reset_pulse"

[[fault]]
patch = "tests/faults/apb_reset_ready.patch"
fails = "bench:run/test=apb_reset,exception_apb_reset"

[[fault]]
patch = "tests/faults/ports_open_without_start.patch"
fails = "bench:run/test=core_reset,exception_core_reset,core_reset_pulse"

[[fault]]
patch = "tests/faults/swap_marker_mid_vector.patch"
fails = "bench:run/test=swap_uneven"

[[fault]]
patch = "tests/faults/swap_marker_open_packet.patch"
fails = "bench:run/test=swap_mid_packet"

[[fault]]
patch = "tests/faults/tile_swap_at_pointer.patch"
fails = "bench:run/test=swap_uneven"

[[fault]]
patch = "tests/faults/exception_clear_wins.patch"
fails = "bench:run/test=backpressure,exception_race"

[[fault]]
patch = "tests/faults/exception_entry_one.patch"
fails = "bench:run/test=arith,exception_inf,exception_nan"

[[fault]]
patch = "tests/faults/exception_lost_reset.patch"
fails = "bench:run/test=core_reset,exception_core_reset,core_reset_pulse"

[[fault]]
patch = "tests/faults/exception_offered_beat.patch"
fails = "bench:run/test=backpressure,exception_race"
