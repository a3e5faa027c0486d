`timescale 1ns/1ps

module four_state_tb;

    parameter RESET_CYCLES = 16;
    parameter CHECK_IN_RESET = 1;
    parameter CHECK_FROM = 0;
    parameter RUN_CYCLES = 400;
    parameter CHECK_SCAN_OUT = 1;

    reg        clk = 1'b0;
    reg        rst_n = 1'b1;
    reg        in_clk = 1'b0;
    reg  [7:0] in_data = 8'h00;
    reg        in_valid = 1'b0;
    reg        in_sof = 1'b0;
    reg        in_eof = 1'b0;
    reg        in_err = 1'b0;
    reg        spi_sclk = 1'b0;
    reg        spi_cs_n = 1'b1;
    reg        spi_mosi = 1'b0;
    reg        test_mode = 1'b0;
    reg        scan_en = 1'b0;
    reg  [1:0] scan_in = 2'b00;
    wire       eg_clk;
    wire [7:0] eg_data;
    wire       eg_valid;
    wire       eg_sof;
    wire       eg_eof;
    wire       eg_err;
    wire       spi_miso;
    wire       irq_n;
    wire [1:0] scan_out;

    mlfr_chip dut (
        .clk       (clk),
        .rst_n     (rst_n),
        .in_clk    (in_clk),
        .in_data   (in_data),
        .in_valid  (in_valid),
        .in_sof    (in_sof),
        .in_eof    (in_eof),
        .in_err    (in_err),
        .eg_clk    (eg_clk),
        .eg_data   (eg_data),
        .eg_valid  (eg_valid),
        .eg_sof    (eg_sof),
        .eg_eof    (eg_eof),
        .eg_err    (eg_err),
        .spi_sclk  (spi_sclk),
        .spi_cs_n  (spi_cs_n),
        .spi_mosi  (spi_mosi),
        .spi_miso  (spi_miso),
        .irq_n     (irq_n),
        .test_mode (test_mode),
        .scan_en   (scan_en),
        .scan_in   (scan_in),
        .scan_out  (scan_out)
    );

    // clk 116.64 MHz, in_clk 50 MHz, spi_sclk 25 MHz, all running with the inputs idle
    always #4.2865 clk = ~clk;
    always #10 in_clk = ~in_clk;
    always #20 spi_sclk = ~spi_sclk;

    integer core_cycles = 0;
    integer checks = 0;
    integer data_unknown = 0;
    integer scan_unknown = 0;
    reg     checking = 1'b0;
    reg     released = 1'b0;

    always @(posedge clk)
        if (released)
            core_cycles = core_cycles + 1;

    // internal clocks, counted so that a clock that never runs cannot pass for a quiet design
`ifdef FOUR_STATE_GATES
    wire egress_clock = dut.u_core.\u_clocks.u_egress_gate.u_cell .GCLK;
    wire ingress_clock = dut.u_core.\u_clocks.u_ingress_mux.u_cell .X;
    wire spi_clock = dut.u_core.\u_clocks.u_spi_mux.u_cell .X;
