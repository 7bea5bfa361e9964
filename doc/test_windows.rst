.. Written by scripts/test_windows.py (make test-windows, release 1.5.2's layout run 29) from the tables of scripts/test_windows.tcl. Do not edit.

Mean register clock arrival after the pin's edge, which the constraints count from: clk 0.813 ns at the fast corner, pclk 0.376 ns at the fast corner, clk 1.865 ns at the slow corner, pclk 0.893 ns at the slow corner.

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
     - +0.579
     - +39.598
     - +0.274
     - +39.795
   * - shift
     - ``apb_prdata[*]`` (output)
     - 32
     - pclk
     - +1.279
     - +1.559
     - +0.521
     - +0.631
   * - shift
     - ``apb_pready`` (output)
     - 1
     - pclk
     - +1.321
     - +1.476
     - +0.535
     - +0.598
   * - shift
     - ``apb_psel`` (input)
     - 1
     - pclk
     - +0.041
     - +39.355
     - +0.055
     - +39.630
   * - shift
     - ``apb_pslverr`` (output)
     - 1
     - pclk
     - +1.337
     - +1.497
     - +0.542
     - +0.606
   * - shift
     - ``apb_pwdata[*]`` (input)
     - 32
     - pclk
     - +0.585
     - +39.635
     - +0.276
     - +39.805
   * - shift
     - ``apb_pwrite`` (input)
     - 1
     - pclk
     - +0.320
     - +39.800
     - +0.208
     - +39.859
   * - shift
     - ``fe_blank[*]`` (output)
     - 2
     - clk
     - +2.342
     - +2.649
     - +1.003
     - +1.130
   * - shift
     - ``fe_gain_step[*]`` (output)
     - 2
     - clk
     - +2.356
     - +2.648
     - +1.007
     - +1.132
   * - shift
     - ``fe_sample_0[*]`` (input)
     - 16
     - clk
     - +1.595
     - +40.897
     - +0.726
     - +40.302
   * - shift
     - ``fe_sample_1[*]`` (input)
     - 16
     - clk
     - +1.595
     - +40.879
     - +0.729
     - +40.297
   * - shift
     - ``fe_valid`` (input)
     - 1
     - clk
     - +1.534
     - +40.976
     - +0.699
     - +40.324
   * - shift
     - ``meas_data[*]`` (output)
     - 96
     - clk
     - +2.278
     - +2.845
     - +0.970
     - +1.203
   * - shift
     - ``meas_ready`` (input)
     - 1
     - clk
     - +1.143
     - +38.856
     - +0.555
     - +39.519
   * - shift
     - ``meas_valid`` (output)
     - 1
     - clk
     - +2.394
     - +2.672
     - +1.011
     - +1.129
   * - shift
     - ``scan_in[*]`` (input)
     - 15
     - clk
     - +1.575
     - +40.162
     - +0.760
     - +40.116
   * - shift
     - ``scan_in[*]`` (input)
     - 1
     - pclk
     - +0.568
     - +40.066
     - +0.285
     - +39.937
   * - shift
     - ``scan_out[*]`` (output)
     - 15
     - clk
     - +2.335
     - +4.025
     - +1.004
     - +1.618
   * - shift
     - ``scan_out[*]`` (output)
     - 1
     - pclk
     - +1.172
     - +1.301
     - +0.481
     - +0.532
   * - capture
     - ``apb_paddr[*]`` (input)
     - 14
     - pclk
     - +0.579
     - +39.598
     - +0.274
     - +39.795
   * - capture
     - ``apb_prdata[*]`` (output)
     - 32
     - pclk
     - +1.279
     - +1.559
     - +0.521
     - +0.631
   * - capture
     - ``apb_pready`` (output)
     - 1
     - pclk
     - +1.321
     - +1.476
     - +0.535
     - +0.598
   * - capture
     - ``apb_psel`` (input)
     - 1
     - pclk
     - +0.041
     - +39.355
     - +0.055
     - +39.630
   * - capture
     - ``apb_pslverr`` (output)
     - 1
     - pclk
     - +1.337
     - +1.497
     - +0.542
     - +0.606
   * - capture
     - ``apb_pwdata[*]`` (input)
     - 32
     - pclk
     - +0.585
     - +39.635
     - +0.276
     - +39.805
   * - capture
     - ``apb_pwrite`` (input)
     - 1
     - pclk
     - +0.320
     - +39.800
     - +0.208
     - +39.859
   * - capture
     - ``fe_blank[*]`` (output)
     - 2
     - clk
     - +2.342
     - +2.649
     - +1.003
     - +1.130
   * - capture
     - ``fe_gain_step[*]`` (output)
     - 2
     - clk
     - +2.356
     - +2.648
     - +1.007
     - +1.132
   * - capture
     - ``fe_sample_0[*]`` (input)
     - 16
     - clk
     - +1.595
     - +40.897
     - +0.726
     - +40.302
   * - capture
     - ``fe_sample_1[*]`` (input)
     - 16
     - clk
     - +1.595
     - +40.879
     - +0.729
     - +40.297
   * - capture
     - ``fe_valid`` (input)
     - 1
     - clk
     - +1.534
     - +40.976
     - +0.699
     - +40.324
   * - capture
     - ``meas_data[*]`` (output)
     - 96
     - clk
     - +2.278
     - +2.845
     - +0.970
     - +1.203
   * - capture
     - ``meas_ready`` (input)
     - 1
     - clk
     - +1.143
     - +38.856
     - +0.555
     - +39.519
   * - capture
     - ``meas_valid`` (output)
     - 1
     - clk
     - +2.394
     - +2.672
     - +1.011
     - +1.129
   * - capture
     - ``scan_en`` (input)
     - 1
     - clk
     - +0.470
     - +38.221
     - +0.189
     - +39.085
   * - capture
     - ``scan_en`` (input)
     - 1
     - pclk
     - -0.854
     - +37.667
     - -0.376
     - +38.786
   * - capture
     - ``scan_in[*]`` (input)
     - 15
     - clk
     - +1.575
     - +40.162
     - +0.760
     - +40.116
   * - capture
     - ``scan_in[*]`` (input)
     - 1
     - pclk
     - +0.568
     - +40.066
     - +0.285
     - +39.937
   * - capture
     - ``scan_out[*]`` (output)
     - 15
     - clk
     - +2.334
     - +4.025
     - +1.004
     - +1.618
   * - capture
     - ``scan_out[*]`` (output)
     - 1
     - pclk
     - +1.172
     - +1.301
     - +0.481
     - +0.532
