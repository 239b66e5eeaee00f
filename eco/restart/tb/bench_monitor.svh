// TRANSMIT MONITOR
bit [7:0] tx_frame [$];
bit       monitor_on;
bit       tx_must_idle;         // the chip is held in reset
bit       tx_in_frame;
longint   tx_frame_start;
longint   tx_last_end;
bit       tx_have_last_end;
longint   tx_last_active;
int       next_seq;
bit [7:0] packet_store [int][$];
int       count_exact;
int       count_fallback;
int       count_aux;
int       count_ack;
int       count_lost;
int       count_replay;
int       count_frames;
longint   charge_total;         // bucket charges of every frame seen, replays included
int       replay_started_seq;
longint   replay_started_cycle;
int       aux_between_tiles;
int       last_tile_strip_key;
bit       aux_since_tile;
longint   tx_gap_worst;         // longest tx_en low between two frames since the run cleared it
bit       replayed [int];
longint   lost_cycle [int];
int       lost_tiles_before [int]; // new tile packets seen before the lost answer
longint   lost_gap_worst [int];

// RECEIVER MODEL
// The receiver keeps the current session S and the value P of the host's
// last SESSION write until a packet carries it. A tile packet is shown only
// if it carries S, and then only if it is newer than the tile's last update
// under S. With rule RULE_NUMBERS it applies the release 1.0.3 rule instead:
// numbers alone, kept across restarts, and sessions ignored.
bit [23:0] screen [6144][128];
bit        screen_valid [6144];     // the tile has been shown
bit        screen_seq_valid [6144]; // it has a latest number
int        screen_seq [6144];
int        screen_session [6144];   // session of that number
int        screen_epoch [6144];     // restarts before the packet shown was sent
int        tile_arrived_epoch [6144];
int        receiver_session;        // S, -1 while unknown
int        receiver_pending;        // P, -1 for none
int        receiver_waiting [int];  // numbers asked for under S, with the session
int        receiver_losses;         // tile packets the receiver lost on purpose
int        restarts;
int        last_tile_seq;           // newest tile packet on tx_d, -1 for none
int        session_watch;           // tiles sent under this session are marked
bit        session_watch_tiles [6144];
longint    restart_cut_until;       // last cycle in which a frame may end cut short
int        frames_cut;
int        epoch_reported;          // restart whose first stale tile was reported
int        epoch_more;              // stale tiles since, not yet reported
int        receiver_drop_every;
int        receiver_drop_count;
bit        receiver_hold;          // drop the next tile packet and ask for it later
int        held_seq;
int        receiver_hold_tile;     // hold only a packet of this tile, -1 for any
int        receiver_drop_seq;      // drop the tile packet of this number and ask for it again
bit [127:0] low_tiles_since;       // tiles below 128 sent since the run cleared it
int        nack_todo [$];
longint    nack_todo_due [$];
int        nack_todo_session [$];

// RATE WINDOWS
longint   window_start [$];
int       window_bytes [$];
longint   rate_check_from;
real      rate_worst;

// One core cycle, on the falling edge of clk_core
function void core_tick(bit enable, bit [7:0] data);
    cycle++;
    nack_tick();
    tx_sample(enable, data);
endfunction

// rst_n cuts the frame on tx_d at once, and what has been sampled of it is
// all the receiver gets
function void restart_cut();
    restart_cut_until = cycle;
    if (monitor_on && tx_in_frame) begin
        tx_in_frame = 0;
        process_frame();
    end
endfunction

