.. Written by scripts/test_windows.py (make test-windows, layout run 14) from the tables of scripts/test_windows.tcl. Do not edit.

Mean register clock arrival after the pin's edge, which the constraints count from: clk 0.885 ns at the fast corner, pclk 0.213 ns at the fast corner, clk 2.068 ns at the slow corner, pclk 0.511 ns at the slow corner.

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
     - +0.030
     - +39.364
     - +0.056
     - +39.654
   * - shift
     - ``apb_prdata[*]`` (output)
     - 32
     - pclk
     - +1.151
     - +1.665
     - +0.464
     - +0.632
   * - shift
     - ``apb_pready`` (output)
     - 1
     - pclk
     - +1.183
     - +1.352
     - +0.467
     - +0.529
   * - shift
     - ``apb_psel`` (input)
     - 1
     - pclk
     - -0.309
     - +37.847
     - -0.076
     - +39.050
   * - shift
     - ``apb_pslverr`` (output)
     - 1
     - pclk
     - +1.243
     - +1.426
     - +0.485
     - +0.554
   * - shift
     - ``apb_pwdata[*]`` (input)
     - 32
     - pclk
     - +0.052
     - +39.276
     - +0.062
     - +39.626
   * - shift
     - ``apb_pwrite`` (input)
     - 1
     - pclk
     - -0.009
     - +39.540
     - +0.042
     - +39.714
   * - shift
     - ``fe_blank[*]`` (output)
     - 2
     - clk
     - +2.447
     - +2.725
     - +1.059
     - +1.174
   * - shift
     - ``fe_gain_step[*]`` (output)
     - 2
     - clk
     - +2.447
     - +2.754
     - +1.058
     - +1.184
   * - shift
     - ``fe_sample_0[*]`` (input)
     - 16
     - clk
     - +1.706
     - +41.072
     - +0.789
     - +40.386
   * - shift
     - ``fe_sample_1[*]`` (input)
     - 16
     - clk
     - +1.692
     - +41.052
     - +0.785
     - +40.378
   * - shift
     - ``fe_valid`` (input)
     - 1
     - clk
     - +1.706
     - +41.100
     - +0.788
     - +40.394
   * - shift
     - ``meas_data[*]`` (output)
     - 96
     - clk
     - +2.369
     - +3.245
     - +1.007
     - +1.329
   * - shift
     - ``meas_ready`` (input)
     - 1
     - clk
     - +1.283
     - +39.034
     - +0.669
     - +39.574
   * - shift
     - ``meas_valid`` (output)
     - 1
     - clk
     - +3.087
     - +3.474
     - +1.321
     - +1.481
   * - shift
     - ``scan_in[*]`` (input)
     - 15
     - clk
     - +1.698
     - +40.339
     - +0.797
     - +40.191
   * - shift
     - ``scan_in[*]`` (input)
     - 1
     - pclk
     - +0.218
     - +39.793
     - +0.126
     - +39.811
   * - shift
     - ``scan_out[*]`` (output)
     - 15
     - clk
     - +2.694
     - +4.355
     - +1.113
     - +1.743
   * - shift
     - ``scan_out[*]`` (output)
     - 1
     - pclk
     - +1.157
     - +1.318
     - +0.460
     - +0.521
   * - capture
     - ``apb_paddr[*]`` (input)
     - 14
     - pclk
     - +0.030
     - +39.364
     - +0.056
     - +39.654
   * - capture
     - ``apb_prdata[*]`` (output)
     - 32
     - pclk
     - +1.151
     - +1.665
     - +0.464
     - +0.633
   * - capture
     - ``apb_pready`` (output)
     - 1
     - pclk
     - +1.183
     - +1.352
     - +0.467
     - +0.529
   * - capture
     - ``apb_psel`` (input)
     - 1
     - pclk
     - -0.309
     - +37.847
     - -0.076
     - +39.050
   * - capture
     - ``apb_pslverr`` (output)
     - 1
     - pclk
     - +1.243
     - +1.426
     - +0.485
     - +0.554
   * - capture
     - ``apb_pwdata[*]`` (input)
     - 32
     - pclk
     - +0.052
     - +39.276
     - +0.062
     - +39.626
   * - capture
     - ``apb_pwrite`` (input)
     - 1
     - pclk
     - -0.009
     - +39.540
     - +0.042
     - +39.714
   * - capture
     - ``fe_blank[*]`` (output)
     - 2
     - clk
     - +2.447
     - +2.725
     - +1.059
     - +1.174
   * - capture
     - ``fe_gain_step[*]`` (output)
     - 2
     - clk
     - +2.447
     - +2.754
     - +1.058
     - +1.184
   * - capture
     - ``fe_sample_0[*]`` (input)
     - 16
     - clk
     - +1.706
     - +41.072
     - +0.789
     - +40.386
   * - capture
     - ``fe_sample_1[*]`` (input)
     - 16
     - clk
     - +1.692
     - +41.052
     - +0.785
     - +40.378
   * - capture
     - ``fe_valid`` (input)
     - 1
     - clk
     - +1.706
     - +41.100
     - +0.788
     - +40.394
   * - capture
     - ``meas_data[*]`` (output)
     - 96
     - clk
     - +2.369
     - +3.245
     - +1.007
     - +1.329
   * - capture
     - ``meas_ready`` (input)
     - 1
     - clk
     - +1.283
     - +39.034
     - +0.669
     - +39.574
   * - capture
     - ``meas_valid`` (output)
     - 1
     - clk
     - +3.087
     - +3.474
     - +1.321
     - +1.481
   * - capture
     - ``scan_en`` (input)
     - 1
     - clk
     - +0.027
     - +36.656
     - +0.101
     - +38.689
   * - capture
     - ``scan_en`` (input)
     - 1
     - pclk
     - -1.691
     - +36.983
     - -0.719
     - +38.633
   * - capture
     - ``scan_in[*]`` (input)
     - 15
     - clk
     - +1.698
     - +40.339
     - +0.797
     - +40.191
   * - capture
     - ``scan_in[*]`` (input)
     - 1
     - pclk
     - +0.218
     - +39.793
     - +0.126
     - +39.811
   * - capture
     - ``scan_out[*]`` (output)
     - 15
     - clk
     - +2.694
     - +4.355
     - +1.113
     - +1.743
   * - capture
     - ``scan_out[*]`` (output)
     - 1
     - pclk
     - +1.157
     - +1.318
     - +0.460
     - +0.521
