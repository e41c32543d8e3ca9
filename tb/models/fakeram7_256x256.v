module fakeram7_256x256 (
    output reg  [255:0] rd_out,
    input  wire [7:0]   addr_in,
    input  wire         we_in,
    input  wire [255:0] wd_in,
    input  wire         clk,
    input  wire         ce_in
);

    reg [255:0] mem [0:255];

    // a write replaces the word; a read returns the word stored before it
    always @(posedge clk)
        if (ce_in) begin
            if (we_in)
                mem[addr_in] <= wd_in;
            rd_out <= mem[addr_in];
        end

endmodule
