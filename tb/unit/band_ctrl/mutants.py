#!/usr/bin/env python3
"""Run the band_ctrl testbench against copies of band_ctrl with one rule
broken each, and report which copies the testbench catches."""
import os
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.abspath(os.path.join(HERE, '..', '..', '..'))
BUILD = os.environ.get('BUILD', os.path.join(ROOT, 'build', 'band_ctrl_mutants'))

# name: (text, replacement, ...) pairs applied to band_ctrl.sv
MUTANTS = {
    'flush_both': (
        "bb_flush   <= flush_now;", "bb_flush   <= {2{|flush_now}};"),
    'flush_in_flight': (
        "dead(bb_slot_band[k]) && !in_flight[k]", "dead(bb_slot_band[k])"),
    'sync_lost_ignored': (
        "        lost_held <= 1'b1;", "        lost_held <= 1'b0;"),
    'pause_unguarded': (
        "pause_held <= 1'b0;\n        if (!serve_done && serve_begun)",
        "pause_held <= 1'b0;\n        if (!serve_done)"),
    'link_reset_ignored': (
        "sent_valid <= link_up ? sent_valid_next : '0;", "sent_valid <= sent_valid_next;"),
    'reset_as_lost_sync': (
        "if (link_reset)\n        reset_held <= 1'b1;", "if (link_reset)\n        lost_held <= 1'b1;"),
    'reset_keeps_band': (
        "reset_held <= 1'b0;\n        if (!serve_done && serve_begun)",
        "reset_held <= 1'b0;\n        if (1'b0)"),
    'request_before_event': (
        "assign check           = request_held && !request_checked && !event_held;",
        "assign check           = request_held && !request_checked;",
        "end else if (lost_held) begin", "end else if (lost_held && !request_held) begin",
        "end else if (pause_held) begin", "end else if (pause_held && !request_held) begin"),
    'no_seq_check': (
        "if (mine && !seq_ok_q) begin", "if (mine && 1'b0) begin"),
    # the word order is now set where crc_data is picked, first word and rest apart
    'crc_word_order': (
        "crc_data <= bm_data[31:0];", "crc_data <= bm_data[127:96];",
        "fs_record[{2'(3'd5 - crc_left), 5'd0} +: 32]", "fs_record[{~2'(3'd5 - crc_left), 5'd0} +: 32]"),
    'no_idle_wait': (
        "|ready_ok && idle_q && sram_live", "|ready_ok && sram_live",
        "&& settle == '0 && idle_q;", "&& settle == '0;"),
    'late_rendering': (
        "rendering  <= start_ok || start_now || (render_busy && !idle_seen);",
        "rendering  <= start_now || (render_busy && !idle_seen);"),
    'load_open_late': (
        "  assign ready_ok[0]  =",
        "  logic load_open_q;\n  always_ff @(posedge clk) load_open_q <= load_open;\n"
        "  assign ready_ok[0]  =",
        "&& tables_valid && !load_open && render_enable;",
        "&& tables_valid && !load_open_q && render_enable;"),
    'skip_paid_once': (
        "skip_due  <= skip_left != 17'd1;", "skip_due  <= 1'b0;"),
    'hit_ignores_band': (
        "bb_full[slot] && bb_slot_band[slot] == request_band", "bb_full[slot]"),
    'no_dead_abort': (
        "((load_dead_q && !load_fresh_q) || !sram_live)", "(!sram_live)"),
    'aborted_slot_alive': (
        "bb_slot_band[k] == band && !slot_fault[k];", "bb_slot_band[k] == band;"),
    'ready_at_close': (
        "                               ? HALF_FREE : HALF_READY;",
        "                               ? HALF_FREE : HALF_READY;\n"
        "            else if (do_close && load_half == h[0])\n"
        "              half_state[h] <= HALF_READY;"),
}


def main():
    source = open(os.path.join(ROOT, 'rtl', 'ctrl', 'band_ctrl.sv')).read()
    names = sys.argv[1:] or list(MUTANTS)
    missed = 0
    for name in names:
        edits = MUTANTS[name]
        text = source
        for old, new in zip(edits[0::2], edits[1::2]):
            if text.count(old) != 1:
                sys.exit('%s: the text to change is not found once' % name)
            text = text.replace(old, new)
        folder = os.path.join(BUILD, name)
        os.makedirs(folder, exist_ok=True)
        path = os.path.join(folder, 'band_ctrl.sv')
        open(path, 'w').write(text)
        run = subprocess.run([os.path.join(HERE, 'run.sh'), path],
                             env=dict(os.environ, BUILD=folder),
                             capture_output=True, text=True)
        errors = [line for line in run.stdout.splitlines() if line.startswith('ERROR')]
        built = os.path.exists(os.path.join(folder, 'obj', 'Vtb_band_ctrl'))
        caught = built and run.returncode != 0 and errors
        missed += not caught
        print('%-18s %s  %s' % (name, 'caught' if caught else 'MISSED',
                                errors[0] if errors else 'no error reported'))
    sys.exit(1 if missed else 0)


if __name__ == '__main__':
    main()
