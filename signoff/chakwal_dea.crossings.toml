# Clock crossings and allowed structure of the base revision

# Core reset
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_sync_reset.stage1_reg", "u_sync_reset.stage2_reg"]
stages = 2
modes = ["func"]
reason = "The asynchronous core reset reaches only the two flops of the reset synchroniser u_sync_reset, which release it on the second core_clk edge."

# Scan shift
[[crossing]]
scheme = "other"
from = ["core_rst_n"]
modes = ["shift"]
reason = "With test_mode high the reset synchroniser is bypassed and core_rst_n drives the core flops directly, so the tester holds it steady while the chains shift."

# Request and acknowledge
[[crossing]]
scheme = "synchroniser"
from = ["u_crossing.request_q_reg"]
to = ["u_crossing.u_sync_request.stage1_reg"]
stages = 2
reason = "The fabric's request level enters the core through the two-flop synchroniser u_crossing.u_sync_request."

[[crossing]]
scheme = "synchroniser"
from = ["u_crossing.ack_q_reg"]
to = ["u_crossing.u_sync_ack.stage1_reg"]
stages = 2
reason = "The core's acknowledge level enters the fabric through the two-flop synchroniser u_crossing.u_sync_ack."

# Core status levels
[[crossing]]
scheme = "synchroniser"
from = ["u_sequencer.busy_q_reg", "u_sequencer.done_q_reg", "u_sequencer.aborted_q_reg", "u_output.held_q_reg"]
to = ["u_crossing.u_sync_busy.stage1_reg", "u_crossing.u_sync_done.stage1_reg", "u_crossing.u_sync_aborted.stage1_reg", "u_crossing.u_sync_held.stage1_reg"]
stages = 2
reason = "BUSY, DONE, ABORTED and HELD are core register levels, each taken into the fabric by its own two-flop synchroniser in u_crossing."

[[crossing]]
scheme = "synchroniser"
from = ["u_sync_reset.stage2_reg"]
to = ["u_crossing.u_sync_core_reset.stage1_reg"]
stages = 2
reason = "The core's synchronised reset is a level that the fabric reads for CORE_RESET through the two-flop synchroniser u_crossing.u_sync_core_reset."

# Held command and read address
[[crossing]]
scheme = "qualified"
from = ["u_crossing.command_start_q_reg", "u_crossing.command_abort_q_reg", "u_crossing.command_release_q_reg", "u_crossing.command_read_q_reg", "u_crossing.command_addr_q[*]_reg"]
reason = "The fabric loads the command bits and read address with the rising request and holds them until the acknowledge has fallen, and the core reads them only in its idle state while the synchronised request from u_sync_request is high."

# Locked configuration
[[crossing]]
scheme = "qualified"
from = ["u_crossing.locked_config_q[*]_reg", "u_crossing.locked_band1_q[*]_reg", "u_crossing.locked_band2_q[*]_reg", "u_crossing.locked_floor_q[*]_reg"]
to = ["u_crossing.config_q[*]_reg", "u_crossing.band1_q[*]_reg", "u_crossing.band2_q[*]_reg", "u_crossing.floor_q[*]_reg"]
reason = "The locked copies are loaded with the rising request of a START and hold until the channel is free again, and the core copies them only when it takes that START on the synchronised request from u_sync_request."

# Read word
[[crossing]]
scheme = "qualified"
from = ["u_crossing.hold_q[*]_reg"]
to = ["u_crossing.response_data_q[*]_reg"]
reason = "The core writes the read word one or more cycles before it raises the acknowledge and leaves it unchanged until the request has fallen, and the fabric takes it when the synchronised acknowledge from u_sync_ack rises."

# AHB inputs
[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "HTRANS[0] only tells SEQ from NONSEQ, and the slave treats both alike, so HTRANS[1] alone marks a transfer."

[[allow]]
what = "unread_input"
names = ["ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "The widest writable register is PIVOT_FLOOR with 24 bits, so write data above bit 23 is reserved and ignored."
