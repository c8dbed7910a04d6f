// Reset synchronizer

module cfu_reset_sync (
    input  wire clk,
    input  wire async_rst_n,
    input  wire test_mode,
    output wire sync_rst_n
);

    reg stage_first;
    reg stage_second;

    // Assert and release synchronously, because the kit has no asynchronous-reset scan flop
    always @(posedge clk) begin
        stage_first <= async_rst_n;
        stage_second <= stage_first;
    end

    // Pass the pin through in test mode
    assign sync_rst_n = test_mode ? async_rst_n : stage_second;

endmodule
