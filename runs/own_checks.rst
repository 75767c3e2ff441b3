Own checks on the routed databases
==================================

Release 1.7
-----------

``make -k -j2 checks`` ran for each grade as a step of ``make_signoff_15`` (a clean clone of
commit 54bbbb7, release 1.7), on that grade's spare lane and spare top, which the sign-off runs
of the same run judged. Every check passed. The lines below are the checks' own output, copied
from that run's log and sorted, unedited.

The base grade (``GRADE=8g5``)::

    PASS channel_width 4.6 um at u_lane_0 to u_lane_1 (limit 10 um, 0 of 17 miss), on tir_top final
    PASS clock_insertion_acq_clk 119.2 ps at SS acq_clk (limit 350 ps, 0 of 2 miss), on tir_lane final, tir_top final
    PASS clock_insertion_core_clk 414.3 ps at SS core_clk (limit 595 ps, 0 of 2 miss), on tir_lane final, tir_top final
    PASS clock_insertion_lane_rclk 93.6 ps at SS lane_rclk_2 (limit 350 ps, 0 of 18 miss), on tir_lane final, tir_top final
    PASS clock_skew_acq_clk 68 ps at SS acq_clk (limit 80 ps, 0 of 2 miss), on tir_lane final, tir_top final
    PASS clock_skew_core_clk 54.5 ps at SS core_clk (limit 100 ps, 0 of 2 miss), on tir_lane final, tir_top final
    PASS clock_skew_lane_rclk 2.4 ps at FF lane_rclk (limit 80 ps, 0 of 18 miss), on tir_lane final, tir_top final
    PASS clock_trees 0 levels at SS, without a tree: none (limit 0 levels, 0 of 4 miss), on tir_lane final, tir_top final
    PASS flat_hold_func 2.9 ps at FF ring_clk, u_ring.u_node.ring_out_data[33]$_DFF_P_/D, 0 endpoints fail, total 0 ps (limit at least 0 ps, 0 of 2 miss), on tir_lane final, tir_top final, clocks propagated
    PASS flat_hold_shift 2.9 ps at FF ring_clk, u_ring.u_node.ring_out_data[33]$_DFF_P_/D, 0 endpoints fail, total 0 ps (limit at least 0 ps, 0 of 2 miss), on tir_lane final, tir_top final, clocks propagated
    PASS flat_setup_func 22.1 ps at SS core_clk, u_lane_6/u_fir.g_phase[5].rounded[19]$_DFF_P_/D, 0 endpoints fail, total 0 ps (limit at least 0 ps, 0 of 2 miss), on tir_lane final, tir_top final, clocks propagated
    PASS flat_setup_shift 130.6 ps at SS core_clk, u_ring.u_node.core_data[17]$_DFFE_PP_/D, 0 endpoints fail, total 0 ps (limit at least 0 ps, 0 of 2 miss), on tir_lane final, tir_top final, clocks propagated
    PASS gray_delay_tir_lane 121.2 ps at SS write_gray bit 2 (limit 470 ps, 0 of 8 miss), on tir_lane final
    PASS gray_delay_tir_top 148.9 ps at SS read_gray bit 0 (limit 470 ps, 0 of 32 miss), on tir_top final
    PASS gray_skew_tir_lane 9.1 ps at SS write_gray (limit 120 ps, 0 of 2 miss), on tir_lane final
    PASS gray_skew_tir_top 25.1 ps at SS read_gray (limit 120 ps, 0 of 4 miss), on tir_top final
    PASS latency_cycles 8 cycles at u_lane_0 to u_sum.y[29]$_DFF_P_ (limit 11 cycles, 0 of 8 miss), on tir_lane final, tir_top final
    PASS reset_unknown_outputs 0 outputs at in reset (limit 0 outputs, 0 of 4 miss), on RTL, netlists tir_lane final and tir_top final
    PASS scan_broken_chains 0 chains at tir_lane, chains all shift (limit 0 chains, 0 of 2 miss), on tir_lane final, netlists tir_lane final and tir_top final
    PASS scan_unchained_flops 0 flops at tir_lane, 3866 of 3866 scan flops in working chains (limit 0 flops, 0 of 2 miss), on tir_lane final, netlists tir_lane final and tir_top final
    PASS slvt_share 16.1 % at tir_lane, 3558 of 22126 cells (limit 32 %, 0 of 3 miss), on tir_lane final, tir_top final

Its seed sweeps (``make bench-sweeps GRADE=8g5``)::

    reset_lane passed for seeds 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15 16 17 18 19 20 21 22 23 24
    reset_core passed for seeds 1 2 3 4 5 6 7 8

Its crossing order runs (``make crossing-order crossing-order-cases GRADE=8g5``)::

    44732.223 ns ERROR writes against a core reset at -4 half core cycles (top address 0x022), hold and pending crossings late: hop 1 write of 0x002 sent again after the replay answered ok, expected in reset
    crossing order 1 fails on the sources without the mend, as expected
    reset_core passed in crossing orders 1 and 2

Its own checks' bad-input cases (``make checks-cases GRADE=8g5``)::

    sync_stage_far: case fails gray_skew_tir_lane as expected
    sum_registers_far: case fails flat_setup_func as expected
    rclk_branch_delayed: case fails clock_skew_lane_rclk as expected
    lane_0_delayed: case fails latency_cycles as expected
    lane_4_east: case fails channel_width as expected
    lane_gates_slvt: case fails slvt_share as expected
    acq_valid_holds: case fails reset_unknown_outputs as expected
    spare_flop_drives_ready: case fails reset_unknown_outputs as expected
    chain_2_cut: case fails scan_broken_chains as expected
    chain_2_cut: case fails scan_unchained_flops as expected
    flop_named_spare: case fails scan_unchained_flops as expected

The hand-off cross-check's bad views (``make handoff-cases GRADE=8g5``)::

    lane_def_pin_layer: rejected with 'FAIL tir_lane lef-def: layer differs: rx_valid'
    lane_lef_pin_renamed: rejected with 'FAIL tir_lane lef-def: only in LEF: ring_in_vld; only in DEF: ring_in_valid'
    lane_lef_supply_use: rejected with 'FAIL tir_lane lib_ss-lef: supply kind differs: VSS'
    lane_lib_ff_removed: rejected with 'FAIL tir_lane lib_ff-lef: cannot read'
    lane_lib_tt_pin_missing: rejected with 'FAIL tir_lane lib_tt-lef: only in LEF: dsk_seen'
    manifest_no_lvs: rejected with 'report.json: no LVS verdict'
    top_lef_direction: rejected with 'FAIL tir_top lef-def: direction differs: acq_valid'
    top_lef_outline: rejected with 'FAIL tir_top lef-def: outline'
    top_lef_pin_moved: rejected with 'FAIL tir_top lef-def: shape differs: acq_clk'
    top_lef_truncated: rejected with 'tir_top.lef: ends inside MACRO tir_top'
    top_lib_ss_bus_range: rejected with 'FAIL tir_top lib_ss-lef: only in Liberty: ring_in_data[48]'

The bad netlists (``make equiv-spares-cases eco-equiv-cases GRADE=8g5``)::

    spare_nand_drives_dsk_seen: the equivalence finds a difference
    spare_nor_drives_acq_valid: the equivalence finds a difference
    sum_half_inverted: the equivalence finds a difference
    clip_flag_inverted: the equivalence finds a difference
    ring_status_inverted: the equivalence finds a difference

