module counter_check #(
    parameter WIDTH = 1
) (
    input  wire             clk,
    input  wire             rst_n,
    input  wire             clear,
    input  wire [WIDTH-1:0] increment,
    input  wire [31:0]      count
);

    // the unit's registers start at any value, so the count starts anywhere up to
    // 2^32 - 1. the checks start in cycle 2, as clear_before is free in cycle 0.
    reg [1:0] cycles = 2'd0;
    reg       clear_before;

    always @(posedge clk) begin
        clear_before <= rst_n & clear;
        if (cycles != 2'd2)
            cycles <= cycles + 2'd1;
    end

    // the unit sees a clearing write of cycle X in cycle X + 1, the first cycle of
    // its pulse. the increments up to cycle X are lost, and that of cycle X + 1 is
    // the first one counted.
    wire        acting = clear & ~clear_before;

    // next count
    wire [32:0] kept = {33'd0} + increment;
    wire [32:0] total = {1'b0, count} + increment;
    wire [31:0] kept_saturated = kept[32] ? 32'hFFFF_FFFF : kept[31:0];
    wire [31:0] saturated = total[32] ? 32'hFFFF_FFFF : total[31:0];

    always @(posedge clk)
        if (cycles == 2'd2) begin
            if (!$past(rst_n))
                reset_clears: assert (count == 32'd0);
            else if ($past(acting))
                clear_keeps_next: assert (count == $past(kept_saturated));
            else
                saturating_add: assert (count == $past(saturated));
            if ($past(rst_n) & ~$past(acting) & ($past(count) == 32'hFFFF_FFFF))
                never_wraps: assert (count == 32'hFFFF_FFFF);
        end

endmodule
