include = "signoff/dcr_bank.limits.toml"
design = "design.json"

[vars]
build = "build/flow"

[files]
synth = "$build/synth.v"
odb = "$build/final.odb"
gds = "$build/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["sdc/dcr_bank_func.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/dcr_bank_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["sdc/dcr_bank_capture.sdc"]

# MACROS
[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops, their enable and the chains from scan_in to scan_out are added by the scan stage after synthesis"

# POWER
[power]
mode = "func"
workload = "test=workload"

# CROSSINGS

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.apb_req_reg", "u_regs.apb_ack_reg", "u_regs.core_busy_reg", "u_regs.init_count[7]_reg", "u_time_core.epoch_ack_reg", "u_time_ts.epoch_req_reg", "u_time_ts.gray[*]_reg", "u_time_ts.time_valid_reg", "u_occ_core.u_mux.occ_grant_reg", "u_occ_core.u_mux.occ_pll_on_reg", "u_occ_ts.u_mux.occ_grant_reg", "u_occ_ts.u_mux.occ_pll_on_reg"]
reason = "four-phase request and acknowledge levels, the core busy and ready levels, the Gray-coded local count with its time-valid level, and the clock switches' grant levels, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_time_ts.epoch_data[*]_reg"]
reason = "the epoch is held stable by the ts side from its request until the acknowledge returns, and the core loads it only when the synchronized request is seen"

[[crossing]]
scheme = "qualified"
from = ["u_apb.apb_write_reg", "u_apb.apb_addr[*]_reg", "u_apb.apb_wdata[*]_reg"]
reason = "held APB access data, loaded by the core only when the synchronized request is seen"

[[crossing]]
scheme = "qualified"
from = ["u_regs.apb_rdata[*]_reg", "u_regs.apb_err_reg"]
reason = "held reply data, loaded by the APB unit only when the synchronized acknowledge is seen"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ts_rst_n", "presetn"]
reason = "each reset input reaches only its domain's reset synchronizer"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["fab0_bytepos[12]", "fab0_bytepos[13]", "fab0_bytepos[14]", "fab0_bytepos[15]", "fab0_bytepos[16]", "fab0_bytepos[17]", "fab0_bytepos[18]", "fab0_bytepos[19]", "fab0_bytepos[20]", "fab0_bytepos[21]", "fab0_bytepos[22]", "fab0_bytepos[23]", "fab0_bytepos[24]", "fab0_bytepos[25]", "fab0_bytepos[26]", "fab0_bytepos[27]", "fab0_bytepos[28]", "fab0_bytepos[29]", "fab0_bytepos[30]", "fab0_bytepos[31]", "fab1_bytepos[12]", "fab1_bytepos[13]", "fab1_bytepos[14]", "fab1_bytepos[15]", "fab1_bytepos[16]", "fab1_bytepos[17]", "fab1_bytepos[18]", "fab1_bytepos[19]", "fab1_bytepos[20]", "fab1_bytepos[21]", "fab1_bytepos[22]", "fab1_bytepos[23]", "fab1_bytepos[24]", "fab1_bytepos[25]", "fab1_bytepos[26]", "fab1_bytepos[27]", "fab1_bytepos[28]", "fab1_bytepos[29]", "fab1_bytepos[30]", "fab1_bytepos[31]"]
reason = "the phase error is taken modulo 4 KiB, so only bits 11:0 of a byte position are used"

[[allow]]
what = "unread_input"
names = ["paddr[0]", "paddr[1]"]
reason = "APB accesses are whole words, so the byte offset within a word is ignored"

