// HELPERS
task automatic mix(int noise, int smooth, int palette);
    bench.mix_noise = noise;
    bench.mix_smooth = smooth;
    bench.mix_palette = palette;
endtask

// A request frame with one field spoiled, sent with no acknowledgement expected
task automatic bad_request(int kind, int address, longint data, int length, int spoil_at, int spoil_value, int error_at);
    bench.build_request(kind, 0, bench.new_tag(), kind == 8'h20 ? address : (address & 8'hFF) << 8, data, kind == 8'h10 ? 10 : 6);
    while (bench.frame_buffer.size() > length) void'(bench.frame_buffer.pop_back());
    if (spoil_at >= 0) bench.frame_buffer[spoil_at] = 8'(spoil_value);
    void'(bench.rx_enqueue(12, error_at, -1, 0));
endtask

// WORKLOAD
// Three fully changed strips at a time, the link at its budget and NACK
// replays running; the strip coding time is the project's figure.
task automatic run_workload();
    longint strip_cycles;
    longint deferred;
    watchdog_cycles = 400000;
    chip_reset(20);
    bring_up(32'h0000A000, 12288, 64, 1);
    mix(30, 35, 20);
    wait_bucket(12000, 30000);
    bench.receiver_drop_every = 17;
    $display("FIGURE peak_start_ns %0d", $time);
    bench.change_tiles(0, 3, 100);
    video_frame(3, 8);
    bench.change_tiles(0, 3, 100);
    video_frame(3, 8);
    $display("FIGURE peak_end_ns %0d", $time);
    bench.receiver_drop_every = 0;
    wait_quiet(3000, 200000);
    reg_read(REG_STRIP_CYCLES_MAX, strip_cycles);
    $display("FIGURE strip_cycles %0d", strip_cycles);
    if (strip_cycles > 16541) bench.fail($sformatf("STRIP_CYCLES_MAX is %0d, above the eight line times of 16541 cycles", strip_cycles));
    if (strip_cycles < 4096) bench.fail($sformatf("STRIP_CYCLES_MAX is %0d, below the 64 passes of 64 cycles a strip needs", strip_cycles));
    reg_expect(REG_OVERRUNS, 0, "strips overrun at the peak workload");
    check_tile_counters(1);
    reg_read(REG_TILES_DEFERRED, deferred);
    if (bench.count_exact + bench.count_fallback + deferred != 6 * 64) begin
        bench.fail($sformatf("%0d exact, %0d fallback and %0d deferred tiles, but six strips of 64 changed tiles were coded", bench.count_exact, bench.count_fallback, deferred));
    end
    if (bench.tiles_checked_lossless == 0) bench.fail("no lossless tile was sent, so none was rebuilt");
    check_nack_counters(0);
    run_end();
endtask

// REGISTERS
task automatic run_registers();
    longint value;
    longint old_mac;
    watchdog_cycles = 300000;
    chip_reset(20);
    bring_up(bench.shadow[REG_LINK_RATE], bench.shadow[REG_BUCKET_DEPTH], bench.shadow[REG_REFRESH_SLICE], 0);
    if (bist_done !== 1'b0 || bist_fail !== 1'b0 || stat_video !== 1'b0) bench.fail("bist_done, bist_fail or stat_video is high after reset");

    // RESET VALUES
    for (int address = 0; address <= REG_STRIP_DROPS; address++) begin
        reg_read(address, value);
        if (address == REG_STATUS) begin
            if (value != 2) bench.fail($sformatf("STATUS reads 0x%0h after reset, expected table_ready alone", value));
        end else if (address != REG_BUCKET_LEVEL && value != bench.shadow[address]) begin
            bench.fail($sformatf("register 0x%02h reads 0x%0h after reset, expected 0x%0h", address, value, bench.shadow[address]));
        end
    end

    // UNUSED AND READ-ONLY ADDRESSES
    reg_read(8'h1F, value);
    reg_read(8'h80, value);
    reg_read(8'hFF, value);
    reg_write(REG_ID, 32'h12345678);
    reg_write(REG_STATUS, 32'hF);
    reg_write(REG_FRAME_COUNT, 55);
    reg_write(REG_STRIP_DROPS, 9);
    reg_write(8'h1F, 32'hA5A5A5A5);
    reg_expect(REG_ID, CHIP_ID, "ID after a write");
    reg_expect(REG_FRAME_COUNT, 0, "FRAME_COUNT after a write");
    reg_expect(REG_STRIP_DROPS, 0, "STRIP_DROPS after a write");
    reg_expect(8'h1F, 0, "unused address after a write");

    // READ-WRITE REGISTERS
    reg_write(REG_CONTROL, 1);
    reg_read(REG_CONTROL, value);
    reg_write(REG_CONTROL, 0);
    reg_write(REG_LINK_RATE, 32'h00004321);
    reg_read(REG_LINK_RATE, value);
    reg_write(REG_BUCKET_DEPTH, 5000);
    reg_read(REG_BUCKET_DEPTH, value);
    reg_write(REG_BUCKET_DEPTH, 20000);
    reg_read(REG_BUCKET_DEPTH, value);
    reg_write(REG_FRAME_OVERHEAD, 30);
    reg_read(REG_FRAME_OVERHEAD, value);
    reg_write(REG_REFRESH_SLICE, 100);
    reg_read(REG_REFRESH_SLICE, value);
    reg_write(REG_REFRESH_SLICE, 6144);
    reg_read(REG_REFRESH_SLICE, value);
    reg_write(REG_REFRESH_SLICE, 7000);
    reg_read(REG_REFRESH_SLICE, value);
    reg_write(REG_REFRESH_SLICE, 0);
    reg_write(REG_FRAME_OVERHEAD, 300);
    reg_read(REG_FRAME_OVERHEAD, value);
    reg_write(REG_FRAME_OVERHEAD, 30);
    reg_write(REG_CONTROL, 32'hFFFFFFF1);
    reg_read(REG_CONTROL, value);
    reg_write(REG_CONTROL, 0);
    reg_write(REG_DST_MAC_HI, 32'hABCD1A2B);
    reg_write(REG_DST_MAC_LO, 32'h3C4D5E6F);
    reg_read(REG_DST_MAC_HI, value);
    reg_read(REG_DST_MAC_LO, value);
    reg_write(REG_DST_IP, 32'h0A000001);
    reg_read(REG_DST_IP, value);
    reg_write(REG_UDP_PORTS, 32'h4E204E21);
    reg_read(REG_UDP_PORTS, value);

    // OWN ADDRESSES
    // Frames to the old MAC or port are ignored silently; to the old IP address they count as errors.
    old_mac = bench.chip_mac();
    reg_write(REG_SRC_MAC_HI, 32'h00000246);
    reg_write(REG_SRC_MAC_LO, 32'h8ACE0135);
    reg_read(REG_SRC_MAC_HI, value);
    reg_read(REG_SRC_MAC_LO, value);
    bench.build_request(8'h11, 0, bench.new_tag(), REG_ID, 0, 6);
    for (int i = 0; i < 6; i++) bench.frame_buffer[i] = 8'(old_mac >> (40 - 8 * i));
    void'(bench.rx_enqueue(12, -1, -1, 0));
    reg_write(REG_SRC_IP, 32'h0A000002);
    reg_read(REG_SRC_IP, value);
    bench.build_request(8'h11, 0, bench.new_tag(), REG_ID, 0, 6);
    for (int i = 0; i < 4; i++) bench.frame_buffer[30 + i] = 8'(32'hC0A8010A >> (24 - 8 * i));
    void'(bench.rx_enqueue(12, -1, -1, 0));
    reg_write(REG_CONFIG_PORT, 32'h55552000);
    reg_read(REG_CONFIG_PORT, value);
    bench.build_request(8'h11, 0, bench.new_tag(), REG_ID, 0, 6);
    bench.frame_buffer[36] = 8'h13;
    bench.frame_buffer[37] = 8'h8D;
    void'(bench.rx_enqueue(12, -1, -1, 0));
    reg_expect(REG_RX_ERRORS, 1, "RX_ERRORS after one frame to the old IP address");

    // TAGS
    bench.tag_counter = 16'hFFFE;
    reg_read(REG_ID, value);
    reg_read(REG_ID, value);
    reg_read(REG_ID, value);

    // VIDEO UNDER THE NEW ADDRESSES
    mix(0, 30, 40);
    video_on();
    bench.change_tiles(0, 1, 100);
    video_frame(1, 2);
    wait_quiet(3000, 100000);
    check_tile_counters(1);
    if (bench.count_exact + bench.count_fallback == 0) bench.fail("no tile packet was sent under the new addresses");

    // SELF-CLEARING CONTROL BITS
    reg_write(REG_CONTROL, 32'h9);
    reg_read(REG_CONTROL, value);
    run_end();
endtask

// REPLAY
// NACKs against heavy traffic: two in one frame, the second for the oldest
// packet the ring may still hold; two for one number; numbers that cannot be
// replayed; and a queue that overflows.
task automatic run_replay();
    int newest;
    int oldest;
    int words;
    int longest;
    int longest_length;
    longint start;
    watchdog_cycles = 700000;
    chip_reset(20);
    bring_up(32'h0000E000, 12288, 0, 1);
    mix(35, 30, 20);
    bench.receiver_drop_every = 7;
    fork
        video_frames(2, 2, 100, 100, 0);
    join_none
    while (!(bench.model_frame == 1 && bench.frame_tiles_sent.exists(1) && bench.frame_tiles_sent[1] >= 2)) pause(10);
    bench.receiver_hold = 1;
    while (!(bench.frame_tiles_sent[1] >= 8)) pause(10);
    bench.receiver_drop_every = 0;
    while (bench.nack_todo.size() > 0 || bench.nacks_outstanding() > 0) pause(10);

    // TWO IN ONE FRAME
    newest = (bench.next_seq - 1) & 16'hFFFF;
    oldest = newest;
    words = 0;
    for (int back = 0; back < 60; back++) begin
        int seq;
        seq = (newest - back) & 16'hFFFF;
        if (!bench.packet_store.exists(seq)) break;
        words += (bench.packet_store[seq].size() + 7) / 8;
        if (words > 1900) break;
        oldest = seq;
    end
    $display("NACK for the newest packet %0d and the oldest %0d, %0d ring words back", newest, oldest, words);
    bench.send_nack(2, newest, oldest, 0, 0, 0, 0, 12);
    while (bench.nacks_outstanding() > 0) pause(10);

    // TWO FOR ONE NUMBER
    newest = (bench.next_seq - 2) & 16'hFFFF;
    bench.send_nack(2, newest, newest, 0, 0, 0, 0, 12);
    while (bench.nacks_outstanding() > 0) pause(10);

    // NOT SENT YET, AND 64 NUMBERS BACK
    if (bench.next_seq > 80) bench.send_nack(2, bench.next_seq + 1000, bench.next_seq - 75, 1, 1, 0, 0, 12);
    else bench.send_nack(1, bench.next_seq + 1000, 0, 1, 0, 0, 0, 12);
    while (bench.nacks_outstanding() > 0) pause(10);
    bench.receiver_drop_every = 7;
    while (threads_running != 0) pause(10);
    bench.receiver_drop_every = 0;
    wait_quiet(3000, 200000);

    // QUEUE OF FOUR
    // While a long replay holds tx_d, six numbers arrive and the last two are dropped.
    longest = -1;
    longest_length = 0;
    words = 0;
    for (int back = 1; back <= 40 && words < 1000; back++) begin
        int seq;
        seq = (bench.next_seq - back) & 16'hFFFF;
        if (bench.packet_store.exists(seq)) begin
            words += (bench.packet_store[seq].size() + 7) / 8;
            if (bench.packet_store[seq].size() > longest_length) begin
                longest = seq;
                longest_length = bench.packet_store[seq].size();
            end
        end
    end
    if (longest_length < 400) begin
        bench.fail($sformatf("no long packet among the last 1000 ring words to hold tx_d (longest %0d bytes)", longest_length));
    end else begin
        bench.replay_started_seq = -1;
        bench.send_nack(1, longest, 0, 0, 0, 0, 0, 12);
        start = bench.cycle;
        while (bench.replay_started_seq != longest && bench.cycle - start < 20000) pause(4);
        if (bench.replay_started_seq != longest) begin
            bench.fail($sformatf("packet %0d of %0d bytes was not replayed", longest, longest_length));
        end else begin
            bench.send_nack(2, bench.next_seq - 1, bench.next_seq - 2, 0, 0, 0, 0, 2);
            bench.send_nack(2, bench.next_seq - 3, bench.next_seq - 4, 0, 0, 0, 0, 2);
            bench.send_nack(2, bench.next_seq - 5, bench.next_seq - 6, 0, 0, 1, 1, 2);
        end
    end
    wait_quiet(3000, 200000);

    // LONG GONE
    // A tile packet the receiver never had, asked for when 64 newer numbers
    // share its descriptor: the lost answer and its sweep must bring the tile back.
    if (bench.held_seq < 0 || ((bench.next_seq - bench.held_seq) & 16'hFFFF) <= 64) begin
        bench.fail($sformatf("packet %0d held back by the receiver is not 64 numbers old (next %0d)", bench.held_seq, bench.next_seq));
    end else begin
        bench.send_nack(1, bench.held_seq, 0, 1, 0, 0, 0, 12);
    end
    wait_quiet(3000, 200000);
    video_frame(1, 2);
    wait_quiet(3000, 200000);
    replay_under_newer();
    lost_overwritten();
    check_nack_counters(2);
    settle(2, 3);
    check_tile_counters(1);
    run_end();
endtask

// OLD TILE UNDER A NEWER ONE
// One tile changes in two frames. Its first packet is held back and asked for
// once the second has been shown: the replay carries the old bytes and the
// receiver keeps the newer picture.
task automatic replay_under_newer();
    int frame;
    int tile;
    int first;
    int second;
    tile_pixels_t shown;
    frame = bench.model_frame + 1;
    tile = (bench.first_column(frame) + 5) % 64;
    bench.change_positions(0, frame, 5, 1);
    bench.receiver_hold_tile = tile;
    bench.receiver_hold = 1;
    video_frame(1, 2);
    wait_quiet(3000, 100000);
    bench.receiver_hold = 0;
    bench.receiver_hold_tile = -1;
    first = bench.held_seq;
    bench.renew_tile(tile);
    video_frame(1, 2);
    wait_quiet(3000, 100000);
    second = bench.screen_seq[tile];
    if (first < 0 || {bench.packet_store[first][48], bench.packet_store[first][49]} != tile) begin
        bench.fail($sformatf("the held packet %0d is not the first update of tile %0d", first, tile));
        return;
    end
    if (!bench.screen_seq_valid[tile] || !bench.sequence_before(first, second)) begin
        bench.fail($sformatf("the second update of tile %0d was not shown after packet %0d", tile, first));
        return;
    end
    bench.send_nack(1, first, 0, 0, 0, 0, 0, 12);
    wait_quiet(3000, 100000);
    if (!bench.replayed.exists(first)) bench.fail($sformatf("packet %0d, %0d numbers back, was not replayed", first, (bench.next_seq - first) & 16'hFFFF));
    for (int p = 0; p < 128; p++) shown[p] = bench.screen[tile][p];
    if (bench.screen_seq[tile] != second || tile_hash(shown) != bench.latest_hash[tile]) begin
        bench.fail($sformatf("after the replay of packet %0d the receiver does not show the newer picture of tile %0d", first, tile));
    end
    $display("tile %0d: packet %0d replayed under the newer packet %0d", tile, first, second);
endtask

// OVERWRITTEN TILE PACKET AND A NUMBER NOT YET SENT
// A tile packet the receiver never had is asked for once long auxiliary
// packets have written over it, fewer than 64 numbers later, in one frame
// with a number three above the newest sent. Both get lost answers, which
// take the next two numbers, and their sweep sends every tile again. The
// number not yet sent then comes as a normal tile packet; the receiver drops
// it, and it must be replayed.
task automatic lost_overwritten();
    int frame;
    int tile;
    int held;
    int last;
    int beyond;
    int target;
    frame = bench.model_frame + 1;
    tile = (bench.first_column(frame) + 9) % 64;
    bench.change_positions(0, frame, 9, 1);
    bench.receiver_hold_tile = tile;
    bench.receiver_hold = 1;
    video_frame(1, 2);
    wait_quiet(3000, 100000);
    bench.receiver_hold = 0;
    bench.receiver_hold_tile = -1;
    held = bench.held_seq;
    beyond = -1;
    for (int i = 0; i < 20 && (beyond < 0 || bench.sequence_before(beyond, held)); i++) begin
        last = bench.aux_send(2048, AUX_MUST, 4, 0);
        wait_aux_arrival(last, 20000);
        beyond = bench.packet_beyond_ring(60);
    end
    if (held < 0 || beyond < 0 || bench.sequence_before(beyond, held)) begin
        bench.fail($sformatf("held packet %0d is not yet 2048 ring words back", held));
        return;
    end
    bench.low_tiles_since = '0;
    target = (bench.next_seq + 3) & 16'hFFFF;
    bench.send_nack(2, held, target, 1, 1, 0, 0, 12);
    while (bench.nacks_outstanding() > 0) pause(10);
    bench.receiver_drop_seq = target;
    for (int f = 0; f < 2 && bench.low_tiles_since[63:0] != '1; f++) begin
        video_frame(1, 2);
        wait_quiet(3000, 100000);
    end
    bench.receiver_drop_seq = -1;
    if (!bench.lost_cycle.exists(held)) return;
    if (!bench.low_tiles_since[tile]) bench.fail($sformatf("tile %0d was not sent again after the lost answer for its packet %0d", tile, held));
    if (bench.low_tiles_since[63:0] != '1) bench.fail($sformatf("%0d of the 64 tiles of strip 0 sent again after the lost answer for packet %0d", $countones(bench.low_tiles_since), held));
    $display("packet %0d of tile %0d written over: lost answer, %0d tiles sent again", held, tile, $countones(bench.low_tiles_since));
    if (!bench.packet_store.exists(target) || bench.packet_store[target][42] != 8'h01) begin
        bench.fail($sformatf("number %0d, answered lost before it was sent, did not come as a tile packet later", target));
    end else if (!bench.replayed.exists(target)) begin
        bench.fail($sformatf("tile packet %0d, sent after a lost answer for its number, was not replayed when asked for", target));
    end else begin
        $display("number %0d: lost answer before it was sent, then sent and replayed", target);
    end
endtask

// AUXILIARY
// Sizes, an odd nibble count, a packet past 1,024 bytes, packets that do not
// fit the free space of the FIFO, and packets between the tiles of a strip.
task automatic run_aux();
    longint level;
    longint drops;
    int last;
    int beyond;
    watchdog_cycles = 500000;
    chip_reset(20);
    bring_up(32'h0000F000, 12288, 0, 0);

    // SIZES
    void'(bench.aux_send(2, AUX_MUST, 4, 0));
    void'(bench.aux_send(7, AUX_MUST, 4, 0));
    void'(bench.aux_send(200, AUX_MUST, 4, 0));
    wait_quiet(1000, 50000);
    void'(bench.aux_send(2048, AUX_MUST, 4, 0));
    wait_quiet(1000, 50000);
    void'(bench.aux_send(2050, AUX_DROP, 4, 0));
    void'(bench.aux_send(4, AUX_MUST, 4, 0));
    wait_quiet(1000, 50000);

    // FREE SPACE
    // With a 2000-byte bucket and almost no refill, two 1000-byte packets
    // take the level below zero; a 100-byte packet then waits in the FIFO,
    // the next 1000 bytes do not fit, 900 bytes do and 100 more do not.
    reg_write(REG_BUCKET_DEPTH, 2000);
    reg_write(REG_LINK_RATE, 32'h00000040);
    reg_read(REG_BUCKET_LEVEL, level);
    if (level - 84 < 1080 || level - 84 >= 2160) bench.fail($sformatf("BUCKET_LEVEL %0d does not allow the free-space case", level));
    void'(bench.aux_send(2000, AUX_MUST, 4, 0));
    void'(bench.aux_send(2000, AUX_MUST, 4, 0));
    void'(bench.aux_send(200, AUX_MUST, 4, 0));
    void'(bench.aux_send(2000, AUX_DROP, 4, 0));
    void'(bench.aux_send(1800, AUX_MUST, 4, 0));
    last = bench.aux_send(200, AUX_DROP, 4, 0);
    while (!bench.aux_done[last]) pause(10);
    pause(200);
    reg_write(REG_LINK_RATE, 32'h0000F000);
    reg_write(REG_BUCKET_DEPTH, 12288);
    wait_quiet(1000, 100000);

    // BETWEEN TILES
    mix(0, 50, 30);
    video_on();
    fork
        aux_stream(16, 300, 2500, AUX_MUST);
    join_none
    video_frames(2, 2, 100, 100, 0);
    stop_traffic();
    wait_quiet(3000, 100000);
    if (bench.aux_between_tiles == 0) bench.fail("no auxiliary packet went out between two tiles of one strip");
    reg_read(REG_AUX_DROPS, drops);
    if (drops != 3 || bench.aux_dropped != 3) bench.fail($sformatf("AUX_DROPS is %0d and %0d packets were missing, expected 3", drops, bench.aux_dropped));
    $display("auxiliary packets: %0d out, %0d dropped, %0d between tiles of a strip", bench.aux_received, bench.aux_dropped, bench.aux_between_tiles);

    // RING
    // Packets of 1,024 bytes fill the 2,048 words of the retransmit ring in
    // a few numbers. A NACK for a packet that later ones have written over,
    // fewer than 64 numbers back, must get a lost answer.
    for (int i = 0; i < 16 && bench.packet_beyond_ring(60) < 0; i++) begin
        last = bench.aux_send(2048, AUX_MUST, 4, 0);
        wait_aux_arrival(last, 20000);
    end
    wait_quiet(1000, 100000);
    beyond = bench.packet_beyond_ring(60);
    if (beyond < 0) begin
        bench.fail("no packet among the last 60 lies more than 2048 ring words back");
    end else begin
        $display("NACK for packet %0d, more than 2048 ring words back", beyond);
        bench.send_nack(1, beyond, 0, 1, 0, 0, 0, 12);
    end
    wait_quiet(1000, 50000);
    check_tile_counters(1);
    run_end();
endtask

// RATE
// A low link rate (0.1875 bytes a cycle): the changed frame goes out as
// fallback and deferred tiles, and once a long blank has filled the bucket
// the next still frame refreshes some of them exactly. The wire bytes of
// every window are held to the bound throughout.
task automatic run_rate();
    int burst_tags [6];
    int missed;
    watchdog_cycles = 700000;
    chip_reset(20);
    bring_up(32'h00003000, 9000, 0, 1);
    mix(5, 30, 40);
    bench.receiver_drop_every = 11;
    fork
        aux_stream(50, 300, 6000, AUX_MAY);
    join_none
    bench.change_tiles(0, 2, 100);
    video_frame(2, 0);
    for (int i = 0; i < 6; i++) burst_tags[i] = bench.request_access(0, REG_BUCKET_LEVEL, 0, 1, 2, -1, 0);
    stop_traffic();
    bench.receiver_drop_every = 0;
    video_frame(2, 24);
    video_frame(2, 0);
    wait_quiet(3000, 400000);
    missed = 0;
    for (int i = 0; i < 6; i++) if (!bench.ack_got.exists(burst_tags[i])) missed++;
    reg_expect(REG_RX_ERRORS, missed, "RX_ERRORS after a burst of six reads against a queue of two");
    if (bench.count_fallback == 0) bench.fail("no tile went out as fallback at the low rate");
    if (bench.lossless_refreshes == 0) bench.fail("no tile sent as fallback was sent exact later");
    $display("%0d fallback tiles, %0d of them refreshed exact later", bench.count_fallback, bench.lossless_refreshes);
    charges_at_rest();
    check_tile_counters(1);
    check_nack_counters(0);
    run_end();
endtask

// With LINK_RATE at 0 the level moves by the charges alone, so between two
// reads of BUCKET_LEVEL it falls by exactly the charges of the frames seen on
// tx_d: a strip of lossless tiles, then replays until the level is below
// zero. Another replay must then wait until the level is back at zero.
task automatic charges_at_rest();
    longint rest_level;
    longint final_level;
    longint charged;
    int longest;
    int replays;
    reg_write(REG_BUCKET_DEPTH, 12288);
    reg_write(REG_LINK_RATE, 32'h0000F000);
    wait_bucket(12200, 40000);
    reg_write(REG_LINK_RATE, 0);
    reg_read(REG_BUCKET_LEVEL, rest_level);
    rest_level = signed_word(rest_level);
    charged = bench.charge_total;
    mix(50, 50, 0);
    bench.change_tiles(0, 1, 100);
    video_frame(1, 0);
    wait_quiet(3000, 100000);
    longest = bench.longest_recent(64);
    for (int i = 0; i < 4 && rest_level - (bench.charge_total - charged) >= 0; i++) begin
        bench.send_nack(1, longest, 0, 0, 0, 0, 0, 12);
        wait_quiet(1000, 50000);
    end
    reg_read(REG_BUCKET_LEVEL, final_level);
    final_level = signed_word(final_level);
    $display("BUCKET_LEVEL %0d at rest, %0d after %0d bytes of charges", rest_level, final_level, bench.charge_total - charged);
    if (rest_level - final_level != bench.charge_total - charged) begin
        bench.fail($sformatf("BUCKET_LEVEL fell by %0d at a link rate of 0, but the frames sent were charged %0d bytes", rest_level - final_level, bench.charge_total - charged));
    end
    if (final_level >= 0) begin
        bench.fail($sformatf("BUCKET_LEVEL is still %0d after the replays", final_level));
    end else begin
        replays = bench.count_replay;
        bench.send_nack(1, longest, 0, 0, 0, 0, 0, 12);
        pause(5000);
        if (bench.count_replay != replays) bench.fail($sformatf("a replay went out while the level was %0d", final_level));
    end
    reg_write(REG_LINK_RATE, 32'h00003000);
    wait_quiet(3000, 100000);
endtask

function automatic longint signed_word(longint value);
    return value >= 64'h80000000 ? value - 64'h100000000 : value;
endfunction

// REFRESH
// Unchanged frames send exactly the rotating refresh slice, a full refresh
// sends every tile, and a slice of 0 sends nothing.
task automatic run_refresh();
    bit [127:0] expected;
    watchdog_cycles = 700000;
    chip_reset(20);
    bring_up(32'h0000C000, 12288, 48, 1);
    // Half the few-colour tiles change colour between the two pixels of a
    // pair, so the palette must match a colour against the earlier lane too.
    mix(0, 30, 40);
    bench.mix_scattered = 1;
    bench.change_tiles(0, 2, 100);
    video_frame(2, 0);
    video_frame(2, 0);
    video_frame(2, 0);
    wait_quiet(3000, 100000);
    reg_write(REG_REFRESH_SLICE, 0);
    reg_write(REG_CONTROL, 32'h9);
    video_frame(2, 0);
    video_frame(1, 2);
    wait_quiet(3000, 100000);
    bench.judge_all_records();
    for (int frame = 0; frame < 5; frame++) begin
        bit [127:0] sent;
        sent = bench.frame_low_tiles.exists(frame) ? bench.frame_low_tiles[frame] : '0;
        expected = '0;
        for (int tile = 0; tile < 128; tile++) begin
            if (frame == 0 || frame == 3) expected[tile] = 1'b1;
            if (frame == 1 && tile >= 48 && tile < 96) expected[tile] = 1'b1;
            if (frame == 2 && tile >= 96) expected[tile] = 1'b1;
        end
        if ((expected & ~sent) != '0) begin
            bench.fail($sformatf("frame %0d left out %0d tiles of its refresh slice, the first is tile %0d", frame,
                $countones(expected & ~sent), bench.first_difference(sent & expected, expected)));
        end
        $display("frame %0d: %0d tiles sent, %0d of them in the refresh slice", frame, $countones(sent), $countones(sent & expected));
    end
    sweeps_in_pass_one();
    signature_collision();
    check_tile_counters(1);
    run_end();
endtask

// SIGNATURE COLLISION
// A tile changes to another picture with the same CRC-30: both are flat but
// for their last 30 bits, which bring the CRC to 0. With no refresh slice the
// chip sees no change and must not send it. The change after it must be sent.
task automatic signature_collision();
    int tile;
    int frame;
    tile = 21;
    frame = bench.model_frame + 1;
    bench.zero_signature_tile(tile);
    video_frame(1, 2);
    bench.zero_signature_tile(tile);
    video_frame(1, 2);
    bench.renew_tile(tile);
    video_frame(1, 2);
    wait_quiet(3000, 100000);
    bench.judge_all_records();
    for (int f = 0; f < 3; f++) begin
        bit sent;
        sent = bench.frame_low_tiles.exists(frame + f) && bench.frame_low_tiles[frame + f][tile];
        if (f == 1 && sent) bench.fail($sformatf("tile %0d was sent in frame %0d, though its new picture has the signature of the last one sent", tile, frame + f));
        if (f != 1 && !sent) bench.fail($sformatf("tile %0d changed its signature in frame %0d but was not sent", tile, frame + f));
    end
    $display("signature collision: tile %0d judged in frames %0d to %0d", tile, frame, frame + 2);
endtask

// SWEEPS IN PASS 1
// In still frames of one strip, a lost answer is asked for at a delay after
// the hand-over that moves by 11 cycles a trial, so its sweep falls at
// several phases of the 64-cycle pass of the unchanged tiles, even and odd.
// Every tile must be sent in the rest of that frame or in the next one, which
// asks for nothing.
task automatic sweeps_in_pass_one();
    longint handed;
    int missing;
    mix(0, 0, 100);
    bench.change_tiles(0, 1, 100);
    video_frame(1, 8);
    wait_quiet(3000, 100000);
    missing = 0;
    for (int trial = 0; trial < 3; trial++) begin
        handed = bench.handover_count;
        fork
            video_frames(1, 1, 0, 0, 2);
        join_none
        while (bench.handover_count == handed) pause(1);
        if (trial > 0 && bench.low_tiles_since[63:0] != '1) begin
            missing++;
            bench.fail($sformatf("sweep trial %0d: %0d of 64 tiles sent in the two frames after its lost answer, tile %0d missing", trial - 1,
                $countones(bench.low_tiles_since), bench.first_difference(bench.low_tiles_since, {64'h0, 64'hFFFFFFFFFFFFFFFF})));
        end
        pause(700 + 11 * trial);
        bench.low_tiles_since = '0;
        bench.send_nack(1, bench.next_seq + 2000 + trial, 0, 1, 0, 0, 0, 12);
        while (threads_running != 0) pause(10);
        video_frame(1, 2);
    end
    wait_quiet(3000, 100000);
    if (bench.low_tiles_since[63:0] != '1) begin
        missing++;
        bench.fail($sformatf("sweep trial 2: %0d of 64 tiles sent in the two frames after its lost answer", $countones(bench.low_tiles_since)));
    end
    $display("sweeps in pass 1: %0d of 3 trials left a tile unsent", missing);
endtask

// ERRORS
// Bad received frames, malformed lines and frames, and a strip overrun.
task automatic run_errors();
    longint value;
    int top;
    int left;
    int frame;
    watchdog_cycles = 700000;
    chip_reset(20);
    bring_up(32'h0000C000, 12288, 0, 0);

    // RECEIVED FRAMES
    bad_request(8'h10, REG_REFRESH_SLICE, 7, 60, -1, 0, 47);
    bad_request(8'h11, REG_ID, 0, 46, -1, 0, -1);
    bad_request(8'h11, REG_ID, 0, 60, 13, 8'h06, -1);
    bad_request(8'h11, REG_ID, 0, 60, 14, 8'h46, -1);
    bad_request(8'h11, REG_ID, 0, 60, 23, 8'd6, -1);
    bad_request(8'h11, REG_ID, 0, 60, 33, 8'h0B, -1);
    bad_request(8'h11, REG_ID, 0, 60, 42, 8'h33, -1);
    bad_request(8'h10, REG_REFRESH_SLICE, 9, 50, -1, 0, -1);
    bad_request(8'h20, 0, 0, 60, 43, 3, -1);
    bad_request(8'h11, REG_ID, 0, 60, 5, 8'h02, -1);
    bad_request(8'h11, REG_ID, 0, 60, 37, 8'h8E, -1);
    bench.build_request(8'h11, 0, bench.new_tag(), REG_ID, 0, 6);
    for (int i = 0; i < 6; i++) bench.frame_buffer[i] = 8'hFF;
    void'(bench.rx_enqueue(12, -1, -1, 0));
    reg_expect(REG_RX_ERRORS, 9, "RX_ERRORS after nine bad frames and three for others");
    reg_expect(REG_REFRESH_SLICE, 0, "REFRESH_SLICE after writes in bad frames");

    // LAST TILE IN FLIGHT
    // Strip 0 changes only in its last tile in coding order. Strip 1 is
    // unchanged and is handed over 4,080 cycles after strip 0, once every tile
    // of strip 0 has started and before the last one is finished, so the
    // hand-over counts as an overrun with nothing to mark. Strip 1 then takes
    // its 64 passes: at least 63 x 64 cycles and the 60 of the last pass.
    mix(0, 0, 100);
    video_on();
    bench.change_tiles(0, 2, 100);
    video_frame(2, 0);
    frame = bench.model_frame + 1;
    mix(100, 0, 0);
    bench.change_positions(0, frame, 63, 1);
    line_push(0, bench.line_period, bench.sync_width, bench.active_start, 1, 0);
    for (int line = 0; line < 8; line++) line_push(1024, bench.line_period, bench.sync_width, bench.active_start, 0, line);
    for (int line = 8; line < 15; line++) line_push(16, line == 14 ? 192 : 186, 4, 8, 0, line);
    line_push(1024, bench.line_period, bench.sync_width, bench.active_start, 0, 15);
    video_drain();
    pause(5000);
    reg_read(REG_STRIP_CYCLES, value);
    $display("strip 1 handed over %0d cycles after strip 0, STRIP_CYCLES %0d", bench.handover_cycles[frame * 128 + 1] - bench.handover_cycles[frame * 128], value);
    if (value < 63 * 64 + 60) bench.fail($sformatf("STRIP_CYCLES is %0d for a strip of 64 unchanged tiles, below the %0d of its passes", value, 63 * 64 + 60));
    reg_expect(REG_OVERRUNS, 1, "OVERRUNS after a hand-over during the last tile of a strip");

    // MALFORMED LINES AND FRAMES
    mix(0, 40, 40);
    bench.change_tiles(0, 2, 100);
    video_line(0, bench.line_period, bench.sync_width, bench.active_start, 1, 0);
    for (int line = 0; line < 16; line++) begin
        if (line == 8) video_line(517, bench.line_period, bench.sync_width, bench.active_start, 0, line);
        else if (line == 9) video_line(1100, 1500, bench.sync_width, bench.active_start, 0, line);
        else video_line(1024, bench.line_period, bench.sync_width, bench.active_start, 0, line);
    end

    // OVERRUN
    // Seven lines of 16 pixels hand strip 1 over while strip 0 is still coded;
    // line 15 keeps its full blanking so the tile in flight can finish. The
    // first 44 tiles of strip 0 in coding order have few colours and go out
    // exact. The last 20 have signature 0, so that only the unsent state of
    // their marks brings them out in the next frame.
    frame = bench.model_frame + 1;
    mix(0, 0, 100);
    bench.change_positions(0, frame, 0, 44);
    for (int position = 44; position < 64; position++) bench.zero_signature_tile((bench.first_column(frame) + position) % 64);
    bench.overrun_key = frame * 128;
    mix(0, 40, 40);
    bench.change_tiles(1, 1, 100);
    video_line(0, bench.line_period, bench.sync_width, bench.active_start, 1, 0);
    for (int line = 0; line < 16; line++) begin
        if (line >= 8 && line < 15) video_line(16, 40, 4, 8, 0, line);
        else video_line(1024, bench.line_period, bench.sync_width, bench.active_start, 0, line);
    end
    video_frame(2, 0);
    wait_quiet(3000, 200000);
    bench.judge_all_records();
    reg_expect(REG_OVERRUNS, 2, "OVERRUNS after one more overrun strip");
    top = bench.overrun_strip_top.exists(frame * 128) ? bench.overrun_strip_top[frame * 128] : -1;
    if (top >= 63) bench.fail("every tile of the overrun strip was sent");
    if (!bench.overrun_strip_top.exists(frame * 128 + 1)) bench.fail("no tile of the strip after the overrun one was sent");
    for (int position = top + 1; position < 64; position++) begin
        left = (bench.first_column(frame) + position) % 64;
        if (!bench.frame_low_tiles.exists(frame + 1) || !bench.frame_low_tiles[frame + 1][left]) begin
            bench.fail($sformatf("tile %0d, at position %0d after the overrun, was not sent in the next frame", left, position));
        end
    end
    $display("overrun strip: %0d tiles in coding order sent before coding moved on", top + 1);
    reg_expect(REG_VIDEO_ERRORS, bench.expected_video_errors, "VIDEO_ERRORS after short and long lines and short frames");
    reg_read(REG_STATUS, value);
    if (value[0] || stat_video !== 1'b0) bench.fail("video_locked or stat_video is set, but no frame was well formed");
    check_tile_counters(0);
    run_end();
endtask

// BIST
function automatic string bist_macro_name(int m);
    case (m)
        0:  return "strip_a_red";
        1:  return "strip_a_green";
        2:  return "strip_a_blue";
        3:  return "strip_b_red";
        4:  return "strip_b_green";
        5:  return "strip_b_blue";
        6:  return "sig_0";
        7:  return "sig_1";
        8:  return "sig_2";
        9:  return "rtx_0";
        10: return "rtx_1";
        11: return "aux_fifo";
        default: return $sformatf("macro %0d", m);
    endcase
endfunction

// Each macro's flag of BIST_FAIL, read through a request frame once bist_en
// has fallen. A read without acknowledgement gives -1, which fails here.
task automatic bist_results(longint expected);
    longint flags;
    reg_read(REG_BIST_FAIL, flags);
    if (flags[31:12] != 0) bench.fail($sformatf("BIST_FAIL reads 0x%0h, bits 31:12 set", flags));
    for (int m = 0; m < 12; m++) begin
        $display("BIST_FAIL.%-13s %0d %s", bist_macro_name(m), flags[m], flags[m] ? "failed" : "passed");
        if (flags[m] != expected[m]) begin
            bench.fail($sformatf("BIST_FAIL flags %s as %s, expected %s", bist_macro_name(m),
                flags[m] ? "failed" : "passed", expected[m] ? "failed" : "passed"));
        end
    end
endtask

// Memory BIST entered in mid-traffic; afterwards the chip starts as from
// reset with every tile unsent.
task automatic run_bist();
    longint value;
    longint start;
    longint deferred;
    watchdog_cycles = 600000;
    chip_reset(20);
    bring_up(32'h0000C000, 12288, 0, 1);
    mix(10, 40, 30);
    fork
        video_frames(1, 2, 100, 0, 0);
    join_none
    wait_video(0, 12);
    bist_en = 1'b1;
`ifdef BIST_PROBE
    probe_clear();
`endif
    bench.monitor_on = 0;
    start = bench.cycle;
    traffic_stop = 1;
    pause(4);
    bench.models_restart();
    bench.counters_restart();
    bench.tx_must_idle = 1;
    bench.monitor_on = 1;
    bench.build_request(8'h11, 0, bench.new_tag(), REG_ID, 0, 6);
    void'(bench.rx_enqueue(12, -1, -1, 0));
    while (bist_done !== 1'b1 && bench.cycle - start < 200000) pause(50);
    while (threads_running != 0) pause(10);
    traffic_stop = 0;
    if (bist_done !== 1'b1) bench.fail("bist_done did not rise within 200000 cycles");
    else $display("memory BIST done after %0d cycles", bench.cycle - start);
    if (bist_fail !== 1'b0) bench.fail("bist_fail is high after BIST");
    repeat (20) @(negedge clk_core);
    if (bist_done !== 1'b1 || bist_fail !== 1'b0) bench.fail("bist_done or bist_fail changed after BIST finished");
    bist_en = 1'b0;
    repeat (2) @(negedge clk_core);
    bench.tx_must_idle = 0;
    bring_up(32'h0000C000, 12288, 0, 0);
    reg_read(REG_STATUS, value);
    if (value[3:1] != 3'b011) bench.fail($sformatf("STATUS reads 0x%0h after BIST, expected table_ready and bist_done", value));
    bist_results(0);
`ifdef BIST_PROBE
    probe_judge();
`endif
    if (bist_done !== 1'b1 || bist_fail !== 1'b0) bench.fail("bist_done fell or bist_fail rose when bist_en fell");
    bench.send_nack(1, bench.next_seq + 500, 0, 1, 0, 0, 0, 12);
    video_on();
    video_frame(2, 0);
    wait_quiet(3000, 100000);
    reg_read(REG_TILES_DEFERRED, deferred);
    if (!bench.frame_tiles_sent.exists(0) || bench.frame_tiles_sent[0] + deferred != 128) begin
        bench.fail($sformatf("%0d tiles sent and %0d deferred in the first frame after BIST, every one of 128 expected",
            bench.frame_tiles_sent.exists(0) ? bench.frame_tiles_sent[0] : 0, deferred));
    end
    settle(2, 2);
    check_tile_counters(1);
    run_end();
endtask

// CORE RESET
task automatic run_reset_core();
    int offsets [32];
    bit rx_taken [32];
    bit aux_taken [32];
    watchdog_cycles = 600000;
    chip_reset(20);
    bring_up(32'h0000C000, 12288, 0, 1);
    mix(20, 40, 25);
    bench.receiver_drop_every = 9;
    fork
        video_frames(1, 2, 100, 100, 0);
        aux_stream(20, 200, 3000, AUX_MUST);
    join_none
    wait_video(0, 11);

    // MID-TRAFFIC
    traffic_stop = 1;
    aux_stop = 1;
    chip_reset(10);
    wait (threads_running == 0 && aux_threads == 0);
    traffic_stop = 0;
    aux_stop = 0;
    bench.models_restart();
    pause(200);

    // FIRST CYCLE
    for (int i = 0; i < 10; i++) begin
        offsets[i] = i + 1;
        chip_reset(6);
        link_probe(2, reset_release_link + offsets[i], rx_taken[i], aux_taken[i]);
    end
    bench.judge_sweep("core reset, configuration request", offsets, rx_taken, 10, 1, 8);
    bench.judge_sweep("core reset, auxiliary packet", offsets, aux_taken, 10, 1, 8);
    test_mode_link();

    // AFTER
    chip_reset(20);
    bring_up(32'h0000C000, 12288, 0, 1);
    video_frame(2, 0);
    bench.change_tiles(0, 2, 30);
    video_frame(2, 0);
    settle(2, 2);
    check_tile_counters(1);
    run_end();
endtask

// TEST MODE
// With test_mode high and scan_en low the link domain runs on the core clock
// pad and rst_n acts without its synchronizers, while link_clk still follows
// the divider. tx_en is held low in test mode, so the answers to a read, a
// write and an auxiliary packet driven at the core rate show only as data on
// tx_d, which the MAC ignores. tx_en must stay low throughout, and tx_d must
// carry at least the bytes of the two acknowledgements and the auxiliary
// packet. test_mode changes only while rst_n is low.
task automatic test_mode_link();
    int aux;
    int tag;
    int tx_en_high;
    int tx_d_changes;
    logic [7:0] last_tx_d;
    bench.monitor_on = 0;
    rst_n = 1'b0;
    repeat (2) @(negedge clk_core);
    test_mode = 1'b1;
    bench.models_restart();
    bench.counters_restart();
    link_at_core_rate = 1;
    repeat (10) @(negedge clk_core);
    rst_n = 1'b1;
    repeat (20) @(posedge clk_core);
    check_clocks();
    aux = bench.aux_send(40, AUX_MUST, 4, 0);
    tag = bench.request_access(0, REG_ID, 0, 0, 12, -1, 0);
    tag = bench.request_access(1, REG_FRAME_OVERHEAD, 37, 0, 4, -1, 0);
    tx_en_high = 0;
    tx_d_changes = 0;
    last_tx_d = tx_d;
    repeat (4000) begin
        @(posedge clk_core);
        if (tx_en !== 1'b0) tx_en_high++;
        if (tx_d !== last_tx_d) tx_d_changes++;
        last_tx_d = tx_d;
    end
    if (tx_en_high) bench.fail($sformatf("test mode: tx_en was not low in %0d cycles", tx_en_high));
    if (tx_d_changes < 60) begin
        bench.fail($sformatf("test mode: tx_d changed only %0d times, so the requests driven at the core rate were not answered", tx_d_changes));
    end else begin
        $display("test mode: tx_d changed %0d times while answering link inputs at the core rate", tx_d_changes);
    end
    rst_n = 1'b0;
    repeat (2) @(negedge clk_core);
    test_mode = 1'b0;
    link_at_core_rate = 0;
    bench.models_restart();
    bench.counters_restart();
endtask

// VIDEO RESET
task automatic run_reset_video();
    int offsets [32];
    bit taken [32];
    int tag;
    watchdog_cycles = 600000;
    chip_reset(20);
    bring_up(32'h0000C000, 12288, 0, 1);
    mix(20, 40, 25);
    fork
        video_frames(1, 2, 100, 100, 0);
    join_none

    // MID-TRAFFIC
    // Strip 0 has been handed over and is coded; strip 1 is dropped and the
    // rest of the frame, sent after the reset, is not taken.
    wait_video(0, 11);
    tag = bench.request_access(1, REG_CONTROL, 3, 0, 12, -1, 0);
    wait (threads_running == 0);
    wait_ack(tag);
    bench.video_taking = 1;
    bench.change_tiles(0, 2, 100);
    video_frame(2, 0);
    wait_quiet(3000, 100000);

    // FIRST CYCLE
    for (int i = 0; i < 12; i++) begin
        offsets[i] = 5 * i;
        video_reset_probe(offsets[i], taken[i]);
    end
    bench.judge_sweep("video reset, frame start", offsets, taken, 12, 2, 80);

    // LINES WITHOUT A FRAME START
    // Long after a video reset, short lines with no frame start before them
    // are not taken, so they count in no error.
    lines_without_frame();

    // AFTER
    tag = bench.request_access(1, REG_CONTROL, 3, 0, 12, -1, 0);
    wait_ack(tag);
    pause(200);
    bench.video_taking = 1;
    bench.change_tiles(0, 2, 100);
    video_frame(2, 0);
    settle(2, 2);
    check_tile_counters(1);
    run_end();
endtask

task automatic lines_without_frame();
    longint count_before;
    longint count_after;
    int tag;
    reg_read(REG_VIDEO_ERRORS, count_before);
    tag = bench.request_access(1, REG_CONTROL, 3, 0, 12, -1, 0);
    wait_ack(tag);
    pause(200);
    for (int line = 0; line < 3; line++) video_line(16, 40, 4, 8, 0, line);
    pause(50);
    reg_read(REG_VIDEO_ERRORS, count_after);
    if (count_after != count_before) bench.fail($sformatf("VIDEO_ERRORS rose by %0d for lines sent with no frame start after a video reset", count_after - count_before));
endtask

// A soft video reset, then a frame start k video cycles after the end of the
// request; the short line after it counts in VIDEO_ERRORS only if the frame
// start was taken.
task automatic video_reset_probe(int offset, output bit taken);
    longint count_before;
    longint count_after;
    int tag;
    int id;
    reg_read(REG_VIDEO_ERRORS, count_before);
    tag = bench.request_access(1, REG_CONTROL, 3, 0, 12, -1, 0);
    id = bench.last_rx_id;
    while (!bench.rx_done[id]) @(posedge clk_core);
    repeat (offset + 1) @(negedge vid_clk);
    for (int c = 0; c < 44; c++) begin
        vid_vsync = c == 0;
        vid_hsync = c == 2 || c == 24;
        vid_de = (c >= 4 && c < 20) || (c >= 26 && c < 42);
        {vid_r, vid_g, vid_b} = vid_de ? hash3(offset, c, 3) : 24'h0;
        @(negedge vid_clk);
    end
    vid_de = 1'b0;
    vid_hsync = 1'b0;
    vid_vsync = 1'b0;
    wait_ack(tag);
    pause(50);
    reg_read(REG_VIDEO_ERRORS, count_after);
    if (count_after - count_before > 1) bench.fail($sformatf("VIDEO_ERRORS rose by %0d for one short line", count_after - count_before));
    taken = count_after - count_before == 1;
endtask

// LINK RESET
task automatic run_reset_link();
    int offsets [32];
    bit rx_taken [32];
    bit aux_taken [32];
    int write_tag;
    int lost_tag;
    int marker_tag;
    int spanning;
    watchdog_cycles = 600000;
    chip_reset(20);
    bring_up(32'h0000C000, 12288, 0, 1);
    mix(20, 40, 25);
    fork
        video_frames(2, 2, 100, 100, 0);
        aux_stream(20, 200, 2500, AUX_MUST);
    join_none
    wait_video(0, 10);

    // MID-TRAFFIC
    // An auxiliary packet is being assembled and a request follows the write
    // closely; both are lost, and the write is acknowledged.
    aux_stop = 1;
    wait (aux_threads == 0);
    aux_stop = 0;
    spanning = bench.aux_send(1200, AUX_DROP, 4, 0);
    write_tag = bench.request_access(1, REG_CONTROL, 5, 0, 12, -1, 0);
    lost_tag = bench.request_access(0, REG_ID, 0, 1, 2, -1, 0);
    wait_ack(write_tag);
    marker_tag = bench.request_access(0, REG_ID, 0, 0, 100, -1, 0);
    wait_ack(marker_tag);
    if (bench.ack_got.exists(lost_tag)) bench.fail("a request whose frame started during the link reset was taken");
    while (!bench.aux_done[spanning]) pause(10);
    fork
        aux_stream(20, 200, 2500, AUX_MUST);
    join_none
    wait (threads_running == 0);
    stop_traffic();
    wait_quiet(3000, 100000);

    // FIRST CYCLE
    for (int i = 0; i < 14; i++) begin
        offsets[i] = 2 + 2 * i;
        void'(bench.request_access(1, REG_CONTROL, 5, 0, 12, -1, 0));
        link_probe(offsets[i], 0, rx_taken[i], aux_taken[i]);
    end
    bench.judge_sweep("link reset, configuration request", offsets, rx_taken, 14, 3, 30);
    bench.judge_sweep("link reset, auxiliary packet", offsets, aux_taken, 14, 3, 30);
    settle(2, 2);
    check_tile_counters(1);
    run_end();
endtask

// STALLS
// Auxiliary packets, acknowledgements and replays compete with the tiles for
// the ring, so the emitter stalls; the coded bytes must not change.
task automatic run_stalls();
    watchdog_cycles = 600000;
    chip_reset(20);
    bring_up(32'h0000F000, 12288, 0, 1);
    mix(30, 40, 20);
    bench.receiver_drop_every = 5;
    fork
        aux_stream(600, 600, 0, AUX_MAY);
        read_stream(300);
    join_none
    video_frames(2, 2, 100, 100, 0);
    stop_traffic();
    bench.receiver_drop_every = 0;
    wait_quiet(3000, 200000);
    reg_expect(REG_OVERRUNS, 0, "strips overrun under stalls");
    reg_expect(REG_RX_ERRORS, bench.count_missed_acks(), "RX_ERRORS after reads dropped by the queue of two");
    settle(2, 3);
    check_tile_counters(1);
    check_nack_counters(0);
    full_ring();
    check_tile_counters(1);
    check_nack_counters(0);
    run_end();
endtask

// FULL RING
// A link rate of two bytes a cycle, above the port's speed, lets a strip of
// noisy tiles fill the ring with packets not yet sent, about 4,000 cycles
// after its hand-over. Two NACKs in one frame for numbers written over must
// get two lost answers while new packets keep tx_d busy.
task automatic full_ring();
    longint start;
    int first;
    int second;
    int tiles_sent;
    reg_write(REG_LINK_RATE, 32'h00020000);
    mix(100, 0, 0);
    noisy_strip(start);
    pause(6000);
    first = bench.packet_beyond_ring(60);
    if (first < 0) begin
        bench.fail("no packet lies 2048 ring words back during the burst");
    end else begin
        second = (first - 1) & 16'hFFFF;
        tiles_sent = bench.count_exact + bench.count_fallback;
        bench.tx_gap_worst = 0;
        bench.send_nack(2, first, second, 1, 1, 0, 0, 12);
        while (bench.nacks_outstanding() > 0 && bench.cycle - start < 100000) pause(10);
        if (bench.lost_cycle.exists(first) && bench.lost_cycle.exists(second)) begin
            $display("full ring: lost answers for %0d and %0d after %0d and %0d new tile packets, %0d cycles after the hand-over; longest gap on tx_en %0d cycles",
                first, second, bench.lost_tiles_before[first] - tiles_sent, bench.lost_tiles_before[second] - tiles_sent,
                bench.lost_cycle[second] - start, bench.lost_gap_worst[second]);
            if (bench.lost_tiles_before[first] == tiles_sent) bench.fail("no new tile packet went out before the first lost answer, though the ring was full of unsent packets");
            if (bench.lost_gap_worst[second] > 200) bench.fail($sformatf("tx_en was low for %0d cycles while lost answers waited for a full ring", bench.lost_gap_worst[second]));
        end
    end
    while (threads_running != 0) pause(10);
    wait_quiet(3000, 200000);

    // NEWEST SENT UNDER THE WRITER
    // With the ring full of unsent packets, the packet just sent is the one
    // whose room the writer wants next. It is asked for at steps of 23 cycles
    // after its last byte, around its invalidation: each answer is a replay
    // of the original bytes or a lost answer.
    noisy_strip(start);
    pause(4000);
    replays_around_invalidation(start);
    while (threads_running != 0) pause(10);
    reg_write(REG_LINK_RATE, 32'h0000F000);
    wait_quiet(3000, 200000);
endtask

task automatic noisy_strip(output longint start);
    longint handed;
    handed = bench.handover_count;
    bench.change_tiles(0, 1, 100);
    fork
        video_frames(1, 1, 0, 0, 2);
    join_none
    while (bench.handover_count == handed) pause(10);
    start = bench.cycle;
endtask

task automatic replays_around_invalidation(longint start);
    int newest;
    int replays;
    int losts;
    replays = 0;
    losts = 0;
    for (int trial = 0; trial < 12 && bench.cycle - start < 16000; trial++) begin
        newest = bench.next_seq;
        while (bench.next_seq == newest) pause(1);
        newest = (bench.next_seq - 1) & 16'hFFFF;
        pause(23 * trial);
        bench.send_nack(1, newest, 0, 0, 0, 0, 0, 2);
        while (bench.nacks_outstanding() > 0 && bench.cycle - start < 100000) pause(2);
        if (bench.replayed.exists(newest)) replays++;
        if (bench.lost_cycle.exists(newest)) losts++;
    end
    $display("newest packet asked for under the writer: %0d replays, %0d lost answers", replays, losts);
endtask

// EARLY FRAME END
// Frame 1 ends right after strip 2 is handed over, and frame 2 starts on a
// short blank line, so its strip 0 begins about 740 cycles later while the
// coder still reads strip 2. The writer must put it in the bank that strip 1
// left. Frame 2 is a whole frame of changed content.
task automatic run_early_frame();
    int frame;
    int key;
    longint handed;
    longint handover;
    longint delay;
    longint strip_cycles;
    longint value;
    watchdog_cycles = 4000000;
    chip_reset(20);
    bring_up(32'h00020000, 12288, 0, 1);
    bench.bank_strict = 1;
    mix(20, 40, 25);
    bench.change_tiles(0, 2, 100);
    video_frame(2, 4);

    // FRAME CUT SHORT
    frame = bench.model_frame + 1;
    key = frame * 128 + 2;
    bench.change_tiles(0, 3, 100);
    handed = bench.handover_count;
    line_push(0, bench.line_period, bench.sync_width, bench.active_start, 1, 0);
    for (int line = 0; line < 24; line++) line_push(1024, bench.line_period, bench.sync_width, bench.active_start, 0, line);
    line_push(0, 160, bench.sync_width, bench.active_start, 1, 0);
    for (int line = 0; line < 768; line++) line_push(1024, bench.line_period, bench.sync_width, bench.active_start, 0, line);
    line_push(0, bench.line_period, bench.sync_width, bench.active_start, 1, 0);
    for (int line = 0; line < 8; line++) line_push(1024, bench.line_period, bench.sync_width, bench.active_start, 0, line);
    while (bench.handover_count < handed + 3) pause(10);
    handover = bench.handover_cycles[key];
    mix(0, 30, 40);
    bench.change_tiles(0, 96, 50);

    // OVERLAP
    // STRIP_CYCLES is read once strip 2 is over and before frame 2's strip 0
    // is handed over. Strip 2 must have been coded for longer than it took
    // frame 2's strip 0 to begin, or the case has not met the bank rule.
    while (bench.cycle < handover + 12500) pause(50);
    reg_read(REG_STRIP_CYCLES, strip_cycles);
    delay = bench.strip_start_cycle.exists((frame + 1) * 128) ? bench.strip_start_cycle[(frame + 1) * 128] - handover : -1;
    $display("strip 2 of frame %0d coded in %0d cycles; strip 0 of frame %0d began %0d cycles after its hand-over", frame, strip_cycles, frame + 1, delay);
    if (delay < 0 || strip_cycles < delay + 256) begin
        bench.fail($sformatf("strip 2 of frame %0d was coded in %0d cycles, over before strip 0 of frame %0d had been written for 256 cycles (it began at %0d, -1 for not yet)",
            frame, strip_cycles, frame + 1, delay));
    end
    video_drain();
    wait_quiet(3000, 400000);

    // CHECKS
    bench.judge_all_records();
    reg_read(REG_STATUS, value);
    if (!value[0] || stat_video !== 1'b1) bench.fail($sformatf("video_locked or stat_video is clear after the well formed frame %0d", frame + 1));
    reg_expect(REG_VIDEO_ERRORS, bench.expected_video_errors, "VIDEO_ERRORS after two short frames and a whole one");
    check_bank_counters();
    if (!bench.strip_lossless.exists(key)) bench.fail($sformatf("no lossless tile of strip 2 of frame %0d was sent, so none was checked", frame));
    else $display("strip 2 of frame %0d: %0d lossless tiles rebuilt bit-exact", frame, bench.strip_lossless[key]);
    settle(96, 1);
    check_tile_counters(1);
    run_end();
endtask

// SHORT LINES
// Eight strips of 64-pixel lines, 120 pixel clocks each, hand a strip over
// every 1,476 cycles, far faster than the coder finishes one. Every hand-over
// overruns the strip being coded, and the strip that starts with it finds its
// bank held, so strips 2, 4, 6 and 8 are dropped. Strips 8 to 11 have full
// lines, and normal frames follow. A second burst of four strips ends with a
// frame start, and the new frame's strip 0 is dropped.
task automatic run_short_lines();
    int frame;
    int expected [$];
    int first_column [$];
    watchdog_cycles = 2000000;
    chip_reset(20);
    bring_up(32'h00020000, 12288, 0, 1);
    bench.bank_strict = 1;

    // Flat tiles keep the burst's packets short, so the emitter does not wait
    // for the ring and an overrun strip lets its bank go soon after.
    mix(0, 0, 0);
    bench.change_tiles(0, 8, 100);
    video_frame(8, 8);

    // BURST
    frame = bench.model_frame + 1;
    bench.change_tiles(0, 8, 100);
    mix(0, 30, 40);
    bench.change_tiles(8, 4, 100);
    line_push(0, bench.line_period, bench.sync_width, bench.active_start, 1, 0);
    for (int line = 0; line < 64; line++) line_push(64, 120, 4, 8, 0, line);
    for (int line = 64; line < 96; line++) line_push(1024, bench.line_period, bench.sync_width, bench.active_start, 0, line);
    video_drain();

    // NORMAL TRAFFIC
    // Frame 2 changes nothing, so it must send every tile of the dropped
    // strips, whose table entries still hold frame 0, and no tile of strips
    // 9 to 11.
    video_frame(12, 0);
    bench.change_tiles(0, 12, 30);
    video_frame(12, 0);
    wait_quiet(3000, 200000);

    // BURST ENDED BY A FRAME START
    // Frame 5 starts on a short blank line after four strips of short lines.
    // Strip 3's hand-over comes with frame 5's first pixel and overruns strip
    // 1, whose bank frame 5's strip 0 needs. Frame 4 showed the true pixels in
    // the first four tiles of strip 0, so frame 6 sends only the others.
    mix(0, 0, 0);
    bench.change_tiles(0, 4, 100);
    line_push(0, bench.line_period, bench.sync_width, bench.active_start, 1, 0);
    for (int line = 0; line < 32; line++) line_push(64, 120, 4, 8, 0, line);
    line_push(0, 160, bench.sync_width, bench.active_start, 1, 0);
    for (int line = 0; line < 96; line++) line_push(1024, bench.line_period, bench.sync_width, bench.active_start, 0, line);
    video_drain();
    video_frame(12, 0);
    settle(12, 3);

    // CHECKS
    expected = {frame * 128 + 2, frame * 128 + 4, frame * 128 + 6, frame * 128 + 8, (frame + 3) * 128 + 2, (frame + 4) * 128};
    first_column = {0, 0, 0, 0, 0, 4};
    if (bench.strip_drop_list != expected) begin
        bench.fail($sformatf("the bench dropped %0d strips, the bursts should drop strips 2, 4, 6 and 8 of frame %0d, strip 2 of frame %0d and strip 0 of frame %0d alone",
            bench.strips_dropped, frame, frame + 3, frame + 4));
        foreach (bench.strip_drop_list[i]) $display("  dropped: strip %0d of frame %0d", bench.strip_drop_list[i] % 128, bench.strip_drop_list[i] / 128);
    end
    foreach (expected[i]) begin
        int missing;
        int strip;
        int next;
        strip = expected[i] % 128;
        next = expected[i] / 128 + 1;
        missing = 0;
        for (int column = first_column[i]; column < 64; column++) begin
            if (!bench.tile_sent.exists(next * 6144 + strip * 64 + column)) missing++;
        end
        if (missing > 0) bench.fail($sformatf("%0d tiles of strip %0d, dropped in frame %0d, were not sent in frame %0d", missing, strip, next - 1, next));
    end
    if (bench.overruns_certain != 6) bench.fail($sformatf("the bench saw %0d overruns, the bursts should overrun strips 0, 1, 3 and 5, then 0 and 1", bench.overruns_certain));
    reg_expect(REG_VIDEO_ERRORS, bench.expected_video_errors, "VIDEO_ERRORS after the short lines");
    check_bank_counters();
    check_tile_counters(0);
    if (bench.tiles_checked_lossless == 0) bench.fail("no lossless tile was sent, so none was rebuilt");
    run_end();
endtask

// DROP AFTER A VIDEO RESET
// Frame 2's strip 0 is handed over in bank A, and a soft video reset follows
// at once. The writer starts again in bank A, which the coder still holds at
// the first pixel of the next frame, so that frame's strip 0 is dropped. The
// refresh slice is 72 tiles, and that frame keeps frame 2's slice (tiles 144
// to 215) although a size of 40 is written in the meantime. The frame after
// it takes tiles 216 to 255 and sends every tile of the dropped strip.
task automatic run_reset_drop();
    longint handed;
    int tag;
    int id;
    watchdog_cycles = 2000000;
    chip_reset(20);
    bring_up(32'h00020000, 12288, 72, 1);
    bench.bank_strict = 1;
    mix(0, 30, 40);
    bench.change_tiles(0, 4, 100);
    video_frame(4, 4);
    video_frame(4, 4);
    wait_quiet(3000, 200000);

    // STRIP 0, THEN THE RESET
    handed = bench.handover_count;
    line_push(0, bench.line_period, bench.sync_width, bench.active_start, 1, 0);
    for (int line = 0; line < 8; line++) line_push(1024, bench.line_period, bench.sync_width, bench.active_start, 0, line);
    while (bench.handover_count == handed) pause(10);
    pause(300);
    tag = bench.request_access(1, REG_CONTROL, 3, 0, 12, -1, 0);
    id = bench.last_rx_id;

    // No strip 0 can be handed over between the write and the reset, so the
    // bench still knows the slice, which the write made it forget.
    bench.slice_known = 1;
    void'(bench.request_access(1, REG_REFRESH_SLICE, 40, 0, 12, -1, 0));
    bench.tile_sent.delete();
    bench.change_tiles(0, 1, 100);

    // FRAME RIGHT AFTER IT
    // A frame start 100 video cycles after the request is taken (the reset
    // ends within 80), on a short blank line.
    while (!bench.rx_done[id]) @(posedge clk_core);
    repeat (100) @(negedge vid_clk);
    bench.video_taking = 1;
    line_push(0, 160, bench.sync_width, bench.active_start, 1, 0);
    for (int line = 0; line < 32; line++) line_push(1024, bench.line_period, bench.sync_width, bench.active_start, 0, line);
    for (int line = 0; line < 4; line++) line_push(0, bench.line_period, bench.sync_width, bench.active_start, 0, 0);
    video_drain();
    wait_ack(tag);
    video_frame(4, 4);
    wait_quiet(3000, 400000);

    // CHECKS
    $display("strip 0 of frame 2 was handed over at cycle %0d, before the video reset", bench.handover_cycles[2 * 128]);
    if (bench.strip_drop_list.size() != 1 || bench.strip_drop_list[0] != 0) begin
        bench.fail($sformatf("the bench dropped %0d strips, strip 0 of frame 0 after the video reset should be the only one", bench.strips_dropped));
    end
    for (int frame = 0; frame < 2; frame++) begin
        int wrong;
        int missing;
        int wanted;
        wrong = 0;
        missing = 0;
        wanted = 0;
        for (int tile = 0; tile < 256; tile++) begin
            bit want;
            want = frame == 0 ? tile >= 144 && tile < 216 : tile < 64 || tile >= 216;
            wanted += want;
            if (bench.tile_sent.exists(frame * 6144 + tile) && !want) begin
                if (wrong < 3) $display("  frame %0d after the reset sent tile %0d", frame, tile);
                wrong++;
            end
            if (!bench.tile_sent.exists(frame * 6144 + tile) && want) begin
                if (missing < 3) $display("  frame %0d after the reset did not send tile %0d", frame, tile);
                missing++;
            end
        end
        if (wrong > 0 || missing > 0) begin
            bench.fail($sformatf("frame %0d after the video reset sent %0d tiles it should not and missed %0d of the %0d it should send",
                frame, wrong, missing, wanted));
        end
    end
    reg_expect(REG_VIDEO_ERRORS, bench.expected_video_errors, "VIDEO_ERRORS after the short frames");
    check_bank_counters();
    settle(4, 2);
    check_tile_counters(1);
    run_end();
endtask

// CONFIGURATION REQUEST BEHIND A LINK RESET
// At a link rate of 1/64 byte a cycle and a bucket depth of 0, an
// acknowledgement costs about 5,400 cycles of refill. Reads are sent until
// one gets no acknowledgement (R2); one more read (R3) then fills the queue
// of two acknowledgements, so the registers take no request, and the write
// that starts a link reset (W) and a write behind it (Q) wait in the queue
// of two requests. When R2's acknowledgement leaves, W is taken and its
// acknowledgement joins R3's, so W's is not the only one waiting. Q is then
// dropped by the reset without an acknowledgement or a count, and is not
// carried out.
// The other outcome, Q carried out because W's acknowledgement is the only
// one waiting, cannot be set up at the ports. A request waits behind W only
// while two acknowledgements fill their queue, W is taken in the cycle after
// the first of them leaves, and the packet writer takes the second at least
// ten cycles later, well after Q has lost its one chance three cycles after W.
task automatic run_link_queue();
    int reads [$];
    int write_tag;
    int queued_tag;
    int queued_id;
    int marker_tag;
    longint stall_cycle;
    longint slice;
    watchdog_cycles = 400000;
    chip_reset(20);
    bring_up(32'h00008000, 12288, 64, 0);
    reg_write(REG_LINK_RATE, 32'h00000400);
    reg_write(REG_BUCKET_DEPTH, 0);

    // ACKNOWLEDGEMENTS HELD
    for (int i = 0; i < 4; i++) begin
        longint start;
        reads.push_back(bench.request_access(0, REG_ID, 0, 0, 12, -1, 0));
        start = bench.cycle;
        while (!bench.ack_got.exists(reads[i]) && bench.cycle - start < 1500) pause(4);
        if (!bench.ack_got.exists(reads[i])) break;
    end
    if (bench.ack_got.exists(reads[reads.size() - 1])) bench.fail("every read was acknowledged at once, so the bucket holds no acknowledgement back");
    stall_cycle = bench.cycle;
    reads.push_back(bench.request_access(0, REG_ID, 0, 0, 12, -1, 0));
    write_tag = bench.request_access(1, REG_CONTROL, 4, 0, 12, -1, 0);
    queued_tag = bench.request_access(1, REG_REFRESH_SLICE, 5, 1, 12, -1, 0);
    queued_id = bench.last_rx_id;

    // RELEASE
    wait_ack(reads[reads.size() - 2]);
    if (!bench.rx_done[queued_id]) bench.fail("Q had not arrived when the first held acknowledgement left, so it was never queued behind W");
    else if (bench.cycle - bench.rx_end_cycle[queued_id] < 1000)
        bench.fail($sformatf("the first held acknowledgement left %0d cycles after Q arrived, too soon to be sure Q waited", bench.cycle - bench.rx_end_cycle[queued_id]));
    $display("link queue: first held acknowledgement %0d cycles after the stall, %0d cycles after Q arrived",
        bench.cycle - stall_cycle, bench.cycle - bench.rx_end_cycle[queued_id]);
    wait_ack(write_tag);
    marker_tag = bench.request_access(0, REG_ID, 0, 0, 100, -1, 0);
    wait_ack(marker_tag);

    // CHECKS
    if (bench.ack_got.exists(queued_tag)) bench.fail("the request queued behind the link reset write was acknowledged, but W's acknowledgement was not the only one waiting");
    bench.shadow[REG_REFRESH_SLICE] = 64;
    reg_write(REG_LINK_RATE, 32'h00008000);
    reg_write(REG_BUCKET_DEPTH, 12288);
    reg_read(REG_REFRESH_SLICE, slice);
    if (slice != 64) bench.fail($sformatf("REFRESH_SLICE reads %0d, so the request queued behind the link reset write was carried out", slice));
    reg_expect(REG_RX_ERRORS, 0, "RX_ERRORS after a request dropped by a link reset");
    run_end();
endtask
