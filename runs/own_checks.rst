Own checks on the routed databases
==================================

``make -k -j2 checks`` ran as a step of ``make_signoff_5`` (a clean clone of commit fdc26e6),
on the final lane and top databases that the sign-off runs of the same run judged. Every
check passed. The lines below are the checks' own output, unedited.

::

    PASS channel_width 9.0 um at u_lane_0 to u_lane_1 (limit 10 um, 0 of 17 miss), on tir_top final
    PASS clock_insertion_acq_clk 117.3 ps at SS acq_clk (limit 350 ps, 0 of 2 miss), on tir_lane final, tir_top final
    PASS clock_insertion_core_clk 375.1 ps at SS core_clk (limit 595 ps, 0 of 2 miss), on tir_lane final, tir_top final
    PASS clock_insertion_lane_rclk 94.2 ps at SS lane_rclk_2 (limit 350 ps, 0 of 18 miss), on tir_lane final, tir_top final
    PASS clock_skew_acq_clk 67.5 ps at SS acq_clk (limit 80 ps, 0 of 2 miss), on tir_lane final, tir_top final
    PASS clock_skew_core_clk 54.1 ps at SS core_clk (limit 100 ps, 0 of 2 miss), on tir_lane final, tir_top final
    PASS clock_skew_lane_rclk 2.6 ps at FF lane_rclk (limit 80 ps, 0 of 18 miss), on tir_lane final, tir_top final
    PASS clock_trees 0 levels at SS, without a tree: none (limit 0 levels, 0 of 4 miss), on tir_lane final, tir_top final
    PASS flat_hold_func 5 ps at FF core_clk, u_estimator.operand_y[4]$_DFF_P_/SI, 0 endpoints fail, total 0 ps (limit at least 0 ps, 0 of 2 miss), on tir_lane final, tir_top final, clocks propagated
    PASS flat_hold_shift 5.4 ps at FF core_clk, u_lane_0/u_fir.g_phase[7].partial_sum[1]$_DFF_P_/SI, 0 endpoints fail, total 0 ps (limit at least 0 ps, 0 of 2 miss), on tir_lane final, tir_top final, clocks propagated
    PASS flat_setup_func 23 ps at SS core_clk, u_lane_5/u_fir.g_phase[4].g_tap[0].product[27]$_DFF_P_/D, 0 endpoints fail, total 0 ps (limit at least 0 ps, 0 of 2 miss), on tir_lane final, tir_top final, clocks propagated
    PASS flat_setup_shift 102.3 ps at SS core_clk, u_lane_1/u_ebuf.lap_again$_DFFE_PP_/D, 0 endpoints fail, total 0 ps (limit at least 0 ps, 0 of 2 miss), on tir_lane final, tir_top final, clocks propagated
    PASS gray_delay_tir_lane 123.6 ps at SS write_gray bit 3 (limit 470 ps, 0 of 8 miss), on tir_lane final
    PASS gray_delay_tir_top 150.4 ps at SS read_gray bit 1 (limit 470 ps, 0 of 32 miss), on tir_top final
    PASS gray_skew_tir_lane 12 ps at SS write_gray (limit 120 ps, 0 of 2 miss), on tir_lane final
    PASS gray_skew_tir_top 21.5 ps at SS read_gray (limit 120 ps, 0 of 4 miss), on tir_top final
    PASS latency_cycles 8 cycles at u_lane_0 to u_sum.y[42]$_DFF_P_ (limit 11 cycles, 0 of 8 miss), on tir_lane final, tir_top final
    PASS reset_unknown_outputs 0 outputs at in reset (limit 0 outputs, 0 of 4 miss), on RTL, netlists tir_lane final and tir_top final
    PASS scan_broken_chains 0 chains at tir_lane, chains all shift (limit 0 chains, 0 of 2 miss), on tir_lane final, netlists tir_lane final and tir_top final
    PASS scan_unchained_flops 0 flops at tir_lane, 3865 of 3865 scan flops in working chains (limit 0 flops, 0 of 2 miss), on tir_lane final, netlists tir_lane final and tir_top final
    PASS slvt_share 19 % at tir_lane, 4097 of 21566 cells (limit 32 %, 0 of 3 miss), on tir_lane final, tir_top final

The seed sweeps of the same run (``make bench-sweeps``) printed::

    reset_lane passed for seeds 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15 16 17 18 19 20 21 22 23 24
    reset_core passed for seeds 1 2 3 4 5 6 7 8

Gray pointer report
-------------------

The report of ``make check-gray`` for each routed database, as written by
``scripts/gray_report.tcl``. Delay runs from the pointer register's clock pin to the first
synchronizer stage's data pin; skew is the spread of the bits' arrivals at their first stages.

