Own checks on the routed databases
==================================

``make -k -j2 checks`` ran on the final lane and top databases of the runs ``tir_lane_signoff_5``
and ``top_final`` in the table of runs, and again as the last step of ``make_signoff_1`` (a clean
clone of commit fc6841a, every stage rebuilt), which printed the same lines. Every check passed.
The lines below are the checks' own output, unedited.

::

    PASS channel_width 9.0 um at u_lane_0 to u_lane_1 (limit 10 um, 0 of 17 miss), on tir_top final
    PASS gray_delay_tir_lane 120.4 ps at SS write_gray bit 3 (limit 470 ps, 0 of 8 miss), on tir_lane final
    PASS gray_skew_tir_lane 10.1 ps at SS write_gray (limit 120 ps, 0 of 2 miss), on tir_lane final
    PASS gray_delay_tir_top 143.3 ps at SS read_gray bit 4 (limit 470 ps, 0 of 32 miss), on tir_top final
    PASS gray_skew_tir_top 32.2 ps at SS read_gray (limit 120 ps, 0 of 4 miss), on tir_top final
    PASS flat_hold_func 11.1 ps at FF core_clk, u_estimator.gain_upper[0]$_DFF_P_/SI, 0 endpoints fail, total 0 ps (limit at least 0 ps, 0 of 2 miss), on tir_lane final, tir_top final, clocks propagated
    PASS flat_hold_shift 12.8 ps at FF core_clk, u_coef_update.u_bank_5.u_ram/ce_in, 0 endpoints fail, total 0 ps (limit at least 0 ps, 0 of 2 miss), on tir_lane final, tir_top final, clocks propagated
    PASS flat_setup_func 30.4 ps at SS core_clk, u_lane_7/u_fir.g_phase[3].rounded[18]$_DFF_P_/D, 0 endpoints fail, total 0 ps (limit at least 0 ps, 0 of 2 miss), on tir_lane final, tir_top final, clocks propagated
    PASS flat_setup_shift 120.5 ps at SS core_clk, u_lane_4/u_ring.u_node.core_address[5]$_DFFE_PP_/D, 0 endpoints fail, total 0 ps (limit at least 0 ps, 0 of 2 miss), on tir_lane final, tir_top final, clocks propagated
    PASS clock_insertion_acq_clk 111.8 ps at SS acq_clk (limit 350 ps, 0 of 2 miss), on tir_lane final, tir_top final
    PASS clock_insertion_core_clk 408.4 ps at SS core_clk (limit 595 ps, 0 of 2 miss), on tir_lane final, tir_top final
    PASS clock_insertion_lane_rclk 94 ps at SS lane_rclk_0 (limit 350 ps, 0 of 18 miss), on tir_lane final, tir_top final
    PASS clock_skew_acq_clk 59.8 ps at SS acq_clk (limit 80 ps, 0 of 2 miss), on tir_lane final, tir_top final
    PASS clock_skew_core_clk 49 ps at SS core_clk (limit 100 ps, 0 of 2 miss), on tir_lane final, tir_top final
    PASS clock_skew_lane_rclk 2.1 ps at FF lane_rclk (limit 80 ps, 0 of 18 miss), on tir_lane final, tir_top final
    PASS clock_trees 0 levels at SS, without a tree: none (limit 0 levels, 0 of 4 miss), on tir_lane final, tir_top final
    PASS slvt_share 20.4 % at tir_lane, 4268 of 20912 cells (limit 32 %, 0 of 3 miss), on tir_lane final, tir_top final
    PASS reset_unknown_outputs 0 outputs at in reset (limit 0 outputs, 0 of 4 miss), on RTL, netlists tir_lane final and tir_top final
    PASS scan_broken_chains 0 chains at tir_lane, chains all shift (limit 0 chains, 0 of 2 miss), on tir_lane final, netlists tir_lane final and tir_top final
    PASS scan_unchained_flops 0 flops at tir_lane, 3812 of 3812 scan flops in working chains (limit 0 flops, 0 of 2 miss), on tir_lane final, netlists tir_lane final and tir_top final
    PASS latency_cycles 8 cycles at u_lane_0 to u_sum.y[63]$_DFF_P_ (limit 11 cycles, 0 of 8 miss), on tir_lane final, tir_top final

Gray pointer report
-------------------

The report of ``make check-gray`` for each routed database, as written by
``scripts/gray_report.tcl``. Delay runs from the pointer register's clock pin to the first
synchronizer stage's data pin; skew is the spread of the bits' arrivals at their first stages.

