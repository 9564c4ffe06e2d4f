include = "signoff/xtr.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/synth.v"
odb = "build/flow/final.odb"
gds = "build/flow/final.gds"

# own behavioural models; the kit's fakeram model ORs writes
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

[[mode]]
name = "func"
sdc = ["flow/sdc/xtr.sdc"]
vars = { SIGNOFF_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["flow/sdc/xtr.sdc"]
vars = { SIGNOFF_MODE = "shift" }

# the channel number is three bits wide for up to seven channels
[[allow]]
what = "constant_output"
names = ["egress_chan[2]"]
reason = "egress_chan carries a channel number for up to seven channels; with NUM_CHANNELS = 4 its top bit is always 0"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in before placement and the chains stitched after it; the RTL ties scan_out low"

# clocks and asynchronous resets in functional mode: the same driver and load as the data ports
[[timing.port]]
name = "*_clk"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "*_rst_n"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

# scan outputs in functional mode, where the last flop of each chain still drives them: half the
# fastest chain clock's period outside, as the constraints give each chain
[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.588]
load_ff = 4.0

# the host write port loads only 1 into this flop, which has no reset, so synthesis ties it to 1
[[retimed]]
registers = ["u_host.u_write.u_port.xbar_req_write"]
reason = "the host write port only ever loads 1 into this flop, which has no reset, so synthesis ties it to 1"

# clock-domain crossings by scheme

# asynchronous reset inputs
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_reset.u_core_reset_sync.released", "u_reset.u_core_reset_cfg_sync.released"]
reason = "core_rst_n is asserted asynchronously and released through its own two-flop reset synchronizers on core_clk and on cfg_clk, the second of which clears the register port's acknowledge"

[[crossing]]
scheme = "reset"
from = ["host_rst_n"]
to = ["u_reset.u_host_reset_sync.released"]
reason = "host_rst_n is asserted asynchronously and released through its own two-flop reset synchronizer on host_clk"

[[crossing]]
scheme = "reset"
from = ["cfg_rst_n"]
to = ["u_reset.u_cfg_reset_sync.released"]
reason = "cfg_rst_n is asserted asynchronously and released through its own two-flop reset synchronizer on cfg_clk"

# reset levels seen by another domain
[[crossing]]
scheme = "synchroniser"
from = ["u_reset.u_core_reset_sync.released[1]"]
to = ["u_reset.u_sync_core_rst_at_host.first_stage", "u_reset.u_sync_core_rst_at_cfg.first_stage"]
reason = "core_rst reaches the host link and the register port handshake as a level, with both edges through two plain flops (core_rst_at_host, core_rst_at_cfg)"

[[crossing]]
scheme = "synchroniser"
from = ["u_reset.u_host_reset_sync.released[1]"]
to = ["u_reset.u_sync_host_rst_at_core.first_stage"]
reason = "host_rst reaches the drain sequencer as a level, with both edges through two plain flops (host_rst_at_core)"

[[crossing]]
scheme = "synchroniser"
from = ["u_reset.u_cfg_reset_sync.released[1]"]
to = ["u_reset.u_sync_cfg_rst_at_core.first_stage"]
reason = "cfg_rst clears the register bridge's done level and holds off new accesses as a level, with both edges through two plain flops (cfg_rst_at_core)"

# Gray-coded FIFO pointers
[[crossing]]
scheme = "synchroniser"
from = ["u_host.u_ingress.ingress_wptr_gray"]
to = ["u_host.u_write.u_sync_ingress_wptr.first_stage"]
reason = "ingress FIFO write pointer in 4-bit Gray code, which moves one step per beat and is cleared only while both domains are in reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_host.u_write.ingress_rptr_gray"]
to = ["u_host.u_ingress.u_sync_ingress_rptr.first_stage"]
reason = "ingress FIFO read pointer in 4-bit Gray code, which the drain realigns only while the host side is closed and ignores it"

[[crossing]]
scheme = "synchroniser"
from = ["u_host.u_read.egress_wptr_gray"]
to = ["u_host.u_egress.u_sync_egress_wptr.first_stage"]
reason = "egress FIFO write pointer in 5-bit Gray code, which the drain realigns only while the host side is closed and ignores it"

[[crossing]]
scheme = "synchroniser"
from = ["u_host.u_egress.egress_fetch_gray"]
to = ["u_host.u_read.u_sync_egress_fetch.first_stage"]
reason = "egress FIFO fetch pointer in 5-bit Gray code. It falls back to the sent pointer only when the link leaves RUN, and the drain then discards every slot that a misread could free"

[[crossing]]
scheme = "synchroniser"
from = ["u_host.u_egress.egress_sent_gray"]
to = ["u_host.u_read.u_sync_egress_sent.first_stage"]
reason = "egress FIFO sent pointer in 5-bit Gray code, one step per beat taken at the port"

# Gray-coded queue pointers for the ingress credits
[[crossing]]
scheme = "synchroniser"
from = ["u_host.g_pointer[*].u_q_head_gray.gray"]
to = ["u_host.u_ingress.u_sync_q_head.first_stage"]
reason = "published queue head of each channel as a 10-bit Gray beat count that steps once per cycle and is loaded by the drain only while the host side ignores it"

