#!/usr/bin/env python3
"""Register banks of release 2.0, their activity on the workload and release 2.1's choice.

  banks.py monitor > MONITOR.sv
  banks.py table LOG > lp2/banks.csv

The monitor binds lp2/activity/bank_count.sv to every bank below, and LOG is
the workload run's log with it (lp2/activity/activity.mk runs both steps).
"""

import csv
import sys

# clock frequencies against clk_sys, for the register power of other domains
CLOCKS = {
    "clk_sys": ("eyrie_frm_tb.dut.clk_sys", 1.0),
    "clk_cfg": ("eyrie_frm_tb.dut.clk_cfg_root", 0.5),
    "clk_tx": ("eyrie_frm_tb.dut.clk_tx", 0.6),
    "clk_rx": ("eyrie_frm_tb.dut.clk_rx", 0.6),
}
FLOP_UW = 3.6
RUN = "the workload run (+test=workload +seed=1) on release 2.0's RTL"

MODULES = {
    "u_clkrst": "frm_clkrst",
    "u_cfg_axil": "frm_cfg_axil",
    "u_regs": "frm_regs",
    "u_tx.u_tx_ingress": "frm_tx_ingress",
    "u_tx.u_tx_encap": "frm_tx_encap",
    "u_tx.u_tx_mapper": "frm_tx_mapper",
    "u_tx.u_tx_buffer": "frm_tx_buffer",
    "u_tx.u_tx_port": "frm_tx_port",
    "u_rx.u_rx_port": "frm_rx_port",
    "u_rx.u_rx_buffer": "frm_rx_buffer",
    "u_rx.u_rx_delin": "frm_rx_delin",
    "u_rx.u_rx_descramble": "frm_rx_descramble",
    "u_rx.u_rx_reasm": "frm_rx_reasm",
    "u_rx.u_pkt_buffer": "frm_pkt_buffer",
    "u_rx.u_rx_egress": "frm_rx_egress",
}

REASONS = {
    "clock": "divider and clock roots",
    "toggle": "clock-activity monitor toggle flop",
    "sync": "synchronizer",
    "reset": "reset synchronizer",
    "control": "clock control",
    "pointer": "buffer pointer or Gray count",
    "valid": "stage valid flag",
    "fsm": "state machine",
    "small": "under eight bits",
    "domain": "other clock domain",
    "capture": "SRAM read capture, left on the read clock",
    "gated": "behind a gate today",
}

# Release 2.1's enables, as frm_clock_gate instances name them
ENABLES = {
    "regs.count": "counter_event[k] | ~counter_rst_n",
    "ingress.head": "head_load",
    "ingress.spare": "ready_q",
    "ingress.beats": "take",
    "encap.stage": "advance",
    "encap.carry": "advance & scrambled_valid_q",
    "encap.history": "~rst_n | ~buffer_run | (advance & built_valid_q & ~built_idle_q)",
    "mapper.count": "~rst_n | ~buffer_run | word_write",
    "mapper.profile": "word_write & (remaining_q == 0)",
    "rxbuf.count": "~rst_n | clear | start_released | start_partial | read_enable",
    "delin.current": "in_valid",
    "delin.check": "cur_valid_q & ((in_valid & (~cur_empty_q | recheck_q)) | flush | early_possible)",
    "delin.pointer": "~rst_n | b_valid_q",
    "delin.output": "b_valid_q & ~clear",
    "descramble.s1": "in_valid & ~clear",
    "descramble.history": "~rst_n | s1_valid_q",
    "descramble.output": "s1_valid_q & ~clear",
    "reasm.held": "pay_valid",
    "reasm.words": "~rst_n | start | frame_word",
    "reasm.frame": "start",
    "reasm.emit": "emit",
    "reasm.closed": "closing",
    "pkt.data": "data_load (egress flight_valid_q[1])",
    "egress.count": "~rst_n | frame_open | (desc_valid & ~sys_quiesce_req)",
    "egress.length": "~rst_n | (~frame_open & desc_valid & ~sys_quiesce_req)",
    "egress.fifo": "arrive & (fifo_write_q == i)",
    "egress.output": "~rst_n | ~fifo_empty | arrive",
    "egress.user": "~rst_n | ((~fifo_empty | arrive) & out_first_q)",
}

