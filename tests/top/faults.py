import sys

# a copy of the bench in which +fault=N turns one expectation wrong, and the run that must then fail
if len(sys.argv) != 4:
    sys.exit('usage: faults.py BENCH COPY LIST')
source, copy, listing = sys.argv[1:]
src = open(source).read()

F = []
def f(n, test, old, new, count=1):
    F.append((n, test, old, new, count))

f(1, 'registers', "if (since_release < 3 && grant_ready !== 1'b0)", "if (since_release < 3 && grant_ready !== (fault == 1))")
f(2, 'registers', "if (!core_rst_n && demod_tvalid !== 1'b0)", "if (!core_rst_n && demod_tvalid !== (fault == 2))")
f(3, 'registers', "if (!ring_rst_n && ring_out_valid !== 1'b0)", "if (!ring_rst_n && ring_out_valid !== (fault == 3))")
f(4, 'registers', "if (pt_out !== pt_sampled[1])", "if (pt_out !== pt_sampled[fault == 4 ? 0 : 1])")
f(5, 'registers', 'check(ring_received.size() == 0, "ring bytes without a frame");\n    for', 'check(ring_received.size() == (fault == 5), "ring bytes without a frame");\n    for')
f(6, 'registers', "if (waited > FRAME_TIMEOUT)", "if (waited > (fault == 6 ? 5 : FRAME_TIMEOUT))")
f(7, 'registers', "== RING_LATENCY,", "== RING_LATENCY + (fault == 7),")
f(8, 'registers', "check(reply[1] == address,", "check(reply[1] == address + 8'(fault == 8),")
f(9, 'registers', "check(reply[0] == {1'b1, 2'(OP_READ), 5'd0}, $sformatf(\"read of", "check(reply[0] == {fault != 9, 2'(OP_READ), 5'd0}, $sformatf(\"read of")
f(10, 'registers', "check(reply[6] == (mapped ? RING_DONE : RING_UNMAPPED),\n          $sformatf(\"read of", "check(reply[6] == (mapped ^ (fault == 10) ? RING_DONE : RING_UNMAPPED),\n          $sformatf(\"read of")
f(11, 'registers', "check(value == expected,", "check(value == (expected ^ 32'(fault == 11)),")
f(12, 'registers', "check(reply[0] == {1'b1, 2'(OP_WRITE), 5'd0}, $sformatf(\"write of", "check(reply[0] == {fault != 12, 2'(OP_WRITE), 5'd0}, $sformatf(\"write of")
f(13, 'registers', "check({reply[5], reply[4], reply[3], reply[2]} == value,", "check({reply[5], reply[4], reply[3], reply[2]} == (value ^ 32'(fault == 13)),")
f(14, 'registers', "check(reply[6] == (mapped ? RING_DONE : RING_UNMAPPED),\n          $sformatf(\"write of", "check(reply[6] == (mapped ^ (fault == 14) ? RING_DONE : RING_UNMAPPED),\n          $sformatf(\"write of")
f(15, 'registers', "check(reply[0] == {1'b1, 2'(op), 5'd0}", "check(reply[0] == {fault != 15, 2'(op), 5'd0}")
f(16, 'registers', "check(reply[6] == RING_BAD_OP,", "check(reply[6] == (fault == 16 ? RING_DONE : RING_BAD_OP),")
f(17, 'registers', "check(reply[0] == {1'b0, 2'(OP_WRITE), 5'd4}", "check(reply[0] == {1'b0, 2'(OP_WRITE), fault == 17 ? 5'd5 : 5'd4}")
f(18, 'registers', "== 40'h00_0BAD_F00D, \"hop 5", "== 40'h00_0BAD_F00D + 40'(fault == 18), \"hop 5")
f(19, 'registers', "check(reply[0] == {1'b1, 2'(OP_READ), 5'd0}, $sformatf(\"done frame", "check(reply[0] == {fault != 19, 2'(OP_READ), 5'd0}, $sformatf(\"done frame")
f(20, 'registers', "== 40'h00_CAFE_0123, \"done frame", "== 40'h00_CAFE_0123 + 40'(fault == 20), \"done frame")
f(21, 'registers', "check(grant_ready === 1'b0, \"grant_ready is high with four", "check(grant_ready === (fault == 21), \"grant_ready is high with four")
f(22, 'registers', "check(grant_words == words_before,", "check(grant_words == words_before + 2 * (fault == 22),")
f(23, 'registers', "check(expected_refused.size() == 4 &&", "check(expected_refused.size() == 4 - (fault == 23) &&")
f(24, 'registers', "    expected_refused.push_back(header(tones * 6 * slots, SET_REFUSED, channel, tag));", "    if (fault != 24) expected_refused.push_back(header(tones * 6 * slots, SET_REFUSED, channel, tag));")
f(25, 'registers', "header(tones * 6 * slots, SET_REFUSED, channel, tag)", "header(tones * 6 * slots, SET_REFUSED, channel, tag + (fault == 25))")
f(26, 'registers', "    expected_headers[1].push_back(header(432, SET_OVERRUN, 1, 8'h35));", "    if (fault != 26) expected_headers[1].push_back(header(432, SET_OVERRUN, 1, 8'h35));")
f(27, 'registers', "header(510, SET_OVERRUN, 0, 8'h30)", "header(510 + (fault == 27), SET_OVERRUN, 0, 8'h30)")
f(28, 'registers', "check(beat[17:16] != 2'(SET_COMPLETE) || beat[12:0] == 0,", "check(beat[17:16] != 2'(fault == 28 ? SET_OVERRUN : SET_COMPLETE) || beat[12:0] == 0,")
f(29, 'saturation', "    expected_headers[c].push_back(header(6 * tones * plan.slots, SET_COMPLETE, c, plan.tag));", "    if (fault != 29 || c == 1) expected_headers[c].push_back(header(6 * tones * plan.slots, SET_COMPLETE, c, plan.tag));")
f(30, 'saturation', "header(6 * tones * plan.slots, SET_COMPLETE, c, plan.tag)", "header(6 * tones * plan.slots, SET_COMPLETE, c, plan.tag + (fault == 30))")
f(31, 'saturation', "check(set_res.size() == int'(set_header[12:0]),", "check(set_res.size() == int'(set_header[12:0]) + (fault == 31),")
f(32, 'saturation', "      if (set_res[e] != expected) begin", "      if (set_res[e] != (expected ^ 64'(fault == 32 && e == 17))) begin")
f(33, 'saturation', "    for (int e = 0; e < 6 * tones * plan.slots; e++) expected_res[c].push_back(entries[c][e]);", "    for (int e = 0; e < 6 * tones * plan.slots - (fault == 33) + (fault == 38); e++) expected_res[c].push_back(entries[c][e]);")
f(34, 'saturation', "check(demod_tdata[17:16] == 2'(SET_COMPLETE),", "check(demod_tdata[17:16] == 2'(fault == 34 ? SET_REFUSED : SET_COMPLETE),")
f(35, 'registers', "demod_tdata !== stalled_data ||", "demod_tdata !== (stalled_data ^ 64'(fault == 35)) ||")
f(36, 'registers', "      if (waited > limit) fail(", "      if (waited > (fault == 36 ? 1 : limit)) fail(")
f(37, 'registers', "check(!stream_pending() && sets_received > 0,", "check(!stream_pending() && sets_received > 100 * (fault == 37),")
f(38, 'saturation', "fault == 38", "fault == 38")
f(39, 'saturation', "if (core_cycle - last_beat < 3)", "if (core_cycle - last_beat < (fault == 39 ? 5 : 3))")
f(40, 'restart', "(into_slot > -200 ||", "(into_slot > (fault == 40 ? -10000 : -200) ||")
f(41, 'saturation', "if (theta_slot[c][symbol] != slot)", "if (theta_slot[c][symbol] != slot + (fault == 41))")
f(42, 'saturation', '''    fork
      begin
        #(watchdog_ns);''', '''    if (fault == 42) watchdog_ns = 1.0e5;
    fork
      begin
        #(watchdog_ns);''')