Lane (``tir_lane`` final)::

    corner SS, tir_lane final, clocks propagated
    delay: pointer register clock pin to first stage data pin; rise, fall: arrival at the first stage less its clock arrival (ps)
    pointer    bit    delay     rise     fall  source -> first stage
    write_gray   0    116.6     32.6     27.6  u_ebuf.write_gray[0]$_DFFE_PP_ -> u_ebuf.u_write_gray_sync.stage[0][0]$_DFF_P_
    write_gray   1    115.3     31.5     26.5  u_ebuf.write_gray[1]$_DFFE_PP_ -> u_ebuf.u_write_gray_sync.stage[0][1]$_DFF_P_
    write_gray   2    119.1     35.5     30.1  u_ebuf.write_gray[2]$_DFFE_PP_ -> u_ebuf.u_write_gray_sync.stage[0][2]$_DFF_P_
    write_gray   3    120.4     36.6     30.9  u_ebuf.write_gray[3]$_DFFE_PP_ -> u_ebuf.u_write_gray_sync.stage[0][3]$_DFF_P_
    write_gray skew 10.1 ps
    corner FF, tir_lane final, clocks propagated
    delay: pointer register clock pin to first stage data pin; rise, fall: arrival at the first stage less its clock arrival (ps)
    pointer    bit    delay     rise     fall  source -> first stage
    write_gray   0     54.2      1.5      1.2  u_ebuf.write_gray[0]$_DFFE_PP_ -> u_ebuf.u_write_gray_sync.stage[0][0]$_DFF_P_
    write_gray   1     53.8      1.3      1.0  u_ebuf.write_gray[1]$_DFFE_PP_ -> u_ebuf.u_write_gray_sync.stage[0][1]$_DFF_P_
    write_gray   2     55.2      2.9      2.5  u_ebuf.write_gray[2]$_DFFE_PP_ -> u_ebuf.u_write_gray_sync.stage[0][2]$_DFF_P_
    write_gray   3     56.0      3.6      3.2  u_ebuf.write_gray[3]$_DFFE_PP_ -> u_ebuf.u_write_gray_sync.stage[0][3]$_DFF_P_
    write_gray skew 2.6 ps
    PASS gray_delay_tir_lane 120.4 ps at SS write_gray bit 3 (limit 470 ps, 0 of 8 miss), on tir_lane final
    PASS gray_skew_tir_lane 10.1 ps at SS write_gray (limit 120 ps, 0 of 2 miss), on tir_lane final

