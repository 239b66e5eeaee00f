// REGISTER MODEL
longint shadow [256];

function bit register_writable(int address);
    return address == REG_CONTROL || (address >= REG_LINK_RATE && address <= REG_CONFIG_PORT) || address == REG_SESSION;
endfunction

function bit register_exists(int address);
    return address >= 0 && address <= REG_SESSION;
endfunction

function void shadow_reset();
    for (int address = 0; address < 256; address++) shadow[address] = 0;
    shadow[REG_ID] = CHIP_ID;
    shadow[REG_LINK_RATE] = 32'h00008000;
    shadow[REG_BUCKET_DEPTH] = 12288;
    shadow[REG_FRAME_OVERHEAD] = 24;
    shadow[REG_REFRESH_SLICE] = 64;
    shadow[REG_DST_MAC_HI] = 32'h0000FFFF;
    shadow[REG_DST_MAC_LO] = 32'hFFFFFFFF;
    shadow[REG_SRC_MAC_HI] = 32'h00000200;
    shadow[REG_SRC_MAC_LO] = 32'h00000001;
    shadow[REG_SRC_IP] = 32'hC0A8010A;
    shadow[REG_DST_IP] = 32'hC0A80101;
    shadow[REG_UDP_PORTS] = 32'h138C138C;
    shadow[REG_CONFIG_PORT] = 32'h0000138D;
endfunction

function longint stored_value(int address, longint data);
    data = data & 64'hFFFFFFFF;
    if (address == REG_CONTROL) return data & 1;
    if (address == REG_DST_MAC_HI || address == REG_SRC_MAC_HI || address == REG_CONFIG_PORT || address == REG_SESSION) return data & 16'hFFFF;
    if (address == REG_BUCKET_DEPTH && data > 12288) return 12288;
    if (address == REG_FRAME_OVERHEAD && data > 255) return 255;
    if (address == REG_REFRESH_SLICE && data > 6144) return 6144;
    return data;
endfunction

