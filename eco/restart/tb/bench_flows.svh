// PORT PROCESSES
always @(negedge clk_core) if (bench != null) bench.core_tick(tx_en, tx_d);
always @(posedge tx_clk) tx_clock_edges <= tx_clock_edges + 1;
always @(posedge link_clk) link_clock_edges <= link_clock_edges + 1;

// In test mode the link domain runs on the core clock pad, so the link
// inputs then change on every falling edge of clk_core instead.
always @(negedge link_clk) if (bench != null && !link_at_core_rate) drive_link();
always @(negedge clk_core) if (bench != null && link_at_core_rate) drive_link();

function automatic void drive_link();
    bench.link_tick();
    rx_dv = bench.rx_dv_out;
    rx_er = bench.rx_er_out;
    rx_d = bench.rx_d_out;
    aux_valid = bench.aux_valid_out;
    aux_d = bench.aux_d_out;
endfunction

// RUN CONTROL
bit     traffic_stop;     // ends the video threads
int     threads_running;
bit     aux_stop;         // ends the auxiliary and request streams
int     aux_threads;
longint reset_release_link;
longint watchdog_cycles;
int     tx_clock_edges;
int     link_clock_edges;
bit     link_at_core_rate;

function automatic void pins_init();
    line_busy = 0;
    line_cycle = 0;
    vid_r = 8'h00;
    vid_g = 8'h00;
    vid_b = 8'h00;
    vid_hsync = 1'b0;
    vid_vsync = 1'b0;
    vid_de = 1'b0;
    rx_dv = 1'b0;
    rx_er = 1'b0;
    rx_d = 8'h00;
    aux_valid = 1'b0;
    aux_d = 4'h0;
    rst_n = 1'b1;
    test_mode = 1'b0;
    scan_en = 1'b0;
    bist_en = 1'b0;
    traffic_stop = 0;
    threads_running = 0;
    aux_stop = 0;
    aux_threads = 0;
    reset_release_link = 0;
    tx_clock_edges = 0;
    link_clock_edges = 0;
    link_at_core_rate = 0;
endfunction

// VIDEO SOURCE
// Lines wait in a queue and are driven back to back on the falling edge of
// vid_clk; a line is {pixels, period, sync width, first pixel, frame start, row}.
int line_pixels [$];
int line_period [$];
int line_width [$];
int line_start [$];
bit line_frame_start [$];
int line_row [$];
int line_cycle;
bit line_busy;

always @(negedge vid_clk) begin
    if (!line_busy && line_pixels.size() > 0) begin
        line_busy = 1;
        line_cycle = 0;
    end
    if (line_busy) begin
        vid_hsync = line_cycle < line_width[0];
        vid_vsync = line_frame_start[0];
        if (line_cycle == 0) begin
            bench.model_hsync();
            if (line_frame_start[0]) bench.model_vsync();
        end
        if (line_cycle >= line_start[0] && line_cycle < line_start[0] + line_pixels[0]) begin
            bit [23:0] pixel;
            pixel = bench.content(line_cycle - line_start[0], line_row[0]);
            vid_de = 1'b1;
            {vid_r, vid_g, vid_b} = pixel;
            bench.model_pixel(pixel);
        end else begin
            vid_de = 1'b0;
            {vid_r, vid_g, vid_b} = 24'h0;
        end
        line_cycle++;
        if (line_cycle == line_period[0]) begin
            line_busy = 0;
            void'(line_pixels.pop_front());
            void'(line_period.pop_front());
            void'(line_width.pop_front());
            void'(line_start.pop_front());
            void'(line_frame_start.pop_front());
            void'(line_row.pop_front());
            if (line_pixels.size() == 0) begin
                vid_hsync = 1'b0;
                vid_vsync = 1'b0;
            end
        end
    end
end

function automatic void line_push(int pixels, int period, int width, int start, bit frame_start, int row);
    line_pixels.push_back(pixels);
    line_period.push_back(period);
    line_width.push_back(width);
    line_start.push_back(start);
    line_frame_start.push_back(frame_start);
    line_row.push_back(row);
endfunction

// Polls in steps of a few core cycles, so waiting costs little simulation time
task automatic pause(int cycles);
    #(2.0 * core_half_ns * cycles);
endtask