[[crossing]]
scheme = "synchroniser"
from = ["u_host.g_pointer[*].u_q_tail_gray.gray"]
to = ["u_host.u_ingress.u_sync_q_tail.first_stage"]
reason = "published queue tail of each channel as a 10-bit Gray beat count that steps once per cycle and is loaded by the drain only while the host side ignores it"

# channels with beats on their way in, for the ring register refusal
[[crossing]]
scheme = "synchroniser"
from = ["u_host.u_ingress.queue_busy"]
to = ["u_host.u_write.u_sync_ingress_busy.first_stage"]
reason = "one level per channel, each bit used alone; a level seen late only moves a refusal by the synchronizer's delay, and the FIFO slots themselves are counted again from the write pointer on the core side"

# handshake levels and toggles
[[crossing]]
scheme = "synchroniser"
from = ["u_host.u_drain.drain_req"]
to = ["u_host.u_link.u_sync_drain_req.first_stage"]
reason = "drain request, level of a four-phase handshake"

[[crossing]]
scheme = "synchroniser"
from = ["u_host.u_link.drain_ack"]
to = ["u_host.u_drain.u_sync_drain_ack.first_stage"]
reason = "drain acknowledge, level of a four-phase handshake"

[[crossing]]
scheme = "synchroniser"
from = ["u_host.u_config.config_req"]
to = ["u_host.u_link.u_sync_config_req.first_stage"]
reason = "ring size snapshot request, a toggle"

[[crossing]]
scheme = "synchroniser"
from = ["u_host.u_link.config_ack"]
to = ["u_host.u_config.u_sync_config_ack.first_stage"]
reason = "ring size snapshot acknowledge, a toggle"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.u_port.request_level"]
to = ["u_regs.u_bridge.u_sync_request.first_stage"]
reason = "register port request, level of a four-phase handshake"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.u_bridge.done_level"]
to = ["u_regs.u_port.u_sync_done.first_stage"]
reason = "register port answer, level of a four-phase handshake"

# FIFO words read after their write pointer has crossed
[[crossing]]
scheme = "qualified"
from = ["u_host.u_ingress.ingress_storage"]
to = ["u_host.u_write.s1_chan", "u_host.u_write.s1_last", "u_host.u_write.s1_mark", "u_host.u_write.s1_select", "u_host.u_write.u_port.xbar_req_wdata", "u_host.u_write.queue_busy"]
reason = "ingress FIFO slots, read only between the read pointer and the write pointer from u_write.u_sync_ingress_wptr and freed through the Gray read pointer; the ring register refusal reads the channel of each slot below that write pointer"

[[crossing]]
scheme = "qualified"
from = ["u_host.u_read.egress_storage"]
to = ["u_host.u_egress.egress_data", "u_host.u_egress.egress_chan", "u_host.u_egress.egress_last"]
reason = "egress FIFO slots, loaded into the port registers only below the write pointer from u_egress.u_sync_egress_wptr and freed through the Gray fetch pointer"

# data held across a handshake
[[crossing]]
scheme = "qualified"
from = ["u_host.u_config.config_ring"]
to = ["u_host.u_link.ring_beats"]
reason = "ring size snapshot, loaded with the request toggle and held until its acknowledge returns, and captured when u_link.u_sync_config_req shows the toggle"

[[crossing]]
scheme = "qualified"
from = ["u_host.u_config.config_limit"]
to = ["u_host.u_link.limit_beats"]
reason = "transaction limit snapshot, loaded with the request toggle and held until its acknowledge returns, and captured when u_link.u_sync_config_req shows the toggle"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_port.request_addr"]
to = ["u_regs.u_bridge.command_addr"]
reason = "register address, held from the edge that raises the request level until the acknowledge falls, and captured when u_bridge.u_sync_request shows the request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_port.request_wdata"]
to = ["u_regs.u_bridge.command_wdata"]
reason = "register write data, held from the edge that raises the request level until the acknowledge falls, and captured when u_bridge.u_sync_request shows the request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_port.request_write"]
to = ["u_regs.u_bridge.command_write"]
reason = "register write flag, held from the edge that raises the request level until the acknowledge falls, and captured when u_bridge.u_sync_request shows the request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_file.command_rdata"]
to = ["u_regs.u_port.reg_rdata"]
reason = "register read data, loaded at least one core cycle before the done level rises and held until the request level falls, and captured when u_port.u_sync_done shows the answer"

# hand-off views, built by make views and committed under views/
[[rebuilt]]
committed = "views/xtr.lef"
built = "build/flow/views/xtr.lef"

[[rebuilt]]
committed = "views/xtr_func_SS.lib"
built = "build/flow/views/xtr_func_SS.lib"

[[rebuilt]]
committed = "views/xtr_func_TT.lib"
built = "build/flow/views/xtr_func_TT.lib"

[[rebuilt]]
committed = "views/xtr_func_FF.lib"
built = "build/flow/views/xtr_func_FF.lib"

[[rebuilt]]
committed = "views/xtr_shift_SS.lib"
built = "build/flow/views/xtr_shift_SS.lib"

[[rebuilt]]
committed = "views/xtr_north_pins.txt"
built = "build/flow/views/xtr_north_pins.txt"
