// BUCKET BOUND OF ONE STRIP
// From a level known at a strip's hand-over, the level at each choice of the
// strip is at least that level less every charge before it, with the refill
// left out. An earlier tile whose choice the bound does not fix is taken at
// the larger of its exact and fallback charges. A changed tile whose bound
// covers its exact charge and the reserve of the tiles after it must go out
// exact, in its exact mode; the other tiles may go out any way the rules
// allow, and only their count is shown.
function void judge_strip_bucket(int frame, int strip, longint level, int other_charges);
    int r;
    int overhead;
    int fallback_charge;
    longint bound;
    int must_exact;
    int unchanged;
    int undecided;
    int missing;
    int other_mode;
    r = -1;
    for (int i = 0; i < RECORDS; i++) begin
        if (record_used[i] && record_frame[i] == frame && record_strip[i] == strip) r = i;
    end
    if (r < 0) begin
        fail($sformatf("bucket bound: strip %0d of frame %0d has no open record", strip, frame));
        return;
    end
    overhead = int'(shadow[REG_FRAME_OVERHEAD]);
    fallback_charge = 94 + overhead;
    bound = level - other_charges;
    must_exact = 0;
    unchanged = 0;
    undecided = 0;
    missing = 0;
    other_mode = 0;
    for (int position = 0; position < 64; position++) begin
        int column;
        int tile;
        int mode;
        int lossless_bits;
        int palette_bits;
        int bits;
        int exact_charge;
        int reserve;
        bit [29:0] signature;
        bit in_slice;
        bit changed;
        bit kept;
        tile_pixels_t px;
        column = (first_column(frame) + position) % 64;
        tile = strip * 64 + column;
        tile_of_record(r, column, px);
        mode = exact_mode(px, lossless_bits, palette_bits);
        bits = mode == 1 ? palette_bits : lossless_bits;
        exact_charge = (56 + (bits + 7) / 8 < 60 ? 60 : 56 + (bits + 7) / 8) + overhead;
        reserve = (63 - position) * fallback_charge;
        signature = tile_signature(px);

        // CHANGED OR NOT
        in_slice = record_slice_size[r] > 0 && (tile - record_slice_base[r] + 6144) % 6144 < record_slice_size[r];
        changed = 0;
        kept = 0;
        if (!record_lenient[r] && record_known[r][column] && record_slice_known[r]) begin
            if (in_slice || track_state[tile] == STATE_UNSENT || track_state[tile] == STATE_FALLBACK) changed = 1;
            else if (track_state[tile] == STATE_EXACT && track_hash_valid[tile]) begin
                changed = track_signature[tile] != signature;
                kept = !changed;
            end
        end

        // VERDICT
        if (kept) begin
            unchanged++;
            continue;
        end
        if (changed && bound - exact_charge >= reserve) begin
            must_exact++;
            bound -= exact_charge;
            if (!record_seen[r][column]) begin
                missing++;
                if (missing + other_mode <= 3) begin
                    fail($sformatf("tile %0d of frame %0d (coding position %0d) is changed and the bucket held at least %0d bytes at its choice, enough for its exact charge of %0d and a reserve of %0d, but it was not sent",
                        tile, frame, position, bound + exact_charge, exact_charge, reserve));
                end
            end else if (record_mode[r][column] != mode) begin
                other_mode++;
                if (missing + other_mode <= 3) begin
                    fail($sformatf("tile %0d of frame %0d (coding position %0d) was sent in mode %0d, but the bucket held at least %0d bytes for its exact charge of %0d and a reserve of %0d, so mode %0d was due",
                        tile, frame, position, record_mode[r][column], bound + exact_charge, exact_charge, reserve, mode));
                end
            end
        end else begin
            undecided++;
            bound -= exact_charge > fallback_charge ? exact_charge : fallback_charge;
        end
    end
    if (missing + other_mode > 3) begin
        fail($sformatf("strip %0d of frame %0d: of %0d tiles due exact, %0d not sent and %0d sent in another mode",
            strip, frame, must_exact, missing, other_mode));
    end
    $display("bucket bound of strip %0d of frame %0d from %0d bytes: %0d tiles due exact, %0d unchanged, %0d left to the chip",
        strip, frame, level, must_exact, unchanged, undecided);
endfunction
