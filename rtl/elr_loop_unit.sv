// Loop unit: discriminators, both tracking loops of every station and record assembly.
module elr_loop_unit
  import elr_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,

  // UPDATE STARTS AND RESULT STREAM FROM THE CORRELATOR
  input  logic [STATIONS-1:0]                 update_start,     // one cycle, to the station served
  input  logic                                result_valid,
  input  logic [$clog2(STATIONS)-1:0]         result_station,
  input  logic                                result_channel,
  input  logic                                result_kernel,    // 0 cycle, 1 envelope
  input  logic [6:0]                          result_offset,
  input  logic                                result_last,      // last result of the update
  input  logic signed [ACC_BITS-1:0]          result_value,

  // SETTINGS AND SLICES
  input  logic [5:0]                          loop_qoff,        // LOOP_QOFF, 0 to 47
  input  station_settings_t [STATIONS-1:0]    station_settings, // active settings (gains are used)
  input  logic [STATIONS-1:0][11:0]           skip_count,       // groups skipped before the stack, held while updating
  input  logic [STATIONS-1:0]                 commit_taken,     // clears the station's loop states
  output logic [STATIONS-1:0]                 record_done,      // one cycle, with rate_state and phase_step
  output logic signed [31:0]                  rate_state,       // new r
  output logic signed [31:0]                  phase_step,       // phi

  // RECORD FIFO
  output logic                                fifo_push,
  output logic [RECORD_BITS-1:0]              fifo_record
);

  localparam int STATION_BITS = $clog2(STATIONS);
  localparam int WIDE_BITS = ACC_BITS + 2;

  typedef enum logic [4:0] {
    STEP_IDLE,
    STEP_DC_FIRST,
    STEP_DC_SECOND,
    STEP_DC_SHIFT,
    STEP_ERR,
    STEP_DE_FIRST,
    STEP_DE_SECOND,
    STEP_DE_SHIFT,
    STEP_ERRE,
    STEP_AMP_FIRST,
    STEP_AMP_SECOND,
    STEP_AMP_SHIFT,
    STEP_AMP,
    STEP_KI_SHIFT,
    STEP_RATE,
    STEP_KP_SHIFT,
    STEP_PHASE,
    STEP_KIE_SHIFT,
    STEP_ECD_RATE,
    STEP_KPE_SHIFT,
    STEP_ECD_SUM,
    STEP_ECD,
    STEP_ECD_FIELD_SHIFT,
    STEP_ECD_FIELD,
    STEP_RATE_FIELD_SHIFT,
    STEP_RATE_FIELD,
    STEP_RECORD
  } step_t;

  // QUARTER OFFSET OF THE UPDATE
  // LOOP_QOFF is taken in the cycle that an update starts and held for all
  // of its results, so that a write while they pass can not move the capture
  // to an offset already gone. The next update may start while the last
  // envelope results still leave, but the in-phase ones have all passed.
  logic [5:0] update_qoff;
  logic       qoff_clk;

  elr_clock_gate u_qoff_gate (
    .clk      (clk),
    .enable   (|update_start),
    .scan_en  (scan_en),
    .gated_clk(qoff_clk)
  );

  always_ff @(posedge qoff_clk) begin
    update_qoff <= loop_qoff;
  end

  // CAPTURE
  // Only Z, I and E of both channels are kept from the stream.
  logic signed [ACC_BITS-1:0]  zero_value [2];
  logic signed [ACC_BITS-1:0]  in_phase_value [2];
  logic signed [ACC_BITS-1:0]  envelope_value [2];
  logic [STATION_BITS-1:0]     station;
  logic                        centre;
  logic                        quarter;

  assign centre = result_offset == 7'(CENTRE_OFFSET);
  assign quarter = result_offset == 7'(CENTRE_OFFSET) + 7'(update_qoff);

  // The capture registers take a clock only with a result.
  logic capture_clk;

  elr_clock_gate u_capture_gate (
    .clk      (clk),
    .enable   (result_valid),
    .scan_en  (scan_en),
    .gated_clk(capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    if (result_valid && !result_kernel && centre) begin
      zero_value[result_channel] <= result_value;
    end
    if (result_valid && !result_kernel && quarter) begin
      in_phase_value[result_channel] <= result_value;
    end
    if (result_valid && result_kernel && centre) begin
      envelope_value[result_channel] <= result_value;
    end
  end

  // SEQUENCE
  step_t             step;
  logic [4:0]        kp;
  logic [4:0]        ki;
  logic [4:0]        kpe;
  logic [4:0]        kie;
  logic [4:0]        err_shift;
  logic              datapath_clk;

  // The sequence, datapath and record registers take a clock only from the
  // last result of an update until its record, a few dozen cycles of the
  // thousands between updates, so the idle sequence sees no edge but the
  // one that starts it. The gate is also open in reset, so that a
  // simulation which starts in reset clears the sequence.
  elr_clock_gate u_datapath_gate (
    .clk      (clk),
    .enable   (step != STEP_IDLE || (result_valid && result_last) || !rst_n),
    .scan_en  (scan_en),
    .gated_clk(datapath_clk)
  );

  always_ff @(posedge datapath_clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= STEP_IDLE;
      station <= '0;
      kp <= '0;
      ki <= '0;
      kpe <= '0;
      kie <= '0;
      err_shift <= '0;
    end else if (step == STEP_IDLE) begin
      step <= STEP_DC_FIRST;
      station <= result_station;
      kp <= station_settings[result_station].kp;
      ki <= station_settings[result_station].ki;
      kpe <= station_settings[result_station].kpe;
      kie <= station_settings[result_station].kie;
      err_shift <= station_settings[result_station].err_shift;
    end else if (step == STEP_RECORD) begin
      step <= STEP_IDLE;
    end else begin
      step <= step_t'(step + 5'd1);
    end
  end

  // SHARED DATAPATH
  // One adder with a carry in and one rounding shifter serve every step.
  // A shift step leaves the floor and the round-up bit, and the next step
  // adds them.
  logic signed [31:0]           rate_old;
  logic signed [31:0]           ecd_rate_old;
  logic signed [31:0]           ecd_old;
  logic                         sign_0;
  logic                         sign_1;

  logic signed [WIDE_BITS-1:0]  work;
  logic signed [WIDE_BITS-1:0]  floor_value;
  logic                         round_bit;
  logic signed [31:0]           error;
  logic signed [31:0]           error_ecd;
  logic signed [31:0]           rate_new;
  logic signed [31:0]           ecd_rate_new;
  logic signed [31:0]           ecd_new;
  logic signed [31:0]           phase;
  logic [15:0]                  amplitude_field;
  logic signed [15:0]           ecd_field;
  logic signed [19:0]           rate_field;

  logic signed [WIDE_BITS-1:0]  add_a;
  logic signed [WIDE_BITS-1:0]  add_b;
  logic                         add_carry;
  logic signed [WIDE_BITS-1:0]  add_sum;
  logic signed [WIDE_BITS-1:0]  shift_in;
  logic [4:0]                   shift_amount;
  logic [WIDE_BITS-1:0]         shift_below;
  logic [WIDE_BITS-1:0]         shift_guard;
  logic signed [31:0]           sum_sat_32;

  assign sign_0 = in_phase_value[0][ACC_BITS-1];
  assign sign_1 = in_phase_value[1][ACC_BITS-1];

  function automatic logic signed [WIDE_BITS-1:0] widen(input logic signed [ACC_BITS-1:0] value);
    return WIDE_BITS'(value);
  endfunction

  function automatic logic signed [WIDE_BITS-1:0] invert_if(input logic signed [WIDE_BITS-1:0] value,
                                                            input logic invert);
    return invert ? ~value : value;
  endfunction

  always_comb begin
    add_a = '0;
    add_b = '0;
    add_carry = 1'b0;
    shift_in = work;
    shift_amount = err_shift;
    case (step)
      STEP_DC_FIRST: begin
        add_a = invert_if(widen(zero_value[0]), sign_0);
        add_carry = sign_0;
      end
      STEP_DC_SECOND: begin
        add_a = work;
        add_b = invert_if(widen(zero_value[1]), sign_1);
        add_carry = sign_1;
      end
      STEP_DE_FIRST: begin
        add_a = invert_if(widen(envelope_value[0]), sign_0);
        add_carry = sign_0;
      end
      STEP_DE_SECOND: begin
        add_a = work;
        add_b = invert_if(widen(envelope_value[1]), sign_1);
        add_carry = sign_1;
      end
      STEP_AMP_FIRST: begin
        add_a = invert_if(widen(in_phase_value[0]), sign_0);
        add_carry = sign_0;
      end
      STEP_AMP_SECOND: begin
        add_a = work;
        add_b = invert_if(widen(in_phase_value[1]), sign_1);
        add_carry = sign_1;
      end
      STEP_KI_SHIFT: begin
        shift_in = WIDE_BITS'(error);
        shift_amount = ki;
      end
      STEP_RATE: begin
        add_a = WIDE_BITS'(rate_old);
        add_b = floor_value;
        add_carry = round_bit;
      end
      STEP_KP_SHIFT: begin
        shift_in = WIDE_BITS'(error);
        shift_amount = kp;
      end
      STEP_KIE_SHIFT: begin
        shift_in = WIDE_BITS'(error_ecd);
        shift_amount = kie;
      end
      STEP_ECD_RATE: begin
        add_a = WIDE_BITS'(ecd_rate_old);
        add_b = floor_value;
        add_carry = round_bit;
      end
      STEP_KPE_SHIFT: begin
        shift_in = WIDE_BITS'(error_ecd);
        shift_amount = kpe;
      end
      STEP_ECD_SUM: begin
        add_a = WIDE_BITS'(ecd_old);
        add_b = WIDE_BITS'(ecd_rate_new);
      end
      STEP_ECD: begin
        add_a = work;
        add_b = floor_value;
        add_carry = round_bit;
      end
      STEP_ECD_FIELD_SHIFT: begin
        shift_in = WIDE_BITS'(ecd_new);
        shift_amount = 5'd16;
      end
      STEP_RATE_FIELD_SHIFT: begin
        shift_in = WIDE_BITS'(rate_new);
        shift_amount = 5'd8;
      end
      default: begin
        add_a = floor_value;
        add_carry = round_bit;
      end
    endcase
  end

  assign add_sum = add_a + add_b + WIDE_BITS'(add_carry);
  assign shift_below = (WIDE_BITS'(1) << shift_amount) - WIDE_BITS'(1);
  assign shift_guard = shift_below ^ (shift_below >> 1);
  assign sum_sat_32 = saturate_32(add_sum);

  function automatic logic signed [31:0] saturate_32(input logic signed [WIDE_BITS-1:0] value);
    if (value > WIDE_BITS'(32'sh7fff_ffff)) begin
      return 32'sh7fff_ffff;
    end else if (value < -WIDE_BITS'(33'sh0_8000_0000)) begin
      return 32'sh8000_0000;
    end else begin
      return 32'(value);
    end
  endfunction

  always_ff @(posedge datapath_clk) begin
    case (step)
      STEP_DC_FIRST, STEP_DC_SECOND, STEP_DE_FIRST, STEP_DE_SECOND, STEP_AMP_FIRST, STEP_AMP_SECOND,
      STEP_ECD_SUM: begin
        work <= add_sum;
      end
      STEP_DC_SHIFT, STEP_DE_SHIFT, STEP_AMP_SHIFT, STEP_KI_SHIFT, STEP_KP_SHIFT, STEP_KIE_SHIFT,
      STEP_KPE_SHIFT, STEP_ECD_FIELD_SHIFT, STEP_RATE_FIELD_SHIFT: begin
        floor_value <= shift_in >>> shift_amount;
        round_bit <= (|(shift_in & shift_guard)) && ((|(shift_in & (shift_below >> 1))) || shift_in[6'(shift_amount)]);
      end
      STEP_ERR: begin
        error <= sum_sat_32;
      end
      STEP_ERRE: begin
        error_ecd <= sum_sat_32;
      end
      STEP_AMP: begin
        amplitude_field <= add_sum > WIDE_BITS'(32'sd65535) ? 16'hffff : 16'(add_sum);
      end
      STEP_RATE: begin
        rate_new <= sum_sat_32;
      end
      STEP_PHASE: begin
        phase <= sum_sat_32;
      end
      STEP_ECD_RATE: begin
        ecd_rate_new <= sum_sat_32;
      end
      STEP_ECD: begin
        ecd_new <= sum_sat_32;
      end
      STEP_ECD_FIELD: begin
        if (add_sum > WIDE_BITS'(16'sh7fff)) begin
          ecd_field <= 16'sh7fff;
        end else if (add_sum < -WIDE_BITS'(17'sh0_8000)) begin
          ecd_field <= 16'sh8000;
        end else begin
          ecd_field <= 16'(add_sum);
        end
      end
      STEP_RATE_FIELD: begin
        if (add_sum > WIDE_BITS'(20'sh7_ffff)) begin
          rate_field <= 20'sh7_ffff;
        end else if (add_sum < -WIDE_BITS'(21'sh08_0000)) begin
          rate_field <= 20'sh8_0000;
        end else begin
          rate_field <= 20'(add_sum);
        end
      end
      default: begin
      end
    endcase
  end

  // STATION STATES
  // r, re, pe and the sequence number of each station change only when its
  // record is written or its commit is taken.
  logic signed [31:0]      rate_state_of [STATIONS];
  logic signed [31:0]      ecd_rate_of [STATIONS];
  logic signed [31:0]      ecd_of [STATIONS];
  logic [4:0]              sequence_of [STATIONS];
  logic [STATIONS-1:0]     state_clk;
  logic [STATIONS-1:0]     record_write;

  assign rate_old = rate_state_of[station];
  assign ecd_rate_old = ecd_rate_of[station];
  assign ecd_old = ecd_of[station];

  for (genvar index = 0; index < STATIONS; index++) begin : g_station
    assign record_write[index] = step == STEP_RECORD && station == STATION_BITS'(index);

    // The gate also opens in reset, so that a simulation whose reset is low
    // from the start still clears these registers on a clock edge.
    elr_clock_gate u_state_gate (
      .clk      (clk),
      .enable   (record_write[index] || commit_taken[index] || !rst_n),
      .scan_en  (scan_en),
      .gated_clk(state_clk[index])
    );

    logic signed [31:0] rate_held;
    logic signed [31:0] ecd_rate_held;
    logic signed [31:0] ecd_held;
    logic [4:0]         sequence_held;

    always_ff @(posedge state_clk[index] or negedge rst_n) begin
      if (!rst_n) begin
        rate_held <= '0;
        ecd_rate_held <= '0;
        ecd_held <= '0;
        sequence_held <= '0;
      end else if (commit_taken[index]) begin
        rate_held <= '0;
        ecd_rate_held <= '0;
        ecd_held <= '0;
        sequence_held <= '0;
      end else begin
        rate_held <= rate_new;
        ecd_rate_held <= ecd_rate_new;
        ecd_held <= ecd_new;
        sequence_held <= sequence_held + 5'd1;
      end
    end

    assign rate_state_of[index] = rate_held;
    assign ecd_rate_of[index] = ecd_rate_held;
    assign ecd_of[index] = ecd_held;
    assign sequence_of[index] = sequence_held;
  end

  // RECORD
  logic signed [23:0] error_field;

  assign error_field = error > 32'sh007f_ffff ? 24'sh7f_ffff
                     : error < -32'sh0080_0000 ? 24'sh80_0000
                     : 24'(error);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_push <= 1'b0;
      record_done <= '0;
    end else begin
      fifo_push <= step == STEP_RECORD;
      record_done <= record_write;
    end
  end

  always_ff @(posedge datapath_clk) begin
    if (step == STEP_RECORD) begin
      fifo_record <= {station, sequence_of[station], skip_count[station], error_field, amplitude_field,
                      ecd_field, rate_field};
      rate_state <= rate_new;
      phase_step <= phase;
    end
  end

endmodule
