# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# MACROS
[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_256x34"

# SCAN
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps in scan flip-flops after the floorplan and stitches the chains after global placement"

# CROSSINGS
# The shift mode only shifts the chains, and sign-off does not search it for crossings. An entry for it would
# match nothing and fail, so the resets have an entry for func alone.
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.request", "u_regs.ack", "u_core_reset.synced_n"]
reason = "the request and acknowledge levels of the four-phase handshake, and the core's reset state seen by the APB side, each cross through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_apb.request_address", "u_apb.request_wdata", "u_apb.request_write"]
reason = "address, write data and direction are held stable while the request is high, and the core loads them only after its synchronized request rises"

[[crossing]]
scheme = "qualified"
from = ["u_regs.rdata"]
reason = "the read data is held stable while the acknowledge is high, and the APB side loads prdata only after its synchronized acknowledge rises"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_n", "apb_presetn"]
reason = "each reset port is asynchronous and reaches its own domain only through that domain's two-flop reset synchronizer"

# UNREAD INPUTS
[[allow]]
what = "unread_input"
names = [
  "apb_paddr[0]", "apb_paddr[1]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]",
  "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]",
  "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"
]
reason = "registers are addressed by 32-bit word and hold at most 18 writable bits, so the byte offset and the upper write data bits are ignored, as the interface note states"

# COVERAGE
[[coverage.exclude]]
module = "gae_schedule_pkg"
reason = "generated constant tables and the functions that look them up, all evaluated at elaboration"

[[coverage.exclude]]
module = "gae_datapath"
text = ["return value_time(N"]
reason = "a constant function that looks up copy delays in the schedule at elaboration"