# instance | register | bits | clock | reset | change terms | decision
# A register NAME[N] stands for N array entries or generate instances. The
# change terms follow each bank's if-chain; "every cycle" is a bank with no
# hold, and "hold" names an enable that release 2.0 already has.
BANKS = """
u_clkrst | divider_run_q | 1 | clk_sys | async | reset; every cycle | control
u_clkrst | divider_q | 1 | clk_sys | none | every cycle | clock
u_clkrst | cfg_phase_q | 1 | clk_sys | none | every cycle | clock
u_clkrst.u_cfg_clock_reset | chain_q | 2 | clk_sys | async | reset; every cycle | reset
u_clkrst.u_sys_port_reset | chain_q | 2 | clk_sys | async | reset; every cycle | reset
u_clkrst.u_sys_reset | chain_q | 2 | clk_sys | async | reset; every cycle | reset
u_clkrst.u_cfg_reset | chain_q | 2 | clk_cfg | async | reset; every cycle | reset
u_clkrst.u_tx_port_reset | chain_q | 2 | clk_tx | async | reset; every cycle | reset
u_clkrst.u_tx_reset | chain_q | 2 | clk_tx | async | reset; every cycle | reset
u_clkrst.u_rx_port_reset | chain_q | 2 | clk_rx | async | reset; every cycle | reset
u_clkrst.u_rx_reset | chain_q | 2 | clk_rx | async | reset; every cycle | reset
u_clkrst.u_sys_rx_reset | chain_q | 2 | clk_rx | async | reset; every cycle | reset
u_clkrst.u_tx_stop_sync | stage1_q | 1 | clk_sys | async | reset; every cycle | sync
u_clkrst.u_tx_stop_sync | stage2_q | 1 | clk_sys | async | reset; every cycle | sync
u_clkrst | rx_loss_q | 1 | clk_sys | async | reset; every cycle | control
u_clkrst | rx_loss_count_q | 5 | clk_sys | async | reset; clear ~rx_loss_q or rx_clock_lost; advance ~rx_loss_done | control
u_clkrst.u_monitor_tx | toggle_q | 1 | clk_tx | async | reset; every cycle | toggle
u_clkrst.u_monitor_tx.u_toggle_sync | stage1_q | 1 | clk_sys | async | reset; every cycle | sync
u_clkrst.u_monitor_tx.u_toggle_sync | stage2_q | 1 | clk_sys | async | reset; every cycle | sync
u_clkrst.u_monitor_tx | toggle_last_q | 1 | clk_sys | async | reset; every cycle | control
u_clkrst.u_monitor_tx | quiet_count_q | 4 | clk_sys | async | reset; clear toggled; advance ~quiet_full | control
u_clkrst.u_monitor_tx | run_count_q | 4 | clk_sys | async | reset; clear ~steady; advance steady | control
u_clkrst.u_monitor_tx | active_q | 1 | clk_sys | async | reset; every cycle | control
u_clkrst.u_monitor_rx | toggle_q | 1 | clk_rx | async | reset; every cycle | toggle
u_clkrst.u_monitor_rx.u_toggle_sync | stage1_q | 1 | clk_sys | async | reset; every cycle | sync
u_clkrst.u_monitor_rx.u_toggle_sync | stage2_q | 1 | clk_sys | async | reset; every cycle | sync
u_clkrst.u_monitor_rx | toggle_last_q | 1 | clk_sys | async | reset; every cycle | control
u_clkrst.u_monitor_rx | quiet_count_q | 4 | clk_sys | async | reset; clear toggled; advance ~quiet_full | control
u_clkrst.u_monitor_rx | run_count_q | 4 | clk_sys | async | reset; clear ~steady; advance steady | control
u_clkrst.u_monitor_rx | active_q | 1 | clk_sys | async | reset; every cycle | control
u_cfg_axil | aw_full_q | 1 | clk_cfg | async | reset; aw_take; b_done | domain
u_cfg_axil | w_full_q | 1 | clk_cfg | async | reset; w_take; b_done | domain
u_cfg_axil | b_valid_q | 1 | clk_cfg | async | reset; reg_write; b_done | domain
u_cfg_axil | b_error_q | 1 | clk_cfg | async | reset; hold reg_write | domain
u_cfg_axil | aw_address_q | 12 | clk_cfg | none | hold aw_take | domain
u_cfg_axil | w_data_q | 32 | clk_cfg | none | hold w_take | domain
u_cfg_axil | w_strobe_q | 4 | clk_cfg | none | hold w_take | domain
u_cfg_axil | ar_full_q | 1 | clk_cfg | async | reset; ar_take; r_done | domain
u_cfg_axil | r_valid_q | 1 | clk_cfg | async | reset; reg_read; r_done | domain
u_cfg_axil | r_error_q | 1 | clk_cfg | async | reset; hold reg_read | domain
u_cfg_axil | ar_address_q | 12 | clk_cfg | none | hold ar_take | domain
u_cfg_axil | r_data_q | 32 | clk_cfg | none | hold reg_read | domain
u_regs | status_q | 5 | clk_sys | async | reset; hold hold_load | small
u_regs | streams_quiet_q | 1 | clk_sys | async | reset; hold hold_load | small
u_regs | quiesce_q | 1 | clk_cfg | async | reset; pulse end; CTRL write | domain
u_regs | pulse_q | 3 | clk_cfg | async | reset; pulse end; reset request | domain
u_regs | pulse_count_q[3] | 12 | clk_cfg | async | reset; advance pulse_q | domain
u_regs | tx_profile_q | 4 | clk_cfg | async | reset; hold TX_PROFILE write | domain
u_regs | g_profile[12].words_q | 96 | clk_cfg | async | reset; hold PROFILE write | gated
u_regs.u_counter_reset | chain_q | 1 | clk_sys | async | reset; every cycle | reset
u_regs | count_q[16] | 512 | clk_sys | async | reset; every cycle (count plus its event) | gate regs.count
u_regs | snapshot_q[16] | 512 | clk_sys | async | reset; hold snapshot write | gated
u_tx.u_tx_ingress.u_reset | chain_q | 1 | clk_sys | async | reset; every cycle | reset
u_tx.u_tx_ingress | ready_q | 1 | clk_sys | async | reset; every cycle | valid
u_tx.u_tx_ingress | stream_open_q | 1 | clk_sys | async | reset; every cycle | small
u_tx.u_tx_ingress | quiet_q | 1 | clk_sys | async | reset; every cycle | small
u_tx.u_tx_ingress | head_valid_q | 1 | clk_sys | async | reset; hold head_load | valid
u_tx.u_tx_ingress | spare_valid_q | 1 | clk_sys | async | reset; every cycle | valid
u_tx.u_tx_ingress | head_data_q | 64 | clk_sys | none | hold head_load | gate ingress.head
u_tx.u_tx_ingress | head_keep_q | 8 | clk_sys | none | hold head_load | gate ingress.head
u_tx.u_tx_ingress | head_last_q | 1 | clk_sys | none | hold head_load | small
u_tx.u_tx_ingress | head_user_q | 11 | clk_sys | none | hold head_load | gate ingress.head
u_tx.u_tx_ingress | spare_data_q | 64 | clk_sys | none | hold ready_q | gate ingress.spare
u_tx.u_tx_ingress | spare_keep_q | 8 | clk_sys | none | hold ready_q | gate ingress.spare
u_tx.u_tx_ingress | spare_last_q | 1 | clk_sys | none | hold ready_q | small
u_tx.u_tx_ingress | spare_user_q | 11 | clk_sys | none | hold ready_q | gate ingress.spare
u_tx.u_tx_ingress | state_q | 2 | clk_sys | async | reset; discard, take, flush ~buffer_run | fsm
u_tx.u_tx_ingress | beats_left_q | 8 | clk_sys | none | hold take | gate ingress.beats
u_tx.u_tx_ingress | last_lane_q | 3 | clk_sys | none | hold take & beat_first | small
u_tx.u_tx_ingress | frames_q | 1 | clk_sys | async | reset; every cycle | small
u_tx.u_tx_ingress | drop_length_q | 1 | clk_sys | async | reset; every cycle | small
u_tx.u_tx_encap.u_reset | chain_q | 1 | clk_sys | async | reset; every cycle | reset
u_tx.u_tx_encap | in_frame_q | 1 | clk_sys | async | reset; clear ~buffer_run; advance | fsm
u_tx.u_tx_encap | fill_left_q | 8 | clk_sys | async | reset; clear ~buffer_run; advance & ~in_frame_q & ~fill_done | fsm
u_tx.u_tx_encap | built_valid_q | 1 | clk_sys | async | reset; clear ~buffer_run; advance | valid
u_tx.u_tx_encap | built_header_q | 1 | clk_sys | none | hold advance | small
u_tx.u_tx_encap | built_idle_q | 1 | clk_sys | none | hold advance | small
u_tx.u_tx_encap | built_last_q | 1 | clk_sys | none | hold advance | small
u_tx.u_tx_encap | built_lanes_q | 3 | clk_sys | none | hold advance | small
u_tx.u_tx_encap | built_data_q | 64 | clk_sys | none | hold advance | gate encap.stage
u_tx.u_tx_encap | history_q | 43 | clk_sys | async | reset; clear ~buffer_run; advance & built_valid_q & ~built_idle_q | gate encap.history
u_tx.u_tx_encap | scrambled_valid_q | 1 | clk_sys | async | reset; clear ~buffer_run; advance | valid
u_tx.u_tx_encap | scrambled_header_q | 1 | clk_sys | none | hold advance | small
u_tx.u_tx_encap | scrambled_idle_q | 1 | clk_sys | none | hold advance | small
u_tx.u_tx_encap | scrambled_last_q | 1 | clk_sys | none | hold advance | small
u_tx.u_tx_encap | scrambled_lanes_q | 3 | clk_sys | none | hold advance | small
u_tx.u_tx_encap | scrambled_data_q | 64 | clk_sys | none | hold advance | gate encap.stage
u_tx.u_tx_encap | offset_q | 3 | clk_sys | async | reset; clear ~buffer_run; advance & scrambled_valid_q | small
u_tx.u_tx_encap | late_q | 1 | clk_sys | async | reset; clear ~buffer_run; advance & scrambled_valid_q | small
u_tx.u_tx_encap | out_valid_q | 1 | clk_sys | async | reset; clear ~buffer_run; advance | valid
u_tx.u_tx_encap | out_data_q | 64 | clk_sys | none | hold advance | gate encap.stage
u_tx.u_tx_encap | out_start_q | 1 | clk_sys | none | hold advance | small
u_tx.u_tx_encap | out_open_q | 1 | clk_sys | none | hold advance | small
u_tx.u_tx_encap | out_unconfirmed_q | 1 | clk_sys | none | hold advance | small
u_tx.u_tx_encap | carry_q | 56 | clk_sys | none | hold advance & scrambled_valid_q | gate encap.carry
u_tx.u_tx_mapper.u_reset | chain_q | 1 | clk_sys | async | reset; every cycle | reset
u_tx.u_tx_mapper | remaining_q | 8 | clk_sys | async | reset; clear ~buffer_run; advance word_write | gate mapper.count
u_tx.u_tx_mapper | starts_q | 5 | clk_sys | async | reset; clear ~buffer_run; advance word_write | small
u_tx.u_tx_mapper | carried_q | 2 | clk_sys | async | reset; clear ~buffer_run; advance word_write & closing | small
u_tx.u_tx_mapper | codeword_q | 1 | clk_sys | async | reset; every cycle | small
u_tx.u_tx_mapper | words_q | 8 | clk_sys | none | hold word_write & (remaining_q == 0) | gate mapper.profile
u_tx.u_tx_mapper | profile_q | 4 | clk_sys | none | hold word_write & (remaining_q == 0) | small
u_tx.u_tx_buffer.u_reset | chain_q | 1 | clk_sys | async | reset; every cycle | reset
u_tx.u_tx_buffer.u_tx_reset_sync | stage1_q | 1 | clk_sys | async | reset; every cycle | sync
u_tx.u_tx_buffer.u_tx_reset_sync | stage2_q | 1 | clk_sys | async | reset; every cycle | sync
u_tx.u_tx_buffer.u_tx_cleared_sync | stage1_q | 1 | clk_sys | async | reset; every cycle | sync
u_tx.u_tx_buffer.u_tx_cleared_sync | stage2_q | 1 | clk_sys | async | reset; every cycle | sync
u_tx.u_tx_buffer.u_read_sync | stage1_q | 10 | clk_sys | async | reset; every cycle | sync
u_tx.u_tx_buffer.u_read_sync | stage2_q | 10 | clk_sys | async | reset; every cycle | sync
u_tx.u_tx_buffer.u_done_sync | stage1_q | 4 | clk_sys | async | reset; every cycle | sync
u_tx.u_tx_buffer.u_done_sync | stage2_q | 4 | clk_sys | async | reset; every cycle | sync
u_tx.u_tx_buffer | sys_state_q | 3 | clk_sys | async | reset; every cycle | fsm
u_tx.u_tx_buffer | held_q | 1 | clk_sys | async | reset; every cycle | fsm
u_tx.u_tx_buffer | tx_ran_q | 1 | clk_sys | async | reset; every cycle | small
u_tx.u_tx_buffer | read_seen_q | 10 | clk_sys | async | reset; every cycle | pointer
u_tx.u_tx_buffer | done_seen_q | 4 | clk_sys | async | reset; every cycle | pointer
u_tx.u_tx_buffer | write_q | 10 | clk_sys | async | reset; clear ~buffer_run; advance word_write | pointer
u_tx.u_tx_buffer | put_q | 4 | clk_sys | async | reset; every cycle (flush walk, hold clear) | pointer
u_tx.u_tx_buffer | put_gray_q | 4 | clk_sys | none | hold SYS_RUN; clear at release | pointer
u_tx.u_tx_buffer | g_entry[8].value_q | 152 | clk_sys | none | hold descriptor_write to the entry | gated
u_tx.u_tx_buffer | count_q | 7 | clk_sys | async | reset; restart at flush; advance in SYS_COUNT | small
u_tx.u_tx_buffer | first_carried_q | 2 | clk_sys | async | reset; restart at flush; advance in SYS_COUNT | small
u_tx.u_tx_buffer | drop_flush_q | 1 | clk_sys | async | reset; every cycle | small
u_tx.u_tx_buffer | flush_frames_q | 7 | clk_sys | async | reset; every cycle | small
u_tx.u_tx_buffer.u_ram_lo | read_pending_q | 1 | clk_tx | none | every cycle | domain
u_tx.u_tx_buffer.u_ram_lo | read_data_q | 32 | clk_tx | none | hold read_pending_q | capture
u_tx.u_tx_buffer.u_ram_hi | read_pending_q | 1 | clk_tx | none | every cycle | domain
u_tx.u_tx_buffer.u_ram_hi | read_data_q | 32 | clk_tx | none | hold read_pending_q | capture
u_tx.u_tx_buffer.u_held_sync | stage1_q | 1 | clk_tx | async | reset; every cycle | sync
u_tx.u_tx_buffer.u_held_sync | stage2_q | 1 | clk_tx | async | reset; every cycle | sync
u_tx.u_tx_buffer.u_put_sync | stage1_q | 4 | clk_tx | async | reset; every cycle | sync
u_tx.u_tx_buffer.u_put_sync | stage2_q | 4 | clk_tx | async | reset; every cycle | sync
u_tx.u_tx_buffer | tx_state_q | 2 | clk_tx | async | reset; every cycle | fsm
u_tx.u_tx_buffer | tx_cleared_q | 1 | clk_tx | async | reset; every cycle | fsm
u_tx.u_tx_buffer | address_q | 10 | clk_tx | async | reset; clear read_held; advance fetch_hi | pointer
u_tx.u_tx_buffer | done_q | 4 | clk_tx | async | reset; clear read_held; advance codeword_done | pointer
u_tx.u_tx_buffer | read_gray_q | 10 | clk_tx | none | hold TX_RUN; clear in TX_HOLD | pointer
u_tx.u_tx_buffer | done_gray_q | 4 | clk_tx | none | hold TX_RUN; clear in TX_HOLD | pointer
u_tx.u_tx_port.u_stop_sync | stage1_q | 1 | clk_tx | async | reset; every cycle | sync
u_tx.u_tx_port.u_stop_sync | stage2_q | 1 | clk_tx | async | reset; every cycle | sync
u_tx.u_tx_port | remaining_q | 9 | clk_tx | async | reset; every cycle (start, accept) | domain
u_tx.u_tx_port | profile_q | 4 | clk_tx | async | reset; hold start | domain
u_tx.u_tx_port | stop_ack_q | 1 | clk_tx | async | reset; every cycle | control
u_tx.u_tx_port | valid_q | 1 | clk_tx | async | reset; every cycle | valid
u_tx.u_tx_port | last_q | 1 | clk_tx | async | reset; every cycle | domain
u_tx.u_tx_port | from_buffer_q | 1 | clk_tx | async | reset; every cycle | domain
u_tx.u_tx_port | pending_q | 2 | clk_tx | async | reset; clear read_held; every cycle | domain
u_rx.u_rx_port | start_q | 1 | clk_rx | async | reset; hold mrx_valid | domain
u_rx.u_rx_port | half_q | 1 | clk_rx | async | reset; clear ~active; word_valid | domain
u_rx.u_rx_port | open_q | 1 | clk_rx | async | reset; clear ~active; word_valid | domain
u_rx.u_rx_port | count_q | 8 | clk_rx | async | reset; clear ~active; word_valid | domain
u_rx.u_rx_port | skip_q | 1 | clk_rx | async | reset; clear ~active; word_valid | domain
u_rx.u_rx_port | overflow_q | 1 | clk_rx | async | reset; clear ~active; word_valid | domain
u_rx.u_rx_port | long_q | 1 | clk_rx | async | reset; clear ~active; word_valid | domain
u_rx.u_rx_port | gap_q | 1 | clk_rx | async | reset; clear ~active; word_valid & mrx_last | domain
u_rx.u_rx_port | low_q | 32 | clk_rx | none | hold word_valid | domain
u_rx.u_rx_port | overflow_gray_q | 2 | clk_rx | async | reset; advance take & overflow_first | pointer
u_rx.u_rx_port | write_valid_q | 1 | clk_rx | async | reset; every cycle | valid
u_rx.u_rx_port | desc_valid_q | 1 | clk_rx | async | reset; every cycle | valid
u_rx.u_rx_port | write_data_q | 64 | clk_rx | none | every cycle | domain
u_rx.u_rx_port | desc_length_q | 8 | clk_rx | none | every cycle | domain
u_rx.u_rx_port | desc_bad_q | 1 | clk_rx | none | every cycle | domain
u_rx.u_rx_buffer.u_ready_sync | stage1_q | 1 | clk_rx | async | reset; every cycle | sync
u_rx.u_rx_buffer.u_ready_sync | stage2_q | 1 | clk_rx | async | reset; every cycle | sync
u_rx.u_rx_buffer.u_read_sync | stage1_q | 10 | clk_rx | async | reset; every cycle | sync
u_rx.u_rx_buffer.u_read_sync | stage2_q | 10 | clk_rx | async | reset; every cycle | sync
u_rx.u_rx_buffer.u_desc_read_sync | stage1_q | 5 | clk_rx | async | reset; every cycle | sync
u_rx.u_rx_buffer.u_desc_read_sync | stage2_q | 5 | clk_rx | async | reset; every cycle | sync
u_rx.u_rx_buffer | write_pointer_q | 10 | clk_rx | async | reset; clear ~rx_active; every cycle | pointer
u_rx.u_rx_buffer | write_gray_q | 10 | clk_rx | async | reset; clear ~rx_active; every cycle | pointer
u_rx.u_rx_buffer | desc_write_pointer_q | 5 | clk_rx | async | reset; clear ~rx_active; every cycle | pointer
u_rx.u_rx_buffer | desc_write_gray_q | 5 | clk_rx | async | reset; clear ~rx_active; every cycle | pointer
u_rx.u_rx_buffer | desc_length_mem[16] | 128 | clk_rx | none | hold desc_valid to the entry | domain
u_rx.u_rx_buffer | desc_bad_mem[16] | 16 | clk_rx | none | hold desc_valid to the entry | domain
u_rx.u_rx_buffer.u_reset | chain_q | 1 | clk_sys | async | reset; every cycle | reset
u_rx.u_rx_buffer.u_rx_reset_sync | stage1_q | 1 | clk_sys | async | reset; every cycle | sync
u_rx.u_rx_buffer.u_rx_reset_sync | stage2_q | 1 | clk_sys | async | reset; every cycle | sync
u_rx.u_rx_buffer | loss_q | 1 | clk_sys | async | reset; every cycle | control
u_rx.u_rx_buffer | sys_ready_q | 1 | clk_sys | async | reset; every cycle | small
u_rx.u_rx_buffer.u_write_sync | stage1_q | 10 | clk_sys | async | reset; every cycle | sync
u_rx.u_rx_buffer.u_write_sync | stage2_q | 10 | clk_sys | async | reset; every cycle | sync
u_rx.u_rx_buffer.u_desc_write_sync | stage1_q | 5 | clk_sys | async | reset; every cycle | sync
u_rx.u_rx_buffer.u_desc_write_sync | stage2_q | 5 | clk_sys | async | reset; every cycle | sync
u_rx.u_rx_buffer | write_seen_q | 10 | clk_sys | async | reset; clear; hold ~lost | pointer
u_rx.u_rx_buffer | desc_write_seen_q | 5 | clk_sys | async | reset; clear; hold ~lost | pointer
u_rx.u_rx_buffer | read_pointer_q | 10 | clk_sys | async | reset; clear; every cycle (read_enable) | pointer
u_rx.u_rx_buffer | desc_read_pointer_q | 5 | clk_sys | async | reset; clear; every cycle (finish) | pointer
u_rx.u_rx_buffer | remaining_q | 10 | clk_sys | async | reset; clear; restart start_released, start_partial; advance read_enable | gate rxbuf.count
u_rx.u_rx_buffer | reading_q | 1 | clk_sys | async | reset; clear; start; finish | fsm
u_rx.u_rx_buffer | partial_q | 1 | clk_sys | async | reset; clear; start | fsm
u_rx.u_rx_buffer | bad_q | 1 | clk_sys | none | hold start_released or start_partial | small
u_rx.u_rx_buffer | read_gray_q | 10 | clk_sys | async | reset; clear; every cycle | pointer
u_rx.u_rx_buffer | desc_read_gray_q | 5 | clk_sys | async | reset; clear; every cycle | pointer
u_rx.u_rx_buffer.u_ram_lo | read_pending_q | 1 | clk_sys | none | every cycle | valid
u_rx.u_rx_buffer.u_ram_lo | read_data_q | 32 | clk_sys | none | hold read_pending_q | capture
u_rx.u_rx_buffer.u_ram_hi | read_pending_q | 1 | clk_sys | none | every cycle | valid
u_rx.u_rx_buffer.u_ram_hi | read_data_q | 32 | clk_sys | none | hold read_pending_q | capture
u_rx.u_rx_buffer | requested_q | 2 | clk_sys | async | reset; clear; every cycle | valid
u_rx.u_rx_buffer | requested_bad_q | 2 | clk_sys | none | every cycle | small
u_rx.u_rx_buffer.u_overflow_sync | stage1_q | 2 | clk_sys | async | reset; every cycle | sync
u_rx.u_rx_buffer.u_overflow_sync | stage2_q | 2 | clk_sys | async | reset; every cycle | sync
u_rx.u_rx_buffer | overflow_seen_q | 2 | clk_sys | async | reset; advance overflow_step | pointer
u_rx.u_rx_buffer | cnt_codewords_q | 1 | clk_sys | async | reset; every cycle | small
u_rx.u_rx_buffer | cnt_bad_codewords_q | 1 | clk_sys | async | reset; every cycle | small
u_rx.u_rx_buffer | cnt_overflow_q | 1 | clk_sys | async | reset; every cycle | small
u_rx.u_rx_buffer | rx_drained_q | 1 | clk_sys | async | reset; every cycle | control
u_rx.u_rx_delin.u_reset | chain_q | 1 | clk_sys | async | reset; every cycle | reset
u_rx.u_rx_delin | cur_valid_q | 1 | clk_sys | async | reset; clear; in_valid; advance | valid
u_rx.u_rx_delin | cur_empty_q | 1 | clk_sys | async | reset; clear; in_valid; advance | valid
u_rx.u_rx_delin | recheck_q | 1 | clk_sys | async | reset; clear; in_valid; advance | small
u_rx.u_rx_delin | cur_data_q | 64 | clk_sys | none | hold in_valid | gate delin.current
u_rx.u_rx_delin | cur_bad_q | 1 | clk_sys | none | hold in_valid | small
u_rx.u_rx_delin | b_valid_q | 1 | clk_sys | async | reset; every cycle (advance & ~clear) | valid
u_rx.u_rx_delin | b_last_q | 1 | clk_sys | none | every cycle | small
u_rx.u_rx_delin | b_empty_q | 1 | clk_sys | none | every cycle | small
u_rx.u_rx_delin | b_recheck_q | 1 | clk_sys | none | every cycle | small
u_rx.u_rx_delin | b_data_q | 64 | clk_sys | none | every cycle, read under b_valid_q (advance) | gate delin.check
u_rx.u_rx_delin | b_next_byte_q | 8 | clk_sys | none | every cycle, read under b_valid_q (advance) | gate delin.check
u_rx.u_rx_delin | b_bad_q | 1 | clk_sys | none | every cycle | small
u_rx.u_rx_delin | b_next_bad_q | 1 | clk_sys | none | every cycle | small
u_rx.u_rx_delin | b_valid_header_q | 8 | clk_sys | none | every cycle, read under b_valid_q (advance) | gate delin.check
u_rx.u_rx_delin | b_ok_q | 8 | clk_sys | none | every cycle, read under b_valid_q (advance) | gate delin.check
u_rx.u_rx_delin | b_client_q | 8 | clk_sys | none | every cycle, read under b_valid_q (advance) | gate delin.check
u_rx.u_rx_delin | b_pair_q | 4 | clk_sys | none | every cycle | small
u_rx.u_rx_delin | b_skip_q[8] | 112 | clk_sys | none | every cycle, read under b_valid_q (advance) | gate delin.check
u_rx.u_rx_delin | b_lane_q[8] | 24 | clk_sys | none | every cycle, read under b_valid_q (advance) | gate delin.check
u_rx.u_rx_delin | b_hunt_found_q | 1 | clk_sys | none | every cycle | small
u_rx.u_rx_delin | b_hunt_lane_q | 3 | clk_sys | none | every cycle | small
u_rx.u_rx_delin | state_q | 2 | clk_sys | async | reset; clear; b_valid_q | fsm
u_rx.u_rx_delin | in_client_q | 1 | clk_sys | async | reset; clear; b_valid_q | fsm
u_rx.u_rx_delin | pending_q | 1 | clk_sys | async | reset; clear; b_valid_q | small
u_rx.u_rx_delin | skip_q | 14 | clk_sys | async | reset; hold b_valid_q | gate delin.pointer
u_rx.u_rx_delin | expect_lane_q | 3 | clk_sys | async | reset; hold b_valid_q | small
u_rx.u_rx_delin | pending_lane_q | 2 | clk_sys | none | hold b_valid_q | small
u_rx.u_rx_delin | pending_pli_q | 16 | clk_sys | none | hold b_valid_q | gate delin.pointer
u_rx.u_rx_delin | pending_bad_q | 1 | clk_sys | none | hold b_valid_q | small
u_rx.u_rx_delin | out_valid_q | 1 | clk_sys | async | reset; every cycle (live) | valid
u_rx.u_rx_delin | cnt_sync_loss_q | 1 | clk_sys | async | reset; every cycle | small
u_rx.u_rx_delin | out_data_q | 64 | clk_sys | none | every cycle, read under out_valid_q (live) | gate delin.output
u_rx.u_rx_delin | out_lanes_q | 8 | clk_sys | none | every cycle, read under out_valid_q (live) | gate delin.output
u_rx.u_rx_delin | out_start_q | 1 | clk_sys | none | every cycle | small
u_rx.u_rx_delin | out_hdr_check_q | 1 | clk_sys | none | every cycle | small
u_rx.u_rx_delin | out_start_lane_q | 3 | clk_sys | none | every cycle | small
u_rx.u_rx_delin | out_start_pli_q | 16 | clk_sys | none | every cycle, read under out_valid_q (live) | gate delin.output
u_rx.u_rx_delin | out_start_bad_q | 1 | clk_sys | none | every cycle | small
u_rx.u_rx_delin | out_bad_q | 1 | clk_sys | none | every cycle | small
u_rx.u_rx_delin | out_hdr_ok_q | 1 | clk_sys | none | every cycle | small
u_rx.u_rx_descramble.u_reset | chain_q | 1 | clk_sys | async | reset; every cycle | reset
u_rx.u_rx_descramble | s1_valid_q | 1 | clk_sys | async | reset; every cycle (in_valid & ~clear) | valid
u_rx.u_rx_descramble | s1_bytes_q[8] | 64 | clk_sys | none | every cycle, read under s1_valid_q | gate descramble.s1
u_rx.u_rx_descramble | s1_count_q | 4 | clk_sys | none | every cycle | small
u_rx.u_rx_descramble | s1_rank_q[8] | 24 | clk_sys | none | every cycle, read under s1_valid_q | gate descramble.s1
u_rx.u_rx_descramble | s1_lanes_q | 8 | clk_sys | none | every cycle, read under s1_valid_q | gate descramble.s1
u_rx.u_rx_descramble | s1_start_q | 1 | clk_sys | none | every cycle | small
u_rx.u_rx_descramble | s1_start_lane_q | 3 | clk_sys | none | every cycle | small
u_rx.u_rx_descramble | s1_start_pli_q | 16 | clk_sys | none | every cycle, read under s1_valid_q | gate descramble.s1
u_rx.u_rx_descramble | s1_start_bad_q | 1 | clk_sys | none | every cycle | small
u_rx.u_rx_descramble | s1_bad_q | 1 | clk_sys | none | every cycle | small
u_rx.u_rx_descramble | s1_hdr_check_q | 1 | clk_sys | none | every cycle | small
u_rx.u_rx_descramble | s1_hdr_ok_q | 1 | clk_sys | none | every cycle | small
u_rx.u_rx_descramble | history_q | 43 | clk_sys | async | reset; hold s1_valid_q | gate descramble.history
u_rx.u_rx_descramble | pay_valid_q | 1 | clk_sys | async | reset; every cycle (live) | valid
u_rx.u_rx_descramble | pay_lanes_q | 8 | clk_sys | async | reset; every cycle (lanes when live, else zero) | valid
u_rx.u_rx_descramble | pay_start_q | 1 | clk_sys | async | reset; every cycle | small
u_rx.u_rx_descramble | hdr_check_q | 1 | clk_sys | async | reset; every cycle | small
u_rx.u_rx_descramble | clear_q | 1 | clk_sys | async | reset; every cycle | small
u_rx.u_rx_descramble | pay_abort_q | 1 | clk_sys | async | reset; every cycle | small
u_rx.u_rx_descramble | pay_abort_pending_q | 1 | clk_sys | async | reset; every cycle | small
u_rx.u_rx_descramble | pay_data_q | 64 | clk_sys | none | every cycle, read under pay_valid_q (live) | gate descramble.output
u_rx.u_rx_descramble | pay_start_lane_q | 3 | clk_sys | none | every cycle | small
u_rx.u_rx_descramble | pay_start_pli_q | 16 | clk_sys | none | every cycle, read under pay_valid_q (live) | gate descramble.output
u_rx.u_rx_descramble | pay_start_bad_q | 1 | clk_sys | none | every cycle | small
u_rx.u_rx_descramble | pay_bad_q | 1 | clk_sys | none | every cycle | small
u_rx.u_rx_descramble | hdr_ok_q | 1 | clk_sys | none | every cycle | small
u_rx.u_rx_reasm.u_reset | chain_q | 1 | clk_sys | async | reset; every cycle | reset
u_rx.u_rx_reasm | held_q | 64 | clk_sys | none | hold pay_valid | gate reasm.held
u_rx.u_rx_reasm | frame_active_q | 1 | clk_sys | async | reset; start; frame_end, frame_lost | valid
u_rx.u_rx_reasm | frame_words_q | 14 | clk_sys | async | reset; restart start; advance frame_word | gate reasm.words
u_rx.u_rx_reasm | frame_final_q | 1 | clk_sys | async | reset; start; frame_word | small
u_rx.u_rx_reasm | frame_second_q | 1 | clk_sys | async | reset; start; frame_word | small
u_rx.u_rx_reasm | frame_lane_q | 3 | clk_sys | none | hold start | small
u_rx.u_rx_reasm | frame_shift_q | 3 | clk_sys | none | hold start | small
u_rx.u_rx_reasm | frame_flush_q | 1 | clk_sys | none | hold start | small
u_rx.u_rx_reasm | frame_last_lane_q | 3 | clk_sys | none | hold start | small
u_rx.u_rx_reasm | frame_length_q | 11 | clk_sys | none | hold start | gate reasm.frame
u_rx.u_rx_reasm | frame_length_error_q | 1 | clk_sys | none | hold start | small
u_rx.u_rx_reasm | frame_bad_q | 1 | clk_sys | none | hold start; frame_word | small
u_rx.u_rx_reasm | frame_thec_error_q | 1 | clk_sys | none | hold frame_second_q | small
u_rx.u_rx_reasm | align_shift_q | 3 | clk_sys | none | hold ~flush_next | small
u_rx.u_rx_reasm | align_last_lane_q | 3 | clk_sys | none | hold ~flush_next | small
u_rx.u_rx_reasm | crc_q | 32 | clk_sys | none | hold emit | gate reasm.emit
u_rx.u_rx_reasm | frame_init_q | 1 | clk_sys | async | reset; start; frame_emit | small
u_rx.u_rx_reasm | closed_q | 1 | clk_sys | async | reset; closing; closed_end | valid
u_rx.u_rx_reasm | closed_hdr_q | 1 | clk_sys | async | reset; closing; hdr_seen | small
u_rx.u_rx_reasm | flush_q | 1 | clk_sys | async | reset; every cycle | small
u_rx.u_rx_reasm | closed_bad_q | 1 | clk_sys | none | hold closing | small
u_rx.u_rx_reasm | closed_length_error_q | 1 | clk_sys | none | hold closing | small
u_rx.u_rx_reasm | closed_thec_error_q | 1 | clk_sys | none | hold closing | small
u_rx.u_rx_reasm | closed_length_q | 11 | clk_sys | none | hold closing | gate reasm.closed
u_rx.u_rx_reasm | closed_last_lane_q | 3 | clk_sys | none | hold closing | small
u_rx.u_rx_reasm | closed_sync_error_q | 1 | clk_sys | none | hold hdr_seen & (closing or closed_waiting) | small
u_rx.u_rx_reasm | cnt_loss_q | 1 | clk_sys | async | reset; every cycle | small
u_rx.u_rx_reasm | cnt_sync_q | 1 | clk_sys | async | reset; every cycle | small
u_rx.u_rx_reasm | cnt_length_q | 1 | clk_sys | async | reset; every cycle | small
u_rx.u_rx_reasm | cnt_fcs_q | 1 | clk_sys | async | reset; every cycle | small
u_rx.u_rx_reasm | cnt_thec_q | 1 | clk_sys | async | reset; every cycle | small
u_rx.u_rx_reasm | cnt_bad_q | 1 | clk_sys | async | reset; every cycle | small
u_rx.u_rx_reasm | cnt_full_q | 1 | clk_sys | async | reset; every cycle | small
u_rx.u_rx_reasm | write_valid_q | 1 | clk_sys | async | reset; every cycle (emit) | valid
u_rx.u_rx_reasm | write_pointer_q | 11 | clk_sys | async | reset; rewind; every cycle (write_now) | pointer
u_rx.u_rx_reasm | base_q | 11 | clk_sys | async | reset; hold commit | pointer
u_rx.u_rx_reasm | full_q | 1 | clk_sys | async | reset; rewind; every cycle | small
u_rx.u_rx_reasm | write_data_q | 64 | clk_sys | none | hold emit | gate reasm.emit
u_rx.u_rx_reasm | write_index_q | 6 | clk_sys | async | reset; hold commit | pointer
u_rx.u_rx_reasm | read_index_q | 6 | clk_sys | async | reset; hold desc_pop | pointer
u_rx.u_rx_reasm | count_q | 7 | clk_sys | async | reset; every cycle (commit, desc_pop) | pointer
u_rx.u_rx_reasm | g_entry[64].address_q | 640 | clk_sys | none | hold commit to the entry | gated
u_rx.u_rx_reasm | g_entry[64].length_q | 704 | clk_sys | none | hold commit to the entry | gated
u_rx.u_pkt_buffer.u_ram_b0_lo | read_pending_q | 1 | clk_sys | none | every cycle | valid
u_rx.u_pkt_buffer.u_ram_b0_lo | read_data_q | 32 | clk_sys | none | hold read_pending_q | capture
u_rx.u_pkt_buffer.u_ram_b0_hi | read_pending_q | 1 | clk_sys | none | every cycle | valid
u_rx.u_pkt_buffer.u_ram_b0_hi | read_data_q | 32 | clk_sys | none | hold read_pending_q | capture
u_rx.u_pkt_buffer.u_ram_b1_lo | read_pending_q | 1 | clk_sys | none | every cycle | valid
u_rx.u_pkt_buffer.u_ram_b1_lo | read_data_q | 32 | clk_sys | none | hold read_pending_q | capture
u_rx.u_pkt_buffer.u_ram_b1_hi | read_pending_q | 1 | clk_sys | none | every cycle | valid
u_rx.u_pkt_buffer.u_ram_b1_hi | read_data_q | 32 | clk_sys | none | hold read_pending_q | capture
u_rx.u_pkt_buffer | read_bank_q | 1 | clk_sys | none | hold read_enable | small
u_rx.u_pkt_buffer | data_bank_q | 1 | clk_sys | none | every cycle | small
u_rx.u_pkt_buffer | read_data_q | 64 | clk_sys | none | every cycle, read under the egress arrive | gate pkt.data
u_rx.u_rx_egress.u_reset | chain_q | 1 | clk_sys | async | reset; every cycle | reset
u_rx.u_rx_egress | outstanding_q | 3 | clk_sys | async | reset; every cycle (issue, pop) | small
u_rx.u_rx_egress | read_enable_q | 1 | clk_sys | async | reset; every cycle (issue) | valid
u_rx.u_rx_egress | read_last_q | 1 | clk_sys | async | reset; every cycle | small
u_rx.u_rx_egress | read_pointer_q | 11 | clk_sys | async | reset; start; next_read | pointer
u_rx.u_rx_egress | remaining_q | 8 | clk_sys | async | reset; restart start; advance next_read | gate egress.count
u_rx.u_rx_egress | read_length_q | 11 | clk_sys | async | reset; hold start | gate egress.length
u_rx.u_rx_egress | free_pointer_q | 11 | clk_sys | async | reset; hold read_last_q | pointer
u_rx.u_rx_egress | flight_valid_q | 3 | clk_sys | async | reset; every cycle | valid
u_rx.u_rx_egress | flight_last_q | 3 | clk_sys | async | reset; every cycle | small
u_rx.u_rx_egress | fifo_data_q[4] | 256 | clk_sys | none | hold fifo_push to the entry | gate egress.fifo
u_rx.u_rx_egress | fifo_last_q[4] | 4 | clk_sys | none | hold fifo_push to the entry | small
u_rx.u_rx_egress | fifo_write_q | 2 | clk_sys | async | reset; every cycle (fifo_push) | pointer
u_rx.u_rx_egress | fifo_read_q | 2 | clk_sys | async | reset; every cycle (fifo_pop) | pointer
u_rx.u_rx_egress | fifo_count_q | 3 | clk_sys | async | reset; every cycle | pointer
u_rx.u_rx_egress | out_data_q | 64 | clk_sys | none | hold load | gate egress.output
u_rx.u_rx_egress | out_valid_q | 1 | clk_sys | async | reset; every cycle | valid
u_rx.u_rx_egress | out_keep_q | 8 | clk_sys | async | reset; hold load | gate egress.output
u_rx.u_rx_egress | out_last_q | 1 | clk_sys | async | reset; hold load | small
u_rx.u_rx_egress | out_user_q | 11 | clk_sys | async | reset; hold load & out_first_q | gate egress.user
u_rx.u_rx_egress | out_first_q | 1 | clk_sys | async | reset; hold load | small
u_rx.u_rx_egress | cnt_frames_q | 1 | clk_sys | async | reset; every cycle | small
u_rx.u_rx_egress | rx_quiet_q | 1 | clk_sys | async | reset; every cycle | small
"""


