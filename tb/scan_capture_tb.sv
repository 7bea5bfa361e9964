`timescale 1ns / 1ps

module scan_capture_tb;

  `include "scan_sizes.svh"

  localparam real HALF_PERIOD = 20.0;  // shift and capture at 25 MHz on both clocks
  localparam int DEFAULT_PATTERNS = 4;

  // DEVICE AND REFERENCE
  // The final netlist is loaded and unloaded through its chains. The
  // synthesized netlist beside it takes the same state by name and the same
  // inputs and capture edges, and its registers give the expected capture.
  // Its clocks rest while the device shifts.
  logic        clk = 0;
  logic        pclk = 0;
  logic        reference_clk = 0;
  logic        reference_pclk = 0;
  logic        scan_en = 1;
  logic [15:0] scan_in = 0;
  logic        fe_valid = 0;
  logic [15:0] fe_sample_0 = 0;
  logic [15:0] fe_sample_1 = 0;
  logic        meas_ready = 0;
  logic        apb_psel = 0;
  logic        apb_penable = 0;
  logic        apb_pwrite = 0;
  logic [15:0] apb_paddr = 0;
  logic [31:0] apb_pwdata = 0;

  wire [15:0]  scan_out;
  wire [15:0]  reference_scan_out;
  wire [1:0]   fe_blank [2];
  wire [1:0]   fe_gain_step [2];
  wire         meas_valid [2];
  wire [95:0]  meas_data [2];
  wire [31:0]  apb_prdata [2];
  wire         apb_pready [2];
  wire         apb_pslverr [2];

  raglan_elr dut (
    .clk         (clk),
    .rst_n       (1'b1),
    .pclk        (pclk),
    .presetn     (1'b1),
    .fe_valid    (fe_valid),
    .fe_sample_0 (fe_sample_0),
    .fe_sample_1 (fe_sample_1),
    .fe_blank    (fe_blank[0]),
    .fe_gain_step(fe_gain_step[0]),
    .meas_valid  (meas_valid[0]),
    .meas_data   (meas_data[0]),
    .meas_ready  (meas_ready),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata[0]),
    .apb_pready  (apb_pready[0]),
    .apb_pslverr (apb_pslverr[0]),
    .scan_mode   (1'b1),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  raglan_elr_reference reference (
    .clk         (reference_clk),
    .rst_n       (1'b1),
    .pclk        (reference_pclk),
    .presetn     (1'b1),
    .fe_valid    (fe_valid),
    .fe_sample_0 (fe_sample_0),
    .fe_sample_1 (fe_sample_1),
    .fe_blank    (fe_blank[1]),
    .fe_gain_step(fe_gain_step[1]),
    .meas_valid  (meas_valid[1]),
    .meas_data   (meas_data[1]),
    .meas_ready  (meas_ready),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata[1]),
    .apb_pready  (apb_pready[1]),
    .apb_pslverr (apb_pslverr[1]),
    .scan_mode   (1'b1),
    .scan_en     (scan_en),
    .scan_in     (16'd0),
    .scan_out    (reference_scan_out)
  );

  // STATE
  // Positions count from scan_in, as in the scan chain table.
  bit         state [CHAINS][LONGEST];     // loaded into every register
  bit         loaded [CHAINS][LONGEST];    // state of the pattern being unloaded
  bit         inverted [CHAINS][LONGEST];  // register holds the complement of the bit shifted in
  logic       expected [CHAINS][LONGEST];  // reference after the capture edges
  logic       held [CHAINS][LONGEST];      // device registers, read by name
  logic       observed [CHAINS][LONGEST];  // device registers, unloaded through scan_out
  logic [63:0] macro_word [MACROS];

  `include "scan_access.svh"

  // SHIFT
  // One shift cycle on both clocks: scan_out is read and scan_in driven
  // while the clocks are low. Cycle k of a load drives the bit for position
  // LONGEST-1-k, and cycle k of an unload reads position LENGTH-1-k.
  task automatic shift_cycle(int cycle, bit load, bit unload);
    for (int chain = 0; chain < CHAINS; chain++) begin
      int position = LONGEST - 1 - cycle;
      int leaving = CHAIN_LENGTH[chain] - 1 - cycle;
      if (unload && leaving >= 0)
        observed[chain][leaving] = scan_out[chain] ^ OUT_INVERTED[chain] ^ inverted[chain][leaving];
      if (load && position < CHAIN_LENGTH[chain]) scan_in[chain] = state[chain][position] ^ inverted[chain][position];
      else scan_in[chain] = $urandom_range(1);
    end
    #(HALF_PERIOD);
    clk = 1;
    pclk = 1;
    #(HALF_PERIOD);
    clk = 0;
    pclk = 0;
  endtask

  task automatic shift(bit load, bit unload);
    for (int cycle = 0; cycle < LONGEST; cycle++) shift_cycle(cycle, load, unload);
  endtask

  // CAPTURE
  // The core clock rises first and the APB clock a period later, so that no
  // register that crosses domains is sampled on the edge that changes it.
  task automatic capture();
    scan_en = 0;
    #(HALF_PERIOD);
    clk = 1;
    reference_clk = 1;
    #(HALF_PERIOD);
    clk = 0;
    reference_clk = 0;
    #(HALF_PERIOD);
    pclk = 1;
    reference_pclk = 1;
    #(HALF_PERIOD);
    pclk = 0;
    reference_pclk = 0;
    #(HALF_PERIOD);
    scan_en = 1;
  endtask

  // Functional inputs and SRAM outputs are drawn again for each pattern,
  // alike on both netlists, because the SRAMs are not on the chains.
  task automatic draw_pattern();
    for (int chain = 0; chain < CHAINS; chain++)
      for (int position = 0; position < LONGEST; position++) state[chain][position] = $urandom_range(1);
    foreach (macro_word[index]) macro_word[index] = {$urandom, $urandom};
    {fe_valid, meas_ready, apb_psel, apb_penable, apb_pwrite} = $urandom;
    fe_sample_0 = $urandom;
    fe_sample_1 = $urandom;
    apb_paddr = $urandom;
    apb_pwdata = $urandom;
  endtask

  // CHECKS
  int patterns = DEFAULT_PATTERNS;
  int load_wrong [CHAINS];
  int wrong [CHAINS];
  int unknown [CHAINS];
  int reference_unknown [CHAINS];
  int name_wrong [CHAINS];
  int changed [CHAINS];
  int first_wrong [CHAINS];

  function automatic void check_load(int pattern);
    read_device();
    for (int chain = 0; chain < CHAINS; chain++)
      for (int position = 0; position < CHAIN_LENGTH[chain]; position++)
        if (held[chain][position] !== logic'(state[chain][position])) begin
          if (load_wrong[chain] == 0)
            $display("pattern %0d chain %0d: position %0d loaded %b, expected %b", pattern, chain, position + 1,
                     held[chain][position], state[chain][position]);
          load_wrong[chain]++;
        end
  endfunction

  function automatic void check_unload(int pattern);
    for (int chain = 0; chain < CHAINS; chain++)
      for (int position = 0; position < CHAIN_LENGTH[chain]; position++) begin
        logic want = expected[chain][position];
        if ($isunknown(want)) reference_unknown[chain]++;
        else if ($isunknown(observed[chain][position])) unknown[chain]++;
        else if (observed[chain][position] !== want) wrong[chain]++;
        else begin
          if (want !== logic'(loaded[chain][position])) changed[chain]++;
          if (held[chain][position] !== want) name_wrong[chain]++;
          continue;
        end
        if (first_wrong[chain] < 0) begin
          first_wrong[chain] = position + 1;
          $display("pattern %0d chain %0d: position %0d unloaded %b, expected %b", pattern, chain, position + 1,
                   observed[chain][position], want);
        end
      end
  endfunction

  // RUN
  initial begin
    int passed = 0;
    int failed = 0;
    longint bits = 0;
    longint changed_bits = 0;
    void'($value$plusargs("patterns=%d", patterns));
    mark_inverted();
    foreach (wrong[chain]) begin
      load_wrong[chain] = 0;
      wrong[chain] = 0;
      unknown[chain] = 0;
      reference_unknown[chain] = 0;
      name_wrong[chain] = 0;
      changed[chain] = 0;
      first_wrong[chain] = -1;
    end
    $display("%0d patterns of %0d shift cycles on %0d chains, %0d registers", patterns, LONGEST, CHAINS, REGISTERS);

    // Each unload shifts the next pattern in.
    draw_pattern();
    shift(1, 0);
    for (int pattern = 0; pattern < patterns; pattern++) begin
      bit more = pattern + 1 < patterns;
      check_load(pattern);
      force_macros();
      load_reference();
      capture();
      read_reference();
      read_device();
      loaded = state;
      if (more) draw_pattern();
      shift(more, 1);
      check_unload(pattern);
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      int checked = patterns * CHAIN_LENGTH[chain];
      bit good = load_wrong[chain] == 0 && wrong[chain] == 0 && unknown[chain] == 0 &&
                 reference_unknown[chain] == 0 && name_wrong[chain] == 0;
      bits += checked;
      changed_bits += changed[chain];
      $display("chain %2d  length %4d  bits %4d  changed %4d  wrong: load %0d, unload %0d, by name %0d  unknown: %0d, in reference %0d  %s",
               chain, CHAIN_LENGTH[chain], checked, changed[chain], load_wrong[chain], wrong[chain], name_wrong[chain],
               unknown[chain], reference_unknown[chain], good ? "passed" : "FAILED");
      if (good) passed++;
      else begin
        failed++;
        $error("chain %0d failed", chain);
      end
    end
    $display("%0d bits compared, %0d of them changed by the capture", bits, changed_bits);
    $display("scan_capture: %0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
