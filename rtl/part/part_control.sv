// Epoch state of the partition: sweep start, stamps, swept epoch and dirty
//
// An epoch opens with the registered epoch_open pulse. The sweep starts a
// fixed wait later, long enough for every event already in the wake queue to
// reach its bank, so those events are part of the sweep. Deltas made before
// the sweep has finished are stamped with the open epoch and later ones with
// the next, and swept_epoch moves once the lanes hold no delta of the open
// epoch.
module part_control
  import firn_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // epoch ports
  input  logic epoch_open,
  input  logic [EPOCH_W-1:0] epoch_id,
  output logic [EPOCH_W-1:0] swept_epoch,
  output logic dirty,
  output logic sweeping,

  // sweep
  output logic open_pulse,
  output logic [EPOCH_W-1:0] current_epoch,
  output logic sweep_start,
  output logic stamp_next,
  input  logic sweep_done,
  input  logic lanes_current,

  // activity
  input  logic event_taken,
  input  logic slot_busy,
  input  logic lanes_busy,
  output logic gated_busy
);

  // Four queued events and one in the port register leave in at most ten
  // cycles, and the last one is written two cycles later, so the sweep
  // starts twelve cycles after the registered open.
  localparam int WAIT_CYCLES = 11;

  logic [EPOCH_W-1:0] open_epoch;
  logic waiting;
  logic sweep_run;
  logic [3:0] wait_count;
  logic swept;
  logic epoch_active;

  // boundary registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open_pulse <= 1'b0;
    end else begin
      open_pulse <= epoch_open;
    end
  end

  always_ff @(posedge clk) begin
    if (epoch_open) begin
      open_epoch <= epoch_id;
    end
  end

  // sweep sequence
  assign sweep_start = waiting & (wait_count == '0);
  assign stamp_next = swept & ~open_pulse;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      current_epoch <= '0;
      waiting <= 1'b0;
      wait_count <= '0;
      sweep_run <= 1'b0;
      swept <= 1'b0;
      epoch_active <= 1'b0;
    end else if (open_pulse) begin
      current_epoch <= open_epoch;
      waiting <= 1'b1;
      wait_count <= 4'(WAIT_CYCLES);
      sweep_run <= 1'b0;
      swept <= 1'b0;
      epoch_active <= 1'b1;
    end else begin
      if (waiting) begin
        wait_count <= wait_count - 1'b1;
      end
      if (sweep_start) begin
        waiting <= 1'b0;
        sweep_run <= 1'b1;
      end
      if (sweep_run && sweep_done) begin
        sweep_run <= 1'b0;
        swept <= 1'b1;
      end
      if (swept && epoch_active && !lanes_current) begin
        epoch_active <= 1'b0;
      end
    end
  end

  // swept epoch, after the last delta of the open epoch has left
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      swept_epoch <= '1;
    end else if (swept && epoch_active && !lanes_current) begin
      swept_epoch <= current_epoch;
    end
  end

  assign sweeping = sweep_run;

  // dirty: an event reached a bank since the sweep started
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dirty <= 1'b0;
    end else if (event_taken) begin
      dirty <= 1'b1;
    end else if (sweep_start) begin
      dirty <= 1'b0;
    end
  end

  // work for the gated clock
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gated_busy <= 1'b0;
    end else begin
      gated_busy <= epoch_active | open_pulse | event_taken | slot_busy | lanes_busy;
    end
  end

endmodule
