// East output register R7

module cfu_dispatch_output (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         flush,
    input  wire [7:0]   slot_valid,
    input  wire [7:0]   slot_folded,
    input  wire [255:0] slot_value,
    input  wire [39:0]  slot_rd,
    input  wire [39:0]  slot_rs1,
    input  wire [39:0]  slot_rs2,
    input  wire [7:0]   slot_use_rs1,
    input  wire [7:0]   slot_use_rs2,
    input  wire [7:0]   slot_write,
    input  wire [31:0]  slot_class,
    input  wire [7:0]   slot_branch,
    input  wire [7:0]   slot_trap,
    input  wire [255:0] slot_imm,
    output reg  [7:0]   dsp_valid,
    output reg  [39:0]  dsp_rd,
    output reg  [39:0]  dsp_rs1,
    output reg  [39:0]  dsp_rs2,
    output reg  [7:0]   dsp_use_rs1,
    output reg  [7:0]   dsp_use_rs2,
    output reg  [7:0]   dsp_write,
    output reg  [31:0]  dsp_class,
    output reg  [7:0]   dsp_branch,
    output reg  [7:0]   dsp_trap,
    output reg  [255:0] dsp_imm,
    output reg  [7:0]   dsp_folded,
    output reg  [255:0] dsp_value,
    output reg  [7:0]   dsp_materialize,
    output reg  [7:0]   fold_events,
    output reg  [7:0]   clear_events
);

    integer i;
    integer k;

    wire [7:0] taken;
    wire [7:0] folded;
    wire [7:0] writer;
    wire [7:0] blocker_any;
    wire [255:0] folded_value;

    reg  [7:0] cleared;
    reg  [7:0] materialize;
    reg  [7:0] clear_event;
    reg  [4:0] rd_i;
    reg  [4:0] rd_k;
    reg  [4:0] rs1_k;
    reg  [4:0] rs2_k;
    reg        open_path;
    reg        blocks;
    reg        overwrites;

    reg        tile_rst_n;
    reg        tile_flush;

    // Delay the reset and flush by the tiles' input register, so that both act on the group they
    // act on in the tiles
    always @(posedge clk) begin
        tile_rst_n <= rst_n;
        tile_flush <= flush;
    end

    // Squash the group leaving R6 while the tiles' flush is high, because they clear R6 only at
    // the next edge
    assign taken = {8{tile_rst_n & ~tile_flush}} & slot_valid;
    assign folded = taken & slot_folded;

    // Decode each slot
    genvar s;
    generate
        for (s = 0; s < 8; s = s + 1) begin : g_slot
            assign writer[s] = slot_valid[s] & slot_write[s] & (slot_rd[5*s +: 5] != 5'd0);
            assign blocker_any[s] = slot_valid[s] & (slot_branch[s] | slot_trap[s]);
            assign folded_value[32*s +: 32] = slot_value[32*s +: 32] & {32{folded[s]}};
        end
    endgenerate

    // Find overwritten results
    always @* begin
        cleared = 8'd0;
        for (i = 0; i < 8; i = i + 1) begin
            rd_i = slot_rd[5*i +: 5];
            // A folded branch or jump keeps its flag, because its misprediction flushes the
            // later overwrite
            open_path = ~(slot_valid[i] & slot_branch[i]);
            for (k = i + 1; k < 8; k = k + 1) begin
                rd_k = slot_rd[5*k +: 5];
                rs1_k = slot_rs1[5*k +: 5];
                rs2_k = slot_rs2[5*k +: 5];
                blocks = blocker_any[k];
                blocks = blocks | (slot_valid[k] & ~slot_folded[k] & slot_use_rs1[k] & (rs1_k == rd_i));
                blocks = blocks | (slot_valid[k] & ~slot_folded[k] & slot_use_rs2[k] & (rs2_k == rd_i));
                overwrites = writer[k] & (rd_k == rd_i);
                cleared[i] = cleared[i] | (open_path & overwrites & ~blocks);
                open_path = open_path & ~blocks;
            end
        end
    end

    // Mark the events
    // The counters add them up after R7, because the overwrite search already fills the cycle
    // from a west tile's R6 across the die
    always @* begin
        materialize = folded & writer & ~cleared;
        clear_event = folded & writer & cleared;
    end

    // Load R7
    always @(posedge clk) begin
        dsp_valid <= taken;
        dsp_rd <= slot_rd;
        dsp_rs1 <= slot_rs1;
        dsp_rs2 <= slot_rs2;
        dsp_use_rs1 <= slot_use_rs1;
        dsp_use_rs2 <= slot_use_rs2;
        dsp_write <= slot_write;
        dsp_class <= slot_class;
        dsp_branch <= slot_branch;
        dsp_trap <= slot_trap;
        dsp_imm <= slot_imm;
        dsp_folded <= folded;
        dsp_materialize <= materialize;
        fold_events <= folded;
        clear_events <= clear_event;
        dsp_value <= folded_value;
    end

endmodule
