# Sukhona-MTP sign-off configuration

include = ["signoff/mtp.limits.toml", "signoff/mtp.sources.toml"]
design = "design.json"

# About 100,000 cells: give every tool four times its usual time
patience = 4

[vars]
flow_results = "build/flow/results/asap7/mtp/base"
resynth_results = "build/resynth/results/asap7/mtp/base"

# The layout carries the register handshake mend as a functional ECO, so the netlist that it is
# compared with is the synthesis of rtl/ with the mend (make resynth)
[files]
synth = "$resynth_results/1_2_yosys.v"
odb = "$flow_results/6_final.odb"
gds = "$flow_results/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/mtp_func.sdc"]

[[mode]]
name = "ch1off"
sdc = ["constraints/mtp_func.sdc", "constraints/mtp_ch1off.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mtp_shift.sdc"]

# Macros, with the kit's typical view only
[[macro]]
name = "fakeram7_64x256"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_64x256.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_64x256.lib" }
model = ["rtl/models/fakeram7_64x256.v"]

[[macro]]
name = "fakeregfile_64x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib" }
model = ["rtl/models/fakeregfile_64x64.v"]

# Crossings
[[crossing]]
scheme = "reset"
from = ["rst_n", "hresetn"]
modes = ["func", "ch1off"]
reason = "each reset pin drives only its two-flop reset synchronizer, which asserts at once and releases on its own clock"

[[crossing]]
scheme = "other"
from = ["rst_n", "hresetn"]
modes = ["shift"]
reason = "test_mode bypasses both reset synchronizers, so the tester drives the resets as data on the shift clocks"

[[crossing]]
scheme = "synchroniser"
from = ["pwr_ch1_good"]
reason = "the board's power-good has no clock and enters the core domain through u_ch1_power.u_good_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb/req"]
reason = "the AHB request is a level held until acknowledged, and enters the core domain through u_csr.u_req_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_csr/ack"]
reason = "the acknowledge is a level held until the request falls, and enters the hclk domain through u_ahb.u_ack_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_csr/ack_tag"]
reason = "the answer's tag changes one core period before the acknowledge rises and stays until a period after it falls, and enters the hclk domain through u_ahb.u_tag_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_csr/ready"]
reason = "the core's readiness is a level that stays low from a core reset until the request falls, and enters the hclk domain through u_ahb.u_core_sync, so that an access met by a core reset ends with an error"

[[crossing]]
scheme = "qualified"
from = ["u_ahb/req_tag", "u_ahb/req_address", "u_ahb/req_write", "u_ahb/req_wdata"]
reason = "tag, address, write flag and write data are held while the request is high, and u_csr loads them only on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_csr/ack_rdata"]
reason = "read data are loaded only for a new request, when its acknowledge rises, and held until the next request, and u_ahb loads them only on the synchronized acknowledge and tag of that request"

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps in scan flops at the floorplan and stitches the chains after global placement"

# Structure
[[allow]]
what = "unread_input"
names = ["m2s_req_meta_field", "m2s_req_meta_value", "m2s_rwd_meta_field", "m2s_rwd_meta_value"]
reason = "the device keeps no meta state, so the meta fields are accepted and not used"

[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_htrans[0]"]
reason = "the registers sit on word addresses and take only 32-bit transfers, and htrans[1] alone tells NONSEQ and SEQ from IDLE and BUSY"

[[allow]]
what = "unread_input"
names = ["ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "every writable register field lies in bits 23:0, and writes to the other bits are ignored"

[[allow]]
what = "constant_output"
names = ["s2m_ndr_opcode", "s2m_drs_opcode"]
reason = "every NDR is Cmp and every DRS is MemData, both coded 000"

# Power over the peak window of the workload run. The feed points of each supply, at its bumps, are in
# signoff/mtp.sources.toml, which make power-sources writes from the floorplan.
[power]
workload = "test=workload,seed=1"
from_ns = "peak_window_start_ns"
to_ns = "peak_window_end_ns"

# Coverage
[[coverage.exclude]]
module = "mtp_reset_sync"
text = ["assign rst_n = test_mode ? async_rst_n : ~stage2_qn;"]
reason = "test_mode is tied low in operation, so the reset bypass serves scan alone and no functional run raises it"