function longint chip_mac();
    return ((shadow[REG_SRC_MAC_HI] & 64'hFFFF) << 32) | shadow[REG_SRC_MAC_LO];
endfunction

function longint host_mac();
    return ((shadow[REG_DST_MAC_HI] & 64'hFFFF) << 32) | shadow[REG_DST_MAC_LO];
endfunction

// HEADER TEMPLATES
// Packets carry the address registers of the time they were written. A write
// takes effect for every packet numbered after its acknowledgement.
longint template_dst_mac [$];
longint template_src_mac [$];
longint template_src_ip [$];
longint template_dst_ip [$];
longint template_ports [$];
int     template_active [$];    // sequence number of the write's acknowledgement, -1 while it is awaited
int     template_tag [$];

function void templates_reset();
    template_dst_mac.delete();
    template_src_mac.delete();
    template_src_ip.delete();
    template_dst_ip.delete();
    template_ports.delete();
    template_active.delete();
    template_tag.delete();
    template_dst_mac.push_back(host_mac());
    template_src_mac.push_back(chip_mac());
    template_src_ip.push_back(shadow[REG_SRC_IP]);
    template_dst_ip.push_back(shadow[REG_DST_IP]);
    template_ports.push_back(shadow[REG_UDP_PORTS]);
    template_active.push_back(-2);
    template_tag.push_back(-1);
endfunction

function void template_add(int tag);
    template_dst_mac.push_back(host_mac());
    template_src_mac.push_back(chip_mac());
    template_src_ip.push_back(shadow[REG_SRC_IP]);
    template_dst_ip.push_back(shadow[REG_DST_IP]);
    template_ports.push_back(shadow[REG_UDP_PORTS]);
    template_active.push_back(-1);
    template_tag.push_back(tag);
endfunction

// SESSIONS
// Packets carry SESSION as it stands when they are written, so the templates
// work as for the addresses, except that the acknowledgement of a SESSION
// write carries the new value itself. Every write sets a floor: a NACK for a
// number written before it gets a "lost" answer.
int session_template_value [$];
int session_template_active [$];
int session_template_tag [$];
int session_floor_seq;           // newest packet seen before the last SESSION write, -1 for none
int rule;                        // RULE_SESSIONS or RULE_NUMBERS
int host_session_last;           // last value the host wrote, kept across restarts, -1 for none
int host_session_count;
bit nack_forbidden [int];        // numbers asked for by NACKs that must be dropped
int nacks_dropped_expected;

function void session_templates_reset();
    session_template_value.delete();
    session_template_active.delete();
    session_template_tag.delete();
    session_template_value.push_back(0);
    session_template_active.push_back(-2);
    session_template_tag.push_back(-1);
    session_floor_seq = -1;
endfunction

// Successive values are complements, so that the NACKs of one run carry
// both values of every session bit
function int host_session_next();
    int value;
    host_session_count++;
    if (host_session_count % 2 == 0 && host_session_last > 0) value = ~host_session_last & 16'hFFFF;
    else value = hash3(host_session_count, 31, 17) & 16'hFFFF;
    while (value == 0 || value == host_session_last || value == 16'hFFFF) value = (value + 16'h1357) & 16'hFFFF;
    return value;
endfunction

function bit session_write_awaited();
    foreach (session_template_active[i]) begin
        if (session_template_active[i] == -1) return 1;
    end
    return 0;
endfunction

function void session_written(int value, int tag);
    session_template_value.push_back(value & 16'hFFFF);
    session_template_active.push_back(-1);
    session_template_tag.push_back(tag);
    session_floor_seq = (next_seq - 1) & 16'hFFFF;
    if (next_seq == 0 && packet_store.size() == 0) session_floor_seq = -1;
    host_session_last = value & 16'hFFFF;
    receiver_pending = value & 16'hFFFF;
endfunction

// A SESSION write that got no acknowledgement was not carried out
function void session_write_undo(int tag, int value_before, int floor_before);
    for (int i = session_template_tag.size() - 1; i > 0; i--) begin
        if (session_template_tag[i] == tag) begin
            session_template_value.delete(i);
            session_template_active.delete(i);
            session_template_tag.delete(i);
        end
    end
    shadow[REG_SESSION] = value_before;
    session_floor_seq = floor_before;
    receiver_pending = -1;
endfunction

function bit session_allowed(int seq, int value);
    for (int i = session_template_value.size() - 1; i >= 0; i--) begin
        if (session_template_value[i] == value) return 1;
        if (session_template_active[i] == -2 || (session_template_active[i] >= 0 && !sequence_before(seq, session_template_active[i]))) break;
    end
    return 0;
endfunction

// Serial number order of 16-bit sequence numbers
function bit sequence_before(int a, int b);
    int difference;
    difference = (b - a) & 16'hFFFF;
    return difference != 0 && difference < 32768;
endfunction

// LINK DRIVER
// Frames and auxiliary packets are queued here and driven on the falling edge
// of link_clk, so the chip samples them half a cycle later.
bit [7:0] rx_store [int][$];
int       rx_gap [int];           // idle link cycles before the frame
longint   rx_not_before [int];    // earliest link cycle of its first byte
int       rx_error_at [int];      // byte with rx_er high, -1 for none
int       rx_aux_with [int];      // auxiliary packet started with the frame, -1 for none
bit       rx_done [int];
longint   rx_end_cycle [int];
int       rx_queue [$];
int       rx_next_id;
int       rx_current;
int       rx_index;
int       rx_idle;

bit [3:0] aux_store [int][$];
int       aux_gap [int];
bit       aux_done [int];
longint   aux_end_cycle [int];
int       aux_queue [$];
int       aux_next_id;
int       aux_current;
int       aux_index;
int       aux_idle;
int       aux_start_request;

longint   link_count;
bit       link_driver_on;
bit       rx_dv_out;
bit       rx_er_out;
bit [7:0] rx_d_out;
bit       aux_valid_out;
bit [3:0] aux_d_out;
int       last_rx_id;
bit       aux_arrived [int];

function void link_driver_reset();
    rx_queue.delete();
    aux_queue.delete();
    rx_current = -1;
    aux_current = -1;
    rx_idle = 0;
    aux_idle = 0;
    aux_start_request = -1;
endfunction

// One link_clk cycle: the values to drive on the falling edge
function void link_tick();
    if (!link_driver_on) return;
    link_count++;

    // RECEIVE PORT
    if (rx_current >= 0 && rx_index == rx_store[rx_current].size()) begin
        rx_done[rx_current] = 1;
        rx_end_cycle[rx_current] = cycle;
        rx_current = -1;
        rx_idle = 0;
    end
    if (rx_current < 0 && rx_queue.size() > 0) begin
        if (rx_idle >= rx_gap[rx_queue[0]] && link_count >= rx_not_before[rx_queue[0]]) begin
            rx_current = rx_queue.pop_front();
            rx_index = 0;
            if (rx_aux_with[rx_current] >= 0) aux_start_request = rx_aux_with[rx_current];
        end
    end
    if (rx_current >= 0) begin
        rx_dv_out = 1'b1;
        rx_d_out = rx_store[rx_current][rx_index];
        rx_er_out = rx_index == rx_error_at[rx_current];
        rx_index++;
    end else begin
        rx_dv_out = 1'b0;
        rx_d_out = 8'h00;
        rx_er_out = 1'b0;
        rx_idle++;
    end

    // AUXILIARY PORT
    if (aux_current >= 0 && aux_index == aux_store[aux_current].size()) begin
        aux_done[aux_current] = 1;
        aux_end_cycle[aux_current] = cycle;
        aux_current = -1;
        aux_idle = 0;
    end
    if (aux_current < 0 && aux_start_request >= 0) begin
        aux_current = aux_start_request;
        aux_index = 0;
        aux_start_request = -1;
    end else if (aux_current < 0 && aux_queue.size() > 0) begin
        if (aux_idle >= aux_gap[aux_queue[0]]) begin
            aux_current = aux_queue.pop_front();
            aux_index = 0;
        end
    end
    if (aux_current >= 0) begin
        aux_valid_out = 1'b1;
        aux_d_out = aux_store[aux_current][aux_index];
        aux_index++;
    end else begin
        aux_valid_out = 1'b0;
        aux_d_out = 4'h0;
        aux_idle++;
    end
endfunction
function bit link_idle();
    return rx_current < 0 && rx_queue.size() == 0 && aux_current < 0 && aux_queue.size() == 0 && aux_start_request < 0;
endfunction

// FRAME BUILDER
bit [7:0] frame_buffer [$];

function void put_bytes(longint value, int count);
    for (int i = count - 1; i >= 0; i--) frame_buffer.push_back(8'((value >> (8 * i)) & 8'hFF));
endfunction

// A configuration request to the chip with the header the registers ask for;
// callers change single bytes afterwards to make bad frames. The register
// address is the one byte at 46, so field46 carries it in its upper byte.
function void build_request(int kind, int byte43, int field44, int field46, longint field48, int payload_bytes);
    int checksum;
    frame_buffer.delete();
    put_bytes(chip_mac(), 6);
    put_bytes(host_mac(), 6);
    put_bytes(16'h0800, 2);
    put_bytes(8'h45, 1);
    put_bytes(8'h00, 1);
    put_bytes(20 + 8 + payload_bytes, 2);
    put_bytes(16'h0000, 2);
    put_bytes(16'h4000, 2);
    put_bytes(8'd64, 1);
    put_bytes(8'd17, 1);
    put_bytes(16'h0000, 2);
    put_bytes(shadow[REG_DST_IP], 4);
    put_bytes(shadow[REG_SRC_IP], 4);
    checksum = 0;
    for (int i = 14; i < 34; i += 2) checksum += {frame_buffer[i], frame_buffer[i + 1]};
    checksum = (checksum & 16'hFFFF) + (checksum >> 16);
    checksum = (checksum & 16'hFFFF) + (checksum >> 16);
    checksum = ~checksum & 16'hFFFF;
    frame_buffer[24] = 8'(checksum >> 8);
    frame_buffer[25] = 8'(checksum);
    put_bytes(16'h1400, 2);
    put_bytes(shadow[REG_CONFIG_PORT], 2);
    put_bytes(8 + payload_bytes, 2);
    put_bytes(16'h0000, 2);
    put_bytes(kind, 1);
    put_bytes(byte43, 1);
    put_bytes(field44, 2);
    put_bytes(field46, 2);
    put_bytes(field48, 4);
    while (frame_buffer.size() > 42 + payload_bytes) void'(frame_buffer.pop_back());
    while (frame_buffer.size() < 60) frame_buffer.push_back(8'h00);
endfunction

function int rx_enqueue(int gap, int error_at, int aux_with, longint not_before);
    int id;
    id = rx_next_id;
    rx_next_id++;
    rx_store[id] = frame_buffer;
    rx_gap[id] = gap < 2 ? 2 : gap;
    rx_error_at[id] = error_at;
    rx_aux_with[id] = aux_with;
    rx_not_before[id] = not_before;
    rx_done[id] = 0;
    rx_queue.push_back(id);
    last_rx_id = id;
    return id;
endfunction

// Nibbles of a packet, low nibble of each byte first
bit [7:0] aux_bytes_buffer [$];

function int aux_prepare(int nibbles, int gap);
    int id;
    id = aux_next_id;
    aux_next_id++;
    aux_store[id] = {};
    for (int i = 0; i < nibbles; i++) begin
        bit [7:0] value;
        value = aux_bytes_buffer[i / 2];
        aux_store[id].push_back(i % 2 == 0 ? value[3:0] : value[7:4]);
    end
    aux_gap[id] = gap < 2 ? 2 : gap;
    aux_done[id] = 0;
    return id;
endfunction

// REGISTER ACCESS
// Acknowledgements are expected in request order; an optional request is one
// whose frame may be lost (it started while the link domain was in reset).
int     ack_expect_tag [$];
int     ack_expect_address [$];
bit     ack_expect_write [$];
int     ack_expect_status [$];
longint ack_expect_value [$];
bit     ack_expect_check [$];
bit     ack_expect_optional [$];

bit     ack_got [int];
bit     ack_missed [int];
longint ack_got_value [int];
int     ack_got_status [int];
int     ack_got_seq [int];
int     tag_counter;

function void ack_expect_pop();
    void'(ack_expect_tag.pop_front());
    void'(ack_expect_address.pop_front());
    void'(ack_expect_write.pop_front());
    void'(ack_expect_status.pop_front());
    void'(ack_expect_value.pop_front());
    void'(ack_expect_check.pop_front());
    void'(ack_expect_optional.pop_front());
endfunction

function void ack_expectations_drop();
    while (ack_expect_tag.size() > 0) begin
        ack_missed[ack_expect_tag[0]] = 1;
        ack_expect_pop();
    end
endfunction

function int new_tag();
    int tag;
    tag = tag_counter & 16'hFFFF;
    tag_counter++;
    return tag;
endfunction

// Queues one register access and returns its tag. The shadow registers follow
// every write at once; waiting for the acknowledgement is up to the caller.
function int request_access(bit write, int address, longint data, bit optional, int gap, int aux_with, longint not_before);
    int tag;
    int status;
    longint value;
    bit check;
    tag = new_tag();
    status = 0;
    check = 1;
    value = 0;
    if (write) begin
        if (register_writable(address)) begin
            value = stored_value(address, data);
        end else begin
            status = 1;
            if (address == REG_ID) value = CHIP_ID;
            else if (register_exists(address)) check = 0;
        end
    end else begin
        if (!register_exists(address)) status = 1;
        else if (address == REG_ID || register_writable(address)) value = shadow[address];
        else check = 0;
    end
    build_request(write ? 8'h10 : 8'h11, 0, tag, (address & 8'hFF) << 8, write ? data : 0, write ? 10 : 6);
    void'(rx_enqueue(gap, -1, aux_with, not_before));
    ack_expect_tag.push_back(tag);
    ack_expect_address.push_back(address);
    ack_expect_write.push_back(write);
    ack_expect_status.push_back(status);
    ack_expect_value.push_back(value);
    ack_expect_check.push_back(check);
    ack_expect_optional.push_back(optional);
    if (write && status == 0) register_written(address, data, tag);
    return tag;
endfunction





// NACKS
// Every sequence number asked for waits for one answer, a replay or a "lost"
// packet. must_lost marks numbers that cannot be replayed; an optional entry
// may get no answer (its NACK may be dropped).
int nack_pending_seq [$];
bit nack_pending_must_lost [$];
bit nack_pending_optional [$];
int nacks_sent;

function void nack_pending_add(int seq, bit must_lost, bit optional);
    nack_pending_seq.push_back(seq & 16'hFFFF);
    nack_pending_must_lost.push_back(must_lost);
    nack_pending_optional.push_back(optional);
endfunction

// A NACK carries the receiver's session in bytes 48 and 49. The chip takes
// it only if that is SESSION and not 0; one it drops is never answered. A
// number written before the last SESSION write can only get a "lost" answer.
// other_numbering marks a NACK sent before a restart, which the receiver of
// release 1.0.3 expects the chip to take.
function void send_nack_as(int session, bit other_numbering, int count, int first, int second, bit first_lost, bit second_lost,
    bit optional_first, bit optional_second, int gap, longint not_before);
    bit taken;
    build_request(8'h20, count, first & 16'hFFFF, second & 16'hFFFF, longint'(session & 16'hFFFF) << 16, 8);
    void'(rx_enqueue(gap, -1, -1, not_before));
    if (rule == RULE_NUMBERS) taken = !other_numbering;
    else taken = session != 0 && session == shadow[REG_SESSION] && !other_numbering;
    if (rule == RULE_SESSIONS && session_write_awaited()) fail("a NACK is sent while a SESSION write is not yet acknowledged, so the bench cannot tell whether it is taken");
    nacks_sent += count;
    if (!taken) begin
        nack_forbidden[first & 16'hFFFF] = 1;
        if (count == 2) nack_forbidden[second & 16'hFFFF] = 1;
        nacks_dropped_expected += count;
        return;
    end
    nack_pending_add(first, first_lost || below_floor(first), optional_first);
    if (count == 2) nack_pending_add(second, second_lost || below_floor(second), optional_second);
    if (rule == RULE_SESSIONS && !optional_first) receiver_waiting[first & 16'hFFFF] = session;
    if (rule == RULE_SESSIONS && count == 2 && !optional_second) receiver_waiting[second & 16'hFFFF] = session;
endfunction

function void send_nack(int count, int first, int second, bit first_lost, bit second_lost, bit optional_first, bit optional_second, int gap);
    send_nack_as(receiver_nack_session(), 0, count, first, second, first_lost, second_lost, optional_first, optional_second, gap, 0);
endfunction

// A NACK whose frame starts while the link domain is in reset is dropped
// with the frame, so it is neither counted nor answered
function void send_nack_in_reset(int count, int first, int second, int gap);
    build_request(8'h20, count, first & 16'hFFFF, second & 16'hFFFF, longint'(receiver_nack_session() & 16'hFFFF) << 16, 8);
    void'(rx_enqueue(gap, -1, -1, 0));
    nack_forbidden[first & 16'hFFFF] = 1;
    if (count == 2) nack_forbidden[second & 16'hFFFF] = 1;
endfunction

function bit below_floor(int seq);
    return session_floor_seq >= 0 && !sequence_before(session_floor_seq, seq & 16'hFFFF);
endfunction

function int nacks_outstanding();
    int count;
    count = 0;
    foreach (nack_pending_optional[i]) begin
        if (!nack_pending_optional[i]) count++;
    end
    return count;
endfunction

// AUXILIARY EXPECTATIONS
// Each packet sent on the auxiliary port must come out, must not, or may be
// dropped, in arrival order.

bit [7:0] aux_expect_bytes [int][$];
int       aux_expect_kind [int];
int       aux_expect_queue [$];
int       aux_dropped;
int       aux_received;

function int aux_send(int nibbles, int kind, int gap, bit hold);
    int id;
    aux_bytes_buffer.delete();
    for (int i = 0; i < (nibbles + 1) / 2; i++) aux_bytes_buffer.push_back(8'(hash3(aux_next_id, i, 77)));
    id = aux_prepare(nibbles, gap);
    aux_expect_bytes[id] = {};
    for (int i = 0; i < nibbles / 2; i++) aux_expect_bytes[id].push_back(aux_bytes_buffer[i]);
    aux_expect_kind[id] = kind;
    aux_expect_queue.push_back(id);
    if (!hold) aux_queue.push_back(id);
    return id;
endfunction
