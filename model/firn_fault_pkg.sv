// Fault hook for the memory macro models, set by the testbench
package firn_fault_pkg;

  // instances enrol at time 0 in elaboration order, one count for each kind
  int ram_count = 0;
  int regfile_count = 0;

  // enrolment number of the faulty instance of each kind, -1 for none
  int ram_fault = -1;
  int regfile_fault = -1;

  // further faulty instances, one bit for each enrolment number
  bit [127:0] ram_faults = '0;
  bit [127:0] regfile_faults = '0;

  // the data bit that is stuck at 0 on every write while a fault is armed
  int fault_bit = 0;

  function automatic int enrol_ram();
    enrol_ram = ram_count;
    ram_count++;
  endfunction

  function automatic int enrol_regfile();
    enrol_regfile = regfile_count;
    regfile_count++;
  endfunction

  function automatic bit ram_armed(int index);
    ram_armed = ram_fault == index || (index >= 0 && index < 128 && ram_faults[index]);
  endfunction

  function automatic bit regfile_armed(int index);
    regfile_armed = regfile_fault == index || (index >= 0 && index < 128 && regfile_faults[index]);
  endfunction

endpackage