Top (``tir_top`` final)::

    corner SS, tir_top final, clocks propagated
    delay: pointer register clock pin to first stage data pin; rise, fall: arrival at the first stage less its clock arrival (ps)
    pointer    bit    delay     rise     fall  source -> first stage
    write_gray   0    126.7    422.2    418.3  u_ofifo.write_gray[0]$_DFF_P_ -> u_ofifo.u_write_ptr_sync.stage[0][0]$_DFF_P_
    write_gray   1    128.0    422.9    419.0  u_ofifo.write_gray[1]$_DFF_P_ -> u_ofifo.u_write_ptr_sync.stage[0][1]$_DFF_P_
    write_gray   2    115.2    429.7    425.5  u_ofifo.write_gray[2]$_DFF_P_ -> u_ofifo.u_write_ptr_sync.stage[0][2]$_DFF_P_
    write_gray   3    117.4    431.9    427.8  u_ofifo.write_gray[3]$_DFF_P_ -> u_ofifo.u_write_ptr_sync.stage[0][3]$_DFF_P_
    write_gray   4    111.7    426.1    422.1  u_ofifo.write_gray[4]$_DFF_P_ -> u_ofifo.u_write_ptr_sync.stage[0][4]$_DFF_P_
    write_gray   5    111.5    425.9    422.0  u_ofifo.write_gray[5]$_DFF_P_ -> u_ofifo.u_write_ptr_sync.stage[0][5]$_DFF_P_
    write_gray   6    120.3    434.7    430.8  u_ofifo.write_gray[6]$_DFF_P_ -> u_ofifo.u_write_ptr_sync.stage[0][6]$_DFF_P_
    write_gray   7    112.2    426.5    422.4  u_ofifo.write_gray[7]$_DFF_P_ -> u_ofifo.u_write_ptr_sync.stage[0][7]$_DFF_P_
    write_gray skew 16.4 ps
    read_gray    0    132.3   -162.6   -169.3  u_ofifo.read_gray[0]$_SDFFE_PP0P_ -> u_ofifo.u_read_ptr_sync.stage[0][0]$_DFF_P_
    read_gray    1    141.0   -153.9   -160.1  u_ofifo.read_gray[1]$_SDFFE_PP0P_ -> u_ofifo.u_read_ptr_sync.stage[0][1]$_DFF_P_
    read_gray    2    134.8   -160.2   -167.0  u_ofifo.read_gray[2]$_SDFFE_PP0P_ -> u_ofifo.u_read_ptr_sync.stage[0][2]$_DFF_P_
    read_gray    3    135.1   -159.9   -166.0  u_ofifo.read_gray[3]$_SDFFE_PP0P_ -> u_ofifo.u_read_ptr_sync.stage[0][3]$_DFF_P_
    read_gray    4    143.3   -169.8   -175.5  u_ofifo.read_gray[4]$_SDFFE_PP0P_ -> u_ofifo.u_read_ptr_sync.stage[0][4]$_DFF_P_
    read_gray    5    140.2   -172.9   -179.0  u_ofifo.read_gray[5]$_SDFFE_PP0P_ -> u_ofifo.u_read_ptr_sync.stage[0][5]$_DFF_P_
    read_gray    6    133.4   -180.8   -186.1  u_ofifo.read_gray[6]$_SDFFE_PP0P_ -> u_ofifo.u_read_ptr_sync.stage[0][6]$_DFF_P_
    read_gray    7    137.1   -177.0   -180.0  u_ofifo.read_gray[7]$_SDFFE_PP0P_ -> u_ofifo.u_read_ptr_sync.stage[0][7]$_DFF_P_
    read_gray  skew 32.2 ps
    corner FF, tir_top final, clocks propagated
    delay: pointer register clock pin to first stage data pin; rise, fall: arrival at the first stage less its clock arrival (ps)
    pointer    bit    delay     rise     fall  source -> first stage
    write_gray   0     58.4    264.6    264.0  u_ofifo.write_gray[0]$_DFF_P_ -> u_ofifo.u_write_ptr_sync.stage[0][0]$_DFF_P_
    write_gray   1     59.0    264.8    264.2  u_ofifo.write_gray[1]$_DFF_P_ -> u_ofifo.u_write_ptr_sync.stage[0][1]$_DFF_P_
    write_gray   2     53.2    270.0    269.7  u_ofifo.write_gray[2]$_DFF_P_ -> u_ofifo.u_write_ptr_sync.stage[0][2]$_DFF_P_
    write_gray   3     54.1    270.9    270.5  u_ofifo.write_gray[3]$_DFF_P_ -> u_ofifo.u_write_ptr_sync.stage[0][3]$_DFF_P_
    write_gray   4     51.5    268.7    268.5  u_ofifo.write_gray[4]$_DFF_P_ -> u_ofifo.u_write_ptr_sync.stage[0][4]$_DFF_P_
    write_gray   5     51.5    268.6    268.5  u_ofifo.write_gray[5]$_DFF_P_ -> u_ofifo.u_write_ptr_sync.stage[0][5]$_DFF_P_
    write_gray   6     55.4    272.5    272.0  u_ofifo.write_gray[6]$_DFF_P_ -> u_ofifo.u_write_ptr_sync.stage[0][6]$_DFF_P_
    write_gray   7     51.8    268.8    268.6  u_ofifo.write_gray[7]$_DFF_P_ -> u_ofifo.u_write_ptr_sync.stage[0][7]$_DFF_P_
    write_gray skew 8.5 ps
    read_gray    0     61.2   -144.5   -145.4  u_ofifo.read_gray[0]$_SDFFE_PP0P_ -> u_ofifo.u_read_ptr_sync.stage[0][0]$_DFF_P_
    read_gray    1     64.8   -141.0   -142.3  u_ofifo.read_gray[1]$_SDFFE_PP0P_ -> u_ofifo.u_read_ptr_sync.stage[0][1]$_DFF_P_
    read_gray    2     62.4   -143.5   -144.4  u_ofifo.read_gray[2]$_SDFFE_PP0P_ -> u_ofifo.u_read_ptr_sync.stage[0][2]$_DFF_P_
    read_gray    3     62.5   -143.4   -144.6  u_ofifo.read_gray[3]$_SDFFE_PP0P_ -> u_ofifo.u_read_ptr_sync.stage[0][3]$_DFF_P_
    read_gray    4     65.9   -149.8   -150.9  u_ofifo.read_gray[4]$_SDFFE_PP0P_ -> u_ofifo.u_read_ptr_sync.stage[0][4]$_DFF_P_
    read_gray    5     64.5   -151.3   -152.6  u_ofifo.read_gray[5]$_SDFFE_PP0P_ -> u_ofifo.u_read_ptr_sync.stage[0][5]$_DFF_P_
    read_gray    6     61.5   -154.8   -156.0  u_ofifo.read_gray[6]$_SDFFE_PP0P_ -> u_ofifo.u_read_ptr_sync.stage[0][6]$_DFF_P_
    read_gray    7     64.1   -152.2   -153.4  u_ofifo.read_gray[7]$_SDFFE_PP0P_ -> u_ofifo.u_read_ptr_sync.stage[0][7]$_DFF_P_
    read_gray  skew 14.9 ps
    PASS gray_delay_tir_top 143.3 ps at SS read_gray bit 4 (limit 470 ps, 0 of 32 miss), on tir_top final
    PASS gray_skew_tir_top 32.2 ps at SS read_gray (limit 120 ps, 0 of 4 miss), on tir_top final
