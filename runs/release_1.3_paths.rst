.. Written by scripts/worst_paths.py from sign-off's report of release run, build/signoff/raglan_elr_eco of a clean checkout of 6707952.

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - check
     - slack (ns)
     - from
     - to
   * - func
     - fast
     - hold
     - +0.030
     - ``u_correlator.g_lane[0].u_lane.accumulator[9]$_DFF_P_/Q``
     - ``u_record_fifo.reserved[2]$_DFF_PP0_/SCD``
   * - func
     - fast
     - output_hold
     - +0.113
     - ``u_record_fifo.g_entry[0].entry[36]$_DFF_P_/Q``
     - ``meas_data[36]``
   * - func
     - fast
     - output_setup
     - +1.882
     - ``u_fe_port.fe_gain_step[1]$_DFF_PP0_/Q``
     - ``fe_gain_step[1]``
   * - func
     - fast
     - pulse_width
     - +3.182
     - ``u_loop_unit.phase[15]$_DFFE_PP_/CLK``
     - -
   * - func
     - fast
     - recovery
     - +4.005
     - ``u_core_reset_sync.second_stage$_DFF_PN0_/Q``
     - ``u_cross_rate.g_interferer[0].u_interferer.capture_pending$_DFF_PP0_/RESET_B``
   * - func
     - fast
     - removal
     - +0.336
     - ``u_core_reset_sync.second_stage$_DFF_PN0_/Q``
     - ``g_station[1].u_stacker_slice.window_count[0]$_DFFE_PP0P_/RESET_B``
   * - func
     - fast
     - setup
     - +1.786
     - ``fe_sample_1[10]``
     - ``u_fe_port.port_sample[26]$_DFF_P_/D``
   * - func
     - slow
     - hold
     - +0.183
     - ``g_station[6].u_stacker_slice.stack_data[50]$_DFFE_PP_/Q``
     - ``g_station[6].u_stacker_slice.u_window_ram.u_macro/A_DIN[50]``
   * - func
     - slow
     - output_hold
     - +0.346
     - ``u_record_fifo.g_entry[0].entry[36]$_DFF_P_/Q``
     - ``meas_data[36]``
   * - func
     - slow
     - output_setup
     - +1.556
     - ``u_fe_port.fe_gain_step[1]$_DFF_PP0_/Q``
     - ``fe_gain_step[1]``
   * - func
     - slow
     - pulse_width
     - +2.918
     - ``u_loop_unit.floor_value[5]$_DFFE_PP_/CLK``
     - -
   * - func
     - slow
     - recovery
     - +0.312
     - ``u_core_reset_sync.second_stage$_DFF_PN0_/Q``
     - ``u_cross_rate.g_interferer[0].u_interferer.capture_pending$_DFF_PP0_/RESET_B``
   * - func
     - slow
     - removal
     - +1.043
     - ``u_apb_slave.u_reset_sync.second_stage$_DFF_PN0_/Q``
     - ``u_apb_slave.apb_prdata[27]$_DFFE_PP0P_/RESET_B``
   * - func
     - slow
     - setup
     - +0.348
     - ``u_regfile.held_address[7]$_DFFE_PP_/Q``
     - ``u_regfile.response_data[1]$_DFFE_PP_/D``
   * - func
     - typ
     - hold
     - +0.119
     - ``g_station[5].u_stacker_slice.stack_data[21]$_DFFE_PP_/Q``
     - ``g_station[5].u_stacker_slice.u_window_ram.u_macro/A_DIN[21]``
   * - func
     - typ
     - output_hold
     - +0.195
     - ``u_record_fifo.g_entry[0].entry[36]$_DFF_P_/Q``
     - ``meas_data[36]``
   * - func
     - typ
     - output_setup
     - +1.767
     - ``u_fe_port.fe_gain_step[1]$_DFF_PP0_/Q``
     - ``fe_gain_step[1]``
   * - func
     - typ
     - pulse_width
     - +3.089
     - ``u_loop_unit.phase[15]$_DFFE_PP_/CLK``
     - -
   * - func
     - typ
     - recovery
     - +2.689
     - ``u_core_reset_sync.second_stage$_DFF_PN0_/Q``
     - ``u_cross_rate.g_interferer[0].u_interferer.capture_pending$_DFF_PP0_/RESET_B``
   * - func
     - typ
     - removal
     - +0.609
     - ``u_core_reset_sync.second_stage$_DFF_PN0_/Q``
     - ``g_station[1].u_stacker_slice.window_count[0]$_DFFE_PP0P_/RESET_B``
   * - func
     - typ
     - setup
     - +1.576
     - ``fe_sample_1[10]``
     - ``u_fe_port.port_sample[26]$_DFF_P_/D``
   * - shift
     - fast
     - hold
     - +0.030
     - ``u_correlator.g_lane[0].u_lane.accumulator[9]$_DFF_P_/Q``
     - ``u_record_fifo.reserved[2]$_DFF_PP0_/SCD``
   * - shift
     - fast
     - output_hold
     - +0.113
     - ``u_record_fifo.g_entry[0].entry[36]$_DFF_P_/Q``
     - ``meas_data[36]``
   * - shift
     - fast
     - output_setup
     - +28.961
     - ``g_station[2].u_stacker_slice.stack_data[61]$_DFFE_PP_/Q``
     - ``scan_out[14]``
   * - shift
     - fast
     - pulse_width
     - +19.849
     - ``u_loop_unit.phase[15]$_DFFE_PP_/CLK``
     - -
   * - shift
     - fast
     - recovery
     - +37.675
     - ``rst_n``
     - ``u_cross_rate.g_interferer[0].u_interferer.capture_pending$_DFF_PP0_/RESET_B``
   * - shift
     - fast
     - setup
     - +28.648
     - ``meas_ready``
     - ``u_record_fifo.g_entry[0].entry[31]$_DFF_P_/D``
   * - shift
     - slow
     - hold
     - +0.183
     - ``g_station[6].u_stacker_slice.stack_data[50]$_DFFE_PP_/Q``
     - ``g_station[6].u_stacker_slice.u_window_ram.u_macro/A_DIN[50]``
   * - shift
     - slow
     - output_hold
     - +0.346
     - ``u_record_fifo.g_entry[0].entry[36]$_DFF_P_/Q``
     - ``meas_data[36]``
   * - shift
     - slow
     - output_setup
     - +27.547
     - ``g_station[2].u_stacker_slice.stack_data[61]$_DFFE_PP_/Q``
     - ``scan_out[14]``
   * - shift
     - slow
     - pulse_width
     - +19.585
     - ``u_loop_unit.floor_value[5]$_DFFE_PP_/CLK``
     - -
   * - shift
     - slow
     - recovery
     - +34.236
     - ``rst_n``
     - ``u_cross_rate.g_interferer[0].u_interferer.capture_pending$_DFF_PP0_/RESET_B``
   * - shift
     - slow
     - setup
     - +26.873
     - ``meas_ready``
     - ``u_record_fifo.g_entry[0].entry[32]$_DFF_P_/D``
   * - shift
     - typ
     - hold
     - +0.119
     - ``g_station[5].u_stacker_slice.stack_data[21]$_DFFE_PP_/Q``
     - ``g_station[5].u_stacker_slice.u_window_ram.u_macro/A_DIN[21]``
   * - shift
     - typ
     - output_hold
     - +0.195
     - ``u_record_fifo.g_entry[0].entry[36]$_DFF_P_/Q``
     - ``meas_data[36]``
   * - shift
     - typ
     - output_setup
     - +28.452
     - ``g_station[2].u_stacker_slice.stack_data[61]$_DFFE_PP_/Q``
     - ``scan_out[14]``
   * - shift
     - typ
     - pulse_width
     - +19.756
     - ``u_loop_unit.phase[15]$_DFFE_PP_/CLK``
     - -
   * - shift
     - typ
     - recovery
     - +36.453
     - ``rst_n``
     - ``u_cross_rate.g_interferer[0].u_interferer.capture_pending$_DFF_PP0_/RESET_B``
   * - shift
     - typ
     - setup
     - +28.012
     - ``meas_ready``
     - ``u_record_fifo.g_entry[0].entry[31]$_DFF_P_/D``
   * - capture
     - fast
     - hold
     - +0.030
     - ``u_correlator.g_lane[0].u_lane.accumulator[9]$_DFF_P_/Q``
     - ``u_record_fifo.reserved[2]$_DFF_PP0_/SCD``
   * - capture
     - fast
     - output_hold
     - +0.113
     - ``u_record_fifo.g_entry[0].entry[36]$_DFF_P_/Q``
     - ``meas_data[36]``
   * - capture
     - fast
     - output_setup
     - +28.961
     - ``g_station[2].u_stacker_slice.stack_data[61]$_DFFE_PP_/Q``
     - ``scan_out[14]``
   * - capture
     - fast
     - pulse_width
     - +19.849
     - ``u_loop_unit.phase[15]$_DFFE_PP_/CLK``
     - -
   * - capture
     - fast
     - recovery
     - +37.675
     - ``rst_n``
     - ``u_cross_rate.g_interferer[0].u_interferer.capture_pending$_DFF_PP0_/RESET_B``
   * - capture
     - fast
     - setup
     - +27.692
     - ``scan_en``
     - ``u_apb_slave.apb_prdata[25]$_DFFE_PP0P_/SCE``
   * - capture
     - slow
     - hold
     - +0.183
     - ``g_station[6].u_stacker_slice.stack_data[50]$_DFFE_PP_/Q``
     - ``g_station[6].u_stacker_slice.u_window_ram.u_macro/A_DIN[50]``
   * - capture
     - slow
     - output_hold
     - +0.346
     - ``u_record_fifo.g_entry[0].entry[36]$_DFF_P_/Q``
     - ``meas_data[36]``
   * - capture
     - slow
     - output_setup
     - +27.547
     - ``g_station[2].u_stacker_slice.stack_data[61]$_DFFE_PP_/Q``
     - ``scan_out[14]``
   * - capture
     - slow
     - pulse_width
     - +19.585
     - ``u_loop_unit.floor_value[5]$_DFFE_PP_/CLK``
     - -
   * - capture
     - slow
     - recovery
     - +34.236
     - ``rst_n``
     - ``u_cross_rate.g_interferer[0].u_interferer.capture_pending$_DFF_PP0_/RESET_B``
   * - capture
     - slow
     - setup
     - +24.323
     - ``scan_en``
     - ``g_station[4].u_stacker_slice.pending_phase[4]$_DFF_PP0_/SCE``
   * - capture
     - typ
     - hold
     - +0.119
     - ``g_station[5].u_stacker_slice.stack_data[21]$_DFFE_PP_/Q``
     - ``g_station[5].u_stacker_slice.u_window_ram.u_macro/A_DIN[21]``
   * - capture
     - typ
     - output_hold
     - +0.195
     - ``u_record_fifo.g_entry[0].entry[36]$_DFF_P_/Q``
     - ``meas_data[36]``
   * - capture
     - typ
     - output_setup
     - +28.452
     - ``g_station[2].u_stacker_slice.stack_data[61]$_DFFE_PP_/Q``
     - ``scan_out[14]``
   * - capture
     - typ
     - pulse_width
     - +19.756
     - ``u_loop_unit.phase[15]$_DFFE_PP_/CLK``
     - -
   * - capture
     - typ
     - recovery
     - +36.453
     - ``rst_n``
     - ``u_cross_rate.g_interferer[0].u_interferer.capture_pending$_DFF_PP0_/RESET_B``
   * - capture
     - typ
     - setup
     - +26.526
     - ``scan_en``
     - ``g_station[4].u_stacker_slice.pending_phase[4]$_DFF_PP0_/SCE``
