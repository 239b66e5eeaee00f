// COUNTS SINCE RESET
function void counters_restart();
    ack_missed.delete();
    tiles_checked_lossless = 0;
    tiles_checked_palette = 0;
    tiles_checked_fallback = 0;
    lossless_refreshes = 0;
    count_exact = 0;
    count_fallback = 0;
    count_aux = 0;
    count_ack = 0;
    count_lost = 0;
    count_replay = 0;
    deferred_definite = 0;
    deferred_possible = 0;
    nacks_sent = 0;
    nacks_dropped_expected = 0;
    receiver_losses = 0;
    aux_dropped = 0;
    aux_received = 0;
    expected_video_errors = 0;
    model_frames_started = 0;
    frame_low_tiles.delete();
    frame_tiles_sent.delete();
    overrun_strip_top.delete();
    overrun_key = -1;
    handover_cycles.delete();
    strip_lossless.delete();
    tile_sent.delete();
    strips_dropped = 0;
    strip_drop_list.delete();
    bank_checks_uncertain = 0;
    overruns_certain = 0;
    overruns_possible = 0;
    overrun_keys.delete();
    strip_start_cycle.delete();
endfunction

// Every variable is set here, since gate-level runs start the bench from
// random values as well.
function void init();
    monitor_on = 0;
    tx_must_idle = 0;
    receiver_session = -1;
    receiver_pending = -1;
    receiver_waiting.delete();
    restarts = 0;
    epoch_reported = -1;
    epoch_more = 0;
    last_tile_seq = -1;
    session_watch = -1;
    restart_cut_until = -1;
    frames_cut = 0;
    host_session_last = -1;
    host_session_count = 0;
    nack_forbidden.delete();
    tx_in_frame = 0;
    tx_frame_start = 0;
    tx_last_end = 0;
    tx_have_last_end = 0;
    tx_last_active = 0;
    count_frames = 0;
    charge_total = 0;
    replay_started_seq = -1;
    replay_started_cycle = 0;
    aux_between_tiles = 0;
    last_tile_strip_key = -1;
    aux_since_tile = 0;
    receiver_drop_every = 0;
    receiver_drop_count = 0;
    receiver_hold = 0;
    held_seq = -1;
    receiver_drop_seq = -1;
    receiver_hold_tile = -1;
    low_tiles_since = '0;
    tx_gap_worst = 0;
    rate_worst = 0.0;
    rx_next_id = 0;
    aux_next_id = 0;
    link_count = 0;
    link_driver_on = 1;
    rx_index = 0;
    aux_index = 0;
    rx_dv_out = 0;
    rx_er_out = 0;
    rx_d_out = 8'h00;
    aux_valid_out = 0;
    aux_d_out = 4'h0;
    last_rx_id = -1;
    tag_counter = 16'h0100;
    version_counter = 0;
    mix_noise = 20;
    mix_smooth = 40;
    mix_palette = 25;
    mix_scattered = 0;
    line_period = 1344;
    sync_width = 136;
    active_start = 296;
    handover_count = 0;
    last_handover_cycle = 0;
    lenient_until = 0;
    tiles_checked_lossless = 0;
    tiles_checked_palette = 0;
    tiles_checked_fallback = 0;
    lossless_refreshes = 0;
    frame_slice_base = 0;
    frame_slice_size = 0;
    frame_slice_known = 1;
    bank_strict = 0;
    for (int tile = 0; tile < 6144; tile++) begin
        tile_version[tile] = 0;
        tile_kind[tile] = 3;
        screen_valid[tile] = 0;
        screen_seq_valid[tile] = 0;
        screen_seq[tile] = 0;
        screen_session[tile] = 0;
        screen_epoch[tile] = 0;
        tile_arrived_epoch[tile] = -1;
        latest_valid[tile] = 0;
        latest_hash[tile] = 0;
        track_hash[tile] = 0;
        track_signature[tile] = 0;
    end
    models_restart();
    counters_restart();
endfunction

function int acks_outstanding();
    int count;
    count = 0;
    foreach (ack_expect_optional[i]) begin
        if (!ack_expect_optional[i]) count++;
    end
    return count;
endfunction

// Leftovers at the end of a run
function void check_leftovers();
    judge_all_records();
    foreach (ack_expect_tag[i]) begin
        if (!ack_expect_optional[i]) fail($sformatf("request tag %0d was never acknowledged", ack_expect_tag[i]));
    end
    foreach (nack_pending_seq[i]) begin
        if (!nack_pending_optional[i]) fail($sformatf("NACK for packet %0d was never answered", nack_pending_seq[i]));
    end
    if (epoch_more > 0) fail($sformatf("%0d more tile packets sent after a restart were not shown over ones from before it", epoch_more));
    epoch_more = 0;
    foreach (receiver_waiting[seq]) begin
        if (receiver_waiting[seq] == receiver_session) fail($sformatf("the receiver still waits for number %0d of session 0x%04h: no replay and no lost answer that carries it", seq, receiver_session));
    end
    foreach (aux_expect_queue[i]) begin
        if (aux_expect_kind[aux_expect_queue[i]] == AUX_MUST) fail($sformatf("auxiliary packet %0d never came out", aux_expect_queue[i]));
    end
    $display("frames on tx_d: %0d (%0d acknowledgements, %0d auxiliary, %0d replays); worst rate window at %0.1f%% of its bound",
        count_frames, count_ack, count_aux, count_replay, 100.0 * rate_worst);
endfunction

// SWEEPS
// The first cycle after a domain leaves reset cannot be seen from outside,
// so an access is made at each offset from an event the bench knows, and
// every access from the first one taken on must be taken.
function void judge_sweep(string what, int offsets [32], bit taken [32], int count, int earliest, int latest);
    int first;
    first = -1;
    for (int i = 0; i < count; i++) begin
        if (taken[i] && first < 0) first = i;
        if (!taken[i] && first >= 0) fail($sformatf("%s: the access at offset %0d was not taken, but the one at %0d was", what, offsets[i], offsets[first]));
    end
    if (first < 0) begin
        fail($sformatf("%s: no access was taken up to offset %0d", what, offsets[count - 1]));
    end else begin
        if (offsets[first] < earliest) fail($sformatf("%s: an access at offset %0d was taken, earlier than the reset can have ended", what, offsets[first]));
        if (offsets[first] > latest) fail($sformatf("%s: the first access taken is at offset %0d, later than %0d", what, offsets[first], latest));
        $display("%s: first access taken at offset %0d", what, offsets[first]);
    end
endfunction

function int first_difference(bit [127:0] a, bit [127:0] b);
    for (int i = 0; i < 128; i++) begin
        if (a[i] != b[i]) return i;
    end
    return -1;
endfunction

// Optional requests that got no acknowledgement, once the link is quiet
function int count_missed_acks();
    int count;
    count = ack_missed.size();
    foreach (ack_expect_optional[i]) begin
        if (ack_expect_optional[i]) count++;
    end
    return count;
endfunction
