Power breakdown of run 35 (release 1.3)
=======================================

Written by ``make power-breakdown`` (scripts/power_clock.tcl, scripts/power_breakdown.py and ``make bank-activity``)
from run 35's sign-off output, with every register bank's load share from the RTL workload.

Power groups, run 35

======================  ========
figure                  mW
======================  ========
power_mw                79.64
internal_power_mw       58.60
switching_power_mw      21.02
leakage_power_mw        0.02
clock_power_mw          21.93
sequential_power_mw     29.37
combinational_power_mw  7.75
macro_power_mw          15.30
pad_power_mw            5.29
workload_ns             10514201
======================  ========

Power by cell class, run 35

==============  ======  ===========  ============  ========  ====
class           cells   internal mW  switching mW  total mW  %
==============  ======  ===========  ============  ========  ====
flip-flops      9280    28.60        0.65          29.26     36.7
clock buffers   2430    11.76        10.09         21.85     27.4
SRAM macros     11      15.26        0.04          15.30     19.2
combinational   67322   2.17         5.58          7.76      9.7
pads            64      0.65         4.64          5.29      6.6
latches         51      0.10         0.00          0.11      0.1
clock gates     21      0.05         0.01          0.07      0.1
clock muxes     2       0.00         0.00          0.01      0.0
antenna diodes  3090    -0.00        0.00          0.00      0.0
fill            166454  0.00         0.00          0.00      0.0
==============  ======  ===========  ============  ========  ====

Clock network, run 35

====================================  =====  ===========  =======  =======  ========
part                                  cells  internal mW  wire mW  pins mW  total mW
====================================  =====  ===========  =======  =======  ========
upper tree and trunk (sg13g2_buf_16)  510    5.68         3.10     1.85     10.63
leaf buffers (sg13g2_buf_4)           1405   4.28         1.96     2.88     9.12
leaf buffers (sg13g2_buf_8)           181    0.70         0.01     0.04     0.75
leaf buffers (sg13g2_buf_16)          230    0.50         0.07     0.06     0.63
upper tree and trunk (sg13g2_buf_4)   69     0.30         0.03     0.05     0.38
upper tree and trunk (sg13g2_buf_8)   35     0.30         0.01     0.02     0.34
clock gates                           21     0.05         0.00     0.01     0.07
clock muxes                           2      0.00         0.00     0.00     0.01
flip-flop clock pins (estimate)       9280   29.54                          29.54
====================================  =====  ===========  =======  =======  ========

A flip-flop whose Q never changes on the full core clock takes 5.15 uW (median of 1414); the clock-pin estimate scales that by each flip-flop's clock rate.

Power by unit, run 35

=======================================  =========  ========  ===================  ========
unit                                     registers  cells mW  clock tree share mW  total mW
=======================================  =========  ========  ===================  ========
thresh                                   1314       19.43     4.21                 23.64
labeler                                  2795       10.50     6.41                 16.92
accum                                    2483       7.97      5.54                 13.51
no unit (repair, hold and lockup cells)  51         7.86      0.10                 7.96
pads                                     0          5.29      0.00                 5.29
pix_in                                   590        2.49      1.78                 4.26
fitter                                   951        2.27      1.67                 3.93
regs                                     471        1.67      1.11                 2.78
clock, no register below                 0          0.00      0.72                 0.72
result_out                               534        0.19      0.19                 0.38
spi_slave                                65         0.00      0.12                 0.12
mbist                                    71         0.02      0.04                 0.07
clk_rst                                  6          0.03      0.03                 0.06
core                                     0          0.00      0.00                 0.00
=======================================  =========  ========  ===================  ========

SRAM macros, run 35

