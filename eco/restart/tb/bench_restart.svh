// RESTARTS AND SESSIONS
// Each case restarts the chip in traffic and ends with the rebuilt screen
// checked at the bound of the specification's Sessions section. A tile from
// before a restart shown over a later one is caught as the later one arrives.

task automatic restart_traffic(int frames, int drop_every);
    mix(20, 40, 25);
    bench.receiver_drop_every = drop_every;
    fork
        video_frames(frames, 2, 100, 100, 0);
        aux_stream(20, 200, 3000, AUX_MUST);
    join_none
endtask

// rst_n while video and auxiliary packets run. Packets the streams queued
// after the reset are forgotten with a second restart of the models.
task automatic restart_in_traffic();
    traffic_stop = 1;
    aux_stop = 1;
    chip_reset(10);
    wait (threads_running == 0 && aux_threads == 0);
    traffic_stop = 0;
    aux_stop = 0;
    bench.models_restart();
    bench.receiver_drop_every = 0;
    pause(200);
endtask

// One-byte auxiliary packets, six at most on their way, until the chip has
// numbered count packets since the restart. The link rate is above the
// port's speed meanwhile, so the rate windows are not judged.
task automatic numbers_past(int count);
    longint rate;
    rate = bench.shadow[REG_LINK_RATE];
    reg_write(REG_LINK_RATE, 32'h00020000);
    bench.rate_history_reset(64'h7FFFFFFFFFFF);
    while (bench.next_seq < count) begin
        if (bench.aux_expect_queue.size() < 6 && bench.aux_queue.size() == 0) void'(bench.aux_send(2, AUX_MUST, 2, 0));
        pause(8);
    end
    wait_quiet(1000, 50000);
    reg_write(REG_LINK_RATE, rate);
    $display("auxiliary packets took the numbering to %0d", bench.next_seq);
endtask

// LATEST NUMBER PRESET
// At the restart the receiver has every tile at number preset, as if the
// session had run that far. The receiver of release 1.0.3 ignores numbers 0
// to 10,000 against 10,000; against 40,000 it takes the first 7,233 numbers
// and ignores the next 32,767, so auxiliary packets take the numbering past
// that first.
task automatic case_restart_preset(int preset);
    string what;
    what = $sformatf("after a restart with every tile at number %0d", preset);
    watchdog_cycles = bench.cycle + (preset > 32768 ? 1500000 : 600000);
    chip_reset(20);
    bring_up(32'h0000C000, 12288, 0, 1);
    restart_traffic(3, 9);
    wait_video(1, 11);
    bench.receiver_preset(preset);
    restart_in_traffic();
    bring_up(32'h0000C000, 12288, 0, 0);
    if (preset > 32768) numbers_past(7300);
    video_on();
    frames_to_bound(2, 100, 3, what);
    check_tile_counters(1);
    check_nack_counters(0);
    run_end();
endtask

// BIST IN TRAFFIC
// A BIST run, stopped early, while the second frame's tiles go out, and back
// to function under a new session with the receiver losing packets again.
task automatic case_bist_traffic();
    watchdog_cycles = bench.cycle + 600000;
    chip_reset(20);
    bring_up(32'h0000C000, 12288, 0, 1);
    restart_traffic(3, 9);
    wait_video(1, 12);
    traffic_stop = 1;
    aux_stop = 1;
    bist_enter();
    pause(3000);
    wait (threads_running == 0 && aux_threads == 0);
    traffic_stop = 0;
    aux_stop = 0;
    bist_leave();
    bring_up(32'h0000C000, 12288, 0, 1);
    bench.receiver_drop_every = 9;
    frames_to_bound(2, 100, 3, "after BIST in traffic");
    bench.receiver_drop_every = 0;
    check_tile_counters(1);
    check_nack_counters(0);
    run_end();
endtask

// TWO RESTARTS BEFORE THE RECEIVER HEARS OF THE FIRST
// After the first restart the acknowledgements numbered 0 and 1 go out and
// the receiver loses the second. The host asks for number 1 under session 0,
// and the second restart comes before its SESSION write, so the NACK reaches
// a chip whose numbering has started again. It must be dropped and counted,
// never answered from the other numbering (design review finding G).
task automatic case_restart_twice();
    int first_tag;
    int second_tag;
    longint start;
    watchdog_cycles = bench.cycle + 600000;
    chip_reset(20);
    bring_up(32'h0000C000, 12288, 0, 1);
    restart_traffic(3, 9);
    wait_video(1, 11);
    restart_in_traffic();

    // FIRST BRING-UP, CUT SHORT
    first_tag = bench.request_access(0, REG_ID, 0, 1, 12, -1, 0);
    second_tag = bench.request_access(0, REG_STATUS, 0, 1, 12, -1, 0);
    start = bench.cycle;
    while (!(bench.ack_got.exists(second_tag) || bench.cycle - start > 5000)) pause(10);
    if (!bench.ack_got.exists(first_tag) || !bench.ack_got.exists(second_tag) || bench.ack_got_seq[second_tag] != 1) begin
        bench.fail("the two acknowledgements after the first restart did not go out as numbers 0 and 1");
    end

    // SECOND RESTART, THEN THE NACK
    chip_reset(10);
    bench.send_nack_as(0, 1, 1, 1, 0, 0, 0, 0, 0, 12, reset_release_link + 20);
    bring_up(32'h0000C000, 12288, 0, 1);
    frames_to_bound(2, 100, 3, "after two restarts before the host's SESSION write");
    check_tile_counters(1);
    check_nack_counters(0);
    run_end();
endtask

// NACK ACROSS A RESTART
// The receiver loses a tile packet of the first frame, and its NACK, with the
// old session, reaches the chip only after the restart and the host's
// SESSION write, when the new numbering has passed that number. It must be
// dropped and counted, not answered with the new packet of that number.
task automatic case_nack_across();
    int held;
    int old_session;
    watchdog_cycles = bench.cycle + 600000;
    chip_reset(20);
    bring_up(32'h0000C000, 12288, 0, 1);
    restart_traffic(3, 0);
    while (!(bench.frame_tiles_sent.exists(0) && bench.frame_tiles_sent[0] >= 2)) pause(10);
    bench.held_seq = -1;
    bench.receiver_hold = 1;
    wait_video(1, 11);
    held = bench.held_seq;
    old_session = bench.receiver_nack_session();
    restart_in_traffic();
    bench.receiver_hold = 0;
    bring_up(32'h0000C000, 12288, 0, 1);
    frames_to_bound(2, 100, 3, "after a restart with a NACK across it");
    if (held < 0 || !bench.packet_store.exists(held)) begin
        bench.fail($sformatf("the tile packet held before the restart (%0d) has no packet of the new numbering to be confused with", held));
    end
    bench.send_nack_as(old_session, 1, 1, held, 0, 0, 0, 0, 0, 12, 0);
    wait_quiet(3000, 100000);
    $display("NACK for packet %0d under the old session 0x%04h sent after the restart", held, old_session);
    check_nack_counters(0);
    run_end();
endtask

// LOST ANSWER ACROSS A RESTART
// A NACK for a number the chip has not reached is taken just before the
// restart, which comes before its "lost" answer can leave. The receiver asks
// again under its old session once the chip is back, before the host's
// SESSION write: the only answer could come from the new numbering, so the
// NACK must be dropped. Under the new session a NACK for a number not yet
// sent gets a "lost" answer that carries it, and its sweep sends every tile
// again.
task automatic case_lost_across();
    int ahead;
    int old_session;
    int id;
    watchdog_cycles = bench.cycle + 700000;
    chip_reset(20);
    bring_up(32'h0000C000, 12288, 0, 1);
    restart_traffic(3, 0);
    wait_video(1, 5);
    ahead = (bench.next_seq + 300) & 16'hFFFF;
    old_session = bench.receiver_nack_session();
    bench.send_nack(1, ahead, 0, 1, 0, 1, 0, 12);
    id = bench.last_rx_id;
    while (!bench.rx_done[id]) @(posedge clk_core);
    repeat (8) @(posedge clk_core);
    restart_in_traffic();
    bench.send_nack_as(old_session, 1, 1, ahead, 0, 0, 0, 0, 0, 12, 0);
    bring_up(32'h0000C000, 12288, 0, 1);
    bench.change_tiles(0, 2, 100);
    video_frame(2, 0);
    wait_quiet(3000, 100000);
    bench.send_nack(1, bench.next_seq + 500, 0, 1, 0, 0, 0, 12);
    wait_quiet(3000, 100000);
    if (bench.count_lost != 1) bench.fail($sformatf("%0d lost answers after the restart, one expected", bench.count_lost));
    frames_to_bound(2, 0, 3, "after the lost answer that followed the restart");
    check_tile_counters(1);
    check_nack_counters(0);
    run_end();
endtask

// FIRST CYCLE AFTER EACH RESET
// A SESSION write at each offset from the end of rst_n and of a BIST run:
// every write from the first one taken on must be carried out and
// acknowledged with its value. Soft video and link resets leave SESSION and
// the numbering alone, which SESSION reads at each offset and a replay show.
// A NACK that starts during a link reset is neither counted nor answered.
task automatic session_probe(int gap, longint not_before, output bit taken);
    int value;
    int value_before;
    int floor;
    int probe_tag;
    int marker_tag;
    value = bench.host_session_next();
    value_before = int'(bench.shadow[REG_SESSION]);
    floor = bench.session_floor_seq;
    probe_tag = bench.request_access(1, REG_SESSION, value, 1, gap, -1, not_before);
    marker_tag = bench.request_access(0, REG_ID, 0, 0, 80, -1, 0);
    wait_ack(marker_tag);
    taken = bench.ack_got.exists(probe_tag);
    if (!taken) bench.session_write_undo(probe_tag, value_before, floor);
    reg_expect(REG_SESSION, taken ? value : value_before, "SESSION after a write in the first cycles after a reset");
endtask

task automatic first_cycle_core();
    int offsets [32];
    bit taken [32];
    watchdog_cycles = bench.cycle + 300000;
    for (int i = 0; i < 10; i++) begin
        offsets[i] = i + 1;
        chip_reset(6);
        session_probe(2, reset_release_link + offsets[i], taken[i]);
    end
    bench.judge_sweep("core reset, SESSION write", offsets, taken, 10, 1, 8);
endtask

task automatic first_cycle_bist();
    int offsets [32];
    bit taken [32];
    longint fall;
    watchdog_cycles = bench.cycle + 300000;
    chip_reset(20);
    for (int i = 0; i < 10; i++) begin
        offsets[i] = i + 1;
        bist_enter();
        pause(200);
        fall = bench.link_count;
        bist_leave();
        session_probe(2, fall + offsets[i], taken[i]);
    end
    bench.judge_sweep("BIST run, SESSION write", offsets, taken, 10, 1, 12);
endtask

task automatic first_cycle_soft();
    int offsets [32];
    bit taken [32];
    int tag;
    int newest;
    watchdog_cycles = bench.cycle + 400000;
    chip_reset(20);
    bring_up(32'h0000C000, 12288, 0, 1);
    mix(20, 40, 25);
    bench.change_tiles(0, 2, 100);
    video_frame(2, 0);
    wait_quiet(3000, 100000);
    newest = bench.last_tile_seq;

    // VIDEO RESET
    for (int i = 0; i < 12; i++) begin
        offsets[i] = 2 + 3 * i;
        void'(bench.request_access(1, REG_CONTROL, 3, 0, 12, -1, 0));
        tag = bench.request_access(0, REG_SESSION, 0, 1, offsets[i], -1, 0);
        wait_ack(tag);
        taken[i] = bench.ack_got.exists(tag);
    end
    bench.judge_sweep("video reset, SESSION read", offsets, taken, 12, 2, 2);

    // LINK RESET
    for (int i = 0; i < 14; i++) begin
        int marker;
        offsets[i] = 2 + 2 * i;
        void'(bench.request_access(1, REG_CONTROL, 5, 0, 12, -1, 0));
        tag = bench.request_access(0, REG_SESSION, 0, 1, offsets[i], -1, 0);
        marker = bench.request_access(0, REG_ID, 0, 0, 80, -1, 0);
        wait_ack(marker);
        taken[i] = bench.ack_got.exists(tag);
    end
    bench.judge_sweep("link reset, SESSION read", offsets, taken, 14, 3, 30);

    // NACK IN A LINK RESET
    void'(bench.request_access(1, REG_CONTROL, 5, 0, 12, -1, 0));
    bench.send_nack_in_reset(1, newest, 0, 2);
    tag = bench.request_access(0, REG_ID, 0, 0, 100, -1, 0);
    wait_ack(tag);
    wait_quiet(1000, 50000);

    // NUMBERING AND FLOOR KEPT
    bench.send_nack(1, newest, 0, 0, 0, 0, 0, 12);
    wait_quiet(3000, 100000);
    if (!bench.replayed.exists(newest)) bench.fail($sformatf("tile packet %0d was not replayed after soft video and link resets", newest));
    check_nack_counters(0);
    run_end();
endtask

// SESSION WRITE IN TRAFFIC
// A new SESSION while the second frame's tiles go out. A NACK with the old
// value is taken before the write and dropped after it, a NACK with the new
// value for a tile packet written before the write gets a "lost" answer, one
// for a tile packet after it a replay, and the sweep sends every tile again
// under the new value.
task automatic case_session_write();
    int old_session;
    int new_session;
    int written_before;
    int written_after;
    int missing;
    int tag;
    longint start;
    watchdog_cycles = bench.cycle + 600000;
    chip_reset(20);
    bring_up(32'h0000C000, 12288, 0, 1);
    mix(20, 40, 25);
    bench.change_tiles(0, 2, 100);
    video_frame(2, 0);
    wait_quiet(3000, 100000);
    fork
        video_frames(2, 2, 100, 0, 0);
    join_none
    while (!(bench.frame_tiles_sent.exists(1) && bench.frame_tiles_sent[1] >= 20)) pause(10);

    // THE WRITE
    // The new value is the old one's complement, so that NACKs taken under
    // the two carry both values of every session bit.
    old_session = bench.receiver_session;
    bench.send_nack(1, bench.last_tile_seq, 0, 0, 0, 0, 0, 12);
    while (bench.nacks_outstanding() > 0) pause(10);
    written_before = bench.last_tile_seq;
    new_session = ~old_session & 16'hFFFF;
    bench.host_session_count++;
    bench.session_watch = new_session;
    for (int tile = 0; tile < 6144; tile++) bench.session_watch_tiles[tile] = 0;
    tag = bench.request_access(1, REG_SESSION, new_session, 0, 12, -1, 0);
    wait_ack(tag);
    bench.send_nack_as(old_session, 0, 1, written_before - 1, 0, 0, 0, 0, 0, 12, 0);
    bench.send_nack(1, written_before, 0, 1, 0, 0, 0, 12);
    while (bench.nacks_outstanding() > 0) pause(10);
    start = bench.cycle;
    while (!bench.sequence_before(bench.ack_got_seq[tag], bench.last_tile_seq) && bench.cycle - start < 20000) pause(10);
    written_after = bench.last_tile_seq;
    if (bench.sequence_before(bench.ack_got_seq[tag], written_after)) begin
        bench.send_nack(1, written_after, 0, 0, 0, 0, 0, 12);
        while (bench.nacks_outstanding() > 0) pause(10);
        if (!bench.replayed.exists(written_after)) bench.fail($sformatf("tile packet %0d, numbered after the SESSION write's acknowledgement, was not replayed", written_after));
    end else begin
        bench.fail("no tile packet went out after the SESSION write's acknowledgement");
    end
    while (threads_running != 0) pause(10);
    wait_quiet(3000, 200000);

    // CHECKS
    if (!bench.lost_cycle.exists(written_before)) bench.fail($sformatf("tile packet %0d, written before the SESSION write, got no lost answer for a NACK with the new value", written_before));
    for (int pass = 0; pass < 2; pass++) begin
        missing = 0;
        for (int tile = 0; tile < 128; tile++) missing += !bench.session_watch_tiles[tile];
        if (missing == 0) break;
        video_frame(2, 0);
        wait_quiet(3000, 100000);
    end
    if (missing > 0) bench.fail($sformatf("%0d of 128 tiles were not sent again under the new session 0x%04h", missing, new_session));
    else $display("every tile sent again under session 0x%04h, which replaced 0x%04h", new_session, old_session);
    bench.session_watch = -1;
    frames_to_bound(2, 0, 3, "after the SESSION write in traffic");
    check_nack_counters(0);
    run_end();
endtask

// STANDALONE
task automatic run_first_cycle();
    first_cycle_core();
    first_cycle_bist();
    first_cycle_soft();
endtask
