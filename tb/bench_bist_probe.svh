// BIST PROBE
// Compiled only with BIST_PROBE, because it reaches inside the design and the
// sign-off bench must not. BIST_GATES selects the instance names of a flat
// netlist. A macro is named by a define that is followed by a space where it
// is used, so that the escaped names of the netlist end there.
`ifdef BIST_GATES
`define BIST_STRIP_A_RED   dut.\u_core.u_strip_writer.strip_a_red.macro
`define BIST_STRIP_A_GREEN dut.\u_core.u_strip_writer.strip_a_green.macro
`define BIST_STRIP_A_BLUE  dut.\u_core.u_strip_writer.strip_a_blue.macro
`define BIST_STRIP_B_RED   dut.\u_core.u_strip_writer.strip_b_red.macro
`define BIST_STRIP_B_GREEN dut.\u_core.u_strip_writer.strip_b_green.macro
`define BIST_STRIP_B_BLUE  dut.\u_core.u_strip_writer.strip_b_blue.macro
`define BIST_SIG_0         dut.\u_core.u_change_table.sig_0.macro
`define BIST_SIG_1         dut.\u_core.u_change_table.sig_1.macro
`define BIST_SIG_2         dut.\u_core.u_change_table.sig_2.macro
`define BIST_RTX_0         dut.\u_core.u_packetizer.rtx_0.macro
`define BIST_RTX_1         dut.\u_core.u_packetizer.rtx_1.macro
`define BIST_AUX_FIFO      dut.\u_core.u_aux_port.aux_fifo.macro
`else
`define BIST_STRIP_A_RED   dut.u_core.u_strip_writer.strip_a_red.macro
`define BIST_STRIP_A_GREEN dut.u_core.u_strip_writer.strip_a_green.macro
`define BIST_STRIP_A_BLUE  dut.u_core.u_strip_writer.strip_a_blue.macro
`define BIST_STRIP_B_RED   dut.u_core.u_strip_writer.strip_b_red.macro
`define BIST_STRIP_B_GREEN dut.u_core.u_strip_writer.strip_b_green.macro
`define BIST_STRIP_B_BLUE  dut.u_core.u_strip_writer.strip_b_blue.macro
`define BIST_SIG_0         dut.u_core.u_change_table.sig_0.macro
`define BIST_SIG_1         dut.u_core.u_change_table.sig_1.macro
`define BIST_SIG_2         dut.u_core.u_change_table.sig_2.macro
`define BIST_RTX_0         dut.u_core.u_packetizer.rtx_0.macro
`define BIST_RTX_1         dut.u_core.u_packetizer.rtx_1.macro
`define BIST_AUX_FIFO      dut.u_core.u_aux_port.aux_fifo.macro
`endif

`define BIST_PINS(pin) {`BIST_AUX_FIFO .pin, `BIST_RTX_1 .pin, `BIST_RTX_0 .pin, `BIST_SIG_2 .pin, \
    `BIST_SIG_1 .pin, `BIST_SIG_0 .pin, `BIST_STRIP_B_BLUE .pin, `BIST_STRIP_B_GREEN .pin, \
    `BIST_STRIP_B_RED .pin, `BIST_STRIP_A_BLUE .pin, `BIST_STRIP_A_GREEN .pin, `BIST_STRIP_A_RED .pin}

// MACRO PINS
wire [11:0] probe_enable = `BIST_PINS(A_BIST_EN);
wire [11:0] probe_access = `BIST_PINS(A_BIST_MEN);
wire [11:0] probe_write  = `BIST_PINS(A_BIST_WEN);
wire [11:0] probe_read   = `BIST_PINS(A_BIST_REN);

// ACCESS COUNTS
int        probe_reads [12];
int        probe_writes [12];
longint    probe_first [12];       // cycle of the macro's first BIST access
bit [11:0] probe_together [12];    // macros enabled in the same cycles as this one
int        probe_most;             // most macros enabled in one cycle

function automatic void probe_clear();
    for (int m = 0; m < 12; m++) begin
        probe_reads[m] = 0;
        probe_writes[m] = 0;
        probe_first[m] = -1;
        probe_together[m] = '0;
    end
    probe_most = 0;
endfunction

