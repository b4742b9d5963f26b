include = "signoff/mmrx.limits.toml"
design = "eco/design.json"
patience = 3

[vars]
power_test = "workload"
power_from = "traffic_start_ns"
power_to = "traffic_end_ns"

[files]
synth = "build/eco/synth/mmrx.v"
def = "build/eco/flow/final.def"
gds = "build/eco/flow/final.gds"

[frozen]
start = "build/flow/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  # cells of the old handshake and its reset synchronizer in clk, which the patch leaves without a load
  "_054160_",
  "_054330_",
  "_054342_",
  "_054343_",
  "_054345_",
  "_054346_",
  "_054347_",
  "_054348_",
  "_054488_",
  "_054591_",
  "_054594_",
  "_054596_",
  "_054598_",
  "_054599_",
  "_054700_",
  "_054701_",
  "_061037_",
  "_061038_",
  "_069418_",
  "load_slew14685",
  "load_slew17541",
  "load_slew17564",
  "load_slew9110",
  "load_slew9112",
  "load_slew9129",
  "rebuffer2628",
  "rebuffer2629",
  "rebuffer7983",
  "u_apb_reset_clk.first$_DFF_PN0_",
  "u_apb_reset_clk.second$_DFF_PN0_",
  "u_apb_reset_clk.u_bypass",
  # registers of the new handshake
  "u_apb.acked$_DFF_PN0_",
  "u_apb.request_sent$_DFF_PN0_",
  "u_apb.u_armed_sync.first$_DFF_PN0_",
  "u_apb.u_armed_sync.q$_DFF_PN0_",
  "u_apb.u_core_sync.first$_DFF_PN0_",
  "u_apb.u_core_sync.q$_DFF_PN0_",
  "u_apb.u_up_sync.first$_DFF_PN0_",
  "u_apb.u_up_sync.q$_DFF_PN0_"
]
reason = "release 1.6's routed layout is the frozen design, and the RTL repairs since then go in as an ECO on it, so its ports, pins, outline, placement and clock tree stay as released"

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
scheme = "synchroniser"
from = ["u_apb.u_core_sync.q"]
reason = "core reset as the APB half sees it, pclk to clk, where it tells the core half that the APB half is up"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.u_up_sync.q"]
reason = "core half's view of the APB half, clk to pclk, which lets the APB half send accesses again"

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
reason = "core and APB resets, each asserted asynchronously and released through a two-flop synchronizer on the flops of its own domain; rst_n also reaches pclk through a reset synchronizer whose output only feeds a two-flop synchronizer, and presetn reaches clk only as data through the APB half's synchronized view of the core reset, so that, beyond the first stage of those synchronizers, no flop out of reset reads an asynchronous assertion"

# power is averaged over the window that the test marks: the links' traffic in the workload, and
# the quiet period after the last frame in the idle test, without reset and programming
[power]
workload = "test=$power_test"
from_ns = "$power_from"
to_ns = "$power_to"