task automatic video_drain();
    while (line_busy || line_pixels.size() > 0) begin
        if (traffic_stop && line_pixels.size() > 1) begin
            while (line_pixels.size() > 1) begin
                void'(line_pixels.pop_back());
                void'(line_period.pop_back());
                void'(line_width.pop_back());
                void'(line_start.pop_back());
                void'(line_frame_start.pop_back());
                void'(line_row.pop_back());
            end
        end
        pause(20);
    end
endtask

task automatic video_line(int pixels, int period, int width, int start, bit frame_start, int row);
    line_push(pixels, period, width, start, frame_start, row);
    video_drain();
endtask

// A frame start, strips of eight lines and blank lines; traffic_stop ends it
// at the end of the line being sent
task automatic video_frame(int strips, int blank_lines);
    if (traffic_stop) return;
    line_push(0, bench.line_period, bench.sync_width, bench.active_start, 1, 0);
    for (int line = 0; line < strips * 8; line++) begin
        line_push(1024, bench.line_period, bench.sync_width, bench.active_start, 0, line);
    end
    for (int line = 0; line < blank_lines; line++) begin
        line_push(0, bench.line_period, bench.sync_width, bench.active_start, 0, 0);
    end
    video_drain();
endtask

task automatic video_frames(int count, int strips, int first_percent, int later_percent, int blank);
    threads_running++;
    for (int f = 0; f < count && !traffic_stop; f++) begin
        bench.change_tiles(0, strips, f == 0 ? first_percent : later_percent);
        video_frame(strips, blank);
    end
    threads_running--;
endtask

task automatic wait_video(int frame, int line);
    while (!(bench.model_frame == frame && bench.model_line >= line)) pause(10);
endtask

// REGISTER ACCESS
task automatic wait_ack(int tag);
    longint start;
    start = bench.cycle;
    while (!bench.ack_got.exists(tag) && !bench.ack_missed.exists(tag)) begin
        pause(4);
        if (bench.cycle - start > ACK_TIMEOUT) begin
            bench.fail($sformatf("no acknowledgement for request tag %0d after %0d cycles", tag, ACK_TIMEOUT));
            bench.ack_missed[tag] = 1;
        end
    end
endtask

task automatic reg_write(int address, longint data);
    int tag;
    tag = bench.request_access(1, address, data, 0, 12, -1, 0);
    wait_ack(tag);
endtask

task automatic reg_read(int address, output longint value);
    int tag;
    tag = bench.request_access(0, address, 0, 0, 12, -1, 0);
    wait_ack(tag);
    value = bench.ack_got.exists(tag) ? bench.ack_got_value[tag] : -1;
endtask

task automatic reg_expect(int address, longint expected, string what);
    longint value;
    reg_read(address, value);
    if (value != expected) bench.fail($sformatf("%s: register 0x%02h reads %0d (0x%0h), expected %0d (0x%0h)", what, address, value, value, expected, expected));
endtask

