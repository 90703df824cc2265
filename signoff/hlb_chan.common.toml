# The timing audit of 1,200 ports took over an hour at 80,000 cells.
patience = 2

# MODES
[[mode]]
name = "func"
sdc = ["constraints/hlb_chan_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hlb_chan_shift.sdc"]

# PORT BUDGETS TOWARD THE TOP
[[timing.port]]
name = ["top_req*", "top_div_sync"]
modes = ["func"]
input_ns = [0.0, 0.476]

[[timing.port]]
name = ["top_cpl*_ready"]
modes = ["func"]
input_ns = [0.0, 0.400]

[[timing.port]]
name = ["top_cpl*_valid", "top_cpl*_tag*", "top_cpl*_rec*"]
modes = ["func"]
output_ns = [0.0, 0.476]

[[timing.port]]
name = ["top_credit*", "top_done*", "top_score*"]
modes = ["func"]
output_ns = [0.0, 0.670]

[[timing.port]]
name = ["ctl_rst_n"]
modes = ["func"]
output_ns = [0.0, 0.690]

[[timing.port]]
name = ["scan_en", "scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]

# MACROS
# The register files stand in the top's RTL, which the partition's bench simulates
[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["tb/models/fakeregfile_128x64.sv"]

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["top_cpl0_rec[22]", "top_cpl0_rec[23]", "top_cpl1_rec[22]", "top_cpl1_rec[23]"]
reason = "the completion record's partition field, bits [23:22], is 0 in the partition and filled in by the top"

[[allow]]
what = "unread_input"
names = ["pc*_sts[16]", "pc*_sts[17]", "pc*_sts[24]", "pc*_sts[25]"]
reason = "the score takes occupancy and throttle in steps of four, so their two low bits are not read"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after synthesis; the RTL ties scan_out low"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_cfg_n"]
modes = ["func"]
reason = "both resets assert asynchronously and release through the partition's reset synchronizers"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_cfg_n"]
modes = ["shift"]
reason = "in test mode the reset synchronizers pass the pins straight to the clears, and the tester holds them high through shift"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg.config_toggle", "u_cfg.error_request", "u_cfg.error_ack"]
reason = "toggles of the ring's handshakes between clk_cfg and clk_div2"

[[crossing]]
scheme = "qualified"
from = ["u_cfg.lat_shift_cfg", "u_cfg.avg_shift_cfg", "u_cfg.bank_aware_cfg", "u_cfg.error_sent"]
reason = "held words that the destination loads only after the synchronized toggle has changed"

# MUTANTS
[[mutants.keep]]
module = "hlb_divider"
reason = "the divided clock flops use blocking assignments so that divided-domain registers sample the values from before the core edge, as the silicon does; read without them the clocks race the core registers"
