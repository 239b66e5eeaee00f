// Tile coder: length engine (pass 1), emitter (pass 2) and bit packer.
module tile_coder #(
    parameter LANES = 2
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         coding_enable,     // CONTROL.video_enable
    input  wire         table_ready,

    // STRIP HAND-OVER
    input  wire         strip_ready,
    input  wire [6:0]   strip_number,
    input  wire         strip_bank,
    input  wire [15:0]  frame_number,
    output reg  [1:0]   bank_held,         // banks of the strips taken and not finished, bit 0 bank A

    // STRIP READ PORT: address in cycle t, word valid in cycle t+2
    output wire         read_enable,
    output wire         read_bank,
    output wire [9:0]   read_address,
    input  wire [191:0] read_word,

    // CHANGE TABLE: never a lookup and an update in one cycle
    output wire         lookup_valid,
    output wire [12:0]  lookup_tile,
    input  wire         entry_valid,       // two cycles after the lookup
    input  wire [1:0]   entry_state,
    input  wire [29:0]  entry_signature,
    input  wire         entry_in_slice,
    output wire         update_valid,
    output wire [12:0]  update_tile,
    output wire [1:0]   update_state,
    output wire [29:0]  update_signature,

    // RATE CONTROL: grants answer in the cycle of choice_valid
    output wire [5:0]   tiles_left,        // tiles of the strip after this one
    output wire         choice_valid,      // changed tile at its choice
    output wire [10:0]  exact_bytes,       // payload bytes of the exact mode
    input  wire         grant_exact,
    input  wire         grant_fallback,

    // PACKETIZER
    output wire         tile_valid,
    input  wire         tile_ready,
    output wire [12:0]  tile_index,
    output wire [1:0]   tile_mode,         // 0 lossless, 1 palette, 2 fallback
    output wire [13:0]  tile_bits,
    output wire [15:0]  tile_frame,
    output wire         tile_data_valid,
    input  wire         tile_data_ready,
    output wire [63:0]  tile_data,         // first byte in bits 63:56
    output wire         tile_data_last,

    // EVENTS
    output wire         event_exact,
    output wire         event_fallback,
    output wire         event_deferred,
    output wire         event_overrun,
    output wire         event_strip_done,  // strip finished, its bank released next
    output wire [15:0]  strip_cycles       // hand-over to that point, saturating
);

    localparam STEP_BITS = (LANES == 4) ? 1 : 2; // a pass 1 read every 2^STEP_BITS cycles
    localparam [5:0] LAST_CYCLE = (LANES == 4) ? 6'd31 : 6'd63;
    localparam [5:0] LAST_READ = (LANES == 4) ? 6'd30 : 6'd60;
    localparam [1:0] STATE_UNSENT = 2'd0;
    localparam [1:0] STATE_EXACT = 2'd1;
    localparam [1:0] STATE_FALLBACK = 2'd2;
    localparam [1:0] MODE_FALLBACK = 2'd2;
    localparam [13:0] FALLBACK_BITS = 14'd304;

    // Columns are coded from the frame's start column round to the one before it
    function [5:0] reversed;
        input [5:0] bits;
        begin
            reversed = {bits[0], bits[1], bits[2], bits[3], bits[4], bits[5]};
        end
    endfunction

    // STRIP SLOTS: the strip being started and one still finishing
    reg  [1:0]  slot_busy;
    reg  [1:0]  slot_started;                    // every tile started or marked
    reg  [13:0] slot_open;                       // tiles started and not finished, 7 bits a slot
    reg  [31:0] slot_cycles;                     // cycles since the hand-over minus one
    reg  [1:0]  slot_bank;

    // CURRENT STRIP: tiles are started, or marked unsent after an overrun
    reg         current_active;
    reg         current_marking;
    reg  [6:0]  current_strip;
    reg         current_bank;
    reg  [15:0] current_frame;
    reg  [5:0]  current_start;                   // first column coded, frame bits 5:0 reversed
    reg  [6:0]  current_position;                // next to start or mark in coding order, 64 when done
    reg         current_slot;

    // PENDING STRIP: handed over while the coder was busy
    reg         pending_valid;
    reg  [6:0]  pending_strip;
    reg         pending_bank;
    reg  [15:0] pending_frame;
    reg  [15:0] pending_cycles;

    // PASS 1 TILE IN READING (front) AND AWAITING ITS CHOICE (tail)
    reg         pass_busy;
    reg  [5:0]  pass_cycle;
    reg         last_parity;                     // of the last tile started
    reg  [6:0]  front_strip;
    reg  [5:0]  front_column;
    reg  [5:0]  front_position;
    reg  [15:0] front_frame;
    reg         front_bank;
    reg         front_slot;
    reg  [1:0]  front_state;
    reg  [29:0] front_signature;
    reg         front_in_slice;
    reg         tail_pending;
    reg  [6:0]  tail_strip;
    reg  [5:0]  tail_column;
    reg  [5:0]  tail_position;
    reg  [15:0] tail_frame;
    reg         tail_bank;
    reg         tail_slot;
    reg         tail_parity;
    reg  [1:0]  tail_state;
    reg  [29:0] tail_signature;
    reg         tail_in_slice;
    reg         changed;
    reg         choice_valid_q;
    reg  [5:0]  tiles_left_q;

    // QUEUE: the sent tile waiting for the emitter; its colours stay in the length engine
    reg         queue_valid;
    reg  [1:0]  queue_mode;
    reg  [13:0] queue_bits;
    reg  [12:0] queue_index;
    reg  [15:0] queue_frame;
    reg         queue_bank;
    reg         queue_slot;
    reg         queue_parity;

    // REGISTERED OUTPUTS
    reg         read_enable_q;
    reg         read_bank_q;
    reg  [9:0]  read_address_q;
    reg         read_pass2;
    reg  [3:0]  read_index;
    reg         lookup_valid_q;
    reg  [12:0] lookup_tile_q;
    reg         update_valid_q;
    reg  [12:0] update_tile_q;
    reg  [1:0]  update_state_q;
    reg  [29:0] update_signature_q;
    reg         event_exact_q;
    reg         event_fallback_q;
    reg         event_deferred_q;
    reg         event_overrun_q;
    reg         event_strip_done_q;
    reg  [15:0] strip_cycles_q;

    // LENGTH ENGINE
    reg          word_arriving_1;
    reg          word_pass2_1;
    reg  [3:0]   word_index_1;
    reg          word_arriving_2;
    reg          word_pass2_2;
    reg  [3:0]   word_index_2;

    wire         signature_check;
    wire [29:0]  crc;
    wire         choose;
    wire [29:0]  result_signature;
    wire [13:0]  result_bits;
    wire [10:0]  result_bytes;
    wire         result_palette;
    wire [3:0]   result_count;
    wire [191:0] result_palette_colours;
    wire [23:0]  result_dark;
    wire [23:0]  result_bright;

    tile_length_engine #(
        .LANES (LANES)
    ) u_length_engine (
        .clk             (clk),
        .rst_n           (rst_n),
        .word_valid      (word_arriving_2 && !word_pass2_2),
        .word_index      (word_index_2),
        .read_word       (read_word),
        .signature_check (signature_check),
        .crc             (crc),
        .results_valid   (choose),
        .signature       (result_signature),
        .exact_bits      (result_bits),
        .exact_bytes     (result_bytes),
        .palette_chosen  (result_palette),
        .colour_count    (result_count),
        .palette         (result_palette_colours),
        .dark            (result_dark),
        .bright          (result_bright)
    );

    // EMITTER
    wire         queue_take;
    wire         fetch_request;
    wire         fetch_bank;
    wire [9:0]   fetch_address;
    wire         fetch_grant;
    wire         holding;
    wire         holding_parity;
    wire         tile_done;
    wire         tile_done_slot;

    tile_emitter #(
        .LANES (LANES)
    ) u_emitter (
        .clk              (clk),
        .rst_n            (rst_n),
        .queue_valid      (queue_valid),
        .queue_take       (queue_take),
        .queue_mode       (queue_mode),
        .queue_bits       (queue_bits),
        .queue_index      (queue_index),
        .queue_frame      (queue_frame),
        .queue_bank       (queue_bank),
        .queue_count      (result_count),
        .queue_colours    ((queue_mode == MODE_FALLBACK) ? {144'd0, result_bright, result_dark}
                                                         : result_palette_colours),
        .queue_strip_slot (queue_slot),
        .queue_parity     (queue_parity),
        .fetch_request    (fetch_request),
        .fetch_bank       (fetch_bank),
        .fetch_address    (fetch_address),
        .fetch_grant      (fetch_grant),
        .word_valid       (word_arriving_2 && word_pass2_2),
        .read_word        (read_word),
        .holding          (holding),
        .holding_parity   (holding_parity),
        .tile_valid       (tile_valid),
        .tile_ready       (tile_ready),
        .tile_index       (tile_index),
        .tile_mode        (tile_mode),
        .tile_bits        (tile_bits),
        .tile_frame       (tile_frame),
        .tile_data_valid  (tile_data_valid),
        .tile_data_ready  (tile_data_ready),
        .tile_data        (tile_data),
        .tile_data_last   (tile_data_last),
        .tile_done        (tile_done),
        .tile_done_slot   (tile_done_slot)
    );

    // HAND-OVER
    wire take_strip = strip_ready && coding_enable && table_ready;
    wire coder_busy = current_active || pending_valid || (slot_busy != 2'b00);
    wire free_slot_exists = (slot_busy != 2'b11);
    wire free_slot = slot_busy[0];               // slot 1 when slot 0 is taken
    wire start_direct = take_strip && !current_active && !pending_valid && free_slot_exists;
    wire promote = pending_valid && !current_active && free_slot_exists;

    // CHOICE
    wire choosing_exact = choose && changed && grant_exact;
    wire choosing_fallback = choose && changed && !grant_exact && grant_fallback;
    wire choosing_sent = choosing_exact || choosing_fallback;
    wire finish_at_choice = choose && !choosing_sent;

    // PASS 1 START: 64 cycles apart at two lanes, never beside a table write,
    // and not while the emitter or the queue still hold the tile before the last one
    wire pass_free = !pass_busy || (pass_cycle == LAST_CYCLE);
    wire older_held = (queue_valid && (queue_parity != last_parity))
                   || (holding && (holding_parity != last_parity));
    wire [5:0] current_column = current_start + current_position[5:0];
    wire start_tile = current_active && !current_marking && !pending_valid && !current_position[6]
                   && pass_free && !older_held && !choose;
    wire mark_tile = current_active && current_marking && !current_position[6] && !choose;

    // PASS 1 READS: registered, so decided a cycle ahead
    wire       pass_read_next = start_tile
                             || (pass_busy && (pass_cycle < LAST_READ)
                                 && (pass_cycle[STEP_BITS-1:0] == {STEP_BITS{1'b1}}));
    wire [5:0] next_cycle = pass_cycle + 6'd1;
    wire [3:0] pass_word = start_tile ? 4'd0 : next_cycle[STEP_BITS+3:STEP_BITS];
    wire [5:0] pass_column = start_tile ? current_column : front_column;
    wire       pass_bank = start_tile ? current_bank : front_bank;
    assign fetch_grant = fetch_request && !pass_read_next;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_enable_q   <= 1'b0;
            read_bank_q     <= 1'b0;
            read_address_q  <= 10'd0;
            read_pass2      <= 1'b0;
            read_index      <= 4'd0;
            word_arriving_1 <= 1'b0;
            word_pass2_1    <= 1'b0;
            word_index_1    <= 4'd0;
            word_arriving_2 <= 1'b0;
            word_pass2_2    <= 1'b0;
            word_index_2    <= 4'd0;
        end else begin
            read_enable_q <= pass_read_next || fetch_request;
            read_pass2    <= !pass_read_next;
            read_index    <= pass_word;
            if (pass_read_next) begin
                read_bank_q    <= pass_bank;
                read_address_q <= {pass_word[3:1], pass_column, pass_word[0]};
            end else if (fetch_request) begin
                read_bank_q    <= fetch_bank;
                read_address_q <= fetch_address;
            end
            word_arriving_1 <= read_enable_q;
            word_pass2_1    <= read_pass2;
            word_index_1    <= read_index;
            word_arriving_2 <= word_arriving_1;
            word_pass2_2    <= word_pass2_1;
            word_index_2    <= word_index_1;
        end
    end

    // PASS 1 SEQUENCE
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pass_busy       <= 1'b0;
            pass_cycle      <= 6'd0;
            last_parity     <= 1'b0;
            front_strip     <= 7'd0;
            front_column    <= 6'd0;
            front_position  <= 6'd0;
            front_frame     <= 16'd0;
            front_bank      <= 1'b0;
            front_slot      <= 1'b0;
            front_state     <= 2'd0;
            front_signature <= 30'd0;
            front_in_slice  <= 1'b0;
        end else begin
            if (start_tile) begin
                pass_busy    <= 1'b1;
                pass_cycle   <= 6'd0;
                last_parity  <= !last_parity;
                front_strip  <= current_strip;
                front_column   <= current_column;
                front_position <= current_position[5:0];
                front_frame  <= current_frame;
                front_bank   <= current_bank;
                front_slot   <= current_slot;
            end else if (pass_busy) begin
                pass_cycle <= next_cycle;
                if (pass_cycle == LAST_CYCLE)
                    pass_busy <= 1'b0;
            end
            if (entry_valid) begin
                front_state     <= entry_state;
                front_signature <= entry_signature;
                front_in_slice  <= entry_in_slice;
            end
        end
    end

    // TAIL: from the last read to the choice
    wire signature_changed = (crc != tail_signature) || (tail_state != STATE_EXACT) || tail_in_slice;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tail_pending   <= 1'b0;
            tail_strip     <= 7'd0;
            tail_column    <= 6'd0;
            tail_position  <= 6'd0;
            tail_frame     <= 16'd0;
            tail_bank      <= 1'b0;
            tail_slot      <= 1'b0;
            tail_parity    <= 1'b0;
            tail_state     <= 2'd0;
            tail_signature <= 30'd0;
            tail_in_slice  <= 1'b0;
            changed        <= 1'b0;
        end else begin
            if (pass_busy && (pass_cycle == LAST_READ)) begin
                tail_pending   <= 1'b1;
                tail_strip     <= front_strip;
                tail_column    <= front_column;
                tail_position  <= front_position;
                tail_frame     <= front_frame;
                tail_bank      <= front_bank;
                tail_slot      <= front_slot;
                tail_parity    <= last_parity;
                tail_state     <= front_state;
                tail_signature <= front_signature;
                tail_in_slice  <= front_in_slice;
            end else if (choose) begin
                tail_pending <= 1'b0;
            end
            if (signature_check)
                changed <= signature_changed;
        end
    end

    // Straight from registers, for the bucket arithmetic in rate control. tiles_left
    // follows the tile whose choice comes next, so it is stable from the choice
    // before (or the tile's pass 1 start, if later) until this tile's choice.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            choice_valid_q <= 1'b0;
            tiles_left_q   <= 6'd0;
        end else begin
            choice_valid_q <= signature_check && signature_changed;
            tiles_left_q   <= tail_pending ? ~tail_position : ~front_position;
        end
    end

    assign tiles_left = tiles_left_q;
    assign choice_valid = choice_valid_q;
    assign exact_bytes = result_bytes;

    // OUTCOME: table write, events and the queue
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            update_valid_q     <= 1'b0;
            update_tile_q      <= 13'd0;
            update_state_q     <= 2'd0;
            update_signature_q <= 30'd0;
            event_exact_q      <= 1'b0;
            event_fallback_q   <= 1'b0;
            event_deferred_q   <= 1'b0;
            queue_valid        <= 1'b0;
            queue_mode         <= 2'd0;
            queue_bits         <= 14'd0;
            queue_index        <= 13'd0;
            queue_frame        <= 16'd0;
            queue_bank         <= 1'b0;
            queue_slot         <= 1'b0;
            queue_parity       <= 1'b0;
        end else begin
            update_valid_q   <= choice_valid || mark_tile;
            event_exact_q    <= choosing_exact;
            event_fallback_q <= choosing_fallback;
            event_deferred_q <= choice_valid && !choosing_sent;
            if (choice_valid) begin
                update_tile_q      <= {tail_strip, tail_column};
                update_state_q     <= choosing_exact ? STATE_EXACT :
                                      choosing_fallback ? STATE_FALLBACK : STATE_UNSENT;
                update_signature_q <= result_signature;
            end else if (mark_tile) begin
                update_tile_q      <= {current_strip, current_column};
                update_state_q     <= STATE_UNSENT;
                update_signature_q <= 30'd0;
            end
            if (choosing_sent) begin
                queue_valid  <= 1'b1;
                queue_mode   <= choosing_exact ? {1'b0, result_palette} : MODE_FALLBACK;
                queue_bits   <= choosing_exact ? result_bits : FALLBACK_BITS;
                queue_index  <= {tail_strip, tail_column};
                queue_frame  <= tail_frame;
                queue_bank   <= tail_bank;
                queue_slot   <= tail_slot;
                queue_parity <= tail_parity;
            end else if (queue_take) begin
                queue_valid <= 1'b0;
            end
        end
    end

    // STRIPS
    // The grants and tile_data_ready arrive late in the cycle, so they only select
    // among counts prepared from registers.
    reg [13:0] open_next;
    reg [6:0]  open_started;
    reg [1:0]  open_finished;
    reg [31:0] cycles_next;
    integer    slot;

    always @(*) begin
        for (slot = 0; slot < 2; slot = slot + 1) begin
            open_started = slot_open[7 * slot +: 7] + {6'd0, start_tile && (current_slot == slot[0])};
            open_finished = {1'b0, finish_at_choice && (tail_slot == slot[0])}
                          + {1'b0, tile_done && (tile_done_slot == slot[0])};
            case (open_finished)
                2'd0:    open_next[7 * slot +: 7] = open_started;
                2'd1:    open_next[7 * slot +: 7] = open_started - 7'd1;
                default: open_next[7 * slot +: 7] = open_started - 7'd2;
            endcase
            if (slot_cycles[16 * slot +: 16] == 16'hFFFF)
                cycles_next[16 * slot +: 16] = 16'hFFFF;
            else
                cycles_next[16 * slot +: 16] = slot_cycles[16 * slot +: 16] + 16'd1;
        end
    end

    wire [5:0] handed_start = reversed(frame_number[5:0]);
    wire [5:0] pending_start = reversed(pending_frame[5:0]);

    wire done_0 = slot_busy[0] && slot_started[0] && (slot_open[6:0] == 7'd0);
    wire done_1 = slot_busy[1] && slot_started[1] && (slot_open[13:7] == 7'd0);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            slot_busy          <= 2'b00;
            slot_started       <= 2'b00;
            slot_open          <= 14'd0;
            slot_cycles        <= 32'd0;
            slot_bank          <= 2'b00;
            current_active     <= 1'b0;
            current_marking    <= 1'b0;
            current_strip      <= 7'd0;
            current_bank       <= 1'b0;
            current_frame      <= 16'd0;
            current_start      <= 6'd0;
            current_position   <= 7'd0;
            current_slot       <= 1'b0;
            pending_valid      <= 1'b0;
            pending_strip      <= 7'd0;
            pending_bank       <= 1'b0;
            pending_frame      <= 16'd0;
            pending_cycles     <= 16'd0;
            event_overrun_q    <= 1'b0;
            event_strip_done_q <= 1'b0;
            strip_cycles_q     <= 16'd0;
        end else begin
            slot_open   <= open_next;
            slot_cycles <= cycles_next;
            if (pending_cycles != 16'hFFFF)
                pending_cycles <= pending_cycles + 16'd1;

            // tiles started or marked
            if (start_tile || mark_tile)
                current_position <= current_position + 7'd1;
            if (current_active && current_position[6]) begin
                current_active <= 1'b0;
                slot_started[current_slot] <= 1'b1;
            end
            if (current_active && pending_valid)
                current_marking <= 1'b1;

            // a strip is done with its last tile emitted or skipped
            event_strip_done_q <= done_0 || done_1;
            if (done_0) begin
                slot_busy[0]    <= 1'b0;
                slot_started[0] <= 1'b0;
                strip_cycles_q  <= slot_cycles[15:0];
            end else if (done_1) begin
                slot_busy[1]    <= 1'b0;
                slot_started[1] <= 1'b0;
                strip_cycles_q  <= slot_cycles[31:16];
            end

            // new strips
            event_overrun_q <= take_strip && coder_busy;
            if (start_direct) begin
                current_active                   <= 1'b1;
                current_marking                  <= 1'b0;
                current_strip                    <= strip_number;
                current_bank                     <= strip_bank;
                current_frame                    <= frame_number;
                current_start                    <= handed_start;
                current_position                 <= 7'd0;
                current_slot                     <= free_slot;
                slot_busy[free_slot]             <= 1'b1;
                slot_started[free_slot]          <= 1'b0;
                slot_bank[free_slot]             <= strip_bank;
                slot_cycles[16 * free_slot +: 16] <= 16'd0;
            end else if (promote) begin
                current_active                   <= 1'b1;
                current_marking                  <= 1'b0;
                current_strip                    <= pending_strip;
                current_bank                     <= pending_bank;
                current_frame                    <= pending_frame;
                current_start                    <= pending_start;
                current_position                 <= 7'd0;
                current_slot                     <= free_slot;
                slot_busy[free_slot]             <= 1'b1;
                slot_started[free_slot]          <= 1'b0;
                slot_bank[free_slot]             <= pending_bank;
                slot_cycles[16 * free_slot +: 16] <= (pending_cycles == 16'hFFFF) ? 16'hFFFF : pending_cycles + 16'd1;
            end
            if (take_strip && !start_direct) begin
                pending_valid  <= 1'b1;
                pending_strip  <= strip_number;
                pending_bank   <= strip_bank;
                pending_frame  <= frame_number;
                pending_cycles <= 16'd0;
            end else if (promote) begin
                pending_valid <= 1'b0;
            end
        end
    end

    // BANK HOLDS
    // A bank is held from its hand-over until its strip is done, whether the
    // strip is being coded, finishing or waiting. The strip writer never
    // writes a held bank. The release is seen a cycle after slot_busy clears.
    // A sent tile stays open in slot_open until the packetizer takes its last
    // word, which is after its last pass 2 read, and a skipped or deferred
    // tile closes at its choice, so the strip's last tiles release the bank
    // whatever their outcome.
    wire [1:0] slot_0_bank = {slot_busy[0] & slot_bank[0], slot_busy[0] & ~slot_bank[0]};
    wire [1:0] slot_1_bank = {slot_busy[1] & slot_bank[1], slot_busy[1] & ~slot_bank[1]};
    wire [1:0] waiting_bank = {pending_valid & pending_bank, pending_valid & ~pending_bank};
    wire [1:0] taken_bank = {take_strip & strip_bank, take_strip & ~strip_bank};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            bank_held <= 2'b00;
        else
            bank_held <= slot_0_bank | slot_1_bank | waiting_bank | taken_bank;
    end

    // OUTPUTS
    assign read_enable      = read_enable_q;
    assign read_bank        = read_bank_q;
    assign read_address     = read_address_q;
    assign lookup_valid     = lookup_valid_q;
    assign lookup_tile      = lookup_tile_q;
    assign update_valid     = update_valid_q;
    assign update_tile      = update_tile_q;
    assign update_state     = update_state_q;
    assign update_signature = update_signature_q;
    assign event_exact      = event_exact_q;
    assign event_fallback   = event_fallback_q;
    assign event_deferred   = event_deferred_q;
    assign event_overrun    = event_overrun_q;
    assign event_strip_done = event_strip_done_q;
    assign strip_cycles     = strip_cycles_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lookup_valid_q <= 1'b0;
            lookup_tile_q  <= 13'd0;
        end else begin
            lookup_valid_q <= start_tile;
            if (start_tile)
                lookup_tile_q <= {current_strip, current_column};
        end
    end

    // CHECKS
    reg [3:0] since_last_read;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            since_last_read <= 4'd0;
        else if (read_enable_q && !read_pass2 && (read_index == 4'd15))
            since_last_read <= 4'd1;
        else if (since_last_read != 4'hF)
            since_last_read <= since_last_read + 4'd1;
    end

    always @(posedge clk) begin
        // the choice at most eight cycles after the last pass 1 read
        if (choose)
            assert (since_last_read <= 4'd8);
        // the queued tile has reached the emitter before the next results
        if (signature_check)
            assert (!queue_valid || queue_take);
        assert (!(lookup_valid_q && update_valid_q));
        // every strip read goes to a bank reported as held
        if (read_enable_q)
            assert (bank_held[read_bank_q]);
    end

endmodule
