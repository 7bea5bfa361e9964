// Record FIFO with reservations, in front of the measurement link.
module elr_record_fifo
  import elr_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // CORRELATOR AND LOOP UNIT
  input  logic                   reserve,      // an update starts and holds one entry
  input  logic                   push,         // its record arrives
  input  logic [RECORD_BITS-1:0] push_record,
  output logic                   free,         // an entry is neither full nor reserved
  output logic [3:0]             level,        // records held

  // MEASUREMENT LINK
  output logic                   meas_valid,
  output logic [RECORD_BITS-1:0] meas_data,
  input  logic                   meas_ready
);

  logic [3:0] count;
  logic [3:0] reserved;
  logic [3:0] count_next;
  logic [3:0] reserved_next;
  logic       pop;
  logic [3:0] write_index;

  logic [FIFO_DEPTH-1:0]   entry_enable;
  logic [FIFO_DEPTH-1:0]   entry_clk;
  logic [RECORD_BITS-1:0]  entries [FIFO_DEPTH];

  // COUNTS
  assign pop = meas_valid & meas_ready;
  assign count_next = count + 4'(push) - 4'(pop);
  assign reserved_next = reserved + 4'(reserve) - 4'(push);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
      reserved <= '0;
      meas_valid <= 1'b0;
      free <= 1'b0;
    end else begin
      count <= count_next;
      reserved <= reserved_next;
      meas_valid <= count_next != '0;
      free <= 5'(count_next) + 5'(reserved_next) < 5'(FIFO_DEPTH);
    end
  end

  assign level = count;

  // ENTRIES
  // The head is entry 0, which drives the link straight from its register.
  // A pop moves every entry one place down.
  assign write_index = pop ? count - 4'd1 : count;

  for (genvar index = 0; index < FIFO_DEPTH; index++) begin : g_entry
    assign entry_enable[index] = (pop && 4'(index) < count) || (push && write_index == 4'(index));

    elr_clock_gate u_entry_gate (
      .clk      (clk),
      .enable   (entry_enable[index]),
      .scan_en  (scan_en),
      .gated_clk(entry_clk[index])
    );

    logic [RECORD_BITS-1:0] entry;

    if (index == FIFO_DEPTH - 1) begin : g_last
      always_ff @(posedge entry_clk[index]) begin
        entry <= push_record;
      end
    end else begin : g_inner
      always_ff @(posedge entry_clk[index]) begin
        if (push && write_index == 4'(index)) begin
          entry <= push_record;
        end else begin
          entry <= entries[index+1];
        end
      end
    end

    assign entries[index] = entry;
  end

  assign meas_data = entries[0];

endmodule