f(44, 'registers', '''    wait_cycles(100);
    check(ring_received.size() == 0,''', '''    wait_cycles(100);
    check(ring_received.size() == (fault == 44),''')
f(45, 'restart', "24'(0) - {measured[c][a], 8'h00}", "24'(0) - {measured[c][a] + 16'(fault == 45 ? 64 : 0), 8'h00}")
f(46, 'restart', "check(core_cycle == planned_cycle,", "check(core_cycle == planned_cycle + (fault == 46),")
f(47, 'restart', "check(frame_start > byte_edge - 1.0 &&", "check(frame_start > byte_edge - (fault == 47 ? -1.0 : 1.0) &&")
f(48, 'restart', "check(beat_index > planned_beat,", "check(beat_index > planned_beat + (fault == 48 ? 100 : 0),")
f(49, 'restart', "if (beat_index > (slot + 1) * slot_beats(GRID_15K) + 4000)", "if (beat_index > (slot + 1) * slot_beats(GRID_15K) + (fault == 49 ? 100 : 4000))")
f(50, 'restart_0', "wait_beat(slot * slot_beats(GRID_15K) - 8);", "wait_beat(slot * slot_beats(GRID_15K) - (fault == 50 ? slot_beats(GRID_15K) - 100 : 8));")
f(51, 'restart_0', "grant_set(0, first_bins[r], tone_counts[r], 1, 8'h82 + r, slot + 1);", "grant_set(0, first_bins[r], tone_counts[r], 1, 8'h82 + r, slot + 1);\n      if (fault == 51 && r == ROUNDS_0 - 1) plans[plans.size() - 1].first_bin++;")
f(52, 'restart_0', '"restart_0": watchdog_ns = 8.0e6;', '"restart_0": watchdog_ns = fault == 52 ? 5.0e6 : 8.0e6;')
f(100, 'ring_slots', "check(ring_received_at[0] == sent_at[sent] + RING_LATENCY,", "check(ring_received_at[0] == sent_at[sent] + RING_LATENCY + (fault == 100),")
f(101, 'ring_slots', "== (burst_expected[k] & burst_mask[k]),", "== ((burst_expected[k] ^ 8'(fault == 101)) & burst_mask[k]),")
f(102, 'ring_slots', "check(ring_received.size() == sent_at.size(),", "check(ring_received.size() == sent_at.size() + (fault == 102),")
f(103, 'ring_slots', "make_frame(OP_READ, address, value, reply);", "make_frame(OP_READ, address, value ^ 32'(fault == 103), reply);")
f(104, 'ring_slots', "    reply[6] = mapped ? RING_DONE : RING_UNMAPPED;\n    burst_frame(frame, reply, mask, FRAME_BYTES, gap);\n    if (mapped) shadow_write", "    reply[6] = mapped ? (fault == 104 ? RING_BUSY : RING_DONE) : RING_UNMAPPED;\n    burst_frame(frame, reply, mask, FRAME_BYTES, gap);\n    if (mapped) shadow_write")
f(105, 'ring_slots', "    reply[6] = RING_BUSY;", "    reply[6] = fault == 105 ? RING_DONE : RING_BUSY;")
f(106, 'ring_slots', "    reply = frame;\n    burst_frame(frame, reply, mask, length, gap);", "    reply = frame;\n    reply[2] ^= 8'(fault == 106);\n    burst_frame(frame, reply, mask, length, gap);")
f(107, 'ring_slots', "while (ring_received.size() < sent_at.size()) begin", "while (ring_received.size() < sent_at.size() + (fault == 107)) begin")
f(108, 'two_slot', "check(taken_at[0] > symbol_end(0),", "check(taken_at[0] > symbol_end(0) + 1000 * (fault == 108),")
f(109, 'two_slot', "taken_at[0] <= symbol_end(0) + 100,", "taken_at[0] <= symbol_end(0) + (fault == 109 ? 0 : 100),")
f(110, 'two_slot', "taken_at[1] > 15360 + symbol_end(6),", "taken_at[1] > 15360 + symbol_end(6) + 1000 * (fault == 110),")
f(111, 'two_slot', "taken_at[1] <= 15360 + symbol_end(6) + 100,", "taken_at[1] <= 15360 + symbol_end(6) + (fault == 111 ? 0 : 100),")
f(112, 'two_slot', "step[a] = slope ? 24'(", "step[a] = slope ? 24'(fault == 112 ? 4096 : 0) + 24'(")
f(113, 'two_slot', "base = 6 * slot_index * tones;", "base = 6 * slot_index * tones + (fault == 113);")
f(114, 'late_drop', "    expected_headers[0].push_back(header(6 * MAX_TONES, SET_OVERRUN, 0, 8'h92));", "    if (fault != 114) expected_headers[0].push_back(header(6 * MAX_TONES, SET_OVERRUN, 0, 8'h92));")
f(115, 'late_drop', "    sets_dropped[0]++;\n    start_beats();", "    sets_dropped[0] += fault != 115;\n    start_beats();")
f(116, 'late_drop', "    shadow_error |= 32'h10;\n    ready_hold = 1'b0;", "    shadow_error |= fault == 116 ? 32'h0 : 32'h10;\n    ready_hold = 1'b0;")
f(117, 'late_drop', "demod_tdata == header(6 * MAX_TONES, SET_COMPLETE, 0, 8'h91),", "demod_tdata == header(6 * MAX_TONES, SET_COMPLETE, 0, 8'h91 + (fault == 117)),")


out = src.replace("  string test_name;", "  int fault = 0;\n  initial void'($value$plusargs(\"fault=%d\", fault));\n  string test_name;")
if out == src:
    sys.exit('fault switch: text not found')
rows = []
for n, test, old, new, count in F:
    if count == 0:
        continue
    if out.count(old) < 1:
        sys.exit('fault %d: text not found: %r' % (n, old))
    out = out.replace(old, new)
    rows.append('%d %s' % (n, test))
open(copy, 'w').write(out)
open(listing, 'w').write('\n'.join(rows) + '\n')