def banks():
    rows = []
    for line in BANKS.strip().splitlines():
        fields = [field.strip() for field in line.split("|")]
        if len(fields) != 7:
            sys.exit(f"banks.py: unparsed bank line: {line}")
        instance, register, bits, clock, reset, terms, decision = fields
        if clock not in CLOCKS:
            sys.exit(f"banks.py: unknown clock {clock} in: {line}")
        words = decision.split()
        if words[0] == "gate":
            if len(words) != 2 or words[1] not in ENABLES:
                sys.exit(f"banks.py: unknown enable in: {line}")
        elif decision not in REASONS:
            sys.exit(f"banks.py: unknown reason in: {line}")
        module_path = instance.split(".")
        unit = next((MODULES[".".join(module_path[:n])] for n in range(len(module_path), 0, -1)
                     if ".".join(module_path[:n]) in MODULES), None)
        if unit is None:
            sys.exit(f"banks.py: no unit for {instance}")
        rows.append(dict(unit=unit, instance=instance, register=register, bits=int(bits), clock=clock,
                         reset=reset, terms=terms, decision=decision))
    return rows


def references(row):
    """Hierarchical names of a bank's parts, with every array entry spelt out."""
    register = row["register"]
    base = f"eyrie_frm_tb.dut.{row['instance']}"
    if "[" not in register:
        return [f"{base}.{register}"]
    head, rest = register.split("[", 1)
    count, tail = rest.split("]", 1)
    return [f"{base}.{head}[{index}]{tail}" for index in range(int(count))]


