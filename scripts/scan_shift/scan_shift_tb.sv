`timescale 1ns/1ps

module scan_shift_tb;

    reg        clk = 1'b0;
    reg        rst_n = 1'b0;
    reg        test_mode = 1'b1;
    reg        scan_en = 1'b1;
    reg  [1:0] scan_in = 2'b00;
    wire [1:0] scan_out;
    wire       eg_clk;
    wire [7:0] eg_data;
    wire       eg_valid;
    wire       eg_sof;
    wire       eg_eof;
    wire       eg_err;
    wire       spi_miso;
    wire       spi_miso_en;
    wire       irq_n;

    mlfr_core dut (
        .clk         (clk),
        .rst_n       (rst_n),
        .in_clk      (1'b0),
        .in_data     (8'h00),
        .in_valid    (1'b0),
        .in_sof      (1'b0),
        .in_eof      (1'b0),
        .in_err      (1'b0),
        .eg_clk      (eg_clk),
        .eg_data     (eg_data),
        .eg_valid    (eg_valid),
        .eg_sof      (eg_sof),
        .eg_eof      (eg_eof),
        .eg_err      (eg_err),
        .spi_sclk    (1'b0),
        .spi_cs_n    (1'b1),
        .spi_mosi    (1'b0),
        .spi_miso    (spi_miso),
        .spi_miso_en (spi_miso_en),
        .irq_n       (irq_n),
        .test_mode   (test_mode),
        .scan_en     (scan_en),
        .scan_in     (scan_in),
        .scan_out    (scan_out)
    );

    `include "scan_shift_params.svh"

    // a 0110 prefix, one chain length of alternating bits, one of random bits
    localparam int PATTERN = 4 + 2 * LONGEST;
    localparam int CYCLES = PATTERN + LONGEST;

    bit pattern [CHAINS][PATTERN];
    bit seen_low [CONTROLS];
    bit seen_high [CONTROLS];
    int mismatches [CHAINS];
    int compared [CHAINS];
    int failures = 0;
    bit shifting = 1'b0;

    bit [31:0] random_state = 32'h5ca9_0110;

    // xorshift, so that the pattern does not depend on the simulator
    function automatic bit pattern_bit(int chain, int index);
        if (index < 4)
            return index == 1 || index == 2;
        if (index < 4 + LONGEST)
            return (index + chain) % 2 == 1;
        random_state ^= random_state << 13;
        random_state ^= random_state >> 17;
        random_state ^= random_state << 5;
        return random_state[31];
    endfunction

    // the reset pins of every flop stay high through the shift
    always @(reset_pin) begin
        if (shifting && !(&reset_pin)) begin
            for (int net = 0; net < RESET_NETS; net++) begin
                if (!reset_pin[net] && failures < 20) begin
                    $display("scan-shift: FAIL reset pin net %s went low during the shift at %0t", RESET_NAME[net], $time);
                    failures++;
                end
            end
        end
    end

    always @(control_q) begin
        if (shifting) begin
            for (int flop = 0; flop < CONTROLS; flop++) begin
                if (control_q[flop])
                    seen_high[flop] = 1'b1;
                else
                    seen_low[flop] = 1'b1;
            end
        end
    end

    initial begin
        bit expected;
        bit observed;
        $timeformat(-9, 0, " ns", 0);
        for (int chain = 0; chain < CHAINS; chain++) begin
            for (int index = 0; index < PATTERN; index++)
                pattern[chain][index] = pattern_bit(chain, index);
            mismatches[chain] = 0;
            compared[chain] = 0;
        end

        // reset with the shift clock running, then release
        repeat (4) begin
            #20 clk = 1'b1;
            #20 clk = 1'b0;
        end
        #10 rst_n = 1'b1;
        #10;
        repeat (2) begin
            #20 clk = 1'b1;
            #20 clk = 1'b0;
        end
        shifting = 1'b1;
        for (int flop = 0; flop < CONTROLS; flop++) begin
            seen_low[flop] = !control_q[flop];
            seen_high[flop] = control_q[flop];
        end

        // scan_in is applied and scan_out sampled in the low phase, where the lockup latches are open
        for (int cycle = 0; cycle <= CYCLES; cycle++) begin
            #10;
            for (int chain = 0; chain < CHAINS; chain++) begin
                observed = scan_out[chain];
                if (cycle >= LENGTH[chain] && cycle - LENGTH[chain] < PATTERN) begin
                    expected = pattern[chain][cycle - LENGTH[chain]] ^ INVERT[chain];
                    compared[chain]++;
                    if (observed !== expected) begin
                        if (mismatches[chain] < 5)
                            $display("scan-shift: FAIL chain %0d cycle %0d: scan_out %0d, expected pattern bit %0d = %0d after %0d flops", chain, cycle, observed, cycle - LENGTH[chain], expected, LENGTH[chain]);
                        mismatches[chain]++;
                    end
                end
                scan_in[chain] = cycle < PATTERN ? pattern[chain][cycle] : 1'b0;
            end
            #10 clk = 1'b1;
            #20 clk = 1'b0;
        end
        shifting = 1'b0;

        for (int chain = 0; chain < CHAINS; chain++) begin
            if (compared[chain] != PATTERN) begin
                $display("scan-shift: FAIL chain %0d compared %0d bits of %0d", chain, compared[chain], PATTERN);
                failures++;
            end
            if (mismatches[chain]) begin
                $display("scan-shift: FAIL chain %0d: %0d of %0d bits differ", chain, mismatches[chain], compared[chain]);
                failures++;
            end
        end
        for (int flop = 0; flop < CONTROLS; flop++) begin
            if (!seen_low[flop] || !seen_high[flop]) begin
                $display("scan-shift: FAIL reset control flop %s never took %0d during the shift", CONTROL_NAME[flop], seen_low[flop]);
                failures++;
            end
        end
        if (failures)
            $fatal(1, "scan-shift: FAIL %0d problems", failures);
        for (int chain = 0; chain < CHAINS; chain++)
            $display("scan-shift: chain %0d shifted %0d bits through %0d flops, all equal", chain, compared[chain], LENGTH[chain]);
        $display("scan-shift: PASS %0d chains, %0d reset control flops took 0 and 1, %0d reset pin nets stayed high", CHAINS, CONTROLS, RESET_NETS);
        $finish;
    end

endmodule
