module gsdf_res_out (
    input  wire         core_clk,
    input  wire         rst_n,
    input  wire         scan_mode,
    input  wire         sum_valid,
    input  wire [15:0]  sum_tag,
    input  wire [32:0]  sum_cost,
    input  wire [32:0]  sum_gx,
    input  wire [32:0]  sum_gy,
    input  wire [32:0]  sum_gz,
    input  wire         res_credit,
    input  wire         group_decided,
    output reg          credit_ok,
    output reg          res_valid,
    output reg  [127:0] res_data,
    output reg  [15:0]  res_tag
);

    // saturation of the second reduction level
    wire [31:0] cost = sum_cost[32] ? 32'hFFFF_FFFF : sum_cost[31:0];
    wire [31:0] gx = (sum_gx[32] ^ sum_gx[31]) ? {sum_gx[32], {31{~sum_gx[32]}}} : sum_gx[31:0];
    wire [31:0] gy = (sum_gy[32] ^ sum_gy[31]) ? {sum_gy[32], {31{~sum_gy[32]}}} : sum_gy[31:0];
    wire [31:0] gz = (sum_gz[32] ^ sum_gz[31]) ? {sum_gz[32], {31{~sum_gz[32]}}} : sum_gz[31:0];

    // output register
    wire output_clk;

    gsdf_icg u_output_gate (
        .clk         (core_clk),
        .enable      (sum_valid),
        .test_enable (scan_mode),
        .clk_gated   (output_clk)
    );

    always @(posedge output_clk) begin
        res_data <= {gz, gy, gx, cost};
        res_tag <= sum_tag;
    end

    always @(posedge core_clk)
        if (!rst_n)
            res_valid <= 1'b0;
        else
            res_valid <= sum_valid;

    // credit counter
    // the count runs one cycle behind the credit pulses and issue decisions;
    // credit_ok ignores a decision in the cycle before, which is safe because
    // two decisions are never in consecutive cycles
    reg        credit_pulse;
    reg  [5:0] credit_count;
    wire [5:0] credit_next = credit_count + {5'd0, credit_pulse} - {5'd0, group_decided};

    always @(posedge core_clk)
        if (!rst_n) begin
            credit_pulse <= 1'b0;
            credit_count <= 6'd0;
            credit_ok <= 1'b0;
        end else begin
            credit_pulse <= res_credit;
            credit_count <= credit_next;
            credit_ok <= (credit_next != 6'd0) | res_credit;
        end

endmodule
