// One cross-rate interferer: timebase, pulse windows, replica memory and the scaled replica of each sample.
module elr_interferer
  import elr_pkg::*;
  import elr_carrier_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_mode,
  input  logic                 scan_en,
  input  logic                 port_valid,         // a sample is accepted
  input  interferer_settings_t shadow,
  input  logic                 commit_request,
  output logic                 commit_taken,
  input  logic [1:0][31:0]     scale,              // {AS, AC} of each channel
  input  logic                 replica_request,    // held until replica_done
  input  logic                 replica_write,
  input  logic [7:0]           replica_address,
  input  logic [31:0]          replica_data,
  output logic                 replica_done,
  output logic [31:0]          replica_read_data,  // valid with replica_done
  output logic                 blank_window,       // the next sample lies in a blank window
  output logic                 sample_active,      // the last sample accepted lies in a window
  output logic                 sample_blank,
  output logic                 sample_plus,
  output logic [1:0][15:0]     replica_value       // s of each channel, 16 cycles after port_valid
);

  localparam logic [10:0] WINDOW_LAST = 11'(REPLICA_SPAN - 1);
  localparam logic [5:0] CARRIER_LAST = 6'(CARRIER_PERIOD - 1);
  localparam logic [3:0] PULSE_NONE = 4'd9;  // no pulse left in the group

  // ACTIVE SETTINGS
  // The gate is open in reset, so that a simulation which starts in reset
  // also clears the registers behind it.
  logic enable;
  logic subtract;
  logic ninth;
  logic [18:0] gri;
  logic [18:0] spacing;
  logic [8:0] code_a;
  logic [8:0] code_b;
  logic [31:0] rate;
  logic commit;
  logic settings_clk;

  elr_clock_gate u_settings_gate (
    .clk      (clk),
    .enable   (commit || !rst_n),
    .scan_en  (scan_en),
    .gated_clk(settings_clk)
  );

  always_ff @(posedge settings_clk or negedge rst_n) begin
    if (!rst_n) begin
      enable <= 1'b0;
      subtract <= 1'b0;
      ninth <= 1'b0;
      gri <= '0;
      spacing <= '0;
      code_a <= '0;
      code_b <= '0;
      rate <= '0;
    end else begin
      enable <= shadow.enable;
      subtract <= shadow.subtract;
      ninth <= shadow.ninth;
      gri <= shadow.gri;
      spacing <= shadow.spacing;
      code_a <= shadow.code_a;
      code_b <= shadow.code_b;
      rate <= shadow.rate;
    end
  end

  // TIMEBASE
  logic [18:0] position;
  logic boundary;
  logic unused_wrapping;

  elr_timebase #(
    .PHASE_STEP(1'b0)
  ) u_timebase (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .step    (port_valid),
    .load    (commit),
    .start   (shadow.start),
    .gri     (gri),
    .rate    (rate),
    .phase   ('0),
    .wrapping(unused_wrapping),
    .whole_position(position),
    .boundary(boundary)
  );

  // COMMIT
  // Taken in any cycle but that of a sample, on a boundary of the old
  // settings or while the timebase is stopped.
  assign commit = commit_request && !port_valid && (boundary || gri == '0);
  assign commit_taken = commit;

  // WINDOW OF THE NEXT SAMPLE
  // Decided in the cycle after a sample, from the stepped timebase.
  logic prepare;
  logic window_open;
  logic [10:0] window_count;
  logic [5:0] window_carrier;
  logic window_plus;
  logic [3:0] next_pulse;
  logic [22:0] next_open;
  logic parity;

  logic continuing;
  logic holding;
  logic [3:0] pulse;
  logic [22:0] open_at;
  logic group_parity;
  logic opening;
  logic [15:0] pulse_a;
  logic [15:0] pulse_b;

  assign continuing = window_open && window_count != WINDOW_LAST;
  assign pulse = boundary ? 4'd0 : next_pulse;
  assign open_at = boundary ? 23'd0 : next_open;
  assign group_parity = boundary ? !parity : parity;
  assign pulse_a = 16'(code_a);
  assign pulse_b = 16'(code_b);
  assign opening = pulse <= (ninth ? 4'd8 : 4'd7) && 23'(position) >= open_at;

  // A commit keeps a window that runs on into its sample while the
  // interferer stays enabled. Once the step is done, a count of 0 is a
  // window that the old settings open on that sample, and the commit
  // replaces it.
  assign holding = enable && shadow.enable && (prepare ? continuing : window_open && window_count != '0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prepare <= 1'b0;
    end else begin
      prepare <= port_valid;
    end
  end

  // The window registers take a clock only at a commit and in the step
  // after a sample.
  logic window_clk;

  elr_clock_gate u_window_gate (
    .clk      (clk),
    .enable   (commit || prepare || !rst_n),
    .scan_en  (scan_en),
    .gated_clk(window_clk)
  );

  always_ff @(posedge window_clk or negedge rst_n) begin
    if (!rst_n) begin
      window_open <= 1'b0;
      window_count <= '0;
      window_carrier <= '0;
      window_plus <= 1'b0;
      next_pulse <= '0;
      next_open <= '0;
      parity <= 1'b0;
    end else if (commit) begin
      // A commit that loads a start other than 0 opens no window before the
      // next wrap, and takes the other parity so that the wrap begins a group
      // with the programmed one. Pulse 0 of a start of 0 waits for a kept
      // window to close.
      window_open <= holding || shadow.start == '0;
      if (!holding) begin
        window_count <= '0;
        window_carrier <= '0;
        window_plus <= shadow.parity ? shadow.code_b[0] : shadow.code_a[0];
      end else if (prepare) begin
        window_count <= window_count + 11'd1;
        window_carrier <= window_carrier == CARRIER_LAST ? 6'd0 : window_carrier + 6'd1;
      end
      next_pulse <= shadow.start != '0 ? PULSE_NONE : holding ? 4'd0 : 4'd1;
      next_open <= holding ? 23'd0 : 23'(shadow.spacing);
      parity <= shadow.start == '0 ? shadow.parity : !shadow.parity;
    end else begin
      parity <= group_parity;
      next_pulse <= pulse;
      next_open <= open_at;
      if (continuing) begin
        window_count <= window_count + 11'd1;
        window_carrier <= window_carrier == CARRIER_LAST ? 6'd0 : window_carrier + 6'd1;
      end else if (opening) begin
        window_open <= 1'b1;
        window_count <= '0;
        window_carrier <= '0;
        window_plus <= group_parity ? pulse_b[pulse] : pulse_a[pulse];
        next_pulse <= pulse + 4'd1;
        next_open <= open_at + (pulse == 4'd7 ? {3'd0, spacing, 1'b0} : 23'(spacing));
      end else begin
        window_open <= 1'b0;
      end
    end
  end

  assign blank_window = window_open && enable && !subtract;

  // SAMPLE
  logic [5:0] sample_carrier;
  logic sample_clk;

  elr_clock_gate u_sample_gate (
    .clk      (clk),
    .enable   (port_valid || !rst_n),
    .scan_en  (scan_en),
    .gated_clk(sample_clk)
  );

  always_ff @(posedge sample_clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_active <= 1'b0;
      sample_blank <= 1'b0;
      sample_plus <= 1'b0;
      sample_carrier <= '0;
    end else begin
      sample_active <= window_open && enable;
      sample_blank <= !subtract;
      sample_plus <= window_plus;
      sample_carrier <= window_carrier;
    end
  end

  // SEQUENCE
  logic running;
  logic [3:0] phase;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      phase <= '0;
    end else if (port_valid) begin
      running <= 1'b1;
      phase <= 4'd1;
    end else if (running) begin
      running <= phase != 4'd15;
      phase <= phase + 4'd1;
    end
  end

  // REPLICA ACCESS
  // An access waits in phases 1 to 3, since its read would reach the
  // capture register before the multiplier has taken this sample's word.
  logic access_issue;
  logic access_memory;
  logic access_capture;

  assign access_issue = replica_request && !access_memory && !access_capture && !replica_done
                        && !port_valid && !(running && phase <= 4'd3);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_memory <= 1'b0;
      access_capture <= 1'b0;
      replica_done <= 1'b0;
    end else begin
      access_memory <= access_issue;
      access_capture <= access_memory;
      replica_done <= access_capture;
    end
  end

  // REPLICA MEMORY
  logic ram_enable;
  logic ram_write;
  logic [7:0] ram_address;
  logic [31:0] ram_write_data;
  logic [31:0] ram_read_data;
  logic sample_read;
  logic address_clk;
  logic data_clk;

  assign sample_read = port_valid && window_open && enable;

  always_ff @(posedge clk) begin
    if (sample_read) begin
      ram_enable <= 1'b1;
      ram_write <= 1'b0;
    end else if (access_issue) begin
      ram_enable <= 1'b1;
      ram_write <= replica_write;
    end else begin
      ram_enable <= 1'b0;
      ram_write <= 1'b0;
    end
  end

  elr_clock_gate u_address_gate (
    .clk      (clk),
    .enable   (sample_read || access_issue),
    .scan_en  (scan_en),
    .gated_clk(address_clk)
  );

  always_ff @(posedge address_clk) begin
    ram_address <= sample_read ? window_count[10:3] : replica_address;
  end

  elr_clock_gate u_data_gate (
    .clk      (clk),
    .enable   (access_issue && !sample_read),
    .scan_en  (scan_en),
    .gated_clk(data_clk)
  );

  always_ff @(posedge data_clk) begin
    ram_write_data <= replica_data;
  end

  elr_sram_256x32 u_replica_ram (
    .clk       (clk),
    .scan_mode (scan_mode),
    .enable    (ram_enable),
    .write     (ram_write),
    .address   (ram_address),
    .write_data(ram_write_data),
    .read_data (ram_read_data)
  );

  // CAPTURE
  logic capture_pending;
  logic capture_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_pending <= 1'b0;
    end else begin
      capture_pending <= ram_enable && !ram_write;
    end
  end

  elr_clock_gate u_capture_gate (
    .clk      (clk),
    .enable   (capture_pending),
    .scan_en  (scan_en),
    .gated_clk(capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    replica_read_data <= ram_read_data;
  end

  // DATAPATH
  // One multiplier: the carrier rotation in phases 3 to 6, then the
  // channel scales in phases 8 to 12. Products accumulate two phases after
  // issue and the rounding reads the sum a phase later.
  logic signed [15:0] envelope_i;
  logic signed [15:0] envelope_q;
  logic signed [15:0] cosine;
  logic signed [15:0] sine;
  logic signed [15:0] operand_a;
  logic signed [15:0] operand_b;
  logic signed [15:0] held_sine_scale;
  logic signed [31:0] product;
  logic signed [32:0] accumulator;
  logic signed [15:0] rotated_u;
  logic signed [15:0] rotated_v;
  logic signed [15:0] rounded;
  logic datapath_clk;

  assign envelope_i = replica_read_data[15:0];
  assign envelope_q = replica_read_data[31:16];
  assign cosine = carrier_cosine(sample_carrier);
  assign sine = carrier_sine(sample_carrier);

  elr_clock_gate u_datapath_gate (
    .clk      (clk),
    .enable   (running && sample_active),
    .scan_en  (scan_en),
    .gated_clk(datapath_clk)
  );

  always_ff @(posedge datapath_clk) begin
    case (phase)
      4'd3: begin
        operand_a <= envelope_i;
        operand_b <= cosine;
      end
      4'd4: begin
        operand_a <= envelope_q;
        operand_b <= sine;
      end
      4'd5: begin
        operand_a <= envelope_i;
        operand_b <= sine;
      end
      4'd6: begin
        operand_a <= envelope_q;
        operand_b <= cosine;
      end
      4'd8: begin
        operand_a <= scale[0][15:0];
        operand_b <= rotated_u;
        held_sine_scale <= scale[0][31:16];
      end
      4'd10: begin
        operand_a <= held_sine_scale;
        operand_b <= rotated_v;
      end
      4'd11: begin
        operand_a <= scale[1][15:0];
        operand_b <= rotated_u;
        held_sine_scale <= scale[1][31:16];
      end
      4'd12: begin
        operand_a <= held_sine_scale;
        operand_b <= rotated_v;
      end
      default: begin
      end
    endcase
  end

  always_ff @(posedge datapath_clk) begin
    product <= operand_a * operand_b;
  end

  always_ff @(posedge datapath_clk) begin
    case (phase)
      4'd5, 4'd7, 4'd10, 4'd13: accumulator <= 33'(product);
      4'd6, 4'd12, 4'd14: accumulator <= accumulator - 33'(product);
      4'd8: accumulator <= accumulator + 33'(product);
      default: begin
      end
    endcase
  end

  // ROUNDING
  logic signed [17:0] shifted;
  logic signed [17:0] nearest;

  assign shifted = accumulator[32:15];
  assign nearest = shifted + 18'(accumulator[14] && (accumulator[13:0] != '0 || accumulator[15]));

  always_comb begin
    if (nearest > 18'sd32767) begin
      rounded = 16'sh7FFF;
    end else if (nearest < -18'sd32768) begin
      rounded = -16'sh8000;
    end else begin
      rounded = nearest[15:0];
    end
  end

  always_ff @(posedge datapath_clk) begin
    case (phase)
      4'd7: rotated_u <= rounded;
      4'd9: rotated_v <= rounded;
      4'd13: replica_value[0] <= rounded;
      4'd15: replica_value[1] <= rounded;
      default: begin
      end
    endcase
  end

endmodule
