# Entries that every revision of kerria_icu shares: macro models, scan, unread inputs, resets
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after the first global placement; the RTL ties scan_out low and leaves scan_in unread"

[[allow]]
what = "unread_input"
names = [
    "cand_data[11]", "cand_data[12]", "cand_data[13]", "cand_data[14]", "cand_data[15]", "cand_data[16]", "cand_data[17]", "cand_data[18]",
    "cand_data[19]", "cand_data[20]", "cand_data[21]", "cand_data[22]", "cand_data[23]", "cand_data[24]", "cand_data[25]", "cand_data[26]",
    "cand_data[27]", "cand_data[28]", "cand_data[29]", "cand_data[30]", "cand_data[43]", "cand_data[44]", "cand_data[45]", "cand_data[46]",
    "cand_data[47]", "cand_data[48]", "cand_data[49]", "cand_data[50]", "cand_data[51]", "cand_data[52]", "cand_data[53]", "cand_data[54]",
    "cand_data[55]", "cand_data[56]", "cand_data[57]", "cand_data[58]", "cand_data[59]", "cand_data[60]", "cand_data[61]", "cand_data[62]",
    "cand_data[75]", "cand_data[76]", "cand_data[77]", "cand_data[78]", "cand_data[79]", "cand_data[80]", "cand_data[81]", "cand_data[82]",
    "cand_data[83]", "cand_data[84]", "cand_data[85]", "cand_data[86]", "cand_data[87]", "cand_data[88]", "cand_data[89]", "cand_data[90]",
    "cand_data[91]", "cand_data[92]", "cand_data[93]", "cand_data[94]", "cand_data[107]", "cand_data[108]", "cand_data[109]", "cand_data[110]",
    "cand_data[111]", "cand_data[112]", "cand_data[113]", "cand_data[114]", "cand_data[115]", "cand_data[116]", "cand_data[117]", "cand_data[118]",
    "cand_data[119]", "cand_data[120]", "cand_data[121]", "cand_data[122]", "cand_data[123]", "cand_data[124]", "cand_data[125]", "cand_data[126]",
    "cand_data[139]", "cand_data[140]", "cand_data[141]", "cand_data[142]", "cand_data[143]", "cand_data[144]", "cand_data[145]", "cand_data[146]",
    "cand_data[147]", "cand_data[148]", "cand_data[149]", "cand_data[150]", "cand_data[151]", "cand_data[152]", "cand_data[153]", "cand_data[154]",
    "cand_data[155]", "cand_data[156]", "cand_data[157]", "cand_data[158]", "cand_data[171]", "cand_data[172]", "cand_data[173]", "cand_data[174]",
    "cand_data[175]", "cand_data[176]", "cand_data[177]", "cand_data[178]", "cand_data[179]", "cand_data[180]", "cand_data[181]", "cand_data[182]",
    "cand_data[183]", "cand_data[184]", "cand_data[185]", "cand_data[186]", "cand_data[187]", "cand_data[188]", "cand_data[189]", "cand_data[190]",
]
reason = "bits 30 to 11 of each outer candidate word are ignored by the candidate format"

[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "every register and table half is a 32-bit word, so the byte offset in the address is ignored"

[[crossing]]
scheme = "reset"
from = ["rst_n", "s_axi_aresetn"]
modes = ["func"]
reason = "both resets may fall and rise at any moment, and each is sampled, for assertion and release alike, by one two-flop synchronizer without asynchronous clear on s_axi_aclk, whose output the clk domain takes over timed paths"

[[crossing]]
scheme = "other"
from = ["rst_n", "s_axi_aresetn"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers in scan shift, so the tester drives the resets directly"
