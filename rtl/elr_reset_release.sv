// Reset release register of one floorplan region, set on the clock edge after its input rises.
module elr_reset_release (
  input  logic clk,
  input  logic rst_in_n,   // output of the core's reset synchronizer
  input  logic scan_mode,
  output logic rst_out_n
);

  logic release_stage;

  // The input is both the clear and the data, so the register clears at
  // once with the synchronizer and follows it one edge later.
  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      release_stage <= 1'b0;
    end else begin
      release_stage <= rst_in_n;
    end
  end

  // In scan mode the port drives the registers' resets directly
  assign rst_out_n = scan_mode ? rst_in_n : release_stage;

endmodule
