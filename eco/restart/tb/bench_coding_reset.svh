// VIDEO RESET WHILE A STRIP IS CODED
// A soft video reset lands a few hundred cycles after strip 0 of frame 1 is
// handed over in bank B, and the source goes on with lines 8 to 23 without a
// pause. The strip must still be coded from the pixels it was handed over
// with, and with the bucket full every changed tile of it is due exact.
task automatic case_coding_reset(bit mixed, int reset_at);
    int seed;
    longint level;
    longint handed;
    longint handover;
    int tag;
    int id;
    watchdog_cycles = bench.cycle + 600000;
    chip_reset(20);
    bring_up(32'h0000FFFF, 12288, 64, 1);
    wait_bucket(12288, 40000);

    // 24 pixel clocks of blanking a line
    bench.line_period = 1048;
    bench.sync_width = 8;
    bench.active_start = 16;

    bench.bank_strict = 1;
    bench.mix_scattered = 1;
    if (mixed) mix(0, 25, 60);
    else mix(0, 0, 85);

    // Other pictures and reset times, for trials by hand
    if ($value$plusargs("content_seed=%d", seed)) bench.version_counter = seed * 100000;
    void'($value$plusargs("reset_at=%d", reset_at));

    // FRAME 0
    bench.change_tiles(0, 3, 100);
    video_frame(3, 0);
    wait_quiet(3000, 200000);

    // BUCKET FULL AGAIN
    // Nothing is charged from this read to the hand-over but the read's own
    // acknowledgement, so the read gives the bound's start.
    wait_bucket(12288, 40000);
    reg_read(REG_BUCKET_LEVEL, level);

    // FRAME 1 AND THE RESET
    // The whole frame is queued at once, so the source does not pause at the
    // reset. The CONTROL write's 60-byte frame takes 120 core cycles on rx_d.
    bench.change_tiles(0, 3, 100);
    handed = bench.handover_count;
    line_push(0, bench.line_period, bench.sync_width, bench.active_start, 1, 0);
    for (int line = 0; line < 24; line++) line_push(1024, bench.line_period, bench.sync_width, bench.active_start, 0, line);
    while (bench.handover_count == handed) @(negedge clk_core);
    handover = bench.last_handover_cycle;
    if (!bench.handover_cycles.exists(128) || bench.handover_cycles[128] != handover || bench.bank_taken[1] != handover) begin
        bench.fail($sformatf("the hand-over at cycle %0d is not strip 0 of frame 1 in bank B", handover));
    end
    while (bench.cycle < handover + reset_at - 120) @(negedge clk_core);
    tag = bench.request_access(1, REG_CONTROL, 3, 0, 2, -1, 0);
    id = bench.last_rx_id;

    // No strip 0 is handed over between the write and the reset, so the
    // bench still knows the slice, which the write made it forget.
    bench.slice_known = 1;
    while (!bench.rx_done[id]) @(negedge clk_core);
    $display("strip 0 of frame 1 handed over at cycle %0d; the CONTROL write ends on rx_d %0d cycles later",
        handover, bench.rx_end_cycle[id] - handover);
    wait_ack(tag);
    video_drain();
    wait_quiet(3000, 200000);

    // CHECKS
    bench.judge_strip_bucket(1, 0, level, 2 * (60 + int'(bench.shadow[REG_FRAME_OVERHEAD])));
    bench.video_taking = 1;
    settle(3, 2);
    check_tile_counters(1);
    check_bank_counters();
    run_end();
endtask
