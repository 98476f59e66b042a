// Bench's bist run with a record of every BIST run, its length and its fault bits
module bist_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import firn_model_pkg::*;

  localparam int RUNS_MAX = 64;

  firn_tb bench ();

  // Each run is counted as the bench sees it, from its start to the rise of
  // test_bist_done. The fault bits come from the bench's own reads of BIST p
  // after the run, taken off the register port, and the number of armed
  // macros from the fault hook while the run is in progress.
  int runs;
  longint length [RUNS_MAX];
  int armed [RUNS_MAX];
  logic [MACROS-1:0] found [RUNS_MAX][PORTS];
  bit [PORTS-1:0] read [RUNS_MAX];
  int armed_now;
  int armed_least;
  int armed_most;
  bit transient [RUNS_MAX];

  int reads_checked;
  int reads_learned;
  int mismatches;
  bit [MACROS-1:0] positions;
  bit [MACROS-1:0] reported [PORTS];

  // A 256x32 enrolment number given here stays armed from start to end, so
  // that the bench meets a fault that it never planted.
  int stray;

  initial begin
    runs = 0;
    reads_checked = 0;
    reads_learned = 0;
    mismatches = 0;
    positions = '0;
    armed_now = 0;
    for (int p = 0; p < PORTS; p++)
      reported[p] = '0;
    stray = -1;
    void'($value$plusargs("stray_fault=%d", stray));
    if (stray >= 0)
      $display("bist_tb: 256x32 enrolment number %0d armed throughout", stray);
  end

  // With +bist_mode, test_mbist is high from the start, as a tester holds it,
  // and the model drops every event. The bench's total reads then fail,
  // because the memories never return to the functional side.
  initial begin
    if ($test$plusargs("bist_mode")) begin
      wait (bench.model != null);
      force bench.test_mbist = 1'b1;
      bench.model.mbist_set(1'b1);
      $display("bist_tb: test_mbist held high");
    end
  end

  function automatic int armed_count();
    int count;
    count = 0;
    for (int index = 0; index < firn_fault_pkg::ram_count; index++)
      count += firn_fault_pkg::ram_armed(index);
    for (int index = 0; index < firn_fault_pkg::regfile_count; index++)
      count += firn_fault_pkg::regfile_armed(index);
    return count;
  endfunction

  // armed macros during a run
  always @(posedge bench.clk_core) begin
    if (stray >= 0)
      firn_fault_pkg::ram_faults[stray] = 1'b1;
    if (bench.model != null && bench.model.bist_running) begin
      armed_now = armed_count();
      armed_least = (armed_now < armed_least) ? armed_now : armed_least;
      armed_most = (armed_now > armed_most) ? armed_now : armed_most;
    end else begin
      armed_least = MACROS * PORTS;
      armed_most = 0;
    end
  end

  // end of a run
  always @(posedge bench.bist_done_seen) begin
    if (runs < RUNS_MAX) begin
      length[runs] = bench.bist_done_cycle - bench.bist_start_cycle;
      armed[runs] = armed_now;
      transient[runs] = armed_least != armed_most;
      read[runs] = '0;
      for (int p = 0; p < PORTS; p++)
        found[runs][p] = '0;
    end
    runs++;
  end

  // BIST p reads between runs, against the model's expectation when it has one
  function automatic void bist_read(int p, logic [31:0] data);
    logic [MACROS-1:0] expected;
    if (runs == 0 || runs > RUNS_MAX || bench.model.bist_running)
      return;
    found[runs - 1][p] = data[MACROS-1:0];
    read[runs - 1][p] = 1'b1;
    reported[p] |= data[MACROS-1:0];
    if (!bench.model.bist_expected_known) begin
      reads_learned++;
      return;
    end
    expected = bench.model.bist_expected[p];
    reads_checked++;
    if (data !== 32'(expected)) begin
      mismatches++;
      $display("bist_tb: run %0d, BIST %0d reads 0x%08x, expected 0x%03x", runs, p, data, expected);
    end
    positions |= expected & data[MACROS-1:0];
  endfunction

  // The host lowers its request on the clk_reg edge at which it sees the
  // acknowledge, so the read is taken 1 ns after the acknowledge rises.
  int word;

  always begin
    @(posedge bench.reg_ack);
    #1;
    word = bench.reg_addr & 16'hFFFC;
    if (bench.reg_ack === 1'b1 && bench.reg_req === 1'b1 && bench.reg_we === 1'b0
        && word >= ADDR_BIST && word < ADDR_BIST + 4 * PORTS)
      bist_read((word - ADDR_BIST) / 4, bench.reg_rdata);
  end

  // The record of every run, and a verdict. A run whose eight registers
  // were all read must report exactly as many macros as were armed, because
  // March C- writes and reads back both values of every bit.
  final begin
    longint longest;
    int macros;
    int runs_read;
    int count_errors;
    int count;
    string line;
    longest = 0;
    runs_read = 0;
    count_errors = 0;
    for (int k = 0; k < runs && k < RUNS_MAX; k++) begin
      if (length[k] > longest)
        longest = length[k];
      line = $sformatf("bist_tb: run %0d, %0d cycles, %0d macros armed", k + 1, length[k], armed[k]);
      if (&read[k]) begin
        count = 0;
        for (int p = 0; p < PORTS; p++)
          count += $countones(found[k][p]);
        line = {line, $sformatf(", %0d reported:", count)};
        for (int p = 0; p < PORTS; p++)
          line = {line, $sformatf(" %03x", found[k][p])};
        runs_read++;
        // Faults armed for part of a run test the March's order, and the
        // bench itself judges what they report.
        if (transient[k])
          line = {line, " (armed for part of the run, judged by the bench)"};
        else if (count != armed[k])
          count_errors++;
      end else begin
        line = {line, ", results not read"};
      end
      $display("%s", line);
    end
    macros = 0;
    for (int p = 0; p < PORTS; p++)
      macros += $countones(reported[p]);
    $display("FIGURE bist_runs %0d", runs);
    $display("FIGURE bist_runs_read %0d", runs_read);
    $display("FIGURE bist_cycles_max %0d", longest);
    $display("FIGURE bist_reads_checked %0d", reads_checked);
    $display("FIGURE bist_reads_learned %0d", reads_learned);
    $display("FIGURE bist_macros_reported %0d", macros);
    $display("FIGURE bist_positions_expected %0d", $countones(positions));
    if (runs == 0 || runs > RUNS_MAX)
      $display("bist_tb: FAIL, %0d runs", runs);
    else if (mismatches != 0)
      $display("bist_tb: FAIL, %0d reads of BIST p differ from the expected bits", mismatches);
    else if (count_errors != 0)
      $display("bist_tb: FAIL, %0d runs report a number of faulty macros other than the number armed",
               count_errors);
    else if (positions != '1)
      $display("bist_tb: FAIL, expected faults found only in macro positions %03x", positions);
    else
      $display("bist_tb: PASS");
  end

endmodule
