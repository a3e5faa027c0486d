// the Liberty views state the clock gates as statetables, which read_liberty does not model

module sg13g2_slgcp_1 (
    input  wire CLK,
    input  wire GATE,
    input  wire SCE,
    output wire GCLK
);

    reg enable;

    always @*
        if (!CLK)
            enable = GATE | SCE;

    assign GCLK = CLK & enable;

endmodule

module sg13g2_lgcp_1 (
    input  wire CLK,
    input  wire GATE,
    output wire GCLK
);

    reg enable;

    always @*
        if (!CLK)
            enable = GATE;

    assign GCLK = CLK & enable;

endmodule
