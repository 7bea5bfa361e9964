// Core side of the register interface: handshake, registers, shadows and memory requests.
module elr_regfile
  import elr_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        sync_rst_n,       // clear of the request synchronizer
  input  logic        scan_en,

  // APB HANDSHAKE
  input  logic        request,
  input  logic        request_write,
  input  logic [13:0] request_address,
  input  logic [31:0] request_data,
  output logic        acknowledge,
  output logic [31:0] response_data,
  output logic        response_error,
  output logic        core_active,      // low in the core's reset

  // GLOBAL SETTINGS
  output logic [15:0]                 fe_blank_level,
  output logic [15:0]                 fe_gain_level,
  output logic [1:0][NOTCH_SECTIONS-1:0] notch_enable,
  output logic [1:0]                  notch_adapt,
  output logic [3:0]                  notch_mu,
  output logic [14:0]                 notch_rho,
  output logic [5:0]                  loop_qoff,
  output logic [INTERFERERS-1:0][1:0][31:0] replica_scale,  // {AS, AC} of each channel

  // SHADOWS AND COMMITS
  output station_settings_t    [STATIONS-1:0]    station_shadow,
  output interferer_settings_t [INTERFERERS-1:0] interferer_shadow,
  output logic [STATIONS+INTERFERERS-1:0]        commit_request,
  input  logic [STATIONS+INTERFERERS-1:0]        commit_taken,

  // READ-BACK
  input  logic [STATIONS-1:0][TB_INT_BITS-1:0] tb_position,
  input  logic [STATIONS-1:0][2:0]             station_state,
  input  logic [STATIONS-1:0][12:0]            group_count,
  input  logic [3:0]                           fifo_level,
  input  logic                                 correlator_running,
  input  logic [1:0][NOTCH_SECTIONS-1:0][15:0] notch_coefficient,

  // MEMORY AND COEFFICIENT ACCESS
  output logic                   access_write,
  output logic [7:0]             access_address,
  output logic [31:0]            access_data,
  output logic                   kernel_request,
  input  logic                   kernel_done,
  input  logic [31:0]            kernel_read_data,
  output logic [INTERFERERS-1:0] replica_request,
  input  logic                   replica_done,
  input  logic [31:0]            replica_read_data,
  output logic                   coefficient_request,  // index on access_address[2:0]
  input  logic                   coefficient_done
);

  localparam int STATION_WORDS = 8;
  localparam int INTERFERER_WORDS = 6;
  localparam int STATION_BITS [STATION_WORDS] = '{19, 19, 17, 13, 32, 19, 5, 25};
  localparam int INTERFERER_BITS [INTERFERER_WORDS] = '{4, 19, 19, 18, 32, 19};

  typedef enum logic [1:0] {
    ACCESS_IDLE,
    ACCESS_PERFORM,
    ACCESS_MEMORY,
    ACCESS_RELEASE
  } access_state_t;

  access_state_t state;
  logic request_seen;
  logic [13:0] held_address;

  // REQUEST SYNCHRONIZER
  elr_sync u_request_sync (
    .clk  (clk),
    .rst_n(sync_rst_n),
    .in   (request),
    .out  (request_seen)
  );

  // CORE STATUS
  // The APB side refuses accesses while this is low. A register of its own
  // keeps the reset net out of the crossing.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_active <= 1'b0;
    end else begin
      core_active <= 1'b1;
    end
  end

  // HELD REQUEST
  // Loaded only while the request is seen high, when the APB side holds it.
  logic request_clk;

  elr_clock_gate u_request_gate (
    .clk      (clk),
    .enable   (state == ACCESS_IDLE && request_seen),
    .scan_en  (scan_en),
    .gated_clk(request_clk)
  );

  always_ff @(posedge request_clk) begin
    access_write <= request_write;
    held_address <= request_address;
    access_data <= request_data;
  end

  assign access_address = held_address[7:0];

  // DECODE
  logic in_global;
  logic in_interferer;
  logic in_station;
  logic in_kernel;
  logic in_replica;
  logic in_coefficient;
  logic read_only;
  logic access_error;
  logic memory_access;
  logic [2:0] station_index;
  logic interferer_index;
  logic [3:0] word;

  assign word = held_address[3:0];
  assign station_index = {held_address[7], held_address[5:4]};
  assign interferer_index = held_address[3];

  assign in_global = held_address[13:4] == 10'd0;
  assign in_interferer = held_address[13:4] == 10'd1;
  assign in_station = held_address[13:8] == 6'd0 && held_address[7] != held_address[6] && word < 4'd10;
  assign in_kernel = held_address[13:8] == 6'h10;
  assign in_replica = held_address[13:9] == 5'h0A;
  assign in_coefficient = in_global && word[3];

  assign read_only = (in_global && word[3:1] == 3'd0) || (in_station && word[3:1] == 3'd4);
  assign access_error = !(in_global || in_interferer || in_station || in_kernel || in_replica)
                        || (access_write && read_only);
  assign memory_access = in_kernel || in_replica || (in_coefficient && access_write);

  // WRITE STROBES
  logic perform;
  logic register_write;
  logic [7:2] global_write;
  logic [STATIONS-1:0][STATION_WORDS-1:0] station_write;
  logic [INTERFERERS-1:0][7:0] interferer_write;

  assign perform = state == ACCESS_PERFORM && request_seen;
  assign register_write = perform && access_write && !access_error && !memory_access;

  always_comb begin
    global_write = '0;
    station_write = '0;
    interferer_write = '0;
    if (register_write && in_global && !word[3]) begin
      global_write[word[2:0]] = 1'b1;
    end
    if (register_write && in_interferer) begin
      interferer_write[interferer_index][word[2:0]] = 1'b1;
    end
    if (register_write && in_station && !word[3]) begin
      station_write[station_index][word[2:0]] = 1'b1;
    end
  end

  // HANDSHAKE
  // A request that falls while its memory access waits is withdrawn from
  // the unit, so that it can not hold the kernel port for a later update
  // and the acknowledge never answers a later request. A unit that had
  // already taken it finishes within a few cycles, long before the APB side
  // can raise a new request after its reset.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= ACCESS_IDLE;
      acknowledge <= 1'b0;
      kernel_request <= 1'b0;
      replica_request <= '0;
      coefficient_request <= 1'b0;
    end else begin
      case (state)
        ACCESS_IDLE: begin
          if (request_seen) begin
            state <= ACCESS_PERFORM;
          end
        end

        ACCESS_PERFORM: begin
          if (!request_seen) begin
            state <= ACCESS_IDLE;
          end else if (memory_access) begin
            kernel_request <= in_kernel;
            replica_request[0] <= in_replica && !held_address[8];
            replica_request[1] <= in_replica && held_address[8];
            coefficient_request <= in_coefficient;
            state <= ACCESS_MEMORY;
          end else begin
            acknowledge <= 1'b1;
            state <= ACCESS_RELEASE;
          end
        end

        ACCESS_MEMORY: begin
          if (!request_seen) begin
            kernel_request <= 1'b0;
            replica_request <= '0;
            coefficient_request <= 1'b0;
            state <= ACCESS_IDLE;
          end else if (kernel_done || replica_done || coefficient_done) begin
            kernel_request <= 1'b0;
            replica_request <= '0;
            coefficient_request <= 1'b0;
            acknowledge <= 1'b1;
            state <= ACCESS_RELEASE;
          end
        end

        default: begin
          if (!request_seen) begin
            acknowledge <= 1'b0;
            state <= ACCESS_IDLE;
          end
        end
      endcase
    end
  end

  // GLOBAL REGISTERS
  // Each word but LOOP_QOFF takes a clock only when it is written. The gates
  // are open in reset, so that a simulation which starts in reset also
  // clears the registers behind them.
  logic [NOTCH_SECTIONS*2-1:0] notch_enable_bits;
  logic [STATIONS+INTERFERERS-1:0] commit_pending;
  logic [5:0] qoff_written;
  logic [5:2] global_clk;

  assign qoff_written = access_data[5:0] > 6'd47 ? 6'd47 : access_data[5:0];

  for (genvar k = 2; k <= 5; k++) begin : g_global
    elr_clock_gate u_clock_gate (
      .clk      (clk),
      .enable   (global_write[k] || !rst_n),
      .scan_en  (scan_en),
      .gated_clk(global_clk[k])
    );
  end

  always_ff @(posedge global_clk[2] or negedge rst_n) begin
    if (!rst_n) begin
      fe_blank_level <= 16'hFFFF;
    end else begin
      fe_blank_level <= access_data[15:0];
    end
  end

  always_ff @(posedge global_clk[3] or negedge rst_n) begin
    if (!rst_n) begin
      fe_gain_level <= 16'hFFFF;
    end else begin
      fe_gain_level <= access_data[15:0];
    end
  end

  always_ff @(posedge global_clk[4] or negedge rst_n) begin
    if (!rst_n) begin
      notch_enable_bits <= '0;
      notch_adapt <= '0;
      notch_mu <= '0;
    end else begin
      notch_enable_bits <= access_data[7:0];
      notch_adapt <= access_data[9:8];
      notch_mu <= access_data[19:16];
    end
  end

  always_ff @(posedge global_clk[5] or negedge rst_n) begin
    if (!rst_n) begin
      notch_rho <= '0;
    end else begin
      notch_rho <= access_data[14:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      loop_qoff <= 6'd12;
    end else if (global_write[6]) begin
      loop_qoff <= qoff_written;
    end
  end

  assign notch_enable = notch_enable_bits;

  // COMMITS
  // A commit written in the cycle that the unit takes the last one stays
  // pending, since the unit copied the shadow before this write.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      commit_pending <= '0;
    end else begin
      commit_pending <= (commit_pending & ~commit_taken)
                        | (global_write[7] ? access_data[STATIONS+INTERFERERS-1:0] : '0);
    end
  end

  assign commit_request = commit_pending;

  // STATION SHADOWS
  logic [STATIONS-1:0][STATION_WORDS-1:0][31:0] station_readback;
  logic [STATIONS-1:0][1:0][31:0] station_status;

  for (genvar s = 0; s < STATIONS; s++) begin : g_station
    for (genvar k = 0; k < STATION_WORDS; k++) begin : g_word
      localparam int BITS = STATION_BITS[k];
      logic gated_clk;
      logic [BITS-1:0] value;

      elr_clock_gate u_clock_gate (
        .clk      (clk),
        .enable   (station_write[s][k] || !rst_n),
        .scan_en  (scan_en),
        .gated_clk(gated_clk)
      );

      always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
          value <= '0;
        end else begin
          value <= access_data[BITS-1:0];
        end
      end

      assign station_readback[s][k] = 32'(value);
    end

    assign station_shadow[s].gri = g_word[0].value;
    assign station_shadow[s].spacing = g_word[1].value;
    assign station_shadow[s].code_a = g_word[2].value[7:0];
    assign station_shadow[s].code_b = g_word[2].value[15:8];
    assign station_shadow[s].parity = g_word[2].value[16];
    assign station_shadow[s].depth = g_word[3].value;
    assign station_shadow[s].rate = g_word[4].value;
    assign station_shadow[s].start = g_word[5].value;
    assign station_shadow[s].scale = g_word[6].value;
    assign station_shadow[s].kp = g_word[7].value[4:0];
    assign station_shadow[s].ki = g_word[7].value[9:5];
    assign station_shadow[s].kpe = g_word[7].value[14:10];
    assign station_shadow[s].kie = g_word[7].value[19:15];
    assign station_shadow[s].err_shift = g_word[7].value[24:20];

    assign station_status[s][0] = 32'(tb_position[s]);
    assign station_status[s][1] = {15'd0, group_count[s], 1'b0, station_state[s]};
  end

  // INTERFERER SHADOWS AND SCALES
  logic [INTERFERERS-1:0][7:0][31:0] interferer_readback;

  for (genvar i = 0; i < INTERFERERS; i++) begin : g_interferer
    for (genvar k = 0; k < INTERFERER_WORDS; k++) begin : g_word
      localparam int BITS = INTERFERER_BITS[k];
      logic gated_clk;
      logic [BITS-1:0] value;
      logic [BITS-1:0] written;

      elr_clock_gate u_clock_gate (
        .clk      (clk),
        .enable   (interferer_write[i][k] || !rst_n),
        .scan_en  (scan_en),
        .gated_clk(gated_clk)
      );

      // Codes word: A in bits 8:0, B in bits 24:16
      if (k == 3) begin : g_codes
        assign written = {access_data[24:16], access_data[8:0]};
        assign interferer_readback[i][k] = {7'd0, value[17:9], 7'd0, value[8:0]};
      end else begin : g_plain
        assign written = access_data[BITS-1:0];
        assign interferer_readback[i][k] = 32'(value);
      end

      always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
          value <= '0;
        end else begin
          value <= written;
        end
      end
    end

    assign interferer_shadow[i].enable = g_word[0].value[0];
    assign interferer_shadow[i].subtract = g_word[0].value[1];
    assign interferer_shadow[i].ninth = g_word[0].value[2];
    assign interferer_shadow[i].parity = g_word[0].value[3];
    assign interferer_shadow[i].gri = g_word[1].value;
    assign interferer_shadow[i].spacing = g_word[2].value;
    assign interferer_shadow[i].code_a = g_word[3].value[8:0];
    assign interferer_shadow[i].code_b = g_word[3].value[17:9];
    assign interferer_shadow[i].rate = g_word[4].value;
    assign interferer_shadow[i].start = g_word[5].value;

    for (genvar c = 0; c < 2; c++) begin : g_scale
      logic gated_clk;
      logic [31:0] value;

      elr_clock_gate u_clock_gate (
        .clk      (clk),
        .enable   (interferer_write[i][6+c] || !rst_n),
        .scan_en  (scan_en),
        .gated_clk(gated_clk)
      );

      always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
          value <= '0;
        end else begin
          value <= access_data;
        end
      end

      assign replica_scale[i][c] = value;
      assign interferer_readback[i][6+c] = value;
    end
  end

  // READ-BACK
  logic [15:0][31:0] global_readback;
  logic [STATIONS-1:0] station_busy;
  logic [31:0] read_value;

  for (genvar s = 0; s < STATIONS; s++) begin : g_busy
    assign station_busy[s] = station_state[s] == STATION_PENDING || station_state[s] == STATION_UPDATING;
  end

  assign global_readback[0] = {24'h454C52, 8'(LANES)};
  assign global_readback[1] = {19'd0, correlator_running, fifo_level, station_busy};
  assign global_readback[2] = {16'd0, fe_blank_level};
  assign global_readback[3] = {16'd0, fe_gain_level};
  assign global_readback[4] = {12'd0, notch_mu, 6'd0, notch_adapt, notch_enable_bits};
  assign global_readback[5] = {17'd0, notch_rho};
  assign global_readback[6] = {26'd0, loop_qoff};
  assign global_readback[7] = {22'd0, commit_pending};

  for (genvar k = 0; k < 8; k++) begin : g_coefficient
    assign global_readback[8+k] = {16'd0, notch_coefficient[k/4][k%4]};
  end

  always_comb begin
    read_value = '0;
    if (in_global) begin
      read_value = global_readback[word];
    end
    if (in_interferer) begin
      read_value = interferer_readback[interferer_index][word[2:0]];
    end
    if (in_station) begin
      read_value = word[3] ? station_status[station_index][word[0]] : station_readback[station_index][word[2:0]];
    end
  end

  // RESPONSE
  // Held while the acknowledge is high, for the APB side to take.
  logic memory_done;
  logic response_clk;

  assign memory_done = kernel_done || replica_done || coefficient_done;

  elr_clock_gate u_response_gate (
    .clk      (clk),
    .enable   ((perform && !memory_access) || (state == ACCESS_MEMORY && memory_done)),
    .scan_en  (scan_en),
    .gated_clk(response_clk)
  );

  always_ff @(posedge response_clk) begin
    if (state == ACCESS_MEMORY) begin
      response_data <= access_write ? '0 : (kernel_request ? kernel_read_data : replica_read_data);
      response_error <= 1'b0;
    end else begin
      response_data <= access_write ? '0 : read_value;
      response_error <= access_error;
    end
  end

endmodule
