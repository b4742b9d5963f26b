include = "signoff/mmrx.limits.toml"
design = "design.json"
patience = 3

[vars]
power_test = "workload"
power_from = "traffic_start_ns"
power_to = "traffic_end_ns"

[files]
synth = "build/synth/mmrx.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/flow/macro/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location after placement"

[[timing.macro_pin]]
name = [
  "u_buffer_ram.u_a0/addr0",
  "u_buffer_ram.u_a0/addr1",
  "u_buffer_ram.u_a0/wmask0",
  "u_buffer_ram.u_a1/addr0",
  "u_buffer_ram.u_a1/addr1",
  "u_buffer_ram.u_a1/wmask0",
  "u_buffer_ram.u_a2/addr0",
  "u_buffer_ram.u_a2/addr1",
  "u_buffer_ram.u_a2/wmask0",
  "u_buffer_ram.u_a3/addr0",
  "u_buffer_ram.u_a3/addr1",
  "u_buffer_ram.u_a3/wmask0",
  "u_buffer_ram.u_b0/addr0",
  "u_buffer_ram.u_b0/addr1",
  "u_buffer_ram.u_b0/wmask0",
  "u_buffer_ram.u_b1/addr0",
  "u_buffer_ram.u_b1/addr1",
  "u_buffer_ram.u_b1/wmask0",
  "u_buffer_ram.u_b2/addr0",
  "u_buffer_ram.u_b2/addr1",
  "u_buffer_ram.u_b2/wmask0",
  "u_buffer_ram.u_b3/addr0",
  "u_buffer_ram.u_b3/addr1",
  "u_buffer_ram.u_b3/wmask0",
  "u_policer_ram.u_p0/addr0",
  "u_policer_ram.u_p0/addr1",
  "u_policer_ram.u_p0/wmask0",
  "u_policer_ram.u_p1/addr0",
  "u_policer_ram.u_p1/addr1",
  "u_policer_ram.u_p1/wmask0"
]
reason = "the SRAM view limits its address and mask pins to 0.04 ns, below the slew that any approved driver gives at a pin (the clkinv_8 within 20 um of each gives up to 0.234 ns at ss); the layout flow holds every SRAM input pin to 0.25 ns through its copy of the view, which the constraints cannot name pin by pin, and these pins are held here to the constraints max transition of 1.5 ns"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "registers are 32-bit words, so the two byte-address bits of the APB address are ignored"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.request_toggle"]
reason = "request toggle of the APB handshake, pclk to clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.ack_toggle"]
reason = "acknowledge toggle of the APB handshake, clk to pclk"

[[crossing]]
scheme = "qualified"
from = ["u_apb.reg_write", "u_apb.reg_addr", "u_apb.reg_wdata"]
reason = "access held in pclk from the request toggle until the acknowledge returns, read in clk only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.req_rdata", "u_regs.req_error"]
reason = "read data and error held in clk from before the acknowledge toggle, loaded in pclk only after the synchronized acknowledge"

[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "core and APB resets, asserted asynchronously and released through two-flop synchronizers in clk and in pclk"

# power is averaged over the window that the test marks: the links' traffic in the workload, and
# the quiet period after the last frame in the idle test, without reset and programming
[power]
workload = "test=$power_test"
from_ns = "$power_from"
to_ns = "$power_to"
