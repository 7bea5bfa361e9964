// Update scheduler: round-robin station choice, FIFO reservation and kernel access slots.
module elr_update_scheduler
  import elr_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,

  // REQUESTS
  input  logic [STATIONS-1:0]         update_request,  // stations with a complete stack
  input  logic                        fifo_free,       // an entry is neither full nor reserved
  input  logic                        kernel_request,  // an APB kernel access waits
  input  logic                        kernel_port_free, // no update reads the kernel any more

  // GRANTS
  output logic                        start,           // one cycle: the update's feed begins
  output logic [STATIONS-1:0]         update_start,    // one cycle, to the slice served
  output logic [$clog2(STATIONS)-1:0] station,         // station of the last start
  output logic                        fifo_reserve,    // one cycle, with start
  output logic                        kernel_grant,    // one cycle: the kernel access is performed
  output logic                        running,         // an update's feed runs

  // COMPLETIONS
  input  logic                        feed_done,       // one cycle: the update's last slot was issued
  input  logic                        kernel_done      // one cycle: the kernel access has completed
);

  localparam int STATION_BITS = $clog2(STATIONS);

  typedef enum logic [1:0] {
    SCHEDULE_IDLE,
    SCHEDULE_RUN,
    SCHEDULE_KERNEL,
    SCHEDULE_SETTLE
  } schedule_state_t;

  schedule_state_t            state;
  logic [STATION_BITS-1:0]    choice;
  logic                       pending;

  // ROUND ROBIN
  // The loop runs from the farthest station back, so the nearest pending
  // station after the last one served wins.
  assign pending = |update_request;

  always_comb begin
    choice = station;
    for (int step = STATIONS; step >= 1; step--) begin
      if (update_request[STATION_BITS'(station + STATION_BITS'(step))]) begin
        choice = STATION_BITS'(station + STATION_BITS'(step));
      end
    end
  end

  // STATE
  // After a kernel access one settling cycle lets the request fall before
  // it is looked at again.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= SCHEDULE_IDLE;
      station <= STATION_BITS'(STATIONS - 1);
      start <= 1'b0;
      update_start <= '0;
      fifo_reserve <= 1'b0;
      kernel_grant <= 1'b0;
    end else begin
      start <= 1'b0;
      update_start <= '0;
      fifo_reserve <= 1'b0;
      kernel_grant <= 1'b0;
      case (state)
        SCHEDULE_IDLE: begin
          if (kernel_request) begin
            if (kernel_port_free) begin
              kernel_grant <= 1'b1;
              state <= SCHEDULE_KERNEL;
            end
          end else if (pending && fifo_free) begin
            station <= choice;
            start <= 1'b1;
            update_start <= STATIONS'(1) << choice;
            fifo_reserve <= 1'b1;
            state <= SCHEDULE_RUN;
          end
        end
        SCHEDULE_RUN: begin
          if (feed_done) begin
            state <= SCHEDULE_IDLE;
          end
        end
        SCHEDULE_KERNEL: begin
          if (kernel_done) begin
            state <= SCHEDULE_SETTLE;
          end
        end
        default: begin
          state <= SCHEDULE_IDLE;
        end
      endcase
    end
  end

  assign running = state == SCHEDULE_RUN;

endmodule
