// Correlator: scheduler, kernel feed, window scaling, delay chain, lanes and result shift.
module elr_correlator
  import elr_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 scan_mode,
  input  logic                                 scan_en,

  // STACKER SLICES
  input  logic [STATIONS-1:0]                  update_request,    // stack complete, update pending
  input  station_settings_t [STATIONS-1:0]     station_settings,  // active settings (scale is used)
  output logic [STATIONS-1:0]                  update_start,      // one cycle, to the station served
  output logic [STATIONS-1:0]                  window_read,       // registered read enable of each window SRAM
  output logic [7:0]                           window_address,    // registered, shared by all slices
  input  logic [STATIONS-1:0][2*SUM_BITS-1:0]  window_data,       // slice capture registers, {channel 1, channel 0}

  // RECORD FIFO
  input  logic                                 fifo_free,
  output logic                                 fifo_reserve,      // one cycle, at the update's start

  // KERNEL ACCESS FROM THE REGISTER FILE
  input  logic                                 kernel_request,    // held until kernel_done
  input  logic                                 kernel_write,
  input  logic [7:0]                           kernel_address,
  input  logic [31:0]                          kernel_write_data,
  output logic                                 kernel_done,       // one cycle
  output logic [31:0]                          kernel_read_data,  // valid with kernel_done

  // RESULT STREAM TO THE LOOP UNIT
  output logic                                 result_valid,
  output logic [$clog2(STATIONS)-1:0]          result_station,
  output logic                                 result_channel,
  output logic                                 result_kernel,     // 0 cycle, 1 envelope
  output logic [6:0]                           result_offset,     // d, 0 to 95
  output logic                                 result_last,       // last result of the update
  output logic signed [ACC_BITS-1:0]           result_value,

  // STATUS
  output logic                                 running            // an update's feed runs
);

  localparam int STATION_BITS = $clog2(STATIONS);
  localparam int GROUP_BITS = OFFSET_GROUPS > 1 ? $clog2(OFFSET_GROUPS) : 1;
  localparam int COPIES = (LANES + 3) / 4;
  localparam int LANE_BITS = $clog2(LANES);
  localparam int PIPE_DEPTH = 10;
  localparam int CHAIN_BITS = 2 * SCALED_BITS;

  localparam logic signed [9:0] FIRST_POSITION = -10'(CENTRE_OFFSET);
  localparam logic signed [9:0] LAST_WINDOW_POSITION = 10'(WINDOW - 1);

  typedef enum logic [1:0] {
    FEED_IDLE,
    FEED_PRELOAD,
    FEED_PASS
  } feed_state_t;

  typedef struct packed {
    logic       shift;         // chain loads
    logic       valid;         // pass slot, a tap meets the chain
    logic       first;         // tap 0 of a pass
    logic       last;          // tap 255 of a pass
    logic       kernel;        // envelope pass
    logic       channel;
    logic       reload;        // chain reloads from the shadow
    logic       shadow;        // shadow copies the preloaded chain
    logic       update_first;  // pass 0 of group 0
    logic       update_last;   // pass 3 of the last group
    logic [7:0] index;         // tap index
  } slot_t;

  // SCHEDULER
  logic                     start;
  logic [STATION_BITS-1:0]  station;
  logic                     kernel_grant;
  logic                     kernel_port_free;
  logic                     feed_done;

  elr_update_scheduler u_scheduler (
    .clk             (clk),
    .rst_n           (rst_n),
    .update_request  (update_request),
    .fifo_free       (fifo_free),
    .kernel_request  (kernel_request),
    .kernel_port_free(kernel_port_free),
    .start           (start),
    .update_start    (update_start),
    .station         (station),
    .fifo_reserve    (fifo_reserve),
    .kernel_grant    (kernel_grant),
    .running         (running),
    .feed_done       (feed_done),
    .kernel_done     (kernel_done)
  );

  // FEED SEQUENCE
  // One slot a cycle: LANES-1 preload slots for each offset group, then four
  // passes of 256 taps that each feed the chain the next 256 window positions.
  feed_state_t             feed_state;
  logic [GROUP_BITS-1:0]   group;
  logic [1:0]              pass;
  logic [7:0]              index;
  logic signed [9:0]       position;
  logic signed [9:0]       pass_start;
  logic [4:0]              scale;
  logic                    last_group;
  logic                    last_tap;
  logic                    in_window;
  slot_t                   slot;
  logic                    sequence_clk;

  assign last_group = group == GROUP_BITS'(OFFSET_GROUPS - 1);
  assign last_tap = index == 8'(TAPS - 1);
  assign in_window = position >= 0 && position <= LAST_WINDOW_POSITION;

  // The gate stays open for the cycle after the last slot, in which
  // feed_done falls, and in reset.
  elr_clock_gate u_sequence_gate (
    .clk      (clk),
    .enable   (start || feed_state != FEED_IDLE || feed_done || !rst_n),
    .scan_en  (scan_en),
    .gated_clk(sequence_clk)
  );

  always_ff @(posedge sequence_clk or negedge rst_n) begin
    if (!rst_n) begin
      feed_state <= FEED_IDLE;
      group <= '0;
      pass <= '0;
      index <= '0;
      position <= '0;
      pass_start <= '0;
      scale <= '0;
      feed_done <= 1'b0;
    end else begin
      feed_done <= 1'b0;
      case (feed_state)
        FEED_IDLE: begin
          if (start) begin
            feed_state <= FEED_PRELOAD;
            group <= '0;
            index <= '0;
            position <= FIRST_POSITION;
            pass_start <= FIRST_POSITION + 10'(LANES - 1);
            scale <= station_settings[station].scale;
          end
        end
        FEED_PRELOAD: begin
          position <= position + 10'sd1;
          if (index == 8'(LANES - 2)) begin
            feed_state <= FEED_PASS;
            pass <= '0;
            index <= '0;
          end else begin
            index <= index + 8'd1;
          end
        end
        default: begin
          index <= index + 8'd1;
          position <= position + 10'sd1;
          if (last_tap) begin
            pass <= pass + 2'd1;
            position <= pass_start;
            if (pass == 2'd3) begin
              group <= group + GROUP_BITS'(1);
              position <= pass_start + 10'sd1;
              pass_start <= pass_start + 10'(LANES);
              feed_state <= FEED_PRELOAD;
              if (last_group) begin
                feed_state <= FEED_IDLE;
                feed_done <= 1'b1;
              end
            end
          end
        end
      endcase
    end
  end

  always_comb begin
    slot = '0;
    slot.shift = feed_state != FEED_IDLE;
    slot.valid = feed_state == FEED_PASS;
    slot.first = slot.valid && index == '0;
    slot.last = slot.valid && last_tap;
    slot.kernel = pass[0];
    slot.channel = pass[1];
    slot.reload = slot.first && pass != 2'd0;
    slot.shadow = slot.first && pass == 2'd0;
    slot.update_first = group == '0 && pass == 2'd0;
    slot.update_last = last_group && pass == 2'd3;
    slot.index = index;
  end

  // CONTROL PIPELINE
  // Stage i is loaded i cycles after the slot's window address. The scaled
  // window word and its tap both reach the lanes at the edge that loads
  // stage 6, and each control is copied one stage ahead of its use.
  slot_t pipe [PIPE_DEPTH];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int stage = 0; stage < PIPE_DEPTH; stage++) begin
        pipe[stage] <= '0;
      end
    end else begin
      pipe[0] <= slot;
      for (int stage = 1; stage < PIPE_DEPTH; stage++) begin
        pipe[stage] <= pipe[stage-1];
      end
    end
  end

  assign kernel_port_free = !(slot.valid || pipe[0].valid || pipe[1].valid || pipe[2].valid);

  // WINDOW READ
  logic [STATIONS-1:0]     read_delay [2];
  logic [4:0]              scale_delay [4];

  always_ff @(posedge clk) begin
    window_read <= (STATIONS'(1) << station) & {STATIONS{slot.shift && in_window}};
    window_address <= position[7:0];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_delay[0] <= '0;
      read_delay[1] <= '0;
      for (int stage = 0; stage < 4; stage++) begin
        scale_delay[stage] <= '0;
      end
    end else begin
      read_delay[0] <= window_read;
      read_delay[1] <= read_delay[0];
      scale_delay[0] <= scale;
      for (int stage = 1; stage < 4; stage++) begin
        scale_delay[stage] <= scale_delay[stage-1];
      end
    end
  end

  // WINDOW SELECT AND SCALING
  // Select, shift and round each take a register stage. Positions outside
  // the window select no slice and so feed zeros.
  logic                         feed_clk;
  logic [2*SUM_BITS-1:0]        selected;
  logic [2*SUM_BITS-1:0]        window_word;
  logic signed [SUM_BITS-1:0]   shifted [2];
  logic                         round_up [2];
  logic signed [SCALED_BITS-1:0] scaled [2];

  elr_clock_gate u_feed_gate (
    .clk      (clk),
    .enable   (pipe[2].shift || pipe[3].shift || pipe[4].shift),
    .scan_en  (scan_en),
    .gated_clk(feed_clk)
  );

  always_comb begin
    selected = '0;
    for (int slice = 0; slice < STATIONS; slice++) begin
      selected = selected | (window_data[slice] & {(2 * SUM_BITS){read_delay[1][slice]}});
    end
  end

  always_ff @(posedge feed_clk) begin
    window_word <= selected;
  end

  for (genvar side = 0; side < 2; side++) begin : g_scale
    logic signed [SUM_BITS-1:0] sum;
    logic [SUM_BITS-1:0]        below;
    logic                       guard;
    logic                       sticky;
    logic signed [SUM_BITS:0]   rounded;

    assign sum = window_word[side*SUM_BITS +: SUM_BITS];
    assign below = (SUM_BITS'(1) << scale_delay[3]) - SUM_BITS'(1);
    assign guard = scale_delay[3] != '0 && sum[scale_delay[3] - 5'd1];
    assign sticky = |(sum & (below >> 1));

    always_ff @(posedge feed_clk) begin
      shifted[side] <= sum >>> scale_delay[3];
      round_up[side] <= guard && (sticky || sum[scale_delay[3]]);
    end

    assign rounded = (SUM_BITS + 1)'(shifted[side]) + (SUM_BITS + 1)'(round_up[side]);

    always_ff @(posedge feed_clk) begin
      if (rounded > (SUM_BITS + 1)'(2 ** (SCALED_BITS - 1) - 1)) begin
        scaled[side] <= SCALED_BITS'(2 ** (SCALED_BITS - 1) - 1);
      end else if (rounded < -(SUM_BITS + 1)'(2 ** (SCALED_BITS - 1))) begin
        scaled[side] <= SCALED_BITS'(-(2 ** (SCALED_BITS - 1)));
      end else begin
        scaled[side] <= SCALED_BITS'(rounded);
      end
    end
  end

  // KERNEL MEMORY
  // The address is taken three cycles after the window's, so the capture at
  // the macro lands one cycle ahead of the tap copies.
  logic        kernel_enable_q;
  logic        kernel_write_q;
  logic [7:0]  kernel_address_q;
  logic [31:0] kernel_data_q;
  logic [31:0] kernel_dout;
  logic [31:0] kernel_capture;
  logic [1:0]  access_delay;

  always_ff @(posedge clk) begin
    kernel_data_q <= kernel_write_data;
    if (kernel_grant) begin
      kernel_enable_q <= 1'b1;
      kernel_write_q <= kernel_write;
      kernel_address_q <= kernel_address;
    end else begin
      kernel_enable_q <= pipe[2].valid;
      kernel_write_q <= 1'b0;
      kernel_address_q <= pipe[2].index;
    end
  end

  elr_sram_256x32 u_kernel_ram (
    .clk       (clk),
    .scan_mode (scan_mode),
    .enable    (kernel_enable_q),
    .write     (kernel_write_q),
    .address   (kernel_address_q),
    .write_data(kernel_data_q),
    .read_data (kernel_dout)
  );

  always_ff @(posedge clk) begin
    kernel_capture <= kernel_dout;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_delay <= '0;
      kernel_done <= 1'b0;
    end else begin
      access_delay <= {access_delay[0], kernel_grant};
      kernel_done <= access_delay[1];
    end
  end

  assign kernel_read_data = kernel_capture;

  // COPIES FOR EACH GROUP OF FOUR LANES
  // These registers are the fan-out tree of the tap and the lane controls,
  // so synthesis must not merge them.
  // Packed, so that every reader numbers the copies from 0 alike.
  logic                                       copy_clk;
  (* keep *) logic [COPIES-1:0][TAP_BITS-1:0] tap_copy;
  (* keep *) logic [COPIES-1:0]               channel_copy;
  (* keep *) logic [COPIES-1:0]               shift_copy;
  (* keep *) logic [COPIES-1:0]               reload_copy;
  (* keep *) logic [COPIES-1:0]               shadow_copy;
  (* keep *) logic [COPIES-1:0]               pipe_copy;
  (* keep *) logic [COPIES-1:0]               first_copy;
  (* keep *) logic [COPIES-1:0]               load_copy;
  (* keep *) logic [COPIES-1:0]               unload_copy;
  logic                                       unload_run;
  logic [LANE_BITS-1:0]                       unload_count;

  elr_clock_gate u_copy_gate (
    .clk      (clk),
    .enable   (pipe[5].valid),
    .scan_en  (scan_en),
    .gated_clk(copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    for (int copy = 0; copy < COPIES; copy++) begin
      tap_copy[copy] <= pipe[5].kernel ? kernel_capture[31:16] : kernel_capture[15:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int copy = 0; copy < COPIES; copy++) begin
        channel_copy[copy] <= 1'b0;
        shift_copy[copy] <= 1'b0;
        reload_copy[copy] <= 1'b0;
        shadow_copy[copy] <= 1'b0;
        pipe_copy[copy] <= 1'b0;
        first_copy[copy] <= 1'b0;
        load_copy[copy] <= 1'b0;
        unload_copy[copy] <= 1'b0;
      end
    end else begin
      for (int copy = 0; copy < COPIES; copy++) begin
        channel_copy[copy] <= pipe[5].channel;
        shift_copy[copy] <= pipe[4].shift;
        reload_copy[copy] <= pipe[4].reload;
        shadow_copy[copy] <= pipe[4].shadow;
        pipe_copy[copy] <= pipe[5].valid || pipe[6].valid || pipe[7].valid;
        first_copy[copy] <= pipe[7].first;
        load_copy[copy] <= pipe[8].last;
        unload_copy[copy] <= unload_run;
      end
    end
  end

  // RESULT SHIFT
  // Its own counter starts at the end of every pass and moves the results
  // LANES-1 places, one lane a cycle, towards lane 0.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      unload_run <= 1'b0;
      unload_count <= '0;
    end else if (pipe[8].last) begin
      unload_run <= 1'b1;
      unload_count <= '0;
    end else if (unload_run) begin
      unload_count <= unload_count + LANE_BITS'(1);
      if (unload_count == LANE_BITS'(LANES - 2)) begin
        unload_run <= 1'b0;
      end
    end
  end

  // LANES
  logic [CHAIN_BITS-1:0]    chain [LANES+1];
  logic [CHAIN_BITS-1:0]    shadow [LANES+1];
  logic [ACC_BITS-1:0]      result [LANES+1];

  assign chain[LANES] = {scaled[1], scaled[0]};
  assign shadow[LANES] = {scaled[1], scaled[0]};
  assign result[LANES] = '0;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    elr_corr_lane u_lane (
      .clk         (clk),
      .scan_en     (scan_en),
      .chain_shift (shift_copy[lane/4]),
      .chain_reload(reload_copy[lane/4]),
      .shadow_load (shadow_copy[lane/4]),
      .chain_in    (chain[lane+1]),
      .shadow_in   (shadow[lane+1]),
      .chain_out   (chain[lane]),
      .shadow_out  (shadow[lane]),
      .pipe_enable (pipe_copy[lane/4]),
      .channel     (channel_copy[lane/4]),
      .tap         (tap_copy[lane/4]),
      .first       (first_copy[lane/4]),
      .result_load (load_copy[lane/4]),
      .result_shift(unload_copy[lane/4]),
      .result_in   (result[lane+1]),
      .result_out  (result[lane])
    );
  end

  // RESULT STREAM
  // Lane i's result is at lane 0 i cycles after the load. Pass and group
  // are counted here from the update's first pass.
  logic [1:0]  stream_pass;
  logic [6:0]  stream_base;
  logic [LANE_BITS-1:0] stream_lane;
  logic        stream_final;
  logic        stream_clk;

  // The stream registers take a clock only at the end of a pass and while
  // its results leave.
  elr_clock_gate u_stream_gate (
    .clk      (clk),
    .enable   (pipe[9].last || result_valid || !rst_n),
    .scan_en  (scan_en),
    .gated_clk(stream_clk)
  );

  always_ff @(posedge stream_clk or negedge rst_n) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
      result_station <= '0;
      stream_pass <= '0;
      stream_base <= '0;
      stream_lane <= '0;
      stream_final <= 1'b0;
    end else if (pipe[9].last) begin
      result_valid <= 1'b1;
      stream_lane <= '0;
      stream_final <= pipe[9].update_last;
      if (pipe[9].update_first) begin
        result_station <= station;
        stream_pass <= '0;
        stream_base <= '0;
      end else begin
        stream_pass <= stream_pass + 2'd1;
        if (stream_pass == 2'd3) begin
          stream_base <= stream_base + 7'(LANES);
        end
      end
    end else begin
      stream_lane <= stream_lane + LANE_BITS'(1);
      if (stream_lane == LANE_BITS'(LANES - 1)) begin
        result_valid <= 1'b0;
      end
    end
  end

  assign result_channel = stream_pass[1];
  assign result_kernel = stream_pass[0];
  assign result_offset = stream_base + 7'(stream_lane);
  assign result_last = stream_final && stream_lane == LANE_BITS'(LANES - 1);
  assign result_value = result[0];

endmodule
