// Recovery flush and table copy

module cfu_recovery (
    input  wire       clk,
    input  wire       rst_n,
    input  wire       rob_recover,
    output wire       flush,
    output wire       restore_valid,
    output wire [1:0] restore_row
);

    reg recover_pulse;

    // Register the recovery pulse
    always @(posedge clk) begin
        recover_pulse <= rst_n & rob_recover;
    end

    assign flush = recover_pulse;

    cfu_copy_row u_copy_row (
        .clk    (clk),
        .rst_n  (rst_n),
        .start  (recover_pulse),
        .active (restore_valid),
        .row    (restore_row)
    );

endmodule
