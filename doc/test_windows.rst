.. Written by scripts/test_windows.py (make test-windows, release 1.4's layout run 17) from the tables of scripts/test_windows.tcl. Do not edit.

Mean register clock arrival after the pin's edge, which the constraints count from: clk 0.789 ns at the fast corner, pclk 0.382 ns at the fast corner, clk 1.822 ns at the slow corner, pclk 0.951 ns at the slow corner.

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
     - +0.665
     - +39.651
     - +0.296
     - +39.799
   * - shift
     - ``apb_prdata[*]`` (output)
     - 32
     - pclk
     - +1.484
     - +1.934
     - +0.592
     - +0.749
   * - shift
     - ``apb_pready`` (output)
     - 1
     - pclk
     - +1.529
     - +1.722
     - +0.605
     - +0.681
   * - shift
     - ``apb_psel`` (input)
     - 1
     - pclk
     - -0.001
     - +39.324
     - +0.043
     - +39.621
   * - shift
     - ``apb_pslverr`` (output)
     - 1
     - pclk
     - +1.548
     - +1.747
     - +0.612
     - +0.688
   * - shift
     - ``apb_pwdata[*]`` (input)
     - 32
     - pclk
     - +0.680
     - +39.467
     - +0.301
     - +39.712
   * - shift
     - ``apb_pwrite`` (input)
     - 1
     - pclk
     - +0.214
     - +39.633
     - +0.166
     - +39.796
   * - shift
     - ``fe_blank[*]`` (output)
     - 2
     - clk
     - +2.221
     - +2.568
     - +0.946
     - +1.080
   * - shift
     - ``fe_gain_step[*]`` (output)
     - 2
     - clk
     - +2.322
     - +2.591
     - +0.977
     - +1.088
   * - shift
     - ``fe_sample_0[*]`` (input)
     - 16
     - clk
     - +1.482
     - +40.849
     - +0.671
     - +40.276
   * - shift
     - ``fe_sample_1[*]`` (input)
     - 16
     - clk
     - +1.468
     - +40.844
     - +0.672
     - +40.276
   * - shift
     - ``fe_valid`` (input)
     - 1
     - clk
     - +1.450
     - +40.879
     - +0.665
     - +40.287
   * - shift
     - ``meas_data[*]`` (output)
     - 96
     - clk
     - +2.366
     - +3.302
     - +0.983
     - +1.318
   * - shift
     - ``meas_ready`` (input)
     - 1
     - clk
     - +0.992
     - +38.611
     - +0.472
     - +39.395
   * - shift
     - ``meas_valid`` (output)
     - 1
     - clk
     - +2.552
     - +2.868
     - +1.057
     - +1.187
   * - shift
     - ``scan_in[*]`` (input)
     - 15
     - clk
     - +1.463
     - +39.599
     - +0.683
     - +39.923
   * - shift
     - ``scan_in[*]`` (input)
     - 1
     - pclk
     - +0.457
     - +39.933
     - +0.238
     - +39.887
   * - shift
     - ``scan_out[*]`` (output)
     - 15
     - clk
     - +2.412
     - +3.980
     - +0.999
     - +1.553
   * - shift
     - ``scan_out[*]`` (output)
     - 1
     - pclk
     - +1.537
     - +1.726
     - +0.602
     - +0.675
   * - capture
     - ``apb_paddr[*]`` (input)
     - 14
     - pclk
     - +0.665
     - +39.651
     - +0.296
     - +39.799
   * - capture
     - ``apb_prdata[*]`` (output)
     - 32
     - pclk
     - +1.484
     - +1.934
     - +0.592
     - +0.749
   * - capture
     - ``apb_pready`` (output)
     - 1
     - pclk
     - +1.529
     - +1.722
     - +0.605
     - +0.681
   * - capture
     - ``apb_psel`` (input)
     - 1
     - pclk
     - -0.001
     - +39.324
     - +0.043
     - +39.621
   * - capture
     - ``apb_pslverr`` (output)
     - 1
     - pclk
     - +1.548
     - +1.747
     - +0.612
     - +0.688
   * - capture
     - ``apb_pwdata[*]`` (input)
     - 32
     - pclk
     - +0.680
     - +39.467
     - +0.301
     - +39.712
   * - capture
     - ``apb_pwrite`` (input)
     - 1
     - pclk
     - +0.214
     - +39.633
     - +0.166
     - +39.796
   * - capture
     - ``fe_blank[*]`` (output)
     - 2
     - clk
     - +2.221
     - +2.568
     - +0.946
     - +1.080
   * - capture
     - ``fe_gain_step[*]`` (output)
     - 2
     - clk
     - +2.322
     - +2.591
     - +0.977
     - +1.088
   * - capture
     - ``fe_sample_0[*]`` (input)
     - 16
     - clk
     - +1.482
     - +40.849
     - +0.671
     - +40.276
   * - capture
     - ``fe_sample_1[*]`` (input)
     - 16
     - clk
     - +1.468
     - +40.844
     - +0.672
     - +40.276
   * - capture
     - ``fe_valid`` (input)
     - 1
     - clk
     - +1.450
     - +40.879
     - +0.665
     - +40.287
   * - capture
     - ``meas_data[*]`` (output)
     - 96
     - clk
     - +2.365
     - +3.302
     - +0.983
     - +1.318
   * - capture
     - ``meas_ready`` (input)
     - 1
     - clk
     - +0.992
     - +38.611
     - +0.472
     - +39.395
   * - capture
     - ``meas_valid`` (output)
     - 1
     - clk
     - +2.552
     - +2.868
     - +1.057
     - +1.187
   * - capture
     - ``scan_en`` (input)
     - 1
     - clk
     - +0.382
     - +38.230
     - +0.188
     - +39.134
   * - capture
     - ``scan_en`` (input)
     - 1
     - pclk
     - -0.770
     - +37.875
     - -0.404
     - +38.888
   * - capture
     - ``scan_in[*]`` (input)
     - 15
     - clk
     - +1.463
     - +39.599
     - +0.683
     - +39.923
   * - capture
     - ``scan_in[*]`` (input)
     - 1
     - pclk
     - +0.457
     - +39.933
     - +0.238
     - +39.887
   * - capture
     - ``scan_out[*]`` (output)
     - 15
     - clk
     - +2.412
     - +3.980
     - +0.999
     - +1.553
   * - capture
     - ``scan_out[*]`` (output)
     - 1
     - pclk
     - +1.537
     - +1.727
     - +0.602
     - +0.675