`else
    wire egress_clock = dut.u_core.clk_egress;
    wire ingress_clock = dut.u_core.clk_ingress;
    wire spi_clock = dut.u_core.clk_spi;
`endif

    integer egress_edges = 0;
    integer ingress_edges = 0;
    integer spi_edges = 0;
    integer eg_clk_edges = 0;

    always @(posedge egress_clock)
        if (released)
            egress_edges = egress_edges + 1;

    always @(posedge ingress_clock)
        if (released)
            ingress_edges = ingress_edges + 1;

    always @(posedge spi_clock)
        if (released)
            spi_edges = spi_edges + 1;

    always @(posedge eg_clk)
        if (released)
            eg_clk_edges = eg_clk_edges + 1;

    task running;
        input [8*24-1:0] name;
        input integer edges;
        input integer least;
        begin
            if (edges < least) begin
                $display("four-state: FAIL %0s rose %0d times after reset, at least %0d expected", name, edges, least);
                $fatal(1, "four-state: FAIL a clock is not running");
            end
        end
    endtask

    task known;
        input [8*24-1:0] name;
        input [7:0] value;
        input integer width;
        integer bit_index;
        begin
            for (bit_index = 0; bit_index < width; bit_index = bit_index + 1) begin
                if (value[bit_index] !== 1'b0 && value[bit_index] !== 1'b1) begin
                    if (released)
                        $display("four-state: FAIL %0s bit %0d is %b at %0.3f ns, %0d core cycles after rst_n rose", name, bit_index, value[bit_index], $realtime, core_cycles);
                    else
                        $display("four-state: FAIL %0s bit %0d is %b at %0.3f ns, with rst_n low", name, bit_index, value[bit_index], $realtime);
                    $fatal(1, "four-state: FAIL first unknown control output");
                end
            end
        end
    endtask

    // the pins, and the core ports that the pads hide
    task check_outputs;
        begin
            known("eg_clk", eg_clk, 1);
            known("eg_valid", eg_valid, 1);
            known("eg_sof", eg_sof, 1);
            known("eg_eof", eg_eof, 1);
            known("eg_err", eg_err, 1);
            // eg_data is qualified by eg_valid, so its unknown bits are only counted while eg_valid is low
            if (eg_valid)
                known("eg_data", eg_data, 8);
            else if (^eg_data === 1'bx)
                data_unknown = data_unknown + 1;
            known("irq_n", irq_n, 1);
            // in a stitched netlist scan_out is the last flop of each chain, which is data outside test mode
            if (CHECK_SCAN_OUT)
                known("scan_out", scan_out, 2);
            else if (^scan_out === 1'bx)
                scan_unknown = scan_unknown + 1;
            known("u_core.spi_miso_en", dut.core_spi_miso_en, 1);
            known("u_core.spi_miso", dut.core_spi_miso, 1);
            if (spi_miso !== 1'b0) begin
                $display("four-state: FAIL spi_miso is %b at %0.3f ns with spi_cs_n high, 0 expected", spi_miso, $realtime);
                $fatal(1, "four-state: FAIL spi_miso not driven to 0 while spi_cs_n is high");
            end
            checks = checks + 1;
        end
    endtask

    always #1
        if (checking)
            check_outputs;

    initial begin
        // reset falls after time 0 so that every asynchronous reset sees an edge
        #20 rst_n = 1'b0;
        #1 checking = CHECK_IN_RESET;
        repeat (RESET_CYCLES) @(posedge clk);
        @(negedge clk) rst_n = 1'b1;
        released = 1'b1;
        while (core_cycles < CHECK_FROM)
            @(posedge clk);
        checking = 1'b1;
        while (core_cycles < CHECK_FROM + RUN_CYCLES)
            @(posedge clk);
        #2;
        checking = 1'b0;
        running("clk_egress", egress_edges, core_cycles / 2 - 2);
        running("eg_clk", eg_clk_edges, core_cycles / 2 - 2);
        running("clk_ingress", ingress_edges, core_cycles * 8573 / 20000 - 2);
        running("clk_spi", spi_edges, core_cycles * 8573 / 40000 - 2);
        $display("four-state: after reset clk rose %0d times, clk_egress %0d, eg_clk %0d, clk_ingress %0d, clk_spi %0d", core_cycles, egress_edges, eg_clk_edges, ingress_edges, spi_edges);
        $display("four-state: eg_data unknown with eg_valid low in %0d of %0d checks", data_unknown, checks);
        if (!CHECK_SCAN_OUT)
            $display("four-state: scan_out not checked, unknown in %0d of %0d checks", scan_unknown, checks);
        if (CHECK_IN_RESET)
            $display("four-state: PASS %0d checks from 1 ns after rst_n fell to %0d core cycles after it rose, no control output unknown", checks, CHECK_FROM + RUN_CYCLES);
        else
            $display("four-state: PASS %0d checks from %0d to %0d core cycles after rst_n rose, no control output unknown", checks, CHECK_FROM, CHECK_FROM + RUN_CYCLES);
        $finish;
    end

endmodule