// The transmit port
function void tx_sample(bit enable, bit [7:0] data);
    if (!monitor_on) return;
    if (tx_must_idle) begin
        if (enable) fail("tx_en is high while the chip is held in reset");
        tx_in_frame = 0;
        tx_have_last_end = 0;
        return;
    end
    if (enable) begin
        if (!tx_in_frame) begin
            tx_in_frame = 1;
            tx_frame.delete();
            tx_frame_start = cycle;
            if (tx_have_last_end && cycle - tx_last_end > tx_gap_worst) tx_gap_worst = cycle - tx_last_end;
            if (tx_have_last_end && cycle - tx_last_end < 12) begin
                fail($sformatf("tx_en low for %0d cycles between frames, at least 12 expected", cycle - tx_last_end));
            end
        end
        tx_frame.push_back(data);
        tx_last_active = cycle;
        if (tx_frame.size() == 46 && {tx_frame[44], tx_frame[45]} != next_seq) begin
            replay_started_seq = {tx_frame[44], tx_frame[45]};
            replay_started_cycle = cycle;
        end
    end else begin
        if (data != 8'h00) fail($sformatf("tx_d is 0x%02h while tx_en is low", data));
        if (tx_in_frame) begin
            tx_in_frame = 0;
            tx_last_end = cycle;
            tx_have_last_end = 1;
            process_frame();
        end
    end
endfunction

function int frame_field(int first, int count);
    int value;
    value = 0;
    for (int i = 0; i < count; i++) value = (value << 8) | int'(tx_frame[first + i]);
    return value;
endfunction

function longint frame_field_long(int first, int count);
    longint value;
    value = 0;
    for (int i = 0; i < count; i++) value = (value << 8) | longint'(tx_frame[first + i]);
    return value;
endfunction

function bit frame_zero(int first, int last);
    for (int i = first; i <= last; i++) begin
        if (tx_frame[i] != 8'h00) return 0;
    end
    return 1;
endfunction

function void process_frame();
    int length;
    int seq;
    int kind;
    int checksum;
    int session;
    bit header_ok;
    length = tx_frame.size();
    if (frame_cut()) return;
    count_frames++;
    charge_total += (length < 60 ? 60 : length) + shadow[REG_FRAME_OVERHEAD];
    rate_check(tx_frame_start, length);
    if (length < 56) begin
        fail($sformatf("a frame of %0d bytes, shorter than the 56-byte header", length));
        return;
    end
    seq = frame_field(44, 2);
    kind = tx_frame[42];

    // REPLAY
    if (seq != next_seq) begin
        handle_replay(seq);
        return;
    end
    next_seq = (next_seq + 1) & 16'hFFFF;
    packet_store[seq] = tx_frame;

    // ETHERNET, IPV4 AND UDP
    checksum = 0;
    for (int i = 14; i < 34; i += 2) checksum += frame_field(i, 2);
    checksum = (checksum & 16'hFFFF) + (checksum >> 16);
    checksum = (checksum & 16'hFFFF) + (checksum >> 16);
    if (frame_field(12, 2) != 16'h0800) fail($sformatf("packet %0d: EtherType 0x%04h", seq, frame_field(12, 2)));
    if (tx_frame[14] != 8'h45 || tx_frame[15] != 8'h00) fail($sformatf("packet %0d: IPv4 version, length or TOS 0x%02h%02h", seq, tx_frame[14], tx_frame[15]));
    if (frame_field(16, 2) != length - 14) fail($sformatf("packet %0d: IPv4 total length %0d in a frame of %0d bytes", seq, frame_field(16, 2), length));
    if (frame_field(18, 4) != 32'h00004000) fail($sformatf("packet %0d: identification and flags 0x%08h, expected 0x00004000", seq, frame_field(18, 4)));
    if (tx_frame[22] != 8'd64 || tx_frame[23] != 8'd17) fail($sformatf("packet %0d: TTL %0d protocol %0d", seq, tx_frame[22], tx_frame[23]));
    if (checksum != 16'hFFFF) fail($sformatf("packet %0d: IPv4 header checksum 0x%04h does not check", seq, frame_field(24, 2)));
    if (frame_field(38, 2) != length - 34) fail($sformatf("packet %0d: UDP length %0d in a frame of %0d bytes", seq, frame_field(38, 2), length));
    if (frame_field(40, 2) != 0) fail($sformatf("packet %0d: UDP checksum 0x%04h, expected 0", seq, frame_field(40, 2)));
    header_ok = 0;
    for (int i = template_active.size() - 1; i >= 0; i--) begin
        if (frame_field_long(0, 6) == template_dst_mac[i] && frame_field_long(6, 6) == template_src_mac[i]
            && frame_field_long(26, 4) == template_src_ip[i] && frame_field_long(30, 4) == template_dst_ip[i]
            && frame_field_long(34, 4) == template_ports[i]) header_ok = 1;
        if (template_active[i] == -2 || (template_active[i] >= 0 && sequence_before(template_active[i], seq))) break;
    end
    if (!header_ok) begin
        fail($sformatf("packet %0d: addresses %012h %012h %08h %08h ports %08h do not follow the registers", seq,
            frame_field_long(0, 6), frame_field_long(6, 6), frame_field_long(26, 4), frame_field_long(30, 4), frame_field_long(34, 4)));
    end

    session = kind == 8'h03 ? frame_field(50, 2) : frame_field(52, 2);
    if (!session_allowed(seq, session)) begin
        fail($sformatf("packet %0d of type %0d carries session 0x%04h, but SESSION is 0x%04h", seq, kind, session, shadow[REG_SESSION]));
    end

    case (kind)
        8'h01: handle_tile(seq, length);
        8'h02: handle_aux(seq, length);
        8'h03: handle_ack(seq, length);
        8'h04: handle_lost(seq, length);
        default: fail($sformatf("packet %0d: unknown packet type 0x%02h", seq, kind));
    endcase
endfunction

// A restart cuts the frame on tx_d short, and the receiver drops a frame
// that ends before its IPv4 total length. Elsewhere such a frame is judged
// as any other, and fails.
function bit frame_cut();
    int total;
    total = tx_frame.size() >= 18 ? frame_field(16, 2) : 65535;
    if (tx_frame.size() >= 56 && tx_frame.size() >= total + 14) return 0;
    if (cycle > restart_cut_until) return 0;
    frames_cut++;
    $display("[cycle %0d] a frame of %0d bytes cut short by the restart, dropped by the receiver", cycle, tx_frame.size());
    return 1;
endfunction

function void payload_of(int length, output bit [7:0] payload [$]);
    payload = {};
    for (int i = 56; i < length; i++) payload.push_back(tx_frame[i]);
endfunction

// VIDEO TILE
function void handle_tile(int seq, int length);
    int mode;
    int frame;
    int tile;
    int bit_count;
    int session;
    bit [7:0] payload [$];
    mode = tx_frame[43];
    frame = frame_field(46, 2);
    tile = frame_field(48, 2);
    bit_count = frame_field(50, 2);
    payload_of(length, payload);
    session = frame_field(52, 2);
    if (mode > 2 || tile >= 6144 || !frame_zero(54, 55)) begin
        fail($sformatf("tile packet %0d: mode %0d tile %0d or bytes 54 and 55 out of range", seq, mode, tile));
        return;
    end
    if (length - 56 != (bit_count + 7) / 8) begin
        fail($sformatf("tile packet %0d: %0d payload bytes for %0d bits", seq, length - 56, bit_count));
        return;
    end
    if (bit_count % 8 != 0 && (payload[payload.size() - 1] & (8'hFF >> (bit_count % 8))) != 0) begin
        fail($sformatf("tile packet %0d: padding bits of the last byte are not zero", seq));
    end
    if (mode == 2) count_fallback++;
    else count_exact++;
    last_tile_seq = seq;
    if (session == session_watch) session_watch_tiles[tile] = 1;
    if (aux_since_tile && last_tile_strip_key == frame * 128 + tile / 64) aux_between_tiles++;
    aux_since_tile = 0;
    last_tile_strip_key = frame * 128 + tile / 64;
    video_tile_packet(seq, mode, frame, tile, bit_count, payload);

    // Simulated loss on the link, answered with a NACK at once or later. The
    // receiver asks only for numbers of its own session.
    if (rule == RULE_NUMBERS || (receiver_session > 0 && session == receiver_session)) begin
        if (receiver_hold && (receiver_hold_tile < 0 || receiver_hold_tile == tile)) begin
            receiver_hold = 0;
            held_seq = seq;
            receiver_losses++;
            return;
        end
        if (seq == receiver_drop_seq) begin
            receiver_drop_seq = -1;
            receiver_lose(seq, session);
            return;
        end
        if (receiver_drop_every > 0) begin
            receiver_drop_count++;
            if (receiver_drop_count % receiver_drop_every == 0) begin
                receiver_lose(seq, session);
                return;
            end
        end
    end
    receiver_hear(session);
    receiver_apply(seq, session, mode, tile, bit_count, payload);
    receiver_judge_epoch(seq, tile);
endfunction

function void receiver_lose(int seq, int session);
    receiver_losses++;
    nack_todo.push_back(seq);
    nack_todo_due.push_back(cycle + 200);
    nack_todo_session.push_back(session);
endfunction

// The first packet that carries P makes it the current session, and the
// numbers still asked for under the old one no longer matter
function void receiver_hear(int session);
    if (receiver_pending < 0 || session != receiver_pending) return;
    receiver_session = session;
    receiver_pending = -1;
    receiver_waiting.delete();
endfunction

function int receiver_nack_session();
    if (rule == RULE_NUMBERS || receiver_session < 0) return 0;
    return receiver_session;
endfunction

// Every tile packet of the chip's present run that reached the receiver must
// be shown over one sent before a restart. The first tile is reported, and
// the others are counted and reported at the end of the run.
function void receiver_judge_epoch(int seq, int tile);
    if (tile_arrived_epoch[tile] < restarts) tile_arrived_epoch[tile] = restarts;
    if (screen_valid[tile] && screen_epoch[tile] < tile_arrived_epoch[tile]) begin
        if (epoch_reported != restarts) begin
            fail($sformatf("tile %0d: packet %0d, sent after restart %0d, reached the receiver, but it still shows packet %0d from before that restart",
                tile, seq, restarts, screen_seq[tile]));
            epoch_reported = restarts;
        end else begin
            epoch_more++;
        end
        screen_epoch[tile] = restarts;
    end
endfunction

// Every tile as if a session had run up to number value
function void receiver_preset(int value);
    for (int tile = 0; tile < 6144; tile++) begin
        screen_seq_valid[tile] = 1;
        screen_seq[tile] = value & 16'hFFFF;
        screen_session[tile] = receiver_session;
    end
endfunction

function void receiver_apply(int seq, int session, int mode, int tile, int bit_count, bit [7:0] payload [$]);
    tile_pixels_t shown;
    if (rule == RULE_SESSIONS) begin
        if (receiver_session <= 0 || session != receiver_session) return;
        if (screen_seq_valid[tile] && screen_session[tile] == session && !sequence_before(screen_seq[tile], seq)) return;
    end else begin
        if (screen_seq_valid[tile] && !sequence_before(screen_seq[tile], seq)) return;
    end
    if (decode_tile(payload, mode, bit_count, shown) != bit_count) return;
    for (int p = 0; p < 128; p++) screen[tile][p] = shown[p];
    screen_valid[tile] = 1;
    screen_seq_valid[tile] = 1;
    screen_seq[tile] = seq;
    screen_session[tile] = session;
    screen_epoch[tile] = restarts;
endfunction

// Tiles whose rebuilt picture differs from the latest picture handed over
function int screen_mismatches(bit report);
    int count;
    count = 0;
    for (int tile = 0; tile < 6144; tile++) begin
        if (latest_valid[tile]) begin
            tile_pixels_t px;
            for (int p = 0; p < 128; p++) px[p] = screen[tile][p];
            if (!screen_valid[tile] || tile_hash(px) != latest_hash[tile]) begin
                if (report && count < 5) $display("  tile %0d of the rebuilt screen differs from the source", tile);
                count++;
            end
        end
    end
    return count;
endfunction

// AUXILIARY
function void handle_aux(int seq, int length);
    int count;
    bit matched;
    count = frame_field(46, 2);
    count_aux++;
    aux_since_tile = 1;
    receiver_hear(frame_field(52, 2));
    if (tx_frame[43] != 0 || !frame_zero(48, 51) || !frame_zero(54, 55) || count != length - 56 || count < 1 || count > 1024) begin
        fail($sformatf("auxiliary packet %0d: byte count %0d in a frame of %0d bytes, or reserved bytes set", seq, count, length));
        return;
    end
    matched = 0;
    while (aux_expect_queue.size() > 0 && !matched) begin
        int id;
        bit same;
        id = aux_expect_queue[0];
        same = aux_expect_bytes[id].size() == count;
        for (int i = 0; i < count && same; i++) begin
            if (aux_expect_bytes[id][i] != tx_frame[56 + i]) same = 0;
        end
        if (same) begin
            if (aux_expect_kind[id] == AUX_DROP) fail($sformatf("auxiliary packet %0d: the packet of %0d bytes should have been dropped", seq, count));
            void'(aux_expect_queue.pop_front());
            aux_received++;
            aux_arrived[id] = 1;
            matched = 1;
        end else if (aux_expect_kind[id] == AUX_MUST) begin
            break;
        end else begin
            void'(aux_expect_queue.pop_front());
            aux_dropped++;
        end
    end
    if (!matched) fail($sformatf("auxiliary packet %0d of %0d bytes does not match the next packet sent on aux_d", seq, count));
endfunction

// ACKNOWLEDGEMENT
function void handle_ack(int seq, int length);
    int status;
    int tag;
    int address;
    int write;
    longint value;
    status = tx_frame[43];
    tag = frame_field(46, 2);
    address = tx_frame[48];
    write = tx_frame[49];
    value = frame_field_long(52, 4);
    count_ack++;
    receiver_hear(frame_field(50, 2));
    if (length != 56 || status > 1 || write > 1) begin
        fail($sformatf("acknowledgement %0d: length %0d status %0d write flag %0d", seq, length, status, write));
    end
    while (ack_expect_tag.size() > 0 && ack_expect_tag[0] != tag && ack_expect_optional[0]) begin
        ack_missed[ack_expect_tag[0]] = 1;
        ack_expect_pop();
    end
    if (ack_expect_tag.size() == 0 || ack_expect_tag[0] != tag) begin
        fail($sformatf("acknowledgement %0d with tag %0d, but tag %0d was expected next", seq, tag, ack_expect_tag.size() > 0 ? ack_expect_tag[0] : -1));
        return;
    end
    if (address != (ack_expect_address[0] & 8'hFF) || write != int'(ack_expect_write[0])) begin
        fail($sformatf("acknowledgement of tag %0d: address 0x%02h write %0d, expected 0x%02h write %0d", tag, address, write, ack_expect_address[0], ack_expect_write[0]));
    end
    if (status != ack_expect_status[0]) begin
        fail($sformatf("acknowledgement of tag %0d (address 0x%02h): status %0d, expected %0d", tag, address, status, ack_expect_status[0]));
    end
    if (ack_expect_check[0] && value != ack_expect_value[0]) begin
        fail($sformatf("acknowledgement of tag %0d (address 0x%02h): value 0x%08h, expected 0x%08h", tag, address, value, ack_expect_value[0]));
    end
    ack_got[tag] = 1;
    ack_got_value[tag] = value;
    ack_got_status[tag] = status;
    ack_got_seq[tag] = seq;
    for (int i = 0; i < template_tag.size(); i++) begin
        if (template_tag[i] == tag && template_active[i] == -1) template_active[i] = seq;
    end
    for (int i = 0; i < session_template_tag.size(); i++) begin
        if (session_template_tag[i] == tag && session_template_active[i] == -1) begin
            session_template_active[i] = seq;
            if (frame_field(50, 2) != session_template_value[i]) begin
                fail($sformatf("acknowledgement of the SESSION write with tag %0d carries session 0x%04h, not the new value 0x%04h",
                    tag, frame_field(50, 2), session_template_value[i]));
            end
        end
    end
    if (ack_expect_write[0] && (address == REG_LINK_RATE || address == REG_BUCKET_DEPTH || address == REG_FRAME_OVERHEAD)) begin
        rate_history_reset(cycle + 20000);
    end
    ack_expect_pop();
endfunction

// LOST AND REPLAY
function int nack_pending_take(int seq, bit replay);
    int found;
    found = -1;
    foreach (nack_pending_seq[i]) begin
        if (found < 0 && nack_pending_seq[i] == seq && !nack_pending_optional[i]) found = i;
    end
    foreach (nack_pending_seq[i]) begin
        if (found < 0 && nack_pending_seq[i] == seq) found = i;
    end
    if (found < 0) return -1;
    if (replay && nack_pending_must_lost[found]) begin
        fail($sformatf("packet %0d was replayed, but it could not be valid any more", seq));
    end
    nack_pending_seq.delete(found);
    nack_pending_must_lost.delete(found);
    nack_pending_optional.delete(found);
    return found;
endfunction

function void handle_lost(int seq, int length);
    int lost;
    int session;
    lost = frame_field(46, 2);
    session = frame_field(52, 2);
    count_lost++;
    receiver_hear(session);
    if (length != 56 || tx_frame[43] != 0 || !frame_zero(48, 51) || !frame_zero(54, 55)) fail($sformatf("lost packet %0d: length %0d or reserved bytes set", seq, length));
    if (receiver_waiting.exists(lost) && receiver_waiting[lost] == session && session == receiver_session) receiver_waiting.delete(lost);
    if (answer_forbidden(lost)) begin
        fail($sformatf("lost packet %0d answers number %0d for a NACK that must be dropped, one of another numbering", seq, lost));
    end else if (nack_pending_take(lost, 0) < 0) fail($sformatf("lost packet %0d answers sequence number %0d, which no NACK asked for", seq, lost));
    lost_cycle[lost] = cycle;
    lost_tiles_before[lost] = count_exact + count_fallback;
    lost_gap_worst[lost] = tx_gap_worst;
    sweep_event();
endfunction

function void handle_replay(int seq);
    bit [7:0] original [$];
    int session;
    count_replay++;
    if (!packet_store.exists(seq)) begin
        fail($sformatf("a packet with sequence number %0d, but %0d was next and %0d was never sent", seq, next_seq, seq));
        return;
    end
    original = packet_store[seq];
    if (answer_forbidden(seq)) begin
        fail($sformatf("packet %0d was replayed for a NACK that must be dropped, one of another numbering", seq));
        return;
    end
    if (original.size() != tx_frame.size()) begin
        fail($sformatf("replay of packet %0d has %0d bytes, the original %0d", seq, tx_frame.size(), original.size()));
    end else begin
        foreach (original[i]) begin
            if (original[i] != tx_frame[i]) begin
                fail($sformatf("replay of packet %0d differs from the original at byte %0d", seq, i));
                break;
            end
        end
    end
    if (nack_pending_take(seq, 1) < 0) fail($sformatf("replay of packet %0d, which no NACK asked for", seq));
    replayed[seq] = 1;
    session = original[42] == 8'h03 ? {original[50], original[51]} : {original[52], original[53]};
    receiver_hear(session);
    if (receiver_waiting.exists(seq) && receiver_waiting[seq] == session) receiver_waiting.delete(seq);
    if (original.size() > 56 && original[42] == 8'h01) begin
        bit [7:0] payload [$];
        payload = {};
        for (int i = 56; i < original.size(); i++) payload.push_back(original[i]);
        receiver_apply(seq, session, original[43], {original[48], original[49]}, {original[50], original[51]}, payload);
        receiver_judge_epoch(seq, {original[48], original[49]});
    end
endfunction

// A number of a NACK that the chip must drop, with no NACK waiting that the
// answer could be for
function bit answer_forbidden(int seq);
    if (!nack_forbidden.exists(seq)) return 0;
    foreach (nack_pending_seq[i]) begin
        if (nack_pending_seq[i] == seq) return 0;
    end
    return 1;
endfunction

// The newest packet that later packets have certainly written over: more
// than the 2,048 ring words lie between it and the newest packet sent.
// Packets written and not yet sent only add to the distance.
function int packet_beyond_ring(int most_back);
    int words;
    int newest;
    newest = (next_seq - 1) & 16'hFFFF;
    words = 0;
    for (int back = 0; back < most_back; back++) begin
        int seq;
        seq = (newest - back) & 16'hFFFF;
        if (!packet_store.exists(seq)) return -1;
        words += (packet_store[seq].size() + 7) / 8;
        if (words > 2048) return seq;
    end
    return -1;
endfunction

// The longest packet among the last ones sent
function int longest_recent(int most_back);
    int longest;
    longest = -1;
    for (int back = 1; back <= most_back; back++) begin
        int seq;
        seq = (next_seq - back) & 16'hFFFF;
        if (packet_store.exists(seq) && (longest < 0 || packet_store[seq].size() > packet_store[longest].size())) longest = seq;
    end
    return longest;
endfunction

// RATE
// Wire bytes of frames that start in any window stay within the refill of
// the window, the bucket depth and the floor of one full frame and one
// acknowledgement.
function void rate_history_reset(longint from);
    window_start.delete();
    window_bytes.delete();
    rate_check_from = from;
endfunction

function void rate_check(longint start, int length);
    real rate;
    real depth;
    real floor_bytes;
    real total;
    int overhead;
    if (start < rate_check_from) return;
    overhead = int'(shadow[REG_FRAME_OVERHEAD]);
    if (overhead < 24) return;
    window_start.push_back(start);
    window_bytes.push_back((length < 60 ? 60 : length) + 24);
    while (window_start.size() > 1 && start - window_start[0] > 400000) begin
        void'(window_start.pop_front());
        void'(window_bytes.pop_front());
    end
    rate = real'(shadow[REG_LINK_RATE]) / 65536.0;
    depth = real'(shadow[REG_BUCKET_DEPTH]);
    floor_bytes = real'(1208 + overhead + 60 + overhead);
    total = 0.0;
    for (int i = window_start.size() - 1; i >= 0; i--) begin
        real allowed;
        total += real'(window_bytes[i]);
        allowed = rate * real'(start - window_start[i]) + depth + floor_bytes;
        if (total / allowed > rate_worst) rate_worst = total / allowed;
        if (total > allowed) begin
            fail($sformatf("%0.0f wire bytes in the %0d cycles from cycle %0d, above the %0.0f that rate, depth and floor allow", total, start - window_start[i], window_start[i], allowed));
            rate_history_reset(start + 1);
            break;
        end
    end
endfunction

// NACK SENDER
// Packets the receiver model dropped are asked for again, a few at a time so
// the chip's NACK queue never overflows. A number lost under an older session
// is no longer asked for, and none is asked for while a SESSION write waits
// for its acknowledgement.
function void nack_tick();
    if (nack_todo.size() > 0 && rule == RULE_SESSIONS && nack_todo_session[0] != receiver_session) begin
        void'(nack_todo.pop_front());
        void'(nack_todo_due.pop_front());
        void'(nack_todo_session.pop_front());
        return;
    end
    if (rule == RULE_SESSIONS && (session_write_awaited() || receiver_session != shadow[REG_SESSION])) return;
    if (nack_todo.size() > 0 && nack_todo_due[0] <= cycle && nacks_outstanding() < 3 && rx_queue.size() < 2) begin
        int seq;
        seq = nack_todo.pop_front();
        void'(nack_todo_due.pop_front());
        void'(nack_todo_session.pop_front());
        send_nack(1, seq, 0, 0, 0, 0, 0, 12);
    end
endfunction

// WRITE SIDE EFFECTS
function void register_written(int address, longint data, int tag);
    shadow[address] = stored_value(address, data);
    case (address)
        REG_DST_MAC_HI, REG_DST_MAC_LO, REG_SRC_MAC_HI, REG_SRC_MAC_LO, REG_SRC_IP, REG_DST_IP, REG_UDP_PORTS: template_add(tag);
        REG_LINK_RATE, REG_BUCKET_DEPTH, REG_FRAME_OVERHEAD: rate_history_reset(cycle + 20000);
        REG_SESSION: begin
            session_written(int'(data), tag);
            sweep_event();
        end
        REG_CONTROL: begin
            if (data[1]) begin
                video_taking = 0;
                video_model_reset();
                banks_unknown();
                if (shadow[REG_REFRESH_SLICE] != 0) slice_known = 0;
            end
            if (data[3]) sweep_event();
        end
        default: ;
    endcase
endfunction

// CHIP RESTART
// After rst_n or a BIST run the chip starts as from reset, and so do the
// bench's models of it. The receiver keeps its picture, its numbers and its
// session, since it cannot see the restart.
function void models_restart();
    restarts++;
    shadow_reset();
    templates_reset();
    session_templates_reset();
    nack_forbidden.delete();
    nack_todo_session.delete();
    next_seq = 0;
    packet_store.delete();
    replayed.delete();
    lost_cycle.delete();
    lost_tiles_before.delete();
    lost_gap_worst.delete();
    nack_pending_seq.delete();
    nack_pending_must_lost.delete();
    nack_pending_optional.delete();
    nack_todo.delete();
    nack_todo_due.delete();
    ack_expectations_drop();
    link_driver_reset();
    while (aux_expect_queue.size() > 0) void'(aux_expect_queue.pop_front());
    rate_history_reset(0);
    tracker_reset();
    video_taking = 0;
    video_model_reset();
    banks_unknown();
    tx_in_frame = 0;
    tx_have_last_end = 0;
endfunction
