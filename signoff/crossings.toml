# duvetyn-spa: clock and reset crossings

# reset release
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset_sync.reset_stage*", "u_select_reset_sync.reset_stage*"]
modes = ["func_a", "func_b"]
reason = "core_rst_n clears the core reset synchronizer at once and is released through its two stages on the core clock. The select reset synchronizer takes it ORed with ctl_rst_n on the control clock."

[[crossing]]
scheme = "reset"
from = ["ctl_rst_n"]
to = ["u_ctl_reset_sync.reset_stage*", "u_select_reset_sync.reset_stage*"]
modes = ["func_a", "func_b"]
reason = "ctl_rst_n clears the control reset synchronizer at once and is released through its two stages on the control clock. The select reset synchronizer takes it ORed with core_rst_n."

# reset pins in scan shift
[[crossing]]
scheme = "other"
from = ["core_rst_n", "ctl_rst_n"]
modes = ["scan_shift"]
reason = "In shift every chain flop takes its scan input, so the paths through the ready gates carry nothing, and the reset synchronizers are plain flops outside the chains."

# tap ready gate
[[crossing]]
scheme = "other"
from = ["core_rst_n"]
to = ["u_front_n3.u_parser.*", "u_front_n6.u_parser.*", "u_crossbar.credits", "u_crossbar.front_ready", "closed", "partial"]
modes = ["func_a", "func_b"]
reason = "The pin drops n3_tready and n6_tready at once, and the transfer that follows feeds the parsers, the crossbar credits and the in-flight flags. When the pin falls it also asserts the core reset synchronizer, so each of these registers is reset on the next edge whatever it sampled, and the unreset beat registers are only read behind their reset valid flags. When the pin rises the taps stay not ready because init_done is held low until the table clear ends, so the rising edge reaches no register."

# register port ready gate
[[crossing]]
scheme = "other"
from = ["ctl_rst_n"]
to = ["u_bridge.aw_held", "u_bridge.w_held", "u_bridge.state", "u_bridge.aw_address", "u_bridge.w_data", "u_bridge.w_strobe", "u_bridge.access_address", "u_bridge.access_write"]
modes = ["func_a", "func_b"]
reason = "The pin drops axil_awready, axil_wready and axil_arready at once, and these gate the bridge's address, data and state loads. When the pin falls it also asserts the control reset synchronizer, so aw_held, w_held and the state are reset on the next edge. The registers without a reset (the held address and data and the access with its write flag) keep their values through the reset, so the core, which may see the dropped request for two more of its cycles, reads a steady access. They load again only in IDLE, after the ready outputs have risen. When the pin rises the ready outputs stay low until the synchronized reset releases two edges later, so the rising edge reaches no register."

# clock switch select
[[crossing]]
scheme = "synchroniser"
from = ["u_bridge.clock_select"]
to = ["u_clock_mux.u_select_sync_a.sync_stage1", "u_clock_mux.u_select_sync_b.sync_stage1"]
reason = "CLK_SEL is written on the control clock and reaches each side of the clock switch only through a two-flop synchronizer on that side's own clock."

# clock switch handover
[[crossing]]
scheme = "synchroniser"
from = ["u_clock_mux.enable_a", "u_clock_mux.enable_b"]
to = ["u_clock_mux.u_enable_sync_a.sync_stage1", "u_clock_mux.u_enable_sync_b.sync_stage1"]
reason = "Each side's enable reaches the other side through a two-flop synchronizer on the other side's clock, which holds that side off until this one has stopped. The mode's case analysis stops one side, so only the running side's enable crosses."

# clock status flags
[[crossing]]
scheme = "synchroniser"
from = ["u_clock_mux.enable_a", "u_clock_mux.enable_b"]
to = ["u_bridge.u_running_sync.sync_stage1"]
reason = "CLK_STATUS bits 0 and 1 are the side enables brought into the control clock by a two-flop synchronizer. Software polls them, so a bit that lags by a few cycles is harmless."

[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset_sync.reset_stage2"]
to = ["u_bridge.u_core_reset_flag_sync.sync_stage1"]
reason = "The synchronized core reset is brought into the control clock by a two-flop synchronizer and is read as CLK_STATUS bit 2 and as the bridge's wait for the core."

# register bridge handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_bridge.request"]
to = ["u_bridge.u_request_sync.sync_stage1"]
reason = "The four-phase request of a core register access enters the core clock through a two-flop synchronizer."

[[crossing]]
scheme = "synchroniser"
from = ["u_bridge.acknowledge"]
to = ["u_bridge.u_acknowledge_sync.sync_stage1"]
reason = "The four-phase acknowledge of a core register access enters the control clock through a two-flop synchronizer."

# register bridge access
[[crossing]]
scheme = "qualified"
from = ["u_bridge.access_write", "u_bridge.access_address", "u_bridge.access_data", "u_bridge.access_strobe"]
reason = "The bridge loads the access before it raises the request and holds it until the acknowledge has fallen. The core uses it only while the synchronized request is high and the acknowledge is still low."

[[crossing]]
scheme = "qualified"
from = ["u_bridge.core_response_data", "u_bridge.core_response_error"]
reason = "The core loads the response with the access and holds it until the next access, which cannot start before the acknowledge has fallen. The bridge takes it only once the synchronized acknowledge is high."

# constant outputs
[[allow]]
what = "constant_output"
names = ["axil_bresp[0]", "axil_rresp[0]"]
reason = "The bridge answers only OKAY (00) or SLVERR (10), so bit 0 of both responses is always 0."

[[allow]]
what = "constant_output"
names = ["evt_tlast"]
reason = "Every event is a single beat, so evt_tlast is tied high."

# unread inputs
[[allow]]
what = "unread_input"
names = ["axil_awaddr[0]", "axil_awaddr[1]", "axil_araddr[0]", "axil_araddr[1]"]
reason = "Every register is a whole 32-bit word, so the byte offset within the word is ignored and the strobes select the bytes."

[[allow]]
what = "unread_input"
names = ["n6_tdata[48]", "n6_tdata[49]", "n6_tdata[50]", "n6_tdata[51]", "n6_tdata[64]", "n6_tdata[65]", "n6_tdata[66]", "n6_tdata[67]", "n6_tdata[68]", "n6_tdata[69]", "n6_tdata[70]", "n6_tdata[71]", "n6_tdata[72]", "n6_tdata[73]", "n6_tdata[74]", "n6_tdata[75]", "n6_tdata[76]", "n6_tdata[77]", "n6_tdata[78]", "n6_tdata[79]", "n6_tdata[80]", "n6_tdata[81]", "n6_tdata[82]", "n6_tdata[83]", "n6_tdata[84]", "n6_tdata[85]", "n6_tdata[86]", "n6_tdata[87]", "n6_tdata[88]", "n6_tdata[89]", "n6_tdata[90]", "n6_tdata[91]", "n6_tdata[92]", "n6_tdata[93]", "n6_tdata[94]", "n6_tdata[95]", "n6_tdata[120]", "n6_tdata[121]", "n6_tdata[122]", "n6_tdata[123]", "n6_tdata[124]", "n6_tdata[125]", "n6_tdata[126]", "n6_tdata[127]"]
reason = "In beat 0 these bits carry the source MAC address and byte 15 (VLAN tag or IP type of service), which the N6 parser does not use. In beat 1 they lie beyond byte 71, where the parser's window ends, or on the reserved bits beside the TCP data offset."
