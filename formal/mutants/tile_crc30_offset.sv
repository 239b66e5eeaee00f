// One CRC step of tile_crc30 at the design's 48 bits: the mutant's offset and the step's linearity.
module tile_crc30_offset (
    input  wire [29:0]  crc_a,
    input  wire [47:0]  data_a,
    input  wire [29:0]  crc_b,
    input  wire [47:0]  data_b
);

    localparam [29:0] BIT_23 = 30'h0080_0000;

    wire [29:0] step_a;
    wire [29:0] step_b;
    wire [29:0] step_sum;
    wire [29:0] step_mutant;

    tile_crc30 #(.WIDTH (48)) original_a (.crc_in (crc_a), .data (data_a), .crc_out (step_a));
    tile_crc30 #(.WIDTH (48)) original_b (.crc_in (crc_b), .data (data_b), .crc_out (step_b));
    tile_crc30 #(.WIDTH (48)) original_sum (.crc_in (crc_a ^ crc_b), .data (data_a ^ data_b), .crc_out (step_sum));
    tile_crc30_mutant #(.WIDTH (48)) mutant (.crc_in (crc_a), .data (data_a), .crc_out (step_mutant));

    // With both, the mutant's signature after n steps from CRC_INITIAL is the
    // original's XOR a constant d(n), where d(1) = BIT_23 and
    // d(n) = step(d(n - 1), 0) ^ BIT_23.
    always_comb begin
        assert ((step_mutant ^ step_a) == BIT_23);
        assert (step_sum == (step_a ^ step_b));
    end

endmodule