======================  =================  ====  ========  ========  ========
macro                   size               mW    MEN high  REN high  WEN high
======================  =================  ====  ========  ========  ========
u_accum.u_acc0          512x64_c2_bm_bist  0.15  0.106     0.050     0.056
u_accum.u_acc1          512x64_c2_bm_bist  0.14  0.106     0.050     0.056
u_accum.u_acc2          512x64_c2_bm_bist  0.14  0.106     0.050     0.056
u_accum.u_acc3          512x64_c2_bm_bist  0.15  0.106     0.050     0.056
u_accum.u_void_tab      512x32_c2_bm_bist  0.01  0.027     0.012     0.015
u_labeler.u_eq_ball     512x16_c2_bm_bist  0.02  0.065     0.016     0.049
u_labeler.u_eq_void     512x16_c2_bm_bist  0.01  0.032     0.015     0.017
u_labeler.u_lbl_line    512x32_c2_bm_bist  2.71  0.825     0.412     0.412
u_thresh.u_store.u_ls0  512x64_c2_bm_bist  3.88  0.568     0.412     0.416
u_thresh.u_store.u_ls1  512x64_c2_bm_bist  4.20  0.620     0.412     0.416
u_thresh.u_store.u_ls2  512x64_c2_bm_bist  3.89  0.568     0.412     0.416
======================  =================  ====  ========  ========  ========

Antenna diodes: 3090 cells, 3043 on signal nets, whose pins add 0.019 mW of switching power to their drivers.

Register banks of 8 or more flip-flops, run 35