Lane (``tir_lane`` final)::

    corner SS, tir_lane final, clocks propagated
    delay: pointer register clock pin to first stage data pin; rise, fall: arrival at the first stage less its clock arrival (ps)
    pointer    bit    delay     rise     fall  source -> first stage
    write_gray   0    116.6     32.0     26.9  u_ebuf.write_gray[0]$_DFFE_PP_ -> u_ebuf.u_write_gray_sync.stage[0][0]$_DFF_P_
    write_gray   1    120.1     35.3     30.2  u_ebuf.write_gray[1]$_DFFE_PP_ -> u_ebuf.u_write_gray_sync.stage[0][1]$_DFF_P_
    write_gray   2    118.7     34.1     29.0  u_ebuf.write_gray[2]$_DFFE_PP_ -> u_ebuf.u_write_gray_sync.stage[0][2]$_DFF_P_
    write_gray   3    123.6     39.0     35.1  u_ebuf.write_gray[3]$_DFFE_PP_ -> u_ebuf.u_write_gray_sync.stage[0][3]$_DFF_P_
    write_gray skew 12.0 ps
    corner FF, tir_lane final, clocks propagated
    delay: pointer register clock pin to first stage data pin; rise, fall: arrival at the first stage less its clock arrival (ps)
    pointer    bit    delay     rise     fall  source -> first stage
    write_gray   0     54.2      1.2      1.0  u_ebuf.write_gray[0]$_DFFE_PP_ -> u_ebuf.u_write_gray_sync.stage[0][0]$_DFF_P_
    write_gray   1     55.8      2.6      2.2  u_ebuf.write_gray[1]$_DFFE_PP_ -> u_ebuf.u_write_gray_sync.stage[0][1]$_DFF_P_
    write_gray   2     55.1      2.1      1.8  u_ebuf.write_gray[2]$_DFFE_PP_ -> u_ebuf.u_write_gray_sync.stage[0][2]$_DFF_P_
    write_gray   3     58.3      5.2      4.6  u_ebuf.write_gray[3]$_DFFE_PP_ -> u_ebuf.u_write_gray_sync.stage[0][3]$_DFF_P_
    write_gray skew 4.3 ps

