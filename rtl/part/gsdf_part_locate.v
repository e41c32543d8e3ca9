module gsdf_part_locate (
    input  wire                clk,
    input  wire                valid_5,
    input  wire [56:0]         scaled_s4,
    input  wire [7:0]          origin_x,
    input  wire [7:0]          origin_y,
    input  wire [7:0]          origin_z,
    input  wire [7:0]          weight,
    output reg  [12:0]         base_s5,
    output reg  [23:0]         fraction_s5,
    output reg                 inside_s5,
    output reg                 miss_s5
);

    // world centre, saturated to 18 bits
    wire [18:0] scaled_x = scaled_s4[18:0];
    wire [18:0] scaled_y = scaled_s4[37:19];
    wire [18:0] scaled_z = scaled_s4[56:38];

    wire [17:0] world_x = (scaled_x[18] ^ scaled_x[17]) ? {scaled_x[18], {17{~scaled_x[18]}}} : scaled_x[17:0];
    wire [17:0] world_y = (scaled_y[18] ^ scaled_y[17]) ? {scaled_y[18], {17{~scaled_y[18]}}} : scaled_y[17:0];
    wire [17:0] world_z = (scaled_z[18] ^ scaled_z[17]) ? {scaled_z[18], {17{~scaled_z[18]}}} : scaled_z[17:0];

    // base cell in the window
    wire signed [10:0] cell_x = $signed(world_x[17:8]) - $signed(origin_x);
    wire signed [10:0] cell_y = $signed(world_y[17:8]) - $signed(origin_y);
    wire signed [10:0] cell_z = $signed(world_z[17:8]) - $signed(origin_z);

    // range check
    wire inside_x = (cell_x >= 11'sd0) && (cell_x <= 11'sd30);
    wire inside_y = (cell_y >= 11'sd0) && (cell_y <= 11'sd14);
    wire inside_z = (cell_z >= 11'sd0) && (cell_z <= 11'sd14);
    wire in_window = inside_x & inside_y & inside_z;

    always @(posedge clk)
        if (valid_5) begin
            base_s5 <= {cell_z[3:0], cell_y[3:0], cell_x[4:0]};
            fraction_s5 <= {world_z[7:0], world_y[7:0], world_x[7:0]};
            inside_s5 <= in_window;
            miss_s5 <= ~in_window & (weight != 8'd0);
        end

endmodule