The 9 GS/s grade (``GRADE=9g``)::

    PASS channel_width 4.6 um at u_lane_0 to u_lane_1 (limit 10 um, 0 of 17 miss), on tir_top final
    PASS clock_insertion_acq_clk 115.6 ps at SS acq_clk (limit 350 ps, 0 of 2 miss), on tir_lane final, tir_top final
    PASS clock_insertion_core_clk 385.7 ps at SS core_clk (limit 595 ps, 0 of 2 miss), on tir_lane final, tir_top final
    PASS clock_insertion_lane_rclk 93.7 ps at SS lane_rclk_0 (limit 350 ps, 0 of 18 miss), on tir_lane final, tir_top final
    PASS clock_skew_acq_clk 65.7 ps at SS acq_clk (limit 80 ps, 0 of 2 miss), on tir_lane final, tir_top final
    PASS clock_skew_core_clk 49.9 ps at SS core_clk (limit 100 ps, 0 of 2 miss), on tir_lane final, tir_top final
    PASS clock_skew_lane_rclk 2.4 ps at FF lane_rclk (limit 80 ps, 0 of 18 miss), on tir_lane final, tir_top final
    PASS clock_trees 0 levels at SS, without a tree: none (limit 0 levels, 0 of 4 miss), on tir_lane final, tir_top final
    PASS flat_hold_func 12.4 ps at FF core_clk, u_ring.u_node.g_working[7].g_setting.value[27]$_SDFFE_PP0P_/SI, 0 endpoints fail, total 0 ps (limit at least 0 ps, 0 of 2 miss), on tir_lane final, tir_top final, clocks propagated
    PASS flat_hold_shift 12.6 ps at FF core_clk, u_sum.ps_in[5][6][1]$_DFF_P_/SI, 0 endpoints fail, total 0 ps (limit at least 0 ps, 0 of 2 miss), on tir_lane final, tir_top final, clocks propagated
    PASS flat_setup_func 24.9 ps at SS core_clk, u_lane_5/u_fir.g_phase[1].rounded[19]$_DFF_P_/D, 0 endpoints fail, total 0 ps (limit at least 0 ps, 0 of 2 miss), on tir_lane final, tir_top final, clocks propagated
    PASS flat_setup_shift 91.4 ps at SS core_clk, u_ring.u_node.core_data[24]$_DFFE_PP_/D, 0 endpoints fail, total 0 ps (limit at least 0 ps, 0 of 2 miss), on tir_lane final, tir_top final, clocks propagated
    PASS gray_delay_tir_lane 121 ps at SS write_gray bit 2 (limit 470 ps, 0 of 8 miss), on tir_lane final
    PASS gray_delay_tir_top 146.2 ps at SS read_gray bit 4 (limit 470 ps, 0 of 32 miss), on tir_top final
    PASS gray_skew_tir_lane 9 ps at SS write_gray (limit 120 ps, 0 of 2 miss), on tir_lane final
    PASS gray_skew_tir_top 22 ps at SS read_gray (limit 120 ps, 0 of 4 miss), on tir_top final
    PASS latency_cycles 8 cycles at u_lane_0 to u_sum.y[63]$_DFF_P_ (limit 11 cycles, 0 of 8 miss), on tir_lane final, tir_top final
    PASS reset_unknown_outputs 0 outputs at in reset (limit 0 outputs, 0 of 4 miss), on RTL, netlists tir_lane final and tir_top final
    PASS scan_broken_chains 0 chains at tir_lane, chains all shift (limit 0 chains, 0 of 2 miss), on tir_lane final, netlists tir_lane final and tir_top final
    PASS scan_unchained_flops 0 flops at tir_lane, 3866 of 3866 scan flops in working chains (limit 0 flops, 0 of 2 miss), on tir_lane final, netlists tir_lane final and tir_top final
    PASS slvt_share 22.8 % at tir_lane, 5100 of 22329 cells (limit 32 %, 0 of 3 miss), on tir_lane final, tir_top final

Its seed sweeps (``make bench-sweeps GRADE=9g``)::

    reset_lane passed for seeds 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15 16 17 18 19 20 21 22 23 24
    reset_core passed for seeds 1 2 3 4 5 6 7 8

Its crossing order runs (``make crossing-order crossing-order-cases GRADE=9g``)::

    reset_core passed in crossing orders 1 and 2
    44132.223 ns ERROR writes against a core reset at -5 half core cycles (top address 0x024), hold and pending crossings late: hop 1 write of 0x002 sent again after the replay answered ok, expected in reset
    crossing order 1 fails on the sources without the mend, as expected

Its own checks' bad-input cases (``make checks-cases GRADE=9g``)::

    sync_stage_far: case fails gray_skew_tir_lane as expected
    sum_registers_far: case fails flat_setup_func as expected
    rclk_branch_delayed: case fails clock_skew_lane_rclk as expected
    lane_0_delayed: case fails latency_cycles as expected
    lane_4_east: case fails channel_width as expected
    lane_gates_slvt: case fails slvt_share as expected
    acq_valid_holds: case fails reset_unknown_outputs as expected
    spare_flop_drives_ready: case fails reset_unknown_outputs as expected
    chain_2_cut: case fails scan_broken_chains as expected
    chain_2_cut: case fails scan_unchained_flops as expected
    flop_named_spare: case fails scan_unchained_flops as expected

The hand-off cross-check's bad views (``make handoff-cases GRADE=9g``)::

    lane_def_pin_layer: rejected with 'FAIL tir_lane lef-def: layer differs: rx_valid'
    lane_lef_pin_renamed: rejected with 'FAIL tir_lane lef-def: only in LEF: ring_in_vld; only in DEF: ring_in_valid'
    lane_lef_supply_use: rejected with 'FAIL tir_lane lib_ss-lef: supply kind differs: VSS'
    lane_lib_ff_removed: rejected with 'FAIL tir_lane lib_ff-lef: cannot read'
    lane_lib_tt_pin_missing: rejected with 'FAIL tir_lane lib_tt-lef: only in LEF: dsk_seen'
    manifest_no_lvs: rejected with 'report.json: no LVS verdict'
    top_lef_direction: rejected with 'FAIL tir_top lef-def: direction differs: acq_valid'
    top_lef_outline: rejected with 'FAIL tir_top lef-def: outline'
    top_lef_pin_moved: rejected with 'FAIL tir_top lef-def: shape differs: acq_clk'
    top_lef_truncated: rejected with 'tir_top.lef: ends inside MACRO tir_top'
    top_lib_ss_bus_range: rejected with 'FAIL tir_top lib_ss-lef: only in Liberty: ring_in_data[48]'

The bad netlists (``make equiv-spares-cases eco-equiv-cases GRADE=9g``)::

    spare_nand_drives_dsk_seen: the equivalence finds a difference
    spare_nor_drives_acq_valid: the equivalence finds a difference
    sum_half_inverted: the equivalence finds a difference
    clip_flag_inverted: the equivalence finds a difference
    ring_status_inverted: the equivalence finds a difference

Release 1.6
-----------

``make -k -j2 checks`` ran for each grade as a step of ``make_signoff_14`` (a clean clone of
commit 9a9831a, release 1.6), on that grade's spare lane and spare top, which the sign-off runs
of the same run judged. Every check passed. The lines below are the checks' own output,
unedited.

