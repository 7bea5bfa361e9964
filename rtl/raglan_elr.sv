// Top level of the eLoran multi-station timing receiver.
module raglan_elr
  import elr_pkg::*;
(
  // CLOCKS AND RESETS
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pclk,
  input  logic        presetn,

  // FRONT END (WEST)
  input  logic        fe_valid,
  input  logic [15:0] fe_sample_0,
  input  logic [15:0] fe_sample_1,
  output logic [1:0]  fe_blank,
  output logic [1:0]  fe_gain_step,

  // TIMING-BLOCK LINK (EAST)
  output logic        meas_valid,
  output logic [95:0] meas_data,
  input  logic        meas_ready,

  // APB3 (NORTH)
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [15:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // SCAN (NORTH)
  input  logic        scan_mode,
  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0] scan_out
);

  // Chains are stitched after placement
  assign scan_out = '0;

  // CORE RESET
  // The synchronized reset reaches each floorplan region through a release
  // register placed in that region, so that no single net has to reach every
  // reset pin of the core within one cycle.
  logic                    core_rst_n;
  logic                    regfile_rst_n;
  logic                    notch_bank_rst_n;   // notch bank and front-end port
  logic                    cross_rate_rst_n;
  logic [STATIONS/2-1:0]   pair_rst_n;         // stacker slices 2p and 2p+1
  logic                    correlator_rst_n;
  logic                    loop_unit_rst_n;
  logic                    record_fifo_rst_n;

  elr_reset_sync u_core_reset_sync (
    .clk      (clk),
    .rst_in_n (rst_n),
    .scan_mode(scan_mode),
    .rst_out_n(core_rst_n)
  );

  elr_reset_release u_release_regfile (
    .clk      (clk),
    .rst_in_n (core_rst_n),
    .scan_mode(scan_mode),
    .rst_out_n(regfile_rst_n)
  );

  elr_reset_release u_release_notch_bank (
    .clk      (clk),
    .rst_in_n (core_rst_n),
    .scan_mode(scan_mode),
    .rst_out_n(notch_bank_rst_n)
  );

  elr_reset_release u_release_cross_rate (
    .clk      (clk),
    .rst_in_n (core_rst_n),
    .scan_mode(scan_mode),
    .rst_out_n(cross_rate_rst_n)
  );

  elr_reset_release u_release_pair0 (
    .clk      (clk),
    .rst_in_n (core_rst_n),
    .scan_mode(scan_mode),
    .rst_out_n(pair_rst_n[0])
  );

  elr_reset_release u_release_pair1 (
    .clk      (clk),
    .rst_in_n (core_rst_n),
    .scan_mode(scan_mode),
    .rst_out_n(pair_rst_n[1])
  );

  elr_reset_release u_release_pair2 (
    .clk      (clk),
    .rst_in_n (core_rst_n),
    .scan_mode(scan_mode),
    .rst_out_n(pair_rst_n[2])
  );

  elr_reset_release u_release_pair3 (
    .clk      (clk),
    .rst_in_n (core_rst_n),
    .scan_mode(scan_mode),
    .rst_out_n(pair_rst_n[3])
  );

  // The lanes and the kernel path hold no reset register, so the correlator
  // takes a single release register for its control.
  elr_reset_release u_release_correlator (
    .clk      (clk),
    .rst_in_n (core_rst_n),
    .scan_mode(scan_mode),
    .rst_out_n(correlator_rst_n)
  );

  elr_reset_release u_release_loop_unit (
    .clk      (clk),
    .rst_in_n (core_rst_n),
    .scan_mode(scan_mode),
    .rst_out_n(loop_unit_rst_n)
  );

  elr_reset_release u_release_record_fifo (
    .clk      (clk),
    .rst_in_n (core_rst_n),
    .scan_mode(scan_mode),
    .rst_out_n(record_fifo_rst_n)
  );

  // APB SIDE
  logic        apb_reset_n;
  logic        request;
  logic        request_write;
  logic [13:0] request_address;
  logic [31:0] request_data;
  logic        acknowledge;
  logic [31:0] response_data;
  logic        response_error;
  logic        core_active;
  logic        core_running;

  elr_apb_slave u_apb_slave (
    .pclk           (pclk),
    .presetn        (presetn),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .apb_reset_n    (apb_reset_n),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_paddr      (apb_paddr),
    .apb_pwdata     (apb_pwdata),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .request        (request),
    .request_write  (request_write),
    .request_address(request_address),
    .request_data   (request_data),
    .acknowledge    (acknowledge),
    .response_data  (response_data),
    .response_error (response_error),
    .core_running   (core_running)
  );

  // Reads as running from the APB reset, like the acknowledge, so both show
  // real levels from the same edge on and an access right after the reset
  // is not refused while the core runs.
  elr_sync #(
    .RESET_VALUE(1'b1)
  ) u_core_reset_status (
    .clk  (pclk),
    .rst_n(apb_reset_n),
    .in   (core_active),
    .out  (core_running)
  );

  // REGISTER FILE
  logic [15:0]                              fe_blank_level;
  logic [15:0]                              fe_gain_level;
  logic [1:0][NOTCH_SECTIONS-1:0]           notch_enable;
  logic [1:0]                               notch_adapt;
  logic [3:0]                               notch_mu;
  logic [14:0]                              notch_rho;
  logic [5:0]                               loop_qoff;
  logic [INTERFERERS-1:0][1:0][31:0]        replica_scale;
  station_settings_t [STATIONS-1:0]         station_shadow;
  interferer_settings_t [INTERFERERS-1:0]   interferer_shadow;
  logic [STATIONS+INTERFERERS-1:0]          commit_request;
  logic [STATIONS+INTERFERERS-1:0]          commit_taken;
  logic [STATIONS-1:0][TB_INT_BITS-1:0]     tb_position;
  logic [STATIONS-1:0][2:0]                 station_state;
  logic [STATIONS-1:0][12:0]                group_count;
  logic [3:0]                               fifo_level;
  logic                                     correlator_running;
  logic [1:0][NOTCH_SECTIONS-1:0][15:0]     notch_coefficient;
  logic                                     access_write;
  logic [7:0]                               access_address;
  logic [31:0]                              access_data;
  logic                                     kernel_request;
  logic                                     kernel_done;
  logic [31:0]                              kernel_read_data;
  logic [INTERFERERS-1:0]                   replica_request;
  logic                                     replica_done;
  logic [31:0]                              replica_read_data;
  logic                                     coefficient_request;
  logic                                     coefficient_done;

  elr_regfile u_regfile (
    .clk                (clk),
    .rst_n              (regfile_rst_n),
    .sync_rst_n         (regfile_rst_n),
    .scan_en            (scan_en),
    .request            (request),
    .request_write      (request_write),
    .request_address    (request_address),
    .request_data       (request_data),
    .acknowledge        (acknowledge),
    .response_data      (response_data),
    .response_error     (response_error),
    .core_active        (core_active),
    .fe_blank_level     (fe_blank_level),
    .fe_gain_level      (fe_gain_level),
    .notch_enable       (notch_enable),
    .notch_adapt        (notch_adapt),
    .notch_mu           (notch_mu),
    .notch_rho          (notch_rho),
    .loop_qoff          (loop_qoff),
    .replica_scale      (replica_scale),
    .station_shadow     (station_shadow),
    .interferer_shadow  (interferer_shadow),
    .commit_request     (commit_request),
    .commit_taken       (commit_taken),
    .tb_position        (tb_position),
    .station_state      (station_state),
    .group_count        (group_count),
    .fifo_level         (fifo_level),
    .correlator_running (correlator_running),
    .notch_coefficient  (notch_coefficient),
    .access_write       (access_write),
    .access_address     (access_address),
    .access_data        (access_data),
    .kernel_request     (kernel_request),
    .kernel_done        (kernel_done),
    .kernel_read_data   (kernel_read_data),
    .replica_request    (replica_request),
    .replica_done       (replica_done),
    .replica_read_data  (replica_read_data),
    .coefficient_request(coefficient_request),
    .coefficient_done   (coefficient_done)
  );

  // FRONT-END PORT
  logic                       port_valid;
  logic [1:0][SAMPLE_BITS-1:0] port_sample;
  logic                       blank_window;

  elr_fe_port u_fe_port (
    .clk         (clk),
    .rst_n       (notch_bank_rst_n),
    .fe_valid    (fe_valid),
    .fe_sample_0 (fe_sample_0),
    .fe_sample_1 (fe_sample_1),
    .blank_level (fe_blank_level),
    .gain_level  (fe_gain_level),
    .blank_window(blank_window),
    .fe_blank    (fe_blank),
    .fe_gain_step(fe_gain_step),
    .port_valid  (port_valid),
    .port_sample (port_sample)
  );

  // NOTCH BANK
  logic                       notch_valid;
  logic [1:0][SAMPLE_BITS-1:0] notch_sample;

  elr_notch_bank u_notch_bank (
    .clk                (clk),
    .rst_n              (notch_bank_rst_n),
    .scan_en            (scan_en),
    .port_valid         (port_valid),
    .port_sample        (port_sample),
    .notch_enable       (notch_enable),
    .notch_adapt        (notch_adapt),
    .notch_mu           (notch_mu),
    .notch_rho          (notch_rho),
    .coefficient_request(coefficient_request),
    .coefficient_index  (access_address[2:0]),
    .coefficient_data   (access_data[15:0]),
    .coefficient_done   (coefficient_done),
    .coefficient        (notch_coefficient),
    .notch_valid        (notch_valid),
    .notch_sample       (notch_sample)
  );

  // CROSS-RATE UNIT
  logic                       clean_valid;
  logic [1:0][SAMPLE_BITS-1:0] clean_sample;

  elr_cross_rate u_cross_rate (
    .clk              (clk),
    .rst_n            (cross_rate_rst_n),
    .scan_mode        (scan_mode),
    .scan_en          (scan_en),
    .port_valid       (port_valid),
    .blank_window     (blank_window),
    .notch_valid      (notch_valid),
    .notch_sample     (notch_sample),
    .clean_valid      (clean_valid),
    .clean_sample     (clean_sample),
    .interferer_shadow(interferer_shadow),
    .commit_request   (commit_request[STATIONS +: INTERFERERS]),
    .commit_taken     (commit_taken[STATIONS +: INTERFERERS]),
    .replica_scale    (replica_scale),
    .replica_request  (replica_request),
    .replica_write    (access_write),
    .replica_address  (access_address),
    .replica_data     (access_data),
    .replica_done     (replica_done),
    .replica_read_data(replica_read_data)
  );

  // STACKER SLICES
  station_settings_t [STATIONS-1:0]         active_settings;
  logic [STATIONS-1:0]                      update_request;
  logic [STATIONS-1:0]                      update_start;
  logic [STATIONS-1:0]                      window_read;
  logic [7:0]                               window_address;
  logic [STATIONS-1:0][2*SUM_BITS-1:0]      window_data;
  logic [STATIONS-1:0][11:0]                skip_count;
  logic [STATIONS-1:0]                      record_done;
  logic signed [31:0]                       rate_state;
  logic signed [31:0]                       phase_step;

  for (genvar s = 0; s < STATIONS; s++) begin : g_station
    elr_stacker_slice u_stacker_slice (
      .clk            (clk),
      .rst_n          (pair_rst_n[s/2]),
      .scan_mode      (scan_mode),
      .scan_en        (scan_en),
      .clean_valid    (clean_valid),
      .clean_sample   (clean_sample),
      .shadow         (station_shadow[s]),
      .commit_request (commit_request[s]),
      .commit_taken   (commit_taken[s]),
      .active_settings(active_settings[s]),
      .tb_position    (tb_position[s]),
      .station_state  (station_state[s]),
      .group_count    (group_count[s]),
      .update_request (update_request[s]),
      .update_start   (update_start[s]),
      .window_read    (window_read[s]),
      .window_address (window_address),
      .window_data    (window_data[s]),
      .skip_count     (skip_count[s]),
      .record_done    (record_done[s]),
      .rate_state     (rate_state),
      .phase_step     (phase_step)
    );
  end

  // CORRELATOR
  logic                              fifo_free;
  logic                              fifo_reserve;
  logic                              result_valid;
  logic [$clog2(STATIONS)-1:0]       result_station;
  logic                              result_channel;
  logic                              result_kernel;
  logic [6:0]                        result_offset;
  logic                              result_last;
  logic signed [ACC_BITS-1:0]        result_value;

  elr_correlator u_correlator (
    .clk              (clk),
    .rst_n            (correlator_rst_n),
    .scan_mode        (scan_mode),
    .scan_en          (scan_en),
    .update_request   (update_request),
    .station_settings (active_settings),
    .update_start     (update_start),
    .window_read      (window_read),
    .window_address   (window_address),
    .window_data      (window_data),
    .fifo_free        (fifo_free),
    .fifo_reserve     (fifo_reserve),
    .kernel_request   (kernel_request),
    .kernel_write     (access_write),
    .kernel_address   (access_address),
    .kernel_write_data(access_data),
    .kernel_done      (kernel_done),
    .kernel_read_data (kernel_read_data),
    .result_valid     (result_valid),
    .result_station   (result_station),
    .result_channel   (result_channel),
    .result_kernel    (result_kernel),
    .result_offset    (result_offset),
    .result_last      (result_last),
    .result_value     (result_value),
    .running          (correlator_running)
  );

  // LOOP UNIT
  logic                   fifo_push;
  logic [RECORD_BITS-1:0] fifo_record;

  elr_loop_unit u_loop_unit (
    .clk             (clk),
    .rst_n           (loop_unit_rst_n),
    .scan_en         (scan_en),
    .update_start    (update_start),
    .result_valid    (result_valid),
    .result_station  (result_station),
    .result_channel  (result_channel),
    .result_kernel   (result_kernel),
    .result_offset   (result_offset),
    .result_last     (result_last),
    .result_value    (result_value),
    .loop_qoff       (loop_qoff),
    .station_settings(active_settings),
    .skip_count      (skip_count),
    .commit_taken    (commit_taken[STATIONS-1:0]),
    .record_done     (record_done),
    .rate_state      (rate_state),
    .phase_step      (phase_step),
    .fifo_push       (fifo_push),
    .fifo_record     (fifo_record)
  );

  // RECORD FIFO
  elr_record_fifo u_record_fifo (
    .clk        (clk),
    .rst_n      (record_fifo_rst_n),
    .scan_en    (scan_en),
    .reserve    (fifo_reserve),
    .push       (fifo_push),
    .push_record(fifo_record),
    .free       (fifo_free),
    .level      (fifo_level),
    .meas_valid (meas_valid),
    .meas_data  (meas_data),
    .meas_ready (meas_ready)
  );

endmodule