def name(row):
    return f"{row['instance']}.{row['register']}"


def write_monitor():
    out = sys.stdout
    out.write("// Written by lp2/banks.py monitor from its bank list\n")
    out.write("module frm_bank_monitor;\n\n")
    for index, row in enumerate(banks()):
        parts = references(row)
        value = parts[0] if len(parts) == 1 else "{" + ", ".join(parts) + "}"
        out.write(f"  frm_bank_count #(.NAME(\"{name(row)}\"), .WIDTH({row['bits']})) u_bank_{index} (\n")
        out.write(f"    .clk   ({CLOCKS[row['clock']][0]}),\n    .value ({value})\n  );\n")
        out.write(f"  initial if ($bits({value}) != {row['bits']}) $error(\"{name(row)} is not {row['bits']} bits\");\n\n")
    out.write("endmodule\n\nbind eyrie_frm_tb frm_bank_monitor u_bank_monitor ();\n")


def read_counts(log_path):
    counts = {}
    with open(log_path) as log:
        for line in log:
            if line.startswith("BANK "):
                words = line.split()
                if len(words) != 5:
                    sys.exit(f"banks.py: unparsed count line: {line.strip()}")
                counts[words[1]] = (int(words[2]), int(words[3]), int(words[4]))
    return counts


def write_table(log_path):
    rows = banks()
    counts = read_counts(log_path)
    missing = [name(row) for row in rows if name(row) not in counts]
    if missing:
        sys.exit(f"banks.py: {log_path} has no count for {', '.join(missing[:5])} ({len(missing)} banks)")
    if "BENCH PASS" not in open(log_path).read():
        sys.exit(f"banks.py: {log_path} is not a passing run")
    for row in rows:
        bits, changes, cycles = counts[name(row)]
        if bits != row["bits"] or cycles == 0:
            sys.exit(f"banks.py: {name(row)} counted as {bits} bits over {cycles} cycles")
        row["changes"] = changes
        row["cycles"] = cycles
        row["share"] = changes / cycles
        gated_today = row["decision"] == "gated"
        row["power_uw"] = 0.0 if gated_today else row["bits"] * FLOP_UW * CLOCKS[row["clock"]][1]
    rows.sort(key=lambda row: (-row["power_uw"], name(row)))

    sys.stdout.write(f"# Written by lp2/banks.py from the bank monitor's counts in {RUN}\n")
    table = csv.writer(sys.stdout, lineterminator="\n")
    table.writerow(["unit", "instance", "register", "clock", "bits", "reset", "behind_gate_today", "change_terms",
                    "changes", "cycles", "share", "power_uw_today", "release_2_1", "reason", "enable",
                    "expected_flops"])
    for row in rows:
        words = row["decision"].split()
        if words[0] == "gate":
            release, reason, enable = "gate", "", ENABLES[words[1]]
            expected = row["bits"] * row["share"]
        else:
            release, reason, enable = "not gated", REASONS[row["decision"]], ""
            expected = 0.0 if row["decision"] == "gated" else float(row["bits"])
        table.writerow([row["unit"], row["instance"], row["register"], row["clock"], row["bits"], row["reset"],
                        "yes" if row["decision"] == "gated" else "no", row["terms"], row["changes"], row["cycles"],
                        f"{row['share']:.4f}", f"{row['power_uw']:.1f}", release, reason, enable, f"{expected:.1f}"])


if __name__ == "__main__":
    if len(sys.argv) == 2 and sys.argv[1] == "monitor":
        write_monitor()
    elif len(sys.argv) == 3 and sys.argv[1] == "table":
        write_table(sys.argv[2])
    else:
        sys.exit(__doc__)
