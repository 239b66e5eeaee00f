// PICTURE CONTENT
// Every tile has a version; its pixels are a function of the version alone,
// so a tile whose version is kept is sent unchanged.
int tile_version [6144];
int tile_kind [6144];       // 0 noise, 1 smooth, 2 few colours in pixel pairs, 3 flat, 4 few colours, 5 signature 0
int version_counter;
int mix_noise;      // percent of tiles of each kind, the rest flat
int mix_smooth;
int mix_palette;
bit mix_scattered;  // half the few-colour tiles change colour from pixel to pixel

function bit [23:0] content(int x, int y);
    int tile;
    int version;
    int column;
    int row;
    bit [31:0] seed;
    tile = ((y / 8) * 64 + x / 16) % 6144;
    version = tile_version[tile];
    seed = hash3(version, tile, 1);
    column = x % 16;
    row = y % 8;
    case (tile_kind[tile])
        0: return hash3(version, x, y + 7000);
        1: begin
            bit [23:0] pixel;
            bit [31:0] slope;
            bit [31:0] grain;
            slope = hash3(version, tile, 2);
            grain = hash3(version, x, y + 9000);
            for (int c = 0; c < 3; c++) begin
                int value;
                value = int'(seed[8 * c +: 8]) + column * int'(slope[4 * c +: 3]) + row * int'(slope[12 + 4 * c +: 3]) + int'(grain[3 * c +: 3]);
                pixel[8 * c +: 8] = value[7:0];
            end
            return pixel;
        end
        2, 4: begin
            int colours;
            int index;
            int spot;
            colours = 2 + hash3(version, tile, 3) % 7;
            spot = tile_kind[tile] == 4 ? column + 16 * row : column / 2 + 16 * row;
            index = hash3(version, spot, 4) % colours;
            return hash3(version, tile, 10 + index);
        end
        5: begin
            bit [23:0] flat;
            bit [29:0] state;
            flat = hash3(version, tile, 5);
            if (column + 16 * row < 126) return flat;
            state = 30'h3FFFFFFF;
            for (int p = 0; p < 126; p++) state = crc30_step(state, int'(flat), 24);
            state = crc30_step(state, int'(flat[23:6]), 18);
            if (column + 16 * row == 126) return {flat[23:6], state[29:24]};
            return state[23:0];
        end
        default: return hash3(version, tile, 5);
    endcase
endfunction

// A tile whose signature is 0: flat, but for its last 30 bits, which are
// the CRC state before them, so that the CRC shifts down to 0
function void zero_signature_tile(int tile);
    version_counter++;
    tile_version[tile] = version_counter;
    tile_kind[tile] = 5;
endfunction

// A new version of one tile, of a kind the mix asks for
function void renew_tile(int tile);
    int kind;
    version_counter++;
    tile_version[tile] = version_counter;
    kind = hash3(version_counter, tile, 8) % 100;
    if (kind < mix_noise) tile_kind[tile] = 0;
    else if (kind < mix_noise + mix_smooth) tile_kind[tile] = 1;
    else if (kind < mix_noise + mix_smooth + mix_palette) tile_kind[tile] = mix_scattered && kind % 2 == 1 ? 4 : 2;
    else tile_kind[tile] = 3;
endfunction

// New versions for a share of the tiles of some strips
function void change_tiles(int first_strip, int strips, int percent);
    for (int tile = first_strip * 64; tile < (first_strip + strips) * 64; tile++) begin
        if (hash3(version_counter, tile, 6) % 100 < percent) renew_tile(tile);
    end
endfunction

// New versions for the first or the last tiles of a strip in the coding order of a frame
function void change_positions(int strip, int frame, int first, int count);
    for (int position = first; position < first + count; position++) renew_tile(strip * 64 + (first_column(frame) + position) % 64);
endfunction

// VIDEO MODEL
// What the chip should make of the video port: frame and line positions,
// the strip banks and the hand-over of each strip.
bit        video_taking;
bit        model_in_frame;
bit        model_frame_pending;
bit        model_line_pending;
bit        model_line_open;
bit        model_frame_bad;
int        model_frame;
int        model_line;
int        model_line_pixels;
int        model_frame_lines;
int        model_frames_started;
int        expected_video_errors;
int        frame_slice_base;
int        frame_slice_size;
bit        frame_slice_known;
int        slice_next;
bit        slice_known;
bit [23:0] bank [2][8][1024];
bit        bank_known [2][8][1024];

// Bank ownership as the writer sees it
int        write_bank;                // the writer's next bank, 0 for A
bit        strip_dropping;            // the strip being written was dropped
longint    bank_taken [2];            // hand-over cycle of the strip last handed over in each bank, -1 for none
longint    bank_followed [2];         // cycle of the next hand-over after it, -1 for none
int        bank_key [2];              // frame * 128 + strip of that strip
bit        bank_strict;               // an uncertain bank check fails the run
int        strips_dropped;
int        bank_checks_uncertain;
int        overruns_certain;
int        overruns_possible;
bit        overrun_keys [int];        // strips overrun by a hand-over less than STRIP_LEAST cycles after their own
longint    strip_start_cycle [int];   // first pixel of each strip written, by frame * 128 + strip
int        strip_drop_list [$];       // frame * 128 + strip of every strip dropped

function void banks_unknown();
    for (int b = 0; b < 2; b++) begin
        for (int line = 0; line < 8; line++) begin
            for (int x = 0; x < 1024; x++) bank_known[b][line][x] = 0;
        end
    end
endfunction

function void video_model_reset();
    model_in_frame = 0;
    model_frame_pending = 0;
    model_line_pending = 0;
    model_line_open = 0;
    model_frame_bad = 0;
    model_frame = -1;
    model_line = -1;
    model_line_pixels = 0;
    model_frame_lines = 0;
    write_bank = 0;
    strip_dropping = 0;
endfunction

// A line is judged when the next line or frame starts; a short line 7 hands
// its strip over then.
function void model_close_line();
    if (model_line_open && model_line_pixels != 1024) begin
        expected_video_errors++;
        model_frame_bad = 1;
        if (model_line < 768 && model_line % 8 == 7 && model_line_pixels < 1024 && !strip_dropping) handover(model_line / 8);
    end
    model_line_open = 0;
endfunction

function void model_close_frame();
    if (model_in_frame && (model_frame_lines != 768 || model_frame_bad)) expected_video_errors++;
    model_in_frame = 0;
endfunction

function void model_vsync();
    if (video_taking) model_frame_pending = 1;
endfunction

function void model_hsync();
    if (video_taking) model_line_pending = 1;
endfunction

function void model_pixel(bit [23:0] pixel);
    if (!video_taking) return;
    if (model_frame_pending) begin
        model_close_line();
        model_close_frame();
        model_frame_pending = 0;
        model_in_frame = 1;
        model_frame = (model_frame + 1) & 16'hFFFF;
        model_frames_started++;
        model_line = -1;
        model_line_pending = 1;
        model_frame_lines = 0;
        model_frame_bad = 0;
        strip_dropping = 0;
    end
    if (!model_in_frame) return;
    if (model_line_pending) begin
        model_close_line();
        model_line_pending = 0;
        model_line_open = 1;
        model_line++;
        model_line_pixels = 0;
        model_frame_lines++;
    end
    if (model_line < 768 && model_line_pixels == 0 && model_line % 8 == 0) strip_start(model_line / 8);
    if (model_line < 768 && model_line_pixels < 1024 && !strip_dropping) begin
        bank[write_bank][model_line % 8][model_line_pixels] = pixel;
        bank_known[write_bank][model_line % 8][model_line_pixels] = 1;
    end
    model_line_pixels++;
    if (model_line < 768 && model_line_pixels == 1024 && model_line % 8 == 7 && !strip_dropping) handover(model_line / 8);
endfunction

// STRIP BANKS
// The bench cannot see a strip finish, so it judges whether the coder holds
// a bank from bounds: a strip that is not overrun takes at least STRIP_LEAST
// cycles and at most STRIP_MOST from its hand-over, and an overrun strip lets
// its bank go within RELEASE_MOST cycles of the hand-over that overran it.
// A first pixel between the bounds is uncertain: a run with bank_strict set
// fails there, any other run takes the bank as free and counts the case.
localparam int STRIP_LEAST = 4000;     // below the 63 passes of 64 cycles and the 60 of the last
localparam int STRIP_MOST = 12000;     // the runs that rely on it read STRIP_CYCLES_MAX
localparam int RELEASE_MOST = 450;     // just under the 494 cycles of nominal blanking after a hand-over

// 1 held, 0 free, -1 uncertain
function int bank_held(int b);
    longint since;
    longint after;
    if (bank_taken[b] < 0) return 0;
    since = cycle - bank_taken[b];

    // The strip in the bank is the last one handed over, or was overrun by
    // the hand-over that this very pixel caused
    if (bank_followed[b] < 0 || bank_followed[b] == cycle) begin
        if (since < STRIP_LEAST) return 1;
        if (since > STRIP_MOST) return 0;
        return -1;
    end

    after = cycle - bank_followed[b];
    if (bank_followed[b] - bank_taken[b] < STRIP_LEAST) return after > RELEASE_MOST ? 0 : -1;
    if (since > STRIP_MOST || after > RELEASE_MOST) return 0;
    return -1;
endfunction

// The first pixel of a strip: the writer writes it into its next bank, or
// drops the whole strip if the coder holds that bank
function void strip_start(int strip);
    int held;
    strip_dropping = 0;
    held = bank_held(write_bank);
    if (held < 0) begin
        bank_checks_uncertain++;
        if (bank_strict) begin
            fail($sformatf("strip %0d of frame %0d starts while the bench cannot tell whether bank %s is held (its strip was handed over %0d cycles ago)",
                strip, model_frame, write_bank == 0 ? "A" : "B", cycle - bank_taken[write_bank]));
        end
    end
    if (held == 1) begin
        strip_dropping = 1;
        strips_dropped++;
        strip_drop_list.push_back(model_frame * 128 + strip);
        $display("[cycle %0d] strip %0d of frame %0d dropped, bank %s is held", cycle, strip, model_frame, write_bank == 0 ? "A" : "B");
    end else begin
        strip_start_cycle[model_frame * 128 + strip] = cycle;
    end
endfunction

// The writer moves to the other bank at a hand-over. The strip in the other
// bank is overrun if the coder is still busy with it.
function void bank_handover(int strip);
    int other;
    longint interval;
    other = 1 - write_bank;
    if (bank_taken[other] >= 0 && bank_followed[other] < 0) begin
        bank_followed[other] = cycle;
        interval = cycle - bank_taken[other];
        if (interval < STRIP_LEAST) begin
            overruns_certain++;
            overrun_keys[bank_key[other]] = 1;
        end else if (interval <= STRIP_MOST) begin
            overruns_possible++;
        end
    end
    bank_taken[write_bank] = cycle;
    bank_followed[write_bank] = -1;
    bank_key[write_bank] = model_frame * 128 + strip;
    write_bank = other;
endfunction

// VIDEO TIMING
int line_period;        // vid_clk cycles a line
int sync_width;
int active_start;

// STRIP RECORDS
// A record holds the pixels of a strip as handed to the coder, and what was
// sent for it, until its coding is over and its outcome is judged.
bit        record_used [RECORDS];
int        record_frame [RECORDS];
int        record_strip [RECORDS];
longint    record_order [RECORDS];
longint    record_cycle [RECORDS];
bit        record_lenient [RECORDS];
int        record_slice_base [RECORDS];
int        record_slice_size [RECORDS];
bit        record_slice_known [RECORDS];
bit [23:0] record_pixels [RECORDS][64][128];
bit        record_known [RECORDS][64];
bit        record_seen [RECORDS][64];
int        record_mode [RECORDS][64];
longint    handover_count;
longint    last_handover_cycle;
longint    handover_cycles [int];     // by frame * 128 + strip

// Bench view of the change table and the latest picture of every tile
int        track_state [6144];
longint    track_hash [6144];
bit        track_hash_valid [6144];
bit [29:0] track_signature [6144];
longint    latest_hash [6144];
bit        latest_valid [6144];
int        deferred_definite;
int        deferred_possible;
longint    lenient_until;
int        tiles_checked_lossless;
int        tiles_checked_palette;
int        tiles_checked_fallback;
int        strip_lossless [int];      // lossless tiles checked, by frame * 128 + strip
bit        tile_sent [int];           // new tile packets, by frame * 6144 + tile
int        lossless_refreshes;
int        last_mode_sent [6144];
bit [127:0] frame_low_tiles [int];   // tiles 0 to 127 sent new, by frame number
int        frame_tiles_sent [int];
int        overrun_strip_top [int];   // furthest coding position sent, by frame and strip
int        overrun_key;               // frame * 128 + strip of the strip a run overruns, -1 for none

function void tracker_reset();
    for (int tile = 0; tile < 6144; tile++) begin
        track_state[tile] = STATE_UNSENT;
        track_hash_valid[tile] = 0;
        last_mode_sent[tile] = -1;
    end
    for (int r = 0; r < RECORDS; r++) record_used[r] = 0;
    slice_next = 0;
    slice_known = 1;
    for (int b = 0; b < 2; b++) begin
        bank_taken[b] = -1;
        bank_followed[b] = -1;
        bank_key[b] = -1;
    end
endfunction

function void tile_of_record(int r, int column, output tile_pixels_t px);
    for (int p = 0; p < 128; p++) px[p] = record_pixels[r][column][p];
endfunction

function void handover(int strip);
    int r;
    int b;
    b = write_bank;

    // The refresh slice moves on at strip 0's hand-over and takes the size
    // REFRESH_SLICE has then. A frame whose strip 0 is dropped keeps the
    // last frame's slice.
    if (strip == 0) begin
        frame_slice_base = slice_next;
        frame_slice_size = int'(shadow[REG_REFRESH_SLICE]);
        frame_slice_known = slice_known || frame_slice_size == 0;
        slice_next = (slice_next + frame_slice_size) % 6144;
    end

    r = -1;
    for (int i = 0; i < RECORDS; i++) begin
        if (!record_used[i] && r < 0) r = i;
    end
    if (r < 0) begin
        for (int i = 0; i < RECORDS; i++) begin
            if (r < 0 || record_order[i] < record_order[r]) r = i;
        end
        judge_record(r);
    end
    record_used[r] = 1;
    record_frame[r] = model_frame;
    record_strip[r] = strip;
    record_order[r] = handover_count;
    record_cycle[r] = cycle;
    last_handover_cycle = cycle;
    handover_cycles[model_frame * 128 + strip] = cycle;
    record_lenient[r] = cycle < lenient_until;
    record_slice_base[r] = frame_slice_base;
    record_slice_size[r] = frame_slice_size;
    record_slice_known[r] = frame_slice_known;
    handover_count++;
    for (int column = 0; column < 64; column++) begin
        tile_pixels_t px;
        bit known;
        known = 1;
        for (int p = 0; p < 128; p++) begin
            px[p] = bank[b][p / 16][column * 16 + p % 16];
            if (!bank_known[b][p / 16][column * 16 + p % 16]) known = 0;
            record_pixels[r][column][p] = px[p];
        end
        record_known[r][column] = known;
        record_seen[r][column] = 0;
        record_mode[r][column] = -1;
        latest_valid[strip * 64 + column] = known;
        latest_hash[strip * 64 + column] = tile_hash(px);
    end

    bank_handover(strip);

    // Three strips later every packet of a strip has left tx_d
    judge_records_before(handover_count - 3);
endfunction

// The outcome of every tile of a strip whose coding is over: a tile that was
// not changed, is recorded as sent exact and lies outside the refresh slice
// must not be sent. A new picture counts as a change only when its signature
// differs. In an overrun strip the tiles after the last one sent in coding
// order are marked unsent.
function void judge_record(int r);
    int key;
    int top;
    key = record_frame[r] * 128 + record_strip[r];
    top = overrun_strip_top.exists(key) ? overrun_strip_top[key] : -1;
    for (int column = 0; column < 64; column++) begin
        int tile;
        bit considered;
        bit maybe;
        bit sent;
        longint value;
        bit [29:0] signature;
        tile_pixels_t px;
        tile = record_strip[r] * 64 + column;
        if (key == overrun_key && coding_position(record_frame[r], column) > top) begin
            track_state[tile] = STATE_UNSENT;
            continue;
        end

        // Past the last tile sent of a strip the bench found overrun, a tile
        // may have been marked or skipped unchanged before the overrun.
        if (overrun_keys.exists(key) && coding_position(record_frame[r], column) > top) begin
            track_state[tile] = STATE_UNKNOWN;
            continue;
        end
        considered = 0;
        maybe = record_lenient[r];
        tile_of_record(r, column, px);
        value = tile_hash(px);
        signature = track_hash_valid[tile] && track_hash[tile] == value ? track_signature[tile] : tile_signature(px);
        if (!record_slice_known[r]) begin
            maybe = 1;
        end else if (record_slice_size[r] > 0 && (tile - record_slice_base[r] + 6144) % 6144 < record_slice_size[r]) begin
            considered = 1;
        end
        if (!record_known[r][column] || !track_hash_valid[tile]) maybe = 1;
        else if (track_signature[tile] != signature) considered = 1;
        if (track_state[tile] == STATE_UNSENT || track_state[tile] == STATE_FALLBACK) considered = 1;
        if (track_state[tile] == STATE_UNKNOWN) maybe = 1;
        sent = record_seen[r][column];
        if (sent && !considered && !maybe) begin
            fail($sformatf("tile %0d of frame %0d was sent although it was unchanged, sent exact and outside the refresh slice", tile, record_frame[r]));
        end
        if (!sent && considered && !record_lenient[r]) deferred_definite++;
        else if (!sent && (considered || maybe)) deferred_possible++;
        if (record_lenient[r]) begin
            track_state[tile] = STATE_UNKNOWN;
        end else if (sent) begin
            track_state[tile] = record_mode[r][column] == 2 ? STATE_FALLBACK : STATE_EXACT;
        end else if (considered) begin
            track_state[tile] = STATE_UNSENT;
        end else if (maybe) begin
            track_state[tile] = STATE_UNKNOWN;
        end
        if (sent || considered || maybe) begin
            track_hash[tile] = value;
            track_signature[tile] = signature;
            track_hash_valid[tile] = record_known[r][column];
        end
    end
    record_used[r] = 0;
endfunction

// Records are judged oldest first, because each judgement moves the bench's
// view of the change table on.
function void judge_records_before(longint order);
    forever begin
        int oldest;
        oldest = -1;
        for (int i = 0; i < RECORDS; i++) begin
            if (record_used[i] && record_order[i] < order && (oldest < 0 || record_order[i] < record_order[oldest])) oldest = i;
        end
        if (oldest < 0) break;
        judge_record(oldest);
    end
endfunction

function void judge_all_records();
    judge_records_before(handover_count);
endfunction

// A sweep of the change table marks every tile unsent at a time the bench
// cannot see exactly, so strips coded around it are judged leniently.
function void sweep_event();
    for (int tile = 0; tile < 6144; tile++) track_state[tile] = STATE_UNKNOWN;
    for (int i = 0; i < RECORDS; i++) begin
        if (record_used[i]) record_lenient[i] = 1;
    end
    lenient_until = cycle + 20000;
endfunction

// The tiles of a strip are coded from column r on, wrapping round, where r is
// the low six bits of the frame number in reverse order.
function int first_column(int frame);
    int r;
    r = 0;
    for (int i = 0; i < 6; i++) r = r | (((frame >> i) & 1) << (5 - i));
    return r;
endfunction

function int coding_position(int frame, int column);
    return (column - first_column(frame) + 64) % 64;
endfunction

// A new tile packet: checked against the strip it was coded from
function void video_tile_packet(int seq, int mode, int frame, int tile, int bit_count, bit [7:0] payload [$]);
    tile_pixels_t shown;
    int r;
    int column;
    tile_pixels_t px;
    bit_writer writer;
    int lossless_bits;
    int palette_bits;
    int used;
    r = -1;
    for (int i = 0; i < RECORDS; i++) begin
        if (record_used[i] && record_frame[i] == frame && record_strip[i] == tile / 64 && (r < 0 || record_order[i] > record_order[r])) r = i;
    end
    if (r < 0) begin
        fail($sformatf("tile packet %0d for tile %0d of frame %0d, whose strip was not handed to the coder (or is long closed)", seq, tile, frame));
        return;
    end
    column = tile % 64;
    if (record_seen[r][column]) fail($sformatf("tile %0d of frame %0d sent twice (packet %0d)", tile, frame, seq));
    record_seen[r][column] = 1;
    tile_sent[frame * 6144 + tile] = 1;
    record_mode[r][column] = mode;
    if (!frame_tiles_sent.exists(frame)) begin
        frame_tiles_sent[frame] = 0;
        frame_low_tiles[frame] = '0;
    end
    frame_tiles_sent[frame]++;
    if (tile < 128) frame_low_tiles[frame][tile] = 1'b1;
    if (tile < 128) low_tiles_since[tile] = 1'b1;
    if (!overrun_strip_top.exists(frame * 128 + tile / 64) || overrun_strip_top[frame * 128 + tile / 64] < coding_position(frame, column)) begin
        overrun_strip_top[frame * 128 + tile / 64] = coding_position(frame, column);
    end
    if (mode < 2 && last_mode_sent[tile] == 2) lossless_refreshes++;
    last_mode_sent[tile] = mode;

    // Packets leave in coding order, so every earlier strip is complete
    judge_records_before(record_order[r]);

    if (!record_known[r][column]) return;
    tile_of_record(r, column, px);
    if (mode < 2) begin
        int rule;
        rule = exact_mode(px, lossless_bits, palette_bits);
        if (rule != mode) begin
            fail($sformatf("tile %0d of frame %0d sent in mode %0d, but the exact mode is %0d (lossless %0d bits, palette %0d bits)", tile, frame, mode, rule, lossless_bits, palette_bits));
        end
    end
    writer = encode_mode(px, mode);
    if (bit_count != writer.count) begin
        fail($sformatf("tile %0d of frame %0d mode %0d: coded bit count %0d, expected %0d", tile, frame, mode, bit_count, writer.count));
        return;
    end
    foreach (writer.bytes[i]) begin
        if (payload[i] != writer.bytes[i]) begin
            fail($sformatf("tile %0d of frame %0d mode %0d: payload byte %0d is 0x%02h, expected 0x%02h", tile, frame, mode, i, payload[i], writer.bytes[i]));
            return;
        end
    end
    used = decode_tile(payload, mode, bit_count, shown);
    if (used != bit_count) begin
        fail($sformatf("tile %0d of frame %0d: the receiver model decodes %0d of %0d bits", tile, frame, used, bit_count));
        return;
    end
    if (mode < 2) begin
        foreach (px[p]) begin
            if (shown[p] != px[p]) begin
                fail($sformatf("tile %0d of frame %0d: rebuilt pixel %0d is %06h, the source sent %06h", tile, frame, p, shown[p], px[p]));
                return;
            end
        end
        if (mode == 0) begin
            tiles_checked_lossless++;
            if (!strip_lossless.exists(frame * 128 + tile / 64)) strip_lossless[frame * 128 + tile / 64] = 0;
            strip_lossless[frame * 128 + tile / 64]++;
        end else begin
            tiles_checked_palette++;
        end
    end else begin
        tiles_checked_fallback++;
    end
endfunction
