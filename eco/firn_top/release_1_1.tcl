# Release 1.1 edits of the top

# epoch request kept through a BIST run
# The 1.0 logic clears the pending request while the BIST sequencer holds
# the tracker. The new term keeps it, or takes a new one, while the
# sequencer is out of IDLE or starts a run in this cycle, and the core is
# out of reset:
#   pending_next = 1.0 next | (hold | starting) & ~rst & (pending | request)
# With IDLE encoded 00, hold is a NAND of the state register's inverted
# bits. A run starts in the cycle in which the sequencer's start register
# takes a 1, so its D input is the start term, already clear in reset.
set pending [eco_register u_epoch_tracker.pending]
set pending_terms [eco_pin_net $pending D]
set hold [eco_net eco_tracker_hold]
eco_cell NAND2x1_ASAP7_75t_R eco_tracker_hold_nand \
  [list A [eco_register_qn {u_mbist_ctrl.state[0]}] B [eco_register_qn {u_mbist_ctrl.state[1]}] Y $hold] $pending
set stop [eco_net eco_tracker_stop]
eco_cell OR2x2_ASAP7_75t_R eco_tracker_stop_or \
  [list A $hold B [eco_pin_net [eco_register u_mbist_ctrl.bist_start] D] Y $stop] $pending
set kept [eco_net eco_pending_kept]
eco_cell NAND2x1_ASAP7_75t_R eco_pending_kept_nand \
  [list A [eco_register_qn u_epoch_tracker.pending] B [eco_register_qn u_reg_core.epoch_request] Y $kept] $pending
set pending_next [eco_net eco_pending_next]
eco_cell AO31x2_ASAP7_75t_R eco_pending_next_ao \
  [list A1 $stop A2 [eco_register_qn u_rst_sync.rst_core] A3 $kept B $pending_terms Y $pending_next] $pending
eco_reconnect $pending D $pending_next
