# The partition's timing audit took over an hour; the top has twice its ports.
patience = 3

# MODES
[[mode]]
name = "func"
sdc = ["constraints/hlb_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hlb_top_shift.sdc"]

# PORT BUDGETS
[[timing.port]]
name = ["ctl*_rst_n"]
modes = ["func"]
output_ns = [0.0, 0.670]

[[timing.port]]
name = ["scan_en", "scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]

# MACROS
[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["tb/models/fakeregfile_128x64.sv"]

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["rq*_req_hdr[0]", "rq*_req_hdr[1]", "rq*_req_hdr[2]", "rq*_req_hdr[3]", "rq*_req_hdr[4]", "rq*_req_hdr[39]", "rq*_req_hdr[46]", "rq*_req_hdr[47]"]
reason = "the header's address bits [4:0] (32-byte access) and [47:46] are ignored, and address bit 39 affects nothing, as the interface specification gives them"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after synthesis; the RTL ties scan_out low"

# CROSSINGS
[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_cfg_n"]
to = ["u_chan*.rst_core_n", "u_chan*.rst_cfg_n"]
reason = "each partition takes the raw resets at its pins and releases them through its own reset synchronizers, which its own sign-off checks"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_cfg_n"]
modes = ["func"]
reason = "both resets assert asynchronously and release through the top's reset synchronizers"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_cfg_n"]
modes = ["shift"]
reason = "in test mode the reset synchronizers pass the pins straight to the clears, and the tester holds them high through shift"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg.mask_toggle", "u_cfg.refresh_request", "u_cfg.refresh_ack"]
reason = "toggle and four-phase handshakes of the ring between clk_cfg and clk_core"

[[crossing]]
scheme = "qualified"
from = ["u_cfg.mask_armed", "u_cfg.mask_index_cfg", "u_cfg.mask_value_cfg", "u_cfg.pin_carried", "u_cfg.enable_carried", "u_cfg.hysteresis_carried", "u_cfg.read_index_carried", "u_cfg.mask_fetched", "u_cfg.error_fetched"]
reason = "held words that the other side loads only after the synchronized toggle or request has changed"

# MUTANTS
[[mutants.keep]]
module = "hlb_divider"
reason = "the divided clock flops use blocking assignments so that divided-domain registers sample the values from before the core edge, as the silicon does; read without them the clocks race the core registers"
