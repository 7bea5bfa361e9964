.. Written by scripts/test_windows.py (make test-windows, release 1.5's layout run 26) from the tables of scripts/test_windows.tcl. Do not edit.

Mean register clock arrival after the pin's edge, which the constraints count from: clk 0.818 ns at the fast corner, pclk 0.554 ns at the fast corner, clk 1.889 ns at the slow corner, pclk 1.341 ns at the slow corner.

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
     - +1.064
     - +39.458
     - +0.473
     - +39.659
   * - shift
     - ``apb_prdata[*]`` (output)
     - 32
     - pclk
     - +1.813
     - +3.873
     - +0.731
     - +1.487
   * - shift
     - ``apb_pready`` (output)
     - 1
     - pclk
     - +2.239
     - +2.541
     - +0.881
     - +0.996
   * - shift
     - ``apb_psel`` (input)
     - 1
     - pclk
     - -0.183
     - +39.259
     - -0.009
     - +39.617
   * - shift
     - ``apb_pslverr`` (output)
     - 1
     - pclk
     - +2.283
     - +2.599
     - +0.896
     - +1.015
   * - shift
     - ``apb_pwdata[*]`` (input)
     - 32
     - pclk
     - +1.064
     - +39.737
     - +0.474
     - +39.861
   * - shift
     - ``apb_pwrite`` (input)
     - 1
     - pclk
     - +0.692
     - +40.156
     - +0.285
     - +39.915
   * - shift
     - ``fe_blank[*]`` (output)
     - 2
     - clk
     - +2.205
     - +2.528
     - +0.931
     - +1.058
   * - shift
     - ``fe_gain_step[*]`` (output)
     - 2
     - clk
     - +2.325
     - +2.610
     - +0.969
     - +1.095
   * - shift
     - ``fe_sample_0[*]`` (input)
     - 16
     - clk
     - +1.573
     - +40.856
     - +0.701
     - +40.282
   * - shift
     - ``fe_sample_1[*]`` (input)
     - 16
     - clk
     - +1.572
     - +40.907
     - +0.702
     - +40.292
   * - shift
     - ``fe_valid`` (input)
     - 1
     - clk
     - +1.528
     - +40.934
     - +0.686
     - +40.300
   * - shift
     - ``meas_data[*]`` (output)
     - 96
     - clk
     - +2.253
     - +2.909
     - +0.965
     - +1.200
   * - shift
     - ``meas_ready`` (input)
     - 1
     - clk
     - +1.256
     - +39.135
     - +0.583
     - +39.611
   * - shift
     - ``meas_valid`` (output)
     - 1
     - clk
     - +2.489
     - +2.786
     - +1.038
     - +1.161
   * - shift
     - ``scan_in[*]`` (input)
     - 15
     - clk
     - +1.493
     - +40.034
     - +0.706
     - +40.042
   * - shift
     - ``scan_in[*]`` (input)
     - 1
     - pclk
     - +0.931
     - +40.406
     - +0.438
     - +40.080
   * - shift
     - ``scan_out[*]`` (output)
     - 15
     - clk
     - +2.397
     - +5.015
     - +1.021
     - +2.105
   * - shift
     - ``scan_out[*]`` (output)
     - 1
     - pclk
     - +1.742
     - +1.937
     - +0.714
     - +0.792
   * - capture
     - ``apb_paddr[*]`` (input)
     - 14
     - pclk
     - +1.064
     - +39.458
     - +0.473
     - +39.659
   * - capture
     - ``apb_prdata[*]`` (output)
     - 32
     - pclk
     - +1.813
     - +3.873
     - +0.731
     - +1.487
   * - capture
     - ``apb_pready`` (output)
     - 1
     - pclk
     - +2.239
     - +2.541
     - +0.881
     - +0.996
   * - capture
     - ``apb_psel`` (input)
     - 1
     - pclk
     - -0.183
     - +39.259
     - -0.009
     - +39.617
   * - capture
     - ``apb_pslverr`` (output)
     - 1
     - pclk
     - +2.283
     - +2.599
     - +0.896
     - +1.015
   * - capture
     - ``apb_pwdata[*]`` (input)
     - 32
     - pclk
     - +1.064
     - +39.737
     - +0.474
     - +39.861
   * - capture
     - ``apb_pwrite`` (input)
     - 1
     - pclk
     - +0.692
     - +40.156
     - +0.285
     - +39.915
   * - capture
     - ``fe_blank[*]`` (output)
     - 2
     - clk
     - +2.205
     - +2.528
     - +0.931
     - +1.058
   * - capture
     - ``fe_gain_step[*]`` (output)
     - 2
     - clk
     - +2.325
     - +2.610
     - +0.969
     - +1.095
   * - capture
     - ``fe_sample_0[*]`` (input)
     - 16
     - clk
     - +1.573
     - +40.856
     - +0.701
     - +40.282
   * - capture
     - ``fe_sample_1[*]`` (input)
     - 16
     - clk
     - +1.572
     - +40.907
     - +0.702
     - +40.292
   * - capture
     - ``fe_valid`` (input)
     - 1
     - clk
     - +1.528
     - +40.934
     - +0.686
     - +40.300
   * - capture
     - ``meas_data[*]`` (output)
     - 96
     - clk
     - +2.253
     - +2.909
     - +0.965
     - +1.200
   * - capture
     - ``meas_ready`` (input)
     - 1
     - clk
     - +1.256
     - +39.135
     - +0.583
     - +39.611
   * - capture
     - ``meas_valid`` (output)
     - 1
     - clk
     - +2.489
     - +2.786
     - +1.038
     - +1.161
   * - capture
     - ``scan_en`` (input)
     - 1
     - clk
     - +0.867
     - +38.426
     - +0.279
     - +39.085
   * - capture
     - ``scan_en`` (input)
     - 1
     - pclk
     - -0.300
     - +37.670
     - -0.192
     - +38.735
   * - capture
     - ``scan_in[*]`` (input)
     - 15
     - clk
     - +1.493
     - +40.034
     - +0.706
     - +40.042
   * - capture
     - ``scan_in[*]`` (input)
     - 1
     - pclk
     - +0.931
     - +40.406
     - +0.438
     - +40.080
   * - capture
     - ``scan_out[*]`` (output)
     - 15
     - clk
     - +2.397
     - +5.015
     - +1.021
     - +2.105
   * - capture
     - ``scan_out[*]`` (output)
     - 1
     - pclk
     - +1.742
     - +1.937
     - +0.714
     - +0.792
