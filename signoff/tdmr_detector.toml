include = "signoff/tdmr_detector.limits.toml"
design = "design.json"

[files]
synth = "build/tdmr_detector/synth.v"
odb = "build/tdmr_detector/final.odb"
gds = "build/tdmr_detector/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.sv"]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "The flow swaps every flop for a scan flop after the floorplan, with SE on scan_en, and stitches the eight chains from scan_in to scan_out after placement, in place of the RTL's tie-low on scan_out. With scan_en held low every scan flop takes its D input and the function is the RTL's. test_mode is an RTL port (the reset bypass) and is not held."

[[allow]]
what = "latch"
names = ["scan_lockup_pclk"]
reason = "Lockup latch (DLLx1, open while pclk is low) between the pclk flops at the head of chain 0 and the first clk flop. It holds the shifted bit for half a cycle, so the chain tolerates the skew between the two clock trees in shift. It feeds only a scan input."

# Unread APB inputs
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "Registers are 32-bit words at word-aligned addresses, so the two byte-address bits are ignored, as the interface description states."

[[allow]]
what = "unread_input"
names = ["apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "No register has a field above bit 22, so synthesis removes the held write-data flops of bits 31 to 23 and these pins drive nothing."

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.u_sync.stage1"]
modes = ["func"]
reason = "rst_n is asserted asynchronously and reaches only the first stage of the core's reset_sync. test_mode is 0 in func, so the bypass to the pin is off."

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_apb_reset.u_sync.stage1"]
modes = ["func"]
reason = "presetn is asserted asynchronously and reaches only the first stage of the APB reset_sync. test_mode is 0 in func, so the bypass to the pin is off."

# Core reset seen by the APB interface
[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset.u_sync.q", "u_core_reset.g_hold.holding"]
to = ["u_apb_if.u_core_rst_sync.stage1"]
reason = "The core's internal reset is the OR of the synchronised rst_n and the flop that stretches it by 16 core cycles. u_core_rst_sync brings it into pclk, where apb_if refuses transfers while the core is in reset. The OR can pulse low when rst_n falls again in the cycle in which the stretch ends, and apb_if then takes at most one access, which it refuses a cycle later."

# Request and acknowledge levels
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_if.req"]
to = ["u_cfg_regs.u_req_sync.stage1"]
reason = "The four-phase request level from apb_if enters the core through u_req_sync."

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_regs.ack"]
to = ["u_apb_if.u_ack_sync.stage1"]
reason = "The four-phase acknowledge level from the core returns to apb_if through u_ack_sync."

# Held access and answer
[[crossing]]
scheme = "qualified"
from = ["u_apb_if.addr_q", "u_apb_if.req_wdata", "u_apb_if.req_write"]
reason = "The address, write data and direction of an access are captured before the request rises and held until the acknowledge has fallen, and presetn does not clear them. The core uses them only in the cycle in which it first sees the synchronised request high, through the write enables and clock gates of its registers and the answer gate."

[[crossing]]
scheme = "qualified"
from = ["u_cfg_regs.ack_rdata", "u_cfg_regs.ack_err"]
to = ["u_apb_if.apb_prdata", "u_apb_if.apb_pslverr"]
reason = "The read data and error flag are registered with the acknowledge and change only at the next access; a core reset leaves them as they are. apb_if samples them only in the cycle in which the synchronised acknowledge completes the transfer."

# Scan ports in function mode
# The specification gives no budget for the idle scan ports in func, so we
# hold them to those of the stream ports on clk, which func.sdc uses.
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.400]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.450]