The base grade (``GRADE=8g5``)::

    PASS channel_width 4.6 um at u_lane_0 to u_lane_1 (limit 10 um, 0 of 17 miss), on tir_top final
    PASS clock_insertion_acq_clk 111.9 ps at SS acq_clk (limit 350 ps, 0 of 2 miss), on tir_lane final, tir_top final
    PASS clock_insertion_core_clk 411.3 ps at SS core_clk (limit 595 ps, 0 of 2 miss), on tir_lane final, tir_top final
    PASS clock_insertion_lane_rclk 93 ps at SS lane_rclk_1 (limit 350 ps, 0 of 18 miss), on tir_lane final, tir_top final
    PASS clock_skew_acq_clk 61.5 ps at SS acq_clk (limit 80 ps, 0 of 2 miss), on tir_lane final, tir_top final
    PASS clock_skew_core_clk 54.8 ps at SS core_clk (limit 100 ps, 0 of 2 miss), on tir_lane final, tir_top final
    PASS clock_skew_lane_rclk 2.6 ps at FF lane_rclk (limit 80 ps, 0 of 18 miss), on tir_lane final, tir_top final
    PASS clock_trees 0 levels at SS, without a tree: none (limit 0 levels, 0 of 4 miss), on tir_lane final, tir_top final
    PASS flat_hold_func 11.9 ps at FF ring_clk, u_ring.u_node.g_master[1].g_setting.value[0]$_DFFE_PP_/SI, 0 endpoints fail, total 0 ps (limit at least 0 ps, 0 of 2 miss), on tir_lane final, tir_top final, clocks propagated
    PASS flat_hold_shift 2.5 ps at FF core_clk, u_lane_0/u_fir.g_phase[0].partial_sum[16]$_DFF_P_/SI, 0 endpoints fail, total 0 ps (limit at least 0 ps, 0 of 2 miss), on tir_lane final, tir_top final, clocks propagated
    PASS flat_setup_func 22.3 ps at SS core_clk, u_lane_4/u_fir.g_phase[5].g_tap[1].product[26]$_DFF_P_/D, 0 endpoints fail, total 0 ps (limit at least 0 ps, 0 of 2 miss), on tir_lane final, tir_top final, clocks propagated
    PASS flat_setup_shift 100.3 ps at SS core_clk, u_ring.u_node.core_data[11]$_DFFE_PP_/D, 0 endpoints fail, total 0 ps (limit at least 0 ps, 0 of 2 miss), on tir_lane final, tir_top final, clocks propagated
    PASS gray_delay_tir_lane 119.9 ps at SS write_gray bit 3 (limit 470 ps, 0 of 8 miss), on tir_lane final
    PASS gray_delay_tir_top 141.4 ps at SS read_gray bit 0 (limit 470 ps, 0 of 32 miss), on tir_top final
    PASS gray_skew_tir_lane 8.3 ps at SS write_gray (limit 120 ps, 0 of 2 miss), on tir_lane final
    PASS gray_skew_tir_top 18.1 ps at SS read_gray (limit 120 ps, 0 of 4 miss), on tir_top final
    PASS latency_cycles 8 cycles at u_lane_0 to u_sum.y[60]$_DFF_P_ (limit 11 cycles, 0 of 8 miss), on tir_lane final, tir_top final
    PASS reset_unknown_outputs 0 outputs at in reset (limit 0 outputs, 0 of 4 miss), on RTL, netlists tir_lane final and tir_top final
    PASS scan_broken_chains 0 chains at tir_lane, chains all shift (limit 0 chains, 0 of 2 miss), on tir_lane final, netlists tir_lane final and tir_top final
    PASS scan_unchained_flops 0 flops at tir_lane, 3866 of 3866 scan flops in working chains (limit 0 flops, 0 of 2 miss), on tir_lane final, netlists tir_lane final and tir_top final
    PASS slvt_share 18 % at tir_lane, 3960 of 21983 cells (limit 32 %, 0 of 3 miss), on tir_lane final, tir_top final

Its seed sweeps (``make bench-sweeps GRADE=8g5``, at the core period of 0.941176 ns)::

    reset_lane passed for seeds 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15 16 17 18 19 20 21 22 23 24
    reset_core passed for seeds 1 2 3 4 5 6 7 8

Its own checks' bad-input cases (``make checks-cases GRADE=8g5``)::

    sync_stage_far: case fails gray_skew_tir_lane as expected
    sum_registers_far: case fails flat_setup_func as expected
    rclk_branch_delayed: case fails clock_skew_lane_rclk as expected
    lane_0_delayed: case fails latency_cycles as expected
    lane_4_east: case fails channel_width as expected
    lane_gates_slvt: case fails slvt_share as expected
    acq_valid_holds: case fails reset_unknown_outputs as expected
    spare_flop_drives_ready: case fails reset_unknown_outputs as expected
    chain_2_cut: case fails scan_broken_chains as expected
    chain_2_cut: case fails scan_unchained_flops as expected
    flop_named_spare: case fails scan_unchained_flops as expected

The hand-off cross-check's bad views (``make handoff-cases GRADE=8g5``)::

    lane_def_pin_layer: rejected with 'FAIL tir_lane lef-def: layer differs: rx_valid'
    lane_lef_pin_renamed: rejected with 'FAIL tir_lane lef-def: only in LEF: ring_in_vld; only in DEF: ring_in_valid'
    lane_lef_supply_use: rejected with 'FAIL tir_lane lib_ss-lef: supply kind differs: VSS'
    lane_lib_ff_removed: rejected with 'FAIL tir_lane lib_ff-lef: cannot read'
    lane_lib_tt_pin_missing: rejected with 'FAIL tir_lane lib_tt-lef: only in LEF: dsk_seen'
    manifest_no_lvs: rejected with 'report.json: no LVS verdict'
    top_lef_direction: rejected with 'FAIL tir_top lef-def: direction differs: acq_valid'
    top_lef_outline: rejected with 'FAIL tir_top lef-def: outline'
    top_lef_pin_moved: rejected with 'FAIL tir_top lef-def: shape differs: acq_clk'
    top_lef_truncated: rejected with 'tir_top.lef: ends inside MACRO tir_top'
    top_lib_ss_bus_range: rejected with 'FAIL tir_top lib_ss-lef: only in Liberty: ring_in_data[48]'

The bad netlists (``make equiv-spares-cases eco-equiv-cases GRADE=8g5``)::

    spare_nand_drives_dsk_seen: the equivalence finds a difference
    spare_nor_drives_acq_valid: the equivalence finds a difference
    sum_half_inverted: the equivalence finds a difference
    clip_flag_inverted: the equivalence finds a difference
    ring_status_inverted: the equivalence finds a difference

The 9 GS/s grade (``GRADE=9g``)::

    PASS channel_width 4.6 um at u_lane_0 to u_lane_1 (limit 10 um, 0 of 17 miss), on tir_top final
    PASS clock_insertion_acq_clk 117.2 ps at SS acq_clk (limit 350 ps, 0 of 2 miss), on tir_lane final, tir_top final
    PASS clock_insertion_core_clk 397.6 ps at SS core_clk (limit 595 ps, 0 of 2 miss), on tir_lane final, tir_top final
    PASS clock_insertion_lane_rclk 94.1 ps at SS lane_rclk_6 (limit 350 ps, 0 of 18 miss), on tir_lane final, tir_top final
    PASS clock_skew_acq_clk 67.5 ps at SS acq_clk (limit 80 ps, 0 of 2 miss), on tir_lane final, tir_top final
    PASS clock_skew_core_clk 65.2 ps at SS core_clk (limit 100 ps, 0 of 2 miss), on tir_lane final, tir_top final
    PASS clock_skew_lane_rclk 2.2 ps at FF lane_rclk (limit 80 ps, 0 of 18 miss), on tir_lane final, tir_top final
    PASS clock_trees 0 levels at SS, without a tree: none (limit 0 levels, 0 of 4 miss), on tir_lane final, tir_top final
    PASS flat_hold_func 13 ps at FF core_clk, u_lane_4/u_fir.g_shadow[3].word[15]$_DFF_P_/SI, 0 endpoints fail, total 0 ps (limit at least 0 ps, 0 of 2 miss), on tir_lane final, tir_top final, clocks propagated
    PASS flat_hold_shift 8.8 ps at FF core_clk, u_lane_0/u_fir.g_phase[2].partial_sum[11]$_DFF_P_/SI, 0 endpoints fail, total 0 ps (limit at least 0 ps, 0 of 2 miss), on tir_lane final, tir_top final, clocks propagated
    PASS flat_setup_func 27 ps at SS core_clk, u_lane_4/u_fir.g_phase[0].g_tap[0].partial_low[18]$_DFF_P_/D, 0 endpoints fail, total 0 ps (limit at least 0 ps, 0 of 2 miss), on tir_lane final, tir_top final, clocks propagated
    PASS flat_setup_shift 106.6 ps at SS core_clk, u_ring.u_node.core_data[15]$_DFFE_PP_/D, 0 endpoints fail, total 0 ps (limit at least 0 ps, 0 of 2 miss), on tir_lane final, tir_top final, clocks propagated
    PASS gray_delay_tir_lane 119.2 ps at SS write_gray bit 0 (limit 470 ps, 0 of 8 miss), on tir_lane final
    PASS gray_delay_tir_top 145.7 ps at SS read_gray bit 7 (limit 470 ps, 0 of 32 miss), on tir_top final
    PASS gray_skew_tir_lane 6.5 ps at SS write_gray (limit 120 ps, 0 of 2 miss), on tir_lane final
    PASS gray_skew_tir_top 23.3 ps at SS read_gray (limit 120 ps, 0 of 4 miss), on tir_top final
    PASS latency_cycles 8 cycles at u_lane_0 to u_sum.y[21]$_DFF_P_ (limit 11 cycles, 0 of 8 miss), on tir_lane final, tir_top final
    PASS reset_unknown_outputs 0 outputs at in reset (limit 0 outputs, 0 of 4 miss), on RTL, netlists tir_lane final and tir_top final
    PASS scan_broken_chains 0 chains at tir_lane, chains all shift (limit 0 chains, 0 of 2 miss), on tir_lane final, netlists tir_lane final and tir_top final
    PASS scan_unchained_flops 0 flops at tir_lane, 3866 of 3866 scan flops in working chains (limit 0 flops, 0 of 2 miss), on tir_lane final, netlists tir_lane final and tir_top final
    PASS slvt_share 20 % at tir_lane, 4473 of 22326 cells (limit 32 %, 0 of 3 miss), on tir_lane final, tir_top final

