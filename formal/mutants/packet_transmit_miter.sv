// Two copies of packet_transmit, the second mutated, on the same inputs.
module packet_transmit_miter (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         nack_waiting,
    input  wire [15:0]  nack_sequence,
    input  wire         lookup_replayable,
    input  wire [10:0]  lookup_start,
    input  wire         unsent,
    input  wire         lost_taken,
    input  wire         replay_admitted,
    input  wire [10:0]  ip_length
);

    wire         nack_pop [2];
    wire         lookup_turn [2];
    wire         first_sent [2];
    wire         lost_pending [2];
    wire [15:0]  lost_sequence [2];
    wire         event_lost [2];
    wire         replay_request [2];
    wire [10:0]  replay_bytes [2];
    wire         replay_taken [2];
    wire         replay_active [2];
    wire [10:0]  frame_word [2];
    wire         read_request [2];
    wire [10:0]  read_address [2];
    wire         loading [2];
    wire [2:0]   byte_index [2];

    packet_transmit original (
        .clk               (clk),
        .rst_n             (rst_n),
        .nack_waiting      (nack_waiting),
        .nack_sequence     (nack_sequence),
        .lookup_replayable (lookup_replayable),
        .lookup_start      (lookup_start),
        .unsent            (unsent),
        .lost_taken        (lost_taken),
        .replay_admitted   (replay_admitted),
        .ip_length         (ip_length),
        .nack_pop          (nack_pop[0]),
        .lookup_turn       (lookup_turn[0]),
        .first_sent        (first_sent[0]),
        .lost_pending      (lost_pending[0]),
        .lost_sequence     (lost_sequence[0]),
        .event_lost        (event_lost[0]),
        .replay_request    (replay_request[0]),
        .replay_bytes      (replay_bytes[0]),
        .replay_taken      (replay_taken[0]),
        .replay_active     (replay_active[0]),
        .frame_word        (frame_word[0]),
        .read_request      (read_request[0]),
        .read_address      (read_address[0]),
        .loading           (loading[0]),
        .byte_index        (byte_index[0])
    );

    packet_transmit_mutant mutant (
        .clk               (clk),
        .rst_n             (rst_n),
        .nack_waiting      (nack_waiting),
        .nack_sequence     (nack_sequence),
        .lookup_replayable (lookup_replayable),
        .lookup_start      (lookup_start),
        .unsent            (unsent),
        .lost_taken        (lost_taken),
        .replay_admitted   (replay_admitted),
        .ip_length         (ip_length),
        .nack_pop          (nack_pop[1]),
        .lookup_turn       (lookup_turn[1]),
        .first_sent        (first_sent[1]),
        .lost_pending      (lost_pending[1]),
        .lost_sequence     (lost_sequence[1]),
        .event_lost        (event_lost[1]),
        .replay_request    (replay_request[1]),
        .replay_bytes      (replay_bytes[1]),
        .replay_taken      (replay_taken[1]),
        .replay_active     (replay_active[1]),
        .frame_word        (frame_word[1]),
        .read_request      (read_request[1]),
        .read_address      (read_address[1]),
        .loading           (loading[1]),
        .byte_index        (byte_index[1])
    );

    always_comb begin
        assert (nack_pop[0] == nack_pop[1]);
        assert (lookup_turn[0] == lookup_turn[1]);
        assert (first_sent[0] == first_sent[1]);
        assert (lost_pending[0] == lost_pending[1]);
        assert (lost_sequence[0] == lost_sequence[1]);
        assert (event_lost[0] == event_lost[1]);
        assert (replay_request[0] == replay_request[1]);
        assert (replay_bytes[0] == replay_bytes[1]);
        assert (replay_taken[0] == replay_taken[1]);
        assert (replay_active[0] == replay_active[1]);
        assert (frame_word[0] == frame_word[1]);
        assert (read_request[0] == read_request[1]);
        assert (read_address[0] == read_address[1]);
        assert (loading[0] == loading[1]);
        assert (byte_index[0] == byte_index[1]);
    end

endmodule
