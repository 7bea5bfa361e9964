.. Written by scripts/test_windows.py (make test-windows, release 1.3's layout) from the tables of scripts/test_windows.tcl. Do not edit.

Mean register clock arrival after the pin's edge, which the constraints count from: clk 0.886 ns at the fast corner, pclk 0.213 ns at the fast corner, clk 2.069 ns at the slow corner, pclk 0.511 ns at the slow corner.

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
     - +39.361
     - +0.056
     - +39.653
   * - shift
     - ``apb_prdata[*]`` (output)
     - 32
     - pclk
     - +1.151
     - +1.665
     - +0.464
     - +0.633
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
     - +37.848
     - -0.076
     - +39.050
   * - shift
     - ``apb_pslverr`` (output)
     - 1
     - pclk
     - +1.234
     - +1.414
     - +0.482
     - +0.550
   * - shift
     - ``apb_pwdata[*]`` (input)
     - 32
     - pclk
     - +0.052
     - +39.277
     - +0.062
     - +39.626
   * - shift
     - ``apb_pwrite`` (input)
     - 1
     - pclk
     - -0.008
     - +39.541
     - +0.042
     - +39.715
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
     - +41.053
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
     - +1.288
     - +39.034
     - +0.671
     - +39.574
   * - shift
     - ``meas_valid`` (output)
     - 1
     - clk
     - +3.092
     - +3.478
     - +1.323
     - +1.484
   * - shift
     - ``scan_in[*]`` (input)
     - 15
     - clk
     - +1.696
     - +40.351
     - +0.790
     - +40.195
   * - shift
     - ``scan_in[*]`` (input)
     - 1
     - pclk
     - +0.219
     - +39.793
     - +0.126
     - +39.811
   * - shift
     - ``scan_out[*]`` (output)
     - 15
     - clk
     - +2.696
     - +4.439
     - +1.114
     - +1.774
   * - shift
     - ``scan_out[*]`` (output)
     - 1
     - pclk
     - +1.157
     - +1.318
     - +0.461
     - +0.521
   * - capture
     - ``apb_paddr[*]`` (input)
     - 14
     - pclk
     - +0.030
     - +39.361
     - +0.056
     - +39.653
   * - capture
     - ``apb_prdata[*]`` (output)
     - 32
     - pclk
     - +1.151
     - +1.666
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
     - +37.848
     - -0.076
     - +39.050
   * - capture
     - ``apb_pslverr`` (output)
     - 1
     - pclk
     - +1.234
     - +1.414
     - +0.482
     - +0.550
   * - capture
     - ``apb_pwdata[*]`` (input)
     - 32
     - pclk
     - +0.052
     - +39.277
     - +0.062
     - +39.626
   * - capture
     - ``apb_pwrite`` (input)
     - 1
     - pclk
     - -0.008
     - +39.541
     - +0.042
     - +39.715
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
     - +41.053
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
     - +1.288
     - +39.034
     - +0.671
     - +39.574
   * - capture
     - ``meas_valid`` (output)
     - 1
     - clk
     - +3.092
     - +3.478
     - +1.323
     - +1.484
   * - capture
     - ``scan_en`` (input)
     - 1
     - clk
     - +0.032
     - +36.625
     - +0.106
     - +38.682
   * - capture
     - ``scan_en`` (input)
     - 1
     - pclk
     - -1.692
     - +36.970
     - -0.719
     - +38.628
   * - capture
     - ``scan_in[*]`` (input)
     - 15
     - clk
     - +1.696
     - +40.351
     - +0.790
     - +40.195
   * - capture
     - ``scan_in[*]`` (input)
     - 1
     - pclk
     - +0.219
     - +39.793
     - +0.126
     - +39.811
   * - capture
     - ``scan_out[*]`` (output)
     - 15
     - clk
     - +2.696
     - +4.439
     - +1.114
     - +1.774
   * - capture
     - ``scan_out[*]`` (output)
     - 1
     - pclk
     - +1.157
     - +1.318
     - +0.461
     - +0.521
