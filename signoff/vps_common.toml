design = "design.json"

# About 100,000 cells with ten macros
patience = 2

# In functional mode clk_axi is generated from clk. In shift mode the SDC
# declares two clocks of 10 ns, which the tester drives in phase
# (integration notes, Scan), and with scan_en free the functional paths
# between them are timed there too, so they are related in every mode.
related_clocks = [["clk", "clk_axi"]]

[[macro]]
name = "fakeram_256x128"

# MODES

[[mode]]
name = "func"
sdc = ["constraints/vps_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vps_shift.sdc"]

# SCAN

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the power grid and stitched after placement; the RTL ties scan_out low"

# STRUCTURE

[[allow]]
what = "constant_output"
names = ["axi_bresp[0]", "axi_rresp[0]"]
reason = "the CSR answers only OKAY or SLVERR (interface, Registers and Resets), so bit 0 of each response is 0"

[[allow]]
what = "unread_input"
names = ["axi_awaddr[0]", "axi_awaddr[1]", "axi_araddr[0]", "axi_araddr[1]", "axi_wstrb"]
reason = "registers are 32-bit words at byte addresses, and byte strobes are ignored (interface, Registers)"

[[allow]]
what = "unread_input"
names = ["ps_syn_data[19]", "ps_syn_data[20]", "ps_syn_data[21]", "ps_syn_data[22]", "ps_syn_data[23]", "ps_syn_data[24]", "ps_syn_data[25]", "ps_syn_data[26]", "ps_syn_data[27]", "ps_syn_data[28]", "ps_syn_data[29]", "ps_syn_data[30]", "ps_syn_data[31]", "ps_syn_data[32]", "ps_syn_data[33]", "ps_syn_data[34]", "ps_syn_data[35]", "ps_syn_data[36]", "ps_syn_data[37]", "ps_syn_data[38]", "ps_syn_data[39]", "ps_syn_data[40]", "ps_syn_data[41]", "ps_syn_data[42]", "ps_syn_data[43]", "ps_syn_data[44]", "ps_syn_data[45]", "ps_syn_data[46]", "ps_syn_data[47]", "ps_syn_data[48]", "ps_syn_data[49]", "ps_syn_data[50]", "ps_syn_data[51]", "ps_syn_data[52]", "ps_syn_data[53]", "ps_syn_data[54]", "ps_syn_data[55]", "ps_syn_data[56]", "ps_syn_data[57]", "ps_syn_data[58]", "ps_syn_data[59]"]
reason = "bits 59 to 19 of a syntax word carry no field of any word type and are ignored (interface, Syntax words)"