Its seed sweeps (``make bench-sweeps GRADE=9g``, at the core period of 0.888889 ns)::

    reset_core passed for seeds 1 2 3 4 5 6 7 8
    reset_lane passed for seeds 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15 16 17 18 19 20 21 22 23 24

Its own checks' bad-input cases (``make checks-cases GRADE=9g``)::

    sync_stage_far: case fails gray_skew_tir_lane as expected
    sum_registers_far: case fails flat_setup_func as expected
    rclk_branch_delayed: case fails clock_skew_lane_rclk as expected
    lane_0_delayed: case fails latency_cycles as expected
    lane_4_east: case fails channel_width as expected
    lane_gates_slvt: case fails slvt_share as expected
    acq_valid_holds: case fails reset_unknown_outputs as expected
    spare_flop_drives_ready: case fails reset_unknown_outputs as expected
    chain_2_cut: case fails scan_broken_chains as expected
    chain_2_cut: case fails scan_unchained_flops as expected
    flop_named_spare: case fails scan_unchained_flops as expected

The hand-off cross-check's bad views (``make handoff-cases GRADE=9g``)::

    lane_def_pin_layer: rejected with 'FAIL tir_lane lef-def: layer differs: rx_valid'
    lane_lef_pin_renamed: rejected with 'FAIL tir_lane lef-def: only in LEF: ring_in_vld; only in DEF: ring_in_valid'
    lane_lef_supply_use: rejected with 'FAIL tir_lane lib_ss-lef: supply kind differs: VSS'
    lane_lib_ff_removed: rejected with 'FAIL tir_lane lib_ff-lef: cannot read'
    lane_lib_tt_pin_missing: rejected with 'FAIL tir_lane lib_tt-lef: only in LEF: dsk_seen'
    manifest_no_lvs: rejected with 'report.json: no LVS verdict'
    top_lef_direction: rejected with 'FAIL tir_top lef-def: direction differs: acq_valid'
    top_lef_outline: rejected with 'FAIL tir_top lef-def: outline'
    top_lef_pin_moved: rejected with 'FAIL tir_top lef-def: shape differs: acq_clk'
    top_lef_truncated: rejected with 'tir_top.lef: ends inside MACRO tir_top'
    top_lib_ss_bus_range: rejected with 'FAIL tir_top lib_ss-lef: only in Liberty: ring_in_data[48]'

The bad netlists (``make equiv-spares-cases eco-equiv-cases GRADE=9g``)::

    spare_nand_drives_dsk_seen: the equivalence finds a difference
    spare_nor_drives_acq_valid: the equivalence finds a difference
    sum_half_inverted: the equivalence finds a difference
    clip_flag_inverted: the equivalence finds a difference
    ring_status_inverted: the equivalence finds a difference

Release 1.5
-----------

``make -k -j2 checks GRADE=9g`` ran as a step of ``make_signoff_13`` (a clean clone of commit
4db76de, release 1.5), on the 9 GS/s grade's spare lane and spare top that the sign-off runs of
the same run judged. Every check passed. The lines below are the checks' own output, unedited.

::

    PASS channel_width 4.6 um at u_lane_0 to u_lane_1 (limit 10 um, 0 of 17 miss), on tir_top final
    PASS clock_insertion_acq_clk 121.8 ps at SS acq_clk (limit 350 ps, 0 of 2 miss), on tir_lane final, tir_top final
    PASS clock_insertion_core_clk 391.2 ps at SS core_clk (limit 595 ps, 0 of 2 miss), on tir_lane final, tir_top final
    PASS clock_insertion_lane_rclk 93.5 ps at SS lane_rclk_1 (limit 350 ps, 0 of 18 miss), on tir_lane final, tir_top final
    PASS clock_skew_acq_clk 66.6 ps at SS acq_clk (limit 80 ps, 0 of 2 miss), on tir_lane final, tir_top final
    PASS clock_skew_core_clk 59.8 ps at SS core_clk (limit 100 ps, 0 of 2 miss), on tir_lane final, tir_top final
    PASS clock_skew_lane_rclk 2.4 ps at FF lane_rclk (limit 80 ps, 0 of 18 miss), on tir_lane final, tir_top final
    PASS clock_trees 0 levels at SS, without a tree: none (limit 0 levels, 0 of 4 miss), on tir_lane final, tir_top final
    PASS flat_hold_func 12 ps at FF core_clk, u_coef_update.u_bank_4.u_ram/addr_in[0], 0 endpoints fail, total 0 ps (limit at least 0 ps, 0 of 2 miss), on tir_lane final, tir_top final, clocks propagated
    PASS flat_hold_shift 4.2 ps at FF core_clk, u_lane_0/u_fir.g_phase[1].partial_sum[18]$_DFF_P_/SI, 0 endpoints fail, total 0 ps (limit at least 0 ps, 0 of 2 miss), on tir_lane final, tir_top final, clocks propagated
    PASS flat_setup_func 24.5 ps at SS core_clk, u_lane_5/u_fir.g_phase[1].g_tap[0].partial_low[19]$_DFF_P_/D, 0 endpoints fail, total 0 ps (limit at least 0 ps, 0 of 2 miss), on tir_lane final, tir_top final, clocks propagated
    PASS flat_setup_shift 81.5 ps at SS core_clk, u_ring.u_node.core_data[17]$_DFFE_PP_/D, 0 endpoints fail, total 0 ps (limit at least 0 ps, 0 of 2 miss), on tir_lane final, tir_top final, clocks propagated
    PASS gray_delay_tir_lane 121.7 ps at SS write_gray bit 2 (limit 470 ps, 0 of 8 miss), on tir_lane final
    PASS gray_delay_tir_top 146.1 ps at SS read_gray bit 1 (limit 470 ps, 0 of 32 miss), on tir_top final
    PASS gray_skew_tir_lane 9.6 ps at SS write_gray (limit 120 ps, 0 of 2 miss), on tir_lane final
    PASS gray_skew_tir_top 15.2 ps at SS read_gray (limit 120 ps, 0 of 4 miss), on tir_top final
    PASS latency_cycles 8 cycles at u_lane_0 to u_sum.y[28]$_DFF_P_ (limit 11 cycles, 0 of 8 miss), on tir_lane final, tir_top final
    PASS reset_unknown_outputs 0 outputs at in reset (limit 0 outputs, 0 of 4 miss), on RTL, netlists tir_lane final and tir_top final
    PASS scan_broken_chains 0 chains at tir_lane, chains all shift (limit 0 chains, 0 of 2 miss), on tir_lane final, netlists tir_lane final and tir_top final
    PASS scan_unchained_flops 0 flops at tir_lane, 3865 of 3865 scan flops in working chains (limit 0 flops, 0 of 2 miss), on tir_lane final, netlists tir_lane final and tir_top final
    PASS slvt_share 20.5 % at tir_lane, 4582 of 22335 cells (limit 32 %, 0 of 3 miss), on tir_lane final, tir_top final