Top (``tir_top`` final)::

    corner SS, tir_top final, clocks propagated
    delay: pointer register clock pin to first stage data pin; rise, fall: arrival at the first stage less its clock arrival (ps)
    pointer    bit    delay     rise     fall  source -> first stage
    write_gray   0    119.8    382.7    378.7  u_ofifo.write_gray[0]$_DFF_P_ -> u_ofifo.u_write_ptr_sync.stage[0][0]$_DFF_P_
    write_gray   1    123.3    386.3    382.5  u_ofifo.write_gray[1]$_DFF_P_ -> u_ofifo.u_write_ptr_sync.stage[0][1]$_DFF_P_
    write_gray   2    112.9    375.8    371.9  u_ofifo.write_gray[2]$_DFF_P_ -> u_ofifo.u_write_ptr_sync.stage[0][2]$_DFF_P_
    write_gray   3    115.9    379.0    375.1  u_ofifo.write_gray[3]$_DFF_P_ -> u_ofifo.u_write_ptr_sync.stage[0][3]$_DFF_P_
    write_gray   4    112.8    375.8    371.9  u_ofifo.write_gray[4]$_DFF_P_ -> u_ofifo.u_write_ptr_sync.stage[0][4]$_DFF_P_
    write_gray   5    110.6    373.5    369.6  u_ofifo.write_gray[5]$_DFF_P_ -> u_ofifo.u_write_ptr_sync.stage[0][5]$_DFF_P_
    write_gray   6    115.5    378.5    374.4  u_ofifo.write_gray[6]$_DFF_P_ -> u_ofifo.u_write_ptr_sync.stage[0][6]$_DFF_P_
    write_gray   7    113.7    376.6    372.6  u_ofifo.write_gray[7]$_DFF_P_ -> u_ofifo.u_write_ptr_sync.stage[0][7]$_DFF_P_
    write_gray skew 16.7 ps
    read_gray    0    143.5   -119.5   -124.9  u_ofifo.read_gray[0]$_SDFFE_PP0P_ -> u_ofifo.u_read_ptr_sync.stage[0][0]$_DFF_P_
    read_gray    1    150.4   -112.2   -119.1  u_ofifo.read_gray[1]$_SDFFE_PP0P_ -> u_ofifo.u_read_ptr_sync.stage[0][1]$_DFF_P_
    read_gray    2    138.5   -124.0   -130.6  u_ofifo.read_gray[2]$_SDFFE_PP0P_ -> u_ofifo.u_read_ptr_sync.stage[0][2]$_DFF_P_
    read_gray    3    136.5   -126.1   -132.8  u_ofifo.read_gray[3]$_SDFFE_PP0P_ -> u_ofifo.u_read_ptr_sync.stage[0][3]$_DFF_P_
    read_gray    4    135.2   -127.2   -133.7  u_ofifo.read_gray[4]$_SDFFE_PP0P_ -> u_ofifo.u_read_ptr_sync.stage[0][4]$_DFF_P_
    read_gray    5    141.3   -121.6   -127.8  u_ofifo.read_gray[5]$_SDFFE_PP0P_ -> u_ofifo.u_read_ptr_sync.stage[0][5]$_DFF_P_
    read_gray    6    138.9   -123.8   -130.2  u_ofifo.read_gray[6]$_SDFFE_PP0P_ -> u_ofifo.u_read_ptr_sync.stage[0][6]$_DFF_P_
    read_gray    7    142.4   -119.6   -126.4  u_ofifo.read_gray[7]$_SDFFE_PP0P_ -> u_ofifo.u_read_ptr_sync.stage[0][7]$_DFF_P_
    read_gray  skew 21.5 ps
    corner FF, tir_top final, clocks propagated
    delay: pointer register clock pin to first stage data pin; rise, fall: arrival at the first stage less its clock arrival (ps)
    pointer    bit    delay     rise     fall  source -> first stage
    write_gray   0     55.1    226.3    225.9  u_ofifo.write_gray[0]$_DFF_P_ -> u_ofifo.u_write_ptr_sync.stage[0][0]$_DFF_P_
    write_gray   1     56.7    227.9    227.3  u_ofifo.write_gray[1]$_DFF_P_ -> u_ofifo.u_write_ptr_sync.stage[0][1]$_DFF_P_
    write_gray   2     52.1    223.3    223.1  u_ofifo.write_gray[2]$_DFF_P_ -> u_ofifo.u_write_ptr_sync.stage[0][2]$_DFF_P_
    write_gray   3     53.5    224.8    224.5  u_ofifo.write_gray[3]$_DFF_P_ -> u_ofifo.u_write_ptr_sync.stage[0][3]$_DFF_P_
    write_gray   4     52.1    223.4    223.2  u_ofifo.write_gray[4]$_DFF_P_ -> u_ofifo.u_write_ptr_sync.stage[0][4]$_DFF_P_
    write_gray   5     51.1    222.4    222.3  u_ofifo.write_gray[5]$_DFF_P_ -> u_ofifo.u_write_ptr_sync.stage[0][5]$_DFF_P_
    write_gray   6     53.3    224.6    224.3  u_ofifo.write_gray[6]$_DFF_P_ -> u_ofifo.u_write_ptr_sync.stage[0][6]$_DFF_P_
    write_gray   7     52.5    223.7    223.4  u_ofifo.write_gray[7]$_DFF_P_ -> u_ofifo.u_write_ptr_sync.stage[0][7]$_DFF_P_
    write_gray skew 5.6 ps
    read_gray    0     65.8   -105.2   -106.5  u_ofifo.read_gray[0]$_SDFFE_PP0P_ -> u_ofifo.u_read_ptr_sync.stage[0][0]$_DFF_P_
    read_gray    1     69.1   -101.9   -103.1  u_ofifo.read_gray[1]$_SDFFE_PP0P_ -> u_ofifo.u_read_ptr_sync.stage[0][1]$_DFF_P_
    read_gray    2     63.9   -106.8   -108.1  u_ofifo.read_gray[2]$_SDFFE_PP0P_ -> u_ofifo.u_read_ptr_sync.stage[0][2]$_DFF_P_
    read_gray    3     63.1   -107.7   -108.9  u_ofifo.read_gray[3]$_SDFFE_PP0P_ -> u_ofifo.u_read_ptr_sync.stage[0][3]$_DFF_P_
    read_gray    4     62.4   -108.3   -109.2  u_ofifo.read_gray[4]$_SDFFE_PP0P_ -> u_ofifo.u_read_ptr_sync.stage[0][4]$_DFF_P_
    read_gray    5     65.0   -106.2   -107.5  u_ofifo.read_gray[5]$_SDFFE_PP0P_ -> u_ofifo.u_read_ptr_sync.stage[0][5]$_DFF_P_
    read_gray    6     64.1   -106.9   -108.2  u_ofifo.read_gray[6]$_SDFFE_PP0P_ -> u_ofifo.u_read_ptr_sync.stage[0][6]$_DFF_P_
    read_gray    7     65.6   -104.6   -105.7  u_ofifo.read_gray[7]$_SDFFE_PP0P_ -> u_ofifo.u_read_ptr_sync.stage[0][7]$_DFF_P_
    read_gray  skew 7.3 ps
