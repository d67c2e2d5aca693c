# Settings of both revisions of the top
design = "design.json"
patience = 4

# Fixed-phase clocks: axi_clk is divided from clk's source outside the block, and
# the SDC times every path between them in one clk cycle.
related_clocks = [["clk", "axi_clk"]]

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/wcb_macro_writes_pkg.sv", "sim/fakeregfile_64x64.sv"]

[[macro]]
name = "wcb_slice"
lef = "build/flow/wcb_slice/views/wcb_slice.lef"
gds = "build/flow/wcb_slice/final.gds"
lib = { slow = "build/flow/wcb_slice/views/wcb_slice_slow.lib", fast = "build/flow/wcb_slice/views/wcb_slice_fast.lib", typical = "build/flow/wcb_slice/views/wcb_slice_typical.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; the RTL declares the ports and ties the outputs low"

# In shift mode the SDC keeps the functional port delays, so they are held to
# the same budgets there. The locked limits give them for func only.
[[timing.port]]
name = ["sched*"]
modes = ["shift"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

[[timing.port]]
name = ["ret*", "drain*"]
modes = ["shift"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]

[[timing.port]]
name = ["s_axil_*", "irq"]
modes = ["shift"]
input_ns = [0.0, 0.800]
output_ns = [0.0, 0.800]

# Scan ports, budgets of the shift mode's SDC
[[timing.port]]
name = ["scan_*"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

[[allow]]
what = "constant_output"
names = ["s_axil_bresp[0]", "s_axil_rresp[0]"]
reason = "the register port answers OKAY (0b00) or SLVERR (0b10) only, so bit 0 of both responses is always low (interface specification, AXI4-Lite register port)"

[[allow]]
what = "unread_input"
names = ["s_axil_awaddr[1]", "s_axil_awaddr[0]", "s_axil_araddr[1]", "s_axil_araddr[0]",
         "s_axil_wdata[16]", "s_axil_wdata[17]", "s_axil_wdata[18]", "s_axil_wdata[19]", "s_axil_wdata[20]", "s_axil_wdata[21]", "s_axil_wdata[22]", "s_axil_wdata[23]", "s_axil_wdata[24]", "s_axil_wdata[25]", "s_axil_wdata[26]", "s_axil_wdata[27]", "s_axil_wdata[28]", "s_axil_wdata[29]", "s_axil_wdata[30]", "s_axil_wdata[31]"]
reason = "registers are 32-bit words at word addresses, so address bits 1 and 0 are ignored, and no register has a field above bit 15 (interface specification, register map)"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latch of the scan chain where it passes from clk flops to axi_clk flops (chain 35, flow/stitch.tcl); it is open while its clk is low, so the shifted bit holds for half a cycle across the two trees, and in func mode it feeds only a scan input"

[[crossing]]
scheme = "reset"
from = ["rst_n", "axi_rst_n"]
reason = "rst_n feeds only the two-flop synchronizer on clk and axi_rst_n only the one on axi_clk, both in wcb_reset_control; the SDC bounds their wires and takes no hold check"

[[crossing]]
scheme = "static"
from = ["scan_in*"]
modes = ["func"]
reason = "in func scan_en is held low, so no scan flop selects its scan input and the chains carry no data; the SDC times the scan ports in shift only"
