// Stacker slice of one station: timebase, pulse windows, stack lifecycle and window memory.
module elr_stacker_slice
  import elr_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_mode,
  input  logic              scan_en,

  // CLEANED SAMPLES
  input  logic              clean_valid,
  input  logic [1:0][15:0]  clean_sample,     // held until the next clean_valid

  // SETTINGS
  input  station_settings_t shadow,
  input  logic              commit_request,
  output logic              commit_taken,     // one cycle, the shadow is copied in that cycle
  output station_settings_t active_settings,  // start and parity read as 0

  // READ-BACK
  output logic [18:0]       tb_position,
  output logic [2:0]        station_state,
  output logic [12:0]       group_count,

  // UPDATE
  output logic              update_request,
  input  logic              update_start,
  input  logic              window_read,      // registered by the correlator, drives the macro
  input  logic [7:0]        window_address,
  output logic [63:0]       window_data,      // two cycles after window_read
  output logic [11:0]       skip_count,       // groups skipped before this stack
  input  logic              record_done,      // one cycle, with rate_state and phase_step
  input  logic [31:0]       rate_state,
  input  logic [31:0]       phase_step
);

  localparam logic [7:0] WINDOW_LAST = 8'(WINDOW - 1);
  localparam logic [11:0] SKIP_LAST = 12'hFFF;
  localparam logic [3:0] PULSE_NONE = 4'd9;  // no pulse left in the group

  station_state_t state;
  logic commit;
  logic busy;

  // ACTIVE SETTINGS
  // The gate is open in reset, so that a simulation which starts in reset
  // also clears the registers behind it.
  logic [18:0] gri;
  logic [18:0] spacing;
  logic [7:0] code_a;
  logic [7:0] code_b;
  logic [12:0] depth;
  logic [31:0] base_rate;
  logic [4:0] scale;
  logic [4:0] kp;
  logic [4:0] ki;
  logic [4:0] kpe;
  logic [4:0] kie;
  logic [4:0] err_shift;
  logic settings_clk;

  elr_clock_gate u_settings_gate (
    .clk      (clk),
    .enable   (commit || !rst_n),
    .scan_en  (scan_en),
    .gated_clk(settings_clk)
  );

  always_ff @(posedge settings_clk or negedge rst_n) begin
    if (!rst_n) begin
      gri <= '0;
      spacing <= '0;
      code_a <= '0;
      code_b <= '0;
      depth <= '0;
      base_rate <= '0;
      scale <= '0;
      kp <= '0;
      ki <= '0;
      kpe <= '0;
      kie <= '0;
      err_shift <= '0;
    end else begin
      gri <= shadow.gri;
      spacing <= shadow.spacing;
      code_a <= shadow.code_a;
      code_b <= shadow.code_b;
      depth <= shadow.depth;
      base_rate <= shadow.rate;
      scale <= shadow.scale;
      kp <= shadow.kp;
      ki <= shadow.ki;
      kpe <= shadow.kpe;
      kie <= shadow.kie;
      err_shift <= shadow.err_shift;
    end
  end

  always_comb begin
    active_settings = '0;
    active_settings.gri = gri;
    active_settings.spacing = spacing;
    active_settings.code_a = code_a;
    active_settings.code_b = code_b;
    active_settings.depth = depth;
    active_settings.rate = base_rate;
    active_settings.scale = scale;
    active_settings.kp = kp;
    active_settings.ki = ki;
    active_settings.kpe = kpe;
    active_settings.kie = kie;
    active_settings.err_shift = err_shift;
  end

  // LOOP CORRECTIONS
  // Taken with the record and applied in the next wrapping step, where the
  // next stack starts: the phase in that step, the rate from then on.
  logic armed;
  logic [31:0] pending_rate;
  logic [31:0] pending_phase;
  logic [31:0] rate;
  logic signed [32:0] rate_sum;
  logic wrapping;
  logic pending_clk;
  logic rate_clk;

  assign rate_sum = 33'(signed'(base_rate)) + 33'(signed'(rate_state));

  elr_clock_gate u_pending_gate (
    .clk      (clk),
    .enable   (record_done || !rst_n),
    .scan_en  (scan_en),
    .gated_clk(pending_clk)
  );

  always_ff @(posedge pending_clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_rate <= '0;
      pending_phase <= '0;
    end else begin
      pending_rate <= rate_sum[32] == rate_sum[31] ? rate_sum[31:0] : {rate_sum[32], {31{!rate_sum[32]}}};
      pending_phase <= phase_step;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      armed <= 1'b0;
    end else if (commit) begin
      armed <= 1'b0;
    end else if (record_done) begin
      armed <= 1'b1;
    end else if (wrapping && armed) begin
      armed <= 1'b0;
    end
  end

  // The enable takes every sample while the corrections are armed, not the
  // wrap itself, which comes late from the timebase's adders.
  elr_clock_gate u_rate_gate (
    .clk      (clk),
    .enable   (commit || (armed && clean_valid) || !rst_n),
    .scan_en  (scan_en),
    .gated_clk(rate_clk)
  );

  always_ff @(posedge rate_clk or negedge rst_n) begin
    if (!rst_n) begin
      rate <= '0;
    end else if (commit) begin
      rate <= shadow.rate;
    end else if (wrapping && armed && !record_done) begin
      rate <= pending_rate;
    end
  end

  // TIMEBASE
  logic [18:0] position;
  logic boundary;

  elr_timebase #(
    .PHASE_STEP(1'b1)
  ) u_timebase (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .step          (clean_valid),
    .load          (commit),
    .start         (shadow.start),
    .gri           (gri),
    .rate          (rate),
    .phase         (armed ? pending_phase : '0),
    .wrapping      (wrapping),
    .whole_position(position),
    .boundary      (boundary)
  );

  assign tb_position = position;

  // SAMPLE STAGES
  // The window word is read in stage 0, summed in stage 2 and written in
  // stage 3, where the next sample is also prepared.
  logic [3:0] stage;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage <= '0;
    end else begin
      stage <= {stage[2:0], clean_valid};
    end
  end

  assign busy = clean_valid || stage[0] || stage[1] || stage[2];

  // COMMIT
  // Taken outside a sample's read and write, on a boundary of the old
  // settings or while the timebase is stopped, and never while an update
  // is pending or running. The guard reads the state that the cycle
  // settles (below), so that a stack which the same cycle's prepare step
  // completes holds the commit back until its record is written.
  station_state_t commit_state;

  always_comb begin
    if (shadow.gri == '0 || shadow.depth == '0) begin
      commit_state = STATION_DISABLED;
    end else if (shadow.start == '0) begin
      commit_state = STATION_STACKING;
    end else begin
      commit_state = STATION_WAITING;
    end
  end

  // WINDOW OF THE NEXT SAMPLE
  logic prepare;
  logic window_open;
  logic [7:0] window_count;
  logic window_plus;
  logic window_last;
  logic window_first;
  logic window_stacked;  // opened while this station stacked
  logic stack_sample;
  logic [3:0] next_pulse;
  logic [21:0] next_open;
  logic parity;
  logic window_clk;

  assign prepare = stage[3];

  // The window and stack counters take a clock only at a commit and in the
  // step that prepares the next sample.
  elr_clock_gate u_window_gate (
    .clk      (clk),
    .enable   (commit || prepare || !rst_n),
    .scan_en  (scan_en),
    .gated_clk(window_clk)
  );

  // LIFECYCLE AT THE NEXT SAMPLE
  logic closing;
  logic group_done;
  logic stack_done;
  logic [12:0] completed;
  station_state_t settled;
  logic starting;
  logic skipping;
  station_state_t next_state;
  logic [12:0] next_count;
  logic [11:0] skipped;

  assign closing = window_open && window_count == WINDOW_LAST;
  // A group that falls behind the timebase may see its boundary before
  // pulse 7 opens. Its last window is then the one that closes in the
  // boundary's step or stays open across it, and that window ends the group.
  // A window still open from the group before a stack started is neither
  // stacked nor counted, so it can not end the new stack's first group.
  assign group_done = closing && (window_last || boundary) && window_stacked && state == STATION_STACKING;
  assign completed = group_count + 13'd1;
  assign stack_done = group_done && completed == depth;
  assign settled = stack_done ? STATION_PENDING : state;
  assign commit = commit_request && !busy && (boundary || gri == '0)
                  && settled != STATION_PENDING && settled != STATION_UPDATING;
  assign commit_taken = commit;
  // A boundary that finds the corrections still waiting for their wrap
  // (the record came within that step) counts as skipped, and the stack
  // starts at the next one.
  assign starting = boundary && settled == STATION_WAITING && !armed;
  assign skipping = boundary && (settled == STATION_PENDING || settled == STATION_UPDATING
                                 || (settled == STATION_WAITING && armed));
  assign next_state = starting ? STATION_STACKING : settled;
  assign next_count = starting ? 13'd0 : group_done ? completed : group_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= STATION_DISABLED;
    end else if (commit) begin
      state <= commit_state;
    end else if (update_start && state == STATION_PENDING) begin
      state <= STATION_UPDATING;
    end else if (record_done && state == STATION_UPDATING) begin
      state <= STATION_WAITING;
    end else if (prepare) begin
      state <= next_state;
    end
  end

  always_ff @(posedge window_clk or negedge rst_n) begin
    if (!rst_n) begin
      group_count <= '0;
      skip_count <= '0;
    end else if (commit) begin
      group_count <= '0;
      skip_count <= '0;
    end else begin
      group_count <= next_count;
      if (starting) begin
        skip_count <= skipped;
      end
    end
  end

  // SKIPPED GROUPS
  always_ff @(posedge window_clk or negedge rst_n) begin
    if (!rst_n) begin
      skipped <= '0;
    end else if (commit || (prepare && starting)) begin
      skipped <= '0;
    end else if (prepare && skipping && skipped != SKIP_LAST) begin
      skipped <= skipped + 12'd1;
    end
  end

  // PULSE WINDOWS
  logic continuing;
  logic [3:0] pulse;
  logic [21:0] open_at;
  logic group_parity;
  logic opening;
  logic [15:0] pulse_a;
  logic [15:0] pulse_b;

  assign continuing = window_open && window_count != WINDOW_LAST;
  assign pulse = boundary ? 4'd0 : next_pulse;
  assign open_at = boundary ? 22'd0 : next_open;
  assign group_parity = boundary ? !parity : parity;
  assign opening = pulse < 4'd8 && 22'(position) >= open_at;
  assign pulse_a = 16'(code_a);
  assign pulse_b = 16'(code_b);

  always_ff @(posedge window_clk or negedge rst_n) begin
    if (!rst_n) begin
      window_open <= 1'b0;
      window_count <= '0;
      window_plus <= 1'b0;
      window_last <= 1'b0;
      window_first <= 1'b0;
      window_stacked <= 1'b0;
      stack_sample <= 1'b0;
      next_pulse <= '0;
      next_open <= '0;
      parity <= 1'b0;
    end else if (commit) begin
      // A commit that loads a start other than 0 opens no window before the
      // next wrap, and takes the other parity so that the wrap begins a group
      // with the programmed one.
      window_open <= shadow.start == '0;
      window_count <= '0;
      window_plus <= shadow.parity ? shadow.code_b[0] : shadow.code_a[0];
      window_last <= 1'b0;
      window_first <= commit_state == STATION_STACKING;
      window_stacked <= commit_state == STATION_STACKING;
      stack_sample <= commit_state == STATION_STACKING;
      next_pulse <= shadow.start == '0 ? 4'd1 : PULSE_NONE;
      next_open <= 22'(shadow.spacing);
      parity <= shadow.start == '0 ? shadow.parity : !shadow.parity;
    end else begin
      parity <= group_parity;
      next_pulse <= pulse;
      next_open <= open_at;
      stack_sample <= next_state == STATION_STACKING && (continuing ? window_stacked : opening);
      if (continuing) begin
        window_count <= window_count + 8'd1;
        window_last <= window_last || boundary;
      end else if (opening) begin
        window_open <= 1'b1;
        window_count <= '0;
        window_plus <= group_parity ? pulse_b[pulse] : pulse_a[pulse];
        window_last <= pulse == 4'd7;
        window_first <= next_state == STATION_STACKING && next_count == '0 && pulse == 4'd0;
        window_stacked <= next_state == STATION_STACKING;
        next_pulse <= pulse + 4'd1;
        next_open <= open_at + 22'(spacing);
      end else begin
        window_open <= 1'b0;
      end
    end
  end

  // UPDATE HANDSHAKE
  assign update_request = state == STATION_PENDING;
  assign station_state = state;

  // READ-MODIFY-WRITE
  logic sample_stacked;
  logic sample_first;
  logic sample_plus;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_stacked <= 1'b0;
      sample_first <= 1'b0;
      sample_plus <= 1'b0;
    end else if (clean_valid) begin
      sample_stacked <= stack_sample;
      sample_first <= window_first;
      sample_plus <= window_plus;
    end
  end

  logic [1:0][31:0] stack_sum;

  for (genvar c = 0; c < 2; c++) begin : g_channel
    logic signed [16:0] coded;
    logic signed [32:0] total;

    assign coded = sample_plus ? 17'(signed'(clean_sample[c])) : -17'(signed'(clean_sample[c]));
    assign total = 33'(signed'(window_data[32*c +: 32])) + 33'(coded);

    always_comb begin
      if (sample_first) begin
        stack_sum[c] = 32'(coded);
      end else if (total[32] != total[31]) begin
        stack_sum[c] = {total[32], {31{!total[32]}}};
      end else begin
        stack_sum[c] = total[31:0];
      end
    end
  end

  // WINDOW MEMORY
  // The correlator's read comes from its own register and takes the macro
  // only while this station is updating, when the slice leaves it alone.
  logic stack_enable;
  logic stack_write;
  logic [7:0] stack_address;
  logic [63:0] stack_data;
  logic ram_enable;
  logic ram_write;
  logic [7:0] ram_address;
  logic [63:0] ram_read_data;
  logic stack_read;
  logic stack_store;
  logic address_clk;
  logic data_clk;

  assign stack_read = clean_valid && stack_sample;
  assign stack_store = stage[2] && sample_stacked;

  always_ff @(posedge clk) begin
    if (stack_read) begin
      stack_enable <= !window_first;
      stack_write <= 1'b0;
    end else if (stack_store) begin
      stack_enable <= 1'b1;
      stack_write <= 1'b1;
    end else begin
      stack_enable <= 1'b0;
      stack_write <= 1'b0;
    end
  end

  elr_clock_gate u_address_gate (
    .clk      (clk),
    .enable   (stack_read),
    .scan_en  (scan_en),
    .gated_clk(address_clk)
  );

  always_ff @(posedge address_clk) begin
    stack_address <= window_count;
  end

  elr_clock_gate u_data_gate (
    .clk      (clk),
    .enable   (stack_store),
    .scan_en  (scan_en),
    .gated_clk(data_clk)
  );

  always_ff @(posedge data_clk) begin
    stack_data <= stack_sum;
  end

  assign ram_enable = window_read || stack_enable;
  assign ram_write = !window_read && stack_write;
  assign ram_address = window_read ? window_address : stack_address;

  elr_sram_256x64 u_window_ram (
    .clk       (clk),
    .scan_mode (scan_mode),
    .enable    (ram_enable),
    .write     (ram_write),
    .address   (ram_address),
    .write_data(stack_data),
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
    window_data <= ram_read_data;
  end

endmodule
