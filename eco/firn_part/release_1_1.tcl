# Release 1.1 edits of the partition

# The port buffer of a port, and the net at its input
proc port_buffer {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match {BUF*} [[[$driver getInst] getMaster] getName]]} {
    error "eco: port $port has no port buffer"
  }
  return [$driver getInst]
}

# dirty through the sweep
# The port buffer reads the event register's true value. An OR beside it
# adds the running sweep, so a partial that the sweep has still to clear
# keeps the port high.
set dirty_buffer [port_buffer dirty]
set event_dirty [eco_pin_net $dirty_buffer A]
set sweep_register [eco_register u_part_control.sweep_run]
set sweeping [eco_net eco_sweeping]
eco_cell INVx2_ASAP7_75t_R eco_sweeping_inv \
  [list A [eco_register_qn u_part_control.sweep_run] Y $sweeping] $sweep_register
set dirty [eco_net eco_dirty]
eco_cell OR2x2_ASAP7_75t_R eco_dirty_or [list A $event_dirty B $sweeping Y $dirty] $dirty_buffer
eco_reconnect $dirty_buffer A $dirty

# clock request through an apply and a read
# The apply and read registers sit on the inner edge and the clock request
# register by the event input. Their NANDs of inverted outputs, each high
# while one of its registers is, and the OR of them stay beside the
# registers, and one wire takes the result across to the clock request.
set clock_request [eco_register u_evt_in.clk_req]
set request_terms [eco_pin_net $clock_request D]
set busy_registers {}
set busy_terms {}
foreach {name registers} {
  eco_apply_input {u_total_apply.head_valid u_total_apply.spare_valid u_total_apply.read_pending}
  eco_apply_read {u_total_apply.a2_valid u_total_apply.a3_valid}
  eco_apply_write {u_total_apply.w_valid u_total_apply.apply_done}
  eco_read_beats {u_reg_read.request_q u_reg_read.waiting u_reg_read.rd_valid}
} {
  set net [eco_net $name]
  set connections {}
  set served {}
  foreach register $registers pin [lrange {A B C} 0 [llength $registers]-1] {
    lappend connections $pin [eco_register_qn $register]
    lappend served [eco_register $register]
  }
  eco_cell NAND[llength $registers]x1_ASAP7_75t_R ${name}_nand [concat $connections Y $net] $served
  lappend busy_terms $net
  set busy_registers [concat $busy_registers $served]
}
set busy [eco_net eco_busy]
eco_cell OR4x1_ASAP7_75t_R eco_busy_or \
  [list A [lindex $busy_terms 0] B [lindex $busy_terms 1] C [lindex $busy_terms 2] D [lindex $busy_terms 3] Y $busy] \
  $busy_registers

# The free clock's reset register clears the clock request, so the new
# terms count only outside that reset.
set request_next [eco_net eco_clock_request]
eco_cell AO21x1_ASAP7_75t_R eco_clock_request_ao \
  [list A1 $busy A2 [eco_register_value free_rst_n] B $request_terms Y $request_next] $clock_request
eco_reconnect $clock_request D $request_next