// RESET
// rst_n is held low for hold cycles; while it is low the transmit port must
// stay idle and tx_clk must stop. The frame on tx_d ends where rst_n falls.
task automatic chip_reset(int hold);
    int edges;
    rst_n = 1'b0;
    bench.restart_cut();
    bench.monitor_on = 0;
    bench.models_restart();
    bench.counters_restart();
    repeat (3) @(posedge clk_core);
    edges = tx_clock_edges;
    for (int i = 0; i < hold; i++) begin
        @(negedge clk_core);
        if (tx_en !== 1'b0) bench.fail("tx_en is high while rst_n is low");
    end
    if (tx_clock_edges != edges) bench.fail($sformatf("tx_clk made %0d edges while rst_n was low", tx_clock_edges - edges));
    @(negedge clk_core);
    rst_n = 1'b1;
    reset_release_link = bench.link_count;
    bench.monitor_on = 1;
endtask

task automatic check_clocks();
    int tx_edges;
    int link_edges;
    tx_edges = tx_clock_edges;
    link_edges = link_clock_edges;
    repeat (100) @(posedge clk_core);
    tx_edges = tx_clock_edges - tx_edges;
    link_edges = link_clock_edges - link_edges;
    if (tx_edges < 99 || tx_edges > 101) bench.fail($sformatf("tx_clk made %0d rising edges in 100 core cycles", tx_edges));
    if (link_edges < 49 || link_edges > 51) bench.fail($sformatf("link_clk made %0d rising edges in 100 core cycles", link_edges));
endtask

task automatic wait_table_ready();
    longint value;
    longint start;
    start = bench.cycle;
    forever begin
        reg_read(REG_STATUS, value);
        if (value[1]) break;
        if (bench.cycle - start > 20000) begin
            bench.fail("STATUS.table_ready is still 0 20000 cycles after reset");
            break;
        end
        pause(300);
    end
endtask

// First configuration after reset: identifier, table ready, rates, video on
task automatic bring_up(longint rate, longint depth, longint slice, bit video);
    repeat (20) @(posedge clk_core);
    check_clocks();
    reg_expect(REG_ID, CHIP_ID, "identifier after reset");
    wait_table_ready();
    if (rate != bench.shadow[REG_LINK_RATE]) reg_write(REG_LINK_RATE, rate);
    if (depth != bench.shadow[REG_BUCKET_DEPTH]) reg_write(REG_BUCKET_DEPTH, depth);
    if (slice != bench.shadow[REG_REFRESH_SLICE]) reg_write(REG_REFRESH_SLICE, slice);
    if (bench.rule == RULE_SESSIONS) session_start();
    if (video) video_on();
endtask

// The host's first SESSION write after a restart, neither 0 nor the last
// value it wrote. Its acknowledgement already carries the new value, so the
// receiver takes it as the current session there.
task automatic session_start();
    reg_expect(REG_SESSION, 0, "SESSION after a restart");
    reg_write(REG_SESSION, bench.host_session_next());
    if (bench.receiver_session != bench.shadow[REG_SESSION]) begin
        bench.fail($sformatf("the receiver's session is 0x%04h after the acknowledgement of SESSION 0x%04h",
            bench.receiver_session & 16'hFFFF, bench.shadow[REG_SESSION]));
    end
endtask

// BIST ENTRY
// bist_en resets the functional logic within two core cycles, cutting the
// frame on tx_d short, and holds it until bist_en falls.
task automatic bist_enter();
    bist_en = 1'b1;
`ifdef BIST_PROBE
    probe_clear();
`endif
    bench.restart_cut_until = bench.cycle + 3;
    repeat (3) @(negedge clk_core);
    #1;
    if (tx_en !== 1'b0) bench.fail("tx_en is still high three core cycles after bist_en rose");
    bench.restart_cut();
    bench.monitor_on = 0;
    bench.models_restart();
    bench.counters_restart();
    bench.tx_must_idle = 1;
    bench.monitor_on = 1;
endtask

task automatic bist_leave();
    bist_en = 1'b0;
    repeat (2) @(negedge clk_core);
    bench.tx_must_idle = 0;
endtask

task automatic video_on();
    reg_write(REG_CONTROL, 1);
    bench.video_taking = 1;
endtask

// Waits until the bucket holds at least level bytes, or gives up quietly
task automatic wait_bucket(longint level, int limit);
    longint value;
    longint start;
    start = bench.cycle;
    forever begin
        reg_read(REG_BUCKET_LEVEL, value);
        if (value < 64'h80000000 && value >= level) break;
        if (bench.cycle - start > limit) break;
        pause(1000);
    end
endtask

// Quiet: nothing on tx_d for idle cycles, nothing awaited, and the last
// strip handed over long enough ago that its coding is over (a strip is
// coded within 16,541 cycles)
task automatic wait_quiet(int idle, longint limit);
    longint start;
    start = bench.cycle;
    while (!(bench.cycle - bench.tx_last_active > idle && bench.cycle - bench.last_handover_cycle > 17000
             && bench.link_idle() && bench.nack_todo.size() == 0
             && bench.nacks_outstanding() == 0 && bench.acks_outstanding() == 0)) begin
        pause(20);
        if (bench.cycle - start > limit) begin
            bench.fail($sformatf("the link is not quiet after %0d cycles: %0d NACK answers and %0d acknowledgements awaited",
                limit, bench.nacks_outstanding(), bench.acks_outstanding()));
            break;
        end
    end
endtask

// STREAMS
task automatic aux_stream(int min_bytes, int max_bytes, int spacing, int kind);
    int id;
    int bytes;
    aux_threads++;
    while (!aux_stop) begin
        bytes = min_bytes + hash3(bench.aux_next_id, 5, 5) % (max_bytes - min_bytes + 1);
        id = bench.aux_send(2 * bytes, kind, 4, 0);
        while (!bench.aux_done[id] && !aux_stop) pause(10);
        for (int i = 0; i < spacing && !aux_stop; i += 10) pause(10);
    end
    aux_threads--;
endtask

task automatic read_stream(int spacing);
    aux_threads++;
    while (!aux_stop) begin
        void'(bench.request_access(0, REG_FRAME_COUNT, 0, 1, 12, -1, 0));
        for (int i = 0; i < spacing && !aux_stop; i += 10) pause(10);
    end
    aux_threads--;
endtask

task automatic stop_traffic();
    traffic_stop = 1;
    aux_stop = 1;
    while (threads_running != 0 || aux_threads != 0) pause(10);
    traffic_stop = 0;
    aux_stop = 0;
    vid_de = 1'b0;
    vid_hsync = 1'b0;
    vid_vsync = 1'b0;
endtask

// Frames without change until the rebuilt screen matches the source
task automatic settle(int strips, int most_frames);
    int mismatches;
    bench.receiver_drop_every = 0;
    wait_quiet(3000, 400000);
    mismatches = bench.screen_mismatches(0);
    for (int f = 0; f < most_frames && mismatches > 0; f++) begin
        video_frame(strips, 0);
        wait_quiet(3000, 400000);
        mismatches = bench.screen_mismatches(0);
    end
    if (mismatches > 0) begin
        bench.fail($sformatf("%0d tiles of the rebuilt screen still differ from the source after %0d frames without change", mismatches, most_frames));
        void'(bench.screen_mismatches(1));
    end else begin
        $display("rebuilt screen matches the source");
    end
endtask

// BOUND
// After a restart the picture must equal the source at the end of the first
// frame after the SESSION and video_enable writes in which no tile was
// deferred or sent as fallback and the receiver lost no tile packet. A frame
// with a "lost" answer moves the bound on to the frame after its sweep.
task automatic frames_to_bound(int strips, int percent, int most_frames, string what);
    longint deferred_before;
    longint deferred_after;
    int fallback_before;
    int losses_before;
    int lost_before;
    int mismatches;
    for (int f = 0; f < most_frames; f++) begin
        reg_read(REG_TILES_DEFERRED, deferred_before);
        fallback_before = bench.count_fallback;
        losses_before = bench.receiver_losses;
        lost_before = bench.count_lost;
        if (f == 0) bench.change_tiles(0, strips, percent);
        video_frame(strips, 0);
        wait_quiet(3000, 400000);
        reg_read(REG_TILES_DEFERRED, deferred_after);
        if (deferred_after == deferred_before && bench.count_fallback == fallback_before
            && bench.receiver_losses == losses_before && bench.count_lost == lost_before) begin
            mismatches = bench.screen_mismatches(0);
            if (mismatches > 0) begin
                bench.fail($sformatf("%s: %0d tiles of the rebuilt screen differ from the source at the end of frame %0d, the first with no tile deferred, sent as fallback or lost",
                    what, mismatches, f));
                void'(bench.screen_mismatches(1));
            end else begin
                $display("%s: the rebuilt screen matches the source at the end of frame %0d", what, f);
            end
            return;
        end
        $display("%s: frame %0d had tiles deferred, sent as fallback or lost", what, f);
    end
    bench.fail($sformatf("%s: every one of %0d frames had tiles deferred, sent as fallback or lost", what, most_frames));
endtask

// COUNTERS
task automatic check_tile_counters(bit with_deferred);
    longint exact;
    longint fallback;
    longint deferred;
    bench.judge_all_records();
    reg_read(REG_TILES_EXACT, exact);
    reg_read(REG_TILES_FALLBACK, fallback);
    reg_read(REG_TILES_DEFERRED, deferred);
    if (exact != bench.count_exact) bench.fail($sformatf("TILES_EXACT is %0d, %0d exact tiles were sent", exact, bench.count_exact));
    if (fallback != bench.count_fallback) bench.fail($sformatf("TILES_FALLBACK is %0d, %0d fallback tiles were sent", fallback, bench.count_fallback));
    if (with_deferred && (deferred < bench.deferred_definite || deferred > bench.deferred_definite + bench.deferred_possible)) begin
        bench.fail($sformatf("TILES_DEFERRED is %0d, the bench counts %0d changed tiles unsent and %0d more that may be",
            deferred, bench.deferred_definite, bench.deferred_possible));
    end
    $display("tiles: %0d exact (%0d lossless and %0d palette checked bit-exact), %0d fallback, %0d deferred",
        bench.count_exact, bench.tiles_checked_lossless, bench.tiles_checked_palette, bench.count_fallback, deferred);
endtask

task automatic check_nack_counters(int dropped);
    longint nacks;
    longint nacks_dropped;
    longint lost;
    reg_read(REG_NACKS, nacks);
    reg_read(REG_NACKS_DROPPED, nacks_dropped);
    reg_read(REG_LOST, lost);
    dropped += bench.nacks_dropped_expected;
    if (nacks + nacks_dropped != bench.nacks_sent) begin
        bench.fail($sformatf("NACKS %0d and NACKS_DROPPED %0d, %0d sequence numbers were asked for", nacks, nacks_dropped, bench.nacks_sent));
    end
    if (nacks_dropped != dropped) begin
        bench.fail($sformatf("NACKS_DROPPED is %0d, expected %0d (%0d of them for a session other than SESSION)", nacks_dropped, dropped, bench.nacks_dropped_expected));
    end
    if (lost != bench.count_lost) bench.fail($sformatf("LOST is %0d, %0d lost packets were sent", lost, bench.count_lost));
    $display("NACKs: %0d asked, %0d replays, %0d lost answers, %0d dropped", bench.nacks_sent, bench.count_replay, bench.count_lost, nacks_dropped);
endtask

task automatic run_end();
    wait_quiet(3000, 400000);
    check_strip_drops();
    bench.check_leftovers();
endtask

// STRIP_DROPS against the strips the bench saw dropped. A strip that started
// while the bench could not tell whether its bank was held was taken as
// written, so a drop there shows up here.
task automatic check_strip_drops();
    longint drops;
    reg_read(REG_STRIP_DROPS, drops);
    if (drops != bench.strips_dropped) begin
        bench.fail($sformatf("STRIP_DROPS is %0d, the bench saw %0d strips dropped (%0d strips started while it could not tell whether their bank was held)",
            drops, bench.strips_dropped, bench.bank_checks_uncertain));
    end
    $display("strips dropped: %0d; bank checks the bench could not decide: %0d", bench.strips_dropped, bench.bank_checks_uncertain);
endtask

// OVERRUNS against the hand-overs that came too soon after the one before,
// and STRIP_CYCLES_MAX against the bound the bank checks rely on
task automatic check_bank_counters();
    longint overruns;
    longint longest;
    reg_read(REG_OVERRUNS, overruns);
    reg_read(REG_STRIP_CYCLES_MAX, longest);
    if (bench.overruns_possible > 0) begin
        bench.fail($sformatf("%0d hand-overs came %0d to %0d cycles after the one before, so the bench cannot tell whether they overran",
            bench.overruns_possible, bench_model::STRIP_LEAST, bench_model::STRIP_MOST));
    end
    if (overruns != bench.overruns_certain) begin
        bench.fail($sformatf("OVERRUNS is %0d, but %0d strips were handed over less than %0d cycles after the one before",
            overruns, bench.overruns_certain, bench_model::STRIP_LEAST));
    end
    if (longest > bench_model::STRIP_MOST) begin
        bench.fail($sformatf("STRIP_CYCLES_MAX is %0d, above the %0d cycles the bank checks assume", longest, bench_model::STRIP_MOST));
    end
    $display("overruns: %0d; longest strip %0d cycles", overruns, longest);
endtask

// PROBES
task automatic wait_aux_arrival(int id, int limit);
    longint start;
    start = bench.cycle;
    while (!bench.aux_arrived.exists(id) && bench.cycle - start < limit) pause(10);
endtask

// A read and an auxiliary packet starting together, then a marker pair whose
// answers show whether the first pair was taken
task automatic link_probe(int gap, longint not_before, output bit rx_taken, output bit aux_taken);
    int probe_aux;
    int probe_tag;
    int marker_aux;
    int marker_tag;
    probe_aux = bench.aux_send(8, AUX_MAY, 2, 1);
    probe_tag = bench.request_access(0, REG_ID, 0, 1, gap, probe_aux, not_before);
    marker_aux = bench.aux_send(8, AUX_MUST, 2, 1);
    marker_tag = bench.request_access(0, REG_ID, 0, 0, 80, marker_aux, 0);
    wait_ack(marker_tag);
    wait_aux_arrival(marker_aux, 20000);
    if (!bench.aux_arrived.exists(marker_aux)) bench.fail("the marker auxiliary packet of a probe never came out");
    rx_taken = bench.ack_got.exists(probe_tag);
    aux_taken = bench.aux_arrived.exists(probe_aux);
endtask
