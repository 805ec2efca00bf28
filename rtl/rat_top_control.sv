module rat_top_control
  import rat_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic         config_valid,
  input  logic [9:0]   hold_level,
  input  logic [9:0]   abort_level,
  input  logic [15:0]  abort_delay,
  input  logic [9:0]   log_reserve,
  input  logic [9:0]   free_count,
  input  logic         tag_wait,
  input  logic         refill_none,

  input  logic [79:0]  st_log_count,
  input  logic [7:0]   in_txn,
  input  logic [7:0]   busy,
  input  logic [7:0]   rt_commit,
  input  logic [7:0]   rt_abort,
  input  logic [7:0]   rt_flush,
  input  logic [7:0]   copy_done,

  output logic         rename_hold,
  output logic [79:0]  log_count,
  output logic [7:0]   sts_abort_req,
  output logic [7:0]   sts_abort_cause
);

  logic        low;
  logic        starved;
  logic        pressure;
  logic        trigger;
  logic [15:0] delay;
  logic [7:0]  pool_request;
  logic [7:0]  capacity_request;
  logic [7:0]  close;
  logic [7:0]  eligible;
  logic [7:0]  capacity_low;
  logic        request_open;
  logic [7:0]  beaten [THREADS];
  logic [7:0]  nonzero;
  logic [7:0]  winner;

  always_ff @(posedge clk) begin
    log_count <= st_log_count;
  end

  // rename hold and abort delay
  // a group that waits for tags while no empty prefetch slot can refill waits until tags are freed, so the
  // delay counts it as pool pressure although FREE_COUNT may be above HOLD_LEVEL
  assign low = free_count < hold_level;
  assign pressure = low | starved;
  assign request_open = |pool_request;
  assign close = rt_commit | rt_abort | copy_done;
  assign trigger = !request_open & ((pressure & (delay >= abort_delay)) | (free_count < abort_level));

  // largest log among eligible threads, lowest index on a tie
  // the log counts are compared pairwise straight from their registers, and eligibility, which
  // arrives late from the R1 events and the slices, only masks the result
  assign eligible = in_txn & ~busy & ~rt_flush & ~pool_request & ~close;

  always_comb begin
    for (int t = 0; t < THREADS; t++) begin
      beaten[t][t] = 1'b0;
      for (int j = 0; j < t; j++) begin
        beaten[t][j] = log_count[j*10 +: 10] >= log_count[t*10 +: 10];
        beaten[j][t] = !beaten[t][j];
      end
      nonzero[t] = log_count[t*10 +: 10] != 10'd0;
    end
  end

  always_comb begin
    for (int t = 0; t < THREADS; t++) begin
      winner[t] = eligible[t] & nonzero[t] & !(|(beaten[t] & eligible));
    end
  end

  // capacity request when free log entries fall below the reserve
  always_comb begin
    for (int t = 0; t < THREADS; t++) begin
      capacity_low[t] = (10'(ENTRIES) - log_count[t*10 +: 10]) < log_reserve;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rename_hold <= 1'b1;
      starved <= 1'b0;
      delay <= '0;
      pool_request <= '0;
      capacity_request <= '0;
    end
    else begin
      rename_hold <= low | !config_valid;
      starved <= tag_wait & refill_none;
      if (!pressure || |(pool_request & close)) begin
        delay <= '0;
      end
      else if (delay != 16'hffff) begin
        delay <= delay + 16'd1;
      end
      for (int t = 0; t < THREADS; t++) begin
        if (trigger && winner[t]) begin
          pool_request[t] <= 1'b1;
        end
        else begin
          pool_request[t] <= pool_request[t] & !close[t];
        end
      end
      capacity_request <= capacity_low & in_txn & ~busy & ~close;
    end
  end

  assign sts_abort_req = pool_request | capacity_request;
  assign sts_abort_cause = capacity_request;

endmodule
