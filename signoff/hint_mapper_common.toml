# Settings that both steppings share

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after synthesis; functional mode holds scan_en and test_mode low"

[[crossing]]
scheme = "reset"
from = ["rst_n", "s_axi_aresetn"]
modes = ["func"]
reason = "each reset is asserted asynchronously and released through two-flop reset_sync chains of its own domain (rst_n through the core's and the hint port's)"

[[crossing]]
scheme = "other"
from = ["rst_n", "s_axi_aresetn"]
modes = ["shift"]
reason = "test_mode bypasses both reset synchronizers, so in shift the resets drive the synchronous resets directly and the tester holds them inactive"

[[allow]]
what = "unread_input"
names = ["s_axi_awprot", "s_axi_arprot"]
reason = "the AXI4-Lite protection bits are accepted and ignored"

[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "registers are 32-bit words, so the byte offset within a word is not decoded"

[[allow]]
what = "unread_input"
names = [
    "rec_data[37]", "rec_data[38]", "rec_data[39]", "rec_data[40]", "rec_data[41]", "rec_data[42]",
    "rec_data[43]", "rec_data[44]", "rec_data[45]", "rec_data[46]", "rec_data[47]", "rec_data[48]",
    "rec_data[49]", "rec_data[50]", "rec_data[51]", "rec_data[52]", "rec_data[53]", "rec_data[54]",
    "rec_data[55]", "rec_data[56]", "rec_data[57]", "rec_data[58]", "rec_data[59]", "rec_data[60]",
    "rec_data[61]", "rec_data[62]", "rec_data[63]", "rec_data[96]", "rec_data[97]", "rec_data[98]",
    "rec_data[99]", "rec_data[100]", "rec_data[101]", "rec_data[102]", "rec_data[103]", "rec_data[104]",
    "rec_data[105]", "rec_data[106]", "rec_data[107]", "rec_data[108]", "rec_data[109]", "rec_data[110]",
    "rec_data[111]", "rec_data[112]", "rec_data[113]", "rec_data[114]", "rec_data[115]", "rec_data[116]",
    "rec_data[117]", "rec_data[118]", "rec_data[119]", "rec_data[120]", "rec_data[121]", "rec_data[122]",
    "rec_data[123]", "rec_data[124]", "rec_data[125]", "rec_data[126]", "rec_data[127]",
]
reason = "bits 63:37 and 127:96 of a block record are reserved and ignored"

[[allow]]
what = "constant_output"
names = ["hint_data[216]", "hint_data[217]", "hint_data[218]", "hint_data[219]", "hint_data[220]",
    "hint_data[221]", "hint_data[222]", "hint_data[223]", "hint_data[224]", "hint_data[225]",
    "hint_data[226]", "hint_data[227]", "hint_data[228]", "hint_data[229]", "hint_data[230]",
    "hint_data[231]", "hint_data[232]", "hint_data[233]", "hint_data[234]", "hint_data[235]",
    "hint_data[236]", "hint_data[237]", "hint_data[238]", "hint_data[239]", "hint_data[240]",
    "hint_data[241]", "hint_data[242]", "hint_data[243]", "hint_data[244]", "hint_data[245]",
    "hint_data[246]", "hint_data[247]", "hint_data[248]", "hint_data[249]", "hint_data[250]",
    "hint_data[251]", "hint_data[252]", "hint_data[253]", "hint_data[254]", "hint_data[255]"]
reason = "bits 255:216 of a hint record are zero"

[[coverage.exclude]]
module = "regrid_sched"
text = ["if (8 - int'(group) * LANES < LANES) begin"]
reason = "with four lanes a leaf row splits into two full groups, so no group is short"

[[coverage.exclude]]
module = "regrid_sched"
text = ["span_length <= (lane < int'(walk_count))"]
reason = "with four lanes every group is full, so every lane has a leaf"

[[coverage.exclude]]
module = "regrid_sched"
text = ["param_write <= (param_write ==", "param_read <= (param_read =="]
reason = "FIELD_READ_LATENCY of 5 gives one parameter slot, so both slot pointers stay at zero"
