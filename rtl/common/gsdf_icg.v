module gsdf_icg (
    input  wire clk,
    input  wire enable,
    input  wire test_enable,
    output wire clk_gated
);

    ICGx1_ASAP7_75t_R u_cell (
        .CLK  (clk),
        .ENA  (enable),
        .SE   (test_enable),
        .GCLK (clk_gated)
    );

endmodule