The seed sweeps of the same run (``make bench-sweeps GRADE=9g``, release 1.4's bench at the
grade's core period of 0.888889 ns) printed::

    reset_core passed for seeds 1 2 3 4 5 6 7 8
    reset_lane passed for seeds 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15 16 17 18 19 20 21 22 23 24

The own checks' bad-input cases of the same run (``make checks-cases GRADE=9g``, on the grade's
spare lane and top) each failed their check as expected::

    sync_stage_far: case fails gray_skew_tir_lane as expected
    sum_registers_far: case fails flat_setup_func as expected
    rclk_branch_delayed: case fails clock_skew_lane_rclk as expected
    lane_0_delayed: case fails latency_cycles as expected
    lane_4_east: case fails channel_width as expected
    lane_gates_slvt: case fails slvt_share as expected
    acq_valid_holds: case fails reset_unknown_outputs as expected
    spare_flop_drives_ready: case fails reset_unknown_outputs as expected
    chain_2_cut: case fails scan_broken_chains as expected
    chain_2_cut: case fails scan_unchained_flops as expected
    flop_named_spare: case fails scan_unchained_flops as expected

The hand-off cross-check (``make handoff-cases GRADE=9g``, on the grade's views) rejected each of
its bad views::

    lane_def_pin_layer: rejected with 'FAIL tir_lane lef-def: layer differs: rx_valid'
    lane_lef_pin_renamed: rejected with 'FAIL tir_lane lef-def: only in LEF: ring_in_vld; only in DEF: ring_in_valid'
    lane_lef_supply_use: rejected with 'FAIL tir_lane lib_ss-lef: supply kind differs: VSS'
    lane_lib_ff_removed: rejected with 'FAIL tir_lane lib_ff-lef: cannot read'
    lane_lib_tt_pin_missing: rejected with 'FAIL tir_lane lib_tt-lef: only in LEF: dsk_seen'
    manifest_no_lvs: rejected with 'report.json: no LVS verdict'
    top_lef_direction: rejected with 'FAIL tir_top lef-def: direction differs: acq_valid'
    top_lef_outline: rejected with 'FAIL tir_top lef-def: outline'
    top_lef_pin_moved: rejected with 'FAIL tir_top lef-def: shape differs: acq_clk'
    top_lef_truncated: rejected with 'tir_top.lef: ends inside MACRO tir_top'
    top_lib_ss_bus_range: rejected with 'FAIL tir_top lib_ss-lef: only in Liberty: ring_in_data[48]'

The proofs of the clip count passed on release 1.2's and release 1.4's RTL and failed on each of
their bad copies on the assertion that each names, as in release 1.4 (``make eco-proof
eco-proof-cases metal-proof metal-proof-cases``).

Gray pointer report of the grade
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The report of ``make check-gray GRADE=9g`` for each routed database, as written by
``scripts/gray_report.tcl``.

::

    corner SS, tir_lane final, clocks propagated
    delay: pointer register clock pin to first stage data pin; rise, fall: arrival at the first stage less its clock arrival (ps)
    pointer    bit    delay     rise     fall  source -> first stage
    write_gray   0    120.1     34.6     29.3  u_ebuf.write_gray[0]$_DFFE_PP_ -> u_ebuf.u_write_gray_sync.stage[0][0]$_DFF_P_
    write_gray   1    117.4     31.8     26.7  u_ebuf.write_gray[1]$_DFFE_PP_ -> u_ebuf.u_write_gray_sync.stage[0][1]$_DFF_P_
    write_gray   2    121.7     36.3     31.0  u_ebuf.write_gray[2]$_DFFE_PP_ -> u_ebuf.u_write_gray_sync.stage[0][2]$_DFF_P_
    write_gray   3    118.9     33.3     27.8  u_ebuf.write_gray[3]$_DFFE_PP_ -> u_ebuf.u_write_gray_sync.stage[0][3]$_DFF_P_
    write_gray skew 9.6 ps
    corner FF, tir_lane final, clocks propagated
    delay: pointer register clock pin to first stage data pin; rise, fall: arrival at the first stage less its clock arrival (ps)
    pointer    bit    delay     rise     fall  source -> first stage
    write_gray   0     55.8      1.6      1.3  u_ebuf.write_gray[0]$_DFFE_PP_ -> u_ebuf.u_write_gray_sync.stage[0][0]$_DFF_P_
    write_gray   1     54.7      0.4      0.2  u_ebuf.write_gray[1]$_DFFE_PP_ -> u_ebuf.u_write_gray_sync.stage[0][1]$_DFF_P_
    write_gray   2     56.5      2.5      2.1  u_ebuf.write_gray[2]$_DFFE_PP_ -> u_ebuf.u_write_gray_sync.stage[0][2]$_DFF_P_
    write_gray   3     55.4      1.1      0.8  u_ebuf.write_gray[3]$_DFFE_PP_ -> u_ebuf.u_write_gray_sync.stage[0][3]$_DFF_P_
    write_gray skew 2.3 ps
    PASS gray_delay_tir_lane 121.7 ps at SS write_gray bit 2 (limit 470 ps, 0 of 8 miss), on tir_lane final
    PASS gray_skew_tir_lane 9.6 ps at SS write_gray (limit 120 ps, 0 of 2 miss), on tir_lane final
    corner SS, tir_top final, clocks propagated
    delay: pointer register clock pin to first stage data pin; rise, fall: arrival at the first stage less its clock arrival (ps)
    pointer    bit    delay     rise     fall  source -> first stage
    write_gray   0    123.7    396.7    392.7  u_ofifo.write_gray[0]$_DFF_P_ -> u_ofifo.u_write_ptr_sync.stage[0][0]$_DFF_P_
    write_gray   1    118.6    391.6    387.5  u_ofifo.write_gray[1]$_DFF_P_ -> u_ofifo.u_write_ptr_sync.stage[0][1]$_DFF_P_
    write_gray   2    122.2    394.8    390.9  u_ofifo.write_gray[2]$_DFF_P_ -> u_ofifo.u_write_ptr_sync.stage[0][2]$_DFF_P_
    write_gray   3    122.7    396.5    392.6  u_ofifo.write_gray[3]$_DFF_P_ -> u_ofifo.u_write_ptr_sync.stage[0][3]$_DFF_P_
    write_gray   4    124.9    398.4    394.4  u_ofifo.write_gray[4]$_DFF_P_ -> u_ofifo.u_write_ptr_sync.stage[0][4]$_DFF_P_
    write_gray   5    126.4    399.6    395.6  u_ofifo.write_gray[5]$_DFF_P_ -> u_ofifo.u_write_ptr_sync.stage[0][5]$_DFF_P_
    write_gray   6    120.1    393.2    389.2  u_ofifo.write_gray[6]$_DFF_P_ -> u_ofifo.u_write_ptr_sync.stage[0][6]$_DFF_P_
    write_gray   7    124.4    397.3    393.4  u_ofifo.write_gray[7]$_DFF_P_ -> u_ofifo.u_write_ptr_sync.stage[0][7]$_DFF_P_
    write_gray skew 12.1 ps
    read_gray    0    137.3   -136.3   -142.6  u_ofifo.read_gray[0]$_SDFFE_PP0P_ -> u_ofifo.u_read_ptr_sync.stage[0][0]$_DFF_P_
    read_gray    1    146.1   -127.4   -133.3  u_ofifo.read_gray[1]$_SDFFE_PP0P_ -> u_ofifo.u_read_ptr_sync.stage[0][1]$_DFF_P_
    read_gray    2    143.0   -130.7   -136.6  u_ofifo.read_gray[2]$_SDFFE_PP0P_ -> u_ofifo.u_read_ptr_sync.stage[0][2]$_DFF_P_
    read_gray    3    139.4   -134.5   -140.9  u_ofifo.read_gray[3]$_SDFFE_PP0P_ -> u_ofifo.u_read_ptr_sync.stage[0][3]$_DFF_P_
    read_gray    4    140.4   -133.4   -139.5  u_ofifo.read_gray[4]$_SDFFE_PP0P_ -> u_ofifo.u_read_ptr_sync.stage[0][4]$_DFF_P_
    read_gray    5    139.1   -134.7   -140.9  u_ofifo.read_gray[5]$_SDFFE_PP0P_ -> u_ofifo.u_read_ptr_sync.stage[0][5]$_DFF_P_
    read_gray    6    140.6   -134.0   -138.8  u_ofifo.read_gray[6]$_SDFFE_PP0P_ -> u_ofifo.u_read_ptr_sync.stage[0][6]$_DFF_P_
    read_gray    7    140.5   -135.3   -138.5  u_ofifo.read_gray[7]$_SDFFE_PP0P_ -> u_ofifo.u_read_ptr_sync.stage[0][7]$_DFF_P_
    read_gray  skew 15.2 ps
    corner FF, tir_top final, clocks propagated
    delay: pointer register clock pin to first stage data pin; rise, fall: arrival at the first stage less its clock arrival (ps)
    pointer    bit    delay     rise     fall  source -> first stage
    write_gray   0     56.3    243.3    242.8  u_ofifo.write_gray[0]$_DFF_P_ -> u_ofifo.u_write_ptr_sync.stage[0][0]$_DFF_P_
    write_gray   1     54.0    241.0    240.7  u_ofifo.write_gray[1]$_DFF_P_ -> u_ofifo.u_write_ptr_sync.stage[0][1]$_DFF_P_
    write_gray   2     55.6    242.6    242.2  u_ofifo.write_gray[2]$_DFF_P_ -> u_ofifo.u_write_ptr_sync.stage[0][2]$_DFF_P_
    write_gray   3     55.9    244.3    243.8  u_ofifo.write_gray[3]$_DFF_P_ -> u_ofifo.u_write_ptr_sync.stage[0][3]$_DFF_P_
    write_gray   4     56.9    244.9    244.3  u_ofifo.write_gray[4]$_DFF_P_ -> u_ofifo.u_write_ptr_sync.stage[0][4]$_DFF_P_
    write_gray   5     57.5    245.2    244.6  u_ofifo.write_gray[5]$_DFF_P_ -> u_ofifo.u_write_ptr_sync.stage[0][5]$_DFF_P_
    write_gray   6     54.8    240.2    239.9  u_ofifo.write_gray[6]$_DFF_P_ -> u_ofifo.u_write_ptr_sync.stage[0][6]$_DFF_P_
    write_gray   7     56.6    242.0    241.5  u_ofifo.write_gray[7]$_DFF_P_ -> u_ofifo.u_write_ptr_sync.stage[0][7]$_DFF_P_
    write_gray skew 5.3 ps
    read_gray    0     63.6   -124.0   -125.3  u_ofifo.read_gray[0]$_SDFFE_PP0P_ -> u_ofifo.u_read_ptr_sync.stage[0][0]$_DFF_P_
    read_gray    1     67.4   -120.5   -121.7  u_ofifo.read_gray[1]$_SDFFE_PP0P_ -> u_ofifo.u_read_ptr_sync.stage[0][1]$_DFF_P_
    read_gray    2     65.9   -122.3   -123.6  u_ofifo.read_gray[2]$_SDFFE_PP0P_ -> u_ofifo.u_read_ptr_sync.stage[0][2]$_DFF_P_
    read_gray    3     64.4   -123.9   -125.0  u_ofifo.read_gray[3]$_SDFFE_PP0P_ -> u_ofifo.u_read_ptr_sync.stage[0][3]$_DFF_P_
    read_gray    4     64.9   -123.4   -124.7  u_ofifo.read_gray[4]$_SDFFE_PP0P_ -> u_ofifo.u_read_ptr_sync.stage[0][4]$_DFF_P_
    read_gray    5     64.3   -124.0   -125.0  u_ofifo.read_gray[5]$_SDFFE_PP0P_ -> u_ofifo.u_read_ptr_sync.stage[0][5]$_DFF_P_
    read_gray    6     64.8   -123.8   -125.0  u_ofifo.read_gray[6]$_SDFFE_PP0P_ -> u_ofifo.u_read_ptr_sync.stage[0][6]$_DFF_P_
    read_gray    7     65.5   -124.4   -125.7  u_ofifo.read_gray[7]$_SDFFE_PP0P_ -> u_ofifo.u_read_ptr_sync.stage[0][7]$_DFF_P_
    read_gray  skew 5.2 ps
    PASS gray_delay_tir_top 146.1 ps at SS read_gray bit 1 (limit 470 ps, 0 of 32 miss), on tir_top final
    PASS gray_skew_tir_top 15.2 ps at SS read_gray (limit 120 ps, 0 of 4 miss), on tir_top final

Release 1.4
-----------

``make -k -j2 checks`` ran as a step of ``make_signoff_11`` (a clean clone of commit ac3af9e,
release 1.4), on the spare lane's and the metal top's final databases that the sign-off runs of
the same run judged. Every check passed. The lines below are the checks' own output, unedited.

::

    PASS channel_width 4.6 um at u_lane_0 to u_lane_1 (limit 10 um, 0 of 17 miss), on tir_top final
    PASS clock_insertion_acq_clk 110.2 ps at SS acq_clk (limit 350 ps, 0 of 2 miss), on tir_lane final, tir_top final
    PASS clock_insertion_core_clk 379.3 ps at SS core_clk (limit 595 ps, 0 of 2 miss), on tir_lane final, tir_top final
    PASS clock_insertion_lane_rclk 94.1 ps at SS lane_rclk_3 (limit 350 ps, 0 of 18 miss), on tir_lane final, tir_top final
    PASS clock_skew_acq_clk 57.8 ps at SS acq_clk (limit 80 ps, 0 of 2 miss), on tir_lane final, tir_top final
    PASS clock_skew_core_clk 64.7 ps at SS core_clk (limit 100 ps, 0 of 2 miss), on tir_lane final, tir_top final
    PASS clock_skew_lane_rclk 2.6 ps at FF lane_rclk (limit 80 ps, 0 of 18 miss), on tir_lane final, tir_top final
    PASS clock_trees 0 levels at SS, without a tree: none (limit 0 levels, 0 of 4 miss), on tir_lane final, tir_top final
    PASS flat_hold_func 12.8 ps at FF core_clk, u_packer.y_delay[1][68]$_DFF_P_/SI, 0 endpoints fail, total 0 ps (limit at least 0 ps, 0 of 2 miss), on tir_lane final, tir_top final, clocks propagated
    PASS flat_hold_shift 0.8 ps at FF core_clk, u_lane_0/u_fir.g_phase[7].partial_sum[1]$_DFF_P_/SI, 0 endpoints fail, total 0 ps (limit at least 0 ps, 0 of 2 miss), on tir_lane final, tir_top final, clocks propagated
    PASS flat_setup_func 23 ps at SS core_clk, u_lane_5/u_fir.g_phase[4].g_tap[0].product[27]$_DFF_P_/D, 0 endpoints fail, total 0 ps (limit at least 0 ps, 0 of 2 miss), on tir_lane final, tir_top final, clocks propagated
    PASS flat_setup_shift 28 ps at SS ring_clk, u_ring.u_node.channel_data[8]$_DFFE_PP_/D, 0 endpoints fail, total 0 ps (limit at least 0 ps, 0 of 2 miss), on tir_lane final, tir_top final, clocks propagated
    PASS gray_delay_tir_lane 123.6 ps at SS write_gray bit 3 (limit 470 ps, 0 of 8 miss), on tir_lane final
    PASS gray_delay_tir_top 143.4 ps at SS read_gray bit 1 (limit 470 ps, 0 of 32 miss), on tir_top final
    PASS gray_skew_tir_lane 12 ps at SS write_gray (limit 120 ps, 0 of 2 miss), on tir_lane final
    PASS gray_skew_tir_top 22.3 ps at SS read_gray (limit 120 ps, 0 of 4 miss), on tir_top final
    PASS latency_cycles 8 cycles at u_lane_0 to u_sum.y[54]$_DFF_P_ (limit 11 cycles, 0 of 8 miss), on tir_lane final, tir_top final
    PASS reset_unknown_outputs 0 outputs at in reset (limit 0 outputs, 0 of 4 miss), on RTL, netlists tir_lane final and tir_top final
    PASS scan_broken_chains 0 chains at tir_lane, chains all shift (limit 0 chains, 0 of 2 miss), on tir_lane final, netlists tir_lane final and tir_top final
    PASS scan_unchained_flops 0 flops at tir_lane, 3865 of 3865 scan flops in working chains (limit 0 flops, 0 of 2 miss), on tir_lane final, netlists tir_lane final and tir_top final
    PASS slvt_share 18.4 % at tir_lane, 4097 of 22256 cells (limit 32 %, 0 of 3 miss), on tir_lane final, tir_top final

The seed sweeps of the same run (``make bench-sweeps`` on release 1.4's bench) printed::

    reset_core passed for seeds 1 2 3 4 5 6 7 8
    reset_lane passed for seeds 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15 16 17 18 19 20 21 22 23 24

The own checks' bad-input cases of the same run (``make checks-cases``, on the spare lane and the
metal top) each failed their check as expected::

    sync_stage_far: case fails gray_skew_tir_lane as expected
    sum_registers_far: case fails flat_setup_func as expected
    rclk_branch_delayed: case fails clock_skew_lane_rclk as expected
    lane_0_delayed: case fails latency_cycles as expected
    lane_4_east: case fails channel_width as expected
    lane_gates_slvt: case fails slvt_share as expected
    acq_valid_holds: case fails reset_unknown_outputs as expected
    spare_flop_drives_ready: case fails reset_unknown_outputs as expected
    chain_2_cut: case fails scan_broken_chains as expected
    chain_2_cut: case fails scan_unchained_flops as expected
    flop_named_spare: case fails scan_unchained_flops as expected

The hand-off cross-check (``make handoff-cases``, on the spare lane's and the metal top's views)
rejected each of its bad views::

    lane_def_pin_layer: rejected with 'FAIL tir_lane lef-def: layer differs: rx_valid'
    lane_lef_pin_renamed: rejected with 'FAIL tir_lane lef-def: only in LEF: ring_in_vld; only in DEF: ring_in_valid'
    lane_lef_supply_use: rejected with 'FAIL tir_lane lib_ss-lef: supply kind differs: VSS'
    lane_lib_ff_removed: rejected with 'FAIL tir_lane lib_ff-lef: cannot read'
    lane_lib_tt_pin_missing: rejected with 'FAIL tir_lane lib_tt-lef: only in LEF: dsk_seen'
    manifest_no_lvs: rejected with 'report.json: no LVS verdict'
    top_lef_direction: rejected with 'FAIL tir_top lef-def: direction differs: acq_valid'
    top_lef_outline: rejected with 'FAIL tir_top lef-def: outline'
    top_lef_pin_moved: rejected with 'FAIL tir_top lef-def: shape differs: acq_clk'
    top_lef_truncated: rejected with 'tir_top.lef: ends inside MACRO tir_top'
    top_lib_ss_bus_range: rejected with 'FAIL tir_top lib_ss-lef: only in Liberty: ring_in_data[48]'

The proofs of the clip count passed: release 1.2's on release 1.2's RTL, which failed on its two
bad copies (``make eco-proof eco-proof-cases``, ``saturation`` on ``count_saturated`` and
``priority`` on ``sticky_set``), and release 1.4's gated count on release 1.4's RTL, which failed
on its six bad copies on the assertion that each names (``make metal-proof metal-proof-cases``:
``ungated``, ``run_late`` and ``sticky_only`` on ``count_gated``, ``count_only`` on
``sticky_gated``, ``saturation`` on ``count_saturated``, ``priority`` on ``sticky_set``).

Gray pointer report
~~~~~~~~~~~~~~~~~~~

The report of ``make check-gray`` for each routed database, as written by
``scripts/gray_report.tcl``. Delay runs from the pointer register's clock pin to the first
synchronizer stage's data pin; skew is the spread of the bits' arrivals at their first stages.

Lane (the spare lane, ``tir_lane`` final)::

    corner SS, tir_lane final, clocks propagated
    delay: pointer register clock pin to first stage data pin; rise, fall: arrival at the first stage less its clock arrival (ps)
    pointer    bit    delay     rise     fall  source -> first stage
    write_gray   0    116.6     32.0     26.9  u_ebuf.write_gray[0]$_DFFE_PP_ -> u_ebuf.u_write_gray_sync.stage[0][0]$_DFF_P_
    write_gray   1    120.1     35.3     30.2  u_ebuf.write_gray[1]$_DFFE_PP_ -> u_ebuf.u_write_gray_sync.stage[0][1]$_DFF_P_
    write_gray   2    118.7     34.1     29.0  u_ebuf.write_gray[2]$_DFFE_PP_ -> u_ebuf.u_write_gray_sync.stage[0][2]$_DFF_P_
    write_gray   3    123.6     38.9     35.0  u_ebuf.write_gray[3]$_DFFE_PP_ -> u_ebuf.u_write_gray_sync.stage[0][3]$_DFF_P_
    write_gray skew 12.0 ps
    corner FF, tir_lane final, clocks propagated
    delay: pointer register clock pin to first stage data pin; rise, fall: arrival at the first stage less its clock arrival (ps)
    pointer    bit    delay     rise     fall  source -> first stage
    write_gray   0     54.2      1.2      0.9  u_ebuf.write_gray[0]$_DFFE_PP_ -> u_ebuf.u_write_gray_sync.stage[0][0]$_DFF_P_
    write_gray   1     55.8      2.5      2.1  u_ebuf.write_gray[1]$_DFFE_PP_ -> u_ebuf.u_write_gray_sync.stage[0][1]$_DFF_P_
    write_gray   2     55.1      2.1      1.8  u_ebuf.write_gray[2]$_DFFE_PP_ -> u_ebuf.u_write_gray_sync.stage[0][2]$_DFF_P_
    write_gray   3     58.3      5.2      4.5  u_ebuf.write_gray[3]$_DFFE_PP_ -> u_ebuf.u_write_gray_sync.stage[0][3]$_DFF_P_
    write_gray skew 4.3 ps
    PASS gray_delay_tir_lane 123.6 ps at SS write_gray bit 3 (limit 470 ps, 0 of 8 miss), on tir_lane final
    PASS gray_skew_tir_lane 12 ps at SS write_gray (limit 120 ps, 0 of 2 miss), on tir_lane final

Top (the metal top, ``tir_top`` final)::

    corner SS, tir_top final, clocks propagated
    delay: pointer register clock pin to first stage data pin; rise, fall: arrival at the first stage less its clock arrival (ps)
    pointer    bit    delay     rise     fall  source -> first stage
    write_gray   0    122.2    390.9    386.9  u_ofifo.write_gray[0]$_DFF_P_ -> u_ofifo.u_write_ptr_sync.stage[0][0]$_DFF_P_
    write_gray   1    124.8    393.6    389.6  u_ofifo.write_gray[1]$_DFF_P_ -> u_ofifo.u_write_ptr_sync.stage[0][1]$_DFF_P_
    write_gray   2    122.3    390.6    386.5  u_ofifo.write_gray[2]$_DFF_P_ -> u_ofifo.u_write_ptr_sync.stage[0][2]$_DFF_P_
    write_gray   3    126.5    395.1    391.2  u_ofifo.write_gray[3]$_DFF_P_ -> u_ofifo.u_write_ptr_sync.stage[0][3]$_DFF_P_
    write_gray   4    121.9    390.4    386.3  u_ofifo.write_gray[4]$_DFF_P_ -> u_ofifo.u_write_ptr_sync.stage[0][4]$_DFF_P_
    write_gray   5    126.5    395.1    391.3  u_ofifo.write_gray[5]$_DFF_P_ -> u_ofifo.u_write_ptr_sync.stage[0][5]$_DFF_P_
    write_gray   6    118.7    388.0    384.0  u_ofifo.write_gray[6]$_DFF_P_ -> u_ofifo.u_write_ptr_sync.stage[0][6]$_DFF_P_
    write_gray   7    118.3    387.6    383.6  u_ofifo.write_gray[7]$_DFF_P_ -> u_ofifo.u_write_ptr_sync.stage[0][7]$_DFF_P_
    write_gray skew 11.5 ps
    read_gray    0    133.0   -136.1   -142.6  u_ofifo.read_gray[0]$_SDFFE_PP0P_ -> u_ofifo.u_read_ptr_sync.stage[0][0]$_DFF_P_
    read_gray    1    143.4   -125.4   -130.4  u_ofifo.read_gray[1]$_SDFFE_PP0P_ -> u_ofifo.u_read_ptr_sync.stage[0][1]$_DFF_P_
    read_gray    2    134.0   -135.0   -141.3  u_ofifo.read_gray[2]$_SDFFE_PP0P_ -> u_ofifo.u_read_ptr_sync.stage[0][2]$_DFF_P_
    read_gray    3    128.8   -140.1   -145.7  u_ofifo.read_gray[3]$_SDFFE_PP0P_ -> u_ofifo.u_read_ptr_sync.stage[0][3]$_DFF_P_
    read_gray    4    127.1   -141.9   -147.8  u_ofifo.read_gray[4]$_SDFFE_PP0P_ -> u_ofifo.u_read_ptr_sync.stage[0][4]$_DFF_P_
    read_gray    5    129.0   -139.5   -145.0  u_ofifo.read_gray[5]$_SDFFE_PP0P_ -> u_ofifo.u_read_ptr_sync.stage[0][5]$_DFF_P_
    read_gray    6    134.8   -133.5   -139.0  u_ofifo.read_gray[6]$_SDFFE_PP0P_ -> u_ofifo.u_read_ptr_sync.stage[0][6]$_DFF_P_
    read_gray    7    133.5   -135.5   -139.2  u_ofifo.read_gray[7]$_SDFFE_PP0P_ -> u_ofifo.u_read_ptr_sync.stage[0][7]$_DFF_P_
    read_gray  skew 22.3 ps
    corner FF, tir_top final, clocks propagated
    delay: pointer register clock pin to first stage data pin; rise, fall: arrival at the first stage less its clock arrival (ps)
    pointer    bit    delay     rise     fall  source -> first stage
    write_gray   0     55.5    230.4    230.0  u_ofifo.write_gray[0]$_DFF_P_ -> u_ofifo.u_write_ptr_sync.stage[0][0]$_DFF_P_
    write_gray   1     56.6    231.6    231.1  u_ofifo.write_gray[1]$_DFF_P_ -> u_ofifo.u_write_ptr_sync.stage[0][1]$_DFF_P_
    write_gray   2     55.5    229.9    229.5  u_ofifo.write_gray[2]$_DFF_P_ -> u_ofifo.u_write_ptr_sync.stage[0][2]$_DFF_P_
    write_gray   3     57.4    232.2    231.6  u_ofifo.write_gray[3]$_DFF_P_ -> u_ofifo.u_write_ptr_sync.stage[0][3]$_DFF_P_
    write_gray   4     55.3    230.1    229.7  u_ofifo.write_gray[4]$_DFF_P_ -> u_ofifo.u_write_ptr_sync.stage[0][4]$_DFF_P_
    write_gray   5     57.5    232.7    232.1  u_ofifo.write_gray[5]$_DFF_P_ -> u_ofifo.u_write_ptr_sync.stage[0][5]$_DFF_P_
    write_gray   6     54.1    230.2    229.9  u_ofifo.write_gray[6]$_DFF_P_ -> u_ofifo.u_write_ptr_sync.stage[0][6]$_DFF_P_
    write_gray   7     53.9    230.0    229.7  u_ofifo.write_gray[7]$_DFF_P_ -> u_ofifo.u_write_ptr_sync.stage[0][7]$_DFF_P_
    write_gray skew 3.2 ps
    read_gray    0     62.0   -113.2   -114.2  u_ofifo.read_gray[0]$_SDFFE_PP0P_ -> u_ofifo.u_read_ptr_sync.stage[0][0]$_DFF_P_
    read_gray    1     66.5   -108.5   -109.8  u_ofifo.read_gray[1]$_SDFFE_PP0P_ -> u_ofifo.u_read_ptr_sync.stage[0][1]$_DFF_P_
    read_gray    2     62.4   -112.7   -113.6  u_ofifo.read_gray[2]$_SDFFE_PP0P_ -> u_ofifo.u_read_ptr_sync.stage[0][2]$_DFF_P_
    read_gray    3     60.1   -115.0   -116.1  u_ofifo.read_gray[3]$_SDFFE_PP0P_ -> u_ofifo.u_read_ptr_sync.stage[0][3]$_DFF_P_
    read_gray    4     59.1   -116.1   -116.8  u_ofifo.read_gray[4]$_SDFFE_PP0P_ -> u_ofifo.u_read_ptr_sync.stage[0][4]$_DFF_P_
    read_gray    5     60.2   -115.4   -116.5  u_ofifo.read_gray[5]$_SDFFE_PP0P_ -> u_ofifo.u_read_ptr_sync.stage[0][5]$_DFF_P_
    read_gray    6     62.6   -112.3   -113.4  u_ofifo.read_gray[6]$_SDFFE_PP0P_ -> u_ofifo.u_read_ptr_sync.stage[0][6]$_DFF_P_
    read_gray    7     62.9   -113.0   -114.2  u_ofifo.read_gray[7]$_SDFFE_PP0P_ -> u_ofifo.u_read_ptr_sync.stage[0][7]$_DFF_P_
    read_gray  skew 8.3 ps
    PASS gray_delay_tir_top 143.4 ps at SS read_gray bit 1 (limit 470 ps, 0 of 32 miss), on tir_top final
    PASS gray_skew_tir_top 22.3 ps at SS read_gray (limit 120 ps, 0 of 4 miss), on tir_top final