// Sampled on the falling edge, half a cycle after the controller's outputs
// have settled, so no race with the clock tree of a netlist is possible
always @(negedge clk_core) begin
    if (bist_en === 1'b1 && bench != null) begin
        if ($countones(probe_enable) > probe_most) probe_most = $countones(probe_enable);
        for (int m = 0; m < 12; m++) begin
            if (probe_enable[m] === 1'b1 && probe_access[m] === 1'b1) begin
                if (probe_first[m] < 0) probe_first[m] = bench.cycle;
                if (probe_write[m] === 1'b1) probe_writes[m]++;
                else if (probe_read[m] === 1'b1) probe_reads[m]++;
                probe_together[m] |= probe_enable;
            end
        end
    end
end

function automatic int bist_group(int m);
    if (m < 6) return m % 3;
    if (m < 8) return 3;
    if (m < 10) return 4;
    return m - 5;
endfunction

// March C- and the mask test read every word six times and write it six times
function automatic void probe_judge();
    bit [11:0] partners;
    int words;
    for (int m = 0; m < 12; m++) begin
        words = (m == 11) ? 256 : 1024;
        partners = '0;
        for (int other = 0; other < 12; other++) partners[other] = bist_group(other) == bist_group(m);
        $display("BIST probe %-13s %0d reads, %0d writes, first access at cycle %0d, enabled with 0x%h",
            bist_macro_name(m), probe_reads[m], probe_writes[m], probe_first[m], probe_together[m]);
        if (probe_reads[m] != 6 * words || probe_writes[m] != 6 * words) begin
            bench.fail($sformatf("%s saw %0d BIST reads and %0d writes on its pins, expected %0d of each",
                bist_macro_name(m), probe_reads[m], probe_writes[m], 6 * words));
        end
        if (probe_together[m] != partners) begin
            bench.fail($sformatf("%s was enabled with macros 0x%h, expected its group 0x%h", bist_macro_name(m), probe_together[m], partners));
        end
        if (m > 0 && bist_group(m) > bist_group(m - 1) && probe_first[m] >= 0 && probe_first[m] <= probe_first[m - 1]) begin
            bench.fail($sformatf("the group of %s started before the group of %s", bist_macro_name(m), bist_macro_name(m - 1)));
        end
    end
    if (probe_most > 2) bench.fail($sformatf("%0d macros had their BIST enable high in one cycle, the specification allows two", probe_most));
endfunction

// PLANTED FAULTS
// +fault_macro=N sticks one cell of macro N's model at fault_value while
// bist_en is high. +idle_macro=N holds macro N's BIST memory enable low for
// the whole run, which the access counts must catch.
int fault_macro;
int fault_address;
int fault_bit;
int fault_value;
int idle_macro;

initial begin
    fault_macro = -1;
    fault_address = 341;
    fault_bit = 37;
    fault_value = 1;
    idle_macro = -1;
    void'($value$plusargs("fault_macro=%d", fault_macro));
    void'($value$plusargs("fault_address=%d", fault_address));
    void'($value$plusargs("fault_bit=%d", fault_bit));
    void'($value$plusargs("fault_value=%d", fault_value));
    void'($value$plusargs("idle_macro=%d", idle_macro));
    #1;
    if (fault_macro >= 12 || idle_macro >= 12) bench.fail("+fault_macro and +idle_macro take 0 to 11");
    if (fault_macro == 11 && (fault_address > 255 || fault_bit > 31)) bench.fail("aux_fifo has 256 words of 32 bits");
    if (fault_address < 0 || fault_address > 1023 || fault_bit < 0 || fault_bit > 63) bench.fail("+fault_address or +fault_bit is outside a macro");
    if (fault_macro >= 0) begin
        $display("planted fault: %s word %0d bit %0d stuck at %0d while bist_en is high",
            bist_macro_name(fault_macro), fault_address, fault_bit, fault_value[0]);
    end
    case (idle_macro)
        0:  force `BIST_STRIP_A_RED .A_BIST_MEN = 1'b0;
        1:  force `BIST_STRIP_A_GREEN .A_BIST_MEN = 1'b0;
        2:  force `BIST_STRIP_A_BLUE .A_BIST_MEN = 1'b0;
        3:  force `BIST_STRIP_B_RED .A_BIST_MEN = 1'b0;
        4:  force `BIST_STRIP_B_GREEN .A_BIST_MEN = 1'b0;
        5:  force `BIST_STRIP_B_BLUE .A_BIST_MEN = 1'b0;
        6:  force `BIST_SIG_0 .A_BIST_MEN = 1'b0;
        7:  force `BIST_SIG_1 .A_BIST_MEN = 1'b0;
        8:  force `BIST_SIG_2 .A_BIST_MEN = 1'b0;
        9:  force `BIST_RTX_0 .A_BIST_MEN = 1'b0;
        10: force `BIST_RTX_1 .A_BIST_MEN = 1'b0;
        11: force `BIST_AUX_FIFO .A_BIST_MEN = 1'b0;
        default: ;
    endcase
end

// Written half a cycle after each edge, so every read in a later cycle sees
// the stuck value whatever the March element wrote
always @(negedge clk_core) begin
    if (bist_en === 1'b1) begin
        case (fault_macro)
            0:  `BIST_STRIP_A_RED .i_SRAM_1P_behavioral_bm_bist.memory[fault_address][fault_bit] = fault_value[0];
            1:  `BIST_STRIP_A_GREEN .i_SRAM_1P_behavioral_bm_bist.memory[fault_address][fault_bit] = fault_value[0];
            2:  `BIST_STRIP_A_BLUE .i_SRAM_1P_behavioral_bm_bist.memory[fault_address][fault_bit] = fault_value[0];
            3:  `BIST_STRIP_B_RED .i_SRAM_1P_behavioral_bm_bist.memory[fault_address][fault_bit] = fault_value[0];
            4:  `BIST_STRIP_B_GREEN .i_SRAM_1P_behavioral_bm_bist.memory[fault_address][fault_bit] = fault_value[0];
            5:  `BIST_STRIP_B_BLUE .i_SRAM_1P_behavioral_bm_bist.memory[fault_address][fault_bit] = fault_value[0];
            6:  `BIST_SIG_0 .i_SRAM_1P_behavioral_bm_bist.memory[fault_address][fault_bit] = fault_value[0];
            7:  `BIST_SIG_1 .i_SRAM_1P_behavioral_bm_bist.memory[fault_address][fault_bit] = fault_value[0];
            8:  `BIST_SIG_2 .i_SRAM_1P_behavioral_bm_bist.memory[fault_address][fault_bit] = fault_value[0];
            9:  `BIST_RTX_0 .i_SRAM_1P_behavioral_bm_bist.memory[fault_address][fault_bit] = fault_value[0];
            10: `BIST_RTX_1 .i_SRAM_1P_behavioral_bm_bist.memory[fault_address][fault_bit] = fault_value[0];
            11: `BIST_AUX_FIFO .i_SRAM_1P_behavioral_bm_bist.memory[fault_address % 256][fault_bit % 32] = fault_value[0];
            default: ;
        endcase
    end
end

// BIST FAULT
// The planted cell must raise bist_fail and set its own macro's flag alone
task automatic run_bist_fault();
    longint value;
    longint start;
    watchdog_cycles = 300000;
    if (fault_macro < 0) begin
        bench.fail("run bist_fault needs +fault_macro=0..11");
        return;
    end
    chip_reset(20);
    bring_up(32'h0000C000, 12288, 0, 0);
    bist_en = 1'b1;
    bench.monitor_on = 0;
    start = bench.cycle;
    probe_clear();
    pause(4);
    bench.models_restart();
    bench.counters_restart();
    bench.tx_must_idle = 1;
    bench.monitor_on = 1;
    while (bist_done !== 1'b1 && bench.cycle - start < 200000) pause(50);
    if (bist_done !== 1'b1) bench.fail("bist_done did not rise within 200000 cycles");
    else $display("memory BIST done after %0d cycles", bench.cycle - start);
    if (bist_fail !== 1'b1) bench.fail($sformatf("bist_fail is low with a stuck cell in %s", bist_macro_name(fault_macro)));
    repeat (20) @(negedge clk_core);
    bist_en = 1'b0;
    repeat (2) @(negedge clk_core);
    bench.tx_must_idle = 0;
    bring_up(32'h0000C000, 12288, 0, 0);
    reg_read(REG_STATUS, value);
    if (value[3:1] != 3'b111) bench.fail($sformatf("STATUS reads 0x%0h after a failed BIST, expected table_ready, bist_done and bist_fail", value));
    bist_results(64'd1 << fault_macro);
    probe_judge();
    run_end();
endtask