==================================================  =====  ====  =====================  ================================  =================
bank                                                flops  mW    max bit toggles/cycle  share of cycles with a new value  same for one word
==================================================  =====  ====  =====================  ================================  =================
u_accum.u_terms.entries[]                           560    0.94  0.0895                 0.0895                            0.0224
u_labeler.u_output.u_bundles.entries[]              512    0.63  0.2061                 0.8246                            0.2061
u_result_out.entries[]                              504    0.03  0.0013                 0.0056                            0.0014
u_pix_in.u_write.entries[]                          496    2.00  0.0263                 0.9942                            0.0621
u_accum.u_control.out_word[]                        266    0.01  0.0056                 0.0056
u_accum.u_queue.entries[]                           256    0.09  0.0047                 0.0711                            0.0089
u_accum.u_record_path.forward_data[]                256    1.22  0.0890                 0.1158
u_regs.slot_count[]                                 192    0.98  0.8361                 0.8360                            0.1393
u_labeler.u_ball_merges.from_label[][]              144    0.00  0.0000                 0.0000                            0.0000
u_labeler.u_ball_merges.into_label[][]              144    0.00  0.0000                 0.0000                            0.0000
u_labeler.u_void_merges.from_label[][]              144    0.00  0.0000                 0.0000                            0.0000
u_labeler.u_void_merges.into_label[][]              144    0.00  0.0000                 0.0000                            0.0000
u_thresh.u_window.history_sum[]                     144    0.90  0.3028                 0.8125                            0.6042
u_labeler.u_line.u_writes.entries[][]               140    0.60  0.1031                 0.4131                            0.1033
u_thresh.u_window.b_kept[]                          108    0.61  0.1800                 0.6055                            0.3301
u_labeler.u_line.u_raw.entries[][]                  100    0.44  0.0455                 0.2704                            0.0676
u_thresh.u_store.odd_column[]                       96     0.55  0.2085                 0.4123                            0.4092
u_thresh.u_control.lengths[]                        88     0.45  0.0000                 0.0000                            0.0000
u_labeler.u_ball_equiv.u_alloc.buffer[][]           72     0.00  0.0008                 0.0056                            0.0007
u_labeler.u_void_equiv.u_alloc.buffer[][]           72     0.00  0.0004                 0.0056                            0.0007
u_labeler.u_sequencer.u_input.entries[][]           66     0.31  0.4123                 0.8246                            0.4123
u_accum.u_acc0.read_data[]                          64     0.30  0.0284                 0.0447
u_accum.u_acc1.read_data[]                          64     0.30  0.0187                 0.0276
u_accum.u_acc2.read_data[]                          64     0.30  0.0378                 0.0487
u_accum.u_acc3.read_data[]                          64     0.30  0.0294                 0.0447
u_accum.u_control.frame_balls[]                     64     0.00  0.0056                 0.0056                            0.0014
u_fitter.u_sqrt_p.pending_bits[]                    64     0.22  0.0224                 0.1734
u_thresh.u_store.u_ls0.read_data[]                  64     0.36  0.2085                 0.4123
u_thresh.u_store.u_ls1.read_data[]                  64     0.36  0.2078                 0.4123
u_thresh.u_store.u_ls2.read_data[]                  64     0.36  0.2069                 0.4123
u_fitter.u_lane_xx.accumulator[]                    63     0.22  0.0344                 0.0570
u_fitter.u_lane_xy.accumulator[]                    63     0.22  0.0277                 0.0458
u_fitter.u_lane_yy.accumulator[]                    63     0.22  0.0289                 0.0514
u_fitter.u_sqrt_q.pending_bits[]                    63     0.21  0.0224                 0.1734
u_thresh.u_window.centre_offset[]                   56     0.36  0.4147                 0.8278                            0.8199
u_labeler.u_output.cmd[]                            55     0.29  0.8246                 0.8397
u_labeler.u_ball_equiv.queue_data[][]               48     0.21  0.0120                 0.0503                            0.0126
u_labeler.u_void_equiv.queue_data[][]               48     0.20  0.0035                 0.0176                            0.0044
u_regs.slot_tag[]                                   48     0.25  0.0000                 0.0000                            0.0000
u_accum.u_void_runs.entries[]                       44     0.23  0.0240                 0.0240                            0.0060
u_labeler.u_line.u_words.entries[][]                44     0.19  0.0895                 0.2237                            0.1118
u_fitter.operand_yy[]                               40     0.01  0.0112                 0.0112
u_fitter.sum_xx[]                                   40     0.00  0.0056                 0.0056
u_fitter.sum_xy[]                                   40     0.00  0.0055                 0.0056
u_labeler.u_ball_equiv.queue_address[][]            36     0.15  0.0071                 0.0503                            0.0126
u_labeler.u_void_equiv.queue_address[][]            36     0.15  0.0023                 0.0176                            0.0044
u_thresh.u_window.history_count[]                   36     0.20  0.2237                 0.8125                            0.4034
u_fitter.u_sqrt_p.remainder[]                       34     0.11  0.0224                 0.0447
u_fitter.u_sqrt_q.remainder[]                       34     0.11  0.0224                 0.0447
u_thresh.u_decide.out_word[]                        33     0.16  0.8246                 0.8246
u_thresh.u_decide.spare_word[]                      33     0.15  0.0008                 0.0010
u_accum.u_control.frame_number[]                    32     0.00  0.0000                 0.0000                            0.0000
u_accum.u_void_path.forward_data[]                  32     0.15  0.0074                 0.0144
u_accum.u_void_tab.read_data[]                      32     0.16  0.0067                 0.0120
u_fitter.multiplier_n[]                             32     0.11  0.0112                 0.0895
u_fitter.multiplier_x[]                             32     0.11  0.0302                 0.0951
u_fitter.multiplier_y[]                             32     0.11  0.0302                 0.0951
u_fitter.u_sqrt_p.root[]                            32     0.10  0.0336                 0.0503
u_fitter.u_sqrt_q.root[]                            32     0.11  0.0336                 0.0503
u_labeler.u_lbl_line.read_data[]                    32     0.15  0.1103                 0.1422
u_regs.frame_cycles[]                               32     0.00  0.0000                 0.0000
u_fitter.operand_y[]                                31     0.00  0.0112                 0.0112
u_accum.u_run_terms.terms_sum_xy[]                  30     0.16  0.1460                 0.2908
u_fitter.sum_x[]                                    30     0.00  0.0056                 0.0056
u_accum.u_run_sum.ball_close_sum_xx[]               29     0.15  0.1558                 0.2908
u_accum.u_run_sum.ball_sum_xx[]                     29     0.15  0.1558                 0.2908
u_accum.u_run_terms.terms_sum_xx[]                  29     0.15  0.1558                 0.2908
u_labeler.u_sequencer.u_window.slot_ball[][]        27     0.11  0.0262                 0.1342                            0.0447
u_labeler.u_sequencer.u_window.slot_void[][]        27     0.11  0.0063                 0.0359                            0.0120
u_accum.u_run_sum.ball_close_sum_x[]                20     0.11  0.1478                 0.2908
u_accum.u_run_sum.ball_sum_x[]                      20     0.11  0.1478                 0.2908
u_accum.u_run_terms.terms_sum_x[]                   20     0.11  0.1478                 0.2908
u_accum.u_run_terms.terms_sum_y[]                   20     0.11  0.1565                 0.2908
u_accum.u_void_path.capture_area[]                  20     0.10  0.0017                 0.0025
u_fitter.area[]                                     20     0.00  0.0000                 0.0000
u_fitter.u_divider_first.remainder[]                20     0.07  0.1223                 0.2142
u_fitter.u_divider_second.remainder[]               20     0.07  0.1223                 0.2142
u_labeler.u_line.u_rows.entries[][]                 20     0.10  0.0000                 0.0000                            0.0000
u_accum.u_run_terms.y_square[]                      19     0.08  0.0005                 0.0005
u_thresh.u_decide.e_product_low[]                   19     0.13  0.4411                 0.8001
u_thresh.u_decide.e_sum[]                           19     0.13  0.4478                 0.7442
u_thresh.u_window.d_sum[]                           19     0.13  0.4478                 0.7442
u_accum.u_control.free_labels[]                     18     0.09  0.0106                 0.0112                            0.0056
u_accum.u_run_sum.event_x_square[]                  18     0.12  0.4194                 0.8373
u_thresh.u_decide.e_product_high[]                  18     0.11  0.3805                 0.7542
u_accum.u_control.frame_balls_read[]                16     0.07  0.0056                 0.0056
u_fitter.centroid_x[]                               16     0.00  0.0056                 0.0056
u_fitter.centroid_y[]                               16     0.00  0.0001                 0.0001
u_fitter.frame_done_balls[]                         16     0.00  0.0000                 0.0000
u_fitter.largest_ratio[]                            16     0.00  0.0032                 0.0056
u_fitter.u_divider_first.shifter[]                  16     0.06  0.0855                 0.2485
u_fitter.u_divider_second.shifter[]                 16     0.06  0.0855                 0.2485
u_fitter.void_ratio[]                               16     0.00  0.0032                 0.0048
u_labeler.u_ball_merges.active[]                    16     0.08  0.0000                 0.0000
u_labeler.u_ball_merges.releasing[]                 16     0.08  0.0000                 0.0000
u_labeler.u_ball_merges.tag[]                       16     0.00  0.0000                 0.0000
u_labeler.u_eq_ball.read_data[]                     16     0.08  0.0132                 0.0155
u_labeler.u_eq_void.read_data[]                     16     0.07  0.0100                 0.0146
u_labeler.u_output.sent_ball[]                      16     0.08  0.0000                 0.0000
u_labeler.u_output.sent_void[]                      16     0.08  0.0000                 0.0000
u_labeler.u_void_merges.active[]                    16     0.08  0.0000                 0.0000
u_labeler.u_void_merges.releasing[]                 16     0.08  0.0000                 0.0000
u_labeler.u_void_merges.tag[]                       16     0.00  0.0000                 0.0000
u_mbist.u_sequencer.cycles[]                        16     0.00  0.0000                 0.0000
u_pix_in.u_write.capture_data[]                     16     0.10  0.4164                 0.9879
u_regs.ball_count[]                                 16     0.00  0.0000                 0.0000
u_regs.dropped_frames[]                             16     0.08  0.0000                 0.0000
u_regs.frame_cycles_high[]                          16     0.00  0.0000                 0.0000
u_regs.read_data[]                                  16     0.00  0.0000                 0.0000
u_regs.unlabeled_runs[]                             16     0.08  0.0000                 0.0000
u_result_out.res_data[]                             16     0.08  0.0176                 0.0327
u_spi_slave.miso_shift[]                            16     0.00  0.0000                 0.1151
u_thresh.u_window.c_column_sum[]                    16     0.10  0.3028                 0.6042
u_fitter.state[]                                    15     0.05  0.0112                 0.0839
u_thresh.u_window.b_centre_offset[]                 14     0.09  0.4147                 0.8199
u_thresh.u_window.c_centre_offset[]                 14     0.11  0.4147                 0.8199
u_thresh.u_window.d_centre_offset[]                 14     0.09  0.4147                 0.8199
u_regs.offset[]                                     13     0.00  0.0000                 0.0000
u_spi_slave.write_data[]                            13     0.00  0.0000                 0.0082
u_thresh.frame_offset[]                             13     0.07  0.0000                 0.0000
u_regs.bg_level[]                                   12     0.00  0.0000                 0.0000
u_spi_slave.mosi_shift[]                            12     0.00  0.0001                 0.9868
u_thresh.frame_bg_level[]                           12     0.06  0.0000                 0.0000
u_thresh.u_control.a_pixel[]                        12     0.08  0.4163                 0.8232
u_thresh.u_store.even_pixel[]                       12     0.07  0.2082                 0.4124
u_accum.u_run_sum.ball_close_count[]                11     0.06  0.2908                 0.2908
u_accum.u_run_sum.ball_count[]                      11     0.06  0.2908                 0.2908
u_accum.u_run_sum.void_close_count[]                11     0.06  0.0240                 0.0280
u_accum.u_run_sum.void_count[]                      11     0.06  0.0240                 0.0280
u_accum.u_run_terms.terms_area[]                    11     0.06  0.2908                 0.2908
u_labeler.u_ball_equiv.stage1_check[]               11     0.05  0.0671                 0.1007
u_labeler.u_ball_equiv.stage2_check[]               11     0.05  0.0671                 0.1007
u_labeler.u_sequencer.length_current[]              11     0.06  0.8246                 0.8246
u_labeler.u_sequencer.length_previous[]             11     0.06  0.0000                 0.0000
u_labeler.u_sequencer.x[]                           11     0.06  0.8254                 0.8262
u_labeler.u_void_equiv.stage1_check[]               11     0.05  0.0251                 0.0352
u_labeler.u_void_equiv.stage2_check[]               11     0.05  0.0251                 0.0352
u_regs.frame_height[]                               11     0.00  0.0000                 0.0000
u_regs.frame_width[]                                11     0.00  0.0000                 0.0000
u_thresh.frame_height_kept[]                        11     0.06  0.0000                 0.0000
u_thresh.frame_width_kept[]                         11     0.06  0.0000                 0.0000
u_thresh.u_control.column[]                         11     0.06  0.8343                 0.8343
u_thresh.u_control.fill_limit[]                     11     0.06  0.0000                 0.0000
u_thresh.u_control.row[]                            11     0.05  0.0008                 0.0008
u_thresh.u_control.row_length[]                     11     0.06  0.0000                 0.0000
u_accum.u_control.list_count[]                      10     0.05  0.0112                 0.0112
u_accum.u_control.stage1_link_data[]                10     0.04  0.0368                 0.0676
u_accum.u_control.stage2_link_data[]                10     0.04  0.0368                 0.0676
u_accum.u_run_sum.ball_close_y[]                    10     0.04  0.0005                 0.0005
u_accum.u_run_sum.ball_last_x[]                     10     0.05  0.2905                 0.2908
u_accum.u_run_sum.ball_run_y[]                      10     0.04  0.0005                 0.0005
u_accum.u_run_sum.ball_y[]                          10     0.04  0.0005                 0.0005
u_accum.u_run_sum.event_x[]                         10     0.06  0.8246                 0.8373
u_accum.u_run_sum.event_y[]                         10     0.04  0.0130                 0.0264
u_accum.u_run_sum.input_x[]                         10     0.06  0.8246                 0.8373
u_accum.u_run_sum.input_y[]                         10     0.04  0.0130                 0.0264
u_accum.u_run_sum.void_last_x[]                     10     0.04  0.0208                 0.0280
u_accum.u_run_sum.void_y[]                          10     0.04  0.0003                 0.0003
u_labeler.u_ball_equiv.returning[]                  10     0.04  0.0111                 0.0111
u_labeler.u_ball_equiv.u_alloc.fresh[]              10     0.05  0.0004                 0.0004
u_labeler.u_ball_equiv.u_alloc.stack_count[]        10     0.04  0.0089                 0.0089
u_labeler.u_line.read_index[]                       10     0.05  0.4123                 0.4131
u_labeler.u_line.written_count[]                    10     0.05  0.4123                 0.4131
u_labeler.u_sequencer.row_y[]                       10     0.04  0.0008                 0.0008
u_labeler.u_sequencer.u_ball.held_column[]          10     0.05  0.0000                 0.0000
u_labeler.u_sequencer.u_void.held_column[]          10     0.05  0.0000                 0.0000
u_labeler.u_sequencer.u_window.load_index[]         10     0.05  0.4143                 0.4151
u_labeler.u_sequencer.u_window.slot_classes[]       10     0.05  0.1103                 0.2473                            0.1422
u_labeler.u_void_equiv.returning[]                  10     0.05  0.0112                 0.0112
u_labeler.u_void_equiv.u_alloc.fresh[]              10     0.05  0.0004                 0.0004
u_labeler.u_void_equiv.u_alloc.stack_count[]        10     0.05  0.0088                 0.0088
u_thresh.u_decide.e_x[]                             10     0.05  0.8343                 0.8343
u_thresh.u_decide.e_y[]                             10     0.04  0.0008                 0.0008
u_thresh.u_window.b_x[]                             10     0.05  0.8343                 0.8343
u_thresh.u_window.b_y[]                             10     0.04  0.0008                 0.0008
u_thresh.u_window.c_x[]                             10     0.05  0.8343                 0.8343
u_thresh.u_window.c_y[]                             10     0.04  0.0008                 0.0008
u_thresh.u_window.d_x[]                             10     0.05  0.8343                 0.8343
u_thresh.u_window.d_y[]                             10     0.04  0.0008                 0.0008
u_accum.u_control.list_head[]                       9      0.04  0.0033                 0.0056
u_accum.u_control.list_tail[]                       9      0.04  0.0033                 0.0056
u_accum.u_control.out_label[]                       9      0.00  0.0033                 0.0056
u_accum.u_control.stage1_ball_label[]               9      0.04  0.0376                 0.0684
u_accum.u_control.stage1_parent[]                   9      0.05  0.0333                 0.0351
u_accum.u_control.stage1_void_label[]               9      0.04  0.0368                 0.0676
u_accum.u_control.stage2_ball_label[]               9      0.04  0.0376                 0.0684
u_accum.u_control.stage2_parent[]                   9      0.05  0.0333                 0.0351
u_accum.u_control.stage2_void_label[]               9      0.04  0.0368                 0.0676
u_accum.u_control.void_free_label[]                 9      0.04  0.0029                 0.0056
u_labeler.ball_free_held_label[]                    9      0.05  0.0106                 0.0112
u_labeler.u_ball_equiv.stage1_label[]               9      0.04  0.0579                 0.1085
u_labeler.u_ball_equiv.stage2_label[]               9      0.04  0.0579                 0.1085
u_labeler.u_ball_equiv.u_alloc.pop_pending_label[]  9      0.04  0.0025                 0.0043
u_labeler.u_ball_equiv.u_alloc.spare_label[]        9      0.04  0.0033                 0.0056
u_labeler.u_ball_equiv.u_alloc.stack_head[]         9      0.04  0.0052                 0.0089
u_labeler.u_line.half_ball_label[]                  9      0.04  0.0262                 0.0447
u_labeler.u_line.half_void_label[]                  9      0.04  0.0063                 0.0120
u_labeler.u_line.last_ball_base[]                   9      0.04  0.0262                 0.0447
u_labeler.u_line.last_void_base[]                   9      0.04  0.0063                 0.0120
u_labeler.u_line.row_words[]                        9      0.05  0.4123                 0.4123
u_labeler.u_line.stage_ball_base[]                  9      0.04  0.0262                 0.0447
u_labeler.u_line.stage_ball_label[]                 9      0.04  0.0262                 0.0447
u_labeler.u_line.stage_void_base[]                  9      0.04  0.0063                 0.0120
u_labeler.u_line.stage_void_label[]                 9      0.04  0.0063                 0.0120
u_labeler.u_sequencer.u_ball.held_label[]           9      0.05  0.0000                 0.0000
u_labeler.u_sequencer.u_ball.label[]                9      0.04  0.0262                 0.0447
u_labeler.u_sequencer.u_ball.merge_held_from[]      9      0.04  0.0262                 0.0447
u_labeler.u_sequencer.u_ball.merge_held_into[]      9      0.04  0.0262                 0.0447
u_labeler.u_sequencer.u_ball.stored_label[]         9      0.04  0.0262                 0.0447
u_labeler.u_sequencer.u_void.held_label[]           9      0.05  0.0000                 0.0000
u_labeler.u_sequencer.u_void.held_parent[]          9      0.05  0.0000                 0.0000
u_labeler.u_sequencer.u_void.label[]                9      0.04  0.0063                 0.0120
u_labeler.u_sequencer.u_void.merge_held_from[]      9      0.04  0.0063                 0.0120
u_labeler.u_sequencer.u_void.merge_held_into[]      9      0.04  0.0063                 0.0120
u_labeler.u_sequencer.u_void.stored_label[]         9      0.04  0.0063                 0.0120
u_labeler.u_void_equiv.stage1_label[]               9      0.04  0.0231                 0.0448
u_labeler.u_void_equiv.stage2_label[]               9      0.04  0.0231                 0.0448
u_labeler.u_void_equiv.u_alloc.pop_pending_label[]  9      0.04  0.0021                 0.0042
u_labeler.u_void_equiv.u_alloc.spare_label[]        9      0.04  0.0031                 0.0056
u_labeler.u_void_equiv.u_alloc.stack_head[]         9      0.04  0.0046                 0.0088
u_labeler.void_free_held_label[]                    9      0.04  0.0029                 0.0056
u_mbist.u_collar_void_tab.port_address[]            9      0.00  0.0000                 0.0000
u_mbist.u_sequencer.address[]                       9      0.00  0.0000                 0.0000
u_thresh.u_control.a_prefetch_pair[]                9      0.04  0.4155                 0.4155
u_thresh.u_control.a_present[]                      9      0.05  0.0016                 0.0016
u_thresh.u_control.a_write_pair[]                   9      0.04  0.4172                 0.4171
u_thresh.u_control.a_x[]                            9      0.05  0.8343                 0.8343
u_thresh.u_store.loaded_pair[]                      9      0.04  0.4123                 0.4123
u_thresh.u_window.b_keep[]                          9      0.04  0.0895                 0.4034
u_fitter.frame_done_number[]                        8      0.00  0.0000                 0.0000
u_fitter.frame_number[]                             8      0.00  0.0000                 0.0000
u_labeler.u_ball_equiv.u_results.entries[]          8      0.04  0.0000                 0.0000                            0.0000
u_labeler.u_sequencer.end_frame_number[]            8      0.04  0.0000                 0.0000
u_labeler.u_sequencer.frame_number[]                8      0.04  0.0000                 0.0000
u_labeler.u_void_equiv.u_results.entries[]          8      0.04  0.0000                 0.0000                            0.0000
u_mbist.u_sequencer.state[]                         8      0.00  0.0000                 0.0000
u_pix_in.u_write.frame_count[]                      8      0.03  0.0000                 0.0000
u_pix_in.u_write.gap_count[]                        8      0.03  0.0000                 0.0000
u_regs.done_sequence[]                              8      0.04  0.0000                 0.0000
u_regs.frame_number[]                               8      0.00  0.0000                 0.0000
u_regs.irq_mask[]                                   8      0.00  0.0000                 0.0000
u_regs.start_sequence[]                             8      0.04  0.0000                 0.0000
u_regs.status[]                                     8      0.04  0.0000                 0.0000
u_thresh.u_control.a_frame_number[]                 8      0.04  0.0000                 0.0000
u_thresh.u_control.a_y[]                            8      0.03  0.0002                 0.0008
u_thresh.u_control.frame_gap[]                      8      0.04  0.0000                 0.0000
u_thresh.u_control.frame_number[]                   8      0.04  0.0000                 0.0000
u_thresh.u_decide.e_frame_number[]                  8      0.04  0.0000                 0.0000
u_thresh.u_window.b_frame_number[]                  8      0.04  0.0000                 0.0000
u_thresh.u_window.c_frame_number[]                  8      0.04  0.0000                 0.0000
u_thresh.u_window.d_frame_number[]                  8      0.04  0.0000                 0.0000
==================================================  =====  ====  =====================  ================================  =================
