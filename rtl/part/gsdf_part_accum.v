module gsdf_part_accum (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        valid_20,
    input  wire        valid_21,
    input  wire        last_20,
    input  wire        last_21,
    input  wire        inside_s19,
    input  wire        miss_s19,
    input  wire        positive_s19,
    input  wire [25:0] product_0,
    input  wire [25:0] product_1,
    output reg         result_valid,
    output reg  [31:0] cost,
    output reg  [31:0] gx,
    output reg  [31:0] gy,
    output reg  [31:0] gz,
    output reg  [6:0]  miss_count
);

    // group start: the previous operand was the last of its group
    reg start_20;
    reg start_21;

    always @(posedge clk)
        if (!rst_n) begin
            start_20 <= 1'b1;
            start_21 <= 1'b1;
            result_valid <= 1'b0;
        end else begin
            if (valid_20)
                start_20 <= last_20;
            start_21 <= start_20;
            result_valid <= valid_21 & last_21;
        end

    // contributions of active spheres only; outside the window the banks
    // were not read, so the products are not defined
    wire take = positive_s19 & inside_s19;

    wire signed [31:0] term_0 = take ? $signed(product_0) : 32'sd0;
    wire signed [31:0] term_1 = take ? $signed(product_1) : 32'sd0;

    // stage 20: gradient x and z, g = -(weight * G)
    always @(posedge clk)
        if (valid_20) begin
            gx <= (start_20 ? 32'd0 : gx) - term_0;
            gz <= (start_20 ? 32'd0 : gz) - term_1;
        end

    // stage 21: cost, gradient y and misses
    always @(posedge clk)
        if (valid_21) begin
            cost <= (start_21 ? 32'd0 : cost) + term_0;
            gy <= (start_21 ? 32'd0 : gy) - term_1;
            miss_count <= (start_21 ? 7'd0 : miss_count) + miss_s19;
        end

endmodule
