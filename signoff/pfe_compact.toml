include = "signoff/pfe_compact.limits.toml"
design = "design.json"
patience = 2

# The derivative's own build: pfe's synthesized netlist, held to its digest, laid out in the
# compact outline and closed at 1.1 GHz.
[files]
synth = "build/pfe_compact/1_synth.v"
def = "build/pfe_compact/6_final.def"
gds = "build/pfe_compact/6_final.gds"

# outline fixed by its trials (run record R18): a 4:3 core at 70% starting utilization of release
# 1.5's synthesized netlist, snapped by flow/floorplan.py to 160.920 x 120.690 um, die 163.080 x
# 122.850 um
[[goal]]
figure = "die_area_um2"
min = 20034
max = 20035

# power on the workload at TT, bounded as release 1.5 at 1.1 GHz
[[goal]]
figure = "power_mw"
max = 36.6

[[mode]]
name = "func"
sdc = ["constraints/pfe_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pfe_shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.v"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after the first global placement"

# unread inputs
[[allow]]
what = "unread_input"
names = ["htrans[0]"]
reason = "htrans[1] alone tells a transfer (NONSEQ or SEQ) from IDLE or BUSY, and the subordinate treats NONSEQ and SEQ alike"

[[allow]]
what = "unread_input"
names = ["s_axis_tdata[31]", "s_axis_tdata[50]", "s_axis_tdata[51]", "s_axis_tdata[52]", "s_axis_tdata[53]",
         "s_axis_tdata[54]", "s_axis_tdata[55]", "s_axis_tdata[56]", "s_axis_tdata[57]", "s_axis_tdata[58]",
         "s_axis_tdata[59]", "s_axis_tdata[60]", "s_axis_tdata[61]", "s_axis_tdata[62]", "s_axis_tdata[63]"]
reason = "bit 31 and bits 63 to 50 of the point word are reserved and ignored by the point input"

# reset synchronizers
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_compute.clear_stage"]
modes = ["func"]
reason = "rst_n clears the two asynchronous-clear stages of the compute reset synchronizer and nothing else, and its release is retimed to clk by them and two plain stages"

[[crossing]]
scheme = "reset"
from = ["hresetn"]
to = ["u_reset_fabric.clear_stage"]
modes = ["func"]
reason = "hresetn clears the two asynchronous-clear stages of the fabric reset synchronizer and nothing else, and its release is retimed to hclk by them and two plain stages"

# single-bit synchronizers, two plain flops each
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_regs.u_cdc.req"]
to = ["u_engine.u_cdc.u_sync_req.meta"]
reason = "the fabric's request level of the four-phase handshake enters the compute domain through u_engine.u_cdc.u_sync_req"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_regs.u_cdc.local_ready"]
to = ["u_engine.u_cdc.u_sync_ready.meta"]
reason = "the fabric's ready flag, 0 while the fabric domain is in reset, enters the compute domain through u_engine.u_cdc.u_sync_ready"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_regs.ctrl_enable"]
to = ["u_engine.u_cdc.u_sync_enable.meta"]
reason = "CTRL.enable is a static level written by the host and enters the compute domain through u_engine.u_cdc.u_sync_enable"

[[crossing]]
scheme = "synchroniser"
from = ["u_engine.u_cdc.ack"]
to = ["u_ahb_regs.u_cdc.u_sync_ack.meta"]
reason = "the compute side's acknowledge level of the four-phase handshake enters the fabric domain through u_ahb_regs.u_cdc.u_sync_ack"

[[crossing]]
scheme = "synchroniser"
from = ["u_engine.u_cdc.local_ready"]
to = ["u_ahb_regs.u_cdc.u_sync_ready.meta"]
reason = "the compute side's ready flag, 0 while the compute domain is in reset, enters the fabric domain through u_ahb_regs.u_cdc.u_sync_ready"

[[crossing]]
scheme = "synchroniser"
from = ["u_engine.status_idle"]
to = ["u_ahb_regs.u_sync_idle.meta"]
reason = "the engine's registered idle flag is read by STATUS and the register write checks through u_ahb_regs.u_sync_idle"

[[crossing]]
scheme = "synchroniser"
from = ["u_engine.status_running"]
to = ["u_ahb_regs.u_sync_running.meta"]
reason = "the engine's registered running flag is read by STATUS through u_ahb_regs.u_sync_running"

# data held by the handshake
[[crossing]]
scheme = "qualified"
from = ["u_ahb_regs.request_op", "u_ahb_regs.request_addr", "u_ahb_regs.request_data"]
to = ["u_engine.host_op", "u_engine.host_word", "u_engine.host_data", "u_engine.response_error"]
reason = "the fabric holds the request fields still while req is 1, and the compute side loads them only on take, which follows the synchronized req"

[[crossing]]
scheme = "qualified"
from = ["u_engine.host_data", "u_engine.response_error"]
to = ["u_ahb_regs.hrdata", "u_ahb_regs.remote_error"]
reason = "the compute side holds the response still while ack is 1, and the fabric loads it only on response_valid, which follows the synchronized ack"

# register copies
[[crossing]]
scheme = "qualified"
from = ["u_ahb_regs.csr_range_shift", "u_ahb_regs.csr_intensity_shift", "u_ahb_regs.csr_requant_shift", "u_ahb_regs.csr_return_mask"]
to = ["u_engine.range_shift", "u_engine.intensity_shift", "u_engine.requant_shift", "u_engine.return_mask"]
reason = "the engine copies SHIFT and MASK only at an edge at which it still sees the synchronized enable high; the fabric refuses writes to them unless the engine is disabled and idle, and its reset clears them two hclk cycles after CTRL.enable, later than any such edge (checks/proofs/csr_copy.sby)"
