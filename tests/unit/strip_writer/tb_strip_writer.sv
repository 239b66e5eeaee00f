// Unit bench for strip_writer: whole frames, malformed lines and frames, bank holds, read-back of every strip handed over.
`timescale 1ns/1ps

module tb_strip_writer;

    reg          clk = 1'b0;
    reg          rst_n = 1'b0;
    reg          pixel_valid = 1'b0;
    reg  [23:0]  pixel_data = 24'd0;
    reg          pixel_frame_start = 1'b0;
    reg          pixel_line_start = 1'b0;
    wire         strip_ready;
    wire [6:0]   strip_number;
    wire         strip_bank;
    wire [15:0]  frame_number;
    wire         frame_start;
    wire         video_locked;
    wire         video_error;
    reg  [1:0]   bank_held = 2'b00;
    wire         strip_drop;
    reg          read_enable = 1'b0;
    reg          read_bank = 1'b0;
    reg  [9:0]   read_address = 10'd0;
    wire [191:0] read_word;
    wire [5:0]   bist_error;

    // MODEL OF THE SPECIFICATION
    reg  [191:0] model_word [0:1][0:1023];
    reg  [23:0]  model_known [0:1][0:1023];    // one flag per byte written since reset of the bench
    reg  [23:0]  expected_handover [$];        // {frame, bank, strip}
    bit          model_in_frame;
    integer      model_line;
    integer      model_pixel;
    bit          model_frame_clean;
    integer      model_frame;
    bit          model_locked;
    integer      model_errors;
    integer      model_frame_starts;
    integer      model_bank;
    bit          model_dropped;
    integer      model_drops = 0;

    // OBSERVED
    integer      errors = 0;
    integer      seen_errors = 0;
    integer      seen_frame_starts = 0;
    integer      handovers = 0;
    integer      words_checked = 0;
    integer      seen_drops = 0;
    integer      seen_bank [int];              // bank of each hand-over seen, by frame * 128 + strip
    bit          inject;

    // CODER
    // Strips handed over queue up, and each holds its bank until it has been
    // read back and hold_extra more cycles have passed. The writer registers
    // bank_held once, so a pixel driven at a negedge is judged against the
    // holds driven one negedge earlier (held_at).
    integer      coder_queue [$];              // banks of the strips handed over and not released
    integer      hold_left = 0;
    integer      hold_extra = 0;
    integer      cycle = 0;
    reg  [1:0]   held_at [0:3];

    // READ-BACK
    // Every fourth read goes to the bank being written, at a line the writer
    // is not near. When the writer takes that bank in the same cycle, the
    // read is lost and the word register must show that bank's last word.
    bit          reading = 1'b0;
    integer      read_next;
    integer      read_turn = 0;
    reg          read_bank_now;
    reg  [12:0]  read_pipe_0 = 13'd0;          // {valid, lost, bank, address} issued one cycle ago
    reg  [12:0]  read_pipe_1 = 13'd0;          // and two cycles ago
    reg  [191:0] bank_last_word [0:1];
    bit          bank_last_known [0:1] = '{1'b0, 1'b0};
    integer      reads_lost = 0;

    integer      pixel_gap = 35;
    integer      line_gap = 300;

    strip_writer dut (
        .clk               (clk),
        .rst_n             (rst_n),
        .scan_en           (1'b0),
        .pixel_valid       (pixel_valid),
        .pixel_data        (pixel_data),
        .pixel_frame_start (pixel_frame_start),
        .pixel_line_start  (pixel_line_start),
        .strip_ready       (strip_ready),
        .strip_number      (strip_number),
        .strip_bank        (strip_bank),
        .frame_number      (frame_number),
        .frame_start       (frame_start),
        .video_locked      (video_locked),
        .video_error       (video_error),
        .bank_held         (bank_held),
        .strip_drop        (strip_drop),
        .read_enable       (read_enable),
        .read_bank         (read_bank),
        .read_address      (read_address),
        .read_word         (read_word),
        .bist_select       (6'd0),
        .bist_access       (1'b0),
        .bist_write        (1'b0),
        .bist_address      (10'd0),
        .bist_data         (1'b0),
        .bist_mask         (1'b0),
        .bist_check        (1'b0),
        .bist_expect       (1'b0),
        .bist_error        (bist_error)
    );

    always #5 clk = ~clk;

    always @(posedge clk) begin
        cycle = cycle + 1;
    end

    // MODEL STEPS
    // Banks alternate at every hand-over, and a strip whose bank is held at
    // its first pixel is dropped whole.
    task automatic model_handover(input integer strip, input integer frame);
        expected_handover.push_back({frame[15:0], model_bank[0], strip[6:0]});
        model_bank = 1 - model_bank;
    endtask

    task automatic model_reset;
        model_in_frame = 1'b0;
        model_line = 0;
        model_pixel = 0;
        model_frame_clean = 1'b0;
        model_frame = 0;
        model_locked = 1'b0;
        model_bank = 0;
        model_dropped = 1'b0;
    endtask

    task automatic model_pixel_in(input bit fs, input bit ls, input [23:0] colour);
        integer bank;
        integer address;
        integer lane;
        if ((fs || ls) && model_in_frame) begin
            // the line before ends
            if (model_pixel != 1024) begin
                model_errors = model_errors + 1;
                model_frame_clean = 1'b0;
            end
            if (model_line < 768 && model_line % 8 == 7 && model_pixel < 1024 && !model_dropped) begin
                model_handover(model_line / 8, model_frame);
            end
        end
        if (fs) begin
            if (model_in_frame) begin
                if (model_frame_clean && model_line == 767) begin
                    model_locked = 1'b1;
                end else begin
                    model_errors = model_errors + 1;
                    model_locked = 1'b0;
                end
                model_frame = model_frame + 1;
            end
            model_frame_starts = model_frame_starts + 1;
            model_in_frame = 1'b1;
            model_line = 0;
            model_pixel = 0;
            model_frame_clean = 1'b1;
        end else if (ls) begin
            model_line = model_line + 1;
            model_pixel = 0;
        end
        if (model_in_frame && model_line < 768 && model_pixel < 1024 && (fs || ls) && model_line % 8 == 0) begin
            model_dropped = held_at[(cycle + 3) % 4][model_bank];
            if (model_dropped) begin
                model_drops = model_drops + 1;
            end
        end
        if (model_in_frame && model_line < 768 && model_pixel < 1024 && !model_dropped) begin
            bank = model_bank;
            address = (model_line % 8) * 128 + model_pixel / 8;
            lane = model_pixel % 8;
            model_word[bank][address][128 + 8 * lane +: 8] = colour[23:16];
            model_word[bank][address][64 + 8 * lane +: 8] = colour[15:8];
            model_word[bank][address][8 * lane +: 8] = colour[7:0];
            model_known[bank][address][16 + lane] = 1'b1;
            model_known[bank][address][8 + lane] = 1'b1;
            model_known[bank][address][lane] = 1'b1;
            if (model_pixel == 1023 && model_line % 8 == 7) begin
                model_handover(model_line / 8, model_frame);
            end
        end
        model_pixel = model_pixel + 1;
    endtask

    // STIMULUS
    task automatic idle(input integer cycles);
        repeat (cycles) begin
            @(negedge clk);
            pixel_valid = 1'b0;
        end
    endtask

    task automatic send_pixel(input bit fs, input bit ls);
        reg [23:0] colour;
        while (($urandom % 100) < pixel_gap) begin
            @(negedge clk);
            pixel_valid = 1'b0;
        end
        @(negedge clk);
        colour = $urandom;
        pixel_valid = 1'b1;
        pixel_data = colour;
        pixel_frame_start = fs;
        pixel_line_start = fs | ls;
        model_pixel_in(fs, ls, colour);
    endtask

    task automatic send_line(input bit fs, input bit ls, input integer length);
        for (int p = 0; p < length; p++) begin
            send_pixel(fs && p == 0, ls && p == 0);
        end
        idle(line_gap);
    endtask

    task automatic check_status(input string where);
        if (video_locked !== model_locked) begin
            $display("FAIL: %s: video_locked %b, want %b", where, video_locked, model_locked);
            errors = errors + 1;
        end
        if (seen_errors != model_errors) begin
            $display("FAIL: %s: %0d video_error pulses, want %0d", where, seen_errors, model_errors);
            errors = errors + 1;
        end
        if (seen_drops != model_drops) begin
            $display("FAIL: %s: %0d strip_drop pulses, want %0d", where, seen_drops, model_drops);
            errors = errors + 1;
        end
    endtask

    task automatic writer_reset;
        @(negedge clk);
        rst_n = 1'b0;
        pixel_valid = 1'b0;
        model_reset();
        expected_handover.delete();
        seen_bank.delete();
        repeat (3) @(negedge clk);
        rst_n = 1'b1;
    endtask

    // Explicit checks of the rule, beside the model's
    task automatic expect_bank(input string where, input integer frame, input integer strip, input integer bank);
        if (!seen_bank.exists(frame * 128 + strip)) begin
            $display("FAIL: %s: strip %0d of frame %0d not handed over", where, strip, frame);
            errors = errors + 1;
        end else if (seen_bank[frame * 128 + strip] != bank) begin
            $display("FAIL: %s: strip %0d of frame %0d in bank %0d, want %0d", where, strip, frame,
                     seen_bank[frame * 128 + strip], bank);
            errors = errors + 1;
        end
    endtask

    task automatic expect_dropped(input string where, input integer frame, input integer strip);
        if (seen_bank.exists(frame * 128 + strip)) begin
            $display("FAIL: %s: strip %0d of frame %0d handed over, want it dropped", where, strip, frame);
            errors = errors + 1;
        end
    endtask

    task automatic expect_drops(input string where, input integer count);
        if (seen_drops != count) begin
            $display("FAIL: %s: %0d strips dropped, want %0d", where, seen_drops, count);
            errors = errors + 1;
        end
    endtask

    task automatic wait_released;
        while (coder_queue.size() != 0) begin
            idle(1);
        end
        idle(4);
    endtask

    // One frame; lines that differ from 1,024 pixels are given as (line, length)
    // pairs. The status is checked after the first line, once the frame
    // before has been judged.
    task automatic send_frame(input integer lines, input integer odd_line [8], input integer odd_length [8]);
        integer length;
        for (int l = 0; l < lines; l++) begin
            length = 1024;
            for (int k = 0; k < 8; k++) begin
                if (odd_line[k] == l) begin
                    length = odd_length[k];
                end
            end
            send_line(l == 0, 1'b1, length);
            if (l == 0) begin
                check_status($sformatf("first line of frame %0d", model_frame));
            end
        end
        idle(3000);
    endtask

    // OBSERVATION
    always @(negedge clk) begin
        reg [23:0] want;
        reg [191:0] got;
        reg [191:0] reference;
        reg [23:0] known;
        integer bank;
        integer address;

        if (rst_n && video_error) begin
            seen_errors = seen_errors + 1;
        end
        if (rst_n && frame_start) begin
            seen_frame_starts = seen_frame_starts + 1;
        end
        if (rst_n && strip_drop) begin
            seen_drops = seen_drops + 1;
        end

        // the writer never writes a held bank
        if ((dut.bank_a_write && bank_held[0]) || (dut.bank_b_write && bank_held[1])) begin
            $display("FAIL: bank %0d written while the coder holds it", dut.bank_b_write);
            errors = errors + 1;
        end

        // check the word read two cycles ago
        if (read_pipe_1[12]) begin
            bank = read_pipe_1[10];
            address = read_pipe_1[9:0];
            got = read_word;
            if (read_pipe_1[11]) begin
                reference = bank_last_word[bank];
                known = {24{bank_last_known[bank]}};
                reads_lost = reads_lost + 1;
            end else begin
                reference = model_word[bank][address];
                known = model_known[bank][address];
            end
            if (inject && words_checked == 20000) begin
                reference[0] = ~reference[0];
                known[0] = 1'b1;
            end
            for (int b = 0; b < 24; b++) begin
                if (known[b] && got[8 * b +: 8] !== reference[8 * b +: 8]) begin
                    if (errors < 10) begin
                        $display("FAIL: bank %0d word %0d byte %0d read %02x, want %02x%s", bank, address, b,
                                 got[8 * b +: 8], reference[8 * b +: 8], read_pipe_1[11] ? " (read lost to a write)" : "");
                    end
                    errors = errors + 1;
                end
            end
            if (!read_pipe_1[11]) begin
                bank_last_word[bank] = got;
                bank_last_known[bank] = 1'b1;
            end
            words_checked = words_checked + 1;
        end
        read_pipe_1 = read_pipe_0;

        // hand-overs
        if (rst_n && strip_ready) begin
            handovers = handovers + 1;
            seen_bank[frame_number * 128 + strip_number] = strip_bank;
            if (expected_handover.size() == 0) begin
                $display("FAIL: strip %0d bank %0d frame %0d handed over unexpectedly", strip_number, strip_bank, frame_number);
                errors = errors + 1;
            end else begin
                want = expected_handover.pop_front();
                if ({frame_number, strip_bank, strip_number} !== want) begin
                    $display("FAIL: handed strip %0d bank %0d frame %0d, want strip %0d bank %0d frame %0d",
                             strip_number, strip_bank, frame_number, want[6:0], want[7], want[23:8]);
                    errors = errors + 1;
                end
            end
            foreach (coder_queue[n]) begin
                if (coder_queue[n] == strip_bank) begin
                    $display("FAIL: strip %0d handed over in bank %0d, which the coder holds", strip_number, strip_bank);
                    errors = errors + 1;
                end
            end
            coder_queue.push_back(strip_bank);
        end

        // the coder reads the strip at the head of its queue, then holds it
        if (!reading && hold_left > 0) begin
            hold_left = hold_left - 1;
            if (hold_left == 0) begin
                void'(coder_queue.pop_front());
            end
        end
        if (!reading && hold_left == 0 && coder_queue.size() != 0) begin
            reading = 1'b1;
            read_next = 0;
            read_bank_now = coder_queue[0];
        end

        // issue the next read
        read_turn = read_turn + 1;
        if (reading && read_turn % 4 == 0) begin
            read_enable = 1'b1;
            read_bank = ~read_bank_now;
            read_address = {3'(((model_line % 8) + 4) % 8), 7'($urandom % 128)};
        end else if (reading) begin
            read_enable = 1'b1;
            read_bank = read_bank_now;
            read_address = read_next[9:0];
            read_next = read_next + 1;
            if (read_next == 1024) begin
                reading = 1'b0;
                hold_left = hold_extra + 1;
            end
        end else begin
            read_enable = 1'b0;
        end
        read_pipe_0 = {read_enable, read_enable & (read_bank ? dut.bank_b_write : dut.bank_a_write), read_bank, read_address};

        bank_held = 2'b00;
        foreach (coder_queue[n]) begin
            bank_held[coder_queue[n]] = 1'b1;
        end
        held_at[cycle % 4] = bank_held;
    end


    integer no_line [8] = '{-1, -1, -1, -1, -1, -1, -1, -1};
    integer no_length [8] = '{0, 0, 0, 0, 0, 0, 0, 0};
    integer bank;
    integer frame;
    integer drops;

    initial begin
        inject = $test$plusargs("inject");
        for (int b = 0; b < 2; b++) begin
            for (int a = 0; a < 1024; a++) begin
                model_known[b][a] = 24'd0;
                model_word[b][a] = 192'd0;
            end
        end
        model_reset();
        model_errors = 0;
        model_frame_starts = 0;
        repeat (3) @(negedge clk);
        rst_n = 1'b1;

        // LINES BEFORE THE FIRST FRAME ARE IGNORED
        for (int l = 0; l < 3; l++) begin
            send_line(1'b0, 1'b1, 1024);
        end
        check_status("before the first frame");

        // WELL-FORMED FRAMES
        send_frame(768, no_line, no_length);
        send_frame(768, no_line, no_length);

        // A FRAME THAT ENDS RIGHT AFTER STRIP 0, IN BANK A, WHILE THE CODER HOLDS IT
        wait_released();
        hold_extra = 5000;
        frame = model_frame + 1;
        if (model_bank != 0) begin
            $display("FAIL: the writer is not in bank A before the early frame end");
            errors = errors + 1;
        end
        drops = seen_drops;
        send_frame(8, no_line, no_length);
        send_frame(768, no_line, no_length);
        expect_bank("early end", frame, 0, 0);
        expect_bank("frame after the early end", frame + 1, 0, 1);
        expect_bank("frame after the early end", frame + 1, 1, 0);
        expect_bank("frame after the early end", frame + 1, 95, 0);
        expect_drops("early end", drops);

        // A DROPPED PARTIAL STRIP KEEPS ITS BANK
        wait_released();
        hold_extra = 0;
        frame = model_frame + 1;
        bank = model_bank;
        send_frame(13, no_line, no_length);
        send_frame(768, no_line, no_length);
        expect_bank("partial strip", frame, 0, bank);
        expect_dropped("partial strip", frame, 1);
        expect_bank("frame after the partial strip", frame + 1, 0, 1 - bank);
        expect_drops("partial strip", drops);

        // A BURST OF SHORT LINES: STRIPS WHOSE BANK IS HELD ARE DROPPED
        wait_released();
        hold_extra = 3000;
        frame = model_frame + 1;
        bank = model_bank;
        for (int l = 0; l < 8; l++) begin
            send_line(l == 0, 1'b1, 1024);
        end
        pixel_gap = 0;
        line_gap = 2;
        for (int l = 8; l < 32; l++) begin
            send_line(1'b0, 1'b1, 16);
        end
        pixel_gap = 35;
        line_gap = 300;
        for (int l = 32; l < 768; l++) begin
            send_line(1'b0, 1'b1, 1024);
        end
        send_frame(768, no_line, no_length);
        expect_bank("burst", frame, 0, bank);
        expect_bank("burst", frame, 1, 1 - bank);
        expect_dropped("burst", frame, 2);
        expect_dropped("burst", frame, 3);
        expect_dropped("burst", frame, 4);
        expect_bank("burst", frame, 5, bank);
        expect_bank("burst", frame, 6, 1 - bank);
        expect_drops("burst", drops + 3);
        check_status("after the burst");
        hold_extra = 0;

        // SHORT, LONG AND TINY LINES, A SHORT AND A LONG LINE 7
        send_frame(768, '{10, 20, 31, 47, 50, 51, 52, 53}, '{1000, 1100, 600, 1030, 1, 7, 9, 17});
        send_frame(768, no_line, no_length);

        // TOO MANY LINES, A FRAME THAT ENDS EARLY, ONE THAT ENDS ON A SHORT LINE 7
        send_frame(770, no_line, no_length);
        send_frame(700, no_line, no_length);
        send_frame(96, '{95, -1, -1, -1, -1, -1, -1, -1}, '{512, 0, 0, 0, 0, 0, 0, 0});

        // BACK TO WELL-FORMED FRAMES
        send_frame(768, no_line, no_length);
        send_frame(768, no_line, no_length);

        // DENSE PIXELS, THEN A RESET IN THE MIDDLE OF A STRIP
        pixel_gap = 0;
        send_line(1'b1, 1'b1, 1024);
        check_status("dense frame");
        for (int l = 1; l < 333; l++) begin
            send_line(1'b0, 1'b1, 1024);
        end
        writer_reset();
        pixel_gap = 35;
        for (int l = 0; l < 20; l++) begin
            send_line(1'b0, 1'b1, 1024);
        end
        check_status("after a reset");
        send_frame(768, no_line, no_length);
        send_line(1'b1, 1'b1, 1024);
        check_status("after the frame that follows a reset");

        // A RESET WHILE THE CODER HOLDS BANK A: THE NEXT STRIP IN BANK A IS DROPPED
        wait_released();
        writer_reset();
        hold_extra = 10000;
        drops = seen_drops;
        send_frame(8, no_line, no_length);
        expect_bank("before the reset", 0, 0, 0);
        while (reading) begin
            idle(1);
        end
        writer_reset();
        send_frame(24, no_line, no_length);
        expect_dropped("after the reset", 0, 0);
        expect_bank("after the reset", 0, 1, 0);
        expect_bank("after the reset", 0, 2, 1);
        expect_drops("after the reset", drops + 1);
        check_status("after the reset with bank A held");
        hold_extra = 0;
        wait_released();

        idle(2000);
        if (expected_handover.size() != 0) begin
            $display("FAIL: %0d hand-overs missing", expected_handover.size());
            errors = errors + 1;
        end
        if (seen_frame_starts != model_frame_starts) begin
            $display("FAIL: %0d frame_start pulses, want %0d", seen_frame_starts, model_frame_starts);
            errors = errors + 1;
        end
        if (seen_drops != model_drops) begin
            $display("FAIL: %0d strip_drop pulses, want %0d", seen_drops, model_drops);
            errors = errors + 1;
        end
        $display("strip_writer: %0d strips handed over, %0d dropped, %0d words read back (%0d lost to writes), %0d video errors, %0d frames",
                 handovers, seen_drops, words_checked, reads_lost, seen_errors, seen_frame_starts);
        if (errors == 0) begin
            $display("PASS strip_writer");
            $finish;
        end else begin
            $fatal(1, "FAIL strip_writer: %0d errors", errors);
        end
    end

endmodule
