# Release 2.1 edits of the top, on spare cells alone

# nets of the start netlist
# The BIST controller's state is IDLE 00, DROP 01, RUN 10, CLEAR 11. The
# start netlist has ~clearing as an OR2 of the state flops' QN, ~settling as
# that OR2 with the finished flag, and bist_hold as an AND2 of (state is
# not IDLE) and ~settling.
set state0 [eco_register_qn {u_mbist_ctrl.state[0]}]
set state1 [eco_register_qn {u_mbist_ctrl.state[1]}]
set epoch_request [eco_register u_reg_core.epoch_request]
set request_or [eco_expect [eco_driver [eco_pin_net [eco_expect [eco_driver [eco_pin_net $epoch_request D]] INV*] A]] OR5*]
set hold_or [eco_expect [eco_driver [eco_pin_net $request_or A]] OR4*]
set bist_hold [eco_pin_net $hold_or D]
set hold_and [eco_expect [eco_driver $bist_hold] AND2*]
set not_settling [eco_pin_net $hold_and B]
set settling_or [eco_expect [eco_driver $not_settling] OR2*]
set not_clearing [eco_pin_net $settling_or A]
set clearing_or [eco_expect [eco_driver $not_clearing] OR2*]
if {[lsort [list [eco_pin_net $clearing_or A] [eco_pin_net $clearing_or B]]] ne [lsort [list $state0 $state1]]} {
  error "eco: [$clearing_or getName] is not the BIST controller's CLEAR decode"
}
set request_seen [eco_register_value u_reg_core.u_request_sync.q]
set not_ack [eco_register_qn u_reg_core.ack]

# H1: a CONTROL write held by the memory clear keeps its epoch bit
#   settling_last_next = settling
#   write_held_next = request_seen & ~ack & (settling | settling_last | write_held)
#   epoch bit passed when (word != 2 | bist_hold & ~write_held) is low
# The flops' QN outputs are ~settling_last and ~write_held. The OR4 copy
# replaces the term that the epoch request shares with the BIST request,
# which keeps the hold.
set settling [eco_net eco_settling]
set settled [eco_spare SDFHx1 u_reg_core.settling_last [list D $settling] [list $settling_or $epoch_request] \
  u_reg_core.epoch_request]
eco_spare INVx2 u_reg_core.settling_last [list A $not_settling Y $settling]

set held_next [eco_net eco_write_held_next]
set held [eco_spare SDFHx1 u_reg_core.write_held [list D $held_next] [list $epoch_request [eco_register u_reg_core.ack]] \
  u_reg_core.epoch_request]
set not_held [eco_pin_net $held QN]

set not_waiting [eco_net eco_not_waiting]
eco_spare NAND2x1 u_reg_core.write_held [list A $request_seen B $not_ack Y $not_waiting]
set not_clear [eco_net eco_not_clear]
eco_spare AND2x2 u_reg_core.write_held [list A $not_settling B [eco_pin_net $settled QN] Y $not_clear]
eco_spare AOI21x1 u_reg_core.write_held [list A1 $not_clear A2 $not_held B $not_waiting Y $held_next]

set hold_kept [eco_net eco_hold_kept]
eco_spare AND2x2 u_reg_core.epoch_request [list A $bist_hold B $not_held Y $hold_kept]
set request_blocked [eco_net eco_request_blocked]
eco_spare OR4x1 u_reg_core.epoch_request [list A [eco_pin_net $hold_or A] B [eco_pin_net $hold_or B] \
  C [eco_pin_net $hold_or C] D $hold_kept Y $request_blocked] [list $request_or]
eco_reconnect_pin $request_or A $request_blocked
