.. Written by scripts/test_windows.py (make test-windows, release 1.5.1's layout run 27) from the tables of scripts/test_windows.tcl. Do not edit.

Mean register clock arrival after the pin's edge, which the constraints count from: clk 0.823 ns at the fast corner, pclk 0.586 ns at the fast corner, clk 1.897 ns at the slow corner, pclk 1.400 ns at the slow corner.

.. list-table::
   :header-rows: 1

   * - mode
     - ports
     - bits
     - clock
     - slow: early
     - slow: late
     - fast: early
     - fast: late
   * - shift
     - ``apb_paddr[*]`` (input)
     - 14
     - pclk
     - +1.122
     - +39.091
     - +0.503
     - +39.612
   * - shift
     - ``apb_prdata[*]`` (output)
     - 32
     - pclk
     - +1.904
     - +3.882
     - +0.777
     - +1.581
   * - shift
     - ``apb_pready`` (output)
     - 1
     - pclk
     - +2.145
     - +2.422
     - +0.857
     - +0.964
   * - shift
     - ``apb_psel`` (input)
     - 1
     - pclk
     - -0.169
     - +39.271
     - -0.006
     - +39.620
   * - shift
     - ``apb_pslverr`` (output)
     - 1
     - pclk
     - +2.228
     - +2.529
     - +0.887
     - +1.002
   * - shift
     - ``apb_pwdata[*]`` (input)
     - 32
     - pclk
     - +1.118
     - +39.776
     - +0.502
     - +39.855
   * - shift
     - ``apb_pwrite`` (input)
     - 1
     - pclk
     - +0.778
     - +40.173
     - +0.374
     - +39.986
   * - shift
     - ``fe_blank[*]`` (output)
     - 2
     - clk
     - +2.281
     - +2.633
     - +0.957
     - +1.101
   * - shift
     - ``fe_gain_step[*]`` (output)
     - 2
     - clk
     - +2.328
     - +2.611
     - +0.973
     - +1.100
   * - shift
     - ``fe_sample_0[*]`` (input)
     - 16
     - clk
     - +1.623
     - +40.923
     - +0.734
     - +40.303
   * - shift
     - ``fe_sample_1[*]`` (input)
     - 16
     - clk
     - +1.620
     - +40.910
     - +0.733
     - +40.299
   * - shift
     - ``fe_valid`` (input)
     - 1
     - clk
     - +1.612
     - +41.034
     - +0.730
     - +40.350
   * - shift
     - ``meas_data[*]`` (output)
     - 96
     - clk
     - +2.252
     - +2.928
     - +0.967
     - +1.208
   * - shift
     - ``meas_ready`` (input)
     - 1
     - clk
     - +1.147
     - +38.890
     - +0.549
     - +39.519
   * - shift
     - ``meas_valid`` (output)
     - 1
     - clk
     - +2.429
     - +2.697
     - +1.018
     - +1.131
   * - shift
     - ``scan_in[*]`` (input)
     - 15
     - clk
     - +1.568
     - +39.464
     - +0.739
     - +39.882
   * - shift
     - ``scan_in[*]`` (input)
     - 1
     - pclk
     - +0.985
     - +40.449
     - +0.465
     - +40.103
   * - shift
     - ``scan_out[*]`` (output)
     - 15
     - clk
     - +2.409
     - +5.225
     - +1.031
     - +2.140
   * - shift
     - ``scan_out[*]`` (output)
     - 1
     - pclk
     - +1.796
     - +1.994
     - +0.740
     - +0.821
   * - capture
     - ``apb_paddr[*]`` (input)
     - 14
     - pclk
     - +1.122
     - +39.091
     - +0.503
     - +39.612
   * - capture
     - ``apb_prdata[*]`` (output)
     - 32
     - pclk
     - +1.904
     - +3.882
     - +0.777
     - +1.581
   * - capture
     - ``apb_pready`` (output)
     - 1
     - pclk
     - +2.145
     - +2.422
     - +0.857
     - +0.964
   * - capture
     - ``apb_psel`` (input)
     - 1
     - pclk
     - -0.169
     - +39.271
     - -0.006
     - +39.620
   * - capture
     - ``apb_pslverr`` (output)
     - 1
     - pclk
     - +2.228
     - +2.529
     - +0.887
     - +1.002
   * - capture
     - ``apb_pwdata[*]`` (input)
     - 32
     - pclk
     - +1.118
     - +39.776
     - +0.502
     - +39.855
   * - capture
     - ``apb_pwrite`` (input)
     - 1
     - pclk
     - +0.778
     - +40.173
     - +0.374
     - +39.986
   * - capture
     - ``fe_blank[*]`` (output)
     - 2
     - clk
     - +2.281
     - +2.633
     - +0.957
     - +1.101
   * - capture
     - ``fe_gain_step[*]`` (output)
     - 2
     - clk
     - +2.328
     - +2.611
     - +0.973
     - +1.100
   * - capture
     - ``fe_sample_0[*]`` (input)
     - 16
     - clk
     - +1.623
     - +40.923
     - +0.734
     - +40.303
   * - capture
     - ``fe_sample_1[*]`` (input)
     - 16
     - clk
     - +1.620
     - +40.910
     - +0.733
     - +40.299
   * - capture
     - ``fe_valid`` (input)
     - 1
     - clk
     - +1.612
     - +41.034
     - +0.730
     - +40.350
   * - capture
     - ``meas_data[*]`` (output)
     - 96
     - clk
     - +2.252
     - +2.928
     - +0.967
     - +1.208
   * - capture
     - ``meas_ready`` (input)
     - 1
     - clk
     - +1.147
     - +38.890
     - +0.549
     - +39.519
   * - capture
     - ``meas_valid`` (output)
     - 1
     - clk
     - +2.429
     - +2.697
     - +1.018
     - +1.131
   * - capture
     - ``scan_en`` (input)
     - 1
     - clk
     - +0.700
     - +38.198
     - +0.229
     - +38.928
   * - capture
     - ``scan_en`` (input)
     - 1
     - pclk
     - -0.246
     - +37.618
     - -0.173
     - +38.695
   * - capture
     - ``scan_in[*]`` (input)
     - 15
     - clk
     - +1.568
     - +39.464
     - +0.739
     - +39.882
   * - capture
     - ``scan_in[*]`` (input)
     - 1
     - pclk
     - +0.985
     - +40.449
     - +0.465
     - +40.103
   * - capture
     - ``scan_out[*]`` (output)
     - 15
     - clk
     - +2.409
     - +5.225
     - +1.031
     - +2.140
   * - capture
     - ``scan_out[*]`` (output)
     - 1
     - pclk
     - +1.796
     - +1.994
     - +0.740
     - +0.821
